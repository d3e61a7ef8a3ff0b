#!/usr/bin/env python3
"""Spare cells that a change took, from the start and final databases."""
import argparse
import collections
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def dump(database, path, timeout):
    env = dict(os.environ, SPARE_DB=str(database), SPARE_DUMP=str(path))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "spare_dump.tcl")], env=env,
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or "SPARE DUMP written" not in result.stdout:
        sys.exit(f"SPARES FAIL: dump of {database} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    cells, pins = {}, collections.defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] == "CELL" and len(fields) == 6:
            cells[fields[1]] = tuple(fields[2:])
        elif fields[0] == "PIN" and len(fields) == 5:
            pins[fields[1]][fields[2]] = (fields[3], fields[4])
        else:
            sys.exit(f"SPARES FAIL: {path}:{number}: unparsed line {line!r}")
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, required=True)
    parser.add_argument("--final", type=Path, required=True)
    parser.add_argument("--max", type=int, required=True, help="spare cells the change may take")
    parser.add_argument("--cells-added", action="store_true", help="the change may add cells (not spares)")
    parser.add_argument("--fault", choices=["added-cell"], help="add one cell to the final database's list")
    parser.add_argument("--out", type=Path, default=Path("build/checks/spares"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    for database in (args.start, args.final):
        if not database.is_file():
            sys.exit(f"SPARES FAIL: missing {database}")
    args.out.mkdir(parents=True, exist_ok=True)
    start_cells, start_pins = dump(args.start, args.out / "start.txt", args.timeout)
    final_cells, final_pins = dump(args.final, args.out / "final.txt", args.timeout)
    if args.fault == "added-cell":
        final_cells["spare_fault_added"] = ("sky130_fd_sc_hd__inv_1", "0", "0", "R0")
        print("SPARES fault: one cell added to the final list")

    failures = []
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    spares = sorted(name for name in start_cells if name.startswith("spare_") and "__conb_" not in start_cells[name][0])
    print(f"SPARES start {args.start}: {len(start_cells)} cells, {len(spares)} spare cells")
    print(f"SPARES final {args.final}: {len(final_cells)} cells")
    print(f"SPARES cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}")
    if args.cells_added:
        # An ordinary change places and fills again; only the spares must stay as they were.
        removed = [name for name in removed if name.startswith("spare_")]
        changed = [name for name in changed if name.startswith("spare_")]
        print(f"SPARES spare cells removed {len(removed)}, moved or resized {len(changed)}")
    if removed or changed:
        failures.append(f"{len(removed)} cells removed and {len(changed)} moved or resized ({(removed + changed)[:4]})")
    if added and not args.cells_added:
        failures.append(f"{len(added)} cells added ({added[:4]}), where only spares may be used")
    if any(name.startswith("spare_") for name in added):
        failures.append("cells added under the spare prefix")

    used = [name for name in spares if name in final_cells and start_pins[name] != final_pins.get(name)]
    by_cell = collections.Counter(start_cells[name][0].removeprefix("sky130_fd_sc_hd__") for name in used)
    for cell, count in sorted(by_cell.items()):
        print(f"SPARES used {cell:<14} {count:4d}")
    print(f"SPARES used {len(used)} of {len(spares)}, at most {args.max}")
    if len(used) > args.max:
        failures.append(f"{len(used)} spare cells used, over {args.max}")
    for name in used:
        if any(tie != "-" and pin not in ("SCD", "SCE") for pin, (net, tie) in final_pins[name].items()):
            failures.append(f"{name} is used with a pin still tied")
            break

    if failures:
        for failure in failures:
            print(f"SPARES FAIL {failure}")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
