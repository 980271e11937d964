Two-lane derivative, sign-off of both levels
============================================

Run: ``signoff run signoff/lathe_bank_two_lanes.toml -j 8`` and then
``signoff run signoff/lathe_gsu_two_lanes.toml -j 8``, at commit "Derivative
bench: a sweep whose moment and variance sums take their near path", on the
layouts of run two-lanes-clock-1 (the bank of run two-lanes-pass-1, the top's
layout b). Then ``make own-checks-two_lanes``, ``make handoff-clock-two_lanes``,
``make two-lanes-views``, ``make two-lanes-pin-order``, ``make
sim-edges-two_lanes``, the two equivalence proofs and the scan and reset
checks on the same layouts. The record rows of both levels were written
before by ``signoff run ... --only
bench,size,placement,routing,slack,power,constrained,exceptions,goals
--record``.

.. image:: lathe_gsu_two_lanes_routed.png
   :width: 450

Verdicts
--------

::

  SIGNOFF PASS lathe_bank-two_lanes: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu-two_lanes: 30 passed; not applicable: frozen,
  antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lathe_bank-two_lanes
     - lathe_gsu-two_lanes
   * - setup at SS, func
     - +90.2 ps
     - +115.3 ps
   * - hold at FF, func and shift
     - +13.7 ps
     - +14.9 ps
   * - static drop, VDD / VSS
     - 0.218% / 0.233%
     - 0.748% / 0.868% (sum with the bank 0.967% / 1.101%)
   * - power at SS on the workload
     - 45.14 mW
     - 368.9 mW with the banks
   * - coverage, lines and branches
     - 99.50%, 99.43%
     - 99.45%, 99.10%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - sweep entries per 100 cycles, fully dirty / random
     - 100.1 / 67.15
     - 100.1 / 67.15
   * - random sweep, entries of lanes 0 and 1 over all banks
     - 3,109 and 2,488
     - 3,109 and 2,488
   * - lookup latency
     - 9 to 9 cycles
     - 9 to 9 cycles

Own checks
----------

- Equivalence: both final netlists EQUIVALENT to the derivative's RTL, scan
  held off.
- Scan shift: bank 2 chains (2,590 and 2,589 flops), top 9 chains (5,634 in
  chains 0 and 2 to 7, 5,630 in chain 1, 941 in chain 8); ``SCAN PASS``.
- Four-state reset: 10 of 10 runs pass on the RTL and the final netlists.
- Flat timing: func SS setup +90.2 ps, func FF hold +14.9 ps, shift FF hold
  +14.9 ps.
- Drop sums: VDD 0.967%, VSS 1.101%, against 3%.
- Utilization 54.04%; channels 11.61 and 10.80 um; SLVT bank 0.73%, top
  2.22%.
- Bank insertion delay: latest 209.6 ps at SS, mean 169.1 ps, under the
  derivative's bound of 215 ps.
- Clock spread: -7.8 to +3.2 ps at SS, +1.4 to +6.7 ps at FF.
- Edge checks: 120 checkers passed in 3 runs. Pin order: the floorplan's list
  and the routed LEF's 162 pins equal ``doc/lathe_bank_two_lanes_pin_order.txt``.
- Hand-off: engine ``clk`` insertion 408.0 to 524.5 ps at SS, ``ring_clk``
  hold limit 40.9 ps, 368.9 mW and 585.5 mA per rail at SS.

Survivors
---------

Two mutants survive at the top. The inverted clock of one dirty-flag clock
gate is the released survivor's kind; the edge checks fail on it and pass on
the design. Lane 1's queue slot loading whenever its write pointer points at
it changes no output by the reasoning of the verification notes; that was
not proven.

Not run: sign-off of the derivative under the release bars (``make release``
with the derivative's steps), and any check of the derivative in CI.
