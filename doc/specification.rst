Lathe-GSU specification
=======================

Lathe-GSU is the gradient scatter and Adam update engine of an on-device
radiance-field training chip. One engine holds 8,192 hash-grid entries in eight
banks of 1,024. Each entry has two FP32 parameters (p0, p1), their BF16 first
moments (m0, m1) and second moments (v0, v1), two FP32 gradient accumulators
(a0, a1) and a dirty flag. Eight request lanes on the west edge look entries up
or add gradients into them. Lookups return two BF16 features on eight lanes at
the east edge. A sweep applies one Adam step to every dirty entry. Software
reaches the engine through a register ring on the north edge. The chip carries
four engines.

The design has two levels. ``lathe_gsu`` is the top and holds the lane inputs,
the crossbar and arbiters, the distribution and return registers, the return
collector, the command sequencer and the ring station. ``lathe_bank`` is a
hardened partition, placed eight times as ``u_bank0`` to ``u_bank7``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 820 MHz (1219.5 ps); 850 MHz (1176.4 ps) after the timing ECO
   * - ring clock ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - signoff corner
     - SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - clock uncertainty
     - setup 3% of the period, hold 8 ps
   * - modes
     - ``func``; ``shift`` (full scan at 100 MHz on both clocks)
   * - lookups
     - 8 per cycle without bank conflicts
   * - accumulates
     - 8 per 2 cycles without bank conflicts
   * - sweep
     - 1 dirty entry per 2 cycles per bank and Adam lane
   * - lookup latency, west pins to east pins
     - at most 11 cycles, equal for every bank
   * - SLVT share
     - at most 32% of the cells of each level
   * - bank utilization
     - 54%; channels between banks at most 12 um
   * - routing layers
     - bank M1 to M6, top M1 to M7
   * - static IR drop
     - 3% per rail, shared as 1.0% in the bank and 2.0% in the top

Ports
-----

.. list-table:: lathe_gsu
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 1 each
     - in
     -
     - north
   * - ``req_valid``
     - 8
     - in
     - clk
     - west
   * - ``req_data``
     - 368
     - in
     - clk
     - west
   * - ``req_ready``
     - 8
     - out
     - clk
     - west
   * - ``feat_valid``
     - 8
     - out
     - clk
     - east
   * - ``feat_data``
     - 256
     - out
     - clk
     - east
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_id``
     - 1, 46, 2
     - in
     - ring_clk
     - north
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 1, 46, 1
     - out
     - ring_clk
     - north
   * - ``scan_en``, ``scan_in``
     - 1, 9
     - in
     -
     - south
   * - ``scan_out``
     - 9
     - out
     -
     - south

.. list-table:: lathe_bank
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - west (middle)
   * - ``req_valid``, ``req_opcode``, ``req_entry``, ``req_grad``, ``req_lane``
     - 1, 1, 10, 32, 3
     - in
     - west
   * - ``cmd_valid``, ``cmd_op``, ``cmd_addr``, ``cmd_data``
     - 1, 2, 4, 32
     - in
     - west
   * - ``sts_busy``, ``sts_data``
     - 1, 32
     - out
     - west
   * - ``rsp_valid``, ``rsp_lane``, ``rsp_feature``
     - 1, 3, 32
     - out
     - east
   * - ``scan_en``, ``scan_in``
     - 1, 2
     - in
     - south
   * - ``scan_out``
     - 2
     - out
     - south

``req_grad`` holds g0 [15:0] and g1 [31:16], ``rsp_feature`` f0 [15:0] and
f1 [31:16]. Every bank port is registered inside the bank: inputs are taken by
the bank input register, outputs leave from the bank's own registers.
``req_valid`` is high for one cycle for each request; the top never sends a
bank a request and a command in the same cycle, since they never overlap.

Number formats
--------------

FP32 is IEEE 754 binary32. BF16 is the upper half of a binary32 word: sign,
8-bit exponent and 7-bit fraction. An entry index has 13 bits. Bits [2:0] select
the bank and bits [12:3] the entry within it (the bank entry). Bits [9:8] of the
bank entry select one of the four SRAM pairs of the bank and bits [7:0] the word
in it.

Arithmetic
----------

The arithmetic is fixed bit for bit. The reference model and the RTL must give
the same bits for every input, NaN payloads included.

Common rules
~~~~~~~~~~~~

- Subnormal inputs are read as zero of the same sign.
- A result is first rounded to nearest, ties to even, at the precision of its
  format with an unbounded exponent. A rounded magnitude of 2^128 or more gives
  infinity of the result's sign. A rounded magnitude below 2^-126 gives zero of
  the result's sign. No operation returns a subnormal.
- Any NaN input gives the canonical NaN, 0x7FC00000 in FP32 and 0x7FC0 in BF16.
  So do infinity minus infinity, zero times infinity and the square root of a
  negative number other than -0.
- An exact zero sum is +0, except that (-0) + (-0) is -0.
- A product's sign is the exclusive OR of the operands' signs, also for zero and
  infinite products.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - definition
   * - ``widen(h)``
     - the FP32 word ``h << 16`` for a BF16 word ``h``; exact
   * - ``bf16(x)``
     - FP32 ``x`` rounded to BF16 by the common rules. A subnormal ``x`` gives
       zero of its sign, a NaN gives 0x7FC0.
   * - ``add(x, y)``
     - FP32 sum, rounded once
   * - ``mul(x, y)``
     - FP32 product, rounded once
   * - ``sqrt16(h)``
     - square root of a BF16 word, rounded to BF16 (see below)
   * - ``recip16(h)``
     - reciprocal of a BF16 word, rounded to BF16 (see below)

``sqrt16(h)``: +0 and -0 give +0, +infinity gives +infinity, a negative
non-zero or NaN input gives 0x7FC0. A negative subnormal reads as -0 and so
gives +0. The table index is the parity of the unbiased exponent and the
fraction. For a normal ``h`` with unbiased exponent
``e`` and significand ``1.f`` (seven fraction bits) the result is
``2^(e/2) * sqrt(1.f)`` for even ``e`` and ``2^((e-1)/2) * sqrt(2 * 1.f)`` for odd
``e``, rounded to seven fraction bits to nearest. The rounded significand never
reaches 2, and no tie occurs, so the result is a table of 256 seven-bit
fractions indexed by the parity of ``e`` and ``f``. The table is generated by
the reference model with exact integer square roots and is part of this
specification through that generator.

``recip16(h)``: +0 and -0 give infinity of the same sign, an infinity gives zero
of the same sign, NaN gives 0x7FC0. For a normal ``h`` with exponent ``e`` and
significand ``1.f`` the result is ``2^-e`` for ``f = 0`` and otherwise
``2^(-e-1) * (2 / 1.f)`` with ``2 / 1.f`` rounded to seven fraction bits to
nearest (it stays below 2 and has no tie). The result then follows the common
rules, so an exponent below -126 gives zero. The fractions form a table of 128
entries.

Lookup
~~~~~~

A lookup of entry ``i`` returns ``f0 = bf16(p0)`` and ``f1 = bf16(p1)``.

Accumulate
~~~~~~~~~~

An accumulate of entry ``i`` with BF16 gradients ``g0`` and ``g1`` sets
``ak = add(ak, widen(gk))`` for ``k`` in 0 and 1, where ``ak`` is read as +0
while the entry's dirty flag is clear, and sets the dirty flag.

Adam step
~~~~~~~~~

The per-step constants are ``lr`` and ``eps`` in FP32 and ``b1``, ``c1``,
``b2`` and ``c2`` in BF16. Software writes ``c1 = 1 - b1`` and ``c2 = 1 - b2``
and folds the bias correction into ``lr``. Each of the four is rounded to BF16
on its own, so the pair need not sum to one exactly. Note that 0.999 rounds to
1.0 in BF16; the nearest value below one is 0x3F7F (0.99609375). For each parameter ``k`` of a dirty
entry, with ``g = ak``, ``m = mk``, ``v = vk`` and ``p = pk``:

.. list-table::
   :header-rows: 1

   * - step
     - value
     - format
   * - 1
     - ``gb = bf16(g)``
     - BF16
   * - 2
     - ``m' = bf16(add(mul(widen(b1), widen(m)), mul(widen(c1), widen(gb))))``
     - BF16
   * - 3
     - ``q2 = mul(widen(gb), widen(gb))``
     - FP32, exact apart from range
   * - 4
     - ``v' = bf16(add(mul(widen(b2), widen(v)), mul(widen(c2), q2)))``
     - BF16
   * - 5
     - ``s = sqrt16(v')``
     - BF16
   * - 6
     - ``d = add(widen(s), eps)``
     - FP32
   * - 7
     - ``r = recip16(bf16(d))``
     - BF16
   * - 8
     - ``u = mul(widen(m'), widen(r))``
     - FP32, exact apart from range
   * - 9
     - ``t = mul(lr, u)``
     - FP32
   * - 10
     - ``p' = add(p, t ^ 0x80000000)``
     - FP32

``p'``, ``m'`` and ``v'`` are written back, and the dirty flag is cleared. The
accumulators are not written: a clear flag reads as zero accumulators. Every
product in steps 2, 3, 4 and 8 has at most 24 significant bits, so only range
limits round it. Step 9 is a 24 by 16 bit product (``u`` has at most 16
significant bits) and is rounded once.

Entry storage
-------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - per bank
     - word layout
   * - ``fakeram_256x128``, parameter SRAM
     - 4
     - p0 [31:0], p1 [63:32], m0 [79:64], m1 [95:80], v0 [111:96], v1 [127:112]
   * - ``fakeram_256x64``, accumulator SRAM
     - 4
     - a0 [31:0], a1 [63:32]

SRAM pair ``k`` (bank entry bits [9:8]) holds bank entries ``256k`` to
``256k + 255``. The 1,024 dirty flags are flip-flops. A core reset clears every
flag. The SRAM contents have no reset.

Request lanes
-------------

Lane ``n`` of ``req_data`` is bits [46n+45:46n]: index [12:0], opcode [13]
(0 lookup, 1 accumulate), g0 [29:14] and g1 [45:30]. A transfer takes place at a
rising edge of ``clk`` at which ``req_valid[n]`` and ``req_ready[n]`` are both
high. ``req_ready`` is driven from a register.

Each lane has a two-entry skid buffer. Its head is the oldest request in it.
Requests of one lane are granted strictly in order.

Bank arbitration
~~~~~~~~~~~~~~~~

The core has a phase register that is 0 in the cycle after edge ``M + 3`` of
the reset timing table (section Clocks and resets) and toggles in every
cycle. A cycle with phase 0 is even. A bank grants at most one request at each
edge. A lookup head can be granted at any edge, an accumulate head only at the
edge that ends an even cycle.

Each bank arbiter keeps two round-robin pointers, one for even and one for odd
cycles, both 0 after reset. In a cycle of parity ``x`` the candidates are the
lane heads that address the bank and may be granted in that cycle. The
candidate with the lowest lane number at or above pointer ``x``, else the lowest
lane number, is granted, and pointer ``x`` becomes the granted lane plus one,
modulo 8. The other pointer does not move. An eligible head therefore waits at
most eight edges of its parity.

A lane head is granted by one bank only, since it addresses one bank.

Lookup latency
~~~~~~~~~~~~~~

The lookup pipeline has the stages below. Edge 0 is the edge that accepts the
request at the west pins.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - lane skid buffer
   * - 1
     - bank arbitration and crossbar register (the grant edge when granted at once)
   * - 2, 3
     - request distribution registers
   * - 4
     - bank input register
   * - 5
     - SRAM read
   * - 6
     - read mux, BF16 rounding, bank response register
   * - 7, 8
     - return registers
   * - 9
     - return collector, ``feat`` output register

The latency ``L`` of a lookup is the number of edges from its acceptance to the
edge that drives its ``feat_valid`` high, and is ``8 + G``, where ``G`` is the
number of edges from acceptance to the grant. A lookup granted at the first
edge after acceptance has ``L = 9``. Every edge spent in the skid buffer adds
one, whatever keeps it there.

The response to a lookup of lane ``n`` appears on east lane ``n`` with
``feat_valid[n]`` high for one cycle. Lane ``n`` of ``feat_data`` is bits
[32n+31:32n] with f0 [15:0] and f1 [31:16]. Responses of one lane keep the
order of its requests, and responses of different lanes never meet, since each
lane has at most one grant per edge and all banks have the same latency.

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

Inside the bank, with edge ``B`` the bank input register:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - B + 1
     - accumulator SRAM read, dirty flag read
   * - B + 2
     - first adder stage; dirty flag set
   * - B + 3
     - second adder stage and result register
   * - B + 4
     - accumulator SRAM write

The result register is forwarded into the first adder stage of the next
accumulate of the same entry, which reads at B + 3, two edges later. An
accumulate of the same entry four or more edges later reads the SRAM. Because
accumulates are granted only at edges that end even cycles, every accumulator
write falls at an edge of the other parity than every accumulator read, and
same-entry accumulates are at least two edges apart.

Order
~~~~~

Requests of one lane are applied in order. Accumulates of different lanes to one
entry may be applied in any order, whatever edges accepted them, and the result
is the sum in one of those orders. Lookups and accumulates of one entry are
independent, since they touch different SRAMs. Lookups and accumulates never
overlap a command.

Sweep
-----

A sweep applies the Adam step to every dirty entry of every bank. In each bank,
each Adam lane scans its dirty flags 32 a cycle to skip clean entries, reads the
parameter and accumulator SRAMs of one dirty entry at one edge, and writes the
parameter SRAM ``W`` edges later, with ``W`` odd, so that a write and a read of
one SRAM never share an edge. A lane retires one entry every two cycles while
dirty entries remain and no clean group of 32 flags lies between two of them.
A clean group costs one cycle of scan, which the read slots round to whole
slots by the rule of section Two-lane derivative, Sweep with two lanes. With
``ADAM_LANES = 2``, lane 0 serves SRAM pairs 0 and 2 and lane 1 pairs 1 and 3.
Entries are swept in increasing order of bank entry within a lane. A flag is
cleared at the edge that reads its entry.

The Adam lane has a latency of 14 edges from the edge that takes its operands,
one edge after the SRAM read, so ``W = 15``. It runs one parameter datapath in
every cycle, parameter 1 one cycle behind parameter 0.

The sweep rate is measured at the slowest bank as ``100 x (N - 1)`` over the
number of cycles from its first to its ``N``-th parameter write.

Commands
--------

Sweeps and single-entry reads and writes are commands. A command is written into
the ring's command register. The core then closes the west lanes (``req_ready``
low), waits until every skid buffer is empty and every ``req_ready`` is low
and then for the drain time of ``DRAIN_CYCLES = 16`` edges, in which the last granted request retires and its
write-back completes, runs the command, and reopens the lanes. Lookups and
accumulates never overlap a command.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - operands
     - effect
   * - 1
     - sweep
     - lr, eps, b1/c1, b2/c2
     - Adam step on every dirty entry of every bank
   * - 2
     - entry read
     - index
     - copies the entry's words into RDATA0 to RDATA6
   * - 3
     - entry write
     - index, WDATA0 to WDATA6
     - writes every word of the entry, the dirty flag included

An entry access reads or writes all of p0, p1, m0, m1, v0, v1, a0, a1 and the
flag, packed in seven words:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - p0
   * - 1
     - p1
   * - 2
     - m1 [31:16], m0 [15:0]
   * - 3
     - v1 [31:16], v0 [15:0]
   * - 4
     - a0
   * - 5
     - a1
   * - 6
     - dirty flag [0], zeros above

An entry read of an entry whose flag is clear returns zero in words 4 and 5. An
entry write stores words 4 and 5 in the accumulator SRAM whatever the flag; a
clear flag then still reads as zero accumulators.

Bank command port
~~~~~~~~~~~~~~~~~

The command sequencer drives every bank through its ``cmd`` port, registered
in the bank, and reads its ``sts`` port.

.. list-table::
   :header-rows: 1

   * - cmd_op
     - name
     - effect in the bank
   * - 0
     - write
     - word register ``cmd_addr`` takes ``cmd_data``
   * - 1
     - read
     - ``sts_data`` shows word register ``cmd_addr`` from the edge after the
       bank input register takes the command, until the next read
   * - 2
     - sweep
     - runs the sweep with the constants in word registers 0 to 3
   * - 3
     - entry
     - ``cmd_data[10]`` 1 writes word registers 4 to 10 into bank entry
       ``cmd_data[9:0]``, 0 reads that entry into them

Word registers: 0 lr, 1 eps, 2 b1 [15:0] and c1 [31:16], 3 b2 [15:0] and
c2 [31:16], 4 to 10 the entry words 0 to 6. ``sts_busy`` is driven from a
register. It rises at the edge after the bank input register takes a sweep or
entry command, and falls at the edge after the command's last SRAM write or
read, or for a sweep after its scan of the flags if that ends later: an entry
command holds it for one cycle, a sweep of a bank with no dirty entry for about
33 cycles. The bank ignores every command, of any op, that arrives while
``sts_busy`` is high. ``sts_data`` is taken at the read and is
cleared by reset. Word register 10 keeps bit 0 only.

The sequencer sends one command word a cycle. For a sweep it writes the four
constants to every bank, sends the sweep to every bank, and waits until every
``sts_busy`` has been seen high and then low. For an entry read it sends the
entry command to the bank of index bits [2:0], waits for its ``sts_busy`` to
rise and fall, then reads word registers 4 to 10. For an entry write it writes
word registers 4 to 10 of that bank, then sends the entry command and waits for
``sts_busy`` to rise and fall.

Register ring
-------------

A ring frame has 46 bits: kind [45:44] (0 read request, 1 write request, 2 read
response, 3 write response), engine [43:42], word address [41:32] and
data [31:0]. A frame transfers at a rising edge of ``ring_clk`` at which
``ring_in_valid`` and ``ring_out_ready`` are both high. ``ring_out_ready`` is
driven from a register and is low whenever the station is in reset.

The station takes every transferred frame into its input register and drives
it, or its response, on ``ring_out_data`` with ``ring_out_valid`` high for one
cycle from the next edge, in the order of entry. A request frame whose engine
field equals ``ring_id`` is turned into its response: the kind becomes the
response kind, and the data becomes the register's content, for a write the
content after the write. A write takes effect at the edge that drives its
response. Every other frame passes unchanged. ``ring_out`` has no ready of its
own: every engine on one ring must share ``ring_clk`` and ``ring_rst_n``, so
the next station leaves reset no later than this one.

Register map
~~~~~~~~~~~~

All registers are in the ring domain and reset to zero with the ring reset.
Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - read
     - 0x4C470001
   * - 0x001
     - COMMAND
     - read, write
     - [1:0] code of the last accepted command, [31] 1 if the last write to
       this register was accepted
   * - 0x002
     - STATUS
     - read
     - [0] busy, [1] done, [2] aborted, [3] core in reset, [4] ready
   * - 0x004
     - LR
     - read, write
     - lr, FP32
   * - 0x005
     - EPS
     - read, write
     - eps, FP32
   * - 0x006
     - BETA1
     - read, write
     - b1 [15:0], c1 [31:16]
   * - 0x007
     - BETA2
     - read, write
     - b2 [15:0], c2 [31:16]
   * - 0x008
     - INDEX
     - read, write
     - entry index [12:0]; bits above read as zero
   * - 0x010 to 0x016
     - WDATA0 to WDATA6
     - read, write
     - entry words for an entry write. WDATA6 keeps all 32 bits, and an entry
       write stores its bit 0 as the flag.
   * - 0x018 to 0x01E
     - RDATA0 to RDATA6
     - read
     - entry words of the last completed entry read

A write to a read-only register changes nothing and returns its content.

Command acceptance
~~~~~~~~~~~~~~~~~~

A write of code 1, 2 or 3 to COMMAND is accepted when STATUS.ready is 1 at the
edge that applies the write. STATUS.ready is 1 when no command is in progress,
the synchronized core busy and acknowledge are both low, and the core is not in
reset. An accepted write sets COMMAND to the code with bit 31 set, raises the
request, copies LR, EPS, BETA1, BETA2, INDEX and WDATA0 to WDATA6 into the held
operand set at the same edge, sets STATUS.busy and clears done and aborted. A
refused write, and a write of code 0, leaves the code, clears bit 31 and raises
nothing. The write response carries COMMAND after the write, so software sees
from bit 31 whether its command was taken. Operand registers can be written at
any time; a write during a command changes the register and not the held set.

STATUS.done is set, and busy cleared, when the command's acknowledge is seen.
STATUS.aborted is set, and busy cleared, when the core is seen in reset while
the request is high. If both are seen at one edge, done wins, since the
returned words were written before the acknowledge rose. The acknowledge of a
command that a ring reset orphaned changes no ring register: STATUS.done stays
clear and RDATA0 to RDATA6 keep their values.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

Commands cross from ring to core by a four-phase request and acknowledge. Every
single-bit crossing passes a two-flop synchronizer. The held operand set and
the returned entry words have no reset and are stable whenever the other domain
samples them.

1. The ring raises ``request`` with the held set, when the command is accepted.
2. The core acts on a synchronized ``request`` only if it has seen it low since
   its own reset ended. It then captures the held set, sets ``busy`` and runs
   the command.
3. At the end the core writes the returned entry words, raises ``ack`` and
   clears ``busy`` at the same edge.
4. The ring sees ``ack`` high, copies the returned words into RDATA0 to RDATA6
   for an entry read, sets STATUS.done and lowers ``request``.
5. The core sees ``request`` low and lowers ``ack``.
6. The ring accepts a new command once it sees ``ack`` and ``busy`` low.

The protocol relies on the clock ratio in two places. ``ack`` lasts one core
cycle when the request is already low, far less than a ring cycle, so the ring
never sees ``busy`` low and ``ack`` high across two of its edges after a ring
reset. After its reset the core samples the request within two core edges,
before the ring can raise a new one. A design with slower core clocks would
also hold STATUS.ready low while the first stage of the ``ack`` synchronizer
is high. The core's request synchronizer has no reset, so its reset value is
never taken as the request seen low. Across a command the arbiter pointers
keep their values and the phase keeps toggling.

The core's reset state (``core_in_reset``, high while the core domain's
distributed reset is active) also crosses to the ring through a synchronizer.
If the ring sees it high while ``request`` is high, it lowers ``request`` and
sets STATUS.aborted. The ring's synchronizers for ``ack``, ``busy`` and
``core_in_reset`` have no reset, so after a ring reset the ring sees the core's
real state before it can accept a command.

Floorplan
---------

The top is a rectangle. Requests enter at the middle of the west edge in lane
order, features leave at the middle of the east edge, and the ring, clocks and
resets enter on the north edge. Scan pins are on the south edge.

.. code-block:: text

    +--------------------------------------------------+
    |  north strip: ring station, command sequencer    |
    +------+-----------+----+-----------+--------------+
    |      |  bank 6   |    |  bank 7   |              |
    | west +-----------+    +-----------+  east strip: |
    | strip|  bank 4   |    |  bank 5   |  return      |
    | lane +-----------+    +-----------+  collector,  |
    | in,  |  bank 2   |    |  bank 3   |  feature     |
    | xbar +-----------+    +-----------+  pins        |
    |      |  bank 0   |    |  bank 1   |              |
    +------+-----------+----+-----------+--------------+
       south strip: scan pins

The banks stand in two columns of four, all in R0, bank ``b`` in column
``b[0]`` and row ``b[2:1]`` from the south. Channels between banks are at most
12 um. The crossbar sits as a compact block beside the request pins, so that
the arbitration loop (lane head, arbiter, grant, skid pop) stays short.
Requests for the east column run through the row channels and the centre
channel to the banks' west pins; returns of the west column run the other way
to the collector. The distribution and return registers sit in the channels.
The top routes over the banks on M7 only.

A bank is about 1.6:1 with its long side west to east and is sized from its
placed area at 54% utilization, where utilization is standard cells, taps and
SRAMs over the core area as OpenROAD reports it. Its SRAMs stand upright in a
band 84 um high, since their pins lie on one long edge on M4: R0 puts the pins
west, MY east. The 256x64 SRAMs are stacked in pairs, and the SRAMs form
back-to-back pairs that face logic channels, with free rows above and below
the band for west-to-east routing. The two SRAMs of a stack stand one row
(0.27 um) apart, because the lowest pin of the upper one lies 48 nm above its
edge and an abutting obstruction below leaves no legal M4 wire onto it; the
band is therefore 84.27 um high. From west to east a bank holds the request
input, dirty flags and accumulate unit, the accumulator SRAMs, the Adam
datapath, and the parameter SRAMs with the lookup read mux and response
registers between and east of them.

.. list-table:: Sizes of the first placement (runs bank-place-1 and top-place-1)
   :header-rows: 1

   * - item
     - size
   * - bank die
     - 188.19 x 118.80 um
   * - SRAM band
     - y = 17.28 to 101.57 um
   * - top die
     - 443.39 x 538.38 um
   * - strips west, east, north, south
     - 30.24, 25.00, 19.98, 10.80 um
   * - channels between columns, between rows
     - 11.88, 10.80 um

The outlines were fixed at RTL freeze as goals on the die area: the bank at
22,000 to 22,430 um2 (54% utilization at the frozen netlist's area) and the top
at most 238,800 um2. The routed bank measures 188.136 x 118.8 um (22,350.6 um2)
and the top 443.394 x 538.38 um (238,714 um2), run release-2.

Power grid
~~~~~~~~~~

A bank uses M1 to M6: M1 and M2 rails, M5 vertical and M6 horizontal straps
that also cross the SRAMs and reach their M4 supply stripes, and supply pins on
the M6 straps. The top uses M1 to M7: rails and M5 and M6 straps in the strips
and channels, and M7 vertical straps over the whole die joined to the banks'
M6 pins, with its supply pins on M7. The 3% static drop limit per rail is
shared as 1.0% in the bank and 2.0% in the top, at SS with the workload's
power and the SRAMs at 3.0 mW (256x128) and 1.8 mW (256x64). The top has the
larger share because its grid carries the current of all eight banks across
the die, while a bank feeds only its own cells and SRAMs from straps a few
microns away. The drops of the two levels add, so the engine's own drop is
their sum, measured from its M7 supply pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - clk
     - 1219.5 ps (820 MHz), 1176.4 ps after the ECO
     - 10 ns
   * - ring_clk
     - 10 ns
     - 10 ns

The clocks are asynchronous. Every register has a synchronous reset or none.
The bank's clock insertion delay, the latest arrival at any flop or SRAM clock
pin from its ``clk`` pin with the late derate, is at most 200 ps at SS, the
figure that the top balances against; the implementation aims at 190 ps, 5%
under it. The bank's tree is built from SLVT buffers and clock gates for that
reason. Its root buffer stands at the ``clk`` pin, so that the pin's driver
sees a short wire; its leaves are BUFx12f; no lone buffer stands ahead of a
clock gate; and each SRAM is one level higher than its registers, so that the
SRAMs clock level with the registers that write them.

The top's tree is built from the same SLVT buffers, so that the top's and the
banks' trees scale alike from FF to SS. Each bank's pin is reached earlier
than the top's registers that talk to the bank by the bank's own latency:
the midway of the clock tree paths of the bank's timing model at the pin's
slew, plus the bank's mean register arrival less that midway, which the
bank's views give for each corner (about 9 ps at SS, since gated branches and
the SRAM leaves sit early). After the tree, after detailed routing, and again
on sign-off's way of extraction, the flow measures each bank against those
registers and trims it with buffers at its pin or sizes the buffer that
drives the pin. It balances the average of the two corners.

The top's latency follows from the floorplan. ``clk`` enters on the north
edge at (221.6, 538.1) um, and the banks' ``clk`` pins sit on their west
edges; the farthest, bank 0's at (30.2, 70.2) um, lies 659 um away (191 um
across and 468 um down), the nearest, bank 7's, 88 um. On the routed top
(runs release-3 and release-4, one layout) the tree reaches the bank pins through 7 to 9 SLVT buffers,
30 to 55 ps each at SS with the wire they drive: 293 to 310 ps at SS and 213
to 222 ps at FF. Adding the bank's mean register arrival (155 ps at SS,
110 ps at FF with an ideal clock) gives about 450 to 465 ps at SS and 325 to
330 ps at FF for the bank registers, and the top's registers are balanced
to them: at the banks they average 454.1 ps at SS and 311.3 ps at FF. A
shorter latency needs the clock pin nearer the banks, and the pins are fixed.

The bank's views are written with ``scan_en`` free, so that they keep the scan
ports' checks for the top's shift mode.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both
active low. Each passes a three-flop synchronizer in its own domain and is then
distributed from a register. The banks take the core reset from one more
register in the top and register it once more at their own port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - derived from
   * - ``rst_n``
     - 64 core cycles
     - 3 synchronizer edges, 3 distribution edges to the bank logic, and the
       ring's reset latency of 6 ring cycles (60 ns, 49.2 core cycles) plus 2
       core edges of request synchronizer, so that with both resets together
       the request is known low before the core leaves reset; the ring sees
       ``core_in_reset`` high for at least 62 core cycles, more than two ring
       cycles
   * - ``ring_rst_n``
     - 8 ring cycles
     - 3 synchronizer edges, 1 distribution edge, and 2 edges of the ring's
       ``ack``, ``busy`` and ``core_in_reset`` synchronizers, rounded up

The ring's reset latency, from ``ring_rst_n`` low at a ring edge to every ring
register in reset, is at most 6 ring edges.

A core reset alone lowers ``req_ready`` and ``feat_valid``, empties the skid
buffers and pipelines, clears every dirty flag, returns the phase and the
arbiter pointers to 0, and ends a command in progress, which the ring shows as
aborted. Its effect on SRAM contents may be partial. Ring registers keep their
values. A ring reset alone lowers ``ring_out_valid`` and ``ring_out_ready``,
drops frames in flight and resets the ring registers. A command already in the
core, also one whose COMMAND write's response the reset dropped, runs to its
end, and the ring accepts no new command before it sees the core's ``busy`` and
``ack`` low.

Reset timing at the pins, with edge ``N`` the first ``clk`` edge that samples
``rst_n`` low and edge ``M`` the first that samples it high again:

.. list-table::
   :header-rows: 1

   * - item
     - edges
   * - synchronizer output low
     - after ``N + 2`` to after ``M + 2``
   * - ``req_ready`` low
     - after ``N + 3`` to after ``M + 3``; no transfer at edges ``N + 4`` to ``M + 3``
   * - lane logic, arbiters, collector and sequencer in reset
     - at edges ``N + 4`` to ``M + 3``
   * - ``feat_valid`` low
     - after ``N + 4`` to after ``M + 3`` at least
   * - bank logic in reset
     - at edges ``N + 6`` to ``M + 5``
   * - first transfer accepted
     - at edge ``M + 4``, if ``req_valid`` is high

A request accepted at edge ``N + 3`` is taken by lane logic that is not yet in
reset and is then dropped by the reset. The ring domain follows the same table
with ``ring_clk``, ``ring_rst_n``, ``ring_out_ready`` in place of
``req_ready`` and ``ring_out_valid`` in place of ``feat_valid``; it has no
bank stage.

No port accepts a transfer while the logic behind it is in reset. The
``req_ready`` registers take the reset from the synchronizer's last flop, one
edge ahead of the lane logic, and ``ring_out_ready`` likewise in the ring
domain. The banks leave reset two edges after the lane logic, and a request
accepted in the first cycle after ``req_ready`` rises reaches a bank four edges
after acceptance.

Test
----

Every flip-flop is a scan flip-flop. A bank has two chains, ``scan_in[1:0]`` to
``scan_out[1:0]``. The top has nine: chain ``i`` for ``i`` of 0 to 7 runs from
``scan_in[i]`` through both chains of bank ``i`` and a share of the top's core
registers to ``scan_out[i]``; chain 8 holds the ring domain. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns. Every clock-gate enable is forced
on while its domain's reset is active, and its test enable is ``scan_en``. The
SRAM wrappers hold chip enable and write enable low during reset and while
``scan_en`` is high. ``scan_en`` has its own buffer tree at each level (four
levels at the top), kept by dont_touch so that timing repair leaves it whole,
and every data input of each level has a buffer at its pin.

Sizing
------

``ADAM_LANES`` (1 or 2) sets the Adam lanes of each bank. It was chosen at the
first synthesis (run synth-1) to bring the engine nearest 209,000 cells, and is
1: the engine then has about 174,000 cells (20,100 per bank and 12,800 of the
top's own), against about 267,000 with two lanes. The planned size is
corrected to these figures; the function is neither padded nor cut.

850 MHz revision
----------------

The 850 MHz revision is made by timing ECO rounds on the routed 820 MHz
databases of both levels, which make builds unchanged. Function, floorplan,
pins, SRAM placement and the clock tree are frozen. A round may resize cells,
swap cells between the RVT and LVT libraries, add buffers and move cells. It
may touch at most 3% of a bank's instances and 5% of the top's, fill cells
left out of both counts.

Each round times its level at 1176.4 ps and repairs it up to the margins for
the second stepping given below, in three sessions. The first measures the
820 MHz layout on the router's own extraction at SS and FF. The second
repairs hold at FF, the corner where it binds, up to the hold margin. It
loads FF alone and reads the parasitics that the level's 820 MHz sign-off
run extracted from the same layout, as sign-off times it, and make refuses
parasitics of another layout. The third opens the second's layout with both
corners on the router's extraction, repairs setup at SS up to the setup
margin and any hold end that misses, and counts every change against the
820 MHz layout. Hold repair touches only the ends under its margin. Clock
nets, clock-tree cells and SRAMs are dont_touch, and SLVT stays barred
outside the clock tree.
New and resized cells are then placed with every other cell held, the nets of
changed or moved cells are routed again, and the rows are filled. A round
fails when it changed a frozen object, touched more than its share, left a
router or antenna violation, or ends with negative slack. It writes the
instances touched by kind and the worst setup and hold at SS and FF before
and after to ``reports/eco_round.txt``.

The margin is 90 ps at both levels. On the bank the repair met margins up to
90 ps to within a few ps at about 12 instances a picosecond (121 instances
for 80 ps and 242 for 90 ps on the bank of run make-signoff-2). Above that it
falls short, because the worst paths start at the accumulator SRAM's read data
and the SRAM and its clock are frozen: a 100 ps aim reached 97.6 ps with 370
instances, and a 160 ps aim 104.2 ps with 630, most of the 3% share. A 90 ps
margin therefore leaves two thirds of the bank's share for a later round. The
top already has it at 850 MHz, and raising it further costs hold (a 160 ps aim
lowered the top's hold at FF from +13.9 to +6.5 ps), so the top's round
repairs no setup. No power is recovered, because the static drop is within
the shares of 1.0% and 2.0%.

The hold margin is 12 ps at FF at both levels, by sign-off's parasitics.
Hold does not follow the period, and a hold miss on silicon cannot be cured
by a slower clock, so both revisions keep it. In release 1.0 the 820 MHz top
ended with +3.7 ps at FF by sign-off (run release-2), because its flow
repaired hold to 6 ps on the router's extraction with both corners loaded,
and sign-off read the top's hold ends up to 7 ps lower: sign-off's extraction
gave the top's clock trunks 10 to 20% more capacitance than the router's,
and it picks the reference register of each port budget at each corner
alone, while a session with both corners loaded picks one for both. A first
850 MHz trial on the router's extraction (run eco850-3) reached +12.1 ps
there, which sign-off read as +6.3 ps.

Since release 1.1 the 820 MHz flow itself ends with a hold stage at both
levels (``route.tcl``). The routed DEF is extracted in OpenROAD the way
sign-off extracts it, which gave sign-off's SPEF line for line, and a session
with FF alone repairs every end under 13 ps, in the functional mode with
``scan_en`` free and in the shift mode: the 12 ps margin and 1 ps for the wires
of the changed nets, which are routed after the repair. The 850 MHz rounds
keep their hold stage on the parasitics of the 820 MHz sign-off run; on
the layouts of runs release-3 and release-4 it found no end under 12 ps at
either level (bank +14.8 ps, top +13.0 ps in run release-4).

The bank's round runs first, and its views at 850 MHz, one corner a session,
are the top's. The setup uncertainty of ``clk`` stays at 36.6 ps, the 820 MHz
figure, which the specification's limit sets as a least value; 3% of the
shorter period would be 35.3 ps. Each round's netlist is proved equal to the
RTL and to the frozen 820 MHz netlist of its level, with registers paired by
name and the banks and SRAMs compared at their pins, and the revision's
sign-off configurations
compare its layout with the 820 MHz layout (ports, logic, clock tree, pins,
pin order and outline).

Discard revision
----------------

Mixed-precision training skips an optimizer step when the loss-scale check
finds a non-finite gradient. The gradients of that step must then be dropped,
with every dirty flag cleared and no parameter or moment changed. The
released revisions can do that only by an entry read of every entry and an
entry write of each dirty one. The discard revision adds a discard sweep for
it. It is made as a functional ECO on the routed 850 MHz databases of both
levels, and the 820 MHz and 850 MHz revisions stay exactly as released.

Function
~~~~~~~~

A discard sweep walks the dirty flags as a sweep does and takes the same
number of cycles for the same dirty entries. Each flag is cleared at the edge
that reads its entry, so the entry's accumulators read as zero from then on.
The Adam lane runs as in a sweep, but the sweep's parameter SRAM writes are
suppressed, so parameters and moments keep their values. The table lists
everything that differs from the 820 MHz and 850 MHz revisions.

.. list-table::
   :header-rows: 1

   * - item
     - 820 MHz and 850 MHz revisions
     - discard revision
   * - COMMAND write of code 1 with bit 2 set
     - a sweep
     - a discard sweep
   * - COMMAND bit 2 on read
     - 0
     - 1 if the last accepted command was a discard sweep, else 0
   * - COMMAND bit 2 with code 2 or 3
     - ignored
     - ignored, reads back as 0
   * - ID
     - 0x4C470001
     - 0x4C470002
   * - bank ``cmd_op`` 2
     - sweep
     - sweep, made a discard sweep by ``cmd_data[0]`` at 1

Entry commands, lookups, accumulates, STATUS and both resets behave as
released. STATUS.busy, done and aborted follow a discard sweep as they follow
a sweep. A core reset during a discard sweep ends it as aborted and clears
the remaining flags, as a core reset always does. The operand registers
are copied into the held set as for any command, although a discard sweep
reads none of them. The bank takes ``cmd_data[0]`` into a discard register
whenever it accepts a sweep, so every sweep sets or clears it. Only the sweep
word carries the held bit in ``cmd_data[0]``. Every other command word is
unchanged, so entry writes with the dirty flag set and entries with index
bit 3 set behave as released. The Lathe-GSU interface, section Discard
revision, gives the register fields and the outcome wherever a discard sweep
meets another event.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - new register
     - clock, reset
     - change
   * - ring station
     - ``command_discard``
     - ``ring_clk``, ring reset
     - COMMAND bit 2, taken with the code when a command is accepted. The
       response to a COMMAND write carries bit 2 as it reads after the write.
   * - ring station
     - ``held_discard``
     - the held set's gated clock, none
     - one more bit of the held operand set, loaded with it and stable
       whenever the core samples it
   * - ring station
     -
     -
     - ID constant 0x4C470002
   * - command sequencer
     - ``discard``
     - the gated word clock, none
     - loaded from ``held_discard`` at command start with the other operands.
       With ``cmd_op`` 2 the sequencer drives ``cmd_data`` as
       ``{words[0][31:1], discard}``.
   * - bank
     - ``discard``
     - ``clk``, bank core reset
     - loaded with ``cmd_data[0]`` when the bank accepts a sweep. The sweep's
       chip enable and write enable of each parameter SRAM are ANDed with its
       inverse.

``held_discard`` carries the ``held_`` prefix of the held set, so it falls
under the held set's qualified crossing and its constraint exception
(``u_ring_station/held_*``). The accumulator SRAMs and the dirty flags are
untouched, so the flags clear as in a sweep. No port, pin, SRAM, clock gate or
clock buffer is added. The changes are kept as patches in ``eco/`` (the
RTL's in ``eco/discard_rtl.patch``), because the released RTL and testbench
stay as they are.

Implementation
~~~~~~~~~~~~~~

``make discard-src`` applies the patches to a copy of the RTL and testbench,
and ``make discard-synth`` synthesizes the patched RTL of both levels with the
frozen flow's settings. ``make lathe_bank-discard`` and ``make
lathe_gsu-discard`` then run the round of each level on its routed 850 MHz
database, the top on the views of the discard bank.

The plan (``eco/discard_plan.py``) compares the frozen and the patched
synthesis of the level. Synthesis restructures cones whose function did not
change, so the cones are compared by value and not by structure. Both
netlists are simulated from the same values at register outputs, macro
outputs and input ports, 65,536 patterns, each pattern with its own
probability of a one so that wide AND and OR terms are met. A register, clock
gate or macro input whose value differs in any pattern has changed, and so
has every input of a new register. Register and macro names are the same in
both syntheses and in the layout. The patched cone of each changed input is
copied back to the first net that the routed layout already drives with the
same function. That function is compared over every assignment of its
leaves, at most 20 of them, since random patterns alone once matched a net
that lacked the accept term of a COMMAND write. A change that the patterns
miss would show in the proof below.

The patch stage (``eco/patch.tcl``) adds the copied cells and the new
registers, moves each changed input to its new driver and removes the cells
that then drive nothing. A new cell is placed at the middle of the cells it
connects to, and only new cells move in legalization.

Each new flop keeps the clock net that the patched synthesis gives it. Its
clock source (a clock gate's output or a clock port) is followed through the
clock tree's buffers, and the flop goes on the leaf net whose register lies
nearest the middle of its data connections, beside that register. A new flop
must not be placed by its loads alone, because it would then take its
neighbours' clock. The held bit's load lies in the core, so a flop placed
there would be clocked by ``clk`` and sample ring data unsynchronized. The
bank's discard register drives the parameter SRAM enables, and a flop placed
by the SRAMs would sit on the lookup's gated clock and never load during a
sweep. Every new flop is a scan flop and is inserted ahead of the nearest
scan flop of its own clock domain, with that flop's scan enable. A ring
register therefore joins chain 8.

The copied cones can hang distant loads on a net of the layout, so the patch
stage repairs slew, load and fanout on the nets of the new cells, with every
other net held, as the flow does. Only nets that gained or lost a pin are
routed again. The hold stage of the 850 MHz rounds reads the parasitics of
the 820 MHz sign-off run, which do not exist for the patched layout, and the
router's own extraction reads hold up to 7 ps high against the 12 ps aim. The
patched DEF is therefore extracted by the flow's extraction script
(``flow/common/extract.tcl``), the way sign-off extracts it, and the 850 MHz
round's hold stage runs on it, with the parasitics match check pointed at the
patched DEF. The round's setup stage follows on the router's extraction, as in
the 850 MHz rounds. Fill, GDS and the hand-off views follow.

Each level's final netlist is proved equivalent to its patched RTL with
``scan_en`` held at 0 and the scan outputs removed from both sides, the top
with its banks as black boxes.

Sign-off
~~~~~~~~

The revision is signed off at the levels ``lathe_bank-discard`` and
``lathe_gsu-discard``, at 850 MHz with the 850 MHz constraints. The top is
judged on the discard bank's views and that bank's own sign-off run. The
``frozen`` check compares each level's final layout with its routed 850 MHz
layout.

.. list-table::
   :header-rows: 1

   * - ``frozen`` item
     - setting
     - reason
   * - ports, clock tree, pins, pin order, outline
     - kept
     - as in the 850 MHz configurations
   * - each new flop
     - listed under ``except``
     - a new sink of a clock net that the tree already had, with no clock
       cell added
   * - logic
     - not kept
     - the function changes
   * - placement
     - not kept
     - the repair stages move the cells that they resize (7 in the bank's
       850 MHz round of run release-4), so the moved cells cannot be named
       in advance

The round's record lists the moved and removed cells in their place.

Aims
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - aim
   * - limits
     - every locked limit of the specification
   * - core clock
     - 850 MHz (1176.4 ps), setup uncertainty 36.6 ps
   * - setup at SS by sign-off, func and shift
     - at least +90 ps at each level
   * - hold at FF by sign-off, func and shift
     - at least +12 ps at each level
   * - instances touched
     - tens per level, well inside 3% of a bank and 5% of the top
   * - 820 MHz and 850 MHz revisions
     - unchanged

Two-lane derivative
-------------------

The derivative sets ``ADAM_LANES`` to 2 in every bank, so that a bank retires
up to one dirty entry per cycle in a sweep. It carries the discard revision's
function and runs at 850 MHz. It is a new implementation from RTL to GDS, not
an ECO, and the 820 MHz, 850 MHz and discard revisions stay as released. Its
RTL is the discard revision's patched copy with one more patch
(``two_lanes/rtl.patch``), which holds the ID, the lane count and any fix of
the two-lane path. ``make two-lanes-src`` applies the patches to a copy.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - discard revision
     - derivative
   * - Adam lanes per bank
     - 1
     - 2, lane 0 serving SRAM pairs 0 and 2 and lane 1 pairs 1 and 3
   * - sweep rate per bank
     - one dirty entry per two cycles
     - one per cycle while both lanes have dirty entries, one per two cycles
       while only one lane has
   * - sweep entries per 100 cycles, slowest bank, on a sweep of fully dirty
       banks
     - at least 50
     - at least 100
   * - ID
     - 0x4C470002
     - 0x4C470102
   * - lookup latency
     - 9 cycles for every bank
     - 9 cycles for every bank
   * - ports, lookups, accumulates, commands, discard sweep, resets
     - as released
     - unchanged

ID bits [15:8] hold the number of Adam lanes less one and bits [7:0] the
function revision (1 for the 820 MHz and 850 MHz revisions, 2 for the discard
function). Bits [31:16] stay 0x4C47.

Software sees the discard revision's engine with another ID and shorter
sweeps. STATUS.busy, done and aborted follow a sweep or a discard sweep as
before. The Lathe-GSU interface, section Two-lane derivative, gives the view
from the ports.

Sweep with two lanes
~~~~~~~~~~~~~~~~~~~~

Each lane has its own scan of dirty flags, its own Adam lane and its own queue
of entries in flight, and it reads and writes only the SRAMs of its own pairs.
A lane scans the 512 flags of its pairs as 16 groups of 32. Its groups 0 to 7
hold its lower pair and groups 8 to 15 its upper pair, and it sweeps its dirty
entries in increasing order of bank entry. Lane 0 therefore sweeps pair 0 and
then pair 2, and lane 1 pair 1 and then pair 3.

Edge 0 of a sweep is the edge at which the bank's ``sts_busy`` rises, one edge
after the bank input register takes the sweep. Every bank takes the sweep word
at the same edge, so the edges are the same in all eight banks. Both lanes
start at edge 0 and read only at the even edges from edge 4 on. Each lane
therefore retires at most one entry every two cycles, and the bank at most one
every cycle. A flag is cleared at the edge that reads its entry, and the
entry's parameter SRAM write follows 15 edges later, at an odd edge. The two
lanes never access the same SRAM, and reads and writes fall on edges of
different parity, so no SRAM sees two accesses at one edge.

A lane's scan loads one group a cycle from edge 1 and picks at most one dirty
entry at each edge. A clean group costs one cycle of scan, and the read slots
round that cost to whole slots. The reads of one lane fall at these edges,
where ``c`` is the number of clean groups of the lane before the entry's group
and after the previous entry's group, and ``q`` is a pick parity that starts
at 0:

.. list-table::
   :header-rows: 1

   * - lane's entry
     - read edge
     - ``q`` after the entry
   * - first
     - ``4 + 2 x floor(c / 2)``
     - ``c mod 2``
   * - next, in the group of the previous entry
     - previous read + 2
     - 0
   * - next, in a later group
     - previous read + ``2 + 2 x floor((c + q) / 2)``
     - ``(c + q) mod 2``

``q`` is 1 when the entry was picked at an odd edge, one edge before its read.
With one lane the same rule holds over 32 groups.

The sweep ends when both lanes are done. The bank's ``sts_busy`` falls at the
edge after the later of the last parameter SRAM write of either lane and the
load of each lane's last group of flags. A scan loads the next group one edge
after it loads a clean group or picks the last dirty entry of a group, so with
no dirty entry ``sts_busy`` falls at edge 17 (33 with one lane). A lane that
runs out of dirty entries first stays idle, and the other lane goes on alone at
one entry every two cycles.

Sweep length
~~~~~~~~~~~~

The length ``D`` of a bank's sweep is the number of edges from its first
parameter SRAM write to its last, the span over which the rate figure is
taken. Let ``n0`` and ``n1`` be the dirty entries of lane 0 and lane 1 when the
sweep starts, and ``m = max(n0, n1)``. When no clean group lies between two
dirty entries of a lane and at most one lies before a lane's first, each lane
with ``n`` dirty entries reads at edges 4, 6 and so on to ``2n + 2``, which
gives the figures below. The busy figures also require at most 16 clean groups
after a lane's last dirty entry, which two lanes always meet.

.. list-table::
   :header-rows: 1

   * - item
     - edges
   * - length ``D``, from the first parameter write to the last
     - ``2 x (m - 1)`` for ``m`` of at least 1
   * - ``sts_busy`` high, from edge 0 to its fall
     - ``2 x m + 18``, or 17 with no dirty entry
   * - rate of the bank
     - ``100 x (n0 + n1) / (2 x m)``

For every dirty set, ``2 x (m - 1) <= D <= 2 x (m - 1) + C``, where ``C`` is
the larger of the two lanes' numbers of clean groups before their last dirty
entry, and the table of read edges gives ``D`` exactly. A set in which one
lane's entries begin in its upper pair breaks the formula, because that lane
starts late. With 100 dirty entries at the start of pair 0 and 100 at the start
of pair 3, lane 1 first reads at edge 12 and ``D`` is 206 edges, not 198.

.. list-table::
   :header-rows: 1

   * - dirty entries, n0 and n1
     - ``D``
     - ``sts_busy`` high
     - rate
   * - 512 and 512, fully dirty bank
     - 1,022
     - 1,042
     - 100.00
   * - 512 and 0
     - 1,022
     - 1,042
     - 50.00
   * - 215 and 195, no clean group
     - 428
     - 448
     - 95.35
   * - 206 and 204, no clean group
     - 410
     - 430
     - 99.51
   * - 0 and 0
     - none
     - 17
     - none

The sweep rate of a bank is ``100 x N`` over ``D + 2``, with ``N = n0 + n1``
the bank's parameter SRAM writes in the sweep, and the figure is the lowest
over the eight banks. The two edges added to ``D`` are the write slot of the
last entry. The released form, ``100 x (N - 1)`` over ``D``, is exact for one
lane, which writes one entry at a time. Two lanes write in pairs at one edge,
and that form then counts one write of the first pair over no cycle, which
gives more than the lanes can retire (100.10 for a fully dirty bank). The bound
of at least 100 is taken on a sweep of fully dirty banks. The workload
accumulates into all 8,192 entries first, so each lane of each bank holds 512
dirty entries and both lanes take their first entry at edge 4, and the figure
is then ``100 x 1,024 / 1,024 = 100.00``. A lane that started one read slot
(two cycles) late would give ``100 x 1,024 / 1,026 = 99.81``. A sweep of
randomly dirtied entries reports its rate with each bank's ``n0`` and ``n1``
and is checked against the length above, not against the bound, because a bank
whose lanes hold unequal counts runs under 100. A bench applies the formula
only after it has checked the condition on its dirty set, and otherwise the
table of read edges.

Events during a two-lane sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset during a sweep
     - The bank logic enters reset at one edge for both lanes (edge ``N + 6``
       of the reset timing table). From that edge neither lane reads or writes
       an SRAM, both queues and Adam lanes are emptied and every flag is
       cleared. Entries whose parameter write fell before that edge hold their
       new parameters and every other entry keeps its old ones, so each lane
       has swept the start of its order up to the same edge. The command ends
       as aborted, or as done if the acknowledge is seen at the same edge.
   * - ring reset during a sweep
     - As released. The sweep in the core runs to its end in both lanes,
       STATUS.busy reads clear after the reset, and COMMAND writes are refused
       until the core's busy and acknowledge are seen low.
   * - COMMAND write during a sweep
     - Refused as during any command. Bit 31 reads 0, and bits [2:0] keep
       the running sweep's code and bit 2.
   * - discard sweep
     - Both lanes run with the edges of a sweep of the same dirty set, and the
       bank's discard register blocks the sweep's write of each of the four
       parameter SRAMs, so neither lane writes a parameter. Every flag is
       cleared, and ``sts_busy`` falls at the edge at which it falls for a
       sweep.
   * - one lane finishing early
     - The finished lane reads and writes nothing more. The other lane goes on
       at one entry every two cycles, and the sweep ends after its last write.
   * - a lane with no dirty entry
     - The lane scans its 16 groups and stays idle. The sweep is the other
       lane's alone.
   * - lookups and accumulates
     - Never meet a sweep, because the lanes are closed for every command.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The derivative is laid out by the released levels' flow. Its sizes stand in
settings files of its own (``two_lanes/lathe_bank_settings.tcl``,
``two_lanes/lathe_gsu_settings.tcl``), which the level settings read last, so
the released floorplans are built unchanged. The outline below is fixed by
the derivative's first placement (run two-lanes-place-1) and was kept through
its first full pass (run two-lanes-pass-1).

.. list-table::
   :header-rows: 1

   * - item
     - bank
     - top
   * - die, width x height
     - 202.23 x 127.44 um
     - 471.312 x 572.94 um
   * - die area
     - 25,772 um2
     - 270,033 um2
   * - core
     - 200.07 x 125.28 um, 25,065 um2
     - the die less a 1.08 um margin
   * - utilization
     - 53.13% placed, 54.04% routed (flow's count with taps and fill
       excluded)
     - not a target; the banks take 76% of the die
   * - aspect
     - 1.59
     - 0.82

The bank's core is its synthesized cell area, 4,183 um2 and 378 um2 more
with scan flops, grown by the released factor of 1.12 for taps, repair and
the tree, plus the 8,427 um2 of its SRAMs, at 54% and an aspect of 1.6. The
SRAM band keeps the released height of 84.27 um in the middle of the core, so
the rows above and below it grow to about 20.5 um each. Each lane lies
between the accumulator SRAMs and the parameter SRAMs of its own pairs, so that the two
lanes' buses do not cross.

.. list-table::
   :header-rows: 1

   * - west to east
     - width
     - pins of the SRAMs face
   * - west channel (inputs, word registers, entry access, dirty flags)
     - 27% of the free width
     - 
   * - accumulator SRAMs of pairs 0 and 2, stacked, mirrored
     - 16.72 um
     - east, lane 0's channel
   * - lane 0's channel
     - 28%
     - 
   * - parameter SRAMs of pairs 0 and 2, back to back
     - 2 x 16.72 um
     - west (pair 0) and east (pair 2)
   * - lookup channel
     - 14%
     - 
   * - parameter SRAMs of pairs 1 and 3, back to back
     - 2 x 16.72 um
     - west (pair 1) and east (pair 3)
   * - lane 1's channel
     - 28%
     - 
   * - accumulator SRAMs of pairs 1 and 3, stacked
     - 16.72 um
     - west, lane 1's channel
   * - east strip
     - the rest, 3%
     - 

Pins keep the released edges and order (requests, commands and status west,
responses east, scan south), at the derivative's coordinates. The bank's own
pin order is ``doc/lathe_bank_two_lanes_pin_order.txt``. The M5 straps keep
the released width and pitch and move to an offset of 0.711 um, the one
nearest the released 0.522 um that keeps every strap at least 0.34 um from
every SRAM pin edge. Each bank's two scan chains hold 2,590 and 2,589 flops,
and the top's chains 0 to 7 each take one bank's two chains behind the
top's own 451 to 455 flops.

The top keeps the released arrangement: two columns of four banks, channels
of 11.61 um between the columns and 10.80 um between the rows, and the
released strips (30.24 um west, 25.00 um east, 19.98 um north, 10.80 um
south). The banks draw about a quarter more current than the released ones,
and most of the top's static drop lies in the banks' M6 straps between the
top's M7 straps that feed them. The M7 straps therefore stand at 5.4 um, half
the released pitch, with VDD and VSS alternating every 2.7 um at the released
width of 0.544 um. The top's drop by sign-off is then 0.75% on VDD and 0.87%
on VSS, against 1.51% and 1.45% for the discard revision's top with the
released grid (runs two-lanes-pass-1 and two-lanes-signoff-1).

The bank's clock tree is built as released. Its latest arrival is 209.6 ps at
SS and its mean 169.1 ps (run two-lanes-pass-1). The derivative's bound on the
latest arrival is 215 ps: the released 200 ps scaled by the distance from the
``clk`` pin, in the middle of the west edge, to the farthest corner of the
core, 266 um against 248 um. The top balances each bank's pin against the
top's registers that talk to the bank, from the bank's own views, as
released. On the larger die, routing moves the farthest bank about 30 ps later
against the top's registers than the clock tree stage estimates, so the
derivative's tree stage leaves every bank 32 ps early, where the released one
leaves 24 ps, and the routing stages trim the others with buffers of any size
from the trim list (run two-lanes-clock-1). Every bank's registers then lie
within 10 ps of the top's registers that talk to it, -7.8 to +3.2 ps at SS and
+1.4 to +6.7 ps at FF, and the engine's ``clk`` insertion is 408.0 to 524.5 ps
at SS (run two-lanes-signoff-1).
