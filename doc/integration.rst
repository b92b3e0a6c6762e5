Integration
===========

Skeena-MAP is handed to chip integration as one hardened block,
``skeena_map``, of 1015.632 x 171.720 um in ASAP7 (run T35). It contains
four placed copies of the hardened partition ``client_partition``
(179.172 x 86.508 um, run P17) and 32 ``fakeregfile_128x64``
SRAMs, and it is routed up to M7. The chip sees the top alone. The
partition views are delivered as well, for flat timing and for the layout
merge. Figures marked (estimate) have not been measured on the layout.

Views
-----

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``skeena_map``
     - ``client_partition``
   * - GDS
     - merged with the partitions and standard cells
     - yes
   * - LEF abstract
     - yes, pins and obstructions up to M7
     - yes, pins and obstructions up to M5
   * - Liberty
     - SS, TT and FF, ``func`` mode
     - SS, TT and FF, ``func`` mode
   * - netlist
     - final, with scan chains stitched
     - final, with scan chains stitched
   * - SPEF
     - one, from the single RC rule set of the kit
     - one, read once for each placed copy
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty view is written for one corner, from an SDC without input
driving cells, because a driving cell on the clock pin would be counted into
each timing arc. The SRAM has only a typical view, so the SRAM arcs inside
the views carry a 10% derate and the figures that rest on them are
estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``lane_data<p>``, ``lane_valid<p>``, ``rx_clk<p>`` and ``rx_rst_n<p>``, above partition p
     - M5
   * - south
     - ``line_fp<l>``, ``line_data<l>``, ``line_valid<l>``, ``line_sof<l>``, ``line_jc_*<l>``, under column l
     - M7
   * - west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``core_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M6
   * - southwest corner
     - ``core_clk``
     - M6

Partition p spans x = 18.144 + 269.568 p to 197.316 + 269.568 p, so the client PCS
of partition p is placed north of that span, and the OTN framer of line l
south of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - inside the block
   * - ``core_clk``
     - core PLL, also the clock of the OTN framer
     - 1.35 GHz
     - insertion at most 650 ps, skew 60 ps within a level and 120 ps across levels
   * - ``rx_clk0`` to ``rx_clk3``
     - client PCS of partition p
     - 250 MHz
     - insertion at most 380 ps, skew 60 ps
   * - ``reg_clk``
     - configuration host of the register port
     - 100 MHz
     - west strip only

The three functional clocks are asynchronous to each other, and no phase
relation is needed between them. The line interface is synchronous to
core_clk. In ``shift`` each functional clock pin takes a test clock of its
own, all of 100 MHz: ``test_clk`` on core_clk, ``test_rx_clk0`` to
``test_rx_clk3`` on rx_clk0 to rx_clk3 and ``test_reg_clk`` on reg_clk. Each
chain holds the registers of one clock: ``scan_in[11p]`` to ``scan_in[11p+7]``
those of rx_clk p, ``scan_in[11p+8]`` to ``scan_in[11p+10]`` and
``scan_in[44]`` to ``scan_in[51]`` those of core_clk, and ``scan_in[52]`` the
register port's reg_clk side. The crossings between the functional clocks
are bounded but have no hold check in either mode. A capture cycle of a test
program therefore pulses these clocks apart, as for any asynchronous clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - polarity
     - minimum length
     - clears
   * - ``core_rst_n``
     - active low
     - 40 ns
     - all core_clk logic, every rx domain and both sides of the register handshake
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - active low
     - 16 ns
     - the rx domain of partition p and its ingress read pointers
   * - ``reg_rst_n``
     - active low
     - 40 ns
     - the reg_clk domain and the core side of the register handshake

Resets are asserted asynchronously and released through synchronizers
inside the block, so a pin may rise at any time relative to its clock. The
minimum lengths and what each reset leaves running are those of the
specification, section Resets. Configuration registers are cleared by the
core reset alone, so software must rewrite the tables after it. The clocks
must run during a reset, since each synchronizer releases its reset after
two edges of its clock.

Register port
-------------

The register port is a four-phase handshake on reg_clk:

#. The requester sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and
   raises ``reg_req``.
#. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read.
#. The requester lowers ``reg_req``.
#. The block lowers ``reg_ack``, and the next request may rise after that.

Address, write flag and write data must be held from the rise of
``reg_req`` until ``reg_ack`` has risen. A transfer takes about 12 reg_clk
cycles (estimate), more for the partitions at the east end than for the
global registers. While either the core or the reg domain is in reset,
``reg_ack`` stays 0. A request that is open when one of these resets is
asserted is dropped, and the requester must lower ``reg_req`` and start
again after the reset. The register map is given in chapter Interface.

Frame pulse and line timing
---------------------------

``line_fp<l>`` is one core cycle wide and starts frame l. Word 0 of the
frame leaves on ``line_data<l>`` at most 9 cycles after the edge that samples
the pulse, and the 952 words leave in 5 of every 8 cycles, so word 951 has
left at most 1,530 cycles after the pulse. The OTN framer should therefore
send its pulses between 1,531 and 1,599 cycles apart, and the ODU4 frame of
1,576.4 cycles lies well inside that window. A pulse that comes earlier cuts
the frame in progress and is counted in ``CUT_FRAMES``. Without a pulse, the
watchdog starts a frame 1,600 cycles after the edge that sampled the last
frame's pulse, or after its own last start, as a pulse sampled at that edge
would, and counts it in ``WATCHDOG_FRAMES``. The Cm of each enabled context
of a frame leaves on ``line_jc_*<l>`` within 32 cycles of ``line_sof<l>``, one
context a cycle in context order.

Port budgets
------------

The budgets count from the mean clock arrival at the registers inside the
block, so the clock insertion is already allowed for. All outputs are
driven from registers, and all inputs except the lanes enter a register at
the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``lane_data<p>``, ``lane_valid<p>``
     - ``rx_clk<p>``
     - valid 1.6 ns after the rising edge, held 60 ps after the next
   * - ``line_fp<l>``
     - ``core_clk``
     - input delay 300 ps
   * - ``line_data<l>``, ``line_valid<l>``, ``line_sof<l>``, ``line_jc_*<l>``
     - ``core_clk``
     - output delay 330 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 5 ns
   * - ``scan_in``, ``scan_out``
     - the test clock of the chain's own clock
     - 3 ns each way, in ``shift`` only

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on the M7
straps. Inside, M1 and M2 rails feed the cells, M5 straps cover the
partitions and the SRAM row, and M6 and M7 straps cover the top. The static
IR drop inside the block is at most 3% of the supply (21 mV at TT), 1% of it
within a partition and 2% at the top, measured from the M7 pins. The drop of
the chip grid comes on top of that. Each SRAM is counted at 1.0 mW, and the
total power of the block is not yet measured.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, registers shift and clock gates open
   * - ``test_mode``
     - 0
     - 1, reset synchronizers bypassed and resets following the pins
   * - ``scan_in[52:0]``, ``scan_out[52:0]``
     - unused, ``scan_out`` driven by the last register of each chain
     - 53 chains

Chain 11 p + k is chain k of partition p, whose chains 0 to 7 are on rx_clk
and chains 8 to 10 on core_clk. Chains 44 to 51 are the core_clk chains of
the top, and chain 52 is its reg_clk chain. A partition's rx chains hold
1,360 registers each and its core chains 2,537 to 2,539. The top's core
chains hold 5,288 registers each, 52.9 us a load at 100 MHz, and its
reg_clk chain 85.

Estimates
---------

The following figures are still estimates: the register transfer time, the
SRAM power and every SRAM timing figure, since the SRAM has only a typical
view.
