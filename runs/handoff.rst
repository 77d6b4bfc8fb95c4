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

SDCs that stand alone
=====================

Up to ``handoff-5`` the hand-off carried copies of ``constraints/LEVEL.MODE.sdc``. These source
the sign-off command's SDC helper for ``at_mean_arrival``, which counts the ring, scan and
baseband budgets from the register nearest the mean clock arrival of the layout. The chip team
has no such helper, so it could not read them.

From a6afa75 and 33eaf93, ``make handoff`` writes one SDC for each level, mode and corner,
``LEVEL_MODE_CORNER.sdc``. OpenROAD reads the project's SDC on the hand-off's own netlist and
SPEF with the helper, as sign-off does (one corner a session, the tree taken as built), and
OpenSTA's ``write_sdc`` writes it back. Every budget then names the register that the helper
chose, and every query the objects that it found. The helper chooses per corner, so the SS, TT
and FF files of a mode differ in their reference pins alone. The values are in ps and fF, the
kit's units, as in the project's SDCs. Two details decide the choice of register:

- The LEFs are read as well. The helper leaves macros out of a clock's sinks only where the
  database knows them. Read in plain OpenSTA, the top's func SDC counted 173 ring_clk sinks at
  SS instead of 165, the lanes' ring_clk pins among them, chose another register for the ring
  ports, and gave 72 endpoint rows different from the OpenROAD session.
- The kit's clock gates lose the condition on their falling arc (ENA or SE) in both sessions, as
  sign-off and flat timing read them. With it, OpenSTA passes no edge through a gate whose SE
  is held at 1 in shift mode.

The read-back reads each of the twelve SDCs in an OpenSTA session started with ``env -i``,
whose environment holds only PATH and the check's inputs (``checks/handoff_constraints.tcl``).
The file is first run in a safe interpreter that knows SDC commands and object queries alone,
so ``source``, any Tcl command or helper procedure and any word that names a file is a fault.
Neither of the helper's procedures may exist before or after the real reading, the SDC may
define no procedure of its own and must read without a warning, and the timing must equal what
the project's SDC gave when the file was written, clock by clock and endpoint by endpoint
(worst slack by check and capturing clock, in 0.1 fs).

Run ``handoff-6`` is ``make handoff THREADS=4`` at 33eaf93 on a copy of release 1.2's build
(layouts of 63130dd), with ``build/handoff`` emptied first. Make held the layout stages and the
lane's views with ``-o``, as in ``handoff-1``, because the stamps of release 1.2's layouts record
THREADS=8. It took 7 min 15 s: the lane's hand-off and SDCs 2 min, the top's hand-off 1 min 25 s,
the top's SDCs 1 min 7 s and the read-back 2 min 40 s. The same command at bd3382b, without the
SDCs, took 5 min 17 s on this build. Every check passed::

    handoff_readback: ddc_lane func SS text: 272 SDC commands, 36 budgets against 1 reference pin, nothing else
    handoff_readback: ddc_lane func SS timing: setup 18932 endpoints, worst 24.3366 ps, hold 18776 endpoints, worst 26.1645 ps, 38647 rows, 0 differ from the project's SDC
    handoff_readback: ddc_lane func SS constraints PASS
    handoff_readback: fribourg_ddc shift FF text: 623 SDC commands, 298 budgets against 1 reference pin, nothing else
    handoff_readback: fribourg_ddc shift FF timing: setup 9278 endpoints, worst 4049.9067 ps, hold 5157 endpoints, worst 13.2648 ps, 15174 rows, 0 differ from the project's SDC
    handoff_readback: fribourg_ddc shift FF constraints PASS
    handoff: PASS

The parasitics, layout and pin order checks gave the lines of ``handoff-5``.

.. list-table:: Hand-off SDCs in ``handoff-6`` (worst slack in ps at SS, TT, FF)
   :header-rows: 1

   * - SDC
     - Lines
     - Budgets with a reference pin
     - Endpoints, setup and hold
     - Worst setup
     - Worst hold
   * - ``ddc_lane_func``
     - 588
     - 36 (ring ports)
     - 18,932 and 18,776
     - 24.34, 120.10, 24.24
     - 26.16, 15.53, 9.12
   * - ``ddc_lane_shift``
     - 9,885
     - 292
     - 18,929 and 9,589
     - 4412.49, 4544.55, 4590.57
     - 26.16, 15.53, 9.12
   * - ``fribourg_ddc_func``
     - 3,350
     - 304 (268 on core_clk, 36 on ring_clk)
     - 9,281 and 9,168
     - 41.71, 133.01, 40.43
     - 29.42, 18.07, 13.26
   * - ``fribourg_ddc_shift``
     - 4,824
     - 298
     - 9,278 and 5,157
     - 3085.54, 3701.10, 4049.91
     - 14.61, 14.23, 13.26

Every one of the twelve gave no row different from the project's SDC. We also compared the
written files once with sign-off's own record of the constraints as it read them (the
``effective.sdc`` of each mode and corner in ``release-lane-3`` and ``release-top-2``). All
twelve pairs have the same lines and the same reference pins, and every number is equal once
sign-off's ns are taken as ps. The worst slacks at FF agree with those runs' figures (lane
+24.2 and +9.1 ps, top +40.4 and +13.3 ps). This comparison is not part of ``make handoff``.

``handoff-bad-3`` is ``make handoff-bad`` right after it (2 min 5 s). Its new case,
``sourced_helper``, is the lane's ``ddc_lane_func_SS.sdc`` with a line after
``current_design`` that sources a missing file. The read-back rejects it by its verdict, and the
six older cases are rejected as before::

    handoff_readback: ddc_lane func SS constraints FAIL (4 failures)
      source is no SDC command (1 in the file, the first 'source /work/wt-handoff/build/handoff/bad/sdc_helper.tcl')
      source names a file: /work/wt-handoff/build/handoff/bad/sdc_helper.tcl
      reading the SDC: Error: ddc_lane_func_SS.sdc, 5 couldn't read file "/work/wt-handoff/build/handoff/bad/sdc_helper.tcl": no such file or directory
      not timed, because the SDC was not read

In development the check also rejected the top's own ``constraints/fribourg_ddc.func.sdc``, read
where the helper is installed: its Tcl variables, the helper's procedures and namespace, and the
72 rows of the plain OpenSTA reading above were each a failure.

Release 1.3 (handoff-8, handoff-bad-4)
======================================

``handoff-8`` is ``make handoff THREADS=8`` on the clean build of release 1.3 (df43b52), in
172 s. Every check passed: 37,217 of the lane's and 23,511 of the top's drivers with loads
annotated at each corner, none unannotated; both GDS at their LEF's size with every pin
and label; 1040 of 1040 north pins reached by their receiver's wire. No pin reaches its
receiver through a buffer in this layout. The twelve SDCs read alone with 0 rows differing
from the project's SDC, and their worst slacks are sign-off's::

    handoff_readback: ddc_lane func SS timing: setup 18996 endpoints, worst 17.3476 ps, hold 18840 endpoints, worst 26.0773 ps, 38775 rows, 0 differ from the project's SDC
    handoff_readback: fribourg_ddc func FF timing: setup 9281 endpoints, worst 39.4729 ps, hold 9168 endpoints, worst 13.2468 ps, 19584 rows, 0 differ from the project's SDC
    handoff: PASS

A first ``make handoff`` on an earlier clone of the same commit ran at ``THREADS=4`` and
rebuilt both layouts, whose stamps recorded eight threads; that clone was abandoned with
its runs.

``make handoff-bad`` at df43b52 then stopped at its damage step::

    handoff_readback: move-load found nothing to change in build/fribourg_ddc/final/final.def

The case ``moved_buffer_load`` moved the load of a repair buffer behind lane 0, and the new
top has none on lane 0's word nets (repair buffers stand on lane 7's ring_out and the
lanes' resets, which the pin-order check does not follow). From 9dcccca the damage step
puts a ``BUFx2_ASAP7_75t_R`` on the first net from lane 0's pin to ``u_receiver0`` where
the layout has none: the net keeps its wiring to the pin and ends at the buffer, and the
buffer drives the same pin of ``u_receiver1``. The pin-order check rejects that copy, and
the same copy with the buffer driving ``u_receiver0`` passed, with
``u_lane0/word_data[1] through damage_buffer``. ``handoff-bad-4`` ran the seven cases on the
same build with 9dcccca's damage script (117 s), and each was rejected by its verdict::

    handoff_readback: no buffer behind u_lane0; damage_buffer put on net _1005_
    hand-off read-back rejects moved_buffer_load:
      pin_order: fribourg_ddc and ddc_lane FAIL (1 failures)

The top laid out again (handoff-9, handoff-bad-5)
=================================================

``handoff-9`` is ``make handoff THREADS=8`` at 8964031, on the top laid out again with the
hold-off catch flop and the unchanged lane, in 193 s. Every check passed: 37,217 of the lane's
and 23,329 of the top's drivers with loads annotated at each corner, none unannotated; both
GDS at their LEF's size with every pin and label; 1040 of 1040 north pins reached by their
receiver's wire. The twelve SDCs read alone with 0 rows differing from the project's SDC, and
their worst slacks are sign-off's (``signoff-lane-12``, ``signoff-top-11``)::

    handoff_readback: ddc_lane func SS timing: setup 18996 endpoints, worst 17.3476 ps, hold 18840 endpoints, worst 26.0773 ps, 38775 rows, 0 differ from the project's SDC
    handoff_readback: fribourg_ddc func FF timing: setup 9289 endpoints, worst 65.3607 ps, hold 9176 endpoints, worst 12.0505 ps, 19600 rows, 0 differ from the project's SDC
    handoff: PASS

``handoff-bad-5`` ran the seven cases on the same build (104 s), and each was rejected by its
verdict. This layout has no repair buffer on lane 0's word nets either, so the damage step
put its own on net ``_1005_``.

Not checked
===========

- The hand-off SDCs carry no comments. The reason for each exception stands in the project's
  SDCs and in the integration notes (Modes and port budgets).
- Both the writer and the read-back read the clock gates without their arc condition. A timer
  that reads the kit's Liberty as it is leaves the registers behind the gates unclocked in
  shift mode, whatever the SDC.
- The timing comparison holds the written SDC to the project's SDC on the hand-off's own
  netlist, SPEF and Liberty. The comparison with sign-off's record was made once by hand, for
  release 1.2's layouts, and the layouts of a later release need it again.
- The read-back session is kept away from the helper by its environment. The helper's folder
  stays on the machine, and the check finds a use of it by the text and by the reading.
- The kit's extraction rules have one corner, so the SPEF of each corner is the
  same file. Up to release 1.0 these SPEFs were the router's extraction, which
  differs from sign-off's; from release 1.1 they are extracted as sign-off
  extracts (OpenRCX with the kit's cut resistances). They were not compared
  file by file with sign-off's own.
- The timing model leaves out path exceptions with ``-through`` or ``-to`` and
  says that the model may then be too tight. The views were not compared with
  flat timing here. ``view-flat-1`` compares them since (record Lane views against
  flat timing) and finds them optimistic.
- The GDS check reads the pins and outline of the top cell only. What lies
  inside is judged by sign-off's DRC and LVS.
- The lane's views come from its route stage, so the hand-off stops if the
  lane's final layout becomes an ECO stage's, until its views are written from
  that stage.
- The hand-off was not run on ``build/`` itself, where make would first rebuild
  the stages whose flow files have changed since these layouts.
