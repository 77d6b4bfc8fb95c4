==============
Lane placement
==============

Runs ``lane-place-1`` and ``lane-place-2``: ``make place-lane`` (synthesis,
floorplan, scan swap and stitch, timing-driven global and detailed placement),
four threads, SS, ideal clocks at the planned latencies.

The first run, on the RTL of 02fed8e, missed by 10.72 ps on one group of
paths, the carrier mixer's partial products into the product register::

    Startpoint: u_carrier0/mix_partial3[4]
    Endpoint: u_carrier0/mix_product[29]
    worst slack max -10.72
    tns max -36.92

That is within the 41 ps (5% of the period) that this stage allows, so we left
the mixer as it is and went on. The second run, on 00d36ce (selects padded to a
power of two, nothing else in the lane changed), met timing::

    Startpoint: u_carrier3/mix_partial3[7]$_DFF_P_
    Endpoint: u_carrier3/mix_product[30]$_DFF_P_
                                      4.98   slack (MET)
    worst slack min 29.56
    Design area 6074 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-place-2
   * - Cells after synthesis
     - 34,238
     - 34,433
   * - Setup WNS / TNS
     - -10.72 / -36.92 ps
     - +4.98 / 0 ps
   * - Hold WNS
     - not reported
     - +29.56 ps
   * - Outline, utilization
     - 82.944 x 129.6 um, 59.0%
     - 82.944 x 129.6 um, 59.0%
   * - Scan chains
     - 2331, 2332, 2332, 2333 flops
     - 2331, 2332, 2332, 2333 flops

The mixer path is the one to watch once the scan flops' real loads, the clock
tree and OCV on a propagated clock come in. The outline was set from the
synthesized area at 58%, so it is larger than the plan's first 70 x 110 um.
Not run: clock tree, routing, parasitics, sign-off timing.
