==================================
Run 003: first full sign-off
==================================

The first routed layout (commit a2a2a6a, GDS merged) went through the whole
sign-off run. It was made to find every remaining miss, not to pass.

Sign-off report, items that failed::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 41 ports meet logic with no buffer or pad between:
        apb_prdata[0], apb_prdata[10], ... and 36 more
  FAIL  slack        32 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.11982 ns, u_regs.table_index_q[1]
        to u_regs.rdata_q[7]; 21 of 45800 endpoints miss, by 0.6845 ns in all
        fail hold/func/slow_1p08V_125C: -0.29133 ns, u_fft.delay64_hold_q[34]
        to u_fft.u_delay64.u_macro/A_DIN[34]; 8 of 45750 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.11404 ns, u_fft.delay256_rd_addr_q[1]
        to u_fft.u_delay256.u_macro/B_ADDR[1]; 8 of 45750 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 162.35 ps (at most 150),
        g_channel[1].u_channel.u_sequencer.g_entry[23].word_q[0]/CLK

Everything else that ran passed: lock, design, size, structure, placement,
grid, bench, coverage, antenna, crossings, equiv, parasitics, corners,
exceptions, constrained, sdc, lvs, rtl, power, macros, ir, routing and
gatesim. The shift mode showed the same hold misses as func.

Diagnosis and fixes:

- Port buffers: registered outputs drove their ports straight from the
  flip-flops. The placement stage now runs ``buffer_ports``.
- Setup: the table read went through each channel's 32:1 table multiplexer
  and the register read multiplexer in one cycle. The selected table word is
  now registered first (one more cycle for a TABLE read); the half-band sum,
  which missed in the flow's own timing, was registered the same way.
- Hold at the SRAM inputs: the route stage's re-tap had moved the 64-word
  delay's clock onto a weak leaf over 320 um, so that SRAM was clocked late
  (run 004). The re-tap was rewritten and a post-route timing stage repairs
  hold on the extracted layout.
- Clock slew at one flip-flop at the typical corner: not yet addressed here;
  run 006 shows whether it remains.
