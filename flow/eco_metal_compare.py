import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    header = []
    sections = {}
    nets = {}
    order = []
    with open(path) as stream:
        lines = stream.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^([A-Z]+) \d+ ;$", line)
        if not match:
            header.append(line)
            index += 1
            continue
        name = match.group(1)
        end = lines.index("END " + name, index)
        sections[name] = lines[index:end + 1]
        if name == "NETS":
            entry = None
            for body in lines[index + 1:end]:
                if body.lstrip().startswith("- "):
                    entry = body.split()[1]
                    if entry in nets:
                        raise SystemExit(f"{path}: net {entry} written twice")
                    nets[entry] = []
                    order.append(entry)
                nets[entry].append(body)
        index = end + 1
    return header, sections, nets, order


def connections(entry):
    tokens = " ".join(entry).split()
    kept = []
    skipping = False
    for position, token in enumerate(tokens):
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+":
            skipping = following in ROUTING
        if token == ";":
            skipping = False
        if not skipping:
            kept.append(token)
    return kept


def routed(entry):
    tokens = " ".join(entry).split()
    return any(token in ROUTING for token in tokens)


def main():
    before_path, after_path, nets_path = sys.argv[1:4]
    with open(nets_path) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    before_header, before_sections, before_nets, before_order = read_def(before_path)
    after_header, after_sections, after_nets, after_order = read_def(after_path)
    failures = []

    # HEADER AND SECTIONS
    if before_header != after_header:
        failures.append("header lines differ (rows, tracks, die area or units)")
    if sorted(before_sections) != sorted(after_sections):
        failures.append(f"sections differ: {sorted(before_sections)} against {sorted(after_sections)}")
    for name in sorted(set(before_sections) & set(after_sections)):
        if name == "NETS":
            if before_sections[name][0] != after_sections[name][0]:
                failures.append("net counts differ")
            continue
        if before_sections[name] != after_sections[name]:
            count = sum(1 for a, b in zip(before_sections[name], after_sections[name]) if a != b)
            count += abs(len(before_sections[name]) - len(after_sections[name]))
            failures.append(f"{name} differs on {count} lines")
        else:
            print(f"{name} IDENTICAL {len(before_sections[name]) - 2} lines")

    # CHANGED NETS
    missing = sorted(changed - set(before_nets)) + sorted(changed - set(after_nets))
    if missing:
        failures.append(f"changed nets missing from a DEF: {missing[:5]}")
    for name in sorted(changed & set(before_nets) & set(after_nets)):
        if connections(before_nets[name]) != connections(after_nets[name]):
            failures.append(f"changed net {name}: connections differ")
    unrouted = [name for name in sorted(changed & set(after_nets)) if not routed(after_nets[name])]
    print(f"CHANGED NETS {len(changed)}, without wiring in the result {len(unrouted)}: {unrouted}")

    # HELD NETS
    held_before = [name for name in before_order if name not in changed]
    held_after = [name for name in after_order if name not in changed]
    if held_before != held_after:
        failures.append(f"held net lists differ: {len(held_before)} against {len(held_after)} nets")
    differing = [name for name in held_before if after_nets.get(name) != before_nets[name]]
    for name in differing[:10]:
        failures.append(f"held net {name} differs")
    if len(differing) > 10:
        failures.append(f"and {len(differing) - 10} more held nets differ")

    if failures:
        print("HELD NETS CHECK FAILED", file=sys.stderr)
        for failure in failures:
            print("  " + failure, file=sys.stderr)
        sys.exit(1)
    print(f"HELD NETS IDENTICAL {len(held_before)}")


if __name__ == "__main__":
    main()
