#!/usr/bin/env python3
"""Copy of a flat netlist without some of its output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose ports are dropped")
    parser.add_argument("--port", action="append", required=True,
                        help="output port to drop, a whole bus by its name")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Find the port list of the top module
    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in match.group(2).split(",")]
    end = text.find("endmodule", match.end())
    body = text[match.end():end]

    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        ports.remove(port)

        # Keep the net as a wire, so that whatever drives it stays in place
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?"
                                 + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"drop_ports: {port} is not declared as an output of {args.top}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};",
                                   body)
        print(f"dropped output {port} of {args.top}")

    text = (text[:match.start()] + match.group(1) + ",\n    ".join(ports) + match.group(3)
            + body + text[end:])
    with open(args.copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
