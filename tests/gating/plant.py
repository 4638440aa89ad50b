#!/usr/bin/env python3
"""Writes the design's RTL with one planted fault, and its file list, into a build folder."""

import argparse
import json
import shutil
import subprocess
from pathlib import Path

FAULTS = Path(__file__).resolve().parent / "faults"
ROOT = FAULTS.parent.parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="name of a patch in tests/gating/faults")
    parser.add_argument("--design", default="design_1600.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = FAULTS / f"{args.name}.patch"
    if not patch.is_file():
        raise SystemExit(f"no patch {args.name}.patch in {FAULTS}")

    out = Path(args.out)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    files = json.loads((ROOT / args.design).read_text())["files"]
    for path in files:
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / path, target)

    # a patch that does not apply exactly stops the run
    subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "--quiet", "-d", str(out),
                    "-i", str(patch)], check=True)

    (out / "rtl.f").write_text("".join(f"{out / path}\n" for path in files))
    print(f"plant: {args.name} on {args.design} in {out}")


if __name__ == "__main__":
    main()
