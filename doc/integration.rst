========================
fribourg-ddc integration
========================

The block reaches the chip as two hardened levels. The lane (``ddc_lane``)
demodulates one fiber and is hardened once. The top (``fribourg_ddc``) places
it eight times as ``u_lane0`` to ``u_lane7``, west to east, with one 256 x 128
SRAM over each lane and its own logic in the band above them. The chip places
the top. The lane's own views come along, for flat timing of the hierarchy
and for tools that read the top's lanes as blocks. The ports and their
behaviour are specified in Interface, and the floorplan and clocking in Plan,
sections Floorplan and Clocks.

The figures below come from the layouts named in the tables. Release 1.3 is
commit df43b52 (``runs/release_1_3.rst``). After it, the top's hold-off takes
a lane reset pulse shorter than a core_clk period, and the top has a new
layout on the unchanged lane (commit 8964031, ``runs/hold_off.rst``). Its runs
are the normal runs ``signoff-lane-12`` and ``signoff-top-11`` and the checks
of the project's own on the same build (``flat-11``, ``scan-11``,
``power-8``, ``layout-checks-16`` and ``-18``, ``handoff-9``,
``view-flat-4``). The top's sign-off was then run again on the same build,
with its shift mode timed on the lane's shift views (``signoff-top-13`` and,
under the release bars, ``release-top-4``; ``runs/shift_views.rst``). The
lane's layout is release 1.3's byte for byte, so its release run
``release-lane-4`` stands. After two checks were added to the benches, both
levels were built again with the same final DEFs and signed off whole
(``signoff-lane-13``, ``signoff-top-14``), with the same figures. A row that names an older run gives a figure that
was not measured again, and says from which release it comes.

What changed for the chip team after release 1.3:

- Each lane receiver of the top has a catch flop in front of its hold-off
  synchronizer, so a ``lane_rst_n_L`` pulse shorter than a core_clk period
  holds the lane off like a longer one (Resets). It is not a scan flop. The
  top's layout, netlist, SPEFs and hand-off SDCs are new; the lane's views are
  unchanged.
- The top's sign-off times its shift mode with the lane's shift views, at the
  kit's corners WC, TC and BC (the SS, TT and FF libraries), and its func mode
  with the func views at SS, TT and FF. Before, both modes read the func views,
  and the shift mode's lane clock pins had no clock there. The top is signed
  off.

What changed for the chip team in release 1.3:

- The lane's RTL gates its once-per-input registers (plan, section Power
  budget). Its function and pins are unchanged, and its full-load power in
  sign-off's check at TT falls from 21.19 to 14.68 mW. Its layout, views and
  SPEFs are new.
- The top's baseband stream control lost two open values of its equivalence
  reference, with the same behaviour in every state (``equiv-top-1``).
- The hand-off's SDCs source nothing (Hand-off views).
- The lane's Liberty views are optimistic against flat timing at the pins that
  the top bounds without clock latency and, by a few ps, at the held clock mux
  inputs (``view-flat-3``, section Hand-off views below).

.. list-table:: Sign-off state
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Verdict
     - Run
   * - ``ddc_lane``
     - SIGNOFF PASS in the normal run (29 checks) and, on the same layout,
       under the release bars (27 checks, lock not applicable in a clone)
     - ``signoff-lane-13``, ``release-lane-4``
   * - ``fribourg_ddc``
     - SIGNOFF PASS in the normal run (31 checks) and, on the same layout,
       under the release bars (30 checks)
     - ``signoff-top-14``, ``release-top-4``
   * - Both levels timed as one design
     - flat timing PASS in func and shift mode at SS and FF (func setup
       +17.35 ps at SS, hold +9.37 ps at FF; shift hold +23.60 ps at SS,
       +9.37 ps at FF)
     - ``flat-11``

Outlines
========

Both outlines are frozen. The lane's width is a whole number of 0.432 um
steps and its height of 2.16 um rows, so every copy at the top falls on the
same site and track grid. The top's channels between lanes are 11.664 um, the
widest such width within the specification's 12 um, and hold no standard
cells.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - ``ddc_lane``
     - ``fribourg_ddc``
   * - Outline
     - 85.104 x 131.76 um
     - 780.192 x 259.2 um
   * - Core (1.08 um margin)
     - 82.944 x 129.6 um
     - 778.032 x 257.04 um
   * - Signal routing
     - M1 to M6, the abstract blocks M1 to M6 over the whole outline
     - M1 to M7
   * - Supply
     - straps on M5 and M6, pins on M6
     - straps on M5 to M9, pins on M9
   * - Contents
     - standard cells only
     - eight lanes, eight ``fakeram_256x128``, the top's own cells

.. list-table:: Measured fill
   :header-rows: 1
   :widths: 26 27 27 20

   * - Figure
     - ``ddc_lane``
     - ``fribourg_ddc``
     - Run
   * - Utilization (specification 58% and 52%)
     - 58.4%
     - 52.2%
     - ``layout-checks-16``, ``layout-checks-18``
   * - Channels between lanes (at most 12 um)
     - none
     - 11.66 um
     - ``layout-checks-18``
   * - Cells placed
     - 35,187
     - 20,842 of the top's own
     - ``layout-checks-16``, ``layout-checks-18``

Every macro in the top, lanes and SRAMs alike, stands in orientation R0 and is
fixed. Lane L and its
SRAM sit at the origins below, in um. The lane pitch is 96.768 um, the lane's
width and one channel.

.. list-table::
   :header-rows: 1

   * - L
     - ``u_laneL``
     - ``u_jitter_buffer/u_sramL/u_macro``
   * - 0
     - (16.416, 6.48)
     - (84.672, 142.56)
   * - 1
     - (113.184, 6.48)
     - (181.44, 142.56)
   * - 2
     - (209.952, 6.48)
     - (278.208, 142.56)
   * - 3
     - (306.72, 6.48)
     - (374.976, 142.56)
   * - 4
     - (403.488, 6.48)
     - (471.744, 142.56)
   * - 5
     - (500.256, 6.48)
     - (568.512, 142.56)
   * - 6
     - (597.024, 6.48)
     - (665.28, 142.56)
   * - 7
     - (693.792, 6.48)
     - (762.048, 142.56)

Pins
====

Every signal pin is a 0.024 by 0.084 um shape at the die edge, on M5 for the
north and south edges and on M4 for the west and east edges. The pin-order
tables (Edge pin orders, in a section per level) list each pin with its
position. The groups are:

.. list-table:: ``ddc_lane``
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Order along the edge (west to east, or south to north)
     - Placement
   * - south
     - ``lane_rst_n``, ``lane_data[0:7]``, ``lane_clk``, ``lane_data[8:15]``
     - 18 pins at 0.96 um, centred under the front end (x = 34.38 to 50.70 um)
   * - north
     - ``word_data[0:127]`` in four groups of 32, with ``word_req`` and
       ``word_ack`` between bits 63 and 64
     - 0.48 um pitch, carrier c's 32 bits centred over quarter c of the edge
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``ring_in[0:8]``, ``scan_in[0:3]``
     - 18 pins at 0.96 um, y = 57.708 to 74.028 um
   * - east
     - ``ring_out[0:8]``, ``scan_out[0:3]``
     - at the heights of ``ring_in`` and ``scan_in`` (y = 62.508 to 74.028 um)

The east pins face the next lane's west pins across the channel, so the ring
and the four scan chains hop from lane to lane in a straight line.

.. list-table:: ``fribourg_ddc``
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Order along the edge (west to east, or south to north)
     - Placement
   * - south
     - per lane, lane 0 west: ``lane_rst_n_L``, ``lane_data_L[0:7]``,
       ``lane_clk_L``, ``lane_data_L[8:15]``
     - each pin straight below its lane pin, 0.96 um apart, lane L from
       x = 50.796 + 96.768 L um
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``ring_in[0:8]``, ``scan_in[0:3]``, then ``ring_out[0:8]``,
       ``scan_out[0:3]``
     - the inputs at the heights of lane 0's west pins (y = 64.188 to
       80.508 um), the outputs from y = 82.428 um at 0.96 um
   * - north
     - ``bb_data[0:63]``, ``bb_lane[0:2]``, ``bb_valid``, ``core_clk``,
       ``core_rst_n``, ``bb_ready``, ``bb_frame``, ``bb_data[64:127]``
     - 136 pins at 0.384 um, ``core_clk`` at the middle of the edge
       (x = 390.108 um)
   * - east
     - none
     -

Supply
======

The plan feeds each rail at bump sites on a 50 um pitch on M9. The two rails'
sites stand 25 um apart in y and 12.5 um apart in x, each over a pair of its
rail's M9 straps. The plan gives no pad size, so we take each bump as a 16 um
pad over both straps of the pair, and the static drop check feeds each site at
five points 4 um apart along each strap (``flow/fribourg_ddc/bump_sources.py``). A single point per site crowds a
bump's whole current into one spot of the strap and overstates the drop. The
chip's own pad size and bump map replace this model.

.. list-table:: Bump model
   :header-rows: 1
   :widths: 10 36 30 24

   * - Rail
     - Site x (um)
     - Site y (um)
     - Feed points per site
   * - VDD
     - 20.58 + 50i, i = 0 to 15
     - 25, 75, 125, 175, 225
     - 10, five along each strap of the pair at x - 3 and x + 3
   * - VSS
     - 33.08 + 50i, i = 0 to 14, and 758.08
     - 50, 100, 150, 200, 250
     - 10, five along each strap of the pair at x - 3 and x + 3

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Where
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - rails of both levels
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the whole lane, and the top's own rows
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the whole lane, every strap a supply pin (24 per rail), and the top's
       own rows
   * - M7
     - vertical
     - 0.544
     - 10.8
     - across the top, meeting the lanes' M6 pins
   * - M8
     - horizontal
     - 2.0
     - 12.5
     - across the top, VDD at y = 9.08 + 12.5k um, VSS at y = 6.08 + 12.5k um
   * - M9
     - vertical
     - 2.0
     - two straps in every 25
     - across the top, every strap a supply pin (62 per rail), VDD at
       x = 17.58 and 23.58 + 25k um, VSS at x = 5.08 and 11.08 + 25k um

The SRAMs join the grid from M5 onto their M4 pins. The specification's 3%
static drop per rail is shared between the levels because their drops add.
The lane gets 0.75% from its M6 pins to its cells, and the top 2.25% from the
bumps to the lane pins, SRAMs and its own cells. Each SRAM is taken at 5 mW at
full load. That figure is the specification's own, given with the drop
target, and no SRAM model gives it, so every drop and power figure that
includes the SRAMs is an estimate.

.. list-table:: Static drop (sign-off's workload)
   :header-rows: 1
   :widths: 16 10 30 22 22

   * - Level
     - Share
     - Feed
     - Worst drop
     - Run
   * - ``ddc_lane``
     - 0.75%
     - the lane's M6 pins
     - 0.33% (2.33 mV)
     - ``signoff-lane-12``
   * - ``fribourg_ddc``
     - 2.25%
     - each bump over a 16 um pad on its pair of M9 straps
     - 0.96% (6.71 mV)
     - ``signoff-top-11``

The top's analysis stops at the lanes' pins: each lane enters it as one load
with its sign-off power, fed through its M6 pin shapes from the top's M7. The
lane's own grid is judged in the lane's run, against its 0.75%.

Clocks
======

All four clocks are asynchronous to each other. Each level has a clock mux at
the root of each of its clocks, and ``test_mode`` = 1 selects ``scan_clk`` at
every one. The specification asks for the insertions below at SS. "Insertion X,
skew Y" means that every sink off the skew schedule arrives within a window of
width Y centred on X, measured from the top's pin.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - Clock
     - Top pin
     - Period
     - Specification
     - Source
   * - ``lane_clk_L``
     - south, lane L
     - 813.8 ps
     - insertion 595 ps, skew 100 ps
     - SerDes L, recovered
   * - ``core_clk``
     - north, middle
     - 1017.2 ps
     - insertion 350 ps, skew 80 ps
     - chip PLL
   * - ``ring_clk``
     - west
     - 10 ns
     - none
     - board controller
   * - ``scan_clk``
     - west
     - 10 ns
     - none, shift mode only
     - tester

.. list-table:: Measured arrivals at SS (ps)
   :header-rows: 1
   :widths: 18 34 28 20

   * - Clock
     - Sinks
     - Arrival and skew
     - Run
   * - ``lane_clk_L``
     - 8,345 per lane, from the top pin
     - means 592.9 to 593.2, skew 15.8
     - ``layout-checks-18``
   * - ``lane_clk_L``
     - the top's wire from its pin to the lane pin
     - 35.4 to 35.6
     - ``layout-checks-18``
   * - ``lane_clk``
     - 8,345, from the lane pin (lane alone)
     - mean 557.5, skew 15.8
     - ``layout-checks-16``
   * - ``core_clk``
     - 3,744 off the schedule, through the drawn trunk
     - mean 359.3 (316.0 to 388.8), skew 72.8
     - ``layout-checks-18``
   * - ``u_jitter_buffer/u_sram*`` clock pins
     - 8, scheduled at the core_clk mean -80
     - 262.2 to 284.4, worst 17.2 off the schedule
     - ``layout-checks-18``
   * - ``ring_clk``
     - 8,109, lanes included
     - mean 572.0 (518.7 to 738.4), skew 219.7
     - ``layout-checks-18``
   * - ``ring_clk``
     - the eight lane pins
     - 363.2 to 418.2
     - ``layout-checks-18``
   * - ``scan_clk``
     - 78,749, lanes included
     - mean 758.5 (577.8 to 1,081.9)
     - ``layout-checks-18``
   * - ``scan_clk``
     - the eight lane pins
     - 440.4 to 462.1
     - ``layout-checks-18``

From release 1.1 the ``layout-checks`` runs read sign-off's SS SPEF of each
level, as the ``flat`` and ``signoff`` runs do; release 1.0's read the
router's extraction, which reads the long clock arms a few to 19 ps fast
(``runs/eco.rst``).

Two groups are clocked away from their tree on purpose. The committed
schedule (``flow/clock_schedule.tsv``) lists each group with its offset from
the mean arrival of its clock's other sinks, and the clock-tree stage reads
it. At SS every scheduled arrival must land within 20 ps of its schedule.

.. list-table:: Skew schedule
   :header-rows: 1
   :widths: 12 26 9 25 28

   * - Level
     - Pins
     - Offset
     - Measured at SS (ps)
     - Run
   * - ``ddc_lane``
     - ``u_frontend/u_capture/capture_word*/CLK`` (16)
     - +305 ps
     - 850.4 to 854.3 from the lane pin against 862.5, 12.1 off at worst
     - ``layout-checks-16``
   * - ``fribourg_ddc``
     - ``u_jitter_buffer/u_sram*/u_macro/clk`` (8)
     - -80 ps
     - 262.2 to 284.4 against 279.3, 17.2 off at worst
     - ``layout-checks-18``

The late capture keeps the SerDes window at the lane's registers with positive
setup at FF and hold at SS, while the clock path shrinks at FF. The early SRAM
clock gives hold margin on the SRAM address and data pins at FF and more time
to the read path. Plan, section Skew schedule, derives both.

What the chip's trees balance against:

- ``core_clk``. The baseband budgets count from the mean arrival at the top's
  own core_clk registers, which is the measured mean above and not the
  specification's 350 ps. The chip's tree should reach the top's pin earlier
  than the baseband's registers by that mean.
- ``lane_clk_L``. The SerDes window is given against the clock at the top's
  pin, so the chip balances nothing inside the block. The SerDes must deliver
  clock and data to the pins within the window.
- ``ring_clk`` and ``scan_clk``. Their 5 ns budgets count from the mean arrival
  at the top's own registers of that clock. The spreads above are small
  against them, and no balance with other chip logic is needed.

Modes and port budgets
======================

Each level has two modes, each with its own SDC under ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``lane_clk_L``, ``core_clk``, ``ring_clk`` (the lane: ``lane_clk``,
       ``ring_clk``)
   * - shift
     - 1
     - 1
     - ``scan_clk`` alone, through every clock mux of both levels, with the
       reset synchronizers passing their reset straight through

Both modes drive every input with ``BUFx2_ASAP7_75t_R`` and load every output
with 5 fF. Setup uncertainty is 3% of each period (24.5, 30.6, 300 and 300 ps)
and hold uncertainty 8 ps, with 5% derate each way on cells and nets. The
SRAM's own delays are derated by 10% each way, because its view is typical
only. Budgets count from the mean clock arrival at the level's own registers
of that clock, except where a row says "at the pin". "Bound" is a
``set_max_delay`` that ignores clock latency, with no hold check.

.. list-table:: ``fribourg_ddc`` budgets (min / max)
   :header-rows: 1
   :widths: 30 36 34

   * - Ports
     - func
     - shift
   * - ``lane_data_L``
     - input 150 / 325 ps against ``lane_clk_L`` at the pin, captured on the
       launching edge
     - bound 5 ns
   * - ``bb_data``, ``bb_lane``, ``bb_valid``
     - output 0 / 510 ps against ``core_clk``
     - output 0 / 5 ns against ``scan_clk``
   * - ``bb_ready``, ``bb_frame``
     - input 0 / 510 ps against ``core_clk``
     - bound 5 ns
   * - ``ring_in``
     - input 0 / 5 ns against ``ring_clk``
     - bound 5 ns
   * - ``ring_out``
     - output 0 / 5 ns against ``ring_clk``
     - output 0 / 5 ns against ``scan_clk``
   * - ``scan_in``
     - bound 5 ns
     - input 0 / 5 ns against ``scan_clk``
   * - ``scan_out``
     - bound 5 ns
     - output 0 / 5 ns against ``scan_clk``
   * - ``core_rst_n``, ``lane_rst_n_L``
     - bound 813.8 ps
     - bound 5 ns
   * - ``ring_rst_n``
     - bound 5 ns
     - bound 5 ns
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1

The lane's budgets follow from the top's. Its SerDes window is widened by
15 ps at each end for the top's wiring, and the word crossing is split between
the levels. The top bounds the word at one core_clk period from the lane's
word register to its capture register, and the acknowledge at one lane_clk
period from its register into the lane's synchronizer.

.. list-table:: ``ddc_lane`` budgets (min / max)
   :header-rows: 1
   :widths: 30 36 34

   * - Ports
     - func
     - shift
   * - ``lane_data``
     - input 135 / 340 ps against ``lane_clk`` at the pin, captured on the
       launching edge
     - bound 5 ns
   * - ``word_data``, ``word_req``
     - bound 250 ps from the lane's register to the pin (the top takes the
       rest of 1017.2 ps)
     - output 0 / 5 ns against ``scan_clk``
   * - ``word_ack``
     - bound 300 ps from the pin to the first synchronizer stage (the top
       takes 513.8 ps of 813.8 ps)
     - bound 5 ns
   * - ``ring_in``, ``ring_out``
     - input and output 0 / 5 ns against ``ring_clk``
     - ``ring_in`` bound 5 ns, ``ring_out`` output 0 / 5 ns against
       ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - bound 5 ns
     - input and output 0 / 5 ns against ``scan_clk``
   * - ``lane_rst_n``, ``ring_rst_n``
     - bound 813.8 ps
     - bound 5 ns

Timed flat, the top's acknowledge bound to the lane pin ends no path. The flat
additions (``constraints/fribourg_ddc.flat.func.sdc``) replace it with one
lane_clk period through the pin, and a chip that times the hierarchy flat
needs them too.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync`` of two flops in its own clock. No port accepts a transfer while
the logic behind it is in reset. Each reset alone does the following, and
Plan, section Resets, gives the full list.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - While asserted
     - Kept
     - After release
   * - ``lane_rst_n_L``
     - Lane L's lane_clk domain resets (datapath, sequencer, word port and
       handshake) and its shadow settings return to defaults. The top holds
       lane L off and zero-fills its column. A pulse shorter than a core_clk
       period is held off like a longer one.
     - Lane L's ring registers (they can be written during the reset), its
       word register, the other lanes and the top.
     - The lane takes w[0] two edges after the first edge that samples the
       reset high. It asks for a reload, which loads at word 64, so words 0
       to 63 carry zero fields. The top writes its first word at W0 + s, so
       the lane rejoins aligned.
   * - ``core_rst_n``
     - All core_clk state resets (pointers, W0, aligned, tick counter,
       stream, receivers, fill counts, sticky status). ``word_ack`` is low for
       every lane, ``bb_valid`` is low, and ``bb_ready`` and ``bb_frame`` are
       ignored. Each lane keeps its current word and drops later ones (DROP).
     - SRAM contents, the top's settings and its apply logic.
     - Release on the second core_clk edge. The held words are captured, idle
       lanes are filled again for 256 ticks, and with ENABLE kept the stream
       resumes at the first ``bb_frame``. Each lane then rejoins as after a
       hold-off.
   * - ``ring_rst_n``
     - Every ring register of the top and the lanes returns to its default,
       and the lanes' shadows and the top's core copies follow. An open apply
       is cancelled. ``ring_out`` carries zero symbols and packets in the ring
       are lost. The lanes run on default settings (zero fields, timing loop
       off) and an idle lane restarts. ENABLE at 0 clears aligned and stops
       the reads.
     - STATUS loaded, the top's pointers and sticky status. No reload
       follows.
     - Release on the second ring_clk edge. A packet whose first symbol is
       sampled on the next edge or later is served. Once ENABLE is applied
       again, the next ``bb_frame`` records W0.

Scan
====

Every flop is a scan flop (SDFH) except the first stage of each
``sync_2ff``, the two flops of each ``reset_sync`` and the hold-off catch flop
of each lane receiver, and the chains are
stitched by the layout scripts. The top has four chains.
Chain k enters at ``scan_in[k]`` on the west edge, runs through lanes 0 to 7,
comes back west through the top's own segment and leaves at ``scan_out[k]``
on the west edge. Its last flop is a rising-edge ring_clk register of the
top's register block, fixed next to the west pins, so no port is driven by a
latch. The lane-to-lane hops run flop to flop on the top's scan_clk tree, with
hold buffers where they need them.

A ``scan_lockup`` latch (``DLLx1_ASAP7_75t_R``) stands only where a chain
passes from one clock tree to another inside a level. In the lane each chain
runs through the ring_clk registers first, then a latch, then the lane_clk
registers with the SerDes capture group at their head. In the top's segment
it runs through the core_clk registers, then a latch, then the ring_clk
registers. Each scan flop passes its chain on from QN, so a chain with an odd
number of flops inverts.

.. list-table:: Chains (scan flops)
   :header-rows: 1
   :widths: 10 18 18 22 32

   * - Chain
     - Lane
     - Top's own segment
     - Whole hierarchy
     - Inverts
   * - 0
     - 2,333
     - 963
     - 19,627
     - yes, in the lane and the hierarchy
   * - 1
     - 2,335
     - 964
     - 19,644
     - in the lane only
   * - 2
     - 2,335
     - 964
     - 19,644
     - in the lane only
   * - 3
     - 2,335
     - 964
     - 19,644
     - in the lane only
   * - All
     - 9,338
     - 3,855
     - 78,559
     -

.. list-table:: Scan results
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Run
   * - Chain lengths and polarities above, on sign-off's final netlists
     - ``scan-11``
   * - Lockup latches, one per chain in each lane and one in the top's
       segment, 9 per chain and 36 in all
     - ``scan-11``
   * - Shift of the routed lane, the routed top and the whole routed
       hierarchy passes, 78,559 scan flops on 4 chains, 19,900 shift cycles
     - ``scan-11``
   * - Shift hold flat at SS and FF: +23.60 ps at SS, +9.37 ps at FF
     - ``flat-11``

A chain inverts when it passes an odd number of inverting cells, the scan
flops (which pass the chain on from QN) and the inverters between them alike.
The shift simulation has no delays, so shift timing rests on sign-off and
flat timing.

Idle
====

Idle is the operator's night-time cell sleep. All carriers are off and each
lane's decimators and loops are stopped, while the fibers stay locked at the
SerDes and lane_clk keeps running. The controller enters it over the ring, in
the order that the top bench's idle run uses:

#. For each lane, write CARRIER_EN (0x05) = 0 and CTRL (0x00) IDLE = 1, then
   APPLY. The lane loads them at its next epoch boundary J\ :sub:`in`, within
   64 words (about 2.1 us). Word J\ :sub:`in` - 1 is the last one sent, and
   the root gates then stop the first stage, CIC, loops, NCOs and carriers.
#. A few words before J\ :sub:`in` (the bench uses ten), set the lanes' bits in
   the top's IDLE register (HOP 8, 0x02), then APPLY. The top must stop reading
   a column before its writer stops, or the reads would pass the writer. Each
   column is zero-filled for 256 ticks (8.3 us), and then its SRAM clock gate
   closes. Words that still arrive are acknowledged and discarded.
#. Once all eight bits are set and every fill is complete, the top enters full
   idle at a tick boundary. ``bb_valid`` stays low and the read path gates
   close.

In idle each lane keeps its capture history, sequencer, idle bit, apply
handshake, gate enables and synchronizers on the ungated lane clock, and the
top keeps its tick counter. To leave idle:

#. For each lane, write CTRL IDLE = 0 and the carrier enables, then APPLY. The
   lane restarts at its next epoch boundary, and words 0 to 7 after the
   restart are zero while the filters fill. A handshake open at the exit
   completes as usual.
#. After the lanes' restart and before their warm-up words end (the bench
   waits three words), clear the top's IDLE bits, then APPLY. Full idle ends at
   the next tick boundary, and the top writes each lane's first word at
   W0 + s, so the lane rejoins aligned. A top IDLE bit must stay set for at
   least 256 ticks.

A ring reset also clears a lane's IDLE and restarts the lane in the middle of
an epoch.

The specification limits idle standard-cell power to 15% of full load. The project's own
check simulates the bench's sustained and idle runs on the netlist and reads
power with that activity. The SRAMs stay out of the ratio.

.. list-table:: Power
   :header-rows: 1
   :widths: 34 8 14 12 12 20

   * - Netlist
     - Corner
     - Full load (mW)
     - Idle (mW)
     - Idle / full
     - Run
   * - Top with eight lanes, routed, standard cells
     - SS
     - 96.807
     - 13.531
     - 14.0%
     - ``power-8``
   * - Lane, routed, standard cells
     - SS
     - 12.094
     - 1.162
     - 9.6%
     - ``power-8``
   * - Eight SRAMs, **estimate** at 5 mW each, scaled by their clock
     -
     - 40.00
     - 0.00
     - not counted
     - ``power-8``
   * - Lane, sign-off's workload
     - TT
     - 14.68 (21.19 in release 1.2)
     -
     -
     - ``signoff-lane-12``
   * - Top with lanes and SRAMs, sign-off's workload, **estimate**
     - TT
     - 189.13 (157.43 in lanes and SRAMs; 188.92 in release 1.3, 241.05 in
       release 1.2)
     -
     -
     - ``signoff-top-11``

The idle ratio rose from release 1.2's 7.2% (lane) and 10.3% (top) because the
lane's full load fell, while idle kept its clock trunks and synchronizers.

Known limits
============

- The SRAM (``fakeram_256x128``) has a typical timing view only (0.7 V,
  25 C). Both top SDCs derate its own delays by 10% each way, and its power is
  the specification's 5 mW. Its view has no layout, so the top's GDS holds it
  as an empty cell, and the chip's merge must supply it.
- The project's SDCs under ``constraints/`` source ``/opt/signoff/sdc.tcl``,
  which comes with the sign-off command, for ``at_mean_arrival``. That
  procedure counts a budget from the register nearest the mean clock arrival
  at the level's own registers. The hand-off's SDCs name that register
  instead and source nothing (Hand-off views), so the chip team needs no
  helper. The register depends on the layout and the corner, so the SDCs must
  be written again from each new layout, and each corner has its own.
- The hand-off's SDCs are written by OpenSTA's ``write_sdc`` and carry no
  comments. Every exception's reason is in the project's SDCs and in the
  tables above. Their times are in ps and their loads in fF, the kit's units.
- The kit's clock gates (ICG) put a condition (ENA or SE) on the falling arc
  from CLK to GCLK. OpenSTA then passes no edge through a gate whose SE is held
  at 1, so in shift mode the registers behind every gate go unclocked.
  Sign-off, flat timing and the hand-off's SDC sessions read the gates without
  that condition, and a chip timer must do the same to time shift mode.
- Capture with ``test_mode`` = 1 and ``scan_en`` = 0 has no constraints and
  was never timed. Only func and shift are specified.
- The router's timer adds a crosstalk delay that OpenSTA does not, and the two
  differ by tens of ps on some paths. The ECO stage's own report reads output
  hold misses at FF on the top's ``scan_out`` and ``ring_out[2]``, where flat
  timing and sign-off pass. The repairs before routing aim by the router's
  timer; the ECO's targets come from OpenSTA on an extraction made as sign-off
  extracts (``runs/eco.rst``, ``extract-1``).
- Up to release 1.0 the ECO and the lane's views read the router's own
  extraction, which read the top's scan_clk arms about 19 ps faster at FF than
  sign-off's; the ECO then left lane 0's scan inputs short of hold in flat
  timing (``flat-4``). From release 1.1 both read OpenRCX with the kit's cut
  resistances.

Every row of ``signoff/pending``. Release 1.0's own row for flat shift
timing (``flat-4``: lane 0's scan inputs -5.88 ps at FF) is gone: release 1.1
holds them at +13.62 ps at FF (``flat-6``). The four rows of the top's shift
mode in constrained, for the early and the whole runs, are gone since the
shift mode reads the lane's shift views (``signoff-top-13``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Key
     - Kind
     - Figure, and the check that stands in
   * - ``view_timing``
     - miss
     - The lane's Liberty views are optimistic against flat timing at lane
       pins, by up to +515.19 ps in setup and +13.34 ps in hold at SS
       (``view-flat-4``, Hand-off views below). Flat timing of those pins
       passes (``flat-11``).

Hand-off views
==============

``make handoff`` writes the views of each level to ``build/handoff/ddc_lane/``
and ``build/handoff/fribourg_ddc/``. Each view is written from the final
database of its level, which for the top is the one after its ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - merged with the kit's cells, the lane's GDS inside the top, the SRAM
       empty
   * - LEF
     - abstract with the pins, the supply pins and the blocked routing layers
   * - Liberty
     - SS, TT and FF for func and for shift, each written in its own session
       from that mode's SDC without ``set_driving_cell``, because the model
       would otherwise count the port's driver into every arc. The level
       above adds its own driver at each pin.
   * - Verilog
     - the routed netlist, without tap and fill cells
   * - SPEF
     - one per corner (SS, TT, FF). The kit gives one set of extraction
       rules, so the three files are the same extraction, made as sign-off
       extracts (OpenRCX, the kit's rules and cut resistances;
       ``flow/common/extract.tcl``). The lane's is that of its route stage,
       from which its views are written; the top's is extracted from its final
       DEF, because the route stage's file misses the ECO's nets.
   * - SDC
     - one per mode and corner (``LEVEL_MODE_CORNER.sdc``), written by
       OpenSTA's ``write_sdc`` after OpenROAD has read the project's SDC on
       the final netlist and SPEF of that corner, as sign-off reads it. Each
       port budget that counts from the mean clock arrival names the register
       that the sign-off command's helper chose at that corner, so the three
       corners of a mode differ in that pin alone. No file is sourced or named.

``make handoff`` then reads every view back: OpenSTA links each netlist with
the kit's, the SRAM's and the lane's Liberty and must find every driver with
loads annotated at every corner; KLayout must find each GDS's top cell at its
LEF's size with every LEF pin's shape and label in it; and the two levels' pin
orders must agree with each other and with the Edge pin orders tables.
OpenSTA also reads each SDC alone, in a session whose environment holds no
path to the helper. The file may hold SDC commands and object queries only and
name no file, it must read without a warning, and it must give the timing of
the project's SDC at every endpoint. ``make handoff-bad`` shows each of these
checks rejecting a damaged copy, among them an SDC that sources a missing
file (``runs/handoff.rst``).

In ``handoff-9`` (the current layouts) all twelve SDCs passed, with
sign-off's worst slacks at every corner, as in ``handoff-8`` (release 1.3). On release 1.2's layouts (``handoff-6``) they were also
compared once with the constraints that sign-off read in ``release-lane-3``
and ``release-top-2``, and were equal line for line and pin for pin.

The lane's Liberty views are compared with flat timing by ``make view-vs-flat``, which
times every lane pin through the view in all eight lanes and flat, in func and shift mode at
SS, TT and FF. On the current layouts the comparison fails (run ``view-flat-4``, run record
Lane views against flat timing), as it did on releases 1.2 and 1.3. Where the top bounds a path into the
lane without clock latency (the acknowledge, the resets, the chain entries in func mode and
every functional input in shift mode), the view credits the latency of the lane's capturing
register to the top, and its slack is up to 515 ps (func) and 585 ps (shift) above the flat
slack at SS. Elsewhere the view is a few ps optimistic, because the view leaves out the
transition of the lane's held clock mux inputs that OpenSTA counts: at SS up to 13.3 ps in
hold in func mode, at the ring hops between lanes, and 2.9 ps in shift mode. Sign-off's
slack for the top at these pins therefore rests on flat timing, which passes
(``flat-11``), and the chip team should time them flat, not through the view.
``make view-vs-flat-bad`` shows the comparison rejecting a view with one setup arc made
25 ps faster.

Other hand-off items stand in the repository: the skew schedule
(``flow/clock_schedule.tsv``), the flat additions to the top's func SDC
(``constraints/fribourg_ddc.flat.func.sdc``) and the pin-order tables (Edge
pin orders).

::

    make handoff THREADS=8      # the views above, both levels, read back
    make handoff-bad            # the read-back's bad cases
    make pin-order              # the Edge pin orders tables again after a new layout
    make final-top THREADS=8    # both levels to routed GDS (final-lane: the lane alone)
    make signoff                # whole sign-off of both levels, lane first
    make flat-timing            # both levels timed as one design, SS and FF
    make view-vs-flat           # the lane's views against flat timing, SS TT FF (view-vs-flat-bad: its bad case)
