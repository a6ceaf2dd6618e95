"""Write a copy of a LEF with the first rectangle of one pin of one macro
moved by one manufacturing grid step (0.001 um) in x: the bad input of
make vt-selftest. Usage: move_lef_pin.py IN OUT MACRO PIN"""

import re
import sys

source, target, macro, pin = sys.argv[1:5]
lines = open(source).read().split("\n")
in_macro = in_pin = False
moved = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["MACRO", macro]:
        in_macro = True
    elif in_macro and words[:2] == ["END", macro]:
        break
    elif in_macro and words[:2] == ["PIN", pin]:
        in_pin = True
    elif in_pin and words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT .*;", f"RECT {x0 + 0.001:.3f} {y0:.3f} {x1 + 0.001:.3f} {y1:.3f} ;", line)
        moved = (line.strip(), lines[index].strip())
        break
if moved is None:
    sys.exit(f"move_lef_pin: no RECT of pin {pin} of {macro} in {source}")
open(target, "w").write("\n".join(lines))
print(f"move_lef_pin: {macro}/{pin}: '{moved[0]}' -> '{moved[1]}' in {target}")
