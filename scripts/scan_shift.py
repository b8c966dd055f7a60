#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

PATTERN_BITS = 256              # checked bits a chain, beyond its fill
PHASE = 5                       # ns, half the tester clock period (100 MHz)
CELL_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unreadable(Exception):
    pass


def kit_path(*parts):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Unreadable("FLOW_HOME is not set")
    return os.path.join(home, "platforms", "asap7", *parts)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


# CHAIN LIST
def read_chains(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no chain list {path}")
    chains = []
    header = re.compile(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$")
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = header.match(line)
        if match:
            chains.append({"index": int(match[1]), "clock": match[2], "in": match[3], "out": match[4],
                           "length": int(match[5]), "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(plain(line))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


# NETLIST
def split_connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                raise Unreadable(f"unbalanced pin list near '{text[:60]}'")
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins[match[1]] = plain(text[match.end():position - 1])
    return pins


def read_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            modules[match[1]] = parse_module(match[1], match[3])
        if not re.search(r"\bmodule\b", text):
            raise Unreadable(f"{path}: no module")
    return modules


def parse_module(name, body):
    ports = {}
    instances = {}
    aliases = []
    declaration = re.compile(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            if match[1] != "wire":
                width = abs(int(match[3]) - int(match[4])) + 1 if match[2] else 1
                for port in match[5].split(","):
                    ports[plain(port)] = (match[1], width)
            continue
        if statement.startswith("assign "):
            left, _, right = statement[7:].partition("=")
            aliases.append((plain(left), plain(right)))
            continue
        match = instance.match(statement)
        if match:
            instances[plain(match[2])] = (match[1], split_connections(match[3]))
            continue
        raise Unreadable(f"module {name}: unparsed statement '{statement[:80]}'")
    return {"ports": ports, "instances": instances, "aliases": aliases}


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise Unreadable(f"no module {requested} in the netlist")
        return requested
    used = {cell for module in modules.values() for cell, _ in module["instances"].values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"cannot tell the top module among {tops}")
    return tops[0]


# STRUCTURE
# The list's order is checked pin by pin as well, so that a break can be placed.
def follow_chain(chain, module):
    roots = {}

    def root(net):
        while roots.get(net, net) != net:
            net = roots[net]
        return net

    for left, right in module["aliases"]:
        roots[root(left)] = root(right)

    # Hold buffers and lockup latches may stand between two flops of a chain.
    passing = {}
    for name, (cell, pins) in module["instances"].items():
        if re.match(r"(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            passing[root(pins["Y"])] = pins["A"]
        elif cell.startswith("DLL") and "D" in pins and "Q" in pins:
            passing[root(pins["Q"])] = pins["D"]

    problems = []
    previous = chain["in"]
    for flop in chain["flops"]:
        if flop not in module["instances"]:
            problems.append(f"{flop} is not in the netlist")
            return problems
        cell, pins = module["instances"][flop]
        if not cell.startswith("SDFH") or "SI" not in pins or "QN" not in pins:
            problems.append(f"{flop} is a {cell}, not a connected SDFH")
            return problems
        source = root(pins["SI"])
        while source != root(previous) and source in passing:
            source = root(passing[source])
        if source != root(previous):
            problems.append(f"{flop}.SI is on {pins['SI']}, not on {previous}")
        previous = pins["QN"]
    return problems


# HARDENED BLOCKS
# A chain of a block's instance keeps the block's length, and is named by the top's port bits.
def bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(net) for net in text.strip("{}").split(",")]
    return [plain(text)]


# A block's scan pin reaches its top-level port through the top's port and hold buffers.
def to_port(module, net, forward):
    drivers, loads = {}, {}
    for instance, (cell, pins) in module["instances"].items():
        if cell.startswith("BUF") and "A" in pins and "Y" in pins:
            drivers[plain(pins["Y"])] = plain(pins["A"])
            loads.setdefault(plain(pins["A"]), []).append(plain(pins["Y"]))
    for _ in range(64):
        base, bit = port_bits(net) if re.match(r"\w+(\[\d+\])?$", net) else (None, None)
        if base in module["ports"]:
            return net
        if forward:
            following = loads.get(net, [])
            if len(following) != 1:
                break
            net = following[0]
        else:
            if net not in drivers:
                break
            net = drivers[net]
    raise Unreadable(f"net {net} reaches no top-level port through buffers")


def block_chains(module, name, chains):
    derived = []
    instances = [(instance, pins) for instance, (cell, pins) in sorted(module["instances"].items()) if cell == name]
    if not instances:
        raise Unreadable(f"no instance of {name} in the top")
    for instance, pins in instances:
        if "scan_in" not in pins or "scan_out" not in pins:
            raise Unreadable(f"{instance} has no scan ports connected")
        inputs = bus(pins["scan_in"])[::-1]
        outputs = bus(pins["scan_out"])[::-1]
        for chain in chains:
            bit = port_bits(chain["in"])[1] or 0
            if bit >= len(inputs) or bit >= len(outputs):
                raise Unreadable(f"{instance} has no scan bit {bit}")
            scan_in = to_port(module, inputs[bit], forward=False)
            scan_out = to_port(module, outputs[bit], forward=True)
            derived.append({"index": port_bits(scan_in)[1], "clock": chain["clock"], "in": scan_in,
                            "out": scan_out, "length": chain["length"], "flops": [], "block": instance})
    return derived


# CELL MODELS
def write_models(modules, top, work):
    used = set()
    unconnected = {}
    for module in modules.values():
        for cell, pins in module["instances"].values():
            used.add(cell)
            unconnected[cell] = unconnected.get(cell, True) and not pins
    used -= set(modules)

    vts = sorted({match[1] for cell in used for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    libraries = []
    for vt in vts:
        if vt not in VT_NAMES:
            raise Unreadable(f"unknown threshold voltage suffix {vt}")
        for group in CELL_GROUPS:
            found = glob.glob(kit_path("lib", "NLDM", f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise Unreadable(f"kit Liberty for {group} {vt}: {found}")
            libraries += found
    library_models = os.path.join(work, "cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {library_models}"],
                            capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
    defined = set(re.findall(r"^module (\S+)\(", open(library_models).read(), re.M))

    # The Liberty's clock gates are state tables, which read_liberty leaves out. Each gate is
    # written here as a latch on the low phase, the same function as the project's own model.
    extra = []
    sources = [library_models]
    for cell in sorted(used - defined):
        macro = [path for path in (os.path.join(PROJECT, "rtl", "macros", f"{cell}.sv"), kit_path("verilog", f"{cell}.v"))
                 if os.path.isfile(path)]
        if cell.startswith("ICG"):
            extra.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  reg enable_latched;\n"
                         f"  always @(CLK or ENA or SE)\n"
                         f"    if (!CLK)\n"
                         f"      enable_latched = ENA | SE;\n"
                         f"  assign GCLK = CLK & enable_latched;\n"
                         f"endmodule\n")
        elif macro:
            sources.append(macro[0])
        elif unconnected[cell]:
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise Unreadable(f"no model for cell {cell}")
    if extra:
        path = os.path.join(work, "extra_cells.v")
        with open(path, "w") as handle:
            handle.write("\n".join(extra))
        sources.append(path)
    return sources


# BENCH
def port_bits(reference):
    match = re.match(r"(\w+)(\[(\d+)\])?$", reference)
    if not match:
        raise Unreadable(f"unreadable port {reference}")
    return match[1], int(match[3]) if match[2] else None


def write_bench(module, top, chains, cycles, work):
    ports = module["ports"]
    clocks = {chain["clock"] for chain in chains}
    scan_in = {port_bits(chain["in"])[0] for chain in chains}
    scan_out = {port_bits(chain["out"])[0] for chain in chains}
    for name in clocks | scan_in | scan_out | {"scan_en", "scan_mode"}:
        if name not in ports:
            raise Unreadable(f"{top} has no port {name}")
    if len(scan_in) != 1 or len(scan_out) != 1:
        raise Unreadable("chains use more than one scan input or output bus")
    scan_in, scan_out = scan_in.pop(), scan_out.pop()
    in_width = max(ports[scan_in][1], 1)
    out_width = max(ports[scan_out][1], 1)

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            value = "scan_out" if name == scan_out else ""
        elif name in clocks:
            value = "clock"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif name == scan_in:
            value = "scan_in"
        elif name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")

    bench = os.path.join(work, "scan_bench.sv")
    with open(bench, "w") as handle:
        handle.write(f"""module scan_bench;
  logic clock = 1'b0;
  logic [{in_width - 1}:0] scan_in;
  wire [{out_width - 1}:0] scan_out;
  logic [{in_width - 1}:0] pattern [0:{cycles - 1}];
  int trace;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // Inputs change after the falling edge, outputs are sampled before the rising one.
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{PHASE};
      $fwrite(trace, "%b\\n", scan_out);
      clock = 1'b1;
      #{PHASE};
      clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")
    return bench, scan_in, in_width, scan_out, out_width


# COMPARISON
# out[t] must equal in[t - L], inverted when L is odd, for every cycle after the fill.
def find_delay(sent, seen, cycles, expected):
    def matches(delay):
        window = cycles - delay
        mask = (1 << window) - 1
        inverted = sent ^ mask if delay % 2 else sent
        return ((seen >> delay) ^ inverted) & mask == 0

    if matches(expected):
        return expected
    for delay in range(0, cycles - PATTERN_BITS + 1):
        if matches(delay):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("chains")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="a hardened block's chain list, for the chains that run through its instances")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()

    chains = read_chains(arguments.chains)
    modules = read_netlist(arguments.netlists)
    top = top_module(modules, arguments.top)
    module = modules[top]
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        chains += block_chains(module, name, read_chains(path))
    chains.sort(key=lambda chain: chain["index"])
    work = arguments.work or os.path.join("build", "checks", "scan_shift",
                                          os.path.basename(os.path.dirname(os.path.abspath(arguments.netlists[0]))))
    os.makedirs(work, exist_ok=True)
    print(f"netlist {', '.join(arguments.netlists)}, top {top}, {len(module['instances'])} instances, "
          f"{len(chains)} chains")

    missing = [chain["index"] for chain in chains
               if any(module["ports"].get(port_bits(chain[end])[0], ("", 0))[1] <= (port_bits(chain[end])[1] or 0)
                      for end in ("in", "out"))]
    if missing:
        print(f"SCAN SHIFT FAIL: chains {missing} have no scan port bits in {top}")
        return 1

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + PATTERN_BITS + 64
    sources = write_models(modules, top, work)
    bench, scan_in, in_width, scan_out, out_width = write_bench(module, top, chains, cycles, work)

    # PATTERN
    # Each chain gets a sequence of its own, so that crossed chains show up.
    sent = {}
    for chain in chains:
        generator = random.Random(1000 + chain["index"])
        sent[chain["index"]] = generator.getrandbits(cycles)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            word = 0
            for chain in chains:
                bit = port_bits(chain["in"])[1] or 0
                word |= (sent[chain["index"]] >> cycle & 1) << bit
            handle.write(format(word, f"0{in_width}b") + "\n")

    # SIMULATION
    netlists = [os.path.abspath(path) for path in arguments.netlists]
    command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--top-module", "scan_bench",
               "-j", str(arguments.threads), "--Mdir", "obj", "-o", "scan_bench",
               os.path.abspath(bench), *[os.path.abspath(path) for path in sources], *netlists]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        raise Unreadable(f"verilator failed, see {work}/build.log: {result.stderr.strip()[-400:]}")
    built = time.time()

    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    result = subprocess.run([os.path.join("obj", "scan_bench")], cwd=work, capture_output=True, text=True,
                            timeout=3600)
    if result.returncode:
        raise Unreadable(f"simulation failed: {result.stderr.strip()[-400:]}")
    lines = open(trace).read().split()
    if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{out_width}}}", line) for line in lines):
        raise Unreadable(f"trace has {len(lines)} readable lines of {cycles}, or unknown bits")
    simulated = time.time()

    # RESULTS
    failures = 0
    listed = [port_bits(chain["in"])[1] or 0 for chain in chains]
    for bit in range(in_width):
        if listed.count(bit) != 1:
            print(f"FAIL {scan_in}[{bit}] starts {listed.count(bit)} listed chains")
            failures += 1
    members = {flop for chain in chains for flop in chain["flops"]}
    loose = sorted(name for name, (cell, _) in module["instances"].items()
                   if cell.startswith("SDF") and name not in members)
    if loose:
        print(f"FAIL {len(loose)} scan flops are in no listed chain, first {loose[0]}")
        failures += 1
    print(f"{'chain':>5} {'clock':<12} {'listed':>7} {'seen':>7}  result")
    for chain in chains:
        bit = port_bits(chain["out"])[1] or 0
        seen = sum((int(line[out_width - 1 - bit]) << cycle) for cycle, line in enumerate(lines))
        delay = find_delay(sent[chain["index"]], seen, cycles, chain["length"])
        problems = trace_problems = [] if "block" in chain else follow_chain(chain, module)
        if "block" not in chain and len(chain["flops"]) != chain["length"]:
            problems = [f"list names {len(chain['flops'])} flops"] + trace_problems
        if delay is None:
            problems = ["no delay reproduces the pattern (broken)"] + problems
        elif delay != chain["length"]:
            problems = [f"pattern arrives after {delay} cycles"] + problems
        verdict = "pass" if not problems else "FAIL " + "; ".join(problems[:3])
        failures += bool(problems)
        if "block" in chain:
            verdict += f" (through {chain['block']})"
        print(f"{chain['index']:>5} {chain['clock']:<12} {chain['length']:>7} "
              f"{'-' if delay is None else delay:>7}  {verdict}")

    print(f"{cycles} shift cycles, build {built - start:.0f} s, simulation {simulated - built:.1f} s")
    print(f"SCAN SHIFT {'PASS' if not failures else 'FAIL'}: {len(chains) - failures} of {len(chains)} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}")
        sys.exit(2)
