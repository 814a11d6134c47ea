============================================================
Run 013: hold once after the balance, and the via resistance
============================================================

Run 012 showed that most of run 011's 11,351 hold cells answered a skew
that the balance stage removed afterwards. This run tried a flow that keeps
the balance where run 011 had it, after detailed routing, and repairs hold
once behind it. The flow cut the hold cells to 4,627 and passed every project
check, but its sign-off failed hold at the fast corner. The cause was found
in the flow's extraction: the platform's wire values set every via to a
tenth of the technology LEF's resistance, and the flow's extractor takes it
from the database, while sign-off uses the LEF's values. With the LEF's
values the same flow misses the specification's clock insertion budget, and
run 011's tree, on sign-off's own parasitics, misses several of the clock
budgets that the project's check had passed. The layout flow therefore stays
run 011's (commit ba92536 sets it back); the trial flow is commit 2c6ede4
with the hooks of b976f45, and the extraction change is e943b53.

Flow tried
==========

Changes against run 011's flow, each from run 012's measurements:

* No hold repair at the tree stage or at global route. The eco stage
  repairs hold once, on the extracted wires of the balanced tree, with hold
  margins by the routed length of the capturing register's clock leaf
  (0.08 ns, 0.10 ns from 100 um, 0.08 ns from 200 um: run 011's
  flow-to-sign-off difference near failing endpoints, 0.059 / 0.081 / 0.056 /
  0.059 ns, plus 0.02 ns), and locks the tree's cells while it legalizes.
* Scan chains reordered by clock leaf at the tree stage (hops between
  leaves 15,268 -> 4,830), with the final list in ``cts/scan_chains.txt``
  for the revision, the scan shift on the final netlist and the routed
  floorplan check.
* Placement estimates with the wire values fitted to run 011's extraction,
  and from global routing on the kit's extraction rules (hook
  ``use_rule_estimates``).
* Decap before detailed routing on a fifth of the free area (24,428 cells,
  271,108 um2).
* The balance stage's procedures in ``flow/clock_balance.tcl``, with the
  SRAM lead trim against both corners (run 012). A fault of that trim was
  found and mended in this run: to try the removal of a delay buffer it
  took the buffer out and put a new one in, which left the new net unrouted
  when the round changed nothing else (20 opens in the eco stage's
  extraction of the first build).

Two builds from run 011's netlist at eight threads: I1 with the platform's
wire values before routing, I2 with the fitted values and the rule-based
estimates (the flow of 2c6ede4; a second build of that commit gave the same
DEFs from routing to the final layout).

==================================  ====================  ====================
Figure (flow's extraction)          I1 (platform values)  I2 (2c6ede4)
==================================  ====================  ====================
tree stage, clk_core slow (own      2.804-3.252 (0.448)   2.699-2.984 (0.285)
estimate), ns
routed, before the balance, slow    2.339-2.929 (0.590)   2.559-3.175 (0.616)
balance cells                       132                   165
eco stage cells                     4,635                 4,623
flow, slow setup / fast hold, ns    +0.063 / +0.081       +0.088 / +0.088
``make check-clock-tree``           pass                  pass
clk_core spread slow / fast, ns     0.288 / 0.168         0.266 / 0.181
clk_core insertion slow / fast, ns  3.052 / 1.409         3.282 / 1.362
hold cells (``make hold-cells``)    4,662                 4,627
==================================  ====================  ====================

On I2's layout, the floorplan check on the routed layout, the route slack
check, the scan shift on the final netlist (SCAN PASS), the four-state
reset check (XCHECK PASS), both equivalence proofs (exit 0) and the clock
tree check passed. On the revision built on it (63 cells added, 1 moved)
both equivalence proofs, the scan shift, the reset check and the clock tree
check passed; its routed floorplan check could not run, since it looked
for the first placement beside the revision's own layout (mended in
eco/eco.mk before any later run).

Hold cells of I2 against run 011 (``make hold-cells``):

==========================  =========  =========
Cells                       run 011    I2
==========================  =========  =========
hold cells                  11,351     4,627
scan data                   8,197      2,144
functional data             2,219      1,423
SRAM inputs                 898        1,039
output ports                27         20
clock gate enable           4          0
reset                       4          1
scan enable                 2          0
binding fast_func           10,826     4,344
binding fast_shift          523        283
not needed by the estimate  10,340     3,591
of these, 0.1 ns kept       6,330      2,252
==========================  =========  =========

Sign-off of I2
==============

``signoff run signoff/zsm.toml --record`` on I2's base was stopped after
its slack group had failed (the run had passed 22 groups, power among
them); nothing of it was recorded. Its timing tables::

  func  slow  setup +0.109  hold +0.193     shift  slow  setup +1.881  hold +0.193
  func  typ   setup +2.075  hold +0.045     shift  typ   setup +4.203  hold +0.045
  func  fast  setup +2.626  hold -0.045     shift  fast  setup +5.502  hold -0.045

The five failing endpoints (-0.045 to -0.009 ns) are a scan input and data
inputs of the FFT, whose capture clock sign-off reads up to 0.32 ns later
than the flow did: the worst path, timed in a one-off session at the fast
corner (not a project script), had a clock network delay of 1.078 ns at
launch and 1.238 ns at capture on the flow's SPEF, and 1.245 and 1.573 ns on
sign-off's.

The via resistance
==================

The flow's SPEF of clknet_5_7_0_clk_core summed 772 ohm of resistors and
sign-off's 2,212 ohm, with the same capacitance. The platform's wire values
(``setRC.tcl``) set the cut layers Via1 to Via4 at 2.0e-3 kohm, TopVia1 at
0.4e-3 and TopVia2 at 0.22e-3, a tenth of the technology LEF's 20, 4 and
2.2 ohm, and the database keeps them for extraction; sign-off's extraction
sets the LEF's values. Extracted again with the LEF's values, the same net
summed 2,194 ohm. Run 012's wire correlation fitted "about 2 ohm a via" for
the same reason; its per-layer figures are of the flow's extraction, not of
sign-off's.

Run 011's final layout, timed by the project's clock tree check on
sign-off's parasitics of run 011 (``make check-clock-tree-signoff
SIGNOFF_PARASITICS=build/signoff/s011/parasitics``, functional mode):

==========================  =====================  =====================  ========
Figure                      flow's SPEF (run 011)  sign-off's SPEF        budget
==========================  =====================  =====================  ========
clk_core slow               2.754-2.969 (0.215)    2.988-3.376 (0.388)    0.35
clk_core fast               1.231-1.390 (0.159)    1.460-1.733 (0.272)    0.20
clk_core insertion fast     1.390                  1.733                  1.5
SRAM leads slow             0.342-0.439            0.336-0.749            0.3-0.5
SRAM leads fast             0.117-0.244            0.133-0.490            0.1-0.3
==========================  =====================  =====================  ========

The revision of run 011 on its own sign-off parasitics (``make
eco-check-clock-tree-signoff ECO_SIGNOFF_PARASITICS=build/signoff/s011eco/parasitics``)
reads the same: clk_core spread 0.389 / 0.273 ns, insertion 3.377 / 1.733 ns,
SRAM leads up to 0.755 / 0.493 ns (slow / fast); the check fails at both
corners in both modes, and passes at the typical corner, which has no
budget.

So run 011's clock tree check passed on parasitics that read every via at a
tenth of its resistance. Sign-off's timing, which uses its own parasitics,
still passes on run 011 (setup +0.227 ns, hold +0.078 ns), but the
specification's clock budgets are not met on them, and the hand-off SPEF
and Liberty views of run 011 carry the flow's extraction.

Five builds with the LEF's via resistance in every extraction (the change of
commit e943b53), each from run 011's netlist at eight threads; the clock
figures of the balance stage are its own (late arrivals at the slow corner,
early ones at the fast corner):

* V: I2's flow (fitted values, rule-based estimates, decap, hold once).
* T1: V, with the delayed branches kept 0.10 ns under the first latest
  register.
* R1: I1's flow (platform values, decap, hold once).
* R2: run 011's flow (hold repaired at the tree and at global route as
  well, run 011's balance stage, no decap, platform values).
* R3: R1 without decap and with 0.12 ns of setup margin after routing.

=====  ==============  ====================  ==============  =======  =========  ===============
Build  routed latest,  after the balance,    balance cells   eco      flow slow  flow fast hold
       slow, ns        slow / fast, ns                       cells    setup, ns  ns
=====  ==============  ====================  ==============  =======  =========  ===============
V      3.368           3.198-3.498 /         239             5,788    +0.071     +0.086
                       1.211-1.390
T1     3.368           3.079-3.419 /         208             5,136    +0.061     +0.076
                       1.160-1.420
R1     3.289           3.122-3.443 /         181             5,638    +0.076     +0.015
                       1.317-1.545
R2     3.242           3.075-3.274 /         232             4,838    +0.033     +0.095
                       1.262-1.435
R3     3.288           3.119-3.421 /         178             5,020    +0.127     +0.060
                       1.309-1.525
=====  ==============  ====================  ==============  =======  =========  ===============

``make check-clock-tree`` on R2, whose parasitics are now read as sign-off
reads them: slow spread 0.194 ns, insertion 3.269 ns, SRAM leads 0.331 to
0.430 ns, all within budget; fast spread 0.195 ns (budget 0.20), but fast
insertion 1.638 ns (budget 1.5) and the highest fast SRAM lead 0.328 ns
(window 0.1 to 0.3). So with the kit's via resistance the fast corner's
insertion binds: the routed tree's latest register comes out at half its
slow-corner arrival, not the 45% that the specification assumed when it
scaled the fast budgets with the cell delays, since wires and vias slow
down less than cells from the fast to the slow corner.

The same check on R3 failed at both corners: slow insertion 3.433 ns, fast
insertion 1.739 ns, fast spread 0.243 ns, highest fast SRAM lead 0.305 ns.
A sixth build, R2 with the tree builder limited to sg13g2_buf_4 to _16 and
0.12 ns of setup margin after routing, stopped at the tree stage with an
SRAM lead of 0.298 ns (window 0.3 to 0.5 ns), and a seventh, R2 with the
tree builder's buffers placed at most 150 um apart along its wires
(``-distance_between_buffers 150`` in the hooks), stopped there too: its
tree ran to 23 levels of buffers, and the SRAM leads came out at 1.5 to
5.1 ns at the tree stage. Neither gave routed clock figures.

On R2's layout, the latest register's clock path at the fast corner (a
one-off timing session, not a project script) spends 0.292 and 0.415 ns of
its 1.638 ns in two stages near the root, clkbuf_2_1_0_clk_core and
clkbuf_3_2_0_clk_core, whose sg13g2_buf_16 drivers see small slews (0.034
and 0.042 ns): the delay is the resistance of long trunk wires and their
vias, which the tree builder left without repeaters.

In the flows that repair hold once, the balance raised the latest register
over the routed tree's by 0.13 to 0.16 ns (V, R1, R3), and by 0.05 ns in T1
with its guard; in R2, whose
tree already carried the hold cells of the tree stage and of global route
and which uses run 011's balance stage, by 0.03 ns. Decap is not the cause
(R1 with decap and R3 without end at 3.443 and 3.421 ns); why the
balance's copies come out later than estimated in those flows was not
traced. None of these layouts was signed off.

Wire estimates on I2
====================

``make wire-correlation`` on I2's final layout (the flow's extraction):
platform values read clk_core's leaves -0.046 to +1.226 ns late (median
+0.586, 52 of 3,440 within 0.1 ns); the fitted values -0.556 to -0.024 ns
(median -0.190, 463 of 3,440 within 0.1 ns), against run 011's trial figure
of +0.026 ns at the median. Both rest on the flow's extraction with a tenth
of the vias' resistance, so neither calibrates against sign-off.

IHP's extra DRC rules
=====================

``signoff run signoff/zsm_extra_drc.toml --only drc --out
build/signoff/extra-drc13`` on the GDS that ``make gds`` builds from run
011's final base DEF, alone on the machine after a first start had failed
on a full disk (excerpt of its report; the last line stands for the same
line in each of the six deck logs)::

  PASS  drc          3 of 3 items passed, 6265 s
  gds/wires   0 shapes of the database are missing from the GDS
  gds/cells   0 cells differ between the GDS and the database
  deck        ran 862 KLayout rules
  extra0 to extra5: Number of DRC errors for maximum rule set: 0

The revision's GDS was not run with these rules.

What this leaves
================

* The flow's extraction, and with it the balance, the repairs after
  routing, the clock tree check and the hand-off SPEF and Liberty views,
  must take the vias at the LEF's resistance. The change is written and
  measured (e943b53), but with it the tree that the builder and the balance
  make misses the insertion budget, so it cannot land alone.
* The tree then needs a lower insertion delay at the fast corner: with
  the LEF's via values, run 011's own flow (R2) meets every slow budget and
  the fast spread, but reaches 1.638 ns at the fast corner against 1.5 ns,
  0.71 ns of it in two unbuffered trunk wires near the root.
  The flows that repair hold once also need a balance that does not raise
  the latest register (0.13 to 0.16 ns in V, R1 and R3).
* The wire values fitted for placement, the hold margins by leaf length and
  the setup margin before routing were all derived on the flow's
  extraction, and need deriving again on the LEF's values.
* Hold cells: the flow of I2 shows the way to the target (4,627), but with
  the LEF's via values its eco stage added 5,788 cells.
* Run 011's balance stage has the same way of trying a delay buffer's
  removal as the trial code had before it was mended here (take it out, add
  a new one back); run 011's layouts route and extract clean, and mending it
  there would rename cells of the signed-off layouts.
