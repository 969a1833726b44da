#!/usr/bin/env python3
"""Generator line of a hand-off view (review R7-6): the flow stage that wrote it, not the tool's stamp.

Function: the views that the layout tool writes (abstract LEF, flat SDC of each mode, the timing
models) start with the tool's own stamp, '# generated-by: TOOL VERSION source=ID' or, in Liberty,
'/* generated-by: ... */'. This post-pass rewrites that first line in place to

    # generated-by: rut flow stage STAGE (SCRIPT), layout FINAL_STAGE; tool versions: tools/README.rst

in the view's own comment syntax; every other line stays as written. A first line already in this
form is rewritten to the stage given (so a rerun gives the same file). Fails (exit 1) on a file
whose first line is not a generator line in '#' or '/* */' form, or that cannot be read.
Latency: well under a second for a view.

    flow/view_header.py --stage views --script "flow/views.tcl VIEW=lef" --layout 9_final FILE ...
"""

import argparse
import re
import sys

STAMP = re.compile(r"^(?P<open>#|/\*) generated-by: (?P<what>.+?)(?P<close> \*/)?\s*$")


def header(stage, script, layout, open_mark, close_mark):
    return (f"{open_mark} generated-by: rut flow stage {stage} ({script}), layout {layout}; tool versions: "
            f"tools/README.rst{close_mark or ''}")


def rewrite(path, stage, script, layout):
    with open(path) as handle:
        text = handle.read()
    first, newline, rest = text.partition("\n")
    match = STAMP.match(first)
    if not match or (match.group("open") == "/*") != bool(match.group("close")):
        raise ValueError(f"{path}: first line is not a generator line: '{first[:100]}'")
    new = header(stage, script, layout, match.group("open"), match.group("close"))
    with open(path, "w") as handle:
        handle.write(new + newline + rest)
    return first, new


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage", required=True, help="flow stage (make target) that wrote the view")
    parser.add_argument("--script", required=True, help="the stage's script and its selector")
    parser.add_argument("--layout", required=True, help="layout stage the view is of (FINAL_STAGE)")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    try:
        for path in args.files:
            old, new = rewrite(path, args.stage, args.script, args.layout)
            print(f"view-header: {path}: '{old[:60]}' -> '{new[:80]}'")
    except (OSError, ValueError) as error:
        print(f"view-header: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
