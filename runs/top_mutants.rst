Mutants of the top on the T30 engine
====================================

Sign-off's mutants check of the top on commit b5dd15e (run T30fn) caught
24 of 30 mutants against the 26 it needs, and 16 of 20 in control logic.
The RTL has not changed since, so the same mutants were drawn again. The
six survivors of the 30 lay in the rewind of a client buffer read at a
table swap (engine 1), the narrow placement lane's arbiter (engine 0), the
read network's request queue, scheduler and credit count (engine 2), and
the register slice time-out that no legal input reaches. The four control
survivors lay in the requesters of engines 1 and 3 and in a payload column
of engine 2.

Cause and fix
-------------

Each survivor was first reproduced on a copy of the RTL in the build
folder with the one change made by hand, switched on for its instance by
a plusarg, and then on sign-off's own mutated netlist of T30fn, built with
the bench of this tree as sign-off builds it (registers from all ones).
The netlist showed that the ``!cut`` term exists once per context and
that the mutant sits in context 2's term. It also showed that the narrow
arbiter's test for a grant is not shared with the placer's, so that mutant
only changes the order in which the lane serves its contexts.

Two runs of the set grew, and no run was added:

- ``table_change`` now has, on line 1, a 1GbE client on seven tributary
  slots at nominal Cm 150 as context 2, which is short of data in every
  frame, and client 8 as context 11. Line 1 swaps at the same frame start
  as line 0 and moves context 2 to other slots, and client 4 must recover
  what it was sent.
- ``reset_rx`` now has a 1GbE client of partition 3 (lane 1) in slot 3 of
  line 2, so that line 2 reads from partition 3, whose lane 0 runs on
  line 3.

.. list-table::
   :header-rows: 1

   * - survivor
     - run
     - on the mutant (hand copy and sign-off's netlist)
   * - 15, ``!cut`` of context 2, engine 1
     - ``table_change``
     - client 4: superblock CRC-16 0x8e61, expected 0x0bf1 (cycle 10,487)
   * - 100, context 11's response match inverted, engine 1
     - ``table_change``
     - client 8: characters 000 000 000 000 match nothing sent (cycle 6,520)
   * - 108, context 11's response match held at 1, engine 1
     - ``table_change``
     - client 8: characters 0 to 695 lost (cycle 8,096)
   * - 1, write index of engine 2's queue for partition 3
     - ``reset_rx``
     - client 13 (hand copy) or client 25 (netlist): a character not
       recovered within 4 frames (cycle 16,889 or 16,919)
   * - 109, entry 5's write select of slot 3's column, engine 2
     - ``reset_rx``
     - client 25: character 32 not recovered within 4 frames (cycle
       16,919)

Both runs pass on the RTL and on the netlist with no mutant switched on.

Result
------

``signoff run signoff/skeena_map.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit c1dfd65 took 3,820 s
beside layout runs of other work::

    PASS  bench        20 of 20 items passed, 2110 s
            note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 2116 s
    FAIL  mutants      2 of 3 items passed, 3816 s
            fail pending/*: nothing fails under the pending row skeena_map:mutants: remove the row
    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The pending row was then removed.

.. list-table::
   :header-rows: 1

   * - commit
     - all
     - control
     - twelve runs in sign-off's bench check
   * - b5dd15e (T30fn)
     - 24 of 30
     - 16 of 20
     - 71 s, 197,220 core cycles
   * - c1dfd65
     - 26 of 30
     - 19 of 20
     - 65 s, 201,020 core cycles

The survivors are 10, 13, 14 and 23 of the 30, and 95 of the control
mutants.

What was not done
-----------------

Survivor 14, the narrow arbiter, was not answered. ``small_contexts`` and
``mix_wide_one`` pass against sign-off's netlist with it, and every other
``mix_`` run, ``swap_hold`` and ``commit_at_frame`` against the hand copy,
although each places context 15 through the narrow lane. Survivors 10 and
13 of the read scheduler and port pass ``full_load`` on sign-off's netlist,
and 13 also ``full_load_85`` on the hand copy, so no piece of that load
would catch them. Survivor 95 (engine 3's fill compare for context 8) passed
``reset_rx`` with line 3's FC-400 client moved to context 8, and that move
was left out. The testbench manual (section Surviving mutants) gives the
reasons. ``tests/run_bench.sh`` was not run on the final tree, for time;
the twelve runs passed in sign-off's bench check on the RTL.
