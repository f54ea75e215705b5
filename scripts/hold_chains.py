"""Hold buffer chains by the pins they pad"""
import argparse
import collections
import glob
import os
import re

HOLD = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
PORT_INPUT_BUFFER = re.compile(r"^input\d+$")
PORT_OUTPUT_BUFFER = re.compile(r"^output\d+$")

# Gates that a search through logic may cross, forward or back
LOGIC_DEPTH = 8


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    return directions


def read_def(path, directions):
    """Instances {name: (cell, {pin: net})} and nets {net: {driver, loads}};
    a block pin is an instance of the cell PORT."""
    instances = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words = statement.replace("\\", "").split()
        statement = ""
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            instances[words[1]] = (words[2], {})
        elif section == "PINS":
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            ports[words[1]] = words[words.index("DIRECTION") + 1].lower()
        else:
            net = nets.setdefault(words[1], {"driver": None, "loads": []})
            index = 2
            while index < len(words) and words[index] == "(":
                name, pin = words[index + 1], words[index + 2]
                index += 4
                if name == "PIN":
                    instances.setdefault(pin, ("PORT", {"PORT": words[1]}))
                    if ports.get(pin) == "input":
                        net["driver"] = (pin, "PORT")
                    else:
                        net["loads"].append((pin, "PORT"))
                    continue
                cell, pins = instances[name]
                pins[pin] = words[1]
                if directions.get(cell, {}).get(pin) == "output":
                    net["driver"] = (name, pin)
                else:
                    net["loads"].append((name, pin))
    return instances, nets


class Layout:
    def __init__(self, instances, nets, directions):
        self.instances = instances
        self.nets = nets
        self.directions = directions
        self.roots = {}

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin, net in pins.items():
            if self.directions.get(cell, {}).get(pin) == "output":
                return net
        return None

    def loads(self, name):
        return self.nets.get(self.output_net(name), {"loads": []})["loads"]

    def driver(self, net):
        return self.nets.get(net, {}).get("driver")

    def clock_side(self, name):
        """Walk a register's clock back through buffers, inverters and clock
        gates to the gate or pin that roots its tree, and name the tree."""
        net = self.instances[name][1].get("CLK")
        if net is None:
            return "none"
        start = net
        for step in range(100):
            if net in self.roots:
                break
            driver = self.driver(net)
            if driver is None:
                break
            cell = self.instances[driver[0]][0]
            if cell.startswith("ICG"):
                net = self.instances[driver[0]][1]["CLK"]
                continue
            if cell == "PORT" or not re.match(r"^(BUF|INV|HB)", cell):
                net = driver[0]
                break
            net = self.instances[driver[0]][1]["A"]
        root = self.roots.get(net, net)
        self.roots[start] = root
        if root in ("clk_core", "u_core_clock_mux.u_mux"):
            return "core"
        if "stack_clock_mux" in root or root.startswith("clk_stk"):
            return "stack"
        if "reg_clock_mux" in root:
            return "register block"
        return root

    def pin_kind(self, name, pin):
        cell = self.instances[name][0]
        if cell == "PORT" or PORT_OUTPUT_BUFFER.match(name):
            return "output port"
        if cell == "ssu_port":
            return "partition pin"
        if cell.startswith("fake"):
            return "SRAM pin"
        if not SEQUENTIAL.match(cell):
            return "logic"
        if pin == "SI":
            return "scan-in pin"
        if "gray_sync.meta" in name:
            return "pointer synchronizer"
        if "_sync." in name:
            return "synchronizer"
        return "register"

    def ends(self, name, pin):
        """The register, macro and port pins that a load stands for."""
        kind = self.pin_kind(name, pin)
        if kind != "logic":
            return {(kind, name, pin)}
        found = set()
        frontier, seen = [name], {name}
        for depth in range(LOGIC_DEPTH):
            following = []
            for gate in frontier:
                for load, load_pin in self.loads(gate):
                    load_kind = self.pin_kind(load, load_pin)
                    if load_kind != "logic":
                        found.add((load_kind, load, load_pin))
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
            frontier = following
        return found

    def origins(self, net):
        """The clock sides of the registers and ports behind a net."""
        found = set()
        frontier, seen = [net], set()
        for depth in range(LOGIC_DEPTH):
            following = []
            for each in frontier:
                driver = self.driver(each)
                if driver is None or driver[0] in seen:
                    continue
                seen.add(driver[0])
                cell, pins = self.instances[driver[0]]
                if cell == "PORT" or PORT_INPUT_BUFFER.match(driver[0]):
                    found.add("port")
                elif SEQUENTIAL.match(cell):
                    found.add(self.clock_side(driver[0]))
                elif not cell.startswith("TIE"):
                    following += [input_net for input_pin, input_net in pins.items()
                                  if self.directions.get(cell, {}).get(input_pin) != "output"]
            frontier = following
        return found


def chain_class(layout, origins, ends):
    kinds = {kind for kind, name, pin in ends}
    sides = {layout.clock_side(name) for kind, name, pin in ends
             if kind in ("register", "scan-in pin", "synchronizer", "pointer synchronizer")}
    into = "/".join(sorted(sides)) or "none"
    source = "/".join(sorted(origins)) or "constant"
    if origins == {"port"}:
        return f"input port to {into} register"
    if "output port" in kinds:
        return f"output port from {source}"
    if kinds == {"scan-in pin"}:
        return f"scan-in pin, {into} side"
    if "pointer synchronizer" in kinds:
        return f"FIFO pointer synchronizer from {source}"
    if "synchronizer" in kinds:
        return f"other synchronizer from {source}"
    blocks = kinds & {"partition pin", "SRAM pin"}
    if blocks:
        return f"{' and '.join(sorted(blocks))} from {source}"
    if kinds:
        return f"{into} register from {source}"
    return f"no register reached, from {source}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # Read the cells' pin directions and the layout
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "fake*.lef")) + args.lef
    directions = read_directions(lefs)
    print(f"Reading {args.def_file}")
    instances, nets = read_def(args.def_file, directions)
    layout = Layout(instances, nets, directions)
    buffers = [name for name in instances if HOLD.match(name)]

    # Start a chain at each hold buffer that no other one drives
    heads = []
    for name in buffers:
        driver = layout.driver(instances[name][1]["A"])
        if driver is None or not HOLD.match(driver[0]):
            heads.append(name)
    print(f"{len(buffers)} hold buffers in {len(heads)} chains")

    # Follow each chain to its loads and class it
    classes = collections.defaultdict(lambda: [0, 0, set()])
    examples = {}
    for head in heads:
        stack, members, loads = [head], 0, []
        while stack:
            name = stack.pop()
            members += 1
            for load, pin in layout.loads(name):
                if HOLD.match(load):
                    stack.append(load)
                else:
                    loads.append((load, pin))
        ends = set()
        for load, pin in loads:
            ends |= layout.ends(load, pin)
        kind = chain_class(layout, layout.origins(instances[head][1]["A"]), ends)
        entry = classes[kind]
        entry[0] += 1
        entry[1] += members
        entry[2] |= {(name, pin) for end_kind, name, pin in ends}
        if ends and kind not in examples:
            end = sorted(ends)[0]
            examples[kind] = f"{end[1]}/{end[2]}"

    # Report the classes, most buffers first
    print(f"{'Class':48s} {'Chains':>7s} {'Buffers':>8s} {'End pins':>9s}  Example")
    for kind, (chains, members, ends) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{kind:48s} {chains:7d} {members:8d} {len(ends):9d}  {examples.get(kind, '')}")
    every_end = set().union(*(entry[2] for entry in classes.values()))
    print(f"{'All':48s} {len(heads):7d} {len(buffers):8d} {len(every_end):9d}")


if __name__ == "__main__":
    main()
