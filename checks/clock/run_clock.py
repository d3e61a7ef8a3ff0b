#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "checks" / "sram"))
from sram_ports import clocked_pin_count, expected_macros, macro_key  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": ("slow", "ss_100C_1v60", "ss"), "fast": ("fast", "ff_n40C_1v95", "ff")}
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(text):
    print(f"CLOCK FAIL: {text}")
    sys.exit(1)


# DATABASE AND PARASITICS
def tree_database(flow):
    final = flow / "results" / "6_final.odb"
    if final.is_file():
        return final
    routed = sorted(flow.glob("5_*.odb"))
    if routed:
        return routed[-1]
    cts = flow / "4_cts.odb"
    return cts if cts.is_file() else None


# Only the final database has an extraction: sign-off's, the hand-off views', then the flow's own
def corner_spef(database, corner, spef_dir):
    names = CORNER_NAMES[corner]
    if spef_dir:
        found = [path for path in sorted(spef_dir.glob("*.spef")) if any(name in path.stem for name in names[:2])]
        if len(found) != 1:
            fail(f"{len(found)} SPEF files for the {corner} corner in {spef_dir}, expected one")
        return found[0], f"SPEF {found[0]}"
    if database.name != "6_final.odb":
        return None, f"placement estimate: no SPEF belongs to {database.name}"
    candidates = []
    for path in sorted(Path("build/signoff").glob("*/parasitics/*.spef")):
        if any(name in path.stem for name in names[:2]):
            candidates.append(path)
    candidates += [Path(f"build/views/handoff/jig_top_{corner}.spef")]
    candidates += [database.parent / f"6_final_{corner}.spef", database.parent / "6_final.spef"]
    for path in candidates:
        if path.is_file() and path.stat().st_mtime >= database.stat().st_mtime:
            note = " (one extraction for both corners)" if path.name == "6_final.spef" else ""
            return path, f"SPEF {path}{note}"
    return None, "placement estimate: no SPEF newer than the database"


# One clock net is renamed, which the reader warns about, and another one's parasitics are left
# out, which the reader passes over silently. Both must fail the check.
def damage_spef(source, target):
    clock_net = re.compile(r"(\*\d+) (clknet_\S+)$")
    picked = []
    with open(source) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                break
            match = clock_net.match(line.rstrip("\n"))
            if match:
                picked.append(match.groups())
                if len(picked) == 2:
                    break
    if len(picked) < 2:
        fail(f"{source} names fewer than two clknet_ nets in its name map, nothing to damage")
    (renamed_index, renamed), (dropped_index, dropped) = picked
    skipping = False
    changes = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line == f"{renamed_index} {renamed}\n":
                line = f"{renamed_index} {renamed}_damaged\n"
                changes += 1
            elif line.startswith(f"*D_NET {dropped_index} "):
                skipping = True
                changes += 1
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if changes != 2:
        fail(f"damaging {source} made {changes} changes, expected a rename and a left-out net")
    return renamed, dropped


def run(command, log, timeout, env):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} timed out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    return result, None


# ONE MODE AND CORNER
PATTERNS = {
    "parasitics": re.compile(r"parasitics (spef \S+ divider \S+|estimate placement)"),
    "spefmessage": re.compile(r"spefmessage (.*)"),
    "spefmessages": re.compile(r"spefmessages (\d+)"),
    "unannotated": re.compile(r"unannotated (\S+) driver (\S+) (none|partial)"),
    "annotated": re.compile(r"annotated (\d+) of (\d+)"),
    "session": re.compile(r"session (\w+) (\w+) (\S+) (propagated|ideal)"),
    "sinks": re.compile(rf"sinks (\d+) unclocked (\d+)"),
    "unclocked": re.compile(r"unclocked (\S+)"),
    "idle": re.compile(r"idle (\d+)"),
    "fault": re.compile(r"fault (.*)"),
    "buffers": re.compile(r"buffers (\d+)"),
    "clock": re.compile(rf"clock (\S+) registers (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) skew ({NUMBER})"),
    "extremes": re.compile(r"extremes (\S+) (\S+) (\S+)"),
    "sram": re.compile(rf"sram (\S+) clock (\S+) arrival ({NUMBER}) offset ({NUMBER})"),
    "sramtie": re.compile(r"sramtie (\S+) (\w+) sim (\S+) drivers (\S+)"),
    "srammacros": re.compile(r"srammacros (\d+)"),
    "divider": re.compile(rf"divider (\S+) clock (\S+) arrival ({NUMBER}) offset ({NUMBER})"),
    "offset": re.compile(rf"offset (\S+) ({NUMBER})"),
    "slewpins": re.compile(r"slewpins (\d+)"),
    "slew": re.compile(rf"slew ({NUMBER}) (\S+) (\S+)"),
    "slewkinds": re.compile(r"slewkinds (.*)"),
    "slewover": re.compile(rf"slewover (\d+) limit ({NUMBER})"),
    "end": re.compile(r"end"),
}
REQUIRED = ("parasitics", "session", "sinks", "idle", "srammacros", "buffers", "clock", "slewpins", "slew", "slewover", "end")


def parse(lines, label):
    found = {key: [] for key in PATTERNS}
    for line in lines:
        if not line.startswith("CLOCKTREE "):
            continue
        body = line[len("CLOCKTREE "):]
        key = body.split(" ", 1)[0]
        match = PATTERNS.get(key) and PATTERNS[key].fullmatch(body)
        if not match:
            return None, f"{label}: unparsed line '{line}'"
        found[key].append(match.groups())
    missing = [key for key in REQUIRED if not found[key]]
    if found["parasitics"] and found["parasitics"][0][0].startswith("spef"):
        missing += [key for key in ("spefmessages", "annotated") if not found[key]]
    if missing:
        return None, f"{label}: no {', '.join(missing)} section in the output"
    return found, None


def session(args, database, mode, corner, out):
    spef, note = args.spefs[corner]
    env = dict(os.environ, CLOCK_DB=str(database), CLOCK_MODE=mode, CLOCK_CORNER=corner,
               CLOCK_SPEF=str(spef or ""), CLOCK_TREE_BUILT="1" if args.tree else "0",
               CLOCK_THREADS=str(args.threads), CLOCK_SLEW_MAX=str(args.slew_max),
               CLOCK_FAULT="spare" if args.untie_spare else "")
    log = out / f"{mode}_{corner}.log"
    result, error = run(["openroad", "-no_init", "-exit", str(HERE / "clock_tree.tcl")], log, args.timeout, env)
    label = f"{mode}/{corner}"
    if error:
        return None, f"{label}: {error}"
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return None, f"{label}: openroad exited with {result.returncode}, see {log}: {' | '.join(tail)}"
    found, error = parse(result.stdout.splitlines(), label)
    if error:
        return None, error
    found["note"] = note
    found["log"] = log
    return found, None


# SRAM PORTS
# The pins without a clock must be exactly the clk1 pins of the unused ports, each tied high. The timer's
# constant and the net's drivers must both say so.
def sram_pins(args, found, failures):
    expected = expected_macros(args.ntones)
    unused = {key for key, used in expected.items() if not used}
    clocked = len(found["sram"])
    wanted = clocked_pin_count(args.ntones)
    macros = int(found["srammacros"][0][0])
    if macros != len(expected):
        failures.append(f"{macros} SRAM macros, expected {len(expected)} at NTONES = {args.ntones}")
    if clocked != wanted:
        failures.append(f"{clocked} SRAM clock pins on a clock, expected {wanted} at NTONES = {args.ntones}")
    lines = []
    tied = set()
    seen = set()
    for pin, state, sim, drivers in found["sramtie"]:
        instance, _, name = pin.rpartition("/")
        key = macro_key(instance)
        verdict = state == "high" and sim == "1"
        lines.append(f"    {pin}: {state}, timer constant {sim}, drivers {drivers} {'ok' if verdict else 'MISSED'}")
        if name != "clk1" or key not in unused:
            failures.append(f"SRAM clock pin {pin} has no clock, but its port is in use at NTONES = {args.ntones}")
        elif not verdict:
            failures.append(f"SRAM clock pin {pin} of an unused port is {state} with timer constant {sim} "
                            f"(drivers {drivers}), not tied high")
        else:
            tied.add(key)
        if name == "clk1":
            seen.add(key)
    for channel, wrapper in sorted(unused - seen):
        failures.append(f"port 1 of u_channel{channel}/{wrapper} is unused at NTONES = {args.ntones}, but its clk1 has a clock")
    verdict = clocked == wanted and macros == len(expected) and tied == unused == seen
    lines.insert(0, f"  SRAM clock pins: {clocked} clocked (expected {wanted} at NTONES = {args.ntones}), "
                    f"{len(tied)} tied high (expected {len(unused)}), {macros} macros {'ok' if verdict else 'MISSED'}")
    return lines


# FIGURES AGAINST THE LIMITS
def judge(args, mode, corner, found):
    failures = []
    unread = False
    buffers = int(found["buffers"][0][0])
    lines = [f"CLOCK {mode} {corner} ({found['session'][0][2]}, {found['note']}, {buffers} tree buffers and inverters)"]
    if found["spefmessages"]:
        said = int(found["spefmessages"][0][0])
        annotated, nets = map(int, found["annotated"][0])
        missing = found["unannotated"]
        verdict = said == 0 and not missing
        lines.append(f"  parasitics: divider {found['parasitics'][0][0].split()[-1]}, reader messages {said}, "
                     f"clock nets annotated {annotated} of {nets} {'ok' if verdict else 'MISSED'}")
        for (text,) in found["spefmessage"]:
            lines.append(f"    {text}")
        for net, driver, kind in missing[:10]:
            lines.append(f"    {'no parasitics' if kind == 'none' else 'loads missing'}: {net} (driver {driver})")
        unread = not verdict
        if said:
            failures.append(f"read_spef printed {said} warning or error lines, the first {found['spefmessage'][0][0]}")
        if missing:
            failures.append(f"{len(missing)} of {nets} clock nets not annotated from the SPEF, first {missing[0][0]}")
    else:
        lines.append("  parasitics: estimated from placement, no SPEF read")
    sinks, unclocked = map(int, found["sinks"][0])
    for (fault,) in found["fault"]:
        lines.append(f"  deliberate fault: {fault}")
    lines.append(f"  register clock pins {sinks}, idle spare flops left out {found['idle'][0][0]}, unclocked {unclocked}")
    if unclocked:
        failures.append(f"{unclocked} register clock pins reach no clock")
    if args.tree and buffers < 2:
        failures.append(f"only {buffers} clock buffers or inverters: no tree built")
    means = {}
    extremes = {entry[0]: entry[1:] for entry in found["extremes"]}
    lines.append("  clock     regs  ins.min  ins.mean  ins.max    skew  limit")
    for name, count, low, mean, high, skew in found["clock"]:
        means[name] = float(mean)
        verdict = float(skew) <= args.skew_max
        early, late = extremes.get(name, ("?", "?"))
        lines.append(f"  {name:<8} {int(count):5d}  {float(low):7.3f}  {float(mean):8.3f}  {float(high):7.3f}  "
                     f"{float(skew):6.3f}  {args.skew_max:5.3f} {'ok' if verdict else 'MISSED'}  (earliest {early}, latest {late})")
        if not verdict:
            failures.append(f"skew {float(skew):.3f} ns among the {name} registers, limit {args.skew_max:.3f}")
    for clock in ("clk", "cfg_clk"):
        if clock not in means:
            failures.append(f"no register on {clock}")
    found["means"] = means

    # The insertion delay limit holds at ss, the ff figures are only reported
    binding = corner == "slow"
    verdict = all(mean <= args.insertion_max for mean in means.values())
    state = ("ok" if verdict else "MISSED") if binding else "reported (limit at ss)"
    figures = ", ".join(f"{name} {mean:.3f}" for name, mean in sorted(means.items()))
    lines.append(f"  insertion delay, mean of the registers: {figures} ns, limit {args.insertion_max:.3f} {state}")
    for name, mean in sorted(means.items()):
        if binding and mean > args.insertion_max:
            failures.append(f"insertion delay {mean:.3f} ns, mean of the {name} registers, limit {args.insertion_max:.3f}")

    lines += sram_pins(args, found, failures)
    srams = sorted(found["sram"], key=lambda entry: abs(float(entry[3])), reverse=True)
    if srams:
        pin, clock, arrival, offset = srams[0]
        verdict = abs(float(offset)) <= args.offset_max
        span = f"{min(float(entry[3]) for entry in srams):+.3f} to {max(float(entry[3]) for entry in srams):+.3f}"
        lines.append(f"  SRAM clock pins - clk mean: {len(srams)} pins, {span} ns, worst {float(offset):+.3f} at {pin}, "
                     f"limit {args.offset_max:.3f} {'ok' if verdict else 'MISSED'}")
        if not verdict:
            failures.append(f"SRAM clock pin {pin} {float(offset):+.3f} ns from the clk mean, limit {args.offset_max:.3f}")
    for entry in srams:
        if entry[1] != "clk":
            failures.append(f"SRAM clock pin {entry[0]} is on {entry[1]}, not on clk")
    for pin, clock, arrival, offset in found["divider"]:
        lines.append(f"  divider {pin} on {clock}: arrival {float(arrival):.3f} ns, {float(offset):+.3f} from the clk mean "
                     f"(it makes a generated clock, so it is no sink of the skew)")
    for clock, offset in found["offset"]:
        # In shift the mux bypasses the divider, so the cfg_clk registers run early by its clock-to-Q
        binding = mode == "func"
        verdict = abs(float(offset)) <= args.offset_max
        state = ("ok" if verdict else "MISSED") if binding else "reported (func limit; divider bypassed in shift)"
        lines.append(f"  {clock} mean - clk mean: {float(offset):+.3f} ns, limit {args.offset_max:.3f} {state}")
        if binding and not verdict:
            failures.append(f"{clock} registers' mean {float(offset):+.3f} ns from the clk mean, limit {args.offset_max:.3f}")
    pins = int(found["slewpins"][0][0])
    over, limit = int(found["slewover"][0][0]), float(found["slewover"][0][1])
    worst = float(found["slew"][0][0])
    verdict = over == 0 and worst <= args.slew_max
    lines.append(f"  clock network slew: {pins} pins ({found['slewkinds'][0][0] if found['slewkinds'] else ''}), "
                 f"worst {worst:.3f} ns, {over} over {limit:.3f} {'ok' if verdict else 'MISSED'}")
    for slew, pin, cell in found["slew"]:
        lines.append(f"    {float(slew):6.3f}  {pin}  {cell}")
    if not verdict:
        failures.append(f"{over} clock network pins over {limit:.3f} ns, worst {worst:.3f} at {found['slew'][0][1]}")
    return lines, failures, unread


def summary(args, jobs, results):
    print(f"CLOCK SUMMARY insertion delay, mean register arrival after the clk pin, limit {args.insertion_max:.3f} ns at ss")
    print("  mode   corner      clk  cfg_clk  SRAM pins clocked, tied")
    for (mode, corner), (found, error) in zip(jobs, results):
        label = CORNER_NAMES[corner][2]
        if error or "means" not in found:
            print(f"  {mode:6} {label:6}  no figures")
            continue
        means = [f"{found['means'][clock]:7.3f}" if clock in found["means"] else "      -" for clock in ("clk", "cfg_clk")]
        tied = sum(1 for entry in found["sramtie"] if entry[1] == "high")
        print(f"  {mode:6} {label:6}  {means[0]}  {means[1]}  {len(found['sram'])}, {tied}")


def main():
    parser = argparse.ArgumentParser(description="Clock tree skew, insertion delay, offsets and slew, one session a mode and corner")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--db", help="database to check; default the latest of 6_final, 5_*, 4_cts")
    parser.add_argument("--pre-tree", action="store_true", help="3_place.odb with ideal clocks, for parsing only")
    parser.add_argument("--weaken", action="store_true", help="swap the clock buffer with most sinks for a clkbuf_1 first")
    parser.add_argument("--spef-dir", type=Path, help="directory holding one SPEF a corner; default sign-off's, then the flow's")
    parser.add_argument("--damage-spef", action="store_true", help="rename one clock net and drop another in a copy of the SPEF")
    parser.add_argument("--untie-spare", action="store_true", help="free the scan enable of one idle spare flop first")
    parser.add_argument("--skew-max", type=float, default=0.25)
    parser.add_argument("--offset-max", type=float, default=0.30)
    parser.add_argument("--slew-max", type=float, default=0.5)
    parser.add_argument("--insertion-max", type=float, default=3.2, help="mean register arrival of each clock at ss, ns")
    parser.add_argument("--ntones", type=int, default=int(os.environ.get("NTONES", "1")))
    parser.add_argument("--out", default="build/post/clock")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.chdir(ROOT)
    if args.ntones not in (1, 2, 3):
        fail(f"NTONES = {args.ntones}, expected 1 to 3")
    if args.jobs * args.threads > 4:
        fail(f"{args.jobs} sessions of {args.threads} threads exceed 4 threads")
    flow = Path(args.flow_dir)
    args.tree = not args.pre_tree
    if args.db:
        database = Path(args.db)
    elif args.pre_tree:
        database = flow / "3_place.odb"
    else:
        database = tree_database(flow)
        if database is None:
            fail(f"no database with a clock tree in {flow} (4_cts.odb, 5_*.odb, results/6_final.odb)")
    if not database.is_file():
        fail(f"missing {database}")
    for lib in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"):
        if not Path(f"build/views/lib/{lib}.lib").is_file():
            fail(f"missing build/views/lib/{lib}.lib")
    if args.spef_dir and not args.spef_dir.is_dir():
        fail(f"missing SPEF directory {args.spef_dir}")
    out = Path(args.out) / ("weak" if args.weaken else "spef_bad" if args.damage_spef
                            else "spare_bad" if args.untie_spare else "check")
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # DELIBERATELY WRONG INPUT
    if args.weaken:
        weak = out / "clock_weak.odb"
        weak.unlink(missing_ok=True)
        env = dict(os.environ, CLOCK_DB=str(database), CLOCK_WEAK_DB=str(weak))
        result, error = run(["openroad", "-no_init", "-exit", str(HERE / "weaken_buffer.tcl")],
                            out / "weaken.log", args.timeout, env)
        if error or result.returncode != 0 or not weak.is_file():
            said = [line for line in (result.stdout if result else "").splitlines() if line.startswith("CLOCKTREE")]
            fail(error or f"weakening exited with {result.returncode} ({' '.join(said)}), see {out}/weaken.log")
        for line in result.stdout.splitlines():
            if line.startswith("CLOCKTREE weakened"):
                print(f"CLOCK {line[len('CLOCKTREE '):]}")
        database = weak

    args.spefs = {}
    for corner in CORNERS:
        args.spefs[corner] = corner_spef(database, corner, args.spef_dir) if args.tree else (None, "placement estimate, ideal clocks")
    if args.damage_spef:
        damaged = {}
        for corner, (spef, note) in args.spefs.items():
            if spef is None:
                fail(f"no SPEF to damage for the {corner} corner ({note})")
            if spef not in damaged:
                copy = out / f"{spef.stem}_damaged.spef"
                damaged[spef] = (copy, *damage_spef(spef, copy))
            copy, renamed, dropped = damaged[spef]
            args.spefs[corner] = (copy, f"SPEF {copy}, damaged copy of {spef}")
            print(f"CLOCK damaged {spef} into {copy}: {renamed} renamed, parasitics of {dropped} left out")

    print(f"CLOCK database {database}, NTONES = {args.ntones}{'' if args.tree else ' PRE-TREE: ideal clocks, figures for parsing only'}")
    # One session a mode and corner: with several corners loaded, generated clocks mix their latencies
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, database, *job, out), jobs))
    failures = []
    unread = 0
    for (mode, corner), (found, error) in zip(jobs, results):
        if error:
            failures.append(error)
            print(f"CLOCK {mode} {corner}: {error}")
            continue
        lines, missed, spef_unread = judge(args, mode, corner, found)
        print("\n".join(lines))
        unread += spef_unread
        failures += [f"{mode}/{corner}: {text}" for text in missed]
    summary(args, jobs, results)
    seconds = time.monotonic() - start
    if not args.tree:
        for text in failures:
            print(f"CLOCK PRE-TREE {text}")
        print(f"CLOCK RESULT PRE-TREE, no verdict ({seconds:.0f} s, logs in {out})")
        sys.exit(2)
    if failures:
        for text in failures:
            print(f"CLOCK MISSED {text}")
        if unread:
            fail(f"SPEF not read cleanly onto the clock network in {unread} of {len(jobs)} sessions, so the figures are "
                 f"not sign-off's ({seconds:.0f} s, logs in {out})")
        fail(f"{len(failures)} limits missed or sessions failed ({seconds:.0f} s, logs in {out})")
    print(f"CLOCK RESULT PASS ({seconds:.0f} s, logs in {out})")


if __name__ == "__main__":
    main()
