import re
import sys
from pathlib import Path

# Writes the functional patch of an ECO as Tcl data for the layout script: the new registers of
# the patched netlist, the registers whose input cone now reads other registers or ports, and
# the gates of those cones. Register and port names are the anchors; gate and net names of the
# two syntheses do not match, so every cone gate is copied under a new name.

LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
REGISTER_PREFIXES = ("DFF", "SDF", "DLL", "DHL", "ASYNC")
SCAN_MASTERS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_directions(lef_dir: Path):
    outputs = {}
    for lef in LEFS:
        macro = pin = None
        for line in (lef_dir / lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin.split("[")[0])
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path: Path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = unescape(net.strip())
        cells[unescape(name)] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("FAIL the netlist has assign statements, which this script does not read")
    return ports, cells


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def function(master):
    return re.match(r"([A-Z0-9]+?)x", master).group(1)


def is_leaf(master):
    return is_register(master) or master.startswith("fakeram")


def cone(start_net, drivers, cells, outputs, ports):
    """Gates between a net and the registers, ports and constants that it reads."""
    gates, leaves, stack, seen = [], set(), [start_net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "input":
            leaves.add(("port", net))
            continue
        if net not in drivers:
            sys.exit(f"FAIL net {net} has no driver in the patched netlist")
        name, pin = drivers[net]
        master, connections = cells[name]
        if is_leaf(master):
            leaves.add(("register", name))
            continue
        gates.append(name)
        for input_pin, input_net in connections.items():
            if input_pin.split("[")[0] not in outputs[master]:
                stack.append(input_net)
    return gates, leaves


def main():
    patched, released, lef_dir, out = (Path(arg) for arg in sys.argv[1:5])
    outputs = read_directions(lef_dir)
    ports, cells = read_netlist(patched)
    _, old_cells = read_netlist(released)
    _, old_synth = read_netlist(Path(sys.argv[5])) if len(sys.argv) > 5 else (None, None)

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs[master]:
                drivers[net] = (name, pin)
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    missing = sorted(old_registers - registers - {n for n in old_registers if n.startswith("scan_lockup")})
    if missing:
        sys.exit(f"FAIL {len(missing)} released registers are missing from the patched netlist, first {missing[0]}")
    new_registers = sorted(registers - old_registers)

    # A released register changes where its cone reads another set of registers and ports than
    # in the released synthesis. Equivalence later proves the whole result.
    changed = []
    if old_synth is not None:
        old_drivers = {}
        for name, (master, connections) in old_synth.items():
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs[master]:
                    old_drivers[net] = (name, pin)
        for name in sorted(registers & old_registers):
            master, connections = cells[name]
            old_master, old_connections = old_synth[name]
            for pin in sorted(connections):
                if pin in outputs[master] or pin == "CLK":
                    continue
                _, new_leaves = cone(connections[pin], drivers, cells, outputs, ports)
                _, old_leaves = cone(old_connections[pin], old_drivers, old_synth, outputs, ports)
                if new_leaves != old_leaves:
                    changed.append((name, pin))

    gates = []
    listed = set()
    for name in new_registers:
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in outputs[master] or pin == "CLK":
                continue
            cone_gates, _ = cone(net, drivers, cells, outputs, ports)
            gates += [g for g in cone_gates if g not in listed and not listed.add(g)]
    for name, pin in changed:
        cone_gates, _ = cone(cells[name][1][pin], drivers, cells, outputs, ports)
        gates += [g for g in cone_gates if g not in listed and not listed.add(g)]

    # RELEASED NETS
    # A gate of the patch whose inputs are all released nets is dropped where the released
    # layout has a gate of the same function on the same nets, and its output is used instead.
    # Inputs from a port are taken behind the port's input buffer.
    released_output = {}
    port_buffers = {}
    for name, (master, connections) in old_cells.items():
        if is_leaf(master) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        outs = [pin for pin in connections if pin.split("[")[0] in outputs[master]]
        if len(outs) != 1:
            continue
        inputs = tuple(sorted((pin, net) for pin, net in connections.items() if pin not in outs))
        released_output.setdefault((function(master), inputs), connections[outs[0]])
        if master.startswith("BUF") and len(inputs) == 1 and ports.get(inputs[0][1]) == "input":
            port_buffers.setdefault(inputs[0][1], []).append(connections[outs[0]])

    def released_net(net):
        if ports.get(net) == "input":
            buffers = port_buffers.get(net, [])
            return buffers[0] if len(buffers) == 1 else net
        name, pin = drivers[net]
        if name in old_registers:
            return old_cells[name][1][pin]
        return None

    gate_outputs = {}
    for name in gates:
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin in outputs[master]:
                gate_outputs[net] = name
    ordered, placed = [], set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        master, connections = cells[name]
        for pin, net in connections.items():
            if pin not in outputs[master] and net in gate_outputs:
                visit(gate_outputs[net])
        ordered.append(name)

    for name in gates:
        visit(name)

    mapped = {}
    kept = []
    for name in ordered:
        master, connections = cells[name]
        outs = [pin for pin in connections if pin in outputs[master]]
        inputs = []
        for pin, net in connections.items():
            if pin in outs:
                continue
            inputs.append((pin, mapped.get(net) or released_net(net)))
        key = (function(master), tuple(sorted(inputs)))
        if len(outs) == 1 and all(net for _, net in inputs) and key in released_output:
            mapped[connections[outs[0]]] = released_output[key]
        else:
            kept.append(name)
    reused = len(gates) - len(kept)
    gates = kept

    new_cells = set(gates) | set(new_registers)
    net_ids = {}

    def reference(net):
        if net in mapped:
            return f"net {{{mapped[net]}}}"
        name, pin = drivers[net] if net in drivers else (None, None)
        if name in new_cells:
            return f"new {net_ids.setdefault(net, len(net_ids))}"
        outside = released_net(net)
        if outside is None:
            sys.exit(f"FAIL net {net} of the patch has no released counterpart")
        return f"net {{{outside}}}"

    lines = []
    lines.append("# Generated by scripts/eco_cones.py from the patched synthesis; do not edit.")
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = cells[name]
        plain, _, rest = master.partition("_")
        if plain not in SCAN_MASTERS:
            sys.exit(f"FAIL new register {name} is a {master}, which has no scan twin here")
        clock = connections["CLK"]
        pins = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(connections.items()) if pin != "CLK")
        lines.append(f"  {{{{{name}}} {SCAN_MASTERS[plain]}_{rest} {clock} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for index, name in enumerate(gates):
        master, connections = cells[name]
        pins = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{eco_cell_{index} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name, pin in changed:
        lines.append(f"  {{{{{name}}} {pin} {{{reference(cells[name][1][pin])}}}}}")
    lines.append("}")
    lines.append(f"set eco_net_count {len(net_ids)}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{len(new_registers)} new registers, {len(gates)} gates ({reused} more found in the layout), "
          f"{len(changed)} changed register inputs"
          + "".join(f"\n  changed {name} {pin}" for name, pin in changed))


if __name__ == "__main__":
    main()
