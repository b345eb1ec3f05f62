"""Compares the routed nets of two DEF files of one block and prints the nets whose wires
differ, with the wire length and vias by layer before and after on those nets."""
import re
import sys
from collections import Counter

def nets_of(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for match in re.finditer(r"\n    - (\S+) (.*?) ;(?=\n)", text[start:end], re.S):
        body = match.group(2)
        route = body.partition("+ ROUTED")[2]
        nets[match.group(1)] = " ".join(route.split())
    return nets, units

def tally(route, units):
    lengths = Counter()
    vias = Counter()
    for segment in re.split(r"\bNEW\b|^", route):
        fields = segment.split()
        if not fields:
            continue
        layer = fields[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        previous = None
        for x, y in points:
            point = [x, y]
            if previous:
                point = [previous[0] if x == "*" else x, previous[1] if y == "*" else y]
                lengths[layer] += abs(int(point[0]) - int(previous[0])) + abs(int(point[1]) - int(previous[1]))
            previous = point
        via = re.search(r"\) (VIA\w+|\w+_\w+)\s*$", segment)
        if via and not via.group(1).startswith("RECT"):
            vias[via.group(1)] += 1
    return {layer: value / units for layer, value in lengths.items()}, vias

def main():
    before, units = nets_of(sys.argv[1])
    after, _ = nets_of(sys.argv[2])
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    total_before = Counter()
    total_after = Counter()
    vias_before = Counter()
    vias_after = Counter()
    for name in changed:
        length, vias = tally(before.get(name, ""), units)
        total_before.update(length)
        vias_before.update(vias)
        length, vias = tally(after[name], units)
        total_after.update(length)
        vias_after.update(vias)
    new = [name for name in changed if name not in before]
    print(f"nets rerouted {len(changed) - len(new)}, new nets {len(new)}, nets removed {len(removed)}")
    for name in changed:
        length_before = sum(tally(before.get(name, ""), units)[0].values())
        length_after = sum(tally(after[name], units)[0].values())
        print(f"  {name}{' (new)' if name in new else ''} {length_before:.1f} um -> {length_after:.1f} um")
    print("layer  before_um  after_um")
    for layer in sorted(set(total_before) | set(total_after)):
        print(f"{layer:5} {total_before[layer]:10.1f} {total_after[layer]:9.1f}")
    print("via    before  after")
    for via in sorted(set(vias_before) | set(vias_after)):
        print(f"{via:6} {vias_before[via]:6d} {vias_after[via]:6d}")
    print(f"wire added {sum(total_after.values()) - sum(total_before.values()):.1f} um")

main()
