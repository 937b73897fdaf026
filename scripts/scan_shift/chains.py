import functools
import glob
import gzip
import json
import os
import random
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNER = "TT"
CHAIN_COUNT = 16
RUN_LENGTH = 64
MARGIN = 256
DESIGN_RULES = 3

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\([^;]*;")
PORT = re.compile(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
NET = re.compile(r"\\\S+|[^\s,]+")
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_ITEM = re.compile(
    r'\bpin\s*\(\s*"?(\w+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)"?'
    r'|\bfunction\s*:\s*"([^"]*)"'
    r'|\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\bnext_state\s*:\s*"([^"]*)"'
    r'|\bclocked_on\s*:\s*"([^"]*)"'
    r'|\b(clear|preset)\s*:'
    r'|\bclock_gating_integrated_cell\s*:\s*"?(\w+)"?'
    r"|\b(latch|statetable)\s*\("
)


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


# netlist

def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"^\s*//[^\n]*$", "", text, flags=re.M)
    headers = MODULE.findall(text)
    if not headers:
        fail(f"{path} holds no module")
    if len(headers) > 1:
        fail(f"{path} holds {len(headers)} modules, a flat netlist is needed")

    header = MODULE.search(text)
    ports = {}
    declarations = [header.group(0)]
    instances = {}
    aliases = []
    for statement in text[header.end():].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "endmodule", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = PORT.fullmatch(statement)
            declarations.append(statement.strip() + ";")
            bits = [None]
            if declaration.group(2) is not None:
                msb, lsb = int(declaration.group(2)), int(declaration.group(3))
                step = 1 if lsb >= msb else -1
                bits = list(range(msb, lsb + step, step))
            for name in declaration.group(4).replace(",", " ").split():
                for bit in bits:
                    ports[name if bit is None else f"{name}[{bit}]"] = words[0]
        elif words[0] == "assign":
            target, source = (side.strip() for side in words[1].split("=", 1))
            aliases.append((target, source))
        else:
            instance = INSTANCE.fullmatch(statement)
            if instance is None:
                fail(f"cannot read this statement of {path}: {statement.strip()[:200]}")
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                if net.startswith("{"):
                    pins[pin] = NET.findall(net[1:-1])
                elif net:
                    pins[pin] = net
            instances[instance.group(2)] = (instance.group(1), pins)
    return headers[0], ports, declarations, instances, aliases


def pins_by_net(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            for bit in net if isinstance(net, list) else [net]:
                loads.setdefault(bit, []).append((name, pin))
    for target, source in aliases:
        loads.setdefault(source, []).append((target, "="))
    return loads


# liberty

def library_files(flavours):
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for flavour in sorted(flavours):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(root, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{CORNER}_nldm_*.lib*")))
            if not found:
                fail(f"no {group} library for flavour {flavour} at corner {CORNER} under {root}")
            files.append(found[-1])
    return files


def read_liberty(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for number, start in enumerate(starts):
            if start.group(1) not in wanted:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[start.group(1)] = read_liberty_cell(text[start.end():end])
    return cells


def read_liberty_cell(text):
    cell = {"pins": {}, "ff": None, "gating": None, "sequential": False}
    pin = None
    for match in LIBERTY_ITEM.finditer(text):
        pin_name, direction, function, state, state_inverse, next_state, clock, asynchronous, gating, other = match.groups()
        if pin_name is not None:
            pin = cell["pins"].setdefault(pin_name, {"direction": None, "function": None})
        elif direction is not None and pin is not None:
            pin["direction"] = direction
        elif function is not None and pin is not None:
            pin["function"] = function
        elif state is not None:
            cell["ff"] = {"state": state, "inverse": state_inverse, "next": None, "clock": None, "asynchronous": False}
            cell["sequential"] = True
        elif next_state is not None and cell["ff"] is not None:
            cell["ff"]["next"] = next_state
        elif clock is not None and cell["ff"] is not None:
            cell["ff"]["clock"] = clock
        elif asynchronous is not None and cell["ff"] is not None:
            cell["ff"]["asynchronous"] = True
        elif gating is not None:
            cell["gating"] = gating
            cell["sequential"] = True
        elif other is not None:
            cell["sequential"] = True
    return cell


@functools.lru_cache(maxsize=None)
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    # liberty also takes a space between two terms as and
    def conjunction():
        node = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    try:
        node = disjunction()
    except IndexError:
        raise ValueError(expression)
    if position != len(tokens):
        raise ValueError(expression)
    return node


def value_of(node, values):
    operator = node[0]
    if operator == "pin":
        return values[node[1]]
    if operator == "const":
        return node[1]
    if operator == "not":
        return not value_of(node[1], values)
    left = value_of(node[1], values)
    right = value_of(node[2], values)
    if operator == "and":
        return left and right
    if operator == "or":
        return left or right
    return left != right


def verilog_of(node):
    operator = node[0]
    if operator == "pin":
        return node[1]
    if operator == "const":
        return "1'b1" if node[1] else "1'b0"
    if operator == "not":
        return f"~{verilog_of(node[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[operator]
    return f"({verilog_of(node[1])} {symbol} {verilog_of(node[2])})"


def evaluate(expression, values):
    return value_of(parse_function(expression), values)


def classify(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if cell["ff"] is not None and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        return scan_flop_kind(cell, inputs, outputs[0])
    if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if function is None:
        return None
    try:
        table = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
    except (KeyError, ValueError):
        return None
    if table == [False, True]:
        return {"kind": "buffer", "input": inputs[0], "output": outputs[0]}
    if table == [True, False]:
        return {"kind": "inverter", "input": inputs[0], "output": outputs[0]}
    return None


def scan_flop_kind(cell, inputs, output):
    ff = cell["ff"]
    function = cell["pins"][output]["function"]
    if ff["next"] is None or function is None:
        return None
    others = [pin for pin in inputs if pin not in ("SI", "SE")]
    seen = set()
    try:
        for scan_in in (False, True):
            for setting in range(1 << len(others)):
                values = {pin: bool(setting >> index & 1) for index, pin in enumerate(others)}
                values.update(SE=True, SI=scan_in)
                state = evaluate(ff["next"], values)
                seen.add((scan_in, evaluate(function, {ff["state"]: state, ff["inverse"]: not state})))
    except (KeyError, ValueError):
        return None
    masked = [pin for pin in others if re.search(rf"\b{pin}\b", ff["next"])]
    if seen == {(False, False), (True, True)}:
        return {"kind": "scan_flop", "input": "SI", "output": output, "inverting": False, "masked": masked}
    if seen == {(False, True), (True, False)}:
        return {"kind": "scan_flop", "input": "SI", "output": output, "inverting": True, "masked": masked}
    return None


def load_design(netlist, model_dir):
    module, ports, declarations, instances, aliases = read_netlist(netlist)
    if module != "recon_tile":
        fail(f"{netlist} holds module {module}, not recon_tile")
    cells = {cell for cell, _ in instances.values()}
    flavours = {match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(L|R|SL)$", cell))}
    files = library_files(flavours)
    liberty = read_liberty(files, cells)
    macros = macro_ports(model_dir)
    directions = {cell: {pin: data["direction"] for pin, data in data["pins"].items()} for cell, data in liberty.items()}
    directions.update(macros)
    return {
        "netlist": netlist,
        "ports": ports,
        "declarations": declarations,
        "aliases": aliases,
        "instances": instances,
        "loads": pins_by_net(instances, aliases),
        "files": files,
        "liberty": liberty,
        "macros": macros,
        "directions": directions,
        "kinds": {cell: kind for cell, data in liberty.items() if (kind := classify(data)) is not None},
    }


def macro_ports(model_dir):
    directions = {}
    for path in glob.glob(os.path.join(model_dir, "*.sv")):
        with open(path) as file:
            text = file.read()
        for module, ports in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            directions[module] = {
                name: direction for direction, name in
                re.findall(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", ports)
            }
    return directions


def bits_of(net):
    return net if isinstance(net, list) else [net]


# chains

def follow(design, net):
    instances = design["instances"]
    kinds = design["kinds"]
    reached = []
    pending = [(net, 0, 0, 0)]
    visited = set()
    while pending:
        current, parity, buffers, inverters = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if design["ports"].get(current) == "output" and current.startswith("scan_out["):
            reached.append(("port", current, parity, buffers, inverters))
        for name, pin in design["loads"].get(current, []):
            if pin == "=":
                pending.append((name, parity, buffers, inverters))
                continue
            kind = kinds.get(instances[name][0])
            if kind is None or pin != kind["input"]:
                continue
            if kind["kind"] == "scan_flop":
                reached.append(("flop", name, parity, buffers, inverters))
                continue
            output = instances[name][1].get(kind["output"])
            if output is None:
                continue
            inverting = kind["kind"] == "inverter"
            pending.append((output, parity ^ inverting, buffers + (not inverting), inverters + inverting))
    return reached


def trace_chain(design, index, owner):
    instances = design["instances"]
    kinds = design["kinds"]
    start = f"scan_in[{index}]"
    chain = {"index": index, "flops": [], "buffers": 0, "inverters": 0, "inverting_stages": None, "inverted": None, "error": None}
    if design["ports"].get(start) != "input":
        chain["error"] = f"the netlist has no input port {start}"
        return chain
    net = start
    parity = 0
    inverting_flops = 0
    while True:
        reached = follow(design, net)
        where = f"after stage {len(chain['flops'])} (net {net})"
        if not reached:
            chain["error"] = f"broken {where}, no scan input or scan_out follows"
            return chain
        if len(reached) > 1:
            targets = ", ".join(item[1] for item in reached[:4])
            chain["error"] = f"fork {where} to {len(reached)} scan inputs ({targets})"
            return chain
        kind, target, step_parity, buffers, inverters = reached[0]
        chain["buffers"] += buffers
        chain["inverters"] += inverters
        parity ^= step_parity
        if kind == "port":
            if target != f"scan_out[{index}]":
                chain["error"] = f"ends at {target} {where}"
                return chain
            chain["inverting_stages"] = chain["inverters"] + inverting_flops
            chain["inverted"] = parity
            return chain
        if target in owner:
            chain["error"] = f"reaches {target} {where}, a stage of chain {owner[target]}"
            return chain
        owner[target] = index
        chain["flops"].append(target)
        cell, pins = instances[target]
        parity ^= kinds[cell]["inverting"]
        inverting_flops += kinds[cell]["inverting"]
        net = pins.get(kinds[cell]["output"])
        if net is None:
            chain["error"] = f"broken at {target}, its {kinds[cell]['output']} is unconnected"
            return chain


def scan_enable_nets(design):
    instances = design["instances"]
    kinds = design["kinds"]
    reached = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in design["loads"].get(net, []):
            if pin == "=":
                pending.append(name)
                continue
            kind = kinds.get(instances[name][0])
            if kind is not None and kind["kind"] == "buffer" and pin == kind["input"]:
                output = instances[name][1].get(kind["output"])
                if output is not None:
                    pending.append(output)
    return reached


# simulated netlist

# The cone of influence of scan_out is kept. The D input of a scan flop and the ENA input of a clock gate are
# dropped only where the test enable is driven from scan_en through buffers, since only then can they not change
# what shifts.
def shift_cone(design, enable_nets):
    instances = design["instances"]
    kinds = design["kinds"]
    liberty = design["liberty"]
    directions = design["directions"]

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                fail(f"the direction of pin {pin} of {cell} is unknown")
            if direction != "output":
                continue
            for bit in bits_of(net):
                if bit in drivers:
                    fail(f"net {bit} has two drivers, {drivers[bit]} and {name}")
                drivers[bit] = name
    sources = {target: source for target, source in design["aliases"]}

    kept = set()
    ignored = {}
    visited = set()
    pending = [port for port, direction in design["ports"].items() if direction == "output" and port.startswith("scan_out[")]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in sources:
            pending.append(sources[net])
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        cell, pins = instances[name]
        if pins.get("SE") in enable_nets:
            if kinds.get(cell, {}).get("kind") == "scan_flop":
                ignored[name] = set(kinds[cell]["masked"])
            elif cell in liberty and liberty[cell]["gating"] == "latch_posedge_precontrol":
                ignored[name] = {"ENA"}
        for pin, net_or_bus in pins.items():
            if pin not in ignored.get(name, ()) and directions[cell][pin] != "output":
                pending.extend(bits_of(net_or_bus))
    return kept, ignored


# Nets and cells get short names, which keeps the simulator's build small. Ports keep theirs.
def write_netlist(design, kept, ignored, path):
    instances = design["instances"]
    short = {}

    def rename(net):
        if net in design["ports"] or re.match(r"\d*'", net):
            return net
        if net not in short:
            short[net] = f"n{len(short)}"
        return short[net]

    statements = []
    for number, name in enumerate(sorted(kept)):
        cell, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            if pin in ignored.get(name, ()):
                connections.append(f".{pin}(1'b0)")
            elif isinstance(net, list):
                connections.append(f".{pin}({{{', '.join(rename(bit) for bit in net)}}})")
            else:
                connections.append(f".{pin}({rename(net)})")
        statements.append(f"  {cell} c{number} ({', '.join(connections)});\n")
    aliases = [(rename(target), rename(source)) for target, source in design["aliases"]]

    with open(path, "w") as file:
        file.write("\n".join(design["declarations"]) + "\n")
        file.writelines(f"  wire {net};\n" for net in short.values())
        file.writelines(f"  assign {target} = {source};\n" for target, source in aliases)
        file.writelines(statements)
        file.write("endmodule\n")


# models

CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

"""


def cell_model(cell, data, used_pins):
    if data is None:
        return f"module {cell} ();\nendmodule\n\n" if not used_pins else None
    pins = [pin for pin, pin_data in data["pins"].items() if pin_data["direction"] in ("input", "output")]
    header = [f"module {cell} ({', '.join(pins)});\n"]
    header += [f"  {data['pins'][pin]['direction']} {pin};\n" for pin in pins]
    outputs = [pin for pin in pins if data["pins"][pin]["direction"] == "output"]
    if data["gating"]:
        if data["gating"] != "latch_posedge_precontrol" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            return None
        return CLOCK_GATE.format(name=cell)
    try:
        if data["ff"] is not None:
            ff = data["ff"]
            if ff["asynchronous"] or ff["next"] is None or ff["clock"] is None:
                return None
            clock = parse_function(ff["clock"])
            if clock[0] == "pin":
                edge = f"posedge {clock[1]}"
            elif clock[0] == "not" and clock[1][0] == "pin":
                edge = f"negedge {clock[1][1]}"
            else:
                return None
            body = [
                f"  reg {ff['state']};\n",
                f"  wire {ff['inverse']} = ~{ff['state']};\n",
                f"  always @({edge})\n",
                f"    {ff['state']} <= {verilog_of(parse_function(ff['next']))};\n",
            ]
        elif data["sequential"]:
            return None
        else:
            body = []
        for pin in outputs:
            function = data["pins"][pin]["function"]
            if function is None:
                return None
            body.append(f"  assign {pin} = {verilog_of(parse_function(function))};\n")
    except ValueError:
        return None
    return "".join(header + body) + "endmodule\n\n"


def write_models(design, cells, path):
    models = []
    missing = []
    for cell, used_pins in sorted(cells.items()):
        if cell in design["macros"]:
            continue
        model = cell_model(cell, design["liberty"].get(cell), used_pins)
        if model is None:
            missing.append(cell)
        else:
            models.append(model)
    if missing:
        fail("no simulation model for " + ", ".join(missing))
    with open(path, "w") as file:
        file.writelines(models)
    return len(models)


# stimulus

def stimulus(cycles):
    words = [0] * cycles
    for index in range(CHAIN_COUNT):
        generator = random.Random(1000 + index)
        bits = [1] * RUN_LENGTH + [0] * RUN_LENGTH + [cycle >> index % 4 & 1 for cycle in range(RUN_LENGTH)]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        for cycle, bit in enumerate(bits[:cycles]):
            words[cycle] |= bit << index
    return words


def command_trace(netlist, out_dir, model_dir, scope):
    design = load_design(netlist, model_dir)
    instances = design["instances"]
    liberty = design["liberty"]
    kinds = design["kinds"]

    owner = {}
    chains = [trace_chain(design, index, owner) for index in range(CHAIN_COUNT)]

    # cells outside the chains
    scan_flops = [name for name, (cell, _) in instances.items() if kinds.get(cell, {}).get("kind") == "scan_flop"]
    unchained = [name for name in scan_flops if name not in owner]
    clock_gates = [name for name, (cell, _) in instances.items() if cell in liberty and liberty[cell]["gating"]]
    plain_sequential = [name for name, (cell, _) in instances.items()
                        if cell in liberty and liberty[cell]["sequential"] and not liberty[cell]["gating"]
                        and kinds.get(cell, {}).get("kind") != "scan_flop"]
    enable_nets = scan_enable_nets(design)
    loose_enables = [name for name in scan_flops + clock_gates if instances[name][1].get("SE") not in enable_nets]

    # simulated netlist and its models
    os.makedirs(out_dir, exist_ok=True)
    if scope == "cone":
        kept, ignored = shift_cone(design, enable_nets)
    elif scope == "full":
        kept, ignored = set(instances), {}
    else:
        fail(f"unknown scope {scope}")
    write_netlist(design, kept, ignored, os.path.join(out_dir, "shift_netlist.v"))
    cells = {}
    for name in kept:
        cell, pins = instances[name]
        cells.setdefault(cell, set()).update(pins)
    model_count = write_models(design, cells, os.path.join(out_dir, "cells.v"))

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + MARGIN
    with open(os.path.join(out_dir, "stimulus.hex"), "w") as file:
        file.writelines(f"{word:04x}\n" for word in stimulus(cycles))
    summary = {
        "netlist": os.path.abspath(netlist),
        "scope": scope,
        "simulated_cells": len(kept),
        "masked_inputs": sum(len(pins) for pins in ignored.values()),
        "cycles": cycles,
        "liberty": design["files"],
        "scan_flops": len(scan_flops),
        "clock_gates": len(clock_gates),
        "unchained_count": len(unchained),
        "unchained": unchained[:10],
        "plain_sequential_count": len(plain_sequential),
        "plain_sequential": plain_sequential[:10],
        "loose_enable_count": len(loose_enables),
        "loose_enables": loose_enables[:10],
        "chains": [
            {
                "index": chain["index"],
                "length": len(chain["flops"]),
                "buffers": chain["buffers"],
                "inverters": chain["inverters"],
                "inverting_stages": chain["inverting_stages"],
                "inverted": chain["inverted"],
                "flops": chain["flops"],
                "error": chain["error"],
            }
            for chain in chains
        ],
    }
    with open(os.path.join(out_dir, "chains.json"), "w") as file:
        json.dump(summary, file)

    print(f"{len(instances)} cells, {len(scan_flops)} scan flops, {len(clock_gates)} clock gates")
    for chain in summary["chains"]:
        shape = f"{chain['length']} flops, {chain['buffers']} buffers, {chain['inverters']} inverters"
        if chain["error"]:
            print(f"chain {chain['index']}: {shape}, {chain['error']}")
        else:
            polarity = "inverted" if chain["inverted"] else "true"
            print(f"chain {chain['index']}: {shape}, {chain['inverting_stages']} inverting stages, scan_out {polarity}")
    print(f"scan flops on no chain: {len(unchained)}")
    print(f"sequential cells without scan: {len(plain_sequential)}")
    print(f"test enables not driven from scan_en: {len(loose_enables)}")
    print(f"simulated: {len(kept)} cells ({scope}), {summary['masked_inputs']} inputs masked by scan_en, "
          f"{model_count} cell models, {cycles} cycles")


# check

def command_check(out_dir):
    with open(os.path.join(out_dir, "chains.json")) as file:
        summary = json.load(file)
    with open(os.path.join(out_dir, "stimulus.hex")) as file:
        applied = [int(line, 16) for line in file if line.strip()]
    observed = []
    response = os.path.join(out_dir, "response.txt")
    if os.path.exists(response):
        with open(response) as file:
            observed = [line.strip()[::-1] for line in file if line.strip()]
    cycles = summary["cycles"]
    if len(observed) != cycles or len(applied) != cycles:
        fail(f"the simulation recorded {len(observed)} of {cycles} cycles")

    failed = []
    rows = []
    for chain in summary["chains"]:
        index = chain["index"]
        scan_in = [word >> index & 1 for word in applied]
        scan_out = [{"0": 0, "1": 1}.get(word[index]) if index < len(word) else None for word in observed]
        seen = shift_delay(scan_in, scan_out)
        seen_text = "none" if seen is None else f"{seen[0]} {'inverted' if seen[1] else 'true'}"
        if chain["error"]:
            expected_text = "-"
            verdict = f"FAIL {chain['error']}"
        else:
            length = chain["length"]
            expected_text = f"{length} {'inverted' if chain['inverted'] else 'true'}"
            compared = cycles - length
            wrong = [cycle for cycle in range(length, cycles) if scan_out[cycle] != scan_in[cycle - length] ^ chain["inverted"]]
            if compared <= length:
                verdict = f"FAIL only {compared} bits compared"
            elif wrong:
                verdict = f"FAIL {len(wrong)} of {compared} bits wrong, the first at cycle {wrong[0]}"
            else:
                verdict = f"pass, {compared} bits"
        if verdict.startswith("FAIL"):
            failed.append({"chain": index, "traced": chain["error"] is None, "shifted": seen is not None})
        stages = "-" if chain["inverting_stages"] is None else chain["inverting_stages"]
        rows.append(f"{index:5d}  {chain['length']:5d}  {chain['buffers']:7d}  {chain['inverters']:9d}  {stages:>9}  "
                    f"{expected_text:>14}  {seen_text:>14}  {verdict}")

    # a gate whose SE misses scan_en can still pass while its ENA happens to be high, so it fails here
    design_faults = []
    if summary["unchained_count"]:
        design_faults.append(f"FAIL {summary['unchained_count']} scan flops on no chain ({', '.join(summary['unchained'][:3])})")
    if summary["plain_sequential_count"]:
        design_faults.append(f"FAIL {summary['plain_sequential_count']} sequential cells without scan ({', '.join(summary['plain_sequential'][:3])})")
    if summary["loose_enable_count"]:
        design_faults.append(f"FAIL {summary['loose_enable_count']} test enables not driven from scan_en ({', '.join(summary['loose_enables'][:3])})")

    passed = not failed and not design_faults
    good = CHAIN_COUNT - len(failed)
    lines = [
        f"netlist {summary['netlist']}",
        f"{summary['scan_flops']} scan flops, {summary['clock_gates']} clock gates",
        f"simulated {summary['simulated_cells']} cells ({summary['scope']}), {cycles} shift cycles of 5000 ps with scan_en at 1",
        "",
        "chain  flops  buffers  inverters  inverting  expected delay  observed delay  result",
        *rows,
        "",
        *design_faults,
        f"scan shift {'PASS' if passed else 'FAIL'}, {good} of {CHAIN_COUNT} chains shift, "
        f"{len(design_faults)} of {DESIGN_RULES} design rules broken",
        f"{good + DESIGN_RULES - len(design_faults)} passed, {len(failed) + len(design_faults)} failed",
    ]
    report = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "report.txt"), "w") as file:
        file.write(report)
    with open(os.path.join(out_dir, "failed_chains.json"), "w") as file:
        json.dump(failed, file)
    print(report, end="")
    sys.exit(0 if passed else 1)


# the delay and polarity at which scan_out repeats scan_in, found without the traced length
def shift_delay(scan_in, scan_out):
    cycles = len(scan_in)
    for delay in range(cycles // 2):
        for inverted in (0, 1):
            if all(scan_out[cycle] == scan_in[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                return delay, inverted
    return None


# bad input

def command_break(out_dir, broken, index):
    with open(os.path.join(out_dir, "chains.json")) as file:
        summary = json.load(file)
    chain = summary["chains"][index]
    if chain["error"] or chain["length"] < 3:
        fail(f"chain {index} is not intact, so it cannot serve as the bad input")
    stage = chain["length"] // 2
    victim = chain["flops"][stage]
    with open(summary["netlist"]) as file:
        text = file.read()

    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    if start is None:
        fail(f"cannot find {victim} in {summary['netlist']}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connection = re.compile(r"\.SI\(\s*(\\\S+|[^\s()]+)\s*\)")
    if len(connection.findall(statement)) != 1:
        fail(f"cannot find the SI connection of {victim}")
    old = connection.search(statement).group(1)
    cut = "scan_shift_cut"
    statement = connection.sub(f".SI({cut})", statement)
    text = text[:start.start()] + statement + text[end:]
    text = re.sub(r"^(\s*wire\s)", f" wire {cut};\n\\1", text, count=1, flags=re.M)
    with open(broken, "w") as file:
        file.write(text)
    print(f"chain {index}: SI of stage {stage + 1} of {chain['length']} ({victim}) moved from {old} to the undriven net {cut}")


def main():
    commands = {
        "trace": (command_trace, 4),
        "check": (command_check, 1),
        "break": (command_break, 3),
    }
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        fail("usage: chains.py trace NETLIST OUT_DIR MODEL_DIR cone|full | check OUT_DIR | break OUT_DIR BROKEN CHAIN")
    command, _ = commands[sys.argv[1]]
    arguments = sys.argv[2:]
    if command is command_break:
        arguments[2] = int(arguments[2])
    command(*arguments)


if __name__ == "__main__":
    main()
