#!/usr/bin/env python3
"""Idle power helpers"""
import argparse
import glob
import os
import re
import sys
import tomllib

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNER_NAMES = {"WC": "SS", "TC": "TT", "BC": "FF"}
LIBERTY_PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "always", "initial", "specify", "function",
            "task", "generate", "endgenerate", "genvar", "integer", "real", "logic"}


def fail(text):
    print(f"power: FAIL cannot run, {text}", file=sys.stderr)
    sys.exit(1)


def read_toml(path, seen=()):
    """A sign-off configuration with its included files, later keys not overriding earlier ones."""
    if not os.path.isfile(path):
        fail(f"sign-off configuration {path} missing")
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    merged = {}
    includes = settings.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        if included not in seen:
            for key, value in read_toml(included, seen + (path,)).items():
                merged.setdefault(key, value)
    for key, value in settings.items():
        if isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


def power_corner(configs):
    """The corner of each configuration's [power] table, else its typical corner, else the kit's TT."""
    found = set()
    for path in configs:
        settings = read_toml(path)
        corner = settings.get("power", {}).get("corner")
        if corner is None:
            typical = [entry["name"] for entry in settings.get("corner", [])
                       if entry.get("role") == "typical" or re.match(r"(?i)(tt|typ|tc)", entry.get("name", ""))]
            corner = typical[0] if typical else "TT"
        found.add(corner)
    if len(found) != 1:
        fail(f"the levels measure power at different corners: {', '.join(sorted(found))}")
    return found.pop()


def instances(path):
    """(cell, has_connections) of every instance in a structural netlist."""
    if not os.path.isfile(path):
        fail(f"netlist {path} missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if match and match[1] not in KEYWORDS:
            found.append((match[1], match[3].strip() != ""))
    return found


def defined_modules(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"model file {path} missing")
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", handle.read(), re.M))
    return names


def command_libs(arguments):
    """Print the corner's Liberty files for the flavours and macros that the netlists use."""
    corner = CORNER_NAMES.get(arguments.corner, arguments.corner)
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    cells = {cell for netlist in arguments.netlists for cell, _ in instances(netlist)}
    flavours = ["RVT"] + sorted({FLAVOURS[match[1]] for cell in cells if (match := KIT_CELL.search(cell))} - {"RVT"})
    files = []
    for flavour in flavours:
        for part in LIBERTY_PARTS:
            hits = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_2*.lib*")))
            if len(hits) != 1:
                fail(f"expected one {part} {flavour} Liberty at {corner} in {library}, found {len(hits)}")
            files.extend(hits)
    modules = defined_modules(arguments.netlists)
    for cell in sorted(cells - modules):
        if KIT_CELL.search(cell):
            continue
        path = os.path.join(library, f"{cell}.lib")
        if not os.path.isfile(path):
            fail(f"macro {cell} has no Liberty {path}")
        files.append(path)
    print(" ".join(files))


def command_strip(arguments):
    """Copy a netlist without its instances that connect nothing, and without blank lines."""
    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} missing")
    pinless = re.compile(r"\s*[A-Za-z_][\w$]*\s+(\\\S+\s+|[A-Za-z_][\w$]*\s*)\(\s*\)\s*;\s*")
    dropped = 0
    with open(arguments.netlist) as source, open(arguments.out, "w") as out:
        for line in source:
            if pinless.fullmatch(line):
                dropped += 1
            elif line.strip():
                out.write(line)
    print(f"power: {arguments.out} without {dropped} cells that have no pins")


def command_models(arguments):
    """Write modules for the cells that the kit's Liberty leaves out: clock gates and cells without pins."""
    used = {}
    for netlist in arguments.netlists:
        for cell, connected in instances(netlist):
            used[cell] = used.get(cell, False) or connected
    known = defined_modules(arguments.models + arguments.netlists)
    lines = ["// Cells without a Liberty function, for simulation only", ""]
    missing = []
    for cell in sorted(set(used) - known):
        if cell.startswith("ICG") and KIT_CELL.search(cell):
            lines += [f"module {cell} (output GCLK, input ENA, input SE, input CLK);",
                      f"  {arguments.clock_gate} u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                      "endmodule", ""]
        elif not used[cell]:
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            missing.append(cell)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power: {len(used)} cell types in the netlists, {len(set(used) - known)} modelled here")


def command_saif(arguments):
    """Give a SAIF that was opened inside a run the window's own duration."""
    duration = None
    count = 0
    with open(arguments.source) as source, open(arguments.out, "w") as out:
        for line in source:
            if duration is None:
                if match := re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line.strip()):
                    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}.get(match[2])
                    if scale is None:
                        fail(f"{arguments.source}: timescale {match[2]} not handled")
                    ticks_per_ns = 1.0 / (int(match[1]) * scale)
                elif match := re.match(r"\(DURATION\s+(\d+)\)", line.strip()):
                    end = int(match[1])
                    duration = round((arguments.to_ns - arguments.from_ns) * ticks_per_ns)
                    if abs(end - round(arguments.to_ns * ticks_per_ns)) > 1:
                        fail(f"{arguments.source} ends at {end} ticks, not at the window's end {arguments.to_ns} ns")
                    line = line.replace(match[0], f"(DURATION {duration})")
            elif match := re.search(r"\(T0 (\d+)\) \(T1 (\d+)\)", line):
                high = int(match[2])
                if high > duration:
                    fail(f"{arguments.source}: high for {high} ticks in a window of {duration}")
                line = line.replace(match[0], f"(T0 {duration - high}) (T1 {high})")
                count += 1
            out.write(line)
    if duration is None:
        fail(f"{arguments.source} has no TIMESCALE and DURATION")
    print(f"power: {count} bits over {arguments.to_ns - arguments.from_ns:.3f} ns in {arguments.out}")


def instance_table(path):
    """{name: (internal, switching, leakage, total)} from report_power -instances."""
    rows = {}
    number = r"([-+0-9.eE]+|nan|-nan|inf)"
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split()
        if not words or words in (["Internal", "Switching", "Leakage", "Total"], ["Power"] * 4 + ["(Watts)"]) \
                or set(line.strip()) == {"-"}:
            continue
        match = re.fullmatch(rf"\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S.*)", line)
        if not match:
            fail(f"{path}: line not understood: {line}")
        values = tuple(float(value) for value in match.groups()[:4])
        if any(value != value or value in (float("inf"), float("-inf")) for value in values):
            fail(f"{path}: no number for {match[5]}")
        rows[match[5]] = values
    return rows


def annotation(folder):
    """Pins by the origin of their activity, their count and the annotated share in percent."""
    origins = {}
    for line in open(os.path.join(folder, "annotation.txt")).read().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            fail(f"{folder}/annotation.txt: line not understood: {line}")
        origins[match[1]] = int(match[2])
    pins = sum(origins.values())
    if pins == 0:
        fail(f"{folder}/annotation.txt counts no pins")
    return origins, pins, 100.0 * (pins - origins.get("unannotated", 0)) / pins


def command_annotation(arguments):
    """Stop early on activity that reaches too few pins."""
    origins, pins, annotated = annotation(arguments.folder)
    print(f"power: activity on {annotated:.2f}% of {pins} pins in {arguments.folder}")
    if annotated < arguments.min_annotated:
        fail(f"activity annotates {annotated:.1f}% of {pins} pins, below {arguments.min_annotated:g}%; "
             f"see {arguments.folder}/unannotated.txt")


def command_spef_design(arguments):
    """Stop on parasitics of another design than the level's."""
    with open(arguments.spef, errors="replace") as handle:
        header = handle.read(4096)
    match = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    if not match:
        fail(f"{arguments.spef} has no *DESIGN line")
    if match[1] != arguments.design:
        fail(f"{arguments.spef} is of design {match[1]}, not {arguments.design}")


def unannotated_drivers(path):
    """Driver pins that report_parasitic_annotation lists without parasitics, and its count of partial ones."""
    if not os.path.isfile(path):
        fail(f"{path} missing")
    pins = []
    counts = []
    section = None
    for line in open(path).read().splitlines():
        if match := re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip()):
            section = match[2]
            counts.append(int(match[1]))
        elif section == "unannotated" and re.fullmatch(r" \S+", line):
            pins.append(line.strip())
        elif section is None and line.strip():
            fail(f"{path}: line not understood: {line}")
    if len(counts) != 2 or counts[0] != len(pins):
        fail(f"{path} does not list the unannotated drivers as expected")
    return pins, counts[1]


def parasitics(folder):
    """Annotated share of each part that a SPEF was read for: the top and each block instance."""
    log = open(os.path.join(folder, "sta.log")).read()
    files = dict(re.findall(r"^power: SPEF (top|block) ?(.*)$", log, re.M))
    blocks = re.search(r"^power: BLOCKS(.*)$", log, re.M)
    if set(files) != {"top", "block"} or not blocks:
        fail(f"{folder}/sta.log does not name the parasitics and the block instances")
    names = blocks[1].split()

    def part(pin):
        return next((name for name in names if pin.startswith(f"{name}/")), "top")

    drivers = {}
    for pin in unannotated_drivers(os.path.join(folder, "parasitics_before.txt"))[0]:
        drivers[part(pin)] = drivers.get(part(pin), 0) + 1
    missing = {}
    unannotated, partial = unannotated_drivers(os.path.join(folder, "parasitics.txt"))
    for pin in unannotated:
        missing[part(pin)] = missing.get(part(pin), 0) + 1
    shares = {}
    for name in ["top"] + names:
        if not files["top" if name == "top" else "block"].strip():
            continue
        if not drivers.get(name):
            fail(f"{folder}: no drivers counted in {name}")
        shares[name] = (100.0 * (drivers[name] - missing.get(name, 0)) / drivers[name], drivers[name])
    return shares, partial


def command_parasitics(arguments):
    """Stop early on parasitics that reach too few drivers of a level."""
    shares, partial = parasitics(arguments.folder)
    low = []
    for name, (share, count) in shares.items():
        print(f"power: parasitics on {share:.2f}% of {count} drivers in {name}")
        if share < arguments.min_annotated:
            low.append(f"{name} {share:.1f}% of {count}")
    print(f"power: {partial} drivers partly annotated, with loads outside their parasitics")
    if low:
        fail(f"parasitics annotate too few drivers, below {arguments.min_annotated:g}%: {', '.join(low)}; "
             f"see {arguments.folder}/parasitics.txt")


def window_power(folder, block):
    """Standard-cell power of one window, in mW, by level, and its annotated share."""
    log = open(os.path.join(folder, "sta.log")).read()
    counts = re.search(r"^power: COUNTS standard (\d+) macro (\d+) physical (\d+) spef (\d+)$", log, re.M)
    if not counts:
        fail(f"{folder}/sta.log has no closing COUNTS line")
    standard = instance_table(os.path.join(folder, "standard.txt"))
    if len(standard) != int(counts[1]):
        fail(f"{folder}/standard.txt has {len(standard)} instances, the timer listed {counts[1]}")
    macros = instance_table(os.path.join(folder, "macros.txt")) if int(counts[2]) else {}
    if len(macros) != int(counts[2]):
        fail(f"{folder}/macros.txt has {len(macros)} instances, the timer listed {counts[2]}")
    origins, pins, annotated = annotation(folder)
    blocks = re.search(r"^power: BLOCKS(.*)$", log, re.M)
    if not blocks:
        fail(f"{folder}/sta.log does not name the block instances")
    prefixes = tuple(f"{name}/" for name in blocks[1].split())
    levels = {}
    for name, values in standard.items():
        totals = levels.setdefault(block if name.startswith(prefixes) else "top", [0.0] * 4)
        for index, value in enumerate(values):
            totals[index] += value * 1e3
    total = [sum(level[index] for level in levels.values()) for index in range(4)]
    macro_total = sum(values[3] for values in macros.values()) * 1e3
    shares, partial = parasitics(folder)
    return {"total": total, "levels": levels, "annotated": annotated, "parasitics": shares, "partial": partial,
            "origins": origins, "pins": pins, "macro_mw": macro_total, "macros": len(macros),
            "standard": len(standard), "spef": int(counts[4]), "physical": int(counts[3]), "blocks": len(prefixes)}


def command_report(arguments):
    """Judge idle power against full load and write the report."""
    idle = window_power(arguments.idle, arguments.block)
    load = window_power(arguments.load, arguments.block)
    ratio = 100.0 * idle["total"][3] / load["total"][3] if load["total"][3] > 0 else float("inf")
    faults = []
    for name, window in (("idle", idle), ("full load", load)):
        if window["annotated"] < arguments.min_annotated:
            faults.append(f"{name} activity annotates {window['annotated']:.1f}% of {window['pins']} pins, "
                          f"below {arguments.min_annotated:g}%")
        if window["total"][3] <= 0:
            faults.append(f"{name} power is {window['total'][3]:g} mW")
    for part, (share, count) in idle["parasitics"].items():
        if share < arguments.min_parasitic:
            faults.append(f"parasitics annotate {share:.1f}% of {count} drivers in {part}, "
                          f"below {arguments.min_parasitic:g}%")
    passed = not faults and ratio <= arguments.limit
    verdict = "PASS" if passed else "FAIL"
    if arguments.estimate:
        verdict += f" AS AN ESTIMATE ONLY, {arguments.estimate}, not a sign-off figure"

    lines = ["Idle power against full load, standard cells only", ""]
    kit = [re.match(r"asap7sc7p5t_(\w+?)_(\w+?)_\w+?_nldm", os.path.basename(path)) for path in arguments.libs]
    parts = sorted({match[1] for match in kit if match})
    flavours = list(dict.fromkeys(match[2] for match in kit if match))
    others = [os.path.basename(path) for path, match in zip(arguments.libs, kit) if not match]
    lines.append(f"corner          {arguments.corner}")
    lines.append(f"Liberty         asap7sc7p5t_{{{','.join(parts)}}}_{{{','.join(flavours)}}}_{arguments.corner}_nldm"
                 + (f", macros {', '.join(others)}" if others else ""))
    lines.append(f"top netlist     {arguments.top_netlist}")
    lines.append(f"slice netlist   {arguments.slice_netlist}")
    lines.append(f"parasitics      {arguments.parasitics}")
    if arguments.estimate:
        lines.append(f"ESTIMATE        POWER_ALLOW_ESTIMATE=1: {arguments.estimate}")
    lines.append(f"idle window     {arguments.idle_window}")
    lines.append(f"full load       {arguments.load_window}")
    lines.append(f"left out        {idle['macros']} macros ({idle['macro_mw']:.3f} mW idle, {load['macro_mw']:.3f} mW "
                 f"full load, Liberty only), {idle['physical']} cells without pins")
    lines.append("")
    lines.append(f"{'mW':<22}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}")
    for name, window in (("idle", idle), ("full load", load)):
        lines.append(f"{name:<22}" + "".join(f"{value:12.4f}" for value in window["total"]))
        for level in sorted(window["levels"], reverse=True):
            label = "top's own cells" if level == "top" else f"{level} x{window['blocks']}"
            lines.append(f"  {label:<20}" + "".join(f"{value:12.4f}" for value in window["levels"][level]))
    lines.append("")
    for name, window in (("idle", idle), ("full load", load)):
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(window["origins"].items()))
        lines.append(f"annotated       {name}: {window['annotated']:.2f}% of {window['pins']} pins ({origins})")
    shares = idle["parasitics"]
    blocks = [share for part, share in shares.items() if part != "top"]
    extracted = []
    if "top" in shares:
        extracted.append(f"top {shares['top'][0]:.2f}% of {shares['top'][1]} drivers")
    if blocks:
        low, high = min(blocks)[0], max(blocks)[0]
        span = f"{low:.2f}%" if f"{low:.2f}" == f"{high:.2f}" else f"{low:.2f}% to {high:.2f}%"
        extracted.append(f"{arguments.block} {span} of {blocks[0][1]} drivers in each of {len(blocks)} instances")
    lines.append(f"parasitics on   {', '.join(extracted) or 'no driver, none read'}; {idle['partial']} drivers partly, "
                 f"with loads outside their parasitics")
    lines.append(f"ratio           {ratio:.2f}% of full load, limit {arguments.limit:g}%")
    lines += [f"fault           {fault}" for fault in faults]
    lines.append(f"IDLE POWER {verdict}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    corner = commands.add_parser("corner")
    corner.add_argument("configs", nargs="+")

    libs = commands.add_parser("libs")
    libs.add_argument("corner")
    libs.add_argument("netlists", nargs="+")

    models = commands.add_parser("models")
    models.add_argument("out")
    models.add_argument("--netlists", nargs="+", required=True)
    models.add_argument("--models", nargs="+", required=True)
    models.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R")

    saif = commands.add_parser("saif")
    saif.add_argument("source")
    saif.add_argument("out")
    saif.add_argument("from_ns", type=float)
    saif.add_argument("to_ns", type=float)

    check = commands.add_parser("annotation")
    check.add_argument("folder")
    check.add_argument("min_annotated", type=float)

    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("out")

    spef = commands.add_parser("spef-design")
    spef.add_argument("spef")
    spef.add_argument("design")

    loaded = commands.add_parser("parasitics")
    loaded.add_argument("folder")
    loaded.add_argument("min_annotated", type=float)

    report = commands.add_parser("report")
    for name in ("idle", "load", "out", "corner", "top_netlist", "slice_netlist", "parasitics", "idle_window",
                 "load_window", "block"):
        report.add_argument(f"--{name.replace('_', '-')}", required=True)
    report.add_argument("--libs", nargs="+", required=True)
    report.add_argument("--limit", type=float, required=True)
    report.add_argument("--min-annotated", type=float, required=True)
    report.add_argument("--min-parasitic", type=float, required=True)
    report.add_argument("--estimate", default="")

    arguments = parser.parse_args()
    if arguments.command == "corner":
        print(power_corner(arguments.configs))
    else:
        globals()[f"command_{arguments.command.replace('-', '_')}"](arguments)


if __name__ == "__main__":
    main()
