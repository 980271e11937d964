Release run of release 1.3
==========================

This run is ``make release THREADS=8`` on a fresh clone of commit 6344d21,
with an empty ``build/``, using signoff 1.6d. It is the first release run
with the two-lane derivative. The steps ran one after another (one make job,
8 threads for each tool run), from 20:15 to 00:23. Two CI runs at 8 threads
ran beside it, from minute 3 to 27 and from minute 30 to 54. Beside the steps
of run release-5 it ran:

- the derivative's patched copy, its synthesis and the layout of both levels
  to GDS, with views;
- sign-off of ``lathe_bank-two_lanes`` and ``lathe_gsu-two_lanes`` under the
  release bars, with the die_area goals of their limits;
- the proofs of both derivative levels against the derivative's RTL, their
  scan shift and four-state reset checks, their own layout checks, the edge
  checks on the derivative's copy, its views and pin order, the top's buffer
  classes and the proof of mutant 105.

It took 247 min 47 s (``time``: real 247m47s, user 1403m06s) and ended::

  failed: signoff-lathe_gsu-850

Every other step passed. The 850 MHz top failed on its ``frozen`` row alone,
as in runs release-4 and release-5. All six final DEFs of the released
revisions equal those of run release-5 byte for byte (``cmp``). Both
derivative DEFs equal, byte for byte, those of the layouts that run
two-lanes-signoff-1 signed off, and every figure of both derivative levels
passed sign-off's record check against ``runs/signoff.csv``.

Verdicts as the command printed them
------------------------------------

::

  SIGNOFF PASS lathe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-850: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL lathe_gsu-850 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-discard: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu-discard: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-two_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu-two_lanes: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 850 MHz top's ``frozen`` check stops with "frozen.start is the final
layout itself", since the top's 850 MHz round touches nothing. ``make
lathe_gsu-eco-unchanged`` stands in and printed::

  PASS lathe_gsu: the round touched nothing, and its DEF and netlist equal those of build/lathe_gsu

The same check, run alone before the release run (``signoff run
signoff/lathe_gsu_850.toml --only frozen``), stopped the same way.

Figures by sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power
     - VDD / VSS drop
     - cells placed, synthesized
   * - ``lathe_bank``
     - +99.8 ps
     - +14.8 ps
     - 42.23 mW
     - 0.390% / 0.214%
     - 22,653, 20,066
   * - ``lathe_gsu``
     - +220.4 ps
     - +13.0 ps
     - 344.40 mW
     - 1.485% / 1.422%
     - 19,737, 12,831
   * - ``lathe_bank-850``
     - +97.8 ps
     - +14.6 ps
     - 43.03 mW
     - 0.403% / 0.222%
     - 22,661, 20,066
   * - ``lathe_gsu-850``
     - +194.5 ps
     - +13.0 ps
     - 351.09 mW
     - 1.513% / 1.450%
     - 19,737, 12,831
   * - ``lathe_bank-discard``
     - +99.1 ps
     - +14.5 ps
     - 43.04 mW
     - 0.404% / 0.222%
     - 22,668, 20,194
   * - ``lathe_gsu-discard``
     - +186.4 ps
     - +12.8 ps
     - 351.15 mW
     - 1.513% / 1.450%
     - 19,804, 12,881
   * - ``lathe_bank-two_lanes``
     - +90.2 ps
     - +13.7 ps
     - 45.14 mW
     - 0.218% / 0.233%
     - 35,960, 31,791
   * - ``lathe_gsu-two_lanes``
     - +115.3 ps
     - +14.9 ps
     - 368.86 mW
     - 0.748% / 0.868%
     - 21,159, 12,904

The released levels' figures equal run release-5's. The derivative's die
areas are 25,772.2 um2 (bank, goal 25,400 to 25,850) and 270,033 um2 (top,
goal at most 270,200), and both goals passed.

Derivative bench, coverage and mutants, at both levels: 100 entries per 100
cycles on the fully dirty sweep (goal at least 100), 67.11 on the random
sweep (``+seed=5``, slowest bank) with 3,109 and 2,488 entries in lanes 0
and 1, lookup latency 9 to 9. Coverage: bank 99.50% of lines and 99.43% of
branches, top 99.45% and 99.10%. Mutants: bank 30 of 30 and 20 of 20; top 29
of 30 and 19 of 20, survivors 27 (the inverted clock of a dirty-flag clock
gate) and 105 (lane 1's first queue slot loading whenever its push pointer
points at it). ``make mutant-proof-two_lanes`` passed in this run, so
survivor 105 changes no output that the bank reads. Every released level's
mutant figures equal run release-5's.

Own checks of the derivative
----------------------------

All passed. Both final netlists proved EQUIVALENT to the derivative's RTL.
The steps printed:

.. code-block:: text

   SCAN PASS 2 chains, 77.7 us of shift
   SCAN PASS 9 chains, 169.1 us of shift
   netlist ring_after: core 619 edges, reset N = 1 M = 65, ring 75 edges, reset N = 39 M = 47, 64 SRAMs, pass
   PASS lathe_bank: SLVT share 0.73% (at most 32%)
   PASS lathe_gsu: SLVT share 2.22% (at most 32%)
   lathe_bank: utilization 54.04%, target 54.0% +-2.0
   VDD: lathe_bank 0.218% (share 1.0%) + lathe_gsu 0.748% (share 2.0%) = 0.967% (at most 3%)
   VSS: lathe_bank 0.233% (share 1.0%) + lathe_gsu 0.868% (share 2.0%) = 1.101% (at most 3%)
   func SS: worst setup slack 90.2 ps, worst hold slack 42.8 ps, 0 unannotated and 0 partly annotated nets
   func FF: worst setup slack 380.5 ps, worst hold slack 14.9 ps, 0 unannotated and 0 partly annotated nets
   shift FF: worst setup slack 4597.1 ps, worst hold slack 14.9 ps, 0 unannotated and 0 partly annotated nets
   PASS insertion delay: latest arrival 209.6 ps at SS, at most 215 ps
   difference over the banks: mean -3.8, least -7.8, most +3.2      (SS)
   difference over the banks: mean +4.8, least +1.4, most +6.7      (FF)
   120 edge checkers passed in 3 runs
   pass: build/two_lanes/lathe_bank/views_routed/lathe_bank.lef has the 162 pins of doc/lathe_bank_two_lanes_pin_order.txt in their order

The four-state reset check passed all ten runs on the derivative's RTL and
netlists. Channels: 11.61 um between columns, 10.80 um between rows. The
top's registers at the banks have a mean clock arrival of 494.2 ps at SS and
339.5 ps at FF.

The derivative top's hold and repair buffers by class (``make
two-lanes-buffer-classes``):

.. code-block:: text

   class                                hold  repair on global routes
   input ports                          2157                       40
   output ports                          163                        0
   scan hops between banks and top         1                       13
   top to bank                             0                       48
   bank to top                           122                       19
   inside the top                        543                      159
   total                                2986                      279

The released top has 1,812 hold buffers at its input ports. The derivative's
top repairs hold to 15 ps where the released top repairs to 13 ps, and its
larger outline lengthens the input wires; how much of the 345 more buffers
comes from each was not measured.

After the release run, ``make handoff-clock-two_lanes`` ran on its build
for the integration notes and printed, among its tables:

.. code-block:: text

   SS 408.0 524.5 90.4 106.2      (engine insertion delay: clk min, max, ring_clk min, max)
   least clock-to-output 103.0, most hold 54.1, hold uncertainty 8.0: the receiver's ring_clk may arrive at most 40.9 after the sender's
   power 368.9 mW, current in VDD and in VSS 585.5 mA at 0.63 V

These equal the figures of run two-lanes-signoff-1.

The released revisions' steps printed what run release-5 printed.

Not checked: DRC runs on sampled windows, the SRAMs are black boxes with no
device LVS, and their timing and power views are typical only, as for the
other revisions.
