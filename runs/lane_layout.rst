=======================
Lane layout, first pass
=======================

The lane went from the netlist of RTL d4cdc11 through floorplan, scan, placement, clock tree
and routing in one flow (``make final-lane THREADS=8``, flow of 5b0f1bb, run
``lane-route-2``), and sign-off read the result. The routing stage repairs setup at SS and hold at SS and FF on global routes,
routes M2 to M6, fills, and extracts with the kit's rules. The whole flow takes about a minute
and a quarter.

Sign-off runs
=============

``signoff-lane-1`` was the first whole run, on the first routed lane (``lane-route-1``,
before the reset bypass). It failed five checks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Seen
     - Cause and fix
   * - crossings
     - 1,623 unlisted crossings, lane_rst_n reaching about 600 registers
     - Synthesis wrote the reset synchronizer's test_mode mux as AO222 with a consensus term
       that case analysis can't block. The bypass is now an explicit AO22 and inverter
       (d4cdc11), and the lane's crossings are listed (a39187f).
   * - electrical
     - 17 ports meet logic with no buffer
     - Data ports get buffers at placement (5b0f1bb).
   * - slack
     - shift hold -297 ps (lane_data into the late capture registers) and -60 ps on 934
       settings-to-shadow paths
     - No D pin is sampled while shifting; the shift SDC cuts those hold checks and treats
       the functional inputs as asynchronous in that mode (a39187f, plan section Shift
       timing).
   * - constrained
     - 24 clocked ports with hold cut
     - Same cause as the shift hold; the inputs are now asynchronous in shift mode.
   * - record
     - no row in runs/signoff.csv
     - Recorded by ``signoff-lane-2``.

``signoff-lane-2`` ran on the layout of d4cdc11 and the constraints and configuration of
a39187f: **SIGNOFF PASS ddc_lane**, 27 checks passed, 7 not applicable (frozen, macros,
antenna, rebuilt, levels, faults, record). From its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ddc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff-lane-2)
     - Value
     - Note
   * - Setup WNS
     - +19.7 ps (FF), +22.5 ps (SS)
     - func mode
   * - Hold WNS
     - +9.5 ps (FF), +23.8 ps (SS)
     - func and shift
   * - Cells
     - 34,522 synthesized, 36,838 placed
     -
   * - Cell area, core, utilization
     - 6,236 um2, 10,295 um2, 61.0%
     - over 58% by 3 points
   * - Power (TT, workload)
     - 21.57 mW
     -
   * - IR drop
     - 0.70% (4.9 mV)
     - limit 0.75%, fed from the lane's M6 pins
   * - lane_clk mean arrival (SS)
     - 545.7 ps from the lane pin
     -
   * - Router violations, DRC
     - 0, 0
     - 13,908 markers in rules that stock blocks break are not judged

Own checks on the same layout (``make check-layout LEVEL=ddc_lane``, with sign-off's SS
SPEF): hold buffers 525 cells, 0.65% of cell area; SLVT 3.2% of cells; utilization 61.0%,
which fails the 58% target; lane_clk 8,335 sinks at 535.4 to 548.4 ps (mean 541.3 ps,
skew 13.0 ps) and the capture group within 10.0 ps of its schedule.

Second pass
===========

Two findings of this pass change the lane, at the same RTL (``lane-route-3``, flow 2610bd4):

- The outline is fixed at 85.104 x 131.76 um from the measured 6,280 um2 of cells and taps,
  which gives 58% at routing.
- The extracted tree came 23 ps earlier than the placement estimate that the tree stage
  aims by, and the top adds about 7 ps of wire, so the mean sat at about 548 ps from the top
  pin instead of 595 ps. The root delay now aims at 611 ps from the lane pin.

``signoff-lane-3`` read ``lane-route-3``: **SIGNOFF PASS ddc_lane**, 27 checks passed, the
same 7 not applicable. Setup WNS +24.1 ps and hold WNS +9.9 ps, both at FF; 36,737 placed
cells, 58.3% utilization, 21.38 mW, IR drop 0.36%; sign-off's lane_clk mean at SS 560.6 ps
from the lane pin. The own checks on the same layout with the router's SPEF
(``layout-checks-1``): hold buffers 534 cells, 0.66%; SLVT 3.4%; utilization 58.3%;
lane_clk 550.1 to 568.0 ps (mean 558.6 ps, skew 17.8 ps), which with the top's 36 to 39 ps is
595 to 597 ps from the top pin; the capture group 849.7 to 854.4 ps against its schedule of
863.6 ps.

The shift SDC named the synchronizer first stages by path in this run; they are named by
cell since d1d7513, which matches the same pins at the lane (run ``lane-sdc-1`` below).

Third pass
==========

The flow now repairs slew with the case ports free (ebfa36b), which found the top's scan_en
branch over its limit. The lane was laid out again with it (``lane-route-4``, flow ebfa36b,
RTL d4cdc11) and its views gained shift-mode Liberty at SS and FF for the top's ECO stage
(a251854). The lane's own scan_en tree needed no change: with the case ports free the route
stage's report lists no slew or capacitance violator.

``signoff-lane-4`` read ``lane-route-4``: **SIGNOFF PASS ddc_lane**, 27 checks passed, the
same 7 not applicable, in 22 minutes on eight jobs (``signoff run signoff/ddc_lane.toml -j 8
--record``). Setup WNS +24.2 ps (func, SS), hold WNS +9.86 ps (FF), 21.38 mW at TT, IR drop
0.36% (2.53 mV), 37,861 timed endpoints, 145,843 um of wire. Excerpt::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ddc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own checks on the same layout with the router's SPEF (``layout-checks-2``, ``make
check-layout LEVEL=ddc_lane DB=build/ddc_lane/final/final.odb
SPEF=build/ddc_lane/route/ddc_lane.spef``): hold buffers 534 cells, 0.66%; SLVT 3.4%;
utilization 58.3%; lane_clk 550.2 to 568.2 ps (mean 558.7 ps, skew 17.9 ps); the capture
group 849.8 to 854.5 ps against its schedule of 863.7 ps, 13.9 ps off at worst.

The lane's GDS was merged again after ``signoff-lane-4`` (the same DEF, a new time stamp in the
file), which the top's check of the lane's run compares by hash. The merge now writes no time
stamps (e402595), and ``signoff-lane-5`` read the same ``lane-route-4`` with that GDS:
**SIGNOFF PASS ddc_lane**, 27 checks passed, the same figures as ``signoff-lane-4`` (setup
+24.2 ps, hold +9.86 ps, 21.38 mW, IR drop 0.36%), in 10 minutes on twelve jobs.
