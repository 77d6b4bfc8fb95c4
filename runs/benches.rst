=======
Benches
=======

Runs ``benches-1`` and ``benches-2``: ``make bench`` (the sign-off command with
``--only lock,design,bench,mutants`` at each level, eight cores) on the RTL of
00d36ce. The benches run in Verilator as sign-off builds them, against the
model's cases in ``tests/cases``.

``benches-1``::

    ddc_lane
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 170 s
    figures: bench_cycles_per_word=39.97
    fribourg_ddc
    PASS  bench        23 of 23 items passed, 52 s
    FAIL  mutants      2 of 3 items passed, 203 s
      fail all: 76.667 % (at least 85), 23 of 30 caught

The lane's 39.97 cycles per word is below 40 because the timing loop's net
phase motion in the workload is down: 11 borrows against 4 carries shorten as
many word periods to 39 cycles. The top's workload gives 4.00.

At the top the first draw ran over the lanes' RTL too, and most survivors sat
in lane logic that the top's cases leave idle (carriers 1 and 2, the timing
loop). The lane has its own bench and draw, so the top's draw now keeps out of
``ddc_lane``. Of the top's own survivors, three got better tests, each seen to
fail on a mutant built by hand (``benches-2``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - New test
   * - 3
     - ``bb_valid`` waits for ``bb_ready`` (``out_load`` without ``!bb_valid``)
     - ``backpressure`` holds ready low from a cycle without a word and wants
       the next word offered within 12 cycles
   * - 26
     - writes of the lane delays inverted, so other ring traffic overwrites them
     - ``ring_access`` reads every lane delay back after writes to other
       registers
   * - 9
     - lane 5's ``test_mode`` held low at the top
     - new run ``test_mode``: ring packets with ``ring_clk`` stopped, every node
       clocked from ``scan_clk``

The first read-back of the delays did not catch survivor 26 in the sign-off
draw, which inverts the write enable of one lane's delay only: the traffic
between writing and reading the delays had addresses ending in 0, 1 and 2. The
run now reads 0x08 to 0x0F in between, so every lane's delay sees a packet
with its own low address bits, and a hand-built mutant on lane 5 fails it.
With that, ``benches-2`` (benches of af5cb31)::

    fribourg_ddc
    PASS  bench        24 of 24 items passed, 48 s
    PASS  mutants      3 of 3 items passed, 187 s

Survivors still standing, with the reason no test reaches them here:

- lane 17: ``ack_seen`` left out of "apply open" changes only the 30 ns between
  the request falling and the acknowledge falling, when a write would be
  accepted instead of refused. No bench can place a packet in that window
  without the lane's internal timing.
- lane 92: ``z_valid`` inverted in the carrier's input register. ``z`` holds
  between outputs, so the register loads the same value a cycle later and the
  mixer, which reads it later still, sees no difference. We take it as
  equivalent, without a proof.
- top 7: the read-path clock gate's test enable held high keeps the gate open,
  which changes power only.
- top 10: the copies' reset synchronizer without its test-mode bypass changes
  the reset release in test mode by two ``scan_clk`` edges; the ``test_mode``
  run does not look at that release.
- top 20, 21: the order of a zero write and a word pending together for lane 1,
  and bit 7 of lane 1's rejoin address; both need a rejoin of lane 1 at a
  chosen tick, which no run makes.
- top 91, 97 (control draw, which passes): the fill step of lane 6 and bit 2 of
  lane 7's pointer step after a complete idle fill, which no run reaches with
  those lanes.

Not run in CI: coverage (from RTL freeze on) and gate-level simulation.

Survivors answered
==================

Run ``benches-8``: the sign-off command with ``--only bench,mutants`` at each
level, four cores, on the benches of 332f462 and the RTL of the working tree
then (d4cdc11 with the lane changes that became 6824a43). Its draw left nine
survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Level
     - Survivor
     - Change
   * - lane
     - 8
     - pin A1 (``test_mode``) of the lane reset synchronizer's bypass stuck at
       0, so the lane stays in reset in test mode
   * - lane
     - 17
     - ``ack_seen`` left out of "apply open"
   * - lane
     - 92, control
     - ``z_valid`` inverted as the load enable of carrier 1's ``sample_i``
   * - top
     - 7
     - the read-path clock gate's test enable (SE) stuck at 1, so the gate is
       always open
   * - top
     - 10
     - pin B1 (``test_mode_n``) of the core reset synchronizer's bypass stuck
       at 1
   * - top
     - 20
     - column 1's ``zero_first`` stuck at 0, so a word no longer waits for an
       older zero write
   * - top
     - 21
     - bit 7 of column 1's rejoin address set in every cycle without a word
       (the hold input of its load multiplexer)
   * - top
     - 91, control
     - ``tick`` inverted in column 6's pointer step after a complete idle fill
   * - top
     - 97, control
     - bit 2 of column 7's pointer inverted in that step

The design stays as it is. Each survivor got a test, in a new run or in an
existing one. The new runs are ``scan_capture`` and ``apply_close`` in the lane
bench and ``buffer_sweep`` in the top bench. Each design description already
lists eleven of the twelve runs that a bench may have, so the three stand under
``[[extra_bench]]`` in the sign-off configurations, on the same bench files.

.. list-table::
   :header-rows: 1
   :widths: 14 7 45 10 24

   * - Run
     - Level
     - What it shows
     - Catches
     - Seen to fail on
   * - ``scan_capture`` (new)
     - lane
     - Test mode with every clock from ``scan_clk``. The chains are loaded and
       unloaded around one capture with both resets held, after which
       ``ring_out`` and ``word_req`` hold their reset values. A packet on the
       first edge after the ring release is served, and the case
       ``lane_after_reset`` runs word for word from the first edge after the
       lane release.
     - 8
     - mutant 8 (``0 words of 120 by edge 4965``); the reset synchronizer with
       its bypass taken out by hand (``packet 0 symbol 0 came back with sop
       0``)
   * - ``apply_close`` (new)
     - lane
     - APPLY writes back to back around six closes: one is accepted per apply,
       the packet after it is refused, and the next acceptance follows a
       boundary. CARRIER_EN at a lane release, right at it (refused, zero
       words) and two ring cycles ahead (accepted, taken by the reload at
       word 64, the case's words follow), with APPLY writes that make one apply
       with the reload. A ring reset with an apply open cancels it: defaults
       run, no reload by the next boundary, loaded is kept.
     - 17
     - mutant 17 (``two APPLY writes in a row were accepted``)
   * - ``ring_reset``
     - lane
     - STATUS right after the release reads loaded with no apply open, so no
       reload follows.
     -
     - a ring reset that clears loaded, by hand (``read of 07 gave 0001``)
   * - ``idle``
     - top
     - Two frames in full idle, three ticks apart, set no DRIFT.
     - 91, 97
     - mutants 91 (``DRIFT is 40``) and 97 (``DRIFT is 80``), read at the
       end of the run
   * - ``buffer_sweep`` (new)
     - top
     - Reads over 264 ticks, so every address of every column is written with
       the lane's own words and read back. Each lane is reset three times,
       85 ticks apart, so its rejoin address takes either top bit. Frames at
       phase 7 put lane 1's words in phase 1, and for each of its rejoins the
       stream is held so that a read of lane 1 holds the column in that same
       cycle, after the tick's zero write became due.
     - 20, 21
     - mutants 20 and 21, and hand-made copies of both (lane 1's word 64 read
       as zeros, at tick 153 and at tick 238)
   * - ``test_mode``
     - top
     - Now the top's scan capture run: load, one capture with every reset held
       and unload, then a packet on the first edge after the ring release and
       a frame on the first edge after the core release, whose first word is
       on ``bb_data`` 8 cycles later with the others in lane order 4 cycles
       apart. The lane nodes are then served on ``scan_clk`` as before.
     -
     - the reset synchronizer with its bypass taken out by hand (``packet 0
       symbol 0 came back with sop 0``)
   * - ``core_reset``
     - top
     - Held for three word periods, with ``bb_ready`` random and ``bb_frame``
       high from inside the reset to the first edge that counts. The first
       word leaves exactly 8 cycles after that edge, and every lane shows DROP.
     -
     - the core reset released one edge early by hand (``left 7 cycles after
       the frame, expected 8``), which the old run passed

In buffer_sweep the read is placed by holding ``bb_ready`` low from the offer
of lane 0's word two ticks before lane 1's first word, which leaves lane 1's
next read at the head of the pending reads behind a full FIFO, and letting one
word go in phase 30 of the tick before. A probe in a build of our own showed
the read, the word and the waiting zero in one cycle at each of the three
rejoins. The placement rests on the read path's latency and the lanes' word
timing, so a change to either needs the probe again.

The RTL has no scan flops: layout swaps and stitches them. The lane ties
``scan_out`` low and the top passes lane 7's chains to its own, and ``scan_en``
does nothing but open the clock gates. A capture at RTL can therefore show the
reset values after a capture in reset, the release on the first edge through
each bypass and the clock muxes, but not the shifted data, which the scan shift
test compares on the netlists. The run checks nothing after an edge with
``scan_en`` high, because on a netlist the outputs then show the chains. We
also built these benches on the final netlists that the sign-off command had
flattened in signoff-lane-5 and signoff-top-5, where the chains are stitched
and really load. From random starts, the lane's ``scan_capture``,
``apply_close`` and ``ring_reset`` and the top's ``test_mode``, ``core_reset``,
``idle`` and ``buffer_sweep`` passed there.

Survivors that stand
====================

- lane 92: carrier 1's ``sample_i`` loads in every cycle but the one with
  ``z_valid``. The DC loop loads ``z_i`` on the same edge that raises
  ``z_valid``, the next strobe is at least 9 cycles later, and the mixer reads
  ``sample_i`` only in its steps 1 and 4, so both designs hold the same value
  whenever it is read. We take it as equivalent; the command's proof did not
  finish.
- top 7: with its test enable stuck at 1, the read-path gate stays open in full
  idle. Every register behind it loads only with a valid read, except the
  output register, which then loads the quad word. The gate closes only after
  the last word has left, when that register already holds the quad word, and
  no read changes the quad word in full idle. Only power changes.
- top 10: with B1 stuck at 1 the bypass gives ``rst_n_in`` OR the synchronized
  reset in test mode. An asserted reset sets stage 2 asynchronously, so the
  synchronized reset is low whenever ``rst_n_in`` is, and the output is the
  same as the bypass's in every state. Equivalent; the command's proof cuts
  cell instances out, the synchronizer's flops among them.

A rejoin on the tick, found and mended
======================================

The plan has the first word after a hold-off or idle written on W0[L] + s,
with wp[L] going on from there. When that word reached its column in the same
cycle as the tick's zero write, the column wrote the word first (both
requests were new, and ``zero_first`` was cleared), then the zero on the next
entry, so the lane's later words were one entry late. The top bench's run
``rejoin_on_tick`` shows it: frames at phase 8 put the odd lanes' words in
phase 0, and those lanes are reset. On the RTL of 6824a43::

    BENCH FAIL rejoin_on_tick at 8645.2 ns: lane 1 tick 148 read 00000000000000000000000000000000, expected word 64 = 0471ff200000000000000000f890f8dc

The run ``outage`` failed the same way with its frames moved from phase 5 to
phase 8. Such a frame phase is as likely as any other in the field, where the
baseband sets the frame. The column now takes a zero and a word that arrive
together with the zero first, as the tick's zero precedes the rejoin, and
``rejoin_on_tick`` stands in the sign-off list with ``buffer_sweep``. The run
that judges the mended RTL is ``benches-11``.

Resets
======

Each reset is tested alone, in traffic, with an access in the first cycle in
which it no longer acts.

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 52

   * - Reset
     - Level
     - Runs
     - First access after it
   * - ``lane_rst_n``
     - lane
     - ``lane_reset``, ``handshake``, ``apply_during_reset``,
       ``apply_close``, ``scan_capture``
     - w[0] sampled at edge 0 and the case word for word; ring writes as the
       reload request arrives (``apply_close``); in test mode edge 0 is the
       first edge after the release (``scan_capture``)
   * - ``lane_rst_n_L``
     - top
     - ``lane_reset_handshake``, ``outage``, ``buffer_sweep``
     - the lane's first word after the hold-off, whole and in place; a reset
       at each phase of an open handshake
   * - ``ring_rst_n``
     - lane
     - ``ring_reset``, ``apply_close``, ``scan_capture``
     - a packet whose first symbol is sampled on the third edge (first in test
       mode); STATUS shows no reload; with an apply open it is cancelled
   * - ``ring_rst_n``
     - top
     - ``ring_reset``, ``test_mode``
     - a packet whose first symbol is sampled on the third edge (first in test
       mode)
   * - ``core_rst_n``
     - top
     - ``core_reset``, ``test_mode``
     - a frame on the first edge that counts records, and the first word leaves
       exactly 8 cycles later; in test mode that edge is the first after the
       release

Where requests meet
===================

Every case of Interface, section Where requests meet, that has two requests on
one address or resource is shown by a run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Runs
   * - Ring write or APPLY during an open apply, and while it closes
     - ``apply_close``, ``ring_access`` (both levels), ``apply_during_reset``
   * - Ring write to a lane just after its reset ends, APPLY with the reload
     - ``apply_close``
   * - Ring reset during an open apply
     - ``apply_close``
   * - SRAM read and write of one lane in one cycle, writes in order
     - ``buffer_sweep``
   * - Read and write on one SRAM address, read meets the writer
     - ``underflow``
   * - First word after a hold-off and the tick's zero write
     - ``buffer_sweep`` (one cycle apart), ``rejoin_on_tick`` (one cycle, a
       listed miss)
   * - Lane reset during an open word handshake
     - ``lane_reset_handshake``, ``handshake``
   * - Word from a lane whose top IDLE bit is set, frame in full idle
     - ``idle``
   * - Core reset during an open word handshake
     - ``core_reset``

Results
=======

Runs ``benches-9`` (lane) and ``benches-10`` (top): the sign-off command with
``--only lock,design,bench,mutants,coverage`` at each level, four cores, on
the RTL of 6824a43 and these benches. The machine was shared, so the seconds
are long.

``benches-9``::

    ddc_lane
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 266 s
            note: survivor 92 (control): rtl/lane/carrier_branch.v:42: u_frontend.u_dc_loop.z_valid inverted ...

``benches-10``::

    fribourg_ddc
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  bench        24 of 24 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 348 s
    PASS  mutants      3 of 3 items passed, 626 s
            note: survivor 7 (all): rtl/cells/clock_gate.v:11: u_bb_stream.u_fifo_gate.test_enable stuck at 1 ...
            note: survivor 10 (all): rtl/cells/reset_sync.v:43: u_core_reset_sync.test_mode_n stuck at 1 ...

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``benches-8``
     - ``benches-9`` and ``benches-10``
   * - Lane mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Top mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - Lane coverage, lines and branches
     - 100%, 99.8% (coverage-2)
     - 100% (863 of 863), 99.8% (526 of 527)
   * - Top coverage, lines and branches
     - 97.7%, 95.9% (coverage-2)
     - 97.8% (1127 of 1152), 96.0% (652 of 679)
   * - RTL simulation of the bench list, lane and top
     - 1.6 s, 19.6 s
     - 2.4 s, 36.0 s

The simulated time of the top's bench list grew by less than a microsecond
(``test_mode``, ``core_reset`` and two frames in ``idle``), so most of the
rise in its simulation seconds is the shared machine. The bench check runs the
design's list only. Per the command's help an extra bench counts for coverage
and mutants but not at a release, and the command notes for both levels what
the design's own list reaches alone: lane mutants 93.3% and 95.0%, top 86.7%
and 100%, coverage unchanged. Moving ``apply_close`` and ``buffer_sweep`` into
the design descriptions' lists (each has room for one more run) would count
them everywhere. Gate-level simulation of the new runs by the command was not
run here; the hand runs on the last final netlists are above.

The design lists gain apply_close and buffer_sweep (bench-lists-1)
==================================================================

Commit 8129e43 moves ``apply_close`` into the lane's design list and
``buffer_sweep`` into the top's, the twelfth run of each; ``scan_capture``
(lane) and ``rejoin_on_tick`` (top) stay under ``[[extra_bench]]``.
``scan_capture`` can't join a design list: the command also runs every run of
that list on the scan-inserted netlists, whose chains the RTL does not have.

Run ``bench-lists-1``: the sign-off command with ``--only
design,bench,gatesim,mutants,coverage`` at each level, three cores, on the
final netlists of the whole run at 6971eee (``signoff-lane-7``,
``signoff-top-7``), with the two lists as committed in 8129e43.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Lane
     - Top
   * - bench, gatesim
     - PASS 17 of 17, PASS 24 of 24
     - PASS 25 of 25, PASS 24 of 24
   * - Mutants, all and control, by the design's list alone (what binds at a
       release)
     - 96.7% and 95.0% (was 93.3% and 95.0%)
     - 93.3% and 100% (was 86.7% and 100%)
   * - Coverage, lines and branches, design's list alone
     - 100.0% and 99.8%
     - 97.8% and 96.0%
   * - Command's wall time for the five groups
     - 7 min 54 s
     - 11 min 47 s

The lane's list alone now misses mutant 8 (caught by ``scan_capture``) and
control mutant 92; the top's misses 7 and 10, the survivors that no run
reaches (above).

Release 1.3 candidate
=====================

The lane's clock gates (290c849) changed the text of the carriers, the CIC, the timing loop
and the DC loop, so the draw changed there. In the candidate's normal run (signoff-lane-9)
the lane catches 30 of 30 mutants and 19 of 20 control mutants by its design list alone, and
the top 28 of 30 and 20 of 20 as before (signoff-top-8). Control mutant 92 of release 1.2,
the carrier's ``z_valid`` enable of the phase, is no longer drawn in that form.

The lane's one survivor is new::

    survivor 112 (control): rtl/lane/lane_sequencer.v:167: u_frontend.u_sequencer.take
      inverted in 'idle_mode & take', in the logic of u_frontend.u_sequencer.carrier_enable

In idle mode the mutant counts the carrier drain down on cycles without a strobe instead of
on strobes of slot 0, so the carrier gates would close within a word of entering idle rather
than two word periods later. We expect that to cut the MAC of the last word before idle, and
have not yet found why no run of the bench sees it. The benches are locked for this release,
so no run was added; the survivor is listed in the README's weaknesses.

Two one-line faults that every run passed (benches-12)
======================================================

Two faults, each a single line of RTL, passed every bench run at both levels, so CI passed
with either of them:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - What it does
     - Why no run saw it
   * - ``rtl/top/lane_receiver.v``: ``word_ack`` set to 1 instead of 0 while the core
       is in reset
     - Each lane sees the acknowledge, drops the request of the word that it holds and takes
       no new word until the release, so the held word never reaches the buffer.
     - ``core_reset`` accepted any value in the first D + 2 ticks after the release. The held
       word is read at tick D, where the fault leaves a zero word, and DROP is set either way.
   * - ``rtl/lane/lane_registers.v``: the TL_STEP shadow left out of the shadow reset
     - A lane or ring reset leaves the old step in the NCO while the loop is open, so the
       sampling phase moves until the next load, where Plan, section Resets, holds it.
     - No run had a nonzero TL_STEP shadow when a reset came. Only ``lane_phase_steps`` sets
       a step, and it is never reset.

Both runs now check what was missing:

- ``core_reset`` (top) accepts any value only before tick D. At tick D each lane must read a
  word of its own sequence, the word that it held through the reset: c + T or c + T + 1,
  where c is the lane's first word after the frame before the reset and T the tick in which
  the reset is asserted. The lane's next word must come after it, past the dropped ones.
  All eight lanes read word 81 there (T = 79, c = 1) and drop words 82 to 84.
- ``lane_reset`` (lane) loads TL_STEP 0x01000 at word 128 of ``lane_workload``. Its loop is
  closed, so the step is unused and the case's words do not change. The step goes back to 0
  in the ring registers with the second case's settings, and the lane is reset with a
  handshake open after 181 words. ``lane_after_reset`` is the model's case from a fresh
  reset, whose NCO phase holds until its loop closes at word 64, so every word from word 64
  on depends on the shadow having gone back to 0.

Each fault stands as a patch in ``tests/faults``, named under ``[[fault]]`` in the level's
sign-off configuration with ``fails = "bench"``, and ``make bench`` (so CI) now runs the
command's faults check with lock, design, bench and mutants. The check plants the patch in a
copy of the project and wants an item of the bench check to go from pass to fail.

.. code-block:: text

   faults-old-1 (benches of f9c385f, with the two entries)
     ddc_lane      FAIL  faults  fail tl_step_kept_in_lane_reset: no item of bench went from pass to fail
     fribourg_ddc  FAIL  faults  fail word_ack_high_in_core_reset: no item of bench went from pass to fail
   benches-12 (make bench at 61e4dad)
     ddc_lane      PASS  faults  caught by bench:run/test=lane_reset: BENCH FAIL lane_reset at 10983.6 ns:
                   lane_after_reset word 64 at edge 2644 is 00000000f9ca02fd00000000f9fe0327,
                   expected 00000000f992031c00000000f9cb0346
     fribourg_ddc  PASS  faults  caught by bench:run/test=core_reset: BENCH FAIL core_reset at 6655.5 ns:
                   lane 0 tick 4 read 00000000000000000000000000000000, expected the word that the lane held

In benches-12 the benches pass (17 of 17 items in the lane, 25 of 25 at the top) and the
mutant figures are unchanged: the lane catches 30 of 30 and 19 of 20 control mutants, with
112 surviving, and the top 28 of 30 and 20 of 20, with 7 and 10 surviving. ``make bench``
took 17.8 minutes on six jobs, beside a build of both layouts for most of it. The faults check
took 69 s in the lane and 388 s at the top, whose copy of the project took in the 6 GB of
layouts in build/. In an earlier run of the same benches on eight jobs, before the layouts
were built, it took 44 s and 70 s, and ``make bench`` 10.7 minutes; CI runs it in that state.

Both levels were then built again at 918b02c (final DEFs equal to those of signoff-lane-12
and signoff-top-13) and signed off whole with the new benches. The command's gate-level
simulation runs every run of the design lists, ``lane_reset`` and ``core_reset`` among them,
on the synthesized and the final netlists:

.. code-block:: text

   signoff-lane-13  PASS  gatesim  24 of 24;  PASS  faults  1 of 1;  PASS  record  21 of 21
                    SIGNOFF PASS ddc_lane: 29 passed; not applicable: frozen, macros, antenna,
                    rebuilt, levels
   signoff-top-14   PASS  gatesim  24 of 24;  PASS  faults  1 of 1;  PASS  record  21 of 21
                    SIGNOFF PASS fribourg_ddc: 31 passed; not applicable: frozen, antenna, rebuilt

What the two runs still leave out:

- TL_STEP through a ring reset is tested with a zero step only. The shadows' ring-reset path
  is the same reset as the lane's, but a fault that kept the step through a ring reset alone
  would pass. A case with an open loop and a step across a ring reset needs the model to
  follow the held phase, which it does not do.
- The held word's index is bounded to c + T or c + T + 1 rather than fixed, because which of
  the two is held depends on where the assertion falls against the lane's word. In this run it
  is c + T + 1 in every lane, so a fault that put word c + T there instead would pass.
