#!/usr/bin/env python3
# Usage: design_json.py COPY_DIR OUT.json (the copy's design.json with paths from the project's root)
import json
import os
import sys


def main():
    copy_dir, target = sys.argv[1:3]
    design = json.load(open(os.path.join(copy_dir, "design.json")))

    def under(path):
        return os.path.join(copy_dir, path)

    design["files"] = [under(p) for p in design["files"]]
    design["inc"] = [under(p) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [under(p) for p in bench["files"]]
    bench["inc"] = [under(p) for p in bench["inc"]]
    bench["data"] = [under(p) for p in bench["data"]]
    design["spec"] = under(design["spec"])
    design["model"] = under(design["model"])
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
