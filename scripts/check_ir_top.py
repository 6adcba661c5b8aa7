#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from bisect import bisect_left, bisect_right

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

# The reader of the sibling script is imported without leaving a cache in the tree.
sys.dont_write_bytecode = True
from check_ir_pins import NUMBER, read_lef_pins, read_power, read_resistance, read_sources

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                  r"\s+\(\s*(\S+)\s+(\S+)\s*\)")
VIA = re.compile(r"(?:ROUTED|NEW)\s+\S+\s+0\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([^\s;]+)\s*;?\s*$")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


# LIBRARY VIEWS
def read_sizes(paths):
    sizes = {}
    macros = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                if name and re.match(r"\s*CLASS\s+BLOCK\b", line):
                    macros.add(name)
                match = re.match(r"\s*SIZE\s+" + NUMBER + r"\s+BY\s+" + NUMBER, line)
                if match and name and name not in sizes:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes, macros


def read_instance_power(path):
    watts = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {field}")
        for row in reader:
            value = float(row["total_w"])
            if value > 0:
                watts[row["instance"]] = (row["cell"], value)
    return watts


def read_macro_adders(path):
    if not path:
        return {}
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    return {name: float(value) for name, value in data.get("power", {}).get("macro_mw", {}).items()}


# TOP LAYOUT
def read_def(path, wanted, block_masters):
    units = None
    vias = {}
    wires = {}
    cuts = {}
    placed = {}
    blocks = []
    section = None
    net = None
    via_name = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"(VIAS|COMPONENTS|SPECIALNETS)\b", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "VIAS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    via_name = match.group(1)
                    vias[via_name] = {"layers": None, "cuts": 0, "span": 0}
                entry = vias.get(via_name)
                if entry is None:
                    continue
                match = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    entry["layers"] = match.groups()
                match = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*CUTSPACING\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", line)
                if match:
                    width, height, across, along, rows, columns = (int(value) for value in match.groups())
                    entry["cuts"] = rows * columns
                    entry["span"] = columns * width + (columns - 1) * across
                for layer in re.findall(r"RECT\s+(\S+)\s+\(", line):
                    if layer.startswith("V"):
                        entry["cuts"] += 1
                        metals = sorted({name for name in re.findall(r"RECT\s+(M\d)\s+\(", line)},
                                        key=LAYERS.index)
                        entry["layers"] = (metals[0], layer, metals[-1])

            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                master = match.group(2)
                place = (int(match.group(3)), int(match.group(4)), match.group(5))
                if master in block_masters:
                    blocks.append((name, master) + place)
                elif name in wanted:
                    placed[name] = (master,) + place

            elif section == "SPECIALNETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    wires.setdefault(net, [])
                    cuts.setdefault(net, [])
                match = WIRE.search(line)
                if match and net:
                    layer, width, shape = match.group(1), int(match.group(2)), match.group(3)
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    x2 = x1 if match.group(6) == "*" else int(match.group(6))
                    y2 = y1 if match.group(7) == "*" else int(match.group(7))
                    wires[net].append((layer, shape, width, x1, y1, x2, y2))
                    continue
                match = VIA.search(line)
                if match and net:
                    cuts[net].append((match.group(3), int(match.group(1)), int(match.group(2))))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return units, vias, wires, cuts, placed, blocks


# GRID
class Wire:
    def __init__(self, layer, vertical, fixed, low, high, width, per_um):
        self.layer = layer
        self.width = width
        self.vertical = vertical
        self.fixed = fixed
        self.low = low
        self.high = high
        self.per_um = per_um
        self.stops = {low, high}


class Grid:
    def __init__(self, units):
        self.units = units
        self.keys = {}
        self.places = []
        self.edges = []
        self.current = {}

    def node(self, key, layer, x, y):
        if key not in self.keys:
            self.keys[key] = len(self.places)
            self.places.append((layer, x / self.units, y / self.units))
        return self.keys[key]

    def connect(self, first, second, conductance):
        if first != second:
            self.edges.append((first, second, conductance))

    def load(self, index, amps):
        self.current[index] = self.current.get(index, 0.0) + amps


def wire_index(wires):
    index = {}
    for number, wire in enumerate(wires):
        index.setdefault((wire.layer, wire.fixed), []).append(number)
    fixed = {}
    for layer, value in index:
        fixed.setdefault(layer, []).append(value)
    for layer in fixed:
        fixed[layer].sort()
    reach = max(wire.width for wire in wires)
    return index, fixed, reach


def find_wire(wires, index, fixed, reach, layer, x, y):
    # A cut sits within its wire's width of the centre line, the nearest one taken.
    candidates = []
    values = fixed.get(layer, [])
    for vertical, across, along in ((True, x, y), (False, y, x)):
        for value in values[bisect_left(values, across - reach): bisect_right(values, across + reach)]:
            for number in index[(layer, value)]:
                wire = wires[number]
                if wire.vertical == vertical and abs(value - across) <= wire.width / 2 \
                        and wire.low <= along <= wire.high:
                    candidates.append((abs(value - across), number))
    if not candidates:
        return None
    return min(candidates)[1]


def build(net, args, units, sheet, per_cut, vias, wire_rows, cut_rows, placed, blocks, sizes, pins,
          cell_watts, block_mw, macro_mw):
    grid = Grid(units)
    wires = []

    # Straps and rails
    # The M1 and M2 followpins lie on each other and are joined by a cut every 36 nm
    # along their whole length, so each pair is one rail of both layers' conductance.
    rails_m1 = {}
    for layer, shape, width, x1, y1, x2, y2 in wire_rows:
        if layer == "M1" and shape == "FOLLOWPIN":
            rails_m1.setdefault(y1, []).append((min(x1, x2), max(x1, x2), width))
    for layer, shape, width, x1, y1, x2, y2 in wire_rows:
        if layer in ("M1", "M3", "M4") or shape == "DRCFILL":
            continue
        if layer == "M2" and shape != "FOLLOWPIN":
            continue
        vertical = x1 == x2
        if not vertical and y1 != y2:
            raise ValueError(f"{net} {layer} wire from ({x1}, {y1}) to ({x2}, {y2}) is not straight")
        low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        per_um = sheet[layer] / (width / units)
        if layer == "M2":
            partner = [item for item in rails_m1.get(y1, []) if item[0] <= low + width and item[1] >= high - width]
            if not partner:
                raise ValueError(f"{net} M2 rail at y {y1 / units:.3f} has no M1 rail under it")
            m1_per_um = sheet["M1"] / (partner[0][2] / units)
            per_um = 1.0 / (1.0 / per_um + 1.0 / m1_per_um)
        wires.append(Wire(layer, vertical, x1 if vertical else y1, low, high, width, per_um))
    index, fixed, reach = wire_index(wires)

    def on_wire(layer, x, y):
        number = find_wire(wires, index, fixed, reach, layer, x, y)
        if number is None:
            return None
        wire = wires[number]
        place = y if wire.vertical else x
        wire.stops.add(place)
        return grid.node(("wire", number, place), layer, x, y)

    # Partition pins in the top's coordinates
    pin_shapes = []
    for name, master, ox, oy, orient in blocks:
        if orient != "N":
            raise ValueError(f"{name} is placed {orient}, only N is read")
        shapes = [(round(x1 * units) + ox, round(y1 * units) + oy, round(x2 * units) + ox, round(y2 * units) + oy)
                  for x1, y1, x2, y2 in pins[master][net]]
        length = sum(x2 - x1 for x1, y1, x2, y2 in shapes) / units
        amps = block_mw[master] / 1000.0 / args.volts
        for shape in shapes:
            pin_shapes.append({"block": name, "shape": shape, "density": amps / length, "stops": set()})

    # Cuts
    # A stack of cuts from a strap down to a rail (V4, V3 and V2) meets only its own
    # M3 and M4 pads, which are kept as nodes of their own.
    v1_spans = {}
    sram_points = []
    pad_cuts = {}
    for name, x, y in cut_rows:
        entry = vias.get(name)
        if entry is None or entry["layers"] is None:
            raise ValueError(f"{net}: no definition of via {name}")
        lower, cut, upper = entry["layers"]
        if cut == "V1":
            v1_spans.setdefault(y, []).append((x - entry["span"] // 2, x + entry["span"] // 2))
            continue
        conductance = entry["cuts"] / per_cut[cut]
        if lower in ("M3", "M4"):
            bottom = grid.node(("pad", lower, x, y), lower, x, y)
            pad_cuts.setdefault((lower, x, y), []).append(cut)
        else:
            bottom = on_wire(lower, x, y)
            if bottom is None and lower == "M6":
                for pin in pin_shapes:
                    x1, y1, x2, y2 = pin["shape"]
                    if x1 <= x <= x2 and y1 <= y <= y2:
                        pin["stops"].add(x)
                        bottom = grid.node(("pin", pin["block"], y1, x), "pin", x, (y1 + y2) // 2)
                        break
            if bottom is None:
                raise ValueError(f"{net} {cut} cut at ({x / units:.3f}, {y / units:.3f}) meets no {lower} wire or pin")
        if upper in ("M3", "M4"):
            top = grid.node(("pad", upper, x, y), upper, x, y)
            pad_cuts.setdefault((upper, x, y), []).append(cut)
        else:
            top = on_wire(upper, x, y)
            if top is None:
                raise ValueError(f"{net} {cut} cut at ({x / units:.3f}, {y / units:.3f}) meets no {upper} wire")
        grid.connect(bottom, top, conductance)

    # A V4 cut whose M4 pad has no V3 under it lands on an SRAM's M4 pin.
    for (layer, x, y), found in pad_cuts.items():
        if layer == "M4" and found == ["V4"]:
            sram_points.append((x, y, grid.keys[("pad", "M4", x, y)]))

    # Rails must have cuts onto their M1 partner along their whole length.
    for wire in wires:
        if wire.layer != "M2":
            continue
        covered = sum(min(high, wire.high) - max(low, wire.low) for low, high in v1_spans.get(wire.fixed, [])
                      if high > wire.low and low < wire.high)
        if covered < 0.95 * (wire.high - wire.low):
            raise ValueError(f"{net} rail at y {wire.fixed / units:.3f} is joined to its M1 partner over "
                             f"{covered / units:.1f} of {(wire.high - wire.low) / units:.1f} um")

    # Feed points
    fixed_nodes = set()
    for x, y in read_sources(args.sources, net):
        node = on_wire("M7", round(x * units), round(y * units))
        if node is None:
            raise ValueError(f"{net} feed point ({x}, {y}) is on no M7 strap")
        fixed_nodes.add(node)

    # Standard cells at their places on the rails
    rail_ys = {}
    for number, wire in enumerate(wires):
        if wire.layer == "M2":
            rail_ys.setdefault(wire.fixed, []).append(number)
    cell_nodes = []
    cell_amps = 0.0
    for name, (cell, watts) in cell_watts.items():
        if cell not in sizes:
            raise ValueError(f"{name}: no size for {cell}")
        if name not in placed:
            raise ValueError(f"{name} has power but is not placed in the DEF")
        master, x, y, orient = placed[name]
        width, height = sizes[cell]
        top_side = (orient in ("N", "FN")) == (net == "VDD")
        rail_y = y + round(height * units) if top_side else y
        centre = x + round(width * units / 2)
        rail = [number for number in rail_ys.get(rail_y, []) if wires[number].low <= centre <= wires[number].high]
        if not rail:
            raise ValueError(f"{name} at ({x / units:.3f}, {y / units:.3f}) has no {net} rail at y {rail_y / units:.3f}")
        wires[rail[0]].stops.add(centre)
        node = grid.node(("wire", rail[0], centre), "M2", centre, rail_y)
        grid.load(node, watts / args.volts)
        cell_amps += watts / args.volts
        cell_nodes.append((node, name))

    # SRAM current shared evenly among its cuts
    sram_nodes = []
    sram_amps = 0.0
    for name, milliwatts in macro_mw.items():
        master, x, y, orient = placed[name]
        width, height = sizes[master]
        inside = [node for px, py, node in sram_points
                  if x <= px <= x + round(width * units) and y <= py <= y + round(height * units)]
        if not inside:
            raise ValueError(f"{net}: no cut reaches {name}")
        amps = milliwatts / 1000.0 / args.volts
        for node in inside:
            grid.load(node, amps / len(inside))
        sram_nodes.extend(inside)
        sram_amps += amps

    # Wire segments between the places where something meets them
    for number, wire in enumerate(wires):
        stops = sorted(wire.stops)
        for low, high in zip(stops, stops[1:]):
            first = grid.node(("wire", number, low), wire.layer, *((wire.fixed, low) if wire.vertical else (low, wire.fixed)))
            second = grid.node(("wire", number, high), wire.layer, *((wire.fixed, high) if wire.vertical else (high, wire.fixed)))
            grid.connect(first, second, 1.0 / (wire.per_um * (high - low) / units))

    # Partition pins, each partition's current spread evenly along them
    tips = []
    for pin in pin_shapes:
        x1, y1, x2, y2 = pin["shape"]
        if not pin["stops"]:
            raise ValueError(f"{pin['block']} {net} pin at y {y1 / units:.3f} has no cut onto an M7 strap")
        per_um = sheet["M6"] / ((y2 - y1) / units)
        density = pin["density"]
        stops = sorted(pin["stops"])
        nodes = [grid.keys[("pin", pin["block"], y1, x)] for x in stops]
        for (left, first), (right, second) in zip(zip(stops, nodes), zip(stops[1:], nodes[1:])):
            span = (right - left) / units
            grid.connect(first, second, 1.0 / (per_um * span))
            grid.load(first, density * span / 2)
            grid.load(second, density * span / 2)
            tips.append((pin["block"], first, second, density * per_um * span ** 2 / 8))
        for end, place, node in ((x1, stops[0], nodes[0]), (x2, stops[-1], nodes[-1])):
            span = abs(place - end) / units
            grid.load(node, density * span)
            tips.append((pin["block"], node, None, density * per_um * span ** 2 / 2))
    return grid, fixed_nodes, tips, cell_nodes, cell_amps, sram_nodes, sram_amps


# SOLVER
# A direct solve of the conductance matrix with the feed points held at 0; parts of
# the grid that reach no feed point must carry no current.
def solve(grid, fixed_nodes):
    count = len(grid.places)
    first = np.array([a for a, b, g in grid.edges], dtype=np.int64)
    second = np.array([b for a, b, g in grid.edges], dtype=np.int64)
    conductance = np.array([g for a, b, g in grid.edges])
    current = np.zeros(count)
    for node, amps in grid.current.items():
        current[node] = amps

    links = scipy.sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count))
    parts, labels = scipy.sparse.csgraph.connected_components(links, directed=False)
    fed = np.zeros(parts, dtype=bool)
    fed[labels[list(fixed_nodes)]] = True
    unfed = ~fed[labels]
    if np.any(current[unfed] > 0):
        raise ValueError(f"{int(np.sum(unfed & (current > 0)))} loaded nodes reach no feed point")

    matrix = scipy.sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([first, second, first, second]), np.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    free = ~unfed
    free[list(fixed_nodes)] = False
    chosen = np.flatnonzero(free)
    reduced = matrix[chosen][:, chosen].tocsc()
    drop = np.zeros(count)
    drop[chosen] = scipy.sparse.linalg.spsolve(reduced, current[chosen])
    residual = reduced @ drop[chosen] - current[chosen]
    if np.abs(residual).max() > 1e-9 * max(current.sum(), 1e-30):
        raise ValueError("the solve left a residual")
    drop[unfed] = np.nan
    return drop, current, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the top's finished DEF")
    parser.add_argument("--sources", required=True, help="TOML with power.sources")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=LEF:REPORT",
                        help="a partition's abstract LEF and its own sign-off report")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report")
    parser.add_argument("--instances", required=True, help="the top's power per instance (power/instances.tsv)")
    parser.add_argument("--limits", help="TOML whose power.macro_mw is added to each macro's own power")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF for sizes")
    parser.add_argument("--band-below", default="u_staging", help="the PHY band lies below this instance")
    parser.add_argument("--rc", required=True, help="the platform's layer resistances")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="per cent of the supply")
    args = parser.parse_args()

    failed = False
    try:
        sheet, per_cut = read_resistance(args.rc, args.tech_lef)
        for layer in ("M1", "M2", "M5", "M6", "M7"):
            if layer not in sheet:
                raise ValueError(f"no resistance or width for {layer}")
        for cut in ("V2", "V3", "V4", "V5", "V6"):
            if cut not in per_cut:
                raise ValueError(f"no resistance for {cut}")
        pins, block_mw = {}, {}
        for item in args.partition:
            master, rest = item.split("=", 1)
            lef, report = rest.rsplit(":", 1)
            pins[master] = read_lef_pins(lef, ("VDD", "VSS"))
            block_mw[master] = read_power(report)
        if not pins:
            raise ValueError("no partition given")
        sizes, macros = read_sizes(args.lef)
        adders = read_macro_adders(args.limits)
        watts = read_instance_power(args.instances)
        macro_watts = {name: item for name, item in watts.items() if item[0] in macros}
        cell_watts = {name: item for name, item in watts.items()
                      if item[0] not in pins and name not in macro_watts}

        units, vias, wires, cuts, placed, blocks = read_def(args.def_file, set(watts), set(pins))
        if {master for name, master, x, y, orient in blocks} != set(pins):
            raise ValueError("a partition given is not placed in the DEF")
        macro_mw = {name: 1000.0 * value + adders.get(cell, 0.0) for name, (cell, value) in macro_watts.items()}
        cells_mw = 1000.0 * sum(value for cell, value in cell_watts.values())
        blocks_mw = sum(block_mw[master] for name, master, x, y, orient in blocks)
        total_mw = blocks_mw + cells_mw + sum(macro_mw.values())
        report_mw = read_power(args.top_report)
        print(f"      power: {', '.join(f'{master} {mw:.2f} mW' for master, mw in block_mw.items())}, "
              f"the top's {len(cell_watts)} cells {cells_mw:.2f} mW, "
              f"{', '.join(f'{name} {mw:.2f} mW' for name, mw in macro_mw.items())}; "
              f"{total_mw:.2f} mW in all, {report_mw:.2f} mW in {args.top_report}")
        if abs(total_mw - report_mw) > 0.002 * report_mw:
            print(f"FAIL  the currents add up to {total_mw:.2f} mW, not the report's {report_mw:.2f} mW")
            failed = True

        band = [y for name, master, x, y, orient in blocks if name == args.band_below]
        if not band:
            raise ValueError(f"{args.band_below} is not placed in the DEF")
        band_top = band[0] / units

        for net in ("VDD", "VSS"):
            grid, fixed_nodes, tips, cell_nodes, cell_amps, sram_nodes, sram_amps = build(
                net, args, units, sheet, per_cut, vias, wires[net], cuts[net], placed, blocks, sizes, pins,
                cell_watts, block_mw, macro_mw)
            drop, current, free = solve(grid, fixed_nodes)

            # Worst per region, and at the partitions' pins with the rise between their cuts
            worst = {}

            def note(region, value, where):
                if value > worst.get(region, (-1.0,))[0]:
                    worst[region] = (value, where)

            def place(node):
                layer, x, y = grid.places[node]
                return f"{'M1/M2 rail' if layer == 'M2' else layer} ({x:.3f}, {y:.3f})"

            cell_names = dict(cell_nodes)
            sram = set(sram_nodes)
            for node in np.flatnonzero(free):
                layer, x, y = grid.places[node]
                if layer == "pin":
                    continue
                region = "PHY band" if y < band_top else "elsewhere"
                note(region, drop[node], place(node))
                if node in cell_names:
                    note(f"{region} cell", drop[node], f"{cell_names[node]} at {place(node)}")
                if node in sram:
                    note(f"{region} SRAM", drop[node], f"its cut at {place(node)}")
            for name, first, second, extra in tips:
                value = drop[first] if second is None else (drop[first] + drop[second]) / 2
                value = max(value + extra, drop[first], drop[second] if second is not None else 0.0)
                note(f"{name} pins", value, f"the M6 pin near ({grid.places[first][1]:.3f}, {grid.places[first][2]:.3f})")
            if "PHY band cell" not in worst:
                raise ValueError(f"{net}: no cell read in the PHY band")

            def percent(value):
                return 100.0 * value / args.volts

            for region in ["PHY band", "elsewhere"] + sorted(region for region in worst if region.endswith(" pins")):
                value, where = worst[region]
                verdict = "pass" if percent(value) <= args.limit else "FAIL"
                failed |= verdict == "FAIL"
                print(f"{verdict}  {net} {region}: {percent(value):.3f} % ({1000 * value:.2f} mV) at {where}, "
                      f"limit {args.limit} %")
                for part in ("cell", "SRAM"):
                    if f"{region} {part}" in worst:
                        value, where = worst[f"{region} {part}"]
                        print(f"        worst {part}: {percent(value):.3f} % at {where}")
            print(f"      {net}: {1000 * current.sum():.1f} mA ({1000 * cell_amps:.2f} mA in the top's cells, "
                  f"{1000 * sram_amps:.2f} mA in its SRAM) over {len(grid.places)} nodes and {len(grid.edges)} "
                  f"branches from {len(fixed_nodes)} feed points")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
