===========
Release 1.3
===========

Release 1.3 lowers the lane's full-load power without changing what the block does
(``power_recovery.rst``), removes the top's last open values from its equivalence
reference (``equivalence.rst``), writes hand-off SDCs that source nothing
(``handoff.rst``) and adds a comparison of the lane's views with flat timing
(``view_timing.rst``). Its runs under the release bars have not been made yet. This
record holds the normal runs of the candidate.

Candidate a8e65cc
=================

A fresh clone of a8e65cc, with ``build/`` an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_OPTIONS=--record

which built both levels from synthesis to GDS and ran one whole sign-off of each, lane
first. It started at 00:21 UTC and ended at 02:47 UTC: the lane's run took about 20
minutes and the top's 1 hour 55 minutes, beside the project's own checks.

.. code-block:: text

   signoff-lane-9   SIGNOFF PASS ddc_lane: 26 passed; not applicable: lock, frozen, macros,
                    antenna, rebuilt, levels, faults, record
   signoff-top-8    SIGNOFF OPEN fribourg_ddc (not signed off): 27 passed; open: constrained;
                    not applicable: lock, frozen, antenna, rebuilt, faults, record
                    OPEN  constrained  17 of 19 items passed
                      fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0,
                        lane_clk_1, lane_clk_2, lane_clk_3, lane_clk_4 and 4 more [open: tool: ...]
                      fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk,
                        u_lane0/ring_clk, u_lane1/lane_clk, u_lane1/ring_clk, u_lane2/lane_clk
                        and 11 more [open: tool: ...]

Record is not applicable in a run that writes it; the 19 figures of each level went to
``runs/signoff.csv``, committed after the run. Lock is not applicable in a clone outside
the project's tree; CI runs it in place (``signoff lock``: LOCK PASS). The top's two open
items are its 'tool:' rows, with the same messages as in every run since sign-off 1.6d.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_lane (signoff-lane-9)
     - Release 1.2 (release-lane-3)
     - fribourg_ddc (signoff-top-8)
     - Release 1.2 (release-top-2)
   * - Setup slack, worst corner
     - +17.3 ps (func SS)
     - +24.2 ps
     - +39.5 ps (func FF)
     - +40.4 ps
   * - Hold slack
     - +9.2 ps (FF)
     - +9.1 ps
     - +13.2 ps (FF)
     - +13.3 ps
   * - Power, TT, workload run
     - 14.68 mW
     - 21.19 mW
     - 188.92 mW
     - 241.05 mW
   * - Static IR drop, worst rail
     - 0.33%
     - 0.40%
     - 0.97%
     - 1.16%
   * - Synthesized cells
     - 32,616
     - 34,517
     - 15,340
     - 15,333
   * - Cell area
     - 6,232.2 um2
     - 6,182.9 um2
     - 3,039.5 um2
     - 3,023.0 um2
   * - Throughput
     - 39.97 cycles per word
     - 39.97
     - 4.00 cycles per word
     - 4.00
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 100% and 99.8%
     - 97.8% and 96.0%
     - 97.8% and 96.0%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The final DEF and GDS of both levels and the lane's sign-off netlist are byte for byte
those of the development build of the same inputs (lane-route-5, top-route-5), and the
lane's sign-off SPEF differs only in its date line. The project's own checks ran on that
build, with the lane's sign-off netlist and SPEFs from signoff-lane-8 and the top's from
top-dev-1 (sign-off ``--only slack,electrical,clocks`` on the same layout).

Checks of the project's own
===========================

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Check
     - Run
     - Result
   * - Flat timing
     - ``flat-9``
     - PASS: func SS setup +17.35 ps, hold +26.08 ps; func FF setup +39.45 ps, hold +9.37 ps;
       shift SS hold +23.67 ps; shift FF hold +9.37 ps; no endpoint untimed. ``flat-8``, with
       the flat timing script before the view comparison's hand-over, gave the same table
   * - Scan shift
     - ``scan-9``
     - PASS: the lane (9,338 scan flops on 4 chains) and the whole hierarchy (78,559); every
       bad case rejected
   * - Layout targets
     - ``layout-checks-12``, ``-13``
     - PASS: hold buffers 1.15% and 1.82%, SLVT 5.1% and 1.7%, utilization 58.4% and 52.2%;
       lane_clk 593.8 to 596.5 ps from the top pin, skew 15.8 ps; capture group within 12.1 ps;
       core_clk mean 355.6 ps, skew 58.0 ps, SRAM pins within 17.2 ps
   * - Hand-off
     - ``handoff-7``
     - PASS: views of both levels read back, twelve SDCs that source nothing with no endpoint
       differing from the project's SDC
   * - Lane views against flat timing
     - ``view-flat-2``
     - FAIL: the views are optimistic by up to +515.27 ps in setup and +13.41 ps in hold at SS
       (``view_timing.rst``); listed in ``signoff/pending``
   * - Idle over full load
     - ``power-lane-ratio-1``, ``power-6``
     - the lane PASS at 9.6%; the top as given in ``power_recovery.rst``
   * - CI
     - ``ci-9``, ``ci-10``
     - "5 passed, 0 failed" in 19.7 minutes, a fresh clone of f63cbb1 with an empty HOME;
       ``ci-10`` the same in 18.2 minutes at 73d0daa

Not yet run
===========

- The release bars on both levels (``make signoff-release``), which judge the release.
- The checks above again on the clean build of the release commit; they ran on a
  development build of equal layouts.
