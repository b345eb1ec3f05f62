import argparse
import re
import sys
from pathlib import Path

DUMP_TOP = "lockstep_dump"
BENCH = "bench"
MISMATCHES_SHOWN = 10

# RENAMES OF RELEASE 2.1
# Each rule takes a register of release 2.1 to the register of release 2.0 that it was cut
# from, with the place of its bit 0 there. Every other register keeps its name.
RENAMES = [
    (r"(.*)\.gen_taps\.gen_channel\[(\d+)\]\.tap_word", lambda m: (f"{m[1]}.gen_taps.taps[{m[2]}]", 0)),
    (r"(.*)\.gen_low\[(\d+)\]\.(acc|pending)_low_word", lambda m: (f"{m[1]}.{m[3]}_low[{m[2]}]", 0)),
    (r"(.*)\.gen_high\[(\d+)\]\.(acc|pending)_high_word", lambda m: (f"{m[1]}.{m[3]}_high[{m[2]}]", 0)),
    (r"(.*)\.gen_read\[(\d+)\]\.word", lambda m: (f"{m[1]}.read_word", 32 * int(m[2]))),
    (r"(.*)\.gen_sum\[(\d+)\]\.word", lambda m: (f"{m[1]}.sum_word", 32 * int(m[2]))),
    (r"u_ofifo\.gen_entry\[(\d+)\]\.gen_gate\[(\d+)\]\.bits", lambda m: (f"u_ofifo.storage[{m[1]}]", 36 * int(m[2]))),
    (r"u_ofifo\.gen_stage\[(\d+)\]\.gen_gate\[(\d+)\]\.bits", lambda m: (f"u_ofifo.stage_word[{m[1]}]", 36 * int(m[2]))),
    (r"u_seq\.gen_written\[(\d+)\]\.gen_half\[(\d+)\]\.bits", lambda m: ("u_seq.written", 64 * int(m[1]) + 32 * int(m[2]))),
]

# Registers that may stay without a partner, each with its reason. The patch leaves none.
UNPAIRED = {}


# RTL REGISTERS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start, opening, close):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == close:
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced {opening} at {start}")


def assigned_names(body):
    """Targets of the nonblocking assignments of a process, one a statement."""
    names = set()
    depth = 0
    taken = False
    for index, char in enumerate(body):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == ";":
            taken = False
        elif (char == "<" and depth == 0 and not taken and body[index + 1:index + 2] == "="
              and body[index - 1] != "<" and body[index + 2:index + 3] != "="):
            left = body[:index].rstrip()
            while left.endswith("]"):
                level = 0
                for back in range(len(left) - 1, -1, -1):
                    level += {"]": 1, "[": -1}.get(left[back], 0)
                    if level == 0:
                        left = left[:back].rstrip()
                        break
            if left.endswith("}"):
                names.update(re.findall(r"[A-Za-z_]\w*", left[left.rindex("{"):]))
            else:
                names.add(re.search(r"[A-Za-z_]\w*$", left).group(0))
            taken = True
    return names


BLOCK = re.compile(r"\b(begin|end|always_ff)\b(?:\s*:\s*(\w+))?")


def module_registers(body):
    """(generate labels, name) of every register that a module body assigns in always_ff."""
    registers = set()
    labels = []
    position = 0
    while True:
        match = BLOCK.search(body, position)
        if not match:
            return registers
        word, label = match.groups()
        position = match.end()
        if word == "begin":
            labels.append(label)
        elif word == "end":
            labels.pop()
        else:
            event = body.index("(", body.index("@", position))
            start = closing(body, event, "(", ")")
            opening = re.match(r"\s*begin\b", body[start:])
            if opening:
                depth = 0
                for inner in BLOCK.finditer(body, start):
                    depth += {"begin": 1, "end": -1}.get(inner.group(1), 0)
                    if depth == 0:
                        stop = inner.end()
                        break
            else:
                stop = body.index(";", start) + 1
            context = tuple(name for name in labels if name)
            registers.update((context, name) for name in assigned_names(body[start:stop]))
            position = stop


def read_rtl(rtl_dir):
    modules = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body, known):
    """Instance name to module name, for the instances of known modules in a body."""
    found = {}
    for match in re.finditer(r"\b(\w+)\s*(#\s*\(|\w+\s*\()", body):
        if match.group(1) not in known:
            continue
        rest = match.start(2)
        if match.group(2).startswith("#"):
            rest = closing(body, match.end() - 1, "(", ")")
        name = re.match(r"\s*(\w+)\s*\(", body[rest:])
        if name:
            found[name.group(1)] = match.group(1)
    return found


# TRACES
def base(name):
    return name.split("[", 1)[0]


def read_header(lines):
    """Scopes below the design with their variables, each as (name, code, width)."""
    scopes = {}
    stack = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            scopes.setdefault(tuple(stack), [])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            scopes.setdefault(tuple(stack), []).append((words[4], words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            break
    design = next(path for path in scopes if path[-1] == "dut")
    return {path[len(design):]: variables for path, variables in scopes.items() if path[:len(design)] == design}


def dotted(scope, name=None):
    return ".".join(list(scope) + ([name] if name else []))


def design_registers(modules, scopes, top):
    """Hierarchical names of every register variable, with any register left unresolved."""
    known = set(modules)
    found = set()
    missing = []

    def walk(root, module, scope, labels, spans):
        spans.setdefault(labels, []).append(scope)
        children = instances(modules[module], known | {"fakeram_256x64", "ICGx1_ASAP7_75t_R"})
        for path in scopes:
            if len(path) != len(scope) + 1 or path[:len(scope)] != scope:
                continue
            name = base(path[-1])
            if name in children:
                if children[name] in modules:
                    walk(path, children[name], path, (), {})
            else:
                walk(root, module, path, labels + (name,), spans)
        if scope == root:
            for context, name in module_registers(modules[module]):
                for place in spans.get(context, []):
                    for depth in range(len(place), len(root) - 1, -1):
                        owner = place[:depth]
                        words = [var for var, _, _ in scopes.get(owner, []) if base(var) == name]
                        if words:
                            found.update(dotted(owner, word) for word in words)
                            break
                    else:
                        missing.append(dotted(place, name))

    walk((), top, (), (), {})
    return sorted(found), missing


def select(args):
    modules = read_rtl(args.rtl)
    scopes = read_header(open(args.header))
    registers, missing = design_registers(modules, scopes, args.top)
    widths = {dotted(scope, name): width for scope, variables in scopes.items() for name, _, width in variables}
    for name in missing:
        print(f"register {name} is not in the trace")
    lines = [f"module {DUMP_TOP};", f"  lca_tb {BENCH}();", "  string path;", "",
             "  initial begin",
             '    if (!$value$plusargs("lockstep_vcd=%s", path))',
             '      path = "lockstep.vcd";',
             "    $dumpfile(path);",
             f"    $dumpvars(1, {BENCH}.dut.clk);"]
    lines += [f"    $dumpvars(1, {BENCH}.dut.{name});" for name in registers]
    lines += ["  end", "endmodule", ""]
    Path(args.dump).write_text("\n".join(lines))
    print(f"{len(registers)} registers, {sum(widths[name] for name in registers)} bits, in {args.rtl}")
    return 1 if missing or not registers else 0


class Trace:
    """A register trace read one rising edge of clk at a time."""

    def __init__(self, path):
        self.file = open(path)
        header = []
        for line in self.file:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        self.names = {}
        self.widths = {}
        for scope, variables in read_header(header).items():
            for name, code, width in variables:
                self.names.setdefault(code, []).append(dotted(scope, name))
                self.widths[code] = width
        self.clock = next(code for code, names in self.names.items() if "clk" in names)
        self.values = {code: "x" * width for code, width in self.widths.items()}
        self.changed = set()
        self.time = 0

    def registers(self):
        return {name: code for code, names in self.names.items() for name in names if name != "clk"}

    def edges(self):
        """Time of each rising edge of clk, once every change of that time is read."""
        rising = False
        values = self.values
        widths = self.widths
        changed = self.changed
        clock = self.clock
        for line in self.file:
            kind = line[0]
            if kind == "b":
                value, code = line[1:].split()
                width = widths[code]
                if len(value) < width:
                    value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                values[code] = value
                changed.add(code)
            elif kind == "#":
                if rising:
                    yield self.time
                    changed.clear()
                    rising = False
                self.time = int(line[1:])
            elif kind in "01xz":
                code = line[1:].rstrip()
                if code == clock and kind == "1" and values[code] != "1":
                    rising = True
                values[code] = kind
                changed.add(code)
        if rising:
            yield self.time


def pair_registers(golden, candidate):
    """Each register of release 2.1 with the bits of release 2.0 that it holds, and the names left unpaired."""
    golden_registers = golden.registers()
    candidate_registers = candidate.registers()
    pairs = []
    unpaired = []
    covered = {name: [] for name in golden_registers}
    for name, code in sorted(candidate_registers.items()):
        target, low = name, 0
        for pattern, rename in RENAMES:
            match = re.fullmatch(pattern, name)
            if match:
                target, low = rename(match)
                break
        width = candidate.widths[code]
        if target not in golden_registers or low + width > golden.widths[golden_registers[target]]:
            unpaired.append(("2.1", name))
            continue
        pairs.append((golden_registers[target], low, width, code, target, name))
        covered[target].append((low, width))
    for name, code in sorted(golden_registers.items()):
        bits = sorted(covered[name])
        place = 0
        for low, width in bits:
            if low != place:
                break
            place += width
        if place != golden.widths[code] or not bits:
            unpaired.append(("2.0", name))
    return pairs, unpaired, golden_registers, candidate_registers


def show(value):
    if set(value) <= {"0", "1"}:
        return f"{int(value, 2):#x}"
    return value


def compare(args):
    golden = Trace(args.golden)
    candidate = Trace(args.candidate)
    pairs, unpaired, golden_registers, candidate_registers = pair_registers(golden, candidate)
    failures = []
    for release, name in unpaired:
        reason = next((why for pattern, why in UNPAIRED.items() if re.fullmatch(pattern, name)), None)
        if reason:
            print(f"unpaired {release} register {name}: {reason}")
        else:
            failures.append(f"release {release} register {name} has no partner")

    # LOCKSTEP
    by_golden = {}
    by_candidate = {}
    for index, (golden_code, _, _, candidate_code, _, _) in enumerate(pairs):
        by_golden.setdefault(golden_code, []).append(index)
        by_candidate.setdefault(candidate_code, []).append(index)
    slices = [(golden.widths[code] - low - width, golden.widths[code] - low) for code, low, width, _, _, _ in pairs]
    full = [(1 << width) - 1 for _, _, width, _, _, _ in pairs]
    started = [0] * len(pairs)  # bits at which release 2.0 has been known
    wrong = set()
    shown = []
    wrong_cycles = 0
    wrong_registers = set()
    cycles = 0
    golden_values = golden.values
    candidate_values = candidate.values
    candidate_edges = candidate.edges()
    for time in golden.edges():
        other = next(candidate_edges, None)
        if other != time:
            failures.append(f"clk edge {cycles + 1} at {time} ps in release 2.0 and {other} ps in release 2.1")
            break
        cycles += 1
        dirty = set()
        for code in golden.changed:
            dirty.update(by_golden.get(code, ()))
        for code in candidate.changed:
            dirty.update(by_candidate.get(code, ()))
        for index in dirty:
            golden_code, low, width, candidate_code, target, name = pairs[index]
            start, stop = slices[index]
            value = golden_values[golden_code][start:stop]
            theirs = candidate_values[candidate_code]
            if started[index] != full[index]:
                started[index] |= sum(1 << (width - 1 - bit) for bit, char in enumerate(value) if char in "01")
            if value == theirs:
                wrong.discard(index)
                continue
            differ = sum(1 << (width - 1 - bit) for bit in range(width) if value[bit] != theirs[bit])
            if not differ & started[index]:
                wrong.discard(index)
                continue
            wrong.add(index)
            if name not in wrong_registers and len(shown) < MISMATCHES_SHOWN:
                part = f"{target}[{low + width - 1}:{low}]" if stop - start != len(golden_values[golden_code]) else target
                shown.append(f"cycle {cycles} ({time / 1000:.3f} ns): {name} is {show(theirs)}, "
                             f"release 2.0 {part} is {show(value)}")
            wrong_registers.add(name)
        wrong_cycles += len(wrong)
    if next(candidate_edges, None) is not None:
        failures.append(f"release 2.1 runs past the {cycles} clk edges of release 2.0")

    # REPORT
    golden_bits = sum(golden.widths[code] for code in golden_registers.values())
    candidate_bits = sum(candidate.widths[code] for code in candidate_registers.values())
    compared = sum(width for _, _, width, _, _, _ in pairs)
    print(f"release 2.0: {len(golden_registers)} registers, {golden_bits} bits")
    print(f"release 2.1: {len(candidate_registers)} registers, {candidate_bits} bits")
    unknown = sum(width - bin(known).count("1") for (_, _, width, _, _, _), known in zip(pairs, started))
    print(f"compared: {len(golden_registers)} registers as {len(pairs)} pairs, {compared} bits, {cycles} cycles of clk, "
          f"{unknown} bits never known in release 2.0")
    if wrong_registers:
        failures.append(f"{len(wrong_registers)} registers differ, {wrong_cycles} register cycles in all")
    for line in shown:
        print(line)
    for line in failures:
        print(f"ERROR {line}")
    print("LOCKSTEP FAIL" if failures else "LOCKSTEP PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("rtl")
    chooser.add_argument("header")
    chooser.add_argument("dump")
    chooser.add_argument("--top", default="lca")
    checker = commands.add_parser("compare")
    checker.add_argument("golden")
    checker.add_argument("candidate")
    args = parser.parse_args()
    return select(args) if args.command == "select" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
