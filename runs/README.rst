====
Runs
====

One row per run that decided something. Slack is in func at the slow corner
unless the row says otherwise; hold is the worst of the slow and fast
corners. Overflow is global-route overflow in tracks, DRC the router's
violations after detailed routing. Each record gives the paths, the cause and
the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 9 9 9 6 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - 2c54114
     - synthesis, outline
     - -1.78 (estimate)
     - -1690 (estimate)
     - none
     - none
     - none
     - 2.094 mm2 cells, 2.417 mm2 after scan; die 6.510 mm2
   * - 002
     - 33ecaba
     - placement
     - -0.68
     - -4.48
     - none
     - 2,122
     - none
     - 61.79% utilization
   * - 002
     - a2a2a6a
     - placement and repair
     - -0.23
     - none
     - none
     - none
     - none
     - 61.91% utilization
   * - 003
     - a2a2a6a
     - routed, full sign-off
     - -0.120
     - -0.685
     - -0.291
     - none
     - 0
     - 5.075 mm2 cells and macros
   * - 004
     - 780d3a4
     - routed (SRAM taps within 300 um)
     - -0.352
     - -8.122
     - +0.041
     - none
     - 0
     - none
   * - 005
     - a93f032
     - routed, flow timing met
     - +0.010
     - 0
     - +0.070
     - 2,354 edges over adjusted capacity, routable
     - 0
     - 2.432 mm2 cells after scan; die 6.532 mm2
   * - 006
     - a93f032
     - full sign-off of run 005
     - +0.126
     - 0
     - +0.071
     - none
     - 0
     - 6.532 mm2 die, 178.3 mW, IR 0.10%
   * - 007
     - bfb961a
     - routed, designed clock tree; sign-off stopped at timing
     - +0.058 (sign-off: met)
     - 0
     - +0.042 (sign-off: -0.141)
     - routable (router check)
     - 0
     - clock spread 1.036 ns at the final layout (slow)
   * - 008
     - a2d6023
     - routed, full sign-off: SIGNOFF PASS
     - +0.210
     - 0
     - +0.088
     - 2,658 edges over adjusted capacity, routable
     - 0
     - 6.532 mm2 die, 181.5 mW, IR 0.06%
   * - 009
     - 3cf8b79
     - revision zsm_eco on run 008's layout
     - +0.049 (flow)
     - 0
     - +0.104 (flow)
     - none (incremental)
     - 0
     - 62 logic cells added, 0 moved, 0 resized
   * - 010
     - a2666b2
     - release 1.0: both revisions from a clean clone, ``--release``
     - +0.210
     - 0
     - +0.088
     - none
     - 0
     - layouts byte for byte those of runs 008 and 009
   * - 011
     - d0c5889
     - clk_core balanced after routing; both revisions signed off with ``--record``
     - +0.227
     - 0
     - +0.078
     - 2,658 edges over adjusted capacity, routable (global route unchanged)
     - 0
     - clock spread 0.215 ns slow, 0.159 ns fast; 182.9 mW, IR 0.07%
   * - 012
     - 3a125f6 to 897dbe3, set back in a00eea7
     - trial flows, routed; clock tree check; not signed off
     - +0.095 (flow, trial E)
     - 0
     - +0.080 (flow, fast, trial E)
     - 1,935 to 1,996 edges over adjusted capacity, routable
     - 0
     - hold cells 11,351 to 4,720 (trial E); clock tree check failed at the fast corner (SRAM leads, then spread 0.205 to 0.212 ns)
   * - 013
     - 2c6ede4 (flow), e943b53 (extraction), set back in ba92536
     - routed trial flows; clock tree check; base sign-off stopped at its failed slack group
     - +0.109 (sign-off, I2)
     - 0
     - -0.045 (sign-off, fast, I2)
     - 2,045 edges over adjusted capacity, routable
     - 0
     - hold cells 11,351 to 4,627 (I2); the flow's extraction took vias at a tenth of the LEF's resistance; on sign-off's parasitics run 011's tree misses the spread, fast insertion and SRAM lead budgets
   * - 014
     - f6fc4c4 (flow), 4770b2c (revision's script)
     - SRAM feeds off the trunk, the LEF's vias, hold once after the balance, decap; both revisions signed off with ``--record``
     - +0.218
     - 0
     - +0.112
     - 2,510 edges over adjusted capacity, routable
     - 0
     - hold cells 11,351 to 5,427; cell area 2.695 mm2 without 0.269 mm2 of decap; 182.2 mW; clock tree check passes on sign-off's parasitics (spread 0.252 / 0.180 ns, latest 2.868 / 1.383 ns)
   * - 015
     - 2b598c7
     - finish stage and revision's script again on run 014's layouts; slack of both modes judged in CI
     - +0.126 (flow, both revisions)
     - 0
     - +0.081 (flow, fast, both modes)
     - none (layouts unchanged)
     - 0
     - both DEFs byte for byte run 014's; run 014's sign-off stands
   * - 016
     - 8c62426
     - IHP's extra DRC rules on run 014's GDS of both revisions
     - none
     - none
     - none
     - none
     - 0 (extra rules, both revisions)
     - 862 KLayout rules, 0 markers in every deck; decap clean
   * - 017
     - ebd81d9
     - release 1.1: both revisions from a clean clone, ``--release``, every project check passing
     - +0.218 (base), +0.217 (revision)
     - 0
     - +0.112
     - none
     - 0
     - layouts byte for byte those of run 014; file list with SHA-256
