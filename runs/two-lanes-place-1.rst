Two-lane derivative, first placement of both levels
===================================================

Run: ``make two-lanes-bank-layout`` and ``make two-lanes-gsu-layout`` at
commit "Lay out the two-lane derivative with the released levels' flow", 8
threads, on the netlists of run two-lanes-synth-1 with scan flops swapped in
and the chains stitched by location. The flow is the released levels' own,
at 1176.4 ps, with the derivative's settings files
(``two_lanes/lathe_bank_settings.tcl``, ``two_lanes/lathe_gsu_settings.tcl``)
read after the released ones. The top was placed on the routed two-lane
bank's views.

Bank
----

.. image:: lathe_bank_two_lanes_placed.png
   :width: 600

The band keeps the released height and stands in the middle of the core.
West to east: the accumulator column of pairs 0 and 2 (pins east), lane 0's
channel, the parameter SRAMs of pairs 0 and 2 back to back, the lookup
channel, the parameter SRAMs of pairs 1 and 3, lane 1's channel, and the
accumulator column of pairs 1 and 3 (pins west). Each lane's read and write
buses stay on its own side of the lookup channel.

.. list-table::
   :header-rows: 1

   * - item
     - released bank (run bank-place-1)
     - two-lane bank
   * - die, core
     - 188.19 x 118.80 um, 186.03 x 116.64 um
     - 202.23 x 127.44 um, 200.07 x 125.28 um
   * - die area, aspect
     - 22,357 um2, 1.58
     - 25,772 um2, 1.59
   * - cells after placement
     - 21,220
     - 33,738
   * - utilization
     - 53.38%
     - 53.13%
   * - worst setup slack at SS, TNS
     - +92.0 ps at 1219.5 ps, 0
     - +110.8 ps at 1176.4 ps, 0
   * - static drop at SS, flow's estimate
     - VDD 1.06%, VSS 1.10%
     - VDD 1.35%, VSS 1.24%
   * - scan chains
     - 1,757 and 1,756 flops
     - 2,590 and 2,589 flops

The core comes from the synthesized cell area (4,183 um2, 378 um2 more with
scan flops) grown by the released 1.12 for taps, repair and the tree, plus
8,427 um2 of SRAMs, at 54%. The plan's estimate was 205 x 128 um and
26,300 um2; the netlist's own area gives 2% less. The floorplan check passes
(``check_floorplan.py --lanes 2``: 53.13%, the band from 21.60 to 105.89 um,
pins on the released edges, two chains).

The worst path runs inside lane 1, from a step register into the update
product::

  Startpoint: gen_adam[1].u_adam_lane/step_8[2]$_DFF_P_
  Endpoint: gen_adam[1].u_adam_lane/update_product_9[32]$_DFF_P_
                                  110.76   slack (MET)

The beta constant registers, which the plan expected to bind once they fed
two lanes, are not on the worst paths, so no copy of them was made.

The first grid stopped in the power grid stage: with the released M5 strap
offset, 110 SRAM supply vias stood within 0.1 um of a pin edge. The SRAMs
stand elsewhere than in the released bank, so the offset was set to
0.711 um, the one nearest the released value that keeps every strap at least
0.34 um from every pin edge.

Top
---

.. image:: lathe_gsu_two_lanes_placed.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - item
     - released top (820 MHz layout)
     - two-lane top
   * - die
     - 443.39 x 538.38 um
     - 471.31 x 572.94 um (270,031 um2)
   * - channels between columns, between rows
     - 11.61 um, 10.80 um
     - 11.61 um, 10.80 um
   * - cells after placement
     - 17,039
     - 17,656
   * - worst setup slack at SS, TNS
     - +31.1 ps at 1219.5 ps, 0
     - +110.8 ps at 1176.4 ps, 0
   * - scan chains (the top's own flops)
     - 455 and 450 in chains 0 to 7, 941 in chain 8
     - 451 to 455 in chains 0 to 7, 941 in chain 8

The die follows from the bank's outline, the released strips (30.24 um west,
25.00 um east, 19.98 um north, 10.80 um south) and channels, as the plan
estimated (477 x 575 um). The top's worst path runs from the sequencer's state
into a request register of bank 6 (+110.8 ps). The M7 straps stand at 5.4 um,
half the released pitch, for the derivative's larger current (specification,
section Two-lane derivative); the top's drop is first read by sign-off on the
routed layout (run two-lanes-pass-1).

Not run at this stage: the clock tree, routing and every sign-off check. The
bank's drop figures use default switching activity, not the workload's.
