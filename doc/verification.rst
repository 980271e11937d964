Verification
============

The block is verified by a self-checking testbench at the top level, a
bit-exact reference model, two Murphi models, an equivalence proof of each
placed netlist and the project's own scan and four-state checks. The sign-off
command runs the testbench on the RTL and on the netlists, measures coverage
and draws mutants; those checks are its own and are not repeated here.

Reference model
---------------

``model/lathe_model.py`` implements the arithmetic of the specification with
integers, the square-root and reciprocal tables from exact integer roots, and
the engine's entries, dirty flags and register map. ``model/test_model.py``
compares add and mul with the host's IEEE arithmetic where no operand or
result is subnormal or NaN, and both tables with exact fractions for all
65,536 BF16 inputs (14 passed). ``model/gen_cases.py`` writes the directed
cases in ``tests/cases`` and, with ``--check``, fails when they differ from a
fresh generation; ``model/gen_tables.py --check`` does the same for the tables
in the RTL. Both run in ``make test``.

Testbench
---------

``tb/lathe_gsu_tb.sv`` drives only the ports of ``lathe_gsu`` and tests the
banks where they stand. It was written from the specification without reading
the RTL. Every run ends with BENCH PASS or BENCH FAIL and has a watchdog. The
SRAMs are simulated by ``tb/models``, which overwrite on write (the kit's
models OR each write into the word), record parameter writes for the sweep
rate and report every access for the SRAM pin checks below.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - core cycles
   * - ``+test=workload``
     - sustained lookups, accumulates and a sweep of fully dirty banks; prints
       the throughput and latency figures and gives the activity for power
     - 7,073
   * - ``+test=random +seed=1`` and ``+seed=2``
     - mixed traffic with bank conflicts; every latency predicted from the
       arbiter's rule, every lookup's data, collisions against every order
     - 14,006 and 14,106
   * - ``+test=starvation``
     - accumulate head against two lookup streams on one bank (O1)
     - 3,154
   * - ``+test=sweep_twice``
     - accumulate, sweep, accumulate, sweep on one entry (O3)
     - 4,015
   * - ``+test=arithmetic``
     - lookup and accumulate cases of ``tests/cases`` through the ports
     - 51,509
   * - ``+test=adam``
     - Adam cases of ``tests/cases``, bit-exact after a sweep
     - 57,615
   * - ``+test=registers``
     - every ring register, entry access, writes during a command, the
       refused command (O6, O7, L3, R1)
     - 5,696
   * - ``+test=core_reset``
     - core reset in mid-traffic and in each cycle of a command and of its
       acknowledge phase, access at edge M + 4 (L4)
     - 73,650
   * - ``+test=ring_reset``
     - ring reset in mid-traffic and in each ring cycle of a sweep, entry read
       at once, frame right after the reset (L1, R2)
     - 18,234
   * - ``+test=reset_minimum``
     - both resets at minimum length, alone and together, from a random start
       and in each cycle of a transfer (L2, L7)
     - 30,332
   * - ``+test=sweep_reset``
     - from a random start, the first 24 entries of every SRAM pair of every
       bank made dirty before each of nine sweeps, the last eight cut by a core
       reset at one to eight ninths of the first one's length, so that a sweep
       access is due at edge N + 6
     - 7,369

An assertion in every run holds that no lane transfers while its logic is in
reset (L5). The design's own assertions are enabled once both resets have
reached every register. The figures of ``signoff run --only lock,design,bench``
at both levels at commit "Add the self-checking testbench, the SRAM models and
the sign-off configurations" were lookups 800, accumulates 400 and sweep 50 per
100 cycles, and a lookup latency of 9 to 9.

The SRAM models report to the testbench every edge at which a chip or write
enable is not low, with the bank, the SRAM pair and the word. Every run checks
two rules on these reports from edge N + 6 of the first core reset on:

* No enable is high at edges N + 6 to M + 5 of a core reset, where the reset
  timing table of the specification puts the bank logic in reset.
* An accumulator SRAM write is either the write of an accumulate granted to
  the same bank, pair and word seven edges earlier, or a write to the entry of
  the last entry write command. The seven edges are the three from the grant
  to the bank input register (section Lookup latency) and the four from there
  to the write (section Accumulate pipeline).

The specification gives every SRAM access of a lookup, an accumulate, a sweep
and an entry command at its own edge, so a write that none of them explains
is outside it. The SRAM pins are checked rather than the bank's own
registers because sign-off refuses a testbench that refers to a signal inside
the design.

Mutants
-------

Both mutant runs below used the testbench as described above, with the
``sweep_reset`` run.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - ``signoff run signoff/lathe_bank.toml --only bench,mutants``
     - 30 of 30 caught, 1 proved equivalent
     - 20 of 20 caught
     - none
   * - ``signoff run signoff/lathe_gsu.toml --only bench,coverage,mutants``
     - 29 of 30 caught, 1 proved equivalent
     - 20 of 20 caught, 1 set aside
     - the dirty-flag clock gate

The top run's coverage was 99.44% of lines and 99.09% of branches.

Two former survivors in the rounding stage of the Adam lane's variance adder,
one on the far-path guard bit and one on the sticky bit of the BF16 rounding,
are caught by the last two cases of ``adam.hex``, whose second-moment sums lie
at a BF16 tie.

The bank run's former survivor holds the reset gate of the pair 0 parameter
SRAM wrapper open. No lookup reaches a parameter SRAM in the bank reset,
because the bank input register takes its last request at edge N + 4 and the
lookup reads at the next edge. A random start leaves no access due at edge
N + 6 either (20 seeds of ``reset_minimum`` were tried on a copy of the RTL
with the gate open). Only a sweep or an entry command that runs into the reset
has a parameter SRAM access due there. ``sweep_reset`` keeps a sweep access
due at every edge and resets the core at eight points of the sweep, so the
open gate fails the first rule::

   bank 0: parameter SRAM of pair 0 has ce 1 and we 0 at edge 1309, in the bank reset (edge N = 1303)

The same run fails with the gate open on each of the other three parameter
SRAM pairs, and with the gate of every accumulator SRAM wrapper open.

The top run's former survivor, the reset value of the accumulate unit's stage
valid bit, makes one accumulator write at edge M + 7 after every core reset.
It lands in an entry whose flag the reset has cleared, so no port shows it,
but the second rule fails in every run from the first reset on::

   bank 5: accumulator SRAM of pair 0 written at word 00 at edge 88, with no accumulate granted at edge 81

The remaining survivor inverts the clock of one dirty-flag clock gate
(``u_bank6.u_flags.gen_group[9].u_gate``). The flags of that group are then
written at the falling edge. Their inputs do not change between that edge and
the next rising edge, so the flags take the same values half a cycle early.
Only two registers read the flags at a rising edge. The flag read of an
accumulate or an entry read would see the early value only at the edge that
writes the flag, and no read falls there, because accumulates reach a bank at
most every second edge and commands never meet requests. The sweep loads its
mask from a later group than the one whose flag it clears. No port and no SRAM
pin changes. On a copy of the RTL with the clock of group 9 inverted in every
bank, all twelve runs pass, and the ``random +seed=1``, ``workload`` and
``sweep_reset`` runs write the same SRAM words at the same edges as on the
RTL. The checkers in ``tb/checks``, bound into every ``lathe_dirty_flags`` and
``lathe_bank``, require each dirty flag, flag-scan output and ``sts_*`` and
``rsp_*`` port to hold at a rising edge the value it had at the preceding
falling edge. ``make sim-edges`` runs ``workload``, ``random +seed=1`` and
``sweep_reset`` with them. The three runs pass on the RTL and fail in every
bank on the copy with group 9 inverted, first where the reset clears that group
at a falling edge::

   EDGE FAIL lathe_gsu_tb.dut.u_bank0.u_flags.u_edge_check.u_flags: dirty flags bit 288 changed from x to 0 after the falling edge at 7.317 ns

Sign-off refuses a testbench that names signals inside the design, so its
mutant run cannot use these checkers and the mutant stays listed here as a
survivor.

Murphi models
-------------

``make model`` runs the handshake and accumulate-pipeline models; see the
Lathe-GSU protocol models document. It needs the Debian package rumur and is
not part of CI.

Scan shift
----------

``make scan-lathe_bank`` and ``make scan-lathe_gsu`` check the scan chains of
the placed netlists. ``scripts/scan_chains.py`` first traces every chain in the
netlist. It starts at the chain's ``scan_in`` bit and follows buffers,
inverters and scan flops (SI to QN), and at the top both chains of the bank
instance, to the ``scan_out`` bit of the same index. The trace fails on a chain
that breaks, branches, loops or ends on another port, and on a scan flop that
no chain passes. At the top it also fails when chain i does not pass both
chains of ``u_bank<i>``. The testbench in ``tests/scan`` then holds
``scan_en`` at 1 and runs both clocks at 10 ns, with every other input unknown.
It shifts a walking one and then an alternating pattern into every chain at
once, each pattern one bit longer than the longest chain, and compares every
bit that leaves a chain with the pattern, inverted for a chain with an odd
number of inversions. The top runs with the bank's own placed netlist in its
eight bank instances.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - result
   * - lathe_bank
     - 2
     - 1,756 and 1,756
     - pass, 3,514 bits compared per chain
   * - lathe_gsu
     - 9
     - 3,967 (chains 0 and 2 to 7), 3,962 (chain 1), 939 (chain 8)
     - pass, 7,936 bits compared per chain

A copy of the netlist with one SI pin moved to the net of the next SI pin is
the bad input (``make scan-LEVEL-cases``). The trace fails on it with a
branching chain, and the shift with the good chain table fails with 1,756
mismatches at the bank and 225 at the top. The check does not confirm that the
SRAM enables stay low during shift.

Four-state reset
----------------

``make reset-xcheck`` simulates ``lathe_gsu`` in four states, as RTL and as the
placed top and bank netlists, from an unknown state, with data and scan inputs
unknown throughout, valid inputs low and ``scan_en`` at 0. Each reset is held
for its minimum length (64 core cycles, 8 ring cycles). From the first reset
on, with the edges of the reset timing table:

* ``req_ready`` and ``ring_out_ready`` are known from N + 3, low up to M + 2
  and high from M + 3.
* ``feat_valid`` and ``ring_out_valid`` are known and low from N + 4.
* The chip and write enables of all 64 SRAMs are known at every falling clock
  edge from N + 5 of the core reset on, as the check's own SRAM models report
  them.

Five tests run on each form: both resets together from the unknown start,
each reset alone from the unknown start (only its own domain judged), and each
alone after both have run. All ten runs passed. The RTL's own assertions are
off in these runs, because one compares the unknown data that an empty lane
slot holds; the testbench checks them with known data. The bad inputs
(``make reset-xcheck-cases``) are an RTL copy whose ``req_ready`` register has
no reset, which fails because ``req_ready`` is unknown after N + 3, and one
whose 256x128 SRAM wrapper ignores the reset, which fails because the enables
are unknown at N + 5. The check uses one fixed ring clock phase.

Equivalence
-----------

``make equivalence-lathe_bank`` proves the placed, scan-swapped bank netlist
equal to the RTL with ``scan_en`` held at 0 and the scan outputs removed from
both sides; it takes about 7 s and fails (exit 1) on a netlist with one gate
swapped. It runs in CI.

``make lathe_bank-eco-equivalence`` and ``make lathe_gsu-eco-equivalence``
prove the netlist of each 850 MHz ECO round equal to the RTL in the same way,
the top with its banks as black boxes, and equal to the frozen 820 MHz
netlist of its level with registers paired by name. All four proofs passed on
the rounds of runs eco850-3 and release-2, and the proofs against the frozen
netlists failed (NOT-EQUIVALENT, exit 1) on copies with one AND2 turned into
an OR2 (``make LEVEL-eco-equivalence-fault``). Sign-off's ``frozen`` and
``equiv`` checks of the 850 MHz configurations then compare the round's
layout with the 820 MHz layout and the synthesized netlist. A round that
touches nothing leaves a layout equal to its start, on which sign-off's
``frozen`` check stops, so ``make LEVEL-eco-unchanged`` compares the two DEFs
and netlists byte for byte in that case. Since the 820 MHz flow repairs hold
at FF itself (run hold-clock-1), the top's round touches nothing: its
``frozen`` check is a pending row with a 'tool:' reason, and
``make lathe_gsu-eco-unchanged`` stands in for it. The round's hold stage reads the 820 MHz
sign-off run's parasitics only if that run judged the same DEF
(``eco/parasitics_match.py``, seen to fail on a DEF with one byte changed),
and stops if a loaded driver is left unannotated (seen to fail on the bank's
parasitics given for the top). The scan shift and four-state reset checks run on the
placed netlists only, which the rounds do not change.

The routing stage's extraction (``flow/common/extract.tcl``) was compared with
sign-off's on release 1.0's routed top: the two SPEF files differ only in the
date and the divider line, which the script then set as sign-off's. The
script stops when a cut layer has no resistance or the SPEF has no divider
line. The hold stage stops when a loaded driver is left unannotated, as the
rounds' hold stage does. ``scripts/buffer_classes.py``, a report, stops on a
netlist statement that it cannot read (seen on a one-line netlist with a
malformed statement).

``make handoff-clock`` and ``make handoff-clock-850`` are reports for the
integration notes. ``scripts/reference_arrival.tcl`` stops when sign-off's
resolved constraints name no reference register of a clock (seen on run
release-3's FF constraints with those lines taken out), and
``scripts/handoff_clock.py`` stops on a line it cannot read (seen on an
arrival file with a clock misnamed) and on an FF model without ring hold
checks (seen on a copy with ``hold_rising`` renamed). On run release-3's
build they gave the 820 MHz figures that the integration notes then held,
and on run release-4's build the ring's limit of 39 ps that the notes gave.

Discard revision
----------------

The discard revision is checked by the rules above on its own files: the
final netlists of its rounds (``build/discard/LEVEL/final.v``), the patched
copy of the RTL and testbench that ``make discard-src`` writes, and its
sign-off runs. ``make signoff`` runs these targets after the revision's
sign-off runs and equivalence proofs.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``make scan-lathe_bank-discard``, ``make scan-lathe_gsu-discard``
     - scan shift through every chain of the final netlists, the top with the
       discard bank's final netlist in its eight bank instances
   * - ``make reset-xcheck-discard``
     - the five four-state reset tests on the patched RTL and on the final
       top and bank netlists
   * - ``make sim-edges-discard``
     - the edge checkers of the patched copy in the ``workload``,
       ``random +seed=1`` and ``sweep_reset`` runs of the discard design
       description
   * - ``make own-checks-discard``
     - SLVT share, bank utilization and channels, static IR drop, flat
       timing, insertion delay and clock spread at 850 MHz with the 850 MHz
       constraints, on the revision's sign-off runs and routed bank
   * - ``make views``, ``make pin-order``
     - hand-off views in ``build/views/discard``, and the bank pin order in
       the discard bank's abstract

The chain lengths come from the trace of each netlist, as for the placed
netlists. On the discard rounds built at commit 73a530f the scan, reset and
edge targets passed:

.. list-table::
   :header-rows: 1

   * - level
     - flops per chain
     - against the 850 MHz final netlist
   * - lathe_bank
     - 1,757 and 1,756, 3,516 bits compared per chain
     - chain 0 gains the bank's ``discard`` register
   * - lathe_gsu
     - 3,968 (chains 0 and 2 to 5 and 7), 3,963 (chain 1), 3,969 (chain 6),
       941 (chain 8), 7,940 bits compared per chain
     - chains 0 to 7 gain the register of their bank, chain 6 the
       sequencer's ``discard`` and chain 8 ``command_discard`` and
       ``held_discard``

All ten reset runs and all three edge runs (120 checkers) passed. The bad
inputs of the released targets fail here too: the broken-chain copies
(``make scan-LEVEL-discard-cases``) with 3,045 mismatches at the bank and
4,038 at the top, a copy of the top's final netlist with one lane's
``req_ready`` register fed an unknown value, and a patched copy with the
clock of dirty-flag group 9 inverted. A copy of the bank's final netlist with
an unknown value at the ``discard`` register's D input passed the reset
check. The register gates only the parameter SRAM writes of a sweep, and
every sweep loads it before these writes, so its reset value reaches neither
an SRAM enable nor a port.

On the same build, ``make own-checks-discard`` passed on the bank's whole
sign-off run and on a top run of sign-off's ``parasitics``, ``power``, ``ir``
and ``slack`` checks alone, because the top's whole run had not been made
yet. It gave an SLVT share of 1.12% at the bank and 2.10% at the top, a bank
utilization of 54.16%, a static drop over both levels of 1.917% on VDD and
1.671% on VSS, a worst flat setup slack of 99.1 ps (func at SS) and hold
slack of 12.8 ps (func at FF), a bank insertion delay of 189.9 ps, and a mean
difference between the banks' clock arrival and that of the top's registers
of -7.3 ps at SS and +5.9 ps at FF. ``make pin-order`` found the 162 pins of
the committed order in the discard bank's abstract, and ``make
handoff-clock-discard`` ran on the discard views and the same top run.

Two-lane derivative
-------------------

The derivative's testbench is the discard revision's with
``two_lanes/tb.patch`` applied after ``eco/discard_tb.patch``, in the copy
that ``make two-lanes-src`` writes. Its checks follow the Lathe-GSU
specification, section Two-lane derivative, and the reference model's
two-lane cases (``tests/cases/two_lanes.hex``). Both design descriptions of
the derivative run it, the bank level with ``dut.u_bank0`` as its instance.
Sign-off takes twelve runs at most, and a list of fourteen failed its design
check, so the derivative's ``random`` runs end with the starvation test and
its ``arithmetic`` run takes the Adam cases. The ID check of ``registers``
expects 0x4C470102.

Sweep checks
~~~~~~~~~~~~

Every sweep that starts with no request in flight and ends as done is checked
lane by lane at the SRAM pins, in every run. The pairs of a lane are those of
the specification (pairs 0 and 2 for lane 0, 1 and 3 for lane 1).

* Each parameter SRAM read of the sweep comes with the accumulator SRAM read of
  the same pair and word at the same edge, and with the parameter write of
  that word 15 edges later, except in a discard sweep, which writes no
  parameter word.
* Within a lane the entries rise and the reads lie at least two edges apart.
  Every entry that the bench's model holds dirty is read once, and none that
  it holds clean.
* Every read falls at its edge of the specification's table of read edges,
  counted from one edge 0 for all lanes of all banks. Where a bank's dirty set
  meets the condition of the length formula, its length from the first to the
  last parameter write must be ``2 x (m - 1)``.
* The pins show neither edge 0 nor a bank's ``sts_busy``, so both are tied to
  ``req_ready``. Edge 0 must fall the same number of edges after
  ``req_ready`` falls in every sweep of a run (24 in every run), and
  ``req_ready`` must rise the same number of edges after the last parameter
  write of either lane (6). A sweep of clean banks must then hold the lanes
  closed for 24 + 17 + 5 edges, a clean bank's busy time of 17 cycles.
* No parameter SRAM is written outside a sweep or an entry write, so neither
  lane writes after the bank reset of a core reset.

A core reset that cuts a sweep leaves each swept entry with its stepped words
if its parameter write was seen before edge N + 6, and with its old words
otherwise. The next read of the entry is checked against that state.

Sweep rates
~~~~~~~~~~~

Both sweep rates are taken bank by bank, and each figure is the lowest over
the eight banks. A bank's rate is ``100 x N / (D + 2)``, where ``N`` is its
number of parameter SRAM writes in the sweep and ``D`` the number of edges
from the first of them to the last. The two edges added to ``D`` are the
write slot of the last entry. The fully dirty figure
(``sweep_entries_per_100_cycles``, run ``workload``) counts the writes seen at
the SRAM pins. The random figure (``random_sweep_entries_per_100_cycles``, run
``sweep_random``) counts the reads that keep to the read-edge rule and places
each write 15 edges after its read, so a bank that breaks the rule reports a
rate over the start of its sweep only.

The lanes write in pairs at one edge, so ``D + 2`` is the number of cycles
the bank's writes took, and ``N`` cannot exceed it because two lanes retire
at most one entry a cycle. A fully dirty bank gives 1,024 writes over 1,024
cycles, 100.00. The released form, ``100 x (N - 1) / D``, is exact for one
lane, which writes one entry at a time. With paired writes it counts one
write of the first pair over no cycle, and it gave 100.10 (1,023 over 1,022)
on the derivative, more than the lanes can retire, so it was not kept. A lane
that loses one read slot adds two edges, and the figure falls to 1,024 over
1,026, 99.81, below the bound of 100.

This was run on a copy of the derivative's patched RTL in which lane 1 of
every bank holds its issue for one read slot at its local entry 100, once in
each sweep (a flag in ``lathe_sweep_control`` set by the held slot and cleared
at the sweep's start). The copy is not kept. Both copies were run with
``signoff run ... --only bench,goals -j 4`` on a copy of the derivative's
configuration and description pointed at them, with the bench of commit
f5b8d78 and the cases of commit 117431c.

.. list-table::
   :header-rows: 1

   * - copy
     - bench items
     - ``sweep_entries_per_100_cycles``
     - ``random_sweep_entries_per_100_cycles``
   * - derivative
     - 16 of 16 passed
     - 100.00, 1,024 writes over 1,022 edges in every bank
     - 67.11, at bank 2
   * - lane 1 one read slot late
     - 11 of 16 passed
     - 99.81, 1,024 writes over 1,024 edges in every bank
     - 56.49, at bank 0, over the start of the sweep

On the broken copy ``workload``, ``arithmetic``, ``registers``,
``lane_split`` and ``sweep_random`` failed on the read-edge rule, in
``workload`` with::

   sweep: bank 0, Adam lane 1 read entry 164 at edge 4733, expected 4731 by the read-edge rule

``registers``, ``lane_split`` and ``sweep_random`` also failed the length
formula, and ``lane_split`` the figures of lines 0 and 2 of
``two_lanes.hex``. The other seven runs passed. Sign-off's goals check met the
bound with 100 on the derivative. On the broken copy it took no sweep figure
from the failed runs and failed for that reason, so the 99.81 was read from
the ``workload`` log.

Runs
~~~~

The core cycles are those of the sign-off run given under Results.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks on the derivative
     - core cycles
   * - ``+test=workload``
     - as released, and in the sweep of fully dirty banks 512 parameter
       writes by each lane of each bank, with both lanes' first writes at one
       edge
     - 6,057
   * - ``+test=random +seed=1`` and ``+seed=2``
     - as released, then the starvation test
     - 16,240 and 16,445
   * - ``+test=sweep_discard``
     - as in the discard revision
     - 41,172
   * - ``+test=arithmetic``
     - the lookup and accumulate cases, then every Adam case in both lanes of
       its bank, the table sweep, six sets of corner constants over an entry
       in each lane of every bank (c1 infinite or NaN, a denominator of
       exactly 2^126, infinite b2 and lr, zero betas with a subnormal eps),
       and a sweep whose moment and variance sums cancel in their near path
       (m close to g and v close to g^2, with b1 = b2 = 1 and c1 = c2 = -1)
       over three entries in each lane of every bank
     - 182,034
   * - ``+test=registers``
     - as in the discard revision, with ID 0x4C470102 and enough dirty
       entries that the sweeps outlast the writes made during them
     - 15,365
   * - ``+test=core_reset``, ``+test=ring_reset``, ``+test=reset_minimum``
     - as released
     - 78,634, 18,799 and 29,165
   * - ``+test=sweep_reset +seed=4``
     - as in the discard revision, then a core reset of minimum length at each
       core cycle of a sweep whose lanes end far apart in banks 0 and 1 (five
       against two entries), from five cycles before edge 0 until the lanes
       reopen, with an entry of banks 0 and 1 read after each
     - 102,130
   * - ``+test=lane_split``
     - sweeps with dirty entries in lane 0's pairs only, in lane 1's only and
       in both; two sweeps in which one lane of the slowest bank ends 46 edges
       before the other, once each way round; a discard sweep over both
       lanes; the twelve lines of ``two_lanes.hex``, eight banks a sweep,
       against their lane counts, first and last entries, length and rate;
       and a sweep of clean banks. Every swept entry is looked up and read.
     - 67,932
   * - ``+test=sweep_random +seed=5``
     - a random dirty set in every bank at a density of 25% to 100% per lane,
       drawn from the seed alone; prints the rate and each lane's count per
       bank and checks the length against the formula where its condition
       holds, else against the table of read edges
     - 12,557

Results
~~~~~~~

``signoff run signoff/lathe_gsu_two_lanes.toml --only
design,bench,coverage,mutants -j 4`` on commit 9047d46 passed its design and
bench checks (16 of 16 items), with the figures below. Its twelve runs took
31.2 s together in the simulator that sign-off uses. ``make sim`` with the
derivative's description passed all twelve runs on the same copy, with the
same figures.

That bench formed both sweep rates by the released form. The rows below give
them beside the rates of the present form, from the run of the derivative's
copy under Sweep rates, whose lengths and lane counts are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``sweep_entries_per_100_cycles``, fully dirty
     - 100.10 by the released form, 100.00 by the present one, each bank
       1,024 writes over 1,022 cycles, 512 by each lane
     - ``workload``
   * - ``lookup_latency_min_cycles``, ``lookup_latency_max_cycles``
     - 9 and 9
     - every run with lookups
   * - ``lookups_per_100_cycles``, ``accumulates_per_100_cycles``
     - 800 and 400
     - ``workload``
   * - ``random_sweep_entries_per_100_cycles``
     - 67.15 by the released form, 67.11 by the present one, at bank 2
     - ``sweep_random +seed=5``
   * - ``random_sweep_lane0_entries``, ``random_sweep_lane1_entries``
     - 3,109 and 2,488
     - ``sweep_random +seed=5``

.. list-table:: The random sweep by bank
   :header-rows: 1

   * - bank
     - n0
     - n1
     - length D, edges
     - entries per 100 cycles, released form
     - present form
   * - 0
     - 478
     - 304
     - 954
     - 81.87
     - 81.80
   * - 1
     - 230
     - 410
     - 818
     - 78.12
     - 78.05
   * - 2
     - 380
     - 130
     - 758
     - 67.15
     - 67.11
   * - 3
     - 454
     - 279
     - 906
     - 80.79
     - 80.73
   * - 4
     - 368
     - 320
     - 734
     - 93.60
     - 93.48
   * - 5
     - 285
     - 501
     - 1,000
     - 78.50
     - 78.44
   * - 6
     - 408
     - 238
     - 814
     - 79.24
     - 79.17
   * - 7
     - 506
     - 306
     - 1,010
     - 80.30
     - 80.24

Every bank of the random sweep met the formula's condition, and each length
is ``2 x (m - 1)``. The rule lines of ``two_lanes.hex`` (lines 8 to 11) were
checked against the table of read edges in ``lane_split``, and every read of
every checked sweep in the twelve runs fell at its edge of that table.

Faults found in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

None. The runs above used ``two_lanes/rtl.patch`` of commit afdf253, which
sets the ID and ``ADAM_LANES`` only.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both levels ran ``signoff run ... --only design,bench,coverage,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - level, bench commit
     - coverage
     - all modules
     - control logic
   * - top, 9d4b31f
     - lines 99.45%, branches 99.10%
     - 27 of 30 caught, 1 proved equivalent
     - 19 of 20 caught, 1 set aside
   * - bank, 33aacb5
     - lines 99.50%, branches 99.43%
     - 29 of 30 caught, 1 proved equivalent
     - 20 of 20 caught
   * - top, 9047d46
     - lines 99.45%, branches 99.10%
     - 29 of 30 caught, 1 proved equivalent
     - 19 of 20 caught, 1 set aside
   * - bank, 9047d46
     - lines 99.50%, branches 99.43%
     - 30 of 30 caught, 1 proved equivalent
     - 20 of 20 caught

The lines and branches left are those of the discard revision. The first
top run left two arithmetic survivors in lane 1 of banks 1 and 2: ``c1``
infinite taken as NaN in the moment product, and the reciprocal's test for
an exponent of 255 turned into one for 253, which shows only for a
denominator of exactly 2^126. No constant group of ``tests/cases`` has
either, and the Adam cases of one group mostly land in one lane. The first
bank run left one in lane 1's variance sum, whose near path then shifts a
difference with its top bit at bit 19 or below two places too far. No Adam
case cancels that way in the variance sum. The corner constants, the Adam
cases in both lanes and the cancellation sweep were added for them, and the
``arithmetic`` run fails with each of the three mutants, rebuilt from the
mutant runs that found them.

The last bank run left no survivor. Two remain at the top:

* The inverted clock of one dirty-flag clock gate (bank 6, group 9) is the
  released survivor, for the reasons given under Mutants. On a copy with the
  clock of group 9 inverted in every bank all twelve runs pass and the edge
  checkers fail. They were run by hand (``make sim-edges`` with the
  derivative's description, checkers and models), passing 120 checkers in
  three runs on the derivative and failing on the copy::

     EDGE FAIL lathe_gsu_tb.dut.u_bank4.u_flags.u_edge_check.u_flags: dirty flags bit 289 changed from 0 to 1 after the falling edge at 3391.561 ns

* Lane 1's queue slot 0 in bank 2 loading at every edge at which its write
  pointer is 0, not only at an issue, changes no output. Slot 0 is then free,
  or, with eight entries in flight, it holds the oldest entry, whose write
  takes the slot's old value at that very edge, since writes fall only on
  edges without issue. All twelve runs pass with it, and the proof below
  shows it equal to the design at every output that the bank reads.

Mutant 105 proof
~~~~~~~~~~~~~~~~

``make mutant-proof-two_lanes`` proves the top's survivor 105 equal to the
derivative's ``lathe_sweep_control``. It copies the sweep control, the clock
gate, its cell's simulation model (``tb/models``) and the Adam lane from the
derivative's patched sources, applies ``tests/cases/mutant_105.patch`` to a
second copy of the sweep control, and runs ``tests/formal/sweep_queue.sby``
in ``build/two_lanes/mutant_proof``. The miter
(``tests/formal/sweep_queue_miter.sv``) gives both copies the same inputs with
``LANES = 2`` and the ``LATENCY`` that ``lathe_bank`` sets (14). Each lane's
``write_valid`` comes from an instance of ``lathe_adam_lane`` whose
``in_valid`` is the original's ``feed_valid``, as in the bank, so the
write 15 edges after each issue is the RTL's own and is not assumed. Every
other input is free after a reset in the first cycle, including ``rst``,
``scan_en``, ``sweep_start``, ``entry_start`` and the dirty scan's outputs,
which allows more than the bank does. The clock gates run on the cell model,
a latch open while the clock is low and an AND, in the proof tool's
multiclock mode with two steps a cycle, and the inputs change with the rising
edge as register outputs do. The proof has no assumption.

From the cycle after the first reset it asserts:

* ``issue``, ``feed_valid`` and ``sts_busy`` equal in every cycle,
* each lane's ``write_entry`` equal in every cycle in which that lane's
  ``write_valid`` is set,
* the two assertions of ``lathe_sweep_control`` (no issue with a full queue,
  no write with an empty one) in both copies,
* invariants that make the proof inductive: each lane's count equals the
  issues of the last 15 edges held in ``feed_valid`` and the Adam lane's
  valid pipeline, no two of them at adjacent edges, the pointers differ by
  the count, both copies hold the same pointers, counts and phase, and every
  slot still to be written back holds the same entry in both.

It passed by k-induction at a depth of 8 steps (4 cycles) with yices, in
2 seconds, on a copy of ``build/two_lanes/src`` whose files read by the
proof equal the patches applied at commit 2e893a4. It passed again as a
step of ``make release`` in run release-6, on commit 6344d21's patched copy.
A PDR engine had not finished after 400 seconds with or without the
invariants, so the unbounded result rests on the induction.

.. list-table::
   :header-rows: 1

   * - what the proof relies on
     - what backs it
   * - ``write_valid`` of each lane is that lane's ``feed_valid`` after the
       Adam lane's valid pipeline, reset by the same ``rst``
     - ``lathe_bank`` connects ``feed_valid`` to ``in_valid`` and
       ``out_valid`` to the sweep control's ``write_valid``. The pipeline
       itself is in the proof.
   * - ``write_entry`` matters only while the lane's ``write_valid`` is set
     - ``lathe_bank_memory`` reads ``sweep_write_entry`` only through
       ``sweep_write_hit``, which includes ``sweep_write`` of the same lane,
       in the parameter SRAM's enable, write and address. This was read in
       the RTL and is not proved.
   * - the queue's ``LATENCY`` equals the Adam lane's latency
     - ``lathe_bank`` copies it by hand. The proof reads the bank's copy and
       the Adam lane's own pipeline, and its invariants fail if they differ.
   * - the clock gate behaves as the cell's simulation model
     - the model in ``tb/models`` is the one every simulation of the RTL
       uses. The netlists are proved equal to the RTL in the equivalence
       runs.

``write_entry`` is not equal in every cycle. The ``every_cycle`` task of the
same file (``sby -f sweep_queue.sby every_cycle`` in the proof's folder) adds
that assertion and fails at step 3, right after the reset. The
mutant reloads slot 0 of lane 1 whenever the push pointer is 0, so an idle
queue shows a new ``pick_entry`` at ``write_entry[1]`` while ``write_valid``
is low. In the bank this happens at a lane-1 sweep's first pick and reaches
no SRAM pin, for the reason in the table.

The check was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``MUTANT_PROOF_PATCH=tests/cases/mutant_105_bad.patch``, slot 0 of
       lane 1 loaded at issues into slot 1
     - base case fails at step 7 on the invariant (an entry still to be
       written differs). A 60-step bounded run that goes on after a failure,
       made by hand, then fails the ``write_entry`` assertion at step 35,
       at the write of an entry that the copy's slot 0 has lost.
   * - a patch that does not apply (``two_lanes/rtl.patch``)
     - the patch step fails
   * - ``MUTANT_PROOF_TIMEOUT=0.5``
     - the timeout stops the proof and the target fails
   * - ``PATH=/usr/bin:/bin``, without the proof tool
     - the target fails

These runs read a copy of the patched sources outside ``build/two_lanes``
(``MUTANT_PROOF_SRC`` and ``MUTANT_PROOF_OUT`` set), and the target has not
yet run in ``build/two_lanes`` itself. Scan chains are stitched after placement, so ``scan_en`` reaches only the clock
gates here.

Bad inputs
~~~~~~~~~~

Each new check was seen to fail with the bench of commit 9047d46 on a copy
of the patched RTL or of the bench. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - first failure
   * - a bank's busy falls when lane 0 is done
     - ``lane_split``
     - lanes reopened at edge 17427, before the sweep's last write at edge
       17430
   * - lane 1 reads on the edges between lane 0's
     - ``workload``, ``sweep_random``
     - bank 0, Adam lane 1 read entry 100 at edge 4530, expected 4531 by the
       read-edge rule
   * - every group's flags cleared by lane 0's reads
     - ``lane_split``
     - entry read of 0x08d0 returned its flag and accumulators after the
       sweep
   * - accumulator writes also write the parameter SRAM
     - ``lane_split``
     - parameter SRAM of pair 0 written at word 00 at edge 10824, outside a
       sweep or entry write
   * - lane 1's queue not reset
     - ``sweep_reset``
     - the command did not end
   * - a clean bank's busy time taken as 33 in the bench
     - ``lane_split``
     - held the lanes closed 46 edges with every bank clean, expected 62
   * - a cut sweep's written entries taken as unwritten in the bench
     - ``sweep_reset``
     - entry read of 0x0021 returned other words than the bench expected,
       in the first cut two-lane sweep

Not checked
~~~~~~~~~~~

* Edge 0 and ``sts_busy`` are tied to ``req_ready`` by distances measured in
  each run, so a change that moved every sweep's start or end alike would
  pass. Their distance from the command word is not checked.
* Sweeps that a ring reset leaves unresolved, or that start with requests in
  flight, get no lane checks. Their entries are still read and checked.
* Sign-off's gate-level simulation of the derivative's netlists was not run
  with this bench, and the edge checkers are not part of any make target for
  the derivative.
