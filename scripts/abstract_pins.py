#!/usr/bin/env python3
"""Outline, pin count and pin-shape checksum of a hardened block's LEF"""

import hashlib
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: abstract_pins.py BLOCK.lef")
        print("FAIL cannot run: no LEF given")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        return 1

    macro = size = None
    pin = layer = None
    signal_pins = supply_pins = 0
    shapes = []
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and macro and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            layer = None
        elif words[0] == "USE" and pin:
            if words[1] in ("POWER", "GROUND"):
                supply_pins += 1
            else:
                signal_pins += 1
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer is None or len(words) < 5:
                print(f"FAIL cannot run: unparsed line: {line.strip()}")
                return 1
            shapes.append(f"{pin} {layer} {' '.join(words[1:5])}")
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None

    if macro is None or size is None or not shapes:
        print("FAIL cannot run: no MACRO, SIZE or pin shapes found")
        return 1
    digest = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()
    print(f"macro {macro}")
    print(f"outline {size[0]:.3f} x {size[1]:.3f} um")
    print(f"pins {signal_pins} signal, {supply_pins} supply, {len(shapes)} shapes")
    print(f"pin shapes sha256 {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
