# ============================================================================
# handoff_liberty.py : a corner's timing view against the block's flat timing
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys

KINDS = ("setup", "hold", "late", "early", "capacitance")
KIND_TEXT = {
    "setup": "setup slack at inputs",
    "hold": "hold slack at inputs",
    "late": "late clock-to-output",
    "early": "early clock-to-output",
    "capacitance": "clock pin capacitance",
}


def ports_of(netlist, top):
    """Direction and bit range of each port of the netlist's top module."""
    text = open(netlist).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"handoff_liberty: FAIL, no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            ports.append((direction, name.strip(), high, low))
    return ports


def write_wrapper(ports, top, path):
    """A top module of the view cell alone, with the block's own port names."""
    declarations = [f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};"
                    for direction, name, high, low in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports)
    names = ", ".join(name for _, name, _, _ in ports)
    with open(path, "w") as wrapper:
        wrapper.write(f"module {top}_view_top ({names});\n" + "\n".join(declarations) +
                      f"\n  {top} block (\n{connections}\n  );\nendmodule\n")


def edit_sdc(source, path):
    """The SDC less its derates, the driving cells, the sourced port-budget
    helper and -ignore_clock_latency, as the views were written
    (flow/views.tcl); the output loads stay, so the views' load tables are
    read between their index points."""
    kept, removed = [], []
    for line in open(source).read().split("\n"):
        words = line.split()
        if (words[:1] in (["set_timing_derate"], ["set_driving_cell"])
                or (words[:1] == ["source"] and words[-1].endswith("sdc.tcl"))):
            removed.append(line.strip())
            kept.append("# removed for the view comparison: " + line.strip())
        elif "-ignore_clock_latency" in words:
            edited = re.sub(r"\s-ignore_clock_latency\b", "", line)
            removed.append(f"-ignore_clock_latency in: {line.strip()}")
            kept.append(edited)
        else:
            kept.append(line)
    with open(path, "w") as edited:
        edited.write("\n".join(kept))
    return removed


def library_name(view):
    with open(view) as lib:
        for line in lib:
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    return None


def run_session(args, label, libs, netlist, top, spef, sdc, out, min_libs=()):
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libs), HANDOFF_NETLIST=netlist, HANDOFF_TOP=top,
                       HANDOFF_SPEF=spef, HANDOFF_SDC=sdc, HANDOFF_OUT=out)
    environment.pop("HANDOFF_MIN_LIBS", None)
    if min_libs:
        environment["HANDOFF_MIN_LIBS"] = " ".join(min_libs)
    log = os.path.join(args.work, f"{label}.log")
    with open(log, "w") as log_file:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                 args.script], env=environment, stdout=log_file, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(out):
        sys.exit(f"handoff_liberty: FAIL, the {label} session stopped with status {status} (log {log})")
    figures, clockless = {}, []
    for line in open(out):
        words = line.split()
        if len(words) == 4 and words[1] == "clockless":
            clockless.append((words[0], float(words[2]), words[3]))
        elif len(words) == 3:
            figures[(words[0], words[1])] = float(words[2])
        else:
            sys.exit(f"handoff_liberty: FAIL, unparsed line in {out}: {line.strip()}")
    for port, slack, end in clockless:
        print(f"handoff_liberty {args.corner}: {label} session: path from {port} to {end} ends at no check "
              f"and no clock (slack {slack:.2f}), left out of that port's slack")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, help="the corner's Liberty view")
    parser.add_argument("--library", required=True, help="library name that the view must carry")
    parser.add_argument("--early-view", required=True, help="the corner's early Liberty view, read with -min")
    parser.add_argument("--libs", required=True, help="cell and macro Liberty of the corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, and fF for the clock pins")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "handoff_timing.tcl"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    tag = f"handoff_liberty {args.corner}"

    name = library_name(args.view)
    print(f"{tag}: view {args.view}, library {name}")
    if name != args.library:
        sys.exit(f"{tag}: FAIL, the view's library is {name}, not {args.library}")
    early_name = library_name(args.early_view)
    print(f"{tag}: early view {args.early_view}, library {early_name}")
    if early_name != args.library + "_early":
        sys.exit(f"{tag}: FAIL, the early view's library is {early_name}, not {args.library}_early")

    sdc = os.path.join(args.work, f"{args.corner}_compare.sdc")
    for line in edit_sdc(args.sdc, sdc):
        print(f"{tag}: both sessions without '{line}'")
    wrapper = os.path.join(args.work, f"{args.corner}_view_top.v")
    write_wrapper(ports_of(args.netlist, args.top), args.top, wrapper)

    flat = run_session(args, f"{args.corner}_flat", args.libs.split(), args.netlist, args.top, args.spef, sdc,
                       os.path.join(args.work, f"{args.corner}_flat.txt"))
    view = run_session(args, f"{args.corner}_view", [args.view], wrapper, f"{args.top}_view_top", "", sdc,
                       os.path.join(args.work, f"{args.corner}_view.txt"), [args.early_view])

    failures = []
    for kind in KINDS:
        keys = sorted(key for key in flat if key[1] == kind)
        both_untimed, one_untimed, compared = 0, [], []
        for key in keys:
            flat_value, view_value = flat[key], view.get(key, math.nan)
            if math.isnan(flat_value) and math.isnan(view_value):
                both_untimed += 1
            elif math.isnan(flat_value) or math.isnan(view_value):
                one_untimed.append(f"{key[0]} (flat {flat_value}, view {view_value})")
            else:
                compared.append((abs(view_value - flat_value), key[0], flat_value, view_value))
        compared.sort(reverse=True)
        over = [item for item in compared if item[0] > args.tolerance]
        worst = compared[0] if compared else None
        worst_text = (f"largest difference {worst[0]:.2f} at {worst[1]} (flat {worst[2]:.2f}, view {worst[3]:.2f})"
                      if worst else "nothing compared")
        print(f"{tag}: {KIND_TEXT[kind]}: {len(compared)} compared, {len(over)} over {args.tolerance:g}, "
              f"{both_untimed} untimed in both; {worst_text}")
        for difference, port, flat_value, view_value in over[:5]:
            print(f"    {port}: flat {flat_value:.2f}, view {view_value:.2f}, difference {difference:.2f}")
        if not keys:
            failures.append(f"no {KIND_TEXT[kind]} measured")
        if over:
            failures.append(f"{len(over)} ports differ in {KIND_TEXT[kind]}")
        if one_untimed:
            failures.append(f"{len(one_untimed)} ports timed on one side only in {KIND_TEXT[kind]}: "
                            + ", ".join(one_untimed[:3]))
    missing = sorted(key[0] for key in view if key not in flat)
    if missing:
        failures.append(f"{len(missing)} view ports not in the netlist: {', '.join(missing[:3])}")

    if failures:
        for failure in failures:
            print(f"{tag}: FAIL, {failure}")
        sys.exit(1)
    print(f"{tag}: PASS, the view matches the flat timing within {args.tolerance:g}")


if __name__ == "__main__":
    main()
