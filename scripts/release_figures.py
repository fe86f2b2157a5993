#!/usr/bin/env python3
"""Release figures and sign-off verdicts"""

import argparse
import fnmatch
import json
import os
import re
import sys

LEVELS = ("rpu_slice", "rpu_top", "rpu_slice_eco", "rpu_top_eco")
TOPS = ("rpu_top", "rpu_top_eco")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Sheet:
    """Rows of the table, and every input that could not be read"""

    def __init__(self, root):
        self.root = root
        self.rows = []
        self.errors = []

    def path(self, relative):
        return os.path.join(self.root, relative)

    def miss(self, message):
        self.errors.append(message)
        return None

    def read(self, relative):
        try:
            with open(self.path(relative)) as handle:
                return handle.read()
        except OSError:
            return self.miss(f"cannot read {relative}")

    def search(self, pattern, text, relative, what):
        if text is None:
            return None
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            return self.miss(f"no {what} in {relative}")
        return found

    def add(self, label, values):
        self.rows.append((label, values))

    def group(self, title):
        self.rows.append((title, None))


def load_json(sheet, relative):
    text = sheet.read(relative)
    if text is None:
        return None
    try:
        return json.loads(text)
    except ValueError as error:
        return sheet.miss(f"cannot parse {relative}: {error}")


def signed(value, digits=1):
    return None if value is None else f"{value:+,.{digits}f}"


def plain(value, digits=1):
    return None if value is None else f"{value:,.{digits}f}"


class Report:
    """One level's sign-off record"""

    def __init__(self, sheet, name):
        self.sheet = sheet
        self.name = name
        self.relative = f"build/signoff/{name}/report.json"
        self.data = load_json(sheet, self.relative)

    def figure(self, key):
        if self.data is None:
            return None
        value = self.data.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            return self.sheet.miss(f"no figure {key} in {self.relative}")
        return value

    def items(self, check, pattern):
        if self.data is None:
            return []
        found = [item for item in self.data.get("checks", {}).get(check, {}).get("items", [])
                 if fnmatch.fnmatchcase(item.get("name", ""), pattern)]
        if not found:
            self.sheet.miss(f"no item {check}:{pattern} in {self.relative}")
        return found

    def item_number(self, check, pattern, regex, what):
        values = []
        for item in self.items(check, pattern):
            found = re.search(regex, item.get("text", ""))
            if not found:
                return self.sheet.miss(f"no {what} in item {check}:{item['name']} of {self.relative}")
            values.append(float(found.group(1)))
        return max(values) if values else None


def verdict_text(report):
    if report.data is None:
        return None
    checks = report.data.get("checks", {})
    counts = {}
    for check in checks.values():
        counts[check.get("status")] = counts.get(check.get("status"), 0) + 1
    verdict = report.data.get("verdict")
    if not verdict:
        return report.sheet.miss(f"no verdict in {report.relative}")
    text = f"{verdict}, {counts.get('pass', 0)} passed"
    for status in ("open", "fail"):
        if counts.get(status):
            text += f", {counts[status]} {status}"
    return text


def hold_cells(sheet, name):
    """Hold buffers in the sign-off netlist, which the flows name hold<N>"""
    relative = f"build/signoff/{name}/layout/final.v"
    text = sheet.read(relative)
    if text is None:
        return None
    count = len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", text, re.MULTILINE))
    if count == 0:
        return sheet.miss(f"no hold buffer instance in {relative}")
    return f"{count:,}"


def lvs_counts(report):
    shorts = report.item_number("lvs", "shorts", r"^(\d+) shorts", "short count")
    opens = report.item_number("lvs", "opens", r"^(\d+) of \d+ nets open", "open count")
    if shorts is None or opens is None:
        return None
    failing = [item["name"] for item in report.data["checks"]["lvs"]["items"] if item.get("status") == "fail"]
    text = f"{shorts:.0f} shorts, {opens:.0f} opens"
    return text + (f", fails {' '.join(failing)}" if failing else "")


def in_ps(value):
    return None if value is None else value * 1000


def signoff_rows(sheet):
    reports = {name: Report(sheet, name) for name in LEVELS}

    def each(function, levels=LEVELS):
        return [function(reports[name]) if name in levels else "-" for name in LEVELS]

    sheet.group("sign-off")
    sheet.add("verdict", each(verdict_text))
    for mode in MODES:
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                key = f"{kind}_slack_{mode}_{corner}_ns"
                sheet.add(f"{kind} {mode} {corner} (ps)", each(lambda report: signed(in_ps(report.figure(key)))))

    def slew(report):
        return plain(in_ps(report.item_number("electrical", "slew/*", r"worst \S+ ([\d.]+) ns", "worst slew")))

    def slew_pins(report):
        return plain(report.item_number("electrical", "slew/*", r"^(\d+) pins over", "pin count"), 0)

    sheet.add("worst slew (ps)", each(slew))
    sheet.add("pins over the slew limit", each(slew_pins))
    sheet.add("clock slew at registers (ps)", each(lambda report: plain(report.figure("clock_slew_ps"))))
    for clock, levels in (("core_clk", LEVELS), ("axi_clk", TOPS)):
        pattern = f"port_skew/func/*/{clock}"
        sheet.add(f"port skew func {clock} (ps)", each(
            lambda report: plain(in_ps(report.item_number("clocks", pattern, r"^([\d.]+) ns", "skew"))), levels))
    for net in ("VDD", "VSS"):
        sheet.add(f"static IR drop {net} (%)",
                  each(lambda report: plain(report.item_number("ir", f"drop/{net}", r"^([\d.]+) %", "drop"), 2)))
    sheet.add("power on the workload (mW)", each(lambda report: plain(report.figure("power_mw"), 2)))
    sheet.add("cells after synthesis", each(lambda report: plain(report.figure("synth_cells"), 0)))
    sheet.add("cells placed", each(lambda report: plain(report.figure("placed_cells"), 0)))
    sheet.add("hold cells", [hold_cells(sheet, name) for name in LEVELS])
    sheet.add("utilization (%)", each(lambda report: plain(report.figure("utilisation_pct"), 2)))
    sheet.add("die area (um2)", each(lambda report: plain(report.figure("die_area_um2"))))
    sheet.add("DRC markers, judged rules", each(lambda report: plain(report.figure("drc_violations"), 0)))
    sheet.add("DRC markers, stock classes", each(lambda report: plain(report.figure("drc_stock_markers"), 0)))
    sheet.add("router markers", each(lambda report: plain(report.figure("router_violations"), 0)))
    sheet.add("LVS", each(lvs_counts))


def flat_rows(sheet):
    """Flat timing of each variant, in the column of its top"""
    tables = {1: "build/checks/flat_timing.txt", 3: "build/checks-eco/flat_timing.txt"}
    texts = {column: sheet.read(relative) for column, relative in tables.items()}
    for mode in MODES:
        for corner in ("slow", "fast"):
            values = ["-"] * len(LEVELS)
            for column, relative in tables.items():
                found = sheet.search(rf"^{mode}\s+{corner}\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s+\d+\s+\d+\s+(\w+)$",
                                     texts[column], relative, f"{mode} {corner} row")
                if found:
                    values[column] = f"{float(found.group(1)):+,.1f} / {float(found.group(2)):+,.1f} {found.group(3)}"
                else:
                    values[column] = None
            sheet.add(f"flat timing {mode} {corner}, setup / hold (ps)", values)


def check_rows(sheet):
    sheet.group("project checks")

    relative = "build/checks/slvt_share.txt"
    text = sheet.read(relative)
    values = ["-"] * len(LEVELS)
    for column, name in enumerate(("rpu_slice", "rpu_top")):
        found = sheet.search(rf"^{name}\s+(?:\d+\s+){{4}}([\d.]+%)\s.*\s(pass|fail)$", text, relative, f"{name} row")
        values[column] = f"{found.group(1)} {found.group(2)}" if found else None
    sheet.add("SLVT share", values)

    relative = "build/checks/layout_figures.txt"
    text = sheet.read(relative)
    found = sheet.search(r"^slice utilization ([\d.]+%)", text, relative, "slice utilization")
    sheet.add("routed slice utilization", [found.group(1) if found else None, "-", "-", "-"])
    channels = [float(width) for width in re.findall(r"^channel \S+ to \S+: ([\d.]+) um$", text or "", re.MULTILINE)]
    if text is not None and not channels:
        sheet.miss(f"no channel in {relative}")
    sheet.add("channels between slices (um)",
              ["-", f"{min(channels):.2f} to {max(channels):.2f}" if channels else None, "-", "-"])
    values = ["-"] * len(LEVELS)
    for column, name in enumerate(("rpu_slice", "rpu_top")):
        found = sheet.search(rf"^{name}: .*longest chain (\d+) flops, (\d+) broken$", text, relative, f"{name} chains")
        values[column] = f"{found.group(1)} flops, {found.group(2)} broken" if found else None
    sheet.add("longest scan chain", values)

    values = ["-"] * len(LEVELS)
    for column, level in enumerate(("slice", "top")):
        relative = f"build/scan/{level}/shift.log"
        found = sheet.search(r"^SCAN (PASS|FAIL): (\d+) chains, (\d+) flops", sheet.read(relative), relative,
                             "SCAN line")
        values[column] = f"{found.group(1)}, {found.group(2)} chains, {found.group(3)} flops" if found else None
    sheet.add("scan shift simulation", values)

    flat_rows(sheet)

    relative = "build/checks/well_taps.txt"
    text = sheet.read(relative)
    pieces = sheet.search(r"^merged n-well pieces\s+(\d+)$", text, relative, "n-well count")
    untapped = sheet.search(r"^untapped pieces\s+(\d+)$", text, relative, "untapped count")
    sheet.add("n-well pieces, untapped",
              ["-", f"{pieces.group(1)}, {untapped.group(1)}" if pieces and untapped else None, "-", "-"])

    relative = "build/checks/gate_idle.log"
    text = sheet.read(relative)
    gates = sheet.search(r"^gate-idle: (\d+) gates", text, relative, "gate count")
    if gates:
        closed = "every gate closed in the idle window" in text
        sheet.add("clock gates in idle", ["-", f"{gates.group(1)} gates, {'pass' if closed else 'fail'}", "-", "-"])
    else:
        sheet.add("clock gates in idle", ["-", None, "-", "-"])

    values = ["-"] * len(LEVELS)
    for column, relative in ((1, "build/power/idle_power.rpt"), (3, "build/power-eco/idle_power.rpt")):
        text = sheet.read(relative)
        ratio = sheet.search(r"^ratio\s+([\d.]+%) of full load", text, relative, "idle ratio")
        result = sheet.search(r"^IDLE POWER (PASS|FAIL)$", text, relative, "IDLE POWER line")
        values[column] = f"{ratio.group(1)} {result.group(1).lower()}" if ratio and result else None
    sheet.add("idle power against full load", values)


def print_table(sheet):
    header = ("figure",) + LEVELS
    cells = [[label] + [value if value is not None else "MISSING" for value in values]
             for label, values in sheet.rows if values is not None]
    widths = [max(len(row[column]) for row in cells + [list(header)]) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    for label, values in sheet.rows:
        if values is None:
            print(line)
            print(label)
            continue
        row = [label] + [value if value is not None else "MISSING" for value in values]
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))


def table(arguments):
    sheet = Sheet(arguments.root)
    signoff_rows(sheet)
    check_rows(sheet)
    print_table(sheet)
    for error in sheet.errors:
        print(f"release-figures: FAIL {error}")
    if sheet.errors:
        print(f"release-figures: FAIL {len(sheet.errors)} inputs missing, so the table is incomplete")
        return 1
    print("release-figures: every figure found")
    return 0


def pending_rows(path):
    """Rows of the pending list keyed NAME:CHECK or NAME:CHECK:ITEM, with their reasons"""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(None, 1)
            if not fields or fields[0].startswith("#") or ":" not in fields[0]:
                continue
            rows.append((fields[0].split(":", 2), fields[1] if len(fields) > 1 else ""))
    return rows


def pending_reason(rows, name, check, item):
    for key, reason in rows:
        row_name, row_check, row_item = (key + [None])[:3]
        if not (fnmatch.fnmatchcase(name, row_name) or name.startswith(row_name + "-")):
            continue
        if row_check != check:
            continue
        if row_item is None or (item is not None and fnmatch.fnmatchcase(item, row_item)):
            return reason
    return None


def verdict(arguments):
    def fail(message):
        print(f"release-figures: FAIL {message}")
        return 1

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read {arguments.report}: {error}")
    name = report.get("name", "")
    if arguments.name and name != arguments.name:
        return fail(f"{arguments.report} is the record of {name}, not {arguments.name}")
    if arguments.newer_than and os.path.getmtime(arguments.report) < arguments.newer_than:
        return fail(f"{arguments.report} was written before this run started")
    if arguments.release and report.get("release") is not True:
        return fail(f"{arguments.report} is not the record of a release run")
    if report.get("not_run"):
        return fail(f"{name} left checks out: {', '.join(map(str, report['not_run']))}")

    result = report.get("verdict")
    if result == "PASS":
        print(f"release-figures: {name} SIGNOFF PASS")
        return 0
    # A release run allows nothing open, so there an item on a tool: row fails the run; it is told apart below
    if result != "OPEN" and not (arguments.release and result == "FAIL"):
        return fail(f"{name} ended in SIGNOFF {result}")

    # Every open item must stand on a tool: row, since only a fault of the command may hold a level open
    try:
        rows = pending_rows(arguments.pending)
    except OSError as error:
        return fail(f"cannot read {arguments.pending}: {error}")
    open_keys = []
    for check_name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a"):
            continue
        failing = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        open_keys += [(check_name, item) for item in failing] or [(check_name, None)]
    not_tool = []
    for check_name, item in open_keys:
        reason = pending_reason(rows, name, check_name, item)
        key = f"{name}:{check_name}" + (f":{item}" if item else "")
        shown = "not pending" if reason is None else reason if len(reason) < 80 else reason[:77] + "..."
        print(f"release-figures: {name} open item {key}: {shown}")
        if reason is None or not reason.startswith("tool:"):
            not_tool.append(key)
    if not open_keys:
        return fail(f"{name} is OPEN with no open item in {arguments.report}")
    if not_tool:
        return fail(f"{name} is {result} on items without a tool: row in {arguments.pending}: {', '.join(not_tool)}")
    if arguments.release:
        print(f"release-figures: {name} release run SIGNOFF {result}, held open by tool: rows alone")
        return 3
    print(f"release-figures: {name} SIGNOFF OPEN, and every open item stands on a tool: row")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table", help="headline figures of the four sign-off runs and the checks")
    table_parser.add_argument("--root", default=".", help="project folder that holds build/")
    verdict_parser = commands.add_parser("verdict", help="pass a SIGNOFF PASS, or an OPEN on tool: rows alone")
    verdict_parser.add_argument("report")
    verdict_parser.add_argument("--pending", default="signoff/pending")
    verdict_parser.add_argument("--name", help="name that the record must carry")
    verdict_parser.add_argument("--release", action="store_true", help="the record must be a release run's")
    verdict_parser.add_argument("--newer-than", type=float, help="seconds since the epoch when the run started")
    arguments = parser.parse_args()
    return table(arguments) if arguments.command == "table" else verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
