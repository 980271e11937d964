make signoff from a clean checkout
==================================

``make signoff THREADS=8`` on a fresh clone of commit "Record the top's
SIGNOFF PASS at 820 MHz and the project's own checks", with an empty
``build/``. It rebuilt both levels from the RTL to GDS, ran the sign-off
command whole on the bank and then on the top, and ran the project's own
checks. It took 54 minutes: about 2 minutes for synthesis and layout of both
levels, 10 for the bank's sign-off, 33 for the top's (most of it DRC) and 9 for
the own checks.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/lathe_gsu.toml``
     - SIGNOFF PASS, 30 checks passed (levels and record included)
   * - scan shift, bank and top
     - pass: 2 chains (1,756 flops each) and 9 chains (longest 3,967)
   * - four-state reset, RTL and netlist
     - pass, 10 of 10 runs
   * - SLVT share
     - pass, 0% at both levels (bank 19,850 RVT and 2,953 LVT cells)
   * - IR drop, both levels at SS
     - pass, VDD 1.654%, VSS 1.568%
   * - flat timing
     - pass: func SS setup +105.1 ps, func FF hold +13.3 ps, shift FF hold
       +13.4 ps, no unannotated net
   * - utilization and channels
     - FAIL: ``cannot read build/lathe_bank/views/lathe_bank.lef``

The sign-off figures equal those of runs bank-signoff-3 and top-signoff-1 to
the last digit (bank setup 0.10515 ns, hold 0.015379 ns; top setup
0.20664 ns, hold 0.013342 ns), so the build repeats exactly.

Cause and fix
-------------

The utilization check read the abstract of the placed bank, which the earlier
builds had left in ``build/`` but which a clean build no longer makes, since
the top is placed on the routed bank's views. The check now reads the abstract
that the top was placed with and names its inputs as prerequisites, and the
placed top's DEF has a make rule. Run on the same clean build after the fix, it
passed: bank utilization 54.19%, channels 11.88 um between the columns and
10.80 um between the rows.

Not covered: the 850 MHz revision, which ``make signoff`` did not yet build.
