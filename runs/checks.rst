=================
Own checks, first
=================

Run ``checks-1``: the project's own four-state reset check and scan shift
simulation, as ``make test`` runs them, on the RTL of 00d36ce.

::

    reset_x: ddc_lane PASS, 10 of 14 control bits unknown at the start, all known from 40.0 ns to 4081.3 ns
    reset_x: fribourg_ddc PASS, 13 of 17 control bits unknown at the start, all known from 40.0 ns to 4081.3 ns
    reset_x rejects the lane with its word port out of reset:
      reset_x: ddc_lane FAIL, 1 of 4 checks failed

    scan_shift: chain 0 passes, 2331 cycles, inverted
    scan_shift: chain 1 passes, 2332 cycles, true
    scan_shift: chain 2 passes, 2332 cycles, true
    scan_shift: chain 3 passes, 2333 cycles, inverted
    scan_shift: PASS 9328 scan flops on 4 chains
    scan_shift rejects tests/cases/scan_shift/ddc_lane_cut.v: scan_shift: FAIL chain 2 is cut
    scan_shift rejects tests/cases/scan_shift/ddc_lane_enable.v: scan_shift: FAIL chain 1: 141 of 256 bits wrong

- The reset check runs the RTL from unknown registers with every reset of the
  level asserted, then idles. RTL semantics take a branch on an unknown
  condition, so this is weaker than the same run on the synthesized netlist,
  which was not run. The read and stream path carries no traffic in it.
- The scan check runs the placed lane without delays. It shows the chains'
  connections, scan enables, clock muxes and polarity, not hold or skew. The
  top's chains and the whole hierarchy are not run yet.
