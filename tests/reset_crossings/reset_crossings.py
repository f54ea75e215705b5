#!/usr/bin/env python3
"""Reset crossings of one level"""

import argparse
import json
import os
import sys

# Domains of each level by clock and reset port. Test clocks count only where
# no functional clock reaches the same register; test controls are held low
# in functional use and belong to no domain.
LEVELS = {
    "ssu_port": {
        "domains": {
            "core": {"clocks": ["clk_core"], "resets": ["rst_core_n"]},
            "stack": {"clocks": ["clk_stk_full", "clk_stk_red", "clk_scan"], "resets": ["rst_stk_n"]},
        },
        "test_clocks": [],
        "test_controls": ["test_mode", "scan_en"],
    },
    "mayfly_ssu": {
        "domains": {
            "core": {"clocks": ["clk_core"], "resets": ["rst_core_n"]},
            "register": {"clocks": ["clk_reg"], "resets": ["rst_reg_n"]},
            **{f"stack_{port}": {"clocks": [f"clk_stk_full_{port}", f"clk_stk_red_{port}"],
                                 "resets": [f"rst_stk_n_{port}"]} for port in range(8)},
        },
        "test_clocks": ["clk_scan"],
        "test_controls": ["test_mode", "scan_en"],
    },
    "crossing_example": {
        "domains": {
            "fast": {"clocks": ["clk_fast"], "resets": ["rst_fast_n"]},
            "slow": {"clocks": ["clk_slow"], "resets": ["rst_slow_n"]},
        },
        "test_clocks": [],
        "test_controls": ["test_mode"],
    },
}

# Synchronizer modules and their registers: the first stage may take an
# asynchronous input, and a reset synchronizer's output stage is a reset of
# the domain that clocks it
SYNCHRONIZERS = {"ssu_sync": "meta", "ssu_sync_reset": "meta", "ssu_reset_sync": "meta"}
RESET_SYNCHRONIZERS = {"ssu_reset_sync": "held_n"}

# Kit cells that the RTL instantiates. The clock gate passes only its clock
# input on a clock path.
KIT_COMBINATIONAL = {"INVx2_ASAP7_75t_L", "AO22x2_ASAP7_75t_L", "NAND2x2_ASAP7_75t_L", "AND2x2_ASAP7_75t_L"}
KIT_CLOCK_GATES = {"ICGx1_ASAP7_75t_L": {"clock": "CLK"}}

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
                  "$aldff", "$aldffe", "$dffsr", "$dffsre"}
DATA_PINS = ("D", "EN", "SRST")
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
IGNORED_TYPES = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}


class TraceError(Exception):
    pass


def log(message):
    print(f"reset-crossings: {message}", flush=True)


def register_name(cell_name):
    return cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name


def source_module(cell):
    source = cell.get("attributes", {}).get("src", "")
    return os.path.basename(source.split(":")[0]).rsplit(".", 1)[0]


class Level:
    def __init__(self, name, netlist, blocks):
        self.name = name
        self.table = LEVELS[name]
        self.blocks = blocks
        self.domain_of_clock = {}
        self.domain_of_reset = {}
        for domain, entry in self.table["domains"].items():
            for port in entry["clocks"]:
                self.domain_of_clock[port] = domain
            for port in entry["resets"]:
                self.domain_of_reset[port] = domain

        modules = netlist["modules"]
        tops = [module for module, body in modules.items()
                if body.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise TraceError(f"expected one top module in the netlist, found {tops}")
        self.top = tops[0]
        self.module = modules[self.top]
        self.cell_ports = {name: body["ports"] for name, body in modules.items()}

        # Check that the table names real ports
        self.inputs = {}
        self.outputs = {}
        for port, entry in self.module["ports"].items():
            if entry["direction"] == "input":
                self.inputs[port] = entry["bits"]
            elif entry["direction"] == "output":
                self.outputs[port] = entry["bits"]
            else:
                raise TraceError(f"port {port} is {entry['direction']}, which the check does not trace")
        named = list(self.domain_of_clock) + list(self.domain_of_reset) + self.table["test_clocks"] \
            + self.table["test_controls"]
        missing = [port for port in named if port not in self.inputs]
        if missing:
            raise TraceError(f"the level table names ports that {self.top} lacks: {', '.join(missing)}")

        self.index_netnames()
        self.index_drivers()
        self.async_registers = {}
        self.block_resets = {}

    def index_netnames(self):
        self.bit_name = {}
        for name, entry in sorted(self.module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
                    self.bit_name[bit] = label

    def index_drivers(self):
        self.driver = {}
        for port, bits in self.inputs.items():
            for index, bit in enumerate(bits):
                self.driver[bit] = ("port", port, index)
        self.registers = {}
        self.memories = {}
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            if kind in IGNORED_TYPES:
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise TraceError(f"cell {name} of type {kind} has no port directions")
            if kind in REGISTER_TYPES:
                self.registers[name] = cell
            elif kind == "$mem_v2":
                self.memories[name] = cell
            elif kind.startswith("$") and ("latch" in kind or kind in ("$ff", "$sr")):
                raise TraceError(f"cell {name} is a {kind}, which the check does not trace")
            elif not kind.startswith("$") and kind not in KIT_COMBINATIONAL \
                    and kind not in KIT_CLOCK_GATES and kind not in self.blocks:
                raise TraceError(f"cell {name} is an unknown module {kind}")
            for pin, direction in directions.items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    if not isinstance(bit, int):
                        continue
                    if bit in self.driver:
                        raise TraceError(f"net {self.net(bit)} has two drivers")
                    self.driver[bit] = ("cell", name, pin, index)

    def net(self, bit):
        return self.bit_name.get(bit, f"bit {bit}")

    # Terminal sources of some bits: ports, register and memory outputs,
    # partition outputs. Combinational cells pass every input, or only the
    # clock gate's clock input where clock_path is set.
    def trace(self, bits, clock_path=False):
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                raise TraceError(f"net {self.net(bit)} has no driver")
            if driver[0] == "port":
                found.add(("port", driver[1], driver[2]))
                continue
            _, name, pin, index = driver
            cell = self.module["cells"][name]
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                found.add(("register", name))
            elif kind == "$mem_v2":
                found.add(("memory", name))
            elif kind in self.blocks:
                found.add(("block", name, pin, index))
            elif clock_path and kind in KIT_CLOCK_GATES:
                stack.extend(cell["connections"][KIT_CLOCK_GATES[kind]["clock"]])
            else:
                stack.extend(self.cell_inputs(cell, pin, index))
        return found

    def cell_inputs(self, cell, pin, index):
        """Input bits on which one output bit of a combinational cell depends."""
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in BITWISE_TYPES:
            bits = []
            for input_pin in ("A", "B", "S"):
                if input_pin not in connections:
                    continue
                wire = connections[input_pin]
                if input_pin == "S" and kind != "$bwmux":
                    bits.extend(wire)
                elif index < len(wire):
                    bits.append(wire[index])
                elif wire and int(parameters.get(f"{input_pin}_SIGNED", "0"), 2):
                    bits.append(wire[-1])
            return bits
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            selected = connections["B"][index::width]
            return [connections["A"][index]] + selected + connections["S"]
        directions = cell["port_directions"]
        return [bit for input_pin, direction in directions.items() if direction == "input"
                for bit in connections[input_pin]]

    # Interesting sources of one bit, kept for every bit on the way: ports,
    # registers that something clears or sets asynchronously, and registers
    # of that kind inside a partition
    def sources(self, root):
        if root in self.memo or not isinstance(root, int):
            return self.memo.get(root, frozenset())
        stack = [(root, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            children, own = self.fanin(bit)
            if not expanded:
                if bit in open_bits:
                    raise TraceError(f"combinational loop through {self.net(bit)}")
                open_bits.add(bit)
                stack.append((bit, True))
                stack.extend((child, False) for child in children
                             if isinstance(child, int) and child not in self.memo)
                continue
            found = set(own)
            for child in children:
                if isinstance(child, int):
                    found |= self.memo[child]
            self.memo[bit] = frozenset(found)
            open_bits.discard(bit)
        return self.memo[root]

    def fanin(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            raise TraceError(f"net {self.net(bit)} has no driver")
        if driver[0] == "port":
            return [], {("port", driver[1], driver[2])}
        _, name, pin, index = driver
        cell = self.module["cells"][name]
        kind = cell["type"]
        if kind in REGISTER_TYPES:
            return [], {("register", name)} if name in self.async_registers else set()
        if kind == "$mem_v2":
            return cell["connections"]["RD_ADDR"] + cell["connections"]["RD_EN"], set()
        if kind in self.blocks:
            summary = self.blocks[kind]
            entry = summary["outputs"][pin][index]
            connections = cell["connections"]
            children = [connections[port][position] for port, position in entry["inputs"]]
            return children, {("block_register", name, register) for register in entry["registers"]}
        return self.cell_inputs(cell, pin, index), set()

    def clock_domain(self, name, bits):
        functional = set()
        test = set()
        for source in self.trace(bits, clock_path=True):
            if source[0] != "port":
                raise TraceError(f"the clock of {register_name(name)} comes from {self.describe(source)}")
            port = source[1]
            if port in self.table["test_controls"]:
                continue
            if port in self.table["test_clocks"]:
                test.add(port)
            elif port in self.domain_of_clock:
                functional.add(self.domain_of_clock[port])
            else:
                raise TraceError(f"the clock of {register_name(name)} comes from port {port}, which is no clock")
        if len(functional) == 1:
            return functional.pop()
        if functional:
            raise TraceError(f"{register_name(name)} is clocked from domains {', '.join(sorted(functional))}")
        if test:
            raise TraceError(f"{register_name(name)} is clocked only by test clock {', '.join(sorted(test))}")
        raise TraceError(f"{register_name(name)} has no clock")

    def describe(self, source):
        if source[0] == "port":
            width = len(self.inputs[source[1]])
            return source[1] if width == 1 else f"{source[1]}[{source[2]}]"
        if source[0] in ("register", "memory"):
            return register_name(source[1])
        if source[0] == "block":
            return f"output {source[2]} of {source[1]}"
        return f"{source[1]}.{source[2]}"

    def is_first_stage(self, name):
        leaf = register_name(name).rsplit(".", 1)[-1]
        return SYNCHRONIZERS.get(source_module(self.module["cells"][name])) == leaf

    def is_reset_output(self, name):
        cell = self.module["cells"].get(name)
        if cell is None or cell["type"] not in REGISTER_TYPES:
            return False
        leaf = register_name(name).rsplit(".", 1)[-1]
        return RESET_SYNCHRONIZERS.get(source_module(cell)) == leaf

    def check(self):
        # Domain of every register and memory
        self.domain = {}
        for name, cell in self.registers.items():
            self.domain[name] = self.clock_domain(name, cell["connections"]["CLK"])
        for name, cell in self.memories.items():
            parameters = cell["parameters"]
            if "1" in parameters["RD_CLK_ENABLE"]:
                raise TraceError(f"memory {name} has a clocked read port, which the check does not trace")
            if "0" in parameters["WR_CLK_ENABLE"]:
                raise TraceError(f"memory {name} has an unclocked write port")
            self.domain[name] = self.clock_domain(name, cell["connections"]["WR_CLK"])
        self.gates = {name: cell for name, cell in self.module["cells"].items() if cell["type"] in KIT_CLOCK_GATES}
        for name, cell in self.gates.items():
            clock = KIT_CLOCK_GATES[cell["type"]]["clock"]
            self.domain[name] = self.clock_domain(name, cell["connections"][clock])
        counts = {}
        for domain in self.domain.values():
            counts[domain] = counts.get(domain, 0) + 1
        log("registers, memories and clock gates by domain: "
            + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))

        # Domains of each partition instance
        self.block_domains = {}
        for name, cell in sorted(self.module["cells"].items()):
            if cell["type"] in self.blocks:
                self.block_mapping(name, cell)
        if self.block_domains:
            log(f"{len(self.block_domains)} partition instances: " + ", ".join(
                f"{name} " + " ".join(f"{inner}={outer}" for inner, outer in sorted(mapping.items()))
                for name, mapping in sorted(self.block_domains.items())))

        # Rule A: asynchronous controls from the register's own domain only
        self.findings = {}
        self.async_registers = {}
        for name, cell in sorted(self.registers.items()):
            bits = [bit for pin in ASYNC_PINS if pin in cell["connections"]
                    for bit in cell["connections"][pin] if isinstance(bit, int)]
            if not bits:
                continue
            resets = set()
            for source in sorted(self.trace(bits)):
                if source[0] == "port" and source[1] in self.table["test_controls"]:
                    continue
                if source[0] == "port" and source[1] in self.domain_of_reset:
                    resets.add((source[1], self.domain_of_reset[source[1]]))
                elif source[0] == "register" and self.is_reset_output(source[1]):
                    resets.add((register_name(source[1]), self.domain[source[1]]))
                else:
                    resets.add((self.describe(source), None))
            self.async_registers[name] = resets
            for reset, domain in sorted(resets, key=str):
                if domain is None:
                    self.finding(name, f"cleared or set asynchronously by {reset}, which is no reset")
                elif domain != self.domain[name]:
                    self.finding(name, f"cleared asynchronously by {reset} ({domain})")
        log(f"{len(self.async_registers)} registers with an asynchronous clear or set")

        # Rule B: no other domain's reset, raw or through a register that it
        # clears asynchronously, in the cone of a register's data or enable
        self.memo = {}
        self.input_readers = {port: [set() for _ in bits] for port, bits in self.inputs.items()}
        for name in sorted(self.registers) + sorted(self.memories) + sorted(self.gates):
            cell = self.module["cells"][name]
            if name in self.memories:
                pins = ("WR_EN", "WR_ADDR", "WR_DATA")
            elif name in self.gates:
                pins = [pin for pin, direction in cell["port_directions"].items()
                        if direction == "input" and pin != KIT_CLOCK_GATES[cell["type"]]["clock"]]
            else:
                pins = DATA_PINS
            if name in self.registers and self.is_first_stage(name):
                continue
            domain = self.domain[name]
            found = set()
            for pin in pins:
                for bit in cell["connections"].get(pin, []):
                    found |= self.sources(bit)
            self.judge(name, domain, found)
            for source in found:
                if source[0] == "port":
                    self.input_readers[source[1]][source[2]].add(domain)

        # Partition inputs read by registers inside, on their domains here
        for name, cell in sorted(self.module["cells"].items()):
            if cell["type"] not in self.blocks:
                continue
            mapping = self.block_domains[name]
            summary = self.blocks[cell["type"]]
            for port, readers in summary["inputs"].items():
                for index, domains in enumerate(readers):
                    if not domains:
                        continue
                    found = self.sources(cell["connections"][port][index])
                    for domain in sorted(domains):
                        self.judge(f"{name}:{port}", mapping[domain], found,
                                   label=f"{name} ({domain} registers inside, through {port})")
        return self.findings

    def judge(self, name, domain, found, label=None):
        for source in sorted(found, key=str):
            if source[0] == "port":
                reset_domain = self.domain_of_reset.get(source[1])
                if reset_domain and reset_domain != domain:
                    self.finding(name, f"reads raw reset {source[1]} ({reset_domain})", label)
            elif source[0] == "register":
                for reset, reset_domain in sorted(self.async_registers[source[1]], key=str):
                    if reset_domain != domain:
                        self.finding(name, f"reads {register_name(source[1])}, which {reset} "
                                     f"({reset_domain or 'no reset'}) clears asynchronously", label)
            elif source[0] == "block_register":
                _, block, register = source
                for reset, reset_domain in sorted(self.block_resets[(block, register)], key=str):
                    if reset_domain != domain:
                        self.finding(name, f"reads {block}.{register}, which {reset} "
                                     f"({reset_domain or 'no reset'}) clears asynchronously", label)

    def finding(self, name, text, label=None):
        key = label or f"{register_name(name)} ({self.domain[name]})"
        entries = self.findings.setdefault(key, [])
        if text not in entries:
            entries.append(text)

    # Domains of a partition instance here, from its clock and reset pins
    def block_mapping(self, name, cell):
        summary = self.blocks[cell["type"]]
        connections = cell["connections"]
        mapping = {}
        for domain, entry in summary["domains"].items():
            mapped = set()
            for port in entry["clocks"]:
                for source in self.trace(connections[port], clock_path=True):
                    if source[0] != "port":
                        raise TraceError(f"{name}.{port} comes from {self.describe(source)}")
                    if source[1] in self.table["test_controls"] or source[1] in self.table["test_clocks"]:
                        continue
                    if source[1] not in self.domain_of_clock:
                        raise TraceError(f"{name}.{port} comes from port {source[1]}, which is no clock")
                    mapped.add(self.domain_of_clock[source[1]])
            for port in entry["resets"]:
                for source in self.trace(connections[port]):
                    if source[0] != "port" or source[1] not in self.domain_of_reset:
                        raise TraceError(f"{name}.{port} comes from {self.describe(source)}, which is no raw reset")
                    mapped.add(self.domain_of_reset[source[1]])
            if len(mapped) != 1:
                raise TraceError(f"domain {domain} of {name} takes clocks or resets of "
                                 f"{', '.join(sorted(mapped)) or 'no domain'}")
            mapping[domain] = mapped.pop()
        if len(set(mapping.values())) != len(mapping):
            raise TraceError(f"two domains of {name} run in the same domain here")
        self.block_domains[name] = mapping

        # Resets that clear the partition's registers, named here
        for register, ports in summary["registers"].items():
            resets = set()
            for port in ports:
                for source in self.trace(connections[port]):
                    if source[0] == "port" and source[1] in self.table["test_controls"]:
                        continue
                    if source[0] == "port" and source[1] in self.domain_of_reset:
                        resets.add((source[1], self.domain_of_reset[source[1]]))
                    else:
                        resets.add((self.describe(source), None))
            self.block_resets[(name, register)] = resets
        return mapping

    def summary(self):
        outputs = {}
        for port, bits in self.outputs.items():
            entries = []
            for bit in bits:
                found = self.sources(bit)
                entries.append({
                    "inputs": sorted([source[1], source[2]] for source in found if source[0] == "port"),
                    "registers": sorted(register_name(source[1]) for source in found if source[0] == "register"),
                })
            outputs[port] = entries
        registers = {}
        for name, resets in self.async_registers.items():
            ports = set()
            for reset, domain in resets:
                if reset in self.inputs:
                    ports.add(reset)
                elif domain is not None:
                    ports.update(self.domains_resets(domain))
            registers[register_name(name)] = sorted(ports)
        return {
            "level": self.name,
            "domains": self.table["domains"],
            "outputs": outputs,
            "inputs": {port: [sorted(domains) for domains in readers] for port, readers in self.input_readers.items()},
            "registers": registers,
        }

    def domains_resets(self, domain):
        return self.table["domains"][domain]["resets"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="flattened netlist in Yosys JSON")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=SUMMARY",
                        help="summary of a partition that stands as a black box here")
    parser.add_argument("--summary", help="summary of this level for the level above")
    args = parser.parse_args()

    try:
        log(f"reading {args.netlist}")
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        blocks = {}
        for entry in args.block:
            module, _, path = entry.partition("=")
            log(f"reading the summary of {module} from {path}")
            with open(path) as handle:
                blocks[module] = json.load(handle)
        level = Level(args.level, netlist, blocks)
        log(f"{level.top}: {len(level.registers)} registers, {len(level.memories)} memories, "
            f"{len(level.module['cells'])} cells")
        log("rule A: every asynchronous clear or set comes from the register's own domain")
        log("rule B: no other domain's reset reaches a register's data or enable, raw or through "
            "a register that it clears asynchronously, but for a synchronizer's first stage")
        findings = level.check()
        if args.summary:
            with open(args.summary, "w") as handle:
                json.dump(level.summary(), handle, indent=1)
            log(f"wrote {args.summary}")
    except (OSError, ValueError, TraceError) as error:
        print(f"RESET CROSSINGS FAIL: {args.level}: {type(error).__name__}: {error}")
        return 1

    for register, texts in sorted(findings.items()):
        print(f"  {register}")
        for text in texts:
            print(f"    {text}")
    if findings:
        count = f"{len(findings)} register{'s' if len(findings) > 1 else ''}"
        print(f"RESET CROSSINGS FAIL: {args.level}: another domain's reset reaches {count} asynchronously")
        return 1
    print(f"RESET CROSSINGS PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
