Protocol models
===============

Two Murphi models check the parts of Lathe-GSU whose correctness rests on
ordering rather than arithmetic. ``model/murphi/handshake.m`` holds the command
handshake between the ring and the core with both resets, and
``model/murphi/accumulate.m`` holds one bank's accumulate pipeline edge by edge.
Both are written from the Lathe-GSU specification (sections Request lanes, Bank
arbitration, Accumulate pipeline, Order, Commands, Command acceptance,
Clock-domain crossing, Clocks and resets) at the smallest size at which
requests collide.

``make model`` runs them. The make include ``model/murphi/model.mk`` turns each
model into a C verifier with rumur, compiles it with ``-O2 -mcx16``, runs it
with eight threads and a limit of 300 s, and then runs the mutants listed under
Counterexamples. A model passes only if its verifier builds, ends within the
limit and reports no error, and every mutant must fail with its own message.
Both models pass, and no fault was found in the specification's protocol.

.. list-table:: Results (rumur 2025.02.02, eight threads, 15-core machine
   shared with other jobs)
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
   * - handshake
     - 92 bits
     - 343,224
     - 1,382,862
     - 34 s to 42 s
   * - accumulate
     - 135 bits
     - 8,479,600
     - 63,007,176
     - 48 s to 61 s

The whole target, mutants and compilation included, took 3 min 10 s to
4 min 37 s over four runs. Run times vary with the machine's load.

Handshake model
---------------

Design held
~~~~~~~~~~~

The ring side holds the operand registers, the held operand set, the request
flop and two-flop synchronizers for ``ack``, ``busy`` and ``core_in_reset``.
A COMMAND write is accepted when STATUS.ready is 1, which copies the operand
registers into the held set and raises the request at that edge. The ring
completes a command when it sees ``ack`` and aborts it when it sees the core in
reset while the request is high. The core side holds its request synchronizer,
the seen-low flag, ``busy``, ``ack``, the command state (idle, run,
acknowledge) and the returned words. The core takes the held set when it sees
the request high after having seen it low since its reset ended, finishes at
an arbitrary later time by raising ``ack`` and clearing ``busy`` at one edge,
and lowers ``ack`` when it sees the request low.

Either reset, or both at one instant, can be asserted at any point. The ring
reset holds the ring registers in reset after a latency and then releases
them. The held set, the returned words and the ring's synchronizers have no
reset. The model starts at power-up with both resets asserted and the request
flop, the held set and every synchronizer flop at either value.

Operands are one bit (the contents of LR to WDATA6 as a tag), and a software
write may change them at any ring edge. The returned words are the identity of
the command that wrote them. COMMAND codes 0 to 3 are offered, and the code
matters only to the scenarios listed below.

Time
~~~~

Time advances only at ring edges. One rule fires per ring edge and updates the
ring's registers and its three synchronizers together. Core events fall
between ring edges in any order: the request synchronizer taking a new value,
the core acting on it, a command finishing, a reset being asserted or
released. A first synchronizer flop whose input moved since the last ring edge
may keep its old value for one more edge, which stands for metastability
resolving either way. A reset reaches the core logic within a few core edges,
so the model applies a core reset at the instant it is asserted. Counts of
ring edges bound the rest.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning and source
   * - ``RING_LATENCY``
     - 6
     - The ring registers are in reset at most 6 ring edges after
       ``ring_rst_n`` falls (specification, section Clocks and resets).
   * - ``RING_RESET_EDGES``
     - 6
     - The ring logic stays in reset for at least 6 ring edges. ``ring_rst_n``
       lasts 8 ring cycles and the same four registers delay its fall and its
       rise, and 6 allows two edges of difference between the two delays.
   * - ``CORE_RESET_EDGES``
     - 7
     - The core logic stays in reset for at least 7 ring edges. ``rst_n``
       lasts 64 core cycles, 78.0 ns at 820 MHz and 75.3 ns at 850 MHz, and
       any such interval holds at least 7 ring edges.
   * - ``CORE_LAG``
     - 1
     - A core reaction to a change of its synchronized request takes at most
       three core edges (3.7 ns at 820 MHz), so it can span one ring edge but
       not two. A ring edge is refused while a pending core reaction has
       already seen one.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - Each accepted command runs at most once.
     - Assertion when the core takes a request.
   * - Each accepted command is acknowledged at most once.
     - Assertion when the ring completes a command.
   * - A completed command's returned words are its own.
     - Assertion that the returned words were written by the command that the
       ring completes.
   * - No command runs on operands other than its own held set.
     - Assertion that the held set the core takes equals the operand
       registers at that command's acceptance. The core also must never take
       a request that no accepted command raised.
   * - Operands are copied only at acceptance.
     - Invariant that the held set equals the accepted command's operands
       while the ring holds a command, with operand writes offered at every
       edge.
   * - A command is accepted only when the core is free.
     - Assertion at acceptance that the core is idle with ``ack`` low.
   * - The request is high exactly while the ring holds a command.
     - Invariant, once the power-up reset has taken effect.
   * - No unexpected message.
     - The core must never see the request rise while it runs a command, and
       may see it fall then only for a command that a ring reset orphaned.
   * - No deadlock, and the system returns to idle after any reset sequence.
     - Two liveness properties: the ring can again accept a command, and the
       handshake can return to idle with every synchronizer low. They are
       judged on paths that assert no further reset, since a reset would
       otherwise rescue any stuck state. Rumur's own deadlock check is on.

A COMMAND write while a command is in progress is refused because STATUS.ready
is 0, so the write response carries bit 31 clear and nothing else changes. The
invariants above confirm that the held set and the request stay as they were.

Scenarios reached
~~~~~~~~~~~~~~~~~

Each of these is a cover, which fails the run if it is never reached. Hits
count rule firings in the passing run.

.. list-table::
   :header-rows: 1

   * - scenario
     - hits
   * - ring reset during a sweep, then an entry read written and refused
       while the orphaned sweep runs (design review, L1)
     - 248
   * - entry read completed with its own words after an orphaned command
       (L1)
     - 1,856
   * - core leaves a reset that was asserted together with the ring's,
       including power-up from arbitrary contents (L2)
     - 2,604
   * - core reset in the acknowledge phase with the request still high (L4)
     - 1,908
   * - ``ack`` and the core in reset seen at one ring edge (L4)
     - 136
   * - core takes the held set after a ring reset has dropped the request
       (L7)
     - 372
   * - command written during a command and refused (R1)
     - 85,428
   * - operand registers written during a command (L3)
     - 56,952
   * - command done
     - 11,408
   * - command aborted
     - 55,548

L7 is reachable only because ``CORE_LAG`` lets the core's reaction to a rising
request span the ring edge at which a ring reset takes effect. At 820 MHz the
core takes the held set about 3.7 ns after the request rises, before the next
ring edge, so the case cannot occur at the specified clocks.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The ring station's frame path, ``ring_out_ready``, reads of RDATA and the
  contents of the operand and entry words beyond a one-bit tag.
- Software writes during the ring reset latency. They would act as if the
  reset had been asserted a little later, which the model already covers.
- Four-state values. Unknown power-up contents are taken as every two-state
  value, and X propagation is left to the four-state simulation of L2.
- The command's own work and duration, which is arbitrary and may be zero, and
  the bank command port.
- Shift mode and any clock ratio under which a core reaction spans two ring
  edges (see the slow-core mutant).

Accumulate model
----------------

Design held
~~~~~~~~~~~

The model holds one bank with two entries in one accumulator SRAM, the worst
case for the read and write rule. Three lanes address the bank. Lane 0 sends
lookups and accumulates, lane 1 accumulates and lane 2 lookups. Lanes 0 and 1
have in-order skid buffers of two with a registered ready, and lane 2 keeps a
count of buffered lookups. At every edge each lane may offer a request while
its ready is high, and a command may arrive.

The bank arbiter follows the specification (section Bank arbitration). The
phase is 0 after reset and toggles every edge, an accumulate head is a
candidate only in an even cycle, and each parity has its own round-robin
pointer, 0 after reset. Pointers count modulo 3 instead of 8, which selects
the same lane with three lanes. A request leaves its skid buffer at its grant
edge ``G``.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - model
   * - ``G``
     - bank arbitration and crossbar register
     - stage 0
   * - ``G`` + 1, ``G`` + 2
     - request distribution registers
     - stages 1 and 2
   * - ``B`` = ``G`` + 3
     - bank input register
     - stage 3
   * - ``B`` + 1
     - accumulator SRAM read, dirty flag read
     - stage 4 takes the SRAM word, or zero while the flag is clear
   * - ``B`` + 2
     - first adder stage, dirty flag set
     - stage 5 takes the result register's value instead when the result
       register holds the same entry
   * - ``B`` + 3
     - second adder stage and result register
     - stage 6
   * - ``B`` + 4
     - accumulator SRAM write
     - leaves stage 6

Every accumulate adds one modulo 2, so a lost or repeated update flips the
entry's sum. The SRAM starts with either word and the dirty flags clear.

A command arriving at an edge closes the lanes, so ``req_ready`` is low from
the next edge. The sequencer waits until it sees every skid buffer empty,
counts ``DRAIN_EDGES`` edges from that first edge on, and then runs the
command in one step. The command is a sweep, which clears both flags, or an
entry write of either value with either flag. The phase is arbitrary when the
lanes reopen, since a command lasts many cycles, and the pointers keep their
values.

Lookups consume grants and no SRAM of the accumulate path. The nine registers
a lookup passes from the crossbar to the ``feat`` output are tracked only
while a command waits, as the number of edges until the youngest lookup has
left them, and a lookup is assumed granted at the edge the command arrives.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - Every accepted accumulate is applied exactly once to its entry.
     - At the first adder stage, the operand must equal the number of
       accumulates already applied to the entry. At every command, an entry
       must read its accepted count through its flag and SRAM word.
   * - A lane's accumulates are applied in its order.
     - At the grant, an accumulate must carry its lane's next sequence number.
       The pipeline has a fixed length, so grant order is application order.
   * - No SRAM read and write at one edge.
     - Assertion at every edge.
   * - The dirty flag.
     - A clear flag must read as zero, which the operand check tests against
       a stale nonzero word (reached 2,574,470 times). Sweeps and entry writes
       of either flag precede further accumulates.
   * - No lost forwarding.
     - The operand check at same-entry accumulates two edges apart (result
       register forwarded 8,624,208 times).
   * - An accumulate head is granted against lookup streams (O1).
     - An accumulate head that is a candidate at an even edge may lose at
       most two such edges, the three-lane form of being granted within eight
       edges of its parity. The longest wait is reached 4,067,968 times.
   * - The drain empties every stage before a command.
     - When the command starts, the skid buffers must be empty, no stage may
       hold an accumulate and the youngest lookup must have left the ``feat``
       register. After the lanes close, the skid buffers must be seen empty
       within ``CLOSE_LIMIT`` = 10 edges, which replaces a liveness property.

What it leaves out
~~~~~~~~~~~~~~~~~~

The first version held lookups in every stage, sent lookups on lane 1 and
carried lane and sequence fields through the pipeline. It explored more than
80 million states without finishing within 300 s. A later version finished
its 7.4 million states in 52 s but then could not prove its liveness property
for reopening the lanes within the limit. The model was cut down as follows:

- Three lanes instead of eight, and lane 1 sends no lookups. The O1 bound
  scales with the number of lanes.
- Lane order is checked at the grant, not at the adder.
- Lookups are not held stage by stage.
- The reopening of the lanes is a bound of 10 edges, not a liveness property.

It also leaves out the core reset, other banks, the sweep's own SRAM traffic
(the Adam lanes' odd read-to-write distance), the parameter SRAM and lookup
data, and the arithmetic, for which the sum modulo 2 stands in.

Counterexamples
---------------

Neither model found a counterexample in the specification's protocol. Each
mutant below breaks one rule, runs in ``make model`` and must fail with the
message given. Its trace, in words, is the case for the bench test named.
Tests already listed in the design review keep their names. The verifier
searches with eight threads, so a mutant can fail through another trace in
another run, and the traces below are those of one run.

.. list-table::
   :header-rows: 1

   * - mutant
     - message
     - trace
     - bench test
   * - ``ready-ignores-busy``, STATUS.ready ignores ``busy`` (L1)
     - a command was accepted while the core holds one
     - An entry read is accepted and the core takes it. A ring reset drops
       the request while the core runs the read. Six edges later the ring
       leaves reset with ``busy`` seen high but ignored, and a sweep written
       now is accepted. The read's ``ack`` would complete the sweep with the
       read's words.
     - ``+test=ring_reset``, with a ring reset in each ring cycle of a command
       and a new command at once, which must be refused until ``busy`` falls
       and must complete with its own result.
   * - ``ring-sync-reset``, the ring's synchronizers reset with the ring
     - the ring aborted a command that the core runs
     - A core reset falls inside a ring reset and is hidden from the ring.
       The ring leaves reset, accepts a sweep while it still sees the core
       out of reset, and the core, leaving its reset, takes the request. The
       ring then sees ``core_in_reset`` and aborts a sweep that runs.
     - ``+test=reset_min``, with the two resets overlapping at each offset
       and then a command. STATUS.aborted must never be set for a command that
       ran.
   * - ``held-set-reset``, the held set resets with the ring (L7)
     - the core took operands other than its command's held set
     - An entry write is accepted and the core's synchronizer sees the
       request. The ring reset takes effect at the next edge and clears the
       held set, and the core then takes the cleared operands.
     - ``+test=reset_min`` over each cycle of a transfer, the entry written
       holding WDATA0 to WDATA6 or left unchanged.
   * - ``no-seen-low``, the seen-low rule off and the core reset 4 ring edges
       (L2)
     - the core took a request that no accepted command raised
     - At power-up the request flop holds 1. The ring sees the core in reset
       and lowers the request at the third edge. The core leaves reset at the fourth
       with its synchronizer still showing 1 and runs a command from random
       operands. With the rule on, the same 4-edge reset passes.
     - ``+test=reset_min`` from a random start.
   * - ``short-core-reset``, core reset 3 ring edges
     - the ring aborted a command that the core runs
     - A core reset is asserted just after the ring has seen the core free.
       The ring accepts a command before it sees ``core_in_reset`` high, the
       core leaves reset and takes it, and the ring then aborts it.
     - ``+test=core_reset``, with a command written in each of the first two
       ring cycles of a minimum-length ``rst_n``. It must end aborted and must
       not run.
   * - ``short-ring-reset``, ring logic in reset 2 ring edges
     - a command was accepted while the core holds one
     - A command is accepted and taken by the core. A ring reset ends before
       the core's ``busy`` has passed the ring's synchronizer, and the ring
       accepts a second command while the first runs.
     - ``+test=ring_reset`` at minimum length.
   * - ``slow-core``, a core reaction may span two ring edges
     - the acknowledge carries the returned words of another command
     - A ring reset orphans a sweep. The sweep ends, raising ``ack`` and
       lowering ``busy`` at one core edge. The ring's ``busy`` synchronizer
       takes the fall at once and its ``ack`` synchronizer takes the rise one
       edge late. The core lowers ``ack`` more than a ring cycle later, the
       ring sees ``busy`` and ``ack`` low at one edge, accepts a new sweep and
       then completes it with the orphan's late ``ack``.
     - ``+test=ring_reset``, with a sweep ending in each core cycle of the
       last two ring cycles of a ring reset and a new sweep at once.
   * - ``no-abort``, the ring ignores ``core_in_reset``
     - liveness property "the ring can accept a command" violated
     - A core reset during a command leaves the request high. The core has
       not seen it low since its reset and never takes it, and only another
       reset can clear it.
     - ``+test=core_reset`` in each core cycle of a command and of its
       acknowledge phase.
   * - ``no-forward``, no forwarding from the result register
     - an accumulate adds to a stale sum
     - Lane 1 sends two accumulates to entry 0, granted at consecutive even
       edges. The second reads the SRAM at ``B`` + 3 of the first, one edge
       before the first's write, and adds to the old word.
     - ``+test=forward`` (new), with same-entry accumulates at consecutive
       even edges from one lane and from two lanes and the sums checked
       against the reference model.
   * - ``no-parity``, accumulates granted at any edge
     - an accumulate adds to a stale sum
     - Lane 1 sends two accumulates to entry 0, granted at consecutive edges.
       The first is still in the first adder stage when the second reaches
       it, so nothing is forwarded.
     - ``+test=forward``, and a bank assertion that accumulates reach the
       bank input only at edges of one parity.
   * - ``no-parity-collision``, as ``no-parity`` with lane 1 alone and the
       data checks removed
     - accumulator SRAM read and written at one edge
     - Lane 1's accumulates are granted at edges ``G``, ``G`` + 2 and
       ``G`` + 3. The third reads the SRAM at ``G`` + 7, where the first
       writes it.
     - Bank assertion that no SRAM is read and written at one edge (design
       review, O5).
   * - ``one-pointer``, one round-robin pointer for both parities (O1)
     - an accumulate head waits too long for its bank
     - Lane 1's accumulate head competes with lane 0 (an accumulate, then
       lookups) and with lookups on lane 2. Each odd-edge grant to lane 2
       wraps the pointer to 0, so lane 0 wins every even edge, and lane 1
       loses its third.
     - ``+test=starve``.
   * - ``short-drain``, ``DRAIN_EDGES`` = 8
     - a stage holds a request when the command starts
     - A lookup granted at the edge the command arrives is still in the
       ``feat`` register when the command starts.
     - ``+test=ring``, with a command written while lookups stream on every
       lane and an assertion that no ``feat_valid`` and no bank request falls
       within a command.
   * - ``tight-close-limit``, ``CLOSE_LIMIT`` = 9
     - the skid buffers do not empty after the lanes close
     - Lanes 0 and 1 each hold two accumulates to one entry when the lanes
       close. They need four even edges, and the buffers are seen empty only
       at the tenth edge after the command. This shows that the bound is
       tight and is not a fault.
     - None.

Decisions for the specification
-------------------------------

Writing the models required the choices below. Each holds in the models as
they pass, and the specification should record it.

.. list-table::
   :header-rows: 1

   * - subject
     - decision
   * - ``ack`` and ``core_in_reset`` seen at one ring edge
     - The specification names no priority. The model allows both outcomes
       and both are safe, since the returned words have no reset. Done is
       the better choice because the command did complete.
   * - Command in progress
     - STATUS.ready uses STATUS.busy, which equals the request flop. A
       command that completes at an edge still refuses a COMMAND write at
       that edge.
   * - Core request synchronizer
     - It has no reset and keeps sampling during the core reset, and the
       seen-low flag counts only samples the core acts on after its reset
       ended. A reset value of 0 would count as seen low.
   * - Orphaned acknowledge
     - When a command ends with its request already low, ``ack`` must not be
       high at two ring edges. At 820 MHz it lasts one core cycle. Otherwise
       ``busy`` and ``ack``, which cross separately, let the ring accept while
       ``ack`` is still on its way (``slow-core``). If the clock ratio ever
       changes, the smallest fix is that STATUS.ready also requires the first
       ``ack`` synchronizer flop low. Holding ``busy`` until ``ack`` falls
       works too. Each passed in an ad hoc run with ``CORE_LAG`` = 2.
   * - Seen-low window
     - After its reset ends, the core must sample the request low before the
       ring can raise a new one, which the ring can do at the third ring edge
       after the core leaves reset. A core that first samples the new request
       never sees the request low and waits for ever. At 820 MHz the
       core samples within two core edges. With ``CORE_LAG`` = 3 both fixes
       above fail this way (liveness), so it is the next limit on the clock
       ratio.
   * - ``rst_n`` minimum length
     - The length that matters in two-state logic is that the ring sees
       ``core_in_reset`` before the core leaves reset. The model passes with
       4 ring edges of core reset with the seen-low rule and 6 without it,
       against 7 specified, so both guards of L2 hold with margin.
   * - ``ring_rst_n`` minimum length
     - The model passes with the ring logic in reset for 3 ring edges or
       more, against 6 modelled and 8 specified at the pin.
   * - Closing the lanes
     - ``req_ready`` is registered, so a transfer can still take place at the
       edge at which the command arrives. The sequencer must count the skid
       buffers as empty only from the edge after, with ``req_ready`` low.
   * - Drain count
     - The 16 edges are counted from the first edge at which the sequencer
       sees every skid buffer empty, that edge included. The model passes
       with 9 or more (the last lookup leaving the ``feat`` register).
       Counted the same way, the last accumulate's write-back needs 7.
   * - Arbiter across a command
     - The phase keeps toggling during a command and the pointers keep their
       values. Only a core reset returns them to 0.
   * - Accumulate wait bound
     - With ``N`` lanes addressing a bank, an accumulate head loses at most
       ``N`` - 1 even edges, so it is granted within ``N`` edges of its
       parity.
