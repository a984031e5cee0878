#!/usr/bin/env python3
# ============================================================================
# bsdl.py
# BSDL description of the chip, and the EXTEST run's parameters
# ============================================================================

import argparse
import csv
import re
import sys

ENTITY = "alnwick_demod"
PIN_LIST = "doc/boundary_scan.csv"
CHIP_TOP = "rtl/alnwick_demod.sv"

# ----------------------------------------------------------------------------
# TAP, from the interface specification (Test access port)
# ----------------------------------------------------------------------------
INSTRUCTION_LENGTH = 4
INSTRUCTION_CAPTURE = "0001"
OPCODES = [
    ("EXTEST",       ["0000"]),
    ("IDCODE",       ["0001"]),
    ("SAMPLE",       ["0010"]),
    ("PRELOAD",      ["0010"]),
    ("CLAMP",        ["0011"]),
    ("MBIST_CTRL",   ["1000"]),
    ("MBIST_STATUS", ["1001"]),
    ("BYPASS",       ["1111", "0100", "0101", "0110", "0111", "1010", "1011", "1100", "1101", "1110"]),
]
PRIVATE = ["MBIST_CTRL", "MBIST_STATUS"]
REGISTERS = [
    ("BOUNDARY",          ["EXTEST", "SAMPLE", "PRELOAD"]),
    ("BYPASS",            ["BYPASS", "CLAMP"]),
    ("DEVICE_ID",         ["IDCODE"]),
    ("MBIST_CONTROL[1]",  ["MBIST_CTRL"]),
    ("MBIST_RESULT[16]",  ["MBIST_STATUS"]),
]
IDCODE_FIELDS = [
    ("version",      4,  0x3),
    ("part number",  16, 0xA1D0),
    ("manufacturer", 11, 0x000),
    ("fixed",        1,  1),
]
TCK_HZ = 20.0e6

# Pins without a boundary cell
TAP_PORTS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN",
             "tdo": "TAP_SCAN_OUT", "trst_n": "TAP_SCAN_RESET"}
COMPLIANCE_PORT = "test_mode"

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def fail(message):
    sys.exit(f"bsdl: {message}")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def read_pin_list(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    cells = []
    for row in rows:
        cells.append({key: row[key].strip() for key in ("Cell", "Port", "Pad", "Function", "Type", "Safe")})
        cells[-1]["Cell"] = int(cells[-1]["Cell"])
    numbers = sorted(cell["Cell"] for cell in cells)
    if numbers != list(range(len(cells))):
        fail(f"{path} does not number its cells 0 to {len(cells) - 1}")
    return sorted(cells, key=lambda cell: cell["Cell"])


def read_chip_top(path):
    """Ports in declaration order with direction and width, the pad of each
    port bit, and the supply pads by kind."""
    with open(path) as source:
        text = re.sub(r"//.*", "", source.read())
    header = re.search(r"module\s+" + ENTITY + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {ENTITY} in {path}")
    ports = []
    for found in re.finditer(r"(input|output)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else 0
        ports.append((found.group(5), "in" if found.group(1) == "input" else "out", width))
    pads = {}
    for found in re.finditer(r"(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(\s*\.pad\s*\(\s*(\w+)(\[(\d+)\])?\s*\)", text):
        bit = found.group(3) + (f"[{found.group(5)}]" if found.group(4) else "")
        pads[bit] = found.group(2)
    supplies = {kind: [] for kind in SUPPLY_PADS.values()}
    for found in re.finditer(r"(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(\s*\)", text):
        if found.group(1) in SUPPLY_PADS:
            supplies[SUPPLY_PADS[found.group(1)]].append(found.group(2))
    return ports, pads, supplies


def port_bits(ports):
    for name, _, width in ports:
        if width:
            for index in range(width):
                yield f"{name}[{index}]"
        else:
            yield name


def bsdl_port(bit):
    return bit.replace("[", "(").replace("]", ")")


def idcode_bits():
    return "".join(format(value, f"0{width}b") for _, width, value in IDCODE_FIELDS)


# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
def quoted_lines(entries, indent="    "):
    lines = []
    for index, entry in enumerate(entries):
        last = index == len(entries) - 1
        lines.append(f'{indent}"{entry}{"" if last else ", "}"{";" if last else " &"}')
    return lines


def write_description(cells, ports, pads, supplies, out):
    bits = list(port_bits(ports))
    cell_ports = {cell["Port"] for cell in cells}
    for cell in cells:
        if cell["Port"] not in bits:
            fail(f"cell {cell['Cell']} names {cell['Port']}, which is not a port of {ENTITY}")
        if pads.get(cell["Port"]) != cell["Pad"]:
            fail(f"cell {cell['Cell']} names pad {cell['Pad']}, but {cell['Port']} is on {pads.get(cell['Port'])}")
    for bit in bits:
        if bit not in cell_ports and bit not in TAP_PORTS and bit != COMPLIANCE_PORT:
            fail(f"port {bit} has no boundary cell and is neither a TAP pin nor the compliance pin")
        if bit not in pads:
            fail(f"port {bit} has no pad in {CHIP_TOP}")

    lines = []
    add = lines.append
    rule = "-- " + "=" * 76
    add(rule)
    add(f"-- {ENTITY}.bsd")
    add("-- BSDL description of the chip")
    add(rule)
    add(f"-- Generated by scripts/bsdl.py from {PIN_LIST} and the pads of {CHIP_TOP}.")
    add("-- Edit those and generate it again, never this file.")
    add("")
    add(f"entity {ENTITY} is")
    add("")
    add('  generic (PHYSICAL_PIN_MAP : string := "BARE_DIE");')
    add("")

    # ports
    declarations = []
    for name, direction, width in ports:
        kind = "bit" if width == 0 else f"bit_vector (0 to {width - 1})"
        declarations.append((name, direction, kind))
    for kind, names in supplies.items():
        if names:
            declarations.append((kind, "linkage", f"bit_vector (0 to {len(names) - 1})"))
    add("  port (")
    for index, (name, direction, kind) in enumerate(declarations):
        end = ");" if index == len(declarations) - 1 else ";"
        add(f"    {name:<10} : {direction:<7} {kind}{end}")
    add("")
    add("  use STD_1149_1_2001.all;")
    add("")
    add(f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";')
    add(f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;")
    add("")

    # pin map: the die's pads by instance name
    add("  -- Bare die: each pin is named after its pad instance.")
    entries = []
    for name, _, width in ports:
        if width:
            names = ", ".join(pads[f"{name}[{index}]"].upper() for index in range(width))
            entries.append(f"{name} : ({names})")
        else:
            entries.append(f"{name} : {pads[name].upper()}")
    for kind, names in supplies.items():
        if names:
            entries.append(f"{kind} : ({', '.join(name.upper() for name in names)})")
    add("  constant BARE_DIE : PIN_MAP_STRING :=")
    lines.extend(quoted_lines(entries))
    add("")

    # scan port
    add("  attribute TAP_SCAN_IN    of tdi    : signal is true;")
    add("  attribute TAP_SCAN_MODE  of tms    : signal is true;")
    add("  attribute TAP_SCAN_OUT   of tdo    : signal is true;")
    add("  attribute TAP_SCAN_RESET of trst_n : signal is true;")
    add("")
    add("  -- tdo is launched on the falling edge of tck and is valid 22 ns after it.")
    add("  -- At 20 MHz a next device that captures on the rising edge has 25 ns,")
    add("  -- of which about 7.4 ns are inside this part and 0.3 ns clock uncertainty,")
    add("  -- leaving about 17.3 ns for the board. 22 ns holds up to about 16.8 MHz.")
    add(f"  attribute TAP_SCAN_CLOCK of tck : signal is ({TCK_HZ / 1e6:.1f}e6, BOTH);")
    add("")
    add(f'  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is "({COMPLIANCE_PORT}) (0)";')
    add("")

    # instructions
    add(f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {INSTRUCTION_LENGTH};")
    add(f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    width = max(len(name) for name, _ in OPCODES)
    lines.extend(quoted_lines([f"{name:<{width}} ({', '.join(codes)})" for name, codes in OPCODES]))
    add(f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{INSTRUCTION_CAPTURE}";')
    add(f'  attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "{", ".join(PRIVATE)}";')
    add("")

    # identification
    code = idcode_bits()
    add(f"  attribute IDCODE_REGISTER of {ENTITY} : entity is")
    start = 0
    for index, (field, width, _) in enumerate(IDCODE_FIELDS):
        end = ";" if index == len(IDCODE_FIELDS) - 1 else " &"
        add(f'    "{code[start:start + width]}"{end:<{20 - width}}-- {field}')
        start += width
    add("")

    add(f"  attribute REGISTER_ACCESS of {ENTITY} : entity is")
    lines.extend(quoted_lines([f"{register} ({', '.join(names)})" for register, names in REGISTERS]))
    add("")

    # boundary register, tdi end first
    add(f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};")
    add(f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is")
    add("    --  num  cell  port           function  safe")
    entries = []
    for cell in reversed(cells):
        port = bsdl_port(cell["Port"]) + ","
        function = cell["Function"] + ","
        entries.append(f"{cell['Cell']:>3} ({cell['Type']}, {port:<14} {function:<8} {cell['Safe']})")
    lines.extend(quoted_lines(entries))
    add("")

    add(f"  attribute DESIGN_WARNING of {ENTITY} : entity is")
    lines.extend(f'    "{text}"{end}' for text, end in [
        ("trst_n must be held low from power-up until rst_n is released, and tied low ", " &"),
        ("where the TAP is not used. The board must carry pull-ups on tms, tdi and ", " &"),
        ("trst_n, because the input pads have none; both depart from IEEE 1149.1. ", " &"),
        ("Before functional use after EXTEST or CLAMP, take rst_n low, reset the TAP, ", " &"),
        ("then take rst_n high.", ";"),
    ])
    add("")
    add(f"end {ENTITY};")

    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Parameters of the gate-level EXTEST run, read back through a BSDL parser
# ----------------------------------------------------------------------------
def import_parser():
    """bsdl-parser's grammar runtime (grako) still imports the container ABCs
    from collections, which Python 3.10 removed, so they are put back first."""
    import collections
    import collections.abc
    for name in ("Mapping", "MutableMapping", "Sequence", "MutableSequence", "Set", "MutableSet",
                 "Iterable", "Callable"):
        if not hasattr(collections, name):
            setattr(collections, name, getattr(collections.abc, name))
    try:
        from bsdl_parser import bsdl
    except ImportError as error:
        fail(f"the BSDL parser cannot be imported ({error}); python3 -m pip install bsdl-parser==0.1.1")
    return bsdl


def as_text(node):
    if isinstance(node, (list, tuple)):
        return "".join(as_text(item) for item in node)
    return "" if node is None else str(node)


def as_list(node):
    if node is None:
        return []
    return node if isinstance(node, list) else [node]


def write_parameters(description, out):
    bsdl = import_parser()

    # The pin map is a string to the grammar, parsed again by its own rule
    class Semantics:
        def map_string(self, ast):
            return bsdl.bsdlParser().parse("".join(ast), "port_map")

    with open(description) as source:
        text = source.read()
    try:
        tree = bsdl.bsdlParser().parse(text, "bsdl_description", semantics=Semantics(), parseinfo=False)
    except Exception as error:
        fail(f"{description} does not parse as BSDL: {str(error).splitlines()[0]}")
    tree = tree.asjson()

    if as_text(tree.get("component_name")).lower() != ENTITY:
        fail(f"the description is of {as_text(tree.get('component_name'))}, not {ENTITY}")

    registers = tree.get("instruction_register_description") or {}
    length = int(as_text(registers.get("instruction_length")) or 0)
    capture = as_text(registers.get("instruction_capture"))
    opcodes = {}
    for entry in as_list(registers.get("instruction_opcodes")):
        opcodes[as_text(entry["instruction_name"]).upper()] = [as_text(code) for code in as_list(entry["opcode_list"])]

    identification = tree.get("optional_register_description") or {}
    idcode = as_text(identification.get("idcode_register"))

    compliance = (tree.get("compliance_enable_description") or {}).get("compliance_patterns") or {}
    compliance = list(zip([as_text(port) for port in as_list(compliance.get("compliance_port_list"))],
                          as_text(compliance.get("pattern_list"))))

    boundary = (tree.get("boundary_scan_register_description") or {}).get("fixed_boundary_stmts") or {}
    boundary_length = int(as_text(boundary.get("boundary_length")) or 0)
    cells = []
    for entry in as_list(boundary.get("boundary_register")):
        spec = entry["cell_info"]["cell_spec"]
        port = as_text(spec["port_id"]).replace("(", "[").replace(")", "]")
        cells.append((int(as_text(entry["cell_number"])), as_text(spec["cell_name"]), port,
                      as_text(spec["function"]).lower()))
    write_parameter_file(out, length, capture, opcodes, idcode, compliance, boundary_length, cells)


def write_parameter_file(out, length, capture, opcodes, idcode, compliance, boundary_length, cells):
    for name in ("EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS"):
        if name not in opcodes:
            fail(f"the description has no opcode for {name}")
    if len(compliance) != 1:
        fail(f"the run holds one compliance-enable pin, and the description gives {len(compliance)}")
    if len(idcode) != 32:
        fail(f"the IDCODE register has {len(idcode)} bits, not 32")
    if len(cells) != boundary_length:
        fail(f"BOUNDARY_REGISTER lists {len(cells)} cells against a BOUNDARY_LENGTH of {boundary_length}")
    numbers = sorted(number for number, _, _, _ in cells)
    if numbers != list(range(boundary_length)):
        fail("BOUNDARY_REGISTER does not number its cells 0 to BOUNDARY_LENGTH - 1")

    with open(out, "w") as target:
        target.write("# Parameters of the gate-level EXTEST run, read from the BSDL description\n")
        target.write(f"instruction_length {length}\n")
        target.write(f"instruction_capture {capture}\n")
        for name in ("EXTEST", "SAMPLE", "PRELOAD", "IDCODE", "BYPASS", "CLAMP"):
            if name in opcodes:
                target.write(f"opcode {name} {opcodes[name][0]}\n")
        target.write(f"idcode {idcode}\n")
        target.write(f"compliance {compliance[0][0]} {compliance[0][1]}\n")
        target.write(f"boundary_length {boundary_length}\n")
        for number, name, port, function in sorted(cells):
            target.write(f"cell {number} {name} {port} {function}\n")
    print(f"bsdl: {out}: {boundary_length} cells, {len(opcodes)} instructions, IDCODE {int(idcode, 2):08X}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="BSDL description of the chip and its EXTEST parameters")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the description from the pin list and the chip top")
    write.add_argument("out")
    write.add_argument("--pins", default=PIN_LIST)
    write.add_argument("--top", default=CHIP_TOP)
    params = commands.add_parser("params", help="parse a description and write the EXTEST run's parameters")
    params.add_argument("description")
    params.add_argument("out")
    arguments = parser.parse_args()

    if arguments.command == "write":
        cells = read_pin_list(arguments.pins)
        ports, pads, supplies = read_chip_top(arguments.top)
        write_description(cells, ports, pads, supplies, arguments.out)
        print(f"bsdl: {arguments.out}: {len(cells)} boundary cells, IDCODE {int(idcode_bits(), 2):08X}")
    else:
        write_parameters(arguments.description, arguments.out)


if __name__ == "__main__":
    main()
