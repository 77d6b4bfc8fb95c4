==============================================
The top's shift mode on the lane's shift views
==============================================

Up to ``signoff-top-11`` the top's sign-off timed its shift mode on the lane's func view, and
constrained stood open on two rows of the pending list, which blamed the command: the lanes'
lane_clk and ring_clk pins had no clock in shift mode, and ``lane_clk_0`` to ``lane_clk_7``
and ``ring_clk`` counted as data inputs of the lanes. The cause was the project's
configuration, not the command. A macro's Liberty is given by corner name as well as by role,
and each mode may name its own corners; both modes of the top named none, so both read the
same view at each corner. The earlier records (release 1.0 to 1.3, ``signoff_top.rst``,
``hold_off.rst``) give the wrong cause, and their runs stand as they were made.

Configuration
=============

``signoff/fribourg_ddc.toml`` (d0de44a, c559979) lists the kit's corners and gives the modes
corners of their own: func runs at SS, TT and FF, and shift at WC, TC and BC, the kit's
other names of the same three corners. The lane's ``[[macro]] lib`` names the func views
under SS, TT and FF and the shift views (``ddc_lane_shift_*.lib``, written by the flow's views
stage for the ECO and the hand-off) under WC, TC and BC. The command's scripts of the shift
mode load the SS, TT and FF kit libraries at WC, TC and BC with the lane's shift view
(``timing/shift/WC/sta.tcl`` of probe-tool-3 lists ``asap7sc7p5t_*_SS_*`` and
``ddc_lane_shift_SS.lib``), and each corner takes the one extraction of the kit's rules.

Runs
====

All on this machine, sign-off 1.6d, on the build of 8964031 (top-route-7, lane-route-6); the
commits named changed the sign-off configuration and documents alone.

.. code-block:: text

   probe-tool-2   early run of the top, the lane's views named with $SIGNOFF_MODE in the lib
                  paths (not committed): the command reads the path as written, "there is no
                  Liberty yet for ddc_lane (build/probe_views/$SIGNOFF_MODE/ddc_lane_SS.lib)"
   probe-tool-3   early run, func at SS and FF, shift at WC and BC with the shift views (the
                  configuration of d0de44a): constrained 19 of 19
   signoff-top-12 whole run at d0de44a, stopped after 33 minutes: corners failed ("1 corners
                  are in no mode: TT"), and slack had 28 items where the earlier runs had 42
   probe-tool-4   early run at c559979, func at SS, TT and FF, shift at WC, TC and BC:
                  constrained 19 of 19
   signoff-top-13 whole run at c559979 with --record:
                  SIGNOFF PASS fribourg_ddc: 29 passed; not applicable: frozen, antenna,
                  rebuilt, faults, record
   release-top-4  whole run at c559979 under the release bars, on the same build and beside no
                  other run: SIGNOFF PASS fribourg_ddc: 30 passed; not applicable: frozen,
                  antenna, rebuilt, faults; record 21 of 21 against signoff-top-13's rows;
                  mutants 28 of 30 (all) and 20 of 20 (control) by the design list alone
   ci-15          CI rehearsal at d0de44a: 5 passed, 0 failed in 13.1 minutes; the top's
                  early run passes constrained, 19 of 19

Commands::

    signoff run signoff/fribourg_ddc.toml -j 8 -D build=build --out build/signoff/probe-tool-4 \
      --early build/fribourg_ddc/synth/synth.v
    signoff run signoff/fribourg_ddc.toml -j 10 --record --out build/signoff/fribourg_ddc
    signoff run signoff/fribourg_ddc.toml -j 10 --release --out build/signoff/fribourg_ddc.release

The levels check of both top runs read the lane's normal run, signoff-lane-12, on the lane's
unchanged layout; the lane's release run release-lane-4 stands for it under the release
bars. release-top-4 took 55 minutes.

signoff-top-13 took 64 minutes and renewed the top's rows of ``runs/signoff.csv``: the timed
endpoints rose from 18,460 to 18,575 and the excepted endpoints from 8,481 to 8,489, since
the shift mode now times the lanes' shift arcs; the other figures are those of
signoff-top-11. Excerpt::

   PASS  slack        42 of 42 items passed, 2466 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: ddc_lane
   PASS  corners      14 of 14 items passed, 2466 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  clocks       13 of 13 items passed, 2791 s
   PASS  constrained  19 of 19 items passed, 2791 s
   PASS  ir           2 of 2 items passed, 3421 s
   SIGNOFF PASS fribourg_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Slack by mode and corner (signoff-top-13, report.json; estimates, since the
   SRAM has one typical view)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +78.5
     - +32.7
   * - func
     - TT
     - +171.2
     - +19.7
   * - func
     - FF
     - +65.4
     - +12.1
   * - shift
     - WC (SS libraries)
     - +3,371.0
     - +24.4
   * - shift
     - TC (TT libraries)
     - +3,897.8
     - +22.9
   * - shift
     - BC (FF libraries)
     - +4,189.6
     - +12.1

The two rows of the pending list for the top's shift mode are gone. Flat timing across the
hierarchy (``flat-11``) stays as the project's own check, since the top's sign-off times the
lane by its views, which are optimistic at some pins (``view_timing.rst``).
