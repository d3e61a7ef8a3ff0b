#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# DELIBERATE FAULTS
# Each edits one line of a copy of one RTL file under the output folder
FAULTS = {
    "divider-clear": ("rtl/jig_clkgen.sv",
                      "assign clear = word_reset & cfg_reset;",
                      "assign clear = 1'b0;"),
}


def fail(text):
    print(f"XSIM FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of jig_top from reset")
    parser.add_argument("--out", default="build/checks/xsim")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run on a copy of the RTL with this fault")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out) / (args.fault or "rtl")
    out.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cells = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]

    design = json.loads(Path("design.json").read_text())
    rtl = [Path(name) for name in design["files"]]
    for path in rtl + cells:
        if not path.is_file():
            fail(f"missing {path}")

    if args.fault:
        name, before, after = FAULTS[args.fault]
        text = Path(name).read_text()
        if text.count(before) != 1:
            fail(f"fault {args.fault}: '{before}' is not found once in {name}")
        faulty = out / Path(name).name
        faulty.write_text(text.replace(before, after))
        rtl = [faulty if str(path) == name else path for path in rtl]
        print(f"XSIM fault {args.fault}: {name} with '{after}'")

    sources = [HERE / "jig_xsim_tb.sv", *rtl, HERE / "sram_models.v", *cells]
    image = out / "xsim.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "jig_xsim_tb",
                       "-o", str(image), *map(str, sources)]
    start = time.monotonic()
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"iverilog exited with {result.returncode}, see {out}/compile.log")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    log = result.stdout + result.stderr
    (out / "xsim.log").write_text(log)
    seconds = time.monotonic() - start

    lines = log.splitlines()
    for line in lines:
        if line.startswith("XSIM"):
            print(line)
    passed = (result.returncode == 0
              and any(line.startswith("XSIM PASS") for line in lines)
              and not any(line.startswith(("XSIM ERROR", "XSIM FAIL")) for line in lines))
    if not passed:
        fail(f"exit code {result.returncode}, log {out}/xsim.log, {seconds:.1f} s")
    print(f"XSIM RESULT PASS ({seconds:.1f} s, log {out}/xsim.log)")


if __name__ == "__main__":
    main()
