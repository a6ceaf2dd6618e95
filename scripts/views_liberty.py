# ============================================================================
# views_liberty.py : a corner's late and early timing views of the block
# ============================================================================
#
# flow/views.tcl writes, in one corner's session, the abstract timing model
# of OpenSTA's write_timing_model (RAW) and the clock-to-output of every
# output port measured in the block's own timing at each load of the
# model's tables (OUTPUTS). write_timing_model keeps one clock-to-output
# per edge, taken from the late paths, and builds its load tables from the
# first arc of the port's driver; this script puts the measured figures in
# their place and writes two libraries with one cell each:
#
#   LATE   the late arrivals, for setup at the top (read_liberty -max)
#   EARLY  the early arrivals, for hold at the top (read_liberty -min)
#
# Input setup and hold arcs, the clock pins and the input capacitances stay
# as write_timing_model gave them, in both files. An output pin's
# capacitance is written as 0: the measured tables already count the
# block's own net at the port, so the top's load alone indexes them.

import argparse
import math
import re
import sys

TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}


def read_outputs(path):
    """(port, clock, side, edge, load) -> (arrival, slew), loads as written."""
    figures = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            sys.exit(f"views_liberty: FAIL, {path} line {number} has {len(words)} fields, not 7: {line.strip()}")
        port, clock, load, side, edge, arrival, slew = words
        figures[(port, clock, side, edge, float(load))] = (float(arrival), float(slew))
    return figures


def rewrite(raw_lines, figures, side, library):
    """The raw model with each clock-to-output table from the side's figures."""
    output, used = [], set()
    pin = direction = related = timing_type = table = None
    index = None
    for line in raw_lines:
        stripped = line.strip()
        match = re.match(r'library\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', stripped)
        if match:
            line = line.replace(match.group(1), library, 1)
        match = re.match(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', stripped)
        if match:
            pin, direction, related, timing_type = match.group(1), None, None, None
        match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
        if match and pin:
            direction = match.group(1)
        if stripped.startswith("timing()"):
            related = timing_type = None
        match = re.match(r'related_pin\s*:\s*"([^"]+)"\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"capacitance\s*:\s*[-0-9.eE+]+\s*;", stripped)
        if match and pin and direction == "output":
            line = re.sub(r"capacitance\s*:\s*[-0-9.eE+]+", "capacitance : 0.0000", line)
        match = re.match(r"(\w+)\s*\(\s*[\w]*\s*\)\s*\{", stripped)
        if match:
            table = match.group(1) if match.group(1) in TABLES else None
        clocked = direction == "output" and timing_type == "rising_edge" and table
        if clocked and stripped.startswith("index_1"):
            index = [float(value) for value in re.findall(r"[-0-9.eE+]+", stripped.split("(", 1)[1])]
        if clocked and stripped.startswith("values"):
            if index is None:
                sys.exit(f"views_liberty: FAIL, {table} of {pin} from {related} has values before its index_1")
            kind, edge = TABLES[table]
            values = []
            for load in index:
                key = (pin, related, side, edge, load)
                if key not in figures:
                    sys.exit(f"views_liberty: FAIL, no {side} {edge} figure for {pin} from {related} at {load:g} fF")
                used.add(key)
                arrival, slew = figures[key]
                value = arrival if kind == "arrival" else slew
                if not math.isfinite(value):
                    sys.exit(f"views_liberty: FAIL, {side} {edge} {kind} of {pin} from {related} at {load:g} fF is {value}")
                values.append(f"{value:.5f}")
            line = line[:len(line) - len(line.lstrip())] + 'values("' + ",".join(values) + '");\n'
            index = None
        if stripped == "}" and table:
            table = None
        output.append(line)
    return output, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_timing_model's library")
    parser.add_argument("--outputs", required=True, help="clock-to-output measured by flow/views.tcl")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--library", required=True, help="name of the late library; the early one adds _early")
    parser.add_argument("--generator", default="flow/views.tcl")
    args = parser.parse_args()

    raw_lines = open(args.raw).readlines()
    figures = read_outputs(args.outputs)
    ports = {key[0] for key in figures}
    header = (f"/* Generated by {args.generator} and scripts/views_liberty.py from {args.raw} and {args.outputs};"
              " do not edit. */\n")
    for side, path, library in (("max", args.late, args.library), ("min", args.early, args.library + "_early")):
        lines, used = rewrite(raw_lines, figures, side, library)
        unused = sorted({(key[0], key[1]) for key in figures if key[2] == side} -
                        {(key[0], key[1]) for key in used})
        if unused:
            sys.exit(f"views_liberty: FAIL, {len(unused)} measured port and clock pairs have no arc in {args.raw}: "
                     + ", ".join(f"{port} from {clock}" for port, clock in unused[:5]))
        with open(path, "w") as view:
            view.write(header)
            view.writelines(lines)
        tables = len(used)
        print(f"views_liberty: {path} (library {library}): {tables} table entries from the {side} figures, "
              f"{len({key[0] for key in used})} output ports of {len(ports)} measured")


if __name__ == "__main__":
    main()
