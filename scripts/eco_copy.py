#!/usr/bin/env python3
"""Lays a patched copy of the sources for one release: rtl/, tb/, model/, tests/ and design.json, with the
patches of each ECO folder applied in the order given (a later release's ECO on top of the earlier ones), the
test programs written again by the patched generator, and design.json's paths moved into the copy.
Usage: eco_copy.py ECO_FOLDER [ECO_FOLDER ...] COPY_FOLDER"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "tests"]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    ecos, copy = [Path(arg) for arg in sys.argv[1:-1]], Path(sys.argv[-1])
    patches = []
    for eco in ecos:
        found = sorted(eco.glob("*.patch"))
        if not found:
            sys.exit(f"eco_copy: no patch in {eco}")
        patches += found
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(tree, copy / tree, ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy("design.json", copy / "design.json")
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"eco_copy: {patch} does not apply\n{result.stderr}")
        rejects = list(copy.rglob("*.rej"))
        if rejects:
            sys.exit(f"eco_copy: {patch} left {rejects}")

    # The programs and memory image come from the patched model and generator.
    result = subprocess.run([sys.executable, str(copy / "tests" / "gen_cases.py")], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_copy: tests/gen_cases.py failed in the copy\n{result.stdout}{result.stderr}")

    # Paths in design.json count from the project's root, so those of the copied trees gain the copy's folder.
    def moved(path):
        return str(copy / path) if path.split("/")[0] in TREES else path

    design = json.loads((copy / "design.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench reads its programs from the folder that +cases names.
    bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]
    (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(patches)} patches applied in {copy}")


if __name__ == "__main__":
    main()
