import argparse
import collections
import re
import sys

# Cells that a chain passes: master, input pin, output pin, inversion and role
PASS_CELLS = [
    (r"^SDFH", "SI", "QN", True, "flop"),
    (r"^DLL", "D", "Q", False, "latch"),
    (r"^(BUF|HB)", "A", "Y", False, "buffer"),
    (r"^INV", "A", "Y", True, "buffer"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(net):
    return net.strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]

    sinks = collections.defaultdict(list)
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[clean(name)] = (master, connections)
        for pin, net in connections.items():
            sinks[net].append((clean(name), pin))

    aliases = collections.defaultdict(list)
    for target, source in ASSIGN.findall(body):
        aliases[clean(source)].append(clean(target))
    return cells, sinks, aliases


def kind_of(master):
    for pattern, data_pin, out_pin, inverts, role in PASS_CELLS:
        if re.match(pattern, master):
            return data_pin, out_pin, inverts, role
    return None


# The scan loads of a net, found through the buffers and inverters that also feed logic
def next_hops(net, cells, sinks, aliases, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    hops = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        hops.append(("port", net, False))
    for alias in aliases.get(net, []):
        hops += next_hops(alias, cells, sinks, aliases, seen)
    for name, pin in sinks.get(net, []):
        master, connections = cells[name]
        kind = kind_of(master)
        if kind is None or pin != kind[0]:
            continue
        data_pin, out_pin, inverts, role = kind
        if role != "buffer":
            hops.append(("cell", name, False))
            continue
        for hop_kind, hop, hop_inverts in next_hops(connections.get(out_pin, ""), cells, sinks, aliases, seen):
            hops.append((hop_kind, hop, hop_inverts ^ inverts))
    return hops


def trace(chain, cells, sinks, aliases):
    net = f"scan_in[{chain}]"
    flops = []
    latches = []
    inverts = False
    passed = set()
    while True:
        hops = next_hops(net, cells, sinks, aliases)
        if len(hops) != 1:
            where = flops[-1] if flops else net
            found = ", ".join(hop for _, hop, _ in hops) or "nothing"
            return None, f"broken after {where} ({len(flops)} flops): the chain reaches {found}"
        kind, hop, hop_inverts = hops[0]
        inverts ^= hop_inverts
        if kind == "port":
            if hop != f"scan_out[{chain}]":
                return None, f"ends at {hop} after {len(flops)} flops"
            return {"flops": flops, "latches": latches, "inverts": inverts}, None
        if hop in passed:
            return None, f"runs in a loop at {hop}"
        passed.add(hop)
        master, connections = cells[hop]
        data_pin, out_pin, cell_inverts, role = kind_of(master)
        if role == "flop":
            flops.append(hop)
        else:
            latches.append(hop)
        inverts ^= cell_inverts
        net = connections.get(out_pin, "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--plusargs", help="file of the lengths and inversions for the shift bench")
    parser.add_argument("--order", help="file of every chain's flops in shift order")
    args = parser.parse_args()

    cells, sinks, aliases = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if (kind_of(master) or [None] * 4)[3] == "flop"}

    failures = 0
    broken = 0
    chained = set()
    plusargs = []
    orders = []
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}  verdict")
    for chain in range(args.chains):
        result, problem = trace(chain, cells, sinks, aliases)
        if result is None:
            failures += 1
            broken += 1
            print(f"{chain:>5} {'-':>6} {'-':>7} {'-':>7}  FAIL {problem}")
            continue
        length = len(result["flops"])
        verdict = "ok"
        if length == 0:
            verdict = "FAIL no flops"
        elif length > args.max_length:
            verdict = f"FAIL longer than {args.max_length} flops"
        if verdict != "ok":
            failures += 1
            broken += 1
        print(f"{chain:>5} {length:>6} {len(result['latches']):>7} {int(result['inverts']):>7}  {verdict}")
        chained.update(result["flops"])
        plusargs.append(f"+chain_length_{chain}={length} +chain_invert_{chain}={int(result['inverts'])}")
        orders += [f"{chain} {position} {flop}" for position, flop in enumerate(result["flops"])]

    # Spare flops for metal-only fixes stay out of every chain.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spares
    chained_spares = sorted(spares & chained)
    if spares:
        print(f"{len(spares)} spare flops, {len(chained_spares)} in chains")
    if chained_spares:
        failures += 1
        print("FAIL spare flops in a chain: " + " ".join(chained_spares[:10]))
    loose = sorted(scan_flops - chained)
    print(f"{len(scan_flops)} scan flops, {len(chained)} in chains, {len(loose)} in none")
    if loose:
        failures += 1
        print("FAIL flops outside every chain: " + " ".join(loose[:10]) + (" ..." if len(loose) > 10 else ""))

    if args.plusargs:
        with open(args.plusargs, "w") as target:
            target.write("\n".join(plusargs) + "\n")
    if args.order:
        with open(args.order, "w") as target:
            target.write("\n".join(orders) + "\n")

    print(("FAIL" if failures else "PASS") + f" scan_chains: {args.chains - broken} of {args.chains} chains whole")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
