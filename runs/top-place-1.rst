First top placement
===================

Run: ``make lathe_gsu-layout THREADS=4`` at commit "Add the top floorplan,
grid and placement, and the bank's views", with the eight banks as macros
timed by views written from the placed bank (bank-place-1), one Liberty per
corner.

.. image:: lathe_gsu_placed.png
   :width: 500

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 443.394 x 538.380 um
   * - strips west, east, north, south
     - 30.24, 25.00, 19.98, 10.80 um
   * - channels between columns, between rows
     - 11.880 um, 10.800 um
   * - top's own cells after placement
     - 17,252
   * - worst setup slack at SS, TNS
     - +138.2 ps, 0
   * - scan chains
     - 0 to 7 with 450 or 455 top flops after their bank, 8 with 939 ring flops

From ``reports/place_paths.rpt``, the worst path of clock ``clk``::

  Startpoint: g_lane[0].u_buffer/head_eligible$_DFF_P_
  Endpoint: g_lane[6].u_buffer/in_ready$_DFF_P_
                               1002.54   data arrival time
                                138.16   slack (MET)

Diagnosis
---------

The worst path is the arbitration loop (lane head, bank arbiter, grant, skid
pop, ready), 17 logic levels with little wire because the crossbar is placed
compact beside the request pins. Three placements decided the method:

.. list-table::
   :header-rows: 1

   * - placement
     - worst slack
     - what happened
   * - no placement regions
     - +51.9 ps
     - the ring station and sequencer landed in the centre channel
   * - regions kept through repair
     - -1041.6 ps
     - repair buffers joined their driver's region and cells moved up to 380 um
   * - regions for global placement only
     - +138.2 ps
     - none

``place.tcl`` therefore deletes the regions right after global placement.
Two paths from the sequencer in the north strip to the lanes read +297 and
+293 ps here and failed by about 50 ps in the run with misplaced buffers; they
are candidates for a register stage if they move.

Not run: the top's clock tree, routing, static drop and flat timing across the
hierarchy. Hold reads -6 to -7 ps at input ports with ideal clocks.
