#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {arguments.top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"remove_ports: no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire ', '')}{port};",
                                   body, count=1)

    new_header = f"module {arguments.top}({', '.join(names)});"
    text = text[:header.start()] + new_header + body + text[body_end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
