#!/usr/bin/env python3
"""Reset-synchronizer check: no register reads an asynchronous reset as data.

Why: rst_n and hresetn assert asynchronously (Hartebeest-TCEQ interface, Top ports and Resets).
A net that falls with them falls at any time. A register that reads such a net in its D input cone,
its enable or its synchronous reset (which synthesis folds into the D cone) can see the fall inside its
setup and hold window, and the bits of one write can then split between old and new values.

The rule, for every flip-flop cell of the elaborated RTL (tests/reset_sync/elaborate.tcl):
1. An asynchronous net is a reset port of the design file ("reset" and "more_resets" with
   "sync": false), or a Q bit of a register with an asynchronous set, clear or load on a net
   (a pin tied to a constant is no asynchronous control).
2. A synchronizer is an instance of tceq_rst_sync or tceq_sync, found by module.
3. An asynchronous net may reach, through combinational cells:
   - an asynchronous set, clear or load pin of any register;
   - any pin of a register inside a synchronizer;
   - an output port of the top.
4. Any other sequential pin that it reaches is an offence: D, EN, SRST, AD and the clock (a latch's
   enable) of a register outside a synchronizer, and every input pin of a black box (a macro or the
   clock gate's cell). The clock counts since an asynchronous net is no clock and 3. does not allow it.
5. The check fails on an offence, and also on any input it cannot read or judge: a missing or empty
   netlist, a cell kind it does not know, a reset port missing from the netlist, no synchronizer,
   or a synchronizer with no register.

Output: the synchronizers, the asynchronous nets with the pins they reach, one line for each offending
register and pin with the asynchronous nets that reach it, grouped by module, and the last line
    reset-sync: PASS N registers, M asynchronous nets
    reset-sync: FAIL K registers read an asynchronous net as data
N counts flip-flop cells of the netlist (one cell holds the bits of one variable that one block writes);
M counts one-bit nets; K counts offending flip-flop cells and black boxes.
Exit 0 on PASS, 1 on FAIL by the rule, 2 on an input it cannot judge or a crash (then the last line is
"reset-sync: FAIL" and the reason).

usage: check.py --design DESIGN.json --netlist netlist.json --instances instances.tsv
"""
import argparse
import collections
import json
import re
import sys
import traceback

# modules whose registers may read an asynchronous net (rtl/tceq_rst_sync.sv, rtl/tceq_sync.sv)
SYNCHRONIZER_MODULES = ("tceq_rst_sync", "tceq_sync")
# gatesyn's name of a module built with other parameters: module__hash, module$v1, module$1
# (gatesyn manual, set_keep_hierarchy)
MODULE_VARIANT = re.compile(r"(__[0-9a-f]+|\$v?[0-9]+)$")
# the head line of instances.tsv (tests/reset_sync/elaborate.tcl, INSTANCES_HEAD)
INSTANCES_HEAD = "# generated-by: tests/reset_sync/elaborate.tcl; instance path, module, input ports"

# flip-flop cells of the generic netlist (Yosys's word-level cells, gatesyn manual, gatesyn ref):
# pin -> role; "clock", "async" (set, clear, load control) or "data"
FLOPS = {
    "$dff": {"CLK": "clock", "D": "data"},
    "$dffe": {"CLK": "clock", "EN": "data", "D": "data"},
    "$adff": {"CLK": "clock", "ARST": "async", "D": "data"},
    "$adffe": {"CLK": "clock", "ARST": "async", "EN": "data", "D": "data"},
    "$sdff": {"CLK": "clock", "SRST": "data", "D": "data"},
    "$sdffe": {"CLK": "clock", "SRST": "data", "EN": "data", "D": "data"},
    "$sdffce": {"CLK": "clock", "SRST": "data", "EN": "data", "D": "data"},
    "$dffsr": {"CLK": "clock", "SET": "async", "CLR": "async", "D": "data"},
    "$dffsre": {"CLK": "clock", "SET": "async", "CLR": "async", "EN": "data", "D": "data"},
    "$aldff": {"CLK": "clock", "ALOAD": "async", "AD": "data", "D": "data"},
    "$aldffe": {"CLK": "clock", "ALOAD": "async", "AD": "data", "EN": "data", "D": "data"},
    "$dlatch": {"EN": "clock", "D": "data"},
    "$adlatch": {"EN": "clock", "ARST": "async", "D": "data"},
    "$dlatchsr": {"EN": "clock", "SET": "async", "CLR": "async", "D": "data"},
}
# pins whose bit i goes with Q bit i; the others (CLK, EN, SRST, ARST, ALOAD) act on all bits
BITWISE_FLOP_PINS = ("D", "AD", "SET", "CLR")

# combinational cells: output bit i reads input bit i (or the sign bit past the input's end)
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
# output bit i reads input bits 0 to i
PREFIX = {"$add", "$sub", "$neg"}
# every output bit may read every input bit
WHOLE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
         "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le",
         "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
         "$pow", "$bmux", "$demux", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa", "$tribuf",
         "$concat", "$slice"}
# $mux, $pmux and $bwmux are read bit by bit below


class Unjudged(Exception):
    """An input that the check cannot read or judge."""


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError as error:
        raise Unjudged(f"parameter {name}={value!r} of a {cell['type']} cell") from error


def reset_ports(design_path):
    """Asynchronous reset ports of the design file: "reset" and "more_resets" with "sync": false."""
    design = json.load(open(design_path))
    entries = [design.get("reset")] + list(design.get("more_resets", []))
    ports = [entry["port"] for entry in entries if entry and not entry.get("sync", False)]
    if not ports:
        raise Unjudged(f"{design_path} names no asynchronous reset")
    return design["top"], ports


def read_instances(path):
    """Instance path -> (module without its variant suffix, set of input port names)."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != INSTANCES_HEAD:
        raise Unjudged(f"{path} lacks its head line")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise Unjudged(f"{path}:{number}: unparsed line {line!r}")
        instances[fields[0]] = (MODULE_VARIANT.sub("", fields[1]), set(fields[2].split()))
    return instances


class Netlist:
    """The flat module: cells, bit names, and the fan-out of each bit through combinational cells."""

    def __init__(self, path, top):
        modules = json.load(open(path)).get("modules", {})
        if top not in modules:
            raise Unjudged(f"{path} holds no module {top}")
        module = modules[top]
        self.ports = module.get("ports", {})
        self.cells = module.get("cells", {})
        if not self.cells:
            raise Unjudged(f"{path}: the netlist of {top} is empty")
        self.aliases = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index, len(net["bits"])))
        # bit -> list of (cell name, pin, index of the bit on that pin)
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.readers[bit].append((name, pin, index))
        self.output_bits = {bit for port in self.ports.values() if port["direction"] != "input"
                            for bit in port["bits"] if isinstance(bit, int)}

    def kind(self, name):
        """flop, box or logic; an unknown generic cell cannot be judged."""
        cell_type = self.cells[name]["type"]
        if cell_type in FLOPS:
            return "flop"
        if not cell_type.startswith("$"):
            return "box"
        if cell_type in BITWISE or cell_type in PREFIX or cell_type in WHOLE or \
                cell_type in ("$mux", "$pmux", "$bwmux"):
            return "logic"
        raise Unjudged(f"cell {name} of kind {cell_type}, which the check does not know")

    def driven(self, name, pin, index):
        """Output bits of a combinational cell that input bit INDEX of PIN reaches."""
        cell = self.cells[name]
        cell_type = cell["type"]
        if cell_type in WHOLE:
            outputs = [bit for out, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(out) == "output" for bit in bits]
            if not outputs:
                raise Unjudged(f"cell {name} of kind {cell_type} has no output pin")
            return outputs
        outputs = cell["connections"]["Y"]
        width = len(outputs)
        if cell_type in BITWISE:
            length = len(cell["connections"][pin])
            signed = parameter(cell, pin + "_SIGNED") == 1
            wanted = [i for i in range(width) if i == index or (signed and index == length - 1 and i >= length)]
            return [outputs[i] for i in wanted]
        if cell_type in PREFIX:
            return outputs[index:]
        if cell_type in ("$mux", "$bwmux"):
            if pin == "S" and cell_type == "$mux":
                return outputs
            return [outputs[index]]
        if cell_type == "$pmux":
            if pin == "S":
                return outputs
            return [outputs[index % width]]
        raise Unjudged(f"cell {name} of kind {cell_type}, which the check does not read")

    def name(self, bit, instances):
        """The register-side name of a bit: the alias in the deepest instance that drives it
        (an alias on an instance's input port names a reader, not the driver)."""
        best = None
        for alias, index, width in self.aliases.get(bit, []):
            depth = driver_depth(alias, instances)
            text = alias if width == 1 else f"{alias}[{index}]"
            key = (-depth, len(text), text)
            if best is None or key < best[0]:
                best = (key, alias, index, width)
        if best is None:
            return None, None, None
        return best[1], best[2], best[3]


def local_name(text):
    """A signal's name inside its module, without bit or element indexes."""
    return re.sub(r"\[.*$", "", text)


def driver_depth(alias, instances):
    """Levels of the deepest instance that the alias lies in, or -1 if it names an input port there
    (an alias on an input port names a reader, not the driver)."""
    parts = alias.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        path = ".".join(parts[:cut])
        if path in instances:
            return -1 if local_name(parts[cut]) in instances[path][1] else cut
    return 0


def instance_of(alias, instances):
    """The deepest instance path that the alias lies in, or '' for the top."""
    parts = alias.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        path = ".".join(parts[:cut])
        if path in instances:
            return path
    return ""


def bit_range(indexes, width):
    if width == 1:
        return ""
    indexes = sorted(indexes)
    if indexes == list(range(indexes[0], indexes[-1] + 1)):
        return f"[{indexes[-1]}:{indexes[0]}]" if len(indexes) > 1 else f"[{indexes[0]}]"
    return "[" + ",".join(str(i) for i in indexes) + "]"


class Check:
    def __init__(self, design, netlist_path, instances_path):
        self.top, self.resets = reset_ports(design)
        self.instances = read_instances(instances_path)
        self.netlist = Netlist(netlist_path, self.top)
        # every cell is classified first, so that a kind the check does not know fails the run
        kinds = {name: self.netlist.kind(name) for name in self.netlist.cells}
        self.flops = [name for name in self.netlist.cells if kinds[name] == "flop"]
        if not self.flops:
            raise Unjudged("the netlist holds no flip-flop cell")
        self.register_names = {name: self.register_name(name) for name in self.flops}
        self.synchronizers = {path: module for path, (module, _) in self.instances.items()
                              if module in SYNCHRONIZER_MODULES}
        if not self.synchronizers:
            raise Unjudged(f"no instance of {' or '.join(SYNCHRONIZER_MODULES)}")
        self.in_synchronizer = {name: self.synchronizer_of(name) for name in self.flops}
        for path in self.synchronizers:
            if path not in self.in_synchronizer.values():
                raise Unjudged(f"synchronizer {path} holds no register of the netlist")
        self.async_nets = self.find_async_nets()

    def register_name(self, name):
        """(base name, bit text, instance path) of a flip-flop cell, by the names of its Q bits."""
        bits = self.netlist.cells[name]["connections"]["Q"]
        named = [self.netlist.name(bit, self.instances) for bit in bits]
        bases = {alias for alias, _, _ in named if alias}
        if not bases:
            return name, "", ""
        base = min(bases, key=lambda alias: (-driver_depth(alias, self.instances), alias))
        width = next(w for alias, _, w in named if alias == base)
        indexes = [index for alias, index, _ in named if alias == base]
        text = bit_range(indexes, width) + (" .." if len(bases) > 1 else "")
        return base, text, instance_of(base, self.instances)

    def synchronizer_of(self, name):
        """The synchronizer instance that holds the register, by its Q bits' names, or None."""
        for bit in self.netlist.cells[name]["connections"]["Q"]:
            for alias, _, _ in self.netlist.aliases.get(bit, []):
                for path in self.synchronizers:
                    if alias.startswith(path + "."):
                        if local_name(alias[len(path) + 1:].split(".")[0]) not in self.instances[path][1]:
                            return path
        return None

    def label(self, name):
        base, text, _ = self.register_names[name]
        return base + text

    def module(self, path):
        return self.instances[path][0] if path else self.top

    def find_async_nets(self):
        """bit -> its description, for reset ports and Q bits of registers with an asynchronous control."""
        nets = {}
        for port in self.resets:
            if port not in self.netlist.ports or self.netlist.ports[port]["direction"] != "input":
                raise Unjudged(f"reset port {port} is no input of {self.top} in the netlist")
            for bit in self.netlist.ports[port]["bits"]:
                nets[bit] = (port, "reset port")
        for name in self.flops:
            cell = self.netlist.cells[name]
            pins = [pin for pin, role in FLOPS[cell["type"]].items() if role == "async"]
            q = cell["connections"]["Q"]
            for position, bit in enumerate(q):
                controls = []
                for pin in pins:
                    bits = cell["connections"][pin]
                    source = bits[position] if pin in BITWISE_FLOP_PINS else bits[0]
                    if isinstance(source, int):
                        controls.append(pin)
                if controls and isinstance(bit, int):
                    alias, index, width = self.netlist.name(bit, self.instances)
                    text = (alias + ("" if width == 1 else f"[{index}]")) if alias else f"{name}.Q[{position}]"
                    where = self.in_synchronizer[name]
                    kind = f"{cell['type']} {'/'.join(controls)}" + \
                        (f", synchronizer {where} ({self.synchronizers[where]})" if where else "")
                    nets[bit] = (text, kind)
        return nets

    def reach(self, start):
        """Sequential pins and output bits that one net reaches through combinational cells."""
        seen = {start}
        queue = collections.deque([start])
        sinks = []
        outputs = 0
        while queue:
            bit = queue.popleft()
            if bit in self.netlist.output_bits:
                outputs += 1
            for name, pin, index in self.netlist.readers.get(bit, []):
                kind = self.netlist.kind(name)
                if kind == "logic":
                    for out in self.netlist.driven(name, pin, index):
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            queue.append(out)
                else:
                    sinks.append((name, pin, index))
        return sinks, outputs

    def judge(self):
        """Offences (cell -> pin -> asynchronous nets), offending Q bits, and a line for each net."""
        offences = collections.defaultdict(lambda: collections.defaultdict(set))
        offence_bits = collections.defaultdict(set)
        lines = []
        for bit, (text, kind) in sorted(self.async_nets.items(), key=lambda item: item[1][0]):
            sinks, outputs = self.reach(bit)
            tally = collections.Counter()
            for name, pin, index in sinks:
                verdict = self.verdict(name, pin)
                tally[verdict] += 1
                if verdict == "offending pin bits":
                    offences[name][pin].add(text)
                    cell = self.netlist.cells[name]
                    if cell["type"] in FLOPS:
                        width = len(cell["connections"]["Q"])
                        offence_bits[name].update([index] if pin in BITWISE_FLOP_PINS else range(width))
            parts = [f"{count} {what}" for what, count in sorted(tally.items())] + [f"{outputs} output port bits"]
            lines.append(f"  {text:<40} {kind}: reaches {', '.join(parts)}")
        return offences, offence_bits, lines

    def verdict(self, name, pin):
        """What an asynchronous net at this pin is: allowed (by kind) or an offence."""
        cell = self.netlist.cells[name]
        if cell["type"] not in FLOPS:
            return "offending pin bits"
        if FLOPS[cell["type"]][pin] == "async":
            return "asynchronous pin bits"
        if self.in_synchronizer[name]:
            return "synchronizer pin bits"
        return "offending pin bits"

    def print_design(self, out):
        print(f"reset ports: {' '.join(self.resets)} (design file: reset, more_resets)", file=out)
        by_module = collections.Counter(self.synchronizers.values())
        print(f"synchronizers: {len(self.synchronizers)} instances (" +
              ", ".join(f"{module} {count}" for module, count in sorted(by_module.items())) + ")", file=out)
        for path in sorted(self.synchronizers):
            held = sorted(self.label(name) for name in self.flops if self.in_synchronizer[name] == path)
            print(f"  {path:<24} {self.synchronizers[path]:<14} registers: {' '.join(held)}", file=out)
        bits = sum(len(self.netlist.cells[name]["connections"]["Q"]) for name in self.flops)
        boxes = sum(1 for cell in self.netlist.cells.values() if not cell["type"].startswith("$"))
        held = sum(1 for name in self.flops if self.in_synchronizer[name])
        print(f"registers: {len(self.flops)} flip-flop cells, {bits} bits; {held} in synchronizers; "
              f"{boxes} black boxes", file=out)
        modules = collections.Counter()
        places = collections.defaultdict(set)
        for name in self.flops:
            path = self.register_names[name][2].split(".")[0]
            modules[self.module(path)] += 1
            places[self.module(path)].add(path)
        print("registers by instance of the top: " + ", ".join(
            f"{module} {count}" + (f" ({len(places[module])} instances)" if len(places[module]) > 1 else "")
            for module, count in sorted(modules.items())), file=out)

    def print_offenders(self, offences, offence_bits, out):
        """One line for each offending cell and pin, grouped by the module that holds the cell."""
        grouped = collections.defaultdict(list)
        for name, pins in offences.items():
            cell = self.netlist.cells[name]
            if cell["type"] in FLOPS:
                base, _, path = self.register_names[name]
                label = base + bit_range(offence_bits[name], len(cell["connections"]["Q"]))
                what = cell["type"]
            else:
                path = instance_of(name, self.instances)
                label = name
                what = f"black box {cell['type']}"
            for pin, nets in sorted(pins.items()):
                grouped[self.module(path)].append((label, f"  {label} ({what}) pin {pin}: {', '.join(sorted(nets))}"))
        print(f"offenders: {len(offences)} registers and black boxes, by module", file=out)
        for module in sorted(grouped):
            print(f" {module}: {len({label for label, _ in grouped[module]})}", file=out)
            for _, line in sorted(grouped[module]):
                print(line, file=out)

    def run(self, out):
        offences, offence_bits, lines = self.judge()
        self.print_design(out)
        print(f"asynchronous nets: {len(self.async_nets)}", file=out)
        for line in lines:
            print(line, file=out)
        if offences:
            self.print_offenders(offences, offence_bits, out)
            print(f"reset-sync: FAIL {len(offences)} registers read an asynchronous net as data", file=out)
            return 1
        print(f"reset-sync: PASS {len(self.flops)} registers, {len(self.async_nets)} asynchronous nets", file=out)
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    args = parser.parse_args()
    print(f"generated-by: tests/reset_sync/check.py; design {args.design}, netlist {args.netlist}")
    try:
        check = Check(args.design, args.netlist, args.instances)
        return check.run(sys.stdout)
    except (Unjudged, OSError, ValueError) as error:
        print(f"reset-sync: FAIL the check cannot judge the design: {error}")
        return 2
    except Exception:  # a crash is no pass
        traceback.print_exc()
        print("reset-sync: FAIL the check crashed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
