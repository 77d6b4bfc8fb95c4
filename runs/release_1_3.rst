===========
Release 1.3
===========

Release 1.3 is commit df43b52. It lowers the lane's full-load power without changing what
the block does (``power_recovery.rst``), removes the top's last open values from its
equivalence reference (``equivalence.rst``), writes hand-off SDCs that source nothing
(``handoff.rst``) and adds a comparison of the lane's views with flat timing
(``view_timing.rst``). Its RTL changes are 290c849 (lane) and 9bc140d (top); the rest of the
inputs that the layouts read are those of release 1.2 apart from the top's lane views, which
follow the new lane.

A fresh clone of df43b52, with ``build/`` an empty folder, ran::

    make signoff THREADS=8 SIGNOFF_THREADS=10
    make signoff-release THREADS=8 SIGNOFF_THREADS=8

The first built both levels from synthesis to GDS (about 5 minutes) and ran one whole
normal sign-off of each, lane first; the second ran both levels again under the release bars
on the same build. The checks of the project's own then ran on that build, with sign-off's
netlists and SPEFs of the normal runs, beside the release runs.

A first clone of the same commit was abandoned: its ``make handoff THREADS=4``, started
beside the top's normal run, found the layouts' stamps recorded at eight threads and built
both levels again underneath the running sign-off. Its runs are not counted. The README now
says that every target that depends on a layout takes the layouts' ``THREADS``.

Sign-off
========

.. code-block:: text

   signoff-lane-10  (normal)   SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock, frozen,
                               macros, antenna, rebuilt, levels, faults
   signoff-top-9    (normal)   SIGNOFF OPEN fribourg_ddc (not signed off): 28 passed; open:
                               constrained; not applicable: lock, frozen, antenna, rebuilt, faults
   release-lane-4   (release)  SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock, frozen,
                               macros, antenna, rebuilt, levels, faults
   release-top-3    (release)  SIGNOFF FAIL fribourg_ddc (not signed off): 28 passed; failed:
                               constrained; not applicable: lock, frozen, antenna, rebuilt, faults

The whole ``make signoff`` took 4,406 s: the build, 11.5 minutes for the lane's run and
about 58 for the top's, on ten jobs. Under the release bars the lane took 9.5 minutes and
the top 64, on eight jobs beside the checks below. In every top run constrained is short of
exactly the two 'tool:' rows in the top's shift mode, with the messages of every run since
sign-off 1.6d:

.. code-block:: text

   fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0, lane_clk_1,
     lane_clk_2, lane_clk_3, lane_clk_4 and 4 more [open: tool: ...]
   fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk, u_lane0/ring_clk,
     u_lane1/lane_clk, u_lane1/ring_clk, u_lane2/lane_clk and 11 more [open: tool: ...]

The command's ``[[macro]] lib`` takes one Liberty view per corner for every mode, and the
lane's view per corner is its func view. Flat timing in shift mode stands in (``flat-10``
below). The lock check is not applicable in a clone outside the project's tree; CI runs it in
place. The record check compared each run with ``runs/signoff.csv``, renewed from the
candidate's runs of the same inputs (``signoff-lane-9``, ``signoff-top-8``): 21 of 21 items
pass in each of the four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_lane (signoff-lane-10, release-lane-4)
     - Release 1.2 (release-lane-3)
     - fribourg_ddc (signoff-top-9, release-top-3)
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

Each figure equals that of the candidate's runs of the same inputs before the machine was
replaced (``signoff-lane-9``, ``signoff-top-8``).

Checks of the project's own
===========================

On the same build, sign-off's netlists and SPEFs of ``signoff-lane-10`` and
``signoff-top-9``:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Run
     - Result
   * - Flat timing
     - ``flat-10``
     - PASS: func SS setup +17.35 ps, hold +26.08 ps; func FF setup +39.45 ps, hold +9.37 ps;
       shift SS hold +23.67 ps; shift FF hold +9.37 ps; no endpoint untimed, every driver
       annotated. 304 to 393 s a session, four side by side at ``THREADS=4``; the same table
       as ``flat-9``
   * - Scan shift
     - ``scan-10``
     - PASS on sign-off's final netlists (``LANE_NETLIST`` and ``TOP_NETLIST`` set to them):
       the lane (9,338 scan flops on 4 chains), the top with a stand-in lane (3,887) and the
       whole hierarchy (78,559 on 4 chains, 19,900 shift cycles); every bad case rejected by
       its verdict. 211 s
   * - Idle over full load
     - ``power-7``
     - PASS at SS on sign-off's netlists and SPEFs: lane idle 1.162 mW over full load
       12.094 mW = 9.6% (``make check-power-lane``, 374 s); top with the lane's netlist in all
       eight lanes 13.446 mW over 96.620 mW = 13.9%, SRAMs apart (``make check-power-top``,
       51 minutes at ``THREADS=2``). Both equal ``power-lane-ratio-1`` and ``power-6``
   * - Layout, lane
     - ``layout-checks-14``
     - PASS: hold buffers 970 cells, 1.15%; SLVT 5.1% (1,783 of 35,187 cells); utilization
       58.4%; lane_clk mean 557.5 ps from the lane pin, skew 15.8 ps; capture group 850.4 to
       854.3 ps against 862.5 ps, within 12.1 ps
   * - Layout, top
     - ``layout-checks-15``
     - PASS: hold buffers 659 cells, 1.82%; SLVT 1.7% (355 of 21,024); utilization 52.2%,
       seven channels of 11.66 um; core_clk mean 355.6 ps, 318.7 to 376.7 ps, skew 58.0 ps;
       SRAM pins 258.4 to 282.7 ps, within 17.2 ps of 275.6 ps; lane_clk means 593.8 to
       596.5 ps per lane from the top pin, skew 15.8 ps; ring_clk 50.2 ps and scan_clk 19.8 ps
       apart across the lane pins. ``make check-layout-bad``: each of its five cases rejected
   * - Hand-off
     - ``handoff-8``
     - PASS in 172 s at ``THREADS=8``: every driver with a load annotated at SS, TT and FF in
       both netlists; both GDS at their LEF's size with every pin and label; pin orders agree,
       1040 of 1040 north pins reached by their receiver's wire, none through a buffer; twelve
       SDCs that source nothing, each read without the helper with 0 rows differing from the
       project's SDC
   * - Hand-off bad cases
     - ``handoff-bad-4``
     - PASS: each of the seven damaged copies rejected by its check's verdict. Release 1.3's
       top has no repair buffer on lane 0's word nets, so at df43b52 the damage step of
       ``moved_buffer_load`` found nothing to change and ``make handoff-bad`` stopped before
       its first case. 9dcccca puts a buffer there itself (``handoff.rst``). The clone stayed
       at df43b52 while its release run went on, and make's ``handoff_damage`` named the
       damage script of 9dcccca
   * - Lane views against flat timing
     - ``view-flat-3``
     - FAIL, the table of ``view-flat-2`` to the hundredth of a ps: the views are optimistic by
       up to +515.27 ps in setup (func SS) and +584.96 ps (shift SS), and +13.41 ps in hold
       (func SS); 1,095 to 2,900 optimistic arcs and 16 or 28 arcs timed flat only per mode
       and corner (``view_timing.rst``); listed in ``signoff/pending``.
       ``make view-vs-flat-bad`` rejects the view with lane_data[0]'s setup 25 ps faster,
       the arc +25.1 ps optimistic in 8 of 8 lanes

The setups and holds that the hand-off's read-back times are sign-off's: the lane's func SS
setup +17.35 ps, func FF hold +9.16 ps; the top's func FF setup +39.47 ps and hold +13.25 ps.

CI
==

A rehearsal of ``.ci/run`` on a fresh clone of df43b52, with an empty HOME and only PATH set,
printed "5 passed, 0 failed" in 15.7 minutes (``ci-11``), beside the first build, and in
12.3 minutes at a81be95, which holds these records (``ci-12``).
