"""Stream out a level's DEF as GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def def_masters(def_file):
    masters = set()
    with open(def_file) as lines:
        inside = False
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file holding cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell that may stay a LEF view")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Relative LEF paths would count from the DEF's folder.
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # Every master that the DEF places must have come from a GDS, or be allowed empty.
    layouts = set()
    for name in args.gds:
        source = db.Layout()
        source.read(name)
        layouts.update(cell.name for cell in source.each_cell())
    missing = set()
    for master in def_masters(args.def_file):
        if master not in layouts and not any(fnmatch.fnmatchcase(master, p) for p in args.allow_empty):
            missing.add(master)
    if missing:
        print("merge_gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Without dates in the library and cell headers, the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print("merge_gds: %s with %d cells written" % (args.gds_file, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
