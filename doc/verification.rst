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
