# ==============================================================================
# merge_gds.py
# GDS of the block from its DEF and the cell layouts
# ==============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=F -rd gds_file=F

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
masters = ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The LEF paths of the technology file count from the DEF's folder, so every
# LEF is named here with its full path instead.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in masters]
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts. The SRAM macros have no layout and
# stay as abstracts.
replaced = 0
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced += 1

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in masters]
if missing:
    raise SystemExit(f"merge_gds: cells without layout: {' '.join(missing[:10])}")

layout.write(gds_file)
print(f"merge_gds: {replaced} cell layouts merged into {gds_file}")
