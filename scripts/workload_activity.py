import json
import os
import re
import subprocess
import sys
from pathlib import Path

# The core clock runs at the period that the design file gives it.
DESIGN = json.loads(Path(os.environ.get("DESIGN", "design.json")).read_text())
PERIOD_NS = next(clock["period_ns"] for clock in DESIGN["clocks"] if clock["port"] == "clk")
PERIOD_PS = PERIOD_NS * 1000.0
PLUSARGS = ["+test=workload", "+seed=1", f"+period_ns={PERIOD_NS}"]
SCOPE = DESIGN["bench"]["top"] + ".dut"

# Each net's activity goes to every pin on it, the driver's included.
HEADER = """proc net_activity {name activity duty} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] == 0} {
    return
  }
  set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
  incr ::activity_nets
}
set ::activity_nets 0
"""


def run_workload(build: Path, netlist: Path) -> Path:
    build.mkdir(parents=True, exist_ok=True)
    command = [os.environ["WORKLOAD_SIM"], str(build), SCOPE, str(netlist), *DESIGN["bench"]["files"], *PLUSARGS]
    subprocess.run(command, check=True)
    return build / "workload.saif"


def read_saif(path: Path, scope: list):
    """Nets directly in the scope, each with its time low, time high and transitions."""
    nets = {}
    stack = []
    duration = None
    in_net = False
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            stack.append(stripped.split()[1].replace("\\", ""))
        elif stripped == "(NET":
            in_net = True
        elif stripped.startswith("(DURATION"):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and stack == scope:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", stripped)
            if match:
                nets[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    return nets, duration


def input_ports(netlist: Path):
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist.read_text(), re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    return ports


def main():
    build, netlist, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    nets, duration = read_saif(run_workload(build, netlist), SCOPE.split("."))
    cycles = duration / PERIOD_PS
    ports = input_ports(netlist)
    lines = [HEADER]

    # NETS AND INPUT PORTS
    # Time spent unknown before the resets counts as neither low nor high.
    for name, (low, high, toggles) in sorted(nets.items()):
        duty = high / max(low + high, 1)
        activity = toggles / cycles
        lines.append(f"net_activity {{{name}}} {activity:.5f} {duty:.4f}")
        if name in ports and name not in ("clk", "ring_clk"):
            lines.append(f"set_power_activity -input_ports [get_ports {{{name}}}] "
                         f"-activity {activity:.5f} -duty {duty:.4f} -clock clk")

    summary = (f"workload +test=workload +seed=1 on {netlist.name}, {duration / 1e6:.2f} us, "
               f"{cycles:.0f} cycles of clk, {len(nets)} nets traced")
    lines.append(f'puts "Activity: {summary}, $::activity_nets of them with pins"')
    out.write_text("# " + summary + "\n" + "\n".join(lines) + "\n")
    print(summary)
    return 0 if nets else 1


if __name__ == "__main__":
    sys.exit(main())
