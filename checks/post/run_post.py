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
sys.path.insert(0, str(ROOT / "checks" / "clock"))
from run_clock import corner_spef, tree_database  # noqa: E402

NUMBER = r"-?\d+(?:\.\d+)?"
PATTERNS = {
    "parasitics": re.compile(r"parasitics (spef \S+|estimate placement)"),
    "session": re.compile(r"session func slow (propagated|ideal)"),
    "area": re.compile(rf"area (cells|taps|macros|spacers) (\d+) ({NUMBER})"),
    "utilization": re.compile(rf"utilization ({NUMBER}) core ({NUMBER})"),
    "reserve": re.compile(rf"reserve (e5_sum|biquad_out|biquad_state) (u_channel\d) pins (\d+) slack ({NUMBER}|none)(?: (\S+))?"),
    "region": re.compile(rf"region (u_channel\d) cells (\d+)(?: box ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}))?"),
    "density": re.compile(rf"density (u_channel\d) windows (\d+) skipped (\d+) max ({NUMBER}) at (.*)"),
    "end": re.compile(r"end"),
}
REQUIRED = ("parasitics", "session", "area", "utilization", "reserve", "region", "density", "end")


def fail(text):
    print(f"POST FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Utilization, ECO reserves and local density at ss")
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--db", help="database to check; default the latest of 6_final, 5_*, 4_cts")
    parser.add_argument("--pre-tree", action="store_true", help="3_place.odb with ideal clocks, for parsing only")
    parser.add_argument("--e5-reserve", type=float, default=2.5)
    parser.add_argument("--biquad-reserve", type=float, default=1.0)
    parser.add_argument("--state-reserve", type=float, default=0.3)
    parser.add_argument("--density-max", type=float, default=65.0)
    parser.add_argument("--util-max", type=float, default=62.0)
    parser.add_argument("--window", type=float, default=100.0)
    parser.add_argument("--step", type=float, default=50.0)
    parser.add_argument("--min-row-share", type=float, default=0.25)
    parser.add_argument("--out", default="build/post/post")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.chdir(ROOT)
    if args.threads > 4:
        fail("at most 4 threads")
    flow = Path(args.flow_dir)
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
    tree = not args.pre_tree
    spef, note = corner_spef(database, "slow", None) if tree else (None, "placement estimate, ideal clocks")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "post.log"
    start = time.monotonic()

    env = dict(os.environ, POST_DB=str(database), POST_SPEF=str(spef or ""), POST_TREE_BUILT="1" if tree else "0",
               POST_WINDOW_UM=str(args.window), POST_STEP_UM=str(args.step),
               POST_MIN_ROW_SHARE=str(args.min_row_share), POST_THREADS=str(args.threads))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "post.tcl")],
                                capture_output=True, text=True, timeout=args.timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(f"openroad exited with {result.returncode}, see {log}: {' | '.join(tail)}")

    found = {key: [] for key in PATTERNS}
    for line in result.stdout.splitlines():
        if not line.startswith("POST "):
            continue
        body = line[len("POST "):]
        key = body.split(" ", 1)[0]
        match = PATTERNS.get(key) and PATTERNS[key].fullmatch(body)
        if not match:
            fail(f"unparsed line '{line}'")
        found[key].append(match.groups())
    missing = [key for key in REQUIRED if not found[key]]
    if missing:
        fail(f"no {', '.join(missing)} section in {log}")

    # FIGURES AGAINST THE TARGETS
    failures = []
    routed = "" if database.name == "6_final.odb" else ", not yet the routed database"
    print(f"POST database {database}{' PRE-TREE: ideal clocks, figures for parsing only' if not tree else routed}")
    print(f"POST timing func, ss_100C_1v60, {note}")
    areas = {kind: (int(count), float(area)) for kind, count, area in found["area"]}
    utilization, core = map(float, found["utilization"][0])
    verdict = utilization <= args.util_max
    print(f"POST utilization {utilization:.1f}% of {core:.0f} um2 (cells {areas['cells'][0]} / {areas['cells'][1]:.0f} um2, "
          f"taps {areas['taps'][0]} / {areas['taps'][1]:.0f}, macros {areas['macros'][0]} / {areas['macros'][1]:.0f}; "
          f"{areas['spacers'][0]} fill and decap cells left out), ceiling {args.util_max:.0f}% {'ok' if verdict else 'MISSED'}")
    if not verdict:
        failures.append(f"utilization {utilization:.1f}% over {args.util_max:.0f}%")

    targets = {"e5_sum": args.e5_reserve, "biquad_out": args.biquad_reserve, "biquad_state": args.state_reserve}
    print("POST ECO reserves   group        channel     pins   slack  target")
    for label, channel, pins, slack, pin in found["reserve"]:
        if slack == "none":
            failures.append(f"no {label} register pins in {channel}")
            print(f"POST                {label:<12} {channel}  none")
            continue
        verdict = float(slack) >= targets[label]
        print(f"POST                {label:<12} {channel} {int(pins):5d} {float(slack):7.3f}  {targets[label]:5.2f} "
              f"{'ok' if verdict else 'MISSED'}  {pin}")
        if not verdict:
            failures.append(f"{label} reserve {float(slack):.3f} ns in {channel} at {pin}, target {targets[label]:.2f}")
    if len(found["reserve"]) != 6:
        failures.append(f"{len(found['reserve'])} reserve groups reported, 6 expected")

    regions = {entry[0]: entry for entry in found["region"]}
    for channel, windows, skipped, density, box in found["density"]:
        region = regions.get(channel)
        extent = f"region {float(region[2]):.0f},{float(region[3]):.0f} to {float(region[4]):.0f},{float(region[5]):.0f} um, {region[1]} cells" if region and region[2] else "no region"
        verdict = float(density) < args.density_max and int(windows) > 0
        print(f"POST density {channel}: {extent}; {windows} windows of {args.window:.0f} um at a {args.step:.0f} um step "
              f"({skipped} under {100 * args.min_row_share:.0f}% rows left out), max {float(density):.1f}% at {box}, "
              f"limit {args.density_max:.0f}% {'ok' if verdict else 'MISSED'}")
        if not verdict:
            failures.append(f"density {float(density):.1f}% in {channel} at {box}, limit {args.density_max:.0f}%")
    for channel in ("u_channel0", "u_channel1"):
        if channel not in {entry[0] for entry in found["density"]}:
            failures.append(f"no density figure for {channel}")

    seconds = time.monotonic() - start
    if not tree:
        for text in failures:
            print(f"POST PRE-TREE {text}")
        print(f"POST RESULT PRE-TREE, no verdict ({seconds:.0f} s, log {log})")
        sys.exit(2)
    if failures:
        for text in failures:
            print(f"POST MISSED {text}")
        fail(f"{len(failures)} targets missed ({seconds:.0f} s, log {log})")
    print(f"POST RESULT PASS ({seconds:.0f} s, log {log})")


if __name__ == "__main__":
    main()
