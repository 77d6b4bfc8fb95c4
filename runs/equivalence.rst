=======================
Placed-lane equivalence
=======================

The placed lane holds the scan flops (SDFH, QN only), the stitched chains and
the lockup latches. Proved against the RTL in one step, with ``scan_en`` held at
0 and ``scan_out`` removed, the equivalence run gave no answer after 914 s: it
took the scan flops for possible complements of the RTL's registers and found
no relation between the two sets of registers. The floorplan-stage netlist,
still with plain flops, was proved in under two minutes, and a two-flop case
with a scan flop and a lockup latch was proved at once, so the one-step search
fails at the lane's size.

We now prove the placed netlist against the synthesized one, and the
synthesized one against the RTL, with ``scan_en`` and ``test_mode`` held at 0.
On the RTL of 00d36ce (CI run of af5cb31) both steps were proved equivalent, in
about 20 s each. The tool's own lines for both attempts stand in
``tools/README.rst``.

- The second step drops 1,655 instances of the placed netlist, cells that no
  compared output depends on while ``scan_en`` and ``test_mode`` are 0. We have
  not listed them one by one.
- The RTL step takes the RTL's open values as don't-care, because the
  reference still reports two of them (an index and a constant in
  ``ddc_lane``); an open value there lets any value of the netlist pass.
