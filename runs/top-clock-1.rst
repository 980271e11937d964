Top clock balance and buffer classes
====================================

After routing, the banks' registers were clocked 8 to 47 ps after the top's
registers on average (run top-signoff-1), and the top held 4,091 hold buffers
and 3,743 buffers that the router's repair added on global routes, against
12,831 synthesized cells. This run found the cause of each class, changed
the top's clock-tree and routing stages, and was laid out twice: first on the
bank of run make-signoff-2, then on the bank of run bank-tree-1, which is the
one reported here unless named.

Buffer classes
--------------

Each buffer was put in a class by what drives its net and what the net
reaches in the final netlist (a port, a top register, a bank pin, a scan
input), counted from the repair's instance names. The figures before are
from run make-signoff-2, after from the top laid out on the bank of
bank-tree-1.

.. list-table:: Buffers of the top by class (before / after)
   :header-rows: 1

   * - class
     - hold
     - repair on global routes
     - cause and decision
   * - input ports
     - 1,833 / 1,865
     - 10 / 0
     - kept: the minimum input delay is zero, as the port budgets allow, and
       counts from the register nearest the mean arrival; the capturing
       register behind a clock gate is later, and the derates of 5% act on
       the top's whole latency (about 280 ps at FF) with no common path
       credit, so hold at FF needs about 50 ps of path
   * - output ports
     - 1,131 / 22
     - 222 / 0
     - registers on early branches against the reference register; the
       balance put them level
   * - scan hops between banks and top
     - 7 / 4
     - 187 / 49
     - kept where shift hold needs them
   * - top to bank
     - 21 / 0
     - 402 / 20
     - banks clocked late; gone with the balance
   * - bank to top
     - 337 / 92
     - 635 / 21
     - mostly the 15 ps hold margin of the tree stage; what is left is the
       derate spread
   * - inside the top
     - 763 / 174
     - 2,287 / 139
     - shift hold between registers on different branches (kept), and the
       hold margins
   * - total
     - 4,091 / 2,157
     - 3,743 / 229
     -

Two settings of the flow caused most of the buffers that no check needs:

- The router's repairs buffer every net into or over a bank for sharper edges
  against switching neighbours, which no sign-off check times::

    [WARNING RSZ-9972] Found 4365 net(s) into or over blocks that need sharper edges
    [INFO RSZ-0038] Inserted 4180 buffers in 4365 nets.

  This is turned off in the routing tool's hook (see the tools' README).
- Hold repair padded ends that met the margin narrowly as well: at global
  route it reported 246 ends under the margin and inserted 1,812 buffers. It
  now pads only the ends that miss, and the margins of the three repairs went
  from 15, 10 and 5 ps to 5, 6 and 6 ps. The routing stage reads the
  constraints again on extracted wires, so that ports are timed from the same
  reference register as at sign-off. The flow's last repair had read 3.6 to
  8.4 ps where sign-off read 0.7 to 2.8 ps, because the reference register
  was picked on estimates. A first trial with 3 ps margins failed flat
  timing at FF by 0.5 ps.

Balance
-------

The tree builder reckons the banks' insertion delay short and ignores
``set_clock_latency`` on pins, so the banks came out late. After the tree,
every branch that leads to no bank gets a buffer, one level at a time, until
the latest bank is 12 ps early on estimates (placement estimates put the
top's registers about 12 ps later against the banks than the routed tree
does), and each bank then gets trim buffers at its ``clk`` pin. After
detailed routing up to three passes measure each bank on extracted wires,
take a late bank's trim buffers away or add them to an early one, and route
the change. The non-default rule of the trim nets was dropped, because its
double spacing had made detours of up to 100 um.

Results
-------

``make clock-spread`` reads each level's final netlist and sign-off
parasitics, links them flat and gives, per bank, the mean arrival of the
bank's registers minus that of the top's registers that launch into the bank
or capture from it (midway between early and late). Before is the layout of
run make-signoff-2, after the top of this run on the bank of bank-tree-1.

.. list-table:: Bank registers against the top's registers that talk to them (ps)
   :header-rows: 1

   * - bank
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``u_bank0``
     - +22.4
     - -28.2
     - +26.6
     - +7.0
   * - ``u_bank1``
     - +10.3
     - -5.4
     - +5.8
     - +5.7
   * - ``u_bank2``
     - +20.7
     - -2.6
     - +22.9
     - +18.4
   * - ``u_bank3``
     - -2.9
     - -3.4
     - -6.2
     - +4.6
   * - ``u_bank4``
     - +37.9
     - -7.0
     - +33.0
     - +8.3
   * - ``u_bank5``
     - +2.4
     - -14.0
     - +5.8
     - -9.0
   * - ``u_bank6``
     - +56.4
     - -2.2
     - +52.1
     - +27.2
   * - ``u_bank7``
     - +9.5
     - -11.5
     - +7.8
     - -3.4
   * - mean
     - +19.6
     - -9.3
     - +18.5
     - +7.4

The bank's tree is SLVT and the top's LVT, so the two scale differently from
FF to SS, and a bank that is level at one corner is off at the other.

.. list-table:: Top before and after
   :header-rows: 1

   * - figure
     - make-signoff-2
     - after
   * - placed cells of the top
     - 25,649
     - 19,698
   * - hold buffers / repair buffers on global routes
     - 4,091 / 3,743
     - 2,157 / 229
   * - buffers that delay the tree or trim the banks
     - 0
     - 12 / 6, counted in the final netlist
   * - setup at SS, sign-off (banks by their views)
     - +206.6 ps
     - +126.3 ps
   * - hold at FF, sign-off
     - +13.3 ps
     - +3.7 ps
   * - flat func SS setup, func FF hold, shift FF hold
     - +105.1, +13.3, +13.4 ps
     - +90.3, +3.7, +11.0 ps
   * - static drop VDD / VSS of the top
     - 1.474% / 1.412%
     - 1.479% / 1.417%
   * - power at the workload
     - 341.9 mW
     - 342.7 mW

The whole sign-off run of this top (``signoff run signoff/lathe_gsu.toml``)
passed every check but ``record``, whose figures had moved as intended::

  fail cell_area_um2: 3175.8, recorded as 3644.6 (within 72.9)
  fail setup_slack_ns: 0.12631, recorded as 0.20664 (within 0.0244)

The setup slack of the top by its views fell because the banks no longer come
late: top-to-bank paths lost the time that late banks had given them.

Open points
-----------

Added buffer delay grows about 1.6 times from FF to SS, so no set of buffers
balances both corners, and each bank stays within about 12 ps of the
average. The input-port hold buffers stay; a shallower top tree would need
fewer. Hold at FF is now a few picoseconds above zero at the top, where the
earlier margins had left about 13 ps.
