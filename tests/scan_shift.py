#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10
THREADS = 2
PATTERN_MARGIN = 64
STATE_SAMPLES = 16
# for each tool run: the top's verilation alone took 1,589 s in closure-15,
# on a machine about 2.3 times slower than closure-14's, beside other runs
TIME_LIMIT_SECONDS = 3600
SLICE_CHAINS = 4


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=TIME_LIMIT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {TIME_LIMIT_SECONDS} s, see {log}")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} stopped with status {status}, last lines of {log}:\n    " + "\n    ".join(tail))


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.sinks = {}
        self.assigns = {}

    # bit nets of a connection, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = split_top(expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", expression)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(2).rjust(int(constant.group(1)), "0")]
        if expression.startswith("\\"):
            return [plain(expression)]
        ranged = re.fullmatch(r"(\S+?)\[(\d+):(\d+)\]", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression in self.width:
            high, low = self.width[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            module.ports = [plain(port.strip()) for port in match.group(2).split(",") if port.strip()]
            for statement in match.group(3).split(";"):
                parse_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def parse_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
    if declaration:
        kind, high, low, names = declaration.groups()
        for name in split_top(names):
            name = plain(name)
            if kind != "wire":
                module.direction[name] = kind
            if high is not None:
                module.width[name] = (int(high), int(low))
        return
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        for target, source in zip(module.bits(left), module.bits(right)):
            module.assigns.setdefault(source, []).append(target)
        return
    head = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
    if not head:
        return
    cell, name, body = head.group(1), plain(head.group(2)), head.group(3)
    pins = {}
    for pin, expression in re.findall(r"\.(\\\S+\s|\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", body):
        pins[plain(pin)] = expression.strip()
    module.instances[name] = (cell, pins)
    for pin, expression in pins.items():
        for index, bit in enumerate(module.bits(expression)):
            module.sinks.setdefault(bit, []).append((name, pin, index))


# chain tracing through the netlist

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def buffer_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return False
    if cell.startswith("INV"):
        return True
    return None


class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.problems = []

    # the block's port bit behind an instance pin, which is either a bit or a whole bus
    def port_bit(self, module, pin, position):
        return pin if "[" in pin else module.bits(pin)[position]

    # the net on an instance pin for one bit of the block's port
    def pin_net(self, module, pins, inner, port_bit):
        if port_bit in pins:
            return module.bits(pins[port_bit])[0]
        name = port_bit.split("[")[0]
        bits = module.bits(pins.get(name, ""))
        inner_bits = inner.bits(name)
        if port_bit not in inner_bits or len(bits) != len(inner_bits):
            return None
        return bits[inner_bits.index(port_bit)]

    # one scan path from a net to the next scan input or a scan output port
    def follow(self, module, net, prefix, inverted, flops, label):
        while True:
            targets = []
            for name, pin, position in module.sinks.get(net, []):
                cell, pins = module.instances[name]
                if is_scan_flop(cell) and pin == "SI":
                    targets.append(("flop", name, None))
                elif buffer_kind(cell) is not None and pin == "A":
                    targets.append(("buffer", name, buffer_kind(cell)))
                elif cell in self.modules and pin.split("[")[0] == "scan_in":
                    targets.append(("block", name, self.port_bit(self.modules[cell], pin, position)))
            for target in module.assigns.get(net, []):
                targets.append(("assign", target, None))
            if net.split("[")[0] == "scan_out":
                targets.append(("port", net, None))

            # functional loads of a flop output are not scan paths, and a buffer
            # counts only when it leads on to a scan input or output
            scan_targets = [target for target in targets if target[0] != "buffer"]
            buffers = [target for target in targets if target[0] == "buffer"]
            leading = []
            for kind, name, flag in buffers:
                cell, pins = module.instances[name]
                output_pin = "Y"
                output_net = module.bits(pins.get(output_pin, ""))
                if output_net and self.reaches_scan(module, output_net[0], set()):
                    leading.append((name, flag, output_net[0]))
            if len(scan_targets) + len(leading) == 0:
                return None, inverted
            if len(scan_targets) + len(leading) > 1:
                names = [name for _, name, _ in scan_targets] + [name for name, _, _ in leading]
                self.problems.append(f"{label}: net {net} feeds more than one scan path ({', '.join(names[:4])})")
                return None, inverted
            if leading:
                name, flag, net = leading[0]
                inverted ^= flag
                continue
            kind, name, flag = scan_targets[0]
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                return ("port", net), inverted
            if kind == "flop":
                flops.append((prefix + (name,), inverted))
                cell, pins = module.instances[name]
                net = module.bits(pins.get("QN", ""))
                if not net:
                    self.problems.append(f"{label}: {'/'.join(prefix + (name,))} has no QN net")
                    return None, inverted
                net = net[0]
                inverted = not inverted
                continue
            if kind == "block":
                cell, pins = module.instances[name]
                inner = self.modules[cell]
                end, inverted = self.follow(inner, flag, prefix + (name,), inverted, flops, label)
                if end is None or end[0] != "port":
                    return None, inverted
                net = self.pin_net(module, pins, inner, end[1])
                if net is None:
                    self.problems.append(f"{label}: {name}/{end[1]} is not connected")
                    return None, inverted
                continue

    def reaches_scan(self, module, net, seen):
        if net in seen:
            return False
        seen.add(net)
        if net.split("[")[0] == "scan_out":
            return True
        for target in module.assigns.get(net, []):
            if self.reaches_scan(module, target, seen):
                return True
        for name, pin, _ in module.sinks.get(net, []):
            cell, pins = module.instances[name]
            if is_scan_flop(cell) and pin == "SI":
                return True
            if cell in self.modules and pin.split("[")[0] == "scan_in":
                return True
            if buffer_kind(cell) is not None and pin == "A":
                output = module.bits(pins.get("Y", ""))
                if output and self.reaches_scan(module, output[0], seen):
                    return True
        return False


# chain lists

def read_chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name = line.split(None, 2)
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries) + 1:
            fail(f"{path}: chain {chain} position {position} is out of order")
        entries.append(name.strip())
    return chains


# flop names with their stored polarity relative to scan_in; positions count
# from 1 in each part that the flow makes non-inverting, and a flop at an even
# position holds the bit inverted
def expected_chains(level, chain_file, slice_chain_file, heads):
    own = read_chain_list(chain_file)
    chains = {}
    if level != "smm_top":
        for chain, names in own.items():
            chains[chain] = [((name,), position % 2 == 0) for position, name in enumerate(names, 1)]
        return chains

    # top chains 0 to 7 pass slice k's four chains in series after their head
    # flops, and chain 8 holds top flops alone
    slice_chains = read_chain_list(slice_chain_file)
    for chain, names in own.items():
        if chain >= 8:
            chains[chain] = [((name,), position % 2 == 0) for position, name in enumerate(names, 1)]
            continue
        head = heads.get(chain)
        if head is None:
            chains[chain] = None
            continue
        entries = [((name,), position % 2 == 0) for position, name in enumerate(names[:head], 1)]
        for slice_chain in range(SLICE_CHAINS):
            entries += [((f"u_slice{chain}", name), position % 2 == 0)
                        for position, name in enumerate(slice_chains[slice_chain], 1)]
        entries += [((name,), position % 2 == 0) for position, name in enumerate(names[head:], 1)]
        chains[chain] = entries
    return chains


def chain_lengths(level, chain_file, slice_chain_file):
    own = read_chain_list(chain_file)
    lengths = {chain: len(names) for chain, names in own.items()}
    if level == "smm_top":
        slice_length = sum(len(names) for names in read_chain_list(slice_chain_file).values())
        for chain in lengths:
            if chain < 8:
                lengths[chain] += slice_length
    return lengths


# simulation

def write_netlist(database, netlist, out):
    script = out / "write_netlist.tcl"
    # fill and decap cells of a routed database have no model and no function
    script.write_text(
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
        out / f"{netlist.stem}.log")


def cell_models(build, out):
    models = out / "cells_liberty.v"
    platform = (build / "platform.mk").read_text()
    libraries = re.search(r"LIB_FILES\s*:?=\s*(.*)", platform).group(1).split()
    # the slice's timing view is no cell model: the slice's own netlist stands in
    libraries = [library for library in libraries
                 if "fakeregfile" not in library and not Path(library).name.startswith("smm_slice")]
    if models.exists() and models.stat().st_mtime > max(Path(library).stat().st_mtime for library in libraries):
        return models
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {models}"], out / "cells_liberty.log")
    return models


def write_bench(out, top, chains, length):
    clocks = [port for port in top.ports if port in ("clk", "aclk")]
    scan_width = len(top.bits("scan_in"))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  localparam int CYCLES = {length};",
        "  logic clock = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        f"  logic [{scan_width - 1}:0] pattern [CYCLES];",
    ]
    for chain, entries in chains.items():
        lines.append(f"  wire [{len(entries) - 1}:0] state{chain};")
    connections = []
    for port in top.ports:
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif top.direction.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    for chain, entries in chains.items():
        for index, (name, _) in enumerate(entries):
            path = ".".join(escaped(part) for part in name)
            lines.append(f"  assign state{chain}[{index}] = ~dut.{path}.QN;")
    lines += [
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      @(posedge clock);",
        "      @(negedge clock);",
        '      $display("O %b", scan_out);',
        f"      if (cycle >= CYCLES / 2 - 1 && cycle < CYCLES / 2 - 1 + {STATE_SAMPLES}) begin",
    ]
    for chain in chains:
        lines.append(f'        $display("S {chain} %0d %b", cycle, state{chain});')
    lines += [
        "      end",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (out / "bench.sv").write_text("\n".join(lines) + "\n")


def simulate(out, sources):
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", str(build),
               "--top-module", "scan_shift_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH",
               "-CFLAGS", "-O0", "-o", "bench"] + [str(source) for source in sources]
    run(command, out / "verilator.log")
    run([str(build / "bench")], out / "simulation.log", cwd=out)
    return (out / "simulation.log").read_text().splitlines()


def describe(observed, pattern, start):
    # the delay and polarity at which scan_out does follow scan_in, if any
    for delay in range(1, len(pattern)):
        window = range(max(start, delay - 1), len(observed))
        if len(window) < PATTERN_MARGIN:
            break
        for inverted in (False, True):
            if all(observed[cycle] == (pattern[cycle - delay + 1] ^ inverted) for cycle in window):
                return f"scan_out follows scan_in {'inverted and ' if inverted else ''}delayed by {delay} cycles"
    return "scan_out does not follow scan_in at any delay"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a placed level")
    parser.add_argument("build", type=Path, help="the level's build folder (build/slice or build/top)")
    parser.add_argument("--database", type=Path, help="placed and stitched database, default BUILD/place.odb")
    parser.add_argument("--netlist", type=Path, help="a netlist to simulate in place of the database")
    parser.add_argument("--chains", type=Path, help="chain list, default BUILD/scan_chains.txt")
    parser.add_argument("--slice", type=Path, help="slice build folder for a top, default BUILD/../slice")
    parser.add_argument("--slice-database", type=Path, help="the slice's database for a top, default SLICE/place.odb")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    build = arguments.build.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    chain_file = arguments.chains or build / "scan_chains.txt"
    for needed in (build / "platform.mk", chain_file):
        if not needed.exists():
            fail(f"missing {needed}")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    # netlists
    if arguments.netlist:
        netlists = [arguments.netlist.resolve()]
    else:
        database = arguments.database or next(
            (path for path in (build / "place.odb", build / "4_place.odb") if path.exists()), build / "place.odb")
        if not database.exists():
            fail(f"missing {database}")
        netlists = [out / f"{build.name}_place.v"]
        write_netlist(database.resolve(), netlists[0], out)
    modules = read_netlist(netlists)
    instantiated = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module in {netlists[0]}, found {tops}")
    top = modules[tops[0]]
    # the top holds only the slice's abstract, so the slice's own netlist and list join it
    slice_chain_file = None
    if "smm_slice" in instantiated and "smm_slice" not in modules:
        slice_build = (arguments.slice or build.parent / "slice").resolve()
        slice_chain_file = slice_build / "scan_chains.txt"
        slice_database = (arguments.slice_database or slice_build / "place.odb").resolve()
        if not slice_database.exists() or not slice_chain_file.exists():
            fail(f"the top needs the slice's {slice_database.name} and scan_chains.txt in {slice_build}")
        slice_netlist = out / "slice_place.v"
        write_netlist(slice_database, slice_netlist, out)
        netlists.append(slice_netlist)
        modules = read_netlist(netlists)
        top = modules[tops[0]]
    lengths = chain_lengths(top.name, chain_file, slice_chain_file)
    scan_inputs = top.bits("scan_in")
    scan_outputs = top.bits("scan_out")
    width = len(scan_inputs)
    if sorted(lengths) != list(range(width)):
        fail(f"{chain_file} lists chains {sorted(lengths)}, the netlist has {width} scan inputs")

    # trace each chain through the netlist
    trace = Trace(modules)
    findings = []
    traced = {}
    heads = {}
    for chain in range(width):
        flops = []
        end, inverted = trace.follow(top, scan_inputs[width - 1 - chain], (), False, flops, f"chain {chain}")
        traced[chain] = [name for name, _ in flops]
        inside = [index for index, name in enumerate(traced[chain]) if len(name) > 1]
        if inside:
            heads[chain] = inside[0]
        if end is None:
            last = "/".join(traced[chain][-1]) if traced[chain] else scan_inputs[width - 1 - chain]
            findings.append(f"chain {chain}: the scan path ends after {len(flops)} flops, at the output of {last}")
        elif end[1] != scan_outputs[width - 1 - chain]:
            findings.append(f"chain {chain}: the scan path reaches {end[1]}, not {scan_outputs[width - 1 - chain]}")
        else:
            if len(flops) != lengths[chain]:
                findings.append(f"chain {chain}: {len(flops)} flops in the netlist, {lengths[chain]} in the list")
            if inverted:
                findings.append(f"chain {chain}: scan_out is scan_in inverted through the netlist")
    findings += trace.problems

    # and hold it to the chain lists
    chains = expected_chains(top.name, chain_file, slice_chain_file, heads)
    for chain, entries in chains.items():
        if entries is None:
            findings.append(f"chain {chain}: the netlist path never reaches the slice")
            continue
        for position, (expected, found) in enumerate(zip([name for name, _ in entries], traced[chain]), 1):
            if expected != found:
                findings.append(f"chain {chain}: position {position} is {'/'.join(found)} in the netlist, "
                                f"{'/'.join(expected)} in the list")
                break
    scan_flops = sum(1 for cell, _ in top.instances.values() if is_scan_flop(cell))
    for cell, _ in top.instances.values():
        if cell in modules:
            scan_flops += sum(1 for inner, _ in modules[cell].instances.values() if is_scan_flop(inner))
    listed_total = sum(lengths.values())
    if listed_total != scan_flops:
        findings.append(f"{scan_flops} scan flops in the netlist, {listed_total} in the chain lists")

    # pattern: random bits for longer than the longest chain, then a flush
    longest = max(lengths.values())
    cycles = 2 * (longest + PATTERN_MARGIN)
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(out / "pattern.txt", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(width))) + "\n")
    write_bench(out, top, {chain: entries for chain, entries in chains.items() if entries}, cycles)
    sources = [ROOT / "tests" / "cell_models.v", cell_models(build, out), ROOT / "sim" / "fakeregfile_128x64.sv"]
    sources += netlists + [out / "bench.sv"]
    log = simulate(out, sources)

    # scan_out after edge c must be the bit offered at edge c - length + 1
    observed = [line.split()[1] for line in log if line.startswith("O ")]
    states = {}
    for line in log:
        if line.startswith("S "):
            _, chain, cycle, bits = line.split()
            states.setdefault(int(chain), {})[int(cycle)] = bits[::-1]
    if len(observed) != cycles:
        fail(f"the simulation ended early, see {out / 'simulation.log'}")
    errors = {}
    for chain, length in lengths.items():
        bits = [int(sample[width - 1 - chain]) if sample[width - 1 - chain] in "01" else None
                for sample in observed]
        for cycle in range(length - 1, cycles):
            expected = pattern[chain][cycle - length + 1]
            if bits[cycle] != expected:
                found = "x" if bits[cycle] is None else bits[cycle]
                errors.setdefault(chain, []).append(f"chain {chain} ({length} flops): first wrong bit is pattern bit "
                              f"{cycle - length + 1}, seen at scan_out after edge {cycle} as {found}, "
                              f"expected {expected}; {describe(bits, pattern[chain], length - 1)}")
                break

        # each flop holds the bit offered position - 1 edges earlier, inverted at even positions
        wrong = None
        entries = chains[chain] or []
        for sample, state in sorted(states.get(chain, {}).items()):
            for index, (name, inverted) in enumerate(entries):
                expected = pattern[chain][sample - index] ^ inverted
                if state[index] != str(expected) and (wrong is None or index < wrong[0]):
                    wrong = (index, name, state[index], expected, sample)
        if wrong:
            index, name, found, expected, sample = wrong
            errors.setdefault(chain, []).append(
                f"chain {chain}: flop at position {index + 1} ({'/'.join(name)}) holds {found}, "
                f"expected {expected} after edge {sample}")

    seconds = time.time() - started
    for message in findings + [message for chain in sorted(errors) for message in errors[chain]]:
        print(f"scan_shift: {message}")
    if findings or errors:
        fail(f"{len(errors)} chains wrong in simulation, {len(findings)} netlist findings ({seconds:.0f} s)")
    print(f"scan_shift: {width} chains of {', '.join(str(length) for length in lengths.values())} flops, "
          f"{listed_total} in all, "
          f"{cycles} shift cycles at {SHIFT_PERIOD_NS} ns ({seconds:.0f} s)")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
