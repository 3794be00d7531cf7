#!/usr/bin/env python3
"""Hold the abstract of rsu to its die, pin edges, layers and use, supplies and obstructions."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db

# edge and layers of the signal pins, by interface
PIN_RULES = (
    ("s_tile_*", "west", {"M4", "M6"}),
    ("s_mv_*", "west", {"M4", "M6"}),
    ("pass_in*", "west", {"M6"}),
    ("m_pix_*", "east", {"M4", "M6"}),
    ("pass_out*", "east", {"M6"}),
    ("s_axil_*", "north", {"M5", "M7"}),
    ("clk", "north", {"M5", "M7"}),
    ("cfg_clk", "north", {"M5", "M7"}),
    ("rst_n", "north", {"M5", "M7"}),
    ("cfg_rst_n", "north", {"M5", "M7"}),
    ("scan_*", "north", {"M5", "M7"}),
)
# the clock ports must be USE CLOCK in the abstract, though the layout keeps them USE SIGNAL
CLOCK_PORTS = {"clk", "cfg_clk"}
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
COVERED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# an opening in the obstruction may reach this far beyond a pin, in um
OPENING = 0.1


def read_lef(path):
    """The macro's size, pins and obstructions, in database units; every line must be understood."""
    macro = {"size": None, "units": None, "pins": {}, "obstructions": {}, "unread": []}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "UNITS", "PORT"):
                continue
            if key == "DATABASE":
                macro["units"] = int(words[2])
            elif key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and len(words) == 5:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obstruction"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and len(words) == 6 and section in ("pin", "obstruction") and layer:
                box = [round(float(value) * (macro["units"] or 1000)) for value in words[1:5]]
                if section == "pin":
                    pin["shapes"].append((layer, db.Box(*box)))
                else:
                    macro["obstructions"].setdefault(layer, db.Region()).insert(db.Box(*box))
            elif key == "END":
                if len(words) == 1 and section == "pin":
                    layer = None
                elif len(words) == 1 and section == "obstruction":
                    section = None
                elif len(words) == 2 and section == "pin":
                    section = None
            else:
                macro["unread"].append(f"line {number}: {line.strip()}")
    return macro


def read_def(path):
    """Die box in database units, and the pins with their direction and use."""
    die = None
    units = None
    pins = {}
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise SystemExit(f"lef_check: the die of {path} is no rectangle")
                die = db.Box(*points)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if found:
                    name = found[1].replace("\\", "")
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    pins[name] = (direction[1] if direction else None, use[1] if use else "SIGNAL")
    if die is None or units is None or not pins:
        raise SystemExit(f"lef_check: no die, units or pins in {path}")
    return die, units, pins


def edge_of(box, die):
    if box.left == die.left:
        return "west"
    if box.right == die.right:
        return "east"
    if box.top == die.top:
        return "north"
    if box.bottom == die.bottom:
        return "south"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the abstract stands for")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    die, units, layout_pins = read_def(arguments.def_file)
    results = []

    def result(name, faults, detail):
        shown = f": {'; '.join(faults[:5])}" if faults else ""
        results.append((("FAIL" if faults else "PASS"), name, f"{detail}{shown}"))

    result("lef:read", macro["unread"], f"{len(macro['pins'])} pins, {len(macro['obstructions'])} obstructed layers")
    if macro["units"] != units:
        result("lef:units", [f"LEF {macro['units']}, DEF {units}"], "database units")

    # size against the die of the layout
    size = macro["size"]
    die_size = (die.width() / units, die.height() / units)
    faults = []
    if size is None or any(abs(a - b) >= 0.5 / units for a, b in zip(size, die_size)):
        faults.append(f"SIZE {size}, DIEAREA {die_size[0]:.3f} x {die_size[1]:.3f}")
    if die.left != 0 or die.bottom != 0:
        faults.append(f"the die starts at ({die.left}, {die.bottom}), the abstract at (0, 0)")
    result("size", faults, f"{die_size[0]:.3f} x {die_size[1]:.3f} um")

    # the same pins as the layout, with their direction
    faults = [f"{name} missing" for name in sorted(set(layout_pins) - set(macro["pins"]))]
    faults += [f"{name} not in the layout" for name in sorted(set(macro["pins"]) - set(layout_pins))]
    for name, pin in sorted(macro["pins"].items()):
        if name in layout_pins:
            direction = layout_pins[name][0]
            if pin["direction"] != direction:
                faults.append(f"{name} {pin['direction']}, layout {direction}")
            if not pin["shapes"]:
                faults.append(f"{name} has no shape")
    result("pins:set", faults, f"{len(macro['pins'])} pins, {len(layout_pins)} in the layout")

    # clock ports USE CLOCK, supplies as in the layout, every other pin USE SIGNAL
    faults = [f"{name} missing" for name in sorted(CLOCK_PORTS - set(macro["pins"]))]
    for name, pin in sorted(macro["pins"].items()):
        layout_use = layout_pins.get(name, (None, "SIGNAL"))[1]
        if name in CLOCK_PORTS:
            expected = "CLOCK"
        elif layout_use in ("POWER", "GROUND"):
            expected = layout_use
        else:
            expected = "SIGNAL"
        if pin["use"] != expected:
            faults.append(f"{name} USE {pin['use']}, plan {expected}")
    result("pins:use", faults, f"clock ports {' and '.join(sorted(CLOCK_PORTS))} USE CLOCK, every other signal pin USE SIGNAL")

    # signal pins on their edge and layers
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edge_faults = []
    layer_faults = []
    for name, pin in sorted(signals.items()):
        rule = next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            edge_faults.append(f"{name} has no interface")
            continue
        for layer, box in pin["shapes"]:
            edge = edge_of(box, die)
            if edge != rule[1] or layer not in rule[2]:
                edge_faults.append(f"{name} on {layer} at the {edge} edge, plan {rule[1]} on {'/'.join(sorted(rule[2]))}")
            if layer not in SIGNAL_LAYERS:
                layer_faults.append(f"{name} on {layer}")
    result("pins:edges", edge_faults, f"{len(edge_faults)} faults in {len(signals)} signal pins")
    result("pins:layers", layer_faults, f"{len(layer_faults)} signal pin shapes off M4 to M7")

    # supplies on M9 alone
    faults = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{name} missing or not {use}")
            continue
        faults += [f"{name} on {layer}" for layer, box in pin["shapes"] if layer != SUPPLY_LAYER]
        if not any(layer == SUPPLY_LAYER for layer, box in pin["shapes"]):
            faults.append(f"{name} has no {SUPPLY_LAYER} shape")
    supply_shapes = sum(len(macro["pins"][name]["shapes"]) for name in SUPPLIES if name in macro["pins"])
    result("supplies", faults, f"{supply_shapes} shapes of {' and '.join(SUPPLIES)}, all to be on {SUPPLY_LAYER}")

    # M1 to M7 obstructed over the die but for the pins and a narrow opening around them
    pin_regions = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            pin_regions.setdefault(layer, db.Region()).insert(box)
    die_region = db.Region(die)
    opening = round(OPENING * units)
    faults = []
    for layer in COVERED_LAYERS:
        pins = pin_regions.get(layer, db.Region())
        free = die_region - macro["obstructions"].get(layer, db.Region()) - pins.sized(opening)
        if not free.is_empty():
            box = free.bbox()
            faults.append(f"{layer} open over {free.area() / units ** 2:.3f} um2 within "
                          f"({box.left / units:.3f} {box.bottom / units:.3f}) ({box.right / units:.3f} {box.top / units:.3f})")
    result("obstruction:cover", faults, f"{len(faults)} of M1 to M7 open beyond {OPENING} um from a pin")

    # every pin free of the obstruction on its layer, so that it is reached from the die edge or from above
    faults = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, box in pin["shapes"]:
            blocked = db.Region(box) & macro["obstructions"].get(layer, db.Region())
            if not blocked.is_empty():
                faults.append(f"{name} on {layer} under the obstruction")
                break
    result("obstruction:pins", faults, f"{len(faults)} of {len(macro['pins'])} pins under the obstruction")

    # nothing outside the die
    faults = [f"{name} on {layer}" for name, pin in sorted(macro["pins"].items())
              for layer, box in pin["shapes"] if not die.contains(box.p1) or not die.contains(box.p2)]
    faults += [f"obstruction on {layer}" for layer, region in sorted(macro["obstructions"].items())
               if not (region - die_region).is_empty()]
    result("outline", faults, f"{len(faults)} shapes outside the die")

    failed = sum(verdict == "FAIL" for verdict, name, detail in results)
    lines = [f"{verdict} {name}: {detail}" for verdict, name, detail in results]
    lines.append(f"lef_check: {failed} of {len(results)} checks failed" if failed
                 else f"lef_check: all {len(results)} checks passed")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
