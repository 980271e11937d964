Hold, clock and insertion-delay margins
=======================================

Release 1.0 (commit cdf513a, run release-2) left four margins thin: hold at FF
at the 820 MHz top (+3.7 ps by sign-off, flat timing too), the banks against
the top's registers that talk to them (-28.2 to -2.2 ps at SS, -9.0 to +27.2
ps at FF), the bank's insertion delay (198.8 ps of 200 ps at SS) and 1,850
hold buffers at the top's input ports. This run found each cause and changed
the flow at it. Function, floorplan, pins and port budgets are unchanged.
Every layout ran at 8 threads in the working build. Figures named "flow"
come from the flow's own reports. Figures named "sign-off" come from whole
``signoff run`` runs of the kept layouts. Figures named ``make clock-spread``
or insertion come from the project's scripts, run on the flow's final
netlists and their OpenROAD extraction, which equals sign-off's (see
below). The release run on a clean checkout is run release-3.

Hold correlation
----------------

Cause. The top's last hold repair ran at detailed routing with both corners
loaded on the router's own extraction. The router's extraction gives the
top's clock trunks 10 to 20% less capacitance than sign-off's. A session with
both corners picks one reference register for the port budgets, where
sign-off picks one at each corner alone (run eco850-3).

Fix: ``flow/common/extract.tcl`` extracts a routed DEF in OpenROAD, with its
LEFs, the platform's via resistances and ``rcx_patterns.rules``. On release
1.0's routed top its SPEF equalled sign-off's ``parasitics/SS.spef`` line for
line, except the date and the divider line, which the script sets as
sign-off's. The routing stage is now split in two:

- ``droute.tcl`` routes as before.
- ``route.tcl`` (``flow/common/route_hold.tcl``) loads FF alone, reads that
  extraction before and after the constraints, and repairs every end under
  13 ps. It runs in the func mode with ``scan_en`` free, then in the shift
  mode. It routes only the changed nets again.

The bank had +14.8 ps there and was left unchanged. On the top, the stage
found 356 ends under 13 ps (worst +4.8 ps), added 194 buffers and resized 84
cells.

.. list-table:: Hold at FF of the same ends, flow and sign-off (ps)
   :header-rows: 1

   * - end
     - release 1.0: flow (both corners, router's extraction)
     - release 1.0: sign-off
     - release 1.1 layout: old way (both corners, router's extraction)
     - release 1.1 layout: flow (FF alone, sign-off's way of extraction)
     - release 1.1 layout: sign-off
   * - ``u_sequencer/request_seen_low``
     - +10.7
     - +3.7
     - 
     - +48.3
     - 
   * - ``u_status_return/g_bank[1].stage_data[17]``
     - +7.6
     - +4.2
     - 
     - +25.5
     - 
   * - ``u_status_return/g_bank[7].stage_data[7]``
     - +10.2
     - +5.1
     - 
     - +32.2
     - 
   * - ``u_ring_station/in_frame[38]``
     - +6.1
     - +5.6
     - 
     - +19.3
     - 
   * - ``g_lane[7].u_buffer/g_slot[1].data[45]``, worst at sign-off now
     - 
     - 
     - +12.9
     - +13.0
     - +13.0
   * - ``g_lane[3].u_buffer/g_slot[0].data[19]``
     - 
     - 
     - +13.0
     - +13.0
     - +13.0
   * - ``u_ring_station/held_words[24]``
     - 
     - 
     - +14.1
     - +13.2
     - +13.2
   * - ``u_ring_station/rdata[192]``
     - 
     - 
     - +14.0
     - +13.2
     - +13.2

The figures were read with ``make hold-ends`` (``scripts/hold_ends.tcl``).
Release 1.0's sign-off column was read the same way on that run's own
``FF.spef`` and matches its ``hold.rpt``. Release 1.1's sign-off column is
from this run's ``timing/func/FF/hold.rpt``. Empty cells were not read. Most
of release 1.0's thin ends are far from thin in the new layout.

Sign-off now reads the 820 MHz top's hold at FF as +13.0 ps in both func and
shift modes (was +3.7 ps).

One clock structure
-------------------

Cause. The bank's tree was SLVT and the top's LVT. Buffer delay grows about
1.6 times from FF to SS, differently for each flavour, so a bank that was
level at one corner was off at the other.

Changes, in turn:

1. The top's tree, delay and trim buffers and clock gates are SLVT, as in
   the bank (``flow/lathe_gsu/cts.tcl``, ``settings.tcl``). The top's SLVT
   share is now 2.1% (415 of 19,737 cells).
2. The buffer that drives a bank's ``clk`` pin alone may be resized, where
   no trim buffer is left to remove (bank 0 came out 15 ps late).
3. A balance stage (``balance.tcl``) measures every bank again after
   detailed routing, at both corners, on the OpenROAD extraction, and trims
   it.
4. The bank's model gives the midway of its clock tree paths. The bank's
   registers' mean arrival lies about 9 ps later at SS (gated branches and
   SRAM leaves sit early), so the bank's views now write it for each corner
   (``clock_mean.tcl``), and the top balances on the mean.
5. The farthest banks came out of routing 23 to 27 ps later than the tree
   stage had estimated them, so that stage now leaves each bank 24 ps early
   (was 12 ps).

.. list-table:: Bank registers against the top's registers that talk to them, ``make clock-spread`` (ps)
   :header-rows: 1

   * - layout
     - SS, banks' range
     - SS mean
     - FF, banks' range
     - FF mean
   * - release 1.0 (run release-2)
     - -28.2 to -2.2
     - -9.3
     - -9.0 to +27.2
     - +7.4
   * - attempt 1: SLVT trees at both levels
     - -9.4 to +14.9
     - -1.4
     - +1.1 to +25.2
     - +9.5
   * - attempt 1 and leaf sizing (change 2)
     - -9.4 to +6.5
     - -2.4
     - +1.1 to +21.1
     - +9.0
   * - attempt 2: balance stage on the OpenROAD extraction (change 3)
     - -0.5 to +7.0
     - +4.0
     - +2.5 to +17.3
     - +12.3
   * - attempt 2 and the registers' mean (change 4)
     - -12.4 to -0.1
     - -7.3
     - -3.1 to +15.9
     - +5.1
   * - attempt 3: and 24 ps early, and trim buffers sized too (change 5), kept
     - -16.9 to -1.3
     - -7.6
     - +1.5 to +8.8
     - +5.7

The corners' means now lie about 13 ps apart (attempt 3), against 17 ps in
release 1.0. Each bank still has its own difference between FF and SS,
from 5 to 23 ps, because the paths to the bank pins differ in how much of
their delay is wire. Trimming balances the average of the two corners, which
leaves each bank off by half its difference, one way at SS and the other at
FF. The aim of 10 ps at both corners is therefore missed at SS by banks 6
(-11.0 ps) and 7 (-16.9 ps). It stays open in ``signoff/pending``
(``bank_clock_balance``).

Latency. ``clk`` enters on the north edge at (221.6, 538.1) um. The
farthest bank pin (bank 0's, at (30.2, 70.2) um) is 659 um away and the
nearest (bank 7's) 88 um. The tree reaches the bank pins through 7 to 9
buffers, 293 to 310 ps at SS and 213 to 222 ps at FF. Adding the bank's mean
register arrival (155 ps at SS, 110 ps at FF with an ideal clock) gives the
top's latency: the top's
registers at the banks average 454.1 ps at SS and 311.3 ps at FF, against
479.8 and 306.1 ps in release 1.0. The specification derives this in its
section on clocks and resets.

Bank insertion delay
--------------------

The latest sink was an SDFH flop behind a clock gate, five stages deep. The
path started with 25 ps in the port's BUFx4 driver (from sign-off's
``set_driving_cell``) driving 70 um of wire to the root, which the tree
builder had put in the middle of its first level. The tree's structure was
changed in ``flow/lathe_bank/cts.tcl``. Every trial below was laid out to
detailed routing, extracted in OpenROAD and measured with
``scripts/insertion_delay.tcl``.

.. list-table:: Latest clock arrival at SS (ps)
   :header-rows: 1

   * - tree
     - latest
     - mean
   * - release 1.0: root mid-tree, slew aim 45 ps
     - 198.8
     - 168.8
   * - root at the ``clk`` pin, slew aim 45 ps
     - 194.7
     - 156.7
   * - the same, leaves BUFx12f
     - 194.9
     - 155.4
   * - the same, inner buffers BUFx24
     - 205.5
     - 164.4
   * - root at the pin, slew aim 35 / 48 / 52 / 55 / 60 ps
     - 210.3 / 221.1 / 205.7 / 195.7 / 194.6
     - 176.2 / 173.6 / 165.6 / 168.3 / 163.1
   * - root at the pin, slew aim 50 ps
     - 190.3
     - 164.4
   * - and no lone buffer ahead of a clock gate
     - 190.2
     - 166.7
   * - and leaves BUFx12f, kept
     - 190.0
     - 164.6
   * - kept, with the tree routed on M5 and M6 only
     - over 205, rejected
     - 
   * - kept, with a double-width rule on the root's net
     - 190.5
     - 165.7

The tree builder's levels jump with the slew aim: 50 ps gives five levels,
but with a root that drives three first-level buffers; 45 ps gives four
levels with a first-level branch of 75 ps. The kept tree meets the 190 ps
aim with no margin. On sign-off's extraction the bank's insertion is:

.. list-table:: Bank insertion delay with sign-off's port driver (ps)
   :header-rows: 1

   * - corner
     - latest, release 1.0
     - latest, release 1.1
     - mean, release 1.1
   * - SS
     - 198.8
     - 190.0
     - 164.6
   * - TT
     - 154.0
     - 151.6
     - 130.9
   * - FF
     - 132.8
     - 133.1
     - 113.9

The bank's VDD drop at sign-off rose from 0.188% to 0.390%. Its worst point
is now beside two adjacent BUFx12f clock leaves at (135.6, 101.3) um. The
limit is 1.0%.

Buffers by class
----------------

``make buffer-classes`` (``scripts/buffer_classes.py``) classes the top's
hold buffers (``hold*``) and global-route repair buffers (``load_slew*``)
by what starts and ends their chain. On a netlist line it cannot read, it
fails. Its counts of release 1.0 are close to run top-clock-1's, which
classed by hand.

.. list-table:: Top buffers by class, release 1.0 / release 1.1 layout
   :header-rows: 1

   * - class
     - hold
     - repair on global routes
   * - input ports
     - 1,850 / 1,812
     - 39 / 38
   * - output ports
     - 20 / 8
     - 0 / 0
   * - scan hops between banks and top
     - 0 / 0
     - 10 / 12
   * - top to bank
     - 0 / 0
     - 19 / 22
   * - bank to top
     - 92 / 147
     - 21 / 20
   * - inside the top
     - 195 / 224
     - 140 / 144
   * - total
     - 2,157 / 2,191
     - 229 / 236

The input-port class fell by 38 only, because the top's latency at FF, on
which the 5% derates act, did not fall (306.1 to 311.3 ps). Bank-to-top hold
buffers rose with the 13 ps hold margin. The top's placed cells are 19,737
(release 1.0: 19,698), its sign-off cell area 3,154.6 um2 (3,175.8), its power
at the workload 344.4 mW (342.7 mW).

Sign-off of the kept layouts
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - IR drop VDD / VSS
   * - ``lathe_bank``
     - SIGNOFF PASS, 29 checks
     - +99.8 ps
     - +14.8 ps
     - 0.390% / 0.214%
   * - ``lathe_gsu``
     - SIGNOFF FAIL on ``record`` alone (setup had moved from +126.3 to
       +220.4 ps); record renewed by an ``--only placement,slack,power
       --record`` run
     - +220.4 ps
     - +13.0 ps
     - 1.485% / 1.422%
   * - ``lathe_bank-850``
     - SIGNOFF PASS, 30 checks, ``frozen`` included
     - +97.8 ps
     - +14.6 ps
     - 0.403% / 0.222%
   * - ``lathe_gsu-850``
     - SIGNOFF FAIL: ``frozen`` open on its 'tool:' row (below), ``record``
       failed as setup had moved (+100.4 to +195.3 ps); every other check
       passed (29); record renewed as above
     - +195.3 ps
     - +13.0 ps
     - 1.513% / 1.450%

850 MHz rounds
--------------

The bank's round (``make lathe_bank-eco``) found no hold end under 12 ps at
FF on sign-off's parasitics (+14.8 ps). It repaired setup from +47.6 to
+88.7 ps on the router's extraction, and touched 147 instances (0.56% of
26,199): 36 resized, 103 swapped between RVT and LVT, 8 buffers added and 7
moved. Both proofs ended EQUIVALENT.

The top's round found hold +13.0 ps at FF on sign-off's parasitics and setup
+197.7 ps at SS on the router's extraction. Both are above its margins, so it
touched no instance. ``make lathe_gsu-eco-unchanged`` passed: the round's DEF
and netlist equal the 820 MHz top's byte for byte. Sign-off's ``frozen``
check cannot judge such a layout. ``signoff run signoff/lathe_gsu_850.toml
--only frozen`` stopped with "frozen.start is the final layout itself", as
in run release-1. The row ``lathe_gsu-850:frozen`` is back in
``signoff/pending`` with a 'tool:' reason, and
``make lathe_gsu-eco-unchanged`` stands in for the check. Under the release
bars an open row fails the level, so the 850 MHz top cannot pass them while
its round has nothing to repair.

850 MHz views after run release-3
---------------------------------

Run release-3 showed that the 850 MHz bank views still read the router's own
extraction of the round. As a result, the 850 MHz engine models gave the
``clk`` insertion about 13 ps below the 820 MHz models' (469.6 against
456.2 ps at SS, max). Each round's ``final.spef`` is now extracted from its
DEF by ``flow/common/extract.tcl``, and the round keeps the router's
extraction for its own report as ``round_router.spef``.

In the working build, ``make lathe_bank-eco lathe_gsu-eco`` then left both
rounds' DEFs unchanged: the bank at 147 instances, the top at none, with
hold +13.0 ps at FF on the new bank views. ``make views`` gave models of the
two revisions within 0.1 ps of each other.

``signoff run signoff/lathe_gsu_850.toml`` on the new bank views ended
SIGNOFF OPEN: 30 checks passed, record included, and ``frozen`` is open on
its 'tool:' row. Setup is +194.5 ps, hold +13.0 ps at FF, power 351.09 mW.

The FF models also give a tighter ring hold limit between neighbouring
engines than release 1.0's notes: 39 ps, from at least 107.4 ps
clock-to-output and at most 60.1 ps of hold over every table entry. The
SLVT ring tree is faster. The integration notes give the derivation.
