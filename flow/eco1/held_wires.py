"""Boxes of the clock and loop-port nets' wires on Metal1 and Metal2, from a DEF, one "x0 y0 x1 y1" a line.

Usage: held_wires.py DEF OUT
"""
import re
import sys

LAYERS = {"Metal1", "Metal2"}
# Half a wire and a spacing, so that a new pin never lands under or beside a held wire
MARGIN = 400

def_path, out_path = sys.argv[1:3]
text = open(def_path).read()
nets = text[text.index("\nNETS"):text.index("END NETS")]
boxes = []
held = 0
for block in re.split(r"\n\s*- ", nets)[1:]:
    header = block[:block.find("+ ROUTED")] if "+ ROUTED" in block else block
    clock = "+ USE CLOCK" in block
    loop_port = re.search(r"\( (u_loop_port\.\S+|PIN loop_\S+) ", header) is not None
    if not (clock or loop_port) or "+ ROUTED" not in block:
        continue
    held += 1
    for path in re.split(r"\+ ROUTED|\bNEW\b", block[block.find("+ ROUTED"):])[1:]:
        words = path.split()
        if not words or words[0] not in LAYERS:
            continue
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is None:
                last = (x, y)
            boxes.append((min(last[0], x) - MARGIN, min(last[1], y) - MARGIN, max(last[0], x) + MARGIN,
                          max(last[1], y) + MARGIN))
            last = (x, y)
open(out_path, "w").write("".join("%d %d %d %d\n" % box for box in boxes))
print("held_wires: %d boxes of %d clock and loop-port nets on %s" % (len(boxes), held, ", ".join(sorted(LAYERS))))
