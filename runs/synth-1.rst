First synthesis and ADAM_LANES
==============================

Run: ``make synth`` at commit "Add func and shift constraints for both
levels", synthesis at the SS corner with RVT and LVT cells, aimed at
1176.4 ps (the 850 MHz period) with a 10% late derate, registers kept. The
bank is synthesized with ``ADAM_LANES = 1``; a second bank synthesis with
``ADAM_LANES = 2`` was made from the same RTL in a scratch folder.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - Adam lane (one)
     - 10,670
     - 10,000
   * - dirty flags and scan
     - 4,086
     - 3,500
   * - accumulate unit
     - 2,896
     - 4,500
   * - word registers, input, lookup, memory, sweep and own logic
     - 2,450
     - 6,000
   * - bank total (8 SRAMs besides)
     - 20,102
     - 24,000
   * - top's own logic
     - 12,839
     - 17,000
   * - engine, ``ADAM_LANES = 1``
     - 173,655
     - 209,000
   * - bank with ``ADAM_LANES = 2``
     - 31,782
     -
   * - engine, ``ADAM_LANES = 2``
     - 267,095
     -

The synthesis log reads, for the bank::

  [FLOW-040] 20102 cells, 3513 of them registers, area 10934.4; the clock of
  1176 ps is met with 7 ps to spare, by an estimate of the layout

Decision
--------

One Adam lane brings the engine to 173,655 cells, 35,000 under the planned
209,000; two lanes bring it to about 267,000, 58,000 over. ``ADAM_LANES`` stays
at 1. The planned size is corrected to about 20,000 cells per bank and 13,000
for the top's own logic, and the function is neither padded nor cut. The
sweep rate is then one entry per two cycles per bank, which meets the bound of
50 per 100 cycles exactly.

The lean Adam arithmetic (BF16 betas, square root and reciprocal by table)
holds the lane near its planned 10,000 cells, as the review's finding B1
required.
