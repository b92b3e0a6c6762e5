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

Top tree against the partition's tree
-------------------------------------

Run P7 builds the partition's tree on P6's netlist (core_clk 308.9 ps at SS
with 30.4 ps of skew, rx_clk 369.1 ps with 53.5 ps, setup +62.7 ps at SS,
hold +7.0 ps at FF, 7,403 hold buffers, 5.55% of the cells). Its abstract
gives the core_clk pin 284 to 329 ps of internal latency at SS and 163 to
187 ps at FF. Runs T9 and T10 run the top's clock tree step on a copy of
T8's placement against that abstract. T9 is the flow as it stood, T10 the
flow with the changes below.

Three causes were found. First, every SRAM clock was hung on the core_clk
port net. The gate delay that aims each tap was read before the tree, from
ideal clocks, and came out near 760 ps, so the target arrival fell below
every tree net and the port won. The 32 SRAM buffers then loaded the port
with 155 fF of wire up to 700 um long, driven by the input driver alone::

    Startpoint: u_column3.write_data[39]$_DFF_P_
    Endpoint: u_column3.g_lane[4].u_sram.u_ram
                       1318.3 1318.3   clock network delay (propagated)
                             -505.5   slack (VIOLATED)

That late SRAM clock accounts for the setup slack of -631 ps (SRAM read
into the response registers) and for most of the 38,317 hold buffers. The
gate delay now has a nominal value (45 ps at FF for gate and buffer), the
port net is never a tap, and each tap moves along the tree until both
clocks of an SRAM lead by 45 to 180 ps. The gates are moved beside the SRAM
pins that they drive, since as placed the two clocks of one SRAM came up to
70 ps apart.

Second, the tree does balance the top's registers against the partitions'
internal latency, as the plan asks, but the partitions do not set the
insertion. In T9 the partition pins are reached at 547 to 559 ps and the
top's registers at 838 to 868 ps at SS. The deepest register sits behind
23 levels, of which the run from the southwest pin to the centre of the die
takes 7 to 10 single-fanout steps of about 40 ps each, at about 1 ps/um.
BUFx16f and BUFx24 in the tree and a slew aim of 45 ps at the registers
bring the tree alone to 712 to 757 ps at the top's registers, with the
partition pins at 427 to 456 ps. Longer buffer spacing did not change the
tree.

Third, the hold figure at the lane inputs is a constraint effect. The top
has no register of its own on rx_clk0 to rx_clk3, and the mean arrival that
the port budgets count from leaves out hardened blocks, so the lane inputs
count from the ideal edge. The partition model's hold check carries the
partition's own rx latency (about 200 ps at FF)::

    Startpoint: lane_data0[160] (input port clocked by rx_clk0)
    Endpoint: u_partition0 (rising edge-triggered flip-flop clocked by rx_clk0)
                      208.2  289.2   library hold time
                             -222.0   slack (VIOLATED)

In flat timing the mean arrival includes the partition's registers, and
the check should pass. The -2,040 ps of T7 could not be reproduced with the
present abstract, where the same endpoint reads -222 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
     - T11
   * - top registers, clock edge at SS after the tree (ps)
     - 838 to 868
     - 712 to 757
     - not read
   * - top registers, clock edge at SS after repair (ps)
     - not read
     - 730 to 848
     - 773 to 856
   * - partition core_clk pins at SS after the tree (ps)
     - 547 to 559
     - 427 to 456
     - 466 to 495 (with the taps)
   * - SRAM clock lead at FF (ps)
     - -693 to +59
     - -81 to +163
     - -3 to +211
   * - SRAMs with both leads within 45 to 180 ps
     - 0 of 32
     - 10 of 32
     - 16 of 32
   * - worst setup slack at SS after the tree and repair (ps)
     - -630.8
     - -1.3
     - +0.4
   * - worst hold slack at FF after repair (ps)
     - -505.5
     - -224.9 (lane inputs)
     - -225.2 (lane inputs)
   * - hold buffers
     - 38,317
     - 16,144
     - 15,531
   * - hold buffer area (um2, share of cells)
     - 3,648.9 (8.9%)
     - 1,525.6 (3.9%)
     - 1,448.7 (3.7%)

T11 is the flow of T10 through ``make ABSTRACT_SOURCE=cts skeena_map-cts``,
so the top is placed again against P7's abstract. Placement then misses by
10 ps with 33.6% SLVT cells, over the 32% limit, as noted above for the
abstract written from the tree.

Setup and the hold buffers now meet their targets, and the only hold miss
left is that of the lane inputs. The insertion does not meet its limit. The
latest top register sits 206 ps past 650 ps in T11 (198 ps in T10), and in
T10 the spread grows from 45 ps after the tree to 119 ps after repair
(82 ps in T11). The growth comes from the
SRAM taps, whose wires of up to 100 um load the tree nets that they join.
With the buffers beside the tree drivers instead, the spread stayed near
45 ps, but the long wires to the gates left SRAM clocks up to 204 ps behind
their registers. With taps allowed up to 300 um away, the insertion after
the tree rose to 952 ps. Taps within 100 um leave 22 SRAMs short of the
45 ps lead, and hold repair pads their inputs instead.

The insertion limit cannot be met with the clock pin at the southwest
corner. Every sink is clocked through the centre, and the far ends lie about
750 um of wire from the pin. A pin at the middle of the south edge halves
that path, which is a floorplan change. An SRAM branch with one buffer at
the tap, for the trunk, and one at the gates, for the edge, would keep the
taps off the trunk wires. Neither has been tried.

Not run
-------

Detailed routing, extraction, the shift mode and flat timing across the
levels. The top's global route was not run, since its tree misses. The SRAM
clock leads at FF were not measured in a run that met timing, so the window
of 45 to 180 ps is unchecked.

Top trunk
---------

Run T13 builds the top's core clock as a trunk of its own
(``flow/clock_trunk.tcl``) on a copy of the top's placement of commit
9a41469's engine, against the partition abstract written at 03:46 from the
routed partition. The trunk is found by query: the street is the widest
band free of macros below the partitions (y = 34 to 90 um). A stem of one
BUFx12f SLVT at the southwest pin and four repeaters reaches the die centre
at 164 ps at SS. From there two spines run each way on M6 and M7 with
repeaters 115 um apart; one carries the four partition feeds, each a buffer
2 um below the partition's ``core_clk`` pin, and the other carries 15 taps
(BUFx16f SLVT), one in the middle of each region about 50 um wide, with
26,300 sinks in all. 127 delay cells of 12.4 ps at SS bring each region and
partition to the latest of its kind. The tree builder then builds only
below the taps. A balanced tree of halves from the centre was built first;
its branch points cost about 60 ps more to the far taps and gave 666 ps of
insertion at global route.

Slow clock gates on a tap are sized up (52 gates, up to ICGx5), and every
SRAM clock gate is ICGx5, since with ICGx1 their edges reached 390 ps at SS.
The SRAM clocks are joined as before, on a branch of their own region.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder from the pin
     - trunk, after the stage
     - trunk, global route
   * - insertion, top registers at SS (ps)
     - 850.2
     - 592.9
     - 621.6
   * - insertion, partition registers at SS (ps)
     - 723 to 786
     - 569 to 617
     - 588 to 635
   * - skew within the top, SS / FF (ps)
     - 94.6 / 57.7
     - 36.7 / 26.1
     - 46.9 / 35.3
   * - skew across levels, SS / FF (ps)
     - 126.7 / 66.8
     - 60.9 / 31.1
     - 60.3 / 35.3
   * - SRAM clocks within 45 to 180 ps of their registers
     - 14 of 64
     - 64 of 64
     - 64 of 64
   * - clock pins over 60 ps of slew at TT
     - 35
     - 0
     - not read
   * - hold cells
     - 4,615 (0.97%)
     - 819 (0.20%)
     - 
   * - worst setup at SS / hold at FF (ps)
     - -79.1 / -48.2
     - +9.5 / -37.2
     - -180 / -30, not repaired

Log lines::

    trunk: 4 partition pins, 26303 sinks in 15 regions of 50.6 um, street from y 34.1 to 90.2 um
    cts: insertion 617.0 ps at SS, skew 36.7 ps at SS and 26.1 at FF within the level, 60.9 and 31.1 across levels
    cts: hold buffers 819, 77.6 um2, 0.20% of 38544 um2 of cells

Still missing after T13. Hold repair added 788 cells and took them back
because setup fell from +14.0 to -0.004 ps: in shift mode one test clock
times the reg_clk and core_clk paths of the register handshake across
about 420 ps of difference between the two trees, 1,809 endpoints down to
-362 ps. Functional hold is left at -21 ps on core_clk scan paths and -19
ps on reg_clk. The lane inputs miss hold by 37 ps against the abstract of
that time. rx_clk reaches the partition registers at up to 454 ps at SS
through the top, since the port buffer stands 87 um below the pin where no
row lies above the partitions. Global routing adds 20 to 30 ps of
insertion, which leaves about 15 ps of margin. Detailed routing and
extraction were not run on the trunk.

Wide trunk wires and even taps (T31)
------------------------------------

T30's wider die took the core clock's insertion to 662.2 ps at SS within
the top and 668.9 ps flat, against 650 ps. Its routed trunk, read stage by
stage at SS, reached the centre in 185 ps over five stages, and each
115 um stage of 0.032 um wire carried 1.56 kohm and 15 fF, about 12 ps of
wire delay. The far partitions' pins were reached at 340 to 350 ps, and
their registers, 276 ps inside the partition, set the insertion; the taps
near the centre carried up to eleven delay cells to match them.

T31 draws the trunk's long wires on M6 and M7 at 0.16 um, the kit's next
width, with 0.072 um of spacing (``flow/clock_trunk.tcl``). Placement and
the partition are those of T30, so the flow started at the clock tree.
The tree stage's estimate fell from 672.1 to 575.3 ps of insertion before
balancing. On extracted wires the gain was smaller: a wide stage carries
about 43 fF and takes about 42 ps, and the stem reaches the centre at
155 ps. The west taps, balanced on estimates, came out late:

.. list-table::
   :header-rows: 1

   * - taps (west to east)
     - registers at SS after routing (ps)
   * - 0 to 2
     - 600.8 to 633.3
   * - 3 to 8
     - 578.3 to 615.0
   * - 9 to 11
     - 564.6 to 583.0
   * - 12 to 18
     - 572.2 to 622.4

Insertion passed at 633.3 ps, but the skew within the top was 68.7 ps at
SS against 60. The ECO stage (``flow/eco.tcl``) now reads each tap's
registers on extracted wires and puts delay cells of about 13 ps in front
of each tap whose first register is more than 45 ps before the level's
last, as long as the tap's own last register stays short of that one. On
T31 that gave 16 cells on 12 taps. The delay cells' short nets had taken
the wide rule from the trunk nets they were inserted on, and the router's
wide jogs beside their pins broke the M6 rules (rect only, width table) in
a first ECO; the stage now takes the rule off those 129 nets and routes
them again. Setup after the ECO's repair fell to +0.7 ps at SS, and the
ECO's SLVT swap of 940 cells brought it to +6.3 ps.

.. list-table::
   :header-rows: 1

   * - own check at SS
     - T30
     - T31 before the tap ECO
     - T31
   * - core_clk insertion within the top
     - 662.2 ps (fails)
     - 633.3 ps
     - 632.0 ps
   * - core_clk skew within the top (SS / TT / FF)
     - 54.5 / 49.2 / 51.4 ps
     - 68.7 ps (fails) / 51.8 / 48.1
     - 52.0 / 38.1 / 35.2 ps
   * - flat insertion, skew across levels
     - 668.9 ps (fails), 61.2 ps
     - 642.0 ps, 77.4 ps
     - 641.9 ps, 61.9 ps
   * - flat setup at SS, hold at FF
     - +7.1 ps, +5.6 ps
     - +16.4 ps, +3.9 ps
     - +6.3 ps, +4.2 ps

Log lines of T31's ECO::

    eco: trunk taps' registers 564.6 to 633.3 ps at SS
    eco: core_clk_trunk_tap9, registers 565.4 to 582.7 ps, 2 delay cells
    eco: 129 trunk nets routed again
    eco: 16 delay cells at the trunk's taps
    eco: round 1, 365 paths within 20 ps, 940 cells to slvt, setup 6.3 ps at SS, hold 4.2 ps at FF
    eco: 0 violations left

The balance in the tree stage still reads placement estimates, which
foretold the wide stages faster than extraction found them, so the taps
are evened out only in the ECO. The flat insertion leaves 8.1 ps
of margin at SS.
