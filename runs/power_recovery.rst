=====================
Lane power recovery
=====================

Release 1.2's lane took 21.19 mW in sign-off's power check (TT, sign-off's workload run,
release-lane-3). The target for release 1.3 is at most 17.0 mW, 20% less, with every other
figure of release 1.2 held. We read the per-instance power that sign-off writes
(``power/instances.tsv`` of its run folder) and summed it by unit with
``checks/power_by_unit.py``. Cells outside a unit are the clock tree (the builder's buffers and
inverters at the lane's top level) and "other" (hold, port and repair buffers, clock muxes,
reset synchronizers).

Where the power went
====================

Registers took 11.96 mW of the 21.19 mW, the clock tree 3.89 mW. Three units held most of it.

- The CIC (6.77 mW) shifted its eight comb delay lines, 2,000 registers in all, on every lane
  cycle. They alone took 4.75 mW. A comb only needs the value written ten cycles before, and
  only one comb output in ten is taken by the DC loop.
- Each carrier (1.84 to 1.87 mW) clocked its mixer products, mixer sum, MAC read, product and
  sum registers on every cycle, for an input once in ten cycles and a MAC that runs 24 of 40
  cycles. Its NCO phase, input sample, accumulators and output field held their value through
  load-enable muxes that were clocked every cycle too.
- The timing loop (1.17 mW) clocked its detector pipeline, about 440 registers, on every cycle
  for one detector result in ten, and held its 98-bit detector history through load-enable
  muxes.

Changes
=======

All of them went into one RTL change (290c849), measured in one run.

- CIC: the comb delays are now one ring of ten entries of 200 bits, each entry behind its own
  ``clock_gate``. A one-hot pointer opens one gate a cycle, and the combs read the entry that
  is about to be overwritten through an AND-OR. The ring's pointer resets with the lane but
  not on a restart, so the ring stays in step with the samples, as the shift registers did.
- Carriers: seven gates each, for the NCO phase with the input sample, the mixer products
  (steps 1 to 5), the mixer sum, the MAC's read, product and sum stages (from the first read to
  the last product), each accumulator and the output field.
- Timing loop: five gates, for the detector history (on z_valid) and for its slice, pair, sum
  and gain stages, each opened by the stage-valid bit that precedes it.
- DC loop: one gate for the update register, opened on z_valid.

Every gate is a ``clock_gate`` with ``scan_en`` as its test enable, and every enable is a
timed path. A gated register loads in every cycle in which its value will later be read, so the
lane's outputs are those of release 1.2 in every cycle. All 17 runs of the lane's bench pass
bit for bit, coverage is 100% of lines and 99.8% of branches, mutants 30 of 30 and 19 of 20
(run ``mutants-lane-1``, ``--only coverage,mutants``), and the lane's equivalence proof
passes with unknowns free.

Result
======

Run ``power-lane-1``: sign-off's power check alone (``--only power``) on the routed lane of
290c849 (``make final-lane THREADS=8``, the same final DEF as the 8-thread builds after it)::

    PASS  power        5 of 5 items passed, 501 s
    figures: power_mw=14.679

.. list-table::
   :header-rows: 1

   * - Unit
     - release-lane-3 (mW)
     - power-lane-1 (mW)
     - Change
   * - CIC
     - 6.771
     - 3.257
     - -3.514
   * - Clock tree
     - 3.891
     - 3.052
     - -0.839
   * - Carrier 0 to 3
     - 7.420
     - 5.826
     - -1.594
   * - Timing loop
     - 1.171
     - 0.549
     - -0.622
   * - First stage (sinc3)
     - 0.608
     - 0.617
     - +0.009
   * - Capture
     - 0.474
     - 0.475
     - +0.001
   * - DC loop
     - 0.257
     - 0.201
     - -0.056
   * - Sequencer, register block, port
     - 0.134
     - 0.137
     - +0.003
   * - Other
     - 0.462
     - 0.565
     - +0.103
   * - Lane
     - 21.189
     - 14.679
     - -6.510 (-30.7%)

The whole run of the same layout, ``signoff-lane-8`` (normal, 18 minutes), gave the same
power_mw=14.679. It passed 27 checks and failed only record, whose figures are release 1.2's:
power, synthesized cells (32,616 against 34,517), wire length and excepted endpoints moved
beyond their bands, as the change makes them. The record is renewed once the figures of both
levels stand.

Inside the CIC the delay lines' 4.751 mW became 1.003 mW in the ring's entries and 0.031 mW
in its ten gates. An entry that is not written still sees its data pins toggle on every cycle,
since the ring's write bus feeds all ten. The read's AND-OR brought the CIC's logic from 1.043
to 1.207 mW. The clock tree lost 0.84 mW, because the builder's buffers below the new gates
run at the gates' rates. "Other" rose with the hold buffers (943 inserted at routing against
470); the worst hold endpoint before that repair was a scan input.

Idle over full load, as in ``power-5`` (SS, simulation of sign-off's netlist), run
``power-lane-ratio-1`` on the same layout::

    full test=workload, 5311.4 to 10840.4 ns: standard cells 12.094 mW (sequential 4.931,
      combinational 4.237, clock 2.926, leakage 0.255)
    idle test=idle, 7198.2 to 11233.0 ns: standard cells 1.162 mW (sequential 0.315,
      combinational 0.367, clock 0.480, leakage 0.365)
    power_ratio: ddc_lane PASS idle 1.162 mW / full 12.094 mW = 9.6%

Against ``power-5`` (1.246 mW over 17.198 mW, 7.2%) the full load fell by 5.1 mW and the
ratio rose, as expected, but stays under 15%.

The whole top
=============

The candidate's normal run of the top (``signoff-top-8``, a8e65cc) gave power_mw=188.92
against 241.05 in release 1.2 (release-top-2), and release 1.3's runs of the same inputs gave
it again (``signoff-top-9``, ``release-top-3``): the eight lanes' 6.5 mW each and little else,
since the top's own logic did not change.

Idle over full load of the top with sign-off's netlist of the lane in all eight lanes, as in
``power-5`` (run ``power-6``, SS, on signoff-lane-8's and top-dev-1's netlists and SPEFs, which
equal the candidate's)::

    full test=workload, 6642.4 to 7804.1 ns: standard cells 96.620 mW (sequential 40.083,
      combinational 29.987, clock 26.563, leakage 2.245)
    idle test=idle, 17218.2 to 18270.0 ns: standard cells 13.446 mW (sequential 4.284,
      combinational 3.261, clock 5.899, leakage 3.015)
    power_ratio: fribourg_ddc PASS idle 13.446 mW / full 96.620 mW = 13.9%

Against ``power-5`` (14.163 mW over 138.069 mW, 10.3%) the full load fell by 41.4 mW and the
idle power by 0.7 mW, so the ratio rose to 13.9%, within 1.1 points of the 15% limit.
Release 1.3's clean build gave both ratios again to the last digit (``power-7``). Each lane
idles at about 1.17 mW. The first attempt of this run failed: the simulation of the workload
took 667 s beside a sign-off run and passed the check's 600 s time-out, which make now sets at
1800 s (1e99307, landed as acf584f).

Attempts that did not pay
=========================

None yet. The changes above were made and measured together, so the table gives no split by
change beyond the units, each of which took one kind of change.

Not measured here
=================

- Glitch power, which sign-off leaves out (its activity comes from a run without delays).
