#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCAN_CELL = r"sky130_fd_sc_hd__s(?:df|edf)\w+"


def fail(text):
    print(f"SCAN FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# CHAIN FILE
# "chain N scan_in[N] scan_out[N] LENGTH" and then one indented flop name a line
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            index, port_in, port_out, length = map(int, header.groups())
            if not index == port_in == port_out == len(chains):
                fail(f"{path}:{number}: chain {index} out of order or on other ports")
            chains.append({"length": length, "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(member.group(1).replace("\\", ""))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# NETLIST
def scan_flops(text):
    names = re.findall(rf"^\s*{SCAN_CELL}\s+\\?(\S+)\s+\(", text, re.M)
    return [name.replace("\\", "") for name in names]


def idle_spares(text):
    """Spare flops with clock, data, scan input and scan enable all on a tie cell's low output."""
    low = set(re.findall(r"sky130_fd_sc_hd__conb_1\s+\\?\S+\s+\([^;]*?\.LO\(\s*\\?(\S+?)\s*\)", text, re.S))
    idle = []
    for name, body in re.findall(rf"^\s*{SCAN_CELL}\s+\\?(spare_\S+)\s+\(([^;]*)\);", text, re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*\\?(\S+?)\s*\)", body))
        if all(pins.get(pin) in low for pin in ("CLK", "D", "SCD", "SCE")):
            idle.append(name)
    return idle


def cut_scan_input(text, name):
    header = re.search(rf"^\s*{SCAN_CELL}\s+{re.escape(chr(92) + name)}\s+\(", text, re.M)
    if header is None:
        fail(f"cut: no instance {name} in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, header.end(), end)
    if pin is None:
        fail(f"cut: {name} has no SCD connection")
    print(f"SCAN cut: {name} SCD from {pin.group(1).strip()} to 1'b0")
    return text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed netlist")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--netlist", help="take this netlist instead of writing one from 3_place.odb")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--cut-chain", type=int, help="tie the scan input of the middle flop of this chain to 0")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.chdir(ROOT)
    flow = Path(args.flow_dir)
    out = Path(args.out) / ("cut" if args.cut_chain is not None else "place")
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    tools = ("iverilog", "vvp") if args.netlist else ("openroad", "iverilog", "vvp")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cells = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    chain_file = flow / "scan_chains.txt"
    for path in cells + [chain_file]:
        if not path.is_file():
            fail(f"missing {path}")

    # NETLIST FROM THE PLACED DATABASE
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"missing {netlist}")
    else:
        database = flow / "3_place.odb"
        if not database.is_file():
            fail(f"missing {database}")
        netlist = out / "jig_top_place.v"
        netlist.unlink(missing_ok=True)
        env = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
        result = run(["openroad", "-no_init", "-exit", str(HERE / "write_netlist.tcl")],
                     out / "write_netlist.log", args.timeout, env)
        if result.returncode != 0 or not netlist.is_file():
            fail(f"openroad exited with {result.returncode}, see {out}/write_netlist.log")
        print(f"SCAN netlist {netlist} from {database}")

    # CHAINS AGAINST THE NETLIST
    chains = read_chains(chain_file)
    text = netlist.read_text()
    width = re.search(r"^\s*input \[(\d+):0\] scan_in;", text, re.M)
    if width is None:
        fail(f"{netlist} has no scan_in bus")
    if int(width.group(1)) + 1 != len(chains):
        fail(f"scan_in has {int(width.group(1)) + 1} bits and {chain_file} lists {len(chains)} chains")

    idle = set(idle_spares(text))
    flops = [name for name in scan_flops(text) if name not in idle]
    print(f"SCAN {len(idle)} idle spare flops left out (clock, data, scan input and scan enable tied low)")
    listed = [name for chain in chains for name in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail(f"{chain_file} lists a flop twice")
    missing = sorted(set(listed) - set(flops))
    unlisted = sorted(set(flops) - set(listed))
    if missing:
        fail(f"{len(missing)} flops of the chain file are no scan flops of the netlist, first {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    lengths = [chain["length"] for chain in chains]
    print(f"SCAN {len(flops)} scan flops, {len(chains)} chains of {', '.join(map(str, lengths))}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    if args.cut_chain is not None:
        if not 0 <= args.cut_chain < len(chains):
            fail(f"no chain {args.cut_chain}")
        middle = chains[args.cut_chain]["flops"][lengths[args.cut_chain] // 2]
        netlist = out / "jig_top_cut.v"
        netlist.write_text(cut_scan_input(text, middle))

    # SIMULATION
    # SRAMs as port stubs, which shift never reads
    image = out / "scan.vvp"
    result = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "jig_scan_tb",
                  f"-Pjig_scan_tb.CHAINS={len(chains)}", "-o", str(image),
                  str(HERE / "jig_scan_tb.sv"), str(netlist), str(HERE / "sram_stubs.v"), *map(str, cells)],
                 out / "compile.log", args.timeout)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(f"iverilog exited with {result.returncode}, see {out}/compile.log")

    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)] + [f"+margin={args.margin}"]
    result = run(["vvp", "-n", str(image), *plusargs], out / "scan.log", args.timeout)
    seconds = time.monotonic() - start
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    passed = (result.returncode == 0
              and any(line.startswith("SCAN PASS") for line in lines)
              and not any(line.startswith(("SCAN ERROR", "SCAN FAIL")) for line in lines))
    if not passed:
        fail(f"exit code {result.returncode}, log {out}/scan.log, {seconds:.0f} s")
    print(f"SCAN RESULT PASS ({seconds:.0f} s, log {out}/scan.log)")


if __name__ == "__main__":
    main()
