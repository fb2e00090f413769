#!/usr/bin/env python3
# Supply current density against the LEF limits

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
SAMPLES = (0.25, 0.5, 0.75)


def report(message):
    print(f"current_density: {message}", flush=True)


def stop(message):
    report(f"cannot run: {message}")
    sys.exit(2)


try:
    import odb
except ImportError:
    stop("the odb module is missing; run the script with openroad -python")


# Read DCCURRENTDENSITY AVERAGE of every layer, in mA per um of width on a
# routing layer and in mA per cut on a cut layer
def read_limits(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    limits = {}
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] != "DCCURRENTDENSITY":
                continue
            if len(words) != 3 or words[1] != "AVERAGE":
                stop(f"{path}: layer {name} has a DCCURRENTDENSITY form that is not read: {' '.join(words)}")
            try:
                limits[name] = float(words[2])
            except ValueError:
                stop(f"{path}: layer {name} has no number in {' '.join(words)}")
    if not limits:
        stop(f"{path} states no DCCURRENTDENSITY")
    return limits


# Index the boxes of one layer by square buckets
class Grid:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, box):
        x0, y0, x1, y1 = box[:4]
        for column in range(x0 // self.bucket, x1 // self.bucket + 1):
            for row in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.cells[(column, row)].append(box)

    def holding(self, x, y):
        return [box for box in self.cells.get((x // self.bucket, y // self.bucket), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def near(self, x, y, reach):
        found = {}
        for column in range((x - reach) // self.bucket, (x + reach) // self.bucket + 1):
            for row in range((y - reach) // self.bucket, (y + reach) // self.bucket + 1):
                for box in self.cells.get((column, row), ()):
                    found[id(box)] = box
        return found.values()


def box_distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


# Collect the net's metal by layer (wires, via pads, block pins and the pins
# of every instance on it) and its vias by the pair of layers they join
def survey(block, net, bucket):
    metal = defaultdict(lambda: Grid(bucket))
    vias = defaultdict(lambda: Grid(bucket))
    count = 0
    via_count = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                metal[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                count += 1
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = 0
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                placed = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if layer.getType() == "CUT":
                    cuts += 1
                else:
                    metal[layer.getName()].add(placed)
                    count += 1
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias[pair].add((box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts))
            via_count += 1
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                metal[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                count += 1
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                metal[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                count += 1
    return metal, vias, count, via_count


# Measure the metal across the segment at a few points along it and keep
# the narrowest. Boxes that run along the segment give the cross-section.
# Where only a line crossing the segment holds the point, its own width is
# taken, which is the conservative reading.
def width_of(grid, x0, y0, x1, y1):
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for share in SAMPLES:
        x = round(x0 + share * (x1 - x0))
        y = round(y0 + share * (y1 - y0))
        boxes = grid.holding(x, y)
        if not boxes:
            continue
        along = [box for box in boxes
                 if (box[2] - box[0] >= box[3] - box[1]) == horizontal or box[2] - box[0] == box[3] - box[1]]
        if along and horizontal:
            widths.append(max(box[3] for box in along) - min(box[1] for box in along))
        elif along:
            widths.append(max(box[2] for box in along) - min(box[0] for box in along))
        else:
            widths.append(min(min(box[2] - box[0], box[3] - box[1]) for box in boxes))
    return min(widths) if widths else None


def read_rows(path, units):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            stop(f"{path}:1: header is {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                stop(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                first = (row[0], round(float(row[1]) * units), round(float(row[2]) * units))
                second = (row[3], round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6]))
            except ValueError:
                stop(f"{path}:{number}: not a number in {','.join(row)}")
            rows.append((number, first, second, current))
    if not rows:
        stop(f"{path} holds no segment")
    return rows


def find_net(block, stem):
    net = block.findNet(stem)
    if net:
        return net
    for net in block.getNets():
        if re.sub(r"[^\w.!-]", "_", net.getName()) == stem:
            return net
    stop(f"the database has no net for {stem}")


def check_net(path, block, tech, limits, reach_um):
    units = tech.getDbUnitsPerMicron()
    stem = path.name[:-len(".current.csv")]
    net = find_net(block, stem)
    rows = read_rows(path, units)
    report(f"{path}: {len(rows)} segments of {net.getName()}")
    metal, vias, shapes, via_count = survey(block, net, round(BUCKET_UM * units))
    report(f"{net.getName()}: {shapes} metal shapes on {len(metal)} layers, {via_count} vias")

    worst = {}
    defaulted = defaultdict(int)
    via_rows = []

    def judge(layer, ratio, entry):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, *entry)

    for number, first, second, current in rows:
        (layer0, x0, y0), (layer1, x1, y1) = first, second
        for layer in (layer0, layer1):
            if not tech.findLayer(layer):
                stop(f"{path}:{number}: layer {layer} is not in the technology")

        # Judge a segment on one layer by its width
        if layer0 == layer1:
            if layer0 not in limits:
                stop(f"{path}:{number}: the LEF states no limit for {layer0}")
            width = width_of(metal[layer0], x0, y0, x1, y1) if layer0 in metal else None
            if width is None or width <= 0:
                width = tech.findLayer(layer0).getWidth()
                defaulted[layer0] += 1
            width_um = width / units
            allowed = limits[layer0] * width_um
            judge(layer0, 1e3 * current / allowed,
                  (1e3 * current, f"{width_um:.2f} um", allowed, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units))
            continue

        # Find the cut layer that joins the two layers of a via
        lower, upper = sorted((layer0, layer1), key=lambda name: tech.findLayer(name).getRoutingLevel())
        cut = tech.findLayer(lower).getUpperLayer()
        if not cut or cut.getType() != "CUT" or cut.getUpperLayer().getName() != upper:
            stop(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
        if cut.getName() not in limits:
            stop(f"{path}:{number}: the LEF states no limit for {cut.getName()}")
        grid = vias.get((lower, upper))
        candidates = []
        if grid:
            reach = round(reach_um * units)
            for x, y in ((x0, y0), (x1, y1)):
                candidates += [(box_distance(via, x, y), id(via), via) for via in grid.near(x, y, reach)
                               if box_distance(via, x, y) <= reach]
        via = min(candidates, key=lambda entry: entry[:2])[2] if candidates else None
        via_rows.append((cut.getName(), current, via, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units))

    # Give each connection its share of the via's cuts, because the solver
    # models a via as one connection or as one for each cut
    shares = defaultdict(int)
    for _, _, via, _, _ in via_rows:
        if via:
            shares[id(via)] += 1
    for cut, current, via, x, y in via_rows:
        if via:
            cuts = via[4] / shares[id(via)]
        else:
            cuts = 1
            defaulted[cut] += 1
        allowed = limits[cut] * cuts
        judge(cut, 1e3 * current / allowed, (1e3 * current, f"{cuts:g} cuts", allowed, x, y))

    levels = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
    print(f"  {net.getName():<6} {'layer':<10} {'worst ratio':>11} {'current (mA)':>13} {'width or cuts':>14}"
          f" {'limit (mA)':>11}  location (um)")
    for layer in sorted(worst, key=lambda name: levels[name]):
        ratio, milliamps, size, allowed, x, y = worst[layer]
        print(f"  {'':<6} {layer:<10} {ratio:>11.3f} {milliamps:>13.4f} {size:>14} {allowed:>11.3f}"
              f"  ({x:.2f}, {y:.2f})")
    for layer, count in sorted(defaulted.items()):
        report(f"{net.getName()}: {count} {layer} segments with no metal or via found, "
               "judged at the layer's minimum width or one cut")
    return worst


def main():
    parser = argparse.ArgumentParser(
        description="Judge the supply segments of sign-off's current files against the LEF's DC limits.")
    parser.add_argument("--db", required=True, help="the routed database that the current files come from")
    parser.add_argument("--lef", required=True, help="the technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--reach", type=float, default=5.0,
                        help="distance in um within which a via connection is matched to a via")
    parser.add_argument("inputs", nargs="+", help="NET.current.csv files, or folders that hold them")
    arguments = parser.parse_args()

    files = []
    for name in arguments.inputs:
        path = Path(name)
        if path.is_dir():
            files += sorted(path.glob("*.current.csv"))
        elif path.is_file() and path.name.endswith(".current.csv"):
            files.append(path)
        else:
            stop(f"{name} is neither a folder nor a NET.current.csv file")
    if not files:
        stop(f"no current files in {' '.join(arguments.inputs)}")

    limits = read_limits(arguments.lef)
    report("limits: " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))
    if not Path(arguments.db).is_file():
        stop(f"cannot read {arguments.db}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    chip = database.getChip()
    if not chip or not chip.getBlock():
        stop(f"{arguments.db} holds no block")
    block, tech = chip.getBlock(), database.getTech()
    report(f"{block.getName()} from {arguments.db}")

    overall = 0.0
    for path in files:
        worst = check_net(path, block, tech, limits, arguments.reach)
        overall = max([overall] + [entry[0] for entry in worst.values()])
    print(f"FIGURE current_density_worst_ratio {overall:.4f}")
    if overall > 1.0:
        report(f"FAIL worst ratio {overall:.3f} is above 1.0")
        sys.exit(1)
    report(f"PASS worst ratio {overall:.3f}")


if __name__ == "__main__":
    main()
