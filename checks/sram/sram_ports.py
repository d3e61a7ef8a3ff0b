import re

CHANNELS = (0, 1)
MACRO_NAME = re.compile(r"u_channel(\d)/(?:\S*[/.])?(u_low|u_high|u_sine_a|u_sine_b)/u_macro")


# Both linearizer SRAMs read on both ports. Sine SRAM A reads tone 1 on port 1 from two tones up,
# and sine SRAM B (three tones) has port 1 unused.
def expected_macros(ntones):
    if ntones not in (1, 2, 3):
        raise ValueError(f"NTONES = {ntones}, the block is built for 1 to 3 tones")
    macros = {}
    for channel in CHANNELS:
        macros[(channel, "u_low")] = True
        macros[(channel, "u_high")] = True
        macros[(channel, "u_sine_a")] = ntones >= 2
        if ntones == 3:
            macros[(channel, "u_sine_b")] = False
    return macros


def clocked_pin_count(ntones):
    return sum(1 + used for used in expected_macros(ntones).values())


def macro_key(instance):
    match = MACRO_NAME.fullmatch(instance)
    return (int(match.group(1)), match.group(2)) if match else None
