#!/usr/bin/env python3
# ============================================================================
# eco_apply.py
# Patched copy of the sources for an ECO
# ============================================================================
"""Copy the design's sources into OUT, apply the ECO's patches there, and
write OUT/design.json with every copied file named under OUT."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def relocate(path, out):
    copy = out / path
    return str(copy) if copy.exists() else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("eco_apply: the copy's folder must be relative to the project root")
    if (ROOT / out).exists():
        shutil.rmtree(ROOT / out)
    (ROOT / out).mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, ROOT / out / name,
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, ROOT / out / name)

    # Patches
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(ROOT / out),
                                 "-i", str(ROOT / patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_apply: {patch} does not apply")
        rejects = list((ROOT / out).rglob("*.rej")) + list((ROOT / out).rglob("*.orig"))
        if rejects:
            sys.exit(f"eco_apply: {patch} left {rejects[0]}")

    # Design description of the copy
    design = json.loads((ROOT / out / "design.json").read_text())
    design["files"] = [relocate(path, out) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, out) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], out)
    (ROOT / out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_apply: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
