import hashlib
import os
import sys

import klayout.db as db

definition, output, top = sys.argv[1], sys.argv[2], sys.argv[3]
lefs = os.environ["GDS_LEFS"].split()
sources = os.environ["GDS_SOURCES"].split()
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

# INPUTS
# The levels check of sign-off knows a partition by its GDS's hash, so a GDS is written again only when the content
# of an input changes, and a rewrite from the same inputs gives the same bytes.
digest = hashlib.sha256()
for path in [definition, os.environ["GDS_TECHNOLOGY"], __file__] + lefs + sources:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
inputs_file = output + ".inputs"
if os.path.exists(output) and os.path.exists(inputs_file):
    with open(inputs_file) as handle:
        if handle.read().strip() == digest.hexdigest():
            os.utime(output)
            print(f"gds: inputs of {output} unchanged, kept")
            sys.exit(0)

# READ
# The kit's technology file gives the layer map; its LEF paths would count from the DEF's folder, so they are replaced.
technology = db.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)

# MERGE
# Every cell but the top and the vias is emptied, then filled from the cell libraries and the partitions' own GDS.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for source in sources:
    layout.read(source)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allowed_empty):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:10]))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output + ".partial", options)
os.replace(output + ".partial", output)
with open(inputs_file, "w") as handle:
    handle.write(digest.hexdigest() + "\n")
print(f"gds: wrote {output} with {layout.cells()} cells")
