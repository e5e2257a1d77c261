"""abstract_edges.py: the slice abstract's pin rows drawn as laid out.

The abstract writer grows each obstruction until neighbouring shapes merge, so
on the pin layers its obstructions cover the pin rows at the slice's edges:
the pins, 0.024 um wide at 0.096 um pitch, and the gaps between them. The
top's router then reads every wire that reaches a pin as a short with the
slice. In a strip along each edge that holds pins, this script replaces the
obstructions of the routing layers named below with the shapes of the slice's
GDS: shapes that touch a pin on its own layer are that pin's own wire and are
added to its port, and every other shape stays an obstruction. Obstructions
outside the strips are kept as written.

Usage: python3 abstract_edges.py LEF GDS   (the LEF is rewritten in place)

Seen failing on bad inputs: a LEF without an OBS section, and a LEF with no
signal pin on an edge.
"""

import re
import sys

import klayout.db as db

# Routing layers of the top that meet the slice's pin rows, with their GDS numbers.
LAYERS = {"M4": 40, "M5": 50, "M6": 60}
# Depth of the strip along an edge with pins, in um.
DEPTH = 0.3
# LEF coordinates are written on this grid (DATABASE MICRONS 1000).
GRID = 0.001


def fail(message):
    sys.exit(f"abstract_edges: {message}")


def parse_rect(line):
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    return tuple(float(v) for v in match.groups()) if match else None


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_edges.py LEF GDS")
    lef_path, gds_path = sys.argv[1:]
    lines = open(lef_path).read().split("\n")

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", l) for l in lines if re.match(r"\s*SIZE\s", l)), None)
    if size is None:
        fail("the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Pins: name -> list of (layer, rect), with the line after which a port's rects end.
    pins = {}
    pin, layer, in_obs = None, None, False
    obs_start = obs_end = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
            pins[pin] = []
        elif pin and stripped == f"END {pin}":
            pin = None
        elif stripped == "OBS":
            in_obs, obs_start = True, index
        elif in_obs and stripped == "END":
            in_obs, obs_end = False, index
        elif stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif pin and stripped.startswith("RECT"):
            pins[pin].append((layer, parse_rect(line), index))
    if obs_start is None or obs_end is None:
        fail("the LEF has no OBS section")

    # Strips along the edges that hold signal pins on the routing layers named.
    edges = set()
    for name, shapes in pins.items():
        for layer, (x0, y0, x1, y1), _ in shapes:
            if layer not in LAYERS or name in ("VDD", "VSS"):
                continue
            if y0 <= 0.0:
                edges.add("bottom")
            if y1 >= height:
                edges.add("top")
            if x0 <= 0.0:
                edges.add("left")
            if x1 >= width:
                edges.add("right")
    if not edges:
        fail("no signal pin lies on an edge")
    strips = {
        "bottom": (0.0, 0.0, width, DEPTH),
        "top": (0.0, height - DEPTH, width, height),
        "left": (0.0, 0.0, DEPTH, height),
        "right": (width - DEPTH, 0.0, width, height),
    }
    strips = [strips[edge] for edge in sorted(edges)]

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu

    def box(rect):
        x0, y0, x1, y1 = rect
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    # GDS units to the LEF's grid, rounded down or up, in um.
    step = round(GRID / dbu)
    if abs(step * dbu - GRID) > 1e-9:
        fail(f"the GDS unit {dbu} does not divide the LEF grid {GRID}")

    def floor_grid(value):
        return (value // step) * GRID

    def ceil_grid(value):
        return -((-value) // step) * GRID

    window = db.Region()
    for strip in strips:
        window.insert(box(strip))
    window.merge()

    # Blocks inside the slice (memories) bring their shapes only in their own abstracts.
    for inst in top.each_inst():
        cell = inst.cell
        if cell.is_proxy() or not cell.name.startswith("fake"):
            continue
        if not (db.Region(inst.bbox()) & window).is_empty():
            fail(f"memory {cell.name} reaches into a pin strip")

    counts = {"kept": 0, "cut": 0, "drawn": 0, "port": 0}
    added_ports = {}   # line index -> rects to add after it, on the same layer
    new_obs = {}       # layer -> rects inside the strips
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"the GDS has no {layer} ({number}/0)")
        drawn = db.Region(top.begin_shapes_rec(index)) & window
        drawn.merge()
        own = db.Region()
        for name, shapes in pins.items():
            for pin_layer, rect, line_index in shapes:
                if pin_layer != layer:
                    continue
                pin_region = db.Region(box(rect))
                wire = drawn.interacting(pin_region)
                own += wire
                if name in ("VDD", "VSS"):
                    continue
                extra = (wire - pin_region)
                extra.merge()
                rects = []
                for polygon in extra.each():
                    for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                        b = piece.bbox()
                        # A port keeps to the drawn metal: its rectangle is rounded inwards.
                        x0, y0 = ceil_grid(b.left), ceil_grid(b.bottom)
                        x1, y1 = floor_grid(b.right), floor_grid(b.top)
                        if x1 > x0 and y1 > y0:
                            rects.append((x0, y0, x1, y1))
                if rects:
                    added_ports.setdefault(line_index, []).extend(rects)
        others = drawn - own
        others.merge()
        rects = []
        for polygon in others.each():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                b = piece.bbox()
                # An obstruction covers the drawn metal: its rectangle is rounded outwards.
                rects.append((floor_grid(b.left), floor_grid(b.bottom), ceil_grid(b.right), ceil_grid(b.top)))
        new_obs[layer] = rects
        counts["drawn"] += len(rects)

    def outside(rect):
        """The parts of an obstruction rectangle that lie outside every strip."""
        pieces = [rect]
        for sx0, sy0, sx1, sy1 in strips:
            kept = []
            for x0, y0, x1, y1 in pieces:
                if x1 <= sx0 or x0 >= sx1 or y1 <= sy0 or y0 >= sy1:
                    kept.append((x0, y0, x1, y1))
                    continue
                if y0 < sy0:
                    kept.append((x0, y0, x1, sy0))
                if y1 > sy1:
                    kept.append((x0, sy1, x1, y1))
                if x0 < sx0:
                    kept.append((x0, max(y0, sy0), sx0, min(y1, sy1)))
                if x1 > sx1:
                    kept.append((sx1, max(y0, sy0), x1, min(y1, sy1)))
            pieces = kept
        return pieces

    def fmt(rect):
        return "        RECT  " + " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in rect) + " ;"

    out = []
    layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if obs_start < index < obs_end:
            if stripped.startswith("LAYER "):
                if layer in new_obs:
                    out.extend(fmt(r) for r in new_obs.pop(layer))
                layer = stripped.split()[1]
                out.append(line)
                continue
            if layer in LAYERS and stripped.startswith("RECT"):
                rect = parse_rect(line)
                pieces = outside(rect)
                if pieces == [rect]:
                    out.append(line)
                    counts["kept"] += 1
                else:
                    out.extend(fmt(p) for p in pieces)
                    counts["cut"] += 1
                continue
            out.append(line)
            continue
        if index == obs_end and layer in new_obs:
            out.extend(fmt(r) for r in new_obs.pop(layer))
        out.append(line)
        if index in added_ports:
            out.extend(fmt(r) for r in added_ports[index])
            counts["port"] += len(added_ports[index])
    for layer, rects in new_obs.items():
        if rects:
            fail(f"the OBS section has no {layer} layer for {len(rects)} drawn shapes")
    open(lef_path, "w").write("\n".join(out))
    print(f"abstract_edges: strips {', '.join(sorted(edges))} {DEPTH} um deep on {', '.join(LAYERS)}: "
          f"{counts['cut']} obstructions cut, {counts['kept']} kept whole, {counts['drawn']} drawn shapes added, "
          f"{counts['port']} port rectangles added")


if __name__ == "__main__":
    main()
