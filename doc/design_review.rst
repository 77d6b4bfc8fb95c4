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
     - The hold-off asserts through two core_clk flops. The lane's word
       register holds through the reset.
     - ``fribourg_ddc_tb +test=lane_reset_handshake``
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
