"""Bit-exact reference model of one ddc_lane partition."""

import math

# FIRST STAGE CONSTANTS

BOX = [1] * 16


def _convolve(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


SINC3 = _convolve(_convolve(BOX, BOX), BOX)
SPLIT_I = (1, 0, -1, 0)
SPLIT_Q = (0, 1, 0, -1)


def _first_stage_taps():
    """Per phase, the (history bit, weight) pairs of each rail, split by the absolute bit index."""
    table = []
    for phase in range(16):
        rail_i = []
        rail_q = []
        for i, weight in enumerate(SINC3):
            absolute = (phase + i) % 4
            if SPLIT_I[absolute]:
                rail_i.append((phase + i, weight * SPLIT_I[absolute]))
            if SPLIT_Q[absolute]:
                rail_q.append((phase + i, weight * SPLIT_Q[absolute]))
        table.append((rail_i, rail_q))
    return table


FIRST_STAGE_TAPS = _first_stage_taps()
SINE_TABLE = [round(32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256)]

MOD24 = 1 << 24
MOD26 = 1 << 26
MOD32 = 1 << 32
IDLE_PATTERN = 0xAAAA
LOOP_DELAY = 24
WARMUP_OUTPUTS = 8
WARMUP_WORDS = 8
EPOCH_WORDS = 64
DECIMATION = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sine(index):
    quadrant = (index >> 8) & 3
    address = index & 255
    if quadrant == 0:
        return SINE_TABLE[address]
    if quadrant == 1:
        return SINE_TABLE[255 - address]
    if quadrant == 2:
        return -SINE_TABLE[address]
    return -SINE_TABLE[255 - address]


def cosine(index):
    return sine((index + 256) & 1023)


def first_stage(history, phase):
    """Quarter-rate split and sinc^3 by 16 of the window at bit offset phase (history bit 0 is the oldest)."""
    rail_i, rail_q = FIRST_STAGE_TAPS[phase]
    sum_i = 0
    for bit, weight in rail_i:
        sum_i += weight if (history >> bit) & 1 else -weight
    sum_q = 0
    for bit, weight in rail_q:
        sum_q += weight if (history >> bit) & 1 else -weight
    return sum_i, sum_q


# SETTINGS

def default_settings(taps):
    return {
        "idle": 0,
        "tl_enable": 0,
        "dc_shift": 10,
        "kp_shift": 8,
        "ki_shift": 13,
        "tl_step": 0,
        "carrier_enable": 0,
        "freq": [0, 0, 0, 0],
        "coef": [[0] * taps for _ in range(4)],
    }


def apply_register(settings, address, data, taps):
    """Writes one ring register into a settings dictionary, as the lane's register map defines it."""
    if address == 0x00:
        settings["idle"] = data & 1
        settings["tl_enable"] = (data >> 1) & 1
    elif address == 0x01:
        settings["dc_shift"] = data & 15
    elif address == 0x02:
        settings["kp_shift"] = data & 31
        settings["ki_shift"] = (data >> 5) & 31
    elif address == 0x03:
        step = (settings["tl_step"] & 0x70000) | (data & 0xFFFF)
        settings["tl_step"] = signed(step, 19)
    elif address == 0x04:
        step = (settings["tl_step"] & 0xFFFF) | ((data & 7) << 16)
        settings["tl_step"] = signed(step, 19)
    elif address == 0x05:
        settings["carrier_enable"] = data & 15
    elif 0x10 <= address <= 0x17:
        carrier = (address - 0x10) >> 1
        if address & 1:
            settings["freq"][carrier] = (settings["freq"][carrier] & 0xFFFF) | ((data & 0xFFFF) << 16)
        else:
            settings["freq"][carrier] = (settings["freq"][carrier] & 0xFFFF0000) | (data & 0xFFFF)
    elif 0x40 <= address <= 0xBF:
        carrier = (address - 0x40) >> 5
        tap = (address - 0x40) & 31
        if tap >= taps:
            raise ValueError("coefficient address beyond TAPS")
        settings["coef"][carrier][tap] = signed(data, 16)
    else:
        raise ValueError("not a setting: 0x%02x" % address)


class Lane:
    """One lane from edge 0 after its reset.

    words are the 16-bit inputs w[0], w[1], ...; loads maps (segment, J) to the register writes that take effect at
    the epoch boundary of word J. Segment 0 starts at edge 0 and every idle exit starts the next segment, whose word
    count starts again at 0.
    """

    def __init__(self, taps, words, loads=None, pre_word=IDLE_PATTERN):
        self.taps = taps
        self.words = words
        self.loads = loads or {}
        self.pre_word = pre_word
        self.settings = default_settings(taps)
        self.segment = 0
        self.sent = []          # dicts: segment, word, value, edge
        self.boundaries = []    # (segment, word, edge)
        self.samples = []       # (edge, phase, tag, s_i, s_q)
        self.outputs = []       # per CIC output: segment, k, edge, x, z, v
        self.restart()

    def restart(self):
        self.sample = 0
        self.count = 0
        self.strobes = 0
        self.output_index = 0
        self.integrator = [[0] * 4, [0] * 4]
        self.comb_line = [[[0] * DECIMATION for _ in range(4)] for _ in range(2)]
        self.nco = 0
        self.tag = 0
        self.step_schedule = []
        self.step = 0
        self.dc_acc = [0, 0]
        self.z_previous = [(0, 0), (0, 0)]
        self.loop_integrator = 0
        self.loop_value = 0
        self.theta = [0, 0, 0, 0]
        self.mixed = [[(0, 0)] * self.taps for _ in range(4)]

    def history(self, edge):
        value = 0
        for k in range(4):
            index = edge - 3 + k
            word = self.words[index] if 0 <= index < len(self.words) else self.pre_word
            value |= (word & 0xFFFF) << (16 * k)
        return value

    # CIC, INTEGRATORS AND COMBS AT THE LANE RATE

    def cic(self, samples):
        out = []
        slot = self.sample % DECIMATION
        for rail in range(2):
            value = samples[rail]
            state = self.integrator[rail]
            for stage in range(4):
                state[stage] = (state[stage] + value) % MOD26
                value = state[stage]
            for stage in range(4):
                line = self.comb_line[rail][stage]
                delayed = line[slot]
                line[slot] = value
                value = (value - delayed) % MOD26
            out.append(signed(value, 26))
        return out

    # EPOCH BOUNDARY

    def boundary(self, word, edge):
        self.boundaries.append((self.segment, word, edge))
        for address, data in self.loads.get((self.segment, word), []):
            apply_register(self.settings, address, data, self.taps)

    # ONE CIC OUTPUT

    def cic_output(self, y, edge):
        k = self.output_index
        word = k // 4
        settings = self.settings
        if k % 4 == 0 and word > 0 and word % EPOCH_WORDS == 0:
            self.boundary(word, edge)
            if settings["idle"]:
                return False

        x = [(value + 512) >> 10 for value in y]

        # dc loop
        z = [0, 0]
        for rail in range(2):
            dc = self.dc_acc[rail] >> 8
            value = saturate(x[rail] - dc, 16)
            if k < WARMUP_OUTPUTS:
                value = 0
            z[rail] = value
            update = (value * 256) >> settings["dc_shift"]
            self.dc_acc[rail] = saturate(self.dc_acc[rail] + update, 24)
        z = tuple(z)

        # timing loop
        z_minus2, z_minus1 = self.z_previous
        if not settings["tl_enable"]:
            self.loop_integrator = 0
            self.loop_value = settings["tl_step"]
        elif k >= 10 and k % 2 == 0:
            error = z_minus1[0] * (z[0] - z_minus2[0]) + z_minus1[1] * (z[1] - z_minus2[1])
            self.loop_integrator = saturate(self.loop_integrator + (error >> settings["ki_shift"]), 24)
            self.loop_value = saturate((error >> settings["kp_shift"]) + self.loop_integrator, 19)
        self.z_previous = [z_minus1, z]
        self.step_schedule.append((self.sample + LOOP_DELAY, self.loop_value))
        self.outputs.append({"segment": self.segment, "k": k, "edge": edge, "x": tuple(x), "z": z,
                             "v": self.loop_value})

        # carriers: mixer and sample memory
        for carrier in range(4):
            index = (self.theta[carrier] >> 22) & 1023
            cos_value = cosine(index)
            sin_value = sine(index)
            mixed_i = saturate((z[0] * cos_value + z[1] * sin_value + (1 << 14)) >> 15, 16)
            mixed_q = saturate((z[1] * cos_value - z[0] * sin_value + (1 << 14)) >> 15, 16)
            self.mixed[carrier] = [(mixed_i, mixed_q)] + self.mixed[carrier][:-1]
            self.theta[carrier] = (self.theta[carrier] + settings["freq"][carrier]) % MOD32

        # channel filters and word
        if k % 4 == 3:
            value = 0
            if word >= WARMUP_WORDS:
                for carrier in range(4):
                    if not (settings["carrier_enable"] >> carrier) & 1:
                        continue
                    acc_i = 0
                    acc_q = 0
                    for tap in range(self.taps):
                        mixed_i, mixed_q = self.mixed[carrier][tap]
                        coefficient = settings["coef"][carrier][tap]
                        acc_i += coefficient * mixed_i
                        acc_q += coefficient * mixed_q
                    out_i = saturate((acc_i + (1 << 14)) >> 15, 16)
                    out_q = saturate((acc_q + (1 << 14)) >> 15, 16)
                    value |= (out_i & 0xFFFF) << (32 * carrier)
                    value |= (out_q & 0xFFFF) << (32 * carrier + 16)
            self.sent.append({"segment": self.segment, "word": word, "value": value, "edge": edge})
        self.output_index += 1
        return True

    # CYCLE LOOP

    def strobe_due(self, advance):
        before = self.count
        self.count += advance
        return self.count // DECIMATION > before // DECIMATION

    def run(self, edges):
        idle = False
        for edge in range(edges):
            if idle:
                # the sequencer keeps counting, one per cycle and without tags
                if self.strobe_due(1):
                    self.strobes += 1
                    k = self.strobes - 1
                    word = k // 4
                    if k % 4 == 0 and word % EPOCH_WORDS == 0:
                        self.boundary(word, edge)
                        if not self.settings["idle"]:
                            self.segment += 1
                            self.restart()
                            idle = False
                continue

            phase = self.nco >> 20
            sample_i, sample_q = first_stage(self.history(edge), phase)
            self.samples.append((edge, phase, self.tag, sample_i, sample_q))
            y = self.cic((sample_i, sample_q))
            advance = 1
            if self.tag > 0:
                advance = 0
            elif self.tag < 0:
                advance = 2
            if self.strobe_due(advance):
                self.strobes += 1
                if not self.cic_output(y, edge):
                    idle = True
                    continue
            while self.step_schedule and self.step_schedule[0][0] <= self.sample:
                self.step = self.step_schedule.pop(0)[1]
            total = self.nco + self.step
            self.tag = 1 if total >= MOD24 else (-1 if total < 0 else 0)
            self.nco = total % MOD24
            self.sample += 1
        return self.sent
