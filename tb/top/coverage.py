#!/usr/bin/env python3
import argparse
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TARGET = 90.0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from the top-level runs, "
                                                 f"failing below {TARGET:.0f} %.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("build", type=Path, nargs="?", help="folder holding CASE/coverage.dat, merged here")
    source.add_argument("--info", type=Path, help="merged coverage.info of an earlier run, judged again")
    args = parser.parse_args(argv)

    if args.info is not None:
        info = args.info
        if not info.is_file():
            print(f"coverage: {info} not found")
            return 1
    else:
        data = sorted(args.build.glob("*/coverage.dat"))
        if not data:
            print("coverage: no coverage.dat found, build with --coverage")
            return 1
        info = args.build / "coverage.info"
        subprocess.run(["verilator_coverage", "--write-info", str(info), *map(str, data)], check=True)

    lines = defaultdict(dict)
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))

    total = covered = 0
    print(f"{'file':40s} {'lines':>6s} {'hit':>6s} {'%':>6s}")
    for path in sorted(lines):
        if "/rtl/" not in path and not path.startswith("rtl/"):
            continue
        hits = sum(1 for count in lines[path].values() if count > 0)
        total += len(lines[path])
        covered += hits
        name = path[path.index("rtl/"):]
        print(f"{name:40s} {len(lines[path]):6d} {hits:6d} {100.0 * hits / len(lines[path]):6.1f}")
    if total == 0:
        print("coverage: no RTL line in the coverage data")
        return 1
    share = 100.0 * covered / total
    print(f"{'RTL total':40s} {total:6d} {covered:6d} {share:6.1f}  (release target {TARGET:.0f} %)")
    if share < TARGET:
        print(f"coverage: FAIL, {share:.1f} % of the RTL's lines is below the release target of {TARGET:.0f} %")
        return 1
    print("coverage: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
