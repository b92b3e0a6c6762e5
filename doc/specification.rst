Specification
=============

Skeena-MAP maps 32 storage and Ethernet clients (1GbE, FICON and FC-100 to
FC-800) into ODU0 or ODUflex tributaries of four ODU4 payload streams. Each
client arrives as decoded 8b/10b characters, is carried in transparent GFP
(GFP-T, ITU-T G.7041, clause 8), and leaves in the OPU4 payload under the
generic mapping procedure (GMP, ITU-T G.709, Annex D). The block runs at
1.35 GHz in ASAP7. Ports and registers are given in chapter Interface; the
floorplan and clocking are in chapter Plan.

The block has two levels. ``client_partition`` takes eight client lanes,
buffers them, encodes them into GFP-T and frames them, and sends the GFP
byte streams over its link to the top. It is hardened once and placed four
times (``u_partition0`` to ``u_partition3``). ``skeena_map`` holds the
partitions, one client buffer SRAM per client, four GMP engines that build
the ODU4 payload streams, the register port and the configuration bus.

Function
--------

Ingress buffer
~~~~~~~~~~~~~~

Each lane has an ingress buffer of ``INGRESS_DEPTH`` characters (parameter
of ``client_partition``, accepted 48 to 144, a multiple of 8) in
flip-flops, organized as E = ``INGRESS_DEPTH``/4 entries of four characters
(36 bits). A word accepted on rx_clk is written into the entry at the write
pointer through that entry's clock gate. The core side reads a block (two
entries, eight characters) at a time.

``INGRESS_DEPTH`` is 144. The plan gave 128 and a partition of about
66,000 cells, but the partition synthesizes to about 38,000 cells at 128
and 41,000 at 144, so the largest accepted depth is used, which comes
nearest the estimate.

The write pointer counts entries and crosses to core_clk in Gray code. The
read pointer counts blocks and crosses to rx_clk in Gray code, so that each
block read changes one bit of the crossing value. Both sequences are the
symmetric Gray sequence: for a pointer range of M values (2E entries or E
blocks, counting the wrap bit) and k bits with 2^(k-1) >= M/2, value v is
coded as the binary-reflected Gray code of v + 2^(k-1) - M/2. The first and
last codes differ in the top bit alone, so the wrap changes one bit too.

The rx side sees the buffer full when the entries in use, computed from its
write pointer and the synchronized read pointer (times two), equal E. The
core side sees the blocks present as the entries in use, from the
synchronized write pointer and its read pointer, divided by two.

Calendar and visits
~~~~~~~~~~~~~~~~~~~

The calendar is an 80-slot table per partition. A slot is one visit of eight
core cycles, in which the encoder makes one superblock (eight 65B blocks)
for the slot's lane. A round is 640 cycles. A slot is busy (bit 3 of its
entry) or idle; an idle slot leaves the encoder, the framer and the link
silent for eight cycles.

In each cycle of a visit the encoder takes one block from the lane: eight
characters when two entries or more are present, otherwise a 65B_PAD block
and no characters. A lane's context (framer state below) is handed from one
visit to the next without a stall, whatever the table, including one lane
in every busy slot and a lane in slots 79 and 0.

Calendar acceptance
~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CAL_COMMIT`` checks the shadow table against the three rules
below, using each lane's N and rate class from ``LANE_CFG`` as they are at
the write. An accepted table swaps in at the next slot 0. A rejected one
leaves the running table in force, and ``CAL_STATUS`` says which rules
failed. Amounts are in sixteenths of a byte and sixty-fourths of a character.

1. Link load. A busy visit of a lane with N superblocks a frame makes
   B(N) = 16 x 67 + ceil(128/N) sixteenths of a byte on average. The sum of
   B over the busy slots is at most 73,728 (90% of the link's 64 bytes a
   slot).
2. Window. With e(s) = B(N) - 1,024 for a busy slot and -1,024 for an idle
   one, the sum of e over every run of 1 to 80 consecutive slots, counting
   across the wrap, is at most 2,048 (16 words). The link FIFO holds 32
   words; the other 16 cover one header more than the average for each lane
   and the framer's pipeline. The same bound holds across the swap: the
   largest sum of e over runs that end at slot 79 of the running table,
   plus the largest over runs that start at slot 0 of the new one (an empty
   run counting 0 on either side), is at most 2,048. Here the running
   table's e is taken from the N in use. A frame in progress at the swap
   ends with its own N, so the runs from slot 0 of the new table take each
   lane's e from the smaller of its N in use and its N in ``LANE_CFG``. A
   table that fails only this part gets the window bit too.
3. Lane fill. For each lane of class 1 to 7, with a(r) the characters a slot
   of its class, run the table slot by slot for three rounds: at a busy
   slot of the lane, first check fill + 19 x 64 <= 64 x ``INGRESS_DEPTH``,
   then remove min(fill, 64 x 64); then add a(r) at every slot. The run is made
   twice, once from fill 0 and once from the lane's carried fill U. The
   table fails if a check fails or if, in either run, the fill at the end of
   the third round exceeds the fill at the end of the second. A lane of
   class 1 to 7 with no busy slot fails. Lanes of class 0 are not checked.

Each lane has an N and a rate class in use. After a core reset they are
those of the reset value of ``LANE_CFG`` (N = 8, class 0). When an accepted
table swaps in, every lane's N and class in use become the values that its
check read. Writing ``LANE_CFG`` alone changes nothing on the link. To change
N or the class of a running lane, software commits a table, and the running
one will do. If that table is rejected, the running table and the N and
class in use stay in force.

The carried fill U of every lane is 0 after a core reset. When a table is
accepted, the U of each lane of class 1 to 7 becomes the largest fill at the
end of a round (after the addition at slot 79) in either of its two runs,
and the U of each lane of class 0 becomes 0. A rejected table leaves U
unchanged. The swap comes at the end of a round, and a higher fill at the
start of a round never gives a lower fill at its end, so U bounds a lane's
fill at every round end under the running table and the run from U covers
the swap. A lane that had class 0 under the running table starts from U = 0,
so it is carried without loss across the swap only if its ingress buffer is
empty then.

GFP-T encoder
~~~~~~~~~~~~~

A 65B block carries eight characters. With all eight data characters, its
flag bit is 0 and its eight bytes are the characters' values in order. With
one control character or more, its flag bit is 1 and the control characters
come first, one byte each, followed by the data characters in order. A
control byte is: bit 7 set when another control byte follows it, bits 6 to
4 the character's position (0 to 7) in the block, bits 3 to 0 its code:

.. list-table::
   :header-rows: 1

   * - code
     - character (value)
   * - 0x0 to 0x7
     - K28.0 to K28.7 (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC)
   * - 0x8, 0x9, 0xA, 0xB
     - K23.7 (0xF7), K27.7 (0xFB), K29.7 (0xFD), K30.7 (0xFE)
   * - 0xC
     - 10B_ERR: any other control value
   * - 0xD
     - 65B_PAD

A 65B_PAD block has flag bit 1 and eight control bytes with code 0xD at
positions 0 to 7 (bytes 0x8D, 0x9D, 0xAD, 0xBD, 0xCD, 0xDD, 0xED, 0x7D). A
demapper drops it whole.

A superblock is eight blocks. Its 67 bytes are the 64 block bytes in order,
the flag byte (the flag of block 0 in bit 7 to that of block 7 in bit 0),
and the CRC-16 in two bytes, high byte first. The CRC-16 has the generator
x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1, starts at 0, takes the
65 bytes before it most significant bit first, and is not inverted. The
encoder advances it by one block in each cycle and takes the flag byte in
the eighth.

Framer
~~~~~~

Each lane's byte stream is a sequence of GFP client data frames of N
superblocks, N = 1 to 16 being the lane's N in use (section Calendar
acceptance):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 2
     - PLI = 4 + 67 N
   * - 2
     - cHEC
   * - 2
     - type field, from ``LANE_CFG`` (0x0003 for transparent FC)
   * - 2
     - tHEC
   * - 67 N
     - superblocks

cHEC and tHEC are the CRC-16 with generator x^16 + x^12 + x^5 + 1, starting
at 0, over the two bytes before them, high byte first. The four core header
bytes are XORed with 0xB6, 0xAB, 0x31 and 0xE0. Every later byte of the
frame (payload header and superblocks) is scrambled by the self-synchronous
x^43 + 1 scrambler: taking the payload bits of one lane in order, most
significant bit of each byte first, out(i) = in(i) XOR out(i-43). The
scrambler's 43 bits of history are part of the lane's context; they start
at 0 after a core reset and run on across frames.

The frame's eight header bytes are emitted in the first cycle of the visit
that makes the frame's first superblock, ahead of that cycle's block, so a
cycle carries at most 8 + 8 bytes, or 11 in a visit's last cycle. The header
takes the N in use and the type field of ``LANE_CFG`` when it is made, so a
frame in progress at a swap ends with its own N. The framer packs each
lane's bytes into 64-bit words, holding up to seven bytes as the lane's
partial word between visits, and writes full words into the link FIFO, which
holds 32 words and sends one a cycle.

The lane context is the partial word, its byte count, the scrambler history
and the superblock count within the frame. Only a core reset clears it. An
rx reset of the partition clears its ingress pointers alone, so its lanes'
current frames are completed with 65B_PAD blocks and their streams run on.

Client buffers
~~~~~~~~~~~~~~

Client c = 8p + l has a two-port 128 x 64 SRAM at the top, both ports on
core_clk, used as a circular buffer of link words. The buffer's fill is its
write pointer less its read pointer, 0 to 128 words. A link word that finds
the buffer full is dropped and counted in ``CLIENT_DROP``, and so is every
later word of that client until a word with ``gfp_first``; with that word
the read pointer moves forward by 64 words, or by the fill where that is
less (the buffer re-centres), and writing resumes. A word with
``gfp_first`` that is the first to find the buffer full is dropped too, and
the next word with ``gfp_first`` re-centres the buffer. A rewind at a table
change (section Generic mapping) moves the read pointer back, and the words
that it reads again count in the fill, in ``CLIENT_FILL`` and in the fill
that the Cm law samples.

Generic mapping
~~~~~~~~~~~~~~~

An ODU4 frame's OPU4 payload is 4 rows of 3,808 bytes, sent as 238 words of
16 bytes a row, 952 words a frame. The last 8 bytes of each row are fixed
stuff (0x00). The other 15,200 bytes are slot bytes, numbered k = 0 to
15,199 in order of transmission and restarting at each frame. Slot byte k
belongs to tributary slot k mod 80 and to group j = floor(k/80) + 1 (1 to
190). A group is one byte of each of the 80 slots, in slot order.

Each line has a slot table (80 entries, each unused or one of 16 contexts)
and up to 16 enabled contexts, each naming a client. A context with ts
slots carries its client's GFP byte stream in data entities of ts bytes,
one byte in each of its slots in increasing slot order within a group.
Group j carries data for the context when (j x Cm) mod 190 < Cm, and stuff
(0x00) otherwise, so the frame carries Cm x ts of its bytes. Unused slots
carry 0x00. When a context's bytes are not ready for a data group, the group
is sent as 0x00 in its slots and counted in ``CTX_UNDERRUN``.

Cm is 0 to 190. A context's first frame, after a reset or after a table
swap that adds or changes it, uses its nominal Cm. A context is changed when
its client, its nominal Cm or its slots change. In every frame the engine
samples the client buffer fill F (words) of context x at t = 1281 + 10x,
counting the cycle of the frame's word 0 as t = 0, and the next frame uses

    Cm = min(190, max(0, Cm_nominal + floor((F - 32) x G / 256)))

with G = min(64, floor(2048/ts)) and ts the context's number of slots in the
table in force. A step of Cm moves ts bytes a frame, so the loop from fill
to Cm has a gain of ts x G / 2048, which G keeps at 1 or less. A context of
up to 32 slots has G = 64, one step of Cm for every 4 words of fill, and one
of 68 slots has G = 30, a step for every 8.5 words.

The client writes its buffer evenly, while the data groups leave within the
1,522 cycles that the frame's words take. The fill of a wide context
therefore falls through the frame and rises again, by about 0.7 x ts words,
between the frame's last data groups and the refills of the next frame's
first ones. The sample comes after about 85% of the frame's data groups,
near the fill's low point, and its Cm acts a fifth of a frame later. That
short delay keeps the loop stable at a gain of 1. A context of 1 to 68
slots is carried without drop or underrun when its client is 0 to 3 bytes a
slot and frame above its nominal Cm, and its nominal Cm should be set so.
The next Cm of context x is ready at t = 1290 + 10x. If a pulse cuts the
frame before then, the context keeps the next Cm computed in the frame
before, or its nominal Cm if the cut frame was its first.
The Cm of each enabled context leaves on ``line_jc<l>`` after its frame
starts.

Writing 1 to ``TS_COMMIT`` accepts the shadow table and contexts if at most 68
slots are used, every used slot names an enabled context, every enabled
context has one slot or more and a nominal Cm of 190 or less, and no two
enabled contexts name one client. A write to ``TS_SLOT`` or ``CTX_CFG``
while the check runs or the accepted table waits for its frame boundary
(``TS_STATUS`` bit 0) starts the check again on the shadow as written. The
check ends at most 100 core cycles after ``reg_ack`` of the ``TS_COMMIT``
write rises, or of the write that started it again.

An accepted table comes into force at a frame boundary. Until then the
engine takes from each client buffer only the data groups left in the
current frame, and it changes the table once the frame's last word has left.
A context that keeps its client therefore continues its byte stream without
loss, whichever slots it moves to. If an enabled context has fewer data
groups left in the frame than eight, or than its Cm where that is smaller,
when the table is accepted, the change comes into force at the second
frame start after the acceptance. A table accepted in the cycle of a frame
start is judged on the frame that starts, whose data groups are all left. If a pulse cuts the frame first, the table
changes at the start of the new frame and the bytes prepared for the cut
words are lost. A context that is added, or whose client changes, starts
from its new client's buffer with no bytes held.

A context whose client is short of data can still hold bytes in its slots
when the table changes: part of an entity, and entities completed after its
last data group of the frame. At a table change that is not at a cut, such
a context reads those bytes again. The engine drops the bytes that it holds
for the context and the refills on their way, moves the client buffer's
read pointer back by the r bytes that it had read and not sent, rounded up
to whole words, and discards the first 8 x ceil(r/8) - r bytes of the next
word. The stream then continues from its first byte that had not left, in
the context's first slot under the new table. A data group of the context
that comes before those bytes are back, about 30 cycles after the change,
underruns. A rewind goes back at most over the last 31 words read from the
buffer, and not over words read while its fill was 64 or more or before a
re-centre, because the link may have overwritten them. Bytes beyond that
reach are lost, and the stream resumes at the oldest word that can be read
again.

Line output and frame pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts at a frame pulse or at the watchdog. The watchdog starts a
frame 1,600 cycles after the edge that sampled the pulse of the last frame
start, or after its own last start, as a pulse sampled at that edge would,
and counts it in ``WATCHDOG_FRAMES``. Word 0 leaves at most 9 cycles
after the edge that samples the pulse, unless a later pulse cuts the frame
first. Counting that word's cycle as t = 0, words leave in the cycles whose
t mod 8 is 0, 1, 3, 4 or 6, so the frame's 952 words take 1,522 cycles.

A pulse that arrives before word 951 has left, even before its word 0, cuts
the frame: no word of the cut frame leaves after the edge that samples the
pulse, ``CUT_FRAMES`` counts it, and the new frame starts as above. Bytes
prepared for the cut words are lost to their clients. A pulse sampled within
four cycles of a pulse that cut a frame may join the frame start under way,
and then starts no frame and is not counted.

Resets
------

Each clock domain has an active-low reset pin, asserted asynchronously and
released through a reset synchronizer of two stages at each level.
Every other register takes its domain's synchronized reset synchronously.
In test mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - all core_clk logic at both levels, every rx domain, the register port's handshake on both sides
     - 40 ns
   * - ``rx_rst_n<p>``
     - partition p's rx domain, and on core_clk its ingress read pointers and pointer synchronizers
     - 16 ns
   * - ``reg_rst_n``
     - the reg_clk domain and the core side of the register handshake
     - 40 ns

The minimum length is four cycles of the slowest clock that the reset
clears. Within it, every synchronizer has released its reset output low for
at least two edges of its clock, so every register of the cleared logic has
been reset. An rx reset alone leaves the lane contexts, the link and the
calendar running: the lanes are dropped, and the encoder pads them until
characters arrive again. A reg reset alone drops an open register access and
leaves everything else running. Configuration registers are cleared by the
core reset alone.

While a domain is in reset its ports accept no transfer: lane words are
dropped uncounted, ``reg_ack`` stays 0, ``cfg_ack`` and the link are idle.
The outputs of the logic that a reset clears are idle from the first rising
edge of its clock after the pin falls, and from the third core_clk edge for
the top's core logic, whose reset passes two pipeline stages.
A domain's logic leaves reset when its synchronized reset is released, which
is the second rising edge of its clock after the pin rises (the fourth for
the top's core logic, whose reset is pipelined across the die). A transfer
in the first cycle after that is accepted: a lane word sampled at the third
rx_clk edge after ``rx_rst_n<p>`` rises, and a ``reg_req`` that rises after
the second reg_clk edge after ``reg_rst_n`` rises.
