=================================
Run 005: routed and met in flow
=================================

Commit a93f032 (its layout inputs are those of 0c37752). The filter sums and the
table read were registered (run 003's paths), every port got a buffer
(sign-off's port_buffers item), and the post-route timing stage repaired what
routing left. The flow's own extracted timing met at both corners.

================================  ==========================================
Figure                            Value
================================  ==========================================
synthesized cells                 124,152 (120,301 without buffers)
flip-flops, clock gates           22,549, 374
standard-cell area                2.104 mm2, 2.432 mm2 after scan replacement
die                               2,914.08 x 2,241.54 um (6.532 mm2)
utilization at first placement    61.95%
placement, func slow              WNS -2.81 ns before repair, +0.06 ns after
clock tree                        clk_core 22,461 registers, slow arrival
                                  2.252 to 2.931 ns; pclk 88 registers
SRAM clock lead                   0.351 to 0.484 ns (slow)
hold cells                        1,269 at the tree, 727 cells by the
                                  post-route stage
router violations, antennas       0, 0
slow setup / hold                 +0.010 / +0.230 ns, TNS 0
fast setup / hold                 +2.607 / +0.070 ns, TNS 0
slew, capacitance, fanout         0, 0, 0 violations
================================  ==========================================

These are the flow's figures, with its own extraction. Sign-off's figures for
this layout are in run 006.
