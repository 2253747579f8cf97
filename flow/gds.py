import os
import re
import sys

import pya

# Run by the layout make include in KLayout's batch mode with the kit's technology loaded (klayout -n sg13g2
# -zz), so that the seal ring PCell library is found. Every input comes in as a -rd variable.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def settings_value(name):
    text = open(settings_file).read()
    match = re.search(r"^set %s ([0-9.]+)" % name, text, re.MULTILINE)
    return float(match.group(1))


def settings_list(name):
    text = open(settings_file).read()
    match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.MULTILINE)
    return match.group(1).split()


def microns(value):
    return int(round(value * 1000))


# MERGE
sram_masters = settings_list("sram_masters")
bondpad_master = re.search(r"^set bondpad_master (\S+)", open(settings_file).read(), re.MULTILINE).group(1)

config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = [os.path.join(platform_dir, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", bondpad_master + ".lef")]
config.lef_files += [os.path.join(sram_dir, "lef", master + ".lef") for master in sram_masters]
config.macro_layout_files = [os.path.join(platform_dir, "gds", name) for name in
                             ("sg13g2_stdcell.gds", "sg13g2_io.gds", bondpad_master + ".gds")]
config.macro_layout_files += [os.path.join(sram_dir, "gds", master + ".gds") for master in sram_masters]
config.read_lef_with_def = False
config.produce_lef_pins = True
config.lef_pins_datatype = 2
config.produce_lef_labels = True
config.lef_labels_datatype = 1

options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.top_cell()

# Every cell that the top places must have come with its layout. One without would stream with only a
# warning and fail the decks later. Cells inside the SRAMs may be empty placeholders.
masters = {instance.cell.name: instance.cell for instance in top.each_inst()}
empty = sorted(name for name, cell in masters.items() if cell.bbox().empty())
if empty:
    print("cells without layout: " + " ".join(empty[:20]))
    sys.exit(1)

# SEAL RING
die_size = settings_value("die_size")
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_side = die_size - 2 * edge_box
seal_cell = layout.add_pcell_variant(library, declaration.id(), {"w": "%gu" % seal_side, "l": "%gu" % seal_side})
top.insert(pya.CellInstArray(seal_cell, pya.Trans()))

# FILL AREAS
# Fill stays inside the seal ring and off bond pads and I/O cells, and metal fill off the lower metals of the
# SRAMs. The notch gets fill too, which is not connected.
seal_hole = pya.Region(layout.cell(seal_cell).begin_shapes_rec(layout.layer(39, 0))).merged().holes()

front_end_margin = microns(1.0)
pad_boxes = pya.Region()
sram_boxes = pya.Region()
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in sram_masters:
        sram_boxes.insert(instance.bbox())
    elif name == bondpad_master or re.match(r"sg13g2_(IOPad|Filler|Corner)", name):
        pad_boxes.insert(instance.bbox())
    if instance.cell_index != seal_cell:
        outlines.insert(instance.bbox().enlarged(front_end_margin, front_end_margin))
pad_boxes.merge()
sram_boxes.merge()

# FRONT-END FILL
# Filler cells in the rows carry Activ and GatPoly of their own, so fill goes only where no cell, macro or
# pad stands. It keeps 1 um from any outline, and its shapes sit 0.5 um or more inside their 5 um footprint,
# which covers the kit's spacing to Activ, GatPoly, contacts, implants and well edges. GatPoly crosses the
# Activ square in two strips that reach 0.3 um past its edges, as a gate does.
front_end_cell = layout.create_cell("fill_front_end")
front_end_cell.shapes(layout.layer(1, 22)).insert(pya.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
for bottom in (1.1, 3.0):
    front_end_cell.shapes(layout.layer(5, 22)).insert(
        pya.Box(microns(0.5), microns(bottom), microns(4.5), microns(bottom + 0.9)))

front_end_free = seal_hole.sized(-front_end_margin) - outlines
top.fill_region_multi(front_end_free, front_end_cell.cell_index(), pya.Box(0, 0, microns(5.0), microns(5.0)),
                      pya.Vector(microns(5.0), 0), pya.Vector(0, microns(5.0)), pya.Vector(0, 0), pya.Region(),
                      pya.Box())

# METAL FILL
# Each metal is filled in stages, from the largest shape down, and each stage fills what the one before left
# over, so that fill also reaches between the wires of the routed core. The kit allows 0.42 um from fill to
# drawn metal. We keep 0.5 um on Metal1 to Metal5, to add less coupling to the signal wires, and the
# platform's 4.9 um on the top metals.
metal_fill = [  # name, layer, space to drawn metal, stages of (width, height, space to other fill)
    ("Metal1", 8, 0.5, [(5.0, 2.0, 1.2), (2.0, 1.2, 0.8), (1.0, 1.0, 0.6)]),
    ("Metal2", 10, 0.5, [(4.0, 4.0, 1.0), (2.0, 4.0, 0.8), (1.2, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    ("Metal3", 30, 0.5, [(5.0, 2.0, 1.2), (2.0, 1.2, 0.8), (1.0, 1.0, 0.6)]),
    ("Metal4", 50, 0.5, [(2.0, 5.0, 1.2), (1.2, 2.0, 0.8), (1.0, 1.0, 0.6)]),
    ("Metal5", 67, 0.5, [(5.0, 2.0, 1.2), (2.0, 1.2, 0.8), (1.0, 1.0, 0.6)]),
    ("TopMetal1", 126, 4.9, [(10.0, 5.0, 3.0)]),
    ("TopMetal2", 134, 4.9, [(5.0, 10.0, 3.0)]),
]


# The free area is worked out in tiles on four threads, and the tiles are then filled one by one.
class TileRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, column, row, tile, region, dbu, clip):
        self.regions.append(region.dup())


def tiling():
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = 4
    processor.frame = top.dbbox()
    processor.tile_size(200.0, 200.0)
    return processor


def free_tiles(layer_number, blocked, keepout):
    processor = tiling()
    processor.tile_border(10.0, 10.0)
    processor.input("drawn", layout, top.cell_index(), layout.layer(layer_number, 0))
    processor.input("pins", layout, top.cell_index(), layout.layer(layer_number, 2))
    processor.input("inner", seal_hole)
    processor.input("blocked", blocked)
    processor.var("keepout", microns(keepout))
    receiver = TileRegions()
    processor.output("free", receiver)
    processor.queue("_output(free, ((inner & _tile) - blocked) - (drawn + pins).sized(keepout))")
    processor.execute("free area")
    return receiver.regions


# Each shape sits in the middle of its footprint, so that footprints side by side keep the fill space. The
# free area is cut back by the space to drawn metal less the smallest half space.
for name, layer_number, keepout, shapes in metal_fill:
    stages = []
    for width, height, space in shapes:
        fill_cell = layout.create_cell("fill_%s_%gx%g" % (name, width, height))
        fill_cell.shapes(layout.layer(layer_number, 22)).insert(
            pya.Box(microns(space / 2), microns(space / 2), microns(space / 2 + width), microns(space / 2 + height)))
        stages.append((fill_cell, pya.Box(0, 0, microns(width + space), microns(height + space))))
    blocked = pad_boxes + sram_boxes if layer_number in (8, 10, 30, 50) else pad_boxes
    smallest_space = min(space for _, _, space in shapes)
    for free in free_tiles(layer_number, blocked, keepout - smallest_space / 2):
        for fill_cell, footprint in stages:
            left = pya.Region()
            top.fill_region_multi(free, fill_cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                  pya.Vector(0, footprint.height()), pya.Vector(0, 0), left, pya.Box())
            free = left

# DENSITY
# Layers are counted as the kit's density deck counts them, with fill and with the Activ mask.
class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0

    def put(self, column, row, tile, area, dbu, clip):
        self.area += area


density_layers = [("Activ", 1, (0, 20, 22)), ("GatPoly", 5, (0, 22))]
density_layers += [(name, layer_number, (0, 22)) for name, layer_number, _, _ in metal_fill]
report = open(density_file, "w")
for name, layer_number, datatypes in density_layers:
    processor = tiling()
    for datatype in datatypes:
        processor.input("layer%d" % datatype, layout, top.cell_index(), layout.layer(layer_number, datatype))
    total = AreaSum()
    processor.output("total", total)
    shapes = " + ".join("layer%d" % datatype for datatype in datatypes)
    processor.queue("_output(total, to_f(((%s).merged & _tile).area))" % shapes)
    processor.execute("density")
    report.write("%-10s %5.1f%%\n" % (name, 100.0 * total.area / top.bbox().area()))
report.close()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
