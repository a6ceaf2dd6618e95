# ============================================================================
# handoff_lef.py : abstract's pins, M7 and supply layers against the layout
# ============================================================================

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(__file__))
from check_lef import judge_m7  # noqa: E402
from handoff_liberty import ports_of  # noqa: E402

SUPPLY_LAYERS = ("M8", "M9")
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
# one database unit of the layout, in um
SAME_PLACE = 0.001


def spec_edges(spec):
    """Edge of each port of the specification's port table."""
    edges = {}
    for line in open(spec):
        match = re.match(r"^\s+(\w+)\s+(in|out|inout)\s+(\d+)\s+(north|south|east|west)\s", line)
        if match:
            edges[match.group(1)] = match.group(4)
    return edges


def lef_pins(lef):
    """{pin: (use, [(layer, x0, y0, x1, y1)])} of the abstract."""
    pins, name, use, layer = {}, None, "SIGNAL", None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, layer = words[1], "SIGNAL", None
            if name in pins:
                pins[name] = (pins[name][0], pins[name][1] + [("duplicate PIN", 0, 0, 0, 0)])
            else:
                pins[name] = (use, [])
        elif name and words[0] == "USE":
            pins[name] = (words[1], pins[name][1])
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name][1].append((layer, *(float(word) for word in words[1:5])))
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return pins


def layout_pins(path, technology_file, tech_lef):
    """{label: [(layer, x0, y0, x1, y1)]}: top-level pin shapes under their labels."""
    layout = pya.Layout()
    if path.lower().endswith(".def"):
        technology = pya.Technology()
        technology.load(technology_file)
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [tech_lef]
        layout.read(path, options)
    else:
        layout.read(path)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        pin_index = layout.find_layer(info.layer, PIN_DATATYPE)
        if pin_index is None:
            continue
        pin_shapes = [shape.bbox() for shape in top.shapes(pin_index).each() if not shape.is_text()]
        layer_name = f"M{info.layer // 10}" if info.layer >= 20 else "M1"
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            for box in pin_shapes:
                if box.contains(point):
                    found.setdefault(shape.text.string, []).append(
                        (layer_name, *(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))))
                    break
    return found


def nearest_edge(rect, width, height):
    _, x0, y0, x1, y1 = rect
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def def_supply_layers(def_path):
    """Nets with wiring on the supply-only layers, regular and special, with their use."""
    text = open(def_path).read()
    found = {"special": {}, "regular": []}
    for section, kind in (("SPECIALNETS", "special"), ("NETS", "regular")):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            continue
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or not any(layer in words for layer in SUPPLY_LAYERS):
                continue
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if kind == "special":
                found["special"][words[1]] = use
            else:
                found["regular"].append(words[1])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True, help="GDS, or a DEF read with the kit's layer map")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the reserved M7 strips")
    parser.add_argument("--spec", required=True, help="document with the port table and its edges")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    failures = []

    # Ports: one LEF pin each, on the specification's edge
    edges = spec_edges(args.spec)
    ports = []
    for _, name, high, low in ports_of(args.netlist, args.top):
        ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
    pins = lef_pins(args.lef)
    size = next((float(words[1]), float(words[3])) for words in
                (line.split() for line in open(args.lef)) if words[:1] == ["SIZE"])
    shapes = layout_pins(args.layout, args.technology, args.tech_lef)
    print(f"handoff_lef: {len(ports)} netlist ports, {len(pins)} LEF pins, {len(shapes)} labelled layout pins, "
          f"block {size[0]} x {size[1]} um")

    problems = {"no LEF pin": [], "not one shape": [], "edge": [], "no spec edge": [], "no layout pin": [],
                "layer or place": []}
    counts = {}
    for port in ports:
        if port not in pins:
            problems["no LEF pin"].append(port)
            continue
        rects = pins[port][1]
        if len(rects) != 1:
            problems["not one shape"].append(f"{port} ({len(rects)})")
            continue
        rect = rects[0]
        wanted = edges.get(port.split("[")[0])
        edge = nearest_edge(rect, *size)
        counts[f"{edge} {rect[0]}"] = counts.get(f"{edge} {rect[0]}", 0) + 1
        if wanted is None:
            problems["no spec edge"].append(port)
        elif edge != wanted:
            problems["edge"].append(f"{port} on the {edge} edge, the specification gives {wanted}")
        drawn = shapes.get(port, [])
        if not drawn:
            problems["no layout pin"].append(port)
        elif not any(shape[0] == rect[0] and all(abs(a - b) <= SAME_PLACE for a, b in zip(shape[1:], rect[1:]))
                     for shape in drawn):
            problems["layer or place"].append(
                f"{port}: LEF {rect[0]} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} {rect[4]:.3f}, layout " +
                " ".join(f"{s[0]} {s[1]:.3f} {s[2]:.3f} {s[3]:.3f} {s[4]:.3f}" for s in drawn))
    extra = sorted(name for name, (use, _) in pins.items() if use == "SIGNAL" and name not in ports)
    print("handoff_lef: pins by edge and layer: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    for problem, items in problems.items():
        print(f"handoff_lef: {problem}: {len(items)}" + (f" ({'; '.join(items[:3])})" if items else ""))
        if items:
            failures.append(f"{len(items)} ports with {problem}")
    if extra:
        failures.append(f"{len(extra)} LEF signal pins not in the netlist: {', '.join(extra[:3])}")

    # M7: the block's own two thirds obstructed, the reserved strips open
    failures += judge_m7(args.lef, args.def_path)

    # M8 and M9: supply pins and straps only
    high_pins = sorted(f"{name} ({use})" for name, (use, rects) in pins.items()
                       if any(rect[0] in SUPPLY_LAYERS for rect in rects))
    signal_high = [item for item in high_pins if not item.endswith(("(POWER)", "(GROUND)"))]
    layout_high = sorted({label for label, drawn in shapes.items() for shape in drawn if shape[0] in SUPPLY_LAYERS})
    wiring = def_supply_layers(args.def_path)
    special_signal = sorted(name for name, use in wiring["special"].items() if use not in ("POWER", "GROUND"))
    print(f"handoff_lef: LEF pins on {'/'.join(SUPPLY_LAYERS)}: {', '.join(high_pins) or 'none'}; "
          f"layout labels there: {', '.join(layout_high) or 'none'}")
    print(f"handoff_lef: DEF wiring on {'/'.join(SUPPLY_LAYERS)}: special nets "
          f"{', '.join(f'{name} ({use})' for name, use in sorted(wiring['special'].items())) or 'none'}; "
          f"{len(wiring['regular'])} regular nets")
    if signal_high:
        failures.append(f"signal pins on {'/'.join(SUPPLY_LAYERS)}: {', '.join(signal_high[:3])}")
    if set(layout_high) - {name.split()[0] for name in high_pins if not name in signal_high}:
        failures.append(f"layout labels on {'/'.join(SUPPLY_LAYERS)} that are no supply pin: {', '.join(layout_high[:3])}")
    if wiring["regular"] or special_signal:
        failures.append(f"signal wiring on {'/'.join(SUPPLY_LAYERS)}: {', '.join((wiring['regular'] + special_signal)[:3])}")
    if not {"POWER", "GROUND"} <= {pins[name][0] for name in pins if any(r[0] in SUPPLY_LAYERS for r in pins[name][1])}:
        failures.append(f"no POWER and GROUND pin pair on {'/'.join(SUPPLY_LAYERS)}")

    if failures:
        for failure in failures:
            print(f"handoff_lef: FAIL, {failure}")
        sys.exit(1)
    print("handoff_lef: PASS, every port one LEF pin on its edge at its layout shape; M7 strips open; "
          f"{'/'.join(SUPPLY_LAYERS)} supply only")


if __name__ == "__main__":
    main()
