#!/usr/bin/env python3
"""Writes the except list of a revision's [frozen] table from its ECO stage's summary.

Usage: eco/frozen_except.py SUMMARY TOML

SUMMARY is the stage's reports/eco_summary.txt, TOML the revision's sign-off configuration. The list between
'except = [' and its closing ']' in the [frozen] table is replaced by the new registers (the clock tree gains
them as sinks), the removed instances and the moved instances (placement), each group under a comment line.
Names are written as the sign-off prints them, without Tcl's braces or the database's escapes. Fails when the summary lacks one
of the three lines or the table has no except list.
"""
import re
import sys


def names(summary, label):
    match = re.search(r"^" + re.escape(label) + r": ?(.*)$", summary, re.M)
    if not match:
        sys.exit(f"summary has no '{label}' line")
    # Each line is a Tcl list: a name with brackets is braced or has its brackets escaped
    return [name.strip("{}").replace("\\", "") for name in match.group(1).split()]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    summary_path, toml_path = sys.argv[1:]
    summary = open(summary_path).read()
    groups = [
        ("new flops, sinks of existing clock leaves", names(summary, "new registers")),
        ("gates that the patch left without loads, removed", names(summary, "removed instances")),
        ("moved by legalization after timing repair made them wider", names(summary, "moved instances")),
    ]
    lines = ["except = ["]
    entries = [(comment, group) for comment, group in groups if group]
    for index, (comment, group) in enumerate(entries):
        lines.append(f"    # {comment}")
        quoted = [f'"{name}"' for name in group]
        row = "   "
        for position, item in enumerate(quoted):
            last = index == len(entries) - 1 and position == len(quoted) - 1
            item = item + ("" if last else ",")
            if len(row) + 1 + len(item) > 116:
                lines.append(row)
                row = "   "
            row += " " + item
        lines.append(row)
    lines.append("]")
    text = open(toml_path).read()
    frozen = text.find("\n[frozen]")
    if frozen < 0:
        sys.exit(f"{toml_path} has no [frozen] table")
    start = text.find("\nexcept = [", frozen)
    if start < 0:
        sys.exit(f"{toml_path}: the [frozen] table has no except list")
    line_end = text.find("\n", start + 1)
    if text[start + 1:line_end].rstrip().endswith("]"):
        end = line_end
    else:
        end = text.find("\n]", start)
        if end < 0:
            sys.exit(f"{toml_path}: the except list does not close")
        end += 2
    text = text[:start + 1] + "\n".join(lines) + text[end:]
    open(toml_path, "w").write(text)
    print(f"{toml_path}: {sum(len(group) for _, group in groups)} exceptions "
          + ", ".join(f"{len(group)} {comment.split(',')[0]}" for comment, group in groups))


if __name__ == "__main__":
    main()
