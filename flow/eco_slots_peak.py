#!/usr/bin/env python3
"""Writes the netlist patch that takes SLOTS_PEAK into the routed layout of release 1.0."""

import argparse
import re
import sys

# Registers of the new RTL that the released layout lacks get the logic that feeds them from the
# new synthesized netlist, cut at registers that both netlists have. The read of the new counter
# word is a term of its own, because the new netlist rebuilds the whole read multiplexer.
PREFIX = "eco_slots_peak"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# the word read at 0x19
READ_WORD = "u_counter_snapshot.target_data[{}]$_DFFE_PP_"
READ_WORD_FIRST = 288
READ_REGISTER = "u_ring_node.ring_out_data[{}]$_SDFF_PP0_"
RING_RESET = "u_reset_ctrl.u_rclk_reset_sync.stages[1]$_DFF_PN1_"
READ_ADDRESS = 0x19
DATA_BITS = 32


class PatchError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+rob_top\b(.*?)\bendmodule", text, re.S)
    if module is None:
        raise PatchError(f"{path} holds no module rob_top")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        raise PatchError(f"{path} has assign statements, which the patch does not follow")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in match.group(2).split(","):
            inputs.add(name.strip())
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        cells[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(pins)))
    return cells, inputs


def read_def_components(path):
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise PatchError(f"{path} has no components")
    return names


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, cells, inputs, existing):
        self.cells = cells
        self.inputs = inputs
        self.existing = existing
        self.drivers = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
        self.new_nets = {}
        self.copied = {}
        self.flops = {}
        self.logic = []
        self.clock_groups = {}

    def new_net(self, key):
        if key not in self.new_nets:
            self.new_nets[key] = f"{PREFIX}_net_{len(self.new_nets)}"
        return ["net", self.new_nets[key]]

    def reference(self, net):
        """The layout's net for a net of the new netlist, copying the logic that drives it."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise PatchError(f"constant {net} in the patch's cone")
        if net not in self.drivers:
            if net.split("[")[0] in self.inputs:
                return ["port", net]
            raise PatchError(f"net {net} has no driver in the new netlist")
        name, pin = self.drivers[net]
        cell, pins = self.cells[name]
        if REGISTER.match(cell) or MACRO.match(cell):
            if name in self.existing:
                return ["pin", name, pin]
            if not REGISTER.match(cell):
                raise PatchError(f"new macro {name} in the patch's cone")
            self.add_flop(name)
            return self.new_net(net)
        if name not in self.copied:
            self.copied[name] = None
            connections = []
            for cell_pin, cell_net in pins.items():
                if cell_pin in OUTPUTS:
                    connections.append([cell_pin, self.new_net(cell_net)])
                else:
                    connections.append([cell_pin, self.reference(cell_net)])
            instance = f"{PREFIX}_{len(self.logic)}"
            self.copied[name] = instance
            self.logic.append([instance, cell, connections, name])
        return self.new_net(net)

    def add_flop(self, name):
        if name in self.flops:
            return
        cell, pins = self.cells[name]
        kind, flavour = cell.split("_", 1)
        if kind not in SCAN_TWINS:
            raise PatchError(f"register {name} is a {cell}, which has no scan twin here")
        self.flops[name] = None
        data = self.reference(pins["D"])
        output = self.new_net(pins["QN"])
        clock = pins["CLK"]
        if clock not in self.clock_groups:
            siblings = sorted(other for other, (other_cell, other_pins) in self.cells.items()
                              if other in self.existing and REGISTER.match(other_cell)
                              and other_pins.get("CLK") == clock)
            if not siblings:
                raise PatchError(f"no register of the released layout shares the clock of {name}")
            self.clock_groups[clock] = siblings
        self.flops[name] = [name, f"{SCAN_TWINS[kind]}_{flavour}", data, output, clock]

    def read_term(self):
        """ring_out_data takes the new word when a read of 0x19 is performed here."""
        for bit in range(DATA_BITS):
            if READ_REGISTER.format(bit) not in self.existing:
                raise PatchError(f"{READ_REGISTER.format(bit)} is not in the released layout")
        cells = []

        def cell(master, connections):
            instance = f"{PREFIX}_read_{len(cells)}"
            output = ["net", f"{instance}_y"]
            cells.append([instance, f"{master}_ASAP7_75t_R", connections + [["Y", output]], ""])
            return output

        address = [["port", f"ring_in_addr[{bit}]"] for bit in range(8)]
        hop = [["port", f"ring_in_hop[{bit}]"] for bit in range(4)]
        ones = [address[bit] for bit in range(8) if READ_ADDRESS >> bit & 1]
        zeros = [address[bit] for bit in range(8) if not READ_ADDRESS >> bit & 1]
        quiet = [["port", "ring_in_done"], ["port", "ring_in_write"]] + hop + zeros
        if len(ones) != 3 or len(quiet) != 11:
            raise PatchError("the read decode is laid out for three address ones and eleven zeros")
        reset_n = ["pin", RING_RESET, "QN"]
        valid = ["port", "ring_in_valid"]
        first = cell("OR5x1", list(zip("ABCDE", quiet[0:5])))
        second = cell("OR5x1", list(zip("ABCDE", quiet[5:10])))
        idle = cell("NOR3x1", [["A", first], ["B", second], ["C", quiet[10]]])
        hit = cell("AND5x1", list(zip("ABCDE", [valid] + ones + [reset_n])))
        select_n = cell("NAND2x1", [["A", hit], ["B", idle]])
        reconnect = []
        for bit in range(DATA_BITS):
            word = READ_WORD.format(READ_WORD_FIRST + bit)
            if word not in self.flops:
                raise PatchError(f"{word} is not a register of the patch")
            word_n = self.flops[word][3]
            register = READ_REGISTER.format(bit)
            taken = cell("NOR2x1", [["A", select_n], ["B", word_n]])
            data = cell("OR2x2", [["A", ["pin", register, "D"]], ["B", taken]])
            reconnect.append([register, "D", data])
        self.logic.extend(cells)
        return reconnect


def write_patch(patch, reconnect, path, netlist):
    def netref(ref):
        return "{" + " ".join(tcl_word(part) for part in ref) + "}"

    with open(path, "w") as out:
        out.write(f"# Generated by flow/eco_slots_peak.py from {netlist}; not edited by hand.\n")
        out.write(f"# {len(patch.flops)} registers, {len(patch.logic)} logic cells\n")
        # registers that share a clock net with each new one in the new netlist
        out.write("set eco_clock_groups {\n")
        for clock, siblings in patch.clock_groups.items():
            out.write(f"  {tcl_word(clock)} {{\n")
            for sibling in siblings:
                out.write(f"    {tcl_word(sibling)}\n")
            out.write("  }\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, master, data, output, clock in patch.flops.values():
            out.write(f"  {{{tcl_word(name)} {master} {netref(data)} {netref(output)} {tcl_word(clock)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for instance, master, connections, origin in patch.logic:
            pins = " ".join(f"{{{pin} {netref(ref)}}}" for pin, ref in connections)
            out.write(f"  {{{instance} {master} {{{pins}}} {tcl_word(origin)}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for register, pin, ref in reconnect:
            out.write(f"  {{{tcl_word(register)} {pin} {netref(ref)}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--base-def", required=True, help="final DEF of the released layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells, inputs = read_netlist(args.netlist)
        existing = read_def_components(args.base_def)
        patch = Patch(cells, inputs, existing)
        new_registers = sorted(name for name, (cell, pins) in cells.items()
                               if REGISTER.match(cell) and name not in existing)
        if not new_registers:
            raise PatchError("the new netlist has no register that the released layout lacks")
        for name in new_registers:
            patch.add_flop(name)
        reconnect = patch.read_term()
        write_patch(patch, reconnect, args.out, args.netlist)
    except (OSError, PatchError, KeyError) as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1
    print(f"eco patch: {len(patch.flops)} registers, {len(patch.logic)} logic cells, "
          f"{len(reconnect)} reconnected pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
