import os
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

METALS = {
    "li1": 67,
    "met1": 68,
    "met2": 69,
    "met3": 70,
    "met4": 71,
    "met5": 72,
}
CUTS = {
    "mcon": 67,
    "via": 68,
    "via2": 69,
    "via3": 70,
    "via4": 71,
}

# Metal fill goes to the kit's fill layers (cmm1 to cmm5), not to the
# drawing layers of the metals.
FILL = {
    "met1": 36,
    "met2": 41,
    "met3": 34,
    "met4": 51,
    "met5": 59,
}

DRAWING = 20
PIN = 16
LABEL = 5
CUT = 44
FILL_TYPE = 28


def layer_map():
    entries = []
    for name, number in METALS.items():
        entries.append(f"{name}.drawing : {number}/{DRAWING}")
        entries.append(f"{name}.pin : {number}/{PIN}")
        entries.append(f"{name}.label : {number}/{LABEL}")
    for name, number in CUTS.items():
        entries.append(f"{name}.drawing : {number}/{CUT}")
    for name, number in FILL.items():
        entries.append(f"{name}.FILL : {number}/{FILL_TYPE}")
    entries.append("prBoundary.boundary : 235/4")
    return pya.LayerMap.from_string("\n".join(entries))


def read_options(lef_files):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "prBoundary.boundary"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".drawing"
    config.via_geometry_datatype = CUT
    config.produce_pins = True
    config.pins_suffix = ".pin"
    config.pins_datatype = PIN
    config.produce_lef_pins = False
    config.produce_fills = True
    config.fills_suffix = ".FILL"
    config.fills_datatype = FILL_TYPE
    config.produce_labels = True
    config.labels_suffix = ".label"
    config.labels_datatype = LABEL
    config.produce_routing = True
    config.routing_suffix = ".drawing"
    config.routing_datatype = DRAWING
    config.produce_special_routing = True
    config.special_routing_suffix = ".drawing"
    config.special_routing_datatype = DRAWING
    config.via_cellname_prefix = "VIA_"
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.dbu = 0.001
    options.lefdef_config = config
    return options


def main(def_file, gds_file, top_name, lef_files, cell_gds_files):
    layout = pya.Layout()
    layout.dbu = 0.001
    layout.read(def_file, read_options(lef_files))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {top_name}")

    # Cells read from the LEF hold only their pins. Their layouts come from the
    # kit, so each is emptied before the kit's GDS is added to it.
    kit_cells = set()
    for path in cell_gds_files:
        library = pya.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.top_cells())
    masters = [cell for cell in layout.each_cell() if cell.name in kit_cells]
    for cell in masters:
        cell.clear()
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in cell_gds_files:
        layout.read(path, options)

    missing = [cell.name for cell in masters if cell.is_empty()]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # The top's pins are copied from the pin purpose to drawing, or the
    # router's wires can stop short of a pin shape that has no metal under it.
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        top.shapes(drawing).insert(top.shapes(pin))

    # The cell library brings every cell it has, used or not.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}, {layout.cells()} cells")


if __name__ == "__main__":
    pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    sram_names = [
        "sky130_sram_1kbyte_1rw1r_32x256_8",
        "sky130_sram_2kbyte_1rw1r_32x512_8",
        "sky130_sram_1kbyte_1rw1r_8x1024_8",
    ]
    lefs = [
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    ] + [os.path.join(pdk, "sky130_sram_macros", "lef", f"{name}.lef") for name in sram_names]
    gds = [os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
    gds += [os.path.join(pdk, "sky130_sram_macros", "gds", f"{name}.gds") for name in sram_names]
    for path in lefs + gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    if len(sys.argv) != 4:
        sys.exit("usage: gds.py DEF GDS TOP")
    main(sys.argv[1], sys.argv[2], sys.argv[3], lefs, gds)
