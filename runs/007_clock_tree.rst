==========================================
Run 007: designed clock tree, first layout
==========================================

Commit bfb961a. The reset inputs got port buffers by name
(``rst_core_n_port_buf``, ``presetn_port_buf``, ``sg13g2_buf_2``), and the
clock tree was rebuilt as the specification now describes it: a trunk and a
four-level H-tree of ``sg13g2_buf_16`` to 16 tile roots, the gated trees and
then the tiles' trees by the tree builder, tile delay chains to the latest
tile's median, and each SRAM fed from its captures' branch. The route
stage's re-tap went.

Three trials at the tree stage decided the structure. An H-tree of
``sg13g2_buf_8`` repeaters every 350 um took 2.2 ns to the tile roots, so
the repeaters became ``sg13g2_buf_16`` at up to 1,200 um, which took the
tile roots to about 1.5 ns. Built in one call, the tiles' trees did not wait
for the gates' trees and the registers spread from 2.70 to 4.48 ns; built
after them, each tile balanced its own, and the tiles differed by up to
0.8 ns, which the delay chains removed. An SRAM fed from an H-tree net
loaded that net and unbalanced the tiles, so each SRAM's captures now belong
to its tile and its feed lies inside it.

===================================  ================  ================
Figure, slow corner unless named     Run 005           Run 007
===================================  ================  ================
clk_core arrival at the tree stage   2.252-2.931 ns    2.771-3.019 ns
pclk arrival at the tree stage       0.861-0.879 ns    1.014-1.032 ns
setup WNS after the tree stage       -0.159 ns         +0.073 ns
hold cells at the tree stage         1,269             1,046
hold cells in the final layout       5,467             3,786
flow's final setup / fast hold       +0.010 / +0.070   +0.058 / +0.042
SRAM leads, final                    0.351-0.484 ns    0.337-0.551 ns
clk_core arrival, final (check)      1.984-2.667 ns    2.699-3.735 ns
===================================  ================  ================

The final figures are the clock tree check's (``make check-clock-tree``),
which failed on this layout::

  slow   func   clk_core spread         1.036  at most 0.350    over
  slow   func   clk_core insertion      3.735  at most 3.400    over
  slow   func   sram lead highest       0.551  0.300 to 0.500   over
  fast   func   clk_core spread         0.614  at most 0.200    over

Nine registers in ten lay within 0.26 ns (2.709 to 2.967 ns), but the
FFT's tile reached up to 3.735 ns. Its tree builder had joined far-apart
sinks in leaves with long wires (353 fF on one), which the extracted wires
made up to 0.45 ns slower than the estimate. The same wires lengthened the
FFT macros' captures, so their leads came out at 0.510 to 0.551 ns.

A sign-off run on this layout was stopped at its timing checks, which it
had failed::

  fail bench/runs: 15 runs (at most 12)
  fail bench/inside: 7 places where the bench reaches inside the design
  fail slew: 1 pins over; worst u_fft.u_delay128.u_macro/A_DIN[21] 0.6789 ns (at most 0.5952)
  fail hold/func/fast_1p32V_m40C: -0.14123 ns, g_entry[2].word_q[18]/Q to g_entry[3].word_q[18]/SCD;
       130 of 46371 endpoints miss, by 5.132 ns in all

The hold misses sit behind the long leaf wires (one of them 0.456 ns at the
fast corner), which the flow's extraction read at 0.31 ns: a session of the
fast corner alone on the flow's parasitics gave the same +0.042 ns as the
flow, so the gap lies between the two extractions, not in the multi-corner
session. The bench's new runs broke its rules (twelve runs at most, nothing
reaching inside the design).

A tree stage with the tree builder's leaves bounded to 100 um and its wires
to 200 um was stopped: the tiles' own trees then took 0.56 to 2.39 ns, and
the tile delay chains were still growing towards 3.94 ns after 16 rounds.
A run that kept this tree and repaired hold after routing with 0.25 ns in
hand was stopped too: the repair added 23,018 cells, nearly one on every
scan path, and the detailed router still had 27,000 violations after six
iterations. With no tree of its own that met both the estimates and
sign-off's extraction, the block went back to the tree builder's tree from
the pin (run 008), keeping the SRAM feeds from their captures' branch.
