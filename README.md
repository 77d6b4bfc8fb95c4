# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Routed top, 780.2 x 259.2 um](runs/images/fribourg_ddc_route.png)

The routed top of release 1.0 (780.2 x 259.2 um, the layout of signoff-top-6), drawn by `make pictures` from its
final DEF with the options recorded in `runs/images/fribourg_ddc_route.txt`: the eight lanes in a row along the
south edge, each with its SRAM over its east end, the top's units coloured in the band above them, and the
supply straps faint. The routed lane is `runs/images/ddc_lane_route.png`.

## State

Release 1.0 is commit f5f2b45. Both levels were built from a clean checkout of it with build/ empty, by one
`make signoff`, and judged there (`runs/release_1_0.rst`). Every figure below comes from those runs unless its
row names another.

- The lane is signed off: **SIGNOFF PASS ddc_lane** (signoff-lane-6), and it passes the release bars
  (release-lane-1).
- The top is **not signed off**: **SIGNOFF OPEN fribourg_ddc** (signoff-top-6): 27 checks pass, and the only open
  check is constrained, on its two 'tool:' rows in the top's shift mode, where the command takes one view of the
  lane per corner for every mode. The release bars allow no open item, and the top's `--release` run was not
  made in this pass (it takes over two hours).
- Flat timing across the hierarchy passes in func mode and **fails in shift mode** on two scan chain heads in
  lane 0, by -2.74 ps at SS and -5.88 ps at FF (flat-4); it stands in `signoff/pending`.
- Scan shift, the lane's idle power and the layout targets pass (scan-5, power-3, layout-checks-4 and 5); the routed top's idle power run had not ended when this was written.

The RTL changed twice after the freeze at d4cdc11, each change named with its cause in the commit: the lane's
capture and sequencer lost their open values (the equivalence reference's findings, 6824a43), and the jitter
buffer's column now writes the tick's zero before a rejoining word that arrives with it (bench run
rejoin_on_tick, f5f2b45).

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 34,517 synthesized, 36,530 placed | 6,183 um2 | none | 82.9 x 129.6 um, 10,750 um2 | 58.0% | signoff-lane-6 |
| fribourg_ddc | 15,333 synthesized, 20,797 placed | 3,023 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | signoff-top-6 |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +24.2 ps (FF), hold +9.1 ps (FF) | signoff-lane-6 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +40.3 ps (FF), hold +12.3 ps (FF); electrical passes | signoff-top-6 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | func met: setup +24.34 ps (SS), hold +9.12 ps (FF); shift hold **-2.74 ps (SS), -5.88 ps (FF)** on two chain heads in lane 0 (**miss**); no endpoint untimed (OpenSTA) | flat-4 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | signoff-lane-6 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | signoff-top-6 |
| Lane size | about 27,000 cells (planned after synthesis: 34,500); TAPS 12 to 20 | 34,517 cells at TAPS = 12 | signoff-lane-6 |
| Top's own size | about 12,000 cells (planned after synthesis: 15,400) | 15,333 cells | signoff-top-6 |
| Outlines | lane at most 11,214 um2, top at most 202,230 um2 | 85.104 x 131.76 um (11,213 um2), 780.192 x 259.2 um (202,226 um2) | signoff-lane-6, signoff-top-6 |
| Lane utilization | 58% | 58.0% | layout-checks-4 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um | layout-checks-5 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 579.4 to 581.6 ps mean per lane from the top pin, skew 14.8 ps | layout-checks-5 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 16.7 ps | layout-checks-4 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 344.2 ps, 316.6 to 373.8 ps, skew 57.2 ps | layout-checks-5 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 18.3 ps | layout-checks-5 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 55.4 ps and scan_clk 13.3 ps apart across the lane pins | layout-checks-5 |
| Hold-buffer area | under 8% (lane), 10% (top) | 0.61%, 1.07% | layout-checks-4, layout-checks-5 |
| SLVT share | at most 35% of cells | 4.1% (lane), 1.7% (top) | layout-checks-4, layout-checks-5 |
| Idle over full-load power | at most 15% | routed lane 7.2% (1.246 mW over 17.198 mW at SS, sign-off's netlist and SPEF); the routed top's run had not ended at this record, and its last figure is 9.2% on the layout before the release (power-2) | power-3 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.40%, top 1.16%, each bump fed over a 16 um pad on its pair of M9 straps | signoff-lane-6, signoff-top-6 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels; the lane's own proof runs with unknowns free | signoff-lane-6, signoff-top-6, equiv-lane-1 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | lane 30 of 30 and 19 of 20 (100%, 95%), top 28 of 30 and 20 of 20 (93.3%, 100%) caught | signoff-lane-6, signoff-top-6 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.8% and 96.0% | signoff-lane-6, signoff-top-6 |
| Four-state reset check | no control output unknown after reset | pass at both levels in CI | CI |
| Scan shift | a pattern through every chain | pass on sign-off's final netlists of the lane, the top and the whole hierarchy: 4 chains, 78,479 scan flops through all eight lanes | scan-5 |
| Hand-off views | built and read back | GDS, LEF, Liberty in both modes at SS TT FF, netlist, SPEF and SDC of both levels, read back: pass | handoff-2 |

The runs are recorded in `runs/runs.rst` with their commits; release 1.0's in `runs/release_1_0.rst`.

## Open items

Each stands in `signoff/pending` where it has a key.

- constrained in the top's shift mode (two 'tool:' rows): the command's `[[macro]] lib` takes one Liberty
  view per corner for every mode, and the lane's view is its func view, so the top's shift mode sees the lanes'
  lane_clk and ring_clk pins without a clock. It was tried again in signoff-top-6 with the same message. Flat
  timing in shift mode stands in for it; that stand-in itself misses on the next item.
- Flat timing in shift mode: two scan chain heads in lane 0 miss hold by -2.74 ps (SS) and -5.88 ps (FF)
  (flat-4). The ECO stage aims at lane 0's scan inputs through the lane's shift view, which reads them about
  20 ps better than flat timing; the next step is to aim the ECO at flat timing's figures there, then a whole
  run.
- The top's release run (`signoff run --release`) was not made in this pass; by the normal run it would list
  constrained on the two 'tool:' rows.
- Known weaknesses:
  - Surviving mutants: lane 92 (control) and top 7 and 10 (all). `runs/benches.rst` argues each equivalent or
    power-only; no proof was completed for them.
  - The top's equivalence reference still reads `x Const` in the baseband stream's credit and pending
    registers, so the top's own proof runs with unknown values as don't-care (the lane's no longer does).
  - The two benches share about 125 lines of ring-controller code, and the scan shift test is two-state with
    no delays; shift timing rests on sign-off and flat timing.
  - The three runs added to each bench stand under `[[extra_bench]]`, because the design's run list is full:
    they count for coverage and mutants, not for the bench check, gate-level simulation or a release.
  - Flat timing counts the top's port budgets from the top's own flops and reads the kit's clock gates without
    their arc condition (`runs/flat_timing.rst`); both are the project's own reading.
  - The top's trunk leaves about 6 ps between the earliest register and 310 ps, and its SRAM aim of 12 ps is a
    correction measured on one trial (design review, core_clk trunk).
  - The hand-off's SDCs source the sign-off command's helper for `at_mean_arrival`; the kit has one set of
    extraction rules, so the SPEFs of the three corners are one extraction.

## Use

    make test          # what CI runs: case check, benches and mutants, coverage, four-state reset check,
                       # lane flow to placement, equivalence, early sign-off of both levels, floorplan
                       # checks, lane scan shift and the bad cases of the own checks
    make final-top     # both levels from synthesis to routed GDS, the top through its ECO stage
                       # (final-lane for the lane alone; about 6 minutes at THREADS=8)
    make signoff       # both final layouts, then the whole sign-off of both levels, lane first (outside CI)
    make signoff-release   # both levels under the release bars
    make flat-timing   # both levels timed as one design in OpenSTA, each mode at SS and FF, after sign-off
    make check-layout LEVEL=ddc_lane SPEF=build/ddc_lane/route/ddc_lane.spef
                       # hold buffers, SLVT share, utilization, clock insertion, skew and schedule
    make check-scan    # scan shift of the lane, the top and the whole hierarchy
    make check-power   # idle over full-load power of both levels
    make handoff       # views of both levels for the chip team, read back (about 3 minutes)
    make handoff-bad   # the read-back's bad cases
    make pin-order     # doc/pin_order.rst again after a new layout
    make pictures      # runs/images/*_route.png from the final layouts
    make cases         # regenerate tests/cases from the reference model

Release 1.0 used `THREADS=8` for the layouts, whose stamps record it, and `SIGNOFF_THREADS=12` for sign-off.
Results go to `build/`, which is never committed. The project needs the machine's `signoff` command, which is
the project's sign-off, the synthesis, router, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, OpenROAD and OpenSTA, KLayout with its Python module (GDS merge, pictures,
read-back), Verilator and Python 3.

## Hand-off views

The chip team takes the block as two hardened levels, the lane and the top. `make handoff` writes both into
`build/handoff` from each level's final layout: the merged GDS, a LEF abstract, Liberty in func and shift mode
at SS, TT and FF (each view written in its own session from constraints without the driving cell), the netlist
without taps and fill, a SPEF for each corner and the SDC of each mode. The lane's abstract and Liberty are the
views that the top's layout and sign-off read. The target then reads everything back: OpenSTA links each netlist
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
