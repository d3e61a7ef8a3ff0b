#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def lef_with_antenna(text):
    # Each input pin gets a gate area, so that the router's antenna check sees the macro's gates.
    out = []
    count = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append(ANTENNA_LINE)
            count += 1
    return "".join(out), count


def lib_without_pin_slew(text):
    # The kit sets 0.04 ns on address and mask buses, which no sky130hd driver meets at ss.
    # The limit moves to the SDC, and the pins are listed as macro pins in the sign-off file.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def write_if_changed(path, text):
    # Unchanged views keep their time, so make rebuilds nothing behind them
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/views")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(args.out)
    (out / "lef").mkdir(parents=True, exist_ok=True)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lef_text, pins = lef_with_antenna((kit / "lef" / f"{macro}.lef").read_text())
        if pins == 0:
            sys.exit(f"{macro}: no input pin found in the LEF")
        write_if_changed(out / "lef" / f"{macro}.lef", lef_text)

        lib_text, limits = lib_without_pin_slew((kit / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text())
        if limits == 0:
            sys.exit(f"{macro}: no 0.04 ns transition limit found in the Liberty")
        write_if_changed(out / "lib" / f"{macro}.lib", lib_text)
        print(f"{macro}: {pins} input pins with gate area, {limits} pin slew limits removed")


if __name__ == "__main__":
    main()
