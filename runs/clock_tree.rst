Clock tree
==========

Runs P4 and P5 take ``client_partition`` through clock tree synthesis,
timing repair at SS and FF and global routing. Runs T6 and T7 build the
top's trees against the partition abstract written from P5's clock tree
(``make ABSTRACT_SOURCE=cts``). The stages are ``make LEVEL-cts`` and
``make LEVEL-route_global``, outside ``make all``.

Partition
---------

The first tree was built of RVT buffers, and ``rx_clk`` reached its last
register 452 ps after the pin at SS, against a limit of 380 ps. The tree is
now built of LVT buffers (BUFx4 to BUFx12), with clusters of up to 24 sinks
and a skew limit of 50 ps. The tree builder reported latencies of 259.8 to
298.4 ps (core_clk) and 300.7 to 356.4 ps (rx_clk), with the largest slew at
a register 39.4 ps (log lines in ``tools/log_excerpts.rst``).

Insertion below is the latest register clock edge at SS with the late
derate. Skew is the spread of the register clock edges under one derate at
one corner, so it is the tree's own. With the early and late derates mixed,
as ``report_clock_latency`` reads them, the spread is about 45 ps wider.

Hold repair at SS and FF, with a margin of 6 ps, found 4,591 endpoints
below the margin in P4. The tree reaches the clock gates of ``core_clk`` up
to 161 ps and those of ``rx_clk`` up to 168 ps before the last register.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5
   * - core_clk insertion at SS (ps)
     - 313.3
     - 309.4
   * - core_clk skew at SS / FF (ps)
     - 40.5 / 25.3
     - 33.2 / 21.5
   * - rx_clk insertion at SS (ps)
     - 374.4
     - 366.7
   * - rx_clk skew at SS / FF (ps)
     - 58.7 / 30.3
     - 58.4 / 32.3
   * - worst setup slack at SS after the tree (ps)
     - +49.1
     - +72.9
   * - worst hold slack at FF after repair (ps)
     - +6.4
     - +4.8
   * - hold buffers
     - 7,557
     - 6,779
   * - hold buffer area (um2, share of cells)
     - 582.9 (5.7%)
     - 522.9 (5.1%)
   * - overflow at global route
     - 0
     - 0
   * - worst setup slack at SS, global route (ps)
     - +36.9
     - +65.3
   * - worst hold slack at FF, global route (ps)
     - +2.8
     - +2.6

P5 is the netlist with the reset bypass built from kit cells. The rx_clk
skew stays within 2 ps of the 60 ps limit, and the insertion within 14 ps of
its limit, so neither has room for routing.

Top
---

Both top runs miss. The core tree has 5,635 buffers in up to 23 levels,
with latencies of 488.6 to 785.0 ps and 296.4 ps of skew (log line in
``tools/log_excerpts.rst``).

The latest sink sits 135 ps past the limit of 650 ps, and the skew is five
times the limit. The partition's clock pins carry about 290 to 330 ps of
internal latency at SS in the abstract. That the tree delays the top's
registers to meet it is the likely cause, but it has not been confirmed.

In T6 the 64 SRAM clock gates were joined straight to tree nets picked by
arrival, which were trunk nets far from the gates. Their wires loaded the
trunks, and the SRAM clocks came 1.9 ns after the clock edge::

    Startpoint: u_column3.read_enable[2]$_DFF_P_
    Endpoint: u_column3.g_lane[2].u_sram.u_read_gate.u_icg
                            -1303.9   slack (VIOLATED)

Hold repair then added 53,079 buffers (5,285 um2, 12.3% of the cells). In
T7 each SRAM's two gates get a BUFx8 beside the chosen tree driver. After the
tree, T7 still reads -702 ps of setup slack at SS and -2,040 ps of hold slack
at FF. The cause of the hold figure has not been traced yet.

Each ``rx_clk`` at the top drives one partition pin through a single
buffer, which the tree builder places south of the partition, so the wire
runs 166 um around it. That adds 120 ps and a slew of 70 ps at the pin.

The partition abstract written from the tree also moved the top's placement.
With ideal clocks at the top, the partition's outputs now come about 300 ps
later, and placement repair met the clock (+2.2 ps) only by raising the SLVT
share from 18.2% to 32.6%, over the 32% limit.

Not run
-------

Detailed routing, extraction, the shift mode and flat timing across the
levels. The top's global route was not run, since its tree misses. The SRAM
clock leads at FF were not measured in a run that met timing, so the window
of 45 to 180 ps is unchecked.
