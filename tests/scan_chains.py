#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
OTHER_THRESHOLDS = re.compile(r"_ASAP7_75t_(L|SL)\b")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (direction, name, msb, lsb)
        self.instances = []          # (cell, name, {pin: [net, ...]})
        self.assigns = []            # (target, source)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SyntaxError(f"{path}: expected {value!r}, found {tokens[position]!r} near token {position}")
        position += 1

    def net():
        nonlocal position
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] != "]":
                raise SyntaxError(f"{path}: part select on {name} is not read")
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name.lstrip("\\")

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets.append(net())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if tokens[position] == ")":
            return []
        return [net()]

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position].lstrip("\\"))
        position += 1
        expect("(")
        while tokens[position] != ")":
            position += 1
        position += 2
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while True:
                    name = tokens[position].lstrip("\\")
                    position += 1
                    if word != "wire":
                        module.ports.append((word, name, msb, lsb))
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif word == "assign":
                position += 1
                target = net()
                expect("=")
                module.assigns.append((target, net()))
                expect(";")
            else:
                cell = word.lstrip("\\")
                name = tokens[position + 1].lstrip("\\")
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# KIT OUTPUT PINS
def cell_outputs(files):
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;)]", match.group(2)):
                names.update(part.strip() for part in declaration.group(1).split(",") if part.strip())
            outputs[match.group(1)] = names
    return outputs


# CHAIN TRACE
# Each chain is followed backward from its scan_out bit: through buffers and
# inverters to a flop's QN, from that flop's SI on, until the scan_in bit.
def trace(module, outputs, black_boxes, in_port, out_port):
    driver = {}
    for cell, name, pins in module.instances:
        model = OTHER_THRESHOLDS.sub("_ASAP7_75t_R", cell)
        if cell in black_boxes:
            outs = black_boxes[cell]
        elif model in outputs:
            outs = outputs[model]
        else:
            sys.exit(f"scan-chains: FAIL cell {cell} of {name} has no model")
        for pin, nets in pins.items():
            if pin in outs:
                for net in nets:
                    driver[net] = (cell, name, pin, pins)
    for target, source in module.assigns:
        driver[target] = ("assign", target, "Y", {"A": [source]})

    width = [msb - lsb + 1 for direction, name, msb, lsb in module.ports if name == out_port]
    if not width:
        sys.exit(f"scan-chains: FAIL {module.name} has no port {out_port}")

    chains = []
    problems = []
    for bit in range(width[0]):
        net = f"{out_port}[{bit}]"
        flops = []
        parity = 0
        seen = set()
        status = None
        while status is None:
            if net == f"{in_port}[{bit}]":
                status = "ok"
                break
            if net in seen:
                status = f"loop at {net}"
                break
            seen.add(net)
            if net not in driver:
                status = f"{net} has no driver"
                break
            cell, name, pin, pins = driver[net]
            if cell in black_boxes:
                status = "block" if not flops else f"{net} comes from block {name}"
                block = name
                break
            if "SI" in pins and pin == "QN":
                flops.append((name, pins))
                parity ^= 1
                net = pins["SI"][0] if pins["SI"] else "(open)"
            elif cell.startswith(("BUF", "HB", "assign")):
                net = pins["A"][0]
            elif cell.startswith("INV"):
                parity ^= 1
                net = pins["A"][0]
            else:
                status = f"{net} comes from {cell} {name}"
        if status == "block":
            chains.append({"bit": bit, "block": block})
        elif status == "ok":
            flops.reverse()
            chains.append({"bit": bit, "flops": flops, "parity": parity})
        else:
            problems.append(f"scan-chains: FAIL chain {bit}: {status}")
    return chains, problems, driver


def spare_used(name, pins):
    group = re.match(r"spare_r\d+_c\d+", name)
    ties = {f"{group[0]}_low", f"{group[0]}_high"} if group else set()
    return any(net not in ties for nets in pins.values() for net in nets)


# CLOCK ROOTS
# A flop's clock is followed back through buffers and clock gates to a port.
def clock_root(net, driver, ports):
    seen = set()
    while net not in ports:
        if net in seen or net not in driver:
            return None
        seen.add(net)
        cell, name, pin, pins = driver[net]
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif cell.startswith(("BUF", "HB", "assign")):
            net = pins["A"][0]
        else:
            return None
    return net


# TESTBENCH INPUTS
# The kit's Verilog covers its R cells only. The L and SL cells have the same
# functions, so the copy for the simulator names them as R cells.
def write_netlist_copy(source, target):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(OTHER_THRESHOLDS.sub("_ASAP7_75t_R", line))


def write_wrapper(path, module, black_box_modules, width, in_port, out_port, enable_port):
    clocks = ("clk", "axi_clk")
    lines = ["module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic axi_clk,",
             "  input  logic scan_en,",
             f"  input  logic [{width - 1}:0] scan_in,",
             f"  output logic [{width - 1}:0] scan_out",
             ");", ""]
    connections = []
    for direction, name, msb, lsb in module.ports:
        bits = "" if msb is None else f"[{msb}:{lsb}] "
        if name in clocks:
            connections.append(f".{name}({name})")
        elif name == enable_port:
            connections.append(f".{name}(scan_en)")
        elif name == in_port:
            connections.append(f".{name}(scan_in[{msb}:{lsb}])")
        elif name == out_port:
            connections.append(f".{name}(scan_out[{msb}:{lsb}])")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            lines.append(f"  logic {bits}unused_{name};")
            connections.append(f".{name}(unused_{name})")
    port_width = [msb - lsb + 1 for direction, name, msb, lsb in module.ports if name == out_port][0]
    if port_width < width:
        lines.append(f"  assign scan_out[{width - 1}:{port_width}] = '0;")
    lines.append("")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"

    # The blocks at this level are stubs whose outputs are held low.
    for block in black_box_modules:
        ports = ", ".join(name for direction, name, msb, lsb in block.ports)
        text += f"\nmodule {block.name} ({ports});\n"
        for direction, name, msb, lsb in block.ports:
            bits = "" if msb is None else f" [{msb}:{lsb}]"
            text += f"  {direction}{bits} {name};\n"
            if direction == "output":
                text += f"  assign {name} = '0;\n"
        text += "endmodule\n"
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of blocks kept as black boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=40, help="scan port width of the testbench")
    parser.add_argument("--no-copy", action="store_true", help="trace only")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.block + arguments.models:
        if not os.path.isfile(path):
            sys.exit(f"scan-chains: FAIL {path} is missing")
    os.makedirs(arguments.out, exist_ok=True)

    try:
        modules = read_netlist(arguments.netlist)
        block_netlists = [read_netlist(path) for path in arguments.block]
    except (SyntaxError, IndexError, ValueError) as error:
        sys.exit(f"scan-chains: FAIL netlist not read: {error}")
    if len(modules) != 1:
        sys.exit(f"scan-chains: FAIL {arguments.netlist} holds {len(modules)} modules, not one")
    module = next(iter(modules.values()))

    block_modules = []
    black_boxes = {}
    for netlist in block_netlists:
        for block in netlist.values():
            block_modules.append(block)
            black_boxes[block.name] = {name for direction, name, msb, lsb in block.ports if direction == "output"}

    outputs = cell_outputs(arguments.models)
    chains, problems, driver = trace(module, outputs, black_boxes, "scan_in", "scan_out")

    # COVERAGE
    # Spare flops are left out by name. A spare is used once a pin of it is on a net
    # other than its group's two ties, and a chain must pass none, used or not.
    spares = {name: pins for cell, name, pins in module.instances if "SI" in pins and name.startswith("spare_")}
    used = sorted(name for name, pins in spares.items() if spare_used(name, pins))
    scan_flops = {name for cell, name, pins in module.instances if "SI" in pins} - set(spares)
    placed = {}
    for chain in chains:
        for name, pins in chain.get("flops", []):
            placed.setdefault(name, []).append(chain["bit"])
    orphans = sorted(scan_flops - set(placed))
    if orphans:
        problems.append(f"scan-chains: FAIL {len(orphans)} flops are on no chain, {orphans[0]} first")
    for name, bits in sorted(placed.items()):
        if name in spares:
            problems.append(f"scan-chains: FAIL spare flop {name} is on chains {bits}")
        elif len(bits) > 1:
            problems.append(f"scan-chains: FAIL flop {name} is on chains {bits}")

    ports = {name for direction, name, msb, lsb in module.ports}
    for chain in chains:
        if "flops" not in chain:
            continue
        roots = {clock_root(pins["CLK"][0], driver, ports) for name, pins in chain["flops"]}
        if len(roots) != 1 or None in roots:
            problems.append(f"scan-chains: FAIL chain {chain['bit']} has clocks {sorted(str(root) for root in roots)}")
        chain["clock"] = sorted(str(root) for root in roots)[0]

    # CLOCK GATES
    # The shift must find every gate of this level open. Those inside the blocks are
    # left to the blocks' own shift.
    gates = [name for cell, name, pins in module.instances if cell.startswith("ICG")]

    # REPORT
    print(f"scan-chains: {module.name}, {len(scan_flops)} scan flops, {len(gates)} clock gates")
    print(f"scan-chains: {len(spares)} spare flops left out by name, {len(used)} of them used"
          + (f" ({', '.join(used[:4])})" if used else ""))
    blocks = {}
    for chain in chains:
        if "block" in chain:
            blocks.setdefault(chain["block"], []).append(chain["bit"])
    for block, bits in blocks.items():
        print(f"scan-chains: chains {min(bits)} to {max(bits)} are shifted inside {block}")
    print(f"{'chain':>5}  {'length':>6}  {'clock':<8}  output")
    for chain in chains:
        if "flops" in chain:
            polarity = "complement" if chain["parity"] else "pattern"
            print(f"{chain['bit']:>5}  {len(chain['flops']):>6}  {chain['clock']:<8}  {polarity}")
    for problem in problems:
        print(problem)

    shifted = [chain for chain in chains if "flops" in chain]
    with open(os.path.join(arguments.out, "chains.txt"), "w") as writer:
        for chain in shifted:
            writer.write(f"{chain['bit']} {len(chain['flops'])} {chain['parity']} {chain['clock']}\n")
    with open(os.path.join(arguments.out, "gates.txt"), "w") as writer:
        writer.writelines(f"{name}\n" for name in gates)
    if not arguments.no_copy:
        write_netlist_copy(arguments.netlist, os.path.join(arguments.out, "netlist.v"))
        write_wrapper(os.path.join(arguments.out, "scan_shift_dut.sv"), module, block_modules,
                      arguments.width, "scan_in", "scan_out", "scan_en")
    if problems or not shifted:
        sys.exit(1)


if __name__ == "__main__":
    main()
