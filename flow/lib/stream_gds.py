# Stream a routed DEF to GDS with the cells' own layouts
# klayout -zz -r flow/lib/stream_gds.py -rd tech_file=LYT -rd lefs="A B" -rd gds="C D" \
#     -rd def_file=DEF -rd top=NAME -rd out=GDS -rd allow_empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology names its LEF files relative to its own folder, which a
# DEF streamed from elsewhere cannot follow, so every LEF is given in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are abstracts. Empty them, keeping the vias, and read
# the real layouts over them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# A cell still empty has no layout. Only the SRAM stand-ins may be so.
allowed = re.compile(allow_empty)
missing = []
for cell in result.each_cell():
    if cell.name != top and cell.is_empty() and not cell.name.startswith("VIA_"):
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    print("stream_gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

result.write(out)
print("stream_gds: wrote %s with %d cells" % (out, result.cells()))
