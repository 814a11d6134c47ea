=======================================================
Run 009: revision zsm_eco on the signed-off base layout
=======================================================

Commit 3cf8b79, on run 008's final database. ``make eco`` synthesizes the
revision's RTL (eco/rtl, applied to a copy of rtl/ as eco/zsm_eco.patch),
and ``eco/zsm_eco.tcl`` makes the change on the base's routed and filled
database, finding every cell it touches by register name:

* one ``sg13g2_nor2b_1`` ahead of each ``u_power.avg_we_q[c]`` D pin, which
  leaves out a frame marked overrange (``max_we_q[c]`` keeps the old net);
* the eight flip-flops of ``u_regs.skip_count_q``, their saturating count
  of ``|ovr_event_q``, and the clear on a write to 0x008;
* one ``sg13g2_a21o_1`` ahead of each ``u_regs.rdata_q[7:0]``, which reads
  the count at 0x008.

The flip-flops hang from ``clk_core_spare_leaf`` (6 of them, which fills its
8 slots) and the nearest other ungated leaf (2), with no new clock buffer,
and join chain 14, which grows from 977 to 985 flip-flops. Only the nets of
new or changed pins were rerouted.

The script's own report::

  eco: 99 cells added (37 fillers), 0 moved, 0 resized, 117 removed (117 fillers)
  eco: new cells at most 102.0 um from their targets
  eco: 0 router violations, 0 antenna violations
  eco: revision, slow setup WNS 0.049 TNS 0.000, hold WNS 0.188 TNS 0.000 ns
  eco: revision, fast setup WNS 2.583 TNS 0.000, hold WNS 0.104 TNS 0.000 ns

=================================  =====================  =====================
Figure                             Base (run 008)         zsm_eco
=================================  =====================  =====================
logic cells added, moved, resized  none                   62, 0, 0
flow's slow setup / fast hold      +0.049 / +0.104 ns     +0.049 / +0.104 ns
longest scan chain                 977                    985
router violations                  0                      0
=================================  =====================  =====================

``make eco-equiv`` proved the revision's synthesized netlist equal to its
RTL and the routed netlist equal to the synthesized one, register by
register (exit 0 for both). On run 005's layout, a one-step proof of the
changed netlist against the RTL had run out of its 30 minutes with 238
points undecided, as for the base, so the two-step proof is the one made. ``make eco-scan-shift`` shifted patterns through all 24 chains of the
routed netlist (SCAN PASS).

The revision's whole sign-off (``signoff run signoff/zsm_eco.toml``, on a
copy of this layout, with ``--record``) ended SIGNOFF PASS in 58 minutes::

  PASS  frozen       8 of 8 items passed
        note: clock_tree: frozen.except allows 8 changes
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  goals        4 of 4 items passed   (eco_cells 62, at most 300)
  SIGNOFF PASS zsm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Pins, pin order, outline, clock tree (but for the eight new sinks that
``except`` names), placement and the TopMetal1 grid are unchanged from run
008. Its slack figures equal the base's (setup +0.210 ns, hold +0.088 ns),
and power at the workload is 181.6 mW.
