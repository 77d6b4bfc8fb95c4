===========================
Scan shift of the hierarchy
===========================

Run ``scan-1``: ``make check-scan BUILD=build/scan_h THREADS=3``, which built
both levels from the RTL of d4cdc11 up to placement (the lane also through its
clock tree and routing, whose views the top places) and then shifted a pattern
through every chain of three netlists:

- the placed lane alone,
- the placed top with a stand-in lane (``checks/scan_shift_lane.v``, one scan
  flop per chain behind its own clock mux),
- the placed top with the placed lane's netlist in all eight places, so that
  each chain runs from the top's ``scan_in`` to its ``scan_out`` through every
  lane.

Before any simulation the check follows each chain back from ``scan_out``
through the netlists, and fails on a cut, a loop, a net with two drivers, a flop
on no chain, a chain that does not pass lanes 0 to 7 in turn and then the top's
own segment, a ``scan_out`` of any partition that is not driven by a
rising-edge flop, and a lockup latch that does not stand between two clock trees
of one partition. A clock tree is taken to be the first cell behind a
register's clock pin that is not a buffer, inverter or clock gate, which is the
output of each ``clock_mux``.

Run ``scan-3`` repeated the three shifts on the routed netlists of this pass: ``make
check-scan-lane check-scan-top check-scan-hierarchy THREADS=4
LANE_NETLIST=build/ddc_lane/route/ddc_lane.v TOP_NETLIST=build/fribourg_ddc/eco/fribourg_ddc.v``
(``lane-route-4`` and the top's ECO stage of ``top-route-4``, RTL d4cdc11). All three pass::

    scan_shift: PASS ddc_lane, 9328 scan flops on 4 chains
    scan_shift: PASS fribourg_ddc, 3887 scan flops on 4 chains
    scan_shift: PASS fribourg_ddc, 78479 scan flops on 4 chains

The hierarchy took 19,884 shift cycles, built in 406 s and ran in 11.2 s.

Run ``scan-4`` repeated them once the top's ECO stage had put hold buffers in front of lane
0's scan inputs (4f080bb), with ``TOP_NETLIST=build/fribourg_ddc/eco/fribourg_ddc.v`` and
``THREADS=3``: the same three PASS lines, 78,479 scan flops on 4 chains through all eight
lanes, 19,884 shift cycles. The figures below are those of ``scan-1``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan flops per chain
     - Lockup latches per chain
     - Shift cycles
     - Build, run (s)
   * - lane
     - 2,331, 2,332, 2,332, 2,333
     - 1
     - 2,589
     - 46, 0.1
   * - top with stand-in lanes
     - 971, 972, 972, 972 (963 or 964 own and one in each lane)
     - 1
     - 1,228
     - 23, 0.1
   * - top with eight lanes
     - 19,611, 19,620, 19,620, 19,628
     - 9
     - 19,884
     - 217 to 261, 11 to 17

The shift cycles are the longest chain plus 256 compared bits. The times
varied with the load of the machine over three repetitions, and the whole
target took 8 minutes including the layout of both levels. Each chain is laid
out as the plan's Scan section asks::

    scan_shift: chain 1 in ddc_lane: u_ring_clk_mux/u_out 246, lockup latch, u_lane_clk_mux/u_out 2086
    scan_shift: chain 1 in fribourg_ddc: u_core_clk_mux/u_out 928, lockup latch, u_ring_clk_mux/u_out 36
    scan_shift: structure of fribourg_ddc passes: 78479 scan flops on 4 chains, 36 lockup latches each
      between two clock trees of one partition, 36 scan_out ports each driven by a rising-edge flop
    scan_shift: PASS fribourg_ddc, 78479 scan flops on 4 chains

Every lane-to-lane hop and the hop from lane 7 into the top's core_clk segment
run flop to flop. The last flop of every chain is a ring_clk register of the
top's register block, next to the west pins.

The same check passed on the older placed lane and top of runs lane-cts-trial
and top-place-1 (chains of 964 or 965 own flops), and on the hierarchy with
the lane's routed netlist, which holds about 145,000 filler and tap cells
(224 s to build, 9.8 s to run).

Each mode was seen to fail on a bad input, by its verdict:

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - Verdict
   * - ``ddc_lane_cut``
     - lane, and inside the control top
     - chain 2 is cut: the scan input of u_lane7/last_2 is open
   * - ``ddc_lane_enable``
     - lane, and inside the control top
     - chain 1: 115 of 256 bits wrong after 27 cycles
   * - ``fribourg_ddc_latch``
     - top
     - scan_out[0] is driven by scan_lockup_0 (DLLx1_ASAP7_75t_R), not by a
       rising-edge flop
   * - ``fribourg_ddc_lockup``
     - top
     - core_1_b (u_core_clk_mux_out) feeds ring_1 (u_ring_clk_mux_out) without
       a lockup latch
   * - ``fribourg_ddc_order``
     - top
     - chain 2 passes u_lane0, u_lane1, u_lane2, u_lane4, u_lane3, ...
   * - ``fribourg_ddc_enable``
     - top
     - chain 0: 125 of 256 bits wrong after 11 cycles
   * - ``fribourg_ddc_twice``
     - top
     - chain 3 reaches net scan_out[3], which u_lane7 and ring_3 drive together

The top's cases are small netlists written by ``checks/scan_shift_cases.py``,
which also writes a faultless control top that must pass. The make target
compares the committed cases with the generator's output.

- The simulation runs without delays in two states, so it shows connections,
  scan enables, clock muxes and polarity, not hold, skew or unknown values.
  Shift timing is left to the sign-off timing in shift mode.
- The bench's C++ is built without optimization. That took the hierarchy's
  build from 326 s to 217 s and its run from 4.5 s to 10.8 s.
- The whole hierarchy needs 3.4 GB in the simulator's build.
