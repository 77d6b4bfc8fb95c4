=============
Top clock tree
=============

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
