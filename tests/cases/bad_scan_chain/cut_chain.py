#!/usr/bin/env python3
"""Break one link of a slice scan chain"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"cut_chain: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="slice netlist with stitched chains")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bypass", action="store_true",
                        help="join the middle flop's scan input to the next flop instead, so that it drops off the chain")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        fail(f"{arguments.netlist} not found")
    text = Path(arguments.netlist).read_text()

    # Loads of each net: (master, instance, pin), with the statement's place in the text
    loads = defaultdict(list)
    outputs = {}
    statements = {}
    position = 0
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match:
            master, name, connections = match.groups()
            statements[name] = (position, len(statement))
            for pin, net in PIN.findall(connections):
                loads[net].append((master, name, pin))
                outputs[(name, pin)] = net
        position += len(statement) + 1

    # Follow the chain from its scan input through buffers and inverters
    net = f"scan_in[{arguments.chain}]"
    flops = []
    while True:
        pending = [net]
        following = []
        while pending:
            branch = pending.pop()
            for master, name, pin in loads[branch]:
                if master.startswith("SDF") and pin == "SI":
                    following.append(name)
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and (name, "Y") in outputs:
                    pending.append(outputs[(name, "Y")])
        if len(following) != 1:
            break
        flops.append(following[0])
        net = outputs.get((following[0], "QN"))
        if net is None:
            break
    if len(flops) < 3:
        fail(f"chain {arguments.chain} not found: {len(flops)} flops traced from scan_in[{arguments.chain}]")

    # Leave the scan input of the middle flop open, or pass it on to the next flop
    middle = len(flops) // 2
    victim = flops[middle]
    source = outputs[(victim, "SI")]
    if arguments.bypass:
        victim = flops[middle + 1]
    start, length = statements[victim]
    statement = text[start:start + length]
    cut, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({source} )" if arguments.bypass else ".SI()", statement)
    if count != 1:
        fail(f"{victim} has {count} SI pins")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + cut + text[start + length:])
    if arguments.bypass:
        print(f"cut_chain: chain {arguments.chain} has {len(flops)} flops; flop {middle + 1}, {flops[middle].strip()}, "
              f"is bypassed in {arguments.out}")
    else:
        print(f"cut_chain: chain {arguments.chain} has {len(flops)} flops; the scan input of flop {middle + 1}, "
              f"{victim.strip()}, is left open in {arguments.out}")


if __name__ == "__main__":
    main()
