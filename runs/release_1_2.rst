===========
Release 1.2
===========

Release 1.2 is commit 63130dd. Its layouts are release 1.1's: the RTL, constraints, flow and
layout scripts are those of 8304681. What changed since release 1.1:

- the benches' design lists (8129e43): ``apply_close`` is the lane's twelfth run and
  ``buffer_sweep`` the top's, so that the mutants that only they catch are caught under the
  release bars too (``runs/benches.rst``, ``bench-lists-1``); ``scan_capture`` and
  ``rejoin_on_tick`` stay extra runs;
- the text of the two 'tool:' rows in ``signoff/pending``, which now name the latest runs and
  the retry ``probe-tool-1``;
- records and documents.

Both levels were built on a replaced machine, once at 6971eee (the last documents commit on
release 1.1's inputs) with a normal sign-off, and once at 63130dd under the release bars. Each
was a fresh clone with ``build/`` an empty folder, and each ran::

    make signoff THREADS=8 SIGNOFF_THREADS=12                          # 6971eee
    make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_OPTIONS=--release  # 63130dd

The two builds gave the same final DEF and GDS of each level byte for byte, and the same
sign-off netlists and SPEFs (they differ in the SPEF's date line alone). The checks of the
project's own ran on the 6971eee build's sign-off netlists and SPEFs, which are therefore
those of release 1.2 as well. The record check compared each run with ``runs/signoff.csv``
(release 1.0's figures): 21 of 21 items pass in each run.

Sign-off
========

.. code-block:: text

   signoff-lane-7   (6971eee, normal)  SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults
   signoff-top-7    (6971eee, normal)  SIGNOFF OPEN fribourg_ddc (not signed off): 28 passed;
                    open: constrained; not applicable: lock, frozen, antenna, rebuilt, faults
   release-lane-3   (63130dd, release) SIGNOFF PASS ddc_lane: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults
   release-top-2    (63130dd, release) SIGNOFF FAIL fribourg_ddc (not signed off): 28 passed;
                    failed: constrained; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's release run took 16 minutes and the top's 2 hours 20 minutes. In both top runs
constrained is short of exactly the two 'tool:' rows in the top's shift mode:

.. code-block:: text

   fail input_delay/shift: 9 inputs have no set_input_delay: lane_clk_0, lane_clk_1,
     lane_clk_2, lane_clk_3, lane_clk_4 and 4 more [open: tool: ...]
   fail clock/shift: 16 register clock pins have no clock: u_lane0/lane_clk, u_lane0/ring_clk,
     u_lane1/lane_clk, u_lane1/ring_clk, u_lane2/lane_clk and 11 more [open: tool: ...]

The command's ``[[macro]] lib`` takes one Liberty view per corner for every mode, and the
lane's view per corner is its func view. ``probe-tool-1`` tried again with the top's
configuration naming the lane's shift views through variables of the shift mode (an early
run on the top's netlist, not committed): the command passes a mode's vars to its Tcl only,
its shift-mode scripts still listed ``ddc_lane_SS.lib``, and the two messages were the same.
Flat timing in shift mode stands in (``flat-7`` below). The lock check is not applicable in
a clone outside the project's tree; CI runs it in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddc_lane (signoff-lane-7, release-lane-3)
     - fribourg_ddc (signoff-top-7, release-top-2)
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
     - 241.05 mW
   * - Cells
     - 34,517 synthesized, 36,530 placed
     - 15,333 synthesized, 21,164 placed; 291,312 over all levels
   * - Utilization, cell area
     - 58.0%, 6,183 um2
     - 52.2%, 3,060 um2 of its own
   * - Wire length
     - 147,345 um
     - 372,398 um
   * - Bench; gate-level runs
     - 16 of 16 (normal), 17 of 17 (release); 22 of 22, 24 of 24
     - 24 of 24 (normal), 25 of 25 (release); 22 of 22, 24 of 24
   * - Mutants, all and control: with the extra runs (normal); the design's list alone
       (release)
     - 100% and 95.0%; 96.7% and 95.0%
     - 93.3% and 100%; 93.3% and 100%
   * - Coverage, lines and branches
     - 100% and 99.8%
     - 97.8% and 96.0%
   * - DRC, router violations
     - 0, 0
     - 0, 0

These figures equal release 1.1's (``runs/release_1_1.rst``) except for the benches: under
the release bars the lane's list now catches 29 of 30 (28 in release-lane-2) and the top's
28 of 30 (26 in release-top-1), the same as with the extra runs.

Checks of the project's own
===========================

On the sign-off netlists and SPEFs of the 6971eee build, at ``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Run
     - Result
   * - Flat timing
     - ``flat-7``
     - PASS, the same table as ``flat-6``: func SS setup +24.34 ps, hold +26.16 ps; func FF
       setup +40.42 ps, hold +9.12 ps; shift SS hold +13.99 ps; shift FF hold +9.12 ps; no
       endpoint untimed, every driver annotated. 9 to 13 minutes a session, four side by side
   * - Scan shift
     - ``scan-8``
     - PASS on sign-off's final netlists (``LANE_NETLIST`` and ``TOP_NETLIST`` set to them):
       the lane (9,328 scan flops on 4 chains), the top with a stand-in lane (3,887) and the
       whole hierarchy (78,479 on 4 chains); every bad case rejected by its verdict. A first
       run, ``scan-7``, took the target's defaults, the placed netlists, and passed as well
   * - Idle over full load
     - ``power-5``
     - PASS at SS on sign-off's netlists and SPEFs, every driver annotated from the
       simulation: lane idle 1.246 mW over full load 17.198 mW = 7.2%; top with the lane's
       netlist in all eight lanes 14.163 mW over 138.069 mW = 10.3%, SRAMs apart (estimated at
       40 mW full load); both equal ``power-4``. 73 minutes, most of it the top's two traces
   * - Layout, lane
     - ``layout-checks-9``
     - PASS: hold buffers 0.61%, SLVT 4.1%, utilization 58.0%; lane_clk mean 543.5 ps from
       the lane pin, skew 14.7 ps; capture group within 16.1 ps of its schedule
   * - Layout, top
     - ``layout-checks-10``
     - PASS: hold buffers 1.13%, SLVT 1.7%, utilization 52.2%, channels 11.66 um; core_clk
       mean 353.4 ps, 317.2 to 382.9 ps, skew 65.7 ps; SRAM pins within 10.7 ps of their
       schedule; lane_clk mean 579.7 to 582.0 ps per lane from the top pin, 36.1 to 38.4 ps at
       the lane pins; ring_clk 57.7 ps and scan_clk 23.7 ps apart across the lane pins. Every
       figure equals ``layout-checks-7`` and ``-8``
   * - Hand-off
     - ``handoff-5``
     - PASS: views of both levels written and read back; every driver with a load
       annotated at SS, TT and FF; both GDS at their LEF's size with every pin and label;
       pin orders agree, six of lane 0's word pins reached through the top's repair buffers
       (``runs/handoff.rst``). 5 minutes
   * - Pictures
     - ``pictures-4``
     - both pictures drawn again from the final DEFs came out equal to the committed ones
       (no change in ``runs/images``)

A first ``make check-power`` on this build ran with its defaults, which read the synthesized
netlists without parasitics (lane 4.6%); it was stopped in the top, and ``power-5`` ran with
sign-off's netlists and SPEFs as ``power-2`` to ``power-4`` did (``runs/power_ratio.rst``).

CI
==

Rehearsals of ``.ci/run`` on fresh clones, with an empty HOME and only PATH set, printed
"5 passed, 0 failed": in 22.2 minutes at 6971eee (``ci-5``), beside the first build, and in
22.8 minutes at 86cb17a (``ci-6``), which holds the design lists of 8129e43, beside the
release build.
