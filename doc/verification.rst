Verification
============

The specification and the reference model came before the RTL. The
top-level testbench was written from the specification alone by an
engineer who wrote none of the RTL, and the sign-off command judges the
RTL, the netlists and the layouts of both levels. This chapter says what
each part covers and what was run; results are those of commit 9a41469
unless a run record says otherwise.

Reference model
---------------

``model/`` is an executable reading of the specification in Python. It
covers the Gray pointers, calendar acceptance (the three rules and the swap
junction), the GFP-T encoder and framer with a receiver that hunts on the
cHEC, the visit schedule, the GMP mapper and demapper with Cm control, and
the line pacing. Its 125 tests pass (``python3 -m pytest model``). It works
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
     - pass, FIGURE fc800_gbps 54.39 (goal 54.0, offered 54.4)
   * - test=slow_clients, test=tables, test=one_lane
     - pass
   * - test=reset_rx, test=reset_core, test=reset_reg, test=reset_all
     - pass
   * - test=frame_pulse, test=registers
     - pass
   * - test=table_change
     - fail at commit 9a41469: a context that a slot table swap moves to
       other slots lost the bytes queued for its old slots. Fixed since, and
       passes in the CI runs of commits 5272f34 and b2607b8

The runs also pass in the simulator in four states, where no control
output is unknown after reset, and from random start states. All eleven
runs take 37.0 s together in sign-off's bench check of the top and 33.0 s in
that of the partition (run P16), under the 40 s that the sign-off bench
asks. The margin is small: one run of the same bench on a loaded machine
took 40.4 s.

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

