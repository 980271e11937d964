Design review
=============

The plan was reviewed against the statement of work before design work
started, and again later from the requirements and the plan alone. Each
finding below has a failing case worked by hand, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME``). A finding whose covering run has not
yet been made says so in the last column.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - An accumulate head on one bank is eligible only in even cycles. Two
       other lanes send lookups to that bank every cycle, and a single
       round-robin pointer alternates between them for ever.
     - serious
     - Each bank arbiter keeps one pointer for even and one for odd cycles
       (specification, section Bank arbitration).
     - ``+test=starvation``: accumulate head against two lookup streams, granted
       within 16 cycles. Liveness property in the accumulate pipeline model.
   * - O2
     - Four lookups to one bank accepted together finish at latencies 9 to 12,
       and a lookup behind an accumulate held to an even cycle takes 10 on an
       idle bank.
     - serious
     - Latency is defined as 8 plus the edges from acceptance to grant; the
       latency figures count only lookups granted at the first edge.
     - ``+test=workload`` prints the latency figures; the random runs check
       every lookup against the rule.
   * - O3
     - The kit's SRAM model ORs each write into the stored word, so an
       accumulate after a sweep stores a wrong sum and the next sweep writes
       NaN.
     - serious
     - Every simulation uses the project's own overwrite models of both
       macros, under the macros' names.
     - ``+test=sweep_twice`` with the values of the reference model; the
       sign-off configurations name the same models for gate-level runs (not
       run yet).
   * - O4
     - An accumulate of lane 0 held to an even cycle loses to a later
       accumulate of lane 1 to the same entry; the sums 2^24 + 1 - 2^24 in two
       orders are 0 and 1.
     - serious
     - Accumulates of different lanes to one entry may be applied in any
       order; one lane's keep their order (specification, section Order).
     - The random runs check collisions against every permitted order,
       including that case.
   * - O5
     - If the sweep's read-to-write distance counted stages as the accumulate
       path does, a write could share an edge with a read of the same SRAM.
     - minor
     - The read-to-write distance ``W`` in edges is odd.
     - Assertion in the bank: no SRAM sees a read and a write at one edge.
   * - O6
     - A ring write of a0 to a clean entry reads back as zero and is lost at
       the next accumulate.
     - minor
     - The dirty flag is an entry word; a clear flag reads as zero
       accumulators.
     - ``+test=registers`` entry access cases.
   * - O7
     - A write to lr during a sweep is dropped but answered as a success.
     - minor
     - Operands are always writable and are copied into a held set when a
       command is accepted.
     - ``+test=registers``, with L3.
   * - O8
     - A rate measured over a whole sweep reads 49.5 per 100 cycles because of
       pipeline fill.
     - minor
     - Rates are measured in steady state; the sweep rate over the first to
       the N-th parameter write.
     - ``+test=workload`` figures against the locked goals.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - A ring reset during a long sweep drops the request while the core
       sweeps on; the next entry read is then completed by the sweep's late
       acknowledge and never runs.
     - serious
     - The core's busy bit crosses to the ring; the ring accepts no command
       while busy, the acknowledge or the core's reset is seen high.
     - ``+test=ring_reset``: ring reset in each ring cycle of a sweep, then an
       entry read. Handshake model.
   * - L2
     - With both resets together at minimum length, the core leaves reset
       before the ring has cleared its request flop and runs a command from
       unknown operands.
     - serious
     - ``rst_n`` lasts at least 64 core cycles, which covers the ring's reset
       latency; the core acts only on a request seen low since its reset
       ended.
     - ``+test=reset_minimum`` from a random start, also run by hand in the
       four-state simulator from an all-unknown start; the committed
       four-state script is not written yet.
   * - L3
     - An entry read holds the request for several ring cycles; a write of
       the next index in that time is dropped but answered as taken.
     - serious
     - Operands pass through a held set; a refused COMMAND write is visible
       in the response.
     - ``+test=registers``: writes to every constant and to COMMAND during a
       command, each response checked.
   * - L4
     - A core reset in the acknowledge phase clears ``ack`` after one cycle;
       the ring sometimes catches it and the core later acknowledges the same
       request again.
     - serious
     - A command that meets a core reset ends as aborted; each request gets
       at most one acknowledge.
     - ``+test=core_reset``: core reset in each cycle of a command and of its
       acknowledge phase. Handshake model.
   * - L5
     - The lane logic took the distributed reset one edge after the ready
       register, so a request could be accepted into a lane in reset.
     - serious
     - ``req_ready`` takes the reset from the synchronizer's last flop, one
       edge ahead of the lane logic (specification, reset timing table).
     - Bench assertion on every run: no transfer while a lane is in reset;
       access in the first cycle after reset.
   * - L6
     - An ECO round may resize clock buffers or move SRAMs and still prove
       equivalent.
     - minor
     - The clock network and SRAMs are dont_touch in every round, and a
       round fails if it changed one; the revision's sign-off configurations
       freeze ports, logic, clock tree, pins, pin order and outline.
     - Round checks and sign-off ``frozen`` of both 850 MHz levels (runs
       eco850-3, release-2); ``make LEVEL-eco-unchanged`` for a round that
       touches nothing (run eco850-2).
   * - L7
     - A ring reset clears the operands with the request, and the core can
       capture reset values during synchronizer lag.
     - minor
     - The held operand set has no reset.
     - ``+test=reset_minimum`` over each cycle of a transfer.
   * - R1
     - A refused COMMAND write returned the register's content exactly as an
       accepted one, so software could take the previous entry's words as
       the new entry's.
     - serious
     - COMMAND bit 31 shows whether the last write was accepted; a command
       is accepted only when its request can rise at once, and the operands
       are copied at acceptance.
     - ``+test=registers``: command written during a command reads back bit 31 = 0.
   * - R2
     - The ring input had no ready, so a frame sent in the first cycle after
       a ring reset vanished without a response.
     - serious
     - ``ring_out_ready`` is low whenever the station is in reset and is
       staged ahead of the station logic like ``req_ready``.
     - ``+test=ring_reset``: a frame offered right after the ring reset ends.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B1
     - An Adam lane of full FP32 multipliers, square root and divider would
       make the engine about 305,000 cells against 209,000.
     - serious
     - BF16 betas, square root and quotient from BF16 values by table, only
       the final subtraction in full FP32.
     - Cell count per unit at the first synthesis, in the runs record.
   * - B2
     - IR drop judged at TT reads about 20% below the drop at SS.
     - serious
     - Static IR is judged at SS, 0.63 V, 100 C.
     - Sign-off ``ir`` at both levels (runs bank-signoff-3, top-signoff-1).
   * - B3
     - A 20% SLVT ceiling and a 45 ps repair margin contradicted each other.
     - minor
     - The cap is 32% in both revisions.
     - The SLVT share script (first full pass).
   * - B4
     - The sweep bound of 50 had no headroom over a whole sweep.
     - minor
     - As O8.
     - As O8.
   * - B5
     - The 45 ps margin covered only paths inside each level.
     - minor
     - The margin applies to port-budget paths too.
     - Placed timing reports at both levels.
   * - B6
     - A top tree that reaches the bank pins with its own registers clocks
       the bank's port registers late at FF and costs thousands of hold
       buffers.
     - minor
     - Bank insertion delay at most 200 ps at SS; the top's tree reaches each
       bank pin earlier by the bank's insertion delay.
     - Flat timing across the hierarchy (run top-signoff-1).

Discard revision
----------------

These findings concern the discard revision (specification, section Discard
revision). The results in the last column are from run discard-1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - New flops placed by their loads take their neighbours' clock and scan
       chain. The held discard bit's load is in the core, so it would be
       clocked by ``clk`` and sample ring data unsynchronized. The bank's
       discard register, placed by the SRAMs, would sit on the lookup's
       gated clock and never load during a sweep, so a discard sweep would
       write parameters.
     - serious
     - Each new flop keeps the clock net that the patched synthesis gives it,
       is placed within reach of that net's sinks in its own domain and
       joins a chain of its own domain, chain 8 for a ring register
       (specification, section Discard revision).
     - Equivalence proof of each discard level's final netlist against its
       patched RTL. Sign-off crossings of ``lathe_gsu-discard``. Scan shift
       simulation of both discard levels. Discard cases of the patched
       testbench, in which a discard sweep writes no parameter. Both proofs
       EQUIVALENT, crossings passed, every bench run passed at both discard
       levels, and the scan shift passed through every chain. Each register took its synthesized clock: the held bit the
       held set's gate, the bank's register a leaf of ``clk``.
   * - D2
     - The ``frozen`` check kept placement, but the 850 MHz repair stages
       move the cells that they resize (7 in the bank's round of run
       release-4), so ``frozen`` fails on cells that no ``except`` list can
       name in advance.
     - serious
     - ``frozen`` keeps ports, clock tree, pins, pin order and outline, as
       the 850 MHz configurations do, and lists each new flop under
       ``except``. The round's record lists the moved and removed cells.
     - Sign-off ``frozen`` of ``lathe_bank-discard`` and
       ``lathe_gsu-discard`` and the record of each level's round. Both
       passed; the bank's round moved 1 cell and removed 24, the top's moved
       none and removed 55.
   * - D3
     - The hold stage needs sign-off's FF parasitics of the same layout,
       which do not exist for the patched layout. The router's extraction
       reads hold up to 7 ps high against the 12 ps aim, and the new paths
       from the flop to the SRAM write enables need hold buffers.
     - serious
     - The patched DEF is extracted by the flow's extraction script, the
       way sign-off extracts it, and the hold stage and its parasitics match
       check read that extraction.
     - Hold at FF by sign-off at ``lathe_bank-discard`` and
       ``lathe_gsu-discard``, func and shift, against the 12 ps aim. Bank
       +14.5 ps, top +12.8 ps. The hold stage found no end under 12 ps on the
       patched DEF's extraction, so no hold buffer was added.
   * - D4
     - Driving ``cmd_data[0]`` with the held bit on the sweep word and with
       0 on every other word would zero that bit in every word write and
       entry command, so entry writes would clear the dirty flag and entries
       with index bit 3 set would be misaddressed.
     - minor
     - Only the sweep word (``cmd_op`` 2) carries the held bit in
       ``cmd_data[0]``. Every other command word is unchanged.
     - Discard cases of the patched testbench: entry writes with the dirty
       flag set and entries with index bit 3 set, on the discard revision
       (``+test=registers``). Passed.
   * - D5
     - A held bit named outside the crossing list is an unlisted crossing,
       and the constraint exception of the held set covers only
       ``u_ring_station/held_*``.
     - minor
     - The bit is named ``held_discard`` and added to the held set's
       qualified crossing entry.
     - Sign-off crossings of ``lathe_gsu-discard``. Passed.

Two-lane derivative
-------------------

These findings concern the two-lane derivative (specification, section
Two-lane derivative). The results are from the derivative's sign-off runs of
run two-lanes-signoff-1, whose bench ran every run named below, repeated under
the release bars by run release-6 (where a row names it), and from its first
placement (run two-lanes-place-1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - Each lane is tied to its own SRAM pairs, so a bank sweeps one entry per
       cycle only while both lanes have dirty entries. With 215 dirty entries
       in lane 0's pairs and 195 in lane 1's, the last 20 go at one per two
       cycles, and the rate is 100 x 410 / 430 = 95.3 against the bound of
       100 (writes over the span plus one write slot). Even 206 against 204
       gives 99.5.
     - serious
     - The bound is measured on a sweep of fully dirty banks, 512 dirty
       entries per lane after the workload has accumulated into all 8,192
       entries, with both lanes taking their first entry at the same edge. A
       randomly dirtied sweep reports its rate and each lane's count, and the
       specification gives the sweep's length from the two counts.
     - ``+test=workload``: rate of the fully dirty sweep.
       ``+test=sweep_random +seed=5``: rate, lane counts and length against
       the formula. ``+test=lane_split``: dirty entries in lane 0's pairs
       only, in lane 1's only and in both. Passed in run release-6: 100
       entries per 100 cycles on the fully dirty sweep, both lanes first at
       one edge; the random sweep gave 67.11 in its slowest bank with 3,109
       and 2,488 entries in lanes 0 and 1 over the eight banks, each bank's
       length checked. Run two-lanes-signoff-1 read 100.1 and 67.15 with the
       released one-lane form, which the verification notes replace.
   * - T2
     - The area figures mixed two cell areas. 31,782 cells at 0.14 um2 give
       12,880 um2, not 13,700, and the die height left out the south strip
       (581 um, not 570).
     - minor
     - Sizes come from the released bank's placed area per cell (0.161 um2).
       About 14,200 um2 placed, 26,300 um2 at 54% utilization and 205 x 128 um
       for the bank, about 477 x 575 um for the top. The first placement fixes
       the outline.
     - The derivative's first placement and its utilization check: bank
       202.23 x 127.44 um at 53.13% placed and 54.04% routed, top
       471.31 x 572.94 um. Passed.
   * - T3
     - The function table kept the lookup latency unchanged while the
       floorplan allowed a tenth cycle.
     - minor
     - Latency stays 9 cycles for every bank.
     - ``+test=workload``: latency figures on the derivative, 9 to 9.
       Passed.
   * - T4
     - The sweep's length is not a function of the two counts alone, and the
       Sweep section's rule for clean groups of 32 flags was loose. In one
       lane with dirty entries 32 and 96 only, entry 32 is picked at an odd
       edge after one clean group, and the single clean group before 96 puts
       its read four edges after 32's, where the rule allowed two. With 100
       dirty entries at the start of pair 0 and 100 at the start of pair 3,
       lane 1 starts eight edges late and the length is 206 edges, not the 198
       of the counts.
     - minor
     - The specification gives each lane's read edges exactly, the length
       formula with the condition under which it holds, and bounds for every
       other dirty set. The Sweep section points to that rule.
     - ``+test=lane_split`` with the rule lines of the two-lane cases
       (``tests/cases/two_lanes.hex``, lines 8 to 11). ``+test=sweep_random
       +seed=5`` checks the condition before the formula. Passed.
   * - T5
     - The bank command port gives about 33 cycles of ``sts_busy`` for a
       sweep of a clean bank. Two lanes scan 16 groups each, so the bank's
       busy falls at edge 17, and a check built on the released figure fails
       on the derivative.
     - minor
     - The specification and the interface give the derivative's busy time,
       17 cycles for a clean bank and ``2 x max(n0, n1) + 18`` under the
       length formula's condition.
     - ``+test=lane_split`` with the two-lane case of no dirty entry (line 7).
       Passed.
   * - T6
     - The plan keeps the released grid in the bank. With the SRAMs where the
       two lanes put them, the released M5 strap offset left 110 SRAM supply
       vias within 0.1 um of a pin edge, where the router's wires onto the
       pins break the M4 spacing rule.
     - minor
     - The derivative's bank sets its own M5 offset, 0.711 um, which keeps
       every strap 0.34 um or more from every SRAM pin edge; the grid stage
       checks it.
     - The grid stage's check and sign-off's DRC at lathe_bank-two_lanes
       (run two-lanes-signoff-1). Passed.
   * - T7
     - The plan derives the top's latency at the banks as released. On the
       larger die, routing moved bank 0 30 ps later against the top's
       registers than the clock tree stage's estimate, more than the released
       allowance of 24 ps, and bank 0 ended 14.6 ps late at FF.
     - minor
     - The derivative's top leaves every bank 32 ps early at the tree stage,
       and a trim buffer tries every size before it is taken away.
     - ``make clock-spread`` on the derivative's sign-off runs: -7.8 to
       +3.2 ps at SS, +1.4 to +6.7 ps at FF (run two-lanes-clock-1).
       Passed.
   * - T8
     - The top's mutant run left survivor 105, lane 1's queue slot 0 in bank 2
       loading at every edge at which its push pointer is 0. No bench run
       fails on it, and the argument that it changes no output was made by
       hand only.
     - minor
     - No change to the design. The mutant is proved equal to the sweep
       control at every output the bank reads, with the Adam lanes' valid
       pipeline as the only environment.
     - ``make mutant-proof-two_lanes`` (Verification, section Mutant 105
       proof). Passed by k-induction in 2 seconds on a copy of the patched
       sources, and fails on ``tests/cases/mutant_105_bad.patch``.

The derivative's other function is covered by ``+test=lane_split`` (one lane
ending many cycles before the other, and a discard sweep over both lanes),
``+test=sweep_reset`` (a core reset at minimum length in each cycle of a
two-lane sweep) and ``+test=registers`` (ID 0x4C470102), which passed in the
same runs. The bench found no fault in the two-lane RTL, so the derivative's
RTL patch holds only the lane count and the ID.
The reference model's self-test checks the read-edge rule, the formula and its
bounds, and the two-lane cases.
