#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import math
import pathlib
import subprocess
import sys

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Ten steps from dark blue through green and yellow to dark red
ANCHORS = numpy.array([
    (48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 242, 153), (162, 252, 60),
    (237, 208, 58), (251, 128, 34), (208, 47, 5), (122, 4, 3)], dtype=float)
STEPS = 10
EMPTY = (200, 200, 200)
MARK = (255, 255, 255)

FONT = "DejaVu-Sans"
MARGIN = 16
PANEL_GAP = 32
BINS_LONG_SIDE = 140
PANEL_WIDTH = 560


class CsvError(Exception):
    pass


def palette():
    positions = numpy.linspace(0, len(ANCHORS) - 1, STEPS)
    colours = []
    for position in positions:
        low = int(math.floor(position))
        high = min(low + 1, len(ANCHORS) - 1)
        weight = position - low
        colours.append(numpy.rint(ANCHORS[low] * (1 - weight) + ANCHORS[high] * weight))
    return numpy.array(colours, dtype=numpy.uint8)


def read_voltages(path, supply):
    if not path.is_file():
        raise CsvError(f"{path}: no such file")
    names, xs, ys, volts = [], [], [], []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CsvError(f"{path}: header {header} is not {HEADER}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise CsvError(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CsvError(f"{path}:{line}: cannot read {row[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise CsvError(f"{path}:{line}: not a finite number in {row[3:]}")
            # A voltage outside the rails means a wrong supply or a broken file
            if volt < -0.01 * supply or volt > 1.01 * supply:
                raise CsvError(f"{path}:{line}: {volt} V is outside 0 to {supply} V")
            names.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise CsvError(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(value))
    for factor in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if factor * power >= value * 0.9999:
            return factor * power
    return 10 * power


def bin_worst(xs, ys, drops, extent, shape):
    x_low, y_low, x_high, y_high = extent
    rows, columns = shape
    column = numpy.clip(((xs - x_low) / (x_high - x_low) * columns).astype(int), 0, columns - 1)
    row = numpy.clip(((y_high - ys) / (y_high - y_low) * rows).astype(int), 0, rows - 1)
    worst = numpy.full(shape, -1.0)
    numpy.maximum.at(worst, (row, column), drops)
    return worst


def paint(worst, scale_max, colours, zoom):
    level = numpy.clip((worst / scale_max * STEPS).astype(int), 0, STEPS - 1)
    image = colours[level]
    image[worst < 0] = EMPTY
    return numpy.repeat(numpy.repeat(image, zoom, axis=0), zoom, axis=1)


def mark(image, row, column, radius):
    rows, columns, _ = image.shape
    for angle in numpy.linspace(0, 2 * math.pi, 64, endpoint=False):
        for width in (0, 1):
            y = int(round(row + (radius + width) * math.sin(angle)))
            x = int(round(column + (radius + width) * math.cos(angle)))
            if 0 <= y < rows and 0 <= x < columns:
                image[y, x] = MARK if width == 0 else (0, 0, 0)


def write_ppm(path, image):
    rows, columns, _ = image.shape
    with path.open("wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(numpy.ascontiguousarray(image, dtype=numpy.uint8).tobytes())


def main():
    parser = argparse.ArgumentParser(description="Draw sign-off's static IR drop of both rails side by side.")
    parser.add_argument("--vdd", required=True, type=pathlib.Path, help="VDD voltage CSV")
    parser.add_argument("--vss", required=True, type=pathlib.Path, help="VSS voltage CSV")
    parser.add_argument("--supply", required=True, type=float, help="supply voltage in V")
    parser.add_argument("--title", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the raw canvas")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="PNG to write")
    arguments = parser.parse_args()

    # Read both rails
    rails = []
    for rail, path in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        print(f"reading {path}", flush=True)
        names, xs, ys, volts = read_voltages(path, arguments.supply)
        drops = (arguments.supply - volts if rail == "VDD" else volts) * 1000.0
        rails.append((rail, names, xs, ys, drops))

    # Bin over the extent of both rails' terminals
    x_low = min(rail[2].min() for rail in rails)
    x_high = max(rail[2].max() for rail in rails)
    y_low = min(rail[3].min() for rail in rails)
    y_high = max(rail[3].max() for rail in rails)
    width, height = x_high - x_low, y_high - y_low
    if width <= 0 or height <= 0:
        raise CsvError("the terminals span no area")
    bin_size = max(width, height) / BINS_LONG_SIDE
    shape = (max(1, round(height / bin_size)), max(1, round(width / bin_size)))
    zoom = max(1, PANEL_WIDTH // shape[1]) if width >= height else max(1, PANEL_WIDTH // shape[0])
    extent = (x_low, y_low, x_high, y_high)

    scale_max = nice_ceiling(max(rail[4].max() for rail in rails))
    colours = palette()

    # Paint the panels and mark each worst terminal
    panels, notes = [], []
    for rail, names, xs, ys, drops in rails:
        worst = bin_worst(xs, ys, drops, extent, shape)
        panel = paint(worst, scale_max, colours, zoom)
        index = int(drops.argmax())
        row = (y_high - ys[index]) / height * shape[0] * zoom
        column = (xs[index] - x_low) / width * shape[1] * zoom
        mark(panel, row, column, 6)
        percent = drops[index] / (arguments.supply * 1000.0) * 100.0
        print(f"{rail}: worst drop {drops[index]:.2f} mV ({percent:.2f}% of {arguments.supply} V) "
              f"at ({xs[index]:.2f}, {ys[index]:.2f}) um, {names[index]}; "
              f"mean {drops.mean():.3f} mV over {len(drops)} terminals", flush=True)
        notes.append((rail, drops[index], percent, xs[index], ys[index], names[index]))
        panels.append(panel)

    # Lay out title, headings, panels and colour bar
    panel_rows, panel_columns, _ = panels[0].shape
    title_height, heading_height, bar_height, label_height, foot_height = 30, 40, 14, 20, 22
    canvas_width = 2 * MARGIN + 2 * panel_columns + PANEL_GAP
    panel_top = MARGIN + title_height + heading_height
    bar_top = panel_top + panel_rows + 14
    canvas_height = bar_top + bar_height + label_height + foot_height + MARGIN
    canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
    lefts = [MARGIN, MARGIN + panel_columns + PANEL_GAP]
    for left, panel in zip(lefts, panels):
        canvas[panel_top:panel_top + panel_rows, left:left + panel_columns] = panel

    bar_left, bar_width = MARGIN, canvas_width - 2 * MARGIN - 60
    for step in range(STEPS):
        start = bar_left + step * bar_width // STEPS
        end = bar_left + (step + 1) * bar_width // STEPS
        canvas[bar_top:bar_top + bar_height, start:end] = colours[step]

    arguments.work.mkdir(parents=True, exist_ok=True)
    raw = arguments.work / (arguments.out.stem + ".ppm")
    write_ppm(raw, canvas)

    # Write the text with ImageMagick, without antialiasing so that the palette survives -colors 16
    # A percent sign is doubled for its escapes
    text = [(MARGIN, MARGIN, 16, f"{arguments.title} static IR drop at {arguments.supply} V, worst terminal of each {bin_size:.2f} um square")]
    for left, (rail, drop, percent, x, y, name) in zip(lefts, notes):
        text.append((left, MARGIN + title_height, 13,
                     f"{rail} {'drop' if rail == 'VDD' else 'rise'}: worst {drop:.2f} mV ({percent:.2f}%%)"))
        text.append((left, MARGIN + title_height + 18, 11, f"at ({x:.1f}, {y:.1f}) um, {name}"[:90]))
    for tick in range(6):
        value = scale_max * tick / 5
        position = bar_left + tick * bar_width // 5
        text.append((min(position - 6, bar_left + bar_width - 24) if tick else position, bar_top + bar_height + 3, 11, f"{value:g}"))
    text.append((bar_left + bar_width + 10, bar_top, 12, "mV"))
    text.append((MARGIN, bar_top + bar_height + label_height + 4, 11,
                 "Grey: no cell terminal in the square. Circle: worst terminal. Sign-off's static analysis, one solve per rail."))

    command = ["convert", str(raw), "+antialias", "-font", FONT, "-fill", "black", "-gravity", "NorthWest"]
    for x, y, size, words in text:
        command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", words]
    command += ["-colors", "16", "-set", "comment", f"Generated by scripts/ir_map.py from {arguments.vdd} and {arguments.vss}",
                "-define", "png:exclude-chunks=date,time", str(arguments.out)]
    subprocess.run(command, check=True)
    print(f"wrote {arguments.out} ({arguments.out.stat().st_size} bytes), scale 0 to {scale_max:g} mV")


if __name__ == "__main__":
    try:
        main()
    except (CsvError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot run: {error}", file=sys.stderr)
        sys.exit(1)
