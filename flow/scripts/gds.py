import glob
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["LEVEL"]
merged = os.environ.get("BLOCK_GDS", "").split()

# the technology's layer map, with the LEF paths given in full, since the
# technology file counts them from the DEF's folder
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")]
# The reader takes a relative LEF path from the DEF's folder, and a block
# whose LEF it does not find becomes an empty dummy macro, which places
# every flipped copy of the block its own height below its row.
lefs += [os.path.abspath(path) for path in os.environ.get("BLOCK_LEFS", "").split()]
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design).cell_index()

# cell views from the kit's GDS, and the blocks' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")) + merged:
    layout.read(gds)

# Each copy of a block must lie inside the die once its layout is in: a
# block read as a dummy macro puts its flipped copies below their rows.
die = None
units = None
with open(os.environ["DEF"]) as def_file:
    for line in def_file:
        found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found and units:
            die = pya.DBox(*(int(value) / units for value in found.groups()))
            break
if die is None:
    print("error: no UNITS and DIEAREA in the DEF")
    raise SystemExit(1)
blocks = {os.path.basename(path)[:-4] for path in os.environ.get("BLOCK_LEFS", "").split()}
for inst in layout.cell(top).each_inst():
    if inst.cell.name not in blocks:
        continue
    if not (die.contains(inst.dbbox().p1) and die.contains(inst.dbbox().p2)):
        print(f"error: a copy of {inst.cell.name} lies outside the die at {inst.dbbox()}")
        raise SystemExit(1)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

# The kit ships no layout for its fake srams, so they stay empty; any
# other empty cell is an error.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    raise SystemExit(1)

final.write(os.environ["GDS"])
print(f"gds: {os.environ['GDS']}, {final.cells()} cells")
