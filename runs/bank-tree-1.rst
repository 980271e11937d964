Bank clock tree for the insertion delay
=======================================

The specification holds the bank's clock insertion delay to 200 ps at SS.
``make insertion-delay`` (``scripts/insertion_delay.tcl``) takes the latest
arrival, late and derated as sign-off's constraints give it, at any flop or
SRAM clock pin from the bank's ``clk`` port. On the bank of run
make-signoff-2 it failed::

  sinks: 3512 flop and 8 SRAM clock pins
  latest arrival: 238.8 ps at u_registers/gen_entry_word[5].value[3]$_DFF_P_/CLK
  earliest arrival: 175.5 ps at u_registers/gen_constant[3].value[5]$_DFF_P_/CLK
  mean arrival, midway between early and late: 204.7 ps
  FAIL insertion delay: latest arrival 238.8 ps at SS, more than 200 ps

Cause
-----

The gated branches were the latest. The tree builder takes the 55 clock
gates as leaf sinks, so a gated register sat six stages deep: root, two tree
levels, the leaf buffer feeding the gate, the gate, and one or two buffers
behind it. Each LVT stage costs 30 to 40 ps at SS with up to 10 ps of wire,
and the ungated registers are delayed to match. Cluster size and diameter,
buffer distance, root and tree buffers, inverters and non-default rules all
left the estimate between 201 and 212 ps.

Rounds
------

All figures are from the routed bank with the router's extraction, except
where sign-off is named.

1. SLVT buffers and clock gates for the tree alone (SLVT is barred for all
   other cells), a slew aim of 45 ps at SS, which saves one level, and a gate
   upsized to ``ICGx8DC`` in place of a lone buffer behind it. The latest
   arrival fell to 196.5 ps, but setup fell to +63.6 ps and hold at FF to
   +9.1 ps. The setup loss was in the data paths: with 83 ps of slack at
   global route, the final area recovery of setup repair swapped 1,441 cells
   (1,158 of them to slower Vt) and took the slack down to the margin.
2. Setup repair without that last step (``-skip_last_gasp``) and a hold
   margin of 30 ps gave +91.4 ps and +13.5 ps, but the margin added about
   2,150 hold buffers. The worst hold ends were the SRAM write inputs, which
   need about 50 ps of hold, with each SRAM clocked about 25 ps after the
   flops that write it.
3. Each SRAM's leaf buffer moved one level up the tree, onto the net that
   feeds its parent, with a hold margin of 20 ps. Alone (variant A) this gave
   a latest arrival of 198.0 ps and hold +9.1 ps. With the receiving buffer
   upsized to ``BUFx16f`` SLVT (variant B, kept) it gave 199.1 ps and
   +13.7 ps, with the SRAM write inputs no longer among the worst hold ends
   and no hold buffers beyond the usual.

The input ports into ``u_input`` are the worst hold ends now. Their budgets
count from the register nearest the mean arrival, which cancels the bank's
insertion delay; what is left is those flops clocking about 15 ps after the
reference register against a data path of a port buffer. Hold at FF loses
about 17 ps between global-route estimates and extraction with the SLVT tree
(4.5 ps with LVT); on the path from ``cmd_data[3]`` the loss is in the first
hold buffer's data delay, not in the clock.

.. list-table:: Bank before and after (round 3 B as make rebuilds it, and its sign-off run below)
   :header-rows: 1

   * - figure
     - make-signoff-2
     - round 1
     - round 2
     - round 3 B (kept)
   * - latest clock arrival at SS
     - 238.8 ps
     - 196.5 ps
     - 196.1 ps
     - 199.2 ps (198.8 ps on sign-off's extraction)
   * - mean clock arrival at SS (sign-off)
     - 204.6 ps
     - 166.7 ps
     - 166.5 ps
     - 168.8 ps
   * - setup at SS, router / sign-off
     - +94.7 / +105.1 ps
     - +63.6 / +72.1 ps
     - +91.4 / +100.1 ps
     - +80.5 / +90.5 ps
   * - hold at FF, router / sign-off
     - +15.5 / +15.4 ps
     - +9.1 / +6.9 ps
     - +13.5 / +11.8 ps
     - +13.7 / +13.2 ps
   * - cells
     - 22,803
     - 22,655
     - 24,810
     - 22,546
   * - SLVT cells (no fill)
     - 0
     - 243 (1.1%)
     - 1.0%
     - 1.1%
   * - clock slew at TT (sign-off)
     - 26.1 ps
     - 31.6 ps
     - 31.8 ps
     - 31.7 ps

The sign-off run of round 3 B (``signoff run signoff/lathe_bank.toml``,
whole, on the committed flow) ended in SIGNOFF PASS with 29 checks passed,
static drop 0.188% VDD and 0.158% VSS of the bank's 1.0%, power 42.07 mW, and
``make insertion-delay`` passed::

  latest arrival: 198.8 ps at u_flags/gen_scan[0].mask[18]$_SDFFE_PP0P_/CLK
  earliest arrival: 138.2 ps at u_memory/gen_pair[0].u_acc/u_macro/clk
  mean arrival, midway between early and late: 168.8 ps
  PASS insertion delay: latest arrival 198.8 ps at SS, at most 200 ps

Open points
-----------

The margin under the limit is 1.2 ps. The next latest branches,
``u_registers/gen_constant[3]`` and ``u_flags/gen_scan[0]``, lie within 3 ps
of it, so a further cut needs the gates hung higher by hand. Setup fell by
about 15 ps from make-signoff-2; the worst path is inside the Adam lane, where
launch and capture share the tree to the leaf. Reading the barred SLVT
libraries moved placement slightly (21,208 cells placed against 21,167). The
leakage that the skipped area recovery leaves was not measured. GDS DRC and
LVS ran only in the sign-off run above.
