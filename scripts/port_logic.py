# ============================================================================
# port_logic.py : logic between each input port and its first registers
# ============================================================================

# Usage: python3 scripts/port_logic.py JSON --skip PORT ... --allow PORT[BITS]=CELLS ...
#
# JSON is the elaborated design written by scripts/port_logic.tcl. For each
# input port bit, the script follows the port's fanout through the
# combinational cells up to the first register, memory write port, black
# box (kit cell or macro) or output port, and counts the combinational
# cells on the way (the cone) and the longest chain of them (the depth).
# A bit whose loads are only register D pins and memory write data has a
# cone of 0: it is registered before it reaches logic.
#
# --skip names the inputs that the rule does not cover (clocks, resets,
# test controls, the APB ports). --allow names the inputs that may reach
# logic, each with the largest cone it may have; BITS is one bit (7) or a
# range (7:6) and defaults to every bit. The check fails when
#   * an input bit that is neither skipped nor allowed has a cone, or
#   * an allowed bit's cone is larger than its allowance, or
#   * an allowed bit has no cone, since the list would then be stale,
#   * or when the file has no input port, a port named on the command line
#     is not in the design, or a cell type is not known to the script.
# Each port is printed with its width, the bits with a cone, the largest
# cone and depth and the registers it reaches, by pin.

import argparse
import json
import re
import sys
from collections import defaultdict

# Yosys register cells after opt_dff, and the pins that load data into them
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
             "$aldff", "$aldffe", "$dffsr", "$dffsre"}
MEMORY_WRITES = {"$memwr", "$memwr_v2"}
# Yosys word-level combinational cells
COMBINATIONAL = {"$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
                 "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr",
                 "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx",
                 "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$logic_not",
                 "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux", "$concat",
                 "$slice", "$bwmux", "$lut", "$sop", "$tribuf", "$memrd", "$memrd_v2"}


def parse_allow(text):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?=(\d+)", text)
    if not match:
        sys.exit(f"port_logic: cannot read --allow {text!r} (PORT[BITS]=CELLS)")
    port, high, low, cells = match.groups()
    if high is None:
        bits = None
    else:
        high = int(high)
        low = int(low) if low is not None else high
        bits = set(range(min(low, high), max(low, high) + 1))
    return port, bits, int(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("--top", default=None)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--allow", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    top = args.top or next((name for name, module in modules.items()
                            if module.get("attributes", {}).get("top")), None)
    if top not in modules:
        sys.exit(f"port_logic: no top module in {args.json}")
    module = modules[top]
    ports = module.get("ports", {})
    inputs = {name: port for name, port in ports.items() if port["direction"] == "input"}
    if not inputs:
        sys.exit(f"port_logic: FAIL no input port in {top}")

    allowed = {}
    for text in args.allow:
        port, bits, cells = parse_allow(text)
        allowed.setdefault(port, []).append((bits, cells))
    for port in set(args.skip) | set(allowed):
        if port not in inputs:
            sys.exit(f"port_logic: FAIL {port} is named on the command line but is not an input of {top}")

    # Loads of each net bit, and the output bits of each combinational cell
    loads = defaultdict(list)
    outputs = {}
    kinds = {}
    for name, cell in module.get("cells", {}).items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        blackbox = not kind.startswith("$")
        if not blackbox and kind not in REGISTERS | MEMORY_WRITES | COMBINATIONAL:
            sys.exit(f"port_logic: FAIL cell {name} of type {kind} is not known to the script")
        kinds[name] = "blackbox" if blackbox else kind
        outputs[name] = []
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    outputs[name].append(bit)
                else:
                    loads[bit].append((name, pin))

    def cone(bit):
        """Combinational cells in the fanout of one bit, the longest chain, and
        the register, memory and black-box pins that end it."""
        seen = {}
        ends = defaultdict(int)
        frontier = [(bit, 0)]
        depth = 0
        while frontier:
            net, level = frontier.pop()
            for name, pin in loads.get(net, []):
                kind = kinds[name]
                if kind in REGISTERS:
                    ends[f"register {pin}"] += 1
                elif kind in MEMORY_WRITES:
                    ends[f"memory {pin}"] += 1
                elif kind == "blackbox":
                    ends[f"cell {pin}"] += 1
                elif seen.get(name, -1) < level + 1:
                    seen[name] = level + 1
                    depth = max(depth, level + 1)
                    for out in outputs[name]:
                        frontier.append((out, level + 1))
        return len(seen), depth, ends

    failures = 0
    print(f"port_logic: {top}, {len(inputs)} inputs, {len(args.skip)} skipped")
    print(f"  {'port':24s} {'width':>5s} {'bits with logic':>16s} {'cone':>5s} {'depth':>5s}  ends")
    for name, port in inputs.items():
        if name in args.skip:
            print(f"  {name:24s} {len(port['bits']):5d} {'skipped':>16s}")
            continue
        offset = port.get("offset", 0)
        logic_bits = []
        worst_cone = worst_depth = 0
        all_ends = defaultdict(int)
        problems = []
        for index, bit in enumerate(port["bits"]):
            number = index + offset
            if not isinstance(bit, int):
                continue
            size, depth, ends = cone(bit)
            for key, count in ends.items():
                all_ends[key] += count
            worst_cone = max(worst_cone, size)
            worst_depth = max(worst_depth, depth)
            rules = [cells for bits, cells in allowed.get(name, []) if bits is None or number in bits]
            if size:
                logic_bits.append(number)
                if not rules:
                    problems.append(f"bit {number} reaches {size} cells before a register and is not allowed to")
                elif size > max(rules):
                    problems.append(f"bit {number} reaches {size} cells before a register, more than the {max(rules)} allowed")
            elif rules:
                problems.append(f"bit {number} is allowed logic but reaches only register inputs")
        bits_text = "none" if not logic_bits else (
            "[" + ",".join(str(b) for b in logic_bits) + "]" if len(logic_bits) <= 4 else f"{len(logic_bits)} bits")
        ends_text = ", ".join(f"{key} {count}" for key, count in sorted(all_ends.items())) or "no load"
        print(f"  {name:24s} {len(port['bits']):5d} {bits_text:>16s} {worst_cone:5d} {worst_depth:5d}  {ends_text}")
        for problem in problems[:4]:
            print(f"FAIL port-logic {name}: {problem}")
        if len(problems) > 4:
            print(f"FAIL port-logic {name}: and {len(problems) - 4} more bits")
        failures += bool(problems)
    if failures:
        print(f"port_logic: {failures} inputs break the rule")
        sys.exit(1)
    print("ok   port-logic every input covered by the rule meets its registers directly or within its allowance")


if __name__ == "__main__":
    main()
