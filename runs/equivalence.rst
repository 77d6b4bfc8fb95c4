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

Open values in the lane's reference
-----------------------------------

The equivalence reference of the lane lists the values that the RTL leaves
open, and the check then takes every unknown of the reference as don't-care.
On the lane's first RTL (02fed8e) the list held seven entries: an index and a
constant in ``ddc_lane`` that no signal names, ``slot_value`` in each of the
four carriers, and ``coefficient_value`` in the register block. With these
values taken as free instead, the search ended without an answer after 14
minutes. 00d36ce padded the three part-selects that can pass the end of their
vector at TAPS = 12, and the reference of the frozen RTL (d4cdc11) still held
the unnamed index and constant. We removed each source at its cause:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Open value
     - Cause
     - Change
   * - ``u_carrierN.slot_value``
     - The sample read ``samples[32*read_slot +: 32]`` could pass slot 11.
     - 00d36ce pads the samples to 16 slots with zeros. ``read_slot`` wraps at
       ``TAPS - 1``, so a padded slot is never read.
   * - ``u_registers.coefficient_value``
     - The read-back of a coefficient could pass tap 11 of its row.
     - 00d36ce pads each row to 32 taps with zeros. An address at tap 12 or
       above is no coefficient register, so its read-back is masked to 0
       as before.
   * - (filter coefficients)
     - ``coefficients[16*mac_tap +: 16]`` in each carrier, the third
       out-of-range read of the first reference.
     - 00d36ce pads to 16 taps. ``mac_tap`` counts down from ``TAPS - 1``.
   * - index in ``ddc_lane``
     - Window bits 32 to 45 of the capture's shifter read ``span[index]``
       with a six-bit index wire, ``position`` plus a four-bit phase select.
       The index never passes 60, but the reference kept a six-bit select over
       48 to 61 bits and left the rest unknown.
     - Each window bit takes the 16 bits that it can reach,
       ``span[position +: 16]``, and selects one of them with the phase select
       alone. No index can pass the end, so no value had to be chosen.
   * - constant in ``ddc_lane``
     - ``idle_mode`` and ``front_enable`` in the sequencer were loaded by
       ``if (resume) ... else if (enter)``. The reference reads this as a
       parallel select whose default, taken while the register holds, is x.
     - Both load under ``resume || enter``, with ``!resume`` and ``resume``,
       the same values as before in every state.

After the change (run ``equiv-lane-1``, synthesis then the proof, four
threads) the reference lists no unknown, undriven net or case pragma, so the
check took the reference's unknowns as free. The verdict was EQUIVALENT after
about 20 s, with the registers not paired one to one, ``scan_en`` and
``test_mode`` held at 0, and glitches on clocks and resets not looked for. The
check's own lines stand in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Before (RTL d4cdc11)
     - After (``equiv-lane-1``)
   * - Open values in the reference
     - an index, a constant
     - none
   * - Unknowns in the proof
     - don't-care
     - free
   * - Synthesized cells
     - 34,522
     - 34,517
   * - Registers
     - 9,340
     - 9,340
   * - Cell area
     - 5,263.4 um2
     - 5,264.6 um2
   * - Layout estimate at 814 ps
     - missed by 14 ps
     - missed by 13 ps

The capture lost one cell and the sequencer one; the other modules moved by a
few cells each, as synthesis varies.

Three more runs of the same check went with it, all with unknowns free:

- The synthesized netlist behind the current layouts (RTL d4cdc11) against the
  changed RTL: equivalent in 20 s. The layouts therefore stand for the changed
  RTL, and the placed netlist needs no new run against it.
- The same netlist against the unchanged RTL, with its two open values forced
  to free: equivalent in 17 s. Those two did not stop the proof, unlike the
  out-of-range reads before them. With them gone the check picks free by
  itself.
- A bad case, the new netlist with one ``OA211x2`` in the ring node changed to
  ``AO211x2``: not equivalent, with the difference found at ``ring_out[3]``
  after 76 s. A first bad case, an ``AND2x2`` of a carrier's sine table
  changed to ``OR2x2``, ended without an answer after 14 minutes, which the
  check also fails.

The sign-off command's lock, design, bench, mutants and coverage checks on the
changed RTL (run ``function-lane-1``) all pass, with the figures of
signoff-lane-5: 16 of 16 bench items, 100% of lines and 99.8% of branches,
28 of 30 and 19 of 20 mutants caught (survivors 8, 17 and 92 as before),
39.97 cycles per word. The layout, timing and deck checks were not run.

The top's own reference still listed a constant in ``fribourg_ddc`` after
this change. It is removed below.

Open values in the top's reference
----------------------------------

The top is proved against its RTL in one step, with the eight lanes and the
eight SRAMs compared at their pins. Up to RTL bd3382b its reference listed one
open value, a constant in ``fribourg_ddc`` that no signal names, so the check
took every unknown of the reference as don't-care. The constant was the
default of two selects in the baseband stream, one for each register below.
Each register was loaded by an else-if pair whose two conditions exclude each
other, and the reference read the pair as a parallel select of the two counts
with an all-x default. The default is never taken, because the register holds
when neither condition is true.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Register
     - Load before
     - Read by the reference
     - Load after
   * - ``u_bb_stream.credit``
     - ``accept && !issue`` loads ``credit_up``, else ``issue && !accept``
       loads ``credit_down``
     - select of the two counts, default ``4'bxxxx``
     - ``accept != issue`` loads ``credit_down`` when ``issue`` is set, else
       ``credit_up``
   * - ``u_bb_stream.pending``
     - after ``flush`` and ``overflow``, ``slot_valid && !issue`` loads
       ``pending_up``, else ``issue && !slot_valid`` loads ``pending_down``
     - select of the two counts, default ``5'bxxxxx``
     - after ``flush`` and ``overflow``, ``slot_valid != issue`` loads
       ``pending_down`` when ``issue`` is set, else ``pending_up``

Both registers load the same values under the same conditions as before in
every state (9bc140d). The FIFO's ``fill`` count is written in the same
else-if form, but the reference read it as a two-way select with no default,
so it was left as it is.

After the change (run ``equiv-top-1``, ``make equiv-top`` with synthesis then
the proof, four threads) the reference lists no unknown, undriven net or case
pragma, so the check took the reference's unknowns as free. The verdict was
EQUIVALENT, with 1,747 points compared (141 outputs and 1,408 pins of the
lanes and SRAMs among them), the registers not paired one to one, ``scan_en``
and ``test_mode`` held at 0, and glitches on clocks and resets not looked for.
The proof took 6 s and the whole target 15 s. The check's own lines stand in
``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Before (RTL bd3382b)
     - After (``equiv-top-1``)
   * - Open values in the reference
     - a constant (the credit and pending selects)
     - none
   * - Unknowns in the proof
     - don't-care
     - free
   * - Synthesized cells
     - 15,349 (15,333 without the lanes and SRAMs)
     - 15,356 (15,340)
   * - Registers
     - 3,897
     - 3,897
   * - Cell area
     - 13,208.2 um2 (2,200.7 um2 without the SRAMs)
     - 13,208.8 um2 (2,201.3 um2)
   * - Layout estimate of synthesis
     - met with 7 ps to spare
     - met with 6 ps to spare

The netlist before the change is release 1.2's synthesized netlist byte for
byte. ``bb_stream`` gained four cells; the other modules moved by a few cells
each, as synthesis varies.

The latest path of the estimate moved. Before, it ran inside the read
scheduler, and ``bb_ready`` reached the output data register with 52 ps to
spare. After, that path is the latest, with 6 ps: ``bb_stream`` now drives its
``final_load`` output, the load enable of the read mux's 128-bit output
register, with a gate that carries 53 fF against 18 fF before, and the read
mux buffers it differently. The read mux's RTL did not change, and the
layouts were not rebuilt, so the routed slack of this port path after the
change is not known.

Three more runs of the same check went with it, all with unknowns free:

- The synthesized netlist of the unchanged RTL (bd3382b, release 1.2's)
  against the changed RTL: equivalent, proof in 6 s. Sign-off proves the
  release's final netlist equal to this one, so the release layouts stand for
  the changed RTL.
- The same netlist against the unchanged RTL, with its open value forced to
  free: equivalent, proof in 5 s. As in the lane, the constant did not stop the
  proof.
- A bad case (``equiv-top-bad-1``), the new netlist with one ``OA211x2`` in
  the ring node changed to ``AO211x2``: not equivalent, with the difference
  found at ``ring_out[0]`` after 17 s. A first bad case, the ``OR2x2`` in front
  of ``u_bb_stream.credit[0]`` changed to ``AND2x2``, ended without an answer
  after 8 minutes, because the search found no relation between the
  registers. The check fails that too, but such a fault in the credit logic is
  rejected as no answer, not shown as a difference.

The sign-off command's bench, coverage and mutants checks of the top on the
changed RTL (run ``benches-top-x``) pass with the figures of release 1.2: 25 of
25 bench items, 97.8% of lines and 96.0% of branches, 28 of 30 and 20 of 20
mutants caught (survivors 7 and 10 as before), 4.00 cycles per word. The line
count fell from 1,152 to 1,148 and the branch count rose from 679 to 681,
both new branches covered. ``make bench`` (lock, design, bench and mutants of
both levels, four jobs) passes as well: lane 17 of 17 bench items and 30 of 30
and 19 of 20 mutants, top 25 of 25 and 28 of 30 and 20 of 20. The layout,
timing, gate-level and deck checks were not run.
