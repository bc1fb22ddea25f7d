#!/usr/bin/env python3
"""Source dates by content, for make"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

# The build folder often outlives its checkout: a new checkout gives every
# file today's date, and make would then rebuild every stage. Each tracked
# file whose content equals the content recorded at an earlier run takes the
# date recorded with it, so that make redoes a stage only when the content of
# an input changed.


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", default="build/source_dates.json")
    parser.add_argument("--seed-commit", help="record the files of this commit, at the oldest build date")
    args = parser.parse_args()

    root = Path(subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                               check=True).stdout.strip())
    os.chdir(root)
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True, check=True).stdout
    files = [Path(name) for name in files.split("\0") if name]
    record_path = Path(args.record)
    record = json.loads(record_path.read_text()) if record_path.exists() else {}

    # Seed the record from a commit whose files built the folder
    if args.seed_commit:
        seeded = 0
        names = subprocess.run(["git", "ls-tree", "-r", "-z", "--name-only", args.seed_commit],
                               capture_output=True, text=True, check=True).stdout
        date = 0
        for name in filter(None, names.split("\0")):
            content = subprocess.run(["git", "show", f"{args.seed_commit}:{name}"], capture_output=True,
                                     check=True).stdout
            record[name] = {"sha256": hashlib.sha256(content).hexdigest(), "mtime": date}
            seeded += 1
        print(f"source_dates: {seeded} files of {args.seed_commit} recorded at the epoch")

    # Give unchanged files their recorded dates, and record the others
    restored = 0
    changed = 0
    for path in files:
        if not path.is_file() or path.is_symlink():
            continue
        name = str(path)
        content = digest(path)
        entry = record.get(name)
        if entry and entry["sha256"] == content:
            os.utime(path, (entry["mtime"], entry["mtime"]))
            restored += 1
        else:
            record[name] = {"sha256": content, "mtime": path.stat().st_mtime}
            changed += 1
    record_path.parent.mkdir(parents=True, exist_ok=True)
    record_path.write_text(json.dumps(record, indent=0, sort_keys=True) + "\n")
    print(f"source_dates: {restored} files keep their recorded dates, {changed} new or changed")


if __name__ == "__main__":
    sys.exit(main())
