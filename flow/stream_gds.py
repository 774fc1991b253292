# Gannet-CFR GDS stream from the final DEF

import os

import pya

platform = "/opt/orfs/flow/platforms/asap7"
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_32x46.lef",
]
cell_layouts = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]

# Take the layer map and reader options from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Give the reader absolute LEF paths, because the technology's count from the DEF's folder
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]

# Place the cells' own layouts as instances; the SRAMs have none and keep their LEF view
libraries = []
for name in cell_layouts:
    library = pya.Layout()
    library.read(os.path.join(platform, name))
    libraries.append(library)
lefdef.macro_layouts = libraries

layout = pya.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)
top = layout.top_cells()
print(f"Top cells: {[cell.name for cell in top]}")

# Report cells that kept only their LEF view
abstract = sorted({layout.cell(index).name for index in layout.top_cell().each_child_cell()
                   if layout.cell(index).is_empty()})
print(f"Cells without layout: {abstract}")

layout.write(gds_file)
print(f"Wrote {gds_file}")
