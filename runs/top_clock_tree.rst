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

scan_clk
========

scan_clk is no clock in the functional constraints that the tree builder reads, so placement
repair buffered it as a chain along the band, and the lanes' scan_clk pins spread from 244 to
1,319 ps (``top-route-2``, router's extraction). A tree of equal depth to the eight lanes, with
its buffers in the band of rows along the south edge, brought the spread to 87 ps at the tree
stage and 135 ps after routing (``top-route-3``).
