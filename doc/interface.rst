Lathe-GSU interface
===================

This document states what is seen at the ports and registers of ``lathe_gsu``.
Field layouts, the arithmetic and the register map are those of the Lathe-GSU
specification (sections Ports, Arithmetic, Request lanes, Register ring). A
testbench that drives only the ports can check every rule below.

Request lanes
-------------

A request is transferred on lane ``n`` at a rising edge of ``clk`` at which
``req_valid[n]`` and ``req_ready[n]`` are high. ``req_ready`` comes from a
register and can fall only at an edge, so a source may hold ``req_valid``
high until the transfer. While lanes are open and no reset is active,
``req_ready[n]`` is high whenever the lane's skid buffer has room; a lane that
is granted at every edge accepts at every edge.

.. list-table::
   :header-rows: 1

   * - condition
     - ``req_ready``
   * - core reset, per the reset timing table of the specification
     - low
   * - a command is in progress: after the fourth core edge that follows the
       ring edge applying the accepted COMMAND write, or the fifth where the
       request synchronizer resolves late, to the edge after the command ends
     - low
   * - skid buffer full
     - low
   * - otherwise
     - high

With every skid buffer empty when the lanes close, ``req_ready`` stays low for
``B + 29`` core cycles for a sweep or discard sweep, where ``B`` is the slowest
bank's busy time, 33 for an entry write and 39 for an entry read. A wait for
the skid buffers to empty adds its length.

Feature lanes
-------------

A lookup of lane ``n`` is answered on ``feat_valid[n]`` and ``feat_data``
lane ``n`` for one cycle, exactly ``L = 8 + G`` edges after its acceptance,
where ``G`` is the number of edges from acceptance to the grant (``G = 1`` when
the lookup is granted at the first edge). ``feat_valid`` has no ready, so the
receiver must take every response. Accumulates produce no response.

Grant prediction
----------------

A lookup is granted at the first edge at which it is the head of its lane's
skid buffer and its bank's arbiter picks it. The arbiter's rule and reset
state are in the specification, section Bank arbitration, so a testbench can
predict every grant edge and every latency from the request sequence alone. A
lookup waits only behind earlier requests of its own lane and behind other
lanes' requests to the same bank; an accumulate head additionally waits for an
edge that ends an even cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - resource
     - outcome
   * - two or more lanes, same bank, same cycle
     - bank port
     - one is granted per edge by the arbiter's rule; the others wait, and
       each lookup's latency grows by its wait
   * - requests of one lane
     - lane
     - granted and applied in order; lookups of one lane are answered in order
   * - accumulates of different lanes to one entry
     - entry accumulators
     - order free: the final accumulators equal the sum in one of the orders
       in which the accumulates could have been applied, and the orders can
       differ by more than one bit
   * - lookup and accumulate of one entry
     - entry
     - independent: a lookup returns the parameters, which only a sweep or an
       entry write changes
   * - lookups of different lanes to one entry
     - entry
     - each returns the same features
   * - any request and a command
     - engine
     - never meet: requests accepted before the lanes close are applied
       before the command runs, and none are accepted until it ends
   * - two commands
     - command register
     - the second is refused while the first is in progress; the refusal is
       visible in COMMAND bit 31
   * - operand register write and a running command
     - held operand set
     - the register takes the write; the command keeps the operands copied
       when it was accepted
   * - frames to other engines and frames to this engine
     - ring
     - every frame is driven on ``ring_out`` from the edge after the one that
       took it, in the order of entry

Ring
----

A frame transfers at a rising edge of ``ring_clk`` at which ``ring_in_valid``
and ``ring_out_ready`` are high, and is driven on ``ring_out_data`` with
``ring_out_valid`` high for one cycle from the next edge. A request frame whose
engine field equals ``ring_id`` leaves as its response. Register reads and
writes take effect in frame order.

A command is run as follows, as software sees it:

1. Write the operands (LR, EPS, BETA1, BETA2 for a sweep; INDEX and, for an
   entry write, WDATA0 to WDATA6).
2. Write the command code to COMMAND. The response shows bit 31 set if the
   command was accepted. If bit 31 is clear, a command was in progress or the
   core was in reset, and nothing was started.
3. Read STATUS until busy is clear. Done set means the command ended normally;
   aborted set means a core reset ended it, and an entry may then be partly
   written.
4. After an entry read, read RDATA0 to RDATA6.

Resets
------

A core reset alone (``rst_n`` low for at least 64 core cycles) lowers
``req_ready`` and ``feat_valid``, drops requests in flight, clears every dirty
flag and ends a command in progress as aborted. Parameters, moments and
accumulators may be partly updated by requests that were in flight; an entry
whose flag is cleared reads as zero accumulators. Ring registers keep their
values.

A ring reset alone (``ring_rst_n`` low for at least 8 ring cycles) lowers
``ring_out_valid`` and ``ring_out_ready``, drops frames in flight and resets
every ring register. A command already in the core, also one whose COMMAND
write's response the reset dropped, runs to its end, and STATUS.busy after the
reset is clear; COMMAND writes are refused until the core's busy and
acknowledge are seen low.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset can be made in the first cycle in which the ready is
high.

Discard revision
----------------

The discard revision (specification, section Discard revision) adds the
discard sweep. Everything not stated here is as above and as in the
specification.

Registers
~~~~~~~~~

.. list-table:: ID
   :header-rows: 1

   * - revision
     - ID
   * - 820 MHz, 850 MHz
     - 0x4C470001
   * - discard
     - 0x4C470002

.. list-table:: COMMAND in the discard revision
   :header-rows: 1

   * - bits
     - write
     - read
   * - [1:0]
     - command code (1 sweep, 2 entry read, 3 entry write)
     - code of the last accepted command
   * - [2]
     - with code 1, a discard sweep in place of a sweep; ignored with any
       other code
     - 1 if the last accepted command was a discard sweep, else 0
   * - [31]
     - ignored
     - 1 if the last write to this register was accepted
   * - other bits
     - ignored
     - 0

An accepted write sets bits [2:0] together, so bit 2 reads back as 0 after an
entry read or entry write written with bit 2 set. A refused write and a write
of code 0 leave bits [2:0] as they were and clear bit 31. The response to a
COMMAND write carries the register after the write, bit 2 included.

.. list-table:: Response to a COMMAND write
   :header-rows: 1

   * - write
     - response
   * - 0x00000005, accepted
     - 0x80000005
   * - 0x00000001, accepted
     - 0x80000001
   * - 0x00000006, accepted
     - 0x80000002
   * - any, refused, or of code 0
     - bits [2:0] as they read before the write, bit 31 clear

Bank command port
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cmd_op
     - name
     - effect in the bank
   * - 2
     - sweep
     - runs the sweep with the constants in word registers 0 to 3.
       ``cmd_data[0]`` at 1 makes it a discard sweep. ``cmd_data[31:1]`` are
       ignored.

The bank takes ``cmd_data[0]`` into its discard register when it accepts the
sweep, and a core reset clears the register. The command sequencer sends the
held bit in ``cmd_data[0]`` of the sweep word only. Every other command word
is as released, so an entry write with the dirty flag set, and an entry with
index bit 3 set, behave as in the 820 MHz and 850 MHz revisions. The sweep
word goes to every bank at one edge, so every bank runs the same kind of
sweep.

Discard sweeps that meet
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events
     - resource
     - outcome
   * - core reset at any cycle of a discard sweep, from acceptance to the
       end of the acknowledge phase
     - engine
     - the command ends as aborted, or as done if the acknowledge is seen
       at the same edge, as a sweep does. The core reset clears every
       remaining flag, as it always does. Which entries were already swept
       is as for a sweep, but a discard sweep writes no parameter SRAM, so
       every parameter and moment keeps its value and every entry reads zero
       accumulators afterwards.
   * - ring reset during a discard sweep
     - ring registers, held set
     - COMMAND reads 0 in bit 2, as in every other bit, until the next
       accepted write. The held bit has no reset, so a command that the core
       has seen runs to its end as a discard sweep, and the core's state is
       as for a sweep cut by a ring reset.
   * - COMMAND write during a discard sweep
     - command register
     - refused as during any command. Bit 31 reads 0, and bits [2:0] keep
       the running discard sweep's code and bit 2.
   * - discard sweep, then sweep
     - bank discard register
     - the sweep loads the register with 0 and writes parameters as
       released. It steps only entries made dirty by accumulates after the
       discard sweep, from the moments that the discard sweep left unchanged.
   * - sweep, then discard sweep
     - dirty flags
     - the discard sweep clears only the flags set by accumulates after the
       sweep. Parameters and moments keep the sweep's values.
   * - discard sweep with no dirty entry
     - engine
     - runs for the cycles of a sweep with no dirty entry, changes nothing
       and ends as done. COMMAND bit 2 reads 1.
   * - entry read after a discard sweep
     - entry
     - words 4 and 5 read zero and word 6 reads 0. Words 0 to 3 hold the
       values from before the discard sweep.
   * - entry read during a discard sweep
     - command register
     - not possible. The write is refused while busy, as during a sweep.
   * - entry write with the dirty flag set, then discard sweep
     - entry
     - the discard sweep clears the flag. Parameters and moments keep the
       written values.
   * - lookups and accumulates after a discard sweep
     - entry
     - a lookup returns the features of the parameters from before the
       discard sweep. An
       accumulate starts from zero accumulators, since the flag is clear.
   * - operand register write during a discard sweep
     - held operand set
     - the register takes the write and the held set keeps its copy, as
       in any command. A discard sweep does not read the copy.

Requests never meet a discard sweep, because the lanes are closed for it as
for any command.

Two-lane derivative
-------------------

The two-lane derivative (specification, section Two-lane derivative) has the
discard revision's ports, registers and behaviour, discard sweep included. Only
the ID and the length of a sweep change. Everything not stated here is as in
the sections above.

Registers
~~~~~~~~~

.. list-table:: ID
   :header-rows: 1

   * - revision
     - ID
   * - 820 MHz, 850 MHz
     - 0x4C470001
   * - discard
     - 0x4C470002
   * - two-lane derivative
     - 0x4C470102

ID bits [15:8] hold the number of Adam lanes less one and bits [7:0] the
function revision. A write to ID changes nothing and its response carries
0x4C470102. COMMAND, STATUS and every other register keep the discard
revision's fields, reset values and write responses.

STATUS timing of a sweep
~~~~~~~~~~~~~~~~~~~~~~~~

A sweep or discard sweep runs the same command sequence as in the discard
revision. The lanes close, the drain time passes, the constants and the sweep
word go to every bank, the sequencer waits until every bank's ``sts_busy`` has
been seen high and then low, and the acknowledge follows. STATUS.busy is set
at acceptance and cleared, with done set, when the ring sees the acknowledge,
as before. Only the time for which each bank holds ``sts_busy`` changes, and
the slowest bank sets the command's length.

.. list-table:: Bank busy time of a sweep, in core cycles
   :header-rows: 1

   * - dirty entries of the bank
     - discard revision
     - two-lane derivative
   * - none
     - 33
     - 17
   * - ``n`` in one lane, ``n0`` and ``n1`` in two, without clean groups of 32
       flags between them, and with one lane at most 16 after them
     - ``2 x n + 18``
     - ``2 x max(n0, n1) + 18``
   * - every entry (1,024, or 512 in each lane)
     - 2,066
     - 1,042

The condition on clean groups and the busy time of any other dirty set are in
the specification, section Two-lane derivative. A sweep of a fully dirty
engine therefore holds STATUS.busy 1,024 core cycles (1.20 us at 850 MHz,
about 120 ring cycles) less than in the discard revision. A discard sweep takes
the same cycles as a sweep of the same dirty entries.

Two-lane sweeps that meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - events
     - resource
     - outcome
   * - core reset during a sweep
     - engine
     - ends as aborted, or as done if the acknowledge is seen at the same edge,
       as before. Both lanes of a bank stop at the same edge, so every entry
       holds either its swept or its old parameters, and the swept entries of
       each lane are the first ones of its order, up to one common edge. In a
       fully dirty bank both lanes have then swept equally many entries. Every
       entry reads zero accumulators and a clear flag afterwards.
   * - ring reset during a sweep
     - ring registers
     - as before. The sweep runs to its end in both lanes of every bank, and
       COMMAND writes are refused until the core's busy and acknowledge are
       seen low.
   * - COMMAND write during a sweep
     - command register
     - refused as during any command. Bit 31 reads 0 and bits [2:0] keep the
       running sweep's code and bit 2.
   * - discard sweep over both lanes
     - entries of all four SRAM pairs
     - no parameter or moment changes in any pair, every flag clears, and the
       command takes the cycles of a sweep of the same dirty entries.
   * - one lane of a bank with many more dirty entries than the other
     - bank
     - every dirty entry of both lanes is swept. The bank's busy time is set
       by the busier lane, as if the other lane had no dirty entry.
   * - lookups, accumulates and entry commands after a sweep
     - entry
     - as before. Lookups return the swept parameters of both lanes' pairs.
