=====================================
Run 004: SRAM clock taps and leads
=====================================

The plan feeds every SRAM's clock 0.3 to 0.5 ns ahead of its read-data
flip-flops, because the 512x32 macro's read data arrives 6.56 to 6.70 ns
after its clock at the slow corner. The tree stage takes the SRAM clock pins
off the tree and feeds each from a tree net whose arrival gives that lead.

Three runs showed how the choice of tap decides the routed result:

=====================  ===========================  ================  ===========
Run                    Taps                         Leads (ns)        Setup (ns)
=====================  ===========================  ================  ===========
a2a2a6a (run 003)      any distance, re-tap after   -0.509 to 0.468   -0.239
                       routing without limits
97dca01                any distance, re-tap within  0.138 to 0.468    -0.126
                       300 um with undo
780d3a4                within 300 um at the tree    -0.275 to 0.481   -0.352
                       stage
=====================  ===========================  ================  ===========

With far taps the placement estimate misreads the long wire from the tap to
the SRAM's own buffer, and leads drift by up to 0.2 ns once the wire is
extracted. In run 003 the route stage also took another SRAM's clock net as a
tap, left an added delay buffer without loads, and moved the 64-word delay's
clock to a ``buf_1`` leaf over 320 um (0.72 ns), which caused the hold misses
at that SRAM's inputs that sign-off reported.

With taps limited to 300 um at the tree stage, no near tap was early enough:
the leaves around an SRAM arrive at the same time as its capture flip-flops.
Ten leads fell below 0.3 ns and the frame buffers' read data missed setup
(``g_channel[1].u_channel.u_fbuf.u_buf1.rd_data_q``, -0.35 ns). The limit was
dropped again. The tree stage trims each lead by the strength of the SRAM's
own buffer and adds a buffer where the weakest is still too early, and the
route stage re-taps only within 300 um, trying buffer strength first and
undoing a change that made the lead worse.

A tree built for the SRAMs (an early branch from the upper levels of the
tree to each SRAM group) would remove the dependence on the tap search; it is
not built.
