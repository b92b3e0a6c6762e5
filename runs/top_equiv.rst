Top equivalence
===============

The equivalence check proves the last netlist that the layout wrote equal to
the RTL (``make LEVEL-equiv``). The partition is proved whole. The top, at
about 213,000 cells and 42,000 register bits, is proved unit by unit since
commit 8fca4d4.

The flat proof
--------------

Up to T16 the top was compared whole, in replace mode, with the stages of
synthesis as hints. The check gave no answer (exit 2) on the placed netlist
after 796 s (CI run of commit 5272f34) and on T16's routed netlist after
889 s, the second time with ``core_rst_n`` and ``reg_rst_n`` named as the
reset and held for 60 cycles::

    verdict: INCONCLUSIVE
    reason: budget-exhausted: the search reached the end of its wall budget
    reason: no-proof: no relation between the registers was found
    golden: 6897 compare points (605 outputs), 42459 register bits, 0 open
    candidate: 189038 compare points (605 outputs), 46646 register bits, 0 open

The hints were left out as too long, and the 4,187 inferred clock gates of
the netlist found no partner. Pairing the registers by name is refused while
the RTL holds an x (reads past the end of an 80-entry table), and with the x
taken as free it still left 87,261 registers without a partner, because the
reference names most of its registers by number.

Two of the pieces did work. The routed netlist of T16 against the flat
netlist of synthesis, register by register in strict mode, was proved in
about three minutes. A synthesis that keeps ``gmp_engine`` as a module gave
an engine that was proved against its RTL in 30 s.

Units with the ports of the RTL
-------------------------------

With the engine kept by plain ``set_keep_hierarchy``, the rest of the top,
with the engines as boxes, differed from its RTL at
``u_engine0.cfg_wdata[27]`` in frame 17. Synthesis had tied the engine's
unread configuration bits to a constant and removed their registers, which
is correct for the whole design but not for the rest compared alone. With
the ports of the RTL kept (nothing passes the engine's border), the three
proofs of ``make skeena_map-equiv`` pass.

.. list-table::
   :header-rows: 1

   * - proof
     - T18's clock-tree netlist
     - selftest, one inverter made a buffer
   * - ``gmp_engine`` against its RTL
     - equivalent, 27 s
     - equivalent, 24 s
   * - the rest against its RTL, engines and partitions as boxes
     - equivalent, 2 s
     - equivalent, 2 s
   * - layout netlist against ``synth_units.v``
     - equivalent, 5 s
     - not equivalent (exit 1), 3 s

T19's routed netlist (``final.v``) passes the same three proofs in 28 s,
3 s and 8 s.

The selftest ran on a scratch build whose layout netlist was the flat
netlist of synthesis. T18 placed with 0.0 ps of setup slack and 64.9%
utilization, against -1.5 ps and 65.3% for T16, so keeping the engine's
ports cost no timing there.

The equivalence checker shares its wall-clock budget out between ways of
searching. The same
engine job was proved in 21 s with a budget of 1800 s, but had no answer
after 782 s with a budget of 900 s, nor within 300 s in three shorter trials
with that budget. The top's budget is therefore 1800 s a proof.

T21
---

T21's routed netlist passes the same three proofs; the last, the layout
netlist against the units' synthesized netlist, register by register, took
10 s, and the whole check 47 s (``make skeena_map-equiv``)::

    PASS skeena_map equivalence: build/skeena_map/final.v (routed) against the RTL, equivalent (exit 0), in 47 s
    compared: 104260 of 104260 points, 0 differences

T23
---

T23's routed netlist passes the same three proofs; the last took 6 s, and
the whole check 36 s (``make skeena_map-equiv``)::

    PASS skeena_map equivalence: build/skeena_map/final.v (routed) against the RTL, equivalent (exit 0), in 36 s
    compared: 104260 of 104260 points, 0 differences

Not covered
-----------

The proofs run in replace mode with ``control_rule: off``, so glitches on
clocks and resets and the clock-domain crossings are not judged here; the
crossings are sign-off's. ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` is left out on both sides, so scan is covered by the scan shift
simulation alone.
