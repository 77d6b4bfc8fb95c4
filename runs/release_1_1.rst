===========
Release 1.1
===========

Release 1.1 is commit 8304681. It differs from release 1.0 (f5f2b45) in the flow alone: each
routed level is extracted again as sign-off extracts it (``flow/common/extract.tcl``), and
the ECO's targets, the ECO's own timing, the lane's timing views and the hand-off's SPEFs read
that extraction (``runs/eco.rst``, ``extract-1``). The RTL, constraints, benches and sign-off
configurations are those of release 1.0. The later commits change records, documents, the pin
order check of the hand-off and its bad cases.

A fresh clone of 8304681, with ``build/`` an empty folder, ran ``make final-lane final-top
THREADS=8`` (synthesis and layout of both levels from scratch, 8 minutes), then one whole
sign-off of each level under the release bars, lane first::

    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_OPTIONS=--release

Started 05:47 UTC; the lane's run took 18 minutes and the top's 2 hours 4 minutes (ended
08:09 UTC). The checks of the project's own then ran on sign-off's netlists and SPEFs.

A first attempt gave ``SIGNOFF_OPTIONS="--record --release"``, which the command refuses
before it runs anything ("SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own"). ``runs/signoff.csv`` is therefore still release 1.0's, and
the record check compared this run's figures with it: 21 of 21 items pass at each level.

The layouts: the lane's final DEF is byte for byte release 1.0's, because nothing before its
views changed. The top was laid out again against the lane's new views; its final DEF is byte
for byte that of the development build of 9bbbc87 (``eco-3``, ``flat-5``).

Sign-off under the release bars
===============================

.. code-block:: text

   release-lane-2   SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock, frozen, macros,
                    antenna, rebuilt, levels, faults
   release-top-1    SIGNOFF FAIL fribourg_ddc (not signed off): 28 passed; failed: constrained;
                    not applicable: lock, frozen, antenna, rebuilt, faults
                    FAIL  constrained  17 of 19 items passed
                      fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0,
                        lane_clk_1, lane_clk_2, lane_clk_3, lane_clk_4 and 4 more [open: tool: ...]
                      fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk,
                        u_lane0/ring_clk, u_lane1/lane_clk, u_lane1/ring_clk, u_lane2/lane_clk
                        and 11 more [open: tool: ...]

The release bars allow nothing open, so the top's verdict is FAIL where the normal run's was
OPEN (signoff-top-6): what the release run lists is exactly the two 'tool:' rows of
``signoff/pending``, tried again here with the same message. Every other check of the top
passes, among them slack, clocks, electrical, IR, DRC, LVS, routing, equivalence, levels
(the lane's run says PASS on the same GDS and RTL) and record. The lock check is not
applicable in a clone outside the project's tree, where the lock it compares against is
absent; CI runs it in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_lane (release-lane-2)
     - fribourg_ddc (release-top-1)
   * - Setup WNS, worst corner
     - +24.2 ps (func, FF)
     - +40.4 ps (func, FF)
   * - Hold WNS, worst corner
     - +9.1 ps (FF)
     - +13.3 ps (FF)
   * - Static IR drop
     - 0.40% (2.80 mV)
     - 1.16% (8.12 mV)
   * - Power at TT, sign-off's workload
     - 21.19 mW
     - 241.05 mW (231.83 mW of it in the lanes and SRAMs)
   * - Cells
     - 34,517 synthesized, 36,530 placed
     - 15,333 synthesized, 21,164 placed; 291,312 over all levels
   * - Utilization
     - 58.0%
     - 52.2%
   * - Wire length
     - n/a
     - 372,398 um (368,554 um in release 1.0)
   * - Bench, mutants, coverage
     - 16 of 16; 28 of 30 and 19 of 20; 100% and 99.8%
     - 24 of 24; 26 of 30 and 20 of 20; 97.7% and 95.9%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Under the release bars the runs under ``[[extra_bench]]`` do not count, so the mutants that
only they catch survive here: lane 8 (scan capture) and 17 (apply close), top 20 (rejoin on
tick) and 21 (buffer sweep). The normal runs of release 1.0 caught them (30 of 30 and 28 of
30). The bars are 85% and 70%, so both levels still pass, the top at 26 of 30 with one mutant
to spare.

Checks of the project's own
===========================

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Run
     - Result
   * - Flat timing
     - ``flat-6``
     - PASS on sign-off's netlists and SPEFs of both levels, in both modes: func at SS
       (setup +24.34 ps, hold +26.16 ps) and FF (setup +40.42 ps, hold +9.12 ps); shift at SS
       (hold +13.99 ps) and FF (hold +9.12 ps). Lane 0's scan inputs, which missed in
       ``flat-4``, hold at +13.62 ps at FF. No endpoint untimed, every driver annotated
   * - Layout, lane
     - ``layout-checks-7``
     - PASS: hold buffers 0.61%, SLVT 4.1%, utilization 58.0%; lane_clk mean 543.5 ps from
       the lane pin, skew 14.7 ps; capture group within 16.1 ps of its schedule
   * - Layout, top
     - ``layout-checks-8``
     - PASS: hold buffers 1.13%, SLVT 1.7%, utilization 52.2%, channels 11.66 um; core_clk
       mean 353.4 ps, 317.2 to 382.9 ps, skew 65.7 ps; SRAM pins within 10.7 ps of their
       schedule; lane_clk at the lane pins 36.1 to 38.4 ps; ring_clk 57.7 ps and scan_clk
       23.7 ps apart across the lane pins
   * - Scan shift
     - ``scan-6``
     - PASS on sign-off's final netlists: the lane (9,328 scan flops on 4 chains), the top with
       a stand-in lane (3,887) and the whole hierarchy (78,479 on 4 chains); every bad case is
       rejected by its verdict
   * - Idle over full load
     - ``power-4``
     - PASS at SS on sign-off's netlists and SPEFs (every driver annotated from the
       simulation): lane idle 1.246 mW over full load 17.198 mW = 7.2%; top with the lane's
       netlist in all eight lanes 14.163 mW over 138.069 mW = 10.3% (release 1.0's layout
       before the release read 9.2%, ``power-2``); SRAMs apart, estimated at 40 mW full load
   * - Hand-off
     - ``handoff-3``, ``handoff-4``
     - ``handoff-3`` (the check of 8304681): views written, parasitics and GDS read back PASS,
       pin order FAIL on six of lane 0's word pins that reach their receiver through repair
       buffers; ``handoff-4`` (the check of 6d91725, on the same build): PASS
       (``runs/handoff.rst``)
   * - Pictures
     - ``pictures-3``
     - ``runs/images/fribourg_ddc_route.png`` redrawn from the top's final DEF; the lane's
       picture came out unchanged

The layout checks read sign-off's SS SPEF of each level. The clock figures of the top differ
from release 1.0's (``layout-checks-5``: core_clk mean 344.2 ps, skew 57.2 ps), which read
the router's extraction; that older layout was not measured again with sign-off's SPEF.

CI
==

A rehearsal of ``.ci/run`` on a fresh clone of 4fd3c89, with an empty HOME and only PATH set,
printed "5 passed, 0 failed" in 23.3 minutes (``ci-4``), while the top's sign-off ran beside
it.
