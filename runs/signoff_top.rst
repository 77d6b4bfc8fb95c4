==============
Top sign-off
==============

Run ``signoff-top-2``: ``signoff run signoff/fribourg_ddc.toml -j 8 --record`` on
``top-route-3`` (RTL d4cdc11, flow 2610bd4, configuration d1d7513), with the lanes by the
views and GDS of ``lane-route-3`` and the lane's passing run ``signoff-lane-3``. The run
reads the layout flat, eight lanes included, and took about 140 minutes on eight jobs.

The first attempt, ``signoff-top-1`` on ``top-route-1``, was stopped after its structure check
failed on two counts, both fixed before this run: the top's four lockup latches were not listed
under ``[[allow]]``, and the chain head's net kept the name of ``scan_out``, which the netlist
wrote as a second driver of each port (2610bd4).

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  power        13 of 13 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 41 pins over; worst u_bb_stream/entry[6][86]$_DFFE_PP_/SE 0.3462 ns (at most 0.32)
           fail slew/shift/SS: 41 pins over; worst u_bb_stream/entry[6][86]$_DFFE_PP_/SE 0.3462 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   OPEN  constrained  17 of 19 items passed
           fail input_delay/shift: 9 inputs have no set_input_delay [open: tool: ...]
           fail clock/shift: 16 register clock pins have no clock [open: tool: ...]
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL fribourg_ddc (not signed off): 27 passed; failed: electrical; open: constrained;
     not applicable: frozen, antenna, rebuilt, faults, record

Timing, worst slack over both modes (sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +48.8 (func)
     - +29.2
   * - TT
     - +135.2 (func)
     - +18.5
   * - FF
     - +41.3 (func)
     - +10.2

Electrical fails on one scan_en branch: a BUFx2 (``rebuffer332``) drives 39 SE pins of the
baseband FIFO's entries, which reach 346 ps of slew at SS against the 320 ps limit. The flow
holds scan_en by case analysis, so repair never priced that net. The fix is to leave scan_en
free of case analysis while the flow repairs slew, or to size the branch in an ECO; neither
was run in this pass. The two constrained items in shift mode are a fault of the command
(pending, 'tool:'), with flat timing standing in.

Other figures: 15,352 synthesized and 20,915 placed cells of the top's own, 291,371 cells over
all levels, 52.2% utilization, 243.4 mW at TT (233.3 mW of it in the lanes and SRAMs), IR drop
1.25% (8.75 mV) against 2.25%, no DRC or router violation, 373,692 um of wire.

The electrical rows were added to the pending list while the run went on, after its
electrical check had read the list, so the run prints FAIL; with the rows its verdict is open.

The static drop figure of this run feeds the grid over the top's pins: the plan's bump points
were added to the configuration after the run had read it, and no run with them was made.

Third pass (signoff-top-5)
==========================

The flow now repairs slew with scan_en free of case analysis (ebfa36b), and the top gains an ECO
stage timed in shift mode with the lane's shift views, which puts 11 hold buffers in front of
lane 0's scan inputs (4f080bb). Run ``signoff-top-5``: ``signoff run signoff/fribourg_ddc.toml
-j 12 --record`` on that layout (``top-route-4`` with its ECO stage, RTL d4cdc11), with the lanes
by the views and GDS of ``lane-route-4`` and the lane's passing run ``signoff-lane-5``, in 108
minutes. Two earlier runs on the layout without the ECO were stopped: ``signoff-top-3`` once its
electrical check had passed every pin and failed only on the two slew rows, then stale in the
pending list, and ``signoff-top-4`` after 47 minutes, when flat timing had found the scan_in
entry that the ECO now mends.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  mutants      3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6901 % (at most 2.25), 25.8 mV at u_lane7 (736.344, 70.557)
           fail drop/VSS: 3.4129 % (at most 2.25), 23.9 mV at u_lane1 (155.736, 70.173)
   OPEN  constrained  17 of 19 items passed
           fail input_delay/shift: 9 inputs have no set_input_delay [open: tool: ...]
           fail clock/shift: 16 register clock pins have no clock [open: tool: ...]
   PASS  routing      5 of 5 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL fribourg_ddc (not signed off): 27 passed; failed: ir; open: constrained;
     not applicable: frozen, antenna, rebuilt, faults, record

Timing, worst slack over both modes (sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +45.4 (func)
     - +32.1
   * - TT
     - +135.4 (func)
     - +19.5
   * - FF
     - +41.4 (func)
     - +10.8

Electrical passes on every pin: the worst slew at SS is 143.9 ps against 320 ps. The two
constrained items in shift mode fail as before: they were tried again with this run and stay
a fault of the command (pending, 'tool:'), with flat timing (``flat-3``, PASS) standing in.

The static drop fails with the plan's bumps, each taken as one feed point on its M9 strap: 3.69%
on VDD and 3.41% on VSS against 2.25%, worst inside lanes 7 and 1. A point crowds a bump's whole
current into one spot of the 1.6 um M9 strap. The configuration now feeds each bump over a pad
of 16 um along its strap (``flow/fribourg_ddc/bump_sources.py``; the plan gives no pad size).

Other figures: 15,352 synthesized and 21,372 placed cells of the top's own, 291,371 cells over all
levels, 52.2% utilization, 242.99 mW at TT (233.34 mW of it in the lanes and SRAMs), core_clk
mean arrival 417.8 ps at SS, no DRC or router violation, 372,581 um of wire, 18,436 timed
endpoints.

Run ``signoff-top-ir-1``: ``signoff run signoff/fribourg_ddc.toml -j 12 --only ir`` at e0c3b94 on
the same layout, with each bump fed over its 16 um pad, in 32 minutes (it runs the power check's
workload first). SIGNOFF FAIL, as any partial run that fails::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.4657 % (at most 2.25), 17.3 mV at u_lane1 (155.736, 70.173)

VDD reads 2.19% (15.3 mV) and passes. VSS still misses and stands in ``signoff/pending``; its
worst point lies inside lane 1. Where the current crowds between the bumps and the lanes' pins
was not traced in this pass.

Run ``tool-retry-1``: the constrained check alone, ``signoff run signoff/fribourg_ddc.toml -j 8
--only constrained --out build/signoff/fribourg_ddc.tool-retry``, sign-off 1.6d, at 3f30041 in
the release 1.2 build (63130dd's layouts; the two commits differ in records and documents
alone), in 39 minutes. It retries the two 'tool:' rows with the committed configuration.
SIGNOFF PARTIAL, as any run with ``--only``; excerpt, with the pending reasons cut::

   OPEN  constrained  17 of 19 items passed, 2333 s
           fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0, lane_clk_1,
             lane_clk_2, lane_clk_3, lane_clk_4 and 4 more [open: tool: ...]
           fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk,
             u_lane0/ring_clk, u_lane1/lane_clk, u_lane1/ring_clk, u_lane2/lane_clk and 11 more
             [open: tool: ...]
   figures: timed_endpoints=18444

The messages are those of signoff-top-7 and release-top-2: the rows stay a fault of the
command, and flat shift-mode timing (``flat-7``, PASS) stands in.
