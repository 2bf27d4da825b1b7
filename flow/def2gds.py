# ----------------------------------------------------------------------------
# def2gds.py: routed DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------

import os
import re
import sys
from xml.etree import ElementTree

import pya

# ============================================================================
# Technology copy with absolute LEF paths
# ============================================================================

# The platform's .lyt names its LEF files relative to the DEF's folder, and a
# DEF streamed from elsewhere then loses its vias with only a warning.
tree = ElementTree.parse(lyt)
root = tree.getroot()
root.find("base-path").text = os.path.dirname(os.path.abspath(lyt))
lefdef = root.find("reader-options/lefdef")
for element in lefdef.findall("lef-files"):
    lefdef.remove(element)
for path in lefs.split():
    element = ElementTree.SubElement(lefdef, "lef-files")
    element.text = os.path.abspath(path)
os.makedirs(os.path.dirname(os.path.abspath(lyt_copy)), exist_ok=True)
tree.write(lyt_copy, encoding="utf-8", xml_declaration=True)

technology = pya.Technology()
technology.load(lyt_copy)
options = technology.load_layout_options

# ============================================================================
# DEF with the cells cleared
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"def2gds: no cell {top} in {def_file}")

# Cells come from their own GDS. Vias that the DEF instantiates are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds.split():
    layout.read(path)

# ============================================================================
# Top cell alone
# ============================================================================

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

allowed_empty = re.compile(empty) if empty else None
missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed_empty and allowed_empty.fullmatch(cell.name):
            print(f"def2gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

merged.write(out)
print(f"def2gds: wrote {out}, {merged.cells()} cells")
