Release run on main after release 1.0
=====================================

This run is ``make release THREADS=8`` on a fresh clone of commit 08e744a
("Record run hold-clock-1 and describe the hold stage, the clock structure
and the top's latency"), with an empty ``build/``. It ran the same steps as
run release-2:

- both levels rebuilt to GDS and signed off at 820 MHz;
- the scan, reset and own checks;
- the 850 MHz ECO rounds with their proofs;
- the 850 MHz sign-off;
- the own checks at 850 MHz, the edge checks, the hand-off views and the
  pin order check.

It took 99 minutes and ended::

  failed: signoff-lathe_gsu-850

Every other step passed. The layouts of both levels and of the bank's round
equal, byte for byte, those that run hold-clock-1 built in the working build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml --release``
     - SIGNOFF PASS, 29 checks passed. Setup +99.8 ps at SS, hold +14.8 ps
       at FF (+27.8 ps TT, +43.4 ps SS). Static drop 0.390% / 0.214% of the
       bank's 1.0%. 42.23 mW, 22,653 placed cells. Mutants 30 of 30 and
       20 of 20.
   * - ``signoff run signoff/lathe_gsu.toml --release``
     - SIGNOFF PASS, 30 checks passed. Setup +220.4 ps, hold +13.0 ps at FF
       (+23.8 ps TT, +43.0 ps SS). Drop 1.485% / 1.422% of the top's 2.0%.
       344.4 mW, 19,737 placed cells. Mutants 29 of 30 and 20 of 20.
   * - scan shift, bank and top
     - pass: 2 bank chains of 1,756 flops; 9 engine chains, 32,670 flops,
       the longest 3,967
   * - four-state reset, RTL and netlist
     - pass
   * - own checks at 820 MHz
     - pass:

       - SLVT 1.12% (bank) and 2.10% (top), clock trees only.
       - Bank utilization and channels.
       - IR sum 1.874% / 1.636% of 3%.
       - Flat timing: func SS setup +99.8 ps, func FF hold +13.0 ps, shift
         FF hold +13.6 ps.
       - Bank insertion delay 190.0 ps at SS.
       - Banks against the top's registers, mean -7.6 ps at SS (-16.9 to
         -1.3) and +5.7 ps at FF (+1.5 to +8.8).
   * - ECO rounds and proofs
     - Both parasitics checks passed. The bank round touched 147 instances
       (0.56%), and its hold stage made no change (+14.8 ps). The top's
       round touched nothing (``make lathe_gsu-eco-unchanged`` passed).
       All four proofs ended EQUIVALENT.
   * - ``signoff run signoff/lathe_bank_850.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` included (8 added, 139
       resized, 7 moved, 409 nets rerouted). Setup +97.8 ps, hold +14.6 ps,
       drop 0.403% / 0.222%, 43.03 mW.
   * - ``signoff run signoff/lathe_gsu_850.toml --release``
     - SIGNOFF FAIL. 30 checks passed, and ``frozen`` failed. Its row in
       ``signoff/pending`` has a 'tool:' reason, and under the release bars
       an open row fails. The check stops with "frozen.start is the final
       layout itself". Setup +195.3 ps, hold +13.0 ps at FF, drop 1.513% /
       1.450%, 351.09 mW.
   * - own checks at 850 MHz
     - pass: IR sum 1.916% / 1.671%; flat timing func SS +97.8 ps, func FF
       hold +13.0 ps, shift FF hold +13.6 ps; banks against the top's
       registers -17.0 to -1.4 ps at SS and +1.5 to +8.7 ps at FF
   * - edge checks
     - 120 edge checkers passed in 3 runs
   * - hand-off views and pin order
     - pass

Found after the run
-------------------

In this run's views, the 850 MHz engine models gave the ``clk`` insertion
about 13 ps below the 820 MHz models'. The ECO rounds' ``final.spef``, which
the 850 MHz bank views read, was still the router's own extraction. The
820 MHz views now read sign-off's way of extraction. Commit "Extract each ECO
round's final DEF in OpenROAD for the 850 MHz views, as at 820 MHz" makes
them alike. After it, in the working build, the rounds' DEFs were unchanged
(bank 147 instances, top none), the two revisions' models differed by at
most 0.1 ps, and the 850 MHz top was signed off again on the new bank views
(run hold-clock-1).
