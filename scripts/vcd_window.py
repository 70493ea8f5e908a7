# ============================================================================
# vcd_window.py : time windows of a VCD for OpenSTA
# ============================================================================

import re

from check_common import CheckError

UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}


def escape(name):
    """Brackets inside a flat instance name, escaped as OpenSTA keeps them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def split(source, scope, windows):
    """Cut source into one VCD per window, each starting at time 0.

    scope is the list of scope names down to the design, which becomes the
    scope 'dut'. windows maps an output path to (start, end) in ps. Only
    wires and registers below the scope are kept, less names that start
    with an underscore (model internals and unnamed nets)."""
    header = ["$scope module dut $end"]
    stack = []
    kept = set()
    values = {}
    unit_ps = None

    with open(source) as handle:

        # Definitions
        statement = []
        for line in handle:
            statement += line.split()
            if not statement or statement[-1] != "$end":
                continue
            fields, statement = statement, []
            keyword = fields[0]
            below = stack[:len(scope)] == scope
            if keyword == "$timescale":
                match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", " ".join(fields[1:-1]))
                if not match:
                    raise CheckError(f"unknown VCD timescale {' '.join(fields[1:-1])}")
                unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
            elif keyword == "$scope":
                stack.append(fields[2])
                if below and len(stack) > len(scope):
                    header.append(f"$scope module {escape(fields[2])} $end")
            elif keyword == "$upscope":
                if below and len(stack) > len(scope):
                    header.append("$upscope $end")
                stack.pop()
            elif keyword == "$var":
                kind, width, code, name = fields[1:5]
                if below and kind in ("wire", "reg") and not name.startswith("_"):
                    subscript = " ".join(fields[5:-1])
                    header.append(f"$var {kind} {width} {code} {escape(name)} {subscript} $end".replace("  ", " "))
                    kept.add(code)
            elif keyword == "$enddefinitions":
                break
            elif keyword not in ("$version", "$date", "$comment"):
                raise CheckError(f"unexpected VCD definition: {' '.join(fields)}")
        header.append("$upscope $end")
        if unit_ps is None:
            raise CheckError(f"{source} has no timescale")
        if not kept:
            raise CheckError(f"no variable below scope {'/'.join(scope)} in {source}")

        # Windows in the file's time unit
        bounds = {path: (round(start / unit_ps), round(end / unit_ps)) for path, (start, end) in windows.items()}
        outputs = {path: open(path, "w") for path in windows}
        opened = set()
        closed = set()

        def advance(time):
            for path, (start, end) in bounds.items():
                output = outputs[path]
                if path not in opened and time >= start:
                    output.write("#0\n$dumpvars\n" + "".join(values.values()) + "$end\n")
                    opened.add(path)
                if path in opened and path not in closed and time > end:
                    output.write(f"#{end - start}\n")
                    closed.add(path)

        try:
            for path, output in outputs.items():
                output.write(f"$timescale {source_unit(unit_ps)} $end\n")
                output.write("\n".join(header) + "\n$enddefinitions $end\n")

            # Value changes
            active = []
            time = 0
            for line in handle:
                first = line[:1]
                if first == "#":
                    time = int(line[1:])
                    advance(time)
                    active = [(outputs[path], bounds[path][0]) for path in opened - closed]
                    for output, start in active:
                        output.write(f"#{time - start}\n")
                    continue
                if first in ("0", "1", "x", "z", "X", "Z"):
                    code = line[1:].strip()
                elif first in ("b", "B", "r", "R"):
                    code = line.split()[1]
                elif first in ("$", "\n", ""):
                    continue
                else:
                    raise CheckError(f"unexpected VCD value line: {line.strip()}")
                if code in kept:
                    values[code] = line
                    for output, start in active:
                        output.write(line)
            for path, (start, end) in bounds.items():
                if path in opened and path not in closed and time >= end:
                    outputs[path].write(f"#{end - start}\n")
                    closed.add(path)
        finally:
            for output in outputs.values():
                output.close()

    missing = [path for path in windows if path not in closed]
    if missing:
        raise CheckError(f"the trace ends before the window of {', '.join(missing)}")


def source_unit(unit_ps):
    for name, scale in UNITS_PS.items():
        if abs(unit_ps / scale - round(unit_ps / scale)) < 1e-9 and round(unit_ps / scale) < 1000:
            return f"{round(unit_ps / scale)}{name}"
    raise CheckError(f"no VCD unit for {unit_ps} ps")
