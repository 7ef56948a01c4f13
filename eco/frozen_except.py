#!/usr/bin/env python3
# Sign-off settings of the ECO database

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Sign-off settings of the ECO database")
    parser.add_argument("--changes", nargs="+", required=True, help="change lists of the ECO stages")
    parser.add_argument("--feed-points", required=True, help="feed point lines of the ECO database")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Take the start cells that the ECO removed or moved
    names = []
    for path in arguments.changes:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] in ("removed", "moved") and fields[1] not in names:
                names.append(fields[1])

    # Take the feed points, which must name both rails
    sources = [line for line in Path(arguments.feed_points).read_text().splitlines() if line.startswith("sources.")]
    if sorted(line.split()[0] for line in sources) != ["sources.VDD", "sources.VSS"]:
        print(f"frozen_except: ERROR {arguments.feed_points} lacks the feed points of VDD and VSS")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("# Written by eco/frozen_except.py from the ECO's change lists and feed points\n\n")
        handle.write("[power]\n")
        handle.write("\n".join(sources) + "\n\n")
        handle.write("[frozen]\n")
        handle.write("except = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
    print(f"frozen_except: {len(names)} start cells removed or moved, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
