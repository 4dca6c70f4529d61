"""Compares the wires of every clock and loop-port net between two DEFs of one design.

Usage: held_check.py START_DEF END_DEF TOUCHED_NETS
Fails when a clock or loop-port net that is not in TOUCHED_NETS has other wires at the end. Also prints how many
nets in all have other wires.
"""
import re
import sys


def nets(path):
    text = open(path).read()
    text = text[text.index("\nNETS"):text.index("END NETS")]
    found = {}
    for block in re.split(r"\n\s*- ", text)[1:]:
        name = block.split()[0]
        start = block.find("+ ROUTED")
        header = block if start < 0 else block[:start]
        held = "+ USE CLOCK" in block or re.search(r"\( (u_loop_port\.\S+|PIN loop_\S+) ", header) is not None
        found[name] = (block[start:] if start >= 0 else "", held)
    return found


start_path, end_path, touched_path = sys.argv[1:4]
touched = {line.strip() for line in open(touched_path) if line.strip()}
start = nets(start_path)
end = nets(end_path)
changed = sorted(name for name in start if name in end and start[name][0] != end[name][0])
gone = sorted(name for name in start if name not in end)
held = [name for name in changed + gone if start[name][1] and name not in touched]
print("held_check: %d of %d nets have other wires, %d nets gone, %d held clock and loop-port nets moved"
      % (len(changed), len(start), len(gone), len(held)))
for name in held:
    print("held_check: moved %s" % name)
sys.exit(1 if held else 0)
