#!/usr/bin/env python3
# ============================================================================
# net_diff.py : nets whose wiring the ECO route changed
# ============================================================================

import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    wiring = {}
    for entry in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if match:
            routed = entry.find("+ ROUTED")
            wiring[match.group(1)] = entry[routed:].strip() if routed >= 0 else ""
    return wiring


def main():
    before_path, after_path, changed_path, drc_path = sys.argv[1:5]
    before = nets(before_path)
    after = nets(after_path)
    changed = set(line.strip().replace("\\", "") for line in open(changed_path) if line.strip())

    def plain(name):
        return name.replace("\\", "")

    rerouted = sorted(name for name in after if before.get(name) != after[name])
    others = [name for name in rerouted if plain(name) not in changed]
    unrouted = [name for name in after if plain(name) in changed and not after[name]]

    # Markers the router left on the changed nets
    markers = 0
    on_changed = 0
    try:
        report = open(drc_path).read()
    except OSError:
        report = None
    if report is not None:
        for block in report.split("violation type:")[1:]:
            markers += 1
            sources = re.findall(r"net:(\S+)", block)
            if any(plain(source) in changed for source in sources):
                on_changed += 1

    print(f"ROUTE nets {len(after)} rerouted {len(rerouted)} "
          f"({100.0 * len(rerouted) / max(len(before), 1):.2f}% of the edited block's {len(before)} nets), "
          f"changed {len(changed)}, unchanged among them {len(others)}, changed left unrouted {len(unrouted)}")
    if report is None:
        print("ROUTE markers: no report")
    else:
        print(f"ROUTE markers {markers}, {on_changed} of them on changed nets")
    for name in others:
        print(f"other {name}")
    for name in unrouted:
        print(f"unrouted {name}")


if __name__ == "__main__":
    main()
