#!/usr/bin/env python3
"""Scan shift bench set-up from a routed netlist and its chain report"""

import argparse
import fnmatch
import os
import re
import sys

SCAN_CLOCK = "clk_scan"


class SetupError(Exception):
    pass


# Chain report

def read_report(path):
    """Return the chains of a report as dicts with their flops in order."""
    if not os.path.isfile(path):
        raise SetupError(f"no chain report at {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 7 or words[5] != "inverted":
                    raise SetupError(f"{path}:{number}: unreadable chain line")
                chains.append({"name": words[1], "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[4]), "inverted": int(words[6]), "flops": []})
            elif chains and len(words) == 3 and words[0].isdigit():
                if int(words[0]) != len(chains[-1]["flops"]):
                    raise SetupError(f"{path}:{number}: position {words[0]} out of order")
                chains[-1]["flops"].append(words[1].replace("\\", ""))
            else:
                raise SetupError(f"{path}:{number}: unreadable line")
    if not chains:
        raise SetupError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SetupError(f"{path}: chain {chain['name']} lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
        if chain["length"] < 1 or chain["inverted"] not in (0, 1):
            raise SetupError(f"{path}: chain {chain['name']} has length {chain['length']} "
                             f"and inversion {chain['inverted']}")
    return chains


# Netlist

def plain(name):
    """Drop the escape of an escaped identifier."""
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def connections(text):
    """Split a port list such as .A(x), .Y({ a, b }) into a pin to expression dict."""
    pins = {}
    i = 0
    while True:
        i = text.find(".", i)
        if i < 0:
            return pins
        open_at = text.find("(", i)
        pin = text[i + 1:open_at].strip()
        depth = 0
        j = open_at
        while True:
            if text[j] == "\\":
                while not text[j].isspace():
                    j += 1
            if text[j] == "(":
                depth += 1
            elif text[j] == ")":
                depth -= 1
                if depth == 0:
                    break
            j += 1
        pins[pin] = text[open_at + 1:j].strip()
        i = j + 1


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+\s|[^\s;]+)\s*;", re.M)


def read_netlist(path, top):
    """Return the ports, bus widths and instances of the top module."""
    if not os.path.isfile(path):
        raise SetupError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SetupError(f"{path} has no module {top}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]
    ports = {}
    widths = {}
    for kind, high, low, name in DECLARATION.findall(body):
        name = plain(name)
        width = abs(int(high) - int(low)) + 1 if high else 0
        widths[name] = width
        if kind != "wire":
            ports[name] = {"direction": kind, "width": width}
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        instances[plain(name)] = {"cell": cell, "pins": connections(pins)}
    assigns = {plain(a): plain(b) for a, b in ASSIGN.findall(body)}
    return {"text": text, "ports": ports, "widths": widths, "instances": instances, "assigns": assigns}


def bits(expression, widths):
    """Expand a connection into its nets, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result.extend(bits(part, widths))
        return result
    name = plain(expression)
    whole = re.fullmatch(r"([^\s\[]+)\[(\d+):(\d+)\]", name)
    if whole:
        high, low = int(whole.group(2)), int(whole.group(3))
        step = -1 if high >= low else 1
        return [f"{whole.group(1)}[{i}]" for i in range(high, low + step, step)]
    if widths.get(name, 0) > 0:
        return [f"{name}[{i}]" for i in range(widths[name] - 1, -1, -1)]
    return [name]


def port_bit(name, bus):
    match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# Chains inside blocks, reached through port buffers

def block_chains(netlist, blocks):
    """Follow each block instance's scan pins through buffers and assigns to the level's scan ports."""
    driver = {}
    loads = {}
    for name, instance in netlist["instances"].items():
        pins = instance["pins"]
        # Hold repair pads these connections with the library's hold buffers
        if instance["cell"].startswith(("BUF", "HB")) and "A" in pins and "Y" in pins:
            driver[plain(pins["Y"])] = plain(pins["A"])
            loads.setdefault(plain(pins["A"]), []).append(plain(pins["Y"]))
    for target, source in netlist["assigns"].items():
        driver[target] = source
        loads.setdefault(source, []).append(target)

    def to_input(net):
        seen = set()
        while port_bit(net, "scan_in") is None:
            if net in seen or net not in driver:
                return None
            seen.add(net)
            net = driver[net]
        return port_bit(net, "scan_in")

    def to_output(net):
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if port_bit(net, "scan_out") is not None:
                found.add(port_bit(net, "scan_out"))
            stack.extend(loads.get(net, []))
        return found

    chains = []
    for name, instance in sorted(netlist["instances"].items()):
        if instance["cell"] not in blocks:
            continue
        pins = instance["pins"]
        for chain in blocks[instance["cell"]]:
            label = f"{name}/{chain['name']}"
            ends = []
            for pin in (chain["scan_in"], chain["scan_out"]):
                bus, index = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
                nets = bits(pins.get(bus, ""), netlist["widths"])
                position = len(nets) - 1 - int(index)
                if not pins.get(bus) or position < 0:
                    raise SetupError(f"{label}: pin {pin} is not connected")
                ends.append(nets[position])
            scan_in = to_input(ends[0])
            scan_out = to_output(ends[1])
            if scan_in is None or len(scan_out) != 1:
                raise SetupError(f"{label}: pins {chain['scan_in']} and {chain['scan_out']} do not reach "
                                 f"one scan_in and one scan_out port through buffers and assigns")
            chains.append({"name": label, "scan_in": f"scan_in[{scan_in}]",
                           "scan_out": f"scan_out[{scan_out.pop()}]",
                           "length": chain["length"], "inverted": chain["inverted"]})
    return chains


# Shift mode from the constraints

def get_ports(argument):
    return argument.strip("{}").split()


def read_mode(path):
    """Return the inputs held by case analysis and those on the scan clock."""
    if not os.path.isfile(path):
        raise SetupError(f"no scan shift constraints at {path}")
    held = []
    scan_clock = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            case = re.search(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", line)
            if case:
                held.extend((pattern, int(case.group(1))) for pattern in get_ports(case.group(2)))
            clock = re.search(rf"create_clock\s+-name\s+{SCAN_CLOCK}\s.*\[get_ports\s+(\{{[^}}]*\}}|[^\]\s]+)\s*\]",
                              line)
            if clock:
                scan_clock.extend(get_ports(clock.group(1)))
    if not scan_clock:
        raise SetupError(f"{path} puts {SCAN_CLOCK} on no port")
    return held, scan_clock


def drive(ports, held, scan_clock):
    """Choose what the bench drives on every input of the level."""
    choice = {}
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        values = [v for p, v in held if fnmatch.fnmatchcase(name, p)]
        if any(fnmatch.fnmatchcase(name, p) for p in scan_clock):
            choice[name] = "clk_scan"
        elif name == "scan_in":
            choice[name] = "scan_in"
        elif values:
            choice[name] = values[-1]
        elif name.startswith("clk_"):
            choice[name] = "clk_other"
        else:
            choice[name] = 0
    for name in ["test_mode", "scan_en"] + [n for n in choice if n.startswith("rst_")]:
        if choice.get(name) != 1:
            raise SetupError(f"the scan shift constraints do not hold {name} at 1")
    return choice


# Broken link

def break_link(netlist, chains, request, path):
    """Feed one flop from its predecessor's scan input, so that the predecessor drops out."""
    name, _, position = request.partition(":")
    chain = next((c for c in chains if c["name"] == name and "flops" in c), None)
    if chain is None or not position.isdigit() or not 1 <= int(position) < chain["length"]:
        raise SetupError(f"cannot break {request}: give CHAIN:POSITION, with a chain of this level's "
                         f"report and 1 <= POSITION < length")
    flop = chain["flops"][int(position)]
    before = chain["flops"][int(position) - 1]
    for instance in (flop, before):
        if "SI" not in netlist["instances"].get(instance, {}).get("pins", {}):
            raise SetupError(f"cannot break {request}: no scan input on {instance} in the netlist")
    net = netlist["instances"][before]["pins"]["SI"]
    if net.startswith("\\"):
        net += " "
    escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w$]", flop) else re.escape(flop) + r"\b"
    match = re.search(rf"^\s*\w+\s+{escaped}\s*\(", netlist["text"], re.M)
    end = netlist["text"].find(";", match.end())
    statement = re.sub(r"\.SI\([^;]*?\)(?=\s*[,)])", lambda m: f".SI({net})", netlist["text"][match.end():end])
    with open(path, "w") as handle:
        handle.write(netlist["text"][:match.end()] + statement + netlist["text"][end:])
    print(f"scan-shift: broken copy {path}: {flop} takes its scan input from {before}'s ({net.strip()}), "
          f"so chain {name} is one flop short")


# Bench files

def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_package(path, level, chains, width):
    names = sv_list(f"\"{c['name']}\"" for c in chains)
    lines = [
        f"// Scan chains of {level}",
        "",
        "package scan_shift_chains;",
        "",
        f"  localparam string LEVEL = \"{level}\";",
        f"  localparam int SCAN_BITS = {width};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam string CHAIN_NAME [CHAINS] = {names};",
        f"  localparam int CHAIN_IN [CHAINS] = {sv_list(str(port_bit(c['scan_in'], 'scan_in')) for c in chains)};",
        f"  localparam int CHAIN_OUT [CHAINS] = {sv_list(str(port_bit(c['scan_out'], 'scan_out')) for c in chains)};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = {sv_list(str(c['length']) for c in chains)};",
        f"  localparam bit CHAIN_INVERTED [CHAINS] = {sv_list(str(c['inverted']) for c in chains)};",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_wrapper(path, level, ports, choice):
    connections = []
    for name, port in ports.items():
        value = choice.get(name)
        if port["direction"] != "input":
            value = "scan_out" if name == "scan_out" else ""
        elif isinstance(value, int):
            value = f"{{{port['width']}{{1'b{value}}}}}" if port["width"] else f"1'b{value}"
        connections.append(f"    .{name} ({value})")
    lines = [
        f"// {level} in scan shift",
        "",
        "module scan_shift_dut",
        "  import scan_shift_chains::*;",
        "(",
        "  input  logic                 clk_scan,",
        "  input  logic                 clk_other,",
        "  input  logic [SCAN_BITS-1:0] scan_in,",
        "  output wire  [SCAN_BITS-1:0] scan_out",
        ");",
        "",
        f"  {level} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=REPORT",
                        help="chain report of a block that the level instantiates")
    parser.add_argument("--break", dest="broken", metavar="CHAIN:POSITION",
                        help="also write final_broken.v with one link of a chain broken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the chains, the netlist and the mode
        chains = read_report(args.report)
        print(f"scan-shift: chains of {args.level} in {args.report}: {len(chains)}")
        netlist = read_netlist(args.netlist, args.level)
        print(f"scan-shift: instances of {args.level} in {args.netlist}: {len(netlist['instances'])}")
        blocks = {}
        for item in args.block:
            module, _, report = item.partition("=")
            blocks[module] = read_report(report)
        inside = block_chains(netlist, blocks)
        if blocks:
            print(f"scan-shift: chains inside {' '.join(sorted(blocks))} instances: {len(inside)}")
        chains += inside
        held, scan_clock = read_mode(args.constraints)
        choice = drive(netlist["ports"], held, scan_clock)

        # Every scan port on exactly one chain
        width = netlist["ports"].get("scan_in", {}).get("width", 0)
        if width < 1 or netlist["ports"].get("scan_out", {}).get("width") != width:
            raise SetupError(f"{args.level} has no scan_in and scan_out buses of one width")
        for side in ("scan_in", "scan_out"):
            used = sorted(port_bit(c[side], side) for c in chains if port_bit(c[side], side) is not None)
            if used != list(range(width)) or len(used) != len(chains):
                raise SetupError(f"{side} bits on chains {used}, expected each of 0 to {width - 1} once")

        # Report the mode
        groups = {}
        for name, value in choice.items():
            groups.setdefault(str(value), []).append(name)
        print(f"scan-shift: scan clock on {' '.join(sorted(groups.get('clk_scan', [])))}")
        print(f"scan-shift: held at 1: {' '.join(sorted(groups.get('1', [])))}")
        print(f"scan-shift: free-running clocks: {' '.join(sorted(groups.get('clk_other', []))) or 'none'}")
        print(f"scan-shift: other inputs held at 0: {len(groups.get('0', []))}")

        # Write the bench files
        os.makedirs(args.out, exist_ok=True)
        write_package(os.path.join(args.out, "scan_chains_pkg.sv"), args.level, chains, width)
        write_wrapper(os.path.join(args.out, "scan_shift_dut.sv"), args.level, netlist["ports"], choice)
        if args.broken:
            break_link(netlist, chains, args.broken, os.path.join(args.out, "final_broken.v"))
    except SetupError as error:
        print(f"scan-shift: ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
