======================
fribourg-ddc interface
======================

Each lane meets its SerDes on its south edge and the top on its north edge.
The top meets baseband at the centre of its north edge, and the ring and scan
enter from the west. The arithmetic behind the words is in Plan, section Lane
arithmetic.

Ports
=====

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the
timing checks. Input and output delays are given against the named clock at the
pin, as min / max.

Lane (``ddc_lane``)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 13 18 40

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and use
   * - ``lane_clk``
     - in
     - 1
     - south
     -
     - 813.8 ps
   * - ``lane_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - asserted asynchronously, released by a ``reset_sync`` in lane_clk
   * - ``lane_data``
     - in
     - 16
     - south
     - lane_clk
     - input 135 / 340 ps at the lane pin (valid 340 ps after the edge, held
       135 ps past the next one). Bit 0 is the earliest bit in time.
   * - ``word_data``
     - out
     - 128
     - north
     - lane_clk
     - crossing to core_clk, held from ``word_req`` rising until ``word_ack``
       is seen. Carrier c on bits [32c+31:32c].
   * - ``word_req``
     - out
     - 1
     - north
     - lane_clk
     - crossing, four-phase handshake
   * - ``word_ack``
     - in
     - 1
     - north
     - top's core_clk
     - crossing, two lane_clk synchronizer flops
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - asserted asynchronously, released by a ``reset_sync``
   * - ``ring_in``
     - in
     - 9
     - west
     - ring_clk
     - input 0 / 5 ns
   * - ``ring_out``
     - out
     - 9
     - east, at the heights of ``ring_in``
     - ring_clk
     - output 0 / 5 ns, registered
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - 10 ns, shift mode only
   * - ``scan_en``
     - in
     - 1
     - west
     - scan_clk
     - 1 in shift mode
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 1 selects ``scan_clk`` at every clock mux
   * - ``scan_in``
     - in
     - 4
     - west
     - scan_clk
     - input 0 / 5 ns in shift
   * - ``scan_out``
     - out
     - 4
     - east, at the heights of ``scan_in``
     - scan_clk
     - output 0 / 5 ns in shift

The lane's ``lane_data`` window is the top's (150 / 325 ps at the top pins)
widened by 15 ps at each end, which the top's wiring from its south pins to
the lane pins may take out of it. Flat timing checks the top's window from the
top pins.

Top (``fribourg_ddc``)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 15 12 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and use
   * - ``lane_clk_0`` .. ``lane_clk_7``
     - in
     - 1 each
     - south, under lane L, in lane order
     -
     - 813.8 ps, asynchronous to every other clock
   * - ``lane_rst_n_0`` .. ``lane_rst_n_7``
     - in
     - 1 each
     - south, under lane L
     - asynchronous
     - lane L's reset and the top's hold-off for lane L. A pulse shorter than
       a core_clk period holds lane L off like a longer one.
   * - ``lane_data_0`` .. ``lane_data_7``
     - in
     - 16 each
     - south, under lane L
     - lane_clk_L
     - input 150 / 325 ps against ``lane_clk_L`` at the top pin
   * - ``core_clk``
     - in
     - 1
     - north centre
     -
     - 1017.2 ps
   * - ``core_rst_n``
     - in
     - 1
     - north centre
     - asynchronous
     - asserted asynchronously, released by a ``reset_sync``
   * - ``bb_data``
     - out
     - 128
     - north centre
     - core_clk
     - output 0 / 510 ps
   * - ``bb_lane``
     - out
     - 3
     - north centre
     - core_clk
     - output 0 / 510 ps, lane of ``bb_data``
   * - ``bb_valid``
     - out
     - 1
     - north centre
     - core_clk
     - output 0 / 510 ps
   * - ``bb_ready``
     - in
     - 1
     - north centre
     - core_clk
     - input 0 / 510 ps
   * - ``bb_frame``
     - in
     - 1
     - north centre
     - core_clk
     - input 0 / 510 ps, start of an air frame
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - west
     -
     - as in the lane
   * - ``ring_in``, ``ring_out``
     - in, out
     - 9 each
     - west
     - ring_clk
     - input 0 / 5 ns, output 0 / 5 ns
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     -
     - as in the lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - scan_clk
     - input 0 / 5 ns, output 0 / 5 ns in shift

Lane word handshake
===================

A lane passes each word to the top by a four-phase handshake. The datapath never
stalls for it.

1. The lane loads the word into ``word_data`` (a register without reset) and
   then raises ``word_req``.
2. The top synchronizes ``word_req`` with two core_clk flops. On its rising
   edge, if lane L is not held off, the top captures all 128 bits in one cycle
   and raises ``word_ack``.
3. The lane synchronizes ``word_ack`` with two lane_clk flops. When it sees it
   high, it drops ``word_req``. ``word_data`` may change from then on.
4. The top drops ``word_ack`` when the synchronized ``word_req`` is low.
5. The lane starts the next handshake only after it sees ``word_ack`` low.

``word_req`` of word j rises 2 x TAPS + 7 lane cycles after the DC loop
presents output 4j + 3 (31 cycles at TAPS = 12). The top captures the word and
raises ``word_ack`` on the third core_clk edge counted from the first edge that
samples ``word_req`` high at the top pin.

A full handshake takes at most about 15 ns (two synchronizations in each
clock), well inside the shortest word period of 39 lane cycles (31.7 ns). If a
new word is ready while a handshake is still open, the new word is dropped and
the lane's sticky DROP bit is set. ``word_req`` is low while the lane is in
reset, and ``word_ack`` is low while the top holds lane L off or is in reset.
Only a lane reset clears the lane's side of the handshake. An idle exit does
not, so a handshake that is open at the exit completes as usual.

Baseband stream
===============

- A word is transferred at a rising edge of ``core_clk`` where ``bb_valid`` and
  ``bb_ready`` are both high.
- While ``bb_valid`` is high and ``bb_ready`` is low, ``bb_valid``, ``bb_data``
  and ``bb_lane`` hold.
- ``bb_valid`` never waits for ``bb_ready``. A word that reaches an empty output
  register is offered at once, with ``bb_ready`` high or low.
- Words leave in read order: lanes 0 to 7 within a tick, ticks in order.
  ``bb_lane`` gives the lane of each word.
- A read is issued only when its word has a place. The places are the output
  register and a FIFO of 8 words behind it, and a credit count covers both.
  Reads that wait issue as soon as a place is free.
- When the stream is not held back, a word is on ``bb_data`` 4 core cycles
  after its address is in the SRAM address register, and 6 after the read is
  issued. At full load the stream carries one word per 4 core cycles.
- Each core cycle in which ``bb_frame`` is high counts as one frame, so the
  baseband drives it high for one cycle at each air-frame start.
- The first word after a recording frame (lane 0 of tick 0) is on ``bb_data``
  8 core cycles after the cycle in which ``bb_frame`` is high.
- Reads are issued only while ENABLE is set, the top is aligned and the top is
  not in full idle (every lane idle and filled). Pending reads are dropped
  when any of these ends, and reads already issued complete. Full idle starts
  and ends at tick boundaries, and ``bb_valid`` stays low in it.

Register ring
=============

Packets
-------

A ring symbol is 9 bits, {sop, byte}, with sop on bit 8. A packet is five
consecutive symbols, with sop = 1 on the first only.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Symbol
     - Contents
   * - byte 0
     - [7] WRITE, [6] CLAIMED, [5:4] 0, [3:0] HOP
   * - byte 1
     - ADDR
   * - byte 2
     - DATA[7:0]
   * - byte 3
     - DATA[15:8]
   * - byte 4
     - STATUS: [0] ACK, [1] BUSY, [2] BADADDR, [7:3] 0

Nodes
-----

The ring runs from ``ring_in`` through lane 0 to lane 7, then the top's node, to
``ring_out``. Each node delays every symbol by exactly one ``ring_clk`` cycle,
so a symbol crosses the top in 9 cycles and a lane in one.

- At a packet start with CLAIMED = 0, a node with HOP = 0 claims the packet and
  sets CLAIMED. Any other node passes it on with HOP - 1. HOP 0 to 7 therefore
  address lanes 0 to 7 and HOP 8 the top.
- A claimed read replaces DATA with the register value and STATUS with 0x01
  (ACK). Where the address has no readable register, DATA is 0 and STATUS is
  0x04 (BADADDR, ACK = 0).
- A claimed write writes DATA at the byte 3 symbol unless it is refused, and
  replaces STATUS with the result (table below).
- Every other symbol passes unchanged. A packet that comes back with
  CLAIMED = 0 had no target.

.. list-table:: Write results
   :header-rows: 1

   * - Address
     - Apply open
     - Written
     - STATUS
   * - setting or APPLY
     - no
     - yes
     - 0x01 (ACK)
   * - setting or APPLY
     - yes
     - no
     - 0x02 (BUSY, ACK = 0)
   * - read-only or unused
     - either
     - no
     - 0x04 (BADADDR, ACK = 0)

The controller sends CLAIMED = 0, bits [5:4] = 0 and STATUS = 0, and may send
packets back to back. Symbols with sop = 0 between packets pass unchanged. A
refused write is retried after the apply closes. The ring never stalls, so a
lane in reset or with a stopped clock cannot block the others.

Lane registers
--------------

Registers are 16 bits, and unused bits read 0. A setting reads back its ring
register. Status bits of the lane_clk domain are read through two-flop
synchronizers in ring_clk.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - rw setting
     - 0x0000
     - [0] IDLE, [1] TL_ENABLE
   * - 0x01
     - DC_SHIFT
     - rw setting
     - 0x000A
     - [3:0] DC_SHIFT
   * - 0x02
     - TL_GAIN
     - rw setting
     - 0x01A8
     - [4:0] KP_SHIFT (8), [9:5] KI_SHIFT (13). The controller sets the gains
       for its signal before it sets TL_ENABLE.
   * - 0x03
     - TL_STEP_LO
     - rw setting
     - 0x0000
     - TL_STEP[15:0]
   * - 0x04
     - TL_STEP_HI
     - rw setting
     - 0x0000
     - [2:0] TL_STEP[18:16] (TL_STEP is signed)
   * - 0x05
     - CARRIER_EN
     - rw setting
     - 0x0000
     - [3:0], bit c enables carrier c
   * - 0x06
     - APPLY
     - w, r
     - 
     - write (any data) opens an apply. Read: [0] apply open.
   * - 0x07
     - STATUS
     - r
     -
     - [0] apply open, [1] loaded (set at the first shadow load after a lane
       reset, cleared only by a lane reset), [2] DROP (sticky, cleared by the
       next apply load and by a lane reset)
   * - 0x08
     - INFO
     - r
     -
     - [7:0] TAPS
   * - 0x10 + 2c
     - FREQ_LO c
     - rw setting
     - 0x0000
     - FREQ\ :sub:`c`\ [15:0], c = 0..3
   * - 0x11 + 2c
     - FREQ_HI c
     - rw setting
     - 0x0000
     - FREQ\ :sub:`c`\ [31:16]
   * - 0x40 + 32c + t
     - COEF c t
     - rw setting
     - 0x0000
     - coefficient t of carrier c, signed. Only t < TAPS exists.

Every other address, COEF t >= TAPS included, reads as 0 with BADADDR.

Top registers
-------------

The top's node is HOP 8. Its status bits come from core_clk and are read
through two-flop synchronizers. Stream overflow, DRIFT and UNDERFLOW are sticky.
A core reset clears them, and so does every apply while CLEAR is set.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CTRL
     - rw setting
     - 0x0000
     - [0] ENABLE (read scheduler, 0 clears aligned), [1] REALIGN (cleared in
       this register once the core has taken it, so it acts at one apply),
       [2] CLEAR (an ordinary setting, every apply while it is set clears the
       sticky status)
   * - 0x01
     - PLAYOUT
     - rw setting
     - 0x0010
     - [7:0] playout delay in words
   * - 0x02
     - IDLE
     - rw setting
     - 0x0000
     - [7:0] bit L idles lane L's column
   * - 0x06
     - APPLY
     - w, r
     -
     - as in the lane
   * - 0x07
     - STATUS
     - r
     -
     - [0] apply open, [1] aligned, [2] stream overflow (sticky, set when more
       than 16 reads are pending)
   * - 0x08
     - DRIFT
     - r
     -
     - [7:0] sticky, bit L for lane L
   * - 0x09
     - UNDERFLOW
     - r
     -
     - [7:0] sticky, bit L for lane L
   * - 0x10 + L
     - LANE_DELAY L
     - rw setting
     - 0x0000
     - [7:0] lane delay in words, L = 0..7

Every other address reads as 0 with BADADDR.

Configuration apply
===================

Settings reach the logic that uses them through a four-phase apply between the
ring node and its clock domain.

- The ring side's request register is set by an accepted APPLY write, or in a
  lane by the reload request (a lane_clk register set in the first cycle after
  a lane reset and cleared when the shadows load, synchronized into ring_clk).
  Both together open one apply.
- The request is cleared when the synchronized acknowledge is seen high. The
  apply is open while the request or the synchronized acknowledge is high.
- A lane loads its shadows only at an epoch boundary where the synchronized
  request is high and its acknowledge low (Plan, section Epochs). The
  acknowledge rises after the load and falls when the synchronized request is
  low. A lane apply stays open for up to one epoch, 64 words or about 2.1 us,
  plus the synchronizer delays.
- The top loads its core_clk copies as soon as its synchronized request is high
  and its acknowledge low, with no epoch. REALIGN and CLEAR act at that load.
  The copies and the top's apply logic are reset by a ring reset only (through
  a ``reset_sync`` in core_clk), so they keep their values through a core
  reset, and the top has no reload apply.
- The controller writes the settings, then APPLY, and waits until "apply open"
  reads 0 before it writes that node again.

Resets at the ports
===================

The effect of each reset on the design is given in Plan, section Resets. At the
ports, no transfer is accepted while the logic behind a port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``lane_rst_n`` (lane L)
     - ``word_req`` low. The top holds lane L off and zero-fills its column.
       No reload is requested while the lane is held in reset, so its settings
       can be written then.
     - The word sampled at edge 0 (two edges after the first edge with
       ``lane_rst_n`` sampled high) is w[0]. The lane requests its reload, which
       loads at word 64.
   * - ``core_rst_n``
     - ``word_ack`` low for every lane, ``bb_valid`` low, ``bb_ready`` and
       ``bb_frame`` ignored.
     - The ``reset_sync`` releases on the second ``core_clk`` edge. From the
       next edge ``bb_frame`` counts, and the held words are captured once
       their requests pass the synchronizers.
   * - ``ring_rst_n``
     - ``ring_out`` carries zero symbols. Packets in the ring are lost.
     - The ``reset_sync`` releases on the second ``ring_clk`` edge. A packet
       whose first symbol is sampled on the next edge or later is served.

In test mode every ``reset_sync`` passes its reset straight through, so each
release acts on the first ``scan_clk`` edge that samples it. That edge is the
lane's edge 0, a frame sampled on it counts, and a packet whose first symbol is
sampled on it is served.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SRAM read and write of one lane in one cycle
     - The read owns the cycle and the write takes the next free cycle. Writes
       of one lane (words and zero fills) keep their order, and a zero write
       goes first when a word arrives in its cycle. So a word that arrives
       while the tick's zero write waits behind a read is written after the
       zero.
   * - Read and write on one SRAM address in one cycle
     - The read returns the older word and the write follows. Such a write is
       always at wp[L], so the read also meets the writer (next row) and
       returns a zero word with UNDERFLOW[L].
   * - Read meets the writer (buffer underflow)
     - A read whose address a equals wp[L] in the cycle in which a is in the
       SRAM address register returns a zero word and sets UNDERFLOW[L]. Reads
       of an idle lane whose fill is complete are not checked.
   * - Writer laps the reader (buffer overflow)
     - The same test applies, with the same outcome. At other distances the
       read returns what the SRAM holds, and the next frame sets DRIFT[L]
       (Plan, section Read scheduler).
   * - First word after a hold-off or idle and the tick's zero write
     - The zero write comes first and the word is written over it on
       W0[L] + s, also when both are due in one cycle. wp[L] goes on from
       W0[L] + s + 1.
   * - Delay sum of 255
     - The read meets the writer whenever the lane's word of the tick is
       written before its read slot, so the lane reads zeros with UNDERFLOW.
   * - Backpressure
     - Data holds while ``bb_valid`` is high and ``bb_ready`` low. Reads that
       cannot issue at their slot wait in order. With more than 16 reads
       pending, the rest of the oldest tick's pending reads are dropped and
       STATUS stream overflow is set.
   * - Realign
     - REALIGN at an apply clears aligned and then reads back 0. Pending reads
       are dropped and no reads are issued until the next ``bb_frame`` records
       W0, sets s = 0 and restarts the tick phase. Reads already issued
       complete.
   * - ENABLE cleared at an apply
     - As a realign. The first frame after ENABLE is set again records W0.
   * - Frame while ENABLE is 0, or while aligned
     - Ignored, or compared only (DRIFT), as in Plan, section Read scheduler.
   * - Frame in full idle
     - Compared only. The pointer of a filled lane steps once per tick, so it
       stays on W0[L] + s and DRIFT is not set.
   * - Ring write to a setting or APPLY during an open apply
     - Refused with BUSY, nothing written. Reads are served as usual.
   * - Ring write while an apply closes
     - The apply stays open until the synchronized acknowledge is seen low, a
       few ring cycles after the request falls. Writes up to then are refused
       with BUSY, and the first one after it is accepted. An accepted APPLY
       opens the next apply at once, so the packet after it is refused.
   * - Ring write to a lane just after its reset ends
     - The lane's reload request reaches the ring side a few ring cycles after
       the release. A write before it is accepted and taken by the reload at
       word 64, and a write after it is refused with BUSY until the reload
       loads. Which of the two a write meets is free. An APPLY written in that
       time and the reload make one apply.
   * - Apply near an epoch boundary
     - The whole set loads at that boundary or at the next one, 64 words later.
       Which of the two is free. A set is never split between boundaries.
   * - Lane reset or stopped lane clock during an open apply
     - The apply stays open, and writes to that lane are refused with BUSY until
       the lane acknowledges (after a reset, at word 64). Other nodes are not
       affected.
   * - Ring reset during an open apply
     - The apply is cancelled and the shadows hold their defaults. "Apply open"
       may read 1 for a few ring cycles until the acknowledge is seen low. No
       reload follows.
   * - Ring reset while a lane is idle
     - The IDLE shadow goes to 0 in the middle of an epoch, and the lane
       restarts in the cycle in which its sequencer sees IDLE low. Which
       sample becomes sample 0 is then free.
   * - Top apply during a core reset
     - Taken as usual, because the top's apply logic and copies are reset by a
       ring reset only. CLEAR and REALIGN have no further effect then, since
       the sticky bits and aligned are held in reset.
   * - Lane reset during an open word handshake
     - The word reaches the buffer whole or not at all. It is kept if its
       request was synchronized before the hold-off, and no word after the
       hold-off is taken.
   * - Core reset during an open word handshake
     - The lane keeps its word and request, and drops later words (DROP). After
       release the held word is captured. With ``bb_frame`` on the first edge
       that counts, the held word is the lane's first word after that frame,
       so it is written on W0 + s like a rejoining word, and the lane's next
       word follows it on the next entry.
   * - New word while the handshake is open
     - The new word is dropped and DROP is set.
   * - Idle exit while the handshake is open
     - The handshake completes as usual. Only a lane reset clears it.
   * - Word from a lane whose top IDLE bit is set
     - Acknowledged and discarded.
   * - Top IDLE cleared within 256 ticks of being set
     - Not covered by this specification. The controller keeps an IDLE bit set
       for at least 256 ticks (8.3 us).
   * - Top apply of LANE_DELAY, PLAYOUT or IDLE
     - Takes effect at the load. Reads issued before it keep their addresses.
   * - Ring packets back to back
     - Each node handles them in order. A read of a register sees a write to it
       in the packet before. After an accepted APPLY, a write to the same node's
       settings in the next packet is refused with BUSY.
   * - Sticky bit set and cleared in one cycle (DROP at an apply load, top bits
       at an apply with CLEAR set)
     - The bit stays set.
