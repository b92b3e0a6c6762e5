Design review
=============

The plan was read against the requirements by reviewers outside the design,
who worked concrete cases through it and reported only faults that they could
show. Rows 1 to 12 come from the first reading and were fixed in the plan.
Rows 13 to 17 come from a second reading of the revised plan and were fixed
in the specification. A covering run marked planned does not exist yet.
Bench runs are those of the top-level testbench, with their results at
commit fbb683e.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With 64 calendar slots one slot carries 168.75 Mchar/s. A 1GbE lane
       (125 Mchar/s) on one slot then produces 1.43 Gb/s of GFP-T, more than
       the 1.30 Gb/s of a tributary slot. Its SRAM gains about 19 bytes a
       frame and overflows within about 60 us.
     - high
     - The calendar has 80 slots of 135 Mchar/s. One slot of GFP-T at N = 8
       is 1.15 Gb/s and fits a tributary slot. FC-800 takes 7 slots.
     - * model test ``test_one_slot_lane_fits_one_tributary_slot``
         (``model/tests/test_throughput.py``)
       * bench run test=slow_clients (passes: fill steady at 21 to 30 words)
   * - 2
     - The tributary slot of a payload byte was taken as its byte number
       modulo 80 over all 952 words. Slot bytes then fall into the 8
       fixed-stuff bytes at each row end, the slots of later rows shift, and
       slots 0 to 31 get a 191st byte.
     - high
     - Rows of 238 words ending in 8 fixed-stuff bytes, 15,200 slot bytes a
       frame, a slot index that counts slot bytes only and restarts at each
       frame, Pserver 190 and Cm at most 190.
     - * model tests ``test_slot_positions_in_each_row`` and
         ``test_map_and_demap_with_slots_that_row_two_moves``
         (``model/tests/test_gmp.py``)
       * bench run test=workload (passes)
   * - 3
     - A busy visit emits 67 + 8/N bytes in 8 cycles, 11 of them in its last
       cycle, and the link moves 64. At N = 8, 56 busy slots in a row run
       224 bytes (28 words) ahead of the link, with nowhere to hold them.
     - high
     - The framer takes up to 19 bytes a cycle into a link FIFO of 32 words.
       Table acceptance bounds the link load at 90% and the backlog of any
       window of slots at 16 words.
     - * model tests ``test_worst_accepted_table_with_long_runs`` and
         ``test_one_slot_over_the_link_load_bound``
         (``model/tests/test_calendar.py``)
       * model test ``test_worst_accepted_table_keeps_the_link_fifo``
         (``model/tests/test_visits.py``)
       * bench run test=tables (passes: worst accepted table at N = 1, and a table
         one slot over each bound)
   * - 4
     - Lane 5 in slots 4 and 5. The context for slot 5 is read ahead before
       slot 4 writes its own back, so bytes repeat, the scrambler restarts
       from an old state and the PLI no longer matches the frame. Write-back
       can lag by two slots.
     - high
     - The live context of any visit still in flight is forwarded to the
       next visit of that lane.
     - * model test ``test_one_lane_in_every_slot``
         (``model/tests/test_visits.py``)
       * bench run test=one_lane (passes: one lane in every slot, a lane in adjacent
         slots across the wrap)
   * - 5
     - An FC-800 lane with its slots bunched together, or at a depth of 48,
       waits up to 58 slots (344 ns) between visits. In that time 292
       characters arrive for a buffer of 128.
     - medium
     - Table acceptance rejects a table in which a lane overflows its buffer
       between visits (the rule of row 13 replaced the first form). FC-800
       needs a depth of at least 80.
     - * model test ``test_fc800_needs_a_depth_of_80``
         (``model/tests/test_calendar.py``)
       * model test ``test_clustered_table_drops_characters``
         (``model/tests/test_visits.py``)
       * bench run test=tables (passes)
       * bench run test=workload (passes: FC-800 at depth 144, evenly spread
         table)
   * - 6
     - At a depth of 48 (12 entries) a binary-reflected Gray pointer counted
       modulo 24 changes three bits at its wrap from 23 to 0, and a capture
       in between can read as full.
     - medium
     - Pointers use the symmetric Gray sequence of twice the entry count,
       which changes one bit at the wrap too.
     - * model tests ``test_every_step_changes_one_bit`` at depths 48, 128
         and 144, and ``test_plain_reflected_code_fails_at_depth_48``
         (``model/tests/test_ingress.py``)
       * unit test ``tests/ingress_pointer.sh`` at depths 48, 128 and 144
         (passes: every crossing value changes one bit, the wrap included)
       * crossing check of sign-off on the routed partition, run P12 (passes)
   * - 7
     - ``rx_rst_n1`` alone sets the write pointer from 45 to 0, five Gray bits
       at once, while the read pointer stays at 41. Either 23 stale entries
       are read, or the pointers disagree until a core reset.
     - high
     - A crossing is reset as a unit. An rx reset also clears the read
       pointers and their synchronizers on core_clk, the core reset reaches
       each rx domain, and the register handshake is cleared from both sides.
     - * bench runs test=reset_rx, test=reset_core, test=reset_reg and
         test=reset_all (pass)
   * - 8
     - Eight FC-800 clients of one partition give 1,172 words a frame at
       N = 8. With line words sent back to back and the four frames aligned,
       the column must deliver them within 952 cycles, 1.23 words a cycle,
       and it reads one.
     - high
     - Line words leave in 5 of every 8 cycles, 952 words in 1,522 of the
       1,576 cycles. With the link at most 90% loaded, a column then needs at
       most 0.93 words a cycle.
     - * model test ``test_line_pacing`` (``model/tests/test_gmp.py``)
       * bench run test=workload (passes: eight FC-800 clients of partition 0 over
         four lines, every byte recovered in order)
   * - 9
     - A missing frame pulse stops reads for about 2,200 cycles, in which an
       FC-800 client brings about 1,500 bytes into a buffer of 1,024. The
       fill wraps and reads as low, and Cm does not recover. After a reset
       the first frame has no Cm.
     - medium
     - A watchdog starts a frame 1,600 cycles after the last frame start and
       counts it. New and changed contexts start at their nominal Cm. A full
       buffer drops and counts words and re-centres at the next frame.
     - * model tests ``test_cm_control`` and
         ``test_client_buffer_drops_until_first_and_recentres``
         (``model/tests/test_gmp.py``)
       * bench run test=frame_pulse (passes)
       * bench run test=table_change (passes: a context that the swap moves
         keeps its bytes)
       * corner run swap_hold (passes from commit 5692cf2: a context short of
         data keeps the bytes of its columns through a swap, by a rewind of
         its client buffer read)
       * bench run test=registers (passes: 31 new contexts at distinct
         phases against the fill broadcast get their nominal Cm first and
         the fill's Cm after)
   * - 10
     - The street between two SRAM rows was 10 um wide (6,700 um2) and had to
       hold about 5,350 um2 of cells, 80% locally. Its 364 tracks also had to
       carry the 300 wires of the column read network.
     - high
     - Levels are sized for their placed area. The top logic uses the street,
       the channels between SRAM pairs and between partitions, and the west
       strip. The read network runs on M6 over the SRAM row (525 tracks).
     - * top placement runs T1 to T5 and T12 (``runs/``): 62% to 65%
         utilization, but on a 4.2:1 die, since the engines are six times
         their estimate
       * trial global route of the top (``runs/top_placement.rst``): 1 edge
         of overflow
       * routed top, run T23 (``runs/top_route.rst``): 61.1% after routing
         on a 4.1:1 die, 0 router violations
       * routed top on the 5.99:1 outline of RTL freeze, run T25
         (``runs/top_route.rst``): 61.1% after routing, 1 edge of overflow
         after global routing, 0 router violations
   * - 11
     - A logic budget of 560 ps allowed 60 to 70 ps for flip-flop delay and
       setup, where ASAP7 scan flip-flops take 120 to 160 ps at SS. A tree
       padded near its taps also puts about 50 ps of clock OCV on paths
       between columns.
     - high
     - Budgets of about 495 ps on a leaf, 420 across columns and 385 across
       levels. The core tree runs from the southwest pin to the centre of
       the street and is balanced from there. SLVT is kept for logic.
     - * placement runs P3 and T5 (``runs/``): both levels meet 0.7407 ns
         at SS with scan, gates, OCV and uncertainty
       * sign-off timing of the routed partition, run P12 (passes: +42.4 ps
         at SS in both modes)
       * sign-off timing of the routed top, run T23 (passes: +8.2 ps at SS
         in func, +223.3 ps in shift)
       * sign-off timing of the routed top on the 6:1 outline, run T25
         (passes: +23.7 ps at SS in func, +192.8 ps in shift)
       * top clock tree with the trunk from the southwest pin (``runs/clock_tree.rst``):
         617 ps of insertion, 36.7 ps of skew within the top and 60.9 ps
         across levels at SS
       * own clock checks of the routed top, run T30 (fail: 662.2 ps of
         insertion at SS within the top and 668.9 ps flat against 650 ps, on
         the die that the engine mends widened)
       * own clock checks of the routed top, run T31, with the trunk's long
         wires 0.16 um wide and its taps evened out in the ECO (pass:
         632.0 ps of insertion and 52.0 ps of skew at SS within the top,
         641.9 ps flat and 61.9 ps across levels)
   * - 12
     - An SRAM clock pin is 25 fF, so eight SRAMs on one tree point are more
       than a BUFx12 drives within the 60 ps slew limit. Ungated, the 32
       SRAMs draw over 230 mW against the 32 mW at which they are counted.
     - medium
     - Each SRAM clock passes through a clock gate of its own, enabled on
       access, and is joined to the tree after CTS ahead of its interface
       registers at FF and SS.
     - * clock tree runs T6 and T7 (``runs/``): missed; the SRAM gates
         loaded the tree's trunks, and the SRAM clock leads were not measured
       * top clock tree with the trunk (``runs/clock_tree.rst``): all 64 SRAM
         clocks lead their registers by 45 to 180 ps at FF and SS, and no
         clock pin is over 60 ps of slew at TT
       * sign-off power of the routed top, run T25 (passes): 191.8 mW on
         the workload run, of which the 32 SRAMs draw 39.5 mW (1.2 mW each)
         by their Liberty view
       * SRAM clock leads after the tree, run T25: every SRAM clock leads
         its registers, 56 of 64 by 45 to 180 ps at FF and SS; the 8 clocks
         of column 0 lead by 41.3 to 44.0 ps at FF, and sign-off's hold at
         FF passes (+9.9 ps)
   * - 13
     - The calendar check looked only at the longest gap of a lane, and so
       accepted FC-800 in slots 0, 20, 40, 60, 77, 78 and 79 at depth 128
       (20 slots bring 101 characters, and 101 + 19 fits). A visit removes at
       most 64, so 37 remain after slot 20 and 138 have arrived by slot 40.
       The buffer overflows in every round.
     - high
     - The check runs the fill of each lane slot by slot over three rounds
       (specification, section Calendar acceptance, rule 3).
     - * model test ``test_clustered_fc800_rejected_on_lane_fill``
         (``model/tests/test_calendar.py``)
       * bench run test=tables (passes)
   * - 14
     - The read pointer counted entries and moved by two for each block
       read, so two of its Gray bits could change together. On a 1GbE lane
       whose reader has caught up, a step from 14 to 16 captured midway reads
       as 17, and the rx side computes the buffer as full and drops words.
     - high
     - The read pointer counts blocks in a symmetric Gray sequence of its
       own, which changes one bit for each block read.
     - * model test ``test_every_step_changes_one_bit`` on the read
         pointer at depths 48, 128 and 144 (``model/tests/test_ingress.py``)
       * unit test ``tests/ingress_pointer.sh`` (passes)
       * crossing check of sign-off on the placed partition (passes)
   * - 15
     - An rx reset also cleared the framer's lane contexts. GFP frames in
       progress on those lanes were cut short, and the link carried frames
       that disagreed with their PLI.
     - medium
     - An rx reset clears only the ingress pointers and their synchronizers.
       The lane contexts remain, and the frame in progress is completed with
       65B_PAD blocks.
     - bench run test=reset_rx (passes)
   * - 16
     - The floorplan turned SRAMs by 90 degrees. That lays their gates across
       the one gate direction that a FinFET process allows, so the layout
       cannot be made.
     - high
     - SRAMs are placed R0, R180, MX or MY only. One row of 32 upright SRAMs
       lies along the south edge, and the outline was derived again (Plan,
       section Floorplan).
     - * floorplan check ``scripts/check_floorplan.py`` (passes on the
         placed top, fails on a turned SRAM in ``tests/cases``)
       * top placement runs T2 to T5 (``runs/``)
   * - 17
     - A frame pulse that arrived while a watchdog frame was being sent had
       no defined outcome.
     - medium
     - A pulse always cuts the frame in progress, which is counted in
       ``CUT_FRAMES``, and word 0 of the next frame leaves within 9 cycles.
     - bench run test=frame_pulse (passes)
