Bank grid clear of the SRAM pin edges
=====================================

The top's first whole sign-off (top-signoff-1) sampled other windows of the
banks than the bank's own run had, and found 66 markers of one rule inside
every bank::

  fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at
  (363.23, 290.79) in lathe_gsu ... stock blocks have none

In bank coordinates all markers lie at x = 132.97 um, the east (pin) edge of
the parameter SRAM pair 1 in MY. Reading the window's GDS showed two M4 shapes
36 nm apart: the M4 of a VDD via at x = 132.947 um, where an M5 strap met the
SRAM's M4 supply stripe, and the router's wire onto the SRAM pin beside it.
The other SRAM edges had no strap that close, which is why only this pair was
hit. The M5 strap offset moved from 0.3 to 0.522 um, which keeps every strap
via at least 0.1 um from every SRAM pin edge of this floorplan, and the grid
stage now fails when a via comes closer (it reports 109 at the old offset).

Run: ``signoff run signoff/lathe_bank.toml -j 8 --record`` at commit "Keep
the bank's M5 strap vias clear of the SRAM pin edges"::

  SIGNOFF PASS lathe_bank: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank-signoff-2
     - this run
   * - setup slack, func SS
     - +91.6 ps
     - +105.1 ps
   * - hold slack, FF
     - +14.8 ps
     - +15.4 ps
   * - clock latency at SS, skew
     - 206 ps, 29 ps
     - 205 ps, 30 ps
   * - utilization, placed cells
     - 54.28%, 22,787
     - 54.19%, 22,803
   * - static drop, worst rail
     - 0.165%
     - 0.180%
   * - DRC markers judged
     - 0 in 46 windows
     - 0 in 46 windows

The DRC deck samples 46 of the bank's 228 windows. Four more runs with
``--only drc --seed 2`` to ``--seed 5`` passed too, so about 230 windows were
drawn, with repeats; the deck was not run over the whole bank at once.
