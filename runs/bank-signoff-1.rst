First whole sign-off of the routed bank
=======================================

Two whole runs of ``signoff run signoff/lathe_bank.toml -j 8`` on the routed
bank, each about 11 minutes, each failing on one layout fault that the flow
had let through.

.. image:: lathe_bank_routed.png
   :width: 600

Run a: stacked SRAMs
--------------------

The first run, on the bank as routed by the first version of
``flow/lathe_bank/route.tcl``, failed ``routing`` (and ``record``, since
``runs/signoff.csv`` had no row yet)::

  rules/Metal_Spacing/M4: 2 ... _1376_ and inst:u_memory/gen_pair[1].u_acc/u_macro
  at 68.744 59.304 um, _1440_ and inst:u_memory/gen_pair[0].u_acc/u_macro at
  35.328 59.304 um

The two 256x64 SRAMs of each stack abutted. The upper one's ``rd_out[0]`` pin
lies 48 nm above its lower edge, and M4 needs 72 nm from that pin to the wide
obstruction of the SRAM below, so no wire onto the pin can be legal. The
floorplan now stands the upper SRAM one row (0.27 um) higher and the SRAM band
is 84.27 um high. A scratch run with that change passed ``routing``,
``placement`` and ``slack``.

Run b: an M1 jog on a cell pin
------------------------------

The second run (commit "Add the bank's clock tree, routing, GDS and routed
views", with ``--record``) passed 26 checks and failed ``drc``::

  FAIL drc  3 of 4 items passed
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (18.05, 57.10) in
    lathe_bank; stock blocks have none
    note: the deck ran on 46 of the die's 228 windows

The DEF shows the cause at that point: net ``u_accumulate/g_adder[0].u_add/_0072_``
reaches pin B of an OR2x2 with two VIA12 at x = 18.045 um, 36 nm apart, joined
by an M1 wire across the cell's V0. The detailed router had been given M1 as
its lowest layer. With M2 as the lowest layer, as the kit's own flow sets it,
the routed bank has no M1 wire at all and still 0 router violations.

Figures of run b
----------------

.. list-table::
   :header-rows: 1

   * - item
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +91.8
     - +294.0
     - +336.0
     - +3455.7
     - +3584.8
   * - hold slack (ps)
     - +41.9
     - +27.4
     - +14.8
     - +41.9
     - +14.8

Clock latency 205 ps at SS (with the port's driver; 186 ps in the bank's own
timing model), clock skew 29 ps, port skew 13 ps, clock slew 26.7 ps at TT
(limit 60). Utilization 54.28%, 22,787 placed cells, 20,066 after synthesis,
no SLVT. Static drop 0.165% on the worst rail at 42.0 mW. Lines 99.5% and
branches 99.4% covered; mutants 90% (27 of 30) and 100% in control logic.
LVS found 0 opens and 0 shorts; the kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins, and the SRAMs are black boxes with no
layout.

Not run in this record: the top's sign-off and flat timing across the
hierarchy.
