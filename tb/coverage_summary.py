#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
KINDS = {"v_line": "line", "v_branch": "branch"}


class Unreadable(Exception):
    pass


def parse_key(key):
    fields = {}
    for item in key.split("\x01"):
        if not item:
            continue
        name, _, value = item.partition("\x02")
        fields[name] = value
    return fields


def read_points(path, rtl_dir):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise Unreadable(f"{path}: not a coverage file")
    points = {}
    for number, text in enumerate(lines[1:], 2):
        if not text.startswith("C '"):
            raise Unreadable(f"{path}:{number}: unparsed line")
        key, _, count = text[3:].rpartition("' ")
        if not count.isdigit():
            raise Unreadable(f"{path}:{number}: unparsed count")
        fields = parse_key(key)
        page = fields.get("page", "")
        kind, _, module = page.partition("/")
        if "f" not in fields or "l" not in fields or not module:
            raise Unreadable(f"{path}:{number}: point without file, line or module")
        if kind not in KINDS:
            continue
        source = Path(fields["f"]).resolve()
        if source.parent != rtl_dir:
            continue

        # Every RTL file holds one module. Its instances and parameter variants share their points.
        where = (source.stem, kind, source.name, int(fields["l"]), fields.get("n", ""), fields.get("o", ""))
        points[where] = points.get(where, 0) + int(count)
    return points


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL by module.")
    parser.add_argument("coverage", type=Path)
    parser.add_argument("rtl", type=Path)
    parser.add_argument("--uncovered", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        points = read_points(arguments.coverage, arguments.rtl.resolve())
    except (OSError, Unreadable) as error:
        print(f"coverage_summary: {error}", file=sys.stderr)
        return 1
    if not points:
        print(f"coverage_summary: no line or branch points of {arguments.rtl} in {arguments.coverage}",
              file=sys.stderr)
        return 1

    hit = defaultdict(int)
    total = defaultdict(int)
    missed = defaultdict(list)
    for (module, kind, source, line, column, comment), count in sorted(points.items()):
        total[module, kind] += 1
        if count > 0:
            hit[module, kind] += 1
        else:
            missed[module].append(f"{source}:{line}:{column} {KINDS[kind]} {comment}")

    modules = sorted({module for module, _ in total})
    rows = []
    for module in modules + ["total"]:
        row = [module]
        for kind in KINDS:
            if module == "total":
                got = sum(hit[m, kind] for m in modules)
                out_of = sum(total[m, kind] for m in modules)
            else:
                got, out_of = hit[module, kind], total[module, kind]
            share = 100.0 * got / out_of if out_of else 100.0
            row.append(f"{got}/{out_of}")
            row.append(f"{share:.1f}")
        rows.append(row)

    print(f"{'module':<22}{'lines':>12}{'%':>7}{'branches':>12}{'%':>7}")
    for row in rows:
        print(f"{row[0]:<22}{row[1]:>12}{row[2]:>7}{row[3]:>12}{row[4]:>7}")

    with arguments.uncovered.open("w") as out:
        for module in modules:
            for entry in missed[module]:
                out.write(f"{module} {entry}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
