# Gannet-CFR release 1.2 GDS stream, with the RVT cells' layouts

import os

import pya

platform = "/opt/orfs/flow/platforms/asap7"
flavours = ["L", "SL", "R"]
lef_files = ["lef/asap7_tech_1x_201209.lef"]
lef_files += [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
lef_files += ["lef/fakeram_256x128.lef", "lef/fakeram_32x46.lef"]
cell_layouts = [f"gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in flavours]

# Read the DEF with the platform's layer map and absolute LEF paths
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]

# Place the cells' own layouts; the SRAMs have none and keep their LEF view
libraries = []
for name in cell_layouts:
    library = pya.Layout()
    library.read(os.path.join(platform, name))
    libraries.append(library)
lefdef.macro_layouts = libraries

layout = pya.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)

# Stop on a standard cell that kept only its LEF view
abstract = sorted({layout.cell(index).name for index in layout.top_cell().each_child_cell()
                   if layout.cell(index).is_empty()})
print(f"Cells without layout: {abstract}")
missing = [name for name in abstract if not name.startswith("fakeram")]
if missing:
    raise SystemExit(f"no layout for {missing}")

layout.write(gds_file)
print(f"Wrote {gds_file}")
