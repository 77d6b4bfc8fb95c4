========================
Lane clock tree, a trial
========================

Run ``lane-cts-trial``: ``make cts-lane`` on the RTL of 00d36ce, four threads,
SS, one corner loaded; then the same database timed at FF in a session of its
own. It tried the lane's clock settings before the next milestone, which owns
the clock trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Mean sink arrival of lane_clk from the lane pin (SS)
     - 570 ps (595 ps from the top pin, less about 25 ps of top wire)
     - 575.4 ps
   * - Spread of the 8,335 unscheduled sinks
     - 100 ps
     - 23.7 ps (564.1 to 587.8)
   * - SerDes capture group, 16 pins
     - 875 ps, each within 20 ps
     - mean 883.4 ps, 871.3 to 895.3 ps
   * - FF over SS ratio of the capture clock path
     - at least 0.48
     - 0.582 (514.3 / 883.4)
   * - Setup WNS / TNS (SS)
     - 0
     - +21.53 / 0 ps
   * - Hold WNS
     - 0
     - +10.03 ps at SS, -3.65 ps at FF
   * - Clock buffers, hold buffers
     -
     - 319 (270 tree, 11 root delay, 38 late branch), 66

The capture group misses its schedule by 0.3 ps on its latest pin. Its three
branches each stop within half a 26 ps stage of the target, so they land at
865, 888 and 887 ps, and repair moves the leaves a few ps after that. A smaller
last stage, or one target for the whole group, is the next step. The stage
repairs hold at SS only, so the -3.65 ps at FF is open, and its endpoint was
not looked up. scan_clk balance was not measured. The top's tree and both ECO
stages were not run.
