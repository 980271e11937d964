Integration notes
=================

Lathe-GSU is delivered as the hardened top ``lathe_gsu`` with its eight
``lathe_bank`` partitions inside. The chip carries four engines. This page
says what the chip must provide around each one.

Clocks and resets
-----------------

``clk`` runs at 820 MHz for the first revision and 850 MHz for the second.
``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Both enter on the
north edge. In shift mode both run at 10 ns.

``rst_n`` must stay low for at least 64 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles, with both clocks running. Either reset may be
asserted alone or together with the other, at any time. The engine
synchronizes both itself.

Ring
----

The register ring is a chain: ``ring_out`` of one engine feeds ``ring_in`` of
the next, and the chip's ring controller closes the chain. Every engine on one
ring must share ``ring_clk`` and ``ring_rst_n``, because ``ring_out`` has no
ready of its own and a station in reset refuses frames through
``ring_out_ready``. Each engine's ``ring_id`` is tied to its engine number.
Frames in flight are dropped by a ring reset, and the controller must resend
them.

Requests and features
---------------------

The eight request lanes are valid/ready links and may be driven by
independent sources. ``feat_valid`` has no ready: the receiver takes every
response in the cycle it appears. Lookup latency is 9 cycles when the lookup is
granted at once, and grows by each cycle that it waits; see the Lathe-GSU
interface, section Feature lanes.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget left to the chip
   * - ``req_valid``, ``req_data``
     - clk
     - input delay up to 40% of the period
   * - ``req_ready``
     - clk
     - output delay up to 40% of the period
   * - ``feat_valid``, ``feat_data``
     - clk
     - output delay up to 50% of the period
   * - ``ring_in_*``, ``ring_id``, ``ring_out_*``
     - ring_clk
     - 45% of the ring period
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 40% of the shift period

Budgets count from the mean clock arrival at the engine's port registers. They
assume a BUFx4_ASAP7_75t_R driver and a 10 fF load.

Test
----

The engine has nine scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 7 are in the ``clk`` domain and chain 8 in the ``ring_clk`` domain. The
scan flops have only an inverting output, so each chain inverts or not by its
length; the hand-off netlist gives the order. ``scan_en`` high selects shift
for both domains.

Power
-----

The top's supply pins are on M7 vertical straps over the whole die. The static
drop inside the engine is held to 1.5% of the supply per rail at SS, 0.63 V,
100 C, so the chip's grid has the other 1.5% of the 3% limit.

Views
-----

The hand-off views are the GDS, LEF, Liberty per corner, netlist, SPEF and
SDC of both levels for both revisions, and the bank pin order that the bank's
pin script writes.

.. list-table::
   :header-rows: 1

   * - view
     - 820 MHz revision
     - 850 MHz revision
   * - GDS, DEF, netlist and SPEF of the bank
     - ``build/lathe_bank/final.*``
     - ``build/eco850/lathe_bank/final.*``
   * - LEF and Liberty of the bank (SS, FF, TT)
     - ``build/lathe_bank/views_routed/``
     - ``build/eco850/lathe_bank/views/``
   * - GDS (banks merged), DEF, netlist and SPEF of the top
     - ``build/lathe_gsu/final.*``
     - ``build/eco850/lathe_gsu/final.*``
   * - SDC
     - ``constraints/LEVEL_MODE.sdc``
     - the same, with ``CLK_PERIOD=1176.4`` and ``eco/LEVEL_850.sdc``
   * - timing reports
     - ``build/signoff/LEVEL/timing/``
     - ``build/signoff/LEVEL-850/timing/``

``make lathe_gsu-backend`` builds the 820 MHz views and ``make eco`` the
850 MHz ones, after the 820 MHz sign-off runs, whose power reports the ECO
rounds read. The 850 MHz layouts differ from the 820 MHz ones only in 69
resized cells of the bank and 38 resized cells and one moved cell of the top
(run eco850-1); floorplan, pins, SRAM placement and clock tree are the same.
