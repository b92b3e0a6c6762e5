Calendar and engine mends
=========================

Seven cases of legal input lost or corrupted client data, or brought a line
table into force a frame late, on the RTL of commit 55bb0a4. Each was
reproduced in a copy of the bench or a harness of the unit, mended, and
given a corner run in the testbench (``tests/run_bench.sh --corners``,
described in ``tb/README.rst``) that fails on the RTL of 55bb0a4. Three of
them changed a rule of the specification (N in use, the lane fill rule
across the swap, and the Cm law). The figures below come from those copies
and harnesses, which are not kept; the corner runs are.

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
fails again. It is listed in ``signoff/pending``.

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
