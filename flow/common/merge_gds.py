# GDS of a routed block: the DEF over the LEF views, each cell then drawn
# from the GDS files (the kit's, then the level's own)

import fnmatch
import time

import pya

started = time.time()


def step(text):
    print(f"gds: {text} at {time.time() - started:.1f} s", flush=True)


technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# A failure raises an error, because KLayout ends with 0 after SystemExit.
if top is None:
    raise RuntimeError(f"no cell {design} in {def_file}")
step(f"read {def_file}")

# Empty every cell but the top and the vias, then read the drawn cells into
# them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)
step(f"read {len(gds.split())} cell layouts")

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
allowed = empty.split()
missing = sorted(name for name in used if layout.cell(name).is_empty()
                 and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed))
if missing:
    raise RuntimeError(f"cells without a drawn layout: {' '.join(missing[:20])}")
left_empty = sorted(name for name in used if layout.cell(name).is_empty())
if left_empty:
    print(f"gds: left empty as allowed: {' '.join(left_empty)}")

# the top and the cells below it
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# no dates in the library and structure headers, so that the same layout
# always gives the same file
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
step(f"wrote {out}, {len(used)} kinds of cell")
