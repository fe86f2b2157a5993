# Mutated RTL copy for the idle gate check
import argparse
import csv
import difflib
import os
import re
import shutil
import sys

# The copy carries the five clock gate mutants that survive sign-off and one gate that closes while its
# unit has work. Each is switched on at its own instance alone by +gate_idle_mutant=NAME, so one build
# serves all six. The copy and its patch go to the build folder and are never committed.
#
# Mutants as sign-off's mutants.csv describes them. "wrap" applies the change to the first whole
# occurrence of the expression on the line. "replace" is used where the change reaches one signal's
# logic alone. Instances are full paths under the bench.
MUTANTS = [
    {
        "name": "16", "level": "top",
        "change": "rtl/slice/slice_record_queue.sv:35: 'push && ~shifted_valid[index] && ((index == 0) || "
                  "shifted_valid[(index + DEPTH - 1) % DEPTH])' stuck at 1 in 'if (push && ~shifted_valid[index] && "
                  "((index == 0) || shifted_valid[(index + DEPTH - 1) % DEPTH])) begin', in the logic of "
                  "u_slice_6.u_relink.u_record_queue.g_entry[1].u_entry.u_gate.enable",
        "instance": "rpu_tb.dut.u_slice_6.u_relink.u_record_queue",
        "anchor": "  logic [DEPTH-1:0][WIDTH-1:0] next_entry;",
        # The stuck condition sets load[1] alone, since the mutant lies in the logic of that gate's enable
        "replace": ("      .load    (load[index]),",
                    "      .load    ((mutant_16 && index == 1) ? 1'b1 : load[index]),"),
    },
    {
        "name": "93", "level": "top",
        "change": "rtl/slice/relink_engine.sv:249: 's3_append | s3_unlink | s3_desc_valid | s3_next_valid' inverted, "
                  "in the logic of u_slice_5.u_relink.s3_active",
        "instance": "rpu_tb.dut.u_slice_5.u_relink",
        "anchor": "  logic                s3_active;",
        "wrap": "inverted",
    },
    {
        "name": "28", "level": "slice",
        "change": "rtl/common/rpu_clock_gate.sv:13: '~rst_n' stuck at 1, in the logic of u_relink.u_link2_raw.u_gate.gate_enable",
        "instance": "rpu_tb.dut.u_slice_0.u_relink.u_link2_raw.u_gate",
        "anchor": "  logic gate_enable;",
        "wrap": "1",
    },
    {
        "name": "97", "level": "slice",
        "change": "rtl/common/rpu_clock_gate.sv:13: u_relink.g_record_raw[1].u_raw.u_gate.enable stuck at 1 in "
                  "'enable | ~rst_n', in the logic of u_relink.g_record_raw[1].u_raw.u_gate.gate_enable",
        "instance": "rpu_tb.dut.u_slice_0.u_relink.g_record_raw[1].u_raw.u_gate",
        "anchor": "  logic gate_enable;",
        "wrap": "1",
    },
    {
        "name": "100", "level": "slice",
        "change": "rtl/common/rpu_clock_gate.sv:13: '~rst_n' stuck at 0, in the logic of u_relink.g_record_raw[1].u_raw.u_gate.gate_enable",
        "instance": "rpu_tb.dut.u_slice_0.u_relink.g_record_raw[1].u_raw.u_gate",
        "anchor": "  logic gate_enable;",
        "wrap": "0",
    },
    {
        # Not a sign-off mutant: the pipeline's unit gate loses S2, so it closes while S2 holds an operation
        "name": "closing", "level": None,
        "change": "rtl/slice/slice_op_pipeline.sv:64: 's2_valid' stuck at 0, in the logic of u_slice_3.u_pipeline.u_unit_gate.enable",
        "instance": "rpu_tb.dut.u_slice_3.u_pipeline",
        "anchor": "  logic         s3_valid;",
        "wrap": "0",
    },
]


class CannotRun(Exception):
    pass


def parse_change(change):
    # File, line, the changed expression and the kind of change
    match = re.match(r"(rtl/\S+?):(\d+): (.*)$", change)
    if not match:
        raise CannotRun(f"unparsed change: {change}")
    path, line, rest = match.group(1), int(match.group(2)), match.group(3)
    quoted = re.match(r"'(.+?)' (inverted|stuck at [01])", rest)
    if quoted:
        return path, line, quoted.group(1), quoted.group(2)
    signal = re.match(r"(\S+) (inverted|stuck at [01]) in '", rest)
    if signal:
        return path, line, signal.group(1).rsplit(".", 1)[-1], signal.group(2)
    raise CannotRun(f"no changed expression in: {change}")


def read_survivors(paths):
    rows = {}
    for level, path in paths.items():
        if not os.path.isfile(path):
            print(f"gate-idle-bad: note, no {path}, so the descriptions are taken as committed")
            continue
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                rows[(level, row["number"])] = row
    return rows


def guard(name, instance):
    return [
        f"  // Mutant {name}, on at {instance} alone with +gate_idle_mutant={name}",
        f"  logic mutant_{name};",
        f"  string mutant_{name}_chosen = \"\";",
        "  initial begin",
        f"    void'($value$plusargs(\"gate_idle_mutant=%s\", mutant_{name}_chosen));",
        f"    mutant_{name} = (mutant_{name}_chosen == \"{name}\") && ($sformatf(\"%m\") == \"{instance}\");",
        f"    if (mutant_{name}) $display(\"MUTANT ON {name} at %m\");",
        "  end",
    ]


def apply(mutant, files, source_root, survivors):
    path, line_number, expression, kind = parse_change(mutant["change"])

    # The description must still be sign-off's, and the line must still hold the expression
    if mutant["level"]:
        row = survivors.get((mutant["level"], mutant["name"]))
        if row is not None and (row["change"] != mutant["change"] or row["verdict"] != "survived"):
            raise CannotRun(f"sign-off's mutant {mutant['level']} {mutant['name']} is no longer the survivor described here")
    relative = path.removeprefix("rtl/")
    if relative not in files:
        with open(os.path.join(source_root, relative)) as handle:
            files[relative] = handle.read().split("\n")
    lines = files[relative]
    original = open(os.path.join(source_root, relative)).read().split("\n")
    if line_number > len(original) or expression not in original[line_number - 1]:
        raise CannotRun(f"{path}:{line_number} no longer holds '{expression}'")

    # Change the expression, or the one signal whose logic the mutant reaches
    flag = f"mutant_{mutant['name']}"
    if "replace" in mutant:
        old, new = mutant["replace"]
        hits = [index for index, text in enumerate(lines) if text == old]
        if len(hits) != 1:
            raise CannotRun(f"{path}: {len(hits)} lines match '{old.strip()}'")
        lines[hits[0]] = new
    else:
        text = lines[line_number - 1]
        pattern = re.compile(r"(?<![\w])" + re.escape(expression) + r"(?![\w])")
        found = pattern.search(text)
        if not found:
            raise CannotRun(f"{path}:{line_number} has no whole '{expression}'")
        if kind == "inverted":
            new = f"({flag} ? ~({expression}) : ({expression}))"
        else:
            new = f"({flag} ? 1'b{kind[-1]} : ({expression}))"
        if mutant["wrap"] != kind[-1] and not (mutant["wrap"] == "inverted" and kind == "inverted"):
            raise CannotRun(f"mutant {mutant['name']} is described as {kind}")
        lines[line_number - 1] = text[:found.start()] + new + text[found.end():]

    return relative


def declare(mutant, lines, relative):
    # Declare the switch below the anchor, once every line number of the descriptions has been used
    anchors = [index for index, text in enumerate(lines) if text == mutant["anchor"]]
    if len(anchors) != 1:
        raise CannotRun(f"rtl/{relative}: {len(anchors)} lines match the anchor '{mutant['anchor'].strip()}'")
    lines[anchors[0] + 1:anchors[0] + 1] = guard(mutant["name"], mutant["instance"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-csv", default="build/signoff/mut-top/mutants/mutants.csv")
    parser.add_argument("--slice-csv", default="build/signoff/mut-slice/mutants/mutants.csv")
    arguments = parser.parse_args()
    try:
        survivors = read_survivors({"top": arguments.top_csv, "slice": arguments.slice_csv})
        files = {}
        changed = [apply(mutant, files, arguments.rtl, survivors) for mutant in MUTANTS]
        for mutant, relative in zip(MUTANTS, changed):
            declare(mutant, files[relative], relative)
            print(f"gate-idle-bad: mutant {mutant['name']}: {mutant['change']}")
    except (CannotRun, OSError) as error:
        print(f"gate-idle-bad: FAIL cannot run: {error}")
        return 1

    # Copy the RTL, write the changed files and the patch
    copy = os.path.join(arguments.out, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(arguments.rtl, copy)
    patch = []
    for relative, lines in sorted(files.items()):
        with open(os.path.join(arguments.rtl, relative)) as handle:
            before = handle.read().split("\n")
        with open(os.path.join(copy, relative), "w") as handle:
            handle.write("\n".join(lines))
        patch += difflib.unified_diff(before, lines, f"rtl/{relative}", f"rtl/{relative}", lineterm="")
    with open(os.path.join(arguments.out, "mutants.patch"), "w") as handle:
        handle.write("\n".join(patch) + "\n")
    print(f"gate-idle-bad: {len(MUTANTS)} mutants in {copy}, patch in {arguments.out}/mutants.patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
