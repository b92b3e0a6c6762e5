Partition placement
===================

Runs P1 to P3 place ``client_partition`` at full size (``INGRESS_DEPTH``
144, eight lanes) at 1.35 GHz.

Floorplan
---------

The die is 174.744 x 84.240 um. It was derived from the synthesized area:
7,688 um2 of cells, 9,037 um2 after the scan swap, 12% more for the tree,
repair and hold buffers, at 70% of the core. Each lane's ingress buffer has
a fence of 19.5 x 49.1 um below its pins, and the calendar, encoder, framer
and link FIFO share an open strip of 34 um along the south edge.

P1 put every cell into a region, the lanes and the strip alike. Global
placement stopped, because the placer closes a region to all
other cells, so the repair buffers had no rows. P2 fences the lanes only,
with 2.16 um channels between the fences, and leaves the strip open.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - synthesized cells
     - 38,274
     - 38,226
   * - registers
     - 18,501
     - 18,501
   * - placed cells
     - 41,530
     - 41,585
   * - placed area (um2)
     - 9,297
     - 9,288
   * - utilization of the core
     - 64.4%
     - 64.3%
   * - worst setup slack at SS (ps)
     - +57.1
     - +60.0
   * - SLVT share of cells
     - 2.6%
     - 0.4%

P3 differs from P2 in one synthesis setting: the reset synchronizers are
kept whole, so that their test bypass maps to one select which case
analysis cuts. In P2 the bypass was merged with the logic behind it, and
the raw reset reached 2,786 register inputs in the functional mode (the
sign-off crossing check, run on the placed DEF).

The worst register path in P3 runs inside the calendar's acceptance
checker (fill to fill_second), with 60 ps to spare. The reset pins come
next::

    Startpoint: core_rst_n (input port)
    Endpoint: u_read_reset.stage2$_DFF_PN0_
                                 687.5   slack (MET)

Run P6 moves ``rx_rst_n`` to the north edge beside ``rx_clk``, as the plan
has it, and widens the core margin from 10 to 11 sites (die 175.716 x
84.348 um), so that the partition's width plus the top's 10 um channel ends
on the top's placement step of 0.432 um. The partitions then stand 10.044 um
apart, where P3's outline allowed only 9.72 or 10.152 um. P6 places with a
worst slack of +68.7 ps at 64.6%, and the floorplan check passes all 11
items.

Not run
-------

Clock tree, hold repair, routing and the shift mode. The partition's
abstract is written before the tree, so its ``core_clk`` pin shows no
insertion delay, and the top is timed against it with ideal clocks.
