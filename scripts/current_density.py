#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# current_density.py : supply grid current against the LEF limits
# ----------------------------------------------------------------------------
"""Supply grid current density against DCCURRENTDENSITY of the technology LEF.

Reads the sign-off run's ir/NET.current.csv (one row per grid resistor, in
amperes) and the DEF that the run analysed, for the widths of the wires and
the cut counts of the vias that the resistors stand for.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
DEMO = PROJECT / "tests" / "cases" / "current_density"
BUCKET_UM = 10.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Layer order, type, minimum width and DC limit (mA per um or per cut)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"no technology LEF: {error}")
    layers = {}
    for index, match in enumerate(re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        layers[name] = {"order": index, "type": kind.group(1) if kind else "",
                        "width": float(width.group(1)) if width else None,
                        "limit": float(limit.group(1)) if limit else None}
    if not any(layer["limit"] for layer in layers.values()):
        raise CannotRun(f"no DCCURRENTDENSITY in {path}")
    return layers


# ----------------------------------------------------------------------------
# DEF supply wires and vias
# ----------------------------------------------------------------------------
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        raise CannotRun(f"no {section} section in the DEF")
    body = match.group(1)
    return [statement.split() for statement in re.split(r";\s*(?=-|\Z)", body) if statement.strip()]


def read_vias(text, layers):
    """Cut count and the two metal layers of each via that the DEF defines."""
    vias = {}
    for tokens in def_statements(text, "VIAS"):
        name = tokens[1]
        stack, cuts, rows = None, 0, 1
        columns = 1
        for i, token in enumerate(tokens):
            if token == "LAYERS":
                stack = tokens[i + 1:i + 4]
            elif token == "ROWCOL":
                rows, columns = int(tokens[i + 1]), int(tokens[i + 2])
            elif token == "RECT" and layers.get(tokens[i + 1], {}).get("type") == "CUT":
                cuts += 1
        if stack is None:
            metals = [token for token in tokens if layers.get(token, {}).get("type") == "ROUTING"]
            cut_layers = [token for token in tokens if layers.get(token, {}).get("type") == "CUT"]
            if len(set(metals)) != 2 or not cut_layers:
                raise CannotRun(f"via {name} in the DEF has no layers that can be read")
            stack = [sorted(set(metals), key=lambda layer: layers[layer]["order"])[0], cut_layers[0],
                     sorted(set(metals), key=lambda layer: layers[layer]["order"])[1]]
        vias[name] = {"bottom": stack[0], "cut": stack[1], "top": stack[2],
                      "cuts": cuts or rows * columns}
    return vias


def read_grid(path, nets, layers):
    """Wire rectangles and via points of each supply net, in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"no DEF: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"no UNITS in {path}")
    scale = float(units.group(1))
    vias = read_vias(text, layers) if re.search(r"^VIAS\s", text, re.M) else {}
    wires = {net: defaultdict(list) for net in nets}
    points = {net: defaultdict(list) for net in nets}
    for tokens in def_statements(text, "SPECIALNETS"):
        net = tokens[1]
        if net not in nets:
            continue
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width = tokens[i + 1], float(tokens[i + 2]) / scale
                i += 3
                last = None
                while i < len(tokens) and tokens[i] not in ("NEW", "ROUTED", "FIXED", "COVER") and \
                        not (tokens[i] == "+" and tokens[i + 1] not in ("SHAPE", "STYLE", "MASK")):
                    if tokens[i] == "+":
                        i += 3
                    elif tokens[i] == "(":
                        end = tokens.index(")", i)
                        values = tokens[i + 1:end]
                        x = last[0] if values[0] == "*" else float(values[0]) / scale
                        y = last[1] if values[1] == "*" else float(values[1]) / scale
                        if last is not None:
                            wires[net][layer].append(segment_box(last, (x, y), width) + (width,))
                        last = (x, y)
                        i = end + 1
                    elif tokens[i] == "DO":
                        raise CannotRun(f"via arrays (DO ... BY) in {net} are not read")
                    else:
                        if tokens[i] not in vias:
                            raise CannotRun(f"via {tokens[i]} of {net} is not defined in the DEF")
                        via = vias[tokens[i]]
                        points[net][(via["bottom"], via["top"])].append((last[0], last[1], via["cuts"]))
                        i += 1
            elif token == "RECT" and tokens[i - 1] == "+":
                layer = tokens[i + 1]
                x0, y0 = float(tokens[i + 3]) / scale, float(tokens[i + 4]) / scale
                x1, y1 = float(tokens[i + 7]) / scale, float(tokens[i + 8]) / scale
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                wires[net][layer].append(box + (min(box[2] - box[0], box[3] - box[1]),))
                i += 10
            else:
                i += 1
    return wires, points


def add_macro_pins(def_path, lef_paths, wires, nets):
    """Supply pin shapes of placed macros, as wires of the net of their name.

    A macro's straps carry the grid's current inside its outline, and the DEF
    holds only the instance, so the shapes come from the macro's LEF.
    """
    pins = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CannotRun(f"no macro LEF: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                if pin.group(1) not in nets:
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        pins.setdefault(macro.group(1), []).append((pin.group(1), layer, *map(float, words[1:5])))
    if not pins:
        raise CannotRun(f"no supply pins in {', '.join(map(str, lef_paths))}")
    text = Path(def_path).read_text()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    placed = 0
    for tokens in def_statements(text, "COMPONENTS"):
        if len(tokens) < 3 or tokens[2] not in pins:
            continue
        where = tokens.index("(")
        x, y, orient = float(tokens[where + 1]) / scale, float(tokens[where + 2]) / scale, tokens[where + 4]
        if orient != "N":
            raise CannotRun(f"macro {tokens[1]} is placed {orient}; only N is read")
        for net, layer, x0, y0, x1, y1 in pins[tokens[2]]:
            box = (x + x0, y + y0, x + x1, y + y1)
            wires[net][layer].append(box + (min(x1 - x0, y1 - y0),))
        placed += 1
    if not placed:
        raise CannotRun(f"no instance of {', '.join(pins)} in {def_path}")
    return placed


def segment_box(start, end, width):
    half = width / 2
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def buckets(x0, y0, x1, y1):
    for bx in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
        for by in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
            yield bx, by


def index_boxes(boxes):
    found = defaultdict(list)
    for box in boxes:
        for key in buckets(*box[:4]):
            found[key].append(box)
    return found


def inside(box, x, y, slack=0.001):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


# ----------------------------------------------------------------------------
# Current against limits
# ----------------------------------------------------------------------------
def check_net(net, path, wires, points, layers):
    """Worst use of the limit on each layer: {layer: (ratio, text)}, and the rows off the grid."""
    metal_index = {layer: index_boxes(boxes) for layer, boxes in wires.items()}
    via_index = {pair: index_boxes([(x, y, x, y, cuts) for x, y, cuts in found]) for pair, found in points.items()}
    worst = {}
    off_grid = 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"no current file for {net}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            raise CannotRun(f"{path}: header is not {','.join(HEADER)}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{','.join(row)}'")
            if layer0 not in layers or layer1 not in layers:
                raise CannotRun(f"{path}:{number}: unknown layer")
            rows += 1
            milliamps = abs(amperes) * 1e3
            if layer0 == layer1:
                layer = layer0
                candidates = metal_index.get(layer, {}).get(next(buckets(x0, y0, x0, y0)), [])
                widths = [box[4] for box in candidates if inside(box, x0, y0) and inside(box, x1, y1)]
                if widths:
                    width = max(widths)
                else:
                    # A pin or cell shape, judged at the layer's minimum width
                    off_grid += 1
                    width = layers[layer]["width"]
                if not width:
                    raise CannotRun(f"{path}:{number}: no width for {layer}")
                use, unit = milliamps / width, f"mA/um over {width:.2f} um"
            else:
                bottom, top = sorted((layer0, layer1), key=lambda name: layers[name]["order"])
                cut = next((name for name, value in layers.items()
                            if value["type"] == "CUT" and layers[bottom]["order"] < value["order"] < layers[top]["order"]), None)
                if cut is None:
                    raise CannotRun(f"{path}:{number}: no cut layer between {bottom} and {top}")
                layer = cut
                index = via_index.get((bottom, top), {})
                near = [box for x, y in ((x0, y0), (x1, y1)) for box in index.get(next(buckets(x, y, x, y)), [])
                        if abs(box[0] - x) <= 1.5 and abs(box[1] - y) <= 1.5]
                if near:
                    cuts = min(near, key=lambda box: min(math.dist(box[:2], (x0, y0)), math.dist(box[:2], (x1, y1))))[4]
                else:
                    off_grid += 1
                    cuts = 1
                use, unit = milliamps / cuts, f"mA per cut over {cuts} cuts"
            limit = layers[layer]["limit"]
            if limit is None:
                raise CannotRun(f"{layer} has no DCCURRENTDENSITY")
            ratio = use / limit
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, f"{use:.3g} {unit} at ({x0:g}, {y0:g}), limit {limit:g}")
        if rows == 0:
            raise CannotRun(f"{path} holds no resistor")
    return worst, off_grid


def run(ir_dir, def_path, lef_path, macro_lefs=()):
    passed = failed = 0
    try:
        layers = read_lef(lef_path)
        files = sorted(Path(ir_dir).glob("*.current.csv"))
        if not files:
            raise CannotRun(f"no *.current.csv in {ir_dir}")
        nets = [path.name[:-len(".current.csv")] for path in files]
        wires, points = read_grid(def_path, nets, layers)
        if macro_lefs:
            placed = add_macro_pins(def_path, macro_lefs, wires, nets)
            print(f"NOTE supply pins of {placed} macros read from their LEF")
        for net, path in zip(nets, files):
            if not wires[net]:
                raise CannotRun(f"no special wires of {net} in {def_path}")
            worst, off_grid = check_net(net, path, wires[net], points[net], layers)
            if off_grid:
                print(f"NOTE {net}: {off_grid} resistors lie on no grid wire or via and are judged at minimum width or one cut")
            for layer in sorted(worst, key=lambda name: layers[name]["order"]):
                ratio, text = worst[layer]
                ok = ratio <= 1.0
                print(f"{'PASS' if ok else 'FAIL'} {net}/{layer} {100 * ratio:.1f}% of the limit, {text}")
                passed, failed = passed + ok, failed + (not ok)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", help="the DEF that was analysed (OUT/layout/final.def)")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a placed macro whose supply pins carry the grid (repeatable)")
    parser.add_argument("--demo-fail", action="store_true",
                        help="run the failure cases, and pass only if every one fails")
    arguments = parser.parse_args()

    # The good case must pass and every other case must fail.
    if arguments.demo_fail:
        cases = sorted(path for path in DEMO.iterdir() if path.is_dir())
        right = 0
        for case in cases:
            print(f"== {case.name}")
            right += run(case, DEMO / "grid.def", arguments.lef) == (case.name == "good")
        print(f"{right} of {len(cases)} cases as expected")
        print(f"{right} passed, {len(cases) - right} failed")
        return 0 if len(cases) > 1 and right == len(cases) else 1

    if not arguments.ir or not arguments.def_path:
        parser.error("--ir and --def are needed")
    return 0 if run(arguments.ir, arguments.def_path, arguments.lef, arguments.macro_lef) else 1


if __name__ == "__main__":
    sys.exit(main())
