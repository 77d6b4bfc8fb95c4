=======
Benches
=======

Runs ``benches-1`` and ``benches-2``: ``make bench`` (the sign-off command with
``--only lock,design,bench,mutants`` at each level, eight cores) on the RTL of
00d36ce. The benches run in Verilator as sign-off builds them, against the
model's cases in ``tests/cases``.

``benches-1``::

    ddc_lane
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 170 s
    figures: bench_cycles_per_word=39.97
    fribourg_ddc
    PASS  bench        23 of 23 items passed, 52 s
    FAIL  mutants      2 of 3 items passed, 203 s
      fail all: 76.667 % (at least 85), 23 of 30 caught

The lane's 39.97 cycles per word is below 40 because the timing loop's net
phase motion in the workload is down: 11 borrows against 4 carries shorten as
many word periods to 39 cycles. The top's workload gives 4.00.

At the top the first draw ran over the lanes' RTL too, and most survivors sat
in lane logic that the top's cases leave idle (carriers 1 and 2, the timing
loop). The lane has its own bench and draw, so the top's draw now keeps out of
``ddc_lane``. Of the top's own survivors, three got better tests, each seen to
fail on a mutant built by hand (``benches-2``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - New test
   * - 3
     - ``bb_valid`` waits for ``bb_ready`` (``out_load`` without ``!bb_valid``)
     - ``backpressure`` holds ready low from a cycle without a word and wants
       the next word offered within 12 cycles
   * - 26
     - writes of the lane delays inverted, so other ring traffic overwrites them
     - ``ring_access`` reads every lane delay back after writes to other
       registers
   * - 9
     - lane 5's ``test_mode`` held low at the top
     - new run ``test_mode``: ring packets with ``ring_clk`` stopped, every node
       clocked from ``scan_clk``

The first read-back of the delays did not catch survivor 26 in the sign-off
draw, which inverts the write enable of one lane's delay only: the traffic
between writing and reading the delays had addresses ending in 0, 1 and 2. The
run now reads 0x08 to 0x0F in between, so every lane's delay sees a packet
with its own low address bits, and a hand-built mutant on lane 5 fails it.
With that, ``benches-2`` (benches of af5cb31)::

    fribourg_ddc
    PASS  bench        24 of 24 items passed, 48 s
    PASS  mutants      3 of 3 items passed, 187 s

Survivors still standing, with the reason no test reaches them here:

- lane 17: ``ack_seen`` left out of "apply open" changes only the 30 ns between
  the request falling and the acknowledge falling, when a write would be
  accepted instead of refused. No bench can place a packet in that window
  without the lane's internal timing.
- lane 92: ``z_valid`` inverted in the carrier's input register. ``z`` holds
  between outputs, so the register loads the same value a cycle later and the
  mixer, which reads it later still, sees no difference. We take it as
  equivalent, without a proof.
- top 7: the read-path clock gate's test enable held high keeps the gate open,
  which changes power only.
- top 10: the copies' reset synchronizer without its test-mode bypass changes
  the reset release in test mode by two ``scan_clk`` edges; the ``test_mode``
  run does not look at that release.
- top 20, 21: the order of a zero write and a word pending together for lane 1,
  and bit 7 of lane 1's rejoin address; both need a rejoin of lane 1 at a
  chosen tick, which no run makes.
- top 91, 97 (control draw, which passes): the fill step of lane 6 and bit 2 of
  lane 7's pointer step after a complete idle fill, which no run reaches with
  those lanes.

Not run in CI: coverage (from RTL freeze on) and gate-level simulation.
