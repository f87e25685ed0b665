# ------------------------------------------------------------------
# picture.py       Layout picture of one stage's DEF
# ------------------------------------------------------------------

import os

import pya

platform = os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", name) for name in lefs] + os.environ.get("PICTURE_LEFS", "").split()
config.produce_special_routing = False
# Cell outlines would cover the die in one fill; the cells show by their
# pins and the routing above them.
config.produce_cell_outlines = False
config.produce_regions = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# PICTURE_HIDE names layers to leave out, with their pin, label and
# obstruction purposes (such as M1 V1 M2, which fill a partition's
# picture at this scale).
hidden = os.environ.get("PICTURE_HIDE", "").split()
layout = view.active_cellview().layout()
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    if node.layer_index() >= 0:
        name = layout.get_info(node.layer_index()).name
        if name.split(".")[0] in hidden:
            node.visible = False
    it.next()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(100, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
