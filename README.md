# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Routed top, 780.2 x 259.2 um](runs/images/fribourg_ddc_route.png)

The routed top of release 1.1 (780.2 x 259.2 um, the layout of release-top-1), drawn by `make pictures` from its
final DEF with the options recorded in `runs/images/fribourg_ddc_route.txt`: the eight lanes in a row along the
south edge, each with its SRAM over its east end, the top's units coloured in the band above them, and the
supply straps faint. The routed lane is `runs/images/ddc_lane_route.png`.

## State

Release 1.1 is commit 8304681. Both levels were built from a clean checkout of it with build/ empty and judged
there by one whole sign-off run of each level under the release bars, `make signoff SIGNOFF_OPTIONS=--release`
(`runs/release_1_1.rst`). Every figure below comes from those runs unless its row names another. Release 1.1
changes the flow alone: each routed level is extracted again as sign-off extracts it, and the ECO, the lane's
views and the hand-off read that extraction (`runs/eco.rst`, extract-1). Release 1.0 (f5f2b45,
`runs/release_1_0.rst`) missed flat timing in shift mode because its ECO read the router's extraction.

- The lane is signed off: **SIGNOFF PASS ddc_lane** under the release bars (release-lane-2); release 1.0's
  normal run passed too (signoff-lane-6).
- The top is **not signed off**: under the release bars **SIGNOFF FAIL fribourg_ddc** (release-top-1), 28 checks
  pass, and the one that fails is constrained, on exactly its two 'tool:' rows in the top's shift mode, where the
  command takes one view of the lane per corner for every mode. The normal run of release 1.0 gave SIGNOFF OPEN
  on the same two rows (signoff-top-6); release 1.1 had no normal run of the top.
- Flat timing across the hierarchy passes in both modes at SS and FF (flat-6); it stands in for the two rows.
- Scan shift, idle power, the hand-off read-back and the layout targets pass (scan-6, power-4, handoff-4,
  layout-checks-7 and 8).

The RTL changed twice after the freeze at d4cdc11, each change named with its cause in the commit: the lane's
capture and sequencer lost their open values (the equivalence reference's findings, 6824a43), and the jitter
buffer's column now writes the tick's zero before a rejoining word that arrives with it (bench run
rejoin_on_tick, f5f2b45).

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 34,517 synthesized, 36,530 placed | 6,183 um2 | none | 82.9 x 129.6 um, 10,750 um2 | 58.0% | release-lane-2 |
| fribourg_ddc | 15,333 synthesized, 21,164 placed | 3,060 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | release-top-1 |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +24.2 ps (FF), hold +9.1 ps (FF) | release-lane-2 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +40.4 ps (FF), hold +13.3 ps (FF); electrical passes | release-top-1 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | func: setup +24.34 ps (SS), hold +9.12 ps (FF); shift: hold +13.99 ps (SS), +9.12 ps (FF), lane 0's scan inputs +13.62 ps (FF); no endpoint untimed (OpenSTA) | flat-6 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | release-lane-2 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | release-top-1 |
| Lane size | about 27,000 cells (planned after synthesis: 34,500); TAPS 12 to 20 | 34,517 cells at TAPS = 12 | release-lane-2 |
| Top's own size | about 12,000 cells (planned after synthesis: 15,400) | 15,333 cells | release-top-1 |
| Outlines | lane at most 11,214 um2, top at most 202,230 um2 | 85.104 x 131.76 um (11,213 um2), 780.192 x 259.2 um (202,226 um2) | release-lane-2, release-top-1 |
| Lane utilization | 58% | 58.0% | layout-checks-7 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um | layout-checks-8 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 579.7 to 582.0 ps mean per lane from the top pin, skew 14.7 ps | layout-checks-8 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 16.1 ps | layout-checks-7 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 353.4 ps, 317.2 to 382.9 ps, skew 65.7 ps | layout-checks-8 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 10.7 ps | layout-checks-8 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 57.7 ps and scan_clk 23.7 ps apart across the lane pins | layout-checks-8 |
| Hold-buffer area | under 8% (lane), 10% (top) | 0.61%, 1.13% | layout-checks-7, layout-checks-8 |
| SLVT share | at most 35% of cells | 4.1% (lane), 1.7% (top) | layout-checks-7, layout-checks-8 |
| Idle over full-load power | at most 15% | routed lane 7.2% (1.246 mW over 17.198 mW at SS), routed top with its eight lanes 10.3% (14.163 mW over 138.069 mW at SS, SRAMs apart), on sign-off's netlists and SPEFs | power-4 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.40%, top 1.16%, each bump fed over a 16 um pad on its pair of M9 straps | release-lane-2, release-top-1 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels; the lane's own proof runs with unknowns free | release-lane-2, release-top-1, equiv-lane-1 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | under the release bars, without the `[[extra_bench]]` runs: lane 28 of 30 and 19 of 20, top 26 of 30 and 20 of 20; with them (release 1.0's normal runs): lane 30 of 30, top 28 of 30 | release-lane-2, release-top-1, signoff-lane-6, signoff-top-6 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.7% and 95.9% | release-lane-2, release-top-1 |
| Four-state reset check | no control output unknown after reset | pass at both levels in CI | CI |
| Scan shift | a pattern through every chain | pass on sign-off's final netlists of the lane, the top and the whole hierarchy: 4 chains, 78,479 scan flops through all eight lanes | scan-6 |
| Hand-off views | built and read back | GDS, LEF, Liberty in both modes at SS TT FF, netlist, SPEF and SDC of both levels, read back: pass | handoff-4 |

The runs are recorded in `runs/runs.rst` with their commits; release 1.1's in `runs/release_1_1.rst`, release 1.0's in
`runs/release_1_0.rst`.

## Open items

Each stands in `signoff/pending` where it has a key.

- constrained in the top's shift mode (two 'tool:' rows): the command's `[[macro]] lib` takes one Liberty
  view per corner for every mode, and the lane's view is its func view, so the top's shift mode sees the lanes'
  lane_clk and ring_clk pins without a clock. It was tried again in release-top-1 (sign-off 1.6d) with the same
  message. Flat timing in shift mode stands in for it and passes (flat-6). Because of these rows the top fails
  the release bars, which allow nothing open.
- The top's normal (not release) run was not made on release 1.1; its verdict by release-top-1's checks is the
  two rows above, as signoff-top-6's was on release 1.0.
- Known weaknesses:
  - Surviving mutants: lane 92 (control) and top 7 and 10 (all). `runs/benches.rst` argues each equivalent or
    power-only; no proof was completed for them.
  - The top's equivalence reference still reads `x Const` in the baseband stream's credit and pending
    registers, so the top's own proof runs with unknown values as don't-care (the lane's no longer does).
  - The two benches share about 125 lines of ring-controller code, and the scan shift test is two-state with
    no delays; shift timing rests on sign-off and flat timing.
  - The three runs added to each bench stand under `[[extra_bench]]`, because the design's run list is full:
    they count for coverage and mutants, not for the bench check, gate-level simulation or a release. Under
    the release bars lane mutants 8 and 17 and top mutants 20 and 21 therefore survive (release-lane-2,
    release-top-1); the top passes its bar with one mutant to spare.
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

Releases 1.0 and 1.1 used `THREADS=8` for the layouts, whose stamps record it, and `SIGNOFF_THREADS=12` for
sign-off; release 1.1's whole runs were `make signoff SIGNOFF_OPTIONS=--release` (`runs/release_1_1.rst`).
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
