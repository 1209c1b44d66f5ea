#!/usr/bin/env python3
"""Sign-off configurations of one level at several grades must name the same layout files."""
import argparse
import os
import re
import sys
import tomllib

NAMED_FILES = ("synth", "def", "gds")
# Each grade's top reads the tile's run of its own grade.
OWN_MACRO_KEYS = {"report"}
VARIABLE = re.compile(r"\$(?:\{(\w+)\}|(\w+))")


class Unreadable(Exception):
    pass


# READING
def parts_of(path, chain=()):
    """The file and every file that it includes, in order, as (path, table)."""
    if path in chain:
        raise Unreadable(f"{path} includes itself through {' -> '.join(chain)}")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    includes = table.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(name, str) for name in includes):
        raise Unreadable(f"{path}: include is neither a path nor a list of paths")
    parts = [(path, table)]
    for name in includes:
        parts += parts_of(name, chain + (path,))
    return parts


def merged(path):
    """Variables, [files] and [[macro]] entries of a configuration and its includes."""
    variables, files, macros = {}, {}, {}
    given = {}
    for source, table in parts_of(path):
        for section, target in (("vars", variables), ("files", files)):
            entries = table.get(section, {})
            if not isinstance(entries, dict):
                raise Unreadable(f"{source}: {section} is not a table")
            for key, value in entries.items():
                if key in target:
                    raise Unreadable(f"{path}: {section}.{key} is given in {given[section, key]} and in {source}")
                target[key] = value
                given[section, key] = source
        entries = table.get("macro", [])
        if not isinstance(entries, list) or not all(isinstance(entry, dict) for entry in entries):
            raise Unreadable(f"{source}: macro is not an array of tables")
        for entry in entries:
            name = entry.get("name")
            if not isinstance(name, str):
                raise Unreadable(f"{source}: a macro has no name")
            if name in macros:
                raise Unreadable(f"{path}: macro {name} is given in {given['macro', name]} and in {source}")
            macros[name] = entry
            given["macro", name] = source
    for key in NAMED_FILES:
        if key not in files:
            raise Unreadable(f"{path} names no files.{key}")
    return variables, files, macros


def resolved(value, variables, where):
    """A path, or a table or list of paths, with the configuration's own variables put in."""
    if isinstance(value, dict):
        return {key: resolved(item, variables, f"{where}.{key}") for key, item in sorted(value.items())}
    if isinstance(value, list):
        return [resolved(item, variables, where) for item in value]
    if not isinstance(value, str):
        raise Unreadable(f"{where} is not a path")
    text = VARIABLE.sub(lambda match: str(variables.get(match.group(1) or match.group(2), match.group(0))), value)
    return os.path.normpath(text)


def layout_files(path):
    """{key: path} of the layout files that a configuration names."""
    variables, files, macros = merged(path)
    named = {f"files.{key}": resolved(value, variables, f"{path}: files.{key}") for key, value in files.items()}
    for name, entry in macros.items():
        # Only a hardened block brings a layout of its own.
        if "lef" not in entry and "gds" not in entry:
            continue
        for key, value in entry.items():
            if key != "name" and key not in OWN_MACRO_KEYS:
                named[f"macro {name} {key}"] = resolved(value, variables, f"{path}: macro {name} {key}")
    return named


# COMPARISON
def shown(value):
    if isinstance(value, dict):
        return ", ".join(f"{key} {item}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(value)
    return value


def compare(reference, other):
    lines, misses = [], 0
    first, second = layout_files(reference), layout_files(other)
    for key in sorted(set(first) | set(second)):
        if key in first and key in second and first[key] == second[key]:
            lines.append(f"same {key}: {shown(first[key])}")
            continue
        misses += 1
        lines.append(f"miss: grade-layouts {key} is {shown(first.get(key, 'not named'))} in {reference}, "
                     f"{shown(second.get(key, 'not named'))} in {other}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Every configuration is held to the first. "
                                     "Exits 1 when a file differs, 2 when a configuration cannot be read.")
    parser.add_argument("configurations", nargs="+", help="sign-off configurations, paths from the project's root")
    args = parser.parse_args()
    if len(args.configurations) < 2:
        print("ERROR give at least two configurations")
        print("grade-layouts: could not judge")
        return 2

    reference = args.configurations[0]
    output, misses = [], 0
    try:
        for other in args.configurations[1:]:
            output.append(f"{other} against {reference}")
            lines, found = compare(reference, other)
            output += lines
            misses += found
    except Unreadable as error:
        print("\n".join(output + [f"ERROR {error}", "grade-layouts: could not judge"]))
        return 2
    output.append(f"grade-layouts: {'FAIL' if misses else 'PASS'}, {misses} misses")
    print("\n".join(output))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
