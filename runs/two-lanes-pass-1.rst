Two-lane derivative, first full pass
====================================

Run: ``make two-lanes-bank-backend`` and ``make two-lanes-gsu-backend`` at
commit "Add the derivative's sign-off, equivalence, views, pin order, scan,
reset, edge and own-check targets", then ``signoff run`` on
``signoff/lathe_bank_two_lanes.toml`` and ``signoff/lathe_gsu_two_lanes.toml``
(``-j 8``), the equivalence proofs, the scan and reset checks, and the own
layout checks on those sign-off runs. The layouts are those of run
two-lanes-place-1, taken through the clock tree, routing, the hold stage, GDS
and views. The bank's sign-off run started at 14:24 on the bench patch of that
time; the top's at 14:37 on the committed bench patch.

.. image:: lathe_bank_two_lanes_routed.png
   :width: 600

Verdicts
--------

::

  SIGNOFF FAIL lathe_bank-two_lanes (not signed off): 24 passed; failed: bench,
  coverage, mutants, gatesim, record
  SIGNOFF FAIL lathe_gsu-two_lanes (not signed off): 28 passed; failed: levels,
  record

Every layout check passed at both levels: slack in every mode and corner,
electrical limits, placement, routing, the grid and its drop, power, DRC on the
sampled windows, LVS with the SRAMs as black boxes, equivalence, crossings and
the SDC checks. The failures were these:

- The bank's bench, coverage and gate-level checks could not build the
  testbench: the patch of that moment read a testbench variable inside a
  function that sign-off's simulator does not inline
  (``%Error-IMPURE ... 'lathe_gsu_tb.lane_entries'``). The committed patch
  builds, and the top's run passed its bench, coverage, gate-level and mutant
  checks on it. The bank's mutant check found ``lathe_bank_input.sv`` empty,
  because a second make was rewriting the patched copy at that moment.
- The top's ``levels`` check reads the bank's run, which had failed.
- ``record``: ``runs/signoff.csv`` had no rows for the two new levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lathe_bank-two_lanes
     - lathe_gsu-two_lanes
   * - setup at SS, func and shift
     - +90.2 ps, +3,444.6 ps
     - +124.6 ps, +4,010.6 ps
   * - hold at FF, func and shift
     - +13.7 ps, +13.7 ps
     - +13.0 ps, +13.0 ps
   * - cells synthesized, placed
     - 31,791, 35,960
     - 12,904, 21,501
   * - utilization (sign-off)
     - 54.04%
     - 78.39% (banks counted)
   * - static drop, worst rail
     - 0.233% (VSS; VDD 0.218%)
     - 0.868% (VSS; VDD 0.748%)
   * - power at SS on the workload
     - 45.14 mW
     - 368.83 mW with the banks
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - clock latency, skew, slew
     - 169.2 ps, 67.1 ps, 35.5 ps
     - 482.9 ps, 39.1 ps, 32.4 ps

Top bench figures: 800 lookups and 400 accumulates per 100 cycles, 100.1
sweep entries per 100 cycles on the fully dirty sweep, lookup latency 9 to 9
cycles, and on the randomly dirtied sweep 68.98 entries per 100 cycles in the
slowest bank with 2,679 and 2,675 entries in lanes 0 and 1 over all banks.
Coverage 99.4% of lines and 99.1% of branches; mutants 27 of 30 caught and
19 of 20 in control. Survivor 25 is the released one (the inverted clock of a
dirty-flag gate); survivor 105 (control) holds lane 1's ``issue`` at 1 in the
push of one queue slot.

Own checks
----------

- Equivalence: both final netlists EQUIVALENT to the derivative's RTL with
  scan held off (``make lathe_bank-two_lanes-equivalence``,
  ``make lathe_gsu-two_lanes-equivalence``).
- Scan shift: bank 2 chains, 5,179 flops, longest 2,590; top 9 chains, 46,009
  flops, longest 5,634. Both ``SCAN PASS``.
- Four-state reset: 10 of 10 runs pass on the derivative's RTL and final
  netlists.
- Flat timing over both levels: func SS setup +90.2 ps, func FF hold
  +13.0 ps, shift FF hold +13.4 ps.
- Utilization 54.04% (target 54% within 2 points), channels 11.61 and
  10.80 um. SLVT share bank 0.73%, top 2.10%.
- Bank insertion delay: latest arrival 209.6 ps at SS (a lane-0 dirty-flag
  register), mean 169.1 ps. The first run of the check stopped on the adders'
  unused carry outputs, which have no net; the check now skips them. Against
  the released 200 ps the delay misses, and the derivative's bound is derived
  anew as 215 ps (specification, section Two-lane derivative).
- Clock spread, bank registers less the top's registers that talk to the
  bank: SS -11.2 to -2.9 ps (bank 6 at -11.2), FF +1.9 to +14.6 ps (bank 0
  at +14.6, bank 6 at +10.3). The aim of 10 ps is missed at banks 0 and 6.

Diagnosis and next run
----------------------

The balance stages left bank 0 at +4.6 ps against its aim: the clock tree
stage put it 25.6 ps early by its estimate, and routing moved it 30 ps later,
more than the released allowance of 24 ps, so no trim buffer could take it
earlier. The derivative's ``bank_clock_early`` is set to 32 ps for the next
run, from the tree stage on. Bank 6's difference between FF and SS is 21.5 ps,
so one set of trim buffers cannot bring both corners within 10 ps.

Not run here: the record runs, the hand-off views and ``make
handoff-clock-two_lanes``.
