#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

# ============================================================================
# Netlist reader
# ============================================================================
TOKEN = re.compile(r"""
    \\\S+                      # escaped identifier
  | [A-Za-z_][A-Za-z0-9_$]*    # identifier
  | \d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+
  | \d+
  | //[^\n]*
  | /\*.*?\*/
  | \S
""", re.VERBOSE | re.DOTALL)

BUFFER     = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER   = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP  = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
LATCH      = re.compile(r"^(DHL|DLL|ICG)")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Reader:
    def __init__(self, path):
        self.tokens = list(tokens_of(path))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # one net reference as a list of bit names, most significant first
    def reference(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'", 1)
            digits = value.lstrip("sS")[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
            number = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{token}[{bit}]" for bit in span(msb, lsb)]
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in module.ranges and module.ranges[token] is not None:
            return [f"{token}[{bit}]" for bit in span(*module.ranges[token])]
        return [token]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path, modules):
    reader = Reader(path)
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.skip_statement()
        while True:
            token = reader.peek()
            if token == "endmodule":
                reader.take()
                break
            if token in ("input", "output", "inout", "wire"):
                reader.take()
                bus = reader.range()
                while True:
                    name = reader.take()
                    if token != "wire":
                        module.directions[name] = token
                    module.ranges[name] = bus
                    if reader.take() == ";":
                        break
            elif token == "assign":
                reader.take()
                left = reader.reference(module)
                reader.take("=")
                right = reader.reference(module)
                reader.take(";")
                module.assigns.extend(zip(left, right))
            else:
                master = reader.take()
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = [] if reader.peek() == ")" else reader.reference(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module


def cell_outputs(path):
    outputs = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                current = outputs.setdefault(found.group(1), set())
                continue
            found = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if found and current is not None:
                current.update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


# ============================================================================
# Chain tracing
# ============================================================================
class Broken(Exception):
    pass


# escaped names keep their backslash, so they never match a port bit
def port_of(bit):
    return bit.split("[")[0]


def port_bits(module, port):
    bus = module.ranges.get(port)
    return [port] if bus is None else [f"{port}[{bit}]" for bit in span(*bus)]


def drivers_of(module, modules, outputs):
    drivers = {}
    for master, name, pins in module.instances:
        if master in modules:
            child = modules[master]
            for pin, bits in pins.items():
                if child.directions.get(pin) != "output":
                    continue
                for child_bit, bit in zip(port_bits(child, pin), bits):
                    drivers.setdefault(bit, []).append(("instance", master, name, child_bit, pins))
        else:
            for pin in outputs.get(master, ()):
                for bit in pins.get(pin, []):
                    drivers.setdefault(bit, []).append(("cell", master, name, pin, pins))
    for left, right in module.assigns:
        drivers.setdefault(left, []).append(("assign", right))
    return drivers


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}

    def driver_map(self, name):
        if name not in self.drivers:
            self.drivers[name] = drivers_of(self.modules[name], self.modules, self.outputs)
        return self.drivers[name]

    # Walks back from an output bit of a module to the input bit that feeds
    # it, through buffers, inverters, scan flops (QN from SI) and instances
    def back(self, module_name, bit, prefix=""):
        module = self.modules[module_name]
        drivers = self.driver_map(module_name)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise Broken(f"loop at {prefix}{bit}")
            seen.add(bit)
            if module.directions.get(port_of(bit)) == "input":
                return bit, flops, inversions
            found = drivers.get(bit, [])
            if len(found) != 1:
                raise Broken(f"{prefix}{bit} has {len(found)} drivers")
            driver = found[0]
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("1'b"):
                    raise Broken(f"tied to {bit} in {module_name}")
                continue
            kind, master, name, pin, pins = driver
            if kind == "instance":
                child = self.modules[master]
                entry, child_flops, child_inversions = self.back(master, pin, f"{prefix}{name}/")
                flops.extend(child_flops)
                inversions += child_inversions
                entry_port = port_of(entry)
                bit = dict(zip(port_bits(child, entry_port), pins.get(entry_port, []))).get(entry)
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops.append(prefix + name)
                inversions += 1
                bit = pins["SI"][0] if pins.get("SI") else None
            elif BUFFER.match(master) and pin == "Y":
                bit = pins["A"][0] if pins.get("A") else None
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                bit = pins["A"][0] if pins.get("A") else None
            else:
                raise Broken(f"{prefix}{name} ({master}) drives the path from its {pin}")
            if bit is None:
                raise Broken(f"{prefix}{name} has an open input")
            if bit.startswith("1'b"):
                raise Broken(f"{prefix}{name} has its input tied to {bit}")

    def count_flops(self, module_name):
        total = 0
        for master, _, _ in self.modules[module_name].instances:
            if master in self.modules:
                total += self.count_flops(master)
            elif SCAN_FLOP.match(master):
                total += 1
        return total


# ============================================================================
# Cells off the chains
# ============================================================================
def read_reasons(path):
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise RuntimeError(f"{path} line {number}: no instance pattern, cell pattern and reason")
            reasons.append((fields[0], fields[1], fields[2].strip()))
    return reasons


def sequential_cells(modules, module_name, prefix="", recurse=True):
    cells = []
    for master, name, _ in modules[module_name].instances:
        if master in modules:
            if recurse:
                cells.extend(sequential_cells(modules, master, f"{prefix}{name}/"))
        elif SEQUENTIAL.match(master):
            cells.append((prefix + name, master))
    return cells


def reason_for(name, master, reasons):
    for instance_pattern, cell_pattern, reason in reasons:
        if fnmatch.fnmatchcase(name, instance_pattern) and fnmatch.fnmatchcase(master, cell_pattern):
            return reason
    return None


# One row a scope: the level's own cells, and at a level with partitions
# every cell below it as well. Returns the report's lines and the number of
# cells off the chains that no reason covers.
def list_off_chain(args, modules, chained_flops):
    reasons = read_reasons(args.reasons)
    on_chains = set(chained_flops)
    scopes = [("own", sequential_cells(modules, args.level, recurse=False))]
    if any(master in modules for master, _, _ in modules[args.level].instances):
        scopes.append(("flat", sequential_cells(modules, args.level)))

    lines = [f"Scan flops and cells off the chains, {args.level}",
             f"Generated by scripts/scan_shift.py from {' '.join(args.netlists)} and {args.reasons}",
             "",
             f"{'Scope':<6} {'Flip-flops':>10} {'Latches':>8} {'On chains':>10} {'Off chain':>10}  "
             f"{'Of flip-flops':>14} {'Of all cells':>13}",
             "-" * 76]
    for scope, cells in scopes:
        latches = sum(1 for _, master in cells if LATCH.match(master))
        flops = len(cells) - latches
        chained = sum(1 for name, _ in cells if name in on_chains)
        off = [(name, master) for name, master in cells if name not in on_chains]
        lines.append(f"{scope:<6} {flops:>10} {latches:>8} {chained:>10} {len(off):>10}  "
                     f"{100.0 * chained / max(flops, 1):>13.2f}% {100.0 * chained / max(len(cells), 1):>12.2f}%")
        print(f"SCAN LIST {args.level} {scope}: {flops} flip-flops and {latches} latches, {chained} on chains "
              f"({100.0 * chained / max(flops, 1):.2f}% of the flip-flops), {len(off)} off chain")

    # The last scope is the widest, and its cells are listed.
    by_reason = {}
    rows = []
    unknown = 0
    for name, master in off:
        plain = name.replace("\\", "")
        reason = reason_for(plain, master, reasons)
        if reason is None:
            unknown += 1
            reason = "NO KNOWN REASON"
            print(f"SCAN FAIL {args.level} {plain} ({master}) is on no chain, with no known reason")
        by_reason[(reason, master)] = by_reason.get((reason, master), 0) + 1
        rows.append(f"{plain:<64} {master:<22} {reason}")

    lines += ["", "Cells off the chains by reason", f"{'Count':>6}  {'Cell':<22} Reason", "-" * 76]
    lines += [f"{count:>6}  {master:<22} {reason}" for (reason, master), count in sorted(by_reason.items())]
    lines += ["", "Cells off the chains", f"{'Instance':<64} {'Cell':<22} Reason", "-" * 120]
    lines += sorted(rows)
    return lines, unknown


# ============================================================================
# Stimulus
# ============================================================================
# Every chain gets a marker between runs of zeros, the 0011 0101 pattern,
# then its own index and its complement, so a chain fed from another one
# shows up even at the same length.
def window_of(chain):
    bits = [0] * 16 + [1] + [0] * 16 + [0, 0, 1, 1, 0, 1, 0, 1] * 4
    bits += [(chain >> bit) & 1 for bit in reversed(range(8))]
    bits += [1 - ((chain >> bit) & 1) for bit in reversed(range(8))]
    return bits + [0] * 16


def write_stimulus(path, chains, cycles):
    windows = [window_of(chain) for chain in range(chains)]
    digits = (chains + 3) // 4
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain in range(chains):
                if cycle < len(windows[chain]) and windows[chain][cycle]:
                    word |= 1 << chain
            handle.write(f"{word:0{digits}x}\n")


def read_response(path, chains):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                rows.append(line.lower().replace("z", "x").rjust(chains, "x"))
    return ["".join(row[chains - 1 - chain] for row in rows) for chain in range(chains)]


def matches_in(stream, chains):
    found = []
    for source in range(chains):
        window = "".join(str(bit) for bit in window_of(source))
        for inverted, text in ((False, window), (True, window.translate(str.maketrans("01", "10")))):
            start = stream.find(text)
            while start >= 0:
                found.append((source, start, inverted))
                start = stream.find(text, start + 1)
    return found


# ============================================================================
# Simulation
# ============================================================================
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise RuntimeError(f"{command[0]} stopped with status {result.returncode}, see {log}")


def simulate(args, top, chains, cycles, out):
    stimulus = os.path.join(out, "stimulus.hex")
    response = os.path.join(out, "response.txt")
    write_stimulus(stimulus, chains, cycles)
    if os.path.exists(response):
        os.remove(response)
    defines = [f"SCAN_DUT={args.level}", f"SCAN_CHAINS={chains}", f"SCAN_CYCLES={cycles}",
               f'SCAN_STIMULUS="{os.path.abspath(stimulus)}"', f'SCAN_RESPONSE="{os.path.abspath(response)}"']
    if top.directions.get("ring_clk") == "input":
        defines.append("SCAN_RING_CLOCK")
    sources = [os.path.abspath(path) for path in args.library + args.netlists + [args.testbench]]

    if args.simulator == "verilator":
        # The generated C++ is large and runs for a few microseconds of
        # simulated time, so it is compiled without optimization.
        build = os.path.join(out, "obj")
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
             "--top-module", "scan_tb", "--Mdir", build, "-o", "scan_tb",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
            + [f"+define+{define}" for define in defines] + sources,
            os.path.join(out, "build.log"))
        run([os.path.join(build, "scan_tb")], os.path.join(out, "run.log"))
    else:
        image = os.path.join(out, "scan_tb.vvp")
        run(["iverilog", "-g2012", "-s", "scan_tb", "-o", image]
            + [f"-D{define}" for define in defines] + sources,
            os.path.join(out, "build.log"))
        run(["vvp", "-n", image], os.path.join(out, "run.log"))
    if not os.path.exists(response):
        raise RuntimeError(f"the simulation wrote no {response}")
    streams = read_response(response, chains)
    if len(streams[0]) != cycles:
        raise RuntimeError(f"{response} holds {len(streams[0])} of {cycles} cycles")
    return streams


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="icarus")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # ---------------------------------------------------------------- trace
    start = time.time()
    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    outputs = {}
    for path in args.library:
        outputs.update(cell_outputs(path))
    if args.level not in modules:
        print(f"SCAN FAIL {args.level}: no such module in {' '.join(args.netlists)}")
        return 1
    top = modules[args.level]
    tracer = Tracer(modules, outputs)
    chains = len(port_bits(top, "scan_out")) if "scan_out" in top.directions else 0
    if chains == 0:
        print(f"SCAN FAIL {args.level}: no scan_out port")
        return 1

    traces = {}
    for chain in range(chains):
        try:
            entry, flops, inversions = tracer.back(args.level, f"scan_out[{chain}]")
            if entry != f"scan_in[{chain}]":
                raise Broken(f"reaches {entry} after {len(flops)} flops")
            traces[chain] = (flops, inversions)
        except Broken as fault:
            traces[chain] = str(fault)
    total_flops = tracer.count_flops(args.level)
    print(f"traced {chains} chains in {time.time() - start:.1f} s")

    # ---------------------------------------------------------------- listing
    chained_flops = [flop for trace in traces.values() if isinstance(trace, tuple) for flop in trace[0]]
    listing, unknown = list_off_chain(args, modules, chained_flops)
    with open(os.path.join(args.out, "off_chain.rpt"), "w") as handle:
        handle.write("\n".join(listing) + "\n")

    # ---------------------------------------------------------------- shift
    start = time.time()
    # A broken chain is given room up to the specification's limit of 400.
    lengths = [len(trace[0]) for trace in traces.values() if isinstance(trace, tuple)]
    if len(lengths) < chains:
        lengths.append(400)
    cycles = len(window_of(0)) + max(lengths) + 32
    streams = simulate(args, top, chains, cycles, args.out)
    print(f"simulated {cycles} shift cycles with {args.simulator} in {time.time() - start:.1f} s")

    # ---------------------------------------------------------------- check
    failures = 0
    on_chains = []
    for chain in range(chains):
        trace = traces[chain]
        if isinstance(trace, tuple):
            on_chains.extend(trace[0])
            traced = f"traced {len(trace[0])} flops {'inverting' if trace[1] % 2 else 'true'}"
        else:
            traced = f"trace broken: {trace}"
        found = matches_in(streams[chain], chains)
        if len(found) == 1:
            source, latency, inverted = found[0]
            shifted = f"shifts scan_in[{source}] in {latency} cycles {'inverting' if inverted else 'true'}"
        else:
            shifted = f"pattern seen {len(found)} times" if found else "pattern never seen"

        good = (isinstance(trace, tuple) and len(found) == 1 and found[0][0] == chain
                and found[0][1] == len(trace[0]) and found[0][2] == bool(trace[1] % 2))
        failures += not good
        print(f"SCAN {'PASS' if good else 'FAIL'} {args.level} chain {chain:3d}  {traced}, {shifted}")

    if unknown:
        failures += 1
        print(f"SCAN FAIL {args.level} {unknown} cells are on no chain, with no known reason")
    shared = len(on_chains) - len(set(on_chains))
    if shared:
        failures += 1
        print(f"SCAN FAIL {args.level} {shared} flops are on two chains")
    if len(on_chains) != total_flops:
        failures += 1
        print(f"SCAN FAIL {args.level} chains hold {len(on_chains)} of {total_flops} scan flops")
    longest = max(len(trace[0]) if isinstance(trace, tuple) else 0 for trace in traces.values())
    print(f"SCAN {'PASS' if failures == 0 else 'FAIL'} {args.level}: {chains} chains, "
          f"{len(on_chains)} of {total_flops} scan flops, longest {longest}, {failures} failures")
    return 1 if failures else 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, SyntaxError, OSError, subprocess.TimeoutExpired) as fault:
        print(f"SCAN FAIL {fault}")
        sys.exit(1)
