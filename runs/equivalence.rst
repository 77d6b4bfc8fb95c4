=======================
Placed-lane equivalence
=======================

The placed lane holds the scan flops (SDFH, QN only), the stitched chains and
the lockup latches. Proved against the RTL in one step, with ``scan_en`` held at
0 and ``scan_out`` removed, the run gave no answer after 914 s::

    suspect: u_port/word_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) ... may have to be the
      complement of the golden's u_port.word_data[0]
    Verdict: INCONCLUSIVE (exit 2)

The floorplan-stage netlist, still with plain flops, was proved in under two
minutes, and a two-flop case with a scan flop and a lockup latch was proved at
once, so the search fails at the lane's size. We now prove the placed netlist
against the synthesized one, and the synthesized one against the RTL, with
``scan_en`` and ``test_mode`` held at 0. On 00d36ce both steps passed in about
20 s each::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0,
      test_mode=0 ... instances dropped: 0 in the golden, 1655 in the candidate

The second step drops 1,655 instances of the placed netlist, cells that no
compared output depends on while ``scan_en`` and ``test_mode`` are 0. We have
not listed them one by one. The RTL step runs with ``golden_x: dont_care`` because the
reference still reports two open values (``x Index``, ``x Const``); an x there
lets any value of the netlist pass.
