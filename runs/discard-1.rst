Discard revision: functional ECO on the 850 MHz levels
======================================================

The discard revision adds the discard sweep (specification, section Discard
revision) as a functional ECO on the routed 850 MHz databases of run
release-4. The RTL change is ``eco/discard_rtl.patch``: COMMAND bit 2 and
``held_discard`` in the ring station, the ID 0x4C470002, the sequencer's
``discard`` register and sweep word, and the bank's ``discard`` register
ANDed into the parameter SRAMs' sweep writes. The rounds ran with ``make
lathe_bank-discard lathe_gsu-discard`` at 8 threads in the working build,
whose 820 MHz and 850 MHz layouts are byte for byte those of run release-4.
The kept state is commit 73a530f. Four trials decided the method.

Trial 1: cones compared by structure
------------------------------------

The first plan compared each register's fan-in cone in the frozen and the
patched synthesis by cell function and pin, back to registers and ports. It
found 2,644 changed inputs in the bank (15,500 cells to copy) and 1,719 in
the top (5,984 cells), nearly all in units whose RTL did not change.
Synthesis optimizes across unit borders and by timing, so it rebuilds cones
whose function is the same. The plan now simulates both syntheses from the
same values at register outputs, macro outputs and ports (65,536 patterns,
each with its own probability of a one) and compares values. That found the
expected points alone:

.. list-table::
   :header-rows: 1

   * - level
     - changed inputs
     - new registers
   * - bank
     - ``ce_in`` and ``we_in`` of the four parameter SRAMs, ``param_read[0..3]``
     - ``discard``
   * - top
     - ``out_data[0]`` of the eight request stage 1 registers (the sweep
       word's bit 0), ``ring_out_data[0..2]`` (ID and COMMAND bit 2)
     - ``u_ring_station/command_discard``, ``u_ring_station/held_discard``,
       ``u_sequencer/discard``

Trial 2: cones copied back to nets of the same cells
----------------------------------------------------

Copying whole cones back to registers took 92 cells in the bank and 191 in
the top. The plan then stopped a cone at a net of the frozen synthesis with
the same values whose driving cell kept its name and function in the layout
(28 cells in the bank). The bank's proof against its patched RTL ended
NOT-EQUIVALENT at ``u_memory/gen_pair[3].u_param/u_macro/we_in``. By the same
simulation, 25 of 17,043 such cells of the bank, all inverters, drive another
function in the layout than in synthesis, because the layout's repairs
rewired them. The plan now simulates the routed netlist itself and reuses
its nets by value; the bank's proof then ended EQUIVALENT.

Trial 3: a reused net that random patterns could not tell apart
---------------------------------------------------------------

The top's proof ended NOT-EQUIVALENT at ``ring_out_data[1]`` after 62
frames. The cone in the final netlist lacked seven leaves of the patched
one (the ring reset, ``in_frame[0]``, ``request`` and the three
synchronizers): the reused net was the COMMAND read term without the
accept term of a COMMAND write, which differs only when an accepted write
meets a code bit that differs from the stored one, a condition of about
2.5e-6 per pattern. A net of the layout is now reused only where its leaves
are those of the patched net and both functions agree over every assignment
of the leaves, at most 20 of them (``EXACT_LEAVES``). The top then copied 97
cells and both proofs ended EQUIVALENT. With 26 leaves the top would copy
93; the cells that remain are the ring station's response mux for bits 0 to
2 and the sweep word's bit 0 into eight request registers, which the patched
synthesis built afresh.

Trial 4 (kept): slew on the patched nets
----------------------------------------

A sign-off run of the top with ``--only logic,timing,layout,decks`` failed
``electrical``: 13 pins over the 320 ps slew limit in func and shift at SS,
the worst ``eco_discard_16/A1`` at 367.8 ps. The copied cones hang loads at
the eight request registers, spread over the die, on decode nets of the
layout, and setup after the patch was -457.9 ps on the router's extraction
before the round's repair. The patch stage now runs ``repair_design`` with
the flow's margins on the nets of the new cells, with every other net held
dont_touch (top: 22 buffers added, 21 new cells resized; bank: 3 and 5).
Setup after the patch is +187.4 ps at the top, and the round needs no setup
repair there.

Result
------

Round records (``build/discard/LEVEL/reports/eco_round.txt``) and sign-off's
``frozen`` figures against the 850 MHz final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - cells copied, registers added (patch stage)
     - 27, 1
     - 97, 3
   * - compare points moved to the patch
     - 12
     - 11
   * - cells removed, driving nothing after the patch
     - 24
     - 55
   * - instances touched, round record
     - 61 of 26,207 (0.23%, share 3%)
     - 177 of 33,387 (0.53%, share 5%)
   * - sign-off ``frozen``: added, removed, resized, moved
     - 31, 24, 6, 1
     - 122, 55, 0, 0
   * - nets routed again, sign-off ``frozen``
     - 112
     - 387
   * - hold stage at FF on the flow's extraction of the patched DEF
     - +14.5 ps, no end under 12 ps, no change
     - +12.8 ps, no end under 12 ps, no change
   * - setup at SS, router's extraction: start, after patch and hold,
       after the round
     - +88.7, +53.8, +90.8 ps
     - +197.7, +187.4, +187.4 ps
   * - equivalence of the final netlist with the patched RTL
     - EQUIVALENT
     - EQUIVALENT

The new registers, each on the leaf net of its synthesized clock and ahead of
the flop beside it in that flop's chain:

.. list-table::
   :header-rows: 1

   * - register
     - clock net
     - beside and ahead of
   * - bank ``discard``
     - ``clknet_leaf_46_clk``
     - ``u_sweep/gen_queue[0].push_pointer[2]``
   * - ``u_ring_station/command_discard``
     - ``clknet_leaf_11_ring_clk``
     - ``u_ring_station/aborted`` (chain 8)
   * - ``u_ring_station/held_discard``
     - ``clknet_leaf_1_u_ring_station__0645_`` (held set's gate)
     - ``u_ring_station/held_words[11]`` (chain 8)
   * - ``u_sequencer/discard``
     - ``clknet_leaf_1_u_sequencer__0011_`` (word gate)
     - ``u_sequencer/words[184]``

The moved and removed cells (``build/discard/LEVEL/reports/eco_touched.txt``,
written by every round): in the bank, one resized flop moved
(``gen_adam[0].u_adam_lane/update_10[23]``) and the 24 removed cells are
all of ``u_memory``, the old enable cones of the parameter SRAMs. In the top,
nothing moved, and of the 55 removed cells 40 are of ``u_ring_station``
(the old response mux), 8 are one cell of each ``u_request_stage1``, 6 are
repair buffers and one is a top-level gate on those paths.

The setup stage extracts with the router's own extraction, as the 850 MHz
rounds do; only the hold stage reads the flow's extraction of the patched
DEF. The bank's setup repair took +53.8 to +90.8 ps there, and sign-off
reads +99.1 ps. The top needed no setup repair.

No hold buffer was needed: the discard register to parameter SRAM paths of
the bank have +14.5 ps or more at FF by the flow's extraction.

Sign-off in the working build:

.. code-block:: text

   SIGNOFF PASS lathe_bank-discard: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lathe_gsu-discard: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure, by sign-off
     - bank
     - top
   * - setup at SS, func
     - +99.1 ps
     - +186.4 ps
   * - hold at FF, func and shift
     - +14.5 ps
     - +12.8 ps
   * - power at SS
     - 43.04 mW
     - 351.15 mW
   * - static IR drop, VDD
     - 0.404%
     - 1.513%

The project's own checks on these runs (``make own-checks-discard``,
``scan-lathe_bank-discard``, ``scan-lathe_gsu-discard``,
``reset-xcheck-discard``, ``sim-edges-discard``) passed: flat timing func SS
setup +99.1 ps, func FF hold +12.8 ps, shift FF hold +13.6 ps; IR sums 1.917%
VDD and 1.671% VSS; SLVT 1.12% and 2.10%; bank insertion delay 189.9 ps; the
bank chains hold 1,757 and 1,756 flops, the top's chains 0 to 7 one more
each than at 850 MHz (chain 6 two more) and chain 8 two more (941).

Open: the top touched 177 instances where the aim is tens per level
(``discard_touched`` in ``signoff/pending``). Mutant 25 of the top survives
the patched testbench as it survives the released one.
