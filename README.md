# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Routed top, 780.2 x 259.2 um](runs/images/fribourg_ddc_route.png)

The routed top (780.2 x 259.2 um, run top-route-3), M3 to M6: the eight lanes in a row along the south edge,
each with its SRAM over its east end, and the top's own logic in the band above them.

![Placed lane, 85.1 x 131.8 um](runs/images/ddc_lane_place.png)

The placed lane (85.1 x 131.8 um, run lane-route-3), one colour per unit: capture (red) and first stage
(green) over the SerDes pins in the south, the CIC (blue) across the southern third, the DC loop (orange) and
timing loop (purple) above it, the register block (lavender) in the middle, the four carriers (magenta, lime,
pink, teal from west to east) in the north, and the word port (brown) along the north edge.

## State

The lane is signed off: **SIGNOFF PASS ddc_lane** (run signoff-lane-5). The top is **not signed off**: **SIGNOFF FAIL fribourg_ddc**
(run signoff-top-5), on the static drop from the plan's bumps, with constrained open on the command's shift-mode
fault; 27 checks pass, among them slack, electrical, equivalence, LVS, DRC, routing and levels. The open items
are listed below and in `signoff/pending`. Both levels are routed, merged to
GDS and checked by the project's own scripts, and the whole hierarchy is timed flat.

**RTL freeze** is declared at commit d4cdc11. Every layout and sign-off figure below comes from that RTL.
A later change to `rtl/` needs a report, review finding or failing test that asks for it, named in its
commit. The measured areas from which the outlines are fixed at the specification's utilization:

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 34,522 synthesized, 36,738 placed | 6,222 um2 (with taps 6,280 um2) | none | 83.0 x 129.6 um, 10,750 um2 | 58.3% | signoff-lane-5, layout-checks-2 |
| fribourg_ddc | 15,352 synthesized, 21,372 placed | 3,089 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | layout-checks-3 |

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` with their commit. The layouts are
`lane-route-4` and `top-route-4` with its ECO stage (flow of 4f080bb, RTL d4cdc11).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +24.2 ps (SS), hold +9.86 ps (FF) | signoff-lane-5 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +41.4 ps (FF), hold +10.8 ps (FF); electrical passes | signoff-top-5 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | met: func setup +24.20 ps (SS), hold +9.86 ps (FF); shift hold +14.05 ps (SS) and +9.86 ps (FF), lane 0's scan inputs after the ECO; no endpoint untimed (OpenSTA) | flat-3 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | signoff-lane-5 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | signoff-top-5 |
| Lane size | about 27,000 cells; TAPS 12 to 20 | 34,522 cells at TAPS = 12 | signoff-lane-5 |
| Top's own size | about 12,000 cells | 15,352 cells | signoff-top-5 |
| Lane utilization | 58% | 58.3%, outline 85.104 x 131.76 um | layout-checks-2 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um, outline 780.2 x 259.2 um | layout-checks-3 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 595.0 to 597.2 ps mean per lane, 17.9 ps skew (flat-2 in OpenSTA: 585.9 to 588.3 ps) | layout-checks-3 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 13.9 ps | layout-checks-2 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 411.4 ps (**miss**), 48.8 ps skew | layout-checks-3 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 18.0 ps | layout-checks-3 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 38.2 ps and scan_clk 51.5 ps apart across the lane pins | layout-checks-3 |
| Hold-buffer area | under 8% (lane), 10% (top) | 0.66%, 1.81% | layout-checks-2, layout-checks-3 |
| SLVT share | at most 35% of cells | 3.4% (lane), 1.1% (top) | layout-checks-2, layout-checks-3 |
| Idle over full-load power | at most 15% | routed top with its lanes 9.2% at SS; routed lane 6.1%; SRAMs left out, estimated at 5 mW each | power-2, power-1 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.36%; top 3.69% (VDD) and 3.41% (VSS) with each bump as one feed point (**miss**); with each bump over a 16 um pad VDD 2.19% and VSS 2.47% (**miss**) | signoff-lane-5, signoff-top-5, signoff-top-ir-1 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels | signoff-lane-5, signoff-top-5 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 19 of 20 (93.3%, 95%), top 26 of 30 and 18 of 20 (86.7%, 90%) caught | signoff-lane-5, signoff-top-5 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.7% and 95.9% | coverage-2 |
| Four-state reset check | no control output unknown after reset | pass at both levels; a lane with its port out of reset fails | checks-1 |
| Scan shift | a pattern through every chain | pass on the routed lane, the routed top and the whole routed hierarchy: 4 chains, 78,479 scan flops through all eight lanes | scan-4 |

The runs are recorded in `runs/runs.rst`, each with its RTL commit.

## Open items

Each stands in `signoff/pending` where it has a key, with its figure.

- core_clk insertion: mean 411.4 ps against the specification's 350 ps +- 40 ps (layout-checks-3; flat-3
  reads 417.8 ps). The trunk after the clock mux has single-fanout stages that every register shares; seven
  tree trials (top-cts-7 to 13) gave 416 to 449 ps at the tree stage and none was kept
  (`runs/top_clock_tree.rst`).
- The top's static drop from the plan's bumps: 3.69% on VDD and 3.41% on VSS against 2.25% (signoff-top-5),
  with each bump taken as one feed point on its M9 strap, worst inside lanes 7 and 1. The configuration now
  feeds each bump over a 16 um pad along its strap (`flow/fribourg_ddc/bump_sources.py`, an assumption: the
  plan gives no pad size); with it, a run of the ir check alone on the same layout (signoff-top-ir-1) reads VDD 2.19% and
  VSS 2.47% (17.3 mV inside lane 1): VSS still misses, and stands in `signoff/pending`. Wider M8 and M9 straps or
  more bumps per rail are the next step.
- constrained in the top's shift mode: tried again in signoff-top-5 and still a fault of the command (rows
  'tool:' in `signoff/pending`): `[[macro]] lib` takes one Liberty view per corner for every mode, and the
  lane's view is its func view, so the top's shift mode sees the lanes' lane_clk and ring_clk pins without a
  clock. Flat timing in shift mode stands in and passes (flat-3).
- The locked planned sizes are twice the specification's (row limits-planned-cells). The lane is 34,522 cells
  against the plan's 27,000, and no TAPS in 12 to 20 comes near it.
- Known weaknesses:
  - The lane's equivalence reference runs with unknown values as don't-care; the two benches share about
    125 lines of ring-controller code.
  - Surviving mutants have no better test yet: lane 8 and 17 (all) and 92 (control), top 7, 10, 20 and 21
    (all) and 91 and 97 (control), among them a clock gate's test enable and a reset bypass held at their
    functional value, and two jitter-buffer column faults.
  - The scan shift test is two-state and has no delays; shift timing rests on sign-off and flat timing.
  - Flat timing counts the top's port budgets from the top's own flops, as the top's sign-off does, and
    reads the kit's clock gates without their arc condition, which OpenSTA otherwise turns into unclocked
    registers in shift mode (`runs/flat_timing.rst`). Both are the project's own reading, checked by the
    bad cases only for the run as a whole.
  - The router's timer, with its crosstalk delay, disagrees with OpenSTA by tens of ps on some paths: it
    read -1.63 ps on a lane path that OpenSTA reads at +55.53 ps, and the ECO stage's own report reads the
    top's scan_out and ring_out[2] output hold at FF down to -18.57 ps, where flat timing and sign-off pass.
    The flow's repairs aim by that timer.
  - The routed top's picture shows top-route-3; the layout of this pass was rebuilt with scan_en's buffer
    tree sized and has the ECO's buffers, and the picture was not drawn again. It was drawn by
    `flow/common/layout_picture.py` from the final GDS, with options that were not recorded.

## Use

    make test          # what CI runs: case check, benches and mutants, coverage, four-state reset check,
                       # lane flow to placement, equivalence, early sign-off of both levels, floorplan
                       # checks, lane scan shift and the bad cases of the own checks
    make final-top     # both levels from synthesis to routed GDS, the top through its ECO stage
                       # (final-lane for the lane alone)
    make signoff       # whole sign-off of both levels, lane first (outside CI)
    make flat-timing   # both levels timed as one design in OpenSTA, each mode at SS and FF, after sign-off
                       # (four sessions side by side, about 15 minutes)
    make check-layout LEVEL=ddc_lane DB=build/ddc_lane/final/final.odb SPEF=build/ddc_lane/route/ddc_lane.spef
                       # hold buffers, SLVT share, utilization, clock insertion, skew and schedule
    make check-scan    # scan shift of the lane, the top and the whole hierarchy
    make check-power   # idle over full-load power of both levels (runs/power_ratio.rst for the routed ones)
    make cases         # regenerate tests/cases from the reference model

The layout runs of this pass used `THREADS=8`; a run at four threads gave the same routed DEF byte for byte.
Results go to `build/`, which is never committed. The project needs the machine's `signoff` command, which
is the project's sign-off, the synthesis, router, simulation and equivalence tools listed with their
versions in `tools/README.rst`, OpenROAD and OpenSTA (pictures, floorplan and power checks), KLayout with
its Python module (GDS merge and pictures), Verilator and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification), interface, design review |
| `rtl/` | cells (wrappers), common (ring node), lane, top |
| `tb/`, `tests/cases/` | benches and the model's cases, bad cases of the own checks |
| `model/` | bit-exact lane model, top model, stimulus and case generator |
| `constraints/` | SDC per level and mode, and the flat func additions |
| `flow/` | layout scripts, the committed skew schedule, GDS merge and pictures |
| `checks/` | own checks: floorplan, reset, scan shift, layout targets, flat timing, power ratio |
| `tools/` | everything that names the tools |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, sign-off figures, pictures |
