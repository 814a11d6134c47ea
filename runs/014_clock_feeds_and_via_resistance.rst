=====================================================================
Run 014: SRAM feeds off the trunk, the LEF's vias, hold repaired once
=====================================================================

Run 013 left two faults between the flow and the area recovery: the flow's
extraction took every via at a tenth of the technology LEF's resistance, and
with the LEF's values the tree missed the fast corner's insertion budget
(1.638 ns for 1.5 ns in run 011's flow, 0.71 ns of it in two trunk stages).
This run traced the trunk stages to the SRAM feeds, took the feeds off the
trunk, and landed the flow that repairs hold once after the balance (run
013's, with the platform's wire values) together with the corrected
extraction. Commit f6fc4c4 holds the flow; the layouts below are a clean
build of it in ``build/zsm`` at eight threads (floorplan to finish in 10 min),
whose final DEF is byte for byte the trial B5 below.

Cause
=====

On run 011's flow with the LEF's via values (build R2 of run 013),
clkbuf_1_0_0_clk_core, a sg13g2_buf_16 at (403, 864) um, drove eight loads:
the next trunk buffer at (1386, 701) um, a balance buffer beside it, and the
delay buffers of six SRAMs at x = 1,367 to 1,858 um (the FFT's three delays,
the window and two max-hold banks). The tree stage had chosen those feeds
on its own estimate, with the platform's wire values (why it found no nearer
net with the right arrival was not traced), and then trimmed the leads with
delay buffers placed at the SRAMs. So the trunk net carried a wire of 1.4 to
2.0 mm to each of six SRAMs, and its buffer drove 0.38 pF. At the fast corner the path to the latest
register spent 0.165 ns in that net's wire (slew 0.317 ns at the next trunk
buffer) and 0.263 ns in the next one, which fed four more SRAMs (slew
0.506 ns), and the buffer after it took 0.152 ns for its input slew. (A
one-off timing session on R2's layout, not a project script.)

Changes
=======

Against run 013's flow (2c6ede4):

* Every extraction of the flow first sets the cut layers to the LEF's
  resistance (``extract_routed``, first written as commit e943b53).
* An SRAM whose feeding tree net has its driver more than 200 um away gets
  a ``sg13g2_buf_8`` beside that driver (``clkbuf_macro_N_tap``), which
  drives the long wire to the SRAM's own buffer. In the base, 17 of the 20
  SRAMs are fed so, from 629 to 1,983 um.
* The estimates before routing are the platform's wire values again: the
  values fitted in run 012 rest on the flawed extraction, and run 013's
  build V with them ended later than R1 without them (3.498 against
  3.443 ns latest register).
* The balance's SRAM lead trim: a lead inside the fast window and within the
  balance's tolerance (0.02 ns) of the slow tree window is left alone; a
  change back to a feed whose lead an earlier round measured no better is
  not made; the fast window's top keeps 0.05 ns of room (0.03 ns below),
  since the clock tree check reads late arrivals at the fast corner and the
  trim early ones.
* Setup is repaired after routing with 0.12 ns in hand (0.05 ns).

Builds
======

Each from run 011's placement (the stages up to resize are unchanged, and a
clean build gave the same DEFs up to there). A: run 011's flow with the
extraction and the tap buffers; B1 to B5: run 013's flow (platform values)
with both, and the trim changes one at a time. Figures are the flow's; the
clock tree check reads the flow's final parasitics, which since this run
take the LEF's via values.

=====  ===================================  ==========  ===========  ==============================
Build  change                               slow setup  fast hold    clock tree check
=====  ===================================  ==========  ===========  ==============================
A      run 011's flow, taps, LEF vias       +0.076      +0.032       fail: fast spread 0.210 ns,
                                                                     fast lead 0.304 ns
B1     run 013's flow, taps, LEF vias,      +0.128      +0.080       pass; slow lead 0.300 ns after
       setup margin 0.12                                             the trim added and removed one
                                                                     delay by turns to the last round
B2     B1, no change back to a feed that    +0.131      +0.081       not run; the trim turned to a
       measured no better                                            sg13g2_buf_2 delay by turns, slow
                                                                     lead 0.304 ns after the balance
B3     B2, leads within 0.02 ns of the      +0.125      +0.052       fail: fast lead 0.302 ns
       window left alone                                             (u_fft.u_delay128)
B4     B3, fast window top room 0.05 ns     +0.126      +0.056       fail: fast lead 0.301 ns (the
                                                                     0.02 ns tolerance applied to
                                                                     the fast window too)
B5     B4, tolerance for the slow window    +0.126      +0.081       pass
       only (commit f6fc4c4)
=====  ===================================  ==========  ===========  ==============================

In B3, the lead that the clock tree check read 0.302 ns late at the fast
corner had been left by the balance at no more than 0.261 ns early: the
check reads late arrivals, and with the constraints' derates (0.95 early,
1.05 late on cells and nets) the late lead should be about 1.1 times the
early one (reasoned from the derates, not measured lead by lead), plus what
the eco stage's routing moves.

Layout (``build/zsm``, commit f6fc4c4)
======================================

================================  ==========================================
Stage                             Figure
================================  ==========================================
tree stage                        clk_core 2.383 to 2.564 ns slow (own
                                  estimate); scan hops between leaves
                                  15,214 -> 4,819; SRAM leads 0.332 to
                                  0.424 ns
global route                      slow setup +0.058 ns
route                             24,360 decap cells, 269,232 um2 of
                                  1,346,169 um2 free
routed, before the balance        clk_core 2.226 to 2.799 ns slow (0.573),
                                  0.907 to 1.158 ns fast early
balance                           188 cells in three rounds; 2.629 to
                                  2.885 ns slow, 1.049 to 1.217 ns fast
eco                               5,409 cells in two rounds
finish                            slow setup +0.126 ns, fast hold +0.081 ns,
                                  0 router and antenna violations
================================  ==========================================

``make check-clock-tree`` (flow's parasitics) and ``make
check-clock-tree-signoff`` (sign-off's), functional and shift mode alike:

==========================  =====================  =====================  ===========
Figure                      flow's SPEF            sign-off's SPEF        budget
==========================  =====================  =====================  ===========
clk_core spread slow        0.245                  0.252                  0.35
clk_core latest slow        2.882                  2.868                  3.4
SRAM leads slow             0.322-0.440            0.340-0.443            0.3-0.5
clk_core spread fast        0.176                  0.180                  0.20
clk_core latest fast        1.387                  1.383                  1.5
SRAM leads fast             0.140-0.280            0.138-0.284            0.1-0.3
pclk spread / latest slow   0.039 / 0.828          0.041 / 0.823          0.10 / 1.3
pclk spread / latest fast   0.028 / 0.350          0.028 / 0.349          0.05 / 0.6
==========================  =====================  =====================  ===========

Run 011's base on its own sign-off parasitics had read 0.388 / 0.272 ns of
spread, 3.376 / 1.733 ns latest and SRAM leads up to 0.749 / 0.490 ns (run
013). The flow's and sign-off's extractions now agree within 0.018 ns on
every figure above.

Hold cells (``make hold-cells``, flow's parasitics):

==========================  =========  =========
Cells                       run 011    run 014
==========================  =========  =========
hold cells                  11,351     5,427
scan data                   8,197      2,333
functional data             2,219      2,173
SRAM inputs                 898        894
output ports                27         27
clock gate enable           4          0
reset                       4          0
scan enable                 2          0
binding fast_func           10,826     5,124
binding fast_shift          523        303
not needed by the estimate  10,340     4,687
of these, 0.1 ns kept       6,330      2,673
==========================  =========  =========

By master: 4,191 sg13g2_buf_1, 1,119 delay gates (dlygate4sd1 to sd3), 117
sg13g2_buf_2 and _4. No hold cell serves a path inside one clock leaf.

Other project checks on the base, all passed: ``check-floorplan``,
``check-floorplan-routed`` (chains from the tree stage's list),
``check-route-slack``, ``scan-shift`` on the final netlist (SCAN PASS),
``xcheck`` (XCHECK PASS) and ``eqcheck`` (exit 0).

Wire estimates and slack by stage
=================================

``make wire-correlation`` on the base (the flow's extraction, now with the
LEF's vias): the per-layer fit gives 0.44 ohm/um on Metal2 to Metal5 and
19.99 ohm a via for clock and signal nets alike, the LEF's 20 ohm (run 012,
on the old extraction: about 2 ohm). The platform's values, which the
estimates before routing still use, read clk_core's leaves 0.293 to
1.300 ns late (median 0.761 ns, none of 3,422 within 0.1 ns); on run 011's
layout the same script had read 1.246 to 2.107 ns (median 1.556 ns). The
values that the routed layer mix implies are 2.85e-3 kohm and 1.49e-4 pF per
um for clock nets and 3.84e-3 and 2.06e-4 for signal nets, against the
2.49e-3 / 1.45e-4 and 2.07e-3 / 1.73e-4 in use. They are not set in the
flow: a build with them is still to be made.

``make slack-correlation SIGNOFF_TIMING=build/signoff/zsm/timing`` on the
base, functional mode (the shift mode's hold figures read within 0.01 ns of
these):

=========================================  ===================================
Pair                                       Difference (stage less reference)
=========================================  ===================================
tree stage - routed, slow setup, worst     mean +0.130, median +0.057, 5% to
1,000                                      95% -0.068 to +0.539 ns
global route - routed, slow setup, worst   mean +0.138, median +0.105, 5% to
1,000                                      95% -0.094 to +0.593 ns
routed - sign-off, slow setup, worst       mean -0.229, 5% to 95% -0.451 to
1,000                                      -0.005 ns, at most -0.000
routed - sign-off, fast hold, all          mean -0.021 ns, at most +0.012
routed - sign-off, fast hold, under        at most +0.001 / +0.001 / +0.000 /
0.2 ns, leaf from 0 / 100 / 200 / 400 um   +0.000 ns (means -0.007 to -0.011)
=========================================  ===================================

With the LEF's vias the flow reads hold at most 0.001 ns better than
sign-off near failing, where run 011's flow read up to 0.081 ns better
(run 012). The hold margins of the eco stage (0.08 to 0.10 ns by leaf
length, run 011's difference plus 0.02 ns) are therefore now guard alone;
by the same rule they would fall to about 0.02 ns, which the flow does not
use yet (hold recovery, below). The flow's final setup reads up to 0.5 ns
worse than sign-off's. Before routing, the tree stage and global route read
setup 0.06 to 0.11 ns better than the routed layout at the median and up
to 0.54 to 0.59 ns better at the 95th percentile, which the 0.3 ns margin
before routing does not cover in full; the eco stage repairs the rest.

Sign-off
========

``signoff run signoff/zsm.toml --record`` on the base, run alone (55 min);
a first start, with the revision's sign-off beside it, was killed by the
machine's memory limit during its DRC, with no verdict. Excerpt::

  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS zsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================================  ==================================
Figure                                 Run 011                             Run 014
=====================================  ==================================  ==================================
setup, func, slow / typ / fast         +0.227 / +1.874 / +2.579 ns         +0.218 / +1.979 / +2.608 ns
setup, shift, slow / typ / fast        +5.216 / +6.230 / +6.792 ns         +5.452 / +6.339 / +6.826 ns
recovery, shift, slow / typ / fast     +1.941 / +4.334 / +5.601 ns         +2.878 / +4.703 / +5.751 ns
hold, both modes, slow / typ / fast    +0.383 / +0.218 / +0.078 ns         +0.276 / +0.184 / +0.112 ns
TNS, every check                       0                                   0
power at the workload (typical)        182.9 mW (clock 31.3 mW)            182.2 mW (clock 31.9 mW)
static IR drop                         0.07% VDD, 0.05% VSS                0.07% VDD (0.83 mV), 0.08% VSS
                                                                           (0.95 mV)
cell area (sign-off's count)           2.772 mm2                           2.695 mm2
sign-off's port skew / clock slew      0.146 ns / 86.6 ps                  0.095 ns / 82.9 ps
router violations, DRC, LVS            0, pass, pass                       0, pass, pass
=====================================  ==================================  ==================================

The worst setup path at the slow corner is the read data of
``u_power.g_bank[2].u_max`` into its capture flip-flop, and the worst hold a
data path of channel 0's CIC at the fast corner. Sign-off's cell area
leaves the decap cells out: the liberty areas of the final DEF's cells sum
to 2.700 mm2 of logic and 0.269 mm2 of decap, run 011's to 2.775 mm2. The
kit's main DRC deck (590 rules) ran on the GDS with the decap in and found
nothing, so rule M1.b holds with decap placed ahead of detailed routing;
IHP's extra rules were not run on it (pending row ``extra_drc``).

Revision
========

``make eco`` on this base. The revision's script is changed in one place
(commit 4770b2c): a first build put the two flip-flops that the spare leaf
could not take on the nearest leaf with a free slot, whose buffer was a
sg13g2_buf_1 with one register, and its sign-off failed the clock slew limit
there (``FAIL clocks``, 161.8 ps at the typical corner against 150 ps, 3 of
22,557 pins; every other group passed, and the run also wrote its figures to
``runs/signoff.csv``). Leaves with a sg13g2_buf_1 or _2 now take none, and
the two flip-flops join a sg13g2_buf_4 leaf beside the register block (55 ps
at the typical corner on the flow's parasitics).

The final revision: 55 cells for the change, the eight flip-flops on the
spare leaf (six) and that leaf (two), chain 14 at 985 flip-flops; ``make
eco-diff``: 65 added, 0 moved, 0 resized, 0 removed, fillers 39 added and
108 removed, no decap touched. Its checks all passed: ``eco-equiv`` (exit
0), ``eco-check-floorplan-routed``, ``eco-scan-shift`` (SCAN PASS),
``eco-xcheck`` (XCHECK PASS), ``eco-check-clock-tree`` (spread 0.246 /
0.176 ns, latest 2.882 / 1.387 ns, SRAM leads 0.326-0.440 / 0.140-0.282 ns)
and ``eco-check-clock-tree-signoff`` (0.254 / 0.179 ns, 2.868 / 1.383 ns,
0.340-0.443 / 0.138-0.286 ns).

``signoff run signoff/zsm_eco.toml --record``, alone (56 min)::

  PASS  frozen       8 of 8 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS zsm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.217 / +1.979 / +2.608 ns (func), +5.452 / +6.339 / +6.827 ns
(shift), hold +0.276 / +0.183 / +0.112 ns, TNS 0; 182.3 mW; IR 0.07% VDD,
0.08% VSS; cell area 2.696 mm2; 65 cells in the change (sign-off's count);
frozen: 0 changes to pins, outline, clock tree, placement and the top
layers.

``make views`` then wrote both revisions' hand-off views (Liberty and SPEF
per corner with the LEF's via resistance, LEF, netlists, constraints per
mode; 43 s).

What this leaves
================

* Release 1.1: both revisions are recorded, but ``make release`` from a
  clean clone has not been run on them.
* IHP's extra DRC rules on both revisions' GDS (pending row ``extra_drc``).
* A hold recovery step: ``make hold-cells`` finds 2,673 of the 5,427 hold
  cells with 0.1 ns of hold to spare without their chain; and with the
  flow reading hold at most 0.001 ns better than sign-off near failing, the
  eco stage's margins could fall from 0.08 to 0.10 ns to about 0.02 ns.
* Estimates before routing fitted to the corrected extraction (values
  above), which would let the tree stage balance on them and the balance
  stage shrink to a trim; the setup margin before routing derived again
  from the stage-to-routed difference.
