============================
Flat timing, development run
============================

Run ``flat-dev-1``: ``make flat-timing`` and ``make flat-timing-bad`` on the
data that existed before routing, three threads a session. The lane is the
clock-tree trial (run ``lane-cts-trial``) and the top the placement of run
``top-place-trial``, both read as netlists, with every lane copy running the
lane's netlist. Parasitics were estimated from each level's placed DEF and
read as each level's SPEF would be, the lane's at every copy. The top has no
clock tree yet, so ``core_clk``, ``ring_clk`` and ``scan_clk`` were kept ideal
and only ``lane_clk_0`` to ``lane_clk_7`` were propagated, through the lane's
tree. Such a run fails by design, so the verdicts below say nothing of
sign-off::

    make flat-timing BUILD=build/flat/devmake FLAT_PARASITICS=estimated \
      FLAT_IDEAL_CLOCKS="core_clk ring_clk scan_clk" \
      FLAT_LANE_NETLIST=build/cts_try/ddc_lane/cts/ddc_lane.v FLAT_LANE_DEF=build/cts_try/ddc_lane/cts/ddc_lane.def \
      FLAT_TOP_NETLIST=build/flow_dev/fribourg_ddc/place/fribourg_ddc.v \
      FLAT_TOP_DEF=build/flow_dev/fribourg_ddc/place/fribourg_ddc.def LANE_VIEWS=build/flow_dev/ddc_lane/views

.. list-table:: Flat runs (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Untimed endpoints
     - Time
   * - func, SS
     - +19.81
     - 0
     - -517.92
     - -3,980.90
     - 0
     - 32 s
   * - func, FF
     - +127.28
     - 0
     - -331.27
     - -8,862.98
     - 0
     - 28 s
   * - shift, SS
     - +2,594.40
     - 0
     - +16.65
     - 0
     - 0
     - 36 s
   * - shift, FF
     - +3,707.37
     - 0
     - -1.25
     - -1.25
     - 0
     - 40 s

All 322,964 drivers with loads were annotated. Each level alone left no
endpoint untimed, but for the top in shift mode, where the lane's func-only
view leaves 252 of its pins untimed. The four level sessions took about 5 s
each and the whole target 2 min 29 s.

Acknowledge bound
-----------------

The top's SDC bounds the acknowledge at ``-to [get_pins u_laneN/word_ack]``.
Flat, that pin ends no path::

    [WARNING STA-3440] constraints/fribourg_ddc.func.sdc line 83, set_max_delay: no path can end at 'u_lane0/word_ack'.

so the crossing into each lane's ``u_ack_sync`` is timed as a plain
``core_clk`` to ``lane_clk_N`` path, and fails hold by 436 to 518 ps at SS and
282 to 331 ps at FF. These are all of the func-mode hold misses at SS but two
per lane. With the whole crossing bounded through the pin instead
(``-through [get_pins u_laneN/word_ack]``, 813.8 ps, no hold check, added as a
trial SDC) its setup slack is +507.92 ps and nothing else changes. The top's
SDC is not changed here, because the same line serves the top's own run,
where the pin is an endpoint.

Other findings
--------------

- The SerDes capture holds by +3.08 ps at SS (``lane_data_0[15]`` into
  ``capture_word[15]``) and sets up with +127.28 ps at FF. The capture group
  arrives at 923.0 ps mean (911.1 to 934.7) from the top pin, 18.5 ps later
  than its schedule of 904.5 ps, and 8 of its 16 pins lie outside 20 ps.
- ``lane_clk`` reaches the other 8,335 sinks of each lane at 586.4 to 618.7
  ps from the top pin at SS (mean 599.5), inside 595 +- 50. At FF the mean is
  359.6 ps and the capture group 556.1 ps.
- At FF each lane misses hold at 115 scan data pins (SI) by up to 27.14 ps,
  such as ``u_sinc3/half_i[5]`` into ``u_capture/history1[0]``, and at 6
  ``u_port/word_data`` D pins by up to 1.61 ps. The trial tree repaired hold
  at SS only.
- At FF, in both modes, ``u_sram3/u_macro/we_in`` misses hold by 1.25 ps. Its
  clock is ideal here, without the SRAM group's early schedule.
- In shift mode the worst hold at SS is +16.65 ps, from ``scan_in[0]`` into
  lane 0.

OpenSTA
-------

The func SS case was run once more in OpenSTA (``FLAT_TIMER="sta -no_init
-exit"``) on the same inputs. It took 638 s against 32 s, most of it in the
port budgets' measurement and the slack totals. Its figures differ from the
router's by a few ps, which matters where a slack is near zero:

.. list-table:: func, SS (ps)
   :header-rows: 1

   * - Figure
     - Router
     - OpenSTA
   * - Setup WNS
     - +19.81
     - +19.86
   * - SerDes capture hold
     - +3.08
     - -6.51 (16 endpoints)
   * - ``lane_clk`` mean arrival from the top pin
     - 599.5
     - 604.3
   * - Capture group mean arrival
     - 923.0
     - 927.8
   * - Acknowledge hold
     - -517.92
     - -527.45

Sign-off times each level in OpenSTA, so a flat result within about 10 ps of
zero in the router should be confirmed there.

Bad inputs
----------

::

    flat_timing rejects case tight_clock:
        lane_clk_3 setup: WNS -655.69 ps, TNS -2400155.83 ps, 15971 endpoints
    flat_timing rejects case missing_spef:
        missing input build/flat/devmake/flat/bad/missing/SS.spef
    flat_timing rejects case wrong_spef:
        18630 of 322964 drivers with loads have no parasitics (5.768%, bound 0.1%)

Not checked
-----------

Routed netlists and extracted SPEFs, the top's clock trees, the TT corner,
pulse widths, slew and capacitance were not part of this run. OpenSTA ran only
the func SS case, and the level sessions ran in the router alone.

Routed levels (flat-1)
======================

Run ``flat-1``: ``make flat-timing THREADS=4`` at a91b3f7 on sign-off's final
netlists and extracted SPEFs of ``signoff-lane-3`` and ``signoff-top-2``
(RTL d4cdc11, layouts ``lane-route-3`` and ``top-route-3``), in the router.
Every driver with a load is annotated (333,540), and no endpoint is untimed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold fails
     - Verdict
   * - func SS
     - -1.63 (1 endpoint)
     - +26.80
     - 0
     - FAIL
   * - func FF
     - +40.88
     - +9.86
     - 0
     - PASS
   * - shift SS
     - +3,521
     - -37.09
     - 33
     - FAIL
   * - shift FF
     - +4,253
     - -8.86
     - 6
     - FAIL

The func SS miss is one path inside lane 0, from
``u_cic/rails[0].integrator1[0]`` to ``integrator1[24]``. The same path has
+10.08 ps in lanes 1 and 6 and +22.28 ps in lanes 2 and 5, and the lane alone
has +24.1 ps in ``signoff-lane-3``. The lanes differ only by the top's wire and
buffer ahead of their ``lane_clk`` pin (36.1 to 38.5 ps), so the lane's clock
pin slew is taken to move the path. It was not traced further and stays open.

The shift misses are on the top's own output ports (``ring_out[2]``,
``scan_out[0]`` to ``scan_out[3]``) and on one hop from lane 7 into the top's
segment (``u_lane7/u_carrier3/mix_partial0[17]`` to ``u_receiver7/word[112]/SI``,
-2.89 ps at FF). Flat, the scan_clk port budgets count from the mean arrival of
all 78,625 scan_clk sinks (991.6 ps at SS), where the top alone counts from its
own sinks, so the port reading differs from the level's. The hop is a real
shift-mode hold miss that only flat timing sees, since the top's shift mode
cannot read the lanes' scan arcs (pending, tool). Both stay open; the hop needs
a hold buffer at the top.

Flat clock arrivals at SS: lane_clk_N 8,335 sinks per lane at 574.0 to 594.0 ps
(mean 582.5 to 585.0 ps) from the top pin, skew 17.4 ps; capture groups 875.1 to
880.1 ps against 887.5 to 890.0 ps; core_clk 3,732 sinks at 404.0 to 441.1 ps
(mean 426.6 ps, outside 350 +- 40 ps); SRAM clock pins 326.6 to 347.4 ps against
346.6 ps.

The first pass of this run failed func FF only on the top's acknowledge bound to
the lane pins, which has no endpoint flat; the flat addition now names it
(a91b3f7). The bad cases were rejected again on these inputs (tight clock
-797.32 ps, missing SPEF, the lane's SPEF for the top with 6.189% unannotated).

Flat timing in OpenSTA (flat-2)
===============================

From this pass on, ``make flat-timing`` runs its sessions in OpenSTA, sign-off's own timer,
the four of them side by side. The router's timer adds a crosstalk delay that varies from
lane to lane with the aggressors' timing: the func SS miss of ``flat-1`` (-1.63 ps, lane 0,
``u_cic/rails[0].integrator1[0]`` to ``integrator1[24]``) reads +55.53 ps in OpenSTA, in
every lane alike, on the same netlists and SPEFs. Three more changes were needed:

- The top's port budgets count from the mean clock arrival at the top's own flops, as the
  top's sign-off counts them, not from every flop of the clock, lanes included (``flat-1``
  took scan_clk's mean over all 78,625 sinks, 991.6 ps at SS, which moved the top's output
  budgets by the lanes' insertion and gave the -37.09 ps at the output ports).
- OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1,
  because the gate's falling arc carries the condition 'ENA or SE'. In shift mode SE is 1, so
  a first attempt clocked 3,785 of 78,661 registers and timed no chain hop between lanes.
  The sequential libraries are read from copies without that condition (30 arcs at each
  corner), and the lane alone in shift mode went from 15,893 untimed endpoints to none.
- Unreached pins read INF in OpenSTA, and check_setup names output ports too; both are
  handled.

Run ``flat-2``: ``make flat-timing THREADS=2`` at e783b01, on sign-off's final netlists and
extracted SPEFs of ``signoff-lane-4`` and of the stopped ``signoff-top-4`` (layouts
``lane-route-4`` and ``top-route-4``, RTL d4cdc11). Every driver with a load is annotated
(333,994) and no endpoint is untimed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold fails
     - Verdict
   * - func SS
     - +24.20
     - +26.80
     - 0
     - PASS
   * - func FF
     - +40.93
     - +9.86
     - 0
     - PASS
   * - shift SS
     - +3,475
     - -61.65
     - 4
     - FAIL
   * - shift FF
     - +4,246
     - -9.14
     - 2
     - FAIL

The shift misses are the four chains' entry from the top's ``scan_in`` ports into lane 0's
chain heads (``u_lane0/u_registers/coefficient_word[6].stored[12]`` and three more): the
ports' budgets count from the top's own flops (mean 825.5 ps at SS), and lane 0's chain
heads are clocked later. Neither level times this path alone, because the top's sign-off
reads the lane by its func view. The lane-to-lane hops hold with +137.15 ps at SS and
+71.57 ps at FF, and the hop from lane 7 into the top's segment, which ``flat-1`` read at
-2.89 ps at FF in the router, holds in OpenSTA. The top's ECO stage now mends the four
entries (4f080bb).

Flat clock arrivals at SS: lane_clk_N 8,335 sinks per lane at 577.5 to 597.4 ps (mean 585.9
to 588.3 ps) from the top pin, skew 17.5 ps; capture groups 876.0 to 883.5 ps against 890.9 to
893.3 ps; core_clk 3,732 sinks at 407.3 to 428.4 ps (mean 417.8 ps, outside 350 +- 40 ps);
SRAM clock pins 317.4 to 344.4 ps against 337.8 ps; scan_clk 78,625 sinks at 726.2 to
1,314.7 ps. Each session took 10 to 12 minutes.

Routed levels with the scan_in ECO (flat-3)
===========================================

Run ``flat-3``: ``make flat-timing THREADS=2`` at 4f080bb, on sign-off's final netlists and
extracted SPEFs of ``signoff-lane-5`` and ``signoff-top-5`` (layouts ``lane-route-4`` and
``top-route-4`` with its ECO stage, RTL d4cdc11), copied to ``build/flat_inputs`` while the
top's run went on and named by ``FLAT_LANE_NETLIST``, ``FLAT_TOP_NETLIST``,
``FLAT_LANE_PARASITICS`` and ``FLAT_TOP_PARASITICS``. Every driver with a load is annotated
and no endpoint is untimed. **flat_timing: PASS**::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS untimed    no RC    time  verdict
    func   SS          24.20         0.00      26.80         0.00      0   0.000%   839 s  PASS
    func   FF          40.93         0.00       9.86         0.00      0   0.000%   840 s  PASS
    shift  SS        3475.04         0.00      14.05         0.00      0   0.000%   705 s  PASS
    shift  FF        4246.30         0.00       9.86         0.00      0   0.000%   694 s  PASS

The chains' entry into lane 0 now holds with +14.05 ps at SS and +26.09 ps at FF; the hops
between lanes with +137.15 and +71.57 ps. The clock arrivals at SS are those of ``flat-2``:
lane_clk_N means 585.9 to 588.3 ps from the top pin (skew 17.5 ps), core_clk mean 417.8 ps
(outside 350 +- 40 ps, which the flat run prints and the layout check fails), scan_clk
78,625 sinks at 726.2 to 1,314.7 ps.

The bad cases were run again in OpenSTA on the inputs of ``flat-3`` (``make flat-timing-bad
THREADS=2`` with the same four settings) and each is rejected by the run's own verdict::

    flat_timing rejects case tight_clock:
        lane_clk_3 setup: WNS -769.97 ps, TNS -2354992.75 ps, 16371 endpoints
    flat_timing rejects case missing_spef:
        missing input build/flat/bad/missing/SS.spef
    flat_timing rejects case wrong_spef:
        28446 of 334005 drivers with loads have no parasitics (8.517%, bound 0.1%)

Releases 1.0 and 1.1 (flat-4 to flat-6)
=======================================

``flat-4`` (release 1.0, f5f2b45, on sign-off's netlists and SPEFs) passed func mode and
missed hold in shift mode on two chain heads in lane 0: ``scan_in[3]`` into
``u_lane0/u_registers/coefficient_word[16].stored[14]/SI`` at -2.74 ps (SS) and -5.88 ps (FF).
The cause was the extraction that the top's ECO read (``runs/eco.rst``, ``extract-1``): the
router's SPEF had scan_clk at ``u_lane0/scan_clk`` 19 ps early at FF.

``flat-5`` ran ``make flat-timing THREADS=3`` on the development build of 9bbbc87 with the
flow's own netlists (``eco/fribourg_ddc.v``, ``route/ddc_lane.v``) and the new extraction of
each final DEF; ``flat-6`` ran ``make flat-timing THREADS=3`` on release 1.1's sign-off
netlists and SPEFs (8304681, whose final DEFs are byte for byte those of ``flat-5``). Both give
the same table::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS untimed    no RC  verdict
    func   SS          24.34         0.00      26.16         0.00      0   0.000%  PASS
    func   FF          40.42         0.00       9.12         0.00      0   0.000%  PASS
    shift  SS        2876.67         0.00      13.99         0.00      0   0.000%  PASS
    shift  FF        3934.97         0.00       9.12         0.00      0   0.000%  PASS

Scan into the lanes now holds at +13.62 ps at FF (``scan_in[2]`` into lane 0). The worst hold
at FF in both modes, +9.12 ps, lies inside the lanes, as in the lane's own run (+9.1 ps).

``flat-7`` ran ``make flat-timing THREADS=8`` on the sign-off netlists and SPEFs of the whole
run at 6971eee on the replaced machine (``signoff-lane-7``, ``signoff-top-7``), whose final
DEFs and GDS are byte for byte release 1.2's (``runs/release_1_2.rst``). It gave the table
above figure for figure, with 9 to 13 minutes a session and the four sessions side by side.
