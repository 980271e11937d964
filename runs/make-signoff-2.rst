make signoff with both revisions
================================

``make signoff THREADS=8`` on a fresh clone of commit "Record the 850 MHz ECO
rounds and their sign-off", with an empty ``build/``. It rebuilt both levels
to GDS, signed them off at 820 MHz, ran the project's own checks, ran the
850 MHz ECO rounds with their equivalence proofs, signed off the 850 MHz
revision and ran the own checks at 850 MHz. It took 107 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml``
     - SIGNOFF PASS, 28 checks passed; setup +105.1 ps, hold +15.4 ps
   * - ``signoff run signoff/lathe_gsu.toml``
     - SIGNOFF PASS, 30 checks passed; setup +206.6 ps, hold +13.3 ps
   * - scan shift, bank and top
     - pass
   * - four-state reset, RTL and netlist
     - pass, 10 of 10 runs
   * - own checks at 820 MHz
     - pass: SLVT 0%, bank utilization 54.19%, channels 11.88 and 10.80 um,
       IR sum 1.654% and 1.568%, flat timing func SS +105.1 ps, func FF hold
       +13.3 ps, shift FF hold +13.4 ps
   * - ECO rounds
     - bank 69 cells resized, top 38 resized and 1 moved, the same layouts
       as run eco850-1; both netlists EQUIVALENT to the RTL
   * - ``signoff run signoff/lathe_bank_850.toml``
     - SIGNOFF PASS, 30 checks passed; setup +57.5 ps, hold +14.1 ps
   * - ``signoff run signoff/lathe_gsu_850.toml``
     - SIGNOFF OPEN, 30 checks passed, ``ir`` open (VDD 1.5022% of 1.5%,
       listed in ``signoff/pending``)
   * - own checks at 850 MHz
     - pass: SLVT 0%, bank utilization 54.18%, IR sum 1.689% and 1.601%,
       flat timing func SS +57.5 ps, func FF hold +13.3 ps, shift FF hold
       +13.4 ps

Every sign-off figure and both ECO layouts equal those of the earlier runs, so
the build repeats exactly from committed files. The make target ends without
error, since SIGNOFF OPEN exits 0, but the 850 MHz top is not signed off: its
static drop on VDD stays over the top's share, as run eco850-1 describes.
