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
