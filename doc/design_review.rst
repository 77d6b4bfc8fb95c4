=============
Design review
=============

The plan was reviewed twice by working concrete cases through it by hand,
first before any design work and then again once the first RTL was being
written. Every case below was held valid, and the design was changed rather
than the requirements. Layout findings are covered at the next milestone, when
the layout exists.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The quarter-rate split was taken by position in the window. A one-bit
       window step is a quarter cycle of the fs/4 centre, so the input
       ++--++-- gave (2, 2) at phase 0 and (2, -2) at phase 1, and every
       timing step turned all four carriers by 90 degrees.
     - serious
     - The first-stage output is rotated by +phase[1:0] x 90 degrees with the
       phase that selected its window (the sign as corrected in S2).
     - ``ddc_lane_tb +test=phase_steps``
   * - R2
     - A five-word history held all 16 phases in only two word positions, and
       the NCO was unbounded, so a second carry one way needed bits that were
       never stored.
     - serious
     - NCO carries and borrows move the decimation strobe by one lane cycle.
       The window keeps a fixed base in a 64-bit history and the range is
       unbounded.
     - ``ddc_lane_tb +test=drift``
   * - R3
     - The write pointers were recorded at every frame. A write landing within
       about two cycles of the frame moved a recorded value by one, which
       dropped or repeated a sample at a frame boundary.
     - serious
     - The pointers are recorded once, at the first frame after enable or after
       a realign. Later frames only compare and set DRIFT.
     - ``fribourg_ddc_tb +test=frame_align``
   * - R4
     - A lane reset one edge after the top sampled ``word_req`` cleared
       ``word_data`` while the capture still went ahead, so a zero or torn word
       was written for a lane in reset.
     - serious
     - The word register has no reset. A word whose request was synchronized
       before the hold-off is kept, and none after (hold-off as in S4).
     - ``fribourg_ddc_tb +test=lane_reset_handshake``,
       ``ddc_lane_tb +test=handshake``, ``ddc_lane_tb +test=lane_reset``
   * - R5
     - A ring reset toggled the apply synchronizer, so what a lane ran depended
       on the parity of past applies. A lane reset during a coefficient write
       reloaded a half-new set.
     - serious
     - Four-phase apply, shadows loaded at epoch boundaries, writes refused
       while an apply is open (S3), a reload apply after a lane reset, and a
       ring reset that returns the shadows to defaults through a
       ``reset_sync``.
     - ``ddc_lane_tb +test=ring_reset``,
       ``ddc_lane_tb +test=apply_during_reset``,
       ``fribourg_ddc_tb +test=ring_reset``, signoff crossing check at both
       levels
   * - R6
     - After a lane outage (61 words for 2 us in reset) or idle, the buffer
       lost alignment without a sign, and a read that met the writer returned a
       word 256 entries old.
     - serious
     - A lane held off or idle is zero-filled at every tick. Every read checks
       its distance to the writer and returns zeros with UNDERFLOW on a meet.
       A standing offset shows as DRIFT. The pointer reload (S5) and the full
       fill (S6) complete this fix.
     - ``fribourg_ddc_tb +test=outage``, ``fribourg_ddc_tb +test=idle``,
       ``fribourg_ddc_tb +test=underflow``
   * - R7
     - A lockup latch at each partition's ``scan_out`` launched on the falling
       edge against a 5 ns output delay and 300 ps uncertainty, -336 ps at SS
       before any wire, and lane 7's latch drove 650 um back to the west pins.
     - serious
     - No latch before a port. Chains run from ``scan_in`` through lanes 0 to 7
       and the top segment to a rising-edge top flop at the west pins. Lane
       hops are fixed by hold buffers, and latches stand only between clock
       trees inside a partition.
     - signoff timing in shift/func at both levels, flat timing and the
       schedule script (next milestone)
   * - R8
     - The SerDes capture scheduled at 835 ps had -5 to -20 ps of FF setup at
       an FF-to-SS ratio of 0.50, and -44 ps at 0.45. Without a zero-cycle
       multicycle the same-edge capture failed hold by 682 ps at SS.
     - serious
     - Capture scheduled near 900 ps on LVT clock buffers, the offset set from
       the two window formulas once the ratio is measured, a zero-cycle setup
       multicycle on ``lane_data`` with its derivation, and the group listed as
       a timing offset.
     - signoff timing in shift/func at both levels, flat timing and the
       schedule script (next milestone)
   * - R9
     - The CIC kept bits [26:11] of 27, but a rail peaks at 2048 x 10^4 <
       2^25, so the output peaked at -10 dBFS.
     - minor
     - 26-bit registers, bits [25:10] kept.
     - ``ddc_lane_tb +test=fullscale``
   * - R10
     - The read address added the lane delay, so it ran ahead of the writer and
       returned samples 256 - d old. The playout delay was in no formula.
     - minor
     - Address (W0 + s - lane delay - playout delay) mod 256, with the sum held
       to 2 to 255.
     - ``fribourg_ddc_tb +test=frame_align``
   * - R11
     - With the idle shadow, the apply synchronizer or the gate enables behind
       the root gate, a write clearing idle was never loaded and the lane did
       not wake.
     - minor
     - These registers run on the ungated lane clock.
     - ``ddc_lane_tb +test=idle`` (exit in the middle of a handshake included)

The first review also recomputed the budgets and found them closing: the
4-cycle read path, the 510 ps output path, SRAM input hold at FF with the early
SRAM clock, the single-cycle 26-bit integrators and NCOs at 813.8 ps, the
5-cycle loop bound, both utilizations and the lane's north-edge pin count. Idle
power and IR drop could not be settled on paper and are measured by runs.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the combs on the strobe, a moved strobe took comb differences over
       9 or 11 cycles of a growing integrator. For a constant input of 1 and
       the strobe moved from cycle 1000 to 1001, the 26-bit output was
       33,460,773 where about 10,000 is right. A borrow also shortened a word
       period to 39 cycles, too short for the 40 products of a MAC at
       TAPS = 20.
     - serious
     - The combs run at the lane rate with 10-cycle delays and the strobe picks
       a valid output. TAPS is at most 19. The phase step is at most 2^18, so
       a word period holds at most one wrap.
     - ``ddc_lane_tb +test=drift``, ``ddc_lane_tb +test=phase_steps``
   * - S2
     - The first-stage rotation had the wrong sign. For the input +1, +1, -1,
       -1, a one-bit step turned the output by 180 degrees.
     - serious
     - Rotation by +phase[1:0] x 90 degrees.
     - ``ddc_lane_tb +test=phase_steps``
   * - S3
     - A lane in reset, or with its clock stopped, never acknowledges an apply.
       Holding the ring until it did would cut off the other lanes and the top.
     - serious
     - The ring never stalls. A write to a node with an open apply is refused
       with BUSY in STATUS, and the controller retries.
     - ``ddc_lane_tb +test=ring_access``,
       ``ddc_lane_tb +test=apply_during_reset``,
       ``fribourg_ddc_tb +test=ring_access``
   * - S4
     - An asynchronous hold-off could change the capture enable inside its
       setup window and tear a word.
     - serious
     - The hold-off asserts through two core_clk flops, behind a catch flop
       that the lane reset sets asynchronously, so a pulse shorter than a
       core_clk period is held off too. The lane's word register holds
       through the reset.
     - ``fribourg_ddc_tb +test=lane_reset_handshake``,
       ``fribourg_ddc_tb +test=short_lane_reset``
   * - S5
     - A lane reset could leave the write pointer one word off for good.
     - serious
     - The first word after a hold-off or idle is written at W0 + s. Zero
       writes go on until the lane's first word after a hold-off, which the
       four-state runs showed to be needed.
     - ``fribourg_ddc_tb +test=outage``,
       ``fribourg_ddc_tb +test=lane_reset_handshake``
   * - S6
     - After idle the buffer played samples from before the sleep, because the
       closed column gate had stopped the zero writes.
     - serious
     - After IDLE the column gate stays open for 256 zero writes.
     - ``fribourg_ddc_tb +test=idle``

core_clk trunk
==============

The top's ``core_clk`` tree is now drawn by ``flow/fribourg_ddc/trunk.tcl``: a
binary trunk of BUFx16f cells over the eight lane columns along the band above
the SRAMs, a tap at each register group, the read gate copied for each pair
level of the read mux, each SRAM gate on an arm and buffer of its own, and the
tree builder's leaf trees under the taps. We reviewed it against the
specification's insertion, skew and schedule targets and against the plan's
clocking, scan and idle sections.

We read the trunk script, the tree stage (``cts.tcl``) and its settings, the
schedule, both SDCs, the tree and route logs of the routed trial of this trunk
(the tree of ``top-cts-17``), the layout checks of ``top-cts-17`` and the
sign-off of equivalence, electrical rules and slack on the same trial's final
layout, which passed all three (setup +41.0 ps, hold +2.6 ps). Our own
run ``trunk-review-1`` timed the trial's routed netlist with its extraction in
OpenSTA, read-only, in both modes at SS and FF, with the libraries read as the
flat timing reads them (clock gate arcs mended). It also timed the shift mode
of the layout of ``top-route-4``, whose tree the builder made. An arrival is
taken midway between early and late, as the layout checks take it. The
database timed is the route stage's, before the ECO, because no extraction is
written after the ECO.

.. list-table:: core_clk taps in ``trunk-review-1``, tree stage from its log
   :header-rows: 1
   :widths: 20 10 10 16 16 16

   * - Tap
     - Registers
     - Pad stages
     - Tree stage (ps)
     - Routed, SS (ps)
     - Routed, FF (ps)
   * - column 0
     - 137
     - 0
     - 376.7
     - 327.2
     - 217.4
   * - column 1
     - 134
     - 1
     - 400.8
     - 346.6
     - 230.4
   * - column 2
     - 137
     - 1
     - 397.5
     - 346.4
     - 226.8
   * - column 3
     - 132
     - 1
     - 384.6
     - 330.1
     - 220.4
   * - column 4
     - 151
     - 1
     - 371.2
     - 322.8
     - 213.9
   * - column 5
     - 137
     - 0
     - 379.3
     - 328.3
     - 223.1
   * - column 6
     - 141
     - 1
     - 395.5
     - 344.7
     - 227.6
   * - column 7
     - 129
     - 1
     - 370.0
     - 317.8
     - 210.5
   * - read pairs 0 to 3
     - 768
     - 1 each
     - 374.0 to 396.8
     - 330.7 to 345.9
     - 218.0 to 229.3
   * - centre
     - 694
     - 8
     - 372.7
     - 367.3
     - 218.9
   * - read centre
     - 128
     - 8
     - 371.0
     - 366.5
     - 217.5
   * - FIFO gate
     - 1,048
     - 8
     - 380.0
     - 378.1
     - 224.7
   * - all registers
     - 3,736
     -
     - 364.9 to 401.1, mean 382.3
     - 316.7 to 380.3, mean 355.0
     - 209.0 to 232.6, mean 222.8
   * - SRAM clock pins
     - 8
     - 0 or 1
     - 308.7 to 325.8
     - 259.2 to 280.7
     - 174.8 to 183.5

Findings
--------

**T1. Insertion and skew at SS are met, with 5.6 ps to spare at the window's
lower edge.** The layout checks of ``top-cts-17`` read a mean of 353.9 ps and
315.6 to 379.2 ps (skew 63.5 ps) against 310 to 390 ps. Our read agrees (316.7
to 380.3 ps). Inside each tap the registers lie within 12 ps, so the skew is
between taps. Routing moved the taps in two groups. The taps fed along the
spine came 43 to 54 ps earlier than the tree stage's estimate, while the
centre, read centre and FIFO taps, fed from the root through eight stacked
BUFx4 each, came only 2 to 6 ps earlier. The trial's record puts this down to
the spine's double-width wires, which extract at less delay than the estimate
gives them. The tap balance adds to it. Its loop adds a whole stage (about 30
ps at SS) to a tap that is more than 8 ps early when its turn comes, however
little more, so columns 1, 2 and 6 and read pairs 0 to 2 (6 to 14 ps early in
the log) ended 11 to 21 ps late. The tree stage's own figure (364.9 to 401.1
ps) lies outside the window, and the routed figure is inside only because
routing lowers the spine. At FF the skew is 23.6 ps.

*Recommendation.* No change is needed before the release run if the trunk is
left as it is, but any change to it must be judged on a routed trial. After
the release, balance the taps on parasitics that price the spine's wire as
routed (an estimate after global routing of the trunk nets, for example), and
keep a pad stage only where it brings the tap nearer to the latest, as the
early SRAM members already do. The pad rule alone would bring columns 1, 2
and 6 about 30 ps earlier on the routed trial, close to the window's lower
edge, so it must come with the estimate.

**T2. FF hold into the SRAMs depends on the schedule and is met. Hold out of
them does not depend on it.** At FF the SRAM pins arrive at 174.8 to 183.5 ps
against a register mean of 222.8 ps, so the -80 ps of SS shrinks to 39 to 48
ps. The worst hold into an SRAM input at FF is +20.7 ps (``u_sram4/addr_in[2]``
from ``column[4].addr_q[2]``, launched through the centre tap's chain of pads).
At SS it is +121.4 ps. Without the early clock the same path would lose about
43 ps and fail by about 22 ps, and the rest of the 1,104 address, data, enable
and write pins would lose as much. The worst hold from an SRAM output into a
pair register is +134.6 ps at FF and +114.6 ps at SS, set by the macro's 196 ps
clock-to-output. Setup is +222.6 ps into the SRAMs and +569.9 ps out of them at
SS. The route stage's FF hold report lists only scan data pins (worst +10.35
ps, ``u_receiver3/word[107]/SI``), and our read gives the same figure. Sign-off
on the trial's final layout, with its own extraction, reads +15.8 ps at FF on
the same SRAM pin and +8.1 ps as the worst functional hold. Note that the
centre group is 12 ps late at SS and 4 ps early at FF, because its LVT pads
speed up more at FF than the SLVT spine and its wire. The margin into the SRAMs
at FF is therefore smaller than the SS offset suggests.

*Recommendation.* No change. Sign-off's hold report covers these pins.

**T3. The read gate's copies gate exactly as the original.** Each copy takes
every net of the original but ``CLK`` and ``GCLK``, so all five gates share
``path_enable`` on ``ENA`` and ``scan_en`` on ``SE``. The copies carry 768 pair
and quad registers and the original keeps the 128 output registers, which makes
up the original's 896. In idle all five close on the same enable. In shift
``SE`` opens all five, and in capture (``test_mode`` high, ``scan_en`` low)
they follow ``path_enable`` as the original does. Their clock-gating checks are
met with at least +258.3 ps of setup at SS and +165.6 ps of hold at FF. The
original now hangs by the root (clock pin at 61.3 ps at SS), which costs its
enable path about 300 ps and still leaves +346.8 ps. No constraint,
``[[crossing]]`` or ``[[allow]]`` entry, chain script, check or bench names the
single gate. The chain stitching and the scan shift check follow a clock
through any clock gate by its ``CLK`` pin, and the RTL is unchanged. The
project's own equivalence check compares the synthesized netlist and never sees
the copies. Sign-off's equivalence compares the final netlist, copies included,
and passed on the trial (6 of 6 items, in functional mode only, with nothing
unproved but the lockup latches). The plan still says that the tree builder
spreads ``core_clk`` over the band and makes the SRAM pins early by latency as
skew, and it describes one read-path gate.

*Recommendation.* No change to the layout. Before the release the plan's
clock tree and idle sections must describe the trunk, the copies of the read
gate and the SRAM gates on their own arms, because the plan is the
specification that is handed over.

**T4. The scan_clk tree is rebuilt by repair, which set the spread.** The
balanced-net section of ``cts.tcl`` keeps its own buffers from repair
(``dont_touch`` on the cells) but not its nets, and ``scan_clk`` is no clock in
the functional constraints that repair reads. The tree stage's setup repair
puts two or three buffers on each lane's leaf net (three on lanes 1, 3, 5 and
7, in both layouts). The route stage's design repair then puts slew and length
buffers on the branch nets. In the trial every path of the west branch got four
of them, and the east branch three (lanes 4 and 5) or two (lanes 6 and 7), so
lanes 4 to 7 arrive 27 to 128 ps before lanes 0 to 3. In ``top-route-4`` the
two branches happened to get four and five. The tree stage's repair also put
four and five buffers on the root's net to the scan inputs of the ring and core
clock muxes, so the top's own segment takes ``scan_clk`` at the core mux at
660.8 ps at SS (426.9 ps in ``top-route-4``).

.. list-table:: scan_clk at the lanes' pins (``trunk-review-1``, ps)
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10 14

   * - Layout, corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Spread
   * - trunk trial, SS
     - 739.6
     - 754.9
     - 771.8
     - 763.5
     - 694.5
     - 712.3
     - 643.9
     - 662.4
     - 127.9
   * - trunk trial, FF
     - 376.0
     - 385.0
     - 389.2
     - 388.4
     - 354.7
     - 364.7
     - 332.2
     - 342.6
     - 57.0
   * - ``top-route-4``, SS
     - 630.6
     - 644.1
     - 664.5
     - 656.9
     - 664.3
     - 682.3
     - 659.8
     - 680.8
     - 51.7
   * - ``top-route-4``, FF
     - 337.4
     - 345.6
     - 352.3
     - 350.9
     - 350.4
     - 359.9
     - 347.8
     - 358.7
     - 22.5

A hop launches on lane N's pin and captures on lane N+1's, so hold loses what
the capturing lane is late. In the trial that is at most 18.5 ps at SS and
10.4 ps at FF (lane 6 to lane 7), and the hop from lane 3 to lane 4 gains
69 ps. The hops' hold on the routed trial is at least +155.5 ps at SS and
+78.0 ps at FF, so no hop between lanes fails. The hop from lane 7 into the
top's segment (``u_lane7/scan_out[2]`` to ``u_receiver7/word[112]/SI``) is
-12.48 ps at FF on the routed trial, because the top's segment is clocked
through the late mux input and the whole trunk. The ECO stage read -12.40 ps
there and added three hold buffers, and sign-off no longer lists it among the
five worst. Sign-off's worst shift hold is now +2.6 ps at FF, at ``scan_out[0]``
(+10.8 ps was the worst hold in ``signoff-top-5``). That port's budget counts
from the mean ``scan_clk`` arrival at the top's own flops, most of them on the
trunk, while the flop that drives it is on the ``ring_clk`` tree. The core
mux's scan input now comes 32.1 ps after the ring mux's at FF, through the
buffers that repair put there, where both came at 232.9 ps in
``top-route-4``.

*Recommendation.* Change before the release run. The balanced tree must keep
its nets from repair as the trunk does, with repeaters that the script itself
places at equal steps on each branch, so that the spread is the script's and
not repair's, and the scan inputs of the two clock muxes need the same care.
The spread, the hop into the top's segment and the hold at ``scan_out`` at FF
are then checked on a routed trial.

**T5. The trunk's non-default rule is applied and routed.** The rule doubles
width and spacing on M4 to M7, the clock layers, and 53 nets carry it in the
routed DEF. These are the arms and the nets of the pad chains and SRAM arms,
which take it over when a buffer is inserted on a trunk net. The pad chains
stand on one spot, so their rule buys little and costs little. The warnings for
M1 to M3, M8 and M9 are harmless because the clock is routed on M4 to M7. By
the trial's record, the tree stage's estimate takes these wires at less than
their routed width, which fits the split in T1 and the ``early_aim`` correction
in T9.

*Recommendation.* No change before the release.

**T6. dont_touch keeps the trunk as drawn.** The trunk's cells, their output
nets and the taps' input nets are marked at the tree stage, and the mark is
saved in the database, so the route stage's repair and the ECO leave them. This
removed the strings of BUFx2 that repair had drawn along the arms in
``top-cts-15``. No repair can now mend slew or capacitance on those nets. The
SRAM clock pins see 28.4 ps of slew at SS, the route stage left no slew or
capacitance violator, and sign-off's electrical check passed on the trial (13
of 13 items). The ECO only mends data pins, so the mark does not limit it. The
tap buffers and the gate copies are not marked, and repair left them as sized.

*Recommendation.* No change for the trunk. The same marking on the
``scan_clk`` nets is T4.

**T7. The hand-sized gates and mux cell are sound.** The SRAM gates are
ICGx8DC, the read gate, its copies and the FIFO gate ICGx4, and the mux's first
NAND is NAND2x2, all SLVT, with the trunk's 33 BUFx16f cells. These 48 SLVT
cells add at most 0.2% to the top's SLVT share (1.1% in ``layout-checks-3``,
limit 35%). The pair copies' clock pins see 15.7 ps of slew. The mux's scan
input (NAND2x1) is left small, which matters only for shift.

*Recommendation.* No change.

**T8. The pads are 39 BUFx4 cells of little cost.** Eight stand in front of
each of the centre, read centre and FIFO taps, one in front of columns 1, 2, 3,
4, 6 and 7 and of each read pair, and one in front of SRAM gates 0, 2, 4, 6 and
7. They take 3.98 um2 and 42.9 uW at SS under the timer's default clock
activity, against 1.64 mW for the top's clock network and 23.95 mW for the
top's own cells in the same report (2.6% and 0.18%). The 31 that stand ahead of
a gate run in idle too (35.4 uW). They are not hold buffers by name, so the
hold-buffer share does not count them. The three long chains put about 200 ps
of LVT cells between the root and 1,870 registers, so those registers share
only the root with the columns (31.5 ps of pessimism removed on the path of T2
at SS), and their FF-to-SS ratio differs from the spine's (T2).

*Recommendation.* No change before the release. Later, the centre groups
could hang from the spine node above them at the columns' depth in place of
the chains.

**T9. The climbing stop leaves the SRAM schedule to one pad stage and a
measured correction.** With the trunk's cells as stops, no SRAM gate climbs (0
levels for all eight), and each SRAM pin takes no pad or one BUFx4. The stage
is coarse, so the SRAMs that took none (1, 3 and 5) are routed at 259.2 to
264.1 ps and the others at 277.4 to 280.7 ps, against a schedule of 275.0 ps.
The worst is 15.8 ps off against 20 ps. ``early_aim`` of 12 ps corrects the
tree stage's aim by the difference between estimate and extraction measured
once, in ``top-cts-16``. It holds only while the floorplan, the trunk and the
extraction stay as they are. A member that the stop leaves late is printed at
the tree stage, but nothing fails there.

*Recommendation.* No change is needed before the release run. The tree stage
should stop with an error when an early member ends more than 20 ps from its
aim, and a smaller last pad stage would centre the SRAM pins. The correction
goes away with the estimate of T1.

Not checked
-----------

We did not time the TT corner ourselves, nor the trial flat across the
hierarchy, nor the trial after its ECO with our own reads. We did not run the
scan shift simulation, the idle power ratio or the bench on the trial, nor
DRC, LVS and IR drop, nor the rest of sign-off. The lane was not reviewed.
