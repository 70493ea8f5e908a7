#!/usr/bin/env python3
# ============================================================================
# cone.py : fan-in cones of the new registers in the patched netlist
# ============================================================================

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ANONYMOUS = re.compile(r"^(_\d+_|net\d+)$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def database_name(name, netlist):
    # The database escapes the brackets of names that were escaped
    # identifiers, and keeps port bits as they are
    if name in netlist.ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.alias = {}
        for match in ASSIGN.finditer(body):
            self.alias[plain(match.group(1))] = plain(match.group(2))
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "assign", "wire", "input", "output"):
                continue
            connections = {pin: self.resolve(plain(net)) for pin, net in CONNECTION.findall(pins) if net}
            self.cells[plain(name)] = (master, connections)
        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--masters", required=True, help="lines of MASTER KIND OUTPUT_PIN ...")
    parser.add_argument("--database-nets", required=True, help="net names of the routed database")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = {}
    kinds = {}
    for line in open(arguments.masters):
        fields = line.split()
        if len(fields) >= 2:
            kinds[fields[0]] = fields[1]
            outputs[fields[0]] = set(fields[2:])
    database_nets = set(line.strip() for line in open(arguments.database_nets))

    patched = Netlist(arguments.patched, outputs)
    frozen = Netlist(arguments.frozen, outputs)

    def sequential(master):
        return kinds.get(master) in ("flop", "gate", "macro")

    new_cells = sorted(name for name, (master, _) in patched.cells.items()
                       if sequential(master) and name not in frozen.cells)
    if not new_cells:
        sys.exit("cone.py: the patched netlist has no new register or clock gate")

    cone = {}
    boundary = {}
    stack = []
    for name in new_cells:
        master, connections = patched.cells[name]
        for pin, net in connections.items():
            if pin in outputs.get(master, ()) or pin == "CLK":
                continue
            stack.append(net)

    # Walk back to registers, ports and named nets that the database holds
    while stack:
        net = stack.pop()
        if net in boundary or net in cone.get("_nets", set()):
            continue
        if net in patched.ports:
            boundary[net] = {"kind": "port", "name": net}
            continue
        source = patched.driver.get(net)
        if source is None:
            sys.exit(f"cone.py: net {net} has no driver in the patched netlist")
        cell, pin = source
        master = patched.cells[cell][0]
        if cell in new_cells:
            boundary[net] = {"kind": "new", "cell": cell, "pin": pin}
            continue
        if sequential(master):
            if cell not in frozen.cells:
                sys.exit(f"cone.py: {cell} drives the cone and is neither new nor frozen")
            boundary[net] = {"kind": "register", "cell": database_name(cell, patched), "pin": pin}
            continue
        if not ANONYMOUS.match(net) and database_name(net, patched) in database_nets and net in frozen.driver:
            boundary[net] = {"kind": "named", "name": database_name(net, patched)}
            continue
        cone.setdefault("_nets", set()).add(net)
        if cell in cone:
            continue
        cone[cell] = patched.cells[cell]
        for input_pin, input_net in patched.cells[cell][1].items():
            if input_pin not in outputs.get(master, ()):
                stack.append(input_net)
    cone.pop("_nets", None)

    result = {
        "new": [{"name": database_name(name, patched), "master": patched.cells[name][0],
                 "pins": patched.cells[name][1]}
                for name in new_cells],
        "cone": [{"name": name, "master": master, "pins": connections}
                 for name, (master, connections) in sorted(cone.items())],
        "boundary": boundary,
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    masters = {}
    for entry in result["cone"]:
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    print(f"CONE new {len(new_cells)} cone {len(cone)} boundary {len(boundary)}")
    for kind in ("register", "port", "named", "new"):
        print(f"CONE boundary {kind} {sum(1 for b in boundary.values() if b['kind'] == kind)}")


if __name__ == "__main__":
    main()
