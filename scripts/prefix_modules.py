#!/usr/bin/env python3
# ============================================================================
# prefix_modules.py  Renamed copy of an RTL file set
# ============================================================================
"""Copies RTL files into a folder with a prefix on every module that they
define, in the declarations and in the instantiations. Modules defined
elsewhere (macros, cells) keep their names.

Usage: prefix_modules.py --prefix c0_ --out DIR FILE...
"""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*module\s+(\w+)", re.M)


# ----------------------------------------------------------------------------
# Comments
# ----------------------------------------------------------------------------
# Comments are blanked with spaces of equal length, so that offsets found
# in the code stay valid in the original text.
def code_only(text):
    pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


# ----------------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------------
def rename(text, names, prefix):
    code = code_only(text)
    word = re.compile(r"(?<![\w$`.])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")
    declared = re.compile(r"\bmodule\s+$")
    statement_start = re.compile(r"(^|;|\bend|\bbegin(\s*:\s*\w+)?|\belse|\bgenerate|\))\s*$")
    instance = re.compile(r"^\s*(#\s*\(|\w+\s*(\[[^\]]*\]\s*)?\()", re.S)
    pieces = []
    last = 0
    counts = {"declarations": 0, "instances": 0}
    for match in word.finditer(code):
        before = code[:match.start()]
        after = code[match.end():match.end() + 400]
        if declared.search(before):
            counts["declarations"] += 1
        elif statement_start.search(before) and instance.match(after):
            counts["instances"] += 1
        else:
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"line {line}: module name {match.group(1)} used outside a declaration or instance")
        pieces.append(text[last:match.start()])
        pieces.append(prefix + match.group(1))
        last = match.end()
    pieces.append(text[last:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    sources = {path: path.read_text() for path in args.files}
    names = set()
    for path, text in sources.items():
        found = DECLARATION.findall(code_only(text))
        if not found:
            print(f"{path}: no module declared", file=sys.stderr)
            return 1
        names.update(found)

    args.out.mkdir(parents=True, exist_ok=True)
    total = {"declarations": 0, "instances": 0}
    for path, text in sources.items():
        try:
            renamed, counts = rename(text, names, args.prefix)
        except ValueError as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 1
        (args.out / path.name).write_text(renamed)
        for key in total:
            total[key] += counts[key]

    if total["declarations"] != len(names):
        print(f"{total['declarations']} declarations renamed for {len(names)} modules", file=sys.stderr)
        return 1
    print(f"{len(names)} modules and {total['instances']} instances renamed with prefix {args.prefix} "
          f"in {len(sources)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
