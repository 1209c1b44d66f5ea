#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


class Unreadable(Exception):
    pass


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def read_record(path):
    entries = []
    names = set()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            found = LINE.match(line)
            if not found:
                raise Unreadable(f"{path} line {number}: unparsed line: {line[:60]}")
            name = found.group(2)
            if name.startswith("/") or ".." in name.split("/"):
                raise Unreadable(f"{path} line {number}: {name} is not a path inside the build")
            if name in names:
                raise Unreadable(f"{path} line {number}: {name} is listed twice")
            names.add(name)
            entries.append((found.group(1), name))
    if not entries:
        raise Unreadable(f"{path} lists no file")
    return entries


def check(arguments):
    try:
        entries = read_record(arguments.record)
        missing = [name for _, name in entries if not os.path.isfile(os.path.join(arguments.dir, name))]
        if missing:
            raise Unreadable("%d recorded files not in %s: %s" % (len(missing), arguments.dir, " ".join(missing)))
        found = [(wanted, digest(os.path.join(arguments.dir, name)), name) for wanted, name in entries]
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print("FAIL the comparison could not run: %s" % error)
        return 2

    differ = 0
    for wanted, now, name in found:
        if wanted == now:
            print("PASS %s" % name)
        else:
            print("FAIL %s differs from the record: %s, recorded %s" % (name, now, wanted))
            differ += 1
    print("%d of %d files as recorded in %s" % (len(found) - differ, len(found), arguments.record))
    return 1 if differ else 0


def write(arguments):
    lines = ["# Written by scripts/base_digest.py write from %s%s." % (
        arguments.dir, " (%s)" % arguments.source if arguments.source else "")]
    lines += ["# %s" % text for text in arguments.note]
    for name in arguments.files:
        lines.append("%s  %s" % (digest(os.path.join(arguments.dir, name)), name))
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s, %d files" % (arguments.out, len(arguments.files)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Records or compares the sha256 of a layout's files.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("check", help="compare the files under DIR with a record")
    compare.add_argument("--dir", required=True)
    compare.add_argument("--record", required=True)
    record = commands.add_parser("write", help="write a record of files under DIR")
    record.add_argument("--dir", required=True)
    record.add_argument("--out", required=True)
    record.add_argument("--source", default="", help="what the files were built from")
    record.add_argument("--note", action="append", default=[], help="a line for the record's header")
    record.add_argument("files", nargs="+", help="paths relative to DIR")
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else write(arguments)


if __name__ == "__main__":
    sys.exit(main())
