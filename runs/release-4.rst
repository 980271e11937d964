Release run of release 1.1
==========================

This run is ``make release THREADS=8`` on a fresh clone of commit 583cd6b
("Trim the comments of the flow scripts added since release 1.0 to short
labels and hazard notes; their figures and history stay in the run
records"), with an empty ``build/``, using signoff 1.6d. It is the first
release run that covers the 850 MHz views' OpenROAD extraction (commit
9dc7449). It ran the same steps as run release-3:

- both levels rebuilt to GDS and signed off at 820 MHz;
- the scan, reset and own checks;
- the 850 MHz ECO rounds with their proofs;
- the 850 MHz sign-off;
- the own checks at 850 MHz, the edge checks, the hand-off views and the
  pin order check.

It took 104 min 35 s (``time``: real 104m35s, user 612m43s) and ended::

  failed: signoff-lathe_gsu-850

Every other step passed. The 850 MHz top failed on its ``frozen`` row
alone, which has a 'tool:' reason (below). The final DEFs and netlists of
both 820 MHz levels and the bank's 850 MHz DEF equal, byte for byte, those
of run release-3: the commits between the two runs changed comments, the
850 MHz views' extraction and docs only.

Verdicts as the command printed them
------------------------------------

::

  SIGNOFF PASS lathe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS lathe_bank-850: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL lathe_gsu-850 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The 850 MHz top's ``frozen`` check printed::

  ERROR frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself [open: tool: ...]

Its row in ``signoff/pending`` reads that the check stops whenever the final
layout equals its start. The top's round met the round's margins on the
820 MHz top and touched no instance, so the 850 MHz top is the 820 MHz
layout with the 850 MHz banks. ``make lathe_gsu-eco-unchanged`` stands in
and printed::

  PASS lathe_gsu: the round touched nothing, and its DEF and netlist equal those of build/lathe_gsu

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml --release``
     - SIGNOFF PASS, 29 checks passed. Setup +99.8 ps at SS, hold +14.8 ps
       at FF (+27.8 ps TT, +43.4 ps SS). Static drop 0.390% / 0.214% of the
       bank's 1.0%. 42.23 mW, 22,653 placed cells. Mutants 30 of 30 and
       20 of 20.
   * - ``signoff run signoff/lathe_gsu.toml --release``
     - SIGNOFF PASS, 30 checks passed. Setup +220.4 ps, hold +13.0 ps at FF
       (+23.8 ps TT, +43.0 ps SS). Drop 1.485% / 1.422% of the top's 2.0%.
       344.4 mW, 19,737 placed cells. Mutants 29 of 30 and 20 of 20.
   * - scan shift, bank and top
     - pass: 2 bank chains of 1,756 flops; 9 engine chains, 32,670 flops,
       the longest 3,967
   * - four-state reset, RTL and netlist
     - pass, 10 of 10
   * - own checks at 820 MHz
     - pass:

       - SLVT 1.12% (bank) and 2.10% (top), clock trees only.
       - Bank utilization 54.15%; channels 11.880 um and 10.800 um.
       - IR sum 1.874% / 1.636% of 3%.
       - Flat timing: func SS setup +99.8 ps, func FF hold +13.0 ps, shift
         FF hold +13.6 ps.
       - Bank insertion delay 190.0 ps at SS (mean 164.6 ps).
       - Banks against the top's registers, mean -7.6 ps at SS (-16.9 to
         -1.3) and +5.7 ps at FF (+1.5 to +8.8).
   * - ECO rounds and proofs
     - Both parasitics checks passed. The bank round touched 147 instances
       (0.56%). The top's round touched nothing
       (``make lathe_gsu-eco-unchanged`` passed). All four proofs ended
       EQUIVALENT.
   * - ``signoff run signoff/lathe_bank_850.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` included (8 added, 139
       resized, 7 moved, 409 nets rerouted). Setup +97.8 ps, hold +14.6 ps
       at FF (+27.8 ps TT, +43.4 ps SS), drop 0.403% / 0.222%, 43.03 mW,
       22,661 placed cells.
   * - ``signoff run signoff/lathe_gsu_850.toml --release``
     - SIGNOFF FAIL on ``frozen`` alone, an open row with a 'tool:' reason;
       30 checks passed. Setup +194.5 ps, hold +13.0 ps at FF (+23.8 ps
       TT, +43.0 ps SS), drop 1.513% / 1.450%, 351.09 mW. Mutants 29 of 30
       and 20 of 20.
   * - own checks at 850 MHz
     - pass: SLVT 1.12% and 2.10%; bank utilization 54.15%; IR sum
       1.916% / 1.671%; flat timing func SS +97.8 ps, func FF hold
       +13.0 ps, shift FF hold +13.6 ps; bank insertion delay 190.0 ps
       (mean 164.5 ps); banks against the top's registers -17.0 to -1.4 ps
       at SS (mean -7.6) and +1.5 to +8.7 ps at FF (mean +5.7)
   * - edge checks
     - 120 edge checkers passed in 3 runs
   * - hand-off views and pin order
     - pass

The 850 MHz top's setup is +194.5 ps, against +195.3 ps in run release-3:
its timing reads the 850 MHz bank views, which now take the OpenROAD
extraction of the bank's round. Everything else equals run release-3.

Reports after the run
---------------------

These ran on this run's build from later commits of main, which add the
reports; the layouts, views and sign-off outputs are this run's.

``make handoff-clock`` and ``make handoff-clock-850`` (ps unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - 820 MHz
     - 850 MHz
   * - ``clk`` insertion in the engine model, min / max at 20 ps, SS
     - 384.8 / 469.6
     - 384.8 / 469.6
   * - the same, TT
     - 317.6 / 379.3
     - 317.6 / 379.2
   * - the same, FF
     - 280.9 / 337.5
     - 280.9 / 337.4
   * - ``ring_clk`` insertion, min / max, SS / TT / FF
     - 97.7 / 110.2, 76.5 / 87.9, 64.7 / 76.1
     - the same
   * - ``clk`` arrival at sign-off's reference register, SS / TT / FF
     - 456.8 / 362.7 / 313.5
     - the same
   * - ``ring_clk`` arrival at sign-off's reference register, SS / TT / FF
     - 122.0 / 91.7 / 76.3
     - the same
   * - bank registers, ideal ``clk`` at the pin, mean / latest, SS
     - 154.8 / 179.0
     - 154.8 / 179.0
   * - the same, TT
     - 124.7 / 144.7
     - 124.7 / 144.7
   * - the same, FF
     - 109.5 / 128.2
     - 109.5 / 128.2
   * - ring: least clock-to-output, most hold, limit
     - 107.4, 60.1, 39.3
     - 107.4, 60.1, 39.3
   * - current in VDD and in VSS at SS
     - 546.7 mA (344.4 mW)
     - 557.3 mA (351.1 mW)

In run release-3 the 850 MHz engine model gave the ``clk`` insertion about
13 ps below the 820 MHz model. Here the two differ by at most 0.1 ps.

``make buffer-classes`` on the 820 MHz top: 1,812 hold buffers at input
ports, 8 at output ports, 147 from banks to the top, 224 inside the top
(2,191 in all), and 236 buffers of the repair on global routes.

Comments trimmed before the run
-------------------------------

Commit 583cd6b changed comments only. Figures and history went out of the
comments of ``flow/common/extract.tcl``, ``flow/common/route_hold.tcl``,
``flow/lathe_gsu/balance.tcl``, ``flow/lathe_bank/clock_mean.tcl``, the
clock tree and routing scripts of both levels, the top's settings and
``scripts/hold_ends.tcl``. They stand in these records:

- the router's extraction against sign-off's (clock trunks 10 to 20% less
  capacitance, hold ends up to 6 ps high): runs eco850-3 and hold-clock-1;
- the bank's slew aims, the root's 70 um wire to the pin and the leaf and
  clock-gate changes with their latest arrivals: run hold-clock-1, section
  "Bank insertion delay";
- the banks' lateness after routing (23 to 27 ps), bank 0's 15 ps and the
  LVT top's 28 ps at one corner: run hold-clock-1, section "One clock
  structure";
- the finish of setup repair taking 83 ps of slack to about the margin: run
  bank-tree-1;
- the shift paths' hold loss in detailed routing (up to 28 ps): run
  top-signoff-1.

Four figures of those comments stood in no record, and are given here as
the comments gave them, from the trials of run hold-clock-1: on the routed
bank the registers' mean arrival lay about 8 ps after the midway of the
model's clock tree paths at FF and SS; by sign-off's extraction the banks
came 2 to 3 ps later on average than by the router's, and one bank 15 ps;
the tree builder drove 30 to 45 registers from each BUFx8 leaf at a 50 ps
slew aim, and a BUFx12f took about 4 ps off that stage; and the flag
register's clock gate behind a lone buffer was the latest sink by 4 ps.

Not checked in this run
-----------------------

- DRC ran on the deck's sampled windows only (46 of the bank's 228).
- The SRAMs are black boxes in GDS and LVS, and there is no device LVS.
- The SRAM timing and power views are typical only.
- The mutant that inverts one dirty-flag clock gate's clock survives
  sign-off's mutant run at the top (29 of 30).
