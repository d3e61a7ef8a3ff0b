#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from sram_ports import clocked_pin_count, expected_macros, macro_key  # noqa: E402

SRAM_MASTERS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")
WANTED_TEXT = {"clock": "a clock", "high": "tied high", "low": "tied low"}


def fail(text):
    print(f"SRAM FAIL: {text}")
    sys.exit(1)


# NETLIST QUERY
def query(path, args, lefs):
    args.out.mkdir(parents=True, exist_ok=True)
    log = args.out / f"{path.stem}_openroad.log"
    env = dict(os.environ, SRAM_NETLIST=str(path.resolve()), SRAM_LEFS=" ".join(str(lef.resolve()) for lef in lefs),
               SRAM_TOP=args.top, SRAM_CLOCK_PORTS=" ".join(args.clock_ports))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "sram_ties.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {args.timeout} s on {path}")
    except OSError as error:
        fail(f"can't run openroad: {error}")
    log.write_text(result.stdout + result.stderr)

    lines = [line[len("SRAMTIE "):] for line in result.stdout.splitlines() if line.startswith("SRAMTIE ")]
    if result.returncode or not lines or lines[-1] != "done":
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-3:]
        fail(f"can't read the netlist {path}: openroad exited with {result.returncode}, see {log}: {' | '.join(tail)}")
    design = None
    srams = {}
    for line in lines[:-1]:
        words = line.split(" ")
        if words[0] == "design":
            design = {"top": words[1], "modules": int(words[2]), "cells": int(words[3])}
        elif words[0] == "sram":
            srams[words[1]] = {"name": words[1], "master": words[2], "module": words[3], "pins": {}}
        elif words[0] == "pin":
            srams[words[1]]["pins"][(words[2], words[3])] = (words[4] == "1", " ".join(words[5:]))
    if design is None:
        fail(f"openroad gave no design summary for {path}, see {log}")
    return design, srams


# ONE NETLIST
def check(path, args, lefs):
    design, srams = query(path, args, lefs)
    print(f"SRAM netlist {path}: top {design['top']}, {design['modules']} modules, {design['cells']} cells, "
          f"NTONES = {args.ntones}")

    expected = expected_macros(args.ntones)
    found = {}
    failures = []
    for sram in srams.values():
        key = macro_key(sram["name"])
        if key not in expected:
            failures.append(f"SRAM {sram['name']} is not expected at NTONES = {args.ntones}")
        elif key in found:
            failures.append(f"SRAM {sram['name']} and {found[key]['name']} both match {key}")
        else:
            found[key] = sram
    for key in expected:
        if key not in found:
            failures.append(f"no SRAM instance for channel {key[0]} {key[1]}")

    clocked = 0
    tied = 0
    for key, port1_used in expected.items():
        sram = found.get(key)
        if sram is None:
            continue
        print(f"SRAM {sram['name']} ({sram['master']}, port 1 {'used' if port1_used else 'unused'})")
        checks = [("clk0", "clock")]
        checks += [("clk1", "clock")] if port1_used else [("clk1", "high"), ("csb1", "high"), ("addr1", "low")]
        for pin, wanted in checks:
            states = sram["pins"]
            missing = states.get((pin, "none"), (False, f"no result for {pin}"))
            verdict, said = states.get((pin, wanted), missing)
            if pin.startswith("clk"):
                clocked += states.get((pin, "clock"), missing)[0]
            if wanted == "high" and pin.startswith("clk"):
                tied += verdict
            print(f"  {pin:5} {'ok' if verdict else 'MISSED'}  {said}")
            if not verdict:
                failures.append(f"{sram['name']}/{pin} {said}, expected {WANTED_TEXT[wanted]}")

    wanted = clocked_pin_count(args.ntones)
    print(f"SRAM clock pins: {clocked} on a clock (expected {wanted}), {tied} tied high "
          f"(expected {sum(not used for used in expected.values())})")
    if clocked != wanted:
        failures.append(f"{clocked} SRAM clock pins on a clock, expected {wanted} at NTONES = {args.ntones}")
    return failures, found, expected


# DELIBERATELY WRONG INPUT
# The first unused port gets its clock tied low. With every port in use, the first clk0 is tied high.
def broken_copy(path, found, expected, out):
    key = next((key for key, used in expected.items() if not used and key in found), None)
    pin, value = ("clk1", "1'b0") if key else ("clk0", "1'b1")
    key = key or next(iter(found), None)
    if key is None:
        fail(f"nothing to break in {path}")
    sram = found[key]
    text = path.read_text(encoding="latin-1")

    header = re.search(rf"^\s*module\s+\\?{re.escape(sram['module'])}[\s(;]", text, re.M)
    if header is None:
        fail(f"no module {sram['module']} in {path}")
    module_end = text.find("endmodule", header.end())

    # The database names the instance from the top, the module names it from its own scope
    parts = sram["name"].split("/")
    instance = None
    for first in range(len(parts)):
        local = "/".join(parts[first:])
        pattern = rf"\b{re.escape(sram['master'])}\s+\\?{re.escape(local)}\s*\("
        instance = re.compile(pattern).search(text, header.end(), module_end)
        if instance:
            break
    if instance is None:
        fail(f"no instance text for {sram['name']} in module {sram['module']} of {path}")
    connection = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(
        text, instance.end(), text.find(";", instance.end()))
    if connection is None:
        fail(f"{sram['name']}/{pin} has no connection text to replace in {path}")

    start, end = connection.span(1)
    copy = out / f"{path.stem}_broken.v"
    copy.write_text(text[:start] + value + text[end:], encoding="latin-1")
    print(f"SRAM broke {sram['name']}/{pin}: '{text[start:end].strip()}' replaced by {value} "
          f"in module {sram['module']}, written to {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Ties of the unused SRAM ports and clocks of the used ones, on a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/results/1_2_yosys.v")
    parser.add_argument("--ntones", type=int, default=int(os.environ.get("NTONES", "1")))
    parser.add_argument("--top", default="jig_top", help="top module (default jig_top)")
    parser.add_argument("--clock-port", dest="clock_ports", action="append", help="clock input port (default clk)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF with cell pin directions")
    parser.add_argument("--break-copy", action="store_true", help="check a copy with one SRAM clock pin tied wrong")
    parser.add_argument("--out", type=Path, default=Path("build/checks/sram"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one openroad run")
    args = parser.parse_args()

    os.chdir(ROOT)
    args.clock_ports = args.clock_ports or ["clk"]
    if args.ntones not in (1, 2, 3):
        fail(f"NTONES = {args.ntones}, expected 1 to 3")
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"missing netlist {path}")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
    lefs = [platform / "sky130_fd_sc_hd.tlef", platform / "sky130_fd_sc_hd_merged.lef"]
    lefs += [Path(f"build/views/lef/{name}.lef") for name in SRAM_MASTERS]
    lefs += args.lef
    for lef in lefs:
        if not lef.is_file():
            fail(f"missing LEF {lef}")
    start = time.monotonic()

    failures, found, expected = check(path, args, lefs)
    if args.break_copy:
        if failures:
            fail(f"{path} fails before it is broken, so the broken copy proves nothing: {failures[0]}")
        path = broken_copy(path, found, expected, args.out)
        failures, *_ = check(path, args, lefs)
    seconds = time.monotonic() - start
    if failures:
        for failure in failures:
            print(f"SRAM MISSED {failure}")
        fail(f"{len(failures)} SRAM pins or instances wrong in {path} ({seconds:.0f} s)")
    print(f"SRAM RESULT PASS {path} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
