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
without swap_fill took 49 s), and the partition's eleven took 50 s (P17),
with other runs loading the machine, against the 40 s that sign-off asks; it reports that as a note, since the
time multiplies in its gate-level and mutant checks.

The corner runs (``tests/run_bench.sh --corners``, described in
``tb/README.rst``) take the calendar and the engines to the configurations
that the mends of ``runs/calendar_engine.rst`` are about. The first seven
failed on the RTL of commit 55bb0a4; full_load_85 was not run on it, and
failed on a later RTL before the scheduler's last change. On commit 1b4ec73, lane_n_change, full_load,
full_load_85, swap_fill, wide_context and commit_at_frame pass, and
small_contexts and swap_hold fail (``signoff/pending``, corner_runs).

Unit test
---------

``tests/ingress_pointer.sh`` runs the ingress buffer alone at depths 48, 128
and 144 with unrelated rx and core clocks. Every word comes out in order,
drops happen only on a full buffer, and every change of a crossing Gray
value flips exactly one bit, the wrap included. It passes, and was seen to
fail on corrupted copies of the module.

Sign-off checks run so far
--------------------------

The partition passes its whole sign-off run (runs P13 and P14). The top
has not had a whole run; its items ran on T23's layout one group at a
time. The table gives the top's checks that have run, with the run or
commit behind each.

.. list-table::
   :header-rows: 1

   * - check
     - top
     - run
   * - lock, design, bench, coverage, mutants
     - pass
     - CI run of commit 6f0a644
   * - sdc, constrained, exceptions and placement (early, routed DEF)
     - pass
     - T23
   * - routing, placement, macros, grid, antenna (no rules in the kit)
     - pass
     - T23
   * - power, ir, drc (sampled windows), lvs
     - pass
     - T23
   * - slack, electrical, corners, parasitics
     - pass, both modes, every corner
     - T23
   * - design, structure, equiv, crossings, rtl, gatesim, levels
     - pass
     - T23, with the partition's run P14
   * - size
     - open: 211,150 cells against 51,000
     - T23
   * - equivalence of the routed netlist, own check by units
     - pass
     - T23, ``runs/top_equiv.rst``
   * - scan shift simulation of the final netlist, own check
     - pass (53 chains)
     - T23
   * - own checks of the final layout, flat timing included
     - pass
     - T23

The other sign-off checks of the top are listed in ``signoff/pending``
with the reason each has not run or has not passed.

