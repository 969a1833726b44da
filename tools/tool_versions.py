#!/usr/bin/env python3
"""Tool versions against tools/README.rst (review R7-6): the release record cites the table, so every
tool must answer with the version the table lists.

Function: reads the Tool / Version table of the README (an reStructuredText simple table whose first
column is the tool's name); runs each query NAME=COMMAND (tools/commands.mk, TOOL_VERSION_QUERIES)
and takes the first line it prints; the listed version's words before any parenthesis and the
12-digit source ids inside one must each appear in that line. Prints one line a tool and then
'tool-versions: PASS, N tools answer with the versions of tools/README.rst' or
'tool-versions: FAIL, ...'. Fails (exit 1) on a tool the table lacks, a command that cannot run,
exits non-zero or prints nothing within 60 s, a version the answer does not show, or a table it
cannot read. Latency: a few seconds.

    tools/tool_versions.py --readme tools/README.rst 'gatesyn=gatesyn --version' ...
"""

import argparse
import re
import shlex
import subprocess
import sys


# the GDS library's row of the table (flow/gds.py's writer module), for the release record
GDS_WRITER_ROW = "klayout"


def read_table(path):
    """{tool: version cell} of the first simple table whose header starts with 'Tool' and 'Version'."""
    lines = open(path).read().splitlines()
    for index in range(len(lines) - 2):
        rule = lines[index]
        header = lines[index + 1]
        if re.match(r"^=+( +=+)+\s*$", rule) and header.split()[:2] == ["Tool", "Version"]:
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
            table = {}
            row = index + 3
            while row < len(lines) and not re.match(r"^=+( +=+)+\s*$", lines[row]):
                line = lines[row]
                tool = line[spans[0][0]:spans[1][0]].strip()
                version = line[spans[1][0]:spans[2][0] if len(spans) > 2 else None].strip()
                if not tool or not version:
                    raise ValueError(f"{path}:{row + 1}: unread table row: {line}")
                table[tool] = version
                row += 1
            if row >= len(lines):
                raise ValueError(f"{path}: the Tool / Version table has no closing rule")
            return table
    raise ValueError(f"{path}: no table with the header 'Tool Version'")


def required(version):
    head, _, rest = version.partition("(")
    words = head.split()
    words += re.findall(r"\b[0-9a-f]{12}\b", rest)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--readme", required=True)
    parser.add_argument("queries", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()
    try:
        table = read_table(args.readme)
    except (OSError, ValueError) as error:
        print(f"tool-versions: FAIL: {error}")
        return 1
    bad = []
    for query in args.queries:
        name, sep, cmd = query.partition("=")
        if not sep or not cmd.strip():
            bad.append(name)
            print(f"tool-versions: {query}: not NAME=COMMAND")
            continue
        if name not in table:
            bad.append(name)
            print(f"tool-versions: {name}: not in the table of {args.readme}")
            continue
        try:
            out = subprocess.run(shlex.split(cmd), capture_output=True, text=True, timeout=60, stdin=subprocess.DEVNULL)
            text = (out.stdout + out.stderr).strip()
            first = text.splitlines()[0] if text else ""
            if out.returncode != 0 or not first:
                raise OSError(f"exit {out.returncode}, '{first[:80]}'")
        except (OSError, subprocess.TimeoutExpired) as error:
            bad.append(name)
            print(f"tool-versions: {name}: '{cmd}' could not run ({error})")
            continue
        missing = [word for word in required(table[name]) if word not in first]
        if missing:
            bad.append(name)
            print(f"tool-versions: {name}: '{first}' does not show {' '.join(missing)} (listed: {table[name]})")
        else:
            print(f"tool-versions: {name}: {first}")
    if bad:
        print(f"tool-versions: FAIL, {len(bad)} of {len(args.queries)} tools not as {args.readme} lists them: {', '.join(bad)}")
        return 1
    print(f"tool-versions: PASS, {len(args.queries)} tools answer with the versions of {args.readme}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
