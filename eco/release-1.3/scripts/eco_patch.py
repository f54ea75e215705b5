#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a resynthesized one."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict


# Liberty reading

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                cell["pins"][bus.group(1)] = {"direction": direction.group(1) if direction else "input",
                                              "function": None, "clock": False, "bus": True}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                name_pin = pin.group(1)
                if "[" in name_pin:
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                cell["pins"][name_pin] = {"direction": direction.group(1) if direction else "input",
                                          "function": function.group(1) if function else None,
                                          "clock": bool(clock), "bus": False}
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(text):
    if text.strip() in ("0", "1"):
        return [], compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression
    for name in names:
        code = re.sub(r"\b%s\b" % name, "v['%s']" % name, code)
    return names, compile(code.strip(), text, "eval")


# Netlist reading

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|\d+|[(){}.,;:\[\]]")
    return pattern.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    tokens = tokens_of(read_text(path))
    netlist = {"inputs": [], "outputs": [], "insts": {}}
    position = tokens.index(";") + 1
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", position)
            width = None
            names = []
            for item in tokens[position + 1:end]:
                if re.fullmatch(r"\[\d+:\d+\]", item):
                    width = [int(x) for x in item[1:-1].split(":")]
                elif item != ",":
                    names.append(bare(item))
            if token in ("input", "output"):
                for name in names:
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                    else:
                        bits = [name]
                    netlist[token + "s"].extend(bits)
            position = end + 1
            continue
        master = token
        name = bare(tokens[position + 1])
        end = position + 2
        depth = 0
        connections = {}
        assert tokens[end] == "(", (master, name, tokens[end])
        end += 1
        while tokens[end] != ")":
            if tokens[end] == ",":
                end += 1
                continue
            assert tokens[end] == ".", (name, tokens[end])
            pin = tokens[end + 1]
            assert tokens[end + 2] == "("
            end += 3
            nets = []
            if tokens[end] == "{":
                end += 1
                while tokens[end] != "}":
                    if tokens[end] != ",":
                        nets.append(bare(tokens[end]))
                    end += 1
                end += 1
            elif tokens[end] != ")":
                nets.append(bare(tokens[end]))
                end += 1
            assert tokens[end] == ")", (name, pin, tokens[end])
            end += 1
            if len(nets) == 1 and not (master in cells and cells[master]["pins"].get(pin, {}).get("bus")):
                connections[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        assert tokens[end + 1] == ";", (name, tokens[end + 1])
        netlist["insts"][name] = {"master": master, "pins": connections}
        position = end + 2
    return netlist


def pin_info(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        raise KeyError("no Liberty view of %s" % master)
    base = pin.split("[")[0]
    if pin in cell["pins"]:
        return cell["pins"][pin]
    if base in cell["pins"]:
        return cell["pins"][base]
    raise KeyError("%s has no pin %s" % (master, pin))


# Random simulation

class Simulation:
    def __init__(self, netlist, cells, width, values):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.signature = {}
        self.cut = {}
        functions = {}
        for name, inst in netlist["insts"].items():
            cell = cells[inst["master"]]
            for pin, net in inst["pins"].items():
                info = pin_info(cells, inst["master"], pin)
                if info["direction"] == "output":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist["inputs"]:
            self.driver[port] = ("", port)
        self.order = []
        waiting = {}
        ready = []
        for name, inst in netlist["insts"].items():
            cell = cells[inst["master"]]
            combinational = not cell["sequential"] and any(
                pin_info(cells, inst["master"], pin)["function"] for pin in inst["pins"])
            if not combinational:
                for pin, net in inst["pins"].items():
                    if pin_info(cells, inst["master"], pin)["direction"] == "output":
                        self.cut[net] = ("pin", name, pin)
                continue
            inputs = [net for pin, net in inst["pins"].items()
                      if pin_info(cells, inst["master"], pin)["direction"] != "output"]
            waiting[name] = len(inputs)
            if not inputs:
                ready.append(name)
        for port in netlist["inputs"]:
            self.cut[port] = ("port", port)
        known = set(self.cut)
        users = defaultdict(list)
        for name in waiting:
            for pin, net in netlist["insts"][name]["pins"].items():
                if pin_info(cells, netlist["insts"][name]["master"], pin)["direction"] != "output":
                    users[net].append(name)
        for net in known:
            for name in users.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            for pin, net in netlist["insts"][name]["pins"].items():
                if pin_info(cells, netlist["insts"][name]["master"], pin)["direction"] == "output":
                    for user in users.get(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(self.order) != len(waiting):
            raise ValueError("combinational loop or undriven input in %d cells" % (len(waiting) - len(self.order)))
        for net, key in self.cut.items():
            self.signature[net] = values(key)
        for name in self.order:
            inst = netlist["insts"][name]
            master = inst["master"]
            if master not in functions:
                functions[master] = {}
                for pin, info in cells[master]["pins"].items():
                    if info["direction"] == "output" and info["function"]:
                        functions[master][pin] = compile_function(info["function"])
            inputs = {pin: self.signature.get(net, 0) for pin, net in inst["pins"].items()}
            for pin, net in inst["pins"].items():
                if pin in functions[master]:
                    _, code = functions[master][pin]
                    self.signature[net] = eval(code, {"MASK": self.mask}, {"v": inputs}) & self.mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-map", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--address-port", default="reg_addr")
    parser.add_argument("--address-values", default="0x0,0x4,0x8,0x10,0x14,0x18,0x1c")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-sink", action="append", default=[],
                        help="glob of INSTANCE/PIN or PORT left out of the comparison")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    print("eco patch: %d cells in the Liberty views" % len(cells))
    old = read_netlist(args.old, cells)
    new = read_netlist(args.new, cells)
    print("eco patch: %d instances routed, %d resynthesized" % (len(old["insts"]), len(new["insts"])))

    # Draw every cut point's value once, the register address from the map
    width = args.patterns
    generator = random.Random(1)
    drawn = {}
    address_values = [int(x, 16) for x in args.address_values.split(",")]
    addresses = [generator.choice(address_values) if generator.random() < 0.75 else generator.getrandbits(16)
                 for _ in range(width)]

    def values(key):
        if key in drawn:
            return drawn[key]
        match = re.fullmatch(r"%s\[(\d+)\]" % re.escape(args.address_port), key[1]) if key[0] == "port" else None
        if match:
            bit = int(match.group(1))
            value = 0
            for index, address in enumerate(addresses):
                value |= ((address >> bit) & 1) << index
        else:
            value = generator.getrandbits(width)
        drawn[key] = value
        return value

    for port in sorted(set(old["inputs"]) | set(new["inputs"])):
        values(("port", port))
    old_sim = Simulation(old, cells, width, values)
    new_sim = Simulation(new, cells, width, values)
    print("eco patch: simulated %d patterns" % width)

    # Compare every sink that both netlists have
    def sinks(netlist):
        result = {}
        for name, inst in netlist["insts"].items():
            cell = cells[inst["master"]]
            combinational = not cell["sequential"] and any(
                pin_info(cells, inst["master"], pin)["function"] for pin in inst["pins"])
            if combinational:
                continue
            for pin, net in inst["pins"].items():
                info = pin_info(cells, inst["master"], pin)
                if info["direction"] != "output" and not info["clock"] and pin not in ("SI", "SE"):
                    result[("pin", name, pin)] = net
        for port in netlist["outputs"]:
            result[("port", port)] = port
        return result

    def ignored(key):
        name = key[1] if key[0] == "port" else "%s/%s" % (key[1], key[2])
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ignore_sink)

    old_sinks = {key: net for key, net in sinks(old).items() if not ignored(key)}
    new_sinks = {key: net for key, net in sinks(new).items() if not ignored(key)}
    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            if key[0] == "pin" and key[1] not in old["insts"]:
                added.append(key)
                continue
            raise ValueError("sink %s is new on an existing cell" % (key,))
        if new_sim.signature.get(net) != old_sim.signature.get(old_sinks[key]):
            changed.append(key)
    removed = [name for name in old["insts"] if name not in new["insts"]
               and cells[old["insts"][name]["master"]]["sequential"]
               and not cells[old["insts"][name]["master"]]["pins"].get("GCLK")]
    new_flops = sorted({key[1] for key in added})
    print("eco patch: %d sinks changed, %d added flops" % (len(changed), len(new_flops)))
    for key in changed:
        print("  changed %s" % " ".join(key[1:]))
    for name in new_flops:
        print("  added %s" % name)

    # Nets read by the routed cells that only the changed sinks use
    old_cone = set()
    private = set()
    loads_left = {net: set(users) for net, users in old_sim.loads.items()}
    queue = []
    for key in changed:
        net = old_sinks[key]
        loads_left[net].discard((key[1], key[2]))
        queue.append(net)
    while queue:
        net = queue.pop()
        driver = old_sim.driver.get(net)
        if loads_left.get(net) or net in old["outputs"] or not driver or not driver[0] or net in old_sim.cut:
            continue
        inst = old["insts"][driver[0]]
        outputs = [n for p, n in inst["pins"].items() if pin_info(cells, inst["master"], p)["direction"] == "output"]
        if driver[0] in private or any(loads_left.get(n) for n in outputs):
            continue
        private.add(driver[0])
        for pin, pin_net in inst["pins"].items():
            if pin_info(cells, inst["master"], pin)["direction"] != "output":
                old_cone.add(pin_net)
                loads_left[pin_net].discard((driver[0], pin))
                queue.append(pin_net)

    # Old nets by signature: those that the old cones read first, so that
    # loads return where they were, then buffered copies, then roots. A net
    # that the old cones read only as its complement is taken from there
    # through an inverter, which keeps new loads off the root's other paths.
    def usable(signature):
        ones = bin(signature).count("1")
        return width // 50 <= ones <= width - width // 50

    by_signature = {}
    full = (1 << width) - 1
    for net, signature in old_sim.signature.items():
        if net not in old_sim.driver or not usable(signature):
            continue
        driver = old_sim.driver[net]
        master = old["insts"][driver[0]]["master"] if driver[0] else ""
        rank = 0 if not driver[0] else 3 if net in old_cone else 2 if master.startswith(("BUF", "HB")) else 1
        if signature not in by_signature or by_signature[signature][0] < rank:
            by_signature[signature] = (rank, net)

    # Copy each changed cone back to nets that the routed netlist holds
    created = {}
    net_map = {}
    inverted = {}
    new_nets = set()

    def map_net(net):
        if net in net_map:
            return net_map[net]
        signature = new_sim.signature.get(net)
        if signature is None:
            raise ValueError("net %s has no value" % net)
        if net in new_sim.cut and new_sim.cut[net][0] == "pin" and new_sim.cut[net][1] in new_flops:
            net_map[net] = args.prefix + "net_%d" % len(new_nets)
            new_nets.add(net_map[net])
            return net_map[net]
        same = by_signature.get(signature)
        other = by_signature.get(full ^ signature)
        if same and (same[0] == 3 or not other or other[0] < 3):
            net_map[net] = same[1]
            return net_map[net]
        if other:
            source = by_signature[full ^ signature][1]
            name = args.prefix + "inv_%d" % len(inverted)
            output = args.prefix + "net_%d" % len(new_nets)
            new_nets.add(output)
            inverted[name] = (source, output)
            created[name] = {"master": "INVx1_ASAP7_75t_L", "pins": {"A": source, "Y": output}}
            net_map[net] = output
            return output
        if net in new_sim.cut:
            raise ValueError("cut net %s has no routed twin" % net)
        driver, _ = new_sim.driver[net]
        inst = new["insts"][driver]
        name = args.prefix + "cell_%d" % len([c for c in created if "_cell_" in c])
        pins = {}
        output_net = None
        for pin, pin_net in inst["pins"].items():
            if pin_info(cells, inst["master"], pin)["direction"] == "output":
                if pin_net == net:
                    output_net = args.prefix + "net_%d" % len(new_nets)
                    new_nets.add(output_net)
                    pins[pin] = output_net
                    net_map[net] = output_net
        created[name] = {"master": inst["master"], "pins": pins}
        for pin, pin_net in inst["pins"].items():
            if pin_info(cells, inst["master"], pin)["direction"] != "output":
                pins[pin] = map_net(pin_net)
        return output_net

    scan_map = dict(item.split("=") for item in args.scan_map)
    rewire = []
    for key in changed:
        if key[0] != "pin":
            raise ValueError("output port %s changed: the patch only rewires cell pins" % key[1])
        rewire.append((key[1], key[2], map_net(new_sinks[key])))
    flops = []
    for name in new_flops:
        inst = new["insts"][name]
        master = inst["master"]
        base = re.match(r"^([^_]+)(_.*)$", master)
        twin = scan_map.get(base.group(1), base.group(1)) + base.group(2)
        pins = {}
        for pin, net in inst["pins"].items():
            info = pin_info(cells, master, pin)
            if info["clock"]:
                continue
            pins[pin] = map_net(net)
        flops.append((name, twin, pins))

    # Sweep the routed cells that drive nothing once the sinks move
    loads = {net: list(users) for net, users in old_sim.loads.items()}
    for inst_name, pin, _ in rewire:
        net = old["insts"][inst_name]["pins"][pin]
        loads[net] = [user for user in loads[net] if user != (inst_name, pin)]
    used = set(net_map.values()) | {pins["A"] for pins in (c["pins"] for c in created.values()) if "A" in pins}
    for cell in created.values():
        used.update(cell["pins"].values())
    swept = []
    queue = [old["insts"][inst_name]["pins"][pin] for inst_name, pin, _ in rewire]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in old["outputs"] or net not in old_sim.driver:
            continue
        driver, _ = old_sim.driver[net]
        if not driver or driver in swept:
            continue
        inst = old["insts"][driver]
        if cells[inst["master"]]["sequential"] or inst["master"] not in cells:
            continue
        outputs = [n for p, n in inst["pins"].items() if pin_info(cells, inst["master"], p)["direction"] == "output"]
        if any(loads.get(n) or n in used or n in old["outputs"] for n in outputs):
            continue
        swept.append(driver)
        for pin, pin_net in inst["pins"].items():
            if pin_info(cells, inst["master"], pin)["direction"] != "output":
                loads[pin_net] = [user for user in loads[pin_net] if user != (driver, pin)]
                queue.append(pin_net)

    reused = sorted({net for net in net_map.values() if net not in new_nets})
    print("eco patch: %d cells added, %d flops added, %d cells swept, %d routed nets gain loads"
          % (len(created), len(flops), len(swept), len(reused)))

    # Write the patch as database commands
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]") if "." in name or "$" in name else name

    with open(args.tcl, "w") as out:
        out.write("# Functional ECO patch, written by scripts/eco_patch.py\n")
        out.write("set eco_cells {}\nset eco_nets {}\nset eco_flops {}\nset eco_swept {}\n")
        for net in sorted(new_nets):
            out.write("lappend eco_nets [eco_new_net %s]\n" % net)
        for name, cell in created.items():
            out.write("lappend eco_cells [eco_new_cell %s %s {%s}]\n" % (
                name, cell["master"], " ".join("%s {%s}" % (p, escaped(n)) for p, n in sorted(cell["pins"].items()))))
        for name, twin, pins in flops:
            out.write("lappend eco_flops [eco_new_cell {%s} %s {%s}]\n" % (
                escaped(name), twin, " ".join("%s {%s}" % (p, escaped(n)) for p, n in sorted(pins.items()))))
        for inst_name, pin, net in rewire:
            out.write("eco_rewire {%s} %s {%s}\n" % (escaped(inst_name), pin, escaped(net)))
        for name in swept:
            out.write("lappend eco_swept [eco_sweep {%s}]\n" % escaped(name))
        for net in reused:
            out.write("lappend eco_nets {%s}\n" % escaped(net))
    with open(args.report, "w") as out:
        out.write("changed_sinks %d\n" % len(changed))
        for key in changed:
            out.write("  changed %s\n" % " ".join(key[1:]))
        out.write("added_flops %d\n" % len(flops))
        for name, twin, _ in flops:
            out.write("  flop %s %s\n" % (name, twin))
        out.write("added_cells %d\n" % (len(created) + len(flops)))
        for name, cell in created.items():
            out.write("  cell %s %s\n" % (name, cell["master"]))
        out.write("swept_cells %d\n" % len(swept))
        for name in swept:
            out.write("  swept %s %s\n" % (name, old["insts"][name]["master"]))
        out.write("nets_with_new_loads %d\n" % len(reused))
        out.write("new_nets %d\n" % len(new_nets))
    if removed:
        raise SystemExit("eco patch: registers missing from the new netlist: %s" % " ".join(removed[:10]))
    print("eco patch: wrote %s and %s" % (args.tcl, args.report))


if __name__ == "__main__":
    main()
