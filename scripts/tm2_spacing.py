#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import json
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

RULE = "TM2.bR"
SEARCH_FACTOR = 4


def fail(message):
    print(f"tm2_spacing: cannot run: {message}")
    sys.exit(2)


def deck_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    if not folder.is_dir():
        fail(f"no DRC deck at {folder}")
    return folder


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Take the layer, the values and the rule's own text from the kit's deck
def read_rule(folder):
    layers = read_text(folder / "layers_def.drc")
    numbers = {}
    for name in ("topmetal2_drw", "ind_drw"):
        found = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", layers, re.M)
        if not found:
            fail(f"layers_def.drc does not define {name}")
        numbers[name] = (int(found.group(1)), int(found.group(2)))

    try:
        values = json.loads(read_text(folder / "sg13g2_tech_default.json"))
    except json.JSONDecodeError as error:
        fail(f"sg13g2_tech_default.json: {error}")
    rules = values.get("drc_rules", values)
    try:
        spacing = float(rules["TM2_bR"])
        wide = float(rules["TM2_bR_w"])
        parallel = float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"sg13g2_tech_default.json has no usable TM2_bR values ({error})")

    deck = read_text(folder / "beol/5_25_topmetal2.drc")
    comment = re.search(r"# Rule TM2\.bR:(.*?)\n(\s*#.*\n)*", deck)
    if not comment or "projection_limits" not in deck:
        fail("5_25_topmetal2.drc does not hold rule TM2.bR as expected")
    text = " ".join(line.strip().lstrip("#").strip() for line in comment.group(0).splitlines())
    return numbers, spacing, wide, parallel, text


def load_layer(gds, top_name, layer, datatype):
    if not Path(gds).is_file():
        fail(f"no GDS at {gds}")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    index = layout.find_layer(layer, datatype)
    if index is None:
        return layout, kdb.Region()
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    return layout, region


# Check without shielding. With shielding on, as in the deck's own code, a
# wide line's edge shields itself on the second input, so two wide lines
# that break the rule are not reported. Each violation is then found from
# both sides, and the pairs are kept once by their extent.
def separation(metal, wide_lines, distance, min_projection):
    pairs = metal.separation_check(wide_lines, distance, False, kdb.Metrics.Euclidian,
                                   None, min_projection, None, False)
    unique = {}
    for pair in pairs:
        unique.setdefault(pair.bbox().to_s(), pair)
    return list(unique.values())


def to_um(layout, value):
    return value * layout.dbu


def describe(layout, pair):
    box = pair.bbox()
    run = max(pair.first.length(), pair.second.length())
    return (to_um(layout, pair.distance()), to_um(layout, run),
            to_um(layout, box.center().x), to_um(layout, box.center().y))


def main():
    parser = argparse.ArgumentParser(description="Measure the TopMetal2 wide-line spacing (TM2.bR) on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--list", type=int, default=20, help="violations to print")
    arguments = parser.parse_args()

    numbers, spacing, wide, parallel, text = read_rule(deck_folder())
    print(f"tm2_spacing: rule {RULE} from the kit's deck: {text}")
    print(f"tm2_spacing: layer {numbers['topmetal2_drw'][0]}/{numbers['topmetal2_drw'][1]}, "
          f"wider than {wide:g} um, space {spacing:g} um, parallel run over {parallel:g} um")

    layout, metal = load_layer(arguments.gds, arguments.top, *numbers["topmetal2_drw"])
    _, inductor = load_layer(arguments.gds, arguments.top, *numbers["ind_drw"])
    print(f"tm2_spacing: {arguments.gds} cell {arguments.top}: {metal.count()} merged TopMetal2 polygons")
    if metal.is_empty():
        fail("the cell holds no TopMetal2")

    # Keep the lines wider than the rule's width, as the deck does by
    # shrinking and growing by half of it
    dbu = layout.dbu
    half = round(wide / 2 / dbu)
    lines = metal - inductor
    wide_lines = lines.sized(-half).sized(half)
    print(f"tm2_spacing: {wide_lines.count()} polygons with lines wider than {wide:g} um")

    # Count only runs over the rule's length. The deck's projection limit is
    # that length plus one database unit.
    min_projection = round(parallel / dbu) + 1
    violations = separation(metal, wide_lines, round(spacing / dbu), min_projection)

    # Measure the nearest parallel neighbour of a wide line within a wider
    # search, so that a passing layout still reports its worst spacing
    search = spacing * SEARCH_FACTOR
    neighbours = separation(metal, wide_lines, round(search / dbu), min_projection)
    worst = min((describe(layout, pair) for pair in neighbours), default=None)

    found = sorted(describe(layout, pair) for pair in violations)
    for distance, run, x, y in found[:arguments.list]:
        print(f"tm2_spacing: violation {distance:.3f} um over {run:.1f} um at ({x:.2f}, {y:.2f})")
    if len(found) > arguments.list:
        print(f"tm2_spacing: ... and {len(found) - arguments.list} more")

    if worst:
        distance, run, x, y = worst
        print(f"tm2_spacing: worst spacing {distance:.3f} um over {run:.1f} um at ({x:.2f}, {y:.2f}), "
              f"limit {spacing:g} um")
        print(f"FIGURE tm2_worst_spacing_um {distance:.3f}")
    else:
        print(f"tm2_spacing: no wide line has a neighbour within {search:g} um over more than {parallel:g} um")
    print(f"FIGURE tm2_spacing_violations {len(found)}")

    if found:
        print(f"tm2_spacing: FAIL {len(found)} {RULE} violation{'' if len(found) == 1 else 's'}")
        sys.exit(1)
    print(f"tm2_spacing: PASS no violation of {RULE}")


if __name__ == "__main__":
    main()
