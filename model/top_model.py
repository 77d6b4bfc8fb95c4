"""Cycle model of the top's jitter buffer, read schedule and baseband stream, in core cycles."""

TICK = 32
LANES = 8
DEPTH = 256
FIFO_DEPTH = 8
PENDING_LIMIT = 16
FILL_TICKS = 256
READ_LATENCY = 4


class Top:
    """Steps once per core cycle after a core reset.

    The receivers are modelled at their capture: step() takes the words captured in that cycle and the hold-off state
    of each lane after its two synchronizer flops, so the lane side and the crossings stay outside this model.
    """

    def __init__(self, enable=1, playout=16, lane_delay=None, idle=0):
        self.enable = enable
        self.playout = playout
        self.lane_delay = list(lane_delay or [0] * LANES)
        self.idle = idle
        self.memory = [[0] * DEPTH for _ in range(LANES)]
        self.write_pointer = [0] * LANES
        self.start_pointer = [0] * LANES
        self.aligned = False
        self.tick_phase = 0
        self.tick = 0
        self.rejoin = [False] * LANES
        self.fill = [0] * LANES
        self.pending_writes = [[] for _ in range(LANES)]
        self.pending_reads = []
        self.in_flight = []
        self.fifo = []
        self.output = None
        self.drift = 0
        self.underflow = 0
        self.overflow = 0
        self.stream = []
        self.cycle = 0

    def delay(self, lane):
        return max(2, min(255, self.lane_delay[lane] + self.playout))

    def filled(self, lane):
        return (self.idle >> lane) & 1 and self.fill[lane] >= FILL_TICKS

    def step(self, captured=(), held_off=(False,) * LANES, frame=False, ready=True):
        # stream output register
        if self.output is not None and ready:
            self.stream.append((self.cycle,) + self.output)
            self.output = None
        if self.output is None and self.fifo:
            self.output = self.fifo.pop(0)

        # read results return after the read latency
        arrived = [item for item in self.in_flight if item[0] <= self.cycle]
        self.in_flight = [item for item in self.in_flight if item[0] > self.cycle]
        for _, lane, data in arrived:
            if self.output is None and not self.fifo:
                self.output = (lane, data)
            else:
                self.fifo.append((lane, data))

        # frames
        if frame and self.enable:
            if not self.aligned:
                self.start_pointer = list(self.write_pointer)
                self.aligned = True
                self.tick = 0
                self.tick_phase = -1
            else:
                for lane in range(LANES):
                    expected = (self.start_pointer[lane] + self.tick) % DEPTH
                    difference = (self.write_pointer[lane] - expected) % DEPTH
                    # a later frame can fall after this tick's word, so the writer may be up to two ahead
                    if difference not in (0, 1, 2):
                        self.drift |= 1 << lane

        # tick
        self.tick_phase += 1
        if self.tick_phase == TICK:
            self.tick_phase = 0
            self.tick += 1
        phase = self.tick_phase

        # zero writes while held off or filling after idle
        if phase == 0:
            for lane in range(LANES):
                idle = (self.idle >> lane) & 1
                if held_off[lane] or self.rejoin[lane] or (idle and self.fill[lane] < FILL_TICKS):
                    self.pending_writes[lane].append(None)
                    self.rejoin[lane] = True
                if idle and self.fill[lane] >= FILL_TICKS:
                    self.write_pointer[lane] = (self.write_pointer[lane] + 1) % DEPTH
                if idle and self.fill[lane] < FILL_TICKS:
                    self.fill[lane] += 1
                if not idle:
                    self.fill[lane] = 0

        # captured words
        for lane, value in captured:
            if held_off[lane] or (self.idle >> lane) & 1:
                continue
            if self.rejoin[lane] and self.aligned:
                self.pending_writes[lane].append(("load", (self.start_pointer[lane] + self.tick) % DEPTH))
            self.rejoin[lane] = False
            self.pending_writes[lane].append(value)

        # read issue at slot 4L of each tick
        if self.aligned and self.enable and phase % 4 == 0:
            lane = phase // 4
            address = (self.start_pointer[lane] + self.tick - self.delay(lane)) % DEPTH
            self.pending_reads.append((lane, address))
            if len(self.pending_reads) > PENDING_LIMIT:
                # the rest of the oldest tick's reads are dropped
                self.pending_reads.pop(0)
                while self.pending_reads and self.pending_reads[0][0] != 0:
                    self.pending_reads.pop(0)
                self.overflow = 1
        read_lanes = set()
        credits = FIFO_DEPTH + 1 - len(self.fifo) - (self.output is not None) - len(self.in_flight)
        if self.pending_reads and credits > 0:
            lane, address = self.pending_reads.pop(0)
            read_lanes.add(lane)
            if (self.write_pointer[lane] - address) % DEPTH == 0:
                self.underflow |= 1 << lane
                data = 0
            elif self.filled(lane):
                data = 0
            else:
                data = self.memory[lane][address]
            self.in_flight.append((self.cycle + READ_LATENCY, lane, data))

        # writes take a cycle without a read of their SRAM
        for lane in range(LANES):
            while self.pending_writes[lane] and self.pending_writes[lane][0] is not None \
                    and isinstance(self.pending_writes[lane][0], tuple):
                self.write_pointer[lane] = self.pending_writes[lane].pop(0)[1]
            if lane in read_lanes or not self.pending_writes[lane]:
                continue
            value = self.pending_writes[lane].pop(0)
            self.memory[lane][self.write_pointer[lane]] = 0 if value is None else value
            self.write_pointer[lane] = (self.write_pointer[lane] + 1) % DEPTH
        self.cycle += 1
