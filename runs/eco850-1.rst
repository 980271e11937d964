850 MHz timing ECO, first rounds
================================

The 850 MHz revision was made by one ECO round at each level on the routed
820 MHz databases (``make eco``), and each level was signed off with its
850 MHz configuration (``signoff run signoff/LEVEL_850.toml --record``). The
clock is 1176.4 ps, with the setup uncertainty held at 36.6 ps.

Timing at 850 MHz
-----------------

The 820 MHz layouts already met 850 MHz, because synthesis ran at 1176.4 ps
and the layout flow kept a 45 ps setup margin for this change. Timed at
1176.4 ps before any change, the bank's worst setup slack at SS was +62.0 ps by
sign-off (+51.6 ps by the router's own extraction) and the top's +140.4 ps by
the router's extraction; flat timing across the levels, in a first probe at
1176.5 ps, read +63.4 ps at SS.
No path was under the round's 20 ps margin, so setup repair changed nothing.

Static drop at 850 MHz
----------------------

The only target that the 820 MHz layouts missed at 850 MHz was the top's
static drop: the top's power rose from 341.9 to 348.5 mW, almost all of it in
the banks (42.73 mW each against 41.93), and VDD read 1.5024% against the
top's 1.5% share, with the worst node at the west banks' supply pins::

    fail drop/VDD: 1.5024 % (at most 1.5), 9.47 mV at u_bank0 (124.308, 69.477)
    pass drop/VSS: 1.4394 % (at most 1.5), 9.07 mV at u_bank1 (324.327, 69.093)

Each bank's 42.7 mW is 38.6 mW in its SRAMs and 4.1 mW in its cells, of which
1.2 mW is the frozen clock tree, so the rounds can reach only a small share of
the current. Both rounds recover power on the cells that drew most in the
820 MHz sign-off's workload, limited to nine tenths of the level's share of
instances.

.. list-table::
   :header-rows: 1

   * - trial, bank round
     - instances touched
     - bank power at 850 MHz
   * - none (820 MHz layout)
     - 0
     - 42.7326 mW
   * - recovery on the 711 cells of highest estimated power (default
       activity)
     - 131 (0.50%)
     - 42.7299 mW
   * - recovery on every cell, no share (scratch, not kept)
     - 1,412 (5.36%, over the 3% share, so the round failed)
     - 42.7147 mW
   * - recovery on the 711 cells that drew most in the workload (kept)
     - 69 (0.26%)
     - 42.7283 mW

Even the unrestricted recovery lowered the bank's power by 0.04%, against the
0.16% that the top's drop needs. The drop at the top stays listed in
``signoff/pending`` with its figure.

Rounds kept
-----------

.. list-table::
   :header-rows: 1

   * - level
     - touched
     - setup at SS, router's extraction
     - hold
     - router and antenna violations
     - equivalence with the RTL
   * - lathe_bank
     - 69 resized (0.26% of 26,349)
     - +51.6 to +50.4 ps
     - +15.5 ps
     - 0, 0
     - EQUIVALENT
   * - lathe_gsu
     - 38 resized, 1 moved (0.10% of 39,299)
     - +140.4 to +132.0 ps
     - +13.9 ps
     - 0, 0
     - EQUIVALENT

Checks of the round script
--------------------------

A trial with a 80 ps setup margin touched 121 bank instances and raised the
router's setup slack from +51.6 to +79.1 ps with no router violation; run with
its share cut to 0.1% (``ECO_TOUCH_LIMIT_PCT``), the same round failed with
``the round touched 0.46% of the instances, over 0.1%``.

A first bank sign-off on a round that changed nothing failed in ``frozen``
with ``frozen.start is the final layout itself``, since the start and the
final layout were the same file content.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - power
     - IR drop VDD
   * - lathe_bank-850
     - SIGNOFF PASS, 29 checks
     - +57.5 ps
     - +14.1 ps
     - 42.73 mW
     - 0.187%
   * - lathe_gsu-850
     - SIGNOFF OPEN, 29 checks passed, ``ir`` open
     - +144.2 ps
     - +13.3 ps
     - 348.43 mW
     - 1.5022% (at most 1.5)

Both runs passed ``frozen`` (ports, logic, clock tree, pins, pin order and
outline unchanged against the 820 MHz layout; 69 and 38 cells resized) and
``equiv``, and the goal of a period of at most 1.1765 ns. The top's drop went
from 1.5024% to 1.5022% with the rounds.

Own checks at 850 MHz
---------------------

``make own-checks-850`` on these runs: SLVT share 0% at both levels (bank
19,852 RVT and 2,951 LVT cells), bank utilization 54.18% with channels of
11.88 and 10.80 um, and flat timing across the levels with no unannotated net:
func SS setup +57.5 ps, func FF hold +13.3 ps, shift FF hold +13.4 ps. The IR
sum first failed because it took only the 820 MHz reports' names
(``is the report of lathe_bank-850, not lathe_bank``); after that fix it read
VDD 0.187% + 1.502% = 1.689% and VSS 0.162% + 1.439% = 1.601%, within 3%.
