#!/usr/bin/env python3
"""Picture of a level's GDS, every layer with the default colours, for the README."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    box = view.cellview(view.active_cellview_index).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.out, args.width, height)
    print("picture: %s, %d x %d px" % (args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
