#!/usr/bin/env python3
"""Write runs/signoff.csv, the figures that the sign-off command records, from its reports."""
import argparse
import json
import sys


def recorded_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    name = report["name"]
    figures = report["figures"]
    wanted = set()
    for check in report["checks"].values():
        for figure, entry in (check.get("figures") or {}).items():
            if isinstance(entry, dict) and entry.get("recorded"):
                wanted.add(figure)
    missing = sorted(f for f in wanted if f not in figures)
    if not wanted or missing:
        raise ValueError("%s: %s" % (path, "no recorded figure" if not wanted else "recorded but absent: " + " ".join(missing)))
    return name, {figure: figures[figure] for figure in wanted}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of a whole sign-off run, one a level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    try:
        for path in args.reports:
            name, figures = recorded_figures(path)
            rows += [(name, figure, value) for figure, value in figures.items()]
    except (OSError, KeyError, ValueError) as error:
        print("SIGNOFF RECORD ERROR %s" % error)
        return 2

    with open(args.out, "w") as handle:
        handle.write("name,figure,value\n")
        for name, figure, value in sorted(rows):
            handle.write("%s,%s,%s\n" % (name, figure, "%g" % value if isinstance(value, float) else value))
    print("wrote %s: %d figures of %s" % (args.out, len(rows), " ".join(sorted({r[0] for r in rows}))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
