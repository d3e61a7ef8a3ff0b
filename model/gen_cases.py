#!/usr/bin/env python3
import argparse
import math
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jig_model as jig

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Register writes must be far enough apart for the testbench to place each
# one on its own cfg_clk edge, counting both channels together.
WRITE_SPACING = 32
FIRST_WRITE_WORD = 33


# TABLES

def random_words(seed, count):
    state = seed
    words = []
    while len(words) < count:
        block = jig.noise_words(state)
        words.extend(block)
        state = block
    return words[:count]


def distinct_bytes(word):
    return word + 1 if (word & 0xFF) == (word >> 8) else word


def cubic_lin(gain, linear, offset):
    table = []
    for i in range(1024):
        u = (i - 512) / 512
        table.append(distinct_bytes(round(32768 + offset + gain * (linear * u + (1 - linear) * u ** 3))))
    assert all(0 <= a < b <= 0xFFFF for a, b in zip(table, table[1:]))
    return table


def random_lin(seed):
    table = []
    for word in random_words(seed, 1024):
        word &= 0xFFFF
        if (word & 0xFF) == (word >> 8):
            word ^= 0x5A
        table.append(word)
    return table


def clipped_sine_table():
    """Sine at 1.25 of full scale, clipped, with slopes that overshoot 65535."""
    raw = [round(1.25 * 65535 * math.sin(math.pi * i / 512)) for i in range(257)]
    table = []
    for i in range(256):
        sine = min(65535, raw[i])
        slope = max(0, min(0xFFFF, raw[i + 1] - sine))
        table.append((slope << 16) | sine)
    return table


USUAL_SINE = jig.usual_sine_table()
CLIPPED_SINE = clipped_sine_table()
RANDOM_SINE = random_words((0x2545F491, 0x9E3779B9, 0x6A09E667, 0xBB67AE85), 256)
LIN_0 = cubic_lin(28000, 0.8, 0)
LIN_1 = cubic_lin(30000, 0.7, -600)
LIN_RANDOM_0 = random_lin((0x3C6EF372, 0xA54FF53A, 0x510E527F, 0x9B05688C))
LIN_RANDOM_1 = random_lin((0x1F83D9AB, 0x5BE0CD19, 0xCBBB9D5D, 0x629A292A))


# CASES

def ctrl(tone_en, noise_en=False):
    return jig.ON | (jig.NOISE_EN if noise_en else 0) | (tone_en << jig.TONE_EN_SHIFT)


@dataclass
class Setup:
    words: int
    tones: list                      # (INC, START, AMP) per tone, up to three
    tone_en: int = 0b111
    noise_en: bool = False
    scale: int = 0
    biquad: tuple = (1024, 0, 0, 0, 0)    # B0, B1, B2, A1, A2
    seed: tuple = jig.DEFAULT_SEED
    sine_a: list = field(default_factory=lambda: USUAL_SINE)
    sine_b: list = field(default_factory=lambda: USUAL_SINE)
    lin: list = field(default_factory=lambda: LIN_0)
    restarts: list = field(default_factory=list)     # (word, tone mask)
    writes: list = field(default_factory=list)       # (word, offset, data)

    def registers(self, ntones):
        registers = {
            jig.CTRL: ctrl(self.tone_en, self.noise_en),
            jig.NOISE_SCALE: self.scale,
        }
        for offset, value in zip((jig.B0, jig.B1, jig.B2, jig.A1, jig.A2), self.biquad):
            registers[offset] = value & 0xFFF
        for offset, value in zip(jig.SEED, self.seed):
            registers[offset] = value
        for t, (inc, start, amp) in enumerate(self.tones[:ntones]):
            registers[jig.inc_offset(t)] = inc
            registers[jig.start_offset(t)] = start
            registers[jig.amp_offset(t)] = amp
        return registers

    def events(self, ntones):
        fields = jig.channel_fields(ntones)
        restarts = {}
        for word, mask in self.restarts:
            mask &= (1 << ntones) - 1
            if mask:
                restarts[word] = mask
        writes = {}
        for word, offset, data in self.writes:
            if offset in fields:
                writes.setdefault(word, []).append((offset, data & fields[offset][2]))
        return restarts, writes


def coefficient(value):
    return round(value * 1024)


def workload():
    first = Setup(
        words=3000,
        tones=[(0x0147AE14, 0x00000000, 0x3000),
               (0x0A3D70A4, 0x40000000, 0x2000),
               (0x2E8BA2E9, 0x9E3779B9, 0x1800)],
        noise_en=True, scale=0x4000,
        biquad=(256, 512, 256, coefficient(-1.17), coefficient(0.44)),
        seed=(0x12345678, 0x9ABCDEF0, 0x0F1E2D3C, 0x4B5A6978),
        lin=LIN_0,
        restarts=[(100, 0b001), (101, 0b001), (250, 0b011), (700, 0b111),
                  (701, 0b100), (1500, 0b010), (2222, 0b111), (2999, 0b001)],
    )
    second = Setup(
        words=3000,
        tones=[(0x00C49BA6, 0x12345678, 0x4000),
               (0x051EB852, 0xC0000000, 0x1000),
               (0x1999999A, 0x7FFFFFFF, 0x2800)],
        noise_en=True, scale=0x6000,
        biquad=(1024, -2048, 1024, coefficient(-1.5), coefficient(0.625)),
        lin=LIN_1,
        restarts=[(77, 0b010), (400, 0b001), (401, 0b011), (402, 0b001),
                  (1100, 0b010), (1800, 0b100)],
        # tone 1 is restarted at word 1100 while it is disabled
        writes=[(1001, jig.CTRL, ctrl(0b101, True)),
                (1201, jig.CTRL, ctrl(0b111, True))],
    )
    return [first, second]


def biquad_resonant():
    resonant = (1024, 0, 0, -1997, 983)
    first = Setup(
        words=2500, tones=[(0, 0, 0)] * 3, tone_en=0,
        noise_en=True, scale=0xFFFF, biquad=resonant,
        lin=LIN_0,
        # output register gated while the state keeps running
        writes=[(1201, jig.CTRL, ctrl(0)), (1601, jig.CTRL, ctrl(0, True))],
    )
    second = Setup(
        words=2500,
        tones=[(0x00A3D70A, 0x00000000, 0x2000),
               (0x01F7CED9, 0x20000000, 0x2000),
               (0x0346DC5D, 0xE0000000, 0x2000)],
        noise_en=True, scale=0xFFFF, biquad=(512, 0, 0, -1997, 983),
        seed=(0xCAFEF00D, 0x8BADF00D, 0x0DEFACED, 0xFEEDC0DE),
        lin=LIN_RANDOM_1,
    )
    return [first, second]


def seed_zero():
    tones = [(0x028F5C29, 0, 0x0800), (0x0624DD2F, 0x40000000, 0x0800), (0, 0, 0)]
    first = Setup(words=1200, tones=tones, tone_en=0b011, noise_en=True, scale=0xFFFF,
                  seed=(0, 0, 0, 0), lin=LIN_0)
    # one non-zero word is a valid seed and must not be replaced
    second = Setup(words=1200, tones=tones, tone_en=0b001, noise_en=True, scale=0xFFFF,
                   seed=(0, 0, 0, 0xDEADBEEF), lin=LIN_1)
    return [first, second]


def tone_switch():
    tones = [(0x0083126F, 0x00000000, 0x5000),
             (0x0218DEF4, 0x55555555, 0x4000),
             (0x04189375, 0xAAAAAAAA, 0x3000)]
    first = Setup(
        words=2000, tones=tones, tone_en=0b011, noise_en=True, scale=0x8000,
        biquad=(coefficient(0.5), coefficient(0.5), 0, 0, 0), lin=LIN_0,
        restarts=[(300, 0b100), (1100, 0b111)],
        writes=[(65, jig.CTRL, ctrl(0b001, True)),
                (201, jig.CTRL, ctrl(0b111, False)),
                (403, jig.CTRL, ctrl(0b010, True)),
                (605, jig.CTRL, ctrl(0b000, False)),
                (807, jig.CTRL, ctrl(0b111, True)),
                (1009, jig.CTRL, ctrl(0b101, True)),
                (1401, jig.CTRL, ctrl(0b110, False))],
    )
    second = Setup(
        words=2000, tones=tones[::-1], tone_en=0b000, noise_en=False, scale=0xC000,
        biquad=(coefficient(1.0), 0, 0, coefficient(-0.5), 0), lin=LIN_1,
        restarts=[(150, 0b001), (151, 0b010)],
        writes=[(133, jig.CTRL, ctrl(0b001, False)),
                (335, jig.CTRL, ctrl(0b011, True)),
                (537, jig.CTRL, ctrl(0b100, True)),
                (739, jig.CTRL, ctrl(0b111, False)),
                (941, jig.CTRL, ctrl(0b000, True)),
                (1143, jig.CTRL, ctrl(0b111, True))],
    )
    return [first, second]


def live_write():
    first = Setup(
        words=2000,
        tones=[(0x0147AE14, 0x10000000, 0x6000),
               (0x03333333, 0x00000000, 0x3000),
               (0x00418937, 0x80000000, 0x2000)],
        noise_en=True, scale=0x3000,
        biquad=(coefficient(0.75), coefficient(0.25), 0, coefficient(-0.9), coefficient(0.3)),
        lin=LIN_0,
        # START changes between the restarts of words 300 and 301
        restarts=[(300, 0b001), (301, 0b001), (902, 0b110)],
        writes=[(101, jig.inc_offset(0), 0x0624DD2F),
                (301, jig.start_offset(0), 0xC0000000),
                (501, jig.amp_offset(1), 0x7FFF),
                (701, jig.NOISE_SCALE, 0xFFFF),
                (901, jig.start_offset(2), 0x40000000),
                (1101, jig.B0, coefficient(-1.25)),
                (1301, jig.A1, coefficient(-1.6)),
                (1501, jig.A2, coefficient(0.8)),
                (1701, jig.inc_offset(1), 0)],
    )
    second = Setup(
        words=2000,
        tones=[(0x00D1B717, 0x00000000, 0x4000),
               (0x0A3D70A4, 0x30000000, 0x1800),
               (0x0147AE14, 0xF0000000, 0x1800)],
        noise_en=True, scale=0x2000,
        biquad=(coefficient(1.0), 0, 0, 0, 0),
        seed=(0x01234567, 0x89ABCDEF, 0xFEDCBA98, 0x76543210),
        lin=LIN_1,
        restarts=[(1000, 0b111)],
        writes=[(165, jig.amp_offset(0), 0xFFFF),
                (365, jig.B1, coefficient(0.5)),
                (565, jig.B2, coefficient(-0.5)),
                (765, jig.inc_offset(2), 0xF0000000),
                (965, jig.start_offset(1), 0x12345678),
                (1165, jig.NOISE_SCALE, 0),
                (1365, jig.NOISE_SCALE, 0x9000),
                (1565, jig.amp_offset(2), 0)],
    )
    return [first, second]


def saturate():
    # Codes clip at both ends only with three tones, because two tones and noise reach about 385 codes
    in_phase = [(0x00418937, 0x00000000, 0xFFFF)] * 3
    first = Setup(
        words=2000, tones=in_phase, noise_en=True, scale=0xFFFF,
        biquad=(2047, 2047, 2047, 0, 0), lin=LIN_0,
        restarts=[(1500, 0b111)],
    )
    second = Setup(
        words=2000, tones=[(0x0020C49C, 0x80000000, 0xFFFF)] * 3,
        noise_en=True, scale=0xFFFF, biquad=(1024, 0, 0, -1997, 983),
        seed=(0x00000001, 0x00000002, 0x00000003, 0x00000004),
        sine_a=CLIPPED_SINE, sine_b=CLIPPED_SINE, lin=LIN_RANDOM_0,
    )
    return [first, second]


def single_tone(top=1):
    first = Setup(words=1024, tones=[(0x04000000, 0, 0x8000), (0, 0, 0), (0, 0, 0)],
                  tone_en=0b001, lin=LIN_0)
    # the second channel uses its highest tone
    tones = [(0, 0, 0)] * 3
    tones[top] = (0x028F5C29, 0x20000000, 0xFFFF)
    second = Setup(words=1024, tones=tones, tone_en=1 << top, lin=LIN_1)
    return [first, second]


def fold_edges():
    first = Setup(
        words=1024,
        tones=[(0x01000000, 0x00000000, 0xFFFF),
               (0x00FFF000, 0xFFFFF000, 0xA000),
               (0x80001001, 0x3FFFEFFF, 0x7000)],
        sine_a=RANDOM_SINE, sine_b=USUAL_SINE, lin=LIN_RANDOM_0,
    )
    second = Setup(
        words=1024,
        tones=[(0xFFC01001, 0x00000FFF, 0xFFFF),
               (0x40000000, 0x3FFFFFFF, 0xC000),
               (0x00401000, 0xC0000000, 0x8000)],
        sine_a=USUAL_SINE, sine_b=RANDOM_SINE, lin=LIN_RANDOM_1,
        restarts=[(511, 0b011), (512, 0b110)],
    )
    return [first, second]


CASES = {
    "workload": workload,
    "biquad_resonant": biquad_resonant,
    "seed_zero": seed_zero,
    "tone_switch": tone_switch,
    "live_write": live_write,
    "saturate": saturate,
    "single_tone": single_tone,
    "fold_edges": fold_edges,
}


# OUTPUT

def cfg_lines(setups, ntones):
    lines = []
    for channel, setup in enumerate(setups):
        base = jig.table_base(channel)
        lines += [(base + jig.LIN_WINDOW + 4 * i, word) for i, word in enumerate(setup.lin)]
        lines += [(base + jig.SINE_A_WINDOW + 4 * i, word) for i, word in enumerate(setup.sine_a)]
        if ntones == 3:
            lines += [(base + jig.SINE_B_WINDOW + 4 * i, word) for i, word in enumerate(setup.sine_b)]
    for channel, setup in enumerate(setups):
        registers = setup.registers(ntones)
        for offset in sorted(jig.channel_fields(ntones)):
            if offset != jig.CTRL:
                lines.append((jig.channel_base(channel) + offset, registers[offset]))
    for channel, setup in enumerate(setups):
        lines.append((jig.channel_base(channel) + jig.CTRL, setup.registers(ntones)[jig.CTRL]))
    return ["%04X%08X" % item for item in lines] + ["FFFF00000000"]


def event_lines(setups, ntones):
    events = []
    for channel, setup in enumerate(setups):
        restarts, writes = setup.events(ntones)
        for word, mask in restarts.items():
            events.append((word, channel, 1, 0, mask))
        for word, items in writes.items():
            for offset, data in items:
                events.append((word, channel, 2, jig.channel_base(channel) + offset, data))
    events.sort()
    lines = ["%X%X%06X%04X%08X" % (kind, channel, word, addr, data)
             for word, channel, kind, addr, data in events]
    return lines + ["F0000000000000000000"]


def check_events(name, setups, ntones):
    write_words = []
    for setup in setups:
        restarts, writes = setup.events(ntones)
        assert all(0 < word < setup.words for word in restarts), name
        for word in writes:
            assert word % 2 == 1 and FIRST_WRITE_WORD <= word < setup.words, (name, word)
            assert len(writes[word]) == 1, (name, word)
        write_words += list(writes)
    write_words.sort()
    assert all(b - a >= WRITE_SPACING for a, b in zip(write_words, write_words[1:])), name


def expected_words(setup, ntones):
    channel = jig.Channel(ntones, setup.registers(ntones), setup.sine_a, setup.lin, setup.sine_b)
    restarts, writes = setup.events(ntones)
    return channel.run(setup.words, restarts, writes)


def build(name, ntones):
    setups = CASES[name](ntones - 1) if name == "single_tone" else CASES[name]()
    check_events(name, setups, ntones)
    return setups


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(out_dir, ntones):
    summary = []
    for name in CASES:
        setups = build(name, ntones)
        case_dir = os.path.join(out_dir, name)
        os.makedirs(case_dir, exist_ok=True)
        write_lines(os.path.join(case_dir, "cfg.hex"), cfg_lines(setups, ntones))
        write_lines(os.path.join(case_dir, "events.hex"), event_lines(setups, ntones))
        write_lines(os.path.join(case_dir, "ntones.hex"), ["%X" % ntones])
        for channel, setup in enumerate(setups):
            words = expected_words(setup, ntones)
            lines = ["%08X" % len(words)] + ["%08X" % word for word in words]
            write_lines(os.path.join(case_dir, "ch%d.hex" % channel), lines)
        summary.append((name, [setup.words for setup in setups]))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every case.")
    parser.add_argument("--ntones", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    args = parser.parse_args()
    for name, words in generate(args.out, args.ntones):
        print("%-16s %s words" % (name, " + ".join(str(count) for count in words)))


if __name__ == "__main__":
    main()
