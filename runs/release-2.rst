Release 1.0 run, second attempt
===============================

``make release THREADS=8`` on a fresh clone of commit cdf513a ("Describe the
rounds' hold stage and renew the 850 MHz top's record"), with an empty
``build/``. It rebuilt both levels to GDS, signed them off at 820 MHz under
the release bars, ran the scan, reset and own checks, ran the 850 MHz ECO
rounds (start, hold and setup sessions) with their equivalence proofs,
signed off the 850 MHz revision under the release bars, ran the own checks
at 850 MHz, the edge checks, the hand-off views and the pin order check. It
took 97 minutes and ended::

  every sign-off step passed

The first attempt (run release-1, commit 3586ebe) failed the 850 MHz top's
``frozen`` check, because that top's round touched nothing and the command
stops on a layout that equals its start. The rounds now take a 12 ps hold
margin at FF (run eco850-3), the top's round changes cells, and ``frozen``
judges it. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lathe_bank.toml --release``
     - SIGNOFF PASS, 29 checks passed; setup +90.5 ps at SS, hold +13.2 ps
       at FF, static drop 0.188% / 0.158% of the bank's 1.0%, 42.07 mW,
       22,546 placed cells
   * - ``signoff run signoff/lathe_gsu.toml --release``
     - SIGNOFF PASS, 30 checks passed; setup +126.3 ps, hold +3.7 ps, drop
       1.479% / 1.417% of the top's 2.0%, 342.7 mW, 19,698 placed cells
   * - scan shift, bank and top
     - pass: 2 bank chains of 1,756 flops; 9 engine chains, 32,670 flops,
       the longest 3,967
   * - four-state reset, RTL and netlist
     - pass, 10 of 10 runs
   * - own checks at 820 MHz
     - pass: SLVT 1.08% (bank, clock tree) and 0% (top), bank utilization
       and channels, IR sum 1.667% / 1.575%, flat timing func SS +90.3 ps,
       func FF hold +3.7 ps, shift FF hold +11.0 ps, insertion delay
       198.8 ps (mean 168.8 ps), bank against top arrival mean -9.3 ps at SS
       (-28.2 to -2.2) and +7.4 ps at FF (-9.0 to +27.2)
   * - ECO rounds and proofs
     - both parasitics checks passed (each sign-off run judged the start's
       DEF); bank 237 instances touched (0.91%), setup +37.4 to +82.4 ps on
       the router's extraction, hold stage unchanged; top 150 instances
       (0.45%: 142 buffers added, 8 resized, 4 moved), hold at FF +3.7 to
       +12.1 ps on sign-off's parasitics; all four proofs EQUIVALENT; both
       rounds and layouts equal those of run eco850-3, byte for byte
   * - ``signoff run signoff/lathe_bank_850.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``frozen`` included; setup +91.3 ps,
       hold +12.1 ps, drop 0.194% / 0.161%, 42.87 mW
   * - ``signoff run signoff/lathe_gsu_850.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``frozen`` included (142 added, 8
       resized, 4 moved, 299 nets rerouted); setup +100.4 ps, hold +12.1 ps
       at FF, +23.6 ps at TT, +37.5 ps at SS; drop 1.508% / 1.444%,
       349.4 mW, 19,840 placed cells
   * - own checks at 850 MHz
     - pass: IR sum 1.701% / 1.606%, flat timing func SS +91.1 ps, func FF
       hold +11.7 ps, shift FF hold +12.4 ps, insertion delay 198.8 ps,
       bank against top arrival mean -9.3 ps at SS and +7.3 ps at FF
   * - edge checks
     - pass, 120 checkers in 3 runs
   * - hand-off views
     - built, 218 MB a revision in ``build/views``; the LEF files of each
       level are identical between the revisions
   * - pin order
     - pass against the floorplan's list and both routed LEFs

Sign-off excerpts, the last lines of each run::

  SIGNOFF PASS lathe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lathe_gsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       6 of 6 items passed, 70 s
  SIGNOFF PASS lathe_bank-850: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 78 s
  SIGNOFF PASS lathe_gsu-850: 31 passed; not applicable: antenna, rebuilt, faults

Every ``record`` check passed against ``runs/signoff.csv`` (19 or 21 items a
level). The mutant runs caught 30 of 30 and 20 of 20 in the bank and 29 of 30
and 20 of 20 at the top at both revisions; survivor 25 is the inverted clock
of one dirty-flag clock gate (``u_bank6.u_flags.gen_group[9]``).

Not checked: DRC ran on the deck's sample of windows (46 of 228 in the bank,
486 of 2,430 at the top), and the 12 (bank) or 13 (top) rules that stock
blocks break too were not judged; the SRAMs are black boxes in the
GDS and LVS; SRAM timing and power are typical-only estimates. The 820 MHz
top keeps +3.7 ps of hold at FF.
