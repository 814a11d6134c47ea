==============================================
Run 001: first synthesis, outline and size
==============================================

The first synthesis of the full RTL (four channels) came out at 124,062
standard cells, well above the plan's estimate of about 105,000. Unit
syntheses had already shown where the cells go: one zoom channel was 22,647
cells and 441,400 um2 with 5,556 flip-flops, and four of them with the FFT
and the rest came to about 2.8 mm2 after scan replacement, over the 2.7 mm2
that a 7 mm2 die allows at 62% utilization.

The channel was cut before this run without changing its behaviour: two
CORDIC iterations per pipeline stage, the CIC combs in one cycle after each
dump, and the symmetric filter sums in one stage. A channel went to 20,577
cells, 4,035 flip-flops and 361,800 um2, and stayed bit-exact in its
regression.

=========================================  ===================
Figure (synthesis at commit 2c54114)       Value
=========================================  ===================
standard cells                             124,062
without buffers                            120,798
flip-flops                                 22,245
clock gates                                361
standard-cell area                         2.094 mm2
standard-cell area after scan replacement  2.417 mm2
macro area                                 2.433 mm2
=========================================  ===================

Outline. With the specification's definition (Physical plan, Level and
outline) the core is 2.417/0.62 + 2.433 + 0.0625 = 6.394 mm2, and the
floorplan stage makes the die 2,909.28 x 2,237.76 um (6.510 mm2, aspect
1.3001), at 61.91% utilization. Both are within the 7 mm2 limit.

Channel count. The plan's rule picks the count from 2 to 4 nearest 105,000
cells whose outline fits. Three channels would be about 103,500 cells, nearer
to the estimate, but the locked goal asks for an FFT busy share of at least
94% with four channels at decimation 8, which three channels cannot give
(they load the FFT to about 71%). The outline fits at four, so
``NUM_CHANNELS`` stays 4.

Not checked here: timing beyond the synthesis estimate, which put the worst
slack at -1.78 ns with ideal clocks and fan-out wire loads.
