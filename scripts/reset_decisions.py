#!/usr/bin/env python3
"""Flops that take an asynchronously asserted reset at D or enable and are not cleared by it."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

UNKNOWN = "x"

# library cells that the RTL instantiates
LIBRARY_CELLS = {
    "ICGx2_ASAP7_75t_SL": {"inputs": ("CLK", "ENA", "SE"), "outputs": ("GCLK",)},
}


# three-valued logic
def logic_not(a):
    return UNKNOWN if a == UNKNOWN else 1 - a


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else UNKNOWN


def logic_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else UNKNOWN


def logic_xor(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else a ^ b


def logic_mux(select, a, b):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a == b else UNKNOWN


GATES = {
    "$_BUF_": lambda pin: pin["A"],
    "$_NOT_": lambda pin: logic_not(pin["A"]),
    "$_AND_": lambda pin: logic_and(pin["A"], pin["B"]),
    "$_NAND_": lambda pin: logic_not(logic_and(pin["A"], pin["B"])),
    "$_OR_": lambda pin: logic_or(pin["A"], pin["B"]),
    "$_NOR_": lambda pin: logic_not(logic_or(pin["A"], pin["B"])),
    "$_XOR_": lambda pin: logic_xor(pin["A"], pin["B"]),
    "$_XNOR_": lambda pin: logic_not(logic_xor(pin["A"], pin["B"])),
    "$_ANDNOT_": lambda pin: logic_and(pin["A"], logic_not(pin["B"])),
    "$_ORNOT_": lambda pin: logic_or(pin["A"], logic_not(pin["B"])),
    "$_MUX_": lambda pin: logic_mux(pin["S"], pin["A"], pin["B"]),
    "$_NMUX_": lambda pin: logic_not(logic_mux(pin["S"], pin["A"], pin["B"])),
    "$_AOI3_": lambda pin: logic_not(logic_or(logic_and(pin["A"], pin["B"]), pin["C"])),
    "$_OAI3_": lambda pin: logic_not(logic_and(logic_or(pin["A"], pin["B"]), pin["C"])),
    "$_AOI4_": lambda pin: logic_not(logic_or(logic_and(pin["A"], pin["B"]), logic_and(pin["C"], pin["D"]))),
    "$_OAI4_": lambda pin: logic_not(logic_and(logic_or(pin["A"], pin["B"]), logic_or(pin["C"], pin["D"]))),
}

# Memory contents and scope markers carry no logic.
IGNORED = {"$meminit_v2", "$scopeinfo"}

# flop and latch cells, with the polarity or value that each letter of the name gives
# C clock, E enable, CE enable over the synchronous reset, SR synchronous reset, R and S
# asynchronous reset and set, V reset value, L asynchronous load, G latch enable
FLOP_TYPES = [
    (re.compile(r"\$_DFF_([PN])_$"), ("C",)),
    (re.compile(r"\$_DFFE_([PN])([PN])_$"), ("C", "E")),
    (re.compile(r"\$_DFF_([PN])([PN])([01])_$"), ("C", "R", "V")),
    (re.compile(r"\$_DFFE_([PN])([PN])([01])([PN])_$"), ("C", "R", "V", "E")),
    (re.compile(r"\$_SDFF_([PN])([PN])([01])_$"), ("C", "SR", "V")),
    (re.compile(r"\$_SDFFE_([PN])([PN])([01])([PN])_$"), ("C", "SR", "V", "E")),
    (re.compile(r"\$_SDFFCE_([PN])([PN])([01])([PN])_$"), ("C", "SR", "V", "CE")),
    (re.compile(r"\$_DFFSR_([PN])([PN])([PN])_$"), ("C", "S", "R")),
    (re.compile(r"\$_DFFSRE_([PN])([PN])([PN])([PN])_$"), ("C", "S", "R", "E")),
    (re.compile(r"\$_ALDFF_([PN])([PN])_$"), ("C", "L")),
    (re.compile(r"\$_ALDFFE_([PN])([PN])([PN])_$"), ("C", "L", "E")),
    (re.compile(r"\$_DLATCH_([PN])_$"), ("G",)),
    (re.compile(r"\$_DLATCH_([PN])([PN])([01])_$"), ("G", "R", "V")),
    (re.compile(r"\$_DLATCHSR_([PN])([PN])([PN])_$"), ("G", "S", "R")),
]


class CheckError(Exception):
    pass


def parameter(text):
    return text if isinstance(text, int) else int(text, 2)


def plural(count, noun, nouns=None):
    return f"{count} {noun if count == 1 else nouns or noun + 's'}"


class Flop:
    def __init__(self, cell, controls, pins):
        self.cell = cell
        self.controls = controls
        self.pins = pins
        self.name = None
        self.gates = []

    def active(self, control, value):
        return value if self.controls[control] == "P" else logic_not(value)

    def asynchronous(self):
        return "G" not in self.controls and any(control in self.controls for control in ("R", "S", "L"))


def elaborate(args):
    """Reads the RTL into a flat netlist of gates, flops and macro memories."""
    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "library_cells.sv")
    with open(cells, "w") as stub:
        for name, pins in LIBRARY_CELLS.items():
            ports = [f"input logic {pin}" for pin in pins["inputs"]]
            ports += [f"output logic {pin}" for pin in pins["outputs"]]
            stub.write(f"(* blackbox *)\nmodule {name} ({', '.join(ports)});\nendmodule\n")

    # Arrays other than the macro models become flops, as synthesis maps them. The models are
    # matched by file name alone, because a slash in a selection pattern names a module.
    names = [os.path.basename(path) for path in args.files]
    keep = ""
    for model in args.macro_models:
        name = os.path.basename(model)
        if model not in args.files or names.count(name) != 1:
            raise CheckError(f"macro model {model} is not one of the RTL files, or shares its file name")
        keep += f" a:src=*{name}:* %d"

    netlist = os.path.join(args.out, "netlist.json")
    registers = os.path.join(args.out, "registers.txt")
    commands = [
        f"read_slang -j {args.threads} --ignore-assertions --top {args.top} {cells} {' '.join(args.files)}",
        f"tee -q -o {registers} select -list t:$*dff* t:$*latch* m:*",
        "memory_collect",
        f"memory_map t:$mem_v2{keep}",
        "opt -keepdc",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    log = os.path.join(args.out, "yosys.log")
    with open(log, "w") as output:
        result = subprocess.run([args.yosys, "-p", "; ".join(commands)], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as output:
            lines = [line.strip() for line in output]
        errors = [line for line in lines if ": error:" in line] or [line for line in lines if "ERROR" in line]
        raise CheckError(f"the RTL did not elaborate ({'; '.join(errors[:3]) or 'see ' + log})")
    return netlist, registers


def register_names(path, top):
    """The registers and memories that the RTL declares, by the names of their drivers."""
    names = set()
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line.startswith(top + "/"):
                continue
            name = line[len(top) + 1:]
            if name.startswith("$driver$"):
                name = name[len("$driver$"):]
                names.add(name)
                names.add(re.sub(r"\[\d+(:\d+)?\]$", "", name))
            elif not name.startswith("$"):
                names.add(name)
    return names


class Design:
    def __init__(self, path, top, registers):
        with open(path) as text:
            modules = json.load(text)["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in {path}")
        module = modules[top]
        self.registers = registers
        self.wires = {}
        self.bit_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            self.wires[name] = net["bits"]
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if net.get("upto") else position)
                    self.bit_names[bit].append((name, index, width, net["hide_name"]))

        self.gates = []
        self.flops = []
        self.memories = []
        self.clock_gates = []
        self.driver = {}
        self.fanout = collections.defaultdict(list)
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)
        for flop in self.flops:
            flop.name = self.register_name(flop.pins["Q"][0])
        self.trace_clocks()
        self.order_gates()

    # netlist
    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in GATES:
            index = len(self.gates)
            self.gates.append((kind, pins))
            self.drive(pins["Y"][0], ("gate", index))
            for pin, bits in pins.items():
                if pin != "Y":
                    self.listen(bits[0], ("gate", index, pin))
        elif kind in LIBRARY_CELLS:
            index = len(self.clock_gates)
            self.clock_gates.append(pins)
            self.drive(pins["GCLK"][0], ("clock gate", index))
            for pin in LIBRARY_CELLS[kind]["inputs"]:
                self.listen(pins[pin][0], ("clock gate", index, pin))
        elif kind == "$mem_v2":
            self.add_memory(cell)
        elif kind not in IGNORED:
            for pattern, controls in FLOP_TYPES:
                match = pattern.match(kind)
                if match:
                    break
            else:
                raise CheckError(f"cell {name} of unknown type {kind}")
            index = len(self.flops)
            self.flops.append(Flop(name, dict(zip(controls, match.groups())), pins))
            self.drive(pins["Q"][0], ("flop", index))
            for pin, bits in pins.items():
                if pin != "Q":
                    self.listen(bits[0], ("flop", index, pin))

    def add_memory(self, cell):
        parameters = cell["parameters"]
        pins = cell["connections"]
        index = len(self.memories)
        self.memories.append({
            "name": parameters["MEMID"].lstrip("\\"),
            "width": parameter(parameters["WIDTH"]),
            "address_bits": parameter(parameters["ABITS"]),
            "read_clocked": format(parameter(parameters["RD_CLK_ENABLE"]), "b")[::-1],
            "pins": pins,
            "gates": set(),
        })
        for bit in pins["RD_DATA"]:
            self.drive(bit, ("memory", index))
        for pin in ("RD_ADDR", "RD_EN", "RD_CLK", "RD_ARST", "RD_SRST", "WR_EN", "WR_ADDR", "WR_DATA", "WR_CLK"):
            for bit in pins.get(pin, []):
                self.listen(bit, ("memory", index, pin))

    def drive(self, bit, driver):
        if isinstance(bit, int):
            if bit in self.driver:
                raise CheckError(f"{self.bit_name(bit)} has two drivers")
            self.driver[bit] = driver

    def listen(self, bit, load):
        if isinstance(bit, int):
            self.fanout[bit].append(load)

    def read_ports(self, memory):
        pins = memory["pins"]
        width = memory["width"]
        address_bits = memory["address_bits"]
        ports = len(pins["RD_DATA"]) // width
        clocked = memory["read_clocked"].ljust(ports, "0")
        for port in range(ports):
            yield (pins["RD_ADDR"][port * address_bits:(port + 1) * address_bits], pins["RD_EN"][port:port + 1],
                   pins["RD_DATA"][port * width:(port + 1) * width], clocked[port] == "1")

    # names
    def bit_name(self, bit):
        names = self.bit_names.get(bit)
        if not names:
            return f"net {bit}"
        name, index, width, _ = min(names, key=lambda entry: (entry[3], entry[0].count("."), len(entry[0])))
        return name if width == 1 else f"{name}[{index}]"

    def register_name(self, bit):
        """A flop bit is named by the register that the RTL declares, rather than by a port that
        the register drives."""
        public = [entry for entry in self.bit_names.get(bit, []) if not entry[3]]
        if not public:
            return f"flop at {self.bit_name(bit)}"

        def rank(entry):
            name = entry[0]
            word = re.sub(r"\[\d+\]$", "", name)
            declared = name in self.registers or (word != name and word in self.registers)
            return (not declared, -name.count("."), -entry[2], name)

        return min(public, key=rank)[0]

    def named_bits(self, name):
        if name not in self.wires:
            raise CheckError(f"no net {name} in the design")
        return self.wires[name]

    # clock gates on each clock path, through the root muxes
    def gates_behind(self, bit):
        if bit in self.clock_paths:
            return self.clock_paths[bit]
        found = set()
        stack = [bit]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or not isinstance(net, int):
                continue
            visited.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "clock gate":
                found.add(driver[1])
                stack.append(self.clock_gates[driver[1]]["CLK"][0])
            elif driver[0] == "gate":
                pins = self.gates[driver[1]][1]
                stack.extend(bits[0] for pin, bits in pins.items() if pin != "Y")
        self.clock_paths[bit] = frozenset(found)
        return self.clock_paths[bit]

    def trace_clocks(self):
        self.clock_paths = {}
        for flop in self.flops:
            clock = flop.pins["E"][0] if "G" in flop.controls else flop.pins["C"][0]
            flop.gates = sorted(self.gates_behind(clock))
        for memory in self.memories:
            for bit in memory["pins"].get("WR_CLK", []) + memory["pins"].get("RD_CLK", []):
                memory["gates"] |= self.gates_behind(bit)

    def order_gates(self):
        waiting = []
        users = collections.defaultdict(list)
        for index, (_, pins) in enumerate(self.gates):
            count = 0
            for pin, bits in pins.items():
                driver = self.driver.get(bits[0]) if pin != "Y" and isinstance(bits[0], int) else None
                if driver and driver[0] == "gate":
                    count += 1
                    users[driver[1]].append(index)
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        self.order = []
        while ready:
            index = ready.pop()
            self.order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(self.gates):
            stuck = next(index for index, count in enumerate(waiting) if count > 0)
            raise CheckError(f"combinational loop through {self.bit_name(self.gates[stuck][1]['Y'][0])}")

    # three-valued evaluation
    def evaluate(self, forced):
        """Values of every net with the forced nets set and every other flop, port and memory
        output unknown."""
        values = dict(forced)

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            return values.get(bit, UNKNOWN)

        for index in self.order:
            kind, pins = self.gates[index]
            output = pins["Y"][0]
            if output not in forced:
                values[output] = GATES[kind]({pin: value(bits[0]) for pin, bits in pins.items() if pin != "Y"})
        return value

    def next_state(self, flop, value):
        """The flop's state after its next clock edge or while its latch is open."""
        pins = flop.pins
        controls = flop.controls
        state = value(pins["D"][0])

        # synchronous
        if "E" in controls and "G" not in controls:
            state = logic_mux(flop.active("E", value(pins["E"][0])), UNKNOWN, state)
        if "SR" in controls:
            state = logic_mux(flop.active("SR", value(pins["R"][0])), state, int(controls["V"]))
        if "CE" in controls:
            state = logic_mux(flop.active("CE", value(pins["E"][0])), UNKNOWN, state)
        if "G" in controls:
            state = logic_mux(flop.active("G", value(pins["E"][0])), UNKNOWN, state)
        for gate in flop.gates:
            pins_of_gate = self.clock_gates[gate]
            enable = logic_or(value(pins_of_gate["ENA"][0]), value(pins_of_gate["SE"][0]))
            state = logic_mux(enable, UNKNOWN, state)

        # asynchronous
        if "R" in controls:
            cleared = int(controls["V"]) if "V" in controls else 0
            state = logic_mux(flop.active("R", value(pins["R"][0])), state, cleared)
        if "S" in controls:
            state = logic_mux(flop.active("S", value(pins["S"][0])), state, 1)
        if "L" in controls:
            state = logic_mux(flop.active("L", value(pins["L"][0])), state, value(pins["AD"][0]))
        return state

    def sources(self):
        """Flop outputs that are set or cleared asynchronously, each with its asserted value."""
        found = []
        for flop in self.flops:
            if not flop.asynchronous():
                continue
            values = set()
            if "R" in flop.controls:
                values.add(int(flop.controls.get("V", "0")))
            if "S" in flop.controls:
                values.add(1)
            if "L" in flop.controls:
                loaded = flop.pins["AD"][0]
                if loaded not in ("0", "1"):
                    raise CheckError(f"{flop.name} loads a value other than a constant asynchronously")
                values.add(int(loaded))
            found.extend((flop.pins["Q"][0], asserted) for asserted in sorted(values))
        return found

    def cone(self, source):
        """Flops and memories that the source reaches through combinational logic, with the
        inputs that it reaches."""
        reached = {source}
        stack = [source]
        inputs = collections.defaultdict(set)
        while stack:
            bit = stack.pop()
            following = []
            for load in self.fanout.get(bit, []):
                kind, index, pin = load
                if kind == "gate":
                    following.append(self.gates[index][1]["Y"][0])
                elif kind == "clock gate":
                    if pin == "CLK":
                        following.append(self.clock_gates[index]["GCLK"][0])
                    else:
                        inputs[("clock gate", index)].add("enable")
                elif kind == "flop":
                    flop = self.flops[index]
                    if pin == "C":
                        inputs[("flop", index)].add("clock")
                    elif pin == "E":
                        inputs[("flop", index)].add("enable")
                    elif pin == "D" or (pin == "R" and "SR" in flop.controls):
                        inputs[("flop", index)].add("D")
                elif pin in ("RD_ADDR", "RD_EN"):
                    # An unclocked read port is combinational from its address to its data.
                    for address, enable, data, clocked in self.read_ports(self.memories[index]):
                        if bit in address or bit in enable:
                            if clocked:
                                inputs[("memory", index)].add("read")
                            else:
                                following.extend(data)
                elif pin == "WR_EN":
                    inputs[("memory", index)].add("enable")
                elif pin in ("WR_ADDR", "WR_DATA"):
                    inputs[("memory", index)].add("D")
                elif pin in ("RD_ARST", "RD_SRST"):
                    inputs[("memory", index)].add("read")
                elif pin in ("WR_CLK", "RD_CLK"):
                    inputs[("memory", index)].add("clock")
            for net in following:
                if isinstance(net, int) and net not in reached:
                    reached.add(net)
                    stack.append(net)

        # A clock gate's enable is the enable of every flop and memory behind it.
        gated = {index for kind, index in inputs if kind == "clock gate"}
        if gated:
            for index, flop in enumerate(self.flops):
                if gated.intersection(flop.gates):
                    inputs[("flop", index)].add("enable")
            for index, memory in enumerate(self.memories):
                if gated & memory["gates"]:
                    inputs[("memory", index)].add("enable")
        return {key: kinds for key, kinds in inputs.items() if key[0] != "clock gate"}


def describe(kinds):
    return " and ".join(kind for kind in ("D", "enable", "read", "clock") if kind in kinds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist and the log")
    parser.add_argument("--macro-model", action="append", default=[], dest="macro_models", metavar="FILE",
                        help="an RTL file whose arrays stay memories")
    parser.add_argument("--flushed-by", action="append", default=[], metavar="RESET=NET[,NET]",
                        help="a flop that one of the nets at 1 clears counts as cleared by the reset")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        flushes = []
        for text in args.flushed_by:
            match = re.fullmatch(r"([\w.\[\]]+)=([\w.\[\],]+)", text)
            if not match:
                raise CheckError(f"cannot read --flushed-by {text}, want RESET=NET[,NET]")
            flushes.append((match.group(1), match.group(2).split(",")))

        netlist, listing = elaborate(args)
        design = Design(netlist, args.top, register_names(listing, args.top))
        sources = design.sources()
        if not sources:
            raise CheckError(f"{args.top} holds no flop that is set or cleared asynchronously")

        flush_bits = {}
        for reset, nets in flushes:
            bits = design.named_bits(reset)
            if len(bits) != 1 or bits[0] not in {source for source, _ in sources}:
                raise CheckError(f"{reset} is not the output of an asynchronously asserted flop")
            flush_bits[bits[0]] = []
            for net in nets:
                flush = design.named_bits(net)
                if len(flush) != 1 or not isinstance(flush[0], int):
                    raise CheckError(f"{net} is not a single net")
                flush_bits[bits[0]].append((net, flush[0]))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset-decisions: could not run: {error}")
        return 1

    violations = collections.Counter()
    in_cones = 0
    for source, asserted in sources:
        reset = design.bit_name(source)
        inputs = design.cone(source)
        evaluations = [design.evaluate({source: asserted})]
        evaluations += [design.evaluate({bit: 1}) for _, bit in flush_bits.get(source, [])]

        flops = [(index, kinds) for (kind, index), kinds in inputs.items() if kind == "flop"]
        memories = [(index, kinds) for (kind, index), kinds in inputs.items() if kind == "memory"]
        cleared = 0
        for index, kinds in flops:
            flop = design.flops[index]
            if "clock" not in kinds and any(design.next_state(flop, value) in (0, 1) for value in evaluations):
                cleared += 1
            else:
                violations[(flop.name, reset, describe(kinds))] += 1
        for index, kinds in memories:
            violations[(design.memories[index]["name"] + " (memory)", reset, describe(kinds))] += 1
        in_cones += len(flops) + len(memories)

        taken = plural(len(flops), "flop bit")
        if memories:
            taken += " and " + plural(len(memories), "memory", "memories")
        verb = "takes" if len(flops) + len(memories) == 1 else "take"
        text = f"note: {reset} at {asserted}: {taken} {verb} it at D or enable, {cleared} cleared by it"
        if source in flush_bits:
            names = " or ".join(net for net, _ in flush_bits[source])
            text += f" or by {names}, which every {reset} brings"
        print(text)

    for (name, reset, kinds), bits in sorted(violations.items()):
        size = "" if name.endswith("(memory)") else f" ({plural(bits, 'bit')})"
        print(f"FAIL reset-decisions: {name}{size} takes {reset} at {kinds} and is not cleared by it")
    if violations:
        registers = len({name for name, _, _ in violations})
        finding = "takes a reset that does not clear it" if registers == 1 else "take a reset that does not clear them"
        print(f"FAIL reset-decisions: {plural(registers, 'register')} {finding}, of {in_cones} flop bits and "
              f"memories in the cones of {len(sources)} asynchronously asserted sources")
        return 1
    print(f"PASS reset-decisions: all {in_cones} flop bits and memories in the cones of {len(sources)} "
          f"asynchronously asserted sources are cleared by their reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
