=================
fribourg-ddc plan
=================

Design
======

fribourg-ddc is the uplink front end of the central unit. Each of eight fibers
brings a one-bit bandpass sigma-delta stream at 19.6608 Gb/s, centred at a
quarter of the bit rate. The SerDes of a fiber hands us that stream 16 bits at
a time on its own recovered clock of 1.2288 GHz.

A lane partition (``ddc_lane``) demodulates one stream to four carriers at
30.72 MS/s and passes the top one 128-bit word every 40 lane cycles. The lane is
hardened once and placed eight times, as ``u_lane0`` to ``u_lane7`` from west to
east. The top (``fribourg_ddc``) writes each lane's words into an SRAM of its
own, reads the eight lanes in step with the air frame and sends the words to
baseband on a 128-bit valid/ready stream at one word per 4 core cycles. A
register ring at 100 MHz runs through every lane and the top.

Data flows from south to north in both levels. The lane's units and their rates
are listed below. Rates are per rail (I or Q), and every unit below the lane
rate uses clock-gated registers and strobes from one lane-wide sequencer
rather than multicycle paths.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 18 44 20 18

   * - Unit
     - Function
     - Rate
     - Width
   * - ``lane_capture``
     - input register, 64-bit history, 16-way shifter
     - 1.2288 GHz
     - 16 in, 46-bit window
   * - ``sinc3_decimator``
     - quarter-rate split, polyphase sinc\ :sup:`3` by 16, rotation
     - 1.2288 GS/s
     - 13-bit signed
   * - ``cic_decimator``
     - four integrators and four combs at the lane rate, 1-in-10 strobe
     - 122.88 MS/s out
     - 26-bit registers, 16-bit out
   * - ``dc_offset_loop``
     - first-order loop removing the mean
     - 122.88 MS/s
     - 16 out, 24-bit accumulator
   * - ``timing_loop``
     - Gardner detector, PI filter, 24-bit NCO
     - detector 61.44 MS/s, NCO 1.2288 GHz
     - 35-bit error, 19-bit step
   * - ``carrier_branch`` (x4)
     - 32-bit NCO, mixer, decimate-by-4 channel filter
     - 122.88 MS/s in, 30.72 MS/s out
     - 16-bit I and Q
   * - ``lane_port``
     - word assembly and four-phase handshake
     - one word per 40 cycles
     - 128
   * - ``lane_sequencer``
     - strobes, word count, epochs, gate enables
     - 1.2288 GHz, ungated
     -
   * - ``lane_registers``, ``ring_node``
     - ring node, settings, apply handshake
     - 100 MHz
     - 9-bit ring

The first stage is the polyphase structure of High Speed Polyphase CIC
Decimation Filters, section 3, with N\ :sub:`1` = 3 and R\ :sub:`1` = 16. For a
one-bit input its polyphase components reduce to constant-weighted sums of
window bits (the paper's section 4 notes this case), so the stage is plain
adder trees. The second stage of that
structure (N\ :sub:`2` = 4, R\ :sub:`2` = 10) is our CIC. The quarter-rate I/Q
split multiplies the bits by (1, 0, -1, 0) and (0, 1, 0, -1), as in A Low-Power
Fractional Decimator Architecture for an IF-Sampling Dual-Mode Receiver,
section 1.

Word growth follows High Speed Polyphase CIC Decimation Filters, section 4.1.
From a one-bit input the first stage grows by ceil(3 log2 16) = 12 bits and the
CIC by ceil(4 log2 10) = 14 bits. Each rail sums only the 23 non-zero taps of
its split sequence, so the first-stage peak is 2048 (13 bits signed) rather
than 4096. The CIC peak is then 2048 x 10\ :sup:`4` = 20,480,000 < 2\ :sup:`25`,
which sets 26-bit registers, one bit fewer than the general bound of 27, and a
16-bit output of bits [25:10].

Lane arithmetic
===============

This section defines what a lane computes, exactly enough to build the
reference model. ``sat16(x)`` clamps to [-32768, 32767], ``sat19`` to
[-2^18, 2^18 - 1] and ``sat24`` to [-2^23, 2^23 - 1]. ``>>>`` is an arithmetic
right shift (floor). All words are two's complement unless stated.

Time base
---------

A lane cycle is one rising edge of ``lane_clk``. Let E be the first rising edge
at which ``lane_rst_n`` is sampled high after a lane reset. The lane's reset
synchronizer releases the datapath on E + 2, and that edge is edge 0. The 16-bit value of
``lane_data`` sampled at edge n is word w[n], and bit m of w[n] has the bit time
16n + m (bit 0 is the earliest). The model takes w[n] = 0xAAAA for n < 0, and
testbenches drive 0xAAAA during reset.

Every quantity below is defined per sample index n, which equals the word
index. The RTL may pipeline freely, but its outputs must equal these
definitions. Latencies inside a loop are fixed here, and feed-forward latency
is free.

Capture and shifter
-------------------

The history holds the current word and the three before it::

   H[n][16k + m] = w[n-3+k][m]        k = 0..3, H[n][0] oldest
   W[i] = H[n][p[n] + i]              i = 0..45

p[n] in 0..15 is the phase from the timing NCO. Only H[n][60:0] is ever
addressed. The select is registered and replicated so that no copy drives more
than 16 shifter bits.

First stage
-----------

With x\ :sub:`i` = +1 where W[i] = 1 and -1 otherwise, and a = p[n] + i the
absolute bit index::

   cI(a) = +1, 0, -1,  0      for a mod 4 = 0, 1, 2, 3
   cQ(a) =  0, +1, 0, -1
   s_I[n] = sum_{i=0}^{45} h[i] * x_i * cI(p[n] + i)
   s_Q[n] = sum_{i=0}^{45} h[i] * x_i * cQ(p[n] + i)

h holds the 46 coefficients of (1 + z + ... + z^15)^3::

   h[i] = (i+1)(i+2)/2                          i = 0..15
   h[i] = (i+1)(i+2)/2 - 3(i-15)(i-14)/2        i = 16..29
   h[i] = h[45-i]                               i = 30..45

This gives 1, 3, 6, 10, ..., 136, 150, 162, ..., 192, 192, ... with a sum of
4096. The even and the odd taps each sum to 2048, so each rail has 23 non-zero
terms and ``|s| <= 2048`` (13 bits signed).

The index mod 4 is enough because word bases are multiples of 16. The hardware
computes with the position sequences cI(i) and cQ(i), as if p = 0, and then
rotates the pair by +p[1:0] x 90 degrees:

.. list-table::
   :header-rows: 1

   * - p mod 4
     - 0
     - 1
     - 2
     - 3
   * - result
     - (I, Q)
     - (-Q, I)
     - (-I, -Q)
     - (Q, -I)

The sign follows from the sequences themselves, because cI(a+1) = -cQ(a) and
cQ(a+1) = cI(a). A window that starts one bit later therefore sees
(I, Q) turned into (-Q, I), which is a turn of +90 degrees. A phase carry moves
the window to a later bit, so the absolute index grows with p. A whole word
step is four cycles of the fs/4 centre and needs no rotation.

CIC decimator
-------------

Integrators and combs run at the lane rate. Every register is 26 bits wide and
wraps modulo 2^26. With s[n] sign-extended::

   I1[n] = I1[n-1] + s[n]        C1[n] = I4[n] - I4[n-10]
   I2[n] = I2[n-1] + I1[n]       C2[n] = C1[n] - C1[n-10]
   I3[n] = I3[n-1] + I2[n]       C3[n] = C2[n] - C2[n-10]
   I4[n] = I4[n-1] + I3[n]       y[n]  = C3[n] - C3[n-10]

This equals the FIR y[n] = sum_{m=0}^{36} g[m] s[n-m], where g is a box of 10
convolved four times (DC gain 10^4), so ``|y| <= 2048 x 10^4 < 2^25``. A
pipelined cascade that only delays y is allowed, as long as the value taken at
the strobe equals y[n_k]. The eight comb delays of ten samples (both rails, four
stages) are built as one ring of ten 200-bit entries, each behind its own clock
gate: a one-hot pointer writes one entry a cycle, and each comb reads the entry
that is about to be overwritten. Its pointer resets with the lane, not on a
restart, so the ring stays in step with the samples as a shift register would
(section Power budget).

The timing NCO tags samples with a carry or a borrow. The strobe counts::

   adv[n] = 0 if carry[n], 2 if borrow[n], else 1
   acc[n] = acc[n-1] + adv[n]            acc[-1] = 0 at restart
   strobe at n  iff  floor(acc[n]/10) > floor(acc[n-1]/10)

The first strobe after a restart falls on sample 9. Strobe number k (k = 0, 1,
...) at sample n\ :sub:`k` gives CIC output k::

   x_k = (y[n_k] + 512) >>> 10          16 bits, |x_k| <= 20000

No saturation is needed. A carry delays the strobe by one lane cycle and a
borrow advances it by one, so that the strobe follows the window in time.
Because the combs run every cycle, a moved strobe only picks a neighbouring
valid output. The duplicated sample (carry) or skipped sample (borrow) is a
small data error and never a corrupt value.

Warm-up
   After a restart, outputs k = 0 to 7 are forced to zero at the DC loop output
   (z\ :sub:`k` = 0). The comb delay lines and the filter memories have no
   reset and are flushed before anything uses them.

DC-offset loop
--------------

Per rail, at each CIC output k::

   dc   = acc >>> 8                                  16 bits
   z_k  = sat16(x_k - dc)                            z_k = 0 for k < 8
   acc  = sat24(acc + ((z_k * 256) >>> DC_SHIFT))

acc is 24 bits signed (Q16.8) and resets to 0. DC_SHIFT is 0 to 15
(default 10).

Timing loop
-----------

The symbol rate is 61.44 MBd, two CIC outputs per symbol. At each CIC output k
with k >= 10 and k even, the Gardner detector gives::

   e_k = zI[k-1]*(zI[k] - zI[k-2]) + zQ[k-1]*(zQ[k] - zQ[k-2])

exactly, in 35 bits signed. The loop filter has a register v (19 bits signed)
and an integrator integ (24 bits signed), both reset to 0, updated at each CIC
output k:

- If TL_ENABLE = 0, integ = 0 and v = TL_STEP.
- If TL_ENABLE = 1 and k >= 10 and k is even,
  integ = sat24(integ + (e_k >>> KI_SHIFT)) and
  v = sat19((e_k >>> KP_SHIFT) + integ) with the new integ.
- Otherwise both are unchanged.

v\ :sub:`k` is the value after output k. The NCO is 24 bits unsigned::

   P[0] = 0 at restart
   P[n+1] = (P[n] + u[n]) mod 2^24
   carry[n+1]  = 1 if P[n] + u[n] >= 2^24
   borrow[n+1] = 1 if P[n] + u[n] < 0
   p[n] = P[n][23:20]

The loop delay is part of the specification. u[m] = v\ :sub:`k` for
n\ :sub:`k` + 24 <= m < n\ :sub:`k+1` + 24, and u[m] = 0 before
n\ :sub:`0` + 24, so the filter value of output k steps the NCO from sample
n\ :sub:`k` + 24 on. The RTL must match this delay exactly. Its path from the
filter register v to the shifter select registers takes at most 5 lane cycles
(filter register, NCO, select and two replica levels), which the loop's
stability needs.

Since ``|u| <= 2^18`` the phase wraps at most once in 64 samples, so a 40-cycle
word period holds at most one carry or borrow.

Carrier branches
----------------

Each carrier c = 0 to 3 has a 32-bit NCO that starts at theta = 0 on a restart.
The mixer of output k uses theta\ :sub:`k`, and
theta\ :sub:`k+1` = theta\ :sub:`k` + FREQ\ :sub:`c` mod 2^32.

The sine table holds a quarter wave, T[a] = round(32767 sin(2 pi (a + 0.5) /
1024)) for a = 0 to 255 (T[0] = 101, T[255] = 32767). For the 10-bit index
i = theta\ :sub:`k`\ [31:22], with q = i[9:8] and a = i[7:0]::

   sin(i) = T[a], T[255-a], -T[a], -T[255-a]      for q = 0, 1, 2, 3
   cos(i) = sin((i + 256) mod 1024)

The mixer uses one time-shared multiplier (four products per output)::

   mI = sat16((zI*cos + zQ*sin + 2^14) >>> 15)
   mQ = sat16((zQ*cos - zI*sin + 2^14) >>> 15)

The channel filter decimates by 4 on one time-shared MAC, 2 x TAPS products per
word. Word j takes CIC outputs 4j to 4j+3::

   accI = sum_{t=0}^{TAPS-1} COEF_c[t] * mI[4j+3-t]        (exact)
   outI = sat16((accI + 2^14) >>> 15)

Q is computed the same way. Coefficients are 16 bits signed. The mixer and the
filter's sample memory run whether the carrier is enabled or not, so enabling
a carrier is exact at once. Only idle stops them. TAPS is a parameter of
``ddc_lane`` (see Size and TAPS).

Words
-----

Word j carries carrier c in bits [32c+15:32c] (outI) and [32c+31:32c+16]
(outQ). A disabled carrier's field is zero. Words 0 to 7 after a lane reset or
an idle exit are zero in every field, because the filter memories have no
reset. The port and its handshake are given in Interface, section Lane word
handshake.

Sequencer, epochs and idle
==========================

One sequencer per lane counts strobes and words on the ungated lane clock. Word
j starts at strobe 4j. In idle the sequencer keeps counting with adv = 1 in
every cycle and no tags.

Epochs
------

An epoch boundary is the start of word j where j mod 64 = 0 and j > 0, with j
counted from the last restart. The lane_clk copies of the ring registers
(shadows) load only at a boundary, so a new setting takes effect at a known
word. At a boundary, if the synchronized apply request is high and the lane's
acknowledge is low, all shadows load and the acknowledge rises. It falls when
the synchronized request is low, in any cycle.

Settings loaded at the boundary of word J apply as follows:

- DC_SHIFT, TL_ENABLE, TL_STEP, KP_SHIFT and KI_SHIFT to CIC outputs k >= 4J.
- FREQ to the theta increments from output 4J on
  (theta\ :sub:`k+1` = theta\ :sub:`k` + FREQ(k)).
- COEF and CARRIER_EN to words J and later.

The front-end shadows switch between outputs 4J-1 and 4J. COEF and CARRIER_EN
switch between the MAC of word J-1 and that of word J, which may still run after
strobe 4J, so the shadows load in two steps. Writes stay refused until the
acknowledge is seen, so the ring registers cannot change in between.

Restart
-------

A restart returns the datapath (first stage, CIC, loops, NCOs, carriers) and
the sequencer to their reset values. Counting begins again at sample 0 with
acc[-1] = 0, output k = 0, word j = 0, theta = 0 and P = 0, and words 0 to 7
are warm-up words. A restart does not touch the shadows or the word port. A
handshake that is open at an idle exit therefore completes as usual, and only a
lane reset clears the port and its handshake.

Idle
----

IDLE loaded as 1 at the boundary of word J\ :sub:`in` ends the stream. Word
J\ :sub:`in` - 1 is still finished and sent, nothing after the strobe of output
4J\ :sub:`in` - 1 is used, and words from J\ :sub:`in` on are not sent. The root
gates then stop the first stage, CIC, loops, NCOs and carriers. The capture
history keeps running, because the restart needs it.

IDLE loaded as 0 at the boundary of word J\ :sub:`out` (strobe 4J\ :sub:`out`,
at sample N) restarts the lane. The sample of word w[N+1] becomes the new
sample 0, so new sample n uses the history ending in w[N+1+n]. The idle bit,
the apply handshake, the sequencer and the gate enables run on the ungated
clock, so the lane can always wake.

A ring reset can clear the IDLE shadow in the middle of an epoch. The sequencer
then restarts in the cycle in which it sees IDLE low, and not at a boundary.
Which sample becomes sample 0 is then free.

Top
===

Receivers
---------

``lane_receiver`` L synchronizes ``word_req_L`` with two core_clk flops. Its
hold-off follows every reset that the lane takes, since the lane's
``reset_sync`` takes a pulse of any width. A catch flop is set asynchronously by
``lane_rst_n_L`` and cleared by the first core_clk edge after the release, and
the hold-off is its output through two ordinary core_clk flops, assertion
included, so the capture enable never changes inside a setup window. On a
rising synchronized request while not held off, it captures the 128-bit word in
one cycle and raises ``word_ack``. It drops ``word_ack`` when the synchronized
request is low. While held off, ``word_ack`` is low.

Jitter buffer
-------------

Each lane has a 256 x 128 SRAM (256 words, 8.33 us) and an 8-bit write pointer
wp[L]. A captured word is written at wp[L], then wp[L] increments.

A lane that sends no words keeps its place in the buffer by zero writes. A zero
word is written at wp[L] at every tick (phase 0), and wp[L] increments, in
these cases:

- while lane L is held off,
- while its top IDLE bit is set, until its fill of 256 ticks is complete,
- after a hold-off or idle, until the lane's first word arrives.

The last case keeps the rejoin from skipping an entry that still holds an old
word. After the fill of an idle lane, wp[L] keeps stepping once per tick
without writing, so it stays on W0[L] + s.

The first word after a hold-off or idle is written at W0[L] + s, taken when the
word arrives, and wp[L] continues from there. This puts the lane back where the
frame expects it. If the top is not aligned, the word is written at wp[L] as
usual. Words from a lane whose top IDLE bit is set are acknowledged and
discarded.

Read scheduler
--------------

A tick is 32 core cycles (983.04 MHz / 30.72 MHz). The tick counter runs from
the release of the core reset.

- When ENABLE is set and the top is not aligned, the first ``bb_frame`` records
  W0[L] = wp[L] for every lane and sets s = 0. The tick phase restarts, with
  phase 0 in the cycle after ``bb_frame``. s counts ticks from then on.
- ENABLE = 0 clears aligned, as REALIGN at an apply does, so the first frame
  after ENABLE is set again records anew.
- At tick s, lane L is read at phase 4L from
  a = (W0[L] + s - D\ :sub:`L`) mod 256, where
  D\ :sub:`L` = clamp(LANE_DELAY[L] + PLAYOUT, 2, 255).
- Later frames compare wp[L] with W0[L] + s. A difference
  (wp[L] - W0[L] - s) mod 256 of 0, 1 or 2 is accepted, because a frame can
  fall after the tick's word, which leaves the writer up to two ahead. Any
  other difference sets DRIFT[L] and changes nothing else.

Reads are issued only while ENABLE is set, the top is aligned and the top is
not in full idle (section Idle at the top). When this ends, the pending reads
are dropped and reads already issued complete.

The usable maximum of the delay sum is 254. With D = 255 the address equals
W0[L] + s + 1, which the writer reaches whenever the lane's word of the tick is
written before its read slot, so such a lane reads zeros and sets UNDERFLOW.

The lanes' clocks are frequency-locked to the core clock over the fiber, so a
lane differs from 1.25 x core_clk only by wander. A standing offset shows as
DRIFT and is not corrected.

Read path
---------

The scheduler registers each issued read, and the column loads its address into
the SRAM address register in the next cycle. The SRAM reads at the next edge.
The word then passes a pair mux register, a quad mux register and a final mux
register, which is the stream output register. When the stream is not held
back, a word is on ``bb_data`` 4 core cycles after its address is in the SRAM
address register. The latencies seen at the ports are given in Interface,
section Baseband stream.

Idle at the top
---------------

With IDLE set, lane L is zero-filled for 256 ticks, which clears the whole
buffer, and then its SRAM clock gate closes. Reads of an idle lane whose fill
is complete return zeros without accessing the SRAM and without the underflow
check.

Full idle is the state in which all eight IDLE bits are set and every fill is
complete. It starts and ends at tick boundaries. Full idle starts at the tick
after the one in which the last fill completes. The pending reads are dropped
when it starts, and once the reads already issued have left, the scheduler
issues nothing, ``bb_valid`` stays low and the read path gates close. The tick
counter keeps running. Clearing any IDLE bit ends full idle at the next tick
boundary.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync``. All other registers use synchronous resets, because ASAP7 scan
flops have no asynchronous reset.

Lane L alone (``lane_rst_n_L``)
   Everything in lane L's lane_clk domain resets, which is a restart plus the
   port and handshake reset. The shadows return to their defaults: carriers
   off, IDLE 0, TL_ENABLE 0, TL_STEP 0, DC_SHIFT 10, KP_SHIFT 8, KI_SHIFT 13,
   FREQ 0 and COEF 0. ``word_req`` is low, and the word register holds its
   value. STATUS loaded and DROP are cleared, and only a lane reset clears
   loaded. The lane's ring registers keep their values, and settings can be
   written while the lane is held in reset, since no reload is requested then.
   A lane_clk reload request is set in the first cycle after release and
   cleared when the shadows load. It is synchronized into ring_clk, opens a
   reload apply from the ring side, and the lane takes it at its first epoch
   boundary (word 64). Words 0 to 63 therefore carry zero fields. At the top,
   lane L is held off and zero-filled, and it rejoins by the pointer reload
   above. The other lanes and the top are not affected.

Core alone (``core_rst_n``)
   All core_clk state resets: pointers, W0, aligned, tick counter, stream,
   receivers, fill counts and sticky status. SRAM contents are kept. The
   core_clk copies of the top settings and the top's apply logic are reset
   only by a ring reset, so the settings keep their values through a core
   reset and the top needs no reload apply. ``word_ack`` is low during the
   reset, so each lane keeps its current word and drops later ones (DROP).
   After release the receivers take the held words, and an idle lane is filled
   again for 256 ticks. With ENABLE kept, streaming resumes at the first
   ``bb_frame`` after the release. Each lane then rejoins as after a hold-off.

Ring alone (``ring_rst_n``)
   Every ring register in the top and the lanes returns to its default. The
   lanes' shadows and the top's core_clk copies follow through a ``reset_sync``
   in their own clock, asserted asynchronously, so read-back matches what runs.
   An open apply is cancelled. No reload follows, because the ring registers
   and the shadows are both at their defaults, and STATUS loaded keeps its
   value. The lane datapaths keep running with default settings (zero fields,
   timing loop off, NCO phase held), and an idle lane restarts as in section
   Idle. At the top, ENABLE back at 0 clears aligned and stops the reads. The
   pointers and the sticky status are kept, and once ENABLE is applied again
   the next ``bb_frame`` records W0.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 22 22

   * - Clock
     - Source
     - Period
     - Contents
     - Tree at SS
   * - ``lane_clk_L``
     - SerDes L, recovered
     - 813.8 ps
     - lane L but its ring node
     - insertion 595 ps from the top pin, skew 100 ps
   * - ``core_clk``
     - chip PLL
     - 1017.2 ps
     - top logic, SRAMs
     - insertion 350 ps, skew 80 ps
   * - ``ring_clk``
     - board controller
     - 10 ns
     - ring nodes, ring registers
     - none given
   * - ``scan_clk``
     - tester, shift only
     - 10 ns
     - every scan flop
     - none given

All clocks are asynchronous to each other. Setup uncertainty is 3% of each
period (24.5, 30.6 and 300 ps) and hold uncertainty is 8 ps. "Insertion X, skew
Y" means that every sink not on the skew schedule arrives within a window of
width Y centred on X. Each partition has a ``clock_mux`` at the root of each of
its clocks (``test_mode`` = 1 selects ``scan_clk``), so the lane is testable on
its own and each mode's SDC defines one clock per mux output. The modes are func
(``test_mode`` = 0, ``scan_en`` = 0) and shift (``test_mode`` = 1,
``scan_en`` = 1).

The lane tree is balanced behind a designed root delay that brings its mean
sink arrival to 595 ps from the top pin. At the top, ``lane_clk_L`` runs as a
short buffered wire from its south pin to the lane. ``core_clk`` enters at the
north centre, where its clock mux stands under the pin with one root buffer.
A drawn trunk (``flow/fribourg_ddc/trunk.tcl``) runs from it along the band
above the SRAMs as a binary tree of equal arms over the eight lane columns,
built of BUFx16f in SLVT with a repeater every 100 um, on wires of double
width and spacing. Its lowest nodes drop to a tap at each column's receivers,
and a tap each serves the centre's registers (jitter buffer, read scheduler,
register block) and the baseband FIFO. The tree builder makes only the leaf
trees under the taps, and every tap is then padded to the latest one. The
trunk's cells and nets are kept from later repair. The drawn trunk replaced the
builder's own tree, whose mean of 411 ps missed the 350 ps (the records of
the top's clock tree give the trials). ``scan_clk``, which is no clock in the
func mode that the tree builder reads, gets a tree of equal depth to the eight
lanes' pins along the south edge, split down to single pins, with repeaters
on its arms, and kept from repair too. The crossings are ``sync_2ff`` pairs,
``reset_sync`` cells and
the two four-phase handshakes (lane words to the top, configuration apply from
the ring to the lane).

Skew schedule
-------------

Two groups are clocked away from their tree on purpose. The committed schedule
(``flow/clock_schedule.tsv``) lists each group with its offset from the mean
arrival of its clock's other sinks, and the clock-tree stage reads it. At SS
every scheduled arrival must land within 20 ps of its schedule.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Group
     - Level
     - Offset at SS
     - Reason
   * - ``lane_data`` capture registers
     - lane
     - +305 ps (arrival 900 ps from the top pin)
     - The SerDes window is fixed in ps at every corner while the clock path
       shrinks at FF. A late capture keeps FF setup and SS hold both positive.
   * - SRAM clock pins
     - top
     - -80 ps (arrival 270 ps)
     - SRAM address and data hold at FF and the read-path setup both gain from
       an early macro clock.

The capture registers take word k on the edge that launched it, so the func
SDC has a zero-cycle setup multicycle from ``lane_data`` (the hold check moves
to the previous edge). The window below is its written reason, and the group
is listed as a timing offset in the sign-off configuration.

Let L be the capture clock arrival from the top pin and d the pin-to-D data
delay, with a 5% derate on the whole clock and data path, 24.5 ps setup
uncertainty and 8 ps hold uncertainty. Data is valid 325 ps after the launching
edge and held until 150 ps past the next one (813.8 + 150 = 963.8 ps). The
window is::

   FF setup:  0.95 L_FF >= 325 + 24.5 + t_setup + 1.05 d_FF
   SS hold:   1.05 L_SS + t_hold + 8 <= 963.8 + 0.95 d_SS

With first figures of t_setup = 20 ps and d_FF = 30 ps at FF, and t_hold = 5 ps
and d_SS = 60 ps at SS, this gives L_FF >= 401 / 0.95 = 422 ps and
L_SS <= 1007.8 / 1.05 = 960 ps. The SS schedule of 900 ps +- 20 ps keeps 40 ps
of hold margin. At FF the arrival is r x L_SS, where r is the FF-to-SS delay
ratio of the clock path, so r must stay above 422 / 880 = 0.48. The root delay
and the late branch use LVT clock buffers, whose ratio is 0.54 to 0.64 in the
Liberty (486 to 576 ps at FF). We measure r at the first clock tree and set the
offset from the two formulas. If r falls below 0.48, the late branch gets a
wire-dominated delay segment. The extracted t_setup, t_hold and d replace the
first figures.

The late branch is grown from LVT buffers in front of the capture registers'
leaf nets until their mean reaches the schedule. At the top, each SRAM's gate
hangs by an arm of its own, with a buffer beside the gate, on the trunk's
lowest node nearest to it, well ahead of the column's tap, and padding buffers
bring the pin to its schedule. Each stage is the one of four buffers (BUFx2 and
BUFx4, SLVT and LVT) that lands nearest, and it is kept only where it brings
the pin nearer. The padding aims 18 ps after the schedule, because after
routing the SRAM pins, on wide trunk wire, arrive 13 to 25 ps earlier against
the registers' mean than the placement estimate gives (18.5 ps on average in
one layout). Any of the four adds about 26 ps at an SRAM gate, so a pin can
stay up to about 13 ps off the aim.

The SRAM group sits 80 ps early. The address and data launched from the
buffer's registers at 350 ps meet SRAM pins clocked at 270 ps, which helps hold
at FF, and read data leaves 80 ps earlier toward the pair register. The setup
of address and data into the SRAM loses the same 80 ps out of a 1017.2 ps
period.

Idle clocking
-------------

In the lane, a root ``clock_gate`` stops the front end (first stage, CIC, DC
loop, timing loop, NCO) and the carrier gates stop the carrier branches. Their
enables come from ungated registers. The capture history, sequencer, idle bit,
apply handshake, gate enables and the reset and handshake synchronizers stay on
the ungated clock. Inside the gated branches, registers that take a new value
only once per input also sit behind gates of their own (section Power budget).
At the top, each SRAM has one ``clock_gate``. The SRAMs
stand in a row, one over the east end of each lane, so each gate is placed in
the row just west of its SRAM's clock pin, sized to drive the 25 fF pin
(ICGx8DC). The read path's gate and the baseband FIFO's gate close when every
lane is idle and filled. In layout the read path's gate is copied once for each
pair level of the read mux, with the same enable and test enable, and each copy
stands among its pair level's registers and hangs on the trunk like a column's
tap; the first gate keeps the output register by the centre. The copies gate
exactly as the one gate of the RTL does, in idle and in test mode, and sign-off
equivalence compares the netlist with them against the RTL. The idle standard-cell power target
is at most 15% of full load, with the fibers still locked, and it is measured
from the testbench's idle and workload runs.

Scan
====

Every flop except the first stage of each synchronizer, the reset
synchronizers and the hold-off catch flops becomes a scan flop after
synthesis. The RTL declares the scan
ports. The lane ties its ``scan_out`` to 0, the top passes lane 7's chains to
its ``scan_out``, and the chains are stitched in layout (the top's own segment
between lane 7 and ``scan_out``). In test mode every clock of both levels comes
from ``scan_clk`` through the partition's clock muxes, and the reset
synchronizers pass their reset straight through; the top bench's ``test_mode``
run sends ring packets with ``ring_clk`` stopped to show it.

- Each partition has four chains, running from west to east.
- At the top, chain k runs from ``scan_in[k]`` through lanes 0 to 7, then the
  top's own segment, and ends on a rising-edge top flop next to the west pins.
  No port is driven by a latch.
- Lane-to-lane hops run flop to flop on the top's balanced ``scan_clk`` and are
  fixed by hold buffers.
- A ``scan_lockup`` latch stands only inside a partition, where a chain passes
  from one clock tree to another (in the lane, from the lane_clk tree behind its
  root delay to the ring_clk tree).

Shift timing
------------

With ``scan_en`` held at 1, every scan flop takes SI, so no D pin is sampled
while shifting. The shift SDCs therefore cut the hold check to every scan
flop's D pin, and to the D pin of each synchronizer's first stage, which feeds
only the second stage. Without the cut, shift hold failed on two kinds of
path that never carry shifted data: ``lane_data`` into the late capture
registers (-297 ps at SS) and the ring settings into their lane_clk shadows
(-60 ps, 934 endpoints), which are clocked from two trees there. The cut is
shown by the scan shift test, which drives every functional input with new
random values on each shift cycle while each chain delivers its pattern bit for
bit. The functional inputs, whose paths then end only at cut D pins, are
asynchronous in shift mode, bounded at 5 ns with no hold check.

Floorplan
=========

Lane outline
------------

We take 0.16 um\ :sup:`2` per placed cell on average, taps included, as the
first figure until synthesis counts. 27,000 cells then need 4,320
um\ :sup:`2`, and at 58% utilization a core of 7,450 um\ :sup:`2`. A core of
68 x 110 um (57.8%) with a 1 um margin gives a 70 x 112 um outline. The width
is set by the north edge, which carries 130 pins (``word_data``, ``word_req``,
``word_ack``) at about 0.5 um pitch and four carrier columns of 17 um.

- The front end (capture, first stage, CIC, loops) fills the southern third,
  around the SerDes pins.
- The four carrier branches stand side by side in the north, carrier c under
  ``word_data[32c+31:32c]``, carrier 0 in the west.
- South edge: ``lane_clk``, ``lane_rst_n``, ``lane_data``. North edge:
  ``word_data``, ``word_req``, ``word_ack``. West edge: ring and scan inputs,
  ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``. East
  edge: ``ring_out`` and ``scan_out`` at the heights of ``ring_in`` and
  ``scan_in``, so the ring and the chains cross the channels straight. These
  pins sit at the north end of their edges.
- The lane routes on M1 to M6 and carries its supply pins on M6.

The first synthesis gave 5,262 um\ :sup:`2` of cells (34,433 cells) at
TAPS = 12, so the placed lane takes 82.944 x 129.6 um at 58% (59.0% after
placement, run lane-place-2 in runs). The outline is fixed at RTL freeze.

Top outline
-----------

The top's core holds eight lanes (62,720 um\ :sup:`2`), eight SRAMs of 16.72 x
84 um (11,236 um\ :sup:`2`) and 12,000 cells of its own (1,920
um\ :sup:`2`), 75,876 um\ :sup:`2` in all. At 52% this needs 146,000
um\ :sup:`2`, which a core of 676 x 216 um gives (52.0%). With a 2 um margin
the outline is 680 x 220 um.

With the measured lane and about 15,300 cells of the top's own, the placed top
takes 762.9 x 254.9 um at 52.2% (run top-place-1). The width is then set by
the row of lanes: a 1.08 um margin, a 15.12 um west band, eight lanes of 85.104
um and seven channels of 11.664 um, rounded up to the 0.432 um site step, give
780.192 um. The height is the core area that the cells, taps, SRAMs and lanes
(103,424 um\ :sup:`2`) need at 52% over that width, plus the margins, rounded
up to the 2.16 um row step: 259.2 um. The outline is frozen at 780.192 x 259.2
um (202,226 um\ :sup:`2`), the layout of run signoff-top-5, and the floorplan
script takes it as a fixed pair. The figures below are the first estimate, from
which the floorplan scripts take their structure.

- Width: a 16 um west strip, eight lanes of 70 um with seven channels of 12 um
  (644 um) and a 16 um east strip.
- Height: the lanes (112 um) along the south edge, a 2 um gap, the SRAMs
  (84 um) and an 18 um north band.
- Each lane sits directly above its own south pins, lane 0 in the west, in lane
  order.
- Each SRAM stands upright (R0) at the east side of its lane's column, with its
  pin edge facing west toward that lane's receiver and write logic. Its clock
  pin is at the north end, near the spine's branches.
- The read mux runs along the north band in three registered levels and
  converges on the north-centre pins (``bb_*``, ``core_clk``, ``core_rst_n``).
- Ring and scan pins are on the west edge. The top's ring node and the scan
  chain ends sit in the west strip, and the return from lane 7 runs back west
  along the north band.
- The channels hold no standard cells, because rows narrower than 14 um beside
  a macro get no taps. The hold buffers of the ring and scan hops stand just
  north of the lanes.
- The top routes signals up to M7 and joins the lanes from M7 by macro grids.
  Supply straps are on M8 and M9.

Power grid and IR drop
----------------------

The supply is fed at bump sites on a 50 um pitch per rail on M9, which is the
model for static IR drop. The 3% per rail is shared between the levels,
because their drops add. The lane gets 0.75%, from its M6 pins to its cells,
and the top 2.25%, from the bumps to the lane pins, SRAMs and top cells. Each
SRAM is taken at
5 mW at full load. Figures that rest on this SRAM model are estimates.

We take each bump as a 16 um pad, since the plan gives no pad size and a flip
chip's bump pads are of that order. A single feed point a bump crowds the
bump's whole current into one spot of the thin M9 strap and overstates the
drop: the top read 3.41% on VSS that way and 2.47% with the pad
(signoff-top-5, signoff-top-ir-1). The rails' sites stand 25 um apart in y and
12.5 um apart in x, each over a pair of its rail's M9 straps, and the pad feeds
both straps of the pair at five points each (``flow/fribourg_ddc/bump_sources.py``).

M8 and M9 carry no signals at the top, so they take straps of 2 um, the
widest that the deck allows: on M8 a VDD and a VSS strap every 12.5 um, on M9
two straps of each rail in every 25 um, 6 um apart, so that both lie under one
pad. With single 1.6 um straps every 25 um, most of the drop built up in M9
next to the feed; with the pairs the top reads 1.17% on VDD and 1.16% on VSS
(run top-ir-2). M7 (0.544 um at 10.8 um) and the M6 to M7 vias onto the lanes'
pins are as before.

The top's analysis stops at the lanes' pins. Each lane enters it as one load
with its sign-off power, fed through its M6 pin shapes from the top's M7; the
lane's own grid is judged in the lane's run, against its 0.75%.

Power budget
============

The lane's full-load power, in sign-off's power check at TT on the bench's
workload run, must stay at or below 17.0 mW, 20% under release 1.2's 21.19 mW.
Most of the lane runs once per input, so registers that take a new value once in
ten cycles (or 24 in 40 for the MAC) are clock-gated rather than reloaded. Each
gate is a ``clock_gate`` with ``scan_en`` as its test enable, its enable is a
timed path, and a gated register loads in every cycle in which its value will
later be read, so the lane's outputs do not change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget (mW)
     - Gated
   * - CIC
     - 3.3
     - comb delays as a ring of ten entries with a gate each
   * - Four carriers
     - 5.9
     - NCO phase and sample, mixer products, mixer sum, MAC stages, accumulators,
       output field (seven gates each)
   * - Timing loop
     - 0.6
     - detector history and its slice, pair, sum and gain stages (five gates)
   * - First stage, capture, DC loop
     - 1.3
     - DC loop update register
   * - Sequencer, register block, port
     - 0.2
     -
   * - Clock tree and other buffers
     - 3.7
     -
   * - Lane
     - 15.0
     -

The budget is the figure of runs ``power-lane-1`` and ``signoff-lane-9``
(14.68 mW) rounded up, with the capture and first stage, which run at the full rate, as
they were. The records of the lane's power recovery give the units before and
after the change. Idle over full load rises as full load falls: the lane reads
9.6% at SS (``power-lane-ratio-1``) and the top with its eight lanes 13.9%
(``power-6``), against 15% allowed.

Implementation targets
======================

.. list-table::
   :header-rows: 1

   * - Target
     - Lane
     - Top
   * - Utilization
     - 58%
     - 52%
   * - Hold buffers, share of cell area
     - under 8%
     - under 10%
   * - SLVT cells
     - at most 35%
     - at most 35%
   * - Static IR drop per rail
     - 0.75%
     - 2.25%
   * - Top routing layer
     - M6
     - M7
   * - Cycles per word (workload run)
     - 40
     - 4

Timing is judged at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.

Size and TAPS
=============

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (estimate)
   * - Capture, first stage, CIC, DC loop
     - 3,200
   * - Timing loop
     - 1,300
   * - Four carrier branches at TAPS = 16
     - 14,000
   * - Ring node and registers
     - 2,800
   * - Port, clocking, synthesis buffers
     - 3,500
   * - Lane, bottom-up
     - 25,000
   * - Lane, specification
     - 27,000
   * - Top's own logic (specification, 8,000 bottom-up)
     - 12,000
   * - Lane, planned after the first synthesis (TAPS = 12)
     - 34,500
   * - Top's own logic, planned after the first synthesis
     - 15,400

Eight lanes and the top make about 228,000 cells. TAPS moves the lane by about
400 cells a tap and does not change throughput. It is planned at 16 and
accepted from 12 to 19. The upper end is 19 because a borrow can shorten a word
period to 39 lane cycles, and the MAC needs 2 x TAPS cycles. TAPS is set from
the first synthesis count to come nearest 27,000 lane cells, and the default
stands in the lane RTL. The top places the lanes without a parameter override.

The first synthesis (run synth-taps) counted 34,198 cells at TAPS = 12 and
38,938 at 20, about 590 cells a tap, so no TAPS in the accepted range comes
near 27,000 and TAPS = 12, the nearest, is the default. Most of the excess is
in units sized low above: the CIC (6,000 cells, with 2,080 comb delay
registers at the lane rate), the timing loop with its two Gardner products
(3,500), the register block with its ring settings and shadows (4,800) and
four carriers of 4,400 each. The top's own logic came to about 15,400 cells,
mostly load-enable muxes in front of the receiver, FIFO and read-mux registers.
The planned sizes are therefore 34,500 cells a lane at TAPS = 12 and 15,400 for
the top's own logic, which is what the layouts are judged against. Nothing is
padded or left out to reach a size. The sign-off limits give 54,000 and 24,000
cells as the base of the command's size check, and both levels sat at 0.64 of
that figure in release 1.2.

The power change of release 1.3 (290c849) brought the lane to 32,616 cells at
TAPS = 12, with the same 9,350 registers: the comb delays lost the inverters
between their stages, and the load-enable muxes behind the new gates went, while
the ring's read added its AND-OR. TAPS = 12 stays the nearest to 27,000.

Reference model and vectors
===========================

The reference model (model/) implements the lane arithmetic above and writes
one folder per lane case, ``tests/cases/lane_NAME/``:

- ``input.hex`` holds one 16-bit word per line, w[0] first, driven so that w[n]
  is sampled at edge n (edge 0 as in section Time base). Before edge 0 and
  after the end of the file the bench drives 0xAAAA.
- ``config.txt`` holds lines "T SEG J ADDR DATA" (T, SEG and J decimal, ADDR
  and DATA hex). Each is a register write that must take effect at the epoch
  boundary of word J of restart segment SEG (segment 0 starts at edge 0, and
  each idle exit starts the next one with J counted again from 0). T is the
  edge of that boundary's strobe, counted from edge 0, as the model computes
  it. Lines for segment 0 and J = 64 are written while the lane is still held
  in reset, and the reload takes them. For a later boundary the bench writes the lines once the previous
  apply has closed (STATUS bit 0 low) and then writes APPLY between edges
  T - 2400 and T - 640, well away from the neighbouring boundaries.
- ``expect.hex`` holds one 128-bit word per line as the lane sends it, with the
  words not sent in idle left out. Its line count is the number of words to
  check.
- ``meta.txt`` holds "key = value" lines (taps, words, description).

Top cases (``tests/cases/top_NAME/``) have ``input_L.hex`` and ``expect_L.hex``
per lane, made by the lane model from that lane's own stimulus. Their
``config.txt`` holds three kinds of line (ADDR and DATA hex, the other fields
decimal):

- "lane L ADDR DATA" is a setting of lane L. It is written while the lanes are
  held in reset and taken by the reload at word 64.
- "lane L T SEG J ADDR DATA" is a setting of lane L for a later boundary, with
  T, SEG and J as in a lane case and T counted in lane L's own edges.
- "top ADDR DATA" is a top register write. These writes are applied together
  before the lanes leave reset.

The generator writes these cases:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - Edges
     - Content
   * - ``lane_workload``
     - 9,600
     - symbol stream, four carriers and a DC offset, timing loop closed
   * - ``lane_idle``
     - 14,400
     - carriers off and IDLE from word 128, exit at word 256, restart with
       warm-up
   * - ``lane_phase_steps``
     - 9,600
     - tone near the centre with forced NCO steps both ways, carrier 2 only
   * - ``lane_drift``
     - 20,000
     - symbol timing drifting by 300 ppm, carriers 0 and 3, loop closed
   * - ``lane_fullscale``
     - 4,800
     - full-scale input on both rails, carrier 1, DC_SHIFT 15
   * - ``lane_saturation``
     - 9,600
     - full-scale input reversing every 20 outputs, DC_SHIFT 3, filter gains
       of 12 (carrier 0 at zero frequency), 1, 1 and 3, timing loop with
       KP_SHIFT = KI_SHIFT = 0 from word 128, so that the DC loop output, the
       mixers, the channel filters and the loop filter reach their limits
   * - ``lane_ring_reset``
     - 9,600
     - four carriers at zero frequency with four taps, timing loop off
   * - ``lane_after_reset``
     - 4,800
     - carriers 0 and 2, loop closed, run from edge 0 after a lane reset
   * - ``top_workload``
     - 20,000
     - eight lanes, carriers 0 and 3 at -30 and +28 MHz with one tap each
   * - ``top_idle``
     - 24,000
     - as top_workload, with every lane's IDLE loaded at word 128 and cleared
       at word 448

Changes from the first plan
===========================

- The combs run at the lane rate with 10-cycle delays and the strobe picks an
  output. The first plan ran them on the strobe, where a moved strobe made the
  differences span 9 or 11 cycles of a growing integrator.
- TAPS is at most 19, not 20, and the phase step at most 2^18.
- The first-stage rotation is by +phase[1:0] x 90 degrees. The first plan had
  -phase.
- A ring write to a lane whose apply is open is refused with BUSY, and the ring
  never stalls. In the first plan the write waited.
- The top's hold-off asserts through two ordinary core_clk flops, behind a catch
  flop that takes a lane reset of any width. The first plan asserted it
  asynchronously into the capture enable.
- The first word after a hold-off or idle is written at W0 + s, and zero
  writes go on until that word.
- After IDLE the column gate stays open for 256 zero writes.
- Shadows load only at epoch boundaries, so an apply takes effect at a known
  word.

The cases behind these changes are listed in the design review.
