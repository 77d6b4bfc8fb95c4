===========
Release 1.0
===========

Release 1.0 is commit f5f2b45. A fresh clone of it, with ``build/`` an empty folder, ran
``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_OPTIONS=--record``: synthesis and layout of
both levels from scratch (about 6 minutes), then the whole sign-off of the lane and of the top.
The checks of the project's own ran afterwards on those layouts. Started 00:41 UTC, the top's
sign-off ended at 03:19 UTC.

Sign-off
========

.. code-block:: text

   signoff-lane-6   SIGNOFF PASS ddc_lane: 26 passed; not applicable: lock, frozen, macros,
                    antenna, rebuilt, levels, faults, record
   signoff-top-6    SIGNOFF OPEN fribourg_ddc (not signed off): 27 passed; open: constrained;
                    not applicable: lock, frozen, antenna, rebuilt, faults, record
                    OPEN  constrained  17 of 19 items passed
                      fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0, ...
                      fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk, ...

The lock check is not applicable in a clone outside the project's tree, where the lock it
compares against is absent; CI runs it in place. The top's only open items are the two
'tool:' rows of ``signoff/pending``: the command's ``[[macro]]`` takes one Liberty view per
corner for every mode, so the top's shift mode sees the lanes' clock pins through their func
view. Flat timing in shift mode stands in for them (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_lane (signoff-lane-6)
     - fribourg_ddc (signoff-top-6)
   * - Setup WNS, worst corner
     - +24.2 ps (func, FF)
     - +40.3 ps (func, FF)
   * - Hold WNS, worst corner
     - +9.1 ps (FF)
     - +12.3 ps (FF)
   * - Static IR drop
     - 0.40% (2.80 mV)
     - 1.16% (8.12 mV)
   * - Power at TT, sign-off's workload
     - 21.19 mW
     - 240.91 mW (231.83 mW of it in the lanes and SRAMs)
   * - Cells
     - 34,517 synthesized, 36,530 placed
     - 15,333 synthesized, 20,797 placed; 291,312 over all levels
   * - Utilization
     - 58.0%
     - 52.2%
   * - Bench, mutants, coverage
     - 16 of 16; 30 of 30 and 19 of 20; 100% and 99.8%
     - 24 of 24; 28 of 30 and 20 of 20; 97.8% and 96.0%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The top's run took 2 hours 10 minutes on twelve jobs; its routing check alone took 130 minutes.

Release bars
============

``signoff run signoff/ddc_lane.toml --release`` on the same layouts (``release-lane-1``):
SIGNOFF PASS ddc_lane, 27 passed. The lane passes the release bars.

``signoff run signoff/fribourg_ddc.toml --release`` was started after the lane's and stopped
after a minute: a whole top run takes over two hours and would have ended after this pass had
to close. It was not run. By the normal run, what it would list is the open check,
constrained, on the two 'tool:' rows, which the release bars do not allow.

Checks of the project's own
===========================

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Run
     - Result
   * - Flat timing
     - ``flat-4``
     - **FAIL** in shift mode: func passes at SS (setup +24.34 ps, hold +26.16 ps) and FF
       (setup +41.82 ps, hold +9.12 ps); shift misses hold on two chain heads in lane 0,
       ``scan_in[3]`` to ``u_lane0/u_registers/coefficient_word[16].stored[14]/SI``, at
       -2.74 ps (SS) and -5.88 ps (FF), 8.10 ps TNS at FF. No endpoint is untimed, and every
       driver is annotated. The ECO stage aimed at these inputs through the lane's shift view,
       which reads them about 20 ps better than flat timing (+19.58 ps at SS and +14.43 ps at
       FF after its buffers). Listed in ``signoff/pending``.
   * - Layout, lane
     - ``layout-checks-4``
     - PASS: hold buffers 0.61%, SLVT 4.1%, utilization 58.0%; lane_clk mean 543.0 ps from
       the lane pin, skew 14.8 ps; capture group within 16.7 ps of its schedule
   * - Layout, top
     - ``layout-checks-5``
     - PASS: hold buffers 1.07%, SLVT 1.7%, utilization 52.2%, channels 11.66 um; core_clk
       mean 344.2 ps, 316.6 to 373.8 ps, skew 57.2 ps; SRAM pins within 18.3 ps of their
       schedule; lane_clk at the lane pins 36.4 to 38.6 ps; ring_clk 55.4 ps and scan_clk
       13.3 ps apart across the lane pins
   * - Scan shift
     - ``scan-5``
     - PASS on sign-off's final netlists: the lane (9,328 scan flops on 4 chains), the top with
       a stand-in lane (3,887) and the whole hierarchy (78,479 on 4 chains, 19,884 shift
       cycles); every bad case is rejected by its verdict
   * - Idle over full load
     - ``power-3``
     - lane PASS: idle 1.246 mW over full load 17.198 mW at SS = 7.2%, on sign-off's netlist
       and SPEF. The routed top's run (lanes included, SRAMs estimated apart) had not ended when
       this record was written; its last figure stands in ``runs/power_ratio.rst``
       (``power-2``, 9.2%, on the layout before release 1.0)
   * - Hand-off
     - ``handoff-2``
     - PASS: both levels' views written and read back (every driver with loads annotated at SS,
       TT and FF; each GDS's top cell at its LEF's size with all 181 and 313 pins; the pin
       orders agree). The first read-back failed because ``doc/pin_order.rst`` still gave the
       old grid's strap count (31 M9 straps a rail, now 62); ``make pin-order`` wrote it again
       from these layouts
   * - Pictures
     - ``pictures-2``
     - ``runs/images/fribourg_ddc_route.png`` and ``ddc_lane_route.png`` redrawn from the
       final DEFs of this run

The first pass of the scan, power and layout checks was started with ``THREADS=4``. The layout
stages' content stamps record the thread count, so make rebuilt the lane's stages up to its
views and the top's up to placement at four threads before the disk filled and the checks
stopped. The final layouts, which sign-off had judged, were not touched: the lane's route
stage came out byte for byte equal to its final DEF. The checks were then run again with
``THREADS=8``, with the netlists and SPEFs that sign-off wrote, and with ``make -o`` on the
final GDS and the lane's views for the hand-off, so that nothing was rebuilt.

CI
==

A rehearsal of ``.ci/run`` on a fresh clone of ae053b6 (the release's code; the later commits
change only records and documents), with an empty HOME and only PATH set, printed
"5 passed, 0 failed" in 24.6 minutes, while the top's sign-off ran beside it.
