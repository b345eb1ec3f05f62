"""Before-and-after table of two releases, from their sign-off reports and own check outputs.

Usage: compare_releases.py RUN NAME=BUILD:SIGNOFF NAME=BUILD:SIGNOFF > table.rst
"""
import json
import os
import re
import sys


def figures(build, signoff):
    report = json.load(open(os.path.join(signoff, "report.json")))
    found = dict(report["figures"])
    items = {item["name"]: item["text"] for check in report["checks"].values() for item in check.get("items", [])}
    found["ir_vdd"] = float(re.match(r"([\d.]+) %", items["drop/VDD"]).group(1))
    found["ir_vss"] = float(re.match(r"([\d.]+) %", items["drop/VSS"]).group(1))

    congestion = os.path.join(build, "route_congestion.rpt")
    if not os.path.exists(os.path.join(build, "route.def")):
        raise SystemExit(f"no routed layout in {build}")
    found["overflow"] = sum(1 for line in open(congestion) if line.startswith("violation type")) \
        if os.path.exists(congestion) else 0

    rows = {}
    for line in open(os.path.join(build, "slices.txt")):
        parts = line.split()
        if re.match(r"\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s", line):
            rows.setdefault("enable", []).append(float(parts[1]))
            rows.setdefault("sample", []).append(float(parts[2]))
            rows.setdefault("gates", []).append(float(parts[3]))
        elif parts and parts[0] == "other":
            rows["other"] = [float(parts[1])]
    if len(rows.get("enable", [])) != 15 or "other" not in rows:
        raise SystemExit(f"unparsed per-slice report in {build}")
    for key, values in rows.items():
        found[f"slice_{key}"] = min(values)

    slvt = re.search(r"PASS slvt_share: ([\d.]+)%", open(os.path.join(build, "slvt.txt")).read())
    if not slvt:
        raise SystemExit(f"no passing SLVT share in {build}")
    found["slvt"] = float(slvt.group(1))

    drops = re.findall(r"PASS (VDD|VSS): worst drop [\d.]+ mV, ([\d.]+)%", open(os.path.join(build, "irdrop.log")).read())
    if len(drops) != 2:
        raise SystemExit(f"no passing own static drop in {build}")
    found.update({f"own_{rail.lower()}": float(value) for rail, value in drops})

    chains = [int(line.split()[1]) for line in open(os.path.join(build, "scan", "trace.log"))
              if re.match(r"\s+\d+\s+\d+\s", line)]
    if len(chains) != 16:
        raise SystemExit(f"unparsed chain trace in {build}")
    found["chains"] = chains

    spares = 0
    with open(os.path.join(build, "final.def")) as layout:
        for line in layout:
            if re.match(r"\s*- spare_\S+ \S+", line):
                spares += 1
            elif line.startswith("END COMPONENTS"):
                break
    found["spares"] = spares
    return found


def chain_text(lengths):
    counts = {}
    for length in lengths:
        counts[length] = counts.get(length, 0) + 1
    return " and ".join(f"{count} x {length}" for length, count in sorted(counts.items(), reverse=True))


ROWS = [
    ("die and core area, um2", lambda f: f"{f['die_area_um2']:,.1f}"),
    ("die, um", lambda f: f"{f['die_width_um']:.3f} x {f['die_height_um']:.2f}"),
    ("utilization (sign-off's count)", lambda f: f"{f['utilisation_pct']:.1f}%"),
    ("placed cells", lambda f: f"{f['placed_cells']:,}"),
    ("standard cell area, um2", lambda f: f"{f['cell_area_um2']:,.1f}"),
    ("wire length, um", lambda f: f"{f['wire_length_um']:,.0f}"),
    ("gcells over capacity after global route", lambda f: f"{f['overflow']}"),
    ("``power_mw`` (banks at 2.5 mW + Liberty)", lambda f: f"{f['power_mw']:.2f}"),
    ("power: sequential / clock / combinational, mW",
     lambda f: f"{f['sequential_power_mw']:.2f} / {f['clock_power_mw']:.2f} / {f['combinational_power_mw']:.2f}"),
    ("power: banks (Liberty), mW", lambda f: f"{f['macro_power_mw']:.2f}"),
    ("power: internal / switching / leakage, mW",
     lambda f: f"{f['internal_power_mw']:.2f} / {f['switching_power_mw']:.2f} / {f['leakage_power_mw']:.2f}"),
    ("setup at SS / TT / FF, ps", lambda f: " / ".join(f"{1000 * f[f'setup_slack_func_{c}_ns']:+.1f}" for c in ("SS", "TT", "FF"))),
    ("hold at SS / FF, ps", lambda f: " / ".join(f"{1000 * f[f'hold_slack_func_{c}_ns']:+.1f}" for c in ("SS", "FF"))),
    ("shift setup / hold at SS, ps", lambda f: f"{1000 * f['setup_slack_shift_SS_ns']:+.1f} / {1000 * f['hold_slack_shift_SS_ns']:+.1f}"),
    ("625 ps less the worst setup slack at SS", lambda f: f"{1000 * (f['period_ns'] - f['setup_slack_func_SS_ns']):.1f} ps"),
    ("per-slice worst at SS: enable / sample / gate enable, ps",
     lambda f: f"{f['slice_enable']:+.1f} / {f['slice_sample']:+.1f} / {f['slice_gates']:+.1f}"),
    ("gates outside the slices, worst at SS, ps", lambda f: f"{f['slice_other']:+.1f}"),
    ("SLVT share", lambda f: f"{f['slvt']:.2f}%"),
    ("static drop, sign-off, VDD / VSS", lambda f: f"{f['ir_vdd']:.2f}% / {f['ir_vss']:.2f}%"),
    ("static drop, own run, VDD / VSS", lambda f: f"{f['own_vdd']:.2f}% / {f['own_vss']:.2f}%"),
    ("clock-pin slew at TT", lambda f: f"{f['clock_slew_ps']:.1f} ps"),
    ("mean ``clk`` arrival at SS", lambda f: f"{1000 * f['clock_arrival_clk_func_SS_ns']:.1f} ps"),
    ("chain lengths", lambda f: chain_text(f["chains"])),
    ("spare cells", lambda f: f"{f['spares']}"),
]


def main():
    run = sys.argv[1]
    releases = []
    for argument in sys.argv[2:]:
        name, paths = argument.split("=", 1)
        build, signoff = paths.split(":", 1)
        releases.append((name, figures(build, signoff)))
    print(f".. Generated by scripts/compare_releases.py from run {run}'s builds and sign-off reports; do not edit.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for name, _ in releases:
        print(f"     - {name}")
    for label, show in ROWS:
        print(f"   * - {label}")
        for _, found in releases:
            print(f"     - {show(found)}")


if __name__ == "__main__":
    main()
