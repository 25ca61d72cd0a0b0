# ============================================================================
# gds_merge.py
# Final DEF streamed to GDS with the cells' layouts
# ============================================================================

# klayout -zz -r flow/gds_merge.py -rd def_path=DEF -rd out=GDS -rd platform=DIR

import glob
import os
import re
import sys

import pya

# The register file ships no layout; its cell stays empty in the stream
EMPTY_ALLOWED = re.compile(r"^fake")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
    )
]

layout = pya.Layout()
layout.read(def_path, options)

# Cell layouts, by name
sources = {}
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell))

# Every cell of the LEF libraries takes its layout; vias stay as streamed
macros = set()
for path in options.lefdef_config.lef_files[1:]:
    macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    if cell.name in sources:
        cell.clear()
        cell.copy_tree(sources[cell.name][1])
    elif EMPTY_ALLOWED.match(cell.name):
        cell.clear()
    else:
        missing.append(cell.name)

if missing:
    sys.stderr.write(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}\n")
    sys.exit(1)

layout.write(out)
print(f"gds_merge: {out}, {sum(1 for _ in layout.each_cell())} cells")
