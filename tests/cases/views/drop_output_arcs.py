#!/usr/bin/env python3
# ============================================================================
# drop_output_arcs.py : copy of a timing model without one pin's arcs
# ============================================================================
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()

start = text.index(f'pin("{pin}")')
first_arc = text.index("timing()", start)
next_pin = text.index("pin(", first_arc)

with open(target, "w") as output:
    output.write(text[:start] + text[start:first_arc].rstrip() + "\n    }\n" + text[next_pin:])
