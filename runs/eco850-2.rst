850 MHz rounds for setup margin
===============================

The first rounds (run eco850-1) recovered power to lower the top's static
drop, and the bank's round gave up slack for it (+51.6 to +50.4 ps by the
router's extraction). With the drop shares now 1.0% in the bank and 2.0% in
the top, the top's 1.502% needs nothing, so that reason is gone. The rounds
now repair setup at SS to a margin for the second stepping and recover no
power. ``make eco`` ran them on the 820 MHz layouts of runs bank-tree-1 and
top-clock-1.

Margin
------

Trials on the bank of run make-signoff-2, each a whole round with
``ECO_SETUP_MARGIN`` set, by the router's extraction:

.. list-table::
   :header-rows: 1

   * - aim
     - reached
     - instances touched
   * - 60 ps
     - 61.3 ps
     - 16
   * - 70 ps
     - 70.6 ps
     - 48
   * - 80 ps
     - 79.1 ps
     - 121
   * - 90 ps
     - 88.7 ps
     - 242
   * - 100 ps
     - 97.6 ps
     - 370
   * - 120 ps
     - 97.2 ps
     - 439
   * - 160 ps
     - 104.2 ps
     - 630 (2.39%)
   * - 200 ps
     - 104.5 ps
     - 643

Above 90 ps the repair falls short, because the worst paths start at the
accumulator SRAM's read data and the SRAM and its clock are frozen. The
margin is 90 ps at both levels, which leaves two thirds of the bank's share
for a later round. A 160 ps trial on the top touched 161 instances and took
its hold at FF from +13.9 to +6.5 ps, so the top keeps the 90 ps margin too.

Rounds
------

Bank, 26,092 instances, share 3.0% (``build/eco850/lathe_bank/reports/eco_round.txt``):

.. list-table::
   :header-rows: 1

   * - instances
     - count
     - of the level
   * - resized
     - 63
     - 0.24%
   * - threshold voltage swapped (RVT and LVT)
     - 161
     - 0.62%
   * - buffers added (``BUFx2_ASAP7_75t_R``)
     - 13
     - 0.05%
   * - removed
     - 0
     - 0.00%
   * - moved
     - 15
     - 0.06%
   * - touched, each once
     - 237
     - 0.91%

.. list-table::
   :header-rows: 1

   * - worst slack, router's extraction
     - bank before
     - bank after
     - top before and after
   * - setup at SS
     - +37.4 ps
     - +82.4 ps
     - +102.7 ps
   * - setup at FF
     - +333.3 ps
     - +333.6 ps
     - +399.2 ps
   * - hold at SS
     - +36.0 ps
     - +36.5 ps
     - +26.8 ps
   * - hold at FF
     - +13.7 ps
     - +13.8 ps
     - +6.1 ps

The bank round reached 82.4 ps of its 90 ps aim; the tree of run bank-tree-1
left the bank 15 ps less setup slack than before, so it started lower. SLVT
stays at the clock tree's 243 cells (1.08%), and the round left no router or
antenna violation. The top starts above its margin and touches nothing,
which its report states::

  No instance was touched: the level meets its margins, and its layout is the start's.

Its 850 MHz layout is therefore the 820 MHz one with the 850 MHz banks.
``make lathe_gsu-eco-unchanged`` requires its DEF and netlist to equal the
820 MHz ones byte for byte, and failed on a copy with one cell moved::

  PASS lathe_gsu: the round touched nothing, and its DEF and netlist equal those of build/lathe_gsu
  FAIL lathe_gsu: the round touched nothing, but build/work/unchanged_case differs from build/lathe_gsu

Sign-off's frozen check cannot judge this case: it stops with "frozen.start
is the final layout itself" whenever the final layout equals its start, so
the item is listed in ``signoff/pending`` as a fault of the command, and the
850 MHz top is open on it.

Equivalence
-----------

``make lathe_bank-eco-equivalence lathe_gsu-eco-equivalence`` proved each
round's netlist against the RTL and against the frozen 820 MHz netlist of its
level (registers paired by name, banks and SRAMs at their pins). All four
proofs ended EQUIVALENT with exit 0. The fault targets turned the first
``AND2x2`` of each round's netlist into an ``OR2x2``, and both proofs against
the frozen netlist ended NOT-EQUIVALENT with exit 1::

  first difference: u_memory/gen_pair[2].u_acc/u_macro.ce_in in frame 1, differs-under-names
  diagnosis (unchecked): suspect: _2404_ (OR2x2_ASAP7_75t_R) net _1737_, should be the golden's _1737_; a change here can mend all

Not done
--------

The margin trials ran on the earlier bank only. Flat timing and sign-off of
this run's layouts are in the release run.
