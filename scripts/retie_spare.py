"""Writes a copy of a DEF with one pin of a metal-only fix's spare cells as the fix must not
leave it, for the layout check's failing cases. With 'retie' the first pin that the fix wires
goes back on its group's tie-low net; with 'cut' the first pin that the fix leaves on the tie
comes off it."""
import re
import sys

def main():
    def_in, settings, def_out, mode = sys.argv[1:5]
    text = open(settings).read()
    if mode == "retie":
        gate = re.search(r"\{(spare_([a-z]+[0-9]*)_\w+) \w+ \{(\w+) (\w+)", text)
    else:
        gate = re.search(r"\{(spare_([a-z]+[0-9]*)_\w+) \w+ \{[^}]*?\b(\w+) (low)\b", text)
    if not gate:
        sys.exit(f"no spare pin for {mode} in {settings}")
    cell, group, pin, signal = gate.groups()
    token = f"( {cell} {pin} )"
    tie = f"- spare_{group}_lo "
    lines = open(def_in).read().split("\n")
    taken = tied = 0
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            continue
        if token in line:
            lines[index] = line.replace(token, "", 1)
            taken += 1
        if mode == "retie" and line.lstrip().startswith(tie):
            lines[index] = lines[index].replace(tie, tie + token + " ", 1)
            tied += 1
    if taken != 1 or (mode == "retie" and tied != 1):
        sys.exit(f"{token} found on {taken} nets, tie net {tie.strip()} found {tied} times")
    open(def_out, "w").write("\n".join(lines))
    print(f"{cell}/{pin} {'moved from its net to' if mode == 'retie' else 'taken off'} spare_{group}_lo in {def_out}")

main()
