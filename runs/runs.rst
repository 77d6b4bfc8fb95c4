====
Runs
====

One line per run that decided something. Timing is at SS with 5% OCV and 3%
uncertainty, before any clock tree (ideal clocks at the planned latencies).
Overflow and DRC count wait for global and detailed routing, which no run has
reached yet.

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

Records: ``taps.rst``, ``lane_placement.rst``, ``equivalence.rst``,
``benches.rst``, ``top_placement.rst``, ``lane_clock_tree.rst``, ``checks.rst``.
