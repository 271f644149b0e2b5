# GDS of a routed block: the DEF read over the kit's LEF views, each cell's
# abstract then replaced by the kit's drawn layout. KLayout runs it with
# -rd design, def_file, out, lefs, gds and layers (the kit's .lyt).

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"no cell {design} in {def_file}")

# Empty every cell but the top and the vias, then read the drawn cells into
# them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"cells without a drawn layout: {' '.join(empty[:20])}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"gds: {out}, {len(used)} kinds of cell")
