Two-lane derivative, the top's bank clocks and hold
===================================================

Runs: three layouts of the derivative's top from the clock tree stage on
(``make two-lanes-gsu-backend``), each judged by ``signoff run
signoff/lathe_gsu_two_lanes.toml --only parasitics,slack,timing`` and ``make
clock-spread`` on that run and the bank's sign-off run of two-lanes-pass-1.
The bank is unchanged.

Cause
-----

In run two-lanes-pass-1, sign-off read the banks' mean register arrival
against the top's registers that talk to them at -11.2 to -2.9 ps at SS and
+1.9 to +14.6 ps at FF, over the aim of 10 ps at banks 0 and 6. The routing
stages had left bank 0 at +4.6 ps from its aim: the clock tree stage put it
25.6 ps early by its placement estimate, as the released allowance of 24 ps
asks, and detailed routing moved it 30 ps later, so no trim buffer was left to
take away. The bank pins of the derivative's larger die lie farther from the
tree's trunk than the released ones.

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - change (``two_lanes/lathe_gsu_settings.tcl``)
     - balance stage, banks off their aim
     - sign-off, SS
     - sign-off, FF
     - hold at FF
   * - pass-1
     - none
     - -1.6 to +4.6 ps
     - -11.2 to -2.9 ps
     - +1.9 to +14.6 ps
     - +13.0 ps
   * - a
     - ``bank_clock_early`` 32 ps
     - -6.1 to +0.4 ps (bank 3 at -6.1)
     - -11.0 to -1.8 ps
     - -1.4 to +6.0 ps
     - +11.4 ps
   * - b
     - route hold margin 15 ps, trim buffers of every size
       (``bank_clock_trim_sizes``)
     - -1.9 to +3.5 ps
     - -7.8 to +3.2 ps
     - +1.4 to +6.7 ps
     - +14.9 ps

In run a, bank 0 came within its aim, but bank 3 was left 6.1 ps early: the
smallest trim buffer, BUFx2, moved it past its aim by more than that, and the
stage took it away again. The trim buffer now tries every size of the trim
list before it is taken away, which adds a stronger buffer with less delay
(bank 3 -6.8 to +2.7 ps, bank 5 -5.5 to +3.5 ps at the balance stage). The
change sits in ``flow/lathe_gsu/bank_clock.tcl`` behind a setting that only
the derivative sets, so the released tops are built as before.

Run a also read hold at FF +11.4 ps, under the aim of 12 ps, on two ring
input ports (``ring_in_data[15]`` and ``[25]`` into
``u_ring_station/in_frame``) that the routing stage's last repair had read at
13.1 ps. The derivative's top now repairs to 15 ps, and sign-off reads
+14.9 ps; setup at SS is +115.3 ps.

Every bank now lies within 10 ps of the top's registers at both corners, so
the aim that the released levels miss (row ``bank_clock_balance``) is met by
the derivative.

Not run here: the whole sign-off runs of this layout, which follow in the
closing record.
