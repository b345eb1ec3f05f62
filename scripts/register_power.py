"""Flop power by register group from sign-off's per-instance power, for one or more runs.

Usage: register_power.py NAME=INSTANCES.tsv ...
"""
import collections
import csv
import re
import sys

# Release 2.1's per-gate registers carry the names of release 2.0's arrays.
RENAMES = [
    (r"gen_taps\.gen_channel\[\d+\]\.tap_word", "gen_taps.taps"),
    (r"gen_low\[\d+\]\.acc_low_word", "acc_low"),
    (r"gen_low\[\d+\]\.pending_low_word", "pending_low"),
    (r"gen_high\[\d+\]\.acc_high_word", "acc_high"),
    (r"gen_high\[\d+\]\.pending_high_word", "pending_high"),
    (r"gen_read\[\d+\]\.word", "read_word"),
    (r"gen_sum\[\d+\]\.word", "sum_word"),
    (r"u_ofifo\.gen_entry\[\d+\]\.gen_gate\[\d+\]\.bits", "u_ofifo.storage"),
    (r"u_ofifo\.gen_stage\[\d+\]\.gen_gate\[\d+\]\.bits", "u_ofifo.stage_word"),
    (r"u_seq\.gen_written\[\d+\]\.gen_half\[\d+\]\.bits", "u_seq.written"),
]
FLOPS = ("SDF", "DFF")
KEPT = {"u_ofifo.storage", "u_ofifo.stage_word", "u_seq.written"}


def group(instance):
    name = instance.replace("\\", "")
    for pattern, replacement in RENAMES:
        name = re.sub(pattern, replacement, name)
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"^gen_slice\[\d+\]\.u_slice\.", "slice.", name)
    name = re.sub(r"gen_part\[\d+\]\.", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"_reg$", "", name)
    if re.match(r"slice\.(s0_(adv|channel|sample|shot_start|in_gate|gate_first|gate_last)"
                r"|s[1-4]_(valid|channel|gate_first|gate_last|hit|continue)|read_stage|mem_access|mem_write|sat_event)$", name):
        return "slice.stage control and s0 capture"
    if name.startswith("slice.") or name in KEPT:
        return name
    return name.split(".")[0] + " other" if name.startswith("u_") else name


def main():
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    table = collections.defaultdict(dict)
    for run, path in runs:
        for row in csv.DictReader(open(path), delimiter="\t"):
            if row["cell"].startswith(FLOPS):
                entry = table[group(row["instance"])].setdefault(run, [0, 0.0])
                entry[0] += 1
                entry[1] += float(row["total_w"]) * 1e3
    names = [run for run, _ in runs]
    print("group\t" + "\t".join(f"{run} flops\t{run} mW" for run in names))
    order = sorted(table, key=lambda key: -max(value[1] for value in table[key].values()))
    for key in order:
        cells = []
        for run in names:
            count, power = table[key].get(run, [0, 0.0])
            cells += [str(count), f"{power:.2f}"]
        print(key + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
