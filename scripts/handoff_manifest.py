#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and sha256."""
import argparse
import hashlib
import sys
from pathlib import Path

NAME = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    folder = args.folder
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.relative_to(folder).as_posix() != NAME)
    if not files:
        print(f"handoff: no files in {folder}", file=sys.stderr)
        return 1

    lines = ["# sha256 bytes path"]
    for path in files:
        lines.append(f"{sha256(path)} {path.stat().st_size:>12} {path.relative_to(folder).as_posix()}")
    temporary = folder / (NAME + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.rename(folder / NAME)
    total = sum(path.stat().st_size for path in files)
    print(f"{NAME}: {len(files)} files, {total / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
