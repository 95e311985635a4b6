#!/usr/bin/env python3

import os
import re
import sys

import klayout.db as db

# fakeram has no layout in the kit, so its cells stay empty and the macros are black boxes
EMPTY_ALLOWED = re.compile(r"fakeram.*")

# the router's vias between the signal layers M1 to M7, defined in the technology LEF
SIGNAL_VIAS = ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67")


def lef_macros(path):
    with open(path) as stream:
        return {match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", stream.read(), re.M)}


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram7_128x64", "fakeram_256x128")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

    # The LEF paths of the kit's .lyt count from the folder of the DEF, so a DEF read from elsewhere
    # would lose its vias with only a warning. The LEFs are named here in full instead.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # abstracts from the LEFs give way to the kit's layouts
    masters = set()
    for path in cell_lefs + macro_lefs:
        masters |= lef_macros(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in cell_gds:
        layout.read(path, merge)

    missing = sorted(name for name in used & masters
                     if layout.cell(name).is_empty() and not EMPTY_ALLOWED.fullmatch(name))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")
    empty = sorted(name for name in used & masters if layout.cell(name).is_empty())

    # The reader drops the technology LEF's vias with only a warning where it cannot use them, so
    # each of these must be placed in the top cell.
    with open(tech_lef) as stream:
        lef_vias = set(re.findall(r"^VIA\s+(\S+)", stream.read(), re.M))
    counts = dict.fromkeys(SIGNAL_VIAS, 0)
    for instance in top.each_inst():
        name = re.sub(r"^VIA_", "", instance.cell.name)
        if name in counts and name in lef_vias:
            counts[name] += instance.size() if instance.is_regular_array() else 1
    if not all(counts.values()):
        sys.exit("gds: router vias missing: " + " ".join(name for name, count in counts.items() if not count))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"gds: {gds_path}, top {top.name}, {len(used & masters)} masters, empty: {' '.join(empty) or 'none'}")
    print("gds: vias " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
