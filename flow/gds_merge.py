# GDS of a level: the routed DEF with the cells' and macros' own layouts merged in

import fnmatch
import os
import sys
import tempfile

import pya

# The register file ships with no layout, so its cell stays empty and the
# sign-off checks take it as a black box. No other cell may stay empty.
ALLOWED_EMPTY = ["fake*"]


def fail(message):
    print("gds_merge: " + message)
    sys.exit(1)


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


lefs = [os.path.abspath(path) for path in lefs.split()]
gds_files = gds.split()
for path in [design, layers] + lefs + gds_files:
    if not os.path.isfile(path):
        fail("missing input " + path)

macro_names = set()
via_names = set()
for path in lefs:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro_names.add(words[1])
            if len(words) >= 2 and words[0] == "VIA":
                via_names.add(words[1])

# DEF with the platform's layer map
# The LEF files are given by absolute path, because relative LEF paths count
# from the DEF's folder and vias or cells would be lost without an error.
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail("the DEF holds no cell " + top)

# empty shells for the cells
# The DEF reader fills each cell with its LEF pins and obstructions. They are
# cleared so that the layout files alone give the cells' contents.
cell_names = set()
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in macro_names:
        continue
    cell.clear()
    cell_names.add(cell.name)

# merge each layout file
# A cell that an earlier file already gave is cleared in the later one, so a
# partition's copy of the library cells adds no second set of shapes.
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and not is_empty(target):
            cell.clear()
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        scratch = handle.name
    library.write(scratch)
    merge_options = pya.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    layout.read(scratch, merge_options)
    os.remove(scratch)

# cells left without a layout
missing = []
for name in sorted(cell_names):
    if is_empty(layout.cell(name)):
        if any(fnmatch.fnmatch(name, pattern) for pattern in ALLOWED_EMPTY):
            print("gds_merge: %s has no layout and stays empty" % name)
        else:
            missing.append(name)
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))

# routing vias
# The DEF reader drops a via that no LEF defines with only a warning, so the
# technology LEF's vias must be found in the layout.
routing_vias = [name for name in via_names if layout.cell("VIA_" + name) is not None]
if not routing_vias:
    fail("no via of the technology LEF under %s: the vias were not read" % top)

# drop the library cells that the design does not use
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.prune_cell(index, -1)

# no time stamps, so that a rebuild from the same database gives the same file
write_options = pya.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
layout.write(out, write_options)
print("gds_merge: wrote %s with %d cells" % (out, layout.cells()))
