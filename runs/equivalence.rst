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

The top's own reference still lists a constant in ``fribourg_ddc``, from two
registers of the baseband stream (``credit`` and ``pending``) loaded in the
same if-else form. It is left for a change of the top's RTL.
