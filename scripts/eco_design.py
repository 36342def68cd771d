#!/usr/bin/env python3
"""Write the design file of the patched copy.

The copy's own design file (the frozen design's, with the ECO's patch)
names its sources relative to the copy. This writes it again with the
copy's sources, bench and model named from the project's root, so that the
sign-off configuration of the ECO reads the patched files. The clocks,
reset, specification, flow settings and macros are kept as they are.

Usage: eco_design.py COPY_DESIGN_FILE COPY_FOLDER OUTPUT
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py COPY_DESIGN_FILE COPY_FOLDER OUTPUT")
    source, folder, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    def in_copy(path):
        moved = os.path.join(folder, path)
        if not os.path.isfile(moved):
            sys.exit(f"eco_design: {path} is not in the copy {folder}")
        return moved

    design["files"] = [in_copy(path) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
    design["model"] = in_copy(design["model"])
    for key in ("inc", "data"):
        if design["bench"].get(key):
            sys.exit(f"eco_design: the bench's {key} list is not handled")
    if design.get("inc"):
        sys.exit("eco_design: the design's inc list is not handled")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {output} with {len(design['files'])} sources from {folder}")


if __name__ == "__main__":
    main()
