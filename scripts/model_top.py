#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk", "aclk", "tck")
FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_BUFFER = "BUFx4_ASAP7_75t_R"
TIE = "TIEHIx1_ASAP7_75t_R"
LOAD = "CKINVDCx20_ASAP7_75t_R"  # 11.1 fF at SS, 13.2 fF at FF


def fail(message):
    sys.exit(f"model_top.py: {message}")


def instance_name(prefix, bit):
    return prefix + "_" + re.sub(r"\W+", "_", bit).strip("_")


# NETLIST
def read_netlist(path):
    text = path.read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} must hold exactly one module")
    header = re.match(r"\s*module\s+corvallis_afc\s*\(([^;]*)\)\s*;", text)
    if not header:
        fail(f"{path} does not begin with module corvallis_afc")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0 or body[end + len("endmodule"):].strip():
        fail(f"{path} has no endmodule at its end")
    return [name.strip() for name in header.group(1).split(",")], body[:end]


def port_bits(body):
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if high == "":
            bits = [name]
        else:
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        ports[name] = (direction, high, low, bits)
    return ports


# PORT CLOCKS
def sdc_statements(text):
    statement = ""
    for line in text.splitlines():
        if re.match(r"\s*#", line) or not line.strip():
            continue
        statement = f"{statement} {line.strip()}" if statement else line.strip()
        if statement.count("{") == statement.count("}") and statement.count("[") == statement.count("]"):
            yield statement
            statement = ""
    if statement:
        fail(f"common.sdc ends inside a statement: {statement}")


def port_patterns(target, groups):
    if target.startswith("$"):
        if target[1:] not in groups:
            fail(f"common.sdc uses {target} before setting it")
        return groups[target[1:]]
    match = re.fullmatch(r"\[get_ports\s+\{?([^{}\[\]]*(?:\[[^\]]*\][^{}\[\]]*)*)\}?\]", target)
    if not match:
        fail(f"common.sdc port list not understood: {target}")
    return match.group(1).split()


def glob_regex(pattern):
    # Brackets in an SDC port name are the bus index, not a character class.
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def sdc_clocks(path):
    groups = {}
    clock = None
    delays = []
    bounded = set()
    for statement in sdc_statements(path.read_text()):
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s.*\])", statement)
        if match:
            groups[match.group(1)] = port_patterns(match.group(2), groups)
            continue
        match = re.fullmatch(r"set\s+outside\s+\[at_mean_arrival\s+(\w+)\]", statement)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"set_(input|output)_delay\s.*?(\$\w+|\[get_ports\s.*\])$", statement)
        if match:
            if "{*}$outside" not in statement or clock is None:
                fail(f"common.sdc delay without a mean-arrival clock: {statement}")
            for pattern in port_patterns(match.group(2), groups):
                delays.append((match.group(1), glob_regex(pattern), clock))
            continue
        match = re.match(r"set_max_delay\s.*-from\s+\[get_ports\s+(\w+)\]$", statement)
        if match:
            bounded.add(match.group(1))
    return delays, bounded


def top_pins(ports, delays, bounded):
    pins = []
    for name, (direction, high, low, bits) in ports.items():
        if name in CLOCK_PORTS:
            continue
        for bit in bits:
            kinds = {(kind, clock) for kind, regex, clock in delays if regex.match(bit)}
            if not kinds:
                if direction == "input" and bit in bounded:
                    pins.append((bit, "tie", "-", instance_name("tie", bit), "H"))
                    continue
                fail(f"port {bit} has no port delay in common.sdc and is no bounded reset")
            if len(kinds) != 1:
                fail(f"port {bit} has more than one port clock in common.sdc: {sorted(kinds)}")
            kind, clock = kinds.pop()
            if kind != direction:
                fail(f"port {bit} is an {direction} with an {kind} delay")
            if direction == "input":
                pins.append((bit, "input", clock, instance_name("launch", bit), "QN"))
            else:
                pins.append((bit, "output", clock, instance_name("catch", bit), "D"))
    return pins


# TOP LEVEL
def top_cells(pins, loaded):
    lines = []
    for clock in CLOCK_PORTS:
        lines.append(f"  {CLOCK_BUFFER} {clock}_buffer (.A(top_{clock}), .Y({clock}));")
    for bit, kind, clock, instance, pin in pins:
        if kind == "input":
            lines.append(f"  {FLOP} {instance} (.CLK(top_{clock}), .D(1'b0), .QN({bit}));")
        elif kind == "output":
            lines.append(f"  {FLOP} {instance} (.CLK(top_{clock}), .D({bit}), .QN());")
        else:
            # The resets are tied inactive. Tied low, they would hold the gated ready and valid outputs at a
            # constant in the flat case and leave those pins without a path there.
            lines.append(f"  {TIE} {instance} (.H({bit}));")
        if loaded and kind != "tie":
            lines.append(f"  {LOAD} {instance_name('load', bit)} (.A({bit}), .Y());")
    return lines


def write_flat(path, body, pins, loaded):
    instances = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", body, re.M))
    for bit, kind, _, instance, _ in pins:
        for name in (instance, instance_name("load", bit)):
            if name in instances:
                fail(f"instance {name} is already in the block")

    def as_wire(match):
        return f"{match.group(1)}wire{match.group(2)}"

    body = re.sub(r"^(\s*)(?:input|output)(\s+(?:\[\d+:\d+\]\s+)?\w+\s*;)", as_wire, body, flags=re.M)
    header = ", ".join(f"top_{clock}" for clock in CLOCK_PORTS)
    inputs = "\n".join(f" input top_{clock};" for clock in CLOCK_PORTS)
    with open(path, "w") as out:
        out.write(f"module corvallis_afc_top ({header});\n{inputs}\n")
        out.write(body.rstrip() + "\n")
        out.write("\n".join(top_cells(pins, loaded)) + "\nendmodule\n")


def write_model(path, order, ports, pins, loaded):
    wires = []
    connections = []
    for name in order:
        direction, high, low, bits = ports[name]
        wires.append(f"  wire {name};" if high == "" else f"  wire [{high}:{low}] {name};")
        connections.append(f".{name}({name})")
    header = ", ".join(f"top_{clock}" for clock in CLOCK_PORTS)
    with open(path, "w") as out:
        out.write(f"module corvallis_afc_top ({header});\n")
        out.write("".join(f"  input top_{clock};\n" for clock in CLOCK_PORTS))
        out.write("\n".join(wires) + "\n")
        out.write("\n".join(top_cells(pins, loaded)) + "\n")
        out.write(f"  corvallis_afc u_block ({', '.join(connections)});\nendmodule\n")


# PARASITICS
# The loaded copy joins each load pin to its top cell pin by a 1 ohm resistor.
def write_spef(source, plain_path, loaded_path, node_of, cell_of, load_of):
    seen = set()
    section = None
    load = None
    resistors = 0
    with open(source) as spef, open(plain_path, "w") as plain, open(loaded_path, "w") as loaded:
        def both(text):
            plain.write(text)
            loaded.write(text)

        for number, line in enumerate(spef, 1):
            if line.startswith("*"):
                keyword = line.split(None, 1)[0]
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword == "*P":
                    fields = line.split()
                    if fields[1] not in node_of:
                        fail(f"{source}:{number}: port {fields[1]} has no top cell")
                    direction = "O" if fields[2] == "I" else "I"
                    both(f"*I {node_of[fields[1]]} {direction} *D {cell_of[fields[1]]}\n")
                    if fields[1] in load_of:
                        load = (node_of[fields[1]], load_of[fields[1]])
                        loaded.write(f"*I {load[1]} I *D {LOAD}\n")
                    seen.add(fields[1])
                    continue
                if keyword == "*END" and load:
                    if section != "resistors":
                        loaded.write("*RES\n")
                    loaded.write(f"{resistors + 1} {load[0]} {load[1]} 1\n")
                if keyword in ("*D_NET", "*END"):
                    load = None
                    resistors = 0
                section = {"*CAP": "nodes", "*RES": "resistors"}.get(keyword)
                both(line)
                continue
            if section == "ports":
                fields = line.split()
                if not fields:
                    section = None
                    both(line)
                elif fields[0] not in node_of:
                    fail(f"{source}:{number}: port {fields[0]} has no top cell")
                continue
            if section in ("nodes", "resistors"):
                fields = line.split()
                if section == "resistors" and fields:
                    resistors = int(fields[0])
                changed = False
                for index in range(1, len(fields) - 1):
                    node = fields[index]
                    if node[0] != "*":
                        if node not in node_of:
                            fail(f"{source}:{number}: node {node} is neither mapped nor a port")
                        fields[index] = node_of[node]
                        changed = True
                if changed:
                    line = " ".join(fields) + "\n"
            both(line)
    return sorted(set(node_of) - seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("corners", nargs="*")
    arguments = parser.parse_args()

    order, body = read_netlist(arguments.views / "corvallis_afc.v")
    ports = port_bits(body)
    if sorted(ports) != sorted(order):
        fail("the port list and the port declarations of corvallis_afc.v differ")
    for clock in CLOCK_PORTS:
        if ports.get(clock, ("",))[0] != "input":
            fail(f"corvallis_afc.v has no clock input {clock}")
    delays, bounded = sdc_clocks(arguments.views / "common.sdc")
    pins = top_pins(ports, delays, bounded)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for loaded, suffix in ((False, ""), (True, "_loaded")):
        write_flat(arguments.out / f"top_flat{suffix}.v", body, pins, loaded)
        write_model(arguments.out / f"top_model{suffix}.v", order, ports, pins, loaded)
    with open(arguments.out / "top_pins.txt", "w") as out:
        for bit, kind, clock, instance, pin in pins:
            out.write(f"{bit} {kind} {clock} {instance}/{pin}\n")

    node_of = {clock: f"{clock}_buffer:Y" for clock in CLOCK_PORTS}
    cell_of = {clock: CLOCK_BUFFER for clock in CLOCK_PORTS}
    load_of = {}
    for bit, kind, clock, instance, pin in pins:
        node_of[bit] = f"{instance}:{pin}"
        cell_of[bit] = TIE if kind == "tie" else FLOP
        if kind != "tie":
            load_of[bit] = instance_name("load", bit) + ":A"
    for corner in arguments.corners:
        # A port with no load or driver inside the block has no net in the SPEF.
        unloaded = write_spef(arguments.views / f"corvallis_afc_{corner}.spef",
                              arguments.out / f"corvallis_afc_top_{corner}.spef",
                              arguments.out / f"corvallis_afc_top_loaded_{corner}.spef", node_of, cell_of, load_of)
        print(f"{corner} parasitics: no port net for {' '.join(unloaded) if unloaded else 'none'}")

    counts = {kind: sum(1 for pin in pins if pin[1] == kind) for kind in ("input", "output", "tie")}
    print(f"top level: {counts['input']} launch flops, {counts['output']} catch flops, {counts['tie']} ties, "
          f"{len(load_of)} {LOAD} loads in the loaded copy")


if __name__ == "__main__":
    main()
