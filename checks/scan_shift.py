#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# typical-corner Liberty files of one threshold voltage, named as in the platform's config.mk
LIBERTY = (
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
)
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_(L|R|SL)$")
ICG_MASTER = "ICGx1_ASAP7_75t_R"
ICG_MODEL = os.path.join(ROOT, "tb", "models", f"{ICG_MASTER}.v")
MEMORY_MODELS = os.path.join(ROOT, "rtl", "models")

SLICE = "otoro_slice"
TOP = "otoro_cgra"
SLICE_INSTANCE = re.compile(r"^u_slice_(\d+)$")
CLOCK_PORTS = ("clk", "axil_clk")
SCAN_PORTS = ("scan_in", "scan_out", "scan_en", "test_mode")

THREADS = 4
TIMEOUT_NETLIST = 600  # s
TIMEOUT_MODELS = 300
TIMEOUT_BUILD = 1800
TIMEOUT_RUN = 600
MARGIN = 256  # clocks beyond twice the longest chain
MIN_SAMPLES = 64  # clocks of matching pattern before another length is reported
WINDOW = 32  # last clocks at which every flop is read, so that a misplaced flop shows with odds 2^-32

results = []


class CheckError(Exception):
    pass


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def normal(name):
    return name.strip().lstrip("\\").replace("\\", "")


def escape(token):
    return token + " " if token.startswith("\\") else token


def run(command, log, timeout, what):
    # A session of its own, so that a time-out also ends the compiler and make below verilator.
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"{what}: timed out after {timeout} s, see {log}") from None
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found") from None
    if status != 0:
        with open(log, errors="replace") as output:
            errors = [line.strip() for line in output if re.search(r"\berror\b", line, re.I)]
        raise CheckError(f"{what}: exit status {status}, see {log}"
                         + (f" ({errors[0][:200]})" if errors else ""))


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, width)
        self.instances = {}  # name -> (master, name as written, has connections)


PIECE = re.compile(r"\\\S+\s?|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|;|[^\\;/(]+|.", re.S)
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*|\\\S+)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*|\\\S+)\s*\((.*)\)$", re.S)
IGNORED = re.compile(r"^(wire|reg|assign|supply0|supply1|tri|wand|wor|parameter|localparam|defparam"
                     r"|integer|genvar)\b")


def statements(text):
    pieces = []
    for piece in PIECE.findall(text):
        if piece.startswith(("//", "/*", "(*")):
            continue
        if piece == ";":
            yield "".join(pieces).strip()
            pieces = []
        else:
            pieces.append(piece)
    yield "".join(pieces).strip()


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path, errors="replace") as text:
        content = re.sub(r"^\s*`.*$", "", text.read(), flags=re.M)
    modules = {}
    module = None
    for statement in statements(content):
        while re.match(r"^endmodule\b", statement):
            if module is None:
                raise CheckError(f"{path}: endmodule outside a module")
            modules[module.name] = module
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = re.match(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
        if header:
            if module is not None:
                raise CheckError(f"{path}: module {module.name} has no endmodule")
            module = Module(normal(header.group(1)))
            continue
        if module is None:
            raise CheckError(f"{path}: unparsed statement outside a module '{statement[:80]}'")
        declaration = PORT_DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for name in names.split(","):
                module.ports[normal(name)] = (direction, width)
            continue
        if IGNORED.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"{path}: unparsed statement in {module.name} '{statement[:80]}'")
        master, name, connections = instance.groups()
        module.instances[normal(name)] = (normal(master), name.strip(), bool(connections.strip()))
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


def write_netlist(database, out, name):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} not found")
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, f"{name}_netlist.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out, f"{name}_netlist.log"),
        TIMEOUT_NETLIST, f"netlist of {database}")
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


def load_level(level, netlist, kind):
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{kind} {netlist} holds no module {level} (it has {', '.join(sorted(modules)) or 'none'})")
    module = modules[level]
    for port in SCAN_PORTS + ("clk",):
        if port not in module.ports:
            raise CheckError(f"{level} in {netlist} has no port {port}")
    if module.ports["scan_in"][1] != module.ports["scan_out"][1]:
        raise CheckError(f"{level}: scan_in and scan_out differ in width")
    return module


# CHAIN LISTS

def read_chain_list(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            members = chains.setdefault(int(fields[0]), {})
            if int(fields[1]) in members:
                raise CheckError(f"{path}:{number}: chain {fields[0]} position {fields[1]} given twice")
            members[int(fields[1])] = normal(fields[2])
    if not chains:
        raise CheckError(f"chain list {path} names no flop")
    ordered = {}
    for port, members in sorted(chains.items()):
        gaps = sorted(set(range(len(members))) - set(members))
        if gaps:
            raise CheckError(f"{path}: chain {port} has no position {gaps[0]}")
        ordered[port] = [members[position] for position in range(len(members))]
    return ordered


class Chain:
    def __init__(self, port, label, flops):
        self.port = port
        self.label = label
        self.flops = flops  # (name shown, hierarchical reference or None)


# Each list belongs to the module that holds its first flop.
def assign_lists(owners, lists):
    assigned = {module.name: [] for module in owners}
    for path, chains in lists:
        first = chains[min(chains)][0]
        owner = next((module for module in owners if first in module.instances), None)
        if owner is None:
            report(False, f"chain list {path}",
                   f"its first flop {first} is in no netlist read ({', '.join(m.name for m in owners)})")
            continue
        assigned[owner.name].append((path, chains))
    return assigned


def check_lists(module, lists):
    listed = {}
    for path, chains in lists:
        missing, wrong, ports = [], [], []
        for port, members in chains.items():
            if port >= module.ports["scan_out"][1]:
                ports.append(port)
            for position, name in enumerate(members):
                if name not in module.instances:
                    missing.append(f"chain {port} position {position} {name}")
                elif not SCAN_FLOP.match(module.instances[name][0]):
                    wrong.append(f"{name} ({module.instances[name][0]})")
                listed.setdefault(name, []).append(f"chain {port} of {os.path.basename(path)}")
        detail = (f"{len(chains)} chains in {module.name}, "
                  + ", ".join(f"{port}: {len(members)}" for port, members in chains.items()) + " flops")
        if missing:
            detail += f"; {len(missing)} not in the netlist, first {missing[0]}"
        if wrong:
            detail += f"; {len(wrong)} not scan flops, first {wrong[0]}"
        if ports:
            detail += f"; chains {', '.join(map(str, ports))} beyond scan_out[{module.ports['scan_out'][1] - 1}:0]"
        report(not missing and not wrong and not ports, f"chain list {path}", detail)

    flops = [name for name, (master, _, _) in module.instances.items() if SCAN_FLOP.match(master)]
    absent = [name for name in flops if name not in listed]
    twice = [name for name, places in listed.items() if len(places) > 1]
    detail = f"{len(flops)} scan flops, {len(flops) - len(absent)} on a chain list"
    if absent:
        detail += f", {len(absent)} on none (first {absent[0]})"
    if twice:
        detail += f", {len(twice)} listed twice (first {twice[0]}: {', '.join(listed[twice[0]])})"
    report(not absent and not twice, f"scan flops of {module.name}", detail)


def probe(module, path, name):
    if name not in module.instances:
        return None
    return ".".join(["dut", *map(escape, path), escape(module.instances[name][1]), "QN"])


def expected_chains(level, top, slice_module, assigned):
    chains = {}

    def add(chain):
        if chain.port in chains:
            report(False, f"chain {chain.port}", f"given twice ({chains[chain.port].label}, {chain.label})")
        elif chain.port < top.ports["scan_out"][1]:
            chains[chain.port] = chain

    for _, lists in assigned[level]:
        for port, members in lists.items():
            add(Chain(port, f"{level} chain {port}", [(name, probe(top, [], name)) for name in members]))
    if slice_module is None:
        return chains

    slices = []
    for name, (master, token, _) in top.instances.items():
        if master == SLICE:
            index = SLICE_INSTANCE.match(name)
            if not index:
                raise CheckError(f"{SLICE} instance {name} is not named u_slice_<k>")
            slices.append((int(index.group(1)), token))
    if not slices:
        raise CheckError(f"{level} holds no {SLICE}")
    slice_width = slice_module.ports["scan_out"][1]
    for index, token in sorted(slices):
        for _, lists in assigned[SLICE]:
            for chain, members in lists.items():
                add(Chain(slice_width * index + chain, f"u_slice_{index} chain {chain}",
                          [(f"u_slice_{index}/{name}", probe(slice_module, [token], name)) for name in members]))
    return chains


# CELL MODELS

def write_models(modules, out):
    defined = {module.name for module in modules}
    masters = {}
    for module in modules:
        for master, _, connected in module.instances.values():
            masters[master] = masters.get(master, False) or connected
    masters = {master: connected for master, connected in masters.items() if master not in defined}

    files = []
    kit = sorted(master for master in masters if KIT_CELL.match(master) and not CLOCK_GATE.match(master))
    vts = sorted({VT_OF_SUFFIX[KIT_CELL.match(master).group(1)] for master in kit})
    liberty = [os.path.join(LIB_DIR, name.format(vt=vt)) for vt in vts for name in LIBERTY]
    for path in liberty:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} not found")
    cells = os.path.join(out, "cells.v")
    if os.path.exists(cells):
        os.remove(cells)
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(out, "cells.log"),
        TIMEOUT_MODELS, "cell models from Liberty")
    with open(cells) as text:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", text.read(), re.M))
    files.append(cells)

    # Physical-only cells (taps, fillers, decaps) have no Liberty entry and no signal pins.
    stubs, gates, absent = [], [], []
    for master, connected in sorted(masters.items()):
        if master in modelled:
            continue
        if CLOCK_GATE.match(master):
            gates.append(master)
        elif os.path.isfile(os.path.join(MEMORY_MODELS, f"{master}.sv")):
            files.append(os.path.join(MEMORY_MODELS, f"{master}.sv"))
        elif not connected:
            stubs.append(master)
        else:
            absent.append(master)
    if gates:
        if not os.path.isfile(ICG_MODEL):
            raise CheckError(f"clock gate model {ICG_MODEL} not found")
        files.append(ICG_MODEL)
    extra = os.path.join(out, "extra_cells.v")
    with open(extra, "w") as text:
        for master in stubs:
            text.write(f"module {master};\nendmodule\n\n")
        # every ICG size behaves like the x1 model
        for master in gates:
            if master != ICG_MASTER:
                text.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                           f"  {ICG_MASTER} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                           "endmodule\n\n")
    files.append(extra)
    return files, absent, len(masters), len(stubs)


# TESTBENCH

def write_bench(level, top, chains, out):
    width = top.ports["scan_out"][1]
    lines = ["module scan_shift_tb (",
             "  input clk,",
             "  input scan_en,",
             "  input test_mode,",
             f"  input [{width - 1}:0] scan_in,",
             f"  output [{width - 1}:0] scan_out" + ("," if chains else "")]
    # state outputs stay wider than 64 bits, so that the driver reads every one as VlWide
    lines += [f"  output [{max(len(chain.flops), 65) - 1}:0] state_{port}" + ("," if port != max(chains) else "")
              for port, chain in sorted(chains.items())]
    lines += [");", "", f"  {level} dut ("]

    # clk and axil_clk run with aligned edges while shifting
    connections = []
    for name, (direction, port_width) in sorted(top.ports.items()):
        if name in CLOCK_PORTS:
            connections.append(f"    .{name}(clk)")
        elif name in SCAN_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({port_width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines += [",\n".join(connections), "  );", ""]
    low = "1'b0"
    for port, chain in sorted(chains.items()):
        for position, (_, reference) in enumerate(chain.flops):
            lines.append(f"  assign state_{port}[{position}] = {reference or low};")
        for position in range(len(chain.flops), 65):
            lines.append(f"  assign state_{port}[{position}] = {low};")
    lines += ["", "endmodule", ""]
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as text:
        text.write("\n".join(lines))

    dumps = "\n".join(f"      dump(result, clock, {port}, tb->state_{port}, {len(chain.flops)});"
                      for port, chain in sorted(chains.items()))
    driver = os.path.join(out, "scan_shift_main.cpp")
    with open(driver, "w") as text:
        text.write(DRIVER.replace("@DUMPS@", dumps))
    return bench, driver


DRIVER = r"""#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vscan_shift_tb.h"
#include "verilated.h"

template <typename Wide>
static void dump(FILE* result, size_t clock, int port, const Wide& state, int length) {
  std::fprintf(result, "state %zu %d ", clock, port);
  for (int index = 0; index < length; ++index)
    std::fputc('0' + ((state[index >> 5] >> (index & 31)) & 1), result);
  std::fputc('\n', result);
}

int main(int argc, char** argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s STIMULUS RESULT WINDOW [+verilator options]\n", argv[0]);
    return 2;
  }
  const size_t window = std::strtoul(argv[3], nullptr, 10);
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const auto tb = std::make_unique<Vscan_shift_tb>(context.get());

  std::vector<unsigned long long> pattern;
  FILE* stimulus = std::fopen(argv[1], "r");
  FILE* result = std::fopen(argv[2], "w");
  if (!stimulus || !result) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }
  unsigned long long word;
  while (std::fscanf(stimulus, "%llx", &word) == 1) pattern.push_back(word);
  std::fclose(stimulus);

  // SHIFT
  tb->clk = 0;
  tb->scan_en = 1;
  tb->test_mode = 1;
  tb->scan_in = 0;
  tb->eval();
  for (size_t clock = 1; clock <= pattern.size(); ++clock) {
    tb->scan_in = pattern[clock - 1];
    tb->clk = 0;
    tb->eval();
    tb->clk = 1;
    tb->eval();
    std::fprintf(result, "out %llx\n", static_cast<unsigned long long>(tb->scan_out));
    if (clock + window > pattern.size()) {
@DUMPS@
    }
  }

  // SCAN_OUT GATE
  tb->clk = 0;
  tb->eval();
  tb->scan_en = 0;
  tb->eval();
  std::fprintf(result, "gated %llx\n", static_cast<unsigned long long>(tb->scan_out));

  tb->final();
  std::fprintf(result, "end %zu\n", pattern.size());
  std::fclose(result);
  return 0;
}
"""


# RESULTS

# clocks and polarity with which seen repeats sent
def delay_of(sent, seen, least, most):
    cycles = len(seen)
    for delay in range(least, most + 1):
        for parity in (delay & 1, 1 - (delay & 1)):
            if all(seen[clock - 1] == sent[clock - delay] ^ parity for clock in range(delay, cycles + 1)):
                return delay, parity
    return None


def judge(port, chain, sent, seen, state, cycles):
    ones = sum(seen)
    constant = "stays at 0" if ones == 0 else "stays at 1" if ones == len(seen) else None
    if chain is None:
        found = delay_of(sent, seen, 1, cycles - MIN_SAMPLES)
        shown = (f"shows scan_in[{port}] after {found[0]} clocks" if found
                 else constant or f"shows no copy of scan_in[{port}]")
        report(False, f"chain {port}", f"on no chain list, scan_out[{port}] {shown}")
        return False

    length = len(chain.flops)
    parity = length & 1
    polarity = "inverted" if parity else "true"
    shifted = all(seen[clock - 1] == sent[clock - length] ^ parity for clock in range(length, cycles + 1))
    details = []
    if shifted:
        details.append(f"scan_out[{port}] shows scan_in[{port}] {polarity} after {length} clocks")
    else:
        found = delay_of(sent, seen, 1, cycles - MIN_SAMPLES)
        if found and found[0] == length:
            details.append(f"scan_out[{port}] shows scan_in[{port}] after {length} clocks but "
                           f"{'true' if parity else 'inverted'}, expected {polarity}")
        elif found:
            details.append(f"scan_out[{port}] shows scan_in[{port}] after {found[0]} clocks, "
                           f"the list has {length} flops")
        else:
            details.append(f"scan_out[{port}] {constant or 'shows no copy of scan_in'} "
                           f"where {length} flops should shift")

    # after clock c, flop i holds the bit sent at clock c - i, inverted i + 1 times
    wrong, unknown = [], []
    for position, (name, reference) in enumerate(chain.flops):
        if reference is None:
            unknown.append(position)
        elif any(int(bits[position]) != sent[clock - 1 - position] ^ ((position + 1) & 1)
                 for clock, bits in state.items()):
            wrong.append(position)
    if unknown:
        details.append(f"{len(unknown)} listed flops not in the netlist")
    if wrong:
        first = wrong[0]
        details.append(f"{len(wrong)} of {length} flops hold the wrong bit, first at position {first} "
                       f"({chain.flops[first][0]})")
    else:
        details.append(f"every one of {length - len(unknown)} flops holds its bit")
    passed = shifted and not wrong and not unknown
    report(passed, f"chain {port} ({chain.label})", ", ".join(details))
    return passed


def read_result(path, width, chains, cycles):
    seen, state, gated, end = [], {port: {} for port in chains}, None, None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "out":
                seen.append(int(fields[1], 16))
            elif len(fields) == 4 and fields[0] == "state" and int(fields[2]) in chains:
                state[int(fields[2])][int(fields[1])] = fields[3]
            elif len(fields) == 2 and fields[0] == "gated":
                gated = int(fields[1], 16)
            elif len(fields) == 2 and fields[0] == "end":
                end = int(fields[1])
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if end != cycles or len(seen) != cycles or gated is None:
        raise CheckError(f"{path}: the simulation stopped early ({len(seen)} of {cycles} clocks)")
    for port, chain in chains.items():
        if len(state[port]) != WINDOW or any(len(bits) != len(chain.flops) for bits in state[port].values()):
            raise CheckError(f"{path}: flop state of chain {port} incomplete")
    return [[(word >> port) & 1 for word in seen] for port in range(width)], state, gated


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Shifts a pseudo-random pattern through every scan chain of a routed netlist.")
    parser.add_argument("--level", required=True, choices=(SLICE, TOP))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="the level's database, written out by openroad")
    source.add_argument("--netlist", help="the level's flat Verilog netlist")
    slice_source = parser.add_mutually_exclusive_group()
    slice_source.add_argument("--slice-db", help=f"{TOP} only: the {SLICE} database")
    slice_source.add_argument("--slice-netlist", help=f"{TOP} only: the {SLICE} netlist")
    parser.add_argument("--chains", action="extend", nargs="+", required=True, metavar="FILE",
                        help="chain lists from scan_stitch.tcl, at the top the slice's and the top's")
    parser.add_argument("--out", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.level == TOP and not (args.slice_db or args.slice_netlist):
        parser.error(f"{TOP} needs --slice-db or --slice-netlist")
    if args.level == SLICE and (args.slice_db or args.slice_netlist):
        parser.error(f"--slice-db and --slice-netlist are for {TOP}")

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_shift", args.level))
    started = time.time()
    print(f"{args.level}: {args.db or args.netlist}, chains from {', '.join(args.chains)}", flush=True)
    try:
        os.makedirs(out, exist_ok=True)
        for tool in ["yosys", "verilator", "make"] + (["openroad"] if args.db or args.slice_db else []):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")

        # NETLISTS
        netlist = args.netlist or write_netlist(args.db, out, args.level)
        top = load_level(args.level, netlist, "netlist")
        owners = [top]
        netlists = [netlist]
        slice_module = None
        if args.level == TOP:
            slice_netlist = args.slice_netlist or write_netlist(args.slice_db, out, SLICE)
            slice_module = load_level(SLICE, slice_netlist, "slice netlist")
            owners.append(slice_module)
            netlists.append(slice_netlist)
        if top.ports["scan_out"][1] > 64:
            raise CheckError(f"{args.level} has {top.ports['scan_out'][1]} chains, more than the driver takes")

        # CHAIN LISTS
        lists = [(path, read_chain_list(path)) for path in args.chains]
        assigned = assign_lists(owners, lists)
        for module in owners:
            check_lists(module, assigned[module.name])
        chains = expected_chains(args.level, top, slice_module, assigned)
        width = top.ports["scan_out"][1]

        # MODELS AND BENCH
        models, absent, master_count, stub_count = write_models(owners, out)
        if absent:
            raise CheckError(f"no simulation model for {', '.join(absent)}")
        print(f"models: {master_count} masters, {stub_count} without signal pins", flush=True)
        bench, driver = write_bench(args.level, top, chains, out)

        # BUILD
        building = time.time()
        objects = os.path.join(out, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--no-timing",
             "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift",
             "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", bench, driver, *models, *netlists],
            os.path.join(out, "verilator.log"), TIMEOUT_BUILD, "verilator build")
        binary = os.path.join(objects, "scan_shift")
        if not os.path.isfile(binary):
            raise CheckError(f"verilator built no {binary}")
        built = time.time() - building

        # SHIFT
        longest = max((len(chain.flops) for chain in chains.values()), default=0)
        cycles = 2 * longest + MARGIN
        generator = random.Random(args.seed)
        sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
        stimulus = os.path.join(out, "stimulus.txt")
        with open(stimulus, "w") as text:
            for clock in range(cycles):
                text.write(f"{sum(sent[port][clock] << port for port in range(width)):x}\n")
        result = os.path.join(out, "result.txt")
        if os.path.exists(result):
            os.remove(result)
        running = time.time()
        run([binary, stimulus, result, str(WINDOW), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            os.path.join(out, "run.log"), TIMEOUT_RUN, "shift simulation")
        simulated = time.time() - running
        seen, state, gated = read_result(result, width, chains, cycles)
    except CheckError as error:
        report(False, "inputs", str(error))
        print(f"SCAN SHIFT FAIL: the check could not run ({time.time() - started:.0f} s)")
        sys.exit(1)

    failing = [port for port in range(width)
               if not judge(port, chains.get(port), sent[port], seen[port], state.get(port), cycles)]
    leaking = [port for port in range(width) if (gated >> port) & 1]
    report(not leaking, "scan_out gate",
           f"scan_out[{', '.join(map(str, leaking))}] high with scan_en low" if leaking
           else f"all {width} scan_out low with scan_en low")

    print(f"{cycles} clocks, build {built:.0f} s, simulation {simulated:.1f} s, "
          f"total {time.time() - started:.0f} s")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    if all(results) and width:
        print(f"SCAN SHIFT PASS: {width} chains of "
              f"{', '.join(str(len(chains[port].flops)) for port in range(width))} flops")
        sys.exit(0)
    if failing:
        print(f"SCAN SHIFT FAIL: chain{'s' if len(failing) > 1 else ''} {', '.join(map(str, failing))}")
    else:
        print("SCAN SHIFT FAIL")
    sys.exit(1)

main()
