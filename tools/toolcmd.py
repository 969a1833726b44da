"""Command of a flow tool by its make variable, for scripts outside tools/ (review R7-6).

Function: command(NAME) gives the command of the make variable NAME (VERILATOR, STA, ...) as an
argument list: the environment's NAME when it is set (make passes command-line settings on), else
the value that tools/*.mk assigns it ('NAME ?= VALUE', 'NAME := VALUE' or 'NAME = VALUE', the
first file in name order that does). Scripts that tools/*.mk does not start (those that sign-off's
fault runs call directly) find the command this way, so no script outside tools/ names a tool.
Raises ToolCommandError when neither gives a value or the value refers to another variable.

    sys.path.insert(0, str(ROOT / "tools")); from toolcmd import command
    subprocess.run(command("VERILATOR") + ["--binary", ...])
"""

import os
import re
import shlex
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


class ToolCommandError(Exception):
    pass


def command(name):
    value = os.environ.get(name)
    if not value:
        assignment = re.compile(rf"^{re.escape(name)}\s*(\?=|:=|=)\s*(.*?)\s*$")
        for path in sorted(TOOLS.glob("*.mk")):
            for line in path.read_text().splitlines():
                match = assignment.match(line)
                if match:
                    value = match.group(2)
                    break
            if value:
                break
    if not value:
        raise ToolCommandError(f"no command for {name}: not in the environment, not assigned in tools/*.mk")
    if "$" in value:
        raise ToolCommandError(f"{name} = {value}: refers to another variable; set {name} in the environment")
    return shlex.split(value)
