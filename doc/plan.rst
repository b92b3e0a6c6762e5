Plan
====

Skeena-MAP is built in ASAP7 at 1.35 GHz as two levels. The hardened
partition ``client_partition`` is placed four times, as ``u_partition0`` to
``u_partition3``, in a row along the north edge. The top ``skeena_map`` holds
the partitions, one row of 32 client SRAMs (``fakeregfile_128x64``) along
the south edge, four GMP engines, the register port, the configuration bus
and the column read network. Behaviour at the ports and registers is given
in the specification and in chapter Interface.

Figures marked (estimate) rest on planned cell counts, on wire and tree
delays not yet extracted, or on the typical-only model of the SRAM. They are
replaced by measured figures at the first synthesis and placement.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - cells (estimate)
     - placed cell area (estimate)
   * - ``client_partition``
     - ``u_partition0`` to ``u_partition3``
     - ingress buffers, calendar, GFP-T encoder, framer, link FIFO, partition registers
     - 66,000
     - 9,500 um2
   * - ``skeena_map``
     - top
     - partitions, SRAMs and their interfaces, column read network, GMP engines, line output, register port, configuration bus
     - 34,000 of its own
     - 6,500 um2 of cells and 8,990 um2 of SRAM

Placed area counts the cells after clock tree, repair and hold buffering,
with taps and without fill. Each level stays well below the 110,000
synthesized cells that one sign-off run can take, so ``INGRESS_DEPTH`` keeps
its planned value. The modes are named ``func`` and ``shift`` in each
configuration and SDC.

Rates and sizes
---------------

Lanes and calendar
~~~~~~~~~~~~~~~~~~

A lane delivers four characters in an rx_clk cycle, at most 1,000 Mchar/s at
250 MHz, and FC-800 (850 Mchar/s) uses 85% of the lane cycles.

A calendar slot is a visit of 8 core cycles in which the encoder makes one
superblock of 64 characters. The 80 slots make a round of 640 cycles
(474.1 ns), so one slot a round carries 64 characters in 474.1 ns, or
135 Mchar/s. Each rate class is given the fewest slots that cover it:

.. list-table::
   :header-rows: 1

   * - class
     - clients
     - Mchar/s
     - slots
     - slot capacity (Mchar/s)
     - load
   * - 1
     - 1GbE
     - 125
     - 1
     - 135
     - 93%
   * - 2
     - FC-100, 1G FICON
     - 106.25
     - 1
     - 135
     - 79%
   * - 3
     - FC-200, 2G FICON
     - 212.5
     - 2
     - 270
     - 79%
   * - 4
     - FC-400, 4G FICON
     - 425
     - 4
     - 540
     - 79%
   * - 5
     - FC-800, 8G FICON
     - 850
     - 7
     - 945
     - 90%

Six slots (810 Mchar/s) would not carry FC-800. The encoder takes one 65B
block of eight characters a cycle, 10,800 Mchar/s. Eight FC-800 lanes take 56
of the 80 slots and offer 6,800 Mchar/s, which is 63% of the encoder.

Partition link
~~~~~~~~~~~~~~

A busy visit emits a superblock of 67 bytes (64 block bytes, the flag byte
and two CRC bytes) and, once in N visits, the 8 header bytes, so 67 + 8/N
bytes on average. The link moves one word a cycle, 64 bytes a slot. A busy
slot therefore runs 3 + 8/N bytes ahead of the link and an idle slot lets the
link catch up by 64. Eight FC-800 lanes at N = 8 load the link to
56 x 68 / (80 x 64) = 74%.

The acceptance check bounds the load at 90% (specification, section
Calendar acceptance, rule 1). That admits at most 61 busy slots at N = 1, 67
at N = 8 and 68 at N = 16. Rule 2 bounds the backlog of any window of slots
at 16 words, so at N = 8 a run of busy slots can be 32 slots long. The link
FIFO holds 32 words: the 16 of rule 2, 8 for one header more than the
average on each of the eight lanes, and 8 for the framer pipeline.

Generic mapping and line output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ODU4 frame lasts 1.16770 us, which is 1,576.4 core cycles. Its OPU4
payload is 4 rows of 3,808 bytes (952 words of 16 bytes). Without the 8
fixed-stuff bytes at the end of each row, 15,200 slot bytes remain, 190 for
each of the 80 tributary slots, so one tributary slot carries 1.30 Gb/s.

Because the encoder pads every visit that finds fewer than eight characters,
a lane's GFP rate depends on its calendar slots and N alone. One slot gives
67 + 8/N bytes a round, 1.1475 Gb/s at N = 8, which fits one tributary slot.
A lane carried in as many tributary slots as it has calendar slots needs

::

   Cm = (67 + 8/N) x 1,576.4 / 640

which is 167.5 at N = 8, 166.3 at N = 16 and 184.7 at N = 1, all within the
190 of Pserver. An FC-800 lane at N = 8 sends 476 bytes a round (8.03 Gb/s),
or 1,172 bytes a frame, and runs on its 7 tributary slots at Cm = 167.5, 88%
of their capacity.

The 952 words of a frame need 9.66 bytes a cycle over the frame period.
Sending a word in 5 of every 8 cycles gives 10 bytes a cycle, and the frame
takes 1,522 cycles (190 groups of 8 cycles, then two words). Four of 8 would
take 1,904 cycles and overrun the frame. With up to 9 cycles from the pulse
to word 0, the last word leaves at most 1,530 cycles after the pulse, 46
cycles before the next one. The watchdog limit of 1,600 cycles lies 24 cycles
beyond the frame period.

Engine refill and column reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine issues at most one refill request a cycle and takes in at most
8 bytes a cycle, 12,608 bytes over a frame period of 1,576 cycles. A line
uses at most 68 tributary slots (specification, section Generic mapping).
With each context in as many tributary slots as calendar slots, and at the
highest GFP rate (N = 1), they draw 68 x 184.7 = 12,559 bytes a frame. A
69th slot would need 12,743. The margin is 49 bytes, so refill runs through
the whole frame period, and the staging bytes for the first words of
a frame are filled in the cycles between the last word and the next pulse.
A frame in which the buffer fill has raised all contexts to Cm = 190 can
draw more than the refill brings in, and the shortfall is counted in
``CTX_UNDERRUN`` (estimate, measured by the workload run).

A column reads at most one word a cycle for the four engines. A partition
link at its 90% bound writes 0.9 words a cycle into its column. If the
engines read only while words leave (1,522 of 1,576 cycles), the column must
deliver 0.9 x 1,576 / 1,522 = 0.93 words a cycle, within its one.

An engine keeps up to 8 bytes of each tributary slot in its column, so
that every context has eight data groups (64 cycles) of its stream ready
ahead of the group being sent. A request is answered 10 to 12 cycles after
the engine issues it while the columns are lightly loaded (measured), and a
context waits behind at most 8.5 others of the same group, since 68 slots
free 68 bytes a group. A context of 8 slots or more asks for a word in
every group, so it needs about 12 + 9 + 2 = 23 cycles, three groups, plus
the group being sent, which leaves four groups for the wait in the column
read queues under load. With four bytes, the full load of 32 FC-800
clients sent data groups as 0x00 while the client buffers held 60 words and
more; with eight it runs clean (bench run full_load).

A column takes at most two bytes a cycle, so a placement carries min(2 ts,
8) bytes of one context. A context of four slots or more places each word
whole as it arrives. A context of one to three slots places 2 ts bytes of
the word and holds the rest, so a frame of its bytes takes 92 placements
at 184.7 bytes a slot and frame, whatever its size, where a wider context
takes 23 ts. Fifteen contexts of one slot beside one of 53 would need 1,385 +
1,224 = 2,609 placements a frame, 1.7 a cycle. The placer therefore has
two lanes:

- The word lane places each arriving word after the bytes held before it,
  and in a cycle without a word the held bytes of a context of four slots
  or more. It carries at most one placement per word of refill, 1,570 a
  frame.
- The narrow lane places the held bytes of a context of one to three slots,
  2 ts of them or all that are held, in the same cycle as a word of another
  context. Each word of such a context leaves 8 - 2 ts bytes to it, so the
  lane carries at most 16 x 69 = 1,108 placements a frame, 0.7 a cycle.

The narrow lane writes at most six bytes, into ranks 0 to 2 of one context,
so it sends each rank its two bytes and a column picks them by its rank. It
places only when the columns have room for the whole placement, which holds
its load to the figure above, except for a capped context (below). Both
lanes report the rows that they complete to the rate stage in the cycle of
the write.

Capped refill empties the columns of every context whose client keeps up
by the end of the frame before a table swap. While a swap is pending, a
context with fewer than eight data groups left in the frame is capped, and
the groups that it sends return no room, so it places only the bytes of the
groups left. Its room no longer grows, so the narrow lane places as many of
its held bytes as the room takes, and at most seven bytes stay in the hold.
Waiting for room for a whole placement would leave the last entity in the
hold and send the last data group as 0x00. A context short of data can
still hold part of an entity, and entities completed after its last data
group, when the table changes. Such a context rewinds its client buffer
read instead of losing those bytes. The requester drops the context's hold
and waits for its refills on their way. Its count of committed bytes, less
the groups released while capped, is then the number r of bytes read from
the buffer and not sent. It sends ceil(r/8) back steps, each a request with
a flag beside it, so that the column takes them in order after the
context's earlier reads and under the same credits. The column moves the
lane's read pointer back one word a step and adds the word to the fill, or
answers empty where it refuses. The placer then drops the first
8 x ceil(r/8) - r bytes of the next word and places the rest from rank 0 of
the context's new slots. The rate stage clears its count of completed rows
at the switch, so rows placed before it and again after it count once. In
bench run swap_hold each rewind took one word and the stream was back about
30 cycles after the switch.

Each buffer column keeps, for each lane, a count of the words behind its
read pointer that were read in order, at most 31. The count is cleared
while the fill is 64 or more and at a re-centre, and a back step is refused
when it is 0. The link reaches a word j behind the read pointer only when
the fill is 128 - j, at least 97 for a counted word, so every word that a
rewind reads again is intact. A context short of data keeps its buffer
nearly empty, far from that bound. The rewind grew an engine by 2,417 cells
(3.9%) in area-driven synthesis of the unit alone, a buffer column by 410
and the read network by 315.

Ingress depth
~~~~~~~~~~~~~

An entry holds four characters and a block takes two entries. The
acceptance check runs the fill of each lane over three rounds and requires
room for 19 characters above the fill at each visit (specification,
section Calendar acceptance, rule 3). An FC-800 lane brings 5.05 characters
a slot (323/64). With its seven slots spread as evenly as 80 allows (gaps of
11 and 12 slots), the longest gap fills the buffer to 12 x 5.05 = 60.6
characters, and 60.6 + 19 = 79.6, so FC-800 needs a depth of at least 80. A
1GbE lane on one slot needs 80 x 0.75 + 19 = 79 characters, and the next
multiple of 8 is again 80. At a depth of 48 neither is accepted.

The plan's depth of 128 leaves 48 characters above that minimum, so
tables need not spread slots evenly, and each table is judged by its fill
run. The first synthesis gave about 38,000 cells a partition at 128 and
41,000 at 144, against the 66,000 planned, so the depth is set to 144, the
value in the accepted range that comes nearest the estimate. A partition
then holds 8 x 144 x 9 = 10,368 storage flip-flops.

.. list-table::
   :header-rows: 1

   * - ``INGRESS_DEPTH``
     - entries
     - write pointer values (bits)
     - read pointer values (bits)
   * - 48
     - 12
     - 24 (5)
     - 12 (4)
   * - 128
     - 32
     - 64 (6)
     - 32 (5)
   * - 144
     - 36
     - 72 (7)
     - 36 (6)

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - registers
   * - ``core_clk``
     - southwest corner
     - 1.35 GHz (740.7 ps)
     - all but the ingress write side and the register port
   * - ``rx_clk0`` to ``rx_clk3``
     - north edge, above partition p (``rx_clk`` at the partition)
     - 250 MHz (4.0 ns)
     - ingress write side of partition p
   * - ``reg_clk``
     - west edge
     - 100 MHz (10.0 ns)
     - register port and its side of the handshake
   * - test clocks (``shift``)
     - one on each clock pin: test_clk, test_rx_clk0 to 3, test_reg_clk
     - 100 MHz (10.0 ns)
     - the registers of that pin's functional clock, asynchronous to the others

The functional clocks are asynchronous to each other and meet in two kinds
of crossing. At the ingress buffer the write pointer crosses to core_clk and
the read pointer to rx_clk, each in its symmetric Gray code through a
two-stage synchronizer. An entry is read only after the write pointer that
covers it has crossed, and it is rewritten only after the read pointer that
frees it has crossed back, so entries are held while they cross. The
register port uses a four-phase request and acknowledge handshake, whose
address, write flag and write data are held from the rise of ``reg_req``
until ``reg_ack`` has risen, and whose read data is held while ``reg_ack``
is 1. Each crossing path is bounded to one core period (740 ps) by a
maximum delay without a hold check. The bits of one pointer value then land
within one capture period of each other, and held data settles before the
synchronized control that qualifies it.

Each domain has an active-low reset pin (``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n3``, ``reg_rst_n``). It is asserted asynchronously and released
through a two-stage reset synchronizer (``reset_sync``) at each level. Every
other register uses its synchronized reset synchronously, because ASAP7 has
no scan flip-flop with an asynchronous reset. A crossing is reset as a unit.
The core reset also reaches each rx domain and both sides of the register
handshake. An rx reset also clears, on core_clk, the ingress read pointers
of its partition and their synchronizers, and leaves the lane contexts
alone. A reg reset also clears the core side of the handshake. The minimum
length of a reset is four cycles of the slowest clock that it clears
(specification, section Resets), so reg_clk sets 40 ns for the core and reg
resets, and rx_clk sets 16 ns for an rx reset.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - notes
   * - ``func``
     - 0
     - 0
     - core_clk, rx_clk0 to rx_clk3, reg_clk
     - synchronizers in use, clock gates on their enables
   * - ``shift``
     - 1
     - 1
     - one test clock on each clock pin
     - reset synchronizers bypassed, clock gates open through their test enable

Floorplan
---------

SRAM row
~~~~~~~~

The SRAM is 8.36 um wide and 33.6 um tall. Its signal pins lie on its west
edge on M4, and its supply runs in M4 stripes across it. It may be placed
R0, R180, MX or MY only, because the process allows gates in one direction
and a quarter turn would lay the gates of the SRAM across it. The 32 SRAMs
therefore stand upright in one row along the south edge, 8 under each
partition, and take 268 um of the die width. Two upright rows would need a
band of about 80 um and a taller die.

Under each partition the eight SRAMs form four back-to-back pairs, an R0
SRAM on the west with its pins facing west and an MY SRAM on the east with
its pins facing east. Pair q serves lanes 2q and 2q + 1 of the partition
above it. The pin edges face logic channels of about 26 um between the
pairs, where the SRAM interface registers and clock gates are placed.

Outline
~~~~~~~

The outline is about 6:1 and is fixed at RTL freeze from the measured areas.
Before the first synthesis it was estimated as follows. A partition needs
9,500 / 0.70 = 13,600 um2. From north to south the die holds a 1.5 um
margin, the partition row of height h, and the south band of about 44 um: a
logic street of about 8 um, the SRAM row of 33.6 um, and about 1.5 um on
each side of the row. Along the row lie 18 um at the west end for the
register port, four partitions of width w = 13,600 / h, three channels of
10 um and about 10 um at the east end. With a width of six times the height:

::

   H = h + 45.5
   W = 4 x 13,600 / h + 58
   W = 6 H

which gives 6 h^2 + 215 h - 54,400 = 0, so h = 79 um, H = 124.5 um,
W = 747 um and w = 172 um, rounded to 750 x 125 um.

The measured top logic is six times its estimate, so at RTL freeze the
outline follows from the area and the utilization target instead of from
the partition row. The floorplan derives it from the frozen netlist:

::

   A_top = 1.22 x 34,444.6 + 8,988.5           = 51,010.9 um2
   A_die = A_top / 0.62 + 4 x 175.716 x 84.348 = 141,560.9 um2
   W     = sqrt(6 A_die)                       = 921.6 um
   H     = A_die / W                           = 153.6 um

The top's cells come to 34,444.6 um2 in the scan netlist, and routing adds
about 22% to that with the taps (21.2% on the first 6:1 run, T24). The SRAMs take 8,988.5 um2 and the four partition
outlines 59,285.3 um2. The width is snapped to the site, the core height is
rounded up to a pair of rows, and 0.54 um of margin is added on each side,
which gives the outline below (run T25). The four partitions are spread
along the row at one pitch of 239.760 um, a multiple of 8 sites and of the
M5 track pitch, so that each column of the top lies under its partition and
the channels between partitions hold the top logic of its engine.

.. list-table:: Placement at RTL freeze
   :header-rows: 1

   * - object
     - size
     - place
   * - die
     - 921.618 x 153.900 um (5.99:1)
     - origin at the southwest corner
   * - core
     - 920.538 x 152.820 um
     - 0.54 um inside the die
   * - partition p
     - 175.716 x 84.348 um
     - lower left corner at (18.144 + 239.760 p, 68.052), top edge 1.5 um below the north edge
   * - channels between partitions
     - 64.044 um
     - top logic of the engines
   * - west strip
     - 18.144 um
     - register port logic and the reg_clk tree
   * - east end
     - 8.478 um
     - 
   * - logic street
     - 921.6 x 33.9 um
     - between the SRAM row and the partitions
   * - SRAM row
     - 32 SRAMs of 8.36 x 33.6 um
     - along the south edge, four pairs under each partition

The top logic uses the street, the channels between SRAM pairs and between
partitions, and the west strip. The column read network (about 4 x 75 wires)
runs east and west on M6 over the SRAM row, which offers 525 tracks, and over
the street. The SRAMs block M1 to M4 only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - top pins
     - layer
     - count
   * - north
     - ``lane_data<p>``, ``lane_valid<p>``, ``rx_clk<p>`` and ``rx_rst_n<p>`` above partition p
     - M5
     - 4 x 298
   * - south
     - ``line_*<l>`` under column l
     - M7
     - 4 x 144
   * - west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``core_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M6
     - 194
   * - southwest corner
     - ``core_clk``
     - M6
     - 1

The partition's lane pins, ``rx_clk`` and ``rx_rst_n`` lie on its north edge
directly under the matching top pins. Its ``gfp_*``, ``cfg_*``,
``core_clk``, ``core_rst_n``, scan and test pins lie on its south edge,
centred on the link, and all partition pins are on M5. The line pins are
reached over the SRAMs on M5 to M7. The densest edge is the north one, with
298 pins over 175.7 um (0.59 um apart).

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Each lane has a vertical slice of about 20 um below its pins, with the rx
side of its buffer to the north and the read side to the south. Its 1,152
storage flip-flops alone take about 420 um2 (estimate). The calendar,
encoder, framer, link FIFO and partition registers sit in a strip of about
20 um along the south edge, centred on the ``gfp_*`` pins.

Utilization
~~~~~~~~~~~

Utilization is cells, taps and macros over the level's area, and the top's
area excludes the partition outlines. A partition comes to 9,500 / 13,588 =
70%. By the estimate, the top had 750 x 125 - 4 x 172 x 79 = 39,400 um2 for
6,500 um2 of cells and 8,990 um2 of SRAM, which is 39% against its 62%
target. The
upright SRAM row costs area. At 6:1 the band is set by the SRAM height and
the row by the partition width, not by the top logic, so the top stays
below 62% unless its logic comes out near 15,400 um2, 2.4 times the estimate.
The outline is fixed at RTL freeze from the measured areas, and until then
every figure in this section is an estimate.

The first placement (runs, Partition placement and Top placement) measured
a partition of 174.744 x 84.240 um at 64% before the tree, close to the
estimate. The top's own logic came to about 39,000 um2 placed, six times
the estimate, almost all of it in the four GMP engines. The outline at RTL
freeze (Outline above) therefore gives the top 82,552 um2 outside the
partitions. Routed, the top's cells, taps and SRAMs fill 61.1% of it (run
T25), where the estimate left it at 39%.

Clock trees and hold
--------------------

The core tree runs from the southwest pin along the street to its centre
(about 375 um, estimate), and from there as a balanced tree east and west to each
partition's ``core_clk`` pin and to each column. Registers near the pin are
clocked through the centre as well, so most of the clock path is shared and
the near registers are not early. Insertion at any core register is at
most 650 ps (about 550 ps to the far registers of the east partition,
estimate). Skew is at most 60 ps within a level and 120 ps across levels,
balanced against each partition's internal latency from its Liberty view.
The trunk's long wires on M6 and M7 are 0.16 um wide, and the ECO stage
evens out its taps on extracted wires, since the tree stage balances them
on estimates (run T31: 632.0 ps of insertion within the top and 641.9 ps
flat at SS).

The ``wclk`` and ``rclk`` of each SRAM pass through a clock gate each
(``clock_gate``), enabled on the access, with ``wen_in`` and ``ren_in`` tied
active and the write mask tied high. A gate drives one 25 fF pin with a clean
edge, where eight pins on one tree point (200 fF) would exceed the 60 ps slew
limit. The gates are taken off the tree before CTS and joined after it at a
point that brings the SRAM clock 45 to 180 ps (at FF, estimate) ahead of its
interface registers. The lower bound covers the 50 ps hold of the SRAM with its 10%
derate and the 8 ps hold uncertainty, less about 20 ps of clock-to-output at
FF. The
upper bound keeps the SRAM clock-to-output (218 ps, 196 ps with the early
derate) ahead of the hold of the read register. Padding the 2,496 timed SRAM
inputs (78 a SRAM) instead would take about five buffers each, about 910 um2,
which is twice the top's hold budget.

The rx trees stay inside their partitions, from the ``rx_clk`` pin on the
north edge through the 256 entry clock gates, with at most 380 ps of
insertion and 60 ps of skew. The reg_clk tree stays in the west strip.

Hold buffers stay under 7% of the cell area of each level, about 665 um2 in a
partition and 455 um2 at the top (about 9,100 and 6,200 buffers of BUFx2
size, estimate). They are expected mainly on the partition ports and the
scan paths, since the early SRAM clock covers the SRAM pins. SLVT cells stay
at or below 32% of the cells of each level and are kept for logic, not for
flip-flops or the tree. These limits are measured at SS, TT and FF.

Timing budgets
--------------

A core stage has 740.7 ps. At SS the setup uncertainty, the clock and the
flip-flop take the following shares, and the rest is left for logic. The
flip-flop share is that of an RVT scan flip-flop (SDFHx1), about 105 ps of
clock-to-output at a 6 fF load and 35 ps of setup. The OCV, wire and hold
shares are estimates until the first placement.

.. list-table::
   :header-rows: 1

   * - ps
     - on a leaf
     - across columns
     - across levels
   * - period
     - 740.7
     - 740.7
     - 740.7
   * - setup uncertainty (3%)
     - 22
     - 22
     - 22
   * - flip-flop clock-to-output and setup
     - 140
     - 140
     - 140
   * - skew
     - 60
     - 60
     - 120
   * - clock OCV, 5% of the unshared tree on each side
     - 24 (about 240 ps a side)
     - 50 (about 500 ps a side)
     - 50 (about 500 ps a side)
   * - wire of up to 150 um, buffered
     -
     - 50
     -
   * - hold buffers on port paths, at SS
     -
     -
     - 25
   * - logic
     - 495
     - 420
     - 385

The figures are before the 5% derate on data cells and nets, so the logic
that synthesis maps must come out about 5% shorter (470, 400 and 365 ps).
The RTL is pipelined to these budgets, and a wire longer than about
150 um gets a register. The configuration bus and the column read network
cross the die as register slices 150 to 200 um apart. A slice path carries no
logic, so its whole budget goes to wire. The SRAM has only a typical Liberty
view and is timed with a 10% derate, so the figures that rest on it are
estimates.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's (chapter Interface), counted
from the mean clock arrival at the registers. Their margins:

* Lane inputs leave 4.0 - 1.6 - 0.12 = 2.28 ns to the ingress write
  registers, setup included.
* The line output registers have 740.7 - 330 - 22 = 389 ps from the mean
  arrival for their clock-to-output and about 40 um of wire over the SRAM row
  (estimate, about 270 ps spare).
* The frame pulse leaves 740.7 - 300 - 22 = 419 ps for about 40 um of wire to
  its input register and the setup of that register.
* The register port has 5 ns each way in a 10 ns period, with input and
  output registers at the pins.

The partition budgets follow from the wires at the top. Lane inputs pass
straight through the top over 1.5 um, beside their rx clock, so the
partition keeps the top budget plus a small allowance for that wire. The
``gfp_*`` and ``cfg_*`` ports are registered at the south edge of the
partition, and the top registers them within about 20 um in the street. On
the top's side a path needs about 10 ps of wire, 35 ps of setup and the
120 ps of skew across levels, about 165 ps in all.

.. list-table:: Partition port budgets (estimate)
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``lane_data``, ``lane_valid``
     - rx_clk
     - 1.62 ns, 0.06 ns
     -
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - core_clk
     - 0.30 ns, 0.00 ns
     -
   * - ``gfp_*``, ``cfg_ack``, ``cfg_rdata``
     - core_clk
     -
     - 0.40 ns, 0.00 ns
   * - ``scan_in``, ``scan_out``
     - test clock
     - 4.0 ns, 0.00 ns
     - 4.0 ns, 0.00 ns

An output budget of 0.40 ns leaves the partition 319 ps from its mean clock
arrival for clock-to-output and the pin wire, and leaves the top 400 ps for
its 165 ps. An input budget of 0.30 ns covers the clock-to-output of the
top's last slice, its wire and 60 ps of skew, and leaves the partition
419 ps to its input registers. The scan budgets give each partition chain
1 ns for the wire of up to about 720 um to the west edge, against a budget of
3 ns at the scan pins of the top. Hold across the boundary is closed in flat timing
of both levels, which reads the worst hold at SS, TT and FF in both modes.

Power
-----

The cell rows carry M1 and M2 rails. A partition adds vertical M5 straps,
its top layer, and its supply pins are those straps. The top adds horizontal
M6 and vertical M7 straps, joined to the partitions' M5 straps through M6,
and its supply pins are on M7. Over the SRAM row, M5 straps cross the
SRAMs' M4 supply stripes.

The static IR drop limit of 3% per rail (21 mV at TT, 0.70 V) is shared as
1% (7 mV) within a partition and 2% (14 mV) at the top, because the drops of
the two levels add. Each SRAM is counted at 1.0 mW. Its clock pins draw
1.345 pJ an edge in the typical model, 3.63 mW a pin at 1.35 GHz, so 32
ungated SRAMs would draw about 232 mW. Gated on access, an FC-800 client at
N = 8 writes 0.093 words a cycle and reads as many, which gives about
0.68 mW a SRAM (0.74 mW at N = 1, estimate).

Scan
----

A chain holds registers of one clock domain and one level, because a shift
path between the short rx or reg tree and the long core tree would need hold
padding. Chains are stitched by location after the first global placement,
and no chain ends on the first stage of a synchronizer. Partition chains run
straight to top pins.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - registers a chain (estimate)
     - top ``scan_in`` and ``scan_out`` bits
   * - ``client_partition``
     - rx_clk
     - 8 (0 to 7)
     - 1,200
     - 11 p to 11 p + 7
   * - ``client_partition``
     - core_clk
     - 3 (8 to 10)
     - 1,200
     - 11 p + 8 to 11 p + 10
   * - ``skeena_map``
     - core_clk
     - 8
     - 1,200
     - 44 to 51
   * - ``skeena_map``
     - reg_clk
     - 1
     - a few hundred
     - 52

The rx chains hold the 9,216 storage flip-flops and the write pointers of a
partition. The 53 chains shift in parallel, so one load takes as many
cycles as the longest chain, about 1,200 or 12 us at 100 MHz.

Verification
------------

The specification and the reference model (``model/``) come before the RTL.
The top-level testbench is written from the specification, independently of
the RTL, with a scoreboard that demaps the line outputs back to client
characters. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - purpose
   * - ``test=workload``
     - eight FC-800 clients on partition 0 spread over four lines and a mix on the others, throughput and activity for power
   * - ``test=slow_clients``
     - 1GbE and FC-100 clients on one slot each over many frames, steady SRAM fill
   * - ``test=tables``
     - worst accepted calendar tables (longest busy runs, N = 1) and tables one step over each acceptance rule
   * - ``test=one_lane``
     - one lane in every busy slot, and a lane in slots 79 and 0
   * - ``test=reset_rx``
     - an rx reset alone at its minimum length, in mid-traffic and in each cycle of a crossing transfer
   * - ``test=reset_core``
     - the core reset alone, as above
   * - ``test=reset_reg``
     - the reg reset alone, as above
   * - ``test=reset_all``
     - all resets together from a random start state
   * - ``test=frame_pulse``
     - missing, early and mid-frame pulses, watchdog and cut frames
   * - ``test=table_change``
     - calendar and slot table swaps in traffic, nominal Cm for new contexts
   * - ``test=registers``
     - register map, counters and requests that meet on one address or resource

The workload run prints the FC-800 throughput recovered at the line outputs
over whole frames after warm-up. The goal is at least 54.0 Gb/s against the
54.4 Gb/s offered (8 x 850 Mchar/s x 8 bits).

Sign-off is the ``signoff`` command, run on both levels with the
configurations in ``signoff/``. Scripts of the project add a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels, and the
targets that the command does not measure (hold buffer area, SLVT share,
utilization, macro orientation, pin sides, chains and routing layers).
