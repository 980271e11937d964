Bank signed off at 820 MHz
==========================

Run: ``signoff run signoff/lathe_bank.toml -j 8 --record`` at commit "Route the
bank from M2 up", 12 minutes. Verdict::

  SIGNOFF PASS lathe_bank: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Excerpts::

  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram_256x128, fakeram_256x64 are estimates:
        the timing views are typical only
  PASS  drc          3 of 3 items passed
        note: the deck ran on 46 of the die's 228 windows; --seed draws others
        note: 31010 markers lie in 12 rules that stock blocks break too, and
        are not judged
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to
        the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 22 pin shapes on M6

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +91.6 ps
   * - hold slack, func and shift FF
     - +14.8 ps
   * - setup slack, shift SS
     - +3454 ps
   * - clock latency at SS, skew, port skew
     - 206 ps, 29 ps, 12 ps
   * - clock slew at TT
     - 25.5 ps (limit 60)
   * - utilization, placed cells
     - 54.28%, 22,787
   * - static drop, worst rail
     - 0.165% (bank share 1.5%)
   * - power at the workload
     - 42.0 mW
   * - DRC, router violations
     - 0, 0
   * - coverage
     - lines 99.5%, branches 99.4%
   * - mutants
     - 90% of 30, 100% of 20 in control logic

The figures are recorded in ``runs/signoff.csv``. Timing through the SRAMs and
the drop rest on the SRAMs' typical-only views and are estimates.

Two mutants survived and stay listed as weaknesses of the testbench. One holds
an SRAM wrapper's reset gate open; with zero-delay two-state simulation no
access reaches an SRAM during reset, so no port shows it, while the project's
four-state reset check fails on the same change. The other inverts one
condition of the far-path guard bit in the rounding stage of the Adam lane's
variance adder, which only rare exponent differences reach; the directed Adam
cases do not yet contain one.

Not covered by this run: the top, flat timing across the hierarchy, the
850 MHz revision.
