Integration notes
=================

Lathe-GSU is delivered as the hardened top ``lathe_gsu``, 443.394 x 538.38 um,
with eight copies of the hardened partition ``lathe_bank`` (188.136 x 118.8 um)
placed inside it as ``u_bank0`` to ``u_bank7``. The chip places four engines.
Two revisions are built: the 820 MHz layout and the 850 MHz layout made from
it by timing ECO. Both have the same outline, pins and abstracts.

These notes describe release 1.1 (commit 583cd6b). Every figure below is
taken from the layouts of run release-4, ``make release`` on that commit,
from the views that ``make views`` wrote from them in that run, and from
``make handoff-clock`` and ``make handoff-clock-850`` on that run's build,
unless another run is named. Release 1.0's figures (commit cdf513a) are in
``runs/release-2.rst``. Since release 1.0 the engine's clock trees are SLVT
at both levels, the 820 MHz layout ends with a hold repair at FF on
sign-off's way of extraction, and the 850 MHz top is the 820 MHz top
unchanged (run hold-clock-1).

Ports
-----

Signal pins are 0.5 um deep and as wide as their layer's wires. Positions are
pin centers in um from the engine's lower left corner. Order is counted from
the south end of the west and east edges and from the west end of the north
and south edges. The placement comes from ``flow/lathe_gsu/pins.tcl`` and was
read back from the routed abstract, which is the same in both revisions.

.. list-table:: Engine pins
   :header-rows: 1

   * - edge, layer
     - pins, pitch
     - order
     - span
   * - west, M4
     - 384, 0.192 um
     - lane 0 to lane 7, each lane ``n`` as ``req_valid[n]``,
       ``req_data[46n]`` to ``req_data[46n+45]``, ``req_ready[n]``
     - y = 232.428 to 305.964; lane ``n`` starts at 232.428 + 9.216 ``n``
   * - east, M4
     - 264, 0.192 um
     - lane 0 to lane 7, each lane ``n`` as ``feat_valid[n]``,
       ``feat_data[32n]`` to ``feat_data[32n+31]``
     - y = 243.948 to 294.444; lane ``n`` starts at 243.948 + 6.336 ``n``
   * - north, M5
     - 101, 0.192 um
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[45]``, ``ring_id[0]``,
       ``ring_id[1]``, ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``,
       ``ring_out_ready``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[45]``
     - x = 211.884 to 231.276
   * - south, M5
     - 19
     - see the table of scan pins
     - x = 76.716 to 371.916

.. list-table:: Engine pins on the north edge near the clocks
   :header-rows: 1

   * - pin
     - x
   * - ``ring_id[1]``
     - 221.100
   * - ``rst_n``
     - 221.388
   * - ``clk``
     - 221.580
   * - ``ring_clk``
     - 221.772
   * - ``ring_rst_n``
     - 221.964
   * - ``ring_out_ready``
     - 222.252

.. list-table:: Engine scan pins, south edge, M5
   :header-rows: 1

   * - pins, west to east
     - x
   * - ``scan_in[0]``, ``[2]``, ``[4]``, ``[6]``
     - 76.716, 77.100, 77.484, 77.868
   * - ``scan_out[0]``, ``[2]``, ``[4]``, ``[6]``
     - 170.748, 171.132, 171.516, 171.900
   * - ``scan_in[8]``, ``scan_en``, ``scan_out[8]``
     - 224.124, 224.316, 224.508
   * - ``scan_in[1]``, ``[3]``, ``[5]``, ``[7]``
     - 276.732, 277.116, 277.500, 277.884
   * - ``scan_out[1]``, ``[3]``, ``[5]``, ``[7]``
     - 370.764, 371.148, 371.532, 371.916

Bank pins
~~~~~~~~~

The bank's pin order is fixed for both revisions and listed pin by pin in
``doc/lathe_bank_pin_order.txt``. The bank's floorplan stage writes the list
from ``flow/lathe_bank/pins.tcl``, and ``make pin-order`` fails if the
committed list differs from the floorplan's or from the routed bank's LEF of
either revision.

.. list-table:: Bank pins
   :header-rows: 1

   * - edge, layer
     - pins, pitch
     - order
     - span
   * - west, M4
     - 121, 0.576 um
     - ``sts_data[0]`` to ``[31]``, ``sts_busy``, ``cmd_data[0]`` to ``[31]``,
       ``cmd_addr[0]`` to ``[3]``, ``cmd_op[0]``, ``cmd_op[1]``, ``cmd_valid``,
       ``rst_n``, ``clk``, ``req_valid``, ``req_opcode``, ``req_lane[0]`` to
       ``[2]``, ``req_entry[0]`` to ``[9]``, ``req_grad[0]`` to ``[31]``
     - y = 17.340 to 86.460, ``clk`` at 59.388
   * - east, M4
     - 36, 0.576 um
     - ``rsp_valid``, ``rsp_lane[0]`` to ``[2]``, ``rsp_feature[0]`` to ``[31]``
     - y = 49.308 to 69.468
   * - south, M5
     - 5
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``scan_in[1]``,
       ``scan_out[1]``
     - x = 47.052, 47.628, 94.092, 141.084, 141.660

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func, 820 MHz revision
     - func, 850 MHz revision
     - shift
   * - ``clk``
     - 1219.5 ps
     - 1176.4 ps
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 10 ns

``ring_clk`` is asynchronous to ``clk``. Both enter on the north edge.

The engine's Liberty gives the insertion delay from each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. The table lists the rising
edge at an input transition of 20 ps, from each revision's models of run
release-4 (``make handoff-clock``, ``make handoff-clock-850``).

.. list-table:: Insertion delay at the engine's clock pins, run release-4 (ps)
   :header-rows: 1

   * - corner
     - ``clk`` min, 820 / 850 MHz
     - ``clk`` max, 820 / 850 MHz
     - ``ring_clk`` min, both
     - ``ring_clk`` max, both
   * - SS
     - 384.8 / 384.8
     - 469.6 / 469.6
     - 97.7
     - 110.2
   * - TT
     - 317.6 / 317.6
     - 379.3 / 379.2
     - 76.5
     - 87.9
   * - FF
     - 280.9 / 280.9
     - 337.5 / 337.4
     - 64.7
     - 76.1

The port budgets count from the clock arrival at the engine's register
nearest the mean, which sign-off picks at each corner (``-reference_pin`` of
its constraints in run release-4). The table gives that register's arrival,
midway between early and late, timed on sign-off's netlist and parasitics
with the engine's constraints (``scripts/reference_arrival.tcl``). Both
revisions give the same figures, since their tops are one layout.

.. list-table:: Mean clock arrival at the engine's registers, run release-4 (ps)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``ring_clk``
   * - SS
     - 456.8 (release 1.0: 478.7)
     - 122.0 (140.5)
   * - TT
     - 362.7 (369.2)
     - 91.7 (102.7)
   * - FF
     - 313.5 (307.0)
     - 76.3 (82.0)

Inside the engine, both levels' trees are SLVT. The bank's models, and the
files that its views write beside them, give each bank register's clock
arrival from an ideal edge at the bank's ``clk`` pin. The project's own
check times the latest arrival at SS with sign-off's BUFx4 port driver
ahead of the pin: 190.0 ps in both revisions (mean 164.6 ps at 820 MHz and
164.5 ps at 850 MHz), against the specification's 200 ps.

.. list-table:: Bank register clock arrival from an ideal edge at the bank's pin, run release-4 (ps)
   :header-rows: 1

   * - corner
     - mean, 820 / 850 MHz
     - earliest, 820 / 850 MHz
     - latest, 820 / 850 MHz
   * - SS
     - 154.8 / 154.8
     - 113.3 / 113.2
     - 179.0 / 179.0
   * - TT
     - 124.7 / 124.7
     - 90.8 / 90.8
     - 144.7 / 144.7
   * - FF
     - 109.5 / 109.5
     - 79.4 / 79.4
     - 128.2 / 128.2

The top reaches each bank's pin earlier than its own registers that talk to
the bank by about the bank's mean arrival. ``make clock-spread`` gives each
bank's registers against those registers. In the 820 MHz revision they run
from -16.9 to -1.3 ps at SS (mean -7.6 ps) and from +1.5 to +8.8 ps at FF
(mean +5.7 ps); in the 850 MHz revision, whose clock trees are frozen, from
-17.0 to -1.4 ps at SS (mean -7.6 ps) and from +1.5 to +8.7 ps at FF (mean
+5.7 ps). Release 1.0 had -28.2 to -2.2 ps and -9.0 to +27.2 ps. ``clk``
enters 659 um from the farthest bank pin, and in both revisions the top's
registers at the banks average 454.1 ps at SS and 311.3 ps at FF, the top's
latency (specification, Clocks and resets).

The chip's tree must reach each engine's ``clk`` pin earlier than the chip's
own registers at that engine's ports by the mean arrival above, so that the
four engines' ``clk`` pins are balanced to each other and to the chip's logic.
Any error in this balance is taken from the chip's share of the port budgets.

On ``ring_clk`` the engines exchange frames directly, so the skew between two
neighbours on the ring sets a hold limit. Over every table entry, the
FF model of either revision (run release-4, ``make handoff-clock`` and
``make handoff-clock-850``) gives at least 107.4 ps from ``ring_clk`` to any
``ring_out_*`` pin and at most 60.1 ps of hold at any ``ring_in_*`` pin. With
the 8 ps hold uncertainty of the constraints, the ``ring_clk`` pin of the
receiving engine must be reached no more than 39 ps after that of the sending
engine. The wire between them only adds margin. Setup is far from binding
at 10 ns. Release 1.0's notes allowed 48 ps, from 114.5 ps and a hold of
58.2 ps that is not the largest table entry (that was 81.8 ps in its 820 MHz
model). Taken over every entry, as here, the limit errs on the safe side. The
engine's ring tree is now SLVT and reaches its registers about 15 ps sooner
at FF, which shortens the clock-to-output.

Resets
------

``rst_n`` must stay low for at least 64 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles, with both clocks running. Either reset may be
asserted alone or together with the other, at any time. The engine
synchronizes both itself, each with three flops in its own domain. The
specification (section Clocks and resets) derives both lengths.

Ring
----

The register ring is a chain: ``ring_out`` of one engine feeds ``ring_in`` of
the next, and the chip's ring controller closes the chain. Every engine on one
ring must share ``ring_clk`` and ``ring_rst_n``, because ``ring_out`` has no
ready of its own and a station in reset refuses frames through
``ring_out_ready``. Each engine's ``ring_id`` is tied to its engine number.
Frames in flight are dropped by a ring reset, and the controller resends them.
A dropped COMMAND write may already have started its command, which then runs
to its end, so resending it runs the command again.

Requests and features
---------------------

The eight request lanes are valid/ready links and may be driven by
independent sources. ``feat_valid`` has no ready, so the receiver must take
every response in the cycle it appears. Lookup latency is 9 cycles when the
lookup is granted at once, and grows by each cycle that it waits (Lathe-GSU
interface, section Feature lanes).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget left to the chip
   * - ``req_valid``, ``req_data``
     - clk
     - input delay up to 40% of the period
   * - ``req_ready``
     - clk
     - output delay up to 40% of the period
   * - ``feat_valid``, ``feat_data``
     - clk
     - output delay up to 50% of the period
   * - ``ring_in_*``, ``ring_id``, ``ring_out_*``
     - ring_clk
     - 45% of the ring period
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 40% of the shift period

Budgets count from the mean clock arrival at the engine's port registers. They
assume a BUFx4_ASAP7_75t_R driver and a 10 fF load.

Test
----

``scan_en`` high selects shift for both domains, with both clocks at 10 ns.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are in
the ``clk`` domain and pass through both chains of bank ``i``, and chain 8 is
the ring domain. The scan flops have only an inverting output, so a chain
inverts or not by the inverters along it. The table was traced with
``scripts/scan_chains.py`` in the final netlists of both revisions, which agree.
The placed netlists of run release-4's scan check give the same flop
counts and polarities.

.. list-table:: Engine scan chains
   :header-rows: 1

   * - chain
     - domain
     - flops
     - made of
     - ``scan_out`` against ``scan_in``
   * - 0, 2 to 7
     - clk
     - 3,967 each
     - 2 x 1,756 in bank ``i``, 455 in the top
     - inverted
   * - 1
     - clk
     - 3,962
     - 2 x 1,756 in bank 1, 450 in the top
     - true
   * - 8
     - ring_clk
     - 939
     - top only
     - inverted

A bank has two chains of 1,756 flops each, both true.

Power
-----

The engine's supply pins are vertical M7 straps, 0.544 um wide. VDD has 41
straps at x = 8.208 + 10.8 ``k`` and VSS 41 straps at x = 2.808 + 10.8 ``k``,
for ``k`` of 0 to 40, each from y = 1.071 to 537.309, with x at the strap's
west edge. VSS has one more strap at x = 222.080, from y = 6.849 to 525.537.

The current per rail is the sign-off power at SS divided by 0.63 V. The power
is that of the workload in the func mode, with every bank counted at the power
of its own sign-off run.

.. list-table:: Supply current
   :header-rows: 1

   * - revision
     - power at SS
     - current in VDD and in VSS
     - source
   * - 820 MHz
     - 344.4 mW
     - 546.7 mA
     - ``build/signoff/lathe_gsu/report.json``, run release-4
   * - 850 MHz
     - 351.1 mW
     - 557.3 mA
     - ``build/signoff/lathe_gsu-850/report.json``, run release-4

The specification's static drop limit is 3% per rail over the engine, shared
as 1.0% in the bank and 2.0% in the top. The engine's own drop is the sum of
the two, measured from its M7 pins. The chip's grid must therefore deliver the
nominal 0.63 V at the engine's M7 pins, and its own drop up to those pins is
outside the engine's 3%.

.. list-table:: Static drop at SS, run release-4 (% of 0.63 V)
   :header-rows: 1

   * - revision, rail
     - bank
     - top
     - engine
   * - 820 MHz, VDD
     - 0.390
     - 1.485
     - 1.874
   * - 820 MHz, VSS
     - 0.214
     - 1.422
     - 1.636
   * - 850 MHz, VDD
     - 0.403
     - 1.513
     - 1.916
   * - 850 MHz, VSS
     - 0.222
     - 1.450
     - 1.671

The bank's worst VDD point lies beside two of its clock tree's leaf buffers
(0.188% in release 1.0).

Views
-----

``make views`` writes the hand-off views of both levels into one folder per
revision, ``build/views/820/`` and ``build/views/850/``, each holding
``lathe_bank/`` and ``lathe_gsu/``. It builds any layout or view that is
missing first.

.. list-table::
   :header-rows: 1

   * - file in ``build/views/REVISION/LEVEL/``
     - content
   * - ``LEVEL.gds``
     - layout, for ``lathe_gsu`` with the banks merged in
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at SS, TT and FF
   * - ``LEVEL.v``
     - final netlist, without fill and tap cells
   * - ``LEVEL.spef``
     - parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode for the revision's period

Each timing model is written in a session of its own, one corner loaded, so
that the fast model does not take the slow clock-to-output. The engine's
models read the banks' models of the same corner and keep both clocks. The
models are written without the port drivers, which would otherwise add their
delay to every arc, and with ``scan_en`` free, so that the scan ports keep
their checks for the shift mode. They leave out the constraints' exceptions
that name an end point (the bounded crossings between ``clk`` and
``ring_clk``), so they can be tighter than sign-off there.

The SRAMs have a typical timing view only, which every corner reads. Every
Liberty figure of a path through an SRAM is therefore an estimate at SS and
FF, although the constraints derate the SRAMs by 10% in place of 5%.

The SDC files are the mode's constraints as the layout read them, written out
again with every value resolved. The clocks are propagated, and each input and
output delay refers to the clock pin of the level's register nearest the
mean arrival (``-reference_pin``). The 850 MHz func constraints add
``eco/LEVEL_850.sdc`` and take ``CLK_PERIOD=1176.4``.

Revisions
---------

The 850 MHz revision is made by one ECO round at each level on the routed
820 MHz databases (runs hold-clock-1 and release-4). The bank's round touched
147 instances (36 resized, 103 swapped between RVT and LVT, 8 buffers added,
7 moved) for a setup margin of 90 ps. The 820 MHz top meets the round's
margins of 90 ps setup and 12 ps hold at FF already, so its round touched
nothing, and the 850 MHz top is the 820 MHz top byte for byte with the
850 MHz banks. Floorplan, pins, SRAM placement and clock tree are unchanged,
and the LEF files of both levels are identical between the revisions.

.. list-table::
   :header-rows: 1

   * - item
     - 820 MHz
     - 850 MHz
   * - ``clk`` period, func
     - 1219.5 ps
     - 1176.4 ps
   * - ``clk`` setup uncertainty, func
     - 36.6 ps
     - 36.6 ps
   * - engine power at SS
     - 344.4 mW
     - 351.1 mW
   * - bank power at SS
     - 42.23 mW
     - 43.03 mW
   * - worst setup at SS by sign-off, run release-4
     - bank +99.8 ps, top +220.4 ps
     - bank +97.8 ps, top +194.5 ps
   * - worst hold at FF by sign-off, run release-4
     - bank +14.8 ps, top +13.0 ps
     - bank +14.6 ps, top +13.0 ps
   * - sign-off under the release bars, run release-4
     - SIGNOFF PASS at both levels
     - bank SIGNOFF PASS; top 30 checks passed, ``frozen`` failed as an
       open 'tool:' row (the command stops on a layout that equals its
       start); ``make lathe_gsu-eco-unchanged`` passed in its place

The 850 MHz views are built by ``make eco`` from the routed 820 MHz levels
and from the parasitics of their 820 MHz sign-off runs, which the rounds'
hold stage reads; make runs those sign-off runs first where none has run.

Discard revision
----------------

The discard revision is the 850 MHz revision with a discard sweep added by a
functional ECO (specification, section Discard revision). Software can tell
it by its ID, 0x4C470002, where the 820 MHz
and 850 MHz revisions read 0x4C470001.

When the loss-scale check finds a non-finite gradient, software writes
COMMAND with code 1 and bit 2 set (0x00000005) in place of the sweep. It
then waits for STATUS.busy to clear and checks done, as for a sweep. COMMAND
reads 1 in bit 2 after a discard sweep and 0 after a sweep, and the write
response already shows it, so software can see which sweep ran. A discard
sweep reads no constant, so LR, EPS, BETA1 and BETA2 need not be written
for it. The engine keeps no step count, and the bias correction that
software folds into lr is not advanced for the dropped step.

A discard sweep takes the same cycles as a sweep of the same dirty entries.
It clears every dirty flag and leaves every parameter and moment as it was.
A core reset that cuts it ends it as aborted, and leaves the entries as a
completed discard sweep would, since the reset clears the remaining flags and
the discard sweep writes no parameter. The outcomes where a discard sweep meets other events
are given in the Lathe-GSU interface, section Discard revision.

Clock and supply figures
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from the discard revision's layouts in run discard-1 (``make
handoff-clock-discard``, ``make own-checks-discard`` and ``make
scan-lathe_gsu-discard`` on its sign-off runs). Run release-5, the release
run of release 1.2, built the same layouts byte for byte and printed the same
own-check figures. Its outline, pins and pin
order are those of the 850 MHz revision, as sign-off's ``frozen`` check of
each level found, and the bank's LEF is byte for byte the 850 MHz one.

.. list-table:: Discard revision against the 850 MHz revision, run discard-1
   :header-rows: 1

   * - figure
     - discard revision
     - 850 MHz revision (run release-4)
   * - engine ``clk`` insertion, SS min / max (20 ps edge)
     - 384.8 / 469.8 ps
     - 384.8 / 469.6 ps
   * - mean arrival at the reference registers, ``clk`` / ``ring_clk``, SS
     - 457.0 / 122.1 ps
     - 456.8 / 122.0 ps
   * - the same at FF
     - 313.6 / 76.4 ps
     - 313.5 / 76.3 ps
   * - bank register arrival from the bank's pin, SS mean / latest
     - 154.9 / 178.9 ps
     - 154.8 / 179.0 ps
   * - bank insertion delay, latest at SS with the BUFx4 driver
     - 189.9 ps
     - 190.0 ps
   * - ``ring_clk`` hold limit between neighbours
     - 39.3 ps
     - 39.3 ps
   * - engine power at SS, current per rail
     - 351.2 mW, 557.4 mA
     - 351.1 mW, 557.3 mA
   * - static IR drop, bank + top, VDD / VSS
     - 1.917% / 1.671%
     - 1.916% / 1.671%

The discard revision adds one flop to the first chain of every bank (1,757
and 1,756 flops), so each of the engine's chains 0 to 7 is one flop longer.
Chain 6 also takes ``u_sequencer/discard`` and chain 8 takes
``command_discard`` and ``held_discard``.

.. list-table:: Engine scan chains of the discard revision
   :header-rows: 1

   * - chain
     - flops
   * - 0, 2 to 5, 7
     - 3,968 each
   * - 1
     - 3,963
   * - 6
     - 3,969
   * - 8
     - 941

Two-lane derivative
-------------------

The derivative is a separate implementation of the engine with two Adam lanes
in every bank (specification, section Two-lane derivative). It is part of
release 1.3. Software tells it by its ID, 0x4C470102, and uses it as the
discard revision, with shorter sweeps: STATUS.busy of a sweep lasts about
``2 x max(n0, n1) + 18`` core cycles per bank, where ``n0`` and ``n1`` are the
dirty entries of the bank's two lanes (1,042 cycles for fully dirty banks,
against 2,066 for one lane), and the Lathe-GSU interface, section Two-lane
derivative, gives the exact rule. Ports, pin names, layers and edges are those
of the released engine. The outline grows to 471.312 x 572.94 um
(270,033 um2), and the bank to 202.23 x 127.44 um, with its own pin order in
``doc/lathe_bank_two_lanes_pin_order.txt``. ``make two-lanes-views`` writes
the hand-off views to ``build/views/two_lanes``.

.. list-table:: Two-lane derivative, run release-6
   :header-rows: 1

   * - figure
     - derivative
     - discard revision (run discard-1)
   * - engine ``clk`` insertion, SS min / max (20 ps edge)
     - 408.0 / 524.5 ps
     - 384.8 / 469.8 ps
   * - the same at FF
     - 293.5 / 384.7 ps
     - 281.0 / 338.4 ps
   * - mean arrival at the reference registers, ``clk`` / ``ring_clk``, SS
     - 494.9 / 112.4 ps
     - 457.0 / 122.1 ps
   * - the same at FF
     - 341.6 / 71.5 ps
     - 313.6 / 76.4 ps
   * - bank register arrival from the bank's pin, SS mean / latest
     - 159.8 / 199.1 ps
     - 154.9 / 178.9 ps
   * - bank insertion delay, latest at SS with the BUFx4 driver
     - 209.6 ps (bound 215 ps)
     - 189.9 ps (bound 200 ps)
   * - ``ring_clk`` hold limit between neighbours
     - 40.9 ps
     - 39.3 ps
   * - engine power at SS, current per rail
     - 368.9 mW, 585.5 mA
     - 351.2 mW, 557.4 mA
   * - static IR drop, bank + top, VDD / VSS
     - 0.967% / 1.101%
     - 1.917% / 1.671%

The figures are from ``make own-checks-two_lanes`` in run release-6 and
``make handoff-clock-two_lanes`` on that run's build, and equal those of run
two-lanes-signoff-1. The engine's
``clk`` insertion is 55 ps longer at SS than the released engine's, so the
chip's tree must reach the derivative's ``clk`` pin that much earlier for the
same port budgets. The top's M7 straps stand at half the released pitch, so a
chip grid that joins the engine on M7 finds twice as many straps.

.. list-table:: Engine scan chains of the derivative
   :header-rows: 1

   * - chain
     - flops
   * - 0, 2 to 7
     - 5,634 each
   * - 1
     - 5,630
   * - 8
     - 941

Each bank's two chains hold 2,590 and 2,589 flops, and each of chains 0 to 7
takes one bank's two chains behind 451 to 455 flops of the top. A full shift
of the longest chain takes 5,634 cycles at 10 ns.
