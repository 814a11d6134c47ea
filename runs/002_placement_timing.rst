=========================================
Run 002: placed timing and its repair
=========================================

The first placement (netlist of 124,266 cells, before the readout's reset
fix) met the floorplan targets but missed the placed timing budget of 5% of
the period (WNS no worse than -0.385 ns) in func at the slow corner.

The worst paths were weak drivers on long wires rather than deep logic: in
channel 2's mixer a flip-flop drove 92 fF at 0.59 ns slew and a ``nor2_1``
drove 116 fF at 1.49 ns slew, and the register file's read multiplexer
(``u_regs.rdata_q``) used ``a22oi_1`` and ``buf_1`` cells on 60 to 90 fF. One
path was long logic (channel 0's half-band sum, 45 stages, 5.0 ns) but sat
inside the budget. A repair stage after placement (``flow/resize.tcl``:
``repair_design`` and ``repair_timing -setup`` with the flow's SDC, then a
legal placement) was added, and it fails when the repaired WNS is below
-0.385 ns.

===========================  =================  =================
Placement, func, slow        WNS / TNS (ns)     Netlist
===========================  =================  =================
placed, before repair        -0.68 / -4.48      124,266 cells
after repair                 +0.10 / 0          124,266 cells
placed, before repair        -1.58 / -61.30     124,062 cells (2c54114)
after repair                 -0.23 / -          124,062 cells (2c54114)
===========================  =================  =================

The last netlist places worse before repair, and the repaired figure is
within the budget but not met. Global-route overflow at placement was 2,122
tracks on the first netlist.
