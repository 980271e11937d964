Top sign-off on the routed bank
===============================

Four whole runs of ``signoff run signoff/lathe_gsu.toml -j 8``, about 30
minutes each, on the top routed on M2 to M7 with the eight routed banks
merged into its GDS.

.. image:: lathe_gsu_routed.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - 1
     - FAIL: electrical, drc, record
     - ``ring_rst_n`` drove its synchronizer flop with no port buffer, since
       setup repair had removed it; every data input now gets a buffer at
       its pin, kept by dont_touch. 66 M4.S.2 markers inside every bank (see
       bank-signoff-3).
   * - 2
     - FAIL: drc, record
     - the same M4.S.2 markers; fixed in the bank's grid
   * - 3
     - FAIL: record only, 29 checks passed
     - ``runs/signoff.csv`` had no row for the top
   * - 4
     - SIGNOFF PASS, 29 checks passed
     - the same layout, run with ``--record``; the figures are in
       ``runs/signoff.csv``

Before run 3, the ``scan_en`` tree (four levels, 293 buffers) was made
dont_touch because setup repair had removed 58 of its buffers, and hold was
repaired again on extracted wires because detailed routing took up to 28 ps of
hold from shift paths.

Figures of run 3
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - SS
     - +206.6 ps
     - +29.3 ps
   * - func
     - TT
     - +339.0 ps
     - +19.3 ps
   * - func
     - FF
     - +412.8 ps
     - +13.3 ps
   * - shift
     - SS
     - +4.128 ns
     - +29.3 ps
   * - shift
     - FF
     - +4.540 ns
     - +13.3 ps

Clock latency 453 ps at SS, skew 47 ps, port skew 17.6 ps (limit 61 ps),
clock slew 28.8 ps at TT. DRC 0 judged markers on 486 of the die's 2,430
windows. LVS 0 opens of 26,658 nets, 0 shorts. Static drop VDD 1.474% and
VSS 1.412% against the top's 1.5% share, worst at ``u_bank0``; with the bank's
0.180% the rail sums to 1.65% of the 3% limit. 25,649 placed cells of the top,
of which about 4,100 are hold buffers; 0% SLVT. Power 341.9 mW at the
workload, of which 335.5 mW is the SRAMs. These slacks time the banks by
their Liberty views, not flat.

Flat timing
-----------

``make flat-timing slvt-lathe_bank slvt-lathe_gsu utilization`` on the final
netlists and parasitics of bank-signoff-3 and of run 4 (each bank's SPEF read
with its instance path, after the top's)::

  func SS: worst setup slack 105.1 ps, worst hold slack 29.3 ps, 0 unannotated and 0 partly annotated nets
  func FF: worst setup slack 407.4 ps, worst hold slack 13.3 ps, 0 unannotated and 0 partly annotated nets
  shift SS: worst setup slack 4145.1 ps, worst hold slack 45.7 ps, 0 unannotated and 0 partly annotated nets
  shift FF: worst setup slack 4569.0 ps, worst hold slack 13.4 ps, 0 unannotated and 0 partly annotated nets
  PASS lathe_bank: SLVT share 0.00% (at most 32%)
  PASS lathe_gsu: SLVT share 0.00% (at most 32%)
  lathe_bank: utilization 54.19%, target 54.0% +-2.0
  PASS bank utilization and channels

The worst flat setup path lies inside a bank and equals the bank's own figure.
The flat run reads the kit's Liberty as the flow does, while sign-off reads
its own copy of the sequential libraries.

Open points
-----------

After routing, the banks' internal registers are clocked about 24 ps after
the top's registers on average (8 to 47 ps per bank), because the tree was
balanced on placement estimates. Setup and hold still pass at every corner.
The router's repair on global routes adds about 4,200 buffers against
crosstalk on nets into or over the banks, which no limit asks for; a trial
without it gave 4,100 fewer cells and 21 ps more setup slack, but it needs a
command of the router alone and was not adopted. The VDD drop is 0.03 points
under the top's share.

Run 4 ended::

  PASS  drc          3 of 3 items passed, 1700 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lathe_gsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make ir-sum`` on the reports of bank-signoff-3 and run 4::

  VDD: lathe_bank 0.180% + lathe_gsu 1.474% = 1.654% (at most 3%)
  VSS: lathe_bank 0.156% + lathe_gsu 1.412% = 1.568% (at most 3%)
  PASS static IR drop over both levels at SS
