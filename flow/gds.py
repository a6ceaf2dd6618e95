# ============================================================================
# gds.py : final DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya

FLOW_DIR = os.environ["FLOW_DIR"]
PLATFORM_DIR = os.environ["PLATFORM_DIR"]
TOP = os.environ["TOP"]
# The RVT LEF too: the threshold-voltage swaps (flow/vt.tcl) place RVT cells.
LEF_FILES = os.environ["LEF_FILES"].split() + [os.environ["LEF_RVT"]]
GDS_FILES = os.environ["GDS_CELLS"].split() + os.environ.get("GDS_MACROS", "").split()
ALLOW_EMPTY = re.compile(os.environ["GDS_ALLOW_EMPTY"])

DEF_FILE = os.path.join(FLOW_DIR, "final.def")
GDS_FILE = os.path.join(FLOW_DIR, "final.gds")
TECH_COPY = os.path.join(FLOW_DIR, "gds", "asap7.lyt")


# Run-time copy of the kit's technology
# Its LEF paths count from the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning, so the copy names every LEF by
# its absolute path.
def technology_copy():
    with open(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")) as source:
        text = source.read()
    lef_entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in LEF_FILES)
    text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_entries, text, count=1)
    if count != 1:
        sys.exit("gds: the kit's .lyt has no lef-files entry")
    text = re.sub(r"<base-path>[^<]*</base-path>",
                  f"<base-path>{os.path.join(PLATFORM_DIR, 'KLayout')}</base-path>", text)
    os.makedirs(os.path.dirname(TECH_COPY), exist_ok=True)
    with open(TECH_COPY, "w") as copy:
        copy.write(text)
    technology = pya.Technology()
    technology.load(TECH_COPY)
    return technology


def main():
    technology = technology_copy()
    options = technology.load_layout_options
    print(f"gds: {len(options.lefdef_config.lef_files)} LEF files, layer map of {TECH_COPY}")

    # DEF with the LEF's vias; cell views are replaced by their layouts
    layout = pya.Layout()
    layout.read(DEF_FILE, options)
    top_index = layout.cell(TOP).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in GDS_FILES:
        print(f"gds: merging {gds}")
        layout.read(gds)

    # Top cell and what it instantiates, cells kept as instances
    merged = pya.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))

    errors = 0
    allowed = []
    for cell in merged.each_cell():
        if cell.name == TOP:
            continue
        if cell.is_empty():
            if ALLOW_EMPTY.match(cell.name):
                allowed.append(cell.name)
            else:
                print(f"gds: ERROR cell {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    print(f"gds: empty cells allowed by '{ALLOW_EMPTY.pattern}': {' '.join(sorted(allowed)) or 'none'}")

    # Top-level pins and labels, by layer and datatype
    shapes = {}
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        count = top.shapes(layer_index).size()
        if count and info.datatype != 0:
            shapes[f"{info.layer}/{info.datatype}"] = count
    print("gds: top-level shapes off datatype 0: " + ", ".join(f"{key} {value}" for key, value in sorted(shapes.items())))

    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {instances} instances in {TOP}, {merged.cells()} cells")
    if errors:
        sys.exit(f"gds: {errors} errors")
    merged.write(GDS_FILE)
    print(f"gds: wrote {GDS_FILE}")


main()
