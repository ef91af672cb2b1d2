#!/usr/bin/env python3
# Usage: source.py COPY_DIR OUT.json PATCH... (patched copy of the tree and its design.json)
import json
import os
import shutil
import subprocess
import sys

LEFT_OUT = {"build", ".git", "eco", "runs", "views", "README.md"}


def main():
    copy_dir, target = sys.argv[1:3]
    patches = sys.argv[3:]
    root = os.getcwd()
    if os.path.exists(copy_dir):
        shutil.rmtree(copy_dir)
    os.makedirs(copy_dir)
    for name in sorted(os.listdir(root)):
        if name in LEFT_OUT:
            continue
        source = os.path.join(root, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(copy_dir, name), symlinks=True)
        else:
            shutil.copy2(source, os.path.join(copy_dir, name))

    for patch in patches:
        if os.path.getsize(patch) == 0:
            continue
        with open(patch) as text:
            result = subprocess.run(["patch", "-s", "-p1", "-d", copy_dir, "--no-backup-if-mismatch"], stdin=text)
        if result.returncode != 0:
            raise SystemExit(f"{patch} does not apply")

    # The copy's design.json with its paths from the project's root.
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
