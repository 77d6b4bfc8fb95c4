===================
Top placement trial
===================

Run ``top-place-trial``: the top's floorplan and placement (``make place-top``)
on a top netlist synthesized with the lane as a black box, with views written
from a placed lane. The RTL was that of the first top, before its first commit
(e782aeb). It showed the floorplan working and two problems that stay open.

::

    worst slack max -98.99
    tns max -12326.78
    Design area 100288 um^2 52% utilization.
    floorplan_check: fribourg_ddc utilization 52.2% ... 0 failures

- The failing paths run from ``lane_data`` into the lanes. The lane view was
  written before the lane's clock tree, so it holds no insertion delay and the
  SerDes window does not line up. This waits for the lane's clock tree and
  views written from the routed lane.
- ``ring_rst_n`` reached all eight lanes at 1,023 ps against the lane period,
  and was given a bound of half a ring period (5 ns), since it is an
  asynchronous reset released through each lane's reset synchronizer.
- The jitter buffer's column logic gathers in the middle of the die, so the
  address path to SRAM 0 crosses about 300 ps of buffers. Regions per column
  are the likely fix at the next placement.

The outline came out at 762.9 x 254.9 um, against the plan's first 680 x 210 um,
because the lanes grew to 82.9 x 129.6 um. The channels are 12 um.

Run ``top-place-1`` repeated the placement on the committed RTL (00d36ce), after
the CI run of af5cb31 had placed the lane and written its views, with
``make place-top``::

    Startpoint: lane_data_0[10] (input port clocked by lane_clk_0)
    Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by lane_clk_0)
    worst slack max -96.54
    tns max -12130.41
    worst slack min 31.66
    Design area 100300 um^2 52% utilization.
    floorplan_check: fribourg_ddc utilization 52.2%, chains {963 964 964 964}, 0 failures

The failing paths are the same SerDes inputs into the lanes' pre-tree view, and
nothing else fails.
