Runs
====

One row per run that decided something. Slack figures are at SS with ideal
clocks before the clock tree, and in ps. Area is standard-cell area; the bank
also holds 8,427 um2 of SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - both
     - synthesis
     - estimate met at 1176.4 ps
     - 0
     - not timed
     - n/a
     - n/a
     - bank 2,507, top 2,170
     - `First synthesis and ADAM_LANES <synth-1.rst>`_
   * - bank-place-1
     - lathe_bank
     - placement
     - 0 (worst slack +92)
     - 0
     - about -6 at FF, before the tree
     - n/a
     - n/a
     - 3,156
     - `First bank placement <bank-place-1.rst>`_
   * - top-place-1
     - lathe_gsu
     - placement
     - 0 (worst slack +138)
     - 0
     - about -7 at input ports, ideal clocks
     - n/a
     - n/a
     - not separated from the banks
     - `First top placement <top-place-1.rst>`_
   * - bank-signoff-1
     - lathe_bank
     - sign-off (two runs)
     - 0 (worst slack +92)
     - 0
     - +14.8 at FF
     - 0
     - 2 M4 spacing (a), 1 V0.M1.AUX.3 (b)
     - 3,245
     - `First whole sign-off of the routed bank <bank-signoff-1.rst>`_
   * - bank-signoff-2
     - lathe_bank
     - sign-off, PASS
     - 0 (worst slack +91.6)
     - 0
     - +14.8 at FF
     - 0
     - 0
     - 3,245
     - `Bank signed off at 820 MHz <bank-signoff-2.rst>`_
   * - bank-signoff-3
     - lathe_bank
     - sign-off, PASS
     - 0 (worst slack +105.1)
     - 0
     - +15.4 at FF
     - 0
     - 0
     - 3,245
     - `Bank grid clear of the SRAM pin edges <bank-signoff-3.rst>`_
   * - top-signoff-1
     - lathe_gsu
     - sign-off
     - 0 (worst slack +206.6)
     - 0
     - +13.3 at FF
     - 0
     - 66 M4.S.2 in the banks (runs 1, 2), 0 (runs 3, 4); run 4 SIGNOFF PASS
     - 3,645
     - `Top sign-off on the routed bank <top-signoff-1.rst>`_
   * - make-signoff-1
     - both
     - ``make signoff`` from a clean checkout; both levels SIGNOFF PASS,
       utilization check failed to read its input
     - 0 (worst slack: bank +105.1, top +206.6)
     - 0
     - +15.4 bank, +13.3 top, at FF
     - 0
     - 0
     - bank 3,225, top 3,645 (sign-off cell area)
     - `make signoff from a clean checkout <make-signoff-1.rst>`_
   * - eco850-1
     - both, 850 MHz
     - ECO rounds and sign-off; bank SIGNOFF PASS, top SIGNOFF OPEN on IR
       (VDD 1.502% of 1.5%)
     - 0 (worst slack: bank +57.5, top +144.2)
     - 0
     - +14.1 bank, +13.3 top, at FF
     - 0
     - 0
     - bank 3,224, top 3,643 (sign-off cell area)
     - `850 MHz timing ECO, first rounds <eco850-1.rst>`_
   * - make-signoff-2
     - both, both revisions
     - ``make signoff`` from a clean checkout, every step passed; 820 MHz
       SIGNOFF PASS at both levels, 850 MHz bank PASS, top OPEN on IR
     - 0 (worst slack: 820 MHz bank +105.1, top +206.6; 850 MHz bank
       +57.5, top +144.2)
     - 0
     - +13.3 or more at FF, both revisions
     - 0
     - 0
     - as runs make-signoff-1 and eco850-1
     - `make signoff with both revisions <make-signoff-2.rst>`_
   * - bank-tree-1
     - lathe_bank
     - three clock-tree rounds, routed; whole sign-off of the kept round
       SIGNOFF PASS, insertion delay 198.8 ps of 200
     - 0 (worst slack +90.5)
     - 0
     - +13.2 at FF
     - 0
     - 0
     - 3,197 (sign-off cell area)
     - `Bank clock tree for the insertion delay <bank-tree-1.rst>`_
   * - top-clock-1
     - lathe_gsu
     - top balanced to the banks, buffer classes; whole sign-off passed but
       ``record`` (figures moved as intended)
     - 0 (worst slack +126.3, flat +90.3)
     - 0
     - +3.7 at FF (flat +3.7)
     - 0
     - 0
     - 3,176 (sign-off cell area)
     - `Top clock balance and buffer classes <top-clock-1.rst>`_
   * - eco850-2
     - both, 850 MHz
     - ECO rounds for a 90 ps setup margin; bank +37.4 to +82.4 ps with 237
       instances, top untouched
     - 0 (router's extraction: bank +82.4, top +102.7)
     - 0
     - +13.8 bank, +6.1 top, at FF
     - 0
     - 0
     - as bank-tree-1 and top-clock-1
     - `850 MHz rounds for setup margin <eco850-2.rst>`_
   * - release-1
     - both, both revisions
     - ``make release`` from a clean checkout of commit 3586ebe, 105 min;
       SIGNOFF PASS at three levels, 850 MHz top failed only ``frozen`` (a
       fault of the command), every own check passed
     - 0 (worst slack: 820 MHz bank +90.5, top +126.3; 850 MHz bank +91.3,
       top +100.4)
     - 0
     - +3.7 (top) to +13.2 (bank) at FF
     - 0
     - 0
     - bank 3,197, top 3,176 (sign-off cell area)
     - `Release 1.0 run <release-1.rst>`_
   * - eco850-3
     - both, 850 MHz
     - ECO rounds with a 12 ps hold margin at FF; trial 1 on the router's
       extraction, kept trial 2 with a hold stage at FF alone on sign-off's
       parasitics: bank unchanged, top 150 instances (142 buffers)
     - 0 (sign-off: top +100.4)
     - 0
     - top at FF by sign-off +3.7 to +12.1 (trial 1: +6.3)
     - 0
     - 0 (trial 1; trial 2 in run release-2)
     - top 3,186 (sign-off cell area)
     - `850 MHz rounds with a hold margin <eco850-3.rst>`_
   * - release-2
     - both, both revisions
     - ``make release`` from a clean checkout of commit cdf513a, 97 min;
       SIGNOFF PASS at all four levels, every own check passed
     - 0 (worst slack: 820 MHz bank +90.5, top +126.3; 850 MHz bank +91.3,
       top +100.4)
     - 0
     - at FF: 820 MHz top +3.7, bank +13.2; 850 MHz top +12.1, bank +12.1
     - 0
     - 0
     - bank 3,197, top 3,176 (820 MHz) and 3,186 (850 MHz), sign-off cell
       area
     - `Release 1.0 run, second attempt <release-2.rst>`_
   * - hold-clock-1
     - both, both revisions
     - hold stage at FF alone on sign-off's way of extraction, SLVT trees at
       both levels and a balance stage, bank root at its clk pin; bank
       clock balance missed at SS (three attempts), 850 MHz top round
       touched nothing (frozen check cannot judge it)
     - 0 (sign-off: bank +99.8, top +220.4; 850 MHz bank +97.8)
     - 0
     - at FF by sign-off: bank +14.8, top +13.0 (was +3.7); 850 MHz bank
       +14.6
     - 0
     - 0
     - bank 3,215, top 3,155 (sign-off cell area)
     - `Hold, clock and insertion-delay margins <hold-clock-1.rst>`_
   * - release-3
     - both, both revisions
     - ``make release`` from a clean checkout of commit 08e744a, 99 min;
       SIGNOFF PASS at three levels, the 850 MHz top failed only its open
       ``frozen`` row (a round that touched nothing); every own check passed
     - 0 (worst slack: 820 MHz bank +99.8, top +220.4; 850 MHz bank +97.8,
       top +195.3)
     - 0
     - at FF: 820 MHz top +13.0, bank +14.8; 850 MHz top +13.0, bank +14.6
     - 0
     - 0
     - bank 3,215, top 3,155 (sign-off cell area)
     - `Release run on main after release 1.0 <release-3.rst>`_
   * - release-4
     - both, both revisions
     - ``make release`` from a clean checkout of commit 583cd6b, 105 min;
       SIGNOFF PASS at three levels, the 850 MHz top failed only its open
       ``frozen`` row (a round that touched nothing;
       ``make lathe_gsu-eco-unchanged`` passed); every own check passed;
       release 1.1
     - 0 (worst slack: 820 MHz bank +99.8, top +220.4; 850 MHz bank +97.8,
       top +194.5)
     - 0
     - at FF: 820 MHz top +13.0, bank +14.8; 850 MHz top +13.0, bank +14.6
     - 0
     - 0
     - bank 3,215, top 3,155 (sign-off cell area)
     - `Release run of release 1.1 <release-4.rst>`_
   * - discard-1
     - both, discard revision
     - functional ECO on the routed 850 MHz levels, commit 73a530f: patch,
       hold and setup stages, GDS and views; both proofs EQUIVALENT;
       SIGNOFF PASS at ``lathe_bank-discard`` (30 checks) and
       ``lathe_gsu-discard`` (31 checks) in the working build
     - 0 (worst slack: bank +99.1, top +186.4)
     - 0
     - at FF: bank +14.5, top +12.8
     - 0
     - 0
     - bank 3,218, top 3,161 (sign-off cell area); touched bank 61, top 177
     - `Discard revision: functional ECO <discard-1.rst>`_
   * - release-5
     - both, three revisions
     - ``make release`` from a clean checkout of commit 2438b75, 180 min;
       SIGNOFF PASS at five levels, the 850 MHz top failed only its open
       ``frozen`` row (``make lathe_gsu-eco-unchanged`` passed); every own
       check and proof passed; release 1.2
     - 0 (worst slack: 820 MHz bank +99.8, top +220.4; 850 MHz bank +97.8,
       top +194.5; discard bank +99.1, top +186.4)
     - 0
     - at FF: 820 MHz top +13.0, bank +14.8; 850 MHz top +13.0, bank +14.6;
       discard top +12.8, bank +14.5
     - 0
     - 0
     - bank 3,215, top 3,155; discard bank 3,218, top 3,161 (sign-off cell
       area)
     - `Release run of release 1.2 <release-5.rst>`_
   * - two-lanes-synth-1
     - both, two-lane derivative
     - synthesis at 1176.4 ps: bank 31,799 cells, top 12,912
     - estimate met by 2 ps
     - 0
     - not timed
     - n/a
     - n/a
     - bank 4,012, top 2,176
     - `Two-lane derivative, first synthesis <two-lanes-synth-1.rst>`_
   * - two-lanes-place-1
     - lathe_bank, two-lane derivative
     - placement: 202.23 x 127.44 um at 53.13%, 33,738 cells; the grid's M5
       offset moved off the SRAM pin edges
     - 0 (worst slack +110.8)
     - 0
     - not timed
     - n/a
     - n/a
     - 4,561 synthesized with scan flops
     - `Two-lane derivative, first placement of both levels <two-lanes-place-1.rst>`_
   * - two-lanes-place-1
     - lathe_gsu, two-lane derivative
     - placement on the routed two-lane bank's views: 471.31 x 572.94 um,
       17,656 cells
     - 0 (worst slack +110.8)
     - 0
     - not timed
     - n/a
     - n/a
     - n/a
     - `Two-lane derivative, first placement of both levels <two-lanes-place-1.rst>`_
   * - two-lanes-pass-1
     - both, two-lane derivative
     - first full pass to GDS and sign-off: every layout check passed; the
       bank failed bench, coverage, mutants and gate-level simulation (the
       bench patch of that moment did not build) and record, the top
       levels and record; banks 0 and 6 over the 10 ps balance aim
     - 0 (worst slack: bank +90.2, top +124.6)
     - 0
     - at FF: bank +13.7, top +13.0
     - 0
     - 0
     - bank 4,998, top 3,321 (sign-off cell area)
     - `Two-lane derivative, first full pass <two-lanes-pass-1.rst>`_
   * - two-lanes-clock-1
     - lathe_gsu, two-lane derivative
     - top from the clock tree stage, three layouts: banks 32 ps early at the
       tree stage, trim buffers of every size, hold repaired to 15 ps; banks
       within 10 ps of the top's registers at SS and FF
     - 0 (worst slack +115.3)
     - 0
     - at FF +14.9 (was +13.0, then +11.4)
     - 0
     - 0
     - n/a
     - `Two-lane derivative, the top's bank clocks and hold <two-lanes-clock-1.rst>`_
   * - two-lanes-released-1
     - both, released revisions
     - ``make release`` on a fresh clone after the derivative's script
       changes (177 min, verdicts of release 1.2), then the changed stages
       again at a later commit; all six final DEFs equal release-5's
     - as release-5
     - 0
     - as release-5
     - 0
     - 0
     - as release-5
     - `Released revisions after the derivative's script changes <two-lanes-released-1.rst>`_
   * - two-lanes-signoff-1
     - both, two-lane derivative
     - final sign-off runs on the bench of commit 9047d46 and the layouts of
       two-lanes-clock-1: SIGNOFF PASS at ``lathe_bank-two_lanes`` (29
       checks) and ``lathe_gsu-two_lanes`` (30 checks); both proofs
       EQUIVALENT; every own check passed
     - 0 (worst slack: bank +90.2, top +115.3)
     - 0
     - at FF: bank +13.7, top +14.9
     - 0
     - 0
     - bank 4,998, top 3,288 (sign-off cell area)
     - `Two-lane derivative, sign-off of both levels <two-lanes-signoff-1.rst>`_
   * - release-6
     - both, three revisions and the two-lane derivative
     - ``make release`` from a clean checkout of commit 6344d21, 248 min, one
       job at 8 threads; SIGNOFF PASS at seven levels, the derivative's with
       its die_area goals; the 850 MHz top failed only its open ``frozen``
       row (``make lathe_gsu-eco-unchanged`` passed); every own check and
       proof passed; all eight final DEFs equal earlier runs'; release 1.3
     - 0 (worst slack: 820 MHz bank +99.8, top +220.4; 850 MHz bank +97.8,
       top +194.5; discard bank +99.1, top +186.4; derivative bank +90.2,
       top +115.3)
     - 0
     - at FF: 820 MHz top +13.0, bank +14.8; 850 MHz top +13.0, bank +14.6;
       discard top +12.8, bank +14.5; derivative top +14.9, bank +13.7
     - 0
     - 0
     - as release-5; derivative bank 4,998, top 3,288 (sign-off cell area)
     - `Release run of release 1.3 <release-6.rst>`_
