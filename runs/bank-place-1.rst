First bank placement
====================

Run: ``make lathe_bank-layout`` at commit "Add the bank floorplan, power grid
and placement", 8 threads, on the netlist of synth-1 with scan flops swapped in
and both chains stitched by location.

.. image:: lathe_bank_placed.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, core
     - 188.19 x 118.80 um, 186.03 x 116.64 um
   * - cells after placement
     - 21,220 (3,513 scan flops, 55 clock gates, no SLVT)
   * - utilization
     - 53.38%
   * - worst setup slack at SS, TNS
     - +92.0 ps, 0
   * - static drop at SS, flow's estimate
     - VDD 1.06%, VSS 1.10%
   * - scan chains
     - 1,757 and 1,756 flops

From ``reports/place_paths.rpt``::

  Startpoint: u_registers/gen_constant[2].value[21]$_DFF_P_
  Endpoint: gen_adam[0].u_adam_lane/moment_gain_1[6]$_DFF_P_
  ...
  1041.16   data arrival time
  1133.16   data required time
    91.99   slack (MET)

The worst paths all run from the beta constant registers into the Adam lane's
moment multipliers. From the SRAMs the worst slack is +108 ps, into them
+387 ps, from the inputs +284 ps and to the outputs +206 ps.

Diagnosis and next step
-----------------------

Placement meets the period with the 45 ps margin that the 850 MHz ECO needs,
so no RTL change follows. A first grid with M5 straps 2.7 um apart read
1.54% on VSS, over the bank's 1.5% share, so the straps were set 1.8 um apart.
Hold at FF misses by about 6 ps on input registers before the clock tree;
hold is repaired after the tree.

Not run: the clock tree, routing, extraction and every sign-off check beyond
the flow's own. The drop figures use default switching activity, not the
workload's.
