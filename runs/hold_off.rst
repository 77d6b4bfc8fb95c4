=====================================
Hold-off of short lane reset pulses
=====================================

A lane reset pulse that falls and rises between two rising core_clk edges reset the lane but not
the top's hold-off. The lane's ``reset_sync`` asserts asynchronously and takes a pulse of any
width, so the lane restarted its time base, requested its reload and sent zero-field words from
its new word 0. The receiver made its hold-off from ``lane_rst_n_L`` through two plain core_clk
flops, which never saw such a pulse. The top then wrote no zeros for the lane and did not put its
first new word on W0 + s, so every later word of the lane landed one to three entries early,
until a later frame set DRIFT and the controller realigned, which stops the reads of all eight
lanes until the next frame. A pulse that one core_clk edge samples low (1.1 to 3 ns) rejoined
correctly. No document gives ``lane_rst_n`` a minimum low time.

Fix
===

Each ``lane_receiver`` now has a catch flop (``u_hold_catch``, DFFASRHQNx1, kept) that
``lane_rst_n_L`` sets asynchronously and the first core_clk edge after the release clears. The
hold-off is its output through the unchanged ``u_hold_sync``, so the capture enable still changes
only through two ordinary core_clk flops (design review S4). The release reaches the hold-off one
core cycle later than before, about 100 lane cycles ahead of the lane's first word. This was the
only place where one domain saw another domain's asynchronous reset through a plain
synchronizer: the ring reset reaches the core and lane domains through ``reset_sync``, and the
lane's other crossings are levels of registers (9fac833).

The catch flop follows the rules that the reset synchronizers' flops meet. It has no scan twin,
and the scan chains do not change (3,887 flops in the top's own segment, as before). Its set pin
comes straight from the ``lane_rst_n_L`` port, which the tester drives. The four-state reset check
passes with it (CI). Its ``[[crossing]]`` entry is a reset scheme of three stages, the catch flop
and both synchronizer stages, and sign-off's crossings check verifies it (13 of 13 items). The
clock trunk places it beside the synchronizer's second stage, like the first stage.

Bench run ``short_lane_reset``
==============================

The top's bench has a run, ``short_lane_reset`` (7925232), in which four lanes get a reset pulse
between two rising core_clk edges while the others stream: 20, 193, 500 and 625 ps after an edge,
372 ps long, and one of 50 ps. It checks that each lane's words after its reload land on W0 + s,
and that a later frame that only compares sets no DRIFT, UNDERFLOW or OVERFLOW. It stands under
``[[extra_bench]]``, since the design's list holds twelve runs. Run ``bench-short-1``:

.. code-block:: text

   89b791f (before the fix), both simulators:
     BENCH FAIL short_lane_reset at 8702.8 ns: lane 0 tick 149 read fd0efe350000000000000000f7d30431,
       expected word 62 = 00000000000000000000000000000000
   9fac833 (with the catch flop), both simulators:
     BENCH PASS

Each pulse alone fails the same way on the old RTL, at tick 149 in lanes 0, 4, 5 and 7. The run
tries four positions against core_clk, none nearer to an edge than 20 ps, and ends every pulse at
the same point of the lane's word. Sign-off runs it on the RTL with the extra runs of its mutant
check, where it ends in BENCH PASS (``signoff-top-11``, ``ci-13``); its bench check runs the
design list's twelve runs.

The other thirteen runs pass in both simulators, except that ``core_reset`` stops in the
four-state simulator with an unknown ``bb_data`` at 6557.5 ns, at 89b791f's RTL and bench as
well. The first reads after a core reset reach SRAM entries that were never written, which the
bench accepts with any value (its region of any kind), while its unknown check does not: with a
scratch copy of the SRAM model whose memory starts at zero, not committed, the run passes in four
states too. Sign-off runs the bench in two states, where the run passes. This is a weakness of
the bench in four states, and it is listed in the README.

New layout of the top
=====================

The top's RTL changed, so the top was laid out again from synthesis on the unchanged lane
(``top-route-6``, at the tree of 9fac833). The lane's layout on this machine equals release 1.3's
byte for byte (``lane-route-6``: its final DEF has the checksum that the committed picture's option
record gives), and its whole sign-off passes (``signoff-lane-11`` and ``signoff-lane-12``).

``top-route-6`` met timing and every layout target but one. Sign-off's crossings, slack and
electrical checks passed on it (``top-check-1``: setup +65.4 ps at func FF, hold +12.0 ps), but
the SRAM clock schedule failed in ``layout-checks-17``:

.. code-block:: text

   u_jitter_buffer/u_sram*/u_macro/clk: 8 pins, 258.2 to 281.3 ps, scheduled 278.7 ps
     (core_clk mean -80), worst 20.5 ps off, more than 20 ps

u_sram1 came 20.5 ps early, u_sram3 17.4 ps and u_sram5 14.0 ps. At the tree stage the three odd
SRAMs had no padding stage: they stood 7.5 ps under the aim, and one stage of
``BUFx4_ASAP7_75t_L`` at their gates adds more than 27 ps (a tree stage with the aim at 18 ps and
that cell alone still left them without one). Against the tree stage's estimate,
routing then moved the eight pins 13 to 25 ps earlier relative to the registers' mean, 18.5 ps
on average, where the aim allowed for 12.

The aim is now 18 ps, the measured mean, and each padding stage takes whichever of BUFx2 and
BUFx4 in SLVT and LVT lands nearest (8964031). Every allowed buffer adds about 26 ps there, so
u_sram1 got a ``BUFx2_ASAP7_75t_SL`` and u_sram3 and u_sram5 still none. The lane has no early
group, and its layout stayed the same. The new tree (``top-route-7``) passes the schedule
(``layout-checks-18``, on ``signoff-top-11``'s SPEF):

.. list-table::
   :header-rows: 1

   * - SRAM clock pin (SS, ps)
     - u_sram0
     - u_sram1
     - u_sram2
     - u_sram3
     - u_sram4
     - u_sram5
     - u_sram6
     - u_sram7
     - Worst off the schedule
   * - ``top-route-6`` (schedule 278.7)
     - 276.9
     - 258.2
     - 279.8
     - 261.3
     - 281.3
     - 264.7
     - 277.0
     - 279.7
     - 20.5 (fail)
   * - ``top-route-7`` (schedule 279.3)
     - 277.5
     - 284.4
     - 279.8
     - 262.2
     - 281.7
     - 264.5
     - 277.2
     - 280.0
     - 17.2 (pass)

The catch flop of each receiver stands within 0.5 um across and 0.81 um up or down of its
synchronizer's second stage, and no ECO or metal change beyond the top's scripted ECO stage was
needed. That stage put five hold buffers in front
of lane 0's scan inputs in ``top-route-7`` (seven in ``top-route-6``).

Sign-off
========

Both levels were built at 8964031 on a new machine with ``build/`` empty and signed off whole in
the normal run, the lane first, on ten jobs::

    signoff run signoff/ddc_lane.toml -j 10 --out build/signoff/ddc_lane
    signoff run signoff/fribourg_ddc.toml -j 10 --record --out build/signoff/fribourg_ddc

.. code-block:: text

   signoff-lane-12  SIGNOFF PASS ddc_lane: 28 passed; not applicable: frozen, macros, antenna,
                    rebuilt, levels, faults
   signoff-top-11   SIGNOFF OPEN fribourg_ddc (not signed off): 28 passed; open: constrained;
                    not applicable: frozen, antenna, rebuilt, faults, record

The lane took about 11 minutes and the top 62. The top's run renewed its rows of
``runs/signoff.csv`` (``--record``), so its record check was not compared; the lane's compared
21 of 21 items. In the top, constrained is short of exactly its two 'tool:' rows in shift mode,
with the messages of every run since sign-off 1.6d. ``signoff-top-11`` is the first top run with
the new bench run, which ends in BENCH PASS among the mutant check's runs on the RTL, and with
the catch flop's crossing entry (13 of 13 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - fribourg_ddc now (signoff-top-11)
     - Release 1.3 (signoff-top-9, release-top-3)
   * - Setup slack, worst corner
     - +65.4 ps (func FF)
     - +39.5 ps (func FF)
   * - Hold slack
     - +12.1 ps (FF)
     - +13.2 ps (FF)
   * - Power, TT, workload run (estimate, SRAMs at 5 mW)
     - 189.13 mW
     - 188.92 mW
   * - Static IR drop, worst rail (estimate)
     - 0.96%
     - 0.97%
   * - Synthesized cells
     - 15,348
     - 15,340
   * - Cell area
     - 3,039.3 um2
     - 3,039.5 um2
   * - Throughput
     - 4.00 cycles per word
     - 4.00
   * - Coverage, lines and branches
     - 97.8% and 96.0%
     - 97.8% and 96.0%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The lane's figures equal release 1.3's (``signoff-lane-10``). The eight new cells are the catch
flops. The top's worst setup path is a lane_data input into each lane at FF, as in release 1.3.

Checks of the project's own
===========================

On the same build, with sign-off's netlists and SPEFs (``signoff-lane-12``, and the top's from
``signoff-top-11``, copied as soon as that run had written them):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Run
     - Result
   * - Layout, lane
     - ``layout-checks-16``
     - PASS, every figure of ``layout-checks-14``
   * - Layout, top
     - ``layout-checks-18``
     - PASS: hold buffers 406 cells, 1.15%; SLVT 1.7% (353 of 20,842); utilization 52.2%,
       seven channels of 11.66 um; core_clk mean 359.3 ps, 316.0 to 388.8 ps, skew 72.8 ps;
       SRAM pins 262.2 to 284.4 ps, within 17.2 ps of 279.3 ps; lane_clk means 592.9 to
       593.2 ps per lane from the top pin, skew 15.8 ps; ring_clk 55.0 ps and scan_clk 21.7 ps
       apart across the lane pins
   * - Flat timing
     - ``flat-11``
     - PASS: func SS setup +17.35 ps, hold +26.08 ps; func FF setup +65.34 ps, hold +9.37 ps;
       shift SS hold +23.60 ps; shift FF hold +9.37 ps; no endpoint untimed. 483 s, four
       sessions side by side at ``THREADS=2``
   * - Scan shift
     - ``scan-11``
     - PASS: the lane (9,338 scan flops on 4 chains), the top with a stand-in lane (3,887) and
       the whole hierarchy (78,559 on 4 chains, 19,900 shift cycles); every bad case rejected
       by its verdict
   * - Idle over full load
     - ``power-8``
     - PASS at SS: lane 1.162 mW over 12.094 mW = 9.6%; top with the lane's netlist in all eight
       lanes 13.531 mW over 96.807 mW = 14.0%, SRAMs apart (48 minutes at ``THREADS=3``)
   * - Hand-off
     - ``handoff-9``
     - PASS in 193 s at ``THREADS=8``: every driver with a load annotated at SS, TT and FF in
       both netlists; both GDS at their LEF's size with every pin and label; 1040 of 1040 north
       pins reached by their receiver's wire; twelve SDCs that source nothing, 0 rows differ
   * - Hand-off bad cases
     - ``handoff-bad-5``
     - PASS: each of the seven damaged copies rejected by its check's verdict
   * - Lane views against flat timing
     - ``view-flat-4``
     - FAIL, as ``view-flat-3``: optimistic by up to +515.19 ps in setup (func SS), +584.63 ps
       (shift SS) and +13.34 ps in hold (func SS); 1,100 to 2,903 optimistic arcs per mode and
       corner. ``make view-vs-flat-bad`` rejects the edited view, the arc +25.1 ps in 8 of 8
       lanes
   * - Pictures
     - ``pictures-7``
     - the routed top drawn again; the lane's picture byte for byte the committed one

The idle ratio of the top rose from 13.9% to 14.0% against the limit of 15%. The ``power-8``
top run was started twice: the first stopped at once, when it and the scan check rebuilt the
simulation models' stamp at the same moment.

CI
==

A rehearsal of ``.ci/run`` on a fresh clone of 34da6f7, with an empty HOME and only PATH set,
printed "5 passed, 0 failed" in 13.0 minutes (``ci-13``). Its mutant check ran
``short_lane_reset`` on the RTL with BENCH PASS, and its four-state reset check passed at both
levels with the catch flops. A second rehearsal at 55d38f0, whose changes are records and the
pending rows' wording, gave the same in 12.5 minutes (``ci-14``).
