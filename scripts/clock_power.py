#!/usr/bin/env python3
"""Clock network power by role, from sign-off's per-instance power and a list of clock cells."""
import argparse
import csv
import json
import re
import sys

ROLES = [
    ("divider, muxes, forwarding", r"^u_clkgen/"),
    ("post-route balance pad", r"clkbuf_pad_route_"),
    ("tree balance pad", r"clkbuf_pad_"),
    ("clock gate", r"u_cell"),
    ("cfg_clk tree", r"^clkbuf_cfg_"),
    ("word tree upper levels", r"^clkbuf_(word|port)"),
    ("word ungated leaf", r"^clkbuf_ungated_leaf_"),
    ("SRAM leaf", r"^clkbuf_sram_leaf_"),
]


def role(name):
    for label, pattern in ROLES:
        if re.search(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--cells", required=True, help="clock cells from flow/clock_cells.tcl")
    args = parser.parse_args()

    cells = {}
    with open(args.cells) as handle:
        for line in handle:
            name, master = line.rstrip("\n").split("\t")
            cells[name] = master
    power = {}
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] in cells:
                power[row["instance"]] = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    missing = sorted(set(cells) - set(power))
    if missing:
        print(f"CLOCK POWER FAIL: {len(missing)} clock cells have no power row, first {missing[0]}")
        return 1

    sums = {}
    for name, values in power.items():
        key = (role(name), cells[name].replace("sky130_fd_sc_hd__", ""))
        entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value

    print(f"{'role':28s} {'cell':12s} {'count':>5s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>8s}  (mW)")
    for (label, master), (count, internal, switching, leakage, total) in sorted(sums.items()):
        print(f"{label:28s} {master:12s} {count:5d} {internal:9.4f} {switching:9.4f} {leakage:9.5f} {total:8.4f}")
    by_role = {}
    for (label, _), entry in sums.items():
        by_role[label] = by_role.get(label, 0.0) + entry[4]
    for label in sorted(by_role):
        print(f"CLOCK POWER role {label}: {by_role[label]:.3f} mW")
    total = sum(entry[4] for entry in sums.values())
    reported = json.load(open(args.report))["figures"]["clock_power_mw"]
    print(f"CLOCK POWER {len(cells)} clock cells, {total:.3f} mW; sign-off's clock_power_mw {reported:.3f}")
    if abs(total - reported) > 0.005:
        print("CLOCK POWER FAIL: the cells do not add up to sign-off's clock network power")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
