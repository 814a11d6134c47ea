==========================================
Zoom spectrum monitor: integration notes
==========================================

The zoom spectrum monitor (zsm) is delivered as one hard block in IHP
SG13G2, in two revisions: the base revision and zsm_eco, which leaves
frames marked overrange out of the sums and counts them in SKIP_COUNT
(specification, Revision zsm_eco). Both revisions have the same outline,
pins, macros, clock tree and power grid. This document gives what the chip
needs to place, power, clock, constrain and test the block. Ports and
registers are in the interface description (Zoom spectrum monitor:
interface).

Outline and pins
================

The die is 2,914.08 x 2,241.54 um (6.532 mm2), with its origin at the
south-west corner. Signal pins lie on Metal2 to Metal5 along the edges:

=========  ===============================================  ===========================
Edge       Ports                                            Place
=========  ===============================================  ===========================
west       ``clk_core``, ``rst_core_n``, ``ant0_*`` to      clock and reset at
           ``ant3_*``                                       mid-height (y = 1,113 um),
                                                            antennas within 300 um
north      ``pclk``, ``presetn``, ``apb_*``                 around x = 1,449 um,
                                                            within 150 um
east       ``trace_*``                                      200 um about mid-height
south      ``scan_in[0:23]``, ``scan_out[0:23]``,           one slot per chain, west
           ``scan_en``, ``test_mode``                       of the keep-out
=========  ===============================================  ===========================

The 250 x 250 um square at the south-east corner is kept free for the
chip's process monitor and fuse bank. The block has no cell, wire, pin or
supply shape there, on any layer from Metal1 to TopMetal2. The LEF
abstract (``zsm.lef``) blocks every layer that the block occupies, Metal1
to TopMetal1, over the whole die except that square.

Power
=====

The block's supply pins are its TopMetal1 straps: vertical, 3.0 um wide,
VDD and VSS alternating, one pair every 36 um from x = 12 um, running the
full core height (about 80 straps per net). TopMetal2 carries nothing of the
block and belongs to the chip, whose TopMetal2 grid lands on the straps
with vias wherever it crosses them. The straps were sized for current
density and for via room, so the block's own static drop is small (see the
table at the end). The 2.5% limit per rail is shared with the chip's grid,
and the chip must keep its own share within 2.5% less the block's.

Clocks
======

clk_core (130 MHz) and pclk (50 MHz) are asynchronous. Both trees are built
inside the block from its pins, so the chip's tree must meet the block's
insertion delay at the pins. Scan shift runs both clocks at 25 MHz.

The insertion delays below are the late arrivals at the block's flip-flops
from the clock pin, measured by ``make check-clock-tree`` (``make
eco-check-clock-tree`` for the revision) on the final layouts with extracted
wires, in the functional mode; the shift mode gives the same figures. The
layouts are those of run 014 (commit f6fc4c4 for the base, 4770b2c for the
revision's script), whose balance stage delays the early branches of
clk_core after routing.

=========  ========  ==============================  ==============================
Clock      Corner    Base revision (min-max, mean)   zsm_eco (min-max, mean)
=========  ========  ==============================  ==============================
clk_core   slow      2.637-2.882 ns, 2.718 ns        2.636-2.882 ns, 2.718 ns
clk_core   typical   1.733-1.932 ns, 1.808 ns        1.734-1.932 ns, 1.808 ns
clk_core   fast      1.211-1.387 ns, 1.281 ns        1.211-1.387 ns, 1.281 ns
pclk       slow      0.789-0.828 ns, 0.820 ns        0.789-0.828 ns, 0.820 ns
pclk       typical   0.497-0.530 ns, 0.523 ns        0.497-0.530 ns, 0.523 ns
pclk       fast      0.323-0.350 ns, 0.345 ns        0.323-0.350 ns, 0.345 ns
=========  ========  ==============================  ==============================

clk_core's registers spread over 0.245 ns at the slow corner and 0.176 ns at
the fast one in the base, within the specification's 0.35 and 0.20 ns; the
revision's eight new flip-flops hang from the spare leaf and a
``sg13g2_buf_4`` leaf beside it, and its spread is 0.246 / 0.176 ns.

These figures, the SPEF views and the Liberty views come from the layout
flow's own extraction. Since run 014 it takes each via at the technology
LEF's resistance, as sign-off's extraction does; up to run 013 it took a
tenth of it, and run 011's views read clk_core's registers at 2.754 to
2.969 ns at the slow corner where sign-off's parasitics read 2.988 to
3.376 ns (run 013). On sign-off's parasitics of run 014's
base (``make check-clock-tree-signoff``, functional mode), clk_core reaches
its registers at 2.616-2.868 ns (mean 2.700 ns) at the slow corner and
1.203-1.383 ns (mean 1.275 ns) at the fast one, and pclk at 0.782-0.823 ns
and 0.321-0.349 ns: within 0.02 ns of the views.

Port budgets
============

The constraints (constraints/zsm.sdc, mode by ``ZSM_MODE``) give each port
the time below outside the block, counted from its clock's edge as it
reaches the block's registers (their mean arrival). The chip's registers at
the other end of each path must be clocked at that same time, so the chip's
tree is balanced to the block's insertion delay.

========================================  =========  ==========  ==========
Ports                                     Clock      Input       Output
========================================  =========  ==========  ==========
``ant*`` (from the front end, west)       clk_core   3.1 ns      none
``trace_tready`` / other ``trace_*``      clk_core   3.8 ns      3.8 ns
``apb_*`` (north)                         pclk       9.0 ns      9.0 ns
``scan_in*``, ``scan_out*``               clk_core   1.538 ns    1.538 ns
``scan_in[23]``, ``scan_out[23]``         pclk       4.0 ns      4.0 ns
========================================  =========  ==========  ==========

Minimum delays are 0 ns. The scan ports have a fifth of their clock's
period outside the block, which is 8.0 ns in scan shift at 25 MHz.
``scan_en`` and ``test_mode`` are static in each mode. Every input is
driven by an ``sg13g2_buf_4`` and every output sees 10 fF (20 fF on the
trace outputs). Every switching port has a buffer of its own inside the
block, next to its pin.

Resets
======

rst_core_n and presetn are asynchronous and active low, each released
through a two-stage synchronizer of its own clock. Each must be held low for
at least 4 periods of pclk and 4 of clk_core (80 ns at the nominal clocks),
with both clocks running. They may be asserted and released in either
order and at any time. After rst_core_n rises, an APB access whose setup
phase is sampled at the sixth pclk edge or later completes normally
(interface, When requests meet). The window memory must be
loaded again after rst_core_n (specification, Clocks, resets and modes).
With ``test_mode`` at 1 the synchronizers are bypassed, and the resets
reach every register of their clock directly.

Scan
====

Every flip-flop is a scan flip-flop, in 24 chains: chains 0 to 22 on
clk_core and chain 23 on pclk, each with ``scan_in[i]`` and ``scan_out[i]``
on the south edge. A chain shifts when ``scan_en`` and ``test_mode`` are 1,
with both clocks at 25 MHz. Clock gates take ``scan_en`` as their test enable, so
every register is clocked while the chains shift. The chain lengths of each
revision are in the table at the end.

Files
=====

Each revision is built by make from one checkout. ``make route gds views``
builds the base revision in build/zsm/ and, through ``make eco``, the
revision zsm_eco in build/zsm_eco/ from the base's final database; ``make
views`` writes both revisions' views. ``make release`` builds everything
from an empty build folder, signs both revisions off with the release bars,
runs every project check on each and lists every delivered file with its
size and SHA-256; the lists of releases 1.0 and 1.1 are in the run records
(Run 010: release 1.0; Run 017: release 1.1).

========================================  ====================================
File (in views/ unless named)             Content
========================================  ====================================
``gds/zsm.gds``                           layout with the kit's cell layouts
``finish/zsm.def``, ``finish/zsm.odb``    final database
``zsm.lef``                               abstract
``zsm_slow.lib``, typ, fast               timing model of each corner
``zsm.v``                                 netlist without filler cells
``zsm_physical.v``                        netlist with filler cells and supplies
``zsm_slow.spef``, typ, fast              parasitics of each corner
``zsm_func.sdc``, ``zsm_shift.sdc``       constraints of each mode as timed
========================================  ====================================

Measured figures
================

The figures come from release 1.1's sign-offs with the release bars (run
017, commit ebd81d9, on run 014's layouts of commits f6fc4c4 and 4770b2c)
and from the clock tree check on the same layouts.

=======================================  ======================  ======================
Figure                                   Base revision           zsm_eco
=======================================  ======================  ======================
setup slack, func, slow corner           +0.218 ns               +0.217 ns
hold slack, fast corner                  +0.112 ns               +0.112 ns
static IR drop                           0.07% VDD (0.83 mV),    0.07% VDD (0.83 mV),
                                         0.08% VSS (0.95 mV)     0.08% VSS (0.95 mV)
power at the workload (typical corner)   182.2 mW                182.3 mW
scan chains, clk_core (0 to 22)          10 of 976 and 13 of     the same, but chain 14
                                         977 flip-flops          with 985
scan chain, pclk (23)                    88 flip-flops           88 flip-flops
=======================================  ======================  ======================

Both revisions have the same outline, pins, macros, clock tree and grid; the
revision's eight new flip-flops hang from the base's clock leaves. Both
carry 24,360 decap cells, placed before detailed routing.
