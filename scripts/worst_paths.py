#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SETUP_MODE = "func"
SETUP_CORNER = "ss_100C_1v60"
NEXT_COUNT = 4
HEADER = re.compile(r"Fanout +Cap +Slew +Delay +Time +Description")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
PIN = re.compile(r"(\S+) \(([^()\s]+)\)")
EDGE_LABELS = ("input external delay", "output external delay")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)")
# Four decimals in the report, so required minus arrival may be off by one in the last place
ROUNDING = 0.00015


class ReportError(Exception):
    pass


class Lines:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = path.read_text().splitlines()
        except OSError as error:
            raise ReportError(f"{path}: cannot read ({error.strerror})")
        self.index = 0
        self.last = 0

    def fail(self, problem):
        raise ReportError(f"{self.path}:{self.last + 1}: {problem}")

    def done(self):
        return self.index >= len(self.lines)

    def peek(self):
        return self.lines[self.index] if not self.done() else None

    def take(self, what):
        if self.done():
            self.fail(f"report ends where {what} was expected")
        line = self.lines[self.index]
        self.last = self.index
        self.index += 1
        return line

    def skip_blank(self):
        while not self.done() and not self.lines[self.index].strip():
            self.index += 1


class TimingPath:
    pass


# ROW PARSING
def column_ends(header):
    return {name: header.index(name) + len(name) for name in COLUMNS}


def parse_row(lines, line, ends):
    time_end = ends["Time"]
    numbers = {}
    for token in re.finditer(r"\S+", line[:time_end]):
        column = next((name for name, end in ends.items() if end == token.end()), None)
        if column is None:
            lines.fail(f"number {token.group()!r} is out of its column")
        try:
            numbers[column] = float(token.group())
        except ValueError:
            lines.fail(f"{token.group()!r} is not a number")
    match = re.fullmatch(r" ([\^v ]) (\S.*)", line[time_end:])
    if "Time" not in numbers or match is None:
        lines.fail(f"cannot parse path line {line.strip()!r}")
    edge, text = match.groups()
    row = {"delay": numbers.get("Delay"), "time": numbers["Time"], "edge": edge.strip(), "text": text,
           "pin": None, "cell": None}
    pin = PIN.fullmatch(text)
    if row["edge"] and pin:
        row["pin"], row["cell"] = pin.groups()
    elif row["edge"] and text not in EDGE_LABELS:
        lines.fail(f"path line {text!r} has an edge but no pin and cell")
    return row


def parse_section(lines, ends, closing):
    rows = []
    while True:
        line = lines.take(f"'{closing}'")
        if not line.strip():
            lines.fail(f"blank line before '{closing}'")
        row = parse_row(lines, line, ends)
        rows.append(row)
        if row["text"] == closing:
            return rows


def expect(lines, pattern, what):
    line = lines.take(what)
    match = re.fullmatch(pattern, line)
    if match is None:
        lines.fail(f"expected {what}, found {line.strip()!r}")
    return match


def point(lines, label):
    name = expect(lines, label + r": (\S+)(?: \((.+)\))?", f"'{label}:'")
    note = name.group(2)
    following = lines.peek()
    if following is not None and re.fullmatch(r"\s+\(.+\)", following):
        note = lines.take("note").strip()[1:-1]
    return name.group(1), note


# PATH PARSING
def parse_path(lines, path_type, ends_seen):
    path = TimingPath()
    path.line = lines.index + 1
    path.start, path.start_note = point(lines, "Startpoint")
    path.end, path.end_note = point(lines, "Endpoint")
    path.group = expect(lines, r"Path Group: (.+)", "'Path Group:'").group(1)
    found_type = expect(lines, r"Path Type: (\w+)", "'Path Type:'").group(1)
    if found_type != path_type:
        lines.fail(f"path type {found_type}, expected {path_type}")

    lines.skip_blank()
    header = expect(lines, HEADER.pattern, "the column header").group(0)
    ends = column_ends(header)
    if ends_seen and ends != ends_seen:
        lines.fail("column header differs from the first path's")
    expect(lines, r"-{20,}", "a rule")

    path.arrival_rows = parse_section(lines, ends, "data arrival time")
    lines.skip_blank()
    path.required_rows = parse_section(lines, ends, "data required time")
    path.arrival = path.arrival_rows[-1]["time"]
    path.required = path.required_rows[-1]["time"]

    expect(lines, r"-{20,}", "a rule")
    summary = parse_section(lines, ends, "data arrival time")
    if [row["text"] for row in summary] != ["data required time", "data arrival time"]:
        lines.fail("summary is not required time then arrival time")
    if summary[0]["time"] != path.required or summary[1]["time"] != -path.arrival:
        lines.fail("summary times differ from the path's")
    expect(lines, r"-{20,}", "a rule")
    slack_row = parse_row(lines, lines.take("the slack line"), ends)
    status = SLACK.fullmatch(slack_row["text"])
    if status is None:
        lines.fail(f"expected the slack line, found {slack_row['text']!r}")
    path.slack = slack_row["time"]
    path.status = status.group(1)

    # Setup slack is required minus arrival, hold slack the other way round
    margin = path.required - path.arrival if path_type == "max" else path.arrival - path.required
    if abs(margin - path.slack) > ROUNDING:
        lines.fail(f"slack {path.slack:.4f} does not match arrival {path.arrival:.4f} and required {path.required:.4f}")
    if (path.status == "MET") != (path.slack >= 0):
        lines.fail(f"slack {path.slack:.4f} marked {path.status}")
    return path, ends


def parse_report(report, path_type):
    lines = Lines(report)
    paths = []
    ends = None
    while True:
        lines.skip_blank()
        if lines.done():
            break
        path, ends = parse_path(lines, path_type, ends)
        paths.append(path)
    if not paths:
        raise ReportError(f"{report}: no timing paths")
    return paths


# EXCERPT
def slack_text(value):
    return f"{value:+.4f}"


def describe_point(name, note):
    return f"{name} ({note})" if note else name


def path_lines(path, title):
    out = [title, "",
           f"Startpoint: {describe_point(path.start, path.start_note)}",
           f"Endpoint:   {describe_point(path.end, path.end_note)}",
           f"Path group: {path.group}", "",
           f"{'Delay':>9} {'Time':>9}  Point"]
    for rows in (path.arrival_rows, path.required_rows):
        for row in rows:
            delay = f"{row['delay']:9.4f}" if row["delay"] is not None else " " * 9
            mark = row["edge"] or " "
            text = f"{row['pin']} ({row['cell']})" if row["pin"] else row["text"]
            out.append(f"{delay} {row['time']:9.4f} {mark} {text}")
        out.append("")
    out += [f"Arrival   {path.arrival:9.4f} ns",
            f"Required  {path.required:9.4f} ns",
            f"Slack     {slack_text(path.slack):>9} ns ({path.status})", ""]
    return out


def next_lines(paths, worst):
    ranked = sorted(paths, key=lambda path: path.slack)
    seen = {worst.end}
    following = []
    for path in ranked:
        if path.end in seen:
            continue
        seen.add(path.end)
        following.append(path)
        if len(following) == NEXT_COUNT:
            break
    out = ["Next endpoints in the same report", ""]
    out += [f"  {slack_text(path.slack):>8}  {path.end}  (group {path.group})" for path in following]
    if not following:
        out.append("  none")
    return out + ["", ""]


def worst(paths):
    return min(paths, key=lambda path: path.slack)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of one sign-off output folder")
    parser.add_argument("folder", type=Path, help="sign-off output folder, the one holding timing/")
    parser.add_argument("--out", type=Path, required=True, help="excerpt to write")
    args = parser.parse_args()

    folder = args.folder.resolve()
    reports = {}
    try:
        if not (folder / "timing").is_dir():
            raise ReportError(f"{folder}: no timing folder")
        for mode in MODES:
            for corner in CORNERS:
                for check, path_type in (("setup", "max"), ("hold", "min")):
                    report = folder / "timing" / mode / corner / f"{check}.rpt"
                    reports[mode, corner, check] = parse_report(report, path_type)
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    # HEADER AND SLACK TABLE
    out = [f"Worst paths of the sign-off run in {folder}", "",
           "Read the setup and hold reports of every mode and corner:", ""]
    out += [f"  timing/{mode}/{corner}/setup.rpt, hold.rpt" for mode in MODES for corner in CORNERS]
    out += ["", "Worst slack (ns)", "",
            f"  {'Mode':<6} {'Corner':<14} {'Setup':>8} {'Hold':>8}"]
    for mode in MODES:
        for corner in CORNERS:
            setup = worst(reports[mode, corner, "setup"]).slack
            hold = worst(reports[mode, corner, "hold"]).slack
            out.append(f"  {mode:<6} {corner:<14} {slack_text(setup):>8} {slack_text(hold):>8}")
    out += ["", ""]

    # WORST PATHS
    setup_paths = reports[SETUP_MODE, SETUP_CORNER, "setup"]
    setup_worst = worst(setup_paths)
    out += path_lines(setup_worst, f"Worst setup path, {SETUP_MODE} at {SETUP_CORNER}")
    out += next_lines(setup_paths, setup_worst)

    hold_summary = []
    for mode in MODES:
        corner = min(CORNERS, key=lambda corner: worst(reports[mode, corner, "hold"]).slack)
        hold_paths = reports[mode, corner, "hold"]
        hold_worst = worst(hold_paths)
        hold_summary.append(f"{mode} {slack_text(hold_worst.slack)} at {corner}")
        out += path_lines(hold_worst, f"Worst hold path of {mode}, at {corner}")
        out += next_lines(hold_paths, hold_worst)

    while out and not out[-1]:
        out.pop()
    try:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(out) + "\n")
    except OSError as error:
        print(f"worst_paths: {args.out}: cannot write ({error.strerror})", file=sys.stderr)
        return 1
    print(f"worst_paths: wrote {args.out}, setup {slack_text(setup_worst.slack)} ({SETUP_MODE} {SETUP_CORNER}), "
          f"hold {', '.join(hold_summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
