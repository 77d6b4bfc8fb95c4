=====================
Idle power, first run
=====================

Run ``power-1``: ``make check-power BUILD=build/power THREADS=3`` on the RTL
and benches of 7e84fde, with the synthesized netlists of that RTL. The
specification asks for idle standard-cell power of at most 15% of full load,
at its target corner (SS, 0.63 V, 100 C). The sign-off command measures the
workload's power alone, so this ratio is the project's own check.

How it is measured
==================

Each level's bench runs twice in the simulator on the netlist under test: the
sustained workload (``+test=workload``) and the idle run (``+test=idle``, all
carriers off and the lanes' decimators and loops stopped while lane data keeps
arriving). Each run first passes on its own and prints its window, then runs
again with a SAIF trace of exactly that window:

- full load from ``load_from_ns`` to ``load_to_ns``, the window that the
  sign-off configuration gives its own power check
- idle from ``idle_from_ns`` to ``idle_to_ns``, after the lanes have stopped
  and, at the top, after the 256-tick zero fill

OpenSTA then annotates every cell output of the netlist with the simulated
toggle rate and high time, and reports power with the SS Liberty of all three
Vt flavours. The top is taken whole, with the lane's netlist in all eight lane
instances, so the top's figure covers every standard cell of the block.

The synthesized netlists have neither wires nor clock trees. Their clock
networks are given the 60 ps clock-pin slew that sign-off allows a built tree
on this kit. Without it, one clock-gate output drives thousands of clock pins
at a slew of 15 to 21 ns, and the timer caps the clock activity behind it at one
transition per slew, which lowered the lane's full load by a third.

The SRAMs stay out of the ratio. They are printed as an estimate of 5 mW each at
full load, scaled by their clock activity in idle, where their clocks are
stopped.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level and netlist
     - Corner
     - Full load (mW)
     - Idle (mW)
     - Idle / full
   * - ``ddc_lane``, synthesized
     - SS
     - 13.583
     - 0.649
     - 4.8%
   * - ``fribourg_ddc``, synthesized, lanes included
     - SS
     - 107.520
     - 7.322
     - 6.8%
   * - ``ddc_lane``, routed (``signoff-lane-2``), extracted SPEF
     - SS
     - 17.270
     - 1.050
     - 6.1%
   * - ``ddc_lane``, routed, extracted SPEF
     - TT
     - 21.382
     - 0.944
     - 4.4%
   * - ``fribourg_ddc``, routed, lanes included, extracted SPEF (``power-2``)
     - SS
     - 139.114
     - 12.792
     - 9.2%

::

    power_ratio: ddc_lane PASS idle 0.649 mW / full 13.583 mW = 4.8%
    power_ratio: fribourg_ddc PASS idle 7.322 mW / full 107.520 mW = 6.8%
      SRAMs (estimate, 5.0 mW each at full load, scaled by their clock): idle 0.00 mW, full 40.00 mW

- Every register and every other cell output is annotated from the simulation
  (36,731 drivers in the lane, 310,271 at the top).
- Idle power is mostly leakage and the ungated clock. At SS the lane leaks
  0.27 mW in idle, 42% of its idle power. At the top, the eight lanes and the
  top's own logic idle at 7.3 mW, of which 2.2 mW is leakage.
- The routed lane at TT gives 21.38 mW at full load, where the sign-off run
  ``signoff-lane-2`` reports 21.57 mW for the same window, netlist and
  parasitics.
- The routed lane idles at 1.05 mW against 0.65 mW synthesized, mostly in its
  clock tree (0.40 mW in the clock group against 0.05 mW). The top's
  synthesized figure lacks this share for all eight lanes.
- The top bench's windows on the netlist start about 1.2 us later than on the
  RTL (6,642.4 against 5,438.1 ns for the workload). Both runs pass.

The bad case (``make check-power-bad``) holds the lane's five root clock gates
open through the idle run, as a stuck enable would. It is rejected by the
check's verdict::

    power_ratio: ddc_lane FAIL idle 8.116 mW / full 13.583 mW = 59.8%

Routed top (power-2)
====================

Run ``power-2``: ``make check-power-top THREADS=3`` with sign-off's final netlists and
SS SPEFs of this pass, the top's from ``signoff-top-3`` (layout ``top-route-4``) and the
lane's from ``signoff-lane-4`` (``lane-route-4``), read at every lane copy::

    make check-power-top THREADS=3 \
      POWER_NETLIST_fribourg_ddc=build/signoff/fribourg_ddc/layout/final.v \
      POWER_NETLIST_ddc_lane=build/signoff/ddc_lane/layout/final.v \
      POWER_SPEF_fribourg_ddc="- build/signoff/fribourg_ddc/parasitics/SS.spef \
        u_lane0 build/signoff/ddc_lane/parasitics/SS.spef ... u_lane7 build/signoff/ddc_lane/parasitics/SS.spef"

::

    full test=workload, 6642.4 to 7804.1 ns: standard cells 139.114 mW (sequential 77.886,
      combinational 28.574, clock 32.657, leakage 1.959)
    idle test=idle, 17218.2 to 18270.0 ns: standard cells 12.792 mW (sequential 4.256,
      combinational 2.963, clock 5.571, leakage 2.665)
    SRAMs (estimate, 5.0 mW each at full load, scaled by their clock): idle 0.00 mW,
      full 40.00 mW, not counted in the ratio
    power_ratio: fribourg_ddc PASS idle 12.792 mW / full 139.114 mW = 9.2%

All 333,984 drivers are annotated from the simulation. Each lane idles at about 1.06 mW.
Against the synthesized figure (6.8%), the built clock trees of the eight lanes and the top
add most of the idle power: 5.57 mW of the 12.79 mW is the clock group. The router's own
netlist holds its fill cells, which the simulator has no model for, so sign-off's netlist
stands in; the first attempt stopped on the flat lane netlist, which the script now reads
as it is (4a226f2).

Activity from the RTL
=====================

``POWER_ACTIVITY=rtl`` simulates the RTL instead, annotates the registers by
name and propagates the rest through the logic. On the synthesized lane it
overstates the full load by 39%, almost all of it in the combinational logic,
so it understates the ratio. The check therefore simulates the netlist.

.. list-table::
   :header-rows: 1

   * - Lane, synthesized, SS
     - Netlist simulation
     - RTL registers
   * - Full load (mW)
     - 13.583
     - 18.844
   * - of which combinational
     - 3.559
     - 8.368
   * - Idle (mW)
     - 0.649
     - 0.669
   * - Idle / full
     - 4.8%
     - 3.5%

Not covered
===========

- The synthesized top's figure has no wires and no clock trees; ``power-2``
  measures the routed top.
- Glitches are not counted, as in the sign-off check, because the simulation
  has no delays.
- The SRAM figures rest on the specification's 5 mW per macro and are estimates.
- The run took 50 minutes: 7 for the lane, and for the top 20 to build its
  netlist model, 7 for its four simulations and 16 for its two power reports,
  side by side.
