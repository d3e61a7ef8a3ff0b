import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import jig_model as jig

SINE = jig.usual_sine_table()
LIN = list(range(1024))


def tone_channel(ntones=1, tone=(0x01000000, 0, 0x8000), tone_en=1, **registers):
    settings = {jig.CTRL: jig.ON | (tone_en << jig.TONE_EN_SHIFT),
                jig.inc_offset(0): tone[0], jig.start_offset(0): tone[1], jig.amp_offset(0): tone[2]}
    settings.update(registers)
    return jig.Channel(ntones, settings, SINE, LIN, SINE)


def noise_channel(ntones, setup):
    return jig.Channel(ntones, setup.registers(ntones), setup.sine_a, setup.lin, setup.sine_b)


# REGISTER MAP

def test_register_defaults():
    defaults = jig.channel_defaults(2)
    assert defaults[jig.B0] == 0x400
    assert [defaults[offset] for offset in jig.SEED] == [0x075BCD15, 0x159A55E5, 0x1F123BB5, 0x05491333]
    assert jig.amp_offset(2) not in defaults
    assert jig.id_value(3) == 0x4A494713
    assert jig.channel_base(1) + jig.A2 == 0x0218
    assert jig.table_base(1) + jig.SINE_B_WINDOW == 0x7400


def test_unlisted_bits_ignored():
    registers = jig.channel_defaults(2)
    jig.write_register(registers, 2, jig.CTRL, 0xFFFFFFFF)
    jig.write_register(registers, 2, jig.A1, 0xFFFFF830)
    assert registers[jig.CTRL] == 0x33
    assert registers[jig.A1] == 0x830


# TONE

def test_fold_per_quadrant():
    assert jig.fold(0x12345678) == (0, 72, 837)
    assert jig.fold(0x6ABCDEF0) == (1, 85, 50)
    assert jig.fold(0x9E3779B9) == (2, 120, 887)
    assert jig.fold(0xC0001000) == (3, 255, 1022)
    assert jig.fold(0x40000000) == (1, 255, 1023)
    assert jig.fold(0x80000000) == (2, 0, 0)


def test_interpolation_and_product():
    # sine[72] = 28020, slope 363, frac 837: 28020 + 296
    assert jig.interpolate(SINE[72], 837) == 28316
    assert jig.tone_product(0, 28316, 0x8000) == 7079
    assert jig.interpolate(SINE[85], 50) == 32667
    assert jig.tone_product(1, 32667, 0xFFFF) == 16333
    assert jig.interpolate(SINE[120], 887) == 44268
    assert jig.tone_product(2, 44268, 0x8000) == -11067
    assert jig.interpolate(SINE[255], 1022) == 65534
    assert jig.tone_product(3, 65534, 0xFFFF) == -32767


def test_interpolation_limit():
    entry = (0xFFFF << 16) | 65000
    assert jig.interpolate(entry, 1023) == 65535
    assert jig.tone_product(3, 65535, 0xFFFF) == -32768
    assert jig.tone_product(0, 65535, 0xFFFF) == 32767


def test_usual_table():
    assert SINE[0] == 402 << 16
    assert SINE[255] & 0xFFFF == 65534 and SINE[255] >> 16 == 1


# NOISE

def test_xorshift_published_sequence():
    assert jig.noise_words(jig.DEFAULT_SEED) == (3701687786, 458299110, 2500872618, 3633119408)


def test_noise_sum_and_scale():
    words = (0x80000000, 0x7FFF0000, 0xFFFF1234, 0x00010000)
    assert jig.noise_sum(words) == -32768 + 32767 - 1 + 1
    total = -4 * 32768
    assert (total * 0xFFFF) >> 18 == -32768
    assert ((4 * 32767) * 0xFFFF) >> 18 == 32766


def test_seed_zero_replaced():
    zero = {offset: 0 for offset in jig.SEED}
    assert jig.start_seed(zero) == jig.DEFAULT_SEED
    partial = dict(zero)
    partial[jig.SEED[3]] = 0xDEADBEEF
    assert jig.start_seed(partial) == (0, 0, 0, 0xDEADBEEF)

    setup = gen_cases.Setup(words=200, tones=[], tone_en=0, noise_en=True, scale=0xFFFF)
    default_words = noise_channel(2, setup).run(200)
    setup.seed = (0, 0, 0, 0)
    assert noise_channel(2, setup).run(200) == default_words
    setup.seed = (0, 0, 0, 0xDEADBEEF)
    assert noise_channel(2, setup).run(200) != default_words


def test_first_noise_reaches_word_two():
    setup = gen_cases.Setup(words=8, tones=[], tone_en=0, noise_en=True, scale=0xFFFF)
    trace = {}
    noise_channel(2, setup).run(8, trace=trace)
    assert trace["x"][0] == 0 and trace["x"][1] == 0 and trace["x"][2] != 0
    assert trace["x"][:8] == trace["out"][3:11]


def test_biquad_matches_recursion():
    setup = gen_cases.biquad_resonant()[0]
    setup.writes = []
    edges = 600
    trace = {}
    noise_channel(2, setup).run(edges - 7, trace=trace)
    b0, b1, b2, a1, a2 = setup.biquad

    # S after edge e, from the seed
    sums = [0]
    state = jig.start_seed(setup.registers(2))
    for _ in range(edges):
        state = jig.noise_words(state)
        sums.append(jig.noise_sum(state))
    scaled = [0] + [(value * setup.scale) >> 18 for value in sums[:-1]]

    def at(sequence, index):
        return sequence[index] if index >= 0 else 0

    forward = [b0 * at(scaled, e - 1) + b1 * at(scaled, e - 2) + b2 * at(scaled, e - 3) if e else 0
               for e in range(edges)]
    state_out = [0, 0]
    for e in range(2, edges):
        total = at(forward, e - 2) - a2 * at(state_out, e - 2) - a1 * state_out[e - 1]
        state_out.append(jig.clamp(total >> 10, -32768, 32767))
    assert trace["s"] == state_out[:len(trace["s"])]


def test_biquad_range_three_tones():
    for setup in gen_cases.biquad_resonant() + gen_cases.saturate():
        trace = {}
        noise_channel(3, setup).run(setup.words, *setup.events(3), trace=trace)
        for name in ("s", "out"):
            assert min(trace[name]) == -32768 and max(trace[name]) == 32767
        assert -131072 <= min(trace["x"]) and max(trace["x"]) <= 131071


# MODULATOR

def test_residual_recursion():
    assert jig.modulate(300, 0, 0) == (1, 1, 132, 44)
    assert jig.modulate(300, 132, 44) == (2, 0, 184, 8)
    assert jig.modulate(-1, 0, 0) == (-1, 1, 253, 255)
    # saturation leaves the residuals alone
    assert jig.modulate(131065, 255, 0) == (511, 511, 232, 247)


def test_noise_shaping_tracks_sum():
    setup = gen_cases.workload()[0]
    trace = {}
    noise_channel(2, setup).run(setup.words, *setup.events(2), trace=trace)
    r1 = r2 = 0
    codes_total = samples_total = 0
    for x in trace["x"][:setup.words]:
        code0, code1, r1, r2 = jig.modulate(x, r1, r2)
        codes_total += 256 * (code0 + code1)
        samples_total += 2 * x
        assert abs(codes_total - samples_total) <= 255
    assert codes_total - samples_total == r2 - r1
    assert trace["code0"][:setup.words] == [jig.modulate(*args)[0] for args in
                                            modulator_inputs(trace["x"][:setup.words])]


def modulator_inputs(samples):
    r1 = r2 = 0
    inputs = []
    for x in samples:
        inputs.append((x, r1, r2))
        _, _, r1, r2 = jig.modulate(x, r1, r2)
    return inputs


def test_output_word_order():
    channel = tone_channel(tone=(0, 0x40000000, 0xFFFF))
    lin = [0x0100 + code for code in range(1024)]
    channel.lin = lin
    words = channel.run(16)
    # x = 32766 with zero residuals gives codes 127 and 129
    assert words[0] == (lin[129 + 512] << 16) | lin[127 + 512]


# REGISTER TIMING AND RESTARTS

def test_amp_write_used_at_e4():
    old = tone_channel(tone=(0x00800000, 0x20000000, 0x4000))
    new = tone_channel(tone=(0x00800000, 0x20000000, 0x7000))
    live = tone_channel(tone=(0x00800000, 0x20000000, 0x4000))
    runs = []
    for channel, writes in ((old, None), (new, None), (live, {101: [(jig.amp_offset(0), 0x7000)]})):
        trace = {}
        channel.run(200, writes=writes, trace=trace)
        runs.append(trace["x"])
    assert runs[2][:98] == runs[0][:98]
    assert runs[2][98:200] == runs[1][98:200]
    assert runs[0][97] != runs[1][97]


def test_tone_enable_travels_with_word():
    trace = {}
    channel = tone_channel(tone=(0x00800000, 0x20000000, 0x4000))
    channel.run(200, writes={101: [(jig.CTRL, jig.ON)]}, trace=trace)
    assert trace["x"][100] != 0
    assert trace["x"][101:200] == [0] * 99


def test_consecutive_restarts():
    trace = {}
    channel = tone_channel(tone=(0x01234567, 0x2468ACE0, 0x6000))
    channel.run(200, restarts={100: 1, 101: 1}, trace=trace)
    x = trace["x"]
    assert x[100] == x[101] == x[0]
    assert x[102] == x[1]


def test_restart_uses_start_of_its_edge():
    trace = {}
    channel = tone_channel(tone=(0x01234567, 0x10000000, 0x6000))
    channel.run(400, restarts={300: 1, 301: 1},
                writes={301: [(jig.start_offset(0), 0x50000000)]}, trace=trace)
    x = trace["x"]
    assert x[300] == x[0]
    assert x[301] != x[0]
    assert x[301] == jig.tone_product(*magnitude(0x50000000), 0x6000)


def magnitude(phase):
    quadrant, index, frac = jig.fold(phase)
    return quadrant, jig.interpolate(SINE[index], frac)


# CHECKER AND A BROKEN VARIANT

def test_checker_reports_corruption():
    setup = gen_cases.single_tone()[0]
    expected = gen_cases.expected_words(setup, 2)
    assert jig.compare_words(expected, list(expected)) == []
    corrupted = list(expected)
    corrupted[17] ^= 0x00010000
    assert jig.compare_words(corrupted, expected) == [(17, corrupted[17], expected[17])]
    assert jig.compare_words(expected, expected[:-1]) == [(len(expected) - 1, expected[-1], None)]


class TapBeforeSaturation(jig.Channel):
    def biquad_output(self, accumulator, noise_en):
        return jig.signed(accumulator >> 10, 16) if noise_en else 0


def test_resonant_case_catches_unsaturated_tap():
    setup = gen_cases.biquad_resonant()[0]
    restarts, writes = setup.events(2)
    expected = gen_cases.expected_words(setup, 2)
    broken = TapBeforeSaturation(2, setup.registers(2), setup.sine_a, setup.lin, setup.sine_b)
    assert jig.compare_words(expected, broken.run(setup.words, restarts, writes))


# STORED VECTORS

def test_stored_cases_current():
    root = os.path.join(gen_cases.REPO, "tests", "cases")
    if not os.path.isdir(root):
        return
    for name in gen_cases.CASES:
        case_dir = os.path.join(root, name)
        if not os.path.isdir(case_dir):
            continue
        with open(os.path.join(case_dir, "ntones.hex")) as handle:
            ntones = int(handle.read().strip(), 16)
        for channel, setup in enumerate(gen_cases.build(name, ntones)):
            stored = jig.read_words(os.path.join(case_dir, "ch%d.hex" % channel))
            assert jig.compare_words(gen_cases.expected_words(setup, ntones), stored) == [], name


if __name__ == "__main__":
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
