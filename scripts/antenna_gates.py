"""Gates that the stricter antenna deck lists in a top's GDS, with the pin behind each gate inside a kit SRAM.

usage: antenna_gates.py REPORT.lyrdb FINAL.def [LIMIT]

The deck (run record "Stricter antenna deck on release 1.2") writes one marker per gate polygon and layer, with
the cumulative ratios as values. Polygons of one gate (within 3 um in x and y) are counted once, with their
largest ratio. A gate inside a kit SRAM instance of the DEF is probed in the SRAM's own GDS, connected from GatPoly
to Metal3 in KLayout, and named by the LEF pin on Metal2 that its net reaches. Other gates are named by the
instance whose outline holds them, or none. Prints one line a gate, largest ratio first, and the count over LIMIT
(220 by default). Only instances in orientation N are probed; any other orientation stops the script.
"""
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
LAYERS = [("gat", 5, 0), ("cont", 6, 0), ("m1", 8, 0), ("v1", 19, 0), ("m2", 10, 0), ("v2", 29, 0), ("m3", 30, 0)]


def gates_of(path):
    report = rdb.ReportDatabase("")
    report.load(path)
    polygons = {}
    for item in report.each_item():
        values = [str(value) for value in item.each_value()]
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", values[0]) if values else []
        ratios = [float(value.split(": ")[1]) for value in values if value.startswith("float: ")]
        if not points or not ratios:
            sys.exit(f"antenna_gates: a marker without a polygon or ratios: {values[:2]}")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        key = (min(xs), min(ys), max(xs), max(ys))
        polygons[key] = max(polygons.get(key, 0.0), max(ratios))
    gates = []
    for box, ratio in sorted(polygons.items()):
        for gate in gates:
            if abs(gate["box"][0] - box[0]) < 3.0 and abs(gate["box"][1] - box[1]) < 3.0:
                gate["ratio"] = max(gate["ratio"], ratio)
                gate["polygons"].append(box)
                break
        else:
            gates.append({"box": box, "ratio": ratio, "polygons": [box]})
    return gates


def instances_of(path):
    """Placed instances of the DEF with their master, origin in um and orientation."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"antenna_gates: no UNITS in {path}")
    scale = float(units.group(1))
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        found[name] = (master, int(x) / scale, int(y) / scale, orient)
    if not found:
        sys.exit(f"antenna_gates: no placed instances in {path}")
    return found


def lef_of(master):
    path = os.path.join(SRAM_DIR, "lef", master + ".lef")
    size = None
    pins = {}
    name = layer = None
    for line in open(path):
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)
        if match and name and layer == "Metal2" and name not in pins:
            x0, y0, x1, y1 = map(float, match.groups())
            pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if size is None or not pins:
        sys.exit(f"antenna_gates: no SIZE or Metal2 pins in {path}")
    return size, pins


class Sram:
    def __init__(self, master):
        self.size, pins = lef_of(master)
        layout = db.Layout()
        layout.read(os.path.join(SRAM_DIR, "gds", master + ".gds"))
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"antenna_gates: no cell {master} in its GDS")
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        self.layers = {name: self.l2n.make_layer(layout.layer(number, datatype), name)
                       for name, number, datatype in LAYERS}
        names = [name for name, _, _ in LAYERS]
        for name in names:
            self.l2n.connect(self.layers[name])
        for lower, upper in zip(names, names[1:]):
            self.l2n.connect(self.layers[lower], self.layers[upper])
        self.l2n.extract_netlist()
        self.pins_by_net = {}
        for pin, (x, y) in pins.items():
            net = self.l2n.probe_net(self.layers["m2"], db.DPoint(x, y))
            if net is not None:
                self.pins_by_net.setdefault(net.cluster_id, []).append(pin)

    def pins_at(self, x, y):
        net = self.l2n.probe_net(self.layers["gat"], db.DPoint(x, y))
        if net is None:
            return []
        return self.pins_by_net.get(net.cluster_id, [])


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 220.0
    gates = gates_of(sys.argv[1])
    instances = instances_of(sys.argv[2])
    srams = {}
    over = 0
    for gate in sorted(gates, key=lambda gate: -gate["ratio"]):
        x0, y0, x1, y1 = gate["polygons"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        where = "outside every SRAM"
        for name, (master, origin_x, origin_y, orient) in instances.items():
            if not master.startswith("RM_IHPSG13_"):
                continue
            if master not in srams:
                srams[master] = Sram(master)
            width, height = srams[master].size
            if not (origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height):
                continue
            if orient != "N":
                sys.exit(f"antenna_gates: {name} stands in orientation {orient}, which is not handled")
            pins = srams[master].pins_at(x - origin_x, y - origin_y)
            if not pins:
                where = f"{name}, pin not found"
            elif len(pins) > 4:
                where = f"{name}, a net of {len(pins)} pins ({' '.join(sorted(pins)[:2])} ...)"
            else:
                where = f"{name} pin {' '.join(pins)}"
            break
        over += gate["ratio"] > limit
        print(f"gate x {gate['box'][0]:.2f} y {gate['box'][1]:.2f} ratio {gate['ratio']:.1f} {where}")
    print(f"{len(gates)} gates, {over} over {limit:g}")


if __name__ == "__main__":
    main()
