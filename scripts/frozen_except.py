#!/usr/bin/env python3
"""The [frozen] except list of an ECO's sign-off configuration"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Removed cells, written by scripts/frozen_except.py from the ECO stage's record"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with a [frozen] table")
    parser.add_argument("--record", required=True, help="the ECO stage's record folder")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the configuration lists exactly the removed cells")
    args = parser.parse_args()

    record = Path(args.record)
    gone = record / "gone.txt"
    expected = [record / "removed_logic.txt", record / "removed_fill.txt"]
    for path in [gone] + expected:
        if not path.is_file():
            print(f"frozen_except: error: no {path}; run the ECO stage first", file=sys.stderr)
            return 1
    names = sorted(filter(None, gone.read_text().split("\n")))
    allowed = set()
    for path in expected:
        allowed.update(filter(None, path.read_text().split("\n")))
    stray = [name for name in names if name not in allowed]
    if stray:
        print(f"frozen_except: error: {len(stray)} removed cells are neither old logic nor fill: {stray[:5]}",
              file=sys.stderr)
        return 1

    # Rewrite or compare the block between the markers
    config = Path(args.config)
    text = config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        print(f"frozen_except: error: {config} has no block between the markers", file=sys.stderr)
        return 1
    # The placement check leaves fill out, so only the old logic is listed
    fill = [name for name in names if name.startswith("FILLER_")]
    names = [name for name in names if not name.startswith("FILLER_")]
    block = [BEGIN, f"# {len(names)} cells of old logic; the {len(fill)} fill cells taken out are not listed",
             "except = ["]
    block += ['  "' + name.replace("\\", "\\\\") + '",' for name in names]
    block += ["]", END]
    new_text = pattern.sub(lambda match: "\n".join(block) + "\n", text)
    if args.check:
        if new_text != text:
            print(f"frozen_except: error: {config} does not list the {len(names)} removed cells of "
                  f"{gone}; run scripts/frozen_except.py without --check", file=sys.stderr)
            return 1
        print(f"frozen_except: {config} lists the {len(names)} removed cells of logic")
        return 0
    config.write_text(new_text)
    print(f"frozen_except: wrote {len(names)} removed cells of logic into {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
