Interface
=========

This chapter gives every port and register of ``skeena_map`` and of its
hardened partition ``client_partition``, and the outcome wherever two
requests can meet on one address or resource. Formats of the data carried
(characters, 65B blocks, GFP frames, OPU4 rows) are given in the
specification, chapter Function.

Bit 0 is the least significant bit of every bus. Where a bus carries bytes,
the first byte in time is the most significant one (bits 63 to 56 of a
64-bit word, bits 127 to 120 of a 128-bit word).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - direction
     - description
   * - ``core_clk``
     - both
     - in
     - main clock, 1.35 GHz (0.7407 ns)
   * - ``rx_clk0`` to ``rx_clk3``
     - top
     - in
     - client PCS clock of partition p, 250 MHz, asynchronous to every other clock
   * - ``rx_clk``
     - partition
     - in
     - the partition's own client PCS clock
   * - ``reg_clk``
     - top
     - in
     - register port clock, 100 MHz, asynchronous
   * - ``core_rst_n``
     - both
     - in
     - core reset, active low, asserted asynchronously
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - top
     - in
     - client reset of partition p, active low
   * - ``rx_rst_n``
     - partition
     - in
     - the partition's own client reset
   * - ``reg_rst_n``
     - top
     - in
     - register port reset, active low

The top passes ``core_rst_n`` and ``rx_rst_n<p>`` unsynchronized to
partition p, which synchronizes them itself. What each reset clears, and
its minimum length, is given in the specification, section Resets.

Client lanes
------------

Partition p has eight lanes. At the top, lane l of partition p is client
c = 8p + l.

.. list-table::
   :header-rows: 1

   * - port (top)
     - port (partition)
     - width
     - clock
     - description
   * - ``lane_data<p>``
     - ``lane_data``
     - 288
     - rx_clk
     - bits 36l+35 to 36l hold lane l's four characters
   * - ``lane_valid<p>``
     - ``lane_valid``
     - 8
     - rx_clk
     - bit l qualifies lane l's four characters in this cycle

Within a lane's 36 bits, character k (k = 0 first in time) occupies bits
9(3-k)+8 to 9(3-k): bit 8 of the character is the control flag (1 for a
K character) and bits 7 to 0 its value. A lane delivers four characters or
none in a cycle. Inputs are valid 1.6 ns after the rising edge of the
partition's rx clock and held 60 ps after the next.

A word is accepted when ``lane_valid`` is 1 and the lane's ingress buffer
has room for four characters. Otherwise it is dropped and the lane's
overflow counter is incremented. While the partition's rx domain is in
reset, every word is dropped and nothing is counted.

Partition link
--------------

The link carries GFP-T words from a partition to the top, one word per core
cycle at most, without back-pressure.

.. list-table::
   :header-rows: 1

   * - port (partition)
     - top net
     - width
     - description
   * - ``gfp_valid``
     - ``gfp_valid<p>``
     - 1
     - a word is on the link in this cycle
   * - ``gfp_data``
     - ``gfp_data<p>``
     - 64
     - eight bytes of lane ``gfp_lane``'s GFP byte stream, first byte in bits 63 to 56
   * - ``gfp_lane``
     - ``gfp_lane<p>``
     - 3
     - lane that the word belongs to
   * - ``gfp_first``
     - ``gfp_first<p>``
     - 1
     - the word holds the first byte of a GFP core header
   * - ``gfp_last``
     - ``gfp_last<p>``
     - 1
     - the word holds the last byte of a GFP frame

All partition outputs are driven from registers. ``gfp_first`` and
``gfp_last`` can both be 1 in one word. A lane's words leave in the order of
its byte stream, and every word is full, because the framer packs each lane
continuously across frames.

Configuration bus
-----------------

The top reaches each partition's registers over the configuration bus, on
core_clk. One access is open at a time.

.. list-table::
   :header-rows: 1

   * - port (partition)
     - direction
     - width
     - description
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 10
     - register address within the partition
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle response, for reads and writes alike
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack`` (0 for a write)

The partition registers its inputs and answers within 8 cycles. The top does
not issue a second request before the first one's ``cfg_ack``. While the
partition's core domain is in reset, ``cfg_ack`` stays 0 and requests are
dropped; the top then ends the register access itself (section Register port).

Line interface
--------------

Each of the four ODU4 payload streams l has its own port group. All outputs
are driven from registers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``line_fp<l>``
     - in
     - 1
     - frame pulse from the OTN framer, one core cycle wide, input delay 300 ps
   * - ``line_data<l>``
     - out
     - 128
     - 16 bytes of OPU4 payload
   * - ``line_valid<l>``
     - out
     - 1
     - ``line_data<l>`` holds a payload word
   * - ``line_sof<l>``
     - out
     - 1
     - with ``line_valid<l>``: the word is word 0 of a frame
   * - ``line_jc_valid<l>``
     - out
     - 1
     - a Cm value is on ``line_jc_cm<l>``
   * - ``line_jc_ctx<l>``
     - out
     - 4
     - context that the Cm value belongs to
   * - ``line_jc_cm<l>``
     - out
     - 8
     - Cm of that context for the frame that has just started

Output delay is 330 ps against core_clk. Word 0 of a frame leaves at most 9
core cycles after the rising edge at which ``line_fp<l>`` is sampled as 1.
The Cm values of all enabled contexts of a frame leave within 32 cycles of
that frame's ``line_sof<l>``, one context a cycle, in context order. If a
pulse cuts a frame before its Cm values have all left, the values that leave
between the cut and the new frame's ``line_sof<l>`` are void.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
reg_clk. Address, write flag and write data are held by the requester from
the rise of ``reg_req`` until ``reg_ack`` has risen.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, held until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1

A transfer is: ``reg_req`` rises; ``reg_ack`` rises once the access is
done; ``reg_req`` falls; ``reg_ack`` falls. A new request may rise only
after ``reg_ack`` has fallen. Input and output delays are 5 ns against
reg_clk.

An access to a partition whose core domain is in reset, or to an address
that the map below does not list, completes with read data 0 and no effect.
While reg_clk's domain is in reset, or the core domain is, ``reg_ack``
stays 0. A request that is open when either reset is asserted is dropped;
the requester must lower ``reg_req`` and may start again after the reset.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - width
     - description
   * - ``scan_en``
     - both
     - 1
     - 1 in shift mode: registers shift, clock gates open
   * - ``test_mode``
     - both
     - 1
     - 1 in test: reset synchronizers are bypassed, resets follow the pins
   * - ``scan_in``, ``scan_out``
     - partition
     - 11
     - chains 0 to 7 on rx_clk, 8 to 10 on core_clk
   * - ``scan_in``, ``scan_out``
     - top
     - 53
     - chain 11p+k is chain k of partition p; 44 to 51 the top's core_clk chains; 52 its reg_clk chain

In the RTL the scan outputs are 0 and the scan inputs are unread; the chains
are stitched after placement. In functional use ``scan_en`` and
``test_mode`` are 0.

Register map
------------

Addresses are word addresses on ``reg_addr``. Fields not listed read as 0
and ignore writes. Counters are 16 bits, saturate at 65,535 and clear when
read. A write to a read-only register has no effect.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - R
     - 0x534B4D31
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 32 bits with no effect, reset 0

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition p answers at 0x1000 + 0x400 p + a, where a is the partition's
``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - a
     - name
     - access
     - description
   * - 0x000 + s (s = 0 to 79)
     - ``CAL_SLOT[s]``
     - RW
     - calendar shadow table: bit 3 busy, bits 2:0 lane; reset 0
   * - 0x080
     - ``CAL_COMMIT``
     - W
     - writing 1 starts the acceptance check of the shadow table; a write of 0 has no effect
   * - 0x081
     - ``CAL_STATUS``
     - R
     - bit 0 check or swap pending; bit 1 last table accepted; bit 2 last table rejected; bit 4 rejected on link load; bit 5 on the window rule; bit 6 on a lane's fill; bits 1, 2 and 4 to 6 give the result of the last check that has ended
   * - 0x100 + s (s = 0 to 79)
     - ``CAL_ACTIVE[s]``
     - R
     - the table in force, as ``CAL_SLOT``
   * - 0x090 + l (l = 0 to 7)
     - ``LANE_CFG[l]``
     - RW
     - bits 3:0 N - 1 (N superblocks a frame, 1 to 16); bits 6:4 rate class; bits 31:16 GFP type field; reset 0x00000007 (N = 8, class 0); N and the class come into use with the next accepted table
   * - 0x0A0 + l
     - ``LANE_DROP[l]``
     - R
     - words dropped on a full ingress buffer; an rx reset leaves it as it is

Rate classes are used by the acceptance check alone (specification,
section Calendar acceptance):

.. list-table::
   :header-rows: 1

   * - class
     - client
     - Mchar/s
     - characters a slot, in 1/64
   * - 0
     - unused lane
     - 0
     - 0
   * - 1
     - 1GbE
     - 125
     - 48
   * - 2
     - FC-100 and 1G FICON
     - 106.25
     - 41
   * - 3
     - FC-200 and 2G FICON
     - 212.5
     - 81
   * - 4
     - FC-400 and 4G FICON
     - 425
     - 162
   * - 5
     - FC-800 and 8G FICON
     - 850
     - 323

Classes 6 and 7 are taken as class 5. The last column is the characters
that arrive in one slot time (8 core cycles), rounded up.

Line registers
~~~~~~~~~~~~~~

Line l answers at 0x2000 + 0x100 l + a.

.. list-table::
   :header-rows: 1

   * - a
     - name
     - access
     - description
   * - 0x00 + s (s = 0 to 79)
     - ``TS_SLOT[s]``
     - RW
     - slot table shadow: bit 4 used, bits 3:0 context; reset 0
   * - 0x50 + x (x = 0 to 15)
     - ``CTX_CFG[x]``
     - RW
     - shadow: bit 31 enabled; bits 20:16 client; bits 7:0 nominal Cm (0 to 190); reset 0
   * - 0x60
     - ``TS_COMMIT``
     - W
     - writing 1 checks the shadow slot table and contexts; a write of 0 has no effect
   * - 0x61
     - ``TS_STATUS``
     - R
     - bit 0 check running or table waiting; bit 1 last table accepted; bit 2 last table rejected; bits 1 and 2 are 0 while a check runs
   * - 0x62
     - ``WATCHDOG_FRAMES``
     - R
     - frames started by the watchdog
   * - 0x63
     - ``CUT_FRAMES``
     - R
     - frames cut short by a frame pulse
   * - 0x70 + x
     - ``CTX_CM[x]``
     - R
     - Cm of context x in the current frame; any value for a disabled context
   * - 0x80 + x
     - ``CTX_UNDERRUN[x]``
     - R
     - data opportunities sent as stuff because the client's buffer was empty

Client registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x3000 + c (c = 0 to 31)
     - ``CLIENT_DROP[c]``
     - R
     - link words dropped on a full client buffer
   * - 0x3020 + c
     - ``CLIENT_FILL[c]``
     - R
     - words in the client buffer, those that a rewind reads again included

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two register requests
     - the handshake admits one at a time; the second waits for the first's ``reg_ack`` to fall
   * - a calendar shadow write while a table runs
     - the running table is not touched; the shadow takes the write
   * - a shadow write during a check or pending swap
     - not allowed; software writes ``CAL_SLOT`` only while ``CAL_STATUS`` bit 0 is 0
   * - ``CAL_COMMIT`` while a check or swap is pending
     - ignored
   * - an accepted calendar table
     - takes effect at the next slot 0, at a visit boundary, with the N and rate class that its check read; the visit in flight ends under the old table, and a frame in progress ends with its own N
   * - a rejected calendar table
     - the running table stays in force; status bits say why
   * - ``LANE_CFG`` written while the lane runs
     - N and the rate class come into use at the swap of the next accepted table; the type field is read when the lane's next frame starts
   * - ``LANE_CFG`` written during a check or pending swap
     - not allowed; the check reads ``LANE_CFG`` as it goes, so software writes ``LANE_CFG`` only while ``CAL_STATUS`` bit 0 is 0, and a new N or class comes into use with the next accepted table
   * - a slot table or context write while the engine runs
     - shadow only; an accepted table swaps in at the next frame start, or at the one after if the frame has too few data groups left (specification, section Generic mapping), and contexts that are new or changed (in client, nominal Cm or slots) start at their nominal Cm
   * - a rejected slot table
     - the running table stays in force
   * - ``TS_COMMIT`` while a line check runs or a table waits
     - ignored while ``TS_STATUS`` bit 0 is set
   * - a slot table accepted in the cycle of a frame start
     - judged on the frame that starts, which has all its data groups left, so the table swaps in at the next frame start
   * - a slot table that swaps in while a context that keeps its client holds bytes in its slots
     - the context reads those bytes again from its client buffer and its stream goes on without loss (specification, section Generic mapping); its data groups underrun until the bytes are back, and ``CLIENT_FILL`` counts the words read again
   * - a client buffer read and write in one cycle
     - both proceed; the engine never reads a word in the cycle in which it is written, because a word is readable from the cycle after its write
   * - two engines refilling from one column in a cycle
     - the column serves one of the engines that can take its word in the cycle the word arrives or in the next one, round-robin among them; an engine takes at most one word a cycle, and a word held for the next cycle goes before any word that arrives then; the order between columns is free, but a request is read at most 14 + 15k cycles after it reaches the column's queue, where k requests of the same engine to the same column are ahead of it (at most 104 cycles, since an engine holds seven requests for each column)
   * - a counter read in the cycle of an increment
     - the increment is kept: the read returns the old value and the counter restarts at 1
   * - a frame pulse while the engine sends a frame
     - the frame is cut short, counted in ``CUT_FRAMES``, and the new frame starts within 9 cycles; a pulse sampled within four cycles of a pulse that cut a frame may join that frame start, and then starts no frame and is not counted
