Runs
====

Every layout run that decided something, in order. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) in the functional mode with 5% derates and
the specification's uncertainty, on placed wires with ideal clocks up to
placement, and with the built tree from the clock tree on (at global route,
on the estimated wires of the global routes). Hold is the worst hold slack at
the fast corner (FF) after hold repair. Overflow and DRC read "not run" until
routing reaches them. Area is the placed cell area without macros;
utilization is as the plan defines it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells placed
     - area (um2)
     - utilization
     - record
   * - P1
     - client_partition
     - depth 144
     - global placement, stopped
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`partition_placement`
   * - P2
     - client_partition
     - e6b980b
     - placement and repair
     - 0 (worst +57.1)
     - 0
     - not run
     - not run
     - not run
     - 41,530
     - 9,297
     - 64.4%
     - :doc:`partition_placement`
   * - P3
     - client_partition
     - f5179a7
     - placement and repair, abstract
     - 0 (worst +60.0)
     - 0
     - not run
     - not run
     - not run
     - 41,585
     - 9,288
     - 64.3%
     - :doc:`partition_placement`
   * - T1
     - skeena_map
     - 22:21 snapshot
     - power grid, stopped
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`top_placement`
   * - T2
     - skeena_map
     - 22:21 snapshot
     - placement and repair
     - -258
     - -395
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`top_placement`
   * - T3
     - skeena_map
     - e6b980b
     - placement and repair
     - -267
     - -376.6
     - not run
     - not run
     - not run
     - 
     - 
     - 61.7%
     - :doc:`top_placement`
   * - T4
     - skeena_map
     - f5179a7
     - placement and repair
     - -124.3
     - -143.1
     - not run
     - not run
     - not run
     - 273,587
     - 39,066
     - 64.2%
     - :doc:`top_placement`
   * - T5
     - skeena_map
     - 78b7ba8
     - placement and repair
     - 0 (worst +3.1)
     - 0
     - not run
     - not run
     - not run
     - 275,022
     - 38,168
     - 62.3%
     - :doc:`top_placement`
   * - P4
     - client_partition
     - 78b7ba8 with the reset select
     - clock tree, global route
     - 0 (worst +36.9)
     - 0
     - +2.8 ps at FF, 7,557 buffers
     - 0
     - not run
     - 51,873
     - 10,244
     - 70.9%
     - :doc:`clock_tree`
   * - P5
     - client_partition
     - ed83fc1
     - clock tree, global route
     - 0 (worst +65.3)
     - 0
     - +2.6 ps at FF, 6,779 buffers
     - 0
     - not run
     - 52,238
     - 10,268
     - 71.1%
     - :doc:`clock_tree`
   * - T6
     - skeena_map
     - ed83fc1
     - clock tree, missed
     - -1558
     - -701
     - -2040 ps at FF, 53,079 buffers
     - not run
     - not run
     - 
     - 43,010
     - 
     - :doc:`clock_tree`
   * - T7
     - skeena_map
     - ed83fc1
     - clock tree, missed
     - -702 (tree only)
     - -201
     - -2040 ps at FF (tree only)
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`clock_tree`
   * - P6
     - client_partition
     - 9a41469
     - placement and repair
     - 0 (worst +68.7)
     - 0
     - not run
     - not run
     - not run
     - 42,496
     - 9,344
     - 64.6%
     - :doc:`partition_placement`
   * - T8
     - skeena_map
     - 9a41469
     - placement and repair
     - 0 (worst +8.6)
     - 0
     - not run
     - not run
     - not run
     - 265,668
     - 37,996
     - 63.2%
     - :doc:`top_placement`
   * - P7
     - client_partition
     - 9a41469
     - clock tree
     - 0 (worst +62.7)
     - 0
     - +7.0 ps at FF, 7,403 buffers
     - not run
     - not run
     - 
     - 10,298
     - 
     - :doc:`clock_tree`
   * - T9
     - skeena_map
     - 9a41469
     - clock tree on T8's placement, missed
     - -630.8
     - -895.5
     - -505.5 ps at FF, 38,317 buffers
     - not run
     - not run
     - 
     - 41,037
     - 
     - :doc:`clock_tree`
   * - T10
     - skeena_map
     - 9a41469
     - clock tree on T8's placement, insertion missed
     - -1.3
     - -0.001
     - -224.9 ps at FF (lane inputs), 16,144 buffers
     - not run
     - not run
     - 
     - 39,558
     - 
     - :doc:`clock_tree`
   * - T11
     - skeena_map
     - 9a41469
     - clock tree, insertion missed
     - 0 (worst +0.4)
     - 0
     - -225.2 ps at FF (lane inputs), 15,531 buffers
     - not run
     - not run
     - 267,245
     - 39,585
     - 64.8%
     - :doc:`clock_tree`
   * - P8
     - client_partition
     - 119a85e
     - GDS, first sign-off run
     - 0 (worst +62.2)
     - 0
     - +6.1 ps at FF; shift hold -71 ps at SS in sign-off
     - 0
     - 0
     - 51,963
     - 10,316
     - 71.6%
     - :doc:`partition_route`
   * - P9
     - client_partition
     - 119a85e
     - GDS, hold cells over budget
     - 0 (worst +52.7)
     - 0
     - +6.0 ps at FF, 10,222 hold cells (8.5%)
     - 0
     - 0
     - 
     - 10,550
     - 
     - :doc:`partition_route`
   * - P10
     - client_partition
     - 119a85e
     - GDS
     - 0 (worst +44.3)
     - 0
     - +8.2 ps at FF; shift hold -35 ps at SS in sign-off
     - 0
     - 0
     - 
     - 9,839
     - 
     - :doc:`partition_route`
   * - P11
     - client_partition
     - 119a85e
     - GDS, sign-off slack, clocks and electrical pass
     - 0 (worst +32.9)
     - 0
     - +7.7 ps at FF, +15.6 ps at TT, 1,504 hold cells (1.4%)
     - 0
     - 0
     - 
     - 9,787
     - 66.3%
     - :doc:`partition_route`
   * - P12
     - client_partition
     - ef5c85d
     - GDS, whole sign-off run OPEN (mutants alone)
     - 0 (worst +42.4 in sign-off)
     - 0
     - +7.1 ps in sign-off
     - 0
     - 0
     - 
     - 9,793
     - 66.3%
     - :doc:`partition_route`
   * - P13
     - client_partition
     - d793c6d
     - GDS, whole sign-off run PASS
     - 0 (worst +42.4 in sign-off)
     - 0
     - +7.1 ps in sign-off
     - 0
     - 0
     - 
     - 9,793
     - 66.3%
     - :doc:`partition_route`
   * - P14
     - client_partition
     - 10425a5, P13's layout
     - whole sign-off run PASS on the GDS merged again
     - 0 (worst +42.4 in sign-off)
     - 0
     - +7.1 ps in sign-off
     - 0
     - 0
     - 
     - 9,793
     - 66.3%
     - :doc:`partition_route`
   * - T12
     - skeena_map
     - ef5c85d
     - placement and repair
     - -46.5
     - -1.4
     - not run
     - not run
     - not run
     - 
     - 
     - 64.0%
     - :doc:`top_placement`
   * - T13
     - skeena_map
     - 9a41469
     - own trunk of the core clock, global route
     - +9.5 after the tree
     - 0
     - -37.2 ps at FF, 819 hold cells (0.20%)
     - not read
     - not run
     - 
     - 
     - 
     - :doc:`clock_tree`
   * - T14
     - skeena_map
     - d793c6d
     - detailed route, 3,547 violations at SRAM pin edges
     - +29.2 after routing
     - 0
     - -45.8 ps at FF
     - 6 edges
     - 3,547
     - 
     - 
     - 64.0%
     - :doc:`top_route`
   * - T15
     - skeena_map
     - d793c6d, SRAM pins between M5 tracks
     - detailed route, extraction refused
     - +0.7 after routing
     - 0
     - +5.1 ps at FF
     - 3 edges
     - 82
     - 
     - 
     - 65.4%
     - :doc:`top_route`
   * - T16
     - skeena_map
     - 89a4148
     - detailed route and ECO, extraction refused
     - +1.0 after routing
     - 0
     - +4.1 ps at FF
     - 7 edges
     - 78 (111 after the ECO)
     - 
     - 
     - 65.3%
     - :doc:`top_route`
   * - T17
     - skeena_map
     - 8fca4d4, line pins between the SRAM pairs (not kept)
     - detailed route and ECO, extraction refused
     - +1.2 after routing
     - 0
     - -15.0 ps at FF
     - 6 edges
     - 132 (150 after the ECO)
     - 
     - 
     - 66.5%
     - :doc:`top_route`
   * - T18
     - skeena_map
     - 8fca4d4
     - detailed route and ECO, extraction refused
     - 0.0 after routing
     - 0
     - +6.7 ps at FF
     - 5 edges
     - 76 (58 after the ECO)
     - 
     - 
     - 64.9%
     - :doc:`top_route`
   * - T18R
     - skeena_map
     - bc20008, from T18's clock tree
     - detailed route and ECO
     - +0.6 after routing
     - 0
     - +6.6 ps at FF
     - 3 edges
     - 44 (40 after the ECO)
     - 
     - 
     - 64.9%
     - :doc:`top_route`
   * - T19
     - skeena_map
     - 9579b34
     - GDS
     - 0.0 after extraction
     - 0
     - +6.0 ps at FF
     - 2 edges
     - 0
     - 
     - 
     - 63.5%
     - :doc:`top_route`
   * - T20
     - skeena_map
     - 4a89b32
     - GDS
     - -1.9 after extraction
     - 0
     - +9.5 ps at FF
     - 1 edge
     - 0
     - 
     - 
     - 64.3%
     - :doc:`top_route`
   * - T21
     - skeena_map
     - 7ed10bd
     - GDS
     - +6.2 after extraction; +11.4 in sign-off
     - 0
     - +10.1 ps at FF; +8.1 ps in sign-off
     - 2 edges
     - 0
     - 
     - 
     - 64.3%
     - :doc:`top_route`
   * - T22
     - skeena_map
     - f245f38
     - GDS
     - -1.2 after extraction
     - 0
     - +9.1 ps at FF
     - 36 edges
     - 0
     - 
     - 
     - 61.4%
     - :doc:`top_route`
   * - T23
     - skeena_map
     - a9a721d
     - GDS
     - +1.6 after extraction; +8.2 in sign-off
     - 0
     - +7.7 ps at FF; +8.0 ps in sign-off
     - 1 edge
     - 0
     - 
     - 
     - 61.1%
     - :doc:`top_route`
   * - P15
     - client_partition
     - 8862bde, P13's layout rebuilt
     - whole sign-off run PASS
     - 0 (worst +42.4 in sign-off)
     - 0
     - +7.1 ps in sign-off
     - 0
     - 0
     - 
     - 9,793
     - 66.4%
     - :doc:`top_route`
   * - T24
     - skeena_map
     - 8862bde without its last three changes, 6:1 outline
     - GDS; flat insertion and utilization missed
     - +0.3 after extraction
     - 0
     - +6.2 ps at FF
     - 2 edges
     - 0
     - 
     - 41,421
     - 62.5%
     - :doc:`top_route`
   * - T25
     - skeena_map
     - 8862bde
     - GDS and ECO, sign-off by groups; a whole run stopped in its constraint audit
     - +20.2 after the ECO; +23.7 in sign-off
     - 0
     - +9.8 ps at FF; +9.9 ps in sign-off
     - 1 edge
     - 0
     - 
     - 41,139
     - 61.1%
     - :doc:`top_route`
   * - P16
     - client_partition
     - P15's layout, bench of a9cdd24
     - whole sign-off run PASS
     - 0 (worst +42.4 in sign-off)
     - 0
     - +7.1 ps in sign-off
     - 0
     - 0
     - 
     - 9,793
     - 66.4%
     - :doc:`top_route`
   * - P17
     - client_partition
     - 1b4ec73 (calendar of 99bfe15)
     - GDS; whole sign-off run
     - +52.0; +68.8 in sign-off
     - 0
     - +8.2 ps at FF; +7.9 ps in sign-off
     - 0
     - 0
     - 46,307
     - 9,848
     - 66.5%
     - :doc:`calendar_engine`
   * - T26
     - skeena_map
     - a946995, engine of 55bb0a4
     - global route, stopped for the mended engine
     - -123.4 at global route
     - -13.5
     - -0.9 ps at FF
     - 
     - not run
     - 
     - 
     - 
     - :doc:`top_mended`
   * - T27
     - skeena_map
     - 4395ac8, engine of two placement lanes and replay
     - placement, stopped
     - -460 (42,046 failing ends)
     - -8,287
     - not run
     - not run
     - not run
     - 
     - 
     - 72% of the outline
     - :doc:`top_mended`
   * - T28
     - skeena_map
     - efb986c
     - clock tree, stopped for a scheduler change
     - -114.5 at placement
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`top_mended`
   * - T29
     - skeena_map
     - 1b4ec73
     - GDS and ECO; sign-off by groups
     - +1.3 after the ECO; +6.5 in sign-off
     - 0
     - +7.3 ps at FF; +6.3 ps in sign-off
     - 0
     - 0
     - 348,520
     - 49,442
     - 59.6%
     - :doc:`top_mended`
   * - T30
     - skeena_map
     - b5dd15e, narrow placement lane, rewind, 10-bit room
     - GDS and ECO; sign-off by groups
     - +20.3 after the ECO
     - 0
     - +5.6 ps at FF
     - 0
     - 0
     - 400,706
     - 55,558
     - 60.1%
     - :doc:`top_mended`
   * - T31
     - skeena_map
     - b5dd15e (RTL of T30), wide trunk wires, taps evened out in the ECO
     - GDS and ECO; sign-off by groups
     - +6.3 after the ECO
     - 0
     - +4.2 ps at FF
     - 0
     - 0
     - 415,024
     - 58,162
     - 60.3%
     - :doc:`top_mended`, :doc:`clock_tree`
   * - T32
     - skeena_map
     - dc51364, taps' spines at the least width
     - GDS and ECO
     - -40.1 after the ECO
     - 
     - +9.5 ps at FF
     - 0
     - 0
     - 
     - 
     - 
     - :doc:`top_mended`
   * - T33
     - skeena_map
     - dc51364, every spine wide
     - GDS and ECO; sign-off's timing group
     - -16.4 after the ECO
     - 
     - +8.8 ps at FF
     - 0
     - 0
     - 
     - 
     - 60.7%
     - :doc:`top_mended`
   * - T34
     - skeena_map
     - dc51364, T33 with the taps' delay cells below their chains' heads
     - GDS and ECO
     - -1.3 after the ECO
     - 
     - +9.3 ps at FF
     - 0
     - 0
     - 
     - 
     - 
     - :doc:`top_mended`
   * - T35
     - skeena_map
     - 173dfb4 (cut first frame), T34's scripts; ECO with a third routing round and 8 ps of hold
     - GDS and ECO
     - -2.7 in the final report (three corners); +1.3 flat at SS
     - 
     - +8.1 ps at FF
     - 1 track on 1 edge
     - 0
     - 417,010
     - 57,923
     - 59.9%
     - :doc:`top_mended`
   * - T36
     - skeena_map
     - 173dfb4, T35 with 75 hold delay cells placed on sign-off's parasitics
     - GDS and both ECOs; sign-off's timing group
     - -2.7 in the final report (three corners); +1.3 flat at SS; -2.5 on sign-off's parasitics
     - 
     - +8.1 ps at FF (flow); +6.1 and +5.7 ps on sign-off's parasitics
     - 1 track on 1 edge
     - 0
     - 417,085
     - 57,928
     - 59.9%
     - :doc:`top_mended`
