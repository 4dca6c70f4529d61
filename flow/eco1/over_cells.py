"""Nets whose routed wires on the low layers cross the given cells or boxes, from a DEF.

Usage: over_cells.py DEF CELLS OUT LEF...
CELLS holds one instance name a line, or one box "x0 y0 x1 y1" in um a line, which is widened by MARGIN_UM (1 um
unless set) and checked on every routing layer up to Metal5. OUT gets one net name a line.
"""
import os
import re
import sys

LAYERS = {"Metal1", "Metal2"}
MARGIN = 0

def_path, cells_path, out_path = sys.argv[1:4]
wanted = {line.strip() for line in open(cells_path) if line.strip()}
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# CELL BOXES
# Each cell's box from its place and its master's size, as the LEF gives it
sizes = {}
for lef in sys.argv[4:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]) * units, float(words[3]) * units)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = []
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name = name.replace("\\", "")
    if name in {cell.replace("\\", "") for cell in wanted}:
        width, height = sizes[master]
        boxes.append((int(x) - MARGIN, int(y) - MARGIN, int(x) + width + MARGIN, int(y) + height + MARGIN))
given = [line.split() for line in open(cells_path) if line.strip()]
if given and all(len(words) == 4 for words in given):
    LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    wanted = set()
    margin = float(os.environ.get("MARGIN_UM", "1")) * units
    boxes = [(float(words[0]) * units - margin, float(words[1]) * units - margin, float(words[2]) * units + margin,
              float(words[3]) * units + margin) for words in given]
elif len(boxes) != len(wanted):
    sys.exit("over_cells: %d of %d cells found in the DEF" % (len(boxes), len(wanted)))


def crosses(x0, y0, x1, y1):
    return any(x0 <= b[2] and x1 >= b[0] and y0 <= b[3] and y1 >= b[1] for b in boxes)


# WIRES
nets = text[text.index("\nNETS"):text.index("END NETS")]
found = set()
for block in re.split(r"\n\s*- ", nets)[1:]:
    name = block.split()[0]
    routed = block.find("+ ROUTED")
    if routed < 0:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", block[routed:])[1:]:
        words = path.split()
        if not words or words[0] not in LAYERS:
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path)
        last = None
        for x, y in points:
            if x == "*":
                x = last[0]
            if y == "*":
                y = last[1]
            point = (int(x), int(y))
            if last is None:
                last = point
            segment = (min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1]))
            if crosses(*segment):
                found.add(name)
            last = point
open(out_path, "w").write("".join(name + "\n" for name in sorted(found)))
print("over_cells: %d nets cross %d cells or boxes on %s" % (len(found), len(boxes), ", ".join(sorted(LAYERS))))
