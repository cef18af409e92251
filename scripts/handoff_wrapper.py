#!/usr/bin/env python3
"""Chip-level netlist that places one router by its ports, for reading the router's views back"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path, help="the router's routed netlist")
    parser.add_argument("--module", default="router")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    # Read the module's port declarations
    ports = []
    inside = False
    with arguments.netlist.open() as netlist:
        for line in netlist:
            if line.startswith(f"module {arguments.module} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
                elif ports and re.match(r"\s*(wire|\S+\s+\S+\s+\()", line):
                    break
    if not ports:
        print(f"wrapper: FAIL, no ports of module {arguments.module} in {arguments.netlist}")
        return 1

    # Write the chip level with every port passed through
    lines = [f"module {arguments.module}_chip ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines += [f"  {arguments.module} u_{arguments.module} ("]
    lines += [f"    .{name}({name}){',' if index < len(ports) - 1 else ''}" for index, (_, _, name) in enumerate(ports)]
    lines += ["  );", "endmodule", ""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    print(f"wrapper: wrote {arguments.out} with {len(ports)} ports of {arguments.module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
