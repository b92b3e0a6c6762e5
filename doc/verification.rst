Verification
============

The specification and the reference model came before the RTL. The
top-level testbench was written from the specification alone by an
engineer who wrote none of the RTL, and the sign-off command judges the
RTL, the netlists and the layouts of both levels. This chapter says what
each part covers and what was run; results are those of commit 1b4ec73
unless a run record says otherwise.

Reference model
---------------

``model/`` is an executable reading of the specification in Python. It
covers the Gray pointers, calendar acceptance (the three rules and the swap
junction), the GFP-T encoder and framer with a receiver that hunts on the
cHEC, the visit schedule, the GMP mapper and demapper with Cm control, and
the line pacing. Its 147 tests pass (``python3 -m pytest model``). It works
on whole streams and frames, not cycles, so it gives bytes and figures, not
timing.

Testbench
---------

``tb/skeena_map_tb.sv`` drives the 32 lanes, the four frame pulses and the
register port, demaps the four line outputs back to each client's
characters and checks every GFP-T field on the way. ``tb/README.rst`` lists
what each run checks.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - test=workload
     - pass, FIGURE fc800_gbps 54.21 (goal 54.0, offered 54.4)
   * - test=slow_clients, test=tables, test=one_lane
     - pass
   * - test=reset_rx, test=reset_core, test=reset_reg, test=reset_all
     - pass
   * - test=frame_pulse, test=table_change, test=registers, test=swap_fill
     - pass

The twelve runs of sign-off's set also pass in the simulator in four
states, where no control output is unknown after reset (commit 4bc8fd8).
They took 60 s together in sign-off's bench check of the top (the eleven
without swap_fill took 49 s), and 69 s in the partition's check, which
takes swap_fill too, with other runs loading the machine, against the 40 s
that sign-off asks. Sign-off reports that as a note, since the time
multiplies in its gate-level and mutant checks.

The corner runs (``tests/run_bench.sh --corners``, described in
``tb/README.rst``) take the calendar and the engines to the configurations
that the mends of ``runs/calendar_engine.rst`` are about. The first seven
failed on the RTL of commit 55bb0a4; full_load_85 was not run on it, and
failed on a later RTL before the scheduler's last change. On commit
1b4ec73, lane_n_change, full_load, full_load_85, swap_fill, wide_context
and commit_at_frame pass, and small_contexts and swap_hold fail. With the
engine's narrow placement lane and the rewind of the client buffer read at
a table swap, every corner run passes, the six runs of context mixes
(mix_wide_one to mix_seven) included. Two corner runs fail on commit
cd02b08: swap_narrow, in which contexts of one and two slots send data
groups of 0x00 before commits of an unchanged slot table, and
widest_above, in which contexts of 60 and 68 slots whose clients are 2.2
to 3.0 bytes a slot and frame above their nominal Cm lose data; wide_law
failed on it too. On commit 173dfb4 every corner run passes, among them
cut_first, whose frame pulses cut a context's first frame before its next
Cm is ready.

Unit tests
----------

``tests/ingress_pointer.sh`` runs the ingress buffer alone at depths 48, 128
and 144 with unrelated rx and core clocks. Every word comes out in order,
drops happen only on a full buffer, and every change of a crossing Gray
value flips exactly one bit, the wrap included. It passes, and was seen to
fail on corrupted copies of the module.

``tests/rewind_column.sh`` runs one buffer column with the bench's
``rewind_check`` bound in. At a low fill it steps a lane back five words
and reads them again in order, then 31 words, where the 32nd step is
refused, and at a full buffer every step is refused. It passes. On a copy
whose step count is not cleared at a fill of 64, the steps at the full
buffer are taken and ``rewind_check`` fails the run at the first word read
again (``runs/calendar_engine.rst``).

Sign-off checks run so far
--------------------------

The partition's whole sign-off run on P17 passes 26 checks and fails on
the outline goals and on its record, which a run with ``--record`` then
renewed. The top has not had a whole run; its items ran on T29's layout one
group at a time. The table gives the top's checks that have run.

.. list-table::
   :header-rows: 1

   * - check
     - top
     - run
   * - lock, design, bench, coverage
     - pass
     - T29, commit fd78dec
   * - mutants
     - open: 25 of 30 against 26 (``signoff/pending``)
     - T29, commit fd78dec
   * - structure, equiv, crossings
     - pass
     - T29
   * - sdc, constrained, exceptions (early run, routed DEF)
     - pass
     - T29
   * - placement, macros, grid, power, ir
     - pass (IR drop 1.06%, 214.0 mW)
     - T29
   * - routing
     - pass
     - T29
   * - size, goals
     - open (``signoff/pending``)
     - T29
   * - slack, electrical, parasitics, corners
     - pass, both modes, every corner (setup +6.5 ps at SS, hold +6.3 ps
       at FF)
     - T29
   * - drc, lvs, gatesim, rtl, levels
     - not run on T29 for time; passed on T25
     -
   * - clocks
     - not run: a run of this item alone starts the constraint audit of a
       whole run, about 8 hours a mode (``runs/top_mended.rst``)
     -
