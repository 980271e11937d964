850 MHz rounds with a hold margin
=================================

The rounds of run eco850-2 repaired setup at SS to 90 ps and hold only where
it missed. The bank's round met its aim; the top's started above its setup
margin, touched nothing, and kept the 820 MHz top's hold of +3.7 ps at FF by
sign-off, the thinnest figure of the engine. Hold does not follow the period,
so the second stepping now also takes a hold margin of 12 ps at FF, set in
each level's script (``eco_hold_margin``). The specification's 850 MHz
revision section derives it. Both trials below ran ``make eco`` on the
routed 820 MHz levels of runs bank-tree-1 and top-clock-1, at 8 threads.

With cells changed, the top's layout no longer equals its start, so
sign-off's ``frozen`` check, which stops on a layout that equals its start,
can judge the top, and its row in ``signoff/pending`` was removed.

Trial 1: both corners, router's extraction
------------------------------------------

Commit 91368b2. The round, as in eco850-2 one session with SS and FF loaded
on the router's extraction, repaired hold to 12 ps at both corners. A timing
query in the same setting on the 820 MHz top counted the ends under each
hold slack at FF (func and shift alike; none at SS): 0 under 6 ps, 15 under
8, 42 under 10, 93 under 12, 208 under 15 and 1,056 under 20 ps. The bank's
worst there is +13.7 ps, so its round was unchanged.

The top's round added 75 buffers (``BUFx2_ASAP7_75t_R``), resized 18 cells
and moved 10 (93 instances, 0.28% of 33,348), and took hold at FF from +6.1
to +12.1 ps on the router's extraction; setup stayed +102.7 ps. Both proofs
ended EQUIVALENT. ``signoff run signoff/lathe_gsu_850.toml`` passed 29
checks, ``frozen`` among them (75 added, 18 resized, 10 moved, 182 nets
rerouted), and failed ``levels`` and ``record``, because the bank's 850 MHz
run in the working build was older than its GDS, so the bank's power was
left out (6.4 mW). After ``signoff run signoff/lathe_bank_850.toml`` (SIGNOFF
PASS, 30 checks), an ``--only levels,power,record`` run passed all three.

Sign-off read the top's hold at FF as +6.3 ps (``ring_in_data[37]`` to
``u_ring_station/in_frame[37]``), and +7.1 ps between registers (a scan hop
in ``u_status_return``), 5 to 6 ps below the round's figure, for two causes:

- Extraction. On four clock nets of the top compared, sign-off's SPEF has 10
  to 20% more capacitance than the router's (``clknet_1_0_0_clk``: 15.6 fF
  against 13.0 fF); over all nets it has 5% less. Read with sign-off's SPEF
  in place of the router's, the round's own timer gave the
  ``u_status_return`` end +7.0 ps, sign-off +7.1 ps.
- Port references. The input budgets count from the register nearest the
  clock's mean arrival. Sign-off times one corner a session and picks that
  register at each corner alone (at FF ``u_ring_station/g_constant[0].value[7]``
  for ``ring_clk``); a session with both corners loaded picks one register
  for both. On the ring inputs at FF the round's timer read +12.4 ps where
  sign-off reads +6.3 ps.

Trial 2 (kept): a hold stage at FF alone on sign-off's parasitics
-----------------------------------------------------------------

Commit d4dba12. A round now runs in three sessions (``eco/start.tcl``,
``eco/hold.tcl``, ``eco/round.tcl``). The hold stage loads FF alone, reads
the SPEF that the level's 820 MHz sign-off run extracted, before and after
the constraints as sign-off does, and repairs the ends under 12 ps. A probe
of that setting on the 820 MHz top gave +3.71 ps, sign-off +3.74 ps. Make
first requires, by the run's ``report.json``, that the run judged the same
DEF (``eco/parasitics_match.py``, which failed on a copy of the DEF with one
byte changed and on another level's report), and the stage requires every
loaded driver to be annotated (it failed on the bank's SPEF given for the
top: 16,691 loaded drivers unannotated). The bank's SPEF leaves 11 full-adder
carry outputs unannotated, each driving nothing, which the check lets pass.

Bank: hold at FF +13.5 ps on sign-off's parasitics, no end under 12 ps, so
the stage changed nothing, and the round's DEF is byte for byte the one of
run eco850-2 (237 instances, +37.4 to +82.4 ps setup).

Top, 33,348 instances, share 5.0% (``build/eco850/lathe_gsu/reports/eco_round.txt``):
hold at FF +3.7 ps on sign-off's parasitics with 145 ends under 12 ps; the
stage added 142 buffers and resized 8 cells, leaving +12.1 ps before
routing.

.. list-table::
   :header-rows: 1

   * - instances
     - count
     - of the level
   * - resized
     - 8
     - 0.02%
   * - threshold voltage swapped
     - 0
     - 0.00%
   * - buffers added (``BUFx2_ASAP7_75t_R``)
     - 142
     - 0.43%
   * - removed
     - 0
     - 0.00%
   * - moved
     - 4
     - 0.01%
   * - touched, each once
     - 150
     - 0.45%

.. list-table::
   :header-rows: 1

   * - worst slack, router's extraction
     - start
     - after the hold stage
     - after the round
   * - setup at SS
     - +102.7 ps
     - +102.7 ps
     - +102.7 ps
   * - setup at FF
     - +399.2 ps
     - +399.2 ps
     - +399.2 ps
   * - hold at SS
     - +26.8 ps
     - +26.8 ps
     - +26.8 ps
   * - hold at FF
     - +6.1 ps
     - +11.8 ps
     - +11.8 ps

The setup session found setup above its margin and no hold end missing, and
changed nothing. SLVT stays at 0%, and the round left no router or antenna
violation. Both proofs of each level ended EQUIVALENT.

An ``--only slack,frozen`` sign-off run on this layout passed both checks:
setup +100.4 ps at SS, hold at FF +12.1 ps (a scan hop in
``u_status_return``), at TT +23.6 ps, at SS +37.5 ps; ``frozen`` unchanged in
ports, logic, clock tree, pins, pin order and outline. The record of
lathe_gsu-850 was then written by an ``--only placement,slack,power
--record`` run. The whole sign-off of both revisions is in run release-2,
which rebuilt these rounds byte for byte.

Not done
--------

The 820 MHz top keeps +3.7 ps at FF: its flow's hold repair has the same two
causes, and the 820 MHz layout is released as it is.
