# klayout -zz -rd in_def=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEFS" -rd gds="GDS FILES" -rd blocks="NAMES" -r flow/stream_gds.py
import os
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# the kit's cells and the blocks' layouts replace the abstracts from their LEF
filled = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

placed = {instance.cell.name for instance in top.each_inst()}
missing = sorted(name for name in placed if (name.startswith("sky130_") or name in blocks.split()) and name not in filled)
if missing:
    print("stream_gds: no layout for " + " ".join(missing[:10]))
    sys.exit(1)

# pins go on the drawing datatype too, so that a parent's wires reach them
for info in list(layout.layer_infos()):
    if info.datatype == 16:
        drawing = layout.layer(info.layer, 20)
        top.shapes(drawing).insert(top.shapes(layout.layer(info)))

# no time stamps, so that a rebuild of the same layout gives the same file,
# which the top's sign-off compares with the partition's signed-off GDS
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("stream_gds: %d cells from %d files into %s" % (len(filled), len(gds.split()), out))
