"""N-well pieces and their taps at given points of a layout"""
import argparse
import os
import re
import sys
import time

import well_taps

START = time.time()


class CannotRun(Exception):
    pass


def progress(text):
    print(f"well-points: {text} ({time.time() - START:.0f} s)", flush=True)


def def_components(path):
    """Placed components of a DEF: name, master, lower-left corner in um, orientation"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not section:
        raise CannotRun(f"no units or no COMPONENTS section in {path}")
    scale = int(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.DOTALL)
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orientation))
    if not components:
        raise CannotRun(f"no placed component in {path}")
    return components


def nearest(components, master, x, y):
    """The component of this master whose lower-left corner lies nearest to (x, y), with the distance"""
    best = None
    for component in components:
        if component[1] != master:
            continue
        distance = abs(component[2] - x) + abs(component[3] - y)
        if best is None or distance < best[1]:
            best = (component, distance)
    return best


def describe(gds, top, points, top_def, block_defs, report):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"no cell {top} in {gds}")
    dbu = layout.dbu
    progress(f"read {gds}, top cell {top}")

    # Merged n-well and the tap areas, as the well-tap check finds them
    nwell = well_taps.flat_region(db, layout, cell, well_taps.NWELL, "n-well").merged()
    active = well_taps.flat_region(db, layout, cell, well_taps.ACTIVE, "active")
    nselect = well_taps.flat_region(db, layout, cell, well_taps.NSELECT, "n-select")
    taps = (active & nselect) & nwell
    progress(f"{nwell.count()} merged n-well pieces, {taps.count()} tap areas")

    # Placements of the top and of each block
    top_components = def_components(top_def)
    block_components = {name: def_components(path) for name, path in block_defs.items()}
    tap_cells = {index for index in range(layout.cells()) if layout.cell(index).name.startswith("TAPCELL")}
    if not tap_cells:
        raise CannotRun(f"no TAPCELL cell in {gds}")

    lines = [f"N-well pieces and taps at {len(points)} points of {top} in {gds}", ""]
    untapped = 0
    for x, y in points:
        spot = db.Region(db.Box(round(x / dbu), round(y / dbu), round(x / dbu) + 1, round(y / dbu) + 1))
        pieces = nwell.interacting(spot)
        lines.append(f"point {x:.3f} {y:.3f} um")
        if pieces.is_empty():
            raise CannotRun(f"the point {x:.3f} {y:.3f} um lies in no n-well")
        piece = next(pieces.each())
        inside = taps.interacting(pieces)
        lines.append(f"  merged n-well piece   {well_taps.um_box(piece.bbox(), dbu)} um, "
                     f"{inside.count()} tap areas in it")
        if inside.is_empty():
            untapped += 1
            lines.append("  no tap in this piece")
            continue

        # Tap area nearest to the point, and the tap cell that draws it
        centre = db.Point(round(x / dbu), round(y / dbu))
        area = min((shape.bbox() for shape in inside.each()), key=lambda box: box.center().distance(centre))
        lines.append(f"  nearest tap area      {well_taps.um_box(area, dbu)} um")
        search = db.RecursiveInstanceIterator(layout, cell, area)
        search.targets = list(tap_cells)
        search.overlapping = True
        found = None
        if not search.at_end():
            found = [element.inst() for element in search.path()] + [search.current_inst_element().inst()]
        if found is None:
            lines.append("  no tap cell instance found over the tap area")
            continue
        names = []
        parent_components = top_components
        parent_name = top
        for inst in found:
            master = inst.cell.name
            box = inst.bbox()
            match = nearest(parent_components, master, box.left * dbu, box.bottom * dbu)
            if match is None:
                names.append(f"({master} not placed in the DEF of {parent_name})")
                break
            component, distance = match
            names.append(f"{component[0]} ({master}, {component[4]}, at {component[2]:.3f} {component[3]:.3f} um"
                         + (f", {distance:.3f} um from the GDS instance" if distance > 0.001 else "") + ")")
            parent_name = master
            parent_components = block_components.get(master)
            if parent_components is None:
                break
        lines.append("  tap cell              " + " / ".join(names))

    lines += ["", "PASS every point lies in an n-well piece that holds a tap" if not untapped
              else f"FAIL {untapped} points lie in n-well pieces without a tap"]
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return untapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--def", dest="top_def", required=True, help="the top's DEF")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a block inside the top")
    parser.add_argument("--point", action="append", default=[], help="X,Y in um")
    arguments = parser.parse_args()

    try:
        points = [tuple(float(value) for value in point.split(",")) for point in arguments.point]
        if not points or any(len(point) != 2 for point in points):
            raise CannotRun("give each point as --point X,Y in um")
        blocks = dict(entry.split("=", 1) for entry in arguments.block)
        for path in [arguments.gds, arguments.top_def, *blocks.values()]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        untapped = describe(arguments.gds, arguments.top, points, arguments.top_def, blocks, arguments.report)
    except (CannotRun, well_taps.CannotRun, ValueError) as error:
        print(f"well-points: FAIL cannot run, {error}", flush=True)
        return 2
    return 1 if untapped else 0


if __name__ == "__main__":
    sys.exit(main())
