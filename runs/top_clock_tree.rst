==============
Top clock tree
==============

The top's tree stage was tried on the placed top of RTL d4cdc11 in a scratch build, one
change at a time, and each result was read at the stage's own report (placement estimate,
SS, one corner). The runs are ``top-cts-1`` to ``top-cts-6``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Run
     - Change
     - Seen
     - Cause
   * - 1
     - plan as written: the eight SRAM gates on the spine at the SRAMs' pin height
     - check_placement failed, 8 overlaps
     - The SRAMs stand in a row, so all eight gates fell on one spot, over a macro.
   * - 2
     - each gate in the row just west of its SRAM's clock pin; the gates' clock pins hung on
       the tree net nearest 80 ps before the mean
     - setup +77.8 ps; hold -192 ps at 1,120 SRAM pins, 5,625 hold buffers; SRAM clocks at
       465 to 676 ps against 310 ps
     - The nearest net lay behind the baseband FIFO's gate and spanned the die, and the gate
       (ICGx1) drove the 25 fF SRAM pin alone.
   * - 3
     - each gate fed from one tree level higher at a time until its SRAM pin arrives early
     - far SRAMs climbed to the root and arrived at up to 594 ps
     - The gate then drives a long unbuffered wire from the root.
   * - 4
     - the tree builder builds the SRAM pins' -80 ps as skew (latency as skew), gates climb
       one or two levels
     - SRAM pins 328 to 376 ps against 339 ps, 15 hold buffers; core_clk mean 419 ps
     - Met, except the insertion.
   * - 5
     - BUFx16f and BUFx24 for the tree
     - core_clk mean 414 ps, setup +98.7 ps, hold +21.7 ps
     - One level of gated subtree behind the read-path and FIFO gates remains.
   * - 6
     - a padding stage is kept only where it brings the SRAM pin nearer
     - SRAM pins 320 to 341 ps against 334 ps
     - Met.

``core_clk`` insertion stays over the plan's 350 ps. The read-path and FIFO gates stand
about four levels down, and the builder gives each its own five-level subtree across the
die, so the registers behind them set the mean. Larger sink clusters (40 within 80 um) made
it worse (430 ps). This miss is open.

Second look (``top-cts-7`` to ``top-cts-13``)
---------------------------------------------

On the top of commit ebfa36b (RTL d4cdc11), the tree stage was run again with one change at
a time and read at the stage's own report (placement estimate, SS), where the committed
stage gives a mean of 439.7 ps over the 3,736 registers off the schedule, a path depth of 12
to 15 and 262 buffers.

The routed tree (``top-route-4``) was traced from two registers back to the port. Both paths
run through eleven buffers. The first five after the clock mux (79 to 251 ps) have a fanout
of one or two and stand within 50 um of the mux, so the depth comes from the trunk that every
register shares, not from the gated subtrees alone. The read-path gate's 896 registers
spread over 490 um (x = 172 to 661 um), its subtree takes 225 ps, and its clock pin hangs at
218 ps; the FIFO gate's 1,048 registers stand within 53 um and take 124 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 44 22 26

   * - Run
     - Change
     - Mean off the schedule
     - Seen
   * - 7
     - the builder may copy clock gates (``-clone_clock_gates``)
     - worse (depth 12 to 16)
     - three copies made; latency 366 to 461 ps
   * - 8
     - the read-path gate split by x into four copies, each at its registers' centre
     - 449.1 ps
     - gate reached 147 ps before the last register (229 before), but the trunk stayed
   * - 9
     - no pin latency for the SRAMs (their schedule built afterwards by climbing)
     - 433.3 ps at the tree, depth 13 to 15
     - the SRAM schedule is not what deepens the trunk
   * - 10
     - no tree waits for another (``-no_tree_balance``)
     - 439.7 ps
     - no change
   * - 11
     - longest span between tree cells 60, 80, 100, 130 and 200 um
     - 416.4 ps at 100 um (depth 8 to 13), 420.4 ps at 130 um; 200 um as committed
     - about 20 ps, short of the 390 ps bound even before routing, which lowered the
       mean by about 20 ps in ``top-route-3``
   * - 13
     - leaf clusters up to 100 um across (``-sink_clustering_max_diameter 100``), since the
       trunk's depth should follow the die's span over the leaf span
     - 422.6 ps, depth 12 to 16
     - no gain; ring_clk's tree went to 39 to 48 levels
   * - 12
     - the committed stage again
     - 439.7 ps
     - the same DEF as before, byte for byte

None of these was kept: none reaches the bound, and the span setting was found by trying
values, with no cause that explains it. The trunk's single-fanout stages are the next thing
to trace; a per-column read gate in the RTL would also shorten the read path's subtree.

scan_clk
========

scan_clk is no clock in the functional constraints that the tree builder reads, so placement
repair buffered it as a chain along the band, and the lanes' scan_clk pins spread from 244 to
1,319 ps (``top-route-2``, router's extraction). A tree of equal depth to the eight lanes, with
its buffers in the band of rows along the south edge, brought the spread to 87 ps at the tree
stage and 135 ps after routing (``top-route-3``).

The single-fanout stages
========================

The committed tree of ``top-route-4`` was traced again at its tree stage (placement estimate,
SS). The buffers after the mux carry the tree builder's level names (``clkbuf_1_0_0`` to
``clkbuf_8_*``), so the builder inserted every one of them. Two kinds stand in the trunk:

- Stages of one branch stacked on one spot: ``clkbuf_4_1_0``, ``clkbuf_5_1_0``, ``clkbuf_6_1_0``
  and ``clkbuf_7_2`` all stand at (403, 174) um and take the branch to the centre's registers
  from 175 to 245 ps. These are the builder's balancing stages, which delay a near branch to the
  far ones. They do not set the latency.
- Stages that wander: the read gate, 22 um south of the mux, was reached through five buffers
  that went 65 um west and back (224 ps at its clock pin).

The far branches set the latency. Eight of them ran across the lanes to the first stages of the
receivers' hold-off synchronizers (``u_receiver*/u_hold_sync/u_stage1``), which the placer had
put at the ``lane_rst_n`` pins on the south edge (y = 4 um); their leaves came in at 338 to
375 ps. Every other register was then padded to the read gate's subtree (896 registers over
490 um, 215 ps below a gate at 224 ps), which gave 440 ps.

Drawn trunk (``top-cts-14`` to ``top-cts-17``)
==============================================

The trunk is now drawn by ``flow/fribourg_ddc/trunk.tcl``: the mux under the pin with one root
buffer, a binary tree of equal arms over the eight lane columns along the band above the SRAMs
(BUFx16f in SLVT, a repeater every 100 um, double width and spacing), a tap at each group of
registers (a column's receivers, the centre's jitter buffer, read scheduler and register block),
and the builder's leaf trees under the taps only. Each tap is then padded to the latest. The
hold-off synchronizers' first stages stand by their second stages. Each trial was routed and
judged by the layout checks (router's extraction, SS). The placed top is that of the new power
grid.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Run
     - Change
     - Routed core_clk
     - Seen
   * - 14
     - trunk as above, the read gate with a trunk of its own of the same shape
     - mean 390.9 ps, skew 49.5 ps; SRAM pins 39.6 ps off
     - the read path came in a gate's delay after the columns, and every tap was padded to it;
       the SRAM gates, hung on a node's net, saw 100 ps of slew
   * - 15
     - the read gate copied for each pair level of the read mux, each copy hung on the
       spine's lowest node like a column's tap; the gates that the trunk drives sized as the
       builder sized them (a single-drive gate on an SRAM pin gave 388 ps of slew)
     - mean 450.0 ps, skew 164.3 ps
     - 395 ps at the tree stage, but the route stage's repair took the long arms for signal
       nets and strung BUFx2 cells along them (192 ps over one 96 um arm)
   * - 16
     - trunk cells and nets kept from later repair; each SRAM gate on its own arm and buffer
     - mean 354.1 ps, skew 62.7 ps; SRAM pins 28.0 ps off
     - met, except the SRAM schedule: routing brought the SRAM pins 15 ps nearer the mean
       than the placement estimate did
   * - 17
     - SRAM pins aimed 12 ps after their schedule at the tree stage
     - mean 353.9 ps, 315.6 to 379.2 ps, skew 63.5 ps; SRAM pins within 15.8 ps
     - met; hold buffers 1.17% of the top's cell area; setup +40.9 ps, hold +10.4 ps at the
       route stage

The tree stage reads 382 ps where routing gives 354 ps, because the trunk's wide wires extract
at less resistance than the placement estimate takes. The scan_clk spread at the lanes' pins
rose from 51.5 to 128.1 ps in ``top-cts-17``; flat timing in shift mode judges what that does
to the hops between lanes.

scan_clk after the trunk (``top-cts-18``)
-----------------------------------------

The review of the trunk (design review, core_clk trunk) traced the 128 ps spread of scan_clk at
the lanes' pins in ``top-cts-17`` to repair: the balanced tree's buffers were kept from repair
but its nets were not, so the tree stage's setup repair and the route stage's slew and length
repair buffered the branches unevenly (four buffers on the west side, two or three on the
east), and five more stood in front of the core clock mux's scan input. The balanced tree now
splits down to single pins, puts repeaters every 100 um along each arm, gives the muxes' scan
inputs a branch of their own from the port buffer, and keeps every net of the tree from repair.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_clk at the lane pins
     - core_clk
     - Route stage
   * - ``top-cts-17``
     - 643.6 to 771.7 ps, spread 128.1 ps
     - mean 353.9 ps, skew 63.5 ps
     - setup +40.9 ps, hold +10.4 ps
   * - ``top-cts-18``
     - 444.8 to 461.6 ps, spread 16.8 ps
     - mean 354.1 ps, skew 63.5 ps
     - setup +42.1 ps, hold +13.2 ps
