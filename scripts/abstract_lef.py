#!/usr/bin/env python3
# ---------------------------------------------------------------
# abstract_lef.py  Hand-off abstract from the router's abstract
# ---------------------------------------------------------------

import argparse
import sys
from collections import Counter

from stamp_view import header

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS   = ["M8", "M9"]
SUPPLY_USES    = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"abstract_lef FAIL {message}")


def read_macro(path):
    # The library lines and the macro's own. The router's via
    # definitions serve only the supply pins' lower layers, which the
    # abstract leaves out.
    with open(path) as stream:
        lines = stream.read().splitlines()
    library, macro = [], []
    in_via = False
    for line in lines:
        words = line.split()
        if macro or words[:1] == ["MACRO"]:
            macro.append(line)
            if words[:1] == ["END"] and words[1:] == macro[0].split()[1:2]:
                break
        elif words[:1] == ["VIA"]:
            in_via = True
        elif in_via:
            in_via = words[:1] != ["END"]
        elif words and not words[0].startswith("#"):
            library.append(line)
    if not macro or macro[-1].split()[:1] != ["END"]:
        fail(f"{path} holds no whole macro")
    return library, macro


def split_pins(body):
    # Head lines and the pins in order; the obstruction is replaced
    head, pins = [], []
    current = None
    in_obstruction = False
    for line in body[1:-1]:
        words = line.split()
        if current is not None:
            current.append(line)
            if words == ["END", current[0].split()[1]]:
                pins.append(current)
                current = None
        elif in_obstruction:
            in_obstruction = words != ["END"]
        elif words[:1] == ["PIN"]:
            current = [line]
        elif words == ["OBS"]:
            in_obstruction = True
        else:
            head.append(line)
    if current is not None:
        fail(f"pin {current[0].strip()} has no end")
    return head, pins


def pin_shapes(pin):
    # (layer, rectangle text) of each RECT, and the count of placed vias
    shapes, vias, layer = [], 0, None
    for line in pin:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, " ".join(words[1:5])))
        elif words[:1] == ["VIA"]:
            vias += 1
    return shapes, vias


def pin_use(pin):
    for line in pin:
        words = line.split()
        if words[:1] == ["USE"]:
            return words[1]
    return "SIGNAL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="abstract written by the router")
    parser.add_argument("target")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--generator", required=True)
    arguments = parser.parse_args()
    width, height = arguments.die

    library, body = read_macro(arguments.source)
    name = body[0].split()[1]
    head, pins = split_pins(body)

    # Size
    size = next((line.split() for line in head if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        fail("no SIZE in the macro")
    if abs(float(size[1]) - width) > 5e-4 or abs(float(size[3]) - height) > 5e-4:
        fail(f"size {size[1]} x {size[3]} um differs from the die {width:.3f} x {height:.3f} um")

    # Pins
    written, signal_layers, strap_counts = [], Counter(), Counter()
    for pin in pins:
        pin_name = pin[0].split()[1]
        shapes, vias = pin_shapes(pin)
        if pin_use(pin) in SUPPLY_USES:
            straps = [(layer, rect) for layer, rect in shapes if layer in STRAP_LAYERS]
            for layer in STRAP_LAYERS:
                count = sum(1 for strap_layer, _ in straps if strap_layer == layer)
                if count == 0:
                    fail(f"{pin_name} has no strap on {layer}")
                strap_counts[(pin_name, layer)] = count
            written.extend(line for line in pin if line.split()[:1] in (["PIN"], ["DIRECTION"], ["USE"], ["SHAPE"]))
            written.append("    PORT")
            for layer in STRAP_LAYERS:
                written.append(f"      LAYER {layer} ;")
                written.extend(f"        RECT  {rect} ;" for strap_layer, rect in straps if strap_layer == layer)
            written.append("    END")
            written.append(f"  END {pin_name}")
        else:
            if not shapes or vias:
                fail(f"signal pin {pin_name} has {len(shapes)} shapes and {vias} vias")
            for layer, _ in shapes:
                signal_layers[layer] += 1
            written.extend(pin)

    # Blockages: every signal layer, whole
    obstruction = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obstruction.append(f"    LAYER {layer} ;")
        obstruction.append(f"     RECT  0 0 {size[1]} {size[3]} ;")
    obstruction.append("  END")

    with open(arguments.target, "w") as stream:
        stream.write(header(arguments.target.rsplit("/", 1)[-1], arguments.generator))
        stream.write("\n")
        stream.write("\n".join(library) + "\n\n")
        stream.write("\n".join([body[0]] + head + written + obstruction + [body[-1]]) + "\n")
        stream.write("\nEND LIBRARY\n")

    print(f"abstract_lef {name} {size[1]} x {size[3]} um; signal pins "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(signal_layers.items()))
          + "; straps " + ", ".join(f"{pin} {layer} {count}" for (pin, layer), count in sorted(strap_counts.items()))
          + "; blocked " + " ".join(BLOCKED_LAYERS))


if __name__ == "__main__":
    main()
