#!/usr/bin/env python3
"""Release run of both levels and the ECO"""

import json
import os
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field

MACHINE_CORES = 15
MACHINE_MEMORY_GB = 47

# Memory that no reservation may take, for the system, the page cache and peaks between two samples
MEMORY_MARGIN_GB = 5
MEMORY_BUDGET_GB = MACHINE_MEMORY_GB - MEMORY_MARGIN_GB

RUN_DIR = os.environ.get("SIGNOFF_RUN_DIR", "build/release")
POLL_SECONDS = float(os.environ.get("SIGNOFF_POLL_SECONDS", "10"))
ENDED = ("passed", "tool-open", "failed", "skipped")
GOOD = ("passed", "tool-open")


@dataclass
class Step:
    name: str
    threads: int
    memory_gb: int
    minutes: int
    command: str
    needs: list = field(default_factory=list)
    after: list = field(default_factory=list)
    signoff: str = ""
    source: str = ""


def signoff_step(name, design, threads, memory_gb, minutes, needs, source, after=()):
    """A release sign-off run in the design's own folder, judged by its record"""
    command = (f"signoff run signoff/{design}.toml --release -j {threads}; status=$?; "
               f"echo \"release: signoff run of {design} exited with $status\"; "
               f"python3 scripts/release_figures.py verdict build/signoff/{design}/report.json "
               f"--name {design} --release --newer-than $RELEASE_STEP_START; verdict=$?; "
               f"[ $verdict -ne 0 ] || [ $status -eq 0 ] || verdict=1; exit $verdict")
    return Step(name, threads, memory_gb, minutes, command, needs, list(after), signoff=design, source=source)


# Steps in order of priority: free cores and memory go to the first waiting step that fits. The longest chain
# is the slice, the top's layout, the ECO top, its sign-off and its idle power, so the top's layout comes first
# once the slice is done, and the ECO slice and the slice's sign-off take the cores beside it.
PLAN = [
    Step("slice-gds", 10, 24, 122, "make gds-slice SLICE_THREADS=10",
         source="S11 rebuilt from synthesis in 122 min at 10 threads, detailed routing 23.1 GB in S11"),
    Step("eco-synth", 1, 2, 6, "make eco-rtl synth-eco", source="R2 6.3 min, peak 0.7 GB; R1 2.1 min"),
    Step("top-gds", 4, 12, 168, "make gds-top TOP_THREADS=4", ["slice-gds"],
         source="T19 rebuilt from synthesis in 168 min with its three repair passes, repair 11.2 GB in T15"),
    Step("eco-slice", 8, 25, 90, "make eco-slice ECO_THREADS=8", ["slice-gds", "eco-synth"],
         source="E6 73 min, R1 86.7 min, detailed routing 24.4 GB in E5"),
    signoff_step("slice-signoff", "rpu_slice", 7, 17, 33, ["slice-gds"], "R2 32.7 min, peak 16.5 GB"),
    Step("eco-top", 4, 13, 30,
         "make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco TOP_THREADS=4",
         ["eco-slice", "top-gds"], source="TE2 27 min, peak 12.4 GB"),
    signoff_step("eco-slice-signoff", "rpu_slice_eco", 4, 17, 40, ["eco-slice"],
                 "R1 20.2 min at 8 threads; the slice's peak in R2, 16.5 GB"),
    signoff_step("top-eco-signoff", "rpu_top_eco", 8, 18, 60, ["eco-top", "eco-slice-signoff"],
                 "TE2 59 min at 7 threads beside the top's run, R1 50.7 min at 8 threads"),
    Step("idle-power-eco", 3, 16, 96, "POWER_THREADS=3 make idle-power-eco",
         ["eco-slice-signoff", "top-eco-signoff"], source="TE2 and E6 96 min, Verilator 15.4 GB in R1"),
    signoff_step("top-signoff", "rpu_top", 7, 18, 60, ["top-gds"], "T19 57 min at 7 threads, R1 74.8 min at 5"),
    Step("idle-power", 3, 16, 80, "POWER_THREADS=3 make idle-power", ["slice-signoff", "top-signoff"],
         source="T19 and S11 80 min beside other checks, Verilator 15.4 GB in R1"),
    Step("flat-timing", 2, 8, 28, "make flat-timing FLAT_THREADS=2", ["slice-signoff", "top-signoff"],
         source="R1 27.7 min"),
    Step("flat-timing-eco", 2, 8, 28, "make flat-timing-eco FLAT_THREADS=2",
         ["eco-slice-signoff", "top-eco-signoff"], source="R1 26.6 min"),
    Step("handoff", 2, 4, 8, "make handoff HANDOFF_THREADS=2",
         ["slice-signoff", "top-signoff", "eco-slice-signoff", "top-eco-signoff"], source="R1 6.0 min"),
    # Scan shift waits for the frozen design's idle power, so that it takes no core that a sign-off run needs
    Step("scan-shift", 2, 6, 18, "make scan-shift SCAN_THREADS=2", ["slice-gds", "top-gds"], ["idle-power"],
         source="R1 17.1 min"),
    Step("xcheck", 1, 1, 1, "make xcheck", source="R1 0.1 min"),
    Step("gate-idle", 2, 2, 4, "make gate-idle", source="R2 4.3 min, peak 1.5 GB"),
    Step("slvt-share", 1, 2, 1, "make slvt-share", ["slice-gds", "top-gds"], source="R1 0.1 min"),
    Step("layout-figures", 1, 2, 1, "make layout-figures", ["slice-gds", "top-gds"], source="R1 0.2 min"),
    Step("well-taps", 1, 4, 2, "make well-taps", ["top-gds"], source="R1 0.9 min"),
    Step("release-figures", 1, 1, 1, "make release-figures", after=["*"], source="R1 under a minute"),
]
STEPS = {step.name: step for step in PLAN}


def waits_for(step):
    if step.after == ["*"]:
        return [other.name for other in PLAN if other.name != step.name]
    return step.needs + step.after


def check_plan():
    problems = []
    for step in PLAN:
        if step.threads > MACHINE_CORES or step.memory_gb > MEMORY_BUDGET_GB:
            problems.append(f"{step.name} reserves more than the machine")
        for other in waits_for(step):
            if other not in STEPS:
                problems.append(f"{step.name} waits for no step {other}")
    return problems


def clock(minutes):
    return f"{int(minutes) // 60}:{int(minutes) % 60:02d}"


class Pool:
    """Cores and memory that the running steps hold, and the claims of waiting steps that did not fit"""

    def __init__(self):
        self.threads = 0
        self.memory = 0

    def copy(self):
        other = Pool()
        other.threads, other.memory = self.threads, self.memory
        return other

    def fits(self, step):
        return self.threads + step.threads <= MACHINE_CORES and self.memory + step.memory_gb <= MEMORY_BUDGET_GB

    def take(self, step):
        self.threads += step.threads
        self.memory += step.memory_gb

    def give(self, step):
        self.threads -= step.threads
        self.memory -= step.memory_gb


def ready(step, status):
    """None while a step that it waits for has not ended, else the reason to skip it or ''"""
    for other in waits_for(step):
        if status.get(other) not in ENDED:
            return None
    for other in step.needs:
        if status[other] not in GOOD:
            return f"skipped: {other} {status[other]}"
    return ""


def choose(status, pool):
    """Steps to skip and steps to start now. A ready step that does not fit claims its share, so that no step
    further down the plan takes the cores or memory that it waits for."""
    skip, start = [], []
    claimed = pool.copy()
    for step in PLAN:
        if step.name in status:
            continue
        reason = ready(step, status)
        if reason is None:
            continue
        if reason:
            skip.append((step, reason))
        elif claimed.fits(step):
            start.append(step)
        claimed.take(step)
    return skip, start


def simulate():
    """Lay the plan out with the expected minutes, as the run would start the steps"""
    status, start, end = {}, {}, {}
    pool = Pool()
    now = 0.0
    running = []
    worst = {"memory": (0, 0), "threads": (0, 0)}
    while len(status) < len(PLAN) or running:
        skip, starting = choose(status, pool)
        for step, _ in skip:
            status[step.name] = "skipped"
        for step in starting:
            pool.take(step)
            status[step.name] = "running"
            start[step.name] = now
            running.append(step)
        if pool.memory > worst["memory"][0]:
            worst["memory"] = (pool.memory, now)
        if pool.threads > worst["threads"][0]:
            worst["threads"] = (pool.threads, now)
        if not running:
            left = [step.name for step in PLAN if step.name not in status]
            raise SystemExit(f"release: plan error, {', '.join(left)} can never start")
        step = min(running, key=lambda step: start[step.name] + step.minutes)
        now = start[step.name] + step.minutes
        running.remove(step)
        pool.give(step)
        status[step.name] = "passed"
        end[step.name] = now
    return start, end, now, worst


def print_plan(out):
    start, end, total, worst = simulate()
    row = "{:<18} {:>7} {:>4} {:>7} {:>6} {:>6}  {}"
    print(row.format("step", "threads", "GB", "minutes", "start", "end", "needs"), file=out)
    for step in sorted(PLAN, key=lambda step: (start[step.name], PLAN.index(step))):
        needs = "every other step" if step.after == ["*"] else " ".join(step.needs) or "-"
        print(row.format(step.name, step.threads, step.memory_gb, step.minutes, clock(start[step.name]),
                         clock(end[step.name]), needs), file=out)
    print(file=out)
    for step in PLAN:
        print(f"{step.name}: {step.command}", file=out)
    print(file=out)
    print(f"expected wall clock {clock(total)} (h:mm)", file=out)
    print(f"most threads reserved at once {worst['threads'][0]} of {MACHINE_CORES}, at {clock(worst['threads'][1])}",
          file=out)
    print(f"largest sum of reserved peaks {worst['memory'][0]} GB, at {clock(worst['memory'][1])}; "
          f"reservations never pass {MEMORY_BUDGET_GB} GB, which leaves {MEMORY_MARGIN_GB} GB of the "
          f"{MACHINE_MEMORY_GB} GB machine free", file=out)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def checkout_changes():
    changes = git("status", "--porcelain")
    return "git status failed" if changes is None else changes


def step_memory(pids):
    """RSS in bytes of each step: the processes in the session that it leads, and their descendants"""
    page = os.sysconf("SC_PAGE_SIZE")
    processes = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        processes[int(entry)] = (int(fields[1]), int(fields[3]), int(fields[21]) * page)
    totals = {}
    for leader in pids:
        members = {pid for pid, (_, session, _) in processes.items() if session == leader}
        members.add(leader)
        grown = True
        while grown:
            found = {pid for pid, (parent, _, _) in processes.items() if parent in members} - members
            grown = bool(found)
            members |= found
        totals[leader] = sum(processes[pid][2] for pid in members if pid in processes)
    return totals


def available_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    return 0.0


class Run:
    def __init__(self):
        self.state_dir = os.path.join(RUN_DIR, "state")
        self.log_dir = os.path.join(RUN_DIR, "logs")
        self.record_path = os.path.join(RUN_DIR, "run.json")
        self.status = {}
        self.running = {}
        self.pool = Pool()

    def say(self, text):
        print(f"release: {text}", flush=True)
        with open(os.path.join(RUN_DIR, "events.log"), "a") as handle:
            handle.write(f"{time.strftime('%H:%M:%S')} {text}\n")

    def state_path(self, name):
        return os.path.join(self.state_dir, f"{name}.json")

    def write_state(self, name, state):
        path = self.state_path(name)
        with open(path + ".new", "w") as handle:
            json.dump(state, handle)
        os.replace(path + ".new", path)

    def read_state(self, name):
        try:
            with open(self.state_path(name)) as handle:
                return json.load(handle)
        except (OSError, ValueError):
            return None

    def write_record(self):
        with open(self.record_path + ".new", "w") as handle:
            json.dump(self.record, handle, indent=1)
        os.replace(self.record_path + ".new", self.record_path)

    def begin(self, reuse):
        """Start a new run, or resume the one in the build folder when it was made at this commit"""
        commit = git("rev-parse", "HEAD")
        changes = checkout_changes()
        release = not changes
        if changes:
            if not reuse:
                print("release: FAIL a release run starts from a clean checkout (git status):")
                print(changes)
                return False
            print("release: going on in a changed checkout, so this is no release run")
        try:
            with open(self.record_path) as handle:
                self.record = json.load(handle)
        except (OSError, ValueError):
            self.record = None
        build_used = bool(os.listdir("build")) if os.path.isdir("build") else False
        session = {"started": time.strftime("%Y-%m-%d %H:%M:%S"), "kept": [], "rerun": []}
        if self.record and self.record.get("commit") == commit and self.record.get("release") == release:
            # Run again every step that did not pass, and every step that waits for one of those
            rerun = {step.name for step in PLAN if (self.read_state(step.name) or {}).get("status") not in GOOD}
            grown = True
            while grown:
                found = {step.name for step in PLAN if set(waits_for(step)) & rerun} - rerun
                grown = bool(found)
                rerun |= found
            kept = [step.name for step in PLAN if step.name not in rerun]
            session["kept"] = kept
            session["rerun"] = [step.name for step in PLAN if step.name not in kept]
            self.record["sessions"].append(session)
            for name in kept:
                self.status[name] = self.read_state(name)["status"]
            for name in session["rerun"]:
                if os.path.exists(os.path.join(self.log_dir, f"{name}.log")):
                    os.replace(os.path.join(self.log_dir, f"{name}.log"),
                               os.path.join(self.log_dir, f"{name}.{len(self.record['sessions']) - 1}.log"))
                if os.path.exists(self.state_path(name)):
                    os.remove(self.state_path(name))
            self.write_record()
            self.say(f"resumed run of commit {commit} in session {len(self.record['sessions'])}: "
                     f"{len(kept)} steps kept, {len(session['rerun'])} to run")
            return True
        if build_used and not reuse:
            print("release: FAIL build/ is not empty and holds no release run of this commit")
            return False
        if build_used:
            print("release: going on in a used build folder, so this is no release run")
            release = False
        subprocess.run(["rm", "-rf", RUN_DIR], check=True)
        os.makedirs(self.state_dir)
        os.makedirs(self.log_dir)
        self.record = {"commit": commit, "release": release, "sessions": [session]}
        self.write_record()
        with open(os.path.join(RUN_DIR, "plan.txt"), "w") as handle:
            print_plan(handle)
        self.say(f"new run of commit {commit}, {'a release run' if release else 'no release run'}")
        return True

    def launch(self, step):
        started = time.time()
        log = open(os.path.join(self.log_dir, f"{step.name}.log"), "w")
        environment = dict(os.environ, RELEASE_STEP_START=str(int(started)))
        process = subprocess.Popen(["bash", "-c", step.command], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        log.close()
        self.pool.take(step)
        self.running[step.name] = {"process": process, "start": started, "peak": 0}
        self.status[step.name] = "running"
        self.write_state(step.name, {"status": "running", "start": started,
                                     "session": len(self.record["sessions"])})
        self.say(f"{step.name} started, {step.threads} threads and {step.memory_gb} GB reserved "
                 f"({self.pool.threads} threads, {self.pool.memory} GB now): {step.command}")

    def finish(self, step, code):
        entry = self.running.pop(step.name)
        self.pool.give(step)
        end = time.time()
        minutes = (end - entry["start"]) / 60
        if code == 0:
            status, note = "passed", ""
        elif code == 3 and step.signoff:
            status, note = "tool-open", "release bars held open by tool: rows alone"
        else:
            status, note = "failed", f"status {code}"
        self.status[step.name] = status
        self.write_state(step.name, {"status": status, "start": entry["start"], "end": end,
                                     "peak_gb": round(entry["peak"] / 2**30, 1), "note": note,
                                     "session": len(self.record["sessions"])})
        self.say(f"{step.name} {status} after {minutes:.1f} min, peak {entry['peak'] / 2**30:.1f} GB"
                 + (f", {note}" if note else ""))
        if status == "failed":
            with open(os.path.join(self.log_dir, f"{step.name}.log"), errors="replace") as handle:
                for line in handle.readlines()[-20:]:
                    print(f"  [{step.name}] {line.rstrip()}", flush=True)

    def stop(self, *_):
        self.say("interrupted, stopping every running step")
        for entry in self.running.values():
            try:
                os.killpg(entry["process"].pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(2)

    def loop(self):
        memory_log = open(os.path.join(RUN_DIR, "memory.log"), "a")
        last_sample = 0
        while any(self.status.get(step.name) not in ENDED for step in PLAN):
            skip, starting = choose(self.status, self.pool)
            for step, reason in skip:
                self.status[step.name] = "skipped"
                self.write_state(step.name, {"status": "skipped", "note": reason,
                                             "session": len(self.record["sessions"])})
                self.say(f"{step.name} {reason}")
            for step in starting:
                self.launch(step)
            sizes = step_memory([entry["process"].pid for entry in self.running.values()])
            for name, entry in list(self.running.items()):
                entry["peak"] = max(entry["peak"], sizes.get(entry["process"].pid, 0))
                code = entry["process"].poll()
                if code is not None:
                    self.finish(STEPS[name], code)
            if time.time() - last_sample >= 60:
                last_sample = time.time()
                memory_log.write(f"{time.strftime('%H:%M:%S')} {available_gb():.1f} {self.pool.memory} "
                                 f"{' '.join(sorted(self.running))}\n")
                memory_log.flush()
            if any(self.status.get(step.name) not in ENDED for step in PLAN):
                time.sleep(POLL_SECONDS)
        memory_log.close()

    def summary(self):
        lines = []
        row = "{:<18} {:>7} {:>4} {:>7}  {:<9} {:<8} {:<8} {:>7} {:>7} {:>7}  {}"
        lines.append(row.format("step", "threads", "GB", "planned", "status", "start", "end", "minutes",
                                "peak GB", "session", "note"))
        counts = {}
        for step in PLAN:
            state = self.read_state(step.name) or {"status": "not run"}
            status = state["status"]
            counts[status] = counts.get(status, 0) + 1
            start = time.strftime("%H:%M:%S", time.localtime(state["start"])) if "start" in state else "-"
            end = time.strftime("%H:%M:%S", time.localtime(state["end"])) if "end" in state else "-"
            minutes = f"{(state['end'] - state['start']) / 60:.1f}" if "end" in state else "-"
            peak = f"{state['peak_gb']:.1f}" if "peak_gb" in state else "-"
            lines.append(row.format(step.name, step.threads, step.memory_gb, step.minutes, status, start, end,
                                    minutes, peak, state.get("session", "-"), state.get("note", "")))
        for number, session in enumerate(self.record["sessions"], 1):
            text = f"session {number} started {session['started']}"
            if number > 1:
                text += f", resumed with {len(session['kept'])} steps kept and these run again: " \
                        + (" ".join(session["rerun"]) or "none")
            lines.append(text)
        changes = checkout_changes()
        if changes:
            lines.append("release: FAIL the run changed the checkout, so its records are not the committed ones:")
            lines.append(changes)
        bad = len(PLAN) - counts.get("passed", 0) - counts.get("tool-open", 0)
        lines.append(f"release: run of commit {self.record['commit']}, "
                     f"{'a release run' if self.record['release'] else 'no release run'}, "
                     f"{len(self.record['sessions'])} session(s)")
        lines.append(f"release: {counts.get('passed', 0)} passed, {counts.get('tool-open', 0)} held open by "
                     f"tool: rows alone, {counts.get('failed', 0)} failed, {counts.get('skipped', 0)} skipped")
        text = "\n".join(lines)
        print(text)
        with open(os.path.join(RUN_DIR, "summary.txt"), "w") as handle:
            handle.write(text + "\n")
        return 0 if bad == 0 and not changes else 1


def main():
    problems = check_plan()
    if problems:
        for problem in problems:
            print(f"release: plan error, {problem}")
        return 2
    if os.environ.get("SIGNOFF_DRY_RUN") == "1":
        print("release: dry run, nothing is started")
        print_plan(sys.stdout)
        changes = checkout_changes()
        if changes:
            print("release: a real run would stop here, the checkout has changes")
        return 0
    run = Run()
    if not run.begin(os.environ.get("SIGNOFF_REUSE_BUILD") == "1"):
        return 2
    signal.signal(signal.SIGINT, run.stop)
    signal.signal(signal.SIGTERM, run.stop)
    run.loop()
    return run.summary()


if __name__ == "__main__":
    sys.exit(main())
