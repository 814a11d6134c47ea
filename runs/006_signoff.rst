==================================
Run 006: sign-off of run 005
==================================

The whole sign-off ran on run 005's layout (commit a93f032), with the decks
as at a release (IHP's extra rules left out above 10,000 cells). It took 52
minutes on 8 cores beside a CI run. 28 checks passed; two failed.

Report excerpt::

  PASS  slack        39 of 39 items passed
  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between:
        presetn, rst_core_n
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  ir           2 of 2 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for zsm
  SIGNOFF FAIL zsm (not signed off): 28 passed; failed: electrical, record

=========================  =====================  ======================
Figure                     func                   shift
=========================  =====================  ======================
setup slack, slow          +0.126 ns              +3.613 ns
setup slack, typical       +1.921 ns              +5.194 ns
setup slack, fast          +2.605 ns              +6.091 ns
hold slack, slow           +0.259 ns              +0.259 ns
hold slack, typical        +0.162 ns              +0.162 ns
hold slack, fast           +0.071 ns              +0.071 ns
=========================  =====================  ======================

No endpoint misses, so every TNS is 0.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
power (workload run)               178.3 mW (clock 28.9, macros 25.7)
static IR drop                     0.10% VDD (1.19 mV), 0.05% VSS
router violations                  0
wire length, vias                  7.44 m, 1,127,278
clock latency, skew (clk_core)     2.20 ns, 0.65 ns; port skew 0.17 ns
placed cells (fill aside)          152,452
coverage                           98.4% lines, 96.6% branches
mutants                            28 of 30, 17 of 20 in control logic
=================================  ==========================================

Compared with run 003 the slack, hold and clock slew items now pass: the
filter sums and table read are registered, the SRAM clocks are fed near
their window, and the post-route stage repaired hold on the extracted layout.

Open after this run:

- The reset inputs ``presetn`` and ``rst_core_n`` drive their synchronizers
  directly: ``buffer_ports`` leaves them out, so the placement stage needs an
  ``insert_buffer`` for each.
- ``runs/signoff.csv`` is not written, since this run read a snapshot of the
  layout; the next full run is made with ``--record``.
- The routed netlist's own equivalence proof left 219 points undecided
  within its 1,800 s budget (exit 2, no difference found). CI proves the
  placed, stitched netlist instead, and sign-off's ``equiv`` (passed) proves
  the final netlist against the synthesized one.
