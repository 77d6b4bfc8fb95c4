==========================
ECO targets from OpenSTA
==========================

Each level's layout ends with an ECO stage that puts hold buffers in front of a few endpoint
patterns (the SI pins, the SerDes capture pins of the lane, lane 0's scan inputs at the top).
Until now the stage chose its endpoints by the router's own timer, which reads hold tens of ps
apart from sign-off's timer because it adds a crosstalk delay. Its own report read the top's
scan outputs at -18.57 ps at FF, which sign-off passes (signoff-top-5: hold +10.8 ps at FF),
and flat-1 in the router read a lane path at -1.63 ps that OpenSTA reads at +55.53 ps.

The stage now starts with a targets step in OpenSTA (``flow/common/eco_targets.tcl``), one
session per corner, on the route stage's netlist and SPEF (since ``eco-3``, the SPEF of sign-off's
extraction, below) with the level's ECO constraints
(the top in shift mode with the lane's shift views). The Liberty is read as flat timing reads
it, with the clock gates' arc condition taken off. The step writes every endpoint of the
patterns whose hold is under the ECO's margin at SS or FF to ``eco/targets.tsv``, with its hold
and setup slack at each corner. The ECO then buffers only those pins, one buffer at a time,
until the hold that the router measures as added at each corner covers the margin less
OpenSTA's slack, and it takes a buffer back once the setup that it costs would bring OpenSTA's
setup slack under ``eco_setup_margin``. The ECO's stamp covers the step's inputs (the routed
netlist, the ECO constraints and views, the script and OpenSTA's version).

Runs
====

Both runs used ``lane-route-4`` and ``top-route-4`` (RTL d4cdc11) in a build folder of their
own, with ``route/`` and ``views/`` copied from ``build/``. The stamps name their build folder,
so make was kept from redoing the earlier stages with ``-o`` on ``route/route.log`` and
``views/views.log``.

- ``eco-1``: the stage of 4f080bb, run again by hand at each level with ``THREADS=4``. Its top
  netlist is byte for byte the one in ``build/fribourg_ddc/eco``.
- ``eco-2``: ``make eco-lane eco-top THREADS=4`` with this change. The targets step took 72 s
  a session at the top (2.9 GB each, both corners side by side) and 50 s at the lane, and
  the ECO about 1.5 minutes.

The slacks after each ECO come from the same OpenSTA step, run on the ECO's netlist and on a
SPEF extracted from the ECO's database with the route stage's extraction rules.

Top
===

OpenSTA finds four endpoints under the 10 ps margin, lane 0's scan inputs, as ``eco-1`` did.
Every other SI pin of the top holds at +32.16 ps at SS and +11.65 ps at FF or more. From
``eco-2``'s log::

    eco: u_lane0/scan_in[3]: buffers 3; SS hold -42.27 (router -39.93), added 75.99, needed 52.27; FF hold 4.09 (router 9.35), added 34.71, needed 5.91
    eco: u_lane0/scan_in[0]: buffers 3; SS hold -61.97 (router -59.61), added 94.51, needed 71.97; FF hold -5.07 (router 0.21), added 44.06, needed 15.07
    eco: 12 hold buffers

.. list-table:: Hold at lane 0's scan inputs, OpenSTA (router in parentheses), ps
   :header-rows: 1

   * - Pin
     - Before, SS
     - Before, FF
     - Buffers, eco-1
     - Buffers, eco-2
     - After eco-1, SS / FF
     - After eco-2, SS / FF
   * - scan_in[0]
     - -61.97 (-59.61)
     - -5.07 (+0.21)
     - 3
     - 3
     - +23.71 / +32.28
     - +22.39 / +31.66
   * - scan_in[1]
     - -52.57 (-50.19)
     - -1.84 (+3.47)
     - 3
     - 3
     - +26.64 / +34.65
     - +23.08 / +32.72
   * - scan_in[2]
     - -45.60 (-43.24)
     - +2.03 (+7.30)
     - 3
     - 3
     - +30.60 / +36.88
     - +30.83 / +36.97
   * - scan_in[3]
     - -42.27 (-39.93)
     - +4.09 (+9.35)
     - 2
     - 3
     - +13.89 / +30.05
     - +36.32 / +40.08

``eco-2`` adds 12 buffers against 11. The extra one is on scan_in[3], which OpenSTA reads
2.34 ps worse at SS than the router. Two buffers add about 50.7 ps there by the router's
measure, 1.6 ps short of the 52.27 ps needed. Each BUFx2 adds about 25 ps at SS, so the count
moves in steps that size. The router's measure is itself an estimate, because the new nets
have no extracted wires yet. ``eco-1``'s two buffers there gave +13.89 ps once extracted. Both
layouts clear the margin at every scan input, and neither buffers any other pin. Setup at
these pins stays above +4,356 ps at SS.

Lane
====

The lane's ECO is timed in func mode, with a 6 ps margin. OpenSTA finds no endpoint under it,
so ``eco-2`` adds nothing, and ``eco-1`` added nothing either (the router read +9.93 ps at
FF, as OpenSTA does). The tightest endpoints by OpenSTA:

.. list-table:: Lane hold, OpenSTA, ps
   :header-rows: 1

   * - Endpoints
     - SS
     - FF
   * - SI pins (worst u_carrier2/angle[9])
     - +26.98
     - +9.93
   * - capture_word D pins (worst capture_word[2])
     - +130.82
     - +454.54

The same step with the lane's shift constraints, run once from a copy of the flow, found no
target either, with the same worst SI slacks. The lane needs no buffer, so ``ddc_lane_FINAL``
stays ``route``. ``make eco-lane`` runs, and it reroutes two nets although it adds nothing.

Extraction that sign-off reads (extract-1, eco-3)
==================================================

Flat timing of release 1.0 (``flat-4``) missed hold at lane 0's chain heads in shift mode by
-5.88 ps at FF, while this stage had aimed them at +14.43 ps. The gap was not the lane's view:
timed through the lane's shift view on sign-off's own SPEF of the routed top, the path
``scan_in[3]`` to ``u_lane0/scan_in[3]`` reads -5.92 ps at FF in OpenSTA, within 0.04 ps of
flat timing.
It was the parasitics. The targets step read the route stage's SPEF, which the router's
extraction writes, and sign-off extracts again with OpenROAD's OpenRCX, the kit's rules and a
resistance on each cut layer.

Run ``extract-1`` timed that path in OpenSTA at FF through the lane's shift view on release
1.0's routed top (f5f2b45, before its ECO) with four SPEFs of the same route database:

.. list-table::
   :header-rows: 1

   * - SPEF of the route stage
     - scan_clk at ``u_lane0/scan_clk``
     - hold slack at ``u_lane0/scan_in[3]``
   * - the router's extraction (what the ECO read)
     - 290.21 ps
     - +1.29 ps
   * - the router's extraction, cut layers given the kit's resistance
     - 290.21 ps
     - +1.29 ps
   * - OpenRCX, cut layers without resistance
     - 298.76 ps
     - -20.40 ps
   * - OpenRCX, cut layers with the kit's resistance (as sign-off)
     - 309.45 ps
     - -18.50 ps

The scan_clk arms to the lanes run long and through many vias, and every stage of them reads
slower by OpenRCX; the mean scan_clk arrival at the top's own flops, which sets the port
budget, moved by 2.2 ps. The one ECO buffer (about 16 ps) therefore left the pin at -5.92 ps
by sign-off's extraction. The flat-timing miss is these 19.2 ps of clock arrival.

``flow/common/extract.tcl`` now extracts each routed level in OpenROAD as sign-off does, with
the cut resistances taken from the kit's RC settings (``set_layer_rc -via``, in kilo-ohm). Its
SPEF (``build/<level>/extract/route.spef``) is what the targets step, the ECO's own timing and
the lane's timing views read, and the hand-off ships. It reads 309.45 ps on the same DEF. It
was seen to stop, with no SPEF written, on a missing DEF and on RC settings without a cut layer.

Run ``eco-3``: ``make final-top THREADS=8`` in an empty build folder at 9bbbc87. The lane's
layout is unchanged, its views now read the new extraction, and the top was laid out again
with them. The targets step finds two endpoints under the 10 ps margin, and the ECO puts one
buffer before each::

    u_lane0/scan_in[3]  SS hold 11.27, FF hold  9.61  -> 1 buffer, +26.17 at SS, +11.81 at FF
    u_lane0/scan_in[0]  SS hold  7.46, FF hold 11.93  -> 1 buffer, +32.54 at SS, +14.06 at FF

Flat timing of that layout (the flow's own netlists, ``eco/fribourg_ddc.v`` and
``route/ddc_lane.v``, with the new extraction of each level's final DEF) passes in both
modes (run ``flat-5``)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  untimed  verdict
    func   SS          24.34         0.00      26.16         0.00        0  PASS
    func   FF          40.42         0.00       9.12         0.00        0  PASS
    shift  SS        2876.67         0.00      13.99         0.00        0  PASS
    shift  FF        3934.97         0.00       9.12         0.00        0  PASS

    scan into lanes   hold 13.62  scan_in[2] -> u_lane0/u_registers/coefficient_word[6].stored[6]$_SDFF_PP0_/SI

The sign-off run of this change and flat timing on its layouts are in the release record.

Failure cases
=============

Run ``eco-bad-1``, in a build folder with each level's route database and netlist linked in
and one input removed or replaced at a time. Make ends with 2 in each case, and no ECO
database is written:

- The route stage's SPEF missing: ``make eco-top`` stops at the stage's stamp
  (``md5sum: .../route/fribourg_ddc.spef: No such file or directory``). With the stamp given
  by ``-o``, the targets step stops itself and leaves no targets file::

      Error: eco_targets.tcl, 57 eco_targets: missing input .../fribourg_ddc/route/fribourg_ddc.spef
      ECO targets of fribourg_ddc failed: .../fribourg_ddc/eco/targets

- The lane's SPEF given for the top::

      Error: eco_targets.tcl, 87 eco_targets: 238701 warnings reading .../fribourg_ddc/route/fribourg_ddc.spef,
        such as: Warning 1648: ... line 75740, instance u_carrier1/_4396_:B2 not found.

- A targets file with a short row, read by the lane's ECO::

      Error: eco.tcl, 102 eco: unparsed line in .../ddc_lane/eco/targets.tsv:
        u_carrier2/angle[9]$_DFFE_PP_/SI 26.98 9.93 702.30

- A target outside the ECO's patterns (a D pin of the lane)::

      Error: eco.tcl, 102 eco: target u_carrier2/angle[9]$_DFFE_PP_/D matches none of the endpoint
        patterns u_frontend/u_capture/capture_word*/D, */SI

A run with made-up slacks checked the setup limit: a capture D pin given 5 ps of setup at both
corners got no buffer (``stopped by setup at SS, FF``, reported 6.00 ps short), and an SI pin
given 0 ps of hold at FF got one buffer that added 12.87 ps.

Not checked
===========

- Sign-off and flat timing were not run on ``eco-2``'s layout. The slacks after the ECO come
  from the router's extraction, not from sign-off's.
- Setup never limited a real target here: the shift-mode setup slacks are thousands of ps.
- The lane's ECO times func mode only. Its scan endpoints were timed in shift mode once, by
  hand, as above.
- The ECO's closing report, in the router, still reads the top's scan outputs at -18.57 ps at
  FF. They are no ECO endpoints.
