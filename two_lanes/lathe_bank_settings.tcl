# floorplan
# Each lane's channel lies between the accumulator column and the parameter pair of its
# own SRAM pairs, so the two lanes' buses stay apart; the lookup channel is in the middle.
set band_script [file join $root two_lanes lathe_bank_band.tcl]
set channel_shares {west 0.27 lane0 0.28 lookup 0.14 lane1 0.28}

# power grid
# The srams stand elsewhere than in the released bank, so the M5 straps move to keep
# their vias at least 0.34 um from every sram pin edge.
set strap_m5 {width 0.12 spacing 0.072 pitch 1.8 offset 0.711}
