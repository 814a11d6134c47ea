=====================================
Zoom spectrum monitor: design review
=====================================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. Rows R1 to R12 come
from the first review of the plan, rows S1 to S4 from a second reading of the
plan, rows C1 to C7 from the records of the layout's closure, rows A1 to
A5 from a review of the plan to recover the area that the closure spent, and
row D1 from a reading of the documents against the design.
Runs 012 and 013 tried the fixes of rows C1 to C4 and A1 to A5, and run 014
put those of rows C1, C4, C6, A3 and A4 into the layout flow. A cover marked
"planned" is not run yet, and run numbers refer to the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the late change, a segment's first frame is skipped and the next frame adds to the old segment's sums, or an all-skipped segment sends the old spectrum.
     - serious
     - A summed flag per channel, cleared by the frame tagged first and set only by a frame whose average-bank write was enabled, chooses write or add; an unsummed segment reads out as zeros.
     - bench run overrange (base revision); revision zsm_eco's bench entry eco_first,eco_all,eco_reset (a skipped first frame, a segment of skipped frames only)
   * - R2
     - trace_tready low for about 4,000 cycles at D = 8, F = 1, S = 0: the next segment overwrites banks still being read out.
     - serious
     - The scheduler holds every frame of a segment until the channel's previous readout has sent its last beat; frames that wait too long are dropped and counted; the FFT advances every cycle.
     - bench runs stall and stall4
   * - R3
     - The tuning tables alone are 4,096 scan flip-flops; with macros counted in the 62% the outline exceeds 7 mm2.
     - serious
     - Utilization counts standard cells over the core less macros and keep-out; NUM_CHANNELS and the outline follow the first synthesis.
     - run 001 (first synthesis and outline)
   * - R4
     - Hardened channel partitions do not stack in the outline beside the keep-out and the APB edge.
     - serious
     - The block is implemented flat, the channels are regions of one floorplan.
     - run 002 (placement and picture)
   * - R5
     - A partition grid of Metal1 rails and Metal5 straps, both horizontal, leaves most rows unconnected.
     - serious
     - Flat grid of Metal1 rails and vertical TopMetal1 straps with via stacks; Metal5 straps only over the macros.
     - sign-off grid and ir checks of run 011
   * - R6
     - Retimed partition ports carry reset, scan_en and test_mode; in shift the flops shift data into them.
     - serious
     - No partition; reset, scan_en and test_mode are never retimed and are held by case analysis per mode.
     - scan shift simulation through all 24 chains of the placed design
   * - R7
     - presetn asserts just after the core side has synchronized a request; reset values are written.
     - minor
     - Held address, data and read-data registers have no reset.
     - bench run reset_min
   * - R8
     - The 94% figure holds only inside segments.
     - minor
     - Busy is measured over whole frames inside segments.
     - bench run workload
   * - R9
     - "At most 5 cycles" lets the first samples of a segment use the old increment.
     - minor
     - The new tuning applies exactly from the first sample of the segment, phase at zero.
     - bench run retune; RTL assertion on the bound
   * - R10
     - Chains of 1,500 and gated leaves leave no room for the late change's flip-flops.
     - minor
     - Chains of at most 1,480 flip-flops, an ungated leaf near the power stage and registers, 60% density there.
     - floorplan check (run 008: chains of 976 and 977 flip-flops, and 88 on pclk); spare leaf clk_core_spare_leaf with 2 of 8 slots used (runs 008 and 011)
   * - R11
     - Macro data pins need 1.03 ns of hold at the slow corner.
     - minor
     - Macro clocks early; about one delay cell per data bit counted in the area.
     - hold in sign-off run 011, and SRAM leads of 0.342 to 0.439 ns at the slow corner (clock tree check, run 011)
   * - R12
     - 3,017 x 2,320 um is over 7 mm2.
     - minor
     - The limit is at most 3,016 x 2,320 um.
     - floorplan check (die area)
   * - S1
     - All frames of a segment are dropped in a stall; the next segment waits forever for a readout that never starts.
     - serious
     - A segment from which no frame was taken is neither read out nor waited for and is counted as lost; a dropped last frame of an open segment is replaced by an empty frame tagged last.
     - bench run stall
   * - S2
     - A segment's first frame is dropped and its second frame adds to the previous segment's banks.
     - serious
     - Every frame of a segment waits for the previous readout (same fix as R2), and the flags clear at the frame tagged first.
     - bench run stall4
   * - S3
     - The overrange tag does not say which antenna samples a frame depends on.
     - serious
     - Each stage extends the mark over its own support with a counter, so a frame is marked when an overranged sample lies in the support of the whole chain (up to 3 later inputs included).
     - bench run overrange; model self-check
   * - S4
     - An asynchronous core reset can disturb a window macro access; the window looks preserved in simulation.
     - minor
     - rst_core_n leaves the window undefined and software must reload it before enabling a channel.
     - make bench-window, a top of its own outside the sign-off bench (which must not reach inside the design): it writes other values into the window macro's model during rst_core_n, then checks that the spectrum is wrong without a reload and right after software reloads the window
   * - C1
     - 11,351 hold cells in the final layout (run 011), 72% of them on scan data paths and almost none on a path inside one clock leaf; 10,340 had positive slack without their chain.
     - serious
     - Repair hold once, after routing and the clock trim; scan chains take each clock leaf's flip-flops in a row.
     - make hold-cells; run 014's base: 5,427 hold cells (scan data 2,333, functional data 2,173, SRAM inputs 894, output ports 27) against run 011's 11,351, none on a path inside one clock leaf; runs 012 and 013 tried it first
   * - C2
     - The platform's wire values read clk_core's leaves 1.2 to 2.1 ns late against the extraction (Metal2 and Metal3 at 5.8 and 3.5 times the extraction's 0.44 ohm/um), so the tree builder and the repairs before routing worked on a wrong skew.
     - serious
     - Estimates fitted to the extraction, and the tree balanced on estimates from global routes before hold repair.
     - make wire-correlation and make slack-correlation (run 012); the fitted values rested on the flow's flawed extraction (row C6) and run 014's flow does not use them, so the estimates before routing are still the platform's: the tree stage's own estimate put clk_core at 2.383 to 2.564 ns, the routed tree at 2.226 to 2.799 ns, and the balance stays with 188 cells (run 014); fitting again on the corrected extraction is planned
   * - C3
     - The setup and hold margins rest on the uncalibrated estimate (0.3 ns before routing, 0.1 ns of hold).
     - serious
     - Hold margins after routing by leaf length from the flow-to-sign-off difference (0.059 to 0.081 ns at most near failing, run 011) with a guard; the margin before routing from the stages' correlation after calibration.
     - make slack-correlation (run 012, the figures); run 014 repairs hold after routing with these margins on the corrected extraction and measures the flow reading hold at most 0.001 ns better than sign-off near failing, by which they would fall to about 0.02 ns; applying that is planned
   * - C4
     - The block has no decap, since decap placed with the fill after routing breaks M1.b.
     - minor
     - Decap on part of the free sites ahead of detailed routing.
     - run 014's flow: 24,360 decap cells (269,232 um2, a fifth of the free area) ahead of detailed routing; the kit's main DRC deck in sign-off on both revisions' GDS (run 014); IHP's extra rules on both, 0 markers (run 016)
   * - C5
     - Release 1.0 was cut while the clock tree check failed (make release exited 2).
     - serious
     - A release is made only when every check passes, from a clean clone of the commit that holds the recorded sign-off figures.
     - release 1.1 (run 017): make release from a clean clone of commit ebd81d9, which holds both recorded sign-offs of run 014, exited 0 with both revisions SIGNOFF PASS with the release bars and every project check passing, the clock tree check on sign-off's parasitics included
   * - C6
     - The flow's extraction took every via at a tenth of the technology LEF's resistance, the value that the platform's wire values set in the database, while sign-off's extraction uses the LEF's. The flow read clock arrivals up to 0.3 ns early: run 013's flow read fast hold +0.088 ns where sign-off read -0.045 ns, and run 011's clock tree check passed on parasitics on which, as sign-off extracts them, clk_core spreads 0.388 / 0.272 ns (slow / fast), reaches 1.733 ns at the fast corner and leads the SRAMs by up to 0.749 ns.
     - serious
     - Every extraction of the flow sets the cut layers back to the LEF's resistance (written, commit e943b53); the clock tree check also runs on a sign-off run's parasitics (make check-clock-tree-signoff, in make signoff and make release); the tree is rebuilt for a lower insertion delay and the margins are derived again on the corrected extraction.
     - run 013 (the figures; make check-clock-tree-signoff fails on run 011's layout); run 014: every extraction of the flow takes the LEF's values (commit f6fc4c4), and the SRAM feeds through tap buffers take the trunk's extra wire off, so the base reads clk_core spread 0.252 / 0.180 ns and latest register 2.868 / 1.383 ns on sign-off's parasitics, within 0.018 ns of the flow's
   * - C7
     - CI judged routed slack only from the base's functional lines at the slow and fast corners, so a hold miss on a scan path in shift, or negative slack in the revision, passed every CI step and showed only at sign-off.
     - serious
     - The finish stage and the revision's script end with setup and hold WNS and TNS of both of sign-off's modes at the slow and fast corners, and CI judges both revisions against the pending list.
     - make check-route-slack and make eco-check-route-slack, CI steps (run 015: four lines a revision, for func and shift at the slow and fast corners, every figure positive; each check fails on a planted negative hold in shift, a negative TNS and a missing or repeated line)
   * - D1
     - The specification's longest trace stall without a lost frame was overstated (6,027 cycles at D = 8 for one channel): it left out the wait from the readout's last beat to the next slot decision, took the slot wait as 511 cycles instead of 517 and rounded T, so a stall inside its figure could lose a segment.
     - serious
     - The bound counts the 2 cycles until the scheduler sees the last beat and up to 511 cycles to the next decision (895 with four channels queued), and is rounded down: 961 * D * T - 2,626 cycles for one channel, 1,536 less for four (specification, Longest trace stall).
     - no run at the bound itself; the bench's stall run at D = 8 loses nothing in a 4,000-cycle stall and loses segments in a 20,000-cycle one
   * - A1
     - Hold cells removed wherever the flow still shows positive hold slack fail sign-off, since the flow reads hold better than sign-off on some endpoints and the revision loads the spare leaf's neighbourhood.
     - serious
     - Recover only down to the derived margins, with more beside the spare leaf, before the revision is built, and accept it on a sign-off of both revisions.
     - planned: no hold recovery step yet; run 014's estimate finds 2,673 of its 5,427 hold cells unneeded with 0.1 ns kept
   * - A2
     - Margins derived from the final flow-to-sign-off difference alone would drop the setup margin before routing to zero.
     - serious
     - Margins before routing from each stage against the routed result, after calibration; margins after routing from the flow-to-sign-off difference by leaf length.
     - make slack-correlation (run 012); the margin before routing is still run 007's 0.3 ns on the platform's values; planned
   * - A3
     - Chains reordered after the tree would leave the revision's script, the scan shift and the floorplan check on the stitched list.
     - serious
     - The tree stage reorders and writes the final list, which the scan shift on the final netlist and the revision read; the floorplan check keeps the stitched list on the placed layout, where it is the wiring.
     - run 014's flow: the tree stage reorders the chains (hops between leaves 15,214 -> 4,819) and writes cts/scan_chains.txt (FINAL_CHAINS), which the revision's script, the base's scan shift on its final netlist (SCAN PASS) and the routed floorplan check (pass) read; the floorplan check on the placed layout keeps the stitched list
   * - A4
     - Decap after routing breaks M1.b, and decap that takes every free site leaves none for the trim, the repair and the revision.
     - serious
     - Decap ahead of detailed routing on part of the free sites; the revision refills with plain filler only; DRC on both revisions' GDS.
     - run 014's flow (24,360 decap cells; the revision added 39 plain fillers and took out 108 fillers, no decap); the kit's main DRC deck passes on both revisions' GDS in sign-off (run 014), and IHP's extra rules with 0 markers (run 016)
   * - A5
     - Area and power as sign-off goals with a miss listed as pending would leave sign-off open, which the release bars refuse.
     - serious
     - They stay the project's own measured figures in the run records and the README; both revisions are recorded before a release is made.
     - hold cells, area and power are in the run record and the README only, not sign-off goals; both revisions recorded with --record (run 014), and release 1.1's record check found those figures again (run 017)
