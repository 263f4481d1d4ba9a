#!/usr/bin/env python3
"""MANIFEST.txt of the hand-off folder: every file with its sha256, the commit and the make target that made it."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

# Path inside the hand-off folder to the make target that made the file; LEVEL is the path's first folder
MAKERS = (
    (r"^flat/", "check-flat"),
    (r"^[^/]+/clock/", "check-clock-LEVEL"),
    (r"\.gds$", "gds-LEVEL"),
    (r"\.(lef|lib)$", "views-LEVEL"),
    (r"\.(v|spef)$", "final-LEVEL"),
    (r"\.pins\.rst$", "handoff-LEVEL"),
    (r"\.sdc$", "source"),
)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def maker(path):
    for pattern, target in MAKERS:
        if re.search(pattern, path):
            return target.replace("LEVEL", path.split("/")[0])
    raise ValueError(f"no maker known for {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    options = parser.parse_args()

    try:
        revision = commit()
        files = []
        for root, _, names in os.walk(options.folder):
            for name in names:
                path = os.path.relpath(os.path.join(root, name), options.folder)
                if path != "MANIFEST.txt":
                    files.append(path)
        if not files:
            raise ValueError(f"{options.folder} holds no files")
        lines = ["# sha256, commit, make target that made the file (source for a committed file), file"]
        for path in sorted(files):
            lines.append(f"{sha256(os.path.join(options.folder, path))}  {revision}  {maker(path)}  {path}")
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"MANIFEST FAIL: {error}")
        return 1

    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"MANIFEST {len(files)} files of {revision} in {options.folder}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
