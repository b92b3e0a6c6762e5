Partition routing
=================

Runs P8 to P11 take ``client_partition`` from its clock tree through
detailed routing, fillers, extraction and the GDS merge
(``make client_partition-gds``), and run sign-off on the result. The RTL is
that of commit 119a85e in all four. Routing takes about a minute on eight
threads and leaves no violation in the router's own check.

P8: first route and first sign-off run
--------------------------------------

The first route met setup by 62.2 ps at SS and hold by 6.1 ps at FF on
extracted wires. Sign-off passed placement, grid, routing, LVS, DRC and IR
(0.26% static drop), and failed on three things of the layout::

    fail hold/func/SS: -0.001367 ns, lane_data[160] to g_lane[4].u_ingress.data_q[16]/D
    fail hold/shift/SS: -0.071289 ns, scan_in[5] to g_lane[5].u_ingress.g_entry[29].value[14]/SI; 144 of 37340 endpoints miss
    fail port_buffers: 171 ports meet logic with no buffer or pad between

The lane budget counted from the mean rx_clk arrival at the registers, but
the top has no rx_clk register and times the partition by its pin, where the
abstract's hold arc on the lanes carries about 200 ps of the partition's
rx_clk tree. The top's lanes would then miss hold by about 225 ps (run T11).
The lane budget now counts from the rx_clk pin, and the sign-off
configuration says so (``against = "pin"``). The shift hold misses were
never repaired, because the flow read only the functional constraints, in
which scan_en is tied low. Every port now gets a buffer.

P9: lanes from the pin
----------------------

With the lane budget at the pin and scan_en left free in the flow, hold
repair added 9,133 cells at the tree and 1,089 after routing, 8.5% of the
cell area against the budget of 7%. rx_clk insertion also rose to 394.5 ps
at SS with 74.6 ps of skew, against 380 and 60.

The hold endpoints before repair were counted by group::

    3621 u_ingress.value/QN -> u_ingress.value/SI
     471 u_link.value/QN -> u_link.value/SI
     288 lane_data -> u_ingress.data_q/D

The scan chain, stitched by location alone, hopped between the clock gates
of neighbouring ingress entries at almost every flop, so most scan paths
crossed from one gated branch to another. The stitch now keeps the flops
behind one clock gate together, so a chain crosses between branches once a
group. The latest rx_clk register sat behind an ICGx1 that drove its 36
registers through three more levels of buffers, spread over 40 um of the
lane slice. Gates of more than nine registers are now ICGx3, and a leaf
cluster takes up to 40 registers within 60 um, so each entry's gate drives
one level. Hold repair may use the LVT delay cells.

P10: gate groups and stronger gates
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - P9
     - P10
   * - hold cells at the tree
     - 9,133 (7.47%)
     - 1,521 (1.46%)
   * - rx_clk insertion at SS (ps)
     - 394.5
     - 342.5
   * - rx_clk skew at SS (ps)
     - 74.6
     - 45.7
   * - core_clk insertion at SS (ps)
     - 307.1
     - 284.6
   * - worst setup slack after routing (ps)
     - +52.7
     - +44.3

Sign-off then failed only shift hold, on 42 to 55 endpoints::

    fail hold/shift/SS: -0.035479 ns, g_lane[2].u_ingress.read_gray[0]/QN to g_lane[2].u_ingress.u_read_sync.stage1[0]/D

In shift mode one test clock drives both trees, so the pointer
synchronizers' inputs are timed from the core tree into the later rx tree.
In the functional constraints these crossings have no hold check.

P11: shift mode in the flow
---------------------------

Every stage now loads the shift constraints as scenes of their own beside
the functional ones, so hold repair sees both modes. Sign-off's slack,
clocks and electrical checks then passed in full (36, 13 and 13 items).
The own checks on the final netlist and parasitics read:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - target
   * - core_clk insertion (ps)
     - 295.0
     - 215.4
     - 170.7
     - 650
   * - core_clk skew (ps)
     - 30.6
     - 23.0
     - 19.3
     - 60
   * - rx_clk insertion (ps)
     - 329.4
     - 242.0
     - 193.0
     - 380
   * - rx_clk skew (ps)
     - 55.0
     - 42.7
     - 36.9
     - 60
   * - worst hold slack, func and shift (ps)
     - +32.5
     - +15.6
     - +7.7
     - 0

Hold cells are 1,504 (140.7 um2, 1.4% of the cell area), of which 1,317 sit
on the lane inputs. SLVT cells are 1.2% and utilization is 66.3%.

Not yet passing in the whole run: the bench run test=table_change (a fault
of the top's GMP engine, which the partition's bench runs through), and with
it coverage and mutants; gate-level simulation fails that run and, from one
of its random start states, reports reg_ack rising in the first reg_clk
cycle, before the reset has acted at the top's register port.

P12: whole sign-off run
-----------------------

The chains now end on registers that the reset clears, so the four-state
reset check of the netlist sees every ``scan_out`` known after reset, and
the shift mode's lane budget counts from the test clock's pin as the
functional one does. The whole sign-off run on this layout, with the top's
RTL of commit ef5c85d in the bench, gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    SIGNOFF OPEN client_partition (not signed off): 25 passed; open: mutants

Its figures are in ``runs/signoff.csv``: setup slack +42.4 ps and hold
slack +7.1 ps over both modes and corners, 12.46 mW in the workload run,
0.27% of static IR drop, 9,793 um2 of cells. The eight surviving mutants
are listed in ``signoff/pending``.

P13: signed off
---------------

The partition was built again from an empty build folder at commit
d793c6d, whose bench catches the mutants that survived P12. The layout is
the same as P12's (same cells, slack and area), and the whole sign-off run
passed::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS client_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutant check caught 27 of 30 (90%, at least 85) and 18 of 20 control
mutants (90%, at least 70). Lines and branches are covered in full (652 and
218). Five mutants survived, each in the calendar, encoder or packer::

    rtl/part_slot_read.sv:28     'group == 4'(g)' inverted (u_calendar.u_check_active_read.selected)
    u_scrambler.first_word_last  stuck at 0 (u_packer.last_pipe)
    rtl/part_cal_check.sv:164    bit 6 of a constant inverted (u_calendar.u_check.best_low)
    rtl/part_encoder.sv:76       'next_lane_pipe[s] <= '0' stuck at 0 (u_encoder.next_lane_pipe)
    rtl/part_calendar.sv:189     'visit_phase == 3'd7' inverted (u_calendar.slot)

The figures are in
``runs/signoff.csv``: setup slack +42.4 ps and hold slack +7.1 ps over both
modes and corners, 12.46 mW in the workload run, 54.32 Gb/s of FC-800
throughput. The deck's DRC ran on 36 of the die's 162 windows, as sign-off
samples them, and LVS traced metal and vias to the cells' pins, since
ASAP7 has no LVS deck.

P14: the same layout, its GDS merged again
------------------------------------------

The partition's GDS was merged again from P13's DEF after P13 (the merge
writes a new file each time, so its checksum changed), and the top's levels
check then found no run of the partition that had judged that file. A
whole sign-off run on it, at commit 10425a5 with the layout of P13
unchanged (the DEF and the synthesized netlist have P13's checksums),
passed::

    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS client_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack (+42.4 ps), hold slack (+7.1 ps), power (12.46 mW) and
throughput (54.32 Gb/s) are those of P13. The two surviving mutants are
``u_scrambler.first_word_last`` stuck at 0 (``u_packer.last_pipe``) and bit
6 of a constant inverted at ``rtl/part_cal_check.sv:164``
(``u_calendar.u_check.best_low``), both among P13's five. With this run the
top's levels check passes on T21.

