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
   * - a command is in progress, from the edge after the core captures it to
       the edge after it ends
     - low
   * - skid buffer full
     - low
   * - otherwise
     - high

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
     - every frame leaves two edges after it entered, in the order of entry

Ring
----

A frame transfers at a rising edge of ``ring_clk`` at which ``ring_in_valid``
and ``ring_out_ready`` are high, and leaves on ``ring_out_data`` with
``ring_out_valid`` high for one cycle, two edges later. A request frame whose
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
every ring register. A command already in the core runs to its end, and
STATUS.busy after the reset is clear; COMMAND writes are refused until the
core's busy and acknowledge are seen low.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset can be made in the first cycle in which the ready is
high.
