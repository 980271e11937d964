# no crosstalk cures
# The router's repairs would else buffer every net into or over a bank (RSZ-9972) for
# sharper edges against switching neighbours, which sign-off does not time.
set_signoff_parts -noise_cures 0

# hold repair
# The repair else pads ends that meet the margin narrowly as well, which at global
# route added 1,891 buffers for 83 ends under the margin.
set hold_repair_options {-hold_missed_only}
