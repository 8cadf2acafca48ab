#!/usr/bin/env python3
"""Copy the sources of the released design, apply a change patch to the copy, and point the
copy's design.json at it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "tests", "doc", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch for patch -p1, relative to the root")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the root")
    args = parser.parse_args()

    out = ROOT / args.out
    patch = ROOT / args.patch
    if not patch.is_file():
        sys.exit(f"eco copy: no patch {args.patch}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / name)

    # A hunk that does not apply stops the build, and no .orig or .rej file is left behind
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "--reject-file=-", "-d", str(out), "-i", str(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"eco copy: {args.patch} does not apply")

    # Paths in the copy's design.json lead into the copy, and the bench reads the copy's cases
    prefix = args.out.rstrip("/") + "/"
    design = json.loads((out / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["model"] = prefix + design["model"]
    design["spec"] = prefix + design["spec"]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    cases = prefix + "tests/cases"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
