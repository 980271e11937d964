# power grid
# The derivative's banks draw about a quarter more current than the released ones, and
# most of the top's drop lies in the banks' M6 straps between the M7 straps that feed
# them, so the M7 straps stand at half the released pitch.
set strap_m7 {width 0.544 spacing 2.156 pitch 5.4 offset 2.0}
