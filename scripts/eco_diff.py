#!/usr/bin/env python3
# ============================================================================
# eco_diff.py
# Registers whose next state differs between two netlists
# ============================================================================

import argparse
import random
import re
import sys

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.enables = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.clear = None


def read_liberty(path, cells):
    """Cells with their pins, output functions and flop or latch groups. The
    bits of a bus take its direction."""
    cell = None
    pin = None
    bus = None
    group = None
    depth = 0
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for line in text.split("\n"):
        line = line.strip()
        opened = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*$", line)
        if opened:
            kind = opened.group(1)
            arguments = [part.strip().strip('"') for part in opened.group(2).split(",")]
            name = arguments[0]
            depth += 1
            if kind == "cell":
                cell = Cell(name)
                cells[name] = cell
                cell_depth = depth
            elif cell is not None and kind == "bus" and depth == cell_depth + 1:
                bus = {"direction": None, "members": []}
                bus_depth = depth
            elif cell is not None and kind == "pin" and (depth == cell_depth + 1
                                                         or (bus is not None and depth == bus_depth + 1)):
                pin = {"name": name, "direction": None, "function": None, "three_state": None, "clock": False}
                pin_depth = depth
            elif cell is not None and kind in ("ff", "latch", "statetable") and depth == cell_depth + 1:
                group = kind
                group_depth = depth
                cell.state = kind
                cell.state_names = arguments
            continue
        if line.startswith("}"):
            if pin is not None and depth == pin_depth:
                if bus is not None:
                    bus["members"].append(pin)
                else:
                    add_pin(cell, pin)
                pin = None
            elif bus is not None and depth == bus_depth:
                for member in bus["members"]:
                    member["direction"] = member["direction"] or bus["direction"]
                    add_pin(cell, member)
                bus = None
            elif group is not None and depth == group_depth:
                group = None
            elif cell is not None and depth == cell_depth:
                cell = None
            depth -= 1
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute:
            continue
        key, value = attribute.groups()
        if bus is not None and pin is None and depth == bus_depth and key == "direction":
            bus["direction"] = value.strip()
        elif pin is not None and depth == pin_depth:
            if key in ("direction", "function", "three_state"):
                pin[key] = value.strip()
            elif key in ("clock", "clock_gate_clock_pin") and value.strip() == "true":
                pin["clock"] = True
        elif group is not None and depth == group_depth:
            if key in ("next_state", "data_in"):
                cell.next_state = value.strip()
            elif key == "clear":
                cell.clear = value.strip()
            elif key in ("clocked_on", "enable"):
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))


def add_pin(cell, pin):
    """A pin, or each bit of a pin group named with a range (A_DIN[63:0])."""
    span = re.match(r"(\w+)\[(\d+):(\d+)\]$", pin["name"])
    if span:
        name, high, low = span.group(1), int(span.group(2)), int(span.group(3))
        names = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
    else:
        names = [pin["name"]]
    for name in names:
        if pin["direction"] == "input":
            cell.inputs.append(name)
            if pin["clock"]:
                cell.clocks.add(name)
        elif pin["direction"] in ("output", "inout"):
            cell.outputs[name] = pin["function"]
            if pin["three_state"]:
                cell.enables[name] = pin["three_state"]


# ----------------------------------------------------------------------------
# Boolean functions as Python expressions on bit vectors
# ----------------------------------------------------------------------------
def compile_function(text, names):
    """A Liberty function as a Python expression over v[NAME], masked by M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M & ~%s)" % primary_postfix()
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return "(%s)" % inner
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if token not in names:
            raise ValueError("unknown pin %s in %s" % (token, text))
        return "v[%r]" % token

    def primary_postfix():
        value = primary()
        while peek() == "'":
            take()
            value = "(M & ~%s)" % value
        return value

    def expr_and():
        value = primary_postfix()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary_postfix())
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, expr_and())
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, expr_xor())
        return value

    result = expr_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return result


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Ports and instances of a flat gate-level module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs, instances = [], [], {}
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = [clean(name) for name in (width.group(3) if width else rest).split(",")]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if keyword == "input" else outputs).extend(bits)
            continue
        if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            raise ValueError("%s: assign statements are not read: %s" % (path, statement[:80]))
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("%s: unread statement: %s" % (path, statement[:80]))
        master, name, body = match.groups()
        # A bus pin takes a concatenation, most significant bit first
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif clean(net):
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return inputs, outputs, instances


def split_statements(text):
    """Statements end at semicolons outside escaped names."""
    statements, start, index = [], 0, 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        elif text.startswith("endmodule", index) and (index == 0 or text[index - 1].isspace()):
            statements.append(text[start:index])
            start = index + len("endmodule")
            index = start
            continue
        index += 1
    statements.append(text[start:])
    return statements


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Design:
    """Bit-parallel values of every net from random sources, and the value
    that each register, macro input and output port takes next. A source
    draws the same values in both netlists, from its name. Random vectors
    can miss a rare difference, so the patched layout still needs the
    equivalence check."""

    def __init__(self, path, cells, width, seed, hold):
        self.path = path
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.hold = hold
        self.cells = cells
        self.drivers = {}
        self.sources = {}
        # Cells without a view count only where they have signal pins
        self.unknown = sorted({master for master, pins in self.instances.values() if master not in cells and pins})
        self.unknown_pins = sorted({"%s/%s" % (master, pin) for master, pins in self.instances.values()
                                    if master in cells for pin in pins
                                    if pin not in cells[master].inputs and pin not in cells[master].outputs})
        for name in self.inputs:
            self.sources[name] = name
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin not in cell.outputs:
                    continue
                if cell.outputs[pin] is not None and cell.state is None:
                    self.drivers[net] = (name, pin)
                else:
                    self.sources[net] = self._source_name(name, pin, cell)
        self.values = {}
        self.expressions = {}

    @staticmethod
    def _source_name(instance, pin, cell):
        if cell.state in ("ff", "latch") and pin in cell.outputs:
            function = cell.outputs[pin]
            if function == cell.state_names[0]:
                return instance
            if function == cell.state_names[1]:
                return "!" + instance
        return "%s/%s" % (instance, pin)

    def source_value(self, name):
        if name in self.hold:
            return self.mask if self.hold[name] else 0
        if name.startswith("!"):
            return self.mask & ~self.source_value(name[1:])
        generator = random.Random("%d:%s" % (self.seed, name))
        return generator.getrandbits(self.width)

    def expression(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            cell = self.cells[master]
            function = cell.outputs[pin]
            code = compile_function(function, set(cell.inputs) | set(cell.outputs))
            self.expressions[key] = compile(code, "%s/%s" % key, "eval")
        return self.expressions[key]

    def value(self, net):
        """Value of a net, driver cones first, without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if current in self.sources:
                self.values[current] = self.source_value(self.sources[current])
                continue
            if current not in self.drivers:
                self.values[current] = 0
                continue
            instance, pin = self.drivers[current]
            master, pins = self.instances[instance]
            if not expanded:
                if current in open_nets:
                    raise ValueError("%s: combinational loop through %s" % (self.path, current))
                open_nets.add(current)
                stack.append((current, True))
                for name in self.cells[master].inputs:
                    if name in pins and pins[name] not in self.values:
                        if pins[name] in open_nets:
                            raise ValueError("%s: combinational loop through %s" % (self.path, pins[name]))
                        stack.append((pins[name], False))
                continue
            open_nets.discard(current)
            values = {name: (self.values[pins[name]] if name in pins else 0)
                      for name in self.cells[master].inputs}
            self.values[current] = eval(self.expression(master, pin), {"M": self.mask}, {"v": values})
        return self.values[net]

    def sinks(self):
        """Next state of each register, each non-clock input of a latch,
        clock gate, macro or pad, and each output port, by name."""
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            if cell.state == "ff" and cell.next_state:
                values = {pin: self.value(pins[pin]) if pin in pins else 0 for pin in cell.inputs}
                code = compile_function(cell.next_state, set(cell.inputs))
                result[name] = (eval(code, {"M": self.mask}, {"v": values}), name, "next")
                if cell.clear:
                    code = compile_function(cell.clear, set(cell.inputs))
                    result[name + "/clear"] = (eval(code, {"M": self.mask}, {"v": values}), name, "clear")
                continue
            if cell.state is None and all(function is not None for function in cell.outputs.values()) \
                    and not cell.enables:
                continue
            for pin in cell.inputs:
                if pin in cell.clocks or pin not in pins:
                    continue
                result["%s/%s" % (name, pin)] = (self.value(pins[pin]), name, pin)
        for port in self.outputs:
            result[port] = (self.value(port), port, "port")
        return result

    def cone(self, net):
        """Nets in the fan-in of a net, up to registers, macros and ports."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.drivers:
                instance, _ = self.drivers[current]
                master, pins = self.instances[instance]
                for pin in self.cells[master].inputs:
                    if pin in pins:
                        stack.append(pins[pin])
        return seen


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------
def data_pin(cell):
    """The functional data input of a flop, D behind a scan multiplexer."""
    if cell.next_state in cell.inputs:
        return cell.next_state
    return "D" if "D" in cell.inputs else None


def correction(base, revised, sink_net, wanted, old, limit, count):
    """Smallest logic on nets of the base netlist that turns its next-state
    value old into the revised one: a single net, or two nets under AND,
    each in either polarity. Candidates are base nets whose value equals a
    net of the revised cone, or its complement, then every base net, and
    last the complement of every base net. Up to count corrections of the
    smallest size are returned, in the order found."""
    mask = base.mask
    difference = wanted ^ old
    by_value = {}
    for net in list(base.drivers) + list(base.sources):
        value = base.value(net)
        by_value.setdefault(value, net)
    candidates = {}
    for net in revised.cone(sink_net):
        value = revised.value(net)
        for signature in (value, mask & ~value):
            if signature in by_value and signature not in candidates:
                candidates[signature] = (by_value[signature], True)
    # Synthesis may build the revised cone from terms that no base net
    # carries, while the base holds the term elsewhere (the same decode
    # serving a neighbouring bit), so every base net is a candidate too.
    for signature, net in by_value.items():
        if signature not in candidates:
            candidates[signature] = (net, True)
    for signature, net in by_value.items():
        if mask & ~signature not in candidates:
            candidates[mask & ~signature] = (net, False)
    # Operation of the new gate between the old next state and the term
    def fits(term):
        if (old | term) == wanted:
            return "or"
        if (old & term) == wanted:
            return "and"
        if (old ^ term) == wanted:
            return "xor"
        return None

    found = []
    for signature, (net, polarity) in candidates.items():
        operation = fits(signature)
        if operation:
            found.append((operation, [(net, polarity)]))
            if len(found) == count:
                return found
    if found:
        return found
    items = list(candidates.items())
    covering = [(signature, entry) for signature, entry in items if (difference & ~signature) == 0]
    for index, (first, first_entry) in enumerate(covering):
        for second, second_entry in covering[index + 1:index + 1 + limit]:
            operation = fits(first & second)
            if operation:
                found.append((operation, [first_entry, second_entry]))
                if len(found) == count:
                    return found
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Registers whose next state differs between two netlists")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="netlist that the patch goes into")
    parser.add_argument("--revised", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, in both netlists")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", help="file for the patch, as Tcl")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    hold = {}
    for item in arguments.hold:
        name, value = item.split("=")
        hold[name] = int(value)

    base = Design(arguments.base, cells, arguments.vectors, arguments.seed, hold)
    revised = Design(arguments.revised, cells, arguments.vectors, arguments.seed, hold)
    for design in (base, revised):
        if design.unknown:
            print("eco_diff: %s: cells without a Liberty view: %s" % (design.path, ", ".join(design.unknown)))
            return 2
        if design.unknown_pins:
            print("eco_diff: %s: pins that the Liberty views lack: %s" % (design.path, ", ".join(design.unknown_pins)))
            return 2
        missing = [name for name in hold if name not in design.inputs]
        if missing:
            print("eco_diff: %s: held ports missing: %s" % (design.path, ", ".join(missing)))
            return 2

    base_sinks = base.sinks()
    revised_sinks = revised.sinks()
    common = sorted(set(base_sinks) & set(revised_sinks))
    only_base = sorted(set(base_sinks) - set(revised_sinks))
    only_revised = sorted(set(revised_sinks) - set(base_sinks))
    differing = [name for name in common if base_sinks[name][0] != revised_sinks[name][0]]

    print("eco_diff: base %s, revised %s, %d random vectors, held %s" % (
        arguments.base, arguments.revised, arguments.vectors,
        ", ".join("%s=%d" % item for item in sorted(hold.items())) or "nothing"))
    print("eco_diff: %d compared points, %d differ; %d only in the base, %d only in the revised netlist" % (
        len(common), len(differing), len(only_base), len(only_revised)))
    for name in only_revised:
        print("only in revised: %s" % name)
    kinds = {}
    for name in only_base:
        kind = re.sub(r"\d+", "N", name.split("/")[0])
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print("only in base: %5d like %s" % (count, kind))

    patches = []
    for name in differing:
        base_value, instance, what = base_sinks[name]
        revised_value = revised_sinks[name][0]
        changed = bin(base_value ^ revised_value).count("1")
        print("differs: %s (%s), %d of %d vectors" % (name, what, changed, arguments.vectors))
        if what != "next":
            patches.append(None)
            continue
        master, pins = revised.instances[instance]
        base_master, base_pins = base.instances[instance]
        revised_data = data_pin(cells[master])
        base_data = data_pin(cells[base_master])
        if revised_data not in pins or base_data not in base_pins:
            print("  no data pin to patch")
            patches.append(None)
            continue
        found = correction(base, revised, pins[revised_data], revised_value, base_value, 4000, 16)
        if not found:
            print("  no correction of one or two existing nets found")
            patches.append(None)
            continue
        for index, (operation, terms) in enumerate(found):
            print("  %s%s/%s = %s %s %s" % ("" if index == 0 else "or ", instance, base_data, base_pins.get(base_data),
                                         operation.upper(),
                                         " AND ".join(("" if polarity else "!") + net for net, polarity in terms)))
        patches.append((instance, base_data, base_pins.get(base_data), found))

    if arguments.patch:
        with open(arguments.patch, "w") as handle:
            handle.write("# Generated by scripts/eco_diff.py from %s and %s\n" % (arguments.base, arguments.revised))
            handle.write("# register pin old_net operation {{net polarity} ...} {{operation {terms}} ...}\n")
            handle.write("# The last field holds the other corrections of the same size, in the order found.\n")
            handle.write("set eco_patches {\n")
            for patch in patches:
                if patch is None:
                    continue
                instance, pin, net, found = patch
                texts = ["%s {%s}" % (operation, " ".join("{%s %d}" % (term, 1 if polarity else 0)
                                                          for term, polarity in terms))
                         for operation, terms in found]
                handle.write("    {{%s} %s {%s} %s {%s}}\n" % (instance, pin, net, texts[0],
                                                             " ".join("{%s}" % item for item in texts[1:])))
            handle.write("}\n")
    # Every differing point must have a correction
    if any(patch is None for patch in patches):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
