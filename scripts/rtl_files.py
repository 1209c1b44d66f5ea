#!/usr/bin/env python3
"""Lists the RTL files under a top module, one module per file rtl/NAME.v, top first."""

import argparse
import os
import re
import sys


def body(path):
    with open(path, encoding="utf-8") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stop", action="append", default=[], help="a module listed without what it holds")
    args = parser.parse_args()

    modules = {name[:-2] for name in os.listdir(args.rtl) if name.endswith(".v")}
    if args.top not in modules:
        print(f"rtl_files: no {args.rtl}/{args.top}.v", file=sys.stderr)
        return 2

    order = []
    pending = [args.top]
    while pending:
        module = pending.pop(0)
        if module in order:
            continue
        order.append(module)
        if module in args.stop:
            continue
        text = body(os.path.join(args.rtl, module + ".v"))
        if not re.search(rf"\bmodule\s+{module}\b", text):
            print(f"rtl_files: {args.rtl}/{module}.v does not declare {module}", file=sys.stderr)
            return 2
        for word in re.findall(r"\b[A-Za-z_]\w*\b", text):
            if word in modules and word != module and word not in order and word not in pending:
                pending.append(word)

    print(" ".join(os.path.join(args.rtl, module + ".v") for module in order))
    return 0


if __name__ == "__main__":
    sys.exit(main())
