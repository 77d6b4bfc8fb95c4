# fribourg-ddc

fribourg-ddc is the uplink front end of a sigma-delta radio-over-fiber central unit, built in ASAP7.
Eight fibers deliver one-bit bandpass streams at 19.66 Gb/s. Each goes to its own hardened lane partition
(`ddc_lane`, 1.2288 GHz), which captures the stream behind a 16-way phase shifter, decimates it through a
polyphase sinc^3 first stage and a fourth-order CIC to 122.88 MS/s, removes the DC offset, recovers symbol
timing, and mixes and filters four carriers to 30.72 MS/s. The buffer top (`fribourg_ddc`, 983.04 MHz) aligns
the eight lanes to the air frame in eight 256 x 128 SRAMs and streams one 128-bit word every 4 core cycles to
baseband. A register ring at 100 MHz configures every lane and the top.

![Placed lane, 82.9 x 129.6 um](runs/images/ddc_lane_place.png)

The placed lane (82.9 x 129.6 um, run lane-place-2), one colour per unit: capture (red) and first stage
(green) over the SerDes pins in the south, the CIC (blue) across the southern third, the DC loop (orange) and
timing loop (purple) above it, the register block (lavender) in the middle, the four carriers (magenta, lime,
pink, teal from west to east) in the north, and the word port (brown) along the north edge.

The design is **not signed off**. This state is the trial netlist: specification, reference model, full-size
RTL at TAPS = 12, benches, constraints, and both levels placed on their floorplans. Clock trees, routing and a
whole sign-off run are the next milestone. Open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` with their commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup at SS (placed, ideal clocks, 5% OCV, 3% uncertainty) | 813.8 ps; WNS no worse than -41 ps at placement | WNS +4.98 ps, TNS 0 | lane-place-2 |
| Lane hold at SS (placed, ideal clocks) | 8 ps uncertainty | WNS +29.56 ps | lane-place-2 |
| Lane throughput | one word per 40 lane cycles | 39.97 cycles per word | benches-1 |
| Top throughput | one word per 4 core cycles | 4.00 cycles per word | benches-1 |
| Lane size | about 27,000 cells; TAPS 12 to 20 | 34,433 cells at TAPS = 12 | lane-place-2 (synthesis) |
| Top's own size | about 12,000 cells | 15,293 cells | CI synthesis of the top at 7938baa |
| Lane utilization | 58% | 59.0%, outline 82.9 x 129.6 um | lane-place-2 |
| Top utilization and channels | 52%, channels of at most 12 um | 52.2%, 12 um, outline 762.9 x 254.9 um | top-place-1 |
| Top setup at SS (placed, ideal clocks) | 1017.2 ps | WNS -96.54 ps, all on lane_data into the lanes' pre-tree view | top-place-1 |
| Equivalence | placed netlist equal to the RTL | proved in two steps | lane-place-2 |
| Bench mutants | 26 of 30 and 14 of 20 at each level | lane pass; top 26 of 30 and control pass | benches-1, benches-2 |
| Four-state reset check | no control output unknown after reset | pass at both levels; a lane with its port out of reset fails | checks-1 |
| Scan shift | a pattern through every chain | lane: 4 chains, 9,328 flops, pass; top not run yet | checks-1 |
| Insertion, skew, schedule, hold buffers, SLVT share, idle power, IR drop, sign-off timing | see the plan | not measured yet (a lane tree trial is in runs) | next milestone |

The runs are recorded in `runs/runs.rst`, each with its RTL commit.

## Use

    make test        # what CI runs: case check, benches and mutants, four-state reset check, lane flow to
                     # placement, equivalence, early sign-off of both levels, floorplan checks, scan shift
    make place-lane  # synthesis, floorplan, scan and placement of the lane (place-top for the top)
    make signoff     # whole sign-off of both levels (outside CI)
    make cases       # regenerate tests/cases from the reference model

Results go to `build/`, which is never committed. The project needs the machine's `signoff` command, the
synthesis, router, simulation and equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD (pictures and the floorplan check), Verilator and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification), interface, design review |
| `rtl/` | cells (wrappers), common (ring node), lane, top |
| `tb/`, `tests/cases/` | benches and the model's cases |
| `model/` | bit-exact lane model, top model, stimulus and case generator |
| `constraints/`, `flow/`, `checks/` | SDC per level and mode, layout scripts, floorplan check |
| `tools/` | everything that names the tools |
| `signoff/`, `designs/`, `design.json` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records, pictures |
