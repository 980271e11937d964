Release run of release 1.2
==========================

This run is ``make release THREADS=8`` on a fresh clone of commit 2438b75,
with an empty ``build/``, using signoff 1.6d. It is the first release run
with the discard revision. Beside the steps of run release-4 it ran:

- the discard revision's patched copy, its synthesis and functional ECO
  rounds on the routed 850 MHz levels, with GDS and views;
- sign-off of ``lathe_bank-discard`` and ``lathe_gsu-discard`` under the
  release bars;
- the proofs of both discard levels against the patched RTL, their scan
  shift and four-state reset checks, their own layout checks and the edge
  checks on the patched copy.

It took 180 min 10 s (``time``: real 180m10s, user 1049m55s), of which the
first 31 minutes ran beside a CI run at 4 threads, and ended::

  failed: signoff-lathe_gsu-850

Every other step passed. The 850 MHz top failed on its ``frozen`` row alone,
as in run release-4. The final DEFs of both 820 MHz levels and of both
850 MHz levels equal, byte for byte, those of run release-4. The 850 MHz
top's merged GDS differs from run release-4's only in the dates that the
merge writes (``strmcmp`` found the layouts equal); the unmerged GDS are
equal byte for byte. Both discard levels' DEFs equal those of run discard-1.

Verdicts as the command printed them
------------------------------------

::

  SIGNOFF PASS lathe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-850: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL lathe_gsu-850 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-discard: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu-discard: 31 passed; not applicable: antenna, rebuilt, faults

The 850 MHz top's ``frozen`` check stops with "frozen.start is the final
layout itself", since the top's 850 MHz round touches nothing. ``make
lathe_gsu-eco-unchanged`` stands in and printed::

  PASS lathe_gsu: the round touched nothing, and its DEF and netlist equal those of build/lathe_gsu

Figures by sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power
     - VDD drop
     - placed cells
     - ``frozen``: added, removed, resized, moved, nets rerouted
   * - ``lathe_bank``
     - +99.8 ps
     - +14.8 ps
     - 42.23 mW
     - 0.390%
     - 22,653
     - not set
   * - ``lathe_gsu``
     - +220.4 ps
     - +13.0 ps
     - 344.40 mW
     - 1.485%
     - 19,737
     - not set
   * - ``lathe_bank-850``
     - +97.8 ps
     - +14.6 ps
     - 43.03 mW
     - 0.403%
     - 22,661
     - 8, 0, 139, 7, 409
   * - ``lathe_gsu-850``
     - +194.5 ps
     - +13.0 ps
     - 351.09 mW
     - 1.513%
     - 19,737
     - stops (above)
   * - ``lathe_bank-discard``
     - +99.1 ps
     - +14.5 ps
     - 43.04 mW
     - 0.404%
     - 22,668
     - 31, 24, 6, 1, 112
   * - ``lathe_gsu-discard``
     - +186.4 ps
     - +12.8 ps
     - 351.15 mW
     - 1.513%
     - 19,804
     - 122, 55, 0, 0, 387

Mutants: every bank 30 of 30 and 20 of 20 in control; every top 29 of 30
(survivor 25, the inverted clock of a dirty-flag clock gate) and 20 of 20.

Own checks
----------

All passed. Both discard levels' final netlists proved EQUIVALENT to the
patched RTL. The own checks of the discard revision printed:

.. code-block:: text

   SCAN PASS 2 chains, 52.7 us of shift
   SCAN PASS 9 chains, 119.1 us of shift
   netlist ring_after: core 619 edges, reset N = 1 M = 65, ring 75 edges, reset N = 39 M = 47, 64 SRAMs, pass
   func SS: worst setup slack 99.1 ps, worst hold slack 43.1 ps
   PASS insertion delay: latest arrival 189.9 ps at SS, at most 200 ps
   120 edge checkers passed in 3 runs
   pass: build/discard/lathe_bank/views/lathe_bank.lef has the 162 pins of doc/lathe_bank_pin_order.txt in their order

The four-state reset check passed all ten runs on the patched RTL and the
discard netlists; the 820 MHz and 850 MHz steps printed what run release-4
printed.

Not checked: DRC runs on sampled windows, the SRAMs are black boxes with no
device LVS, and their timing and power views are typical only, as for the
other revisions.
