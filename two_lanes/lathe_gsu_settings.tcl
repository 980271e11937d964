# power grid
# The derivative's banks draw about a quarter more current than the released ones, and
# most of the top's drop lies in the banks' M6 straps between the M7 straps that feed
# them, so the M7 straps stand at half the released pitch.
set strap_m7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}

# clock tree
# Bank 0, the farthest from the clock pin, came out of routing 30 ps later against the
# top's registers than the tree stage's estimate put it (run two-lanes-pass-1), more than
# the released allowance, and no trim buffer could then take it earlier. The tree stage
# leaves every bank earlier, and the routing stages trim the others.
set bank_clock_early 32.0

# hold
# Sign-off read two ring input ports 1.7 ps under the routing stage's last repair
# (run two-lanes-clock-1), so the derivative's top repairs to 15 ps.
set route_hold_margin 15

# The smallest trim buffer moved bank 3 by more than the 6.1 ps it lay early at the
# balance stage (run two-lanes-clock-1), so a trim buffer tries every size.
set bank_clock_trim_sizes 1
