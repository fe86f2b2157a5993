# Idle gate table from the probe lines of the bench runs
import argparse
import re
import sys

PREFIX = "rpu_tb.dut."
PAIRS = ("edges", "rises", "opened", "window")
COUNTS = ("open", "request", "clock", "reset")


class CannotRun(Exception):
    pass


def pair(text, line):
    parts = text.split(",")
    if len(parts) != 2:
        raise CannotRun(f"unparsed count '{text}' in: {line}")
    return [int(part) for part in parts]


def parse_gate(line):
    match = re.fullmatch(r"GATE_IDLE gate (\S+)\.u_gate_idle_probe((?: \w+=\S+)+)", line)
    if not match:
        raise CannotRun(f"unparsed line: {line}")
    fields = dict(item.split("=", 1) for item in match.group(2).split())
    for key in ("samples",) + PAIRS + COUNTS:
        if key not in fields:
            raise CannotRun(f"no {key} in: {line}")
    if fields["samples"] != "0":
        raise CannotRun(f"the probe's samples disagree with the gate's output in: {line}")
    gate = {"name": match.group(1)}
    for key in PAIRS:
        gate[key] = pair(fields[key], line)
    for key in COUNTS:
        count, _, first = fields[key].partition("@")
        gate[key] = pair(count, line)
        gate[key + "_first"] = pair(first, line)
    return gate


def parse_work(line):
    match = re.fullmatch(r"GATE_IDLE work (\S+)\.u_gate_idle_\w+ gate=(\S+) closed=(\d+)@(-?\d+) idle=(\d+)@(-?\d+)", line)
    if not match:
        raise CannotRun(f"unparsed line: {line}")
    scope, gate, closed, first_closed, idle, first_idle = match.groups()
    return {"gate": f"{scope}.{gate}", "closed": int(closed), "closed_first": int(first_closed),
            "idle": int(idle), "idle_first": int(first_idle)}


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no log {path}: {error.strerror}")
    name = path.rsplit("/", 1)[-1].removesuffix(".log").removesuffix("_first")
    gates, works, figures, window = {}, {}, {}, None
    for line in lines:
        if line.startswith("GATE_IDLE gate "):
            gate = parse_gate(line)
            gates[gate["name"]] = gate
        elif line.startswith("GATE_IDLE work "):
            work = parse_work(line)
            works[work["gate"]] = work
        elif line.startswith("GATE_IDLE window "):
            match = re.fullmatch(r"GATE_IDLE window first=(-?\d+) last=(-?\d+)", line)
            if not match:
                raise CannotRun(f"unparsed line: {line}")
            window = (int(match.group(1)), int(match.group(2)))
        elif line.startswith("GATE_IDLE"):
            raise CannotRun(f"unparsed line: {line}")
        elif line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) != 3:
                raise CannotRun(f"unparsed line: {line}")
            figures[parts[1]] = float(parts[2])

    # A run that the bench failed is judged on the cycles it ran, and one without a verdict crashed
    verdicts = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    if not verdicts:
        raise CannotRun(f"the bench gave no verdict in {path}")
    if not gates or window is None:
        raise CannotRun(f"no probe lines in {path}")
    return {"name": name, "path": path, "gates": gates, "works": works, "figures": figures, "window": window,
            "passed": verdicts[-1] == "BENCH PASS" and not any("%Error" in line for line in lines),
            "verdict": verdicts[-1]}


def domain_of(gate):
    # A gate of the core domain has its clock rise at core edges between the AXI edges
    return "core" if gate["rises"][0] > 0 else "axi"


def total(gate, key):
    values = gate[key]
    return values[0] + values[1] if domain_of(gate) == "core" else values[1]


def first(gate, key):
    values = gate[key + "_first"]
    if domain_of(gate) == "axi":
        values = values[1:]
    values = [value for value in values if value >= 0]
    return min(values) if values else -1


def short(name):
    return name[len(PREFIX):] if name.startswith(PREFIX) else name


def idle_window(idle, window_run, arguments):
    # Window from the bench's own figures, less the settling cycles
    for key in ("idle_start_ns", "idle_end_ns"):
        if key not in window_run["figures"] or key not in idle["figures"]:
            raise CannotRun(f"FIGURE {key} missing from the idle run")
        if window_run["figures"][key] != idle["figures"][key]:
            raise CannotRun(f"FIGURE {key} differs between the two idle runs")
    start_edge = round(idle["figures"]["idle_start_ns"] / arguments.period)
    end_edge = round(idle["figures"]["idle_end_ns"] / arguments.period)
    expected = (start_edge + arguments.settle + 1, end_edge)
    if window_run["window"] != expected:
        raise CannotRun(f"the idle run counted edges {window_run['window'][0]} to {window_run['window'][1]}, "
                        f"the bench's window gives {expected[0]} to {expected[1]}")
    edges = expected[1] - expected[0] + 1
    if edges < 1000:
        raise CannotRun(f"idle window of {edges} edges is too short to judge")
    for name, gate in window_run["gates"].items():
        if domain_of(gate) == "core" and sum(gate["window"]) != edges:
            raise CannotRun(f"{short(name)} counted {sum(gate['window'])} idle edges, not {edges}")
    return expected, edges


def judge(arguments):
    idle = read_run(arguments.idle)
    window_run = read_run(arguments.window_run) if arguments.window_run != "none" else None
    runs = [read_run(path) for path in arguments.runs]
    failures = []

    # Every run must find the same gates, and every work definition must name one
    names = sorted(idle["gates"])
    for run in ([window_run] if window_run else []) + runs:
        if sorted(run["gates"]) != names:
            raise CannotRun(f"{run['path']} reports other gates than the idle run")
    for name in idle["works"]:
        if name not in idle["gates"]:
            raise CannotRun(f"work defined for {short(name)}, which is no clock gate")

    # A failed bench run stopped its stimulus early, which is a miss of its own
    for run in [idle] + runs:
        if not run["passed"]:
            failures.append(f"the bench failed run {run['name']} ({run['verdict']}), so its counts cover the cycles it ran")

    # The idle window is judged only when the idle run reached it
    window = None
    if window_run is None:
        failures.append("the idle run gave no idle window, so no gate was judged in idle")
    else:
        window = idle_window(idle, window_run, arguments)

    # A gate whose clock never stopped sits on the free-running clock, or below a gate that never closed
    for name in names:
        if name in idle["works"]:
            continue
        if all(total(run["gates"][name], "rises") == total(run["gates"][name], "edges") for run in [idle] + runs):
            failures.append(f"{short(name)}: its clock never stopped in any run, and no work is defined for it")

    # Sum each gate over the runs
    rows = []
    for name in names:
        gate = idle["gates"][name]
        row = {"name": short(name), "domain": domain_of(gate), "open": None, "opened": 0, "needed": 0,
               "clock": 0, "reset": 0, "notes": []}
        for run in [idle] + runs:
            probe = run["gates"][name]
            row["opened"] += total(probe, "opened")
            request = total(probe, "request")
            if request:
                row["notes"].append(f"closed with its enable high in {request} cycles of run {run['name']}, "
                                    f"first at edge {first(probe, 'request')}")
            work = run["works"].get(name)
            if work and work["closed"]:
                row["notes"].append(f"closed with its unit at work in {work['closed']} cycles of run {run['name']}, "
                                    f"first at edge {work['closed_first']}")
            row["needed"] += request + (work["closed"] if work else 0)
            clock = total(probe, "clock")
            if clock:
                row["notes"].append(f"open with the clock above it stopped in {clock} cycles of run {run['name']}, "
                                    f"first at edge {first(probe, 'clock')}")
            row["clock"] += clock
            reset = total(probe, "reset")
            if reset:
                row["notes"].append(f"closed in reset in {reset} cycles of run {run['name']}, "
                                    f"first at edge {first(probe, 'reset')}")
            row["reset"] += reset

        # Counts of the idle window come from the second idle run, which knows the window
        if window_run:
            probe = window_run["gates"][name]
            row["open"] = total(probe, "open")
            if row["open"]:
                failures.append(f"{row['name']} open in idle in {row['open']} cycles of the window, "
                                f"first at edge {first(probe, 'open')}")
            work = window_run["works"].get(name)
            if work and work["idle"]:
                row["notes"].append(f"its unit had work in {work['idle']} idle cycles, first at edge {work['idle_first']}")
                failures.append(f"{row['name']}: its unit had work in {work['idle']} cycles of the idle window")
        if row["needed"]:
            failures.append(f"{row['name']} closed while needed in {row['needed']} cycles")
        if row["clock"]:
            failures.append(f"{row['name']} open under a stopped clock in {row['clock']} cycles")
        if row["reset"]:
            failures.append(f"{row['name']} closed in reset in {row['reset']} cycles")
        rows.append(row)
    return rows, failures, window, idle, runs


def write_table(path, rows, window, idle, runs):
    width = max(len(row["name"]) for row in rows)
    with open(path, "w") as table:
        table.write("Clock gates, idle and work\n\n")
        table.write(f"gates probed: {len(rows)} (instances of rpu_clock_gate), {len(idle['works'])} with a unit work definition\n")
        if window:
            (first_edge, last_edge), edges = window
            table.write(f"idle window: edges {first_edge} to {last_edge} of the idle run ({edges} core cycles), "
                        f"from 16 cycles after idle_start_ns {idle['figures']['idle_start_ns']} to idle_end_ns "
                        f"{idle['figures']['idle_end_ns']}\n")
        else:
            table.write("idle window: not reached, so not judged\n")
        table.write("runs: " + ", ".join(f"{run['name']} ({run['verdict']})" for run in [idle] + runs) + "\n")
        table.write("counts are in cycles of the gate's domain, axi_aclk cycles for the AXI gates\n")
        table.write("open in runs counts the cycles out of reset over every run\n")
        unused = [row["name"] for row in rows if row["opened"] == 0]
        table.write(f"gates never open out of reset in the runs: {len(unused)}"
                    + (f" ({', '.join(unused[:10])})" if unused else "") + "\n\n")
        header = (f"{'gate':<{width}}  domain  open in runs  open in idle  needed but closed  "
                  "open, clock above stopped  closed in reset\n")
        table.write(header)
        table.write("-" * (len(header) - 1) + "\n")
        for row in rows:
            idle_open = "-" if row["open"] is None else str(row["open"])
            table.write(f"{row['name']:<{width}}  {row['domain']:<6}  {row['opened']:>12}  {idle_open:>12}  "
                        f"{row['needed']:>17}  {row['clock']:>26}  {row['reset']:>15}\n")
        notes = [row for row in rows if row["notes"]]
        if notes:
            table.write("\nMisses\n\n")
            for row in notes:
                for note in row["notes"]:
                    table.write(f"{row['name']}: {note}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--idle", required=True, help="log of the idle run without the window")
    parser.add_argument("--window-run", required=True, help="log of the idle run that counts the window, or none")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--settle", type=int, required=True)
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    try:
        rows, failures, window, idle, runs = judge(arguments)
    except (CannotRun, ValueError) as error:
        print(f"gate-idle: FAIL cannot run: {error}")
        return 1
    write_table(arguments.table, rows, window, idle, runs)
    print(f"gate-idle: {len(rows)} gates, table in {arguments.table}")
    for failure in failures:
        print(f"gate-idle: FAIL {failure}")
    if failures:
        print(f"gate-idle: {len(failures)} misses")
        return 1
    print("gate-idle: every gate closed in the idle window, open whenever needed, and open in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
