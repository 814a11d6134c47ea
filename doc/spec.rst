=====================================
Zoom spectrum monitor: specification
=====================================

The zoom spectrum monitor (zsm) gives the radio's software a high-resolution
power spectrum of any of four antennas over a span wider than one capture.
Each zoom channel selects an antenna, mixes a programmed offset to zero
frequency, decimates by D (8 to 128) and captures 512-sample frames with 50%
overlap. One shared 512-point windowed FFT transforms the frames of all
channels in turn. A power stage sums each bin's power over the frames of a
segment and keeps a max-hold, and the central 384 bins of each segment leave
on a 64-bit AXI4-Stream trace port. A sequencer steps each channel through a
table of up to 32 tuning offsets, so that adjacent segments stitch into one
wide spectrum.

The block is one level, zsm, in IHP SG13G2. It has 4 zoom channels
(``NUM_CHANNELS`` in ``zsm_pkg``, accepted from 2 to 4) and 20 SRAM macros.
Ports, registers and records are given in the interface description (Zoom
spectrum monitor: interface). This document fixes the arithmetic, the timing
of events and the physical plan.

Data path
=========

All data path logic runs on clk_core (130 MHz). Every stage below is defined
per sample, so the results do not depend on gaps in ``tvalid`` or on pipeline
latency. Signed values are two's complement. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity). ``sat_N(v)`` clamps v to
[-2^(N-1), 2^(N-1)-1].

Numbering of samples
--------------------

When a channel is enabled, its input sample counter n starts at 0 with the
first valid sample of the selected antenna. A sample at the pins in cycle t
belongs to the run exactly when ``CTRL.enable`` is 1 in cycle t + 1. After
the enable falls, the channel discards its outputs at once and drops its ready
frames without counting them as dropped. Every filter state of the channel
is zero at that point, and inputs before n = 0 count as zero.

Segment j of a channel covers input samples j*K*D to (j+1)*K*D - 1, where

  K = S + 512 + 256 * (F - 1)

is the segment length in output samples, S the settling count and F the frame
count (interface, channel registers). Segment j uses tuning table entry
``j mod NUM_OFFSETS``.

Ingress
-------

The antenna ports are registered at the pins. ``antN_tdata[15:0]`` is I and
``antN_tdata[31:16]`` is Q, both signed 16-bit. ``antN_tuser`` is the
overrange bit of the sample. There is no back-pressure: every sample with
``tvalid`` high is taken. ``tvalid`` may be high in any cycles, consecutive
ones included. The throughput, frame-wait and stall figures assume
122.88 MS/s on average. Each channel selects one antenna by its
``CTRL.antenna`` field, and several channels may select the same antenna.

NCO and mixer
-------------

The NCO phase of input sample n of segment j is

  phase(n) = ((n - j*K*D) * inc_j) mod 2^32

where inc_j is the 32-bit tuning word of the segment, so the phase restarts
at zero with every segment. The mixer rotates the sample by -2*pi*phase/2^32
with a CORDIC rotator, defined exactly as follows.

1. x = 4 * I, y = 4 * Q (20-bit registers).
2. a = (2^20 - (phase >> 12)) mod 2^20, the rotation angle in units of
   2^-20 turn. q = a >> 18 and r = a mod 2^18.
3. Coarse rotation by q quarter turns: q = 0 keeps (x, y); q = 1 gives
   (-y, x); q = 2 gives (-x, -y); q = 3 gives (y, -x).
4. z = r (21-bit signed). For i = 0 to 15, with all right-hand sides taken
   from the values before the step:

   - if z >= 0: x = x - (y >>> i), y = y + (x >>> i), z = z - t_i
   - else: x = x + (y >>> i), y = y - (x >>> i), z = z + t_i

5. The mixer output is (x, y), 20-bit signed.

The arctangent table t_i = round(atan(2^-i) * 2^20 / (2*pi)) is

  131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
  20, 10, 5

The CORDIC gain is about 1.6468, so the mixer's gain is about 6.587 and its
largest output magnitude is 4 * 32768 * sqrt(2) * 1.6468 = 305,250, within
20 bits. The new tuning word and the zero phase apply exactly from the first
input sample of a segment. In the RTL the load happens at most 5 cycles after
the segment's last sample is accepted at the pins, and an assertion holds
that bound.

CIC decimator
-------------

The CIC has 4 stages, differential delay 1 and ratio R = D/4 (2 to 32). Its
integrators are 40-bit registers s1 to s4, computed modulo 2^40. On each
input sample x (mixer output, sign-extended), all four update at once from
their old values:

  s1 = s1 + x, s2 = s2 + s1, s3 = s3 + s2, s4 = s4 + s3

After input samples R-1, 2R-1, 3R-1 and so on (counted from enable), the new
value of s4 is passed to the comb section. The combs compute, modulo 2^40,
c1 = v - v', c2 = c1 - c1', c3 = c2 - c2', c4 = c3 - c3', where a primed
value is the same quantity at the previous comb sample. The CIC output is
``c4 >>> (4 * log2(R))`` taken as 20-bit signed. The gain R^4 is exactly
removed, so the output never overflows. Each integrator is a one-cycle 40-bit
add, as the architecture requires. Because each integrator stage registers its
input, a CIC output carries input samples up to n - 3 only.

Half-band decimators
--------------------

Two half-band filters decimate by 2 each. Each produces an output after every
odd-numbered input (1, 3, 5 and so on, counted from enable in its own input
sequence):

  y[m] = sat_20((sum_{k} h[k] * x[2m + 1 - k] + 2^(B-1)) >>> B)

=====  =============================================  ====
Stage  Coefficients h[0] to h[L-1]                    B
=====  =============================================  ====
hb1    -1, 0, 9, 16, 9, 0, -1                         5
hb2    3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3      9
=====  =============================================  ====

Both are the maximally flat (Lagrange) half-band filters of their length,
whose coefficients are exact in these units, and both have a DC gain of
exactly 1. hb1 runs at the CIC's output rate, where the CIC has already
attenuated the band that folds onto the output, so the short filter
suffices; hb2 sets the final anti-alias response.

Compensation FIR
----------------

The compensation FIR runs at the output rate without decimation:

  y[m] = sat_16((sum_{k=0}^{10} c[k] * x[m - k] + 2^15) >>> 16)

with c = 34, -43, 7, 127, -381, 4608, -381, 127, 7, -43, 34. The shift of 16
is 12 for the coefficient scale and 4 for the step from 20 to 16 bits. The
coefficients are a weighted least-squares fit of 11 symmetric taps to the
inverse of the cascade CIC (its large-R response, sinc^4 at the CIC's output
rate), hb1 and hb2, over 0 to 0.39 of the output rate, with a weight of 0.05
on the band above 0.47. They were rounded to units of 1/4096 and the centre
tap set so that the sum is exactly 4096. The cascade is then flat within
0.13 dB (0.18 dB at D = 8) up to 0.375 of the output rate, the edge of the
central 384 bins, and 0.43 to 0.58 dB down at 0.4. The gain from an antenna to the FIR output is about
6.587/16 = 0.41.

Output sample m of the channel is produced by input sample D*m + D - 1, so
segment j holds output samples j*K to (j+1)*K - 1. Its first S output samples
are discarded (settling after the retune) and the remaining 256*(F+1) are
kept. Kept sample i belongs to frames floor(i/256) - 1 and floor(i/256), as
far as they exist: frame f of the segment (0 to F-1) holds kept samples
256*f to 256*f + 511.

Overrange marking
-----------------

Each sample carries an overrange bit through the filter chain. Every stage
has a counter ``rem``: on each input sample, ``rem = W`` if the input is
marked, else ``rem = max(rem - 1, 0)``; an output produced on that input is
marked when ``rem > 0`` after the update. W is the number of recent inputs
that an output can depend on: 4*R for the CIC (its impulse response of
4*R - 3 inputs plus the 3 samples still in its integrator pipeline), 7 for
hb1, 11 for hb2 and 11 for the FIR. The mixer passes the bit unchanged. So an
output sample is marked exactly when an overranged antenna sample lies within
the support of the whole filter chain for that output, together with up to 3
later inputs. Combined over the chain, output sample m is marked exactly when
a marked input sample n0 lies in D*m - 66*R <= n0 <= D*m + D - 1. A frame is
marked when any of its 512 samples is marked.

The frame's mark sets the channel's sticky overrange status bit when the
frame reaches the power stage. The late change will use it to leave such
frames out of the sums.

Frame buffer
------------

Each channel has a 1,024-sample circular frame buffer of two 512x32 two-port
macros. Kept samples are written at a write pointer p (10 bits) that starts
at 0 when the channel is enabled and advances by one for each kept sample,
across segments. Address bit 9 selects the macro and bits 8 to 0 the word.
The word holds I in bits 15 to 0 and Q in bits 31 to 16. A segment keeps a
multiple of 256 samples, so every frame starts at a multiple of 256.

A frame is ready when its last sample is written, at most 30 cycles after the
input sample that completes it is at the pins. At most two frames can be
ready and not expired at once, so the frame queue holds two. A ready frame that has not
been taken by the scheduler when the writer writes the sample 960 places after
its first sample is dropped, counted in the channel's ``DROPPED`` register and
sets the sticky dropped bit. A taken frame is read at one sample per cycle,
while the writer advances at most one sample in 8 cycles, so the writer stays
more than 448 samples behind the reader and never reaches the frame.

The writer writes on port A and the scheduler reads on port B. The write
address always lies in the 512 samples after the frame being read, so the two
ports never meet on one address.

Scheduler
---------

The scheduler owns the FFT's input. The FFT works in slots of 512 cycles,
aligned to a free-running counter; a frame starts only at a slot boundary.
At each boundary the scheduler picks one eligible frame, round-robin over the
channels starting after the channel last served, and reads its 512 samples in
order, one per cycle. A slot with no frame feeds zeros and carries no tag.

The scheduler keeps for each channel whether a segment is open (a frame of it
has been taken) and whether a readout is pending. The oldest ready frame of a
channel is eligible when

- the channel has an open segment and the frame belongs to it, or
- the channel has no open segment and no readout pending.

So every frame of a segment waits until the readout of the channel's previous
segment has sent its last beat, and it is dropped if it waits too long. The
first slot starts in the first cycle after reset, and the round-robin starts
as if the last channel had been served. A slot is decided 6 cycles before it
starts, and a frame that is ready then is taken. The
frame that opens a segment carries the tag ``first``. A frame tagged ``last``
closes the segment and sets the readout pending.

When a ready frame tagged ``last`` is dropped:

- if its segment is open, the scheduler sends an empty frame in the next slot
  (before any other frame, and even while a window access waits), tagged
  ``last`` and ``empty`` with the segment's entry, which closes the segment
  with the flags and frame count as they stand and sets the readout pending;
- otherwise no frame of the segment was taken, and the segment is lost: it is
  neither read out nor waited for, and it is counted in ``LOST`` and sets the
  sticky lost bit.

So a trace stall never corrupts a sum, and a channel recovers by itself once
the stall ends. The frames that a segment sums are those taken: after a stall
they are its last frames when the first ones expired while waiting, and its
first frames when a last frame expired after the segment opened.

Window
------

The half window is held in a 256x16 single-port macro as unsigned values w[n]
(value/65536), n = 0 to 255. Sample n of a frame (0 to 511) is multiplied by
w[n] for n < 256 and by w[511 - n] otherwise:

  x' = (x * w + 2^15) >>> 16, separately for I and Q.

Software writes the window over APB. The macro is read in every cycle of a
slot with a frame, so an APB access to the window waits until no frame is
being read, and the scheduler starts no frame in the cycle of the access.
Every frame therefore sees one window from its first sample to its last.
After rst_core_n the window's content is undefined (an asynchronous reset can
disturb an access in progress), and software must load it before enabling a
channel.

FFT
---

The FFT is a 512-point radix-2^2 single-delay-feedback pipeline with 9
butterfly stages. It takes one sample per clock, advances every cycle whether
or not a frame is in it, and gives its output in bit-reversed order. Each
frame leaves a fixed number of cycles after it entered. The data path is 16
bits for I and for Q throughout. The arithmetic is defined by this algorithm
on one frame d[0..511] of complex values:

::

  half(v)   = (v.re >>> 1, v.im >>> 1), on the exact 17-bit sum
  mj(v)     = (v.im, -v.re), exact (17 bits inside the butterfly)
  W(e)      = (round(32768*cos(2*pi*e/512)), round(-32768*sin(2*pi*e/512)))
  tw(v, e)  = (sat_16((v.re*Wr - v.im*Wi + 2^14) >>> 15),
               sat_16((v.re*Wi + v.im*Wr + 2^14) >>> 15))

  L = 512
  repeat for p = 0 to 3:
    for each block of L samples starting at s:
      for n in 0 .. L/2-1:                      (stage 2p)
        a = d[s+n], b = d[s+n+L/2]
        d[s+n] = half(a + b), d[s+n+L/2] = half(a - b)
      for h in 0, 1 and n in 0 .. L/4-1:        (stage 2p+1)
        i = s + h*L/2 + n
        a = d[i], b = d[i+L/4], and b = mj(b) if h = 1
        d[i] = half(a + b), d[i+L/4] = half(a - b)
      for k1, k2 in 0, 1 and n in 0 .. L/4-1:   (twiddle)
        i = s + k1*L/2 + k2*L/4 + n
        d[i] = tw(d[i], n * (k1 + 2*k2) * 512/L)
    L = L/4
  for each pair s = 0, 2, .. 510:               (stage 8)
    a = d[s], b = d[s+1]
    d[s] = half(a + b), d[s+1] = half(a - b)

Output position s carries bin k = bitrev9(s), scaled by 1/512. W(0) is
(32768, 0), so a twiddle of exponent 0 passes the value unchanged. The
feedback delays are 256, 128, 64, 32, 16, 8, 4, 2 and 1 samples. The 256 and
128 delays use the two 256x32 two-port macros; each reads two addresses ahead
of its write so that the ports never meet on one address. The 64 delay uses
the 64x64 single-port macro, two samples a word, writing and reading on
alternate cycles. The shorter delays are flip-flops.

A slot's frame is marked by ``in_valid`` in its first cycle, and the slot's
tag and valid travel with it. The first output of a slot leaves 533 cycles
after its first input (511 cycles of feedback delay, a register in each of
the 9 butterflies, 3 in each of the 4 twiddle rotators and 1 at the input).
The rotator after stage 7 sees only W(0), W(64), W(128) and W(192) and is
built for those four.

Power and max-hold
------------------

For each output bin the power is

  P = re^2 + im^2 (unsigned, at most 2^31), p = P >> 8 (24 bits).

Each channel has an average bank (512x32 two-port) and a max-hold bank
(512x16 two-port), both addressed by the bin number k. The max-hold stores a
16-bit code of p: if p < 2048 the code is p, otherwise with m the index of
p's highest set bit (11 to 23) and e = m - 10, the code is
``e * 2048 + ((p >> (e - 1)) mod 2048)``. The code is at most 28,671 and
rises with p, so the max-hold compares codes.

Each channel has a summed flag, a max flag and a frame count. At the start of
a frame tagged ``first`` all three are cleared. For every bin of a non-empty
frame:

- average bank: if the summed flag is clear the bank word is written with p,
  else p is added to it (32 bits; 256 frames of 24 bits cannot overflow);
- max-hold bank: if the max flag is clear the word is written with the code,
  else with the larger of the code and the stored word.

At the end of the frame both flags are set and the frame count rises by one.
The max-hold code fits 15 bits, and bit 15 of the bank is written as 0.
The average bank's write enable is one named register (``avg_we_q``) beside
the bank, and the summed flag is set only by a frame whose writes were
enabled. The late change will gate that register with the frame's overrange
mark.

The banks are read on port B and written on port A, a fixed number of cycles
later. Each position of a frame holds a different bin and a channel's next
frame comes at least 512 cycles later, so the two ports never meet on one
address. A frame tagged ``last`` (empty or not) hands the segment to the
readout after its last bin is written, with its channel, table entry, frame
count and both flags.

Readout
-------

The readout serves closed segments in the order in which they closed. For
each it reads the channel's banks at bins -192 to +191 about the tuned
frequency, which are FFT bins 320 to 511 and then 0 to 191, and sends one
64-bit record per bin in ascending frequency, ``trace_tlast`` on the last.
Where the summed flag is clear the sum field is zero, and where the max flag
is clear the max-hold field is zero. After the last beat is accepted the
readout tells the scheduler that the channel's readout is done. While a
channel's readout is pending no frame of that channel enters the power stage,
so the readout has the banks' port B to itself.

Every trace output comes from a flip-flop at the pins, and ``trace_tready``
drives only the load enables of the output register and a two-entry skid
buffer, so that the AXI4-Stream hold rule holds at one record per cycle. A
four-record queue in front of the skid buffer covers the banks' two-cycle
read. The port sends one record per cycle while ``trace_tready`` is high,
with no gap between segments.

Sequencer and retune
--------------------

The sequencer counts the channel's input samples. The tuning word of segment
j + 1 is read from the table in cycle t + 2, where t is the cycle in which
the first sample of segment j is at the pins (segment 0's word is read in the
first cycle of the enable, and sees writes up to the cycle before), and it is
loaded into the NCO from the first sample of segment j + 1 with the phase at
zero. A table write in the same cycle as that read is seen by the next read
of that entry, not this one. This race, and the throughput and stall figures,
are stated against these internal events (the table read here, a frame ready
in Frame buffer), not against accesses at the APB pins. The filter chain is
never reset at a retune.

Throughput
==========

A channel at decimation D gives one output sample per D input samples, and
needs a frame every 256 output samples once a segment is past its first
frame. With four channels at D = 8 and antennas at 122.88 MS/s, the FFT needs
4 * 512 frames' samples per 256 * 8 input samples, which is 122.88/130 =
94.5% of the cycles while every channel is inside a segment. Over whole
segments the figure is 94.5% * 256F / (S + 256F + 256), since a segment's
first frame needs 512 samples. The workload run of the testbench measures the
first figure over whole frames with the ``PERF`` counters, and no frame may be
dropped.

A ready frame may wait 449 output samples, 449 * D * T cycles (T is the
input sample period in cycles, 130/122.88 = 1.058 at the nominal rate). With
all four channels' frames ready at once at D = 8, the last waits 3 slots
plus the slot alignment, at most 2,047 cycles, against 3,800 allowed.

Longest trace stall
-------------------

A stall is counted in the cycles in which ``trace_tvalid`` is high and
``trace_tready`` low during a channel's readout or the readouts queued ahead
of it. It delays the readout, and the next segment's frames of that channel
wait until the readout's last beat is accepted. The channel loses no frame as
long as its next segment's first frame is still taken at a slot decision
before it expires.

For a channel at D with F = 1 and S = 0, the next segment's first frame is
ready 512 * D * T cycles after the previous segment's frame and expires
449 * D * T cycles later. Between the two, the previous frame waits up to 517
cycles for its slot (the decision comes 6 cycles before the slot) and takes
512 cycles, the FFT and power latency L_p (under 700 cycles) follows, the
readout sends 384 beats and the stall, the scheduler sees the last beat 2
cycles after it is accepted, and the next slot decision comes up to 511
cycles later. So the longest stall that loses no frame is at least
961 * D * T - 2,626 cycles for one channel.

With four channels whose readouts queue ahead, the last channel's readout
starts three readouts of 384 beats later. The other channels' next frames
become eligible earlier and take a slot each, so the last channel's frame is
taken up to 895 cycles after its own readout's last beat instead of 511. The
bound is then 1,536 cycles lower. With T = 130/122.88 and no window access
while the channels run, the bounds are, rounded down:

===  ================  ==================
D    one channel       four channels
===  ================  ==================
8    5,507 cycles      3,971 cycles
16   13,640 cycles     12,104 cycles
32   29,907 cycles     28,371 cycles
64   62,441 cycles     60,905 cycles
128  127,509 cycles    125,973 cycles
===  ================  ==================

A settling count S adds S * D * T cycles, because the next segment's first
frame comes that much later. The frame count F changes nothing, since the
previous segment's last frame ends with its last kept sample whatever F is.

Clocks, resets and modes
========================

=========  ===========  =========================================
Clock      Period       Use
=========  ===========  =========================================
clk_core   7.692 ns     whole data path, register file, bridge core side
pclk       20 ns        APB slave and bridge APB side; asynchronous
=========  ===========  =========================================

pclk may run at any frequency up to 50 MHz, in any phase to clk_core. The
figures given in pclk cycles hold over that range and not for a faster pclk.
In scan shift both clocks run at 25 MHz, and ``scan_en`` and ``test_mode``
are 1. In functional mode both are 0.

Both resets are asynchronous and active low. Each has its own synchronizer:
it asserts at once and releases after two flip-flops of its clock. With
``test_mode`` at 1 the synchronizers are bypassed. Each reset must be held
low for at least 4 periods of pclk and 4 of clk_core (80 ns at the nominal
clocks), with both clocks running, which clears every pipeline and both
sides of the bridge's handshake.

rst_core_n alone resets all of clk_core: every channel is disabled, the
registers return to their reset values (tuning tables to zero), the counters
clear, the trace port drops ``trace_tvalid`` and the scheduler, FFT, power
and readout are idle. The SRAM contents are not reset: the window must be
loaded again (see Window), and the banks and frame buffers are written before
they are read. While the APB side sees the core in reset, every APB access
completes with PSLVERR = 1 and PRDATA = 0, and a write has no effect. An
access under way when rst_core_n falls also completes with PSLVERR = 1,
except that one ending within 3 pclk cycles after the fall may complete
normally with its data from before the reset, because the core side answered
it before the reset. When both resets rise together, an access in the first
pclk cycle after them completes normally, with wait states. A write abandoned
by presetn leaves its register at either its old or its new value. Because
rst_core_n is asynchronous to pclk, an access whose setup phase is sampled at
the first pclk edge after rst_core_n rises completes with PSLVERR = 1, one
sampled at the sixth edge or later completes normally, and one in between may
do either.

presetn alone resets the APB side: PREADY and PSLVERR are 0 while presetn is
low, and an access under way is abandoned. If the core side has already
performed it, a write stays applied. The core side and the data path carry on
undisturbed. After presetn rises, the APB side waits until the core side has
finished any handshake under way, then serves accesses normally, except that
the core side first finishes an access that presetn abandoned, which can
delay the next access by up to the time given in the interface description
(Registers). An access in the first cycle after presetn rises completes
normally, with wait states.

The bridge's held address, write data and read data registers have no reset,
so a reset on one side never changes what the other side is sampling. The
APB side takes no access for two pclk cycles after its own reset ends, while
its synchronizers settle.

Register rules that verification needs: CTRL's decimation field reads back
as written, and codes 5 to 7 act as 4. Write protection depends on the enable
before the write, so a write that enables a channel also takes its antenna
and decimation fields. The sticky bits of CH_STATUS clear only by a write of
1 or by rst_core_n, and an event in the cycle of the clearing write sets the
bit again. DROPPED and LOST clear on the write that enables the channel, and
an event in that cycle is not counted. The PERF counters are 32 bits and both
stop when PERF_CYCLES reaches its maximum.

Revision zsm_eco
================

Revision zsm_eco leaves frames captured under overrange out of the sums. A
frame is skipped when its frame tag carries the overrange mark (the ``ovr``
bit, see Overrange marking). A skipped frame writes none of its bins into the
average bank, because the bank's write enable ``avg_we_q`` stays low for the
whole frame. The max-hold bank is written as for any other frame, and the
frame sets the max flag at its end as before.

The summed flag and the frame count follow ``avg_we_q``, so a segment's
record is as if its skipped frames were not there. The sum field holds the
sum over the frames that were not skipped, the frames field their number, and
the max field the max-hold over all frames of the segment, skipped ones
included. This holds wherever a skipped frame lies in the segment:

- a skipped first frame clears the flags and the count as usual and leaves
  the summed flag clear, so the next frame writes its power instead of adding
  it;
- a skipped last frame closes the segment with the flags and the count of
  the frames before it;
- when a skipped frame is followed in the next slot by a frame of the same
  channel, that frame takes the flags of the skipped frame's last write
  directly, and they show that nothing was written.

A segment whose every frame is skipped keeps its summed flag clear. Its 384
records carry sum 0 and frames 0, and the max field carries the max-hold of
the skipped frames as usual. The sticky overrange bit of ``CH_STATUS`` is
set by a skipped frame as in the base revision.

``SKIP_COUNT`` (byte address 0x008) counts skipped frames over all channels
in bits 7:0, and bits 31:8 read 0. The power stage gives one overrange event
per marked frame, as the frame's first bin is written, and
events of several channels never fall in one cycle. Each event adds one to
the count, which saturates at 255. rst_core_n and every APB write to 0x008
clear the count, whatever the write data. An event in the core cycle of the
clearing write is counted, so the register then reads 1. A read whose data
the register file samples in the cycle of an increment returns the count
before the increment, and the increment is kept. In the base revision the
address reads 0.

The revision is made on the routed base layout, and its macros, pins, clock
tree and power grid stay as they are. The change adds or moves at most 300
cells. The count register has no clock gate, so its flip-flops join an
existing ungated clock leaf, and they are stitched into existing scan chains.

Physical plan
=============

Level and outline
-----------------

The block is implemented flat. The die is a rectangle of width 1.3 times its
height, sized for 62% standard-cell utilization, defined as standard-cell
area (scan flip-flops, clock gates and taps included, at the first placement)
over the core area less the macros and the keep-out. With A_c the cell area,
A_m = 2.433 mm^2 of macros and A_k = 0.0625 mm^2 of keep-out, the core area
is A_c/0.62 + A_m + A_k, and the die must not exceed 7 mm^2 (3,016 x
2,320 um). The actual figures of the first synthesis and placement are in the
run records.

Floorplan
---------

The floorplan follows the data flow from west to east. The four channels'
filter chains stand around and west of their frame buffers, channel 0 at the
north, with the antenna capture and selector along the west edge. The
channels hold about three quarters of the flip-flops (about 1.75 mm2 of
cells), more than the band west of the frame buffers offers, so they spread
east between the macro columns as their area requires. Each channel's two
frame buffers form a facing pair, pins towards a channel that holds their
writer and first flip-flops, in a column about 400 um from the west edge.
The window, the FFT's three macros and the max-hold banks of channels 0 and
1 (north) and 2 and 3 (south) stand in a middle column. The average banks
stand as two facing pairs in the north-east corner, by the readout at the
east edge, and the power stage fills the space between them and the FFT. The readout sits at the east
edge at mid-height by the trace pins, and the APB slave, bridge and register
file at the north edge by the APB pins. The 250 x 250 um keep-out at the
south-east corner holds nothing of the block on any layer.

All macro pins are on the bottom edge in Metal2, and macros block Metal1 to
Metal4, so signals cross a macro only on Metal5, which runs east to west.
Macros are placed in R0 or MX only, on the manufacturing grid.

Power grid
----------

The grid has Metal1 rails, vertical TopMetal1 straps with via stacks down to
the rails, and horizontal Metal5 straps over the macros only, across their
Metal4 supply pins. TopMetal2 carries nothing of the block. The static drop
must stay within 2.5% on each rail, 30 mV at 1.2 V, and that limit is shared
with the chip's own grid above the block.

The sizes follow from the current. At the workload the block draws about
180 mW, 150 mA at 1.2 V, or 23 mA/mm2 over its 6.5 mm2, of which the macros
take about a seventh. The straps are the block's supply pins, so the chip's
TopMetal2 feeds every strap along its length.

============================  ========  ======================================
Item                          Size      Reason
============================  ========  ======================================
TopMetal1 strap width         3.0 um    about 80 straps per net carry 1.9 mA
                                        each, against 45 mA (15 mA/um); the
                                        width leaves room for the via arrays
TopMetal1 strap pitch         36 um     every piece of Metal1 rail between
                                        macros crosses a strap of each net
Metal1 rail                   0.44 um   a rail carries the cells of at most
                                        18 um of its row, a few uA against
                                        0.44 mA (1 mA/um)
Metal5 macro straps           2.0 um,   cross every VDD!, VDDARRAY! and VSS!
                              40 um     pin of each macro, including the
                                        64x64's 19 um array pins
============================  ========  ======================================

The drop these sizes give is small. A rail fed from straps 36 um apart, with
0.31 ohm/um (0.135 ohm/sq at 0.44 um) and the average 86 nA per um of row,
drops 86 nA x 36^2 / 8 x 0.31 = 4 uV between straps; a TopMetal1 strap
(0.021 ohm/sq, 7 mohm/um) fed by the chip every 200 um or closer drops under
0.1 mV. Even at ten times the average density near the FFT, the block's own
drop stays below 0.2%, which leaves almost all of the 2.5% to the chip. The
drop that sign-off measures on the layout is in the run records.

Clock tree
----------

clk_core enters at the middle of the west edge and reaches about 22,500
flip-flops, 374 clock gates and the 20 macros. Its tree is built in two
steps.

1. At the tree stage, the tree builder builds it from the pin, of
   ``sg13g2_buf_*`` cells with at most 8 loads each (the library's fanout
   limit) and a skew bound of 0.2 ns on its estimated wires. Each clock gate
   drives a tree of its own, which the builder balances against the free
   branches.
2. Once the block is routed, a balance stage reads the extracted wires,
   walks the tree from the pin and delays each branch whose earliest
   register arrives more than 0.15 ns before the latest register of the
   tree, as a whole and as near the pin as the latest register below it
   allows, by copies of the branch's own buffer placed ahead of it (a
   ``sg13g2_buf_1`` ahead of a clock gate). Each round routes the changed
   nets and extracts again, up to five rounds.

The second step is there because the builder balances estimated wires: on
the routed layout of runs 008 and 010 each leaf spanned at most 0.018 ns
while the leaves' mean arrivals lay 0.6 ns apart, the west half (nearest the
pin) early and the east late. Balancing on the wires that sign-off also
extracts removes that gap where it arises, without a second estimate.

The balance stage stays, with more than a few tens of cells. The estimates
before routing use the platform's wire values: the values fitted in run 012
rested on an extraction that took every via at a tenth of its resistance
(below), and are not used. In run 014 the builder's own estimate put
clk_core's registers at 2.383 to 2.564 ns slow, the routed tree at 2.226 to
2.799 ns (0.573 ns apart, over the budget), and the balance brought them to
2.629 to 2.885 ns with 188 cells in three rounds. Hold is repaired once,
after the balance, on the routed tree.

pclk enters at the middle of the north edge and reaches 88 flip-flops and 2
clock gates of the APB slave and the bridge, by a tree of the builder from
the pin, which needs no balance stage (0.04 ns of spread).

A structure of the block's own was tried for clk_core: a trunk from the pin
to the core's centre and an H-tree of four levels to the roots of a 4 x 4
grid of tiles that follow the floorplan, with the builder's trees below
each tile root and delay chains that brought the tiles' median arrivals
within 0.08 ns of one another. It spread the registers over 0.25 ns at the
tree stage, but once routed the leaves of the FFT's tile came out up to
0.7 ns later than estimated, and sign-off's extraction found hold misses of
up to 0.14 ns behind long leaf wires that the flow's own extraction did not
show. The block therefore keeps the builder's tree, balanced on the routed
wires as above; its figures on the final layout are in the run records.

Each macro's clock pins are driven by a buffer of their own at the pins.
At the tree stage the buffer is fed from the net of the tree above the
macro's capture flip-flops (``rd_data_q``) whose arrival gives the lead
closest to 0.38 ns, and the buffer's strength, and delay buffers ahead of
it, trim the lead to 0.33 to 0.43 ns. Where the feeding net's driver stands
more than 200 um from the macro, a buffer beside that driver takes the long
wire to the macro, so that the tree's net carries one short branch instead:
run 011's tree hung six such wires on one trunk net, whose buffer drove
0.38 pF, and with the kit's via resistance two trunk stages (0.43 ns of it
in their wires) held 0.71 ns of the latest register's
1.638 ns at the fast corner (run 013). Routing moved the leads by -0.18 to
+0.16 ns in runs 007 and 008, so the balance stage trims them again on the
extracted wires, in the same rounds, by one delay buffer more or fewer
ahead of the macro's buffer or a stronger buffer, keeping a change only
where the lead then lies nearer 0.38 ns.

One ungated leaf of clk_core between the power stage and the register block
keeps at least 3 of its 8 slots free. It is named ``clk_core_spare_leaf``
and kept from repair, for the flip-flops of revision zsm_eco.

The budgets below hold at the final layout, with extracted wires, in both
modes. Register spread is the latest less the earliest late arrival at the
flip-flops' clock pins. Two registers share the tree down to their common
buffer, and the 5% OCV derate acts on the rest, 10% of it between a late
launch and an early capture. The budget allows 2.3 ns of that uncommon
latency, which costs at most 0.23 ns, as much as the setup uncertainty, and
3.4 ns of insertion in all. Spread adds directly to a path's need, so it
is held to 0.35 ns, 4.5% of the period, and the two together leave 6.8 ns
for logic at the slow corner. At the fast corner both scale with the cell
delays, to about 45%.

=============================  ===========  ===========
Figure                         Slow corner  Fast corner
=============================  ===========  ===========
clk_core register spread       0.35 ns      0.20 ns
clk_core latest arrival        3.4 ns       1.5 ns
pclk register spread           0.10 ns      0.05 ns
pclk latest arrival            1.3 ns       0.6 ns
Macro lead over its captures   0.3-0.5 ns   0.1-0.3 ns
=============================  ===========  ===========

The project's clock tree check measures these figures on the layout flow's
own parasitics, and ``make signoff`` measures them again on sign-off's. Up
to run 013 the flow's extraction took every via at a tenth of the
technology LEF's resistance, and run 011's layouts met the budgets only on
those parasitics; on sign-off's, which use the LEF's values, run 011's base
spread clk_core over 0.388 ns slow and 0.272 ns fast, reached 1.733 ns at
the fast corner and led some SRAMs by 0.749 ns slow and 0.490 ns fast
(run 013). Since run 014 the flow's extraction takes the LEF's values too.
Run 014's base reads clk_core spread 0.245 / 0.176 ns, latest register
2.882 / 1.387 ns and SRAM leads 0.322 to 0.440 / 0.140 to 0.280 ns (slow /
fast, flow's parasitics); its latest register comes at 48% of the slow
corner's arrival at the fast one, near the 45% assumed above.

The typical corner has no budget of its own: its figures lie between those
of the two corners above, and they are measured on the final layout for the
chip's tree (integration notes, Clocks).

Useful skew is not used anywhere, except the macros' leads.

Macro timing
------------

At the slow corner the 512x32 macro gives read data 6.56 to 6.70 ns after its
clock, so every macro's read data goes to a flip-flop at its pins, inside its
wrapper, and reads take two cycles. The macros' clock pins are fed 0.3 to
0.5 ns ahead of their capture flip-flops, which helps both that path and the
hold of the macros' own inputs (1.03 ns on data pins at the slow corner).

Scan
----

Every flip-flop is a scan flip-flop. The chains are stitched by placement,
each within one clock domain, balanced at 1,480 flip-flops or fewer, and none
ends on a synchronizer's first stage. Clock gates take ``scan_en`` as their
test enable.
