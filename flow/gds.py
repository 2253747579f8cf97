import json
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
seal_offset = settings_value("seal_offset")
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal_side = die_size - 2 * edge_box
seal_cell = layout.add_pcell_variant(library, declaration.id(), {"w": "%gu" % seal_side, "l": "%gu" % seal_side})
top.insert(pya.CellInstArray(seal_cell, pya.Trans()))
seal_name = layout.cell(seal_cell).name

# METAL FILL
# Fill shapes follow the platform's fill rules (size, spacing to other fill and to drawn metal). They stay
# inside the seal ring offset and off pads, bond pads and the lower metals of the SRAMs. The notch gets fill
# too, which is not connected and keeps the global density up.
fill_rules = json.load(open(os.path.join(platform_dir, "fill.json")))["layers"]
inner = pya.Region(pya.Box(microns(seal_offset), microns(seal_offset),
                           microns(die_size - seal_offset), microns(die_size - seal_offset)))

pad_boxes = pya.Region()
sram_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name in sram_masters:
        sram_boxes.insert(instance.bbox())
    elif name == bondpad_master or re.match(r"sg13g2_(IOPad|Filler|Corner)", name):
        pad_boxes.insert(instance.bbox())
pad_boxes.merge()
sram_boxes.merge()


# The die is worked in square tiles, so that every boolean stays small.
tile_size = microns(200.0)
tiles = [pya.Box(x, y, min(x + tile_size, microns(die_size)), min(y + tile_size, microns(die_size)))
         for x in range(0, microns(die_size), tile_size) for y in range(0, microns(die_size), tile_size)]


def drawn_shapes(layer_number, datatypes, box):
    shapes = pya.Region()
    for datatype in datatypes:
        shapes += pya.Region(top.begin_shapes_rec_touching(layout.layer(layer_number, datatype), box))
    return shapes


def fill_tiles(fill_cell, footprint, free_area):
    for box in tiles:
        area = free_area(box)
        if not area.is_empty():
            top.fill_region(area, fill_cell.cell_index(), footprint, pya.Point(0, 0))


for name, rule in fill_rules.items():
    tile = rule["non-opc"]
    width, height, spacing, keepout = tile["width"][0], tile["height"][0], tile["space_to_fill"], tile["space_to_non_fill"]
    blocked = pad_boxes + sram_boxes if name in ("Metal1", "Metal2", "Metal3", "Metal4") else pad_boxes
    fill_cell = layout.create_cell("fill_" + name)
    fill_cell.shapes(layout.layer(rule["layer"], tile["datatype"])).insert(
        pya.Box(microns(spacing / 2), microns(spacing / 2),
                microns(spacing / 2 + width), microns(spacing / 2 + height)))
    footprint = pya.Box(0, 0, microns(width + spacing), microns(height + spacing))

    def free_metal(box, layer_number=rule["layer"], blocked=blocked, keepout=keepout):
        drawn = drawn_shapes(layer_number, (0, 2), box.enlarged(microns(keepout), microns(keepout)))
        return (inner & pya.Region(box)) - blocked - drawn.sized(microns(keepout))

    fill_tiles(fill_cell, footprint, free_metal)

# FRONT-END FILL
# The filler cells in the rows carry Activ and GatPoly of their own. Tiles go only where no cell, macro or
# pad stands, 1.5 um clear of them, which covers the kit's spacing to Activ, GatPoly, contacts and well
# edges. One tile holds both, GatPoly 1.1 um from Activ.
front_end_margin = microns(1.5)
front_end_cell = layout.create_cell("fill_front_end")
front_end_cell.shapes(layout.layer(1, 22)).insert(pya.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
front_end_cell.shapes(layout.layer(5, 22)).insert(pya.Box(microns(0.5), microns(5.3), microns(4.5), microns(6.7)))


def free_front_end(box):
    standing = pya.Region()
    for instance in top.each_overlapping_inst(box.enlarged(front_end_margin, front_end_margin)):
        if instance.cell.name != seal_name and not instance.cell.name.startswith("fill_"):
            standing.insert(instance.bbox().enlarged(front_end_margin, front_end_margin))
    return (inner & pya.Region(box)) - standing


fill_tiles(front_end_cell, pya.Box(0, 0, microns(5.0), microns(7.5)), free_front_end)

# DENSITY
die_area = float(microns(die_size)) ** 2
report = open(density_file, "w")
for name, layer_number in [("Activ", 1), ("GatPoly", 5)] + [(name, rule["layer"]) for name, rule in fill_rules.items()]:
    covered = 0
    for box in tiles:
        shapes = drawn_shapes(layer_number, (0, 22), box) & pya.Region(box)
        covered += shapes.merged().area()
    report.write("%-10s %5.1f%%\n" % (name, 100.0 * covered / die_area))
report.close()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
