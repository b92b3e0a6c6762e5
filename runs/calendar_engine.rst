Calendar and engine mends
=========================

Seven cases of legal input lost or corrupted client data, or brought a line
table into force a frame late, on the RTL of commit 55bb0a4. Each was
reproduced in a copy of the bench or a harness of the unit, mended, and
given a corner run in the testbench (``tests/run_bench.sh --corners``,
described in ``tb/README.rst``) that fails on the RTL of 55bb0a4. Three of
them changed a rule of the specification (N in use, the lane fill rule
across the swap, and the Cm law). The figures below come from those copies
and harnesses, which are not kept; the corner runs are. Two more cases,
found on the RTL of commit cd02b08, follow at the end (Narrow contexts
before a swap, and The Cm law of the widest contexts).

N of a running lane
-------------------

Writing ``LANE_CFG`` put a new N into use at the lane's next frame, without
a check. With one run of 36 busy slots accepted at N = 16 and N then set to
1, every visit carried a header, and the link FIFO overflowed within a few
rounds. A re-commit of the same table was rejected (0x24) and the running
table went on losing words.

N and the rate class now come into use only with an accepted table, at its
swap, and rule 2's part across the swap takes the running table's e from
the N in use. Because a frame in progress at the swap keeps its old N, a
lane whose N rises bunches its headers at the swap: with every lane going
from N = 3 to N = 16, a tail of 8 busy slots and a head of 23, the table
was accepted and the FIFO still lost a word at a backlog of 31. The runs
from slot 0 across the swap now count such a lane at the smaller of the two
N, which rejects that table.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - N 16 to 1 on a running table, 40 rounds
     - 706 to 734 link words lost, FIFO full (31 words)
     - 0 lost, largest backlog 21 words
   * - same table committed again
     - 0x24, losses go on
     - 0x24, the lanes stay at N = 16
   * - N 3 to 16 on every lane, 231 tables at the window bound
     - one table accepted that lost a word
     - 0 lost, largest backlog 25 words

Many small contexts
-------------------

With 16 contexts of two tributary slots on a line (FC-200 clients), about
700 data groups a frame left as 0x00 while the client buffers held 28 words
or more. The placer places at most min(2 ts, 8) bytes of one context a
cycle and moves held bytes only in a cycle without a refill response, and
the columns held four groups of look-ahead.

A placer with a second lane for held bytes of another context, columns of
eight bytes and a count of completed rows per context mended it (commit
b315542):

.. list-table::
   :header-rows: 1

   * - input, six frames from frame 9, line 0
     - zero groups before
     - with the second lane
   * - 16 contexts of 2 slots, FC-200, nominal Cm 165
     - 2,029
     - 0
   * - 16 contexts of 4 slots, FC-400
     - 286
     - 0

That engine synthesized to 79,452 cells against 46,761 (area-driven
synthesis of the unit alone), and with the replay below to 118,593. The top
then synthesized to 507,029 cells with a worst slack of -466 ps, and its
placement filled 72% of the frozen outline at -460 ps with 42,046 failing
ends, the worst in the placer's staging registers. The columns' second
write lane and retired bytes took about 47,000 cells an engine. Neither
engine can be laid out in the outline, so the placer, columns, requester
and slot table were taken back to those of 55bb0a4 with columns of eight
bytes (60,868 cells), and the bench run small_contexts fails again. It is
listed in ``signoff/pending``.

Narrow placement lane
~~~~~~~~~~~~~~~~~~~~~

A single placement lane cannot carry a wide context beside many narrow
ones, whatever the order of words and held bytes, so no queue of responses
behind the drains was tried. A context of one to three slots takes about
92 placements a frame, and one of four slots or more 23 ts. At the 167.4
bytes a slot and frame of the bench's lanes at N = 8, the tables need these
placements in a frame of 1,576 cycles:

.. list-table::
   :header-rows: 1

   * - table on line 0
     - placements a frame, one lane
     - word lane
     - narrow lane
   * - 16 contexts of 2 slots
     - 1,339
     - 670
     - 670
   * - 16 of 3
     - 1,339
     - 1,004
     - 335
   * - 16 of 4
     - 1,339
     - 1,339
     - 0
   * - one of 53 and 15 of 1
     - 2,365
     - 1,423
     - 942
   * - one of 38 and 15 of 2
     - 2,051
     - 1,423
     - 628

Sixteen contexts of four slots place every word whole and passed with
columns of eight bytes, so there the look-ahead of the columns, not the
placement, had bound at four bytes. In the old placer a drain that emptied
the hold was also repeated in the next free cycle with nothing to place,
since the drain candidate is chosen a cycle ahead, so contexts of two slots
had at most half of the cycles without a word.

The placer now has a second, narrow lane for the held bytes of contexts of
one to three slots, in the same cycle as a word of another context (commit
5be14a0). It
carries at most six bytes, into ranks 0 to 2, so it sends each rank its two
bytes and a column picks them by its rank, without the position arithmetic
of the word lane. It places only when the columns have room for all of its
bytes, so six bytes at most stay in the hold and the last two hold bytes are
written by the word lane alone. Its candidate moves on every cycle past the
context chosen, the one being placed and the one whose word arrives, and
its count is taken at decode, because the context's state stands until the
placement. The rate stage takes the rows of both lanes in one cycle, in
place of the count of unreported rows of b315542. The word lane, the
response intake, the requester and its credits, and the table switch (every
column emptied, the hold kept) are as before. With the narrow lane the
credits do not bind in these tables: a context of one slot has one word on
its way and 16 bytes committed, one of two slots two words and 24 bytes.

The first form read only the six bytes of the hold that it places and lost
the last two of a full hold, which corrupted the FC-200 streams of
small_contexts. With the candidate chosen a cycle ahead and moved on only
when served, as for the word lane, 15 contexts of one slot still sent about
40 zero groups a frame each. Both were mended before the runs below.

Each run checks ``CTX_UNDERRUN`` of every client from a frame after the
bring-up. Before the change the counts below were read from a copy of the
bench that shows every error. The frames in brackets lie between the read
that clears the counters and the check, and they are more where a run waits
for the characters lost:

.. list-table::
   :header-rows: 1

   * - bench run, table on line 0
     - zero groups before (frames)
     - after
   * - small_contexts, 16 contexts of 2 slots at Cm 165
     - 648 (9.5)
     - 0
   * - mix_three, 16 of 3
     - 1,683 (10.5)
     - 0
   * - mix_four, 16 of 4
     - 0
     - 0
   * - mix_ten, 10 of 2
     - 0
     - 0
   * - mix_seven, 7 and 7 of 4
     - 0
     - 0
   * - mix_wide_one, 53 and 15 of 1
     - 93,822 (51.1), 2,529 words dropped
     - 0
   * - mix_wide_two, 38 and 15 of 2
     - 60,845 (51.1), 4,407 words dropped
     - 0

All twelve runs of sign-off's set pass, fc800_gbps reads 54.21 as before,
and of the corner runs only swap_hold fails, as before (cycle 9,175). The
four-state simulator passes small_contexts and reset_core.

Five tables outside the bench also ran clean in a copy of it: 16 contexts
of one slot, 15 of one slot alone, one of 23 slots beside 15 of three, one
of 30 beside 15 of one, and one of 24 beside 7 of two. With the bench's
nominal Cm of 164, the context of 53 slots overflows its buffer also alone
(46 words dropped), which is the Cm law's margin for wide contexts and not
the placement, so mix_wide_one sets 165. One context of 8 slots beside 15
of 4 loses the first 240 characters of its FC-800 client at the bring-up,
before the counters are cleared, with either engine alike (cycle 17,256).
No context of that table uses the narrow lane, and the loss was not
pursued.

Area-driven synthesis of the engine alone, with the top's cell choice and
register settings and no clock:

.. list-table::
   :header-rows: 1

   * - engine
     - cells
     - registers
     - area (um2)
   * - one placement lane, columns of eight bytes
     - 62,469
     - 11,690
     - 8,614.6
   * - with the narrow lane
     - 67,169
     - 11,808
     - 9,255.9

Synthesized alone, a column grew from 415 to 447 cells and the placer from
7,125 to 8,814, most of it the selection of a second context's hold and its
write back. The run above read 60,868 cells for the same engine by a script
that is not kept, so the 79,452 of b315542 compares with that figure, and
the two here, from the unit area script of the tools, with each other.

Synthesized alone against the 740.7 ps clock, the engine meets it by the
layout estimate with 11 ps to spare (8 ps before). The timing report, with
longer wires and less repair than the estimate, gives these worst slacks:

.. list-table::
   :header-rows: 1

   * - endpoints
     - one lane (ps)
     - narrow lane (ps)
   * - column entries, from the word lane's ``op_first``
     - -81.0
     - -65.2
   * - ``room``
     - -47.6
     - -37.5
   * - ``hold_data``
     - -42.0
     - -22.0
   * - narrow candidate (``u_narrow_arbiter.above``)
     -
     - -7.4

These figures move by tens of picoseconds between builds. With the narrow
count taken in the placement stage, ``room`` read -93 ps in one build and
-165 ps in the next, whose texts differed only in a column. The top has
not been synthesized or laid out with the narrow lane.

Shared columns at the full FC-800 load
--------------------------------------

At 32 FC-800 clients (seven calendar slots a lane, eight contexts of seven
tributary slots a line) each column granted 0.63 reads a cycle against the
0.74 that the load needs. The scheduler granted a column only where the
response's arrival cycle at the engine was free, and the two columns at
equal distance from engines 1 and 2 took turns, so columns idled with
requests waiting. The turns are gone, each engine's port holds one response
for a cycle so that a grant may book the arrival cycle or the next, the
refill credits are counted by column, and the columns hold eight bytes.

At 85% link load (eight slots a lane, eight contexts of eight slots) engine
3 still sent 91 zero groups. Each engine's own column decides last, after
the farther columns have booked its arrival cycles, and its queue head
became urgent only after four cycles, so that queue waited 19.3 cycles on
engine 3, its seven credits ran out in 9.4% of cycles, and the engine could
issue in 0.91 of cycles against the 0.86 it needed. The own column's head
now turns urgent after one cycle.

.. list-table::
   :header-rows: 1

   * - load, 20 frames (12 at 85%)
     - column depth and scheduler
     - reads a cycle per column
     - ``CLIENT_DROP``
     - ``CTX_UNDERRUN``
   * - 74%
     - 4 bytes, 55bb0a4
     - 0.726 to 0.737
     - 217
     - 8,025
   * - 74%
     - 4 bytes, mended scheduler
     - 0.729 to 0.749
     - 4
     - 4,807
   * - 74%
     - 8 bytes, mended scheduler
     - 0.738 to 0.752
     - 0
     - 0
   * - 85%
     - 8 bytes, scheduler before the own column's change
     - 0.844 to 0.847
     - 0
     - 91
   * - 85%
     - 8 bytes, mended scheduler
     - 0.86
     - 0
     - 0

These figures come from a copy of the bench with the engine of two
placement lanes (below). With the engine as it stands (one lane, eight
bytes) the bench runs full_load and full_load_85 pass, and with six bytes
full_load fails.

Table swap of a context short of data
-------------------------------------

At a table switch every column is emptied, so a context that keeps its
client loses a partly placed entity and any rows completed after its last
data group. A replay mended it (commits f5d0f31 and 5fed20f): a context
that moved kept its bytes in the old columns, apart from the new owner's,
and the placer placed them again in its new columns ahead of its next
refills.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - with the replay
   * - context 0 short of data on 7 slots, moved 4 times
     - 4 stream breaks, 45 bytes lost
     - 0
   * - 16 contexts short of data on 68 slots, moved 6 times
     - contexts 0 to 3 broke 4 times each
     - 0

The replay was taken out with the second placement lane (above), since it
rests on that lane and on a ninth column entry, and the bench run swap_hold
failed again.

A rewind of the client buffer read now mends it (commits 5692cf2 and
9351f99). Capped refill leaves bytes in the columns at a switch only for a
context short of data, and every byte that the engine holds for a context
was read from its client's buffer. At a switch that is not at a cut, a
context that keeps its client and has bytes in its columns drops its hold
and its refills on their way. Its committed count, less the groups released
while capped, is then the number r of bytes read and not sent. The
requester sends ceil(r/8) back steps through the request path, a flag
beside each request, so that they follow the context's earlier reads in the
same queue. The column moves the lane's read pointer back a word a step and
adds the word to the fill. The placer discards the first 8 x ceil(r/8) - r
bytes of the next word and places the rest from rank 0 of the new slots. A
column steps back only over the words that it counts behind the read
pointer, at most 31, none while the fill is 64 or more and none across a
re-centre, because the link reaches a word j behind the read pointer only
at a fill of 128 - j. The rate stage already cleared its row count at the
switch, so rows placed before and again after it count once.

In swap_hold all three swaps rewound context 0, by 4, 1 and 4 bytes (one
word each). No refill was on its way at those switches, the back step was
answered about 14 cycles after the switch, and the first word read again
reached the columns about 30 cycles after it. No step was refused in any
bench run.

.. list-table::
   :header-rows: 1

   * - run
     - before (09c0538)
     - with the rewind (9351f99)
   * - swap_hold
     - client 0's stream broken at cycle 9,175 (superblock CRC-16 0xdda6,
       expected 0x5b82)
     - passes, 15,861 cycles
   * - sign-off's set of 12 runs
     - 12 pass
     - 12 pass
   * - corner runs
     - 6 of 8 pass, small_contexts and swap_hold fail
     - 7 of 8 pass, small_contexts fails as before (cycle 11,822)

Area-driven synthesis of each unit alone (``tools/unit_area.tcl``, no clock,
the SRAM wrapper left empty in the buffer column):

.. list-table::
   :header-rows: 1

   * - unit
     - before (09c0538)
     - with the rewind
     - growth
   * - ``gmp_engine``
     - 62,469 cells, 11,690 registers, 8,614.6 um2
     - 64,886 cells, 11,936 registers, 8,911.9 um2
     - 2,417 cells (3.9%)
   * - ``gmp_requester``
     - 5,102 cells
     - 7,279 cells
     - 2,177 cells
   * - ``gmp_placer``
     - 7,146 cells
     - 7,341 cells
     - 195 cells
   * - ``buffer_column``
     - 2,688 cells
     - 3,098 cells
     - 410 cells, 1,640 for the four
   * - ``read_network``
     - 10,123 cells
     - 10,438 cells
     - 315 cells

The script gives 62,469 cells for the engine of 09c0538, where the table of
engine sizes above gives 60,868 from another run, so the growth is taken
from one script. Most of the requester's growth is the count of bytes
released while capped (10 bits a context), which the rewind needs to tell
the columns' bytes from the bytes freed while capped. With the core clock
(740.7 ps, 22 ps uncertainty, 100 ps at the ports) the engine meets its
period by synthesis's estimate, with 4 ps to spare before the rewind (66,617
cells, 9,151.6 um2) and 6 ps after (71,369 cells, 9,593.6 um2). The first
version of the change compared the bytes available with the context's width
on the placer's count path and took the rewind test into the committed
count's next value; it met the clock at 70,695 and 72,138 cells, and both
were moved off those paths.

The bench's ``rewind_check`` was seen to fire on a broken column. With the
clear of the step count at a fill of 64 taken out, ``tests/rewind_column.sh``
stepped a full buffer back four words and stopped at the first word read
again::

   %Error: rewind_check.sv:41: ... lane 0 reads word 96 again after the link overwrote it

The simulator reports the same on that copy, and both pass the column as it
is. A rewind of one word too many (the count raised by 8 at the switch)
reads again a word that is intact but was already sent. The check does not
see that, and on such a copy swap_hold fails in the receiver instead::

   BENCH ERROR cycle 9175: client 0: superblock CRC-16 0x9dad, expected 0xf87f

The four-state simulator gives the same results (its bench target in
``tools/bench.mk``: 12 of 12, and 7 of 8 corner runs with small_contexts
failing), its random start states pass (9 of 9), and swap_hold passes from
three random start states in the bench script's simulator. Not run: the
top's synthesis and layout with the rewind, the bench on netlists, and
sign-off's bench and mutant checks. No bench run reaches a refused step, a
rewind longer than one word or a rewind at a fill near 64, which only the
column test covers.

Calendar swap at a lane's class rate
------------------------------------

Rule 3 ran each lane's fill over the new table alone, so a swap from table A
(lane on slots 0 to 56) to table B (slots 20 to 76) left a gap of 44 slots
at the swap and dropped 21 or 22 words of an FC-800 lane at every swap. The
rule now runs twice, from fill 0 and from the lane's carried fill U, the
largest round-end fill of the table in force.

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - depth 144, ten swaps between A and B
     - 107 words dropped
     - B rejected (0x44), 0 dropped
   * - depth 48, 16 slots every 5 and the same shifted by 4
     - 5 words dropped
     - B rejected (0x44), 0 dropped

Contexts of many slots
----------------------

One step of Cm moves ts bytes a frame, so the law Cm_nominal + floor((F -
32)/4) had a loop gain of ts/32 with one frame of delay and swung from
about 32 slots on. The law now scales the correction by G = min(64,
floor(1024/ts)) / 256, a gain of at most 1/2, and equals the old law up to
16 slots.

.. list-table::
   :header-rows: 1

   * - 48 slots, 166.3 bytes a slot and frame, nominal Cm 163, 10 frames
     - before
     - after
   * - Cm
     - 156 to 186
     - 165 to 167
   * - ``CLIENT_FILL`` (words)
     - 5 to 122
     - 70 to 110
   * - ``CLIENT_DROP``, ``CTX_UNDERRUN``
     - 128, 71
     - 0, 0

A harness of the rate unit compared its Cm with the law for ts 0 to 68, F 0
to 128 and six nominal values (53,406 cases, none wrong). In a fluid model
of the loop, contexts of 40 slots or more whose client is less than about
one byte a slot and frame above the nominal Cm underrun a few groups a
frame, because the fill dips about 48 words within a frame at 68 slots
and is sampled at the frame start.

Table accepted at a frame start
-------------------------------

A slot table whose check ended in the cycle of a frame start was deferred,
because the rate stage still held the ending frame's count of groups left
(0). The frame that starts now counts as having all its groups left.

.. list-table::
   :header-rows: 1

   * - check ends at
     - in force before
     - after
   * - frame start - 2 or - 1
     - second frame start
     - second (no groups left)
   * - frame start
     - second frame start
     - first
   * - frame start + 1 to + 4
     - first
     - first

Contexts of 64 to 68 slots
--------------------------

The placer's count of free column space per context was 9 bits wide, and a
context of ts slots starts a table with 8 ts bytes of space, so the count
wrapped from 64 slots on (8 x 68 = 544 read as 32, 8 x 64 = 512 as 0). The
corner run ``widest_context`` (client 0 alone on 68 tributary slots of line
0, client 1 alone on 64 of line 1, each an FC-800 lane of seven calendar
slots) failed on commit 08e5694: neither stream was ever delineated, and
over five frames ``CTX_UNDERRUN`` read 187 and 203 while ``CLIENT_DROP``
read 88 for each client and Cm climbed to the top of its range. The count
is now 10 bits, and the run passes. No other count of the engine is too
narrow for 68 slots: the requester's committed bytes and capacity are 10
bits, the Cm law's sum fits 9 bits for G up to 64, and slot ranks are 7
bits.

A first form of the run also swapped each context to other slots of the
same width. It lost words on the engine with the 10-bit count, and on the
engine of 08e5694 at 60 and 56 slots as well. Before a table swap the
engine takes only the data groups left in the frame, so the bytes it
normally draws ahead (about 48 words at 68 slots) stay in the client
buffer, and from the fill of about 70 words at which such a context
settles, the buffer overflows. The specification's advice for wide
contexts (a nominal Cm 1 to 3 bytes below the client's rate) does not
cover a table swap, and that phase was taken out of the run. This is
listed as a weakness in the README.

Engine timing at the top
------------------------

The narrow lane and the rewind grew the top's synthesis from 255,956 cells
(T29) to 301,427, and a trial placement of commit 08e5694 on eight threads
ended repair at -50.9 ps with 26 register groups failing (T29: none)::

    -50.9 u_engine3.u_requester.ready_two   from u_engine3.fill_client_q[2]    287.6 um
    -37.5 u_engine0.u_output.mask_second_q  from u_engine0.u_rate.cm[112]      155.9 um
    -35.0 u_engine1.u_requester.committed   from u_engine1.u_placer.room[81]    13.0 um
    -31.1 u_engine1.u_requester.ready_two   from u_engine1.u_placer.room[37]    12.0 um

The fill broadcast enters each engine at its edge, and the requester's
sixteen compares of the client number now lie about 280 um away, so the
broadcast passes a second register stage inside the engine. The fill that
the Cm law samples is one cycle older, well within the broadcast's own
round of 32 clients. The rewind decision read the room count through a
subtraction and a compare, and it fed the byte count of a skipped word, so
the placer now counts the bytes in each context's columns in a register of
its own, and the decision reads whether that count is zero. The two counts
agree by construction: the room arithmetic gives the bytes placed less the
groups released, and so does the new count.

Narrow contexts before a swap
-----------------------------

With lanes of classes 5, 4, 3, 2, 1, 4, 3 and 1 on 7, 4, 2, 1, 1, 4, 2 and 1
calendar slots, contexts on as many tributary slots at a nominal Cm of 164,
and the unchanged table committed eight times at random points of a frame,
contexts of one and two slots sent their last data group before the swap as
0x00 while their clients' buffers held 25 to 50 words. The corner run
swap_narrow (all four lines, eight commits three frames apart, then a table
that moves every context three slots on) failed on cd02b08 with a broken
superblock just after the first commits, and ``CTX_UNDERRUN`` over the
commits read ``0 0 0 5 5 0 0 2``, ``0 0 2 2 3 0 1 3``, ``0 0 4 4 4 0 1 0``
and ``0 0 4 1 3 0 2 1`` on the four lines. Contexts of four and seven slots
never underran.

Once a swap is pending and a context has fewer than eight data groups
left, it is capped, and a group that it sends gives no room back to the
placer. A context of one to three slots enters capping with five to seven
whole entities in its columns. Its narrow lane placed only when the columns
had room for min(held, 2 ts) bytes, so with ts bytes of room and more held,
nothing was placed, the requester (whose credit is the same room) asked for
no more, and the last entity stayed in the hold. While a context is capped,
the narrow lane now places as many held bytes as the room takes; outside
capping its placements stay whole. A placement limited by room can leave
seven bytes in the hold, so the lane rewrites seven bytes of it. The word
lane and the drain of wider contexts already placed min(room, bytes).

.. list-table::
   :header-rows: 1

   * - figure
     - cd02b08
     - mended
   * - swap_narrow
     - fails (client 3, cycle 35,563)
     - passes, 109,761 cycles
   * - zero groups in a copy of the bench, four seeds
     - 40, in contexts of one and two slots
     - 0
   * - gmp_engine alone, area-driven synthesis
     - 70,696 cells, 9,693.1 um2
     - 70,883 cells, 9,711.1 um2

No run swaps a context of three slots before the commits; mix_three, which
has no swap, passes.

The Cm law of the widest contexts
---------------------------------

The law sampled the fill at t = 10x + 1 and set the next frame's Cm from it,
at a gain that held the loop to ts x G / 2048 of 1/2 or less (17 words of
fill a step at 68 slots). Measured on a 68-slot context whose client ran 2.2
bytes a slot and frame above its nominal Cm, the sample fell on the steep
refill after the frame gap, about 20 words above the frame's low point and
30 to 47 below its high point. Such a client needs Cm at the nominal + 3 in
some frames, a sample of about 83 words, and from there the buffer reached
128 words within the frame, dropped, re-centred and underran.

The engine now samples context x at t = 1281 + 10x, after about 85% of the
frame's data groups and near the fill's low point, and the new Cm acts a
fifth of a frame later. With that short delay the loop is z^2 - (1 - 0.84k)
z + 0.16k, well damped at a gain k of 1, so G is now min(64, floor(2048/ts)):
64 up to 32 slots and 30 at 68, a step for every 8.5 words. The set point
(32 words) and the rounding are unchanged. The specification, the reference
model and the bench's law functions follow, and the specification now gives
0 to 3 bytes a slot and frame above the nominal Cm for every size of 1 to 68
slots.

Copies of the bench with one context on each line, lane N = 16, 12 frames
after 13, gave ``CLIENT_DROP`` / ``CTX_UNDERRUN`` and the fill's range:

.. list-table::
   :header-rows: 1

   * - slots, law
     - 0.2 above
     - 1.2 above
     - 2.2 above
     - 3.2 above
   * - 68, cd02b08
     - 0/0, 24 to 89
     - 0/0, 46 to 107
     - 35/1, 6 to 127
     - 81/0, 8 to 128
   * - 68, mended
     - 0/0, 22 to 80
     - 0/0, 25 to 90
     - 0/0, 40 to 100
     - 0/0, 49 to 105
   * - 60, cd02b08
     - 0/0, 26 to 83
     - 0/0, 41 to 96
     - 0/0, 54 to 110
     - 230/5, 1 to 128
   * - 60, mended
     - 0/0, 24 to 75
     - 0/0, 31 to 86
     - 0/0, 39 to 93
     - 0/0, 46 to 99
   * - 48, mended
     - 0/0, 25 to 67
     - 0/0, 30 to 74
     - 0/0, 31 to 82
     - 0/0, 42 to 87
   * - 40, mended
     - 0/0, 26 to 60
     - 0/0, 29 to 66
     - 0/0, 37 to 74
     - 0/0, 42 to 79

48 and 40 slots were clean under both laws. The corner runs wide_law (68
slots at 0.2 to 3.2 above) and widest_above (68 slots at 2.2 and 3.0
above, 60 slots at 3.0 and 68 at 1.2) fail on cd02b08 and pass on the
mended RTL. Sizes of 1 to 15, 17 to 39 and 49 to 59 slots were run only in
the reference model, which has no placer look-ahead. A frame that a pulse
cuts before t = 1290 + 10x now keeps the next Cm of the frame before, a
wider window than before.

Bench on the mended RTL (commit dc51364, start state seed 1):

::

    12 passed, 0 failed        sign-off runs, 42.7 s
    18 passed, 0 failed        corner runs, 175.8 s


A cut first frame
-----------------

With the fill sampled at t = 1281 + 10x, a pulse that cut a context's first
frame before t = 1290 + 10x left the next frame at whatever the Cm law had
last written for that index: 0 after reset, a value computed for a context
while it was disabled, or one computed under the context's old nominal Cm,
client or slots. A swap sets only the first frame's Cm to the nominal Cm,
and the law writes the next one late in the frame, so a cut in the first
1,290 + 10x cycles, such as the first pulse after watchdog frames at
bring-up, met this case. Before the sample moved late in the frame only a
cut in the first 10x + 10 cycles did.

The swap that adds or changes a context now also sets that context's next
Cm to the nominal Cm, and a frame start stops the law, so that no value of
the cut frame's old table is written after the swap. A context whose first
frame is cut therefore keeps its nominal Cm, and any other context keeps
the next Cm computed in the frame before, as the specification (section
Generic mapping) now states. The reference model has no frame cuts, so it
did not change.

The corner run cut_first commits a 68-slot context at nominal Cm 164 on
watchdog frames and cuts its first frame at t = 600 with the first pulse.
On a second line, tables that change a nominal Cm from 165 to 100, disable
a context, give one a new client and enable the disabled index again at
nominal Cm 60 each have their first frame cut, at t = 1,280, 900 and 300.
The line monitor now checks, on every run, that a context keeps the cut
frame's Cm when a pulse cuts a frame before its next Cm is ready.

.. list-table::
   :header-rows: 1

   * - figure
     - 4d5f11d
     - 173dfb4
   * - cut_first
     - fails, 23 errors
     - passes, 31,653 cycles
   * - Cm after the cut first frame (line 0, nominal 164)
     - 24
     - 164
   * - Cm after cuts of changed contexts (line 1)
     - 157 for 100, 6 for 60
     - 100 and 60
   * - ``CLIENT_DROP`` and ``CTX_UNDERRUN`` over ten frames (line 0)
     - 561 and 7
     - 0 and 0

The first frame's Cm on 4d5f11d was 24 rather than 0, since the calendar ran
before the context started and its buffer was full of pad superblocks when
the law computed for the still disabled index. A cut at exactly t = 1290
keeps the nominal Cm, and one at t = 1291 takes the computed value; the
monitor judges only cuts before t = 1290 + 10x.

Bench on 173dfb4 (start state seed 1):

::

    12 passed, 0 failed        sign-off runs, 45.0 s
    19 passed, 0 failed        corner runs, 186.6 s
