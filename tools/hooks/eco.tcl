# no crosstalk cures
# The router's repairs would else buffer nets into or over a bank (RSZ-9972), which
# sign-off does not time, and a round must keep its share of instances.
set_signoff_parts -noise_cures 0

# hold repair
# A round repairs only the hold ends that miss, since the period does not move hold.
set hold_repair_options {-hold_missed_only}
