# GDS of the routed block: the DEF streamed with the platform's layer map, cells taken from the kit's GDS
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every LEF is given in full
lef = os.path.join(platform, "lef")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef")]

# Cells come from the kit's GDS. The SRAMs have none and stay empty, as black boxes.
gds = os.path.join(platform, "gds")
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = [os.path.join(gds, "asap7sc7p5t_28_%s_220121a.gds" % flavour)
                                            for flavour in ("L", "R", "SL")]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# KLayout's deck reads metal on datatype 0 alone, so the block's pin shapes are copied there
for metal in range(1, 10):
    pin = layout.find_layer(metal * 10 if metal > 1 else 19, 251)
    drawn = layout.find_layer(metal * 10 if metal > 1 else 19, 0)
    if pin is None or drawn is None:
        continue
    top.shapes(drawn).insert(top.shapes(pin))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print("gds: top %s, %d cells, empty: %s" % (top.name, layout.cells(), " ".join(sorted(empty))))
layout.write(gds_file)
