import os
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
build = os.environ["BUILD"]
module = os.environ["MODULE"]
blocks = os.environ["BLOCKS"].split()
macros = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")
vts = ("L", "R", "SL")

# the layer map of the platform's technology, with every LEF given by its
# full path: the technology file's paths count from the DEF's folder
technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [platform + "lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vts]
lefs += [platform + "lef/" + name + ".lef" for name in macros]
lefs += [os.path.abspath(block + ".lef") for block in blocks]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(build + "/final.def", options)
top = layout.cell(module)

# cells and partitions keep only their names here and take their layout from
# the GDS files below; vias from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in vts:
    layout.read(platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % vt)


# A partition's GDS repeats the standard cells that are already loaded. Only
# its own top cell is copied, its standard cells bound to those here and its
# vias renamed after the partition, so nothing is drawn twice.
def place_block(path, name):
    source = pya.Layout()
    source.read(path)
    block = source.cell(name)
    target = layout.cell(name)
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(block.shapes(index))
    cells = {}
    for child in block.each_child_cell():
        child_name = source.cell(child).name
        if child_name in macros:
            # the kit's memories, without layout, keep their own names
            memory = layout.cell(child_name) or layout.create_cell(child_name)
            cells[child] = memory.cell_index()
        elif child_name.startswith("VIA") or layout.cell(child_name) is None:
            copy = layout.create_cell(name + "_" + child_name)
            copy.copy_tree(source.cell(child))
            cells[child] = copy.cell_index()
        else:
            cells[child] = layout.cell(child_name).cell_index()
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[array.cell_index]
        target.insert(array)


# A partition without a routed GDS stops the stream out. A trial of the top
# ahead of its partitions sets GDS_ALLOW_EMPTY_BLOCKS=1 and gets them empty.
errors = 0
allow_empty = os.environ.get("GDS_ALLOW_EMPTY_BLOCKS") == "1"
for block in blocks:
    path = os.path.dirname(block) + "/final.gds"
    name = os.path.basename(block)
    if os.path.exists(path):
        place_block(path, name)
    elif allow_empty:
        print("gds: %s left empty, %s is missing" % (name, path))
    else:
        print("gds: %s has no layout, %s is missing" % (name, path))
        errors += 1

# the kit's memories have no layout
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith(macros):
        if cell.name in [os.path.basename(block) for block in blocks]:
            continue
        print("gds: %s has no layout" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

layout.write(build + "/final.gds")
