"""PNG of a layout of level qae, for the README (run under openroad -python)."""

import argparse
import os

import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--resolution", type=float, default=0.26, help="microns per pixel")
args = parser.parse_args()

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x28", "fakeram_256x128", "fakeram7_256x34"]
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in macros]

tech = openroad.Tech()
for lef in lefs:
    tech.readLef(os.path.join(lef_dir, lef))
design = openroad.Design(tech)
design.readDef(args.def_file)

# Cells and macros read best without the supply nets and instance names. Cells under about one
# pixel are not drawn, which sets the resolution.
hidden = ("Nets/Power", "Nets/Ground", "Misc/Instances/Names")
options = " ".join(f"-display_option {{{{{control}}} false}}" for control in hidden)
design.evalTclString(f"save_image -resolution {args.resolution} {options} {args.out}")
