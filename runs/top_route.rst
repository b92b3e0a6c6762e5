Top routing
===========

Runs T14 to T23 take ``skeena_map`` through the clock tree and detailed
routing, against the routed partition's abstract of P13.

T14: violations at the SRAM pin edges
-------------------------------------

T14 is T12's placement (commit d793c6d) with the top's own clock trunk of
T13. After the tree, core_clk has 590.4 ps of insertion at SS with 38.2 ps
of skew within the top and 64.3 ps across the levels, setup is +0.3 ps and
hold -27.9 ps at FF with 815 hold cells. Global routing ended with 6 gcell
edges short of a track. The detailed route rested at 3,547 violations::

    1374 Metal Spacing    599 Short    595 Lef58EolKeepOut
     450 Lef58SpacingEndOfLine    249 Cut Spacing    207 Corner Spacing

Of these, 3,336 lie within 1 um of the pin edges of the SRAMs of lanes 4
and 5 in every column (311 and 523 a column), and the other pin edges have
between 0 and 13. The router reached these pins with a via from M5 placed
on the pin itself, for example on ``rdata_out[10]`` of column 0, lane 5::

    - _043970_ ( u_column0.g_lane\[5\].u_sram.u_ram rdata_out[10] ) ...
      NEW M4 ( 136332 2076 ) VIA45

The pin is 24 nm wide on M4, and the SRAM's own VDD and VSS stripes on M4
start 24 nm inside it, so the via's M4 enclosure breaks their spacing. The
router does so where an M5 track (x = 0.012 + 0.048 k um) crosses the pin
8 nm from its outer edge, which was true of lanes 4 and 5 alone: the pins
of column 0, lane 4 span 119.620 to 119.644 um, with a track at 119.628.
Where no track crosses the pin, or one crosses it further in, the router
extends the wire on M4 and lands the via outside the SRAM. The M5 straps of
the core grid, which the trial routes had suspected, play no part.

A column of eight SRAMs routed alone with the same grid, pins and buffers
at each pin came out clean, as long as no track crossed a pin 8 nm from
its edge.

T15: pins between two M5 tracks
-------------------------------

The floorplan now places every SRAM exactly, with its pin centres on M4
tracks and midway between two M5 tracks, 12 nm from each. The pairs of
lanes 2 and 3 then stood 8 nm apart, closer than the M1 to M3 blockages of
the two SRAMs may be (12 of the violations below), so the second SRAM of a
pair keeps at least 40 nm of gap.

.. list-table::
   :header-rows: 1

   * - figure
     - T14
     - T15
   * - setup after placement, SS (ps)
     - -46.5
     - -11.0
   * - core_clk insertion at SS (ps)
     - 590.4
     - 599.2
   * - core_clk skew, within the top and across levels, SS (ps)
     - 38.2, 64.3
     - 34.2, 61.2
   * - setup and hold after the tree (ps)
     - +0.3, -27.9
     - +0.1, +6.7
   * - gcell edges short of a track after global routing
     - 6
     - 3
   * - router violations after detailed routing
     - 3,547
     - 82
   * - setup and hold after routing (ps)
     - +29.2, -45.8
     - +0.7, +5.1

The 82 violations were 12 between paired SRAMs, 28 shorts, 18 cut
spacings on V4 to V6 and end-of-line faults on M4 to M6, most of them over
or beside the SRAMs of lanes 2 and 3 in column 3. The router's own advice
was fewer wires over the blocks or thinner supply straps across them. The
final stage refused to extract the layout with 41 shorts left.

Two ECO trials on T15's routed database showed that the router does not
clear them by itself. A further call on its own wires went from 82 to 72
violations, and taking up the wires of the 64 nets named and routing them
anew left 142. Beside the SRAM pin edges, 5,460 cells stood within 1.0 to
1.5 um of an edge, which is as close as the rows reach, so the 210 pins of
each edge share the few vertical tracks that the cells' own pins leave.

T16: clear rows and thinner straps at the SRAMs
-----------------------------------------------

T16 (commit 89a4148) keeps the rows 3 um clear of every SRAM pin edge, in
place of 1 um, and spaces the SRAMs' M5 straps at 4 um in place of 2 um, and
adds the ECO stage: a further call of the router on its own wires, then the
nets still named are routed anew.

.. list-table::
   :header-rows: 1

   * - figure
     - T15
     - T16
   * - setup after placement, SS (ps)
     - -11.0
     - -1.5
   * - utilization after placement
     - 65.4%
     - 65.3%
   * - core_clk insertion at SS (ps)
     - 599.2
     - 589.7
   * - core_clk skew, within the top and across levels, SS (ps)
     - 34.2, 61.2
     - 35.8, 63.4
   * - gcell edges short of a track after global routing
     - 3
     - 7
   * - router violations after detailed routing
     - 82
     - 78
   * - setup and hold after routing (ps)
     - +0.7, +5.1
     - +1.0, +4.1
   * - violations after the ECO's first and second round
     - 
     - 78, 111

The 78 violations no longer gather at a few SRAMs, but each of them lies
within 2 um of an SRAM's pin edge, most inside the SRAM's outline: shorts
and cut spacings on M6 and V5 to V6 over the pin edge, and M4 wires that
reach past a pin onto the SRAM's supply stripes (16 name an SRAM). Taking up
the wires of the 66 nets named made the count worse, as in T15. The final
stage refused to extract the layout with 48 shorts, so the top has no
final netlist, parasitics or GDS, and no sign-off run of its routed layout
was made.

.. image:: pictures/skeena_map_eco.png
   :alt: routed top of T16 after the ECO, drawn as placement density with its signal layers: the four partitions along the north edge, the street, and the SRAM pairs along the south edge

T17 and T18: engines kept for the equivalence proof
---------------------------------------------------

From T17 on, synthesis keeps ``gmp_engine`` with the ports of the RTL, so
that the top's equivalence can be proved unit by unit (records in
``top_equiv``). The top then synthesizes to 213,634 cells in place of
218,257. T17 also moved the line pins off the SRAMs into the channels
between the SRAM pairs, so that no line wire comes down over an SRAM. That
change cost 19 ps of setup after placement and 1.6 points of utilization and
was not kept, so T18 (commit 8fca4d4) differs from T16 in its synthesis
alone.

.. list-table::
   :header-rows: 1

   * - figure
     - T16
     - T17
     - T18
   * - setup after placement, SS (ps)
     - -1.5
     - -19.0
     - 0.0
   * - utilization after placement
     - 65.3%
     - 66.5%
     - 64.9%
   * - core_clk insertion at SS (ps)
     - 589.7
     - 598.4
     - 598.6
   * - core_clk skew, within the top and across levels, SS (ps)
     - 35.8, 63.4
     - 40.6, 61.4
     - 42.3, 72.1
   * - gcell edges short of a track after global routing
     - 7
     - 6
     - 5
   * - router violations after detailed routing
     - 78
     - 132
     - 76
   * - setup and hold after routing (ps)
     - +1.0, +4.1
     - +1.2, -15.0
     - 0.0, +6.7
   * - violations after the ECO's first and second round
     - 78, 111
     - 110, 150
     - 63, 58
   * - faults that extraction refused
     - 48
     - 54
     - 15

Of T18's 58 faults after the ECO, 21 lie at SRAM pin edges as before, and 37
at the south edge of the partitions, a class that T16 did not have. The
smaller synthesis gave a die 1.08 um lower, and the partitions' south edge
came to lie 51 nm above a pair of M6 supply straps (93.093 to 93.381 um
against an edge at 93.432 um). The wires of the partitions' south pins then
broke spacing to the strap and ran into the partition's outline::

    Short          net:_07893_ inst:u_partition0   M5 (92.928, 93.432) - (92.952, 93.547)
    Metal Spacing  net:_07893_ net:VDD             M6 (92.917, 93.381) - (92.986, 93.440)

Taking up, in a second ECO round, the wires of every net with a pin of a
block within 1.5 um of a marker, and routing them anew, made the count grow
with each round (T17's routed layout: 132, then 337, 1,069 and 1,397 after
three rounds), so the ECO stays as it was.

T18R: SRAM pins reached from the side
-------------------------------------

T18R routes T18's clock tree again with routing obstructions on V4, M5 and
V5 over the first 2 um inside each SRAM's pin edge (commit bc20008), so that
the router reaches each pin along its own M4 track from the channel and puts
no via on it. It ran in a scratch folder from T18's ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T18R
   * - gcell edges short of a track after global routing
     - 5
     - 3
   * - router violations after detailed routing
     - 76
     - 44
   * - of them at SRAM pin edges
     - 39
     - 0
   * - setup and hold after routing (ps)
     - 0.0, +6.7
     - +0.6, +6.6
   * - violations after the ECO
     - 58
     - 40, all at the partitions' south edge

The SRAM pin edges are clean. T19 adds a floorplan rule that keeps the
partitions' south edge 2.7 to 4.7 um above the M6 strap pitch, where T16's
edge lay (commit 9579b34), which grows the die back to T16's 180.36 um.

T19: routed clean
-----------------

T19 (commit 9579b34) is the full flow with both changes: the SRAM pins are
reached from the side, and the partitions' south edge lies at 94.512 um,
1.13 um above the nearest M6 strap pair, as in T16. The die is 180.36 um
high.

.. list-table::
   :header-rows: 1

   * - figure
     - T18
     - T19
   * - setup after placement, SS (ps)
     - 0.0
     - 0.0
   * - utilization after placement
     - 64.9%
     - 63.5%
   * - core_clk insertion at SS (ps)
     - 598.6
     - 589.7
   * - core_clk skew, within the top and across levels, SS (ps)
     - 42.3, 72.1
     - 41.9, 65.1
   * - hold cells after the tree
     -
     - 1,921, 0.36% of cell area
   * - gcell edges short of a track after global routing
     - 5
     - 2
   * - router violations after detailed routing
     - 76
     - 0
   * - setup and hold after routing, estimated wires (ps)
     - 0.0, +6.7
     - 0.0, +6.0
   * - violations after the ECO
     - 58
     - 0

The detailed route ends with no violation and no antenna fault, the ECO
finds nothing to do, and the final stage extracts the layout and writes the
netlist, the SPEF and, after the merge, the GDS. On the extracted wires the
layout tool's timer reads, in the functional and shift modes together::

    final: slow worst setup slack 0.0 ps, worst hold slack 14.4 ps
    final: typical worst setup slack 119.9 ps, worst hold slack 12.5 ps
    final: fast worst setup slack 182.6 ps, worst hold slack 6.0 ps

Timing repair stops at a slack of 0.0 ps at SS, so the top has no setup
margin left for what sign-off's own extraction reads otherwise.

Sign-off ran on T19's layout in two groups of items, one at a time, since a
whole run of the top was not tried at 213,634 cells. The group of slack and
electrical took 94 minutes (sign-off's own extraction, func and shift at SS,
TT and FF)::

    FAIL  electrical   13 of 14 items passed, 5636 s
            fail pending/*: nothing fails under the pending row skeena_map:electrical: remove the row
    OPEN  slack        39 of 42 items passed, 5640 s
            fail hold/shift/SS: -0.16281 ns (at least 0), u_register_port.held_addr[13]$_DFFE_PP_/QN
              to u_register_decoder.bus_target[0]$_DFF_P_/D; 8 of 92799 endpoints miss
            fail hold/shift/TT: -0.13444 ns ..., 24 of 92799 endpoints miss
            fail hold/shift/FF: -0.12229 ns ..., 36 of 92799 endpoints miss
    figures: period_ns=0.7407 setup_slack_ns=0.004917 hold_slack_ns=-0.16281

The electrical limits pass (its only failure is the stale pending row), and
so do setup at every corner and hold in the functional mode. Hold in shift
fails on the register port's crossing from reg_clk to core_clk. In shift
one test clock drives every clock pin, so the crossing is timed as a path
of one clock, and core_clk's tree (about 560 ps at SS) is far later than
reg_clk's (about 140 ps). The flow repairs hold in both modes, but these
paths went unrepaired; why is not yet known. The project's own TT check
reads -280.2 ps on the same paths.

The second group (routing, constrained, sdc, macros and grid) passed grid
(2,080 s), and was stopped unfinished after 86 minutes, with its routing
check still narrowing down markers that its first tiles had shown. The own
checks of the final layout pass the scan shift simulation (53 chains found),
clock slew, hold cells (0.4%) and SLVT share (15.9%), and fail core_clk skew
at SS (60.9 ps against 60), hold at TT in shift and utilization (64.6%).

T20: the trunk's wires seen by sign-off, and reg_clk's own test clock
----------------------------------------------------------------------

Two causes lay behind T19's shift hold misses.

- Sign-off's timer read no wire on the 38 nets of the core_clk trunk. Each
  net bore the name of the buffer driving it, so a SPEF node such as
  ``core_clk_trunk_stem_4:90`` read as pin 90 of that buffer (STA-1652, pin
  not found). Sign-off saw 2.3 fF on ``core_clk_trunk_stem_1`` where its own
  extraction holds 15.8 fF, and core_clk reached
  ``u_register_decoder.bus_target[0]`` at 284 ps at TT against 429 ps in the
  layout tool's timer, which read the same nets whole. The tree stage now
  renames these nets (``NAME_net``); sign-off's logs of T20 and T21 have no
  STA-1652.
- In shift one test clock drove all six clock pins, so the register
  handshake between reg_clk (about 80 ps of insertion at TT) and core_clk
  (about 430 ps) was timed for hold as a path of one clock. The flow's hold
  repair in its shift scenes began at -383.7 ps and stopped at -352.4 ps
  (RSZ-0064), since the functional bound of one core cycle on the same paths
  left no room: ``held_addr`` to ``bus_addr`` took eight delay cells and kept
  4.9 ps of setup at SS. reg_clk is asynchronous to core_clk, and its chain
  (``scan_in[52]``) shifts on its own, so reg_clk got a test clock of its
  own, and the crossing keeps its functional bound with no hold check, as
  in func.

T20 (commit 4a89b32) reran the flow from the grid. Hold repair after the
tree now met every endpoint with 1,101 delay cells (T19: 1,921, and 533
endpoints left). The router ended with no violation, the ECO found none,
and the final timer read -1.9 ps of setup at SS and +9.5 ps of hold at FF.
Sign-off's layout group (routing, placement, macros, grid, antenna) passed
every item on T20's layout; its only failures were the pending rows that
no longer failed. Routing took 1,732 s (0 of 295,438 nets open, 0
violations).

The own checks of T20 passed hold at TT in both modes (+12.5 ps) and failed
core_clk skew at SS (65.3 ps), utilization (64.3%), and, in flat timing,
rx insertion at SS (431.1 to 439.7 ps against 380) and hold in shift
(-117.8 ps at TT, -124.5 ps at FF, on the partitions' pointer
synchronizers, ``write_gray`` to ``u_write_sync.stage1``).

- rx insertion: the rx pins stood straight above the partitions' rx pins,
  where no rows lie, so the buffer at each pin was legalized below the
  partition and its wire ran about 175 um down and back up: 125 ps at SS of
  the top's share.
- flat shift hold: one test clock drove rx_clk and core_clk, and the top
  delivers the partitions' rx pins about 180 ps before their core pins at
  SS. The rx insertion limit and core_clk's 310 ps at the partition pins
  leave no room to close this by the trees.

A sign-off timing run on T20 was stopped: its sessions read the committed
constraints as each starts, and the shift constraints changed while it ran.

T21: rx pins in the channels, a test clock on each clock pin
------------------------------------------------------------

T21 (commit 7ed10bd) places each rx_clk pin on an M5 track in the middle of
the channel east of its partition, where rows reach the north edge, and its
buffer beside the pin. In shift each functional clock pin has a test clock
of its own (``test_clk``, ``test_rx_clk0`` to ``test_rx_clk3``,
``test_reg_clk``); the partitions' rx chains and lane pins count from their
rx test clock, and flat timing in shift bounds the crossings inside the
partitions as the functional constraints do.

.. list-table:: T20 and T21
   :header-rows: 1

   * - figure
     - T20
     - T21
   * - hold cells after the tree
     - 1,101
     - 767
   * - setup, hold after routing, final extraction, layout timer (ps)
     - -1.9 at SS, +9.5 at FF
     - +6.2 at SS, +10.1 at FF
   * - router violations after the ECO
     - 0
     - 0
   * - core_clk skew at SS within the top (own check, ps)
     - 65.3
     - 56.0
   * - rx insertion at SS, flat (ps)
     - 431.1 to 439.7
     - 399.8 to 425.0
   * - flat setup at SS in func (ps)
     - +6.3
     - -17.7
   * - flat hold at TT and FF in shift (ps)
     - -117.8, -124.5
     - +12.6, +8.2
   * - hold at TT, func and shift (ps)
     - +12.5, +12.5
     - +12.6, +12.6
   * - hold cells, own count (share of cell area)
     - 2,779 (0.4%)
     - 3,123 (0.5%)
   * - SLVT share
     - 16.8%
     - 16.8%
   * - utilization after routing
     - 64.3%
     - 64.3%

The rx buffers of partitions 0, 2 and 3 stand within 9 um of their pins;
that of partition 1 was legalized 32 um below its pin, where the channel's
rows were full, and rx_clk1 has the latest insertion (425.0 ps). The
top's share of rx insertion at SS is still 88 to 113 ps against the 68 ps
that the partition's own 312 ps leaves, so rx insertion at SS stays a miss.
Flat setup at SS misses on the output ``line_data2[88]`` from
``u_engine2.u_output``: flat timing places the port budget at the mean
arrival over the partitions' registers too (its reference, a register of
``u_partition2``, at 481.6 ps), and reads 23.9 ps less than the layout
tool's block view (+6.2 ps).

Sign-off of T21
^^^^^^^^^^^^^^^

Sign-off ran on T21's layout in groups of items, each in a run of its own
(``--only``, ``--out build/signoff/skeena_map.T21_*``), side by side, since a
whole run was not tried at this size. Every item of these groups passed;
each group's only failures were the pending rows of items that no longer
fail, which were then removed:

.. list-table:: sign-off of T21, by group
   :header-rows: 1

   * - group
     - items passed
     - time
   * - layout
     - routing (0 of 295,438 nets open, 0 violations), placement, macros, grid; antenna has no rules in the kit
     - 1,748 s
   * - power
     - power (135.7 mW on the run test=workload at TT), ir (0.57% on VDD, 0.59% on VSS, at most 2%)
     - 2,055 s
   * - lvs
     - lvs (the kit has no deck: metal and vias traced to the cells' pins; the partitions are traced to their pins)
     - 883 s
   * - gatesim
     - gatesim (22 items: the bench on T21's final netlist)
     - 1,548 s
   * - drc
     - drc (the deck on 289 of the die's 1,444 windows, as sign-off samples them; 167,792 markers in 16 rules that stock blocks break too are not judged)
     - 4,400 s
   * - rtl
     - design, structure, equiv, crossings, rtl; size and levels open
     - 1,314 s
   * - timing
     - slack (42 of 42), electrical (13), parasitics, corners; clocks, sdc, constrained and exceptions still running at the time of writing
     - 5,460 s for the first four

Sign-off's slack on its own extraction of T21 (worst path of each mode and
corner, in ps)::

    func   SS setup +11.4  hold +8.1    shift  SS setup +192.4  hold +8.1
    func   TT setup +148.2 hold +8.3    shift  TT setup +360.2  hold +8.3
    func   FF setup +212.2 hold +8.5    shift  FF setup +452.7  hold +8.5

Size stays open (211,150 cells by sign-off's count, at most 102,000).
Levels first failed: the partition's GDS had been merged again after its
whole run P13, from the same DEF, so no run of the partition had judged
that file. After the partition's whole run P14 on it, levels passes (49 s,
``build/signoff/skeena_map.T21_levels``).

T22 and T23: rx pins above the partitions, a taller die, delay cells for hold
-----------------------------------------------------------------------------

T21 left three own checks open, each with a cause in the layout:

- rx insertion at SS: the top's pin, buffer and wire took 88 to 113 ps
  ahead of the partition's own tree of up to 312 ps.
- flat setup at SS: the failing output ``line_data2[88]`` ran through five
  repair buffers, three of them lvt delay cells (HB1xp67, 30 to 53 ps each),
  two of them legalized 15 and 35 um north of the SRAM row B gap that holds
  the flop and the pin.
- utilization: the routed cells and taps came to 1.19 times the scan
  netlist's area, where the floorplan planned 1.12.

T22 (commit f245f38) puts each rx_clk pin straight above its partition pin
again, and the tree stage leaves a clock port unbuffered when it feeds only
block pins within 5 um, so the driver outside sees the partition pin
1.5 um away. ``area_growth`` goes to the measured 1.19, which makes the die
185.8 um tall instead of 180.4. T23 (commit a9a721d) is the whole top again
with the delay cells kept for the tree's hold repair alone, since on T22
four of them lay on ``line_data1[4]``, which then missed by 2.1 ps in flat
timing.

.. list-table:: T21 to T23 (own checks and the layout timer)
   :header-rows: 1

   * - figure
     - T21
     - T22
     - T23
   * - die (um)
     - 758.9 x 180.4
     - 758.9 x 185.8
     - 758.9 x 185.8
   * - utilization after placement, after routing
     - 65.6%, 64.3%
     - 62.2%, 61.4%
     - 60.3%, 61.1%
   * - hold cells after the tree
     - 767
     - 955
     - 789
   * - global route overflow, last pass
     - 2 edges
     - 36 edges
     - 1 edge
   * - setup at SS, hold at FF after routing, layout timer (ps)
     - +6.2, +10.1
     - -1.2, +9.1
     - +1.6, +7.7
   * - router violations after the ECO
     - 0
     - 0
     - 0
   * - rx insertion at SS, flat (ps)
     - 399.8 to 425.0
     - 342.9 to 343.0
     - 342.9 to 343.0
   * - flat setup at SS in func (ps)
     - -17.7
     - -2.1
     - +5.4
   * - core_clk insertion and skew at SS, within the top (ps)
     - 587.5, 56.0
     - 
     - 559.2, 54.3
   * - hold cells, own count (share of cell area)
     - 3,123 (0.5%)
     - 
     - 2,989 (0.5%)
   * - SLVT share
     - 16.8%
     - 
     - 14.2%

The partition's rx_clk pin is now reached 6.3 ps after the port at SS, and
flat rx insertion is the partition's own tree plus the outside driver. On
T23 every own check of the final layout passes (``make checks``,
``make check-flat``): flat setup at SS is +5.4 ps in func and +208.7 ps in
shift, flat hold +15.5 ps at TT and +8.2 ps at FF, and core_clk skew
across the levels 63.1 ps at SS. T22's figures left blank were not
measured; its layout is kept only as the cause of T23's change.

Sign-off of T23
^^^^^^^^^^^^^^^

Sign-off ran on T23's layout in groups of items, each in a run of its own
(``--only``, ``--out build/signoff/skeena_map.T23_*``), side by side. When
the own scan and equivalence runs joined them, the machine ran out of
memory, and the drc, lvs and power groups and one timing session were
killed; each was run again, and the results below are those of the second
runs.

.. list-table:: sign-off of T23, by group
   :header-rows: 1

   * - group
     - items
     - time
   * - layout
     - routing (0 of 292,778 nets open, 0 violations, 0 shorts), placement, macros, grid pass; antenna has no rules in the kit
     - 2,048 s
   * - power
     - power (186.0 mW on the run test=workload at TT) and ir (0.73% on VDD, 0.81% on VSS, at most 2%) pass
     - 2,291 s
   * - lvs
     - lvs passes (the kit has no deck: metal and vias traced to the cells' pins; the partitions are traced to their pins)
     - 916 s
   * - drc
     - drc passes (the deck on 289 of the die's 1,444 windows, as sign-off samples them; 170,326 markers in 16 rules that stock blocks break too are not judged)
     - 5,020 s
   * - gatesim
     - gatesim passes (22 items: the bench on T23's final netlist)
     - 1,349 s
   * - rtl
     - design, equiv, rtl, structure, crossings pass; size open (211,150 cells, at most 102,000)
     - 1,530 s
   * - levels
     - levels passes, against the partition's run P14
     - 39 s
   * - timing
     - slack (42 of 42), electrical (13), parasitics, corners pass; clocks, sdc, constrained and exceptions not run
     - 6,078 s
   * - early, on the routed DEF
     - sdc (25), constrained (19), exceptions (3) and placement pass
     - 1,290 s

Power reads 186.0 mW where T21 read 135.7 mW. The cells of the top draw
104.2 mW against 103.7 mW on T21, and the macros 89.3 mW against 39.5 mW:
sign-off now counts each partition at the 12.46 mW of its own run P14
(49.8 mW for four), where on T21 it had only what their Liberty views
state.

Sign-off's slack on its own extraction of T23 (worst path of each mode and
corner, in ps)::

    func   SS setup +8.2   hold +25.4   shift  SS setup +223.3  hold +25.4
    func   TT setup +170.2 hold +15.7   shift  TT setup +387.0  hold +15.7
    func   FF setup +228.9 hold +8.0    shift  FF setup +473.7  hold +8.0

The worst func path at SS runs inside ``u_engine2``, from the sequencer to
the requester; the line outputs keep +62.7 ps. Setup at SS is 3.2 ps less
than T21's, and the layout timer read +1.6 ps on the same layout.

T24 and T25: the 6:1 outline
----------------------------

The specification fixes an outline of about 6:1 at RTL freeze, and T23's
die was 4.1:1, as tall as the engines' area needed at the row's width. The
floorplan now takes the die's area from the scan netlist, the routed growth
and the 62% target, and its width from the aspect of six (Plan, section
Outline). Earlier trials, on a die of 916.164 x 153.360 um
(5.97:1), decided the placement. Their logs were not kept, so only their
figures stand here.

.. list-table:: 6:1 trials (setup at SS after placement unless named)
   :header-rows: 1

   * - row of partitions
     - placement density
     - result
   * - centred, 10 um channels
     - 0.70
     - -192.7 ps, TNS -70.4 ns. Engines 0 and 3 were pushed to the die's
       ends, with paths of 480 um and a read network of 674 um.
   * - spread at one pitch
     - 0.70
     - -88.4 ps, TNS -5.1 ns
   * - spread
     - 0.80
     - -54.6 ps, TNS -2.1 ns
   * - spread
     - 0.90
     - -25.1 ps at placement. Routed, -44.6 ps on 20 line outputs, each
       behind six buffers from its register
   * - spread
     - 0.85
     - 0.0 ps at placement. Routed, -18.5 ps on line outputs and on the
       column 2 SRAM paths

At 0.90 the tree's balance also overshot partitions 1 and 2 by about 11 ps,
because a long chain of delay cells took 14 ps a cell against a step of
12.4 ps. The trunk now stops a partition feed one cell short in its first
round and tops it up in the second.

T24 ran the flow of commit 8862bde with a growth of 1.19, without the
trunk's nets kept from repairs and without the ECO's swap. It reached GDS
with no router violation, +0.3 ps of setup at SS and +6.2 ps of hold at FF
in the layout timer. Two own checks failed:

- flat core_clk insertion at SS, 659.3 ps against 650. Partition 0's
  ``core_clk`` pin came 389.0 ps after the port, the others 355.2 to
  359.7 ps. The repair after routing had put a slew buffer
  (``load_slew317149``, BUFx4f, 46.0 ps) on the trunk's wire to
  partition 0's feed, after the tree had been balanced.
- utilization, 62.5% against 62%: the routed cells and taps came to 1.212
  times the scan netlist's area, where the floorplan planned 1.19.

T25 keeps the trunk's nets from later repairs, as its cells already were,
and plans with a growth of 1.22, which widens the die to 921.618 um. The
ECO stage then swaps the logic cells of the paths within 20 ps of setup at
SS to their slvt twins, which share the footprint and pins, so no wire
moves. Without the swap, flat timing read -12.1 ps on ``line_data2[42]``
where the layout timer read +2.9 ps: the two choose different registers
at the mean clock arrival for the port budget (505.4 and 513.6 ps at SS),
and the common clock path differs by 6.7 ps::

    eco: before the swap, setup 1.8 ps at SS, hold 9.8 ps at FF
    eco: round 1, 6 paths within 20 ps, 47 cells to slvt, setup 20.2 ps at SS, hold 9.8 ps at FF

.. list-table:: T24 and T25 (own checks and the layout timer)
   :header-rows: 1

   * - figure
     - T24
     - T25
   * - die (um)
     - 916.164 x 153.360 (5.97:1)
     - 921.618 x 153.900 (5.99:1)
   * - setup at SS after placement, after the tree (ps)
     - +8.3, +15.7
     - -48.3, +20.0
   * - global route: setup at SS, overflow in the last pass
     - -182.2 ps, 2 edges
     - -213.3 ps, 1 edge
   * - setup at SS, hold at FF after routing, layout timer (ps)
     - +0.3, +6.2
     - +1.8, +9.8 (+20.2, +9.8 after the ECO)
   * - router violations after the ECO
     - 0
     - 0
   * - core_clk insertion at SS, flat (ps)
     - 659.3
     - 625.2
   * - core_clk skew at SS, within the top and across levels (ps)
     - 40.8, 91.6
     - 48.1, 65.9
   * - flat setup at SS in func (ps)
     - +0.3
     - +11.7 (-12.1 before the ECO)
   * - utilization after routing
     - 62.5%
     - 61.1%
   * - hold cells (share of cell area), SLVT share
     - 0.2%, 26.3%
     - 0.5% (2,818 cells), 24.6%

Every own check of the final layout passes on T25 (``make checks`` on the
layout before the ECO, then the top's checks and ``make check-flat`` again
after it; the partition is unchanged): flat setup at SS is +11.7 ps in func
and +181.8 ps in shift, flat hold +19.6 ps at TT and +8.2 ps at FF. The
scan shift simulation (``make scan-shift``, 53 chains of the top and 11 of
the partition), the four-state reset check (``make xcheck``) and the
equivalence proofs (``make equiv``, the routed top against its RTL with the
engine proved as a unit) pass on T25's final netlist.

One figure of the plan is missed. After the tree, every SRAM clock leads
its interface registers, but the 8 clocks of column 0 lead by 41.3 to
44.0 ps at FF, under the plan's 45 ps (the other 56 lie within 45 to
180 ps at FF and SS). The bound stands for the SRAM's hold, which sign-off
times directly and which passes at FF.

Sign-off of T25
^^^^^^^^^^^^^^^

The partition was rebuilt from the same flow for this machine, and its
whole run P15 (``build/signoff/client_partition``, 41 minutes at ``-j 6``)
passes with the figures of P13. Sign-off then ran on T25's layout in
groups, each in a run of its own (``--only``, ``--out
build/signoff/skeena_map.T25_*``), side by side. The layout and lvs groups
were killed when the machine ran out of memory (12.7 and 23.0 GB of the
47 GB) and were run again after the others; the results below are those of
the second runs.

.. list-table:: sign-off of T25, by group
   :header-rows: 1

   * - group
     - items
     - time
   * - layout
     - routing (0 of 300,623 nets open, 0 violations, 0 shorts), placement, macros, grid pass; antenna has no rules in the kit
     - 2,465 s
   * - power
     - power (191.8 mW on the run test=workload at TT) and ir (0.89% on VDD, 1.04% on VSS, at most 2%) pass
     - 3,380 s
   * - lvs
     - lvs passes (the kit has no deck: metal and vias traced to the cells' pins; the partitions are traced to their pins)
     - 1,008 s
   * - drc
     - drc passes (the deck on 298 of the die's 1,488 windows, as sign-off samples them; 195,208 markers in 16 rules that stock blocks break too are not judged)
     - 6,347 s
   * - gatesim
     - gatesim passes (22 items: the bench on T25's final netlist)
     - 2,590 s
   * - rtl
     - design, equiv, rtl, structure, crossings pass; size open (211,150 cells, at most 102,000)
     - 1,985 s
   * - levels
     - levels passes, against the partition's run P15
     - 65 s
   * - timing
     - slack (42 of 42), electrical (13), parasitics, corners pass; clocks, sdc, constrained and exceptions not run
     - 7,452 s
   * - early, on the routed DEF
     - sdc (25), constrained (19), exceptions (3) and placement pass
     - 1,886 s

Power reads 191.8 mW where T23 read 186.0 mW: the macros draw the same
89.3 mW, and the top's cells 102.5 mW against 104.2 mW, with clock power at
43.7 mW. Sign-off's slack on its own extraction of T25 (worst path of each
mode and corner, in ps)::

    func   SS setup +23.7  hold +29.4   shift  SS setup +192.8  hold +29.4
    func   TT setup +142.6 hold +18.8   shift  TT setup +361.2  hold +18.8
    func   FF setup +193.4 hold +9.9    shift  FF setup +456.5  hold +9.9

The worst func path at SS writes ``u_column2.write_data[17]`` into the
SRAM of column 2, lane 0, and the line outputs keep +48.8 ps
(``line_data2[42]``). Setup at SS is 15.5 ps more than T23's.

Whole sign-off run of T25
^^^^^^^^^^^^^^^^^^^^^^^^^

A whole ``signoff run`` of the top (``-j 6``, with ``--record``) was started
on T25's layout and the committed files of d5f20ce, with the four rows of
the constraint audit taken out of ``signoff/pending`` for it. It was stopped
after 3 hours 21 minutes, in the constraint audit of the shift mode:

.. list-table:: whole run of T25, in the order the checks ended
   :header-rows: 1

   * - checks
     - result
     - ended after (s)
   * - lock, design, structure, bench, equiv, coverage
     - pass (the bench's runs took 50 s in all)
     - 0 to 444
   * - gatesim, rtl, mutants
     - pass
     - 1,474 to 2,253
   * - grid, power, macros, placement, crossings
     - pass
     - 3,926 to 7,185
   * - electrical, parasitics, slack, corners
     - pass (42 of 42 slack items)
     - 8,318 to 8,345
   * - drc
     - pass (298 of 1,488 windows)
     - 11,217
   * - size
     - open (211,150 cells, at most 102,000)
     - 63
   * - routing, ir, lvs, levels, clocks, sdc, constrained, exceptions, goals, faults, record
     - not reached
     - 

Two properties of the command decide the time of a whole run at this size.
It runs its steps on the database one at a time, as its memory estimate
for T25's 515 MB database allows no second one beside it, so the six timing
sessions took 16 to 19 minutes each, in turn. And the constraint audit
that judges clocks, sdc, constrained and exceptions searches the paths
from each input bit on its own, before and after the path exceptions,
where an early run groups the bits of a bus (83 groups for func's 1,305
input bits). A search from one input bit on the routed top was timed in
the same timer, with the libraries, SPEF and SDC of func at SS::

    full timing update           219.5 s
    from lane_data0[0]            10.5 s   2 endpoints
    from lane_valid0[5]           12.2 s   2 endpoints
    to line_data2[42]              0.03 s  2 endpoints

Each search from an input times the whole top again, so the audit takes
about 2 x 1,305 x 11 s, or 8 hours, in each mode, and a whole run about a
day. The shift audit had reached ``lane_data0`` after 59 minutes when the
run was stopped. The four items stay in ``signoff/pending`` with reasons
that begin with 'tool:'. Sign-off's early run on T25's routed DEF passes
sdc, constrained and exceptions, and the own clock checks pass on T25.
The whole run's results agree with the group runs above on every check
that both reached. A run of the bench, goals and faults alone on the same
files (``build/signoff/skeena_map.T25_goals``) passes goals with 54.32 Gb/s
of FC-800 throughput, at least 54.0, and finds no fault listed.

Bench of commit a9cdd24
^^^^^^^^^^^^^^^^^^^^^^^

The bench was made faster in its own code and its waits, with the same
checks and the same workload (``tb/README.rst``). On the unchanged layouts,
the partition's whole run P16 (``build/signoff/client_partition.P16``, 27
minutes at ``-j 6``) gives ``SIGNOFF PASS client_partition`` with P15's
figures, and its record check finds all 16 figures of ``runs/signoff.csv``
again. Its bench takes 33.0 s and its mutants score 93.3%. The top's
gatesim passes on T25 with the new bench in 730 s, against 1,474 s in the
whole run. The bench's eleven runs also pass in the four-state
simulator (``tools/``).

Not run
-------

Extraction, the GDS merge, the own checks and every sign-off check of the
routed top, up to T18R. A whole sign-off run of the top to its end (the
run of T25 was stopped in its constraint audit, above). On
T22, sign-off's groups and most own checks (its flat timing ran). On T21
and T23, sign-off's bench, coverage and mutants items (CI runs them on the
RTL), and the timing group's clocks, sdc, constrained and exceptions items,
whose constraint audit was stopped on T21 after 646 of func's 1,843 ports
at SS in 117 minutes and was not started on T23. On T25, the whole run did
not reach routing, ir, lvs, levels, goals, faults and record. The group
runs above pass the first four and goals, and record was not run on the top. What stays open is in
``signoff/pending``.
