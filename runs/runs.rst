====
Runs
====

One line per run that decided something. Timing is at SS with 5% OCV and 3%
uncertainty. Up to ``lane-cts-trial`` it is before any clock tree (ideal clocks
at the planned latencies). Routed runs give the router's extraction; sign-off
runs give sign-off's worst corner (its report names it). The layout runs of
this pass used the flow of the commit named, at eight threads; a run at four
threads gave the same routed DEF byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 8 8 21

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``synth-taps``
     - before 02fed8e
     - synthesis
     - -11 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 34,198 cells at TAPS 12 (sweep 12 to 20)
   * - ``lane-place-1``
     - 02fed8e
     - global placement
     - -10.72
     - -36.92
     - not reported
     - n/a
     - n/a
     - 34,238 cells, 5,253 um2, 59.0%
   * - ``lane-place-2``
     - 00d36ce
     - global placement
     - +4.98
     - 0
     - +29.56
     - n/a
     - n/a
     - 34,433 cells, 5,262 um2, 59.0%
   * - ``top-place-trial``
     - before e782aeb
     - global placement
     - -98.99
     - -12,327
     - not reported
     - n/a
     - n/a
     - 762.9 x 254.9 um, 52.2%
   * - ``top-place-1``
     - 00d36ce
     - global placement
     - -96.54
     - -12,130
     - +31.66
     - n/a
     - n/a
     - 762.9 x 254.9 um, 52.2%, chains 963 to 964
   * - ``benches-1``
     - 00d36ce
     - RTL benches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 10 of 10 runs, top 10 of 10; mutants lane pass, top 23 of 30
   * - ``lane-cts-trial``
     - 00d36ce
     - clock tree
     - +21.53
     - 0
     - +10.03 (FF -3.65)
     - n/a
     - n/a
     - 60.3%, 319 clock and 66 hold buffers
   * - ``checks-1``
     - 00d36ce
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - reset check both levels, scan shift of the placed lane: pass
   * - ``benches-2``
     - 00d36ce, bench af5cb31
     - RTL benches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 11 of 11 runs; top mutants 26 of 30 caught, control draw passes
   * - ``coverage-1``
     - d4cdc11
     - RTL coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines and branches: lane 100% and 97.9%, top 75.7% and 58.7% (fail)
   * - ``coverage-2``
     - d4cdc11, new cases and lane run
     - RTL coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines and branches: lane 100% and 99.8%, top 97.7% and 95.9%
   * - ``lane-route-1``
     - b4061bb, route stage trial
     - routed
     - +25.69
     - 0
     - +8.70
     - 0
     - 0
     - 61% (first routing stage, before the port buffers)
   * - ``signoff-lane-1``
     - b4061bb, route stage trial
     - sign-off
     - n/a
     - n/a
     - -297 (shift)
     - 0
     - 0
     - FAIL: crossings, electrical, slack, constrained, record (lane_layout.rst)
   * - ``lane-route-2``
     - d4cdc11, flow 5b0f1bb
     - routed
     - +18.75
     - 0
     - +9.73
     - 0
     - 0
     - 36,838 placed cells, 61.0%
   * - ``signoff-lane-2``
     - d4cdc11, config a39187f
     - sign-off
     - +19.7 (FF)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - ``top-cts-1`` to ``top-cts-6``
     - d4cdc11
     - clock tree
     - +77.8 to +98.7
     - 0
     - -192 to +21.7
     - n/a
     - n/a
     - SRAM gate placement and schedule trials (top_clock_tree.rst)
   * - ``top-route-1``
     - d4cdc11, flow 1898fcf
     - routed
     - +40.43
     - 0
     - +10.73
     - 0
     - 0
     - first routed top; sign-off started and stopped (structure: lockups unlisted, scan_out driven twice)
   * - ``lane-route-3``
     - d4cdc11, flow 2610bd4
     - routed
     - +20.66
     - 0
     - +9.92
     - 0
     - 0
     - 85.104 x 131.76 um, 58.3%, lane_clk 558.6 ps from the lane pin
   * - ``signoff-lane-3``
     - d4cdc11, flow 2610bd4
     - sign-off
     - +24.1 (FF)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks; 21.38 mW, IR drop 0.36%
   * - ``lane-sdc-1``
     - d4cdc11, config d1d7513
     - sign-off, part
     - +24.1 (FF)
     - 0
     - +9.9 (FF)
     - n/a
     - n/a
     - slack, exceptions, constrained, sdc pass with the shift SDC of d1d7513
   * - ``top-route-3``
     - d4cdc11, flow 2610bd4
     - routed
     - +41.30
     - 0
     - +10.71
     - 0
     - 0
     - 52.2%, channels 11.66 um, core_clk mean 420.3 ps
   * - ``layout-checks-1``
     - on lane-route-3, top-route-3
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold buffers 0.66% and 1.09%, SLVT 3.4% and 1.5%; core_clk insertion fails
   * - ``scan-1``
     - d4cdc11
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan shift of lane, top and whole hierarchy: pass, chains of 19,611 to 19,628 flops
   * - ``scan-2``
     - d4cdc11, on lane-route-3 and top-route-3
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan shift of the routed lane, top and whole hierarchy: pass, 78,479 scan flops on 4 chains
   * - ``power-1``
     - d4cdc11, benches 7e84fde
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle over full load at SS: lane 4.8% synthesized and 6.1% routed, whole top 6.8% synthesized
   * - ``flat-1``
     - d4cdc11, on signoff-lane-3 and signoff-top-2
     - flat timing
     - -1.63 (func SS)
     - -1.63
     - -37.09 (shift SS)
     - n/a
     - n/a
     - func FF passes; misses in runs/flat_timing.rst
   * - ``signoff-top-2``
     - d4cdc11, flow 2610bd4, config d1d7513
     - sign-off
     - +41.3 (FF)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - SIGNOFF FAIL: electrical (one scan_en branch 346 ps slew), constrained open (tool); 27 passed; 243.4 mW, IR drop 1.25% over the top pins
   * - ``lane-route-4``
     - d4cdc11, flow ebfa36b
     - routed
     - +20.70
     - 0
     - +9.93
     - 0
     - 0
     - case ports free during slew repair; views gain shift Liberty (a251854)
   * - ``signoff-lane-4``
     - d4cdc11, flow ebfa36b
     - sign-off
     - +24.2 (SS)
     - 0
     - +9.86 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks; 21.38 mW, IR drop 0.36%
   * - ``signoff-lane-5``
     - d4cdc11, flow e402595
     - sign-off
     - +24.2 (SS)
     - 0
     - +9.86 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks, on the GDS merged without time stamps
   * - ``top-route-4``
     - d4cdc11, flow ebfa36b, ECO stage 51b4b39
     - routed, ECO
     - +41.38
     - 0
     - +11.67
     - 0
     - 0
     - no slew violator with scan_en free; the shift-mode ECO found SI hold at +11.67 ps (FF) and added nothing
   * - ``top-cts-7`` to ``top-cts-13``
     - d4cdc11, flow ebfa36b
     - tree stage trials
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core_clk mean 416 to 449 ps at the tree stage; none kept (top_clock_tree.rst)
   * - ``layout-checks-2``
     - on lane-route-4, top-route-4
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold buffers 0.66% and 1.78%, SLVT 3.4% and 1.1%; core_clk mean 411.4 ps fails
   * - ``layout-checks-3``
     - on top-route-4 with the scan_in ECO (4f080bb)
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold buffers 1.81% (667 cells), SLVT 1.1%, 52.2%, channels 11.66 um; core_clk mean 411.4 ps fails
   * - ``scan-3``
     - on lane-route-4, top-route-4
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan shift of the routed lane, top and hierarchy: pass, 78,479 scan flops on 4 chains
   * - ``scan-4``
     - on lane-route-4, top-route-4 with the scan_in ECO
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan shift of the routed lane, top and hierarchy: pass, 78,479 scan flops on 4 chains
   * - ``power-2``
     - on signoff-lane-4 and signoff-top-3
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - routed top, lanes included, idle over full load 9.2% at SS (12.79 of 139.11 mW)
   * - ``signoff-top-3``
     - d4cdc11, on top-route-4
     - sign-off, stopped
     - slack passed (42 items)
     - 0
     - n/a
     - n/a
     - n/a
     - electrical found nothing under the two slew rows, which then failed as stale; stopped at 57 minutes
   * - ``flat-2``
     - d4cdc11, on signoff-lane-4 and signoff-top-4 (stopped)
     - flat timing, OpenSTA
     - +24.20 (func SS)
     - 0
     - -61.65 (shift SS)
     - n/a
     - n/a
     - func passes; shift misses hold only at lane 0's scan inputs, which the ECO then mends
   * - ``flat-3``
     - d4cdc11, on signoff-lane-5 and signoff-top-5
     - flat timing, OpenSTA
     - +24.20 (func SS)
     - 0
     - +9.86 (FF)
     - n/a
     - n/a
     - flat_timing: PASS in func and shift at SS and FF
   * - ``signoff-top-4``
     - d4cdc11, on top-route-4
     - sign-off, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 47 minutes (all checks so far passed) to sign off the layout with the scan_in ECO instead
   * - ``signoff-top-5``
     - d4cdc11, flow 4f080bb, on top-route-4 with its ECO stage
     - sign-off
     - +41.4 (FF)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - SIGNOFF FAIL: ir (3.69% VDD, 3.41% VSS with one feed point per bump), constrained open (tool); 27 passed; 242.99 mW
   * - ``signoff-top-ir-1``
     - d4cdc11, config e0c3b94, on the layout of signoff-top-5
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bumps over 16 um pads: VDD 2.19% passes, VSS 2.47% fails against 2.25%
   * - ``equiv-lane-1``
     - 6824a43
     - equivalence, lane
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - EQUIVALENT with unknowns free (golden_x free), about 20 s; the reference lists no open value
   * - ``function-lane-1``
     - 6824a43
     - sign-off, lock design bench coverage mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane bench 16 of 16, coverage 100% and 99.8%, mutants 28 of 30 and 19 of 20
   * - ``top-ir-2``
     - d4cdc11, floorplan of 089951d, old tree
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - M8 and M9 straps of 2 um, M9 in pairs under each pad: VDD 1.17%, VSS 1.16%
   * - ``top-cts-14`` to ``top-cts-17``
     - d4cdc11
     - route (trials)
     - +40.9 (17)
     - 0
     - +10.4 (17)
     - 0
     - n/a
     - drawn core_clk trunk: mean 390.9, 450.0, 354.1, 353.9 ps (runs/top_clock_tree.rst); 17 meets insertion, skew and the SRAM schedule
   * - ``top-cts-18``
     - d4cdc11, flow 9386e07
     - route (trial)
     - +42.1
     - 0
     - +13.2
     - 0
     - n/a
     - scan_clk tree kept from repair: 16.8 ps apart at the lanes' pins (128.1 ps in 17)
   * - ``trunk-review-1``
     - d4cdc11, on the tree of top-cts-17
     - OpenSTA read, func and shift, SS and FF
     - n/a
     - n/a
     - +20.7 (SRAM input, FF)
     - n/a
     - n/a
     - core_clk 316.7 to 380.3 ps; design review, core_clk trunk
   * - ``eco-1``, ``eco-2``, ``eco-bad-1``
     - d4cdc11, on top-route-4
     - ECO stage, old and new
     - n/a
     - n/a
     - +22.39 (scan_in, SS)
     - n/a
     - n/a
     - ECO aimed at OpenSTA's figures: 12 buffers against 11; bad inputs stop the stage (runs/eco.rst)
   * - ``benches-8`` to ``benches-10``
     - 6824a43
     - sign-off, bench checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - new runs for the survivors, resets and meetings; lane 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20; rejoin_on_tick fails (runs/benches.rst)
   * - ``benches-11``
     - f5f2b45
     - sign-off, lock design bench coverage mutants (top)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - column mended: bench 24 of 24 with rejoin_on_tick, mutants 28 of 30 and 20 of 20, coverage 97.8% and 96.0%
   * - ``handoff-1``, ``handoff-bad-1``
     - d4cdc11, on top-route-4
     - hand-off views and read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - read-back passes in 199 s at two threads; five damaged views rejected (runs/handoff.rst)
   * - ``signoff-lane-6``
     - 6824a43 (release f5f2b45), clean build
     - sign-off
     - +24.2 (FF)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 26 passed; IR 0.40%; 21.19 mW; mutants 30 of 30 and 19 of 20
   * - ``signoff-top-6``
     - f5f2b45, clean build
     - sign-off
     - +40.3 (FF)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - SIGNOFF OPEN fribourg_ddc, 27 passed, constrained open on the two tool rows; IR 1.16%; 240.91 mW
   * - ``release-lane-1``
     - f5f2b45
     - sign-off, release bars
     - +24.2 (FF)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed; the top's release run was not made
   * - ``flat-4``
     - f5f2b45, on signoff-lane-6 and signoff-top-6
     - flat timing, OpenSTA
     - +24.34 (func SS)
     - 0
     - -5.88 (shift FF)
     - n/a
     - n/a
     - FAIL: func passes; shift misses hold on two chain heads in lane 0 (-2.74 ps SS, -5.88 ps FF)
   * - ``layout-checks-4``, ``-5``
     - f5f2b45
     - own layout checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS both: core_clk mean 344.2 ps, skew 57.2 ps; SRAM within 18.3 ps; hold buffers 0.61% and 1.07%
   * - ``scan-5``
     - f5f2b45, sign-off's netlists
     - scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS lane, top and hierarchy (78,479 scan flops); bad cases rejected
   * - ``handoff-2``, ``pictures-2``
     - f5f2b45
     - hand-off views, pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - read-back PASS after the pin tables were written again; pictures of the release layouts
   * - ``extract-1``
     - f5f2b45, on its routed top
     - extraction, OpenSTA read at FF
     - n/a
     - n/a
     - +1.29 / -18.50 (scan_in, FF)
     - n/a
     - n/a
     - the router's extraction against sign-off's: scan_clk at u_lane0 290.2 against 309.5 ps (runs/eco.rst)
   * - ``eco-3``, ``flat-5``, ``layout-checks-6``
     - 9bbbc87, fresh build
     - ECO on the new extraction; flat timing; own layout checks
     - +24.34 (func SS)
     - 0
     - +9.12 (FF)
     - n/a
     - n/a
     - 1 buffer each before scan_in[3] and [0]; flat PASS in both modes (shift hold +13.99 SS, +9.12 FF); core_clk mean 353.4 ps, skew 65.7 ps
   * - ``release-lane-2``
     - 8304681 (release 1.1), fresh clone
     - sign-off, release bars
     - +24.2 (FF)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed; mutants 28 of 30 without the extra runs
   * - ``release-top-1``
     - 8304681 (release 1.1), fresh clone
     - sign-off, release bars
     - +40.4 (FF)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - SIGNOFF FAIL fribourg_ddc: 28 passed; constrained fails on its two 'tool:' rows alone; 241.05 mW, IR 1.16%
   * - ``flat-6``, ``scan-6``, ``layout-checks-7``, ``-8``
     - 8304681, sign-off's netlists and SPEFs
     - flat timing, scan shift, own layout checks
     - +24.34 (func SS)
     - 0
     - +9.12 (FF)
     - n/a
     - n/a
     - all PASS; shift hold +13.99 SS, +9.12 FF; core_clk mean 353.4 ps, skew 65.7 ps; hold buffers 0.61% and 1.13%
   * - ``power-4``
     - 8304681, sign-off's netlists and SPEFs
     - idle over full load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 7.2%, top with eight lanes 10.3% (14.163 over 138.069 mW at SS)
   * - ``handoff-3``, ``handoff-4``, ``handoff-bad-2``, ``pictures-3``
     - 8304681 (views); checks of 8304681, 6d91725 and 12c01e1
     - hand-off views, read-back, pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff-3 pin order FAIL on six buffered word nets; handoff-4 PASS; all six bad cases rejected; top picture redrawn
   * - ``ci-4``
     - 4fd3c89, fresh clone
     - .ci/run, empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 23.3 minutes
   * - ``ci-5``
     - 6971eee, fresh clone on the replaced machine
     - .ci/run, empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 22.2 minutes; the top's early run lists only its two 'tool:' rows
   * - ``probe-tool-1``
     - 6971eee, the top's configuration with the shift views named through the shift mode's vars (not committed)
     - early sign-off of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constrained OPEN on the same two messages: the command's shift-mode scripts still read the func view (mode vars reach its Tcl only)
   * - ``signoff-lane-7``
     - 6971eee (release 1.1's inputs), fresh clone on the replaced machine, build/ empty
     - sign-off, normal
     - +24.2 (FF)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed; figures equal release-lane-2's
   * - ``signoff-top-7``
     - 6971eee, same build
     - sign-off, normal
     - +40.4 (FF)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - SIGNOFF OPEN fribourg_ddc, 28 passed, open only on its two 'tool:' rows; 241.05 mW, IR 1.16%, 21,164 placed cells, wire 372,398 um, as release-top-1; 117 minutes for the whole make signoff
   * - ``bench-lists-1``
     - 8129e43 on signoff-lane-7's and signoff-top-7's netlists
     - sign-off --only design,bench,gatesim,mutants,coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all PASS; by the design lists alone lane mutants 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20
   * - ``flat-7``, ``scan-7``, ``scan-8``, ``layout-checks-9``, ``-10``
     - 6971eee, sign-off's netlists and SPEFs of signoff-lane-7 and signoff-top-7 (scan-7: the placed netlists)
     - flat timing, scan shift, own layout checks
     - +24.34 (func SS)
     - 0
     - +9.12 (FF)
     - n/a
     - n/a
     - all PASS, every figure equal to flat-6, scan-6 and layout-checks-7/8
   * - ``power-5``
     - 6971eee, sign-off's netlists and SPEFs
     - idle over full load
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 7.2%, top with eight lanes 10.3%, equal to power-4
   * - ``handoff-5``, ``pictures-4``
     - 6971eee build
     - hand-off views, read-back, pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff PASS; pictures equal to the committed ones
   * - ``ci-6``
     - 86cb17a (with the design lists of 8129e43), fresh clone
     - .ci/run, empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 22.8 minutes
   * - ``release-lane-3``
     - 63130dd (release 1.2), fresh clone, build/ empty
     - sign-off, release bars
     - +24.2 (FF)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed; final DEF and GDS byte for byte signoff-lane-7's; mutants 29 of 30 by the design list alone
   * - ``release-top-2``
     - 63130dd (release 1.2), same build
     - sign-off, release bars
     - +40.4 (FF)
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - SIGNOFF FAIL fribourg_ddc: 28 passed; constrained fails on its two 'tool:' rows alone; mutants 28 of 30 by the design list alone; figures equal signoff-top-7's; 140 minutes for the whole make signoff

   * - ``ci-7``
     - 3f30041, fresh clone
     - .ci/run, empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 18.4 minutes; the top's early run lists only its two 'tool:' rows
   * - ``tool-retry-1``
     - 3f30041 on release 1.2's layouts (the 63130dd release build; the commits differ in records and documents alone)
     - sign-off, constrained alone (``--only constrained``, own ``--out``), sign-off 1.6d
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constrained OPEN, 17 of 19 items: the two 'tool:' rows in shift mode with the same messages as signoff-top-7 and release-top-2; 18,444 timed endpoints; 39 minutes
   * - ``equiv-top-1``
     - 9bc140d
     - synthesis and equivalence, top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equivalent with unknowns free, proof 6 s; the reference lists no open value; 15,356 cells, 13,208.8 um2; release 1.2's synthesized netlist (bd3382b) also equals the changed RTL under free
   * - ``equiv-top-bad-1``
     - 9bc140d, one cell of the ring node changed
     - equivalence, top, bad case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not equivalent, difference at ring_out[0] after 17 s; a credit cell changed instead gave no answer after 8 minutes, which also fails
   * - ``benches-top-x``
     - 9bc140d
     - sign-off --only bench,coverage,mutants (top), and make bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all PASS: top bench 25 of 25, coverage 97.8% and 96.0%, mutants 28 of 30 and 20 of 20; lane bench 17 of 17, mutants 30 of 30 and 19 of 20
   * - ``handoff-6``, ``handoff-bad-3``
     - 33eaf93 on a copy of release 1.2's build (layouts of 63130dd, held with -o)
     - hand-off views, SDCs, read-back, bad cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff PASS in 7 min 15 s at THREADS=4: twelve SDCs that source nothing, each read without the helper and equal to the project's SDC at every endpoint; all seven bad cases rejected, sourced_helper among them
   * - ``lane-route-5``
     - 290c849, THREADS=8
     - routed lane
     - +18.5 (router)
     - 0
     - +9.6 (router)
     - 0
     - 0
     - 32,616 cells synthesized, 9,350 registers; 58.4% of the core; 943 hold buffers at routing (470 before), the worst endpoint a scan input
   * - ``equiv-lane-2``
     - 290c849
     - synthesis and equivalence, lane
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equivalent with unknowns free (golden_x free); the reference lists no open value
   * - ``mutants-lane-1``
     - 290c849
     - sign-off --only coverage,mutants (lane)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - coverage 100% and 99.8%; mutants 30 of 30 and 19 of 20 by the design list, survivor 112 (control) in the sequencer
   * - ``power-lane-1``
     - 290c849, lane-route-5
     - sign-off --only power (lane)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_mw=14.679 against 21.189 (release-lane-3); by unit in ``power_recovery.rst``
   * - ``power-lane-ratio-1``
     - 290c849, power-lane-1's netlist and SPEF
     - idle over full load, lane, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS idle 1.162 mW over full 12.094 mW = 9.6%
   * - ``layout-checks-11``
     - 290c849, lane-route-5 with its extraction
     - own layout checks, lane
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 1.15%, SLVT 5.1%, utilization 58.4% (cells 58.0%); lane_clk mean 557.5 ps, skew 15.8 ps; capture group within 12.1 ps of its schedule
   * - ``signoff-lane-8``
     - 290c849, lane-route-5
     - sign-off, normal
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF FAIL ddc_lane on record alone (release 1.2's figures): 27 passed; power_mw=14.679
   * - ``view-flat-dev-1``
     - ee347ce on release 1.2's layouts and lane views (the 63130dd release build)
     - lane views against flat timing, func and shift, SS TT FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL; pin slacks read with the reconvergence credit on, which moved a lane pin by up to 83 ps (u_lane1/word_data[102], shift SS); 16 minutes at THREADS=4
   * - ``view-flat-1``
     - 157c46f, same inputs
     - lane views against flat timing, func and shift, SS TT FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: view optimistic by up to +506.80 ps setup (lane_rst_n, func SS), +574.57 ps (lane_data, shift SS) and +13.26 ps hold (ring hops, func SS); 1,000 to 2,880 optimistic and 16 or 28 missing arcs per case; 17 minutes at THREADS=3, 86 s with the flat sessions kept
   * - ``view-flat-bad-1``
     - 157c46f, func SS
     - bad case of the lane views against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the view with lane_data[0]'s setup 25 ps faster rejected by the verdict, the arc +25.00 ps in 8 of 8 lanes; 51 s
   * - ``top-route-5``
     - 9bc140d (top), 290c849 (lane views), THREADS=8
     - routed top through its ECO
     - +39.44 (router)
     - 0
     - +10.91 (router)
     - 0
     - 0
     - the ECO mended 4 endpoints under the 10 ps hold margin; 5 minutes from synthesis
   * - ``top-dev-1``
     - a8e65cc inputs, top-route-5
     - sign-off --only slack,electrical,clocks (top)
     - +39.5 (FF)
     - 0
     - +13.2 (FF)
     - n/a
     - n/a
     - PASS, 3 of 3 checks; 39 minutes
   * - ``flat-8``, ``flat-9``
     - a8e65cc inputs; flat-9 with the checks of f63cbb1
     - flat timing on signoff-lane-8's and top-dev-1's netlists and SPEFs
     - +17.35 (func SS)
     - 0
     - +9.37 (FF)
     - n/a
     - n/a
     - PASS in both modes at SS and FF, the same table in both runs: func FF setup +39.45, func SS hold +26.08, shift SS hold +23.67; no endpoint untimed
   * - ``scan-9``
     - a8e65cc inputs, the same netlists
     - scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 9,338 scan flops on 4 chains, whole hierarchy 78,559; every bad case rejected
   * - ``layout-checks-12``, ``-13``
     - a8e65cc inputs, final layouts with sign-off's SS SPEFs
     - own layout checks, lane and top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 1.15% and 1.82%, SLVT 5.1% and 1.7%, utilization 58.4% and 52.2% (channels 11.66 um); lane_clk 557.5 ps, skew 15.8 ps, capture within 12.1 ps; core_clk mean 355.6 ps, 318.7 to 376.7 ps, skew 58.0 ps, SRAM pins within 17.2 ps; lane_clk from the top pin 593.8 to 596.5 ps
   * - ``handoff-7``
     - a8e65cc inputs, the same layouts
     - hand-off views and read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff PASS: twelve SDCs that source nothing, 0 rows differ from the project's SDC; 19 minutes at THREADS=4 beside a sign-off run
   * - ``view-flat-2``
     - f2c565d on the same layouts and views
     - lane views against flat timing, func and shift, SS TT FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL as view-flat-1: view optimistic by up to +515.27 ps setup (func SS) and +584.96 ps (shift SS), +13.41 ps hold; 1,095 to 2,900 optimistic and 16 or 28 missing arcs per case; 15 minutes at THREADS=3
   * - ``signoff-lane-9``
     - a8e65cc, fresh clone, build/ empty
     - sign-off, normal, --record
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 26 passed, record written; IR 0.33%, power_mw=14.679; final DEF, GDS and sign-off netlist byte for byte lane-route-5's
   * - ``signoff-top-8``
     - a8e65cc, fresh clone, build/ empty, after signoff-lane-9
     - sign-off, normal, --record
     - +39.5 (FF)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - SIGNOFF OPEN fribourg_ddc, 27 passed, constrained open on its two 'tool:' rows alone; IR 0.97%, power_mw=188.92; record written; 1 hour 55 minutes
   * - ``power-6``
     - a8e65cc inputs, signoff-lane-8's and top-dev-1's netlists and SPEFs
     - idle over full load, lane and top, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 9.6% (as power-lane-ratio-1), top 13.446 mW over 96.620 mW = 13.9%; a first attempt failed on the simulation's 600 s time-out (workload 667 s); 88 minutes
   * - ``ci-9``
     - f63cbb1, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 19.7 minutes
   * - ``pictures-5``
     - a8e65cc inputs, the final DEFs of signoff-lane-9 and signoff-top-8 (byte for byte the development build's)
     - pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/images/ddc_lane_route.png and fribourg_ddc_route.png drawn again, with their option records
   * - ``ci-10``
     - 73d0daa, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 18.2 minutes
   * - ``ci-11``
     - df43b52, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 15.7 minutes
   * - ``signoff-lane-10``
     - df43b52, fresh clone (rel7), build/ empty
     - sign-off, normal
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed, record 21 of 21; IR 0.33%, power_mw=14.679; 11.5 minutes after the build of both levels
   * - ``signoff-top-9``
     - df43b52, the same build
     - sign-off, normal
     - +39.5 (FF)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - SIGNOFF OPEN fribourg_ddc, 28 passed, constrained open on its two 'tool:' rows alone; IR 0.97%, power_mw=188.92; about 58 minutes
   * - ``layout-checks-14``, ``-15``
     - df43b52, the same build, sign-off's SS SPEFs
     - own layout checks, lane and top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, every figure of layout-checks-12 and -13; check-layout-bad rejects its five cases
   * - ``scan-10``
     - df43b52, signoff-lane-10's and signoff-top-9's netlists
     - scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 9,338 scan flops on 4 chains, whole hierarchy 78,559, 19,900 shift cycles; every bad case rejected
   * - ``handoff-8``
     - df43b52, the same build
     - hand-off views and read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff PASS in 172 s at THREADS=8; twelve SDCs that source nothing, 0 rows differ
   * - ``handoff-bad-4``
     - df43b52 build, damage script of 9dcccca
     - hand-off bad cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all seven cases rejected; at df43b52 itself the moved_buffer_load step found no buffer behind lane 0 and make handoff-bad stopped
   * - ``flat-10``
     - df43b52, sign-off's netlists and SPEFs
     - flat timing
     - +17.35 (func SS)
     - 0
     - +9.37 (FF)
     - n/a
     - n/a
     - PASS, the table of flat-9: func FF setup +39.45, func SS hold +26.08, shift SS hold +23.67; no endpoint untimed
   * - ``view-flat-3``
     - df43b52, the same inputs
     - lane views against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL, view-flat-2's table: +515.27 ps setup (func SS), +584.96 ps (shift SS), +13.41 ps hold; view-vs-flat-bad rejects its edited view
   * - ``pictures-6``
     - df43b52, the same build
     - pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both pictures and option records drawn again, byte for byte the committed ones
   * - ``release-lane-4``
     - df43b52, the same build
     - sign-off under the release bars
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 27 passed; 9.5 minutes
   * - ``release-top-3``
     - df43b52, the same build
     - sign-off under the release bars
     - +39.5 (FF)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - SIGNOFF FAIL fribourg_ddc, 28 passed, constrained failed on its two 'tool:' rows alone, which the release bars do not allow; record 21 of 21; 64 minutes
   * - ``power-7``
     - df43b52, sign-off's netlists and SPEFs
     - idle over full load, lane and top, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 1.162 mW over 12.094 mW = 9.6%, top 13.446 mW over 96.620 mW = 13.9%, the figures of power-lane-ratio-1 and power-6; 51 minutes for the top
   * - ``ci-12``
     - a81be95, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 12.3 minutes
   * - ``bench-short-1``
     - 89b791f and 9fac833 (RTL), 7925232 (bench)
     - top bench run short_lane_reset, both simulators
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL on 89b791f's RTL (lane 0's new word 64 read at tick 149 where word 62 belongs), PASS on 9fac833's; the other thirteen runs pass, but core_reset stops on an unknown bb_data in the four-state simulator at both commits
   * - ``lane-route-6``
     - 89b791f, new machine, THREADS=8
     - routed lane through its ECO
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - final DEF, GDS and views byte for byte those of release 1.3; rebuilt from the tree stage at 8964031 with the same result
   * - ``signoff-lane-11``, ``-12``
     - 89b791f, lane-route-6
     - sign-off, normal
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 28 passed (lock in place), record 21 of 21; the figures of signoff-lane-10; -12 repeats -11 after a stopped run had emptied its folder
   * - ``top-route-6``
     - 9fac833 (top), lane-route-6 views, THREADS=8
     - routed top through its ECO
     - +65.17 (router)
     - 0
     - +12.87 (router)
     - 0
     - 0
     - the ECO mended 4 endpoints with 7 hold buffers; 6 minutes from synthesis; SRAM clock schedule missed by 0.5 ps (layout-checks-17)
   * - ``top-check-1``
     - 9fac833, top-route-6
     - sign-off --only crossings,slack,electrical (top)
     - +65.4 (FF)
     - 0
     - +12.0 (FF)
     - n/a
     - n/a
     - PASS, 3 of 3 checks; crossings 13 of 13 with the catch flop's reset entry; 20 minutes
   * - ``layout-checks-16``
     - 89b791f, lane-route-6, signoff-lane-11's SS SPEF
     - own layout checks, lane
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS, every figure of layout-checks-14
   * - ``layout-checks-17``
     - 9fac833, top-route-6, top-check-1's SS SPEF
     - own layout checks, top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: SRAM clock pins 258.2 to 281.3 ps against 278.7 ps, u_sram1 20.5 ps early (limit 20); the other targets pass
   * - ``signoff-top-10``
     - 9fac833, top-route-6
     - sign-off, normal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 10 minutes, with lock to placement passing, once layout-checks-17 had failed
   * - ``top-route-7``
     - 8964031 (SRAM aim 18 ps, nearest of four pad buffers), THREADS=8
     - routed top through its ECO
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - redone from the tree stage; the ECO mended 4 endpoints with 5 hold buffers; u_sram1 padded with BUFx2_ASAP7_75t_SL
   * - ``layout-checks-18``
     - 8964031, top-route-7, signoff-top-11's SS SPEF
     - own layout checks, top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: hold buffers 406 cells, 1.15%; SLVT 1.7%; utilization 52.2%, channels 11.66 um; core_clk mean 359.3 ps, 316.0 to 388.8 ps, skew 72.8 ps; SRAM pins within 17.2 ps; lane_clk 592.9 to 593.2 ps per lane
   * - ``scan-11``
     - 8964031, signoff-lane-12's and signoff-top-11's netlists
     - scan shift
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 9,338 scan flops on 4 chains, top 3,887, whole hierarchy 78,559; every bad case rejected; 4 minutes
   * - ``flat-11``
     - 8964031, sign-off's netlists and SPEFs
     - flat timing
     - +17.35 (func SS)
     - 0
     - +9.37 (FF)
     - n/a
     - n/a
     - PASS: func FF setup +65.34, func SS hold +26.08, shift SS hold +23.60, shift FF hold +9.37; no endpoint untimed; 483 s at THREADS=2
   * - ``handoff-9``
     - 8964031, the same build
     - hand-off views and read-back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff PASS in 193 s at THREADS=8; 1040 of 1040 north pins reached; twelve SDCs that source nothing, 0 rows differ
   * - ``handoff-bad-5``
     - 8964031, the same build
     - hand-off bad cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all seven damaged copies rejected by their checks' verdicts; 104 s
   * - ``view-flat-4``
     - 8964031, sign-off's netlists and SPEFs
     - lane views against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL as view-flat-3: +515.19 ps setup (func SS), +584.63 ps (shift SS), +13.34 ps hold; view-vs-flat-bad rejects its edited view; 510 s
   * - ``signoff-top-11``
     - 8964031, top-route-7, lanes of lane-route-6
     - sign-off, normal, --record
     - +65.4 (FF)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - SIGNOFF OPEN fribourg_ddc, 28 passed, constrained open on its two 'tool:' rows alone; record written; IR 0.96%, power_mw=189.13; 62 minutes
   * - ``power-8``
     - 8964031, sign-off's netlists and SPEFs
     - idle over full load, lane and top, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: lane 1.162 mW over 12.094 mW = 9.6%, top 13.531 mW over 96.807 mW = 14.0%; 48 minutes for the top at THREADS=3
   * - ``pictures-7``
     - 8964031, the same build
     - pictures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the routed top drawn again from top-route-7; the lane's picture and option record byte for byte the committed ones
   * - ``ci-13``
     - 34da6f7, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 13.0 minutes; the top's early run open on its two shift 'tool:' rows alone
   * - ``ci-14``
     - 55d38f0, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 12.5 minutes
   * - ``probe-tool-2``
     - 1ad6d10, the top's configuration with ``$SIGNOFF_MODE`` in the lane's lib paths (not committed)
     - early sign-off of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no Liberty found for the lane: the command reads the path as written (``shift_views.rst``)
   * - ``probe-tool-3``
     - 1ad6d10 with d0de44a's configuration: func at SS and FF, shift at WC and BC with the lane's shift views
     - early sign-off of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constrained 19 of 19, where the shift mode's two items had failed in every run before
   * - ``signoff-top-12``
     - d0de44a on the build of 8964031
     - sign-off, whole run, stopped after 33 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - corners failed: TT in no mode; slack 28 items against 42 before
   * - ``probe-tool-4``
     - c559979: func at SS, TT and FF, shift at WC, TC and BC
     - early sign-off of the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - constrained 19 of 19
   * - ``signoff-top-13``
     - c559979 on the build of 8964031
     - sign-off, whole run, ``--record``
     - +65.4 (FF)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS fribourg_ddc, 29 passed; constrained 19 of 19; 18,575 timed endpoints; IR 0.96%, power_mw=189.13; record written; 64 minutes
   * - ``release-top-4``
     - c559979 on the build of 8964031
     - sign-off under the release bars
     - +65.4 (FF)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS fribourg_ddc, 30 passed; record 21 of 21; mutants 28 of 30 and 20 of 20 by the design list alone; 55 minutes
   * - ``ci-15``
     - d0de44a, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 13.1 minutes; the top's early run passes constrained, 19 of 19
   * - ``ci-16``
     - 8a07bbc, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 12.9 minutes; the top's early run passes constrained, 19 of 19
   * - ``faults-old-1``
     - f9c385f's benches with 61e4dad's two ``[[fault]]`` entries
     - sign-off, faults, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL at both levels: neither one-line fault turns an item of the bench from pass to fail (``benches.rst``)
   * - ``benches-12``
     - 61e4dad
     - sign-off, lock design bench mutants faults (``make bench``), six jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench 17 of 17 and 25 of 25; mutants unchanged (lane 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20); faults PASS, caught by lane_reset and core_reset
   * - ``signoff-lane-13``
     - 918b02c, the build of 8964031 made again (final DEFs equal to the pictures' records)
     - sign-off, normal
     - +17.3 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS ddc_lane, 29 passed, faults 1 of 1, gatesim 24 of 24, record 21 of 21; IR 0.33%, power_mw=14.679; 22 minutes
   * - ``signoff-top-14``
     - 918b02c, the same build
     - sign-off, normal
     - +65.4 (FF)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - SIGNOFF PASS fribourg_ddc, 31 passed, faults 1 of 1, gatesim 24 of 24, record 21 of 21, levels read signoff-lane-13; IR 0.96%, power_mw=189.13; the figures of signoff-top-13; 141 minutes, the routing check last (8,092 s), which checked two of its tiles again in parts
   * - ``ci-17``
     - 918b02c, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 25.8 minutes, its first 17 beside signoff-top-14; bench 573 s with the faults check, which passes at both levels
   * - ``ci-18``
     - eb2995f, fresh clone, empty HOME
     - CI rehearsal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 passed, 0 failed in 29.3 minutes on an idle machine (bench 718 s, ci-flow 662 s, coverage 292 s); ci-16 took 12.9 minutes on the machine before this one

Commits a6afa75, 33eaf93, ee347ce, 157c46f, f2c565d, a8e65cc, 1e99307, f63cbb1 and
73d0daa, named in the rows above and in the run records, belonged to a development history
that never landed: the machine that held it was replaced before its hand-in. Its content was committed again,
unchanged: the lane's RTL as 290c849, the top's as 9bc140d, the hand-off SDCs as
6f71208 and a63b8ce, and the view comparison with the power-ratio setting as acf584f,
whose tree holds the same layout inputs as a8e65cc. Release 1.3's runs were made again
on the landed commits (``release_1_3.rst``).

Records: ``taps.rst``, ``lane_placement.rst``, ``equivalence.rst``,
``benches.rst``, ``top_placement.rst``, ``lane_clock_tree.rst``, ``checks.rst``,
``coverage.rst``, ``lane_layout.rst``, ``top_clock_tree.rst``, ``scan_shift.rst``,
``flat_timing.rst``, ``power_ratio.rst``, ``signoff_top.rst``, ``eco.rst``,
``handoff.rst``, ``power_recovery.rst``, ``release_1_0.rst``, ``release_1_1.rst``, ``release_1_2.rst``, ``release_1_3.rst``, ``view_timing.rst``,
``hold_off.rst``, ``shift_views.rst``.
