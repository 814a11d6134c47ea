===============================================
Run 008: the tree builder's tree, SIGNOFF PASS
===============================================

Commit a2d6023. The clock tree is the tree builder's from each pin again
(run 007 tells why the tile tree was left), with the reset inputs' port
buffers, the SRAM feeds from their captures' branch, hold repaired with
0.1 ns in hand from the tree on, and slew and capacitance repaired with 20%
in hand after routing. The whole sign-off ran with ``--record`` on a copy of
this layout and ended SIGNOFF PASS in 52 minutes; runs/signoff.csv holds
its figures.

Report excerpt::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS zsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  ===========================  ===========================
Figure                     func                         shift
=========================  ===========================  ===========================
setup slack, slow          +0.210 ns (run 006: +0.126)  +5.231 ns
setup slack, typical       +1.951 ns                    +6.238 ns
setup slack, fast          +2.630 ns                    +6.797 ns
hold slack, slow           +0.407 ns (run 006: +0.259)  +0.407 ns
hold slack, typical        +0.238 ns                    +0.238 ns
hold slack, fast           +0.088 ns (run 006: +0.071)  +0.088 ns
=========================  ===========================  ===========================

No endpoint misses, so every TNS is 0. The port buffers of rst_core_n and
presetn now stand at their pins (``electrical`` passes), and the
bench's twelve runs pass on the RTL, the synthesized and the final netlist.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
power (workload run)                  181.5 mW (run 006: 178.3 mW)
static IR drop                        0.06% VDD (0.77 mV), 0.05% VSS (0.60 mV)
router violations, antennas           0, 0
cells in the final layout             273,883, of which 9,253 hold cells
                                      (run 005: 5,467)
flow's final slack                    slow setup +0.049, slow hold +0.381,
                                      fast hold +0.104 ns
clk_core arrival, final, slow         2.328 to 2.928 ns, spread 0.600 ns
                                      (run 005: 0.683 ns)
clk_core arrival, final, fast         spread 0.290 ns, latest 1.344 ns
pclk arrival, final, slow / fast      0.851 / 0.351 ns latest
SRAM leads, slow                      0.189 to 0.430 ns
====================================  ==========================================

The clock figures are the clock tree check's. It fails on this layout:
the spread is over the specification's 0.35 ns (slow) and 0.20 ns (fast),
and four SRAM leads are under 0.3 ns (window 0.189, max-hold bank 3 0.237,
FFT 64 delay 0.246, FFT 256 delay 0.287 ns). The tree trimmed every lead to
0.33 to 0.43 ns, and routing moved them by -0.18 to +0.06 ns. Both misses
stand in signoff/pending; sign-off times the SRAM paths and passes them.
The larger hold margin costs 3,800 more hold cells than run 005.
