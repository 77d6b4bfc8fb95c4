==============================
Lane views against flat timing
==============================

The top's layout and sign-off read each lane as its Liberty view, one per mode and
corner, written from the routed lane in a session of its own. Until these runs the views
had never been compared with the lane itself. ``make view-vs-flat`` now times every lane
pin twice in func and shift mode at SS, TT and FF: through the view in all eight lanes, as
the top's sign-off times the top, and flat, with both netlists and both SPEFs as
``make flat-timing`` reads them. For each pin it compares the slack of setup and hold with
the data rising and falling at the pin (an arc), at the 0.01 ps to which the view's tables
are written. An arc is optimistic when its slack through the view is above its flat slack,
and missing when flat times it and the view does not. Either fails the check. We allow no
other tolerance, because nothing that the view cannot represent gives a bound that we could
defend (see Not compared).

A pin's slack is read at the pins on its far side. Through the view that is the macro pin
itself. Flat it is every leaf pin that the pin's net reaches beyond the lane's edge, inside
the copy for an input and outside it for an output, through which every path of the pin
passes. Both sides read the slack with the reconvergence credit off (see the development
pass below).

Run view-flat-1
===============

``make view-vs-flat THREADS=3`` with the checks of 157c46f (committed right after the run,
byte for byte the files that ran), on release 1.2's layouts: sign-off's final netlists and
SPEFs under ``build/signoff`` and the lane's views under ``build/ddc_lane/views``, all of
the 63130dd release build. The six flat sessions ran three at a time with one thread
each, in 17 min 18 s for the whole target. Run again at 157c46f with the flat sessions kept
by their content stamp, it gave the same table in 86 s. At THREADS=4 the whole target took
16 min 8 s in the development pass. The view sessions take about a minute each and the flat
ones five to eight minutes.

::

    mode   corner   arcs  setup max  setup min   hold max   hold min optim. missing  verdict
    func   SS       3312    +506.80    -575.44     +13.26      -0.12   1000      16  FAIL
    func   TT       3312    +374.10    -421.96      +6.96      -0.99   1107      16  FAIL
    func   FF       3312    +296.84    -331.95      +4.82      -0.85   1068      16  FAIL
    shift  SS       2912    +574.57      -1.22      +3.37      +0.61   2880      28  FAIL
    shift  TT       2912    +419.41      -0.92      +2.38      +0.04   2878      28  FAIL
    shift  FF       2912    +328.42      -0.30      +1.16      -0.36   2875      28  FAIL
    view_timing: FAIL

The columns give view slack minus flat slack in ps, largest and smallest, for setup and
for hold. A positive figure is the view's optimism. The largest each way:

.. list-table:: Largest differences, view slack minus flat slack (ps)
   :header-rows: 1

   * - Mode, corner
     - View optimistic, setup
     - View optimistic, hold
     - View pessimistic, setup
     - View pessimistic, hold
   * - func SS
     - +506.80 (``u_lane0/lane_rst_n``)
     - +13.26 (``u_lane3/ring_out[3]``)
     - -575.44 (``u_lane0/word_data[0]``)
     - -0.12 (``u_lane7/ring_out[4]``)
   * - func TT
     - +374.10 (``u_lane0/lane_rst_n``)
     - +6.96 (``u_lane3/ring_out[4]``)
     - -421.96 (``u_lane0/word_data[0]``)
     - -0.99 (``u_lane0/ring_in[5]``)
   * - func FF
     - +296.84 (``u_lane0/lane_rst_n``)
     - +4.82 (``u_lane3/ring_out[4]``)
     - -331.95 (``u_lane4/word_data[8]``)
     - -0.85 (``u_lane0/ring_in[5]``)
   * - shift SS
     - +574.57 (``u_lane7/lane_data[7]``)
     - +3.37 (``u_lane7/scan_out[1]``)
     - -1.22 (``u_lane7/ring_out[1]``)
     - none, every hold arc is optimistic
   * - shift TT
     - +419.41 (``u_lane7/lane_data[7]``)
     - +2.38 (``u_lane7/scan_out[1]``)
     - -0.92 (``u_lane7/scan_out[1]``)
     - none, every hold arc is optimistic
   * - shift FF
     - +328.42 (``u_lane7/lane_data[7]``)
     - +1.16 (``u_lane7/scan_out[2]``)
     - -0.30 (``u_lane7/scan_out[2]``)
     - -0.36 (``u_lane7/scan_out[0]``)

The view is pessimistic by the lane's clock latency on its outputs under the top's
latency-free bounds (``word_data``, ``word_req`` and the chain outputs in func mode, -566 to
-575 ps at SS). That costs the top margin but hides nothing.

Optimistic and missing arcs
===========================

Every optimistic arc is listed below by its pins, with the range over lanes, bits and both
edges. ``build/view_flat/arcs.tsv`` lists each arc alone, and ``summary.txt`` names the
worst of each group. ``ring_out`` of lane L and ``ring_in`` of lane L+1 are one net, as are
the chain pins in shift mode, so each such hop is counted at both pins.

.. list-table:: Optimistic arcs, view slack above flat slack (ps)
   :header-rows: 1

   * - Pins, check
     - Arcs at SS
     - SS
     - TT
     - FF
     - Cause
   * - func: ``word_ack``, setup
     - 16
     - 194.40 to 194.50
     - 62.98 to 63.04
     - none (-14.2)
     - latency-free bound
   * - func: ``lane_rst_n``, setup
     - 8
     - 506.70 to 506.80
     - 374.05 to 374.10
     - 296.78 to 296.84
     - latency-free bound
   * - func: ``ring_rst_n``, setup
     - 8
     - 155.73 to 160.03
     - 117.04 to 120.47
     - 94.86 to 97.48
     - latency-free bound
   * - func: ``scan_in`` of lane 0, setup
     - 8
     - 140.37 to 145.36
     - 104.75 to 109.53
     - 84.42 to 89.21
     - latency-free bound
   * - shift: ``lane_data``, setup
     - 256
     - 546.27 to 574.57
     - 398.15 to 419.41
     - 311.84 to 328.42
     - latency-free bound
   * - shift: ``lane_rst_n``, setup
     - 16
     - 255.08 to 269.34
     - 181.39 to 191.87
     - 140.01 to 148.08
     - latency-free bound
   * - shift: ``ring_rst_n``, setup
     - 16
     - 204.00 to 208.87
     - 145.00 to 149.12
     - 112.00 to 115.26
     - latency-free bound
   * - shift: ``ring_in`` of lane 0, setup
     - 18
     - 195.77 to 205.59
     - 141.69 to 146.50
     - 108.54 to 113.30
     - latency-free bound
   * - func: ``lane_data``, hold
     - 256
     - 5.24 to 5.32
     - 2.80 to 2.87
     - 1.46 to 1.54
     - held mux inputs
   * - func: ring hops (``ring_out``, ``ring_in`` of lanes 1 to 7), setup
     - 270
     - 11.71 to 13.29
     - 5.94 to 7.32
     - 4.39 to 5.46
     - held mux inputs
   * - func: ring hops, hold
     - 269
     - 0.02 to 13.26
     - 0.06 to 6.96
     - 0.05 to 4.82
     - held mux inputs
   * - func: ``ring_in`` of lane 0, setup and hold
     - 36
     - 0.98 to 11.35
     - 0.64 to 6.31
     - 0.36 to 4.31
     - held mux inputs
   * - shift: chain hops (``scan_out``, ``scan_in`` of lanes 1 to 7), setup
     - 118
     - 0.01 to 6.65
     - 0.17 to 3.39
     - 0.11 to 2.39
     - held mux inputs
   * - shift: chain hops, hold
     - 120
     - 2.17 to 3.37
     - 0.44 to 2.38
     - 0.05 to 1.16
     - held mux inputs
   * - shift: ``scan_in`` of lane 0, setup and hold
     - 16
     - 0.61 to 5.29
     - 0.04 to 3.28
     - 1.93 to 1.96 (setup only)
     - held mux inputs
   * - shift: ring hops and ``ring_out``, setup
     - 254
     - 0.04 to 5.83
     - 0.14 to 3.08
     - 0.03 to 2.24
     - held mux inputs
   * - shift: ``word_data``, ``word_req``, setup
     - 2050
     - 0.01 to 1.46
     - 0.02 to 0.73
     - 0.01 to 0.56
     - held mux inputs
   * - shift: ``word_ack``, setup
     - 16
     - 2.11 to 2.14
     - 1.20 to 1.22
     - 0.65 to 0.68
     - held mux inputs
   * - func: ``lane_data``, setup
     - 129
     - 0.01 to 0.04
     - 0.03 to 0.11 (256)
     - 0.01 to 0.07 (238)
     - table resolution

.. list-table:: Missing arcs, timed flat and not through the view
   :header-rows: 1

   * - Pins, check
     - Arcs
     - Worst flat slack (ps), SS / TT / FF
     - Flat endpoint
   * - func: ``lane_rst_n``, ``ring_rst_n``, setup with the data falling
     - 16
     - +650.91 / +705.62 / +735.29
     - the test-mode bypass input of the lane's reset synchronizer
   * - shift: ``ring_out[8]`` into ``ring_in[8]`` of lanes 1 to 7, hold
     - 28
     - +340.10 / +217.78 / +147.41
     - the enable of a clock gate of the next lane's register block

Latency-free bounds
-------------------

The view expresses every input as a setup time against the lane's clock pin, with the clock
latency from that pin to the capturing register already subtracted. Where the top bounds the
path to the pin with ``set_max_delay -ignore_clock_latency``, as it does for the
acknowledge, the resets, the chain entries in func mode and every functional input in shift
mode, the capture clock's latency is dropped at the top but still credited inside the view.
Flat, the same bound holds the whole path, the lane's part included, with no latency at all.
The view writer warns that it leaves out exceptions with ``-through`` or ``-to``, and the
lane's own ``-ignore_clock_latency`` bounds from its input ports are lost too.

``u_lane0/word_ack`` at SS shows it. Through the view the path from
``u_receiver0/word_ack`` reaches the pin at 231.82 ps against the top's 513.8 ps bound and a
setup time of -437.32 ps, so 719.30 ps of slack. Flat it reaches
``u_lane0/u_port/u_ack_sync/u_stage1/D`` at 273.89 ps against the whole crossing's
813.8 ps bound and a setup time of 15.11 ps, so 524.80 ps. The lane's part is 42.0 ps of
wire and buffer and 15.1 ps of setup, 57.1 ps, so the view's -437.32 ps holds a latency of
494.4 ps to the synchronizer, where the lane's own budget is 300 ps: 194.4 ps too much. At
FF the latency is shorter than the budget and the view is 14.2 ps pessimistic.

For the resets the flat reading adds a second effect. Flat, the worst path of
``lane_rst_n`` (667.86 ps at SS) ends at ``u_lane_reset_sync/u_bypass/A2``, the
synchronizer's test-mode bypass, where case analysis stops it and the top's 813.8 ps bound
counts it as an internal endpoint. The view models only the recovery checks of the two
synchronizer flops, against a latency of about 498 ps (setup time -413.53 ps at zero slew,
90.15 ps from the pin and a recovery time of -5.20 ps in the lane alone). That bypass path
is also the missing falling arc of both resets: their flops are asynchronous on assertion,
so the view has a rising arc only.

Held clock mux inputs
---------------------

Each clock of the lane enters through a mux of NAND gates whose select side, fed from
``test_mode``, is held by case analysis. OpenSTA, sign-off's timer and that of flat timing,
still folds the transition of the held input into the gate's output transition, and the
held pins are slow (``u_ring_clk_mux/u_gate0/B`` 155 ps and ``u_out/B`` 166 ps in the lane
alone at SS). Every late clock arrival behind the mux grows by the slower buffers that
follow. The view writer leaves held inputs out, so the lane's registers are clocked earlier
through the view than flat. That makes late clock-to-output times shorter (setup at the
lane's outputs) and hold times of inputs lower (hold at the lane's inputs), both optimistic.

With the two held arcs of the mux disabled in the lane alone (``set_disable_timing``, a
trial outside the check), the lane gives the view's own numbers at SS: ``ring_out[5]``'s
late clock-to-output 368.30 ps at zero slew and the SDC's 5 fF load, against 351.07 ps in the
view's table, which the top derates by 1.05 to 368.6 ps (381.69 ps with the arcs); the hold
time of falling ``ring_in[8]`` 65.10 ps against the view's 65.11 ps (78.50 ps with the
arcs); and the capture clock of ``lane_data[15]`` 5.40 ps earlier through the lane_clk
mux, which is the 5.3 ps hold difference of the SerDes inputs. The chain hops in shift mode
pass the same muxes on scan_clk. The ring hops carry the difference on both sides of the
path, so they gain 13 ps at SS in setup as well as in hold.

Table resolution
----------------

The setup arcs of ``lane_data`` in func mode differ by -0.08 to +0.11 ps, changing sign
from bit to bit. Their capture clock is early, where the held inputs do not add, and the
differences are of the size that the view's 0.01 ps values and its interpolation between
slew points give. They were not separated further, and they fail the check as any other
optimistic arc does.

Timed flat only
---------------

The falling resets are described above. In shift mode ``ring_out[8]`` of lane L drives
``ring_in[8]`` of lane L+1, whose logic reaches the enable of
``u_registers/frequency_half[3].u_gate/u_icg``. Flat times that clock-gating hold check
from the previous lane's ring register, both on scan_clk. The lane's shift SDC treats
``ring_in`` as a functional input, asynchronous while shifting, with its hold check false,
and the view carries no hold arc for it. The worst flat slack is +340.10 ps at SS.

Run view-flat-2, the release 1.3 candidate
==========================================

``make view-vs-flat THREADS=3`` at f2c565d on the layouts and views of the release 1.3
candidate (a8e65cc's inputs: the gated lane and the changed top), with sign-off's netlists and
SPEFs of signoff-lane-8 and top-dev-1, which equal the candidate's. 869 s for the whole
target::

    mode   corner   arcs  setup max  setup min   hold max   hold min optim. missing  verdict
    func   SS       3312    +515.27    -587.47     +13.41      -0.22   1127      16  FAIL
    func   TT       3312    +374.80    -430.94      +7.11      -0.45   1103      16  FAIL
    func   FF       3312    +295.49    -339.81      +5.10      -0.43   1095      16  FAIL
    shift  SS       2912    +584.96      -0.89      +2.94      +0.78   2900      28  FAIL
    shift  TT       2912    +426.91      -0.76      +1.96      -0.47   2898      28  FAIL
    shift  FF       2912    +333.12      -0.40      +0.82      -1.04   2894      28  FAIL
    view_timing: FAIL

The picture is that of view-flat-1, a few ps apart, and the arcs and causes above hold for it.
The miss stands in ``signoff/pending`` under ``view_timing``. The views were not changed in
this pass: doing so moves the top's layout inputs, and the fix (views that hold the latency
that the top's latency-free bounds leave out, and the clock muxes' held inputs) is left for
the next pass.

Run view-flat-3, release 1.3
============================

``make view-vs-flat THREADS=4`` on the clean build of release 1.3 (df43b52), with sign-off's
netlists and SPEFs of ``signoff-lane-10`` and ``signoff-top-9``, in 1,092 s beside the
release run of the top. Its table is view-flat-2's to the hundredth of a ps, since the
layouts, views, netlists and SPEFs are those of the same inputs::

    mode   corner   arcs  setup max  setup min   hold max   hold min optim. missing  verdict
    func   SS       3312    +515.27    -587.47     +13.41      -0.22   1127      16  FAIL
    func   TT       3312    +374.80    -430.94      +7.11      -0.45   1103      16  FAIL
    func   FF       3312    +295.49    -339.81      +5.10      -0.43   1095      16  FAIL
    shift  SS       2912    +584.96      -0.89      +2.94      +0.78   2900      28  FAIL
    shift  TT       2912    +426.91      -0.76      +1.96      -0.47   2898      28  FAIL
    shift  FF       2912    +333.12      -0.40      +0.82      -1.04   2894      28  FAIL
    view_timing: FAIL

``make view-vs-flat-bad THREADS=4`` right after it rejected the edited view by its verdict,
with lane_data[0]'s setup rise +0.09 to +0.11 ps optimistic as written and +25.09 to
+25.11 ps edited, in 8 of 8 lanes.

Run view-flat-4, the top laid out again
=======================================

``make view-vs-flat THREADS=3`` at 8964031, on the top laid out again with the hold-off catch
flop and the unchanged lane, with sign-off's netlists and SPEFs of ``signoff-lane-12`` and
``signoff-top-11``, in 510 s beside the top's sign-off. The lane's views are those of release
1.3, and the table moves by at most 0.4 ps::

    mode   corner   arcs  setup max  setup min   hold max   hold min optim. missing  verdict
    func   SS       3312    +515.19    -587.69     +13.34      -0.16   1124      16  FAIL
    func   TT       3312    +374.77    -431.07      +7.11      -0.34   1118      16  FAIL
    func   FF       3312    +295.45    -339.72      +5.10      -0.65   1100      16  FAIL
    shift  SS       2912    +584.63      -1.30      +2.62      +0.35   2897      28  FAIL
    shift  TT       2912    +426.53      -0.88      +2.10      -0.72   2891      28  FAIL
    shift  FF       2912    +332.79      -0.21      +1.06      -1.15   2903      28  FAIL
    view_timing: FAIL

``make view-vs-flat-bad`` right after it rejected the edited view by its verdict, with
lane_data[0]'s setup rise +0.10 to +0.11 ps optimistic as written and +25.10 to +25.11 ps
edited, in 8 of 8 lanes.

Development pass (view-flat-dev-1)
==================================

``make view-vs-flat THREADS=4`` at ee347ce read the pin slacks with the reconvergence credit
on. The timing graph carries the credit of an endpoint's worst path back to every pin before
it, also to pins whose own path shares little of the capture clock. In shift mode at SS the
receiver of ``u_lane1/word_data[103]`` has its worst path from the top's own
``u_receiver1/u_hold_sync/u_stage2``, with 92.00 ps of credit where the lane's path has
8.72 ps, so the lane pin read 83.28 ps above its own worst path through the view (9378.71
against 9295.43 ps), and ``word_data[102]`` as much flat (9377.02 against 9293.74 ps). The
pins so lifted were not the same on both sides.
157c46f turns the credit off on both sides. The credit of a boundary path lies on the top's
clock tree, which both sides read alike. Pin slacks then agree with path reports within
0.01 ps: every arc of lane 1 through the view in both modes at SS (1,432 queries), and six
lane pins flat in func SS.

The development pass gave, in the same columns::

    mode   corner   arcs  setup max  setup min   hold max   hold min optim. missing  verdict
    func   SS       3312    +506.80    -575.44     +13.24     -56.69    830      16  FAIL
    func   TT       3312    +374.10    -421.96      +6.92     -40.92    941      16  FAIL
    func   FF       3312    +296.84    -331.95      +4.81      -1.12    958      16  FAIL
    shift  SS       2912    +574.57     -58.04      +3.37      +0.61   2767      28  FAIL
    shift  TT       2912    +419.41     -42.65      +2.38      +0.04   2766      28  FAIL
    shift  FF       2912    +328.42     -33.60      +1.16      -0.37   2763      28  FAIL

The smallest differences of the ring hops (-56.69 ps in func SS hold, -58.04 ps in shift SS
setup) and the +84.37 ps of ``u_lane1/word_data[103]`` in shift SS setup were the credit
alone. The largest optimism moved by 0.04 ps at most, and 110 to 170 more arcs per case
read optimistic once the credit no longer hid them.

Bad view (view-flat-bad-1)
==========================

``make view-vs-flat-bad THREADS=4`` at 157c46f copies ``ddc_lane_SS.lib`` with the rise
table of the setup check from ``lane_clk`` to ``lane_data[0]`` lowered by 25 ps, as if the
capture path were that much shorter, and times func SS through it and through the view as
written, against the flat session that view-flat-1 left. It took 51 s::

    view_timing: build/view_flat/bad/ddc_lane_SS.lib: rise_constraint of lane_clk to lane_data[0] (setup_rising), 64 values of -694.85 to -571.38 lowered by 25 ps
    view_timing rejects the edited view:
      func SS: FAIL, 3312 arcs on both sides, 1006 optimistic, 16 timed flat only, ...
        optimistic: lane_data setup rise: 58 arcs in 8 lanes, view optimistic by 0.01 to 25.01 ps, worst u_lane5/lane_data[0] setup rise (view 329.02, flat 304.01)
      u_lane0/lane_data[0] setup rise: +0.00 ps as written, +25.00 ps edited
      ...
      u_lane7/lane_data[0] setup rise: +0.01 ps as written, +25.01 ps edited
    view_timing: the edited arc is optimistic by its 25 ps in 8 of 8 lanes

Because the views as written fail already, the target also requires the edited arc to move
by the 25 ps in every lane, against the same arc through the view as written.

Not compared
============

- The clock pins (``lane_clk`` and ``ring_clk`` in func mode, ``scan_clk`` in shift) are left
  out, with the view's minimum period, pulse width and clock tree figures. ``scan_en`` and
  ``test_mode`` are held by case analysis and untimed on both sides, as are 2,336 (func)
  and 2,756 (shift) arcs that neither side times. No arc is timed through the view alone.
- Slacks are without the reconvergence credit, so they differ from sign-off's by the credit
  on the top's tree. The differences do not.
- Transition, capacitance and fanout at the lane pins, power and the view's area were not
  compared.
- In shift mode the top is timed here with the lane's shift view, as its ECO stage does.
  Up to ``signoff-top-11`` sign-off read the func view in both modes; from ``signoff-top-13``
  it reads the shift view in shift mode too (``shift_views.rst``).
- The kit has one set of extraction rules, so the three corners share one SPEF per level.
- The causes were read from the paths that the target writes (``paths.txt`` of each
  session, the worst path of each clock through each group of pins) and from trial sessions
  of the lane alone, which are not part of the target. The split of the ring hops'
  difference between launch and capture was not traced lane by lane.
- With no tolerance the check fails on the table-resolution arcs too, so even views without
  the two faults above would not pass until these are understood or the views' tables are
  written on a finer slew grid.
