# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Routed top, 780.2 x 259.2 um](runs/images/fribourg_ddc_route.png)

The routed top (780.2 x 259.2 um, the layout of signoff-top-11), drawn by `make pictures` from its final DEF with the options recorded in `runs/images/fribourg_ddc_route.txt`: the eight lanes in a row along the
south edge, each with its SRAM over its east end, the top's units coloured in the band above them, and the
supply straps faint. The routed lane is `runs/images/ddc_lane_route.png`.

## State

The current release is 1.3, commit df43b52 (`runs/release_1_3.rst`). Since then the top's hold-off follows
a lane reset pulse shorter than a core_clk period (9fac833, `runs/hold_off.rst`), and the top was laid out
again on the unchanged lane, with its SRAM clock pins aimed anew (8964031). On this machine, with build/ empty
at the start, both levels were built at 8964031 and signed off whole in the normal run (signoff-lane-12,
signoff-top-11), followed by the hand-off and the checks of the project's own on the same build. The top's
sign-off configuration then gave its shift mode the lane's shift views (c559979, `runs/shift_views.rst`), and
the top was signed off again on the same build (signoff-top-13, then release-top-4 under the release bars).
Every figure below comes from those runs unless its row names another. The lane's layout is release 1.3's
byte for byte, so its release run (release-lane-4) still stands. Release 1.2 is commit 63130dd
(`runs/release_1_2.rst`) and stays buildable from its commit.

After that the benches gained two checks, each for a one-line fault of the RTL that every run had passed
(`runs/benches.rst`). `core_reset` now wants each lane's held word read first from W0 after a core reset, and
`lane_reset` resets the lane with a TL_STEP in its shadows, which must go back to 0. Both faults stand as
patches in `tests/faults`, and the sign-off command's faults check, which CI runs, wants each of them caught
(faults-old-1 fails on the earlier benches, benches-12 passes). The RTL did not change. Both levels were built
again at 918b02c, with final DEFs equal to those of signoff-lane-12 and signoff-top-13, and signed off whole
with the new benches (signoff-lane-13, signoff-top-14), with the same figures. The release-bar runs
(release-lane-4, release-top-4) were made with the earlier benches.

Release 1.3 changes the lane's RTL to save power: its once-per-input registers now sit behind clock gates,
and the CIC's comb delays are a ring of ten gated entries (290c849, `runs/power_recovery.rst`, plan section
Power budget). The lane's full load in sign-off's power check at TT falls from 21.19 to 14.68 mW. The top's
baseband stream control no longer leaves its credit and pending registers open to its equivalence reference
(9bc140d), and the hand-off's SDCs source nothing (`runs/handoff.rst`). A new check compares the lane's views
with flat timing (`runs/view_timing.rst`); it fails, and the miss is listed below.

- The lane is signed off: **SIGNOFF PASS ddc_lane** in the normal run (signoff-lane-13, 29 checks, and
  signoff-lane-12 with the earlier benches) and under
  the release bars in release 1.3 (release-lane-4, 27 checks; lock is not applicable in a clone).
- The top is signed off: **SIGNOFF PASS fribourg_ddc** in the normal run (signoff-top-14, 31 checks, and
  signoff-top-13 with the earlier benches) and under the release bars on the same layout with the earlier
  benches (release-top-4, 30 checks, record 21 of 21). Its shift mode is
  timed at the kit's corners WC, TC and BC (the SS, TT and FF libraries) with the lane's shift views, and its
  func mode at SS, TT and FF with the func views. Up to signoff-top-11 both modes read the func views, and
  constrained stood open on two rows of the pending list in shift mode, which blamed the command; the cause
  was the configuration (`runs/shift_views.rst`).
- Flat timing across the hierarchy passes in both modes at SS and FF (flat-11).
- Scan shift, idle power, the hand-off read-back and the layout targets pass (scan-11, power-8, handoff-9,
  layout-checks-16 and 18).
- No ECO script or metal patch of an older layout is kept outside the flow: each level's layout ends with
  the same scripted ECO stage (`flow/common/eco.tcl`), which the new top ran as its last stage.

The RTL changed five times after the freeze at d4cdc11, each change named with its cause in the commit: the
lane's capture and sequencer lost their open values (the equivalence reference's findings, 6824a43), the jitter
buffer's column now writes the tick's zero before a rejoining word that arrives with it (bench run
rejoin_on_tick, f5f2b45), in release 1.3 the baseband stream's credit and pending registers lost theirs
(9bc140d, `runs/equivalence.rst`) and the lane gained its clock gates (290c849, its power record), and after
it each lane receiver gained a catch flop in front of its hold-off synchronizer (bench run short_lane_reset,
9fac833). The two changes of release 1.3 keep the outputs in every cycle: release 1.2's synthesized top is
proved equal to the changed RTL (equiv-top-1), and the lane's benches pass bit for bit against the unchanged
model and cases.

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 32,616 synthesized, 35,187 placed | 6,232 um2 | none | 82.9 x 129.6 um, 10,750 um2 | 58.4% | signoff-lane-12, layout-checks-16 |
| fribourg_ddc | 15,348 synthesized, 20,842 placed | 3,039 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | signoff-top-13, layout-checks-18 |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +17.3 ps (func, SS), hold +9.2 ps (FF); release 1.2: +24.2 ps and +9.1 ps | signoff-lane-12, release-lane-4, release-lane-3 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +65.4 ps (func, FF), hold +12.1 ps (func at FF, shift at BC), shift timed with the lane's shift views; electrical passes; the same under the release bars (release-top-4); release 1.3: +39.5 ps and +13.2 ps. An estimate: the SRAM has a single typical view, which is read at every corner with its cell delays derated 10% each way | signoff-top-13, release-top-4, release-top-3 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | func: setup +17.35 ps (SS), hold +9.37 ps (FF); shift: hold +23.60 ps (SS), +9.37 ps (FF); no endpoint untimed (OpenSTA) | flat-11 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | signoff-lane-12 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | signoff-top-13 |
| Lane size | about 27,000 cells (planned after synthesis: 34,500); TAPS 12 to 19 supported | 32,616 cells at TAPS = 12 (34,517 before the gating change) | signoff-lane-12 |
| Top's own size | about 12,000 cells (planned after synthesis: 15,400) | 15,348 cells (15,340 before the catch flops) | signoff-top-13 |
| Outlines | lane at most 11,214 um2, top at most 202,230 um2 | 85.104 x 131.76 um (11,213 um2), 780.192 x 259.2 um (202,226 um2) | signoff-lane-12, signoff-top-13 |
| Lane utilization | 58% | 58.4% (cells 58.0%, taps 0.5%) | layout-checks-16 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um | layout-checks-18 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 592.9 to 593.2 ps mean per lane from the top pin, skew 15.8 ps | layout-checks-18 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 12.1 ps | layout-checks-16 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 359.3 ps, 316.0 to 388.8 ps, skew 72.8 ps | layout-checks-18 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 17.2 ps (u_sram3 early) | layout-checks-18 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 55.0 ps and scan_clk 21.7 ps apart across the lane pins | layout-checks-18 |
| Hold-buffer area | under 8% (lane), 10% (top) | 1.15% (lane), 1.15% (top) | layout-checks-16, layout-checks-18 |
| SLVT share | at most 35% of cells | 5.1% (lane), 1.7% (top) | layout-checks-16, layout-checks-18 |
| Full-load power, sign-off's check at TT on the workload run | lane at most 17.0 mW, 20% under release 1.2's 21.19 mW | lane 14.68 mW (21.19 in release 1.2), top with its eight lanes and SRAMs 189.13 mW (188.92 in release 1.3, 241.05 in release 1.2), an estimate with each SRAM at 5 mW | signoff-lane-12, signoff-top-13, release-top-3, release-lane-3, release-top-2 |
| Idle over full-load power | at most 15% | routed lane 9.6% (1.162 mW over 12.094 mW at SS), routed top with its eight lanes 14.0% (13.531 mW over 96.807 mW at SS, SRAMs apart), on sign-off's netlists and SPEFs; the ratio rose from 7.2% and 10.3% (power-5) as full load fell | power-8 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.33%, top 0.96% (an estimate with each SRAM at 5 mW), each bump fed over a 16 um pad on its pair of M9 straps | signoff-lane-12, signoff-top-13 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels; both levels' own proofs run with unknowns free | signoff-lane-12, signoff-top-13, equiv-lane-2, equiv-top-1 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | lane 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20, the same by the design lists alone, which bind at a release; the two planted faults of `tests/faults` are caught (faults check) | signoff-lane-13, signoff-top-14 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.8% and 96.0%, the same by the design lists alone | signoff-lane-13, signoff-top-14 |
| Four-state reset check | no control output unknown after reset | pass at both levels in CI | ci-13 |
| Scan shift | a pattern through every chain | pass on sign-off's final netlists of the lane, the top and the whole hierarchy: 4 chains, 78,559 scan flops through all eight lanes | scan-11 |
| Hand-off views | built and read back | GDS, LEF, Liberty in both modes at SS TT FF, netlist and SPEF of both levels, read back: pass; an SDC for each level, mode and corner that sources nothing, read without the sign-off command's helper, same timing as the project's SDC at every endpoint | handoff-9 |
| Lane views against flat timing | not in the specification; a check of the project's own | the views are optimistic at many lane pins, by up to +515.19 ps in setup and +13.34 ps in hold (func, SS): a miss, listed under open items | view-flat-4 |

The runs are recorded in `runs/runs.rst` with their commits; those of the hold-off change in `runs/hold_off.rst`,
release 1.3's in `runs/release_1_3.rst`,
release 1.2's in `runs/release_1_2.rst`, release 1.1's in
`runs/release_1_1.rst`, release 1.0's in `runs/release_1_0.rst`.

## Open items

Each stands in `signoff/pending` where it has a key.

- view_timing: the lane's Liberty views are optimistic against flat timing (view-flat-4 on the current
  layouts, `runs/view_timing.rst`): by up to 515 ps (func) and 585 ps (shift) at SS where the top bounds a path
  into the lane without clock latency, since the view's setup arc already credits the lane's clock latency, and
  by up to 13 ps elsewhere, because the views leave out the transition of the held clock mux inputs. Those pins
  rest on flat timing, which passes (flat-11); the integration notes tell the chip team to time them flat. The
  views themselves have not been changed.
- Known weaknesses:
  - Surviving mutants: lane 112 (control; `idle_mode & take` in the sequencer's carrier drain, a draw of the
    changed lane RTL that no run sees, for a reason not yet found) and top 7 and 10 (all), which `runs/benches.rst` argues
    equivalent or power-only; no proof was completed for them.
  - The changed top RTL (9bc140d) moved synthesis's latest path to `bb_ready` and the read mux's output
    register (6 ps estimated, 52 ps in release 1.2's netlist); laid out in release 1.3, that path had +54.4 ps
    of setup slack at SS. The current top's worst setup is +65.4 ps at FF on a lane_data input (signoff-top-11).
  - The two benches share about 125 lines of ring-controller code, and the scan shift test is two-state with
    no delays; shift timing rests on sign-off and flat timing.
  - Three runs stand under `[[extra_bench]]` since the design lists hold twelve runs each: the lane's
    `scan_capture` and the top's `rejoin_on_tick` and `short_lane_reset`. They count for coverage and mutants, not for the bench check,
    gate-level simulation or a release, so under release 1.2's release bars lane mutant 8 survived (release-lane-3); release 1.3's lane catches 30
    of 30 by its design list alone (release-lane-4).
    `scan_capture` can't join the list, whose runs are also simulated on the scan-inserted netlists.
  - In release 1.2's top the route stage's repair put buffers on six of lane 0's word nets, and the hand-off's
    pin order check follows such buffers since handoff-4. Release 1.3's top has none there, so the bad case
    that moves such a buffer's load builds its own buffer since 9dcccca (handoff-bad-4, `runs/handoff.rst`).
  - Flat timing counts the top's port budgets from the top's own flops and reads the kit's clock gates without
    their arc condition (`runs/flat_timing.rst`); both are the project's own reading.
  - The top's core_clk registers span 316.0 to 388.8 ps against the window of 310 to 390 ps, 1.2 ps inside its
    late end (layout-checks-18). The SRAM aim of 18 ps is the mean shift measured on one layout (top-route-6),
    and every allowed padding buffer adds about 26 ps at an SRAM gate, so u_sram3 and u_sram5 have no stage
    and stay 17.2 and 14.8 ps early against the 20 ps tolerance (`runs/hold_off.rst`).
  - TL_STEP going back to 0 is tested through a lane reset only (`lane_reset`). A fault that kept the step
    through a ring reset alone would pass, because the model can't follow a phase held from a ring reset with
    the loop open.
  - `core_reset` bounds each lane's held word to two indices, c + T and c + T + 1, by the tick T of the
    assertion. In the run it is c + T + 1 in every lane, so a fault that put word c + T there would pass.
  - `short_lane_reset` tries four pulse positions against core_clk, none nearer to an edge than 20 ps, and
    ends every pulse at the same point of the lane's word.
  - The top bench's `core_reset` run stops in the four-state simulator with an unknown `bb_data`, because the
    first reads after a core reset reach SRAM entries never written, which the run accepts with any value but
    its unknown check does not. Sign-off runs the bench in two states, where it passes.
  - The hand-off's SDCs name the register that the sign-off command's helper chose for each port budget at
    each corner, so they hold for one layout and are written again with it; they carry no comments. The kit
    has one set of extraction rules, so the SPEFs of the three corners are one extraction (OpenRCX, as
    sign-off extracts).
  - The route stage's own reports still read the router's extraction, which reads the top's long clock arms
    about 19 ps fast (extract-1); the ECO and the views no longer do.

## Use

    make test          # what CI runs: case check, benches, mutants and planted faults, coverage, four-state reset check,
                       # lane flow to placement, equivalence, early sign-off of both levels, floorplan
                       # checks, lane scan shift and the bad cases of the own checks
    make final-top     # both levels from synthesis to routed GDS, the top through its ECO stage
                       # (final-lane for the lane alone; about 8 minutes at THREADS=8)
    make signoff       # both final layouts, then the whole sign-off of both levels, lane first (outside CI)
    make signoff-release   # both levels under the release bars, lane first
    make flat-timing   # both levels timed as one design in OpenSTA, each mode at SS and FF, after sign-off
    make view-vs-flat  # the lane's views against flat timing at every lane pin, SS TT FF (view-vs-flat-bad: its bad case)
    make check-layout LEVEL=ddc_lane SPEF=build/signoff/ddc_lane/parasitics/SS.spef
                       # hold buffers, SLVT share, utilization, clock insertion, skew and schedule
    make check-scan    # scan shift of the lane, the top and the whole hierarchy
    make check-power   # idle over full-load power of both levels
    make handoff       # views of both levels for the chip team, read back (about 7 minutes at THREADS=8)
    make handoff-bad   # the read-back's bad cases
    make pin-order     # doc/pin_order.rst again after a new layout
    make pictures      # runs/images/*_route.png from the final layouts
    make cases         # regenerate tests/cases from the reference model

Releases 1.0 to 1.3 used `THREADS=8` for the layouts, whose stamps record it, so every target that depends
on a layout (the `final-*` and `signoff*` targets and `make handoff`) must be given the same `THREADS`, or it
builds the layouts again from synthesis. Sign-off took `SIGNOFF_THREADS=12` up to release 1.2 and 10 in release
1.3; the whole runs of releases 1.1 and 1.2 were `make signoff SIGNOFF_OPTIONS=--release`, and release 1.3's
`make signoff-release` (`runs/release_1_1.rst` to `runs/release_1_3.rst`). `make check-scan` takes the placed netlists unless
`LANE_NETLIST` and `TOP_NETLIST` name sign-off's (`build/signoff/LEVEL/layout/final.v`), as scan-8 to scan-10 did.
Results go to `build/`, which is never committed. The project needs the machine's `signoff` command, which is
the project's sign-off, the synthesis, router, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, OpenROAD (extraction of the routed levels) and OpenSTA, KLayout with its Python module (GDS merge, pictures,
read-back), Verilator and Python 3.

## Hand-off views

The chip team takes the block as two hardened levels, the lane and the top. `make handoff` writes both into
`build/handoff` from each level's final layout: the merged GDS, a LEF abstract, Liberty in func and shift mode
at SS, TT and FF (each view written in its own session from constraints without the driving cell), the netlist
without taps and fill, a SPEF for each corner (extracted as sign-off extracts) and an SDC for each mode and
corner. Each SDC is the project's, read by OpenROAD on the final netlist and SPEF with the sign-off command's
helper and written back by OpenSTA's `write_sdc`, so it sources nothing and names the register that each budget
counts from. The lane's abstract and Liberty are the views that the top's layout and sign-off read. The target
then reads everything back: OpenSTA links each netlist with the kit's, the SRAM's and the lane's Liberty, and
every driver with loads must be annotated at every corner; KLayout must find each GDS's top cell at its LEF's
size, with every LEF pin's shape and label inside it; the pin orders of the two levels must agree with each
other and with `doc/pin_order.rst`; and OpenSTA reads each SDC alone, without the helper, and must find the
project's timing at every endpoint. `make handoff-bad` shows each check rejecting a damaged copy, an SDC that
sources a missing file among them. The chip team's notes are `doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification), interface, design review, integration notes, edge pin orders |
| `rtl/` | cells (wrappers), common (ring node), lane, top |
| `tb/`, `tests/cases/` | benches and the model's cases, bad cases of the own checks |
| `model/` | bit-exact lane model, top model, stimulus and case generator |
| `constraints/` | SDC per level and mode, and the flat func additions |
| `flow/` | layout scripts, the top's clock trunk, the committed skew schedule, GDS merge, pictures, pin orders |
| `checks/` | own checks: floorplan, reset, scan shift, layout targets, flat timing, views against flat timing, power ratio, power by unit, hand-off read-back |
| `tools/` | everything that names the tools, with their versions |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, sign-off figures, pictures |
