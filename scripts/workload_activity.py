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

# The bench sits one level down so that the trace starts at the design.
WRAPPER = """module power_dump;
  lca_tb bench();
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, bench.dut);
  end
endmodule
"""

# Behavioural clock gate: the latch is open while the clock is low.
ICG_MODEL = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def run_workload(build: Path) -> Path:
    build.mkdir(parents=True, exist_ok=True)
    saif = build / "workload.saif"
    (build / "power_dump.sv").write_text(WRAPPER.format(saif=saif))
    (build / "icg_model.sv").write_text(ICG_MODEL)
    files = DESIGN["files"] + DESIGN["bench"]["files"]
    subprocess.run(
        ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "4",
         "--timescale", "1ns/1ps", "-Wno-fatal", "--top", "power_dump", "-Mdir", str(build / "obj"),
         *files, str(build / "icg_model.sv"), str(build / "power_dump.sv")],
        check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / "obj" / "Vpower_dump"), *PLUSARGS],
                            capture_output=True, text=True)
    (build / "workload.log").write_text(result.stdout + result.stderr)
    return saif


def read_saif(path: Path):
    nets = {}
    scope = []
    duration = None
    in_net = False
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            scope.append(stripped.split()[1].replace("\\", ""))
        elif stripped == "(NET":
            in_net = True
        elif stripped.startswith("(DURATION"):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped == ")":
            if in_net:
                in_net = False
            elif scope:
                scope.pop()
        elif in_net:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", stripped)
            if match:
                name = match.group(1).replace("\\", "")
                nets[".".join(scope + [name])] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    return nets, duration


def main():
    build, registers, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    nets, duration = read_saif(run_workload(build))
    cycles = duration / PERIOD_PS
    prefix = "power_dump.bench.dut."
    lines = []
    mapped = missed = 0

    # REGISTERS
    for row in registers.read_text().splitlines():
        if row.startswith("#"):
            continue
        source, fate, instance, pin, polarity, _ = row.split("\t")
        if fate != "kept":
            continue
        figures = nets.get(prefix + source.replace("/", "."))
        if figures is None:
            missed += 1
            continue
        low, high, toggles = figures
        duty = high / max(low + high, 1)
        if polarity == "inverted":
            duty = 1.0 - duty
        name = instance.replace("/", ".")
        lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] "
                     f"-activity {toggles / cycles:.5f} -duty {duty:.4f} -clock clk")
        mapped += 1

    # PORTS
    ports = 0
    for key, (low, high, toggles) in sorted(nets.items()):
        if not key.startswith(prefix) or "." in key[len(prefix):]:
            continue
        port = key[len(prefix):]
        if port in ("clk", "ring_clk"):
            continue
        duty = high / max(low + high, 1)
        lines.append(f"catch {{set_power_activity -input_ports [get_ports -quiet {{{port}}}] "
                     f"-activity {toggles / cycles:.5f} -duty {duty:.4f} -clock clk}}")
        ports += 1

    header = (f"# workload +test=workload +seed=1, {duration / 1e6:.2f} us, {cycles:.0f} cycles of clk, "
              f"{mapped} registers mapped, {missed} missed")
    out.write_text("\n".join([header] + lines) + "\n")
    print(header)
    return 0 if mapped else 1


if __name__ == "__main__":
    sys.exit(main())
