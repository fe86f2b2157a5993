"""N-well taps of a layout"""
import argparse
import os
import sys
import time

# ASAP7 layers, as the kit's DRC deck reads them
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)

LISTED = 20
START = time.time()


class CannotRun(Exception):
    pass


def progress(text):
    print(f"well-taps: {text} ({time.time() - START:.0f} s)", flush=True)


def flat_region(db, layout, cell, layer, name):
    index = layout.find_layer(*layer)
    if index is None:
        raise CannotRun(f"the layout has no layer {layer[0]}/{layer[1]} ({name})")
    region = db.Region(cell.begin_shapes_rec(index))
    if region.is_empty():
        raise CannotRun(f"layer {layer[0]}/{layer[1]} ({name}) holds no shapes under {cell.name}")
    progress(f"{name} {layer[0]}/{layer[1]}: {region.count()} shapes")
    return region


def um_box(box, dbu):
    return f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"


def check(gds, top, report):
    if os.path.exists(report):
        os.remove(report)
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no klayout module in {sys.executable}: {error}")

    # Read the layout
    progress(f"reading {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        names = ", ".join(c.name for c in layout.top_cells())
        raise CannotRun(f"no cell {top} in {gds} (top cells: {names})")
    dbu = layout.dbu
    progress(f"top cell {top}, outline {um_box(cell.bbox(), dbu)} um")

    # Merge the n-well over the whole die
    nwell = flat_region(db, layout, cell, NWELL, "n-well").merged()
    progress(f"merged n-well pieces: {nwell.count()}")

    # Find the well taps: n+ active inside n-well
    active = flat_region(db, layout, cell, ACTIVE, "active")
    nselect = flat_region(db, layout, cell, NSELECT, "n-select")
    taps = (active & nselect) & nwell
    del active, nselect
    progress(f"well-tap areas: {taps.count()}")
    if taps.is_empty():
        raise CannotRun("no well tap found, so no n-well piece can be judged")

    # Find the pieces without a tap
    untapped = nwell.not_interacting(taps)
    boxes = sorted((piece.bbox() for piece in untapped.each()), key=lambda b: (b.left, b.bottom))
    progress(f"untapped n-well pieces: {len(boxes)}")

    # Write the report
    lines = [
        f"N-well taps of {top} in {gds}",
        "",
        f"merged n-well pieces   {nwell.count()}",
        f"well-tap areas         {taps.count()}",
        f"untapped pieces        {len(boxes)}",
    ]
    if boxes:
        lines += ["", f"First untapped pieces, bounding box in um (of {len(boxes)})"]
        lines += [f"  {um_box(box, dbu)}" for box in boxes[:LISTED]]
    lines += ["", "PASS" if not boxes else f"FAIL {len(boxes)} n-well pieces reach no tap"]
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    progress(f"wrote {report}")
    return [um_box(box, dbu) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description="Count merged n-well pieces that hold no well tap")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    arguments = parser.parse_args()

    try:
        boxes = check(arguments.gds, arguments.top, arguments.report)
    except CannotRun as error:
        print(f"well-taps: FAIL cannot run, {error}", flush=True)
        return 2
    except Exception as error:
        print(f"well-taps: FAIL cannot run, {type(error).__name__}: {error}", flush=True)
        return 2

    if boxes:
        for box in boxes[:LISTED]:
            print(f"well-taps: untapped piece at {box} um")
        print(f"well-taps: FAIL {len(boxes)} n-well pieces reach no tap", flush=True)
        return 1
    print("well-taps: PASS every n-well piece holds a well tap", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
