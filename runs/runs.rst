Runs
====

Every layout run that decided something, in order. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) in the functional mode with 5% derates and
the specification's uncertainty, on placed wires with ideal clocks. Hold,
overflow and DRC wait for the clock tree and routing, so they read "not
run". Area is the placed cell area without macros; utilization is as the
plan defines it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells placed
     - area (um2)
     - utilization
     - record
   * - P1
     - client_partition
     - depth 144
     - global placement, stopped (GPL-0303)
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`partition_placement`
   * - P2
     - client_partition
     - e6b980b
     - placement and repair
     - 0 (worst +57.1)
     - 0
     - not run
     - not run
     - not run
     - 41,530
     - 9,297
     - 64.4%
     - :doc:`partition_placement`
   * - P3
     - client_partition
     - f5179a7
     - placement and repair, abstract
     - 0 (worst +60.0)
     - 0
     - not run
     - not run
     - not run
     - 41,585
     - 9,288
     - 64.3%
     - :doc:`partition_placement`
   * - T1
     - skeena_map
     - 22:21 snapshot
     - power grid, stopped (PDN-0179)
     - 
     - 
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`top_placement`
   * - T2
     - skeena_map
     - 22:21 snapshot
     - placement and repair
     - -258
     - -395
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - :doc:`top_placement`
   * - T3
     - skeena_map
     - e6b980b
     - placement and repair
     - -267
     - -376.6
     - not run
     - not run
     - not run
     - 
     - 
     - 61.7%
     - :doc:`top_placement`
   * - T4
     - skeena_map
     - f5179a7
     - placement and repair
     - -124.3
     - -143.1
     - not run
     - not run
     - not run
     - 273,587
     - 39,066
     - 64.2%
     - :doc:`top_placement`
   * - T5
     - skeena_map
     - 78b7ba8
     - placement and repair
     - 0 (worst +3.1)
     - 0
     - not run
     - not run
     - not run
     - 275,022
     - 38,168
     - 62.3%
     - :doc:`top_placement`
