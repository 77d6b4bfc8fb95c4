# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Routed top, 780.2 x 259.2 um](runs/images/fribourg_ddc_route.png)

The routed top of releases 1.1 and 1.2 (780.2 x 259.2 um, the layout of release-top-1 and release-top-2, the same
final DEF byte for byte), drawn by `make pictures` from its final DEF with the options recorded in `runs/images/fribourg_ddc_route.txt`: the eight lanes in a row along the
south edge, each with its SRAM over its east end, the top's units coloured in the band above them, and the
supply straps faint. The routed lane is `runs/images/ddc_lane_route.png`.

## State

Release 1.2 is commit 63130dd. Both levels were built from a clean checkout of it with build/ empty and judged
there by one whole sign-off run of each level under the release bars, `make signoff SIGNOFF_OPTIONS=--release`
(`runs/release_1_2.rst`). Its layouts are release 1.1's (8304681, `runs/release_1_1.rst`): a normal whole run at
6971eee, on release 1.1's inputs, gave the same final DEF and GDS of each level byte for byte, and the checks of
the project's own ran on that build's sign-off netlists and SPEFs, which equal release 1.2's. Every figure below
comes from those runs unless its row names another. Release 1.2 adds one run to each bench's design list
(`runs/benches.rst`, bench-lists-1), so that the release bars count them. Release 1.1 changed the flow alone:
each routed level is extracted again as sign-off extracts it, and the ECO, the lane's views and the hand-off read
that extraction (`runs/eco.rst`, extract-1); release 1.0 (f5f2b45, `runs/release_1_0.rst`) missed flat timing in
shift mode because its ECO read the router's extraction.

- The lane is signed off: **SIGNOFF PASS ddc_lane** under the release bars (release-lane-3) and in the normal
  run (signoff-lane-7).
- The top is **not signed off**: the normal run gives **SIGNOFF OPEN fribourg_ddc** (signoff-top-7), 28 checks
  pass and constrained is open on exactly its two 'tool:' rows in the top's shift mode, where the command takes
  one view of the lane per corner for every mode; under the release bars, which allow nothing open,
  **SIGNOFF FAIL fribourg_ddc** (release-top-2) on the same two rows alone, 28 checks passing.
- Flat timing across the hierarchy passes in both modes at SS and FF (flat-7); it stands in for the two rows.
- Scan shift, idle power, the hand-off read-back and the layout targets pass (scan-8, power-5, handoff-5,
  layout-checks-9 and 10).

The RTL changed twice after the freeze at d4cdc11, each change named with its cause in the commit: the lane's
capture and sequencer lost their open values (the equivalence reference's findings, 6824a43), and the jitter
buffer's column now writes the tick's zero before a rejoining word that arrives with it (bench run
rejoin_on_tick, f5f2b45).

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 34,517 synthesized, 36,530 placed | 6,183 um2 | none | 82.9 x 129.6 um, 10,750 um2 | 58.0% | release-lane-3 |
| fribourg_ddc | 15,333 synthesized, 21,164 placed | 3,060 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | release-top-2 |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +24.2 ps (FF), hold +9.1 ps (FF) | release-lane-3 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +40.4 ps (FF), hold +13.3 ps (FF); electrical passes | release-top-2 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | func: setup +24.34 ps (SS), hold +9.12 ps (FF); shift: hold +13.99 ps (SS), +9.12 ps (FF), lane 0's scan inputs +13.62 ps (FF); no endpoint untimed (OpenSTA) | flat-7 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | release-lane-3 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | release-top-2 |
| Lane size | about 27,000 cells (planned after synthesis: 34,500); TAPS 12 to 20 | 34,517 cells at TAPS = 12 | release-lane-3 |
| Top's own size | about 12,000 cells (planned after synthesis: 15,400) | 15,333 cells | release-top-2 |
| Outlines | lane at most 11,214 um2, top at most 202,230 um2 | 85.104 x 131.76 um (11,213 um2), 780.192 x 259.2 um (202,226 um2) | release-lane-3, release-top-2 |
| Lane utilization | 58% | 58.0% | layout-checks-9 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um | layout-checks-10 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 579.7 to 582.0 ps mean per lane from the top pin, skew 14.7 ps | layout-checks-10 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 16.1 ps | layout-checks-9 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 353.4 ps, 317.2 to 382.9 ps, skew 65.7 ps | layout-checks-10 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 10.7 ps | layout-checks-10 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 57.7 ps and scan_clk 23.7 ps apart across the lane pins | layout-checks-10 |
| Hold-buffer area | under 8% (lane), 10% (top) | 0.61%, 1.13% | layout-checks-9, layout-checks-10 |
| SLVT share | at most 35% of cells | 4.1% (lane), 1.7% (top) | layout-checks-9, layout-checks-10 |
| Idle over full-load power | at most 15% | routed lane 7.2% (1.246 mW over 17.198 mW at SS), routed top with its eight lanes 10.3% (14.163 mW over 138.069 mW at SS, SRAMs apart), on sign-off's netlists and SPEFs | power-5 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.40%, top 1.16%, each bump fed over a 16 um pad on its pair of M9 straps | release-lane-3, release-top-2 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels; the lane's own proof runs with unknowns free | release-lane-3, release-top-2, equiv-lane-1 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | by the design lists alone, which bind at a release: lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20; with the `[[extra_bench]]` runs (normal runs): lane 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | release-lane-3, release-top-2, signoff-lane-7, signoff-top-7 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.8% and 96.0% | release-lane-3, release-top-2 |
| Four-state reset check | no control output unknown after reset | pass at both levels in CI | CI |
| Scan shift | a pattern through every chain | pass on sign-off's final netlists of the lane, the top and the whole hierarchy: 4 chains, 78,479 scan flops through all eight lanes | scan-8 |
| Hand-off views | built and read back | GDS, LEF, Liberty in both modes at SS TT FF, netlist, SPEF and SDC of both levels, read back: pass | handoff-5 |

The runs are recorded in `runs/runs.rst` with their commits; release 1.2's in `runs/release_1_2.rst`, release 1.1's in
`runs/release_1_1.rst`, release 1.0's in `runs/release_1_0.rst`.

## Open items

Each stands in `signoff/pending` where it has a key.

- constrained in the top's shift mode (two 'tool:' rows): the command's `[[macro]] lib` takes one Liberty
  view per corner for every mode, and the lane's view is its func view, so the top's shift mode sees the lanes'
  lane_clk and ring_clk pins without a clock. It was tried again in signoff-top-7, release-top-2 and tool-retry-1 (sign-off
  1.6d) with the same message, and once with the lane's shift views named through the shift mode's variables
  (probe-tool-1), which the command passes to its Tcl alone. Flat timing in shift mode stands in for it and
  passes (flat-7). Because of these rows the top fails the release bars, which allow nothing open.
- Known weaknesses:
  - Surviving mutants: lane 92 (control) and top 7 and 10 (all). `runs/benches.rst` argues each equivalent or
    power-only; no proof was completed for them.
  - The top's equivalence reference still reads `x Const` in the baseband stream's credit and pending
    registers, so the top's own proof runs with unknown values as don't-care (the lane's no longer does).
  - The two benches share about 125 lines of ring-controller code, and the scan shift test is two-state with
    no delays; shift timing rests on sign-off and flat timing.
  - Two runs stand under `[[extra_bench]]` since the design lists hold twelve runs each: the lane's
    `scan_capture` and the top's `rejoin_on_tick`. They count for coverage and mutants, not for the bench check,
    gate-level simulation or a release, so under the release bars lane mutant 8 survives (release-lane-3).
    `scan_capture` can't join the list, whose runs are also simulated on the scan-inserted netlists.
  - The route stage's repair put buffers on six of lane 0's word nets; the hand-off's pin order check follows
    such buffers since handoff-4 (`runs/handoff.rst`).
  - Flat timing counts the top's port budgets from the top's own flops and reads the kit's clock gates without
    their arc condition (`runs/flat_timing.rst`); both are the project's own reading.
  - The top's trunk leaves about 6 ps between the earliest register and 310 ps, and its SRAM aim of 12 ps is a
    correction measured on one trial (design review, core_clk trunk).
  - The hand-off's SDCs source the sign-off command's helper for `at_mean_arrival`; the kit has one set of
    extraction rules, so the SPEFs of the three corners are one extraction (OpenRCX, as sign-off extracts).
  - The route stage's own reports still read the router's extraction, which reads the top's long clock arms
    about 19 ps fast (extract-1); the ECO and the views no longer do.

## Use

    make test          # what CI runs: case check, benches and mutants, coverage, four-state reset check,
                       # lane flow to placement, equivalence, early sign-off of both levels, floorplan
                       # checks, lane scan shift and the bad cases of the own checks
    make final-top     # both levels from synthesis to routed GDS, the top through its ECO stage
                       # (final-lane for the lane alone; about 8 minutes at THREADS=8)
    make signoff       # both final layouts, then the whole sign-off of both levels, lane first (outside CI)
    make signoff-release   # both levels under the release bars
    make flat-timing   # both levels timed as one design in OpenSTA, each mode at SS and FF, after sign-off
    make check-layout LEVEL=ddc_lane SPEF=build/signoff/ddc_lane/parasitics/SS.spef
                       # hold buffers, SLVT share, utilization, clock insertion, skew and schedule
    make check-scan    # scan shift of the lane, the top and the whole hierarchy
    make check-power   # idle over full-load power of both levels
    make handoff       # views of both levels for the chip team, read back (about 3 minutes)
    make handoff-bad   # the read-back's bad cases
    make pin-order     # doc/pin_order.rst again after a new layout
    make pictures      # runs/images/*_route.png from the final layouts
    make cases         # regenerate tests/cases from the reference model

Releases 1.0 to 1.2 used `THREADS=8` for the layouts, whose stamps record it, and `SIGNOFF_THREADS=12` for
sign-off; the whole runs of releases 1.1 and 1.2 were `make signoff SIGNOFF_OPTIONS=--release`
(`runs/release_1_1.rst`, `runs/release_1_2.rst`). `make check-scan` takes the placed netlists unless
`LANE_NETLIST` and `TOP_NETLIST` name sign-off's (`build/signoff/LEVEL/layout/final.v`), as scan-8 did.
Results go to `build/`, which is never committed. The project needs the machine's `signoff` command, which is
the project's sign-off, the synthesis, router, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, OpenROAD (extraction of the routed levels) and OpenSTA, KLayout with its Python module (GDS merge, pictures,
read-back), Verilator and Python 3.

## Hand-off views

The chip team takes the block as two hardened levels, the lane and the top. `make handoff` writes both into
`build/handoff` from each level's final layout: the merged GDS, a LEF abstract, Liberty in func and shift mode
at SS, TT and FF (each view written in its own session from constraints without the driving cell), the netlist
without taps and fill, a SPEF for each corner (extracted as sign-off extracts) and the SDC of each mode. The
lane's abstract and Liberty are the views that the top's layout and sign-off read. The target then reads everything back: OpenSTA links each netlist
with the kit's, the SRAM's and the lane's Liberty, and every driver with loads must be annotated at every
corner; KLayout must find each GDS's top cell at its LEF's size, with every LEF pin's shape and label inside it;
and the pin orders of the two levels must agree with each other and with `doc/pin_order.rst`. `make
handoff-bad` shows each check rejecting a damaged copy. The chip team's notes are `doc/integration.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification), interface, design review, integration notes, edge pin orders |
| `rtl/` | cells (wrappers), common (ring node), lane, top |
| `tb/`, `tests/cases/` | benches and the model's cases, bad cases of the own checks |
| `model/` | bit-exact lane model, top model, stimulus and case generator |
| `constraints/` | SDC per level and mode, and the flat func additions |
| `flow/` | layout scripts, the top's clock trunk, the committed skew schedule, GDS merge, pictures, pin orders |
| `checks/` | own checks: floorplan, reset, scan shift, layout targets, flat timing, power ratio, hand-off read-back |
| `tools/` | everything that names the tools, with their versions |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, sign-off figures, pictures |
