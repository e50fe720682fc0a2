# ============================================================================
# layout_picture.py : PNG of a placed database, rendered by KLayout
# ============================================================================

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# Drawn layers, the uppermost first: (layer, color)
STYLES = {
    "pins":      (5, 0xffff00),
    "macros":    (4, 0xb0b0b0),
    "keep-outs": (3, 0x802020),
    "taps":      (2, 0x30a030),
    "cells":     (1, 0x3060c0),
}


DUMP_TCL = r"""
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]
proc put {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
put $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put $out macros [$inst getBBox]
  } elseif {[string match TAPCELL* [$master getName]]} {
    put $out taps [$inst getBBox]
  } else {
    put $out cells [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  put $out keep-outs [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { put $out pins $box }
  }
}
close $out
"""


# The picture is drawn from boxes: one per instance, blockage and pin, so that
# neither rails nor cell contents hide the placement.
def read_boxes(database):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        result = os.path.join(work, "boxes.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, PICTURE_DB=os.path.abspath(database), PICTURE_TXT=result)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                             env=env, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.isfile(result):
            raise RuntimeError("openroad could not read %s:\n%s" % (database, run.stdout[-2000:]))
        with open(result) as handle:
            return [(kind, [int(value) for value in values])
                    for kind, *values in (line.split() for line in handle)]


def build_layout(boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("placement")
    layers = {name: layout.layer(number, 0) for name, (number, color) in STYLES.items()}
    regions = {name: db.Region() for name in STYLES}
    for kind, (x1, y1, x2, y2) in boxes:
        if kind in regions:
            regions[kind].insert(db.Box(x1, y1, x2, y2))
    # A keep-out is drawn only where it reaches beyond its macro.
    regions["keep-outs"] -= regions["macros"]
    for name, region in regions.items():
        cell.shapes(layers[name]).insert(region)
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layout, cell = build_layout(read_boxes(args.database))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = cell

    for name, (number, color) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)

    box = cell.dbbox().enlarged(2.0, 2.0)
    height = int(args.width * box.height() / box.width())
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.png_file, args.width, height)
    print("layout_picture: wrote %s (%d x %d)" % (args.png_file, args.width, height))


if __name__ == "__main__":
    main()
