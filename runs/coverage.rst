========
Coverage
========

Runs ``coverage-1`` and ``coverage-2``: ``make coverage``, which runs the
sign-off command with ``--only coverage`` at each level (three jobs), on the RTL
of d4cdc11. The command builds the level's bench in Verilator with line
coverage, runs every run of the design description and counts the RTL of the
description's files. The wrappers in ``rtl/cells`` count, the benches do not,
a module's instances count once and no exclusion is configured. Each level must
reach 90% of its lines and 90% of its branches (both arms of every ``if`` and
``?:``, every case item). The target prints one verdict line per level and fails
when the command gives no verdict or no figures.

Before
======

``coverage-1``, on the benches and cases of 5b0f1bb::

    coverage: PASS lines 100% branches 97.928% in ddc_lane
        fail lines: 75.713 % (at least 90), 876 of 1157 covered
        fail branches: 58.712 % (at least 90), 401 of 683 covered
    coverage: FAIL lines 75.713% branches 58.712% in fribourg_ddc

The top's bench runs eight whole lanes, and its cases ran them with every
carrier at zero frequency and the timing loop off. The carrier NCOs never left
phase 0, so only 2 of the 256 entries of the sine table were read, and each
entry is one line and one case branch. That is 254 of the 281 missed lines and
254 of the 282 missed branches. The lane bench missed 11 branches, all on the
saturation arms of the plan's lane arithmetic (DC loop output, mixers, channel
filter outputs, loop filter), which no case drove to its limits.

Changes
=======

We added tests from the specification and left the RTL as it is.

- The top cases run carriers 0 and 3 at their planned offsets of -30 and
  +28 MHz, as the lane workload does, so every table entry is read. Both top
  cases change, because they share the lane settings.
- The lane bench has a new run, ``saturation``, on the new case
  ``lane_saturation``. The input is full scale on both rails and reverses its
  polarity every 20 CIC outputs. DC_SHIFT is 3, so the DC estimate is still
  near one peak when the input reaches the other. Carrier 0 sits at zero
  frequency with a filter gain of 12, carriers 1 and 2 have the unity filter and
  carrier 3 has a gain of 3. From word 128 the timing loop runs with
  KP_SHIFT = KI_SHIFT = 0. The words are compared with the model bit for bit.
  The generator rejects the case if the model's run does not take the DC loop
  output, the loop filter and a carrier output to both of their limits.
- The top's backpressure step read ``bb_valid`` on the clock edge itself. Once
  the top cases changed, a word arrived on that edge, and the step passed with
  ``out_load`` tied to ``bb_ready`` (sign-off mutant 3 survived again). The step
  now reads the port 1 ps after each edge. A mutant built by hand with that
  change fails it::

      BENCH FAIL backpressure at 6266.4 ns: bb_valid waited for bb_ready: no word offered in 12 cycles with ready low

After
=====

``coverage-2``, with the new cases, the new lane run and the backpressure step::

    coverage: PASS lines 100% branches 99.812% in ddc_lane
    coverage: PASS lines 97.666% branches 95.9% in fribourg_ddc

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - ``ddc_lane``
     - 100% (868 of 868)
     - 100% (868 of 868)
     - 97.93% (520 of 531)
     - 99.81% (530 of 531)
   * - ``fribourg_ddc``
     - 75.71% (876 of 1157)
     - 97.67% (1130 of 1157)
     - 58.71% (401 of 683)
     - 95.90% (655 of 683)

Both benches still pass at both levels (``make bench`` with
``lock,design,bench``). The lane's mutants pass with the same two survivors as
before (17 and 92). The top's mutants pass with 26 of 30 caught and the same
survivors as before (7, 10, 20 and 21). The mutant runs were made on the RTL of
00d36ce, before the reset bypass of d4cdc11. The lane's 11 runs take 2.5 s of
simulation and the top's 11 take 25 s. ``make coverage`` takes about 2.5
minutes in CI, both levels one after the other.

Misses
======

Lane, one branch:

- ``dc_offset_loop.v:76``, the saturation arm of the 24-bit accumulator, can't
  be reached. The loop adds (256 z) >>> DC_SHIFT, where
  z = sat16(x - (acc >>> 8)) has the sign of x - (acc >>> 8) and no larger a
  magnitude. The new accumulator therefore lies between the old one and
  256 x + (acc mod 256), and for any 16-bit x that is within
  [-2^23, 2^23 - 1]. The plan keeps the saturation as part of the arithmetic,
  and the RTL follows the plan.

Top, 27 lines and 28 branches:

- 26 of the branches and every missed line but that of ``jitter_buffer.v:74``
  are lane logic that the top's cases leave unused:
  TL_GAIN and TL_STEP writes (``lane_registers.v`` 106 to 113), the carry and
  borrow tags (``lane_sequencer.v`` 57 and 58), the rotations by 1, 2 and 3
  quarter turns (``sinc3_decimator.v`` 91 to 103), the loop filter
  (``timing_loop.v`` 113 to 187) and the saturation arms of the DC loop and
  carriers. The top cases keep the timing loop off, because the top bench
  places each lane's words on a fixed 40-cycle grid. The lane is hardened and
  has its own bench, which covers all of these but the accumulator arm above.
- ``bb_stream.v:97``, an issue of lane 7's read in the cycle of a tick end,
  happens only for a read that waited behind backpressure. The backpressure
  run's ready pattern gives such an issue for lanes 0 to 6 (line 100) but not
  for lane 7. Before the case change it was the other way round.
- ``jitter_buffer.v:74``, a word that arrives while a zero write waits behind
  a read of the same lane. It needs a lane's first word after a hold-off to
  reach the top in the one cycle where that lane's read slot meets a pending
  zero write. No run places a rejoin that exactly. The same case stands behind
  the top's surviving mutants 20 and 21.

Not checked here: coverage of the netlists, and toggle coverage, which the
command asks for only where RTL has no procedure or branch.
