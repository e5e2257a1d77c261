#!/usr/bin/env python3
# ==============================================================================
# check_floorplan_top.py: placed top against its floorplan and scan rules
# ==============================================================================
"""Usage: check_floorplan_top.py PLACED.def SLICE.lef [--pll LEF] [--flow DIR] [--cells LEF ...]

The PLL's keep-out is its box grown by 8 um on every side, cut only by the
die's edge, and its outer corner stands at the notch's inside corner.
The keep-out, the channel and the scan settings are read from floorplan.tcl
and place.tcl in the flow folder (flow/top), and the routing layers from
every script there that sets them. Cell sizes come from the kit's cell LEFs
under PLATFORM_DIR unless --cells is given. A file that is missing or not
understood stops the check with exit 2. Seen failing on a copy of the placed
top's DEF in which axi2_awaddr[0] was moved from the south edge to the west
edge: "axi2_awaddr[0] at (0.0, 200.0) is not on the south edge", exit 1.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from check_channels import CHANNELS, channels
from layout_read import COMPONENT, LayoutError, footprint, read_masters, read_sites, read_text

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
DESIGN = "inr_top"
NOTCH_WIDTH_SHARE = 0.5
NOTCH_HEIGHT_SHARE = 0.6
SLICES = 8
SLICE_ORIENTS = {"N", "FN", "FS"}
CHANNEL_LIMIT_UM = 12.0
KEEP_OUT_UM = 8.0
PLL_CORNER_UM = 5.0                  # from the keep-out's outer corner to the notch's
PLL_ORIENTS = {"N", "FS"}
CORRIDOR_MARGIN_UM = 1.0
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 8)]
TOP_SIGNAL_LAYER = 7
REF_CLK_RISE_UM = 1.0
TOP_CHAINS = 4
SLICE_CHAINS = 4
SCAN_PORTS = 36
EDGE_UM = 0.005
NOTCH_INSET_UM = 0.1                 # pins stop short of the notch, which the router takes as an obstruction
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")

failures = []
PENDING = "signoff/pending"


def pending_keys():
    try:
        with open(PENDING) as handle:
            return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def open_item(key, message):
    """A miss listed in signoff/pending under its key is printed and does not fail."""
    if key in pending_keys():
        print(f"open {message} (listed as {key} in {PENDING})")
    else:
        fail(message)


def note(message):
    print(f"ok   {message}")


def stop(message):
    print(f"FAIL {message}")
    print("TOP FLOORPLAN CHECK FAILED")
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def read_flow(folder):
    texts = {}
    try:
        for name in ["floorplan.tcl", "place.tcl"] + sorted(os.listdir(folder)):
            if name.endswith(".tcl") and name not in texts:
                texts[name] = read_text(os.path.join(folder, name))
    except (LayoutError, OSError) as error:
        stop(str(error))
    settings = {"layers": []}

    for name, text in texts.items():
        for signal, clock in re.findall(r"^\s*set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", text, re.M):
            settings["layers"].append((name, signal, clock))
    if not settings["layers"]:
        stop(f"no set_routing_layers -signal ... -clock ... in {folder}")

    for key in ("core_margin", "channel", "keep_out"):
        match = re.search(rf"^\s*set\s+{key}\s+([\d.]+)\s*$", texts["floorplan.tcl"], re.M)
        if not match:
            stop(f"{folder}/floorplan.tcl sets no {key}")
        settings[key] = float(match.group(1))

    match = re.search(r"^\s*scan_swap_flops\s+\S+\s+\{([^}]*)\}", texts["floorplan.tcl"], re.M)
    if not match:
        stop(f"{folder}/floorplan.tcl has no scan_swap_flops line with its exclusions")
    settings["scan_exclude"] = match.group(1).split()

    match = re.search(r"^\s*scan_stitch_chains\s+(\d+)\s+(\S+)\s+(\S+)", texts["place.tcl"], re.M)
    if not match:
        stop(f"{folder}/place.tcl has no scan_stitch_chains line")
    settings["scan_chains"] = int(match.group(1))
    settings["scan_ports"] = (match.group(2), match.group(3))
    return settings


# ------------------------------------------------------------------------------
# Placed DEF
# ------------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        stop(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = read_text(path)
    except LayoutError as error:
        stop(str(error))
    design = {}
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not name or not units or not die:
        stop(f"{path} has no DESIGN, UNITS or DIEAREA")
    design["name"] = name.group(1)
    scale = float(units.group(1))
    design["outline"] = [(int(x) / scale, int(y) / scale)
                         for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, (int(x) + int(count_x) * int(step_x)) / scale,
                               (int(y) + max(int(count_y) - 1, 0) * int(step_y)) / scale))
    if not design["rows"]:
        stop(f"{path} has no rows")

    count, body = section(text, "COMPONENTS", path)
    design["components"] = [(unescape(inst), master, int(x) / scale, int(y) / scale, orient)
                            for inst, master, x, y, orient in COMPONENT.findall(body)]
    if len(design["components"]) != count:
        stop(f"{path}: {len(design['components'])} of {count} components placed and understood")

    count, body = section(text, "PINS", path)
    design["pins"] = {}
    for entry in body.split(";")[:-1]:
        pin = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not pin or not layers or not place or not shape:
            stop(f"{path}: pin entry not understood: {' '.join(entry.split())[:80]}")
        x, y = int(place.group(1)), int(place.group(2))
        box = tuple(value / scale for value in (x + int(shape.group(1)), y + int(shape.group(2)),
                                                x + int(shape.group(3)), y + int(shape.group(4))))
        design["pins"][unescape(pin.group(1))] = (x / scale, y / scale, set(layers), box)
    if len(design["pins"]) != count:
        stop(f"{path}: {len(design['pins'])} of {count} pins understood")

    count, body = section(text, "BLOCKAGES", path)
    design["blockages"] = []
    for entry in body.split(";")[:-1]:
        match = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$", entry)
        if not match:
            stop(f"{path}: blockage not understood: {' '.join(entry.split())[:80]}")
        kind = match.group(2) or "PLACEMENT"
        design["blockages"].append((kind, *(int(v) / scale for v in match.groups()[2:])))
    if len(design["blockages"]) != count:
        stop(f"{path}: {len(design['blockages'])} of {count} blockages understood")

    count, body = section(text, "NETS", path)
    design["nets"] = {}
    for entry in body.split(";")[:-1]:
        net = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|$)", entry, re.S)
        if not net:
            stop(f"{path}: net not understood: {' '.join(entry.split())[:80]}")
        design["nets"][unescape(net.group(1))] = [(unescape(inst), pin) for inst, pin
                                                  in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2))]
    if len(design["nets"]) != count:
        stop(f"{path}: {len(design['nets'])} of {count} nets understood")
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def inside_polygon(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def intersects(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def uncovered(box, covers, keep, cuts=()):
    """Pieces of box that no cover reaches and that keep() accepts. The
    corners of the outline that keep() follows must be given as cuts."""
    clamp = lambda value, low, high: min(max(value, low), high)
    xs = sorted({box[0], box[2]} | {clamp(c[i], box[0], box[2]) for c in covers for i in (0, 2)} |
                {clamp(x, box[0], box[2]) for x, _y in cuts})
    ys = sorted({box[1], box[3]} | {clamp(c[i], box[1], box[3]) for c in covers for i in (1, 3)} |
                {clamp(y, box[1], box[3]) for _x, y in cuts})
    pieces = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if x2 - x1 < 1e-6 or y2 - y1 < 1e-6:
                continue
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if keep(x, y) and not any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                pieces.append((x1, y1, x2, y2))
    return pieces


def merge(pieces):
    pieces = sorted(pieces)
    merged = True
    while merged:
        merged = False
        for i, a in enumerate(pieces):
            for j, b in enumerate(pieces[i + 1:], i + 1):
                along_x = abs(a[1] - b[1]) < 1e-6 and abs(a[3] - b[3]) < 1e-6 and abs(a[2] - b[0]) < 1e-6
                along_y = abs(a[0] - b[0]) < 1e-6 and abs(a[2] - b[2]) < 1e-6 and abs(a[3] - b[1]) < 1e-6
                if along_x or along_y:
                    pieces[i] = (a[0], a[1], b[2], b[3])
                    del pieces[j]
                    merged = True
                    break
            if merged:
                break
    return pieces


def describe(pieces):
    area = sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces)
    return f"{area:.1f} um2 open in " + ", ".join(
        f"x {p[0]:.2f}-{p[2]:.2f} y {p[1]:.2f}-{p[3]:.2f}" for p in merge(pieces))


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
def check_outline(design):
    points = design["outline"]
    xs = [x for x, _y in points]
    ys = [y for _x, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    corners = {(left, bottom), (right, bottom), (right, top), (left, top)}
    inner = [point for point in points if point not in corners]
    rectilinear = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1]))
    if len(points) != 6 or not rectilinear or len(inner) != 3 or (right, top) in points:
        stop(f"die {points} is not an L with its notch at the northeast")
    notch_x = min(x for x, _y in inner)
    notch_y = min(y for _x, y in inner)
    if sorted(inner) != sorted([(right, notch_y), (notch_x, notch_y), (notch_x, top)]):
        stop(f"die {points} is not an L with its notch at the northeast")

    width, height = right - left, top - bottom
    notch_width, notch_height = right - notch_x, top - notch_y
    line = (f"die an L of {width:.1f} x {height:.1f} um, notch at the northeast from {notch_x:.1f}, {notch_y:.1f} "
            f"({100 * notch_width / width:.1f}% of the width, {100 * notch_height / height:.1f}% of the height)")
    if abs(notch_width - NOTCH_WIDTH_SHARE * width) > 0.5 or abs(notch_height - NOTCH_HEIGHT_SHARE * height) > 0.5:
        fail(line)
    else:
        note(line)
    return {"left": left, "bottom": bottom, "right": right, "top": top, "notch_x": notch_x, "notch_y": notch_y}


# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
def check_slices(design, die, settings, slice_master, masters):
    before = len(failures)
    margin = settings["core_margin"]
    boxes = {}
    for name, master, x, y, orient in design["components"]:
        if master != slice_master:
            continue
        box = footprint(masters, master, x, y, orient)
        boxes[name] = box
        index = re.search(r"(\d+)$", name)
        if orient not in SLICE_ORIENTS:
            fail(f"slice {name} is placed {orient}, not N, FN or FS")
        outside = (box[0] < die["left"] + margin - 1e-6 or box[1] < die["bottom"] + margin - 1e-6 or
                   box[2] > die["right"] - margin + 1e-6 or box[3] > die["top"] - margin + 1e-6 or
                   (box[2] > die["notch_x"] - margin + 1e-6 and box[3] > die["notch_y"] - margin + 1e-6))
        if outside:
            fail(f"slice {name} at {x:.3f}, {y:.3f} is not inside the core")
            continue
        if not index:
            fail(f"slice {name} has no number")
            continue
        west_leg = box[1] >= die["notch_y"] - 1e-6
        south_leg = box[0] >= die["notch_x"] - 1e-6
        number = int(index.group(1))
        if (number < 4 and not west_leg) or (number >= 4 and not south_leg):
            fail(f"slice {name} is not in the {'west' if number < 4 else 'south'} leg")
    if len(boxes) != SLICES:
        fail(f"{len(boxes)} copies of {slice_master} placed, {SLICES} expected")

    # West leg: upper row FN, lower row FS; south leg: upper row N, lower row FN
    for leg, members in (("west", [n for n, b in boxes.items() if b[1] >= die["notch_y"] - 1e-6]),
                         ("south", [n for n, b in boxes.items() if b[0] >= die["notch_x"] - 1e-6])):
        if len(members) != SLICES // 2:
            fail(f"{len(members)} slices in the {leg} leg, {SLICES // 2} expected")
            continue
        middle = sum(boxes[n][1] + boxes[n][3] for n in members) / (2 * len(members))
        upper, lower = ("FN", "FS") if leg == "west" else ("N", "FN")
        orients = {n: o for n, _m, _x, _y, o in design["components"] if n in members}
        for name in members:
            is_upper = boxes[name][1] > middle
            wanted = upper if is_upper else lower
            if orients[name] != wanted:
                fail(f"slice {name} in the {leg} leg's {'upper' if is_upper else 'lower'} row is {orients[name]}, not {wanted}")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if intersects(boxes[first], boxes[second]):
                fail(f"slices {first} and {second} overlap")
    found = channels(boxes)
    if len(found) != CHANNELS:
        fail(f"{len(found)} channels between facing slices, {CHANNELS} expected")
    for first, second, axis, gap in found:
        if gap > CHANNEL_LIMIT_UM + 1e-6:
            open_item("channels_top", f"channel of {gap:.2f} um along {axis} between {first} and {second}")
    if settings["channel"] > CHANNEL_LIMIT_UM:
        open_item("channels_top", f"floorplan.tcl sets a channel of {settings['channel']} um")
    if len(failures) == before and found:
        widest = max(gap for *_names, gap in found)
        note(f"{len(boxes)} slices in the core, two blocks of two by two in FN/FS and N/FN rows, "
             f"{len(found)} channels, widest {widest:.2f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
    return boxes


# ------------------------------------------------------------------------------
# PLL and keep-out
# ------------------------------------------------------------------------------
def pll_pin_span(pll_lef, height, orient):
    try:
        text = read_text(pll_lef)
    except LayoutError as error:
        stop(str(error))
    spans = []
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for y1, y2 in re.findall(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", body):
            spans.extend([float(y1), float(y2)])
    if not spans:
        stop(f"{pll_lef} has no signal pins")
    low, high = min(spans), max(spans)
    if orient == "FS":
        low, high = height - high, height - low
    return low, high


def check_pll(design, die, settings, masters, sites, pll_lef):
    plls = [c for c in design["components"] if c[1] == "pll_core"]
    if len(plls) != 1:
        stop(f"{len(plls)} pll_core instances placed, one expected")
    name, master, x, y, orient = plls[0]
    box = footprint(masters, master, x, y, orient)
    east_gap = die["notch_x"] - box[2] - KEEP_OUT_UM
    north_gap = die["notch_y"] - box[3] - KEEP_OUT_UM
    line = (f"PLL {name} {orient} at {box[0]:.3f}, {box[1]:.3f}, its keep-out {east_gap:.2f} um west and "
            f"{north_gap:.2f} um south of the notch's inside corner")
    if orient not in PLL_ORIENTS or not (0 <= east_gap <= PLL_CORNER_UM and 0 <= north_gap <= PLL_CORNER_UM):
        fail(line)
    else:
        note(line)
    if abs(settings["keep_out"] - KEEP_OUT_UM) > 1e-6:
        fail(f"floorplan.tcl sets a keep-out of {settings['keep_out']} um, the plan's is {KEEP_OUT_UM:.0f} um")

    ring = (box[0] - KEEP_OUT_UM, box[1] - KEEP_OUT_UM, box[2] + KEEP_OUT_UM, box[3] + KEEP_OUT_UM)
    margin = settings["core_margin"]
    in_die = lambda px, py: inside_polygon(design["outline"], px, py)
    in_core = lambda px, py: (in_die(px, py) and die["left"] + margin < px < die["right"] - margin and
                              die["bottom"] + margin < py < die["top"] - margin and
                              not (px > die["notch_x"] - margin and py > die["notch_y"] - margin))

    # Cells and rows
    cells = sorted(inst for inst, cell, cx, cy, corient in design["components"]
                   if inst != name and not masters.get(cell, (0, 0, ""))[2].startswith("BLOCK")
                   and intersects(footprint(masters, cell, cx, cy, corient), ring))
    if cells:
        fail(f"{len(cells)} cells within {KEEP_OUT_UM:.0f} um of the PLL, first {cells[0]}")
    rows = []
    for site, x1, y1, x2, y2 in design["rows"]:
        if site not in sites:
            stop(f"no LEF size for site {site}")
        if intersects((x1, y1, x2, y2 + sites[site][1]), ring):
            rows.append((x1, y1))
    if rows:
        fail(f"{len(rows)} rows reach into the keep-out, first from {rows[0][0]:.3f}, {rows[0][1]:.3f}")
    placement = [b[1:] for b in design["blockages"] if b[0] == "PLACEMENT"]
    core_corner = [(die["notch_x"] - margin, die["notch_y"] - margin)]
    open_ring = uncovered(ring, placement + [box], in_core, core_corner)
    if open_ring:
        fail(f"placement blockage over the keep-out within the core: {describe(open_ring)}")
    if not cells and not rows and not open_ring:
        note(f"no cell and no row within {KEEP_OUT_UM:.0f} um of the PLL, placement blockage over the keep-out")

    # Routing obstruction, with the corridor to the PLL's west pins on M4
    pin_low, pin_high = pll_pin_span(pll_lef, box[3] - box[1], orient)
    corridor = (ring[0], box[1] + pin_low - CORRIDOR_MARGIN_UM, box[0], box[1] + pin_high + CORRIDOR_MARGIN_UM)
    before = len(failures)
    open_layers = defaultdict(list)
    for layer in BLOCKED_LAYERS:
        covers = [b[1:] for b in design["blockages"] if b[0] == layer]
        pieces = uncovered(ring, covers, in_die, design["outline"] + [corridor[:2], corridor[2:]])
        if layer == "M4":
            pieces = [p for p in pieces if not (p[0] >= corridor[0] - 1e-6 and p[2] <= corridor[2] + 1e-6 and
                                                p[1] >= corridor[1] - 1e-6 and p[3] <= corridor[3] + 1e-6)]
        if pieces:
            open_layers[describe(pieces)].append(layer)
    for text, layers in open_layers.items():
        fail(f"{', '.join(layers)} obstruction over the PLL and its keep-out: {text}")
    if len(failures) == before:
        note(f"M1 to M7 obstructed over the PLL and its keep-out, M4 open only in front of its pins "
             f"(y {corridor[1]:.2f} to {corridor[3]:.2f})")
    return box


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def interface(pin):
    match = re.match(r"^(?:lnk(\d)_|fwd_clk_lnk(\d)$)", pin)
    if match:
        return "link", int(match.group(1) or match.group(2))
    match = re.match(r"^(?:axi(\d)_|fwd_clk_axi(\d)$)", pin)
    if match:
        return "axi", int(match.group(1) or match.group(2))
    if pin == "ref_clk":
        return "ref", 0
    if re.match(r"^(desc_|fwd_clk_desc$|ring_|core_rst_n$|test_mode$|scan_)", pin):
        return "west", 0
    return None, None


def check_pins(design, die):
    misses = []
    groups = defaultdict(list)
    west_low, west_high = float("inf"), float("-inf")
    for pin, (x, y, layers, box) in sorted(design["pins"].items()):
        kind, port = interface(pin)
        levels = [int(layer[1:]) for layer in layers if re.match(r"^M\d+$", layer)]
        if len(levels) != len(layers) or max(levels) > TOP_SIGNAL_LAYER:
            misses.append(f"{pin} on {sorted(layers)}, above M{TOP_SIGNAL_LAYER}")
        if kind is None:
            misses.append(f"{pin} belongs to no interface of the plan")
            continue
        groups[(kind, port)].append((x, y))
        # A pin lies inside the die, its outer end on the edge or, at the notch, up to NOTCH_INSET_UM short of it.
        west_side = -EDGE_UM < die["notch_x"] - box[2] < NOTCH_INSET_UM and die["notch_y"] < y < die["top"]
        south_side = -EDGE_UM < die["notch_y"] - box[3] < NOTCH_INSET_UM and die["notch_x"] < x < die["right"]
        if kind == "link" and port < 4 and not west_side:
            misses.append(f"{pin} at ({x}, {y}) is not on the notch's west-facing side")
        elif kind == "link" and port >= 4 and not south_side:
            misses.append(f"{pin} at ({x}, {y}) is not on the notch's south-facing side")
        elif kind == "axi" and not (abs(box[1] - die["bottom"]) < EDGE_UM and die["left"] < x < die["right"]):
            misses.append(f"{pin} at ({x}, {y}) is not on the south edge")
        elif kind == "west":
            if abs(box[0] - die["left"]) < EDGE_UM and die["bottom"] < y < die["top"]:
                west_low, west_high = min(west_low, y), max(west_high, y)
            else:
                misses.append(f"{pin} at ({x}, {y}) is not on the west edge")
        elif kind == "ref" and not (west_side and abs(y - die["notch_y"] - REF_CLK_RISE_UM) < 0.1):
            misses.append(f"ref_clk at ({x}, {y}) is not {REF_CLK_RISE_UM:.0f} um above the notch's inside corner")

    # Port order: links 0 to 3 north to south, 4 to 7 and AXI 0 to 3 west to east
    for kind, ports, axis, step in (("link", range(4), 1, -1), ("link", range(4, 8), 0, 1), ("axi", range(4), 0, 1)):
        for port in ports:
            if not groups[(kind, port)]:
                misses.append(f"no pins of {kind} port {port}")
        for first, second in zip(ports, ports[1:]):
            a = [p[axis] for p in groups[(kind, first)]]
            b = [p[axis] for p in groups[(kind, second)]]
            if a and b and not (max(a) < min(b) if step > 0 else min(a) > max(b)):
                misses.append(f"{kind} port {second} pins are not {'east' if step > 0 else 'south'} of port {first}'s")
    if not groups[("ref", 0)]:
        misses.append("no ref_clk pin")

    for miss in misses[:12]:
        fail(miss)
    if len(misses) > 12:
        fail(f"{len(misses) - 12} more pin misses")
    if not misses:
        note(f"{len(design['pins'])} pins on M{TOP_SIGNAL_LAYER} or below: links 0-3 on the notch's west-facing side "
             f"and 4-7 on its south-facing side in port order, AXI 0-3 south in order, "
             f"{sum(len(v) for k, v in groups.items() if k[0] == 'west')} west (y {west_low:.1f} to {west_high:.1f}), "
             f"ref_clk {REF_CLK_RISE_UM:.0f} um above the notch corner")


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
def check_layers(settings):
    for name, signal, clock in settings["layers"]:
        misses = []
        for kind, value in (("signal", signal), ("clock", clock)):
            match = re.match(r"^M(\d+)-M(\d+)$", value)
            if not match:
                misses.append(f"{kind} layers '{value}' are not a range such as M2-M7")
                continue
            low, high = int(match.group(1)), int(match.group(2))
            top_wanted = high == TOP_SIGNAL_LAYER if kind == "signal" else high <= TOP_SIGNAL_LAYER
            if low < 1 or low > high or not top_wanted:
                misses.append(f"{kind} layers {value}, the top's signals end at M{TOP_SIGNAL_LAYER}")
        for miss in misses:
            fail(f"{name}: {miss}")
        if not misses:
            note(f"{name}: signals on {signal}, clocks on {clock}, M8 and M9 left to power")


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
def check_scan(design, settings, slice_master):
    before = len(failures)
    scan_in, scan_out = settings["scan_ports"]
    cells = {name: master for name, master, *_rest in design["components"]}
    for direction in (scan_in, scan_out):
        indices = sorted(int(m.group(1)) for m in (re.match(rf"^{direction}\[(\d+)\]$", p) for p in design["pins"]) if m)
        if indices != list(range(SCAN_PORTS)):
            fail(f"{len(indices)} {direction} ports, {direction}[0] to [{SCAN_PORTS - 1}] expected")
    if settings["scan_chains"] != TOP_CHAINS:
        fail(f"place.tcl stitches {settings['scan_chains']} chains, the top has {TOP_CHAINS}")

    readers = defaultdict(list)
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            readers[net].append((inst, pin))
            net_of[(inst, pin)] = net
    scan_flops = {name for name, master in cells.items() if master.startswith("SDFH")}
    slices = {name for name, master in cells.items() if master == slice_master}

    def next_stage(net, seen):
        found = []
        for inst, pin in readers.get(net, []):
            if inst == "PIN" and pin.startswith(f"{scan_out}["):
                found.append((inst, pin))
            elif inst in scan_flops and pin == "SI":
                found.append((inst, pin))
            elif inst in slices and pin.startswith(f"{scan_in}["):
                found.append((inst, pin))
            elif inst in cells and PASS_CELLS.match(cells[inst]) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(next_stage(net_of.get((inst, "Y")), seen))
        return found

    # Top chains through the top's own scan flops
    stitched = set()
    lengths = []
    for k in range(settings["scan_chains"]):
        net = net_of.get(("PIN", f"{scan_in}[{k}]"))
        length = 0
        while net is not None:
            stages = next_stage(net, set())
            if len(stages) != 1:
                fail(f"top chain {k} forks or stops after {length} flops at net {net} ({len(stages)} next stages)")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != f"{scan_out}[{k}]":
                    fail(f"top chain {k} ends on {pin}")
                break
            if inst not in scan_flops or inst in stitched:
                fail(f"top chain {k} reaches {inst} {pin}")
                break
            stitched.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        else:
            fail(f"top chain {k} has no net at {scan_in}[{k}] or after flop {length}")
        lengths.append(length)
    loose = scan_flops - stitched
    if loose:
        fail(f"{len(loose)} top scan flops are in no chain, first {sorted(loose)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"top chains of {', '.join(map(str, lengths))} flops are not of equal length")

    # Synchronizers and the applied PLL settings stay plain
    excluded = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["scan_exclude"])
    wrong = sorted(name for name in stitched if excluded(name))
    if wrong:
        fail(f"{len(wrong)} excluded flops in the chains, first {wrong[0]}")
    plain = sorted(name for name, master in cells.items() if master.startswith("DFF") and not excluded(name))
    if plain:
        fail(f"{len(plain)} plain flops outside the exclusions, first {plain[0]}")

    # Slice chains, from top port to slice and back
    entries = set()
    exits = set()
    for k in range(settings["scan_chains"], SCAN_PORTS):
        stages = next_stage(net_of.get(("PIN", f"{scan_in}[{k}]")), set())
        if len(stages) != 1 or stages[0][0] not in slices:
            fail(f"{scan_in}[{k}] reaches {stages or 'nothing'}, not one slice's scan input")
        else:
            entries.add(stages[0])
    for inst in sorted(slices):
        for j in range(SLICE_CHAINS):
            stages = next_stage(net_of.get((inst, f"{scan_out}[{j}]")), set())
            if len(stages) != 1 or stages[0][0] != "PIN" or \
               int(re.search(r"\[(\d+)\]", stages[0][1]).group(1)) < settings["scan_chains"]:
                fail(f"{inst} {scan_out}[{j}] reaches {stages or 'nothing'}, not one slice chain's top port")
            else:
                exits.add(stages[0][1])
    slice_chains = SCAN_PORTS - settings["scan_chains"]
    if len(entries) != slice_chains or len(exits) != slice_chains:
        fail(f"{len(entries)} slice scan inputs and {len(exits)} scan outputs reach top ports, {slice_chains} expected")

    if len(failures) == before:
        note(f"{SCAN_PORTS} {scan_in} and {SCAN_PORTS} {scan_out} ports: {settings['scan_chains']} top chains of "
             f"{', '.join(map(str, lengths))} flops cover all {len(scan_flops)} top scan flops, "
             f"{slice_chains} ports reach the slices' chains one to one")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("slice_lef")
    parser.add_argument("--pll", default="views/pll_core.lef")
    parser.add_argument("--flow", default="flow/top")
    parser.add_argument("--cells", action="append")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    cell_lefs = args.cells or [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    settings = read_flow(args.flow)
    try:
        slice_masters = read_masters([args.slice_lef])
        masters = read_masters(cell_lefs + [args.slice_lef, args.pll])
        sites = read_sites(cell_lefs)
    except LayoutError as error:
        stop(str(error))
    blocks = [name for name, (_w, _h, kind) in slice_masters.items() if kind.startswith("BLOCK")]
    if len(blocks) != 1:
        stop(f"{args.slice_lef} holds {len(blocks)} block macros, one expected")
    design = read_def(args.def_path)
    if design["name"] != DESIGN:
        fail(f"{args.def_path} holds {design['name']}, not {DESIGN}")

    try:
        die = check_outline(design)
        check_slices(design, die, settings, blocks[0], masters)
        check_pll(design, die, settings, masters, sites, args.pll)
        check_pins(design, die)
        check_layers(settings)
        check_scan(design, settings, blocks[0])
    except LayoutError as error:
        stop(str(error))

    if failures:
        print(f"TOP FLOORPLAN CHECK FAILED: {len(failures)} misses")
        sys.exit(1)
    print("TOP FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
