#!/usr/bin/env python3
"""Sign-off record for the hand-off: input check, and power and IR figures"""

import argparse
import hashlib
import json
import re
import sys
import tomllib


def fail(message):
    print(f"handoff_record: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def config_paths(toml_path):
    """Paths of the files that the configuration names, by role"""
    with open(toml_path, "rb") as handle:
        config = tomllib.load(handle)
    # Names of [vars] stand for their values, as sign-off reads them
    names = sorted(config.get("vars", {}).items(), key=lambda item: -len(item[0]))

    def expand(value):
        for name, replacement in names:
            value = value.replace(f"${name}", replacement)
        if "$" in value:
            fail(f"{toml_path}: no [vars] value for a name in {value}")
        return value

    paths = {f"files.{key}": expand(value) for key, value in config.get("files", {}).items()}
    for macro in config.get("macro", []):
        for key in ("lef", "gds"):
            if key in macro:
                paths[f"macro.{macro['name']}.{key}"] = expand(macro[key])
        for corner, lib in macro.get("lib", {}).items():
            paths[f"macro.{macro['name']}.lib.{corner}"] = expand(lib)
    for mode in config.get("mode", []):
        for index, sdc in enumerate(mode.get("sdc", [])):
            paths[f"mode.{mode['name']}.sdc.{index}"] = expand(sdc)
    return paths


def check_inputs(arguments):
    """Each handed-off file must be the one that sign-off read"""
    report = load(arguments.report)
    inputs = report.get("inputs", {})
    paths = config_paths(arguments.config)
    failures = 0
    pairs = [(pair, False) for pair in arguments.file] + [(pair, True) for pair in arguments.same]
    for pair, lenient in pairs:
        role, _, path = pair.partition("=")
        if role not in paths:
            fail(f"{arguments.config} names no file for {role}")
        recorded = inputs.get(paths[role])
        if recorded is None and lenient:
            # A view that the record does not hash must at least be the file that the configuration names
            try:
                recorded = sha256(paths[role])
            except OSError:
                recorded = ""
            print(f"handoff_record: note: the record has no hash of {paths[role]}, so {path} is compared with it")
        if recorded is None:
            print(f"handoff_record: FAIL the sign-off record {arguments.report} has no hash of {paths[role]} ({role})")
            failures += 1
        elif recorded != sha256(path):
            print(f"handoff_record: FAIL {path} is not the {paths[role]} that sign-off read ({role}); "
                  f"sign-off must run again on it")
            failures += 1
        else:
            print(f"handoff_record: {path} is the {role} that sign-off read")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        print(f"handoff_record: FAIL the sign-off record's verdict is {report.get('verdict')}")
        failures += 1
    if report.get("not_run"):
        print(f"handoff_record: FAIL sign-off left out {', '.join(map(str, report['not_run']))}")
        failures += 1
    sys.exit(1 if failures else 0)


IR_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
POWER_TEXT = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
POWER_FIGURES = [
    ("power_mw", "total power"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
]


def figures(arguments):
    """Power and static IR drop from the record, one row a figure"""
    report = load(arguments.report)
    checks = report.get("checks", {})
    rows = [("figure", "value", "unit", "detail"),
            ("sign-off verdict", report.get("verdict", ""), "", report.get("name", ""))]

    power = checks.get("power")
    if not power or power.get("status") not in ("pass", "fail"):
        fail(f"{arguments.report} holds no power check that ran")
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    match = POWER_TEXT.match(total[0].get("text", "")) if total else None
    if not match:
        fail(f"cannot read the power total in {arguments.report}")
    condition = f"run {match.group(2)}, mode {match.group(3)}, corner {match.group(4)}"
    for key, label in POWER_FIGURES:
        value = power.get("figures", {}).get(key, {}).get("value")
        if value is None:
            fail(f"{arguments.report} has no figure {key}")
        rows.append((label, f"{value:.3f}", "mW", condition))

    drop = checks.get("ir")
    if not drop or drop.get("status") not in ("pass", "fail"):
        fail(f"{arguments.report} holds no IR drop check that ran")
    rails = 0
    for item in drop.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = IR_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"cannot read the IR drop item {name}: {item.get('text')}")
        rail = name.split("/", 1)[1]
        rows.append((f"static IR drop {rail}", match.group(1), "%",
                     f"limit {match.group(2)} %, {item.get('status')}"))
        rows.append((f"static IR drop {rail}", match.group(3), "mV", f"worst at {match.group(4)}"))
        rails += 1
    if rails == 0:
        fail(f"{arguments.report} has no IR drop item for a rail")
    rows.extend(("note", "", "", note) for note in drop.get("notes", []) + power.get("notes", []))

    with open(arguments.out, "w") as handle:
        for row in rows:
            handle.write("\t".join(str(field).replace("\t", " ") for field in row) + "\n")
    print(f"handoff_record: {len(rows) - 1} figures written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--config", required=True)
    inputs.add_argument("--report", required=True)
    inputs.add_argument("--file", action="append", default=[], help="ROLE=PATH, which the record must hash")
    inputs.add_argument("--same", action="append", default=[], help="ROLE=PATH, checked against the record if it hashes it")
    inputs.set_defaults(run=check_inputs)
    power = commands.add_parser("figures")
    power.add_argument("--report", required=True)
    power.add_argument("--out", required=True)
    power.set_defaults(run=figures)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
