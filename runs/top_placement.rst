Top placement
=============

Runs T1 to T5 place ``skeena_map`` at 1.35 GHz with the four partitions as
macros from their placed abstract, and the 32 SRAMs.

Floorplan and grid
------------------

The partitions sit in a row along the north edge and the 32 SRAMs in one
row of upright back-to-back pairs along the south edge, 8 under each
partition. T1 stopped in the power grid: the M2 rails and the
M6 straps both run across, so they never cross, and rails under the M6
straps between the SRAMs were left unconnected. From T2 on, M5 straps cover
the whole top core, so the grid steps M1/M2 to M5, M6 and M7.

The die is 754.974 x 177.120 um (4.3:1), not the plan's 6:1. The top's own
logic is about 39,000 um2 placed, six times the plan's estimate, and the
utilization target of 62% then needs a 57 um street. The outline is not
frozen yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
     - T4
   * - synthesized cells
     - 
     - 214,010
     - 211,606
   * - WNS at SS (ps)
     - -258
     - -267
     - -124.3
   * - TNS at SS (ns)
     - -395
     - -376.6
     - -143.1
   * - SLVT share of cells
     - 36.6%
     - 31.7%
     - 39.1%
   * - utilization
     - 
     - 61.7%
     - 64.2%

T3 added inferred clock gates at the top (4,143 gates), which took TNS
from -2,121 ns in a trial without them to -437 ns and then -376.6 ns. Its
worst paths were the reset pins into the eastern partitions (-267 ps over
724 um), the one-cycle fan-out of the top's synchronized core reset across
the die (engine registers -154 ps, 460 um away), the read network's
scheduler (13 gates, -50 ps) and the engines' own logic.

For T4 the top's core reset is distributed through a pipeline of two
plain registers to every region, released on one edge, and the reset pins
are bounded to two core cycles, since every interface between the levels
stays idle for longer than that after a release. The read network's
scheduler and the buffer columns were restructured to 12 gate levels or
fewer. What is left fails inside the GMP engines alone::

    Startpoint: u_engine1.rsp_ctx_q[0]$_DFF_P_
    Endpoint: u_engine1.u_placer.cursor[48]$_DFFE_PP_
                                -124.3   slack (VIOLATED)

The failing paths run from the engines' response register through the
placer's cursor, hold and stored-count logic (24 to 27 gate levels) and
from the placer's counts into the requester's outstanding and credit state
(25 to 31 levels). Repair chases them with SLVT cells, which takes the SLVT
share to 39%, over the 32% limit.

For T5 the engines were pipelined where those paths ran. The requester
keeps a credit count of its own per context and decides one cycle ahead,
so it no longer reads the placer's counts. The placer decodes each
response in a stage of its own and keeps each context's free room rather
than its stored count. The rate block counts the rows just placed at once,
and the per-slot queues became circular buffers. T5 meets the clock at SS
after placement, with 3.1 ps to spare, and repair needs far fewer fast
cells::

    Startpoint: u_engine3.u_sequencer.armed$_DFFE_PP_
    Endpoint: u_engine3.u_output.mask_first_q[0]$_DFF_P_
                                   3.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - T4
     - T5
   * - synthesized cells
     - 211,606
     - 213,274
   * - WNS at SS (ps)
     - -124.3
     - 0 (worst +3.1)
   * - TNS at SS (ns)
     - -143.1
     - 0
   * - SLVT share of cells
     - 39.1%
     - 18.2%
   * - utilization
     - 64.2%
     - 62.3%

Run T8 is T5's netlist with the reset bypass built from kit cells, placed
against P6's abstract with ``rx_rst_n0`` to ``rx_rst_n3`` on the north edge
over their partitions and the partitions 10.044 um apart. It meets the clock
with 8.6 ps to spare at 63.2%, with 18.6% SLVT cells, and the floorplan
check passes all 18 items.

Size
----

Each GMP engine synthesizes to about 44,000 cells, of which the 80
per-slot byte queues (``gmp_column``) are about 40%. The top has 211,606
synthesized cells against the planned 68,000 (the sign-off size check allows
1.5 times that) and against about 110,000 that the sign-off machine fits in
one level. The engines must be made smaller before the top can be signed
off; this is the largest open item of the design.

Not run
-------

Clock tree, hold repair, routing, the shift mode and flat timing across the
levels.

Engine size attempts
--------------------

After the frame-boundary swap of the slot table (commit 889abf6), one
engine synthesized alone with its hierarchy kept is 46,138 cells, against
45,367 before. The 80 per-slot byte queues (``gmp_column``, 270 cells
each) are 21,600 of them. Without the engines the top is about 20,700 cells,
so the 102,000 that the size check allows would need engines of about
17,000 to 18,500 cells. Three ways were tried, each with the bench as the
judge:

.. list-table::
   :header-rows: 1

   * - attempt
     - cells of one engine
     - result
   * - per-slot queues of 2 or 3 bytes in place of 4
     - not synthesized
     - bench runs test=one_lane and test=tables fail: a context's bytes
       cannot be placed far enough ahead of their slots
   * - rebuilt engine: three entries a slot, each slot tracking where its
       next byte lies, whole words placed for contexts of eight slots or more
     - 34,665
     - 10 of 11 runs pass; test=tables fails, because a context of 7 slots
       needs one placement per 7 bytes and the placement port runs about
       97% busy. Four entries a slot still fail
   * - aligned eight-byte chunks placed per slot (compare the context and
       rank / 8, pick byte rank mod 8)
     - not synthesized
     - one placement port cannot keep up with one lane in 59 slots, which
       needs about 8 placements in 8 cycles

The registers that an engine must hold come to about 6,600, about 12,000
cells once mapped, and a design that keeps the bench's throughput is
estimated at no less than about 38,000 cells. The size check of the top
stays open with its figure, and with it a whole sign-off run of the top,
which does not fit the machine's memory at this size.

T12: the top with the new engine
--------------------------------

Run T12 places the top of commit ef5c85d (218,257 synthesized cells)
against the routed partition's abstract of P12, with the SRAMs placed by
snapping, which puts their M4 pins on the router's tracks (an exact
placement left all 6,720 SRAM pins without an access point in the first
detailed route). The die is 758.862 x 180.360 um (4.2:1), utilization
64.0%, SLVT 25.6%. Worst setup slack is -46.5 ps at SS with ideal clocks,
on 14 endpoints in the engines' requesters::

    u_engine1.u_sequencer.idle_count[9] -> u_engine1.u_requester.ready_two[0]
      logic 531.8 ps, 21 gates, 53.7 um         -46.5 ps

A run of the same RTL in another build placed with +2.8 ps, so the path is
near the edge of what placement reaches.

Trial routes of the top
-----------------------

Two trial routes took T12's placement, with ideal clocks and no clock tree,
through global and detailed routing to see whether the top can be routed.
Global routing left 1 gcell edge short of a track. The first detailed route
stopped at once::

    [ERROR DRT-0073] No access point for u_column1.g_lane[7].u_sram.u_ram/rdata_out[0] (fakeregfile_128x64). 6720 pins have none

since every SRAM was placed exactly, off the M4 tracks. With the SRAMs
placed by snapping, the router ran and rested after two restarts without
gain at 3,503 violations (TR1), 2,688 of them on M4 and 1,746 against
VDD or VSS, all at the pin edges of the SRAMs of lanes 4 and 5 in each
column. Those edges lie on or within 0.4 um of an M5 strap of the core
grid. A second trial (TR2) moved every pair so that its pin edges lie
midway between two straps; it ended at 5,305 violations, now at the pin
edges of the SRAMs of columns 0 and 3. The strap position alone does not
explain the violations, so the pairs are placed as in TR1, and the top's
route is given up to half an hour of new starts, where the router had
rested after 561 s. The cause at the SRAM pin edges is not found yet.
