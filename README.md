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

The lane is signed off: **SIGNOFF PASS ddc_lane** (run signoff-lane-3). The top is **not signed off**:
**SIGNOFF FAIL fribourg_ddc** (run signoff-top-2), on the slew of one scan_en branch, with its open items
listed below and in `signoff/pending`. Both levels are routed, merged to GDS
and checked by the project's own scripts, and the whole hierarchy is timed flat.

**RTL freeze** is declared at commit d4cdc11. Every layout and sign-off figure below comes from that RTL.
A later change to `rtl/` needs a report, review finding or failing test that asks for it, named in its
commit. The measured areas from which the outlines are fixed at the specification's utilization:

| Level | Cells | Standard-cell area | Macros | Core | Utilization | Run |
|---|---|---|---|---|---|---|
| ddc_lane | 34,522 synthesized, 36,737 placed | 6,222 um2 (with taps 6,280 um2) | none | 83.0 x 129.6 um, 10,750 um2 | 58.3% | signoff-lane-3 |
| fribourg_ddc | 15,352 synthesized, 20,915 placed | 3,079 um2 of its own | 8 SRAMs, 8 lanes of 11,213 um2 | 778.0 x 257.0 um | 52.2% | top-route-3 |

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` with their commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane timing, func and shift, SS TT FF | met at 813.8 ps | setup WNS +24.1 ps, hold +9.9 ps (both at FF) | signoff-lane-3 |
| Top timing, func and shift, SS TT FF | met at 1017.2 ps | setup WNS +41.3 ps (FF), hold +10.2 ps (FF); slew on one scan_en branch over the limit (**open**) | signoff-top-2 |
| Flat timing across the hierarchy, func and shift, SS and FF | met | func FF met; func SS -1.63 ps on one path in lane 0; shift hold -37.09 ps (SS) at the top's output ports and -2.89 ps (FF) on the scan hop from lane 7 into the top (**open**) | flat-1 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | signoff-lane-3 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | signoff-top-2 |
| Lane size | about 27,000 cells; TAPS 12 to 20 | 34,522 cells at TAPS = 12 | signoff-lane-3 |
| Top's own size | about 12,000 cells | 15,352 cells | signoff-top-2 |
| Lane utilization | 58% | 58.3%, outline 85.104 x 131.76 um | signoff-lane-3 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 11.66 um, outline 780.2 x 259.2 um | layout-checks-1 |
| lane_clk insertion and skew | 595 ps from the top pin, skew 100 ps | 594.9 to 597.1 ps mean per lane, 17.8 ps skew | layout-checks-1 |
| SerDes capture schedule | lane_clk mean +305 ps within 20 ps | within 13.9 ps | layout-checks-1 |
| core_clk insertion and skew | 350 ps, skew 80 ps | mean 420.3 ps (**miss**), 38.7 ps skew | layout-checks-1 |
| SRAM clock schedule | core_clk mean -80 ps within 20 ps | within 17.4 ps | layout-checks-1 |
| ring_clk and scan_clk to every lane | balanced | ring_clk 33 ps and scan_clk 135 ps apart across the lane pins | layout-checks-1 |
| Hold-buffer area | under 8% (lane), 10% (top) | 0.66%, 1.09% | layout-checks-1 |
| SLVT share | at most 35% of cells | 3.4% (lane), 1.5% (top) | layout-checks-1 |
| Idle over full-load power | at most 15% | routed lane 6.1% at SS; whole top 6.8% on synthesized netlists (the routed top not measured); SRAMs left out, estimated at 5 mW each | power-1 |
| Static IR drop | 0.75% in the lane, 2.25% at the top | lane 0.36%; top 1.25% fed over its pins (the plan's bumps not run yet) | signoff-lane-3, signoff-top-2 |
| Equivalence | netlists equal to the RTL | sign-off's equivalence passes at both levels | signoff-lane-3, signoff-top-2 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | lane 93.3%, top 86.7% caught | signoff-lane-3, signoff-top-2 |
| Bench coverage | 90% of RTL lines and branches at each level | lane 100% and 99.8%, top 97.7% and 95.9% | coverage-2 |
| Four-state reset check | no control output unknown after reset | pass at both levels; a lane with its port out of reset fails | checks-1 |
| Scan shift | a pattern through every chain | pass on the routed lane, the routed top and the whole routed hierarchy: 4 chains of 19,611 to 19,628 flops through all eight lanes | scan-2 |

The runs are recorded in `runs/runs.rst`, each with its RTL commit.

## Open items

Each stands in `signoff/pending` where it has a key, with its figure.

- The top's sign-off, signoff-top-2: SIGNOFF FAIL fribourg_ddc, 27 checks passed, electrical failed on one
  scan_en branch (346 ps of slew against 320 ps at SS, 41 pins), constrained open on the shift-mode fault of the
  command. The slew rows now stand in `signoff/pending` with their fix.
- core_clk insertion: mean 420.3 ps against the specification's 350 ps +- 40 ps (layout-checks-1). The
  read-path and FIFO gates each get a five-level subtree across the die (`runs/top_clock_tree.rst`).
- Flat timing (flat-1): one path inside lane 0 misses setup at SS by 1.63 ps; in shift mode the top's output
  ports miss hold when their budgets count from the mean of every scan_clk sink, and the scan hop from lane 7
  into the top misses hold by 2.89 ps at FF. The hop needs a hold buffer at the top, which only flat timing
  can see, because the top's shift mode cannot read the lanes' scan arcs (a fault of the sign-off command,
  pending as 'tool:').
- Static IR drop from the plan's bumps: the top's configuration feeds each rail at bump points on a 50 um grid
  on M9 since 82b34ad. signoff-top-2 read the configuration before that and fed the grid over the top's pins; a
  run with the bumps has not been made.
- scan_clk reaches the eight lanes' pins within 135 ps of each other (layout-checks-1), against no numeric
  target.
- The idle over full-load ratio of the routed top has not been measured (about an hour); the whole top on
  synthesized netlists gives 6.8%.
- The locked planned sizes are twice the specification's (row limits-planned-cells). The lane is 34,522 cells
  against the plan's 27,000, and no TAPS in 12 to 20 comes near it.
- The lane's equivalence reference still runs with unknown values as don't-care; the two benches share about
  125 lines of ring-controller code.
- The ECO stage has not run on a routed level: both levels' own sign-off met timing without it. The flat
  misses above are its first work.

## Use

    make test          # what CI runs: case check, benches and mutants, coverage, four-state reset check,
                       # lane flow to placement, equivalence, early sign-off of both levels, floorplan
                       # checks, lane scan shift and the bad cases of the own checks
    make final-top     # both levels from synthesis to routed GDS (final-lane for the lane alone)
    make signoff       # whole sign-off of both levels, lane first (outside CI)
    make flat-timing   # both levels timed as one design, each mode at SS and FF, after sign-off
    make check-layout LEVEL=ddc_lane DB=build/ddc_lane/final/final.odb SPEF=build/ddc_lane/route/ddc_lane.spef
                       # hold buffers, SLVT share, utilization, clock insertion, skew and schedule
    make check-scan    # scan shift of the lane, the top and the whole hierarchy
    make check-power   # idle over full-load power of both levels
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
