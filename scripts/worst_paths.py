# ============================================================================
# worst_paths.py : worst setup and hold path per mode and corner
# ============================================================================

# Usage: python3 scripts/worst_paths.py TIMING_DIR OUT_DIR
# TIMING_DIR is a sign-off run's timing folder (MODE/CORNER/setup.rpt and
# hold.rpt). For each report, the path with the least slack is written to
# OUT_DIR/MODE_CORNER_CHECK.rpt under a header that names its source, and a
# table of all of them is printed and written to OUT_DIR/worst_paths.txt.
# A missing report, a report without a path or a path without a slack line
# fails the script.

import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)


def worst_path(path):
    with open(path) as report:
        text = report.read()
    chunks = ["Startpoint:" + chunk for chunk in text.split("Startpoint:")[1:]]
    if not chunks:
        sys.exit(f"worst_paths: no path in {path}")
    best = None
    for chunk in chunks:
        match = SLACK.search(chunk)
        if not match:
            sys.exit(f"worst_paths: a path without a slack line in {path}")
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, chunk[:match.end()])
    return best


def field(chunk, name):
    match = re.search(rf"^{name}: (\S+)", chunk, re.M)
    return match.group(1) if match else "?"


def main(timing_dir, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    modes = sorted(d for d in os.listdir(timing_dir) if os.path.isdir(os.path.join(timing_dir, d)))
    if not modes:
        sys.exit(f"worst_paths: no mode folder in {timing_dir}")
    rows = []
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(timing_dir, mode)))
        for corner in corners:
            for check in ("setup", "hold"):
                source = os.path.join(timing_dir, mode, corner, f"{check}.rpt")
                if not os.path.isfile(source):
                    sys.exit(f"worst_paths: {source} is missing")
                slack, chunk = worst_path(source)
                name = f"{mode}_{corner}_{check}.rpt"
                with open(os.path.join(out_dir, name), "w") as out:
                    out.write(f"Written by scripts/worst_paths.py from {mode}/{corner}/{check}.rpt "
                              f"of a sign-off run; the path with the least slack.\n\n")
                    out.write(chunk.rstrip() + "\n")
                rows.append((mode, corner, check, slack, field(chunk, "Startpoint"), field(chunk, "Endpoint")))
    lines = [f"{'mode':6} {'corner':6} {'check':5} {'slack ns':>9}  startpoint -> endpoint"]
    for mode, corner, check, slack, start, end in rows:
        lines.append(f"{mode:6} {corner:6} {check:5} {slack:9.4f}  {start} -> {end}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "worst_paths.txt"), "w") as out:
        out.write("Written by scripts/worst_paths.py from a sign-off run's timing folder.\n\n" + text)
    print(text, end="")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py TIMING_DIR OUT_DIR")
    main(sys.argv[1], sys.argv[2])
