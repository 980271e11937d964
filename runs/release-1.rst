Release 1.0 run
===============

``make release THREADS=8`` on a fresh clone of commit 3586ebe ("Record the new
figures and keep --record out of the release run"), with an empty
``build/``. It rebuilt both levels to GDS, signed them off at 820 MHz under
the release bars, ran the scan, reset and own checks, ran the 850 MHz ECO
rounds with their equivalence proofs, signed off the 850 MHz revision under
the release bars, ran the own checks at 850 MHz, the edge checks, the
hand-off views and the pin order check. It took 105 minutes.

A first attempt on commit eb44fdb stopped at every sign-off step with::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

because ``make release`` then passed ``--record`` together with
``--release``. The record was written by runs of its own
(``--only placement,slack --record`` at each configuration) and committed,
and ``make release`` now passes ``--release`` alone.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml --release``
     - SIGNOFF PASS, 29 checks passed; setup +90.5 ps at SS, hold +13.2 ps
       at FF, static drop 0.188% / 0.158% of the bank's 1.0%, 42.07 mW
   * - ``signoff run signoff/lathe_gsu.toml --release``
     - SIGNOFF PASS, 30 checks passed; setup +126.3 ps, hold +3.7 ps, drop
       1.479% / 1.417% of the top's 2.0%, 342.7 mW, 19,698 placed cells
   * - scan shift, bank and top
     - pass: 2 bank chains of 1,756 flops, 9 engine chains of 3,962 to 3,967
       flops and one of 939
   * - four-state reset, RTL and netlist
     - pass, 10 of 10 runs
   * - own checks at 820 MHz
     - pass: SLVT 1.08% (bank, clock tree) and 0% (top), bank utilization
       54.06%, channels 11.88 and 10.80 um, IR sum 1.667% / 1.575%, flat
       timing func SS +90.3 ps, func FF hold +3.7 ps, shift FF hold +11.0 ps,
       insertion delay 198.8 ps, bank against top arrival mean -9.3 ps at SS
       and +7.4 ps at FF
   * - ECO rounds and proofs
     - bank 237 instances touched (0.91%), +37.4 to +82.4 ps; top touched
       nothing; all four proofs EQUIVALENT; ``lathe_gsu-eco-unchanged``
       passed
   * - ``signoff run signoff/lathe_bank_850.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` included; setup +91.3 ps,
       hold +12.1 ps, drop 0.194% / 0.161%, 42.87 mW
   * - ``signoff run signoff/lathe_gsu_850.toml --release``
     - SIGNOFF FAIL: 30 checks passed, ``frozen`` open (listed as a fault of
       the command), which the release bars fail; setup +100.4 ps, hold
       +3.7 ps, drop 1.508% / 1.444%, 349.4 mW
   * - own checks at 850 MHz
     - pass: bank utilization 54.07%, IR sum 1.701% / 1.606%, flat timing
       func SS +91.1 ps, func FF hold +3.7 ps, shift FF hold +11.0 ps,
       insertion delay 198.8 ps
   * - edge checks
     - pass, 120 checkers in 3 runs
   * - hand-off views
     - built, 218 MB a revision in ``build/views``
   * - pin order
     - pass against the floorplan's list and both routed LEFs

The make target ended with ``failed: signoff-lathe_gsu-850`` and exit 2.
The 850 MHz top's frozen check ended::

  ERROR frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  SIGNOFF FAIL lathe_gsu-850 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The top's round touched no instance, so its layout equals its start, and the
command refuses to compare a layout with itself. Under the release bars an
open item fails. Every figure of the other levels equals that of the runs
that built them in the working build (bank-tree-1, top-clock-1, eco850-2),
and every ``record`` check passed against ``runs/signoff.csv``.

Not checked: DRC ran on the deck's sample of windows, and the 12 or 13 rules
that stock blocks break too were not judged; the SRAMs are black boxes in the
GDS and LVS; SRAM timing and power are typical-only estimates.
