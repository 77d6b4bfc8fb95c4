=========
Hand-off
=========

Run ``handoff-1`` is ``make handoff`` on the layouts of ``lane-route-4`` and
``top-route-4`` with its ECO stage of 11 hold buffers (RTL d4cdc11, flow
4f080bb), at two threads. Run ``handoff-bad-1`` is ``make handoff-bad`` right
after it. Both used the hand-off scripts of this commit. The layouts were read
and not rebuilt: BUILD was a folder of links to the route, eco and final folders
of ``build/``, with a views folder of its own, and make held the layout stages
with ``-o``::

    make handoff BUILD=$B HANDOFF=$H THREADS=2 -o $B/ddc_lane/route/route.log \
      -o $B/fribourg_ddc/eco/eco.log -o $B/ddc_lane/final/final.gds -o $B/fribourg_ddc/final/final.gds

The whole target took 199 s, the lane's views included:

.. list-table::
   :header-rows: 1

   * - Step
     - Sessions
     - Time
   * - Lane views (LANE_VIEWS), Liberty in both modes at SS, TT and FF, and the abstract
     - 6, one a corner and mode
     - 51 s
   * - Lane hand-off: netlist, copies and links
     - 1
     - 6 s
   * - Top hand-off: netlist, abstract, extraction, then Liberty in both modes at SS, TT and FF
     - 7
     - 53 s
   * - Read-back in two streams: OpenSTA (lane 46 s, top 43 s), KLayout (lane 6 s, top 19 s), pin order (13 s)
     - 5
     - 89 s

The lane's views were written again in a folder of their own, and the five that
``build/ddc_lane/views`` already held came out equal to them byte for byte. The
sixth, the shift mode at TT, is new.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - ``ddc_lane``
     - ``fribourg_ddc``
   * - GDS (link to ``final/final.gds``)
     - 55.9 MB
     - 282.9 MB
   * - LEF abstract
     - 30.9 kB, 181 pins
     - 51.7 kB, 313 pins
   * - Liberty, func at SS, TT, FF
     - 454, 420, 422 kB
     - 808, 815, 794 kB
   * - Liberty, shift at SS, TT, FF
     - 470, 454, 447 kB
     - 627, 608, 655 kB
   * - Verilog netlist, taps and fill left out
     - 7.5 MB, 36,738 cells
     - 3.5 MB, 21,388 cells
   * - SPEF, one file named for each corner
     - 31.6 MB, 38,801 nets (route stage)
     - 35.3 MB, 23,859 nets (final database)
   * - SDC
     - ``ddc_lane.func.sdc``, ``ddc_lane.shift.sdc``
     - ``fribourg_ddc.func.sdc``, ``fribourg_ddc.shift.sdc``

Each Liberty view was written in a session of its own, so every corner keeps its
own clock-to-output time. The first entry of each table reads:

.. list-table:: Clock-to-output, first table entry (ps)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``ddc_lane`` func, ``lane_clk`` to ``word_req``
     - 671.25
     - 488.85
     - 383.15
   * - ``ddc_lane`` shift, ``scan_clk`` to ``word_req``
     - 431.34
     - 305.37
     - 234.41
   * - ``fribourg_ddc`` func, ``core_clk`` to ``bb_data[0]``
     - 579.86
     - 426.76
     - 340.59
   * - ``fribourg_ddc`` shift, ``scan_clk`` to ``bb_data[0]``
     - 965.75
     - 701.40
     - 550.65

Read-back
=========

Every check passed in ``handoff-1``::

    handoff_readback: ddc_lane linked, 36738 cells of the kit alone
    handoff_readback: ddc_lane SS: 38946 drivers, 38801 annotated, 145 without a load, 0 unannotated
    handoff_readback: ddc_lane parasitics PASS
    handoff_readback: fribourg_ddc linked, 21388 cells with 8 fakeram_256x128, 8 ddc_lane
    handoff_readback: fribourg_ddc SS: 23869 drivers, 23859 annotated, 10 without a load, 0 unannotated
    handoff_readback: fribourg_ddc parasitics PASS
    handoff_readback: ddc_lane layout PASS (ddc_lane 85.104 x 131.76 um, 181 pins, 227 shapes covered, 181 labels inside their pins)
    handoff_readback: fribourg_ddc layout PASS (fribourg_ddc 780.192 x 259.2 um, 313 pins, 373 shapes covered, 313 labels inside their pins)
    pin_order: 8 copies of ddc_lane in fribourg_ddc, 144 south pins and 18 west pins of u_lane0 checked, 1040 of 1040 north pins reached by their receiver's wire
    pin_order: fribourg_ddc and ddc_lane PASS
    handoff: PASS

TT and FF read the same as SS. The drivers without a load are unused outputs
(half-adder carries, among others), whose nets have no wire to annotate.

The top's SPEF is extracted again from its final database, because the route
stage's file predates the ECO. In development we read the route stage's SPEF
back at FF against the final netlist:

.. list-table:: Top's SPEF against its final netlist
   :header-rows: 1

   * - SPEF
     - Nets
     - Drivers with loads unannotated
     - Warnings on reading
   * - Route stage
     - 23,848
     - 19 (``eco_hold7075/Y`` and the other ECO buffers)
     - 8 (``u_lane0 not connected to net net151`` to ``net154``)
   * - Final database, ``handoff-1``
     - 23,859
     - 0
     - 0

Bad cases
=========

``handoff-bad-1`` damaged copies and saw each rejected by its check's verdict
(90 s):

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Verdict
   * - ``renamed_pin``
     - lane LEF with ``word_req`` renamed ``word_reg``
     - layout FAIL: no label inside ``word_reg``, and label ``word_req`` names no LEF pin
   * - ``wide_gds``
     - lane GDS with a box 1 um wide east of the outline
     - layout FAIL: the cell spans 86.104 x 131.76 um
   * - ``missing_net``
     - lane SPEF at TT without the net of ``word_req``
     - parasitics FAIL at TT only: 1 driver with loads has no parasitics (``output175/Y``)
   * - ``swapped_north_pins``
     - lane DEF with ``word_data[5]`` and ``word_data[6]`` swapped
     - pin order FAIL, 16 failures, two in each lane copy
   * - ``swapped_south_pins``
     - top DEF with ``lane_data_3[4]`` and ``lane_data_3[5]`` swapped
     - pin order FAIL, 3 failures in ``u_lane3``

Some lines from the log::

    handoff_readback: ddc_lane layout FAIL (ddc_lane 85.104 x 131.76 um, 181 pins, 227 shapes covered, 181 labels inside their pins, 2 failures)
      the cell spans (0,0;86.104,131.76) um, and the LEF's size is 85.104 x 131.76 um
    u_lane0/word_data[6]: net _1010_ meets the lane's north edge at x = 6.060 um, and the lane's pin stands at x = 5.580 um
    u_lane3: at position 6 along the edge the lane has lane_data[4], and the top has lane_data_3[5]

The comparison with ``doc/pin_order.rst`` was also seen to fail, once before the
file existed and once with two of its rows swapped::

    pin_order: doc/pin_order.rst differs from the layouts, and make pin-order writes it again
    handoff: FAIL

Release 1.1: buffers behind lane 0's word pins
===============================================

``handoff-3`` ran ``make handoff`` on the layouts of 8304681 (release 1.1, built from an empty
``build/``). The views were written and read back (parasitics and GDS pass at both levels), and
the SPEFs are now the extraction of ``flow/common/extract.tcl``, as sign-off extracts. The pin
order check failed::

    pin_order: fribourg_ddc and ddc_lane FAIL (6 failures)
      u_lane0/word_data[1]: net _1005_ does not reach u_receiver0
      ... word_data[3], [4], [6], [10] and [13] of u_lane0 alike

On this layout the route stage's repair put a buffer on six of lane 0's word nets
(``rebuffer858``, ``rebuffer860``, ``rebuffer861``, ``rebuffer863``, ``rebuffer865`` and
``load_slew4568``), between the lane's pin and its receiver. Every pin still faces its
receiver, and the wiring lands on each pin where the lane's layout has it (1040 of 1040).
The check wanted the pin's own net to reach the receiver. From 6d91725 it follows up to four
buffers of the top's own to the receiver and lists the pins that it reached so; it still
fails where the last net ends elsewhere.

``handoff-bad-2`` (``make handoff-bad`` at 12c01e1, on a build of 9bbbc87 whose final DEFs are
byte for byte those of release 1.1) adds one case,
``moved_buffer_load``: the top's DEF with the load of ``load_slew4568`` moved from
``u_receiver0`` to ``u_receiver1``. It and the five cases above are each rejected by their
check's verdict::

    pin_order: fribourg_ddc and ddc_lane FAIL (1 failures)
      u_lane0/word_data[6]: net _1010_ does not reach u_receiver0

The new case needs a layout with such a buffer behind lane 0; on one without, its damage step
stops with "found nothing to change", and ``make handoff-bad`` fails.

Not checked
===========

- The SDCs are the flow's own and source the sign-off command's SDC helper for
  ``at_mean_arrival``, so the receiving team needs that helper or its equal.
- The kit's extraction rules have one corner, so the SPEF of each corner is the
  same file. Up to release 1.0 these SPEFs were the router's extraction, which
  differs from sign-off's; from release 1.1 they are extracted as sign-off
  extracts (OpenRCX with the kit's cut resistances). They were not compared
  file by file with sign-off's own.
- The timing model leaves out path exceptions with ``-through`` or ``-to`` and
  says that the model may then be too tight. The views were not compared with
  flat timing.
- The GDS check reads the pins and outline of the top cell only. What lies
  inside is judged by sign-off's DRC and LVS.
- The lane's views come from its route stage, so the hand-off stops if the
  lane's final layout becomes an ECO stage's, until its views are written from
  that stage.
- The hand-off was not run on ``build/`` itself, where make would first rebuild
  the stages whose flow files have changed since these layouts.
