# Layout picture of a placed level
#
# Usage: $PYTHON_EXE scripts/layout_picture.py DATABASE.odb LEF_FOLDER... OUTPUT.png

import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database = sys.argv[1]
view_folders = sys.argv[2:-1]
output = sys.argv[-1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# export the placement as DEF
work = tempfile.mkdtemp()
def_file = os.path.join(work, "placed.def")
script = os.path.join(work, "export.tcl")
with open(script, "w") as handle:
    handle.write("read_db %s\nwrite_def %s\nexit\n" % (database, def_file))
print("layout_picture: exporting %s" % database)
subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# gather the technology, cell, SRAM and partition views
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeregfile_64x64.lef"), os.path.join(platform, "fakeram7_256x32.lef")]
for folder in view_folders:
    lefs += sorted(glob.glob(os.path.join(folder, "*.lef")))

# draw the top cell only, without text
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier_levels = 1
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(output, 1400, 260)
print("layout_picture: wrote %s" % output)
