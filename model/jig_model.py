import math

MASK32 = 0xFFFFFFFF
DEFAULT_SEED = (0x075BCD15, 0x159A55E5, 0x1F123BB5, 0x05491333)

# REGISTER MAP

ID = 0x0000
STATUS = 0x0004

CTRL = 0x00
NOISE_SCALE = 0x04
B0 = 0x08
B1 = 0x0C
B2 = 0x10
A1 = 0x14
A2 = 0x18
SEED = (0x20, 0x24, 0x28, 0x2C)

LIN_WINDOW = 0x0000
SINE_A_WINDOW = 0x1000
SINE_B_WINDOW = 0x1400

ON = 1 << 0
NOISE_EN = 1 << 1
TONE_EN_SHIFT = 4


def inc_offset(tone):
    return 0x40 + 0x10 * tone


def start_offset(tone):
    return 0x44 + 0x10 * tone


def amp_offset(tone):
    return 0x48 + 0x10 * tone


def channel_base(channel):
    return 0x0100 + 0x0100 * channel


def table_base(channel):
    return 0x4000 + 0x2000 * channel


def id_value(ntones):
    return 0x4A494710 | ntones


def channel_fields(ntones):
    """Offset -> (name, reset value, writable bits) of one channel's registers."""
    tone_mask = ((1 << ntones) - 1) << TONE_EN_SHIFT
    fields = {
        CTRL: ("CTRL", 0, ON | NOISE_EN | tone_mask),
        NOISE_SCALE: ("NOISE_SCALE", 0, 0xFFFF),
        B0: ("B0", 0x400, 0xFFF),
        B1: ("B1", 0, 0xFFF),
        B2: ("B2", 0, 0xFFF),
        A1: ("A1", 0, 0xFFF),
        A2: ("A2", 0, 0xFFF),
    }
    for k, offset in enumerate(SEED):
        fields[offset] = ("SEED%d" % k, DEFAULT_SEED[k], MASK32)
    for t in range(ntones):
        fields[inc_offset(t)] = ("INC%d" % t, 0, MASK32)
        fields[start_offset(t)] = ("START%d" % t, 0, MASK32)
        fields[amp_offset(t)] = ("AMP%d" % t, 0, 0xFFFF)
    return fields


def channel_defaults(ntones):
    return {offset: reset for offset, (_, reset, _) in channel_fields(ntones).items()}


def write_register(registers, ntones, offset, data):
    fields = channel_fields(ntones)
    if offset not in fields:
        raise ValueError("offset 0x%02X is not mapped with NTONES = %d" % (offset, ntones))
    registers[offset] = data & fields[offset][2]


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def fold(phase):
    quadrant = (phase >> 30) & 3
    folded = phase & 0x3FFFFFFF
    if quadrant & 1:
        folded ^= 0x3FFFFFFF
    return quadrant, (folded >> 22) & 0xFF, (folded >> 12) & 0x3FF


def interpolate(entry, frac):
    sine = entry & 0xFFFF
    slope = (entry >> 16) & 0xFFFF
    return min(65535, sine + ((slope * frac) >> 10))


def tone_product(quadrant, magnitude, amplitude):
    value = -magnitude if quadrant >= 2 else magnitude
    return (value * amplitude) >> 17


def xorshift_step(state):
    x, y, z, w = state
    t = (x ^ (x << 11)) & MASK32
    return (y, z, w, w ^ (w >> 19) ^ t ^ (t >> 8))


def noise_words(state):
    """Four steps; returns the four new w words, which are also the next state."""
    words = []
    for _ in range(4):
        state = xorshift_step(state)
        words.append(state[3])
    return tuple(words)


def noise_sum(words):
    return sum(signed(word >> 16, 16) for word in words)


def start_seed(registers):
    seed = tuple(registers[offset] for offset in SEED)
    return DEFAULT_SEED if seed == (0, 0, 0, 0) else seed


def modulate(x, r1, r2):
    """One word of the error-feedback modulator: (code0, code1, r1 next, r2 next)."""
    va = x + 2 * r1 - r2
    ra = va & 0xFF
    vb = x + 2 * ra - r1
    rb = vb & 0xFF
    return clamp(va >> 8, -512, 511), clamp(vb >> 8, -512, 511), rb, ra


# TABLES

def usual_sine_table():
    sine = [round(65535 * math.sin(math.pi * i / 512)) for i in range(256)] + [65535]
    return [((sine[i + 1] - sine[i]) << 16) | sine[i] for i in range(256)]


def lin_word(table, code):
    return table[code + 512] & 0xFFFF


# CHANNEL

class Channel:
    """One channel, advanced one word clock edge at a time from its start edge.

    Edge e (counted from the start edge) is E1 of word e.  Configuration
    writes are applied after the transfers of the edge at which the
    register changes, so every transfer at a later edge sees the new value.
    """

    def __init__(self, ntones, registers, sine_a, lin, sine_b=None):
        self.ntones = ntones
        self.cfg = channel_defaults(ntones)
        for offset, data in registers.items():
            write_register(self.cfg, ntones, offset, data)
        self.tables = [sine_a, sine_a, sine_b][:ntones]
        self.lin = lin

        # valid flags v1..v8
        self.valid = [0] * 9

        # tone path
        self.phase = [0] * ntones
        self.q1 = [0] * ntones
        self.idx1 = [0] * ntones
        self.frac1 = [0] * ntones
        self.en1 = 0
        self.entry2 = [0] * ntones
        self.q2 = [0] * ntones
        self.frac2 = [0] * ntones
        self.en2 = 0
        self.mag3 = [0] * ntones
        self.q3 = [0] * ntones
        self.en3 = 0
        self.tone4 = [0] * ntones
        self.x5 = 0
        self.code6 = (0, 0)
        self.r1 = 0
        self.r2 = 0
        self.addr7 = (512, 512)
        self.dl8 = 0

        # noise path
        self.state = DEFAULT_SEED
        self.S = 0
        self.U = 0
        self.f = 0
        self.u1 = 0
        self.u2 = 0
        self.p = 0
        self.s = 0
        self.out = 0

        self.edge = -1

    def coefficient(self, offset):
        return signed(self.cfg[offset], 12)

    def biquad_output(self, accumulator, noise_en):
        return clamp(accumulator >> 10, -32768, 32767) if noise_en else 0

    def clock(self, restart_mask=0):
        """One word clock edge with on_w = 1."""
        self.edge += 1
        start = self.edge == 0
        cfg = self.cfg
        ctrl = cfg[CTRL]
        v = self.valid

        # E8 output register
        if v[7]:
            a0, a1 = self.addr7
            dl8 = (lin_word(self.lin, a1 - 512) << 16) | lin_word(self.lin, a0 - 512)
        else:
            dl8 = 0

        # E7 linearizer address
        addr7 = (self.code6[0] + 512, self.code6[1] + 512)

        # E6 modulator
        if v[5]:
            code0, code1, r1, r2 = modulate(self.x5, self.r1, self.r2)
            code6 = (code0, code1)
        else:
            code6, r1, r2 = self.code6, 0, 0

        # E5 sum
        x5 = sum(self.tone4) + self.out

        # E4 tone product
        tone4 = [
            tone_product(self.q3[t], self.mag3[t], cfg[amp_offset(t)]) if self.en3 >> t & 1 else 0
            for t in range(self.ntones)
        ]

        # E3 interpolation
        mag3 = [interpolate(self.entry2[t], self.frac2[t]) for t in range(self.ntones)]

        # E2 sine SRAM read
        entry2 = [self.tables[t][self.idx1[t]] for t in range(self.ntones)]

        # E1 phase and fold
        phase = []
        for t in range(self.ntones):
            if start or restart_mask >> t & 1:
                phase.append(cfg[start_offset(t)])
            else:
                phase.append((self.phase[t] + cfg[inc_offset(t)]) & MASK32)
        folded = [fold(value) for value in phase]
        en1 = (ctrl >> TONE_EN_SHIFT) & ((1 << self.ntones) - 1)

        # NOISE PATH
        if start:
            state = start_seed(cfg)
            S = U = f = u1 = u2 = p = s = out = 0
        else:
            state = noise_words(self.state)
            S = noise_sum(state)
            U = (self.S * cfg[NOISE_SCALE]) >> 18
            f = (self.coefficient(B0) * self.U + self.coefficient(B1) * self.u1
                 + self.coefficient(B2) * self.u2)
            u1 = self.U
            u2 = self.u1
            p = self.f - self.coefficient(A2) * self.s
            accumulator = self.p - self.coefficient(A1) * self.s
            s = clamp(accumulator >> 10, -32768, 32767)
            out = self.biquad_output(accumulator, ctrl & NOISE_EN)

        # REGISTER UPDATE
        self.valid = [0, 1] + v[1:8]
        self.dl8 = dl8
        self.addr7 = addr7
        self.code6, self.r1, self.r2 = code6, r1, r2
        self.x5 = x5
        self.tone4 = tone4
        self.mag3, self.q3, self.en3 = mag3, self.q2, self.en2
        self.entry2, self.q2, self.frac2, self.en2 = entry2, self.q1, self.frac1, self.en1
        self.phase = phase
        self.q1 = [item[0] for item in folded]
        self.idx1 = [item[1] for item in folded]
        self.frac1 = [item[2] for item in folded]
        self.en1 = en1
        self.state, self.S, self.U = state, S, U
        self.f, self.u1, self.u2, self.p = f, u1, u2, p
        self.s, self.out = s, out

    def run(self, count, restarts=None, writes=None, trace=None):
        """Words 0..count-1 as seen on dl_chN_data.

        restarts: {word: tone mask}.  writes: {word: [(offset, data), ...]},
        each used from that word on.  trace, if given, is a dict that gets
        per-word lists x, code0, code1 and per-edge lists s, out.
        """
        restarts = restarts or {}
        writes = writes or {}
        words = []
        for edge in range(count + 7):
            self.clock(restarts.get(edge, 0))
            for offset, data in writes.get(edge + 1, ()):
                write_register(self.cfg, self.ntones, offset, data)
            if trace is not None:
                trace.setdefault("s", []).append(self.s)
                trace.setdefault("out", []).append(self.out)
                if self.valid[5]:
                    trace.setdefault("x", []).append(self.x5)
                if self.valid[6]:
                    trace.setdefault("code0", []).append(self.code6[0])
                    trace.setdefault("code1", []).append(self.code6[1])
            if self.valid[8]:
                words.append(self.dl8)
        return words[:count]


# CHECKING

def compare_words(expected, actual):
    """Mismatches as (word, expected, actual); a missing word reads as None."""
    mismatches = []
    for word in range(max(len(expected), len(actual))):
        want = expected[word] if word < len(expected) else None
        got = actual[word] if word < len(actual) else None
        if want != got:
            mismatches.append((word, want, got))
    return mismatches


def read_words(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise ValueError("%s: count %d, %d words" % (path, count, len(words)))
    return words
