#!/usr/bin/env python3
"""Proof for the functional-mode false path from the top's scan inputs.

The top's constraints drop the setup check from scan_in[0] to scan_in[7] in
the functional mode, where scan_en is held at 0. That holds only if each of
those ports reaches nothing but slice k's first scan input, and if inside the
slice that input reaches nothing but scan inputs of flops whose enable comes
from scan_en. Both netlists are read as routed; buffers, inverters and delay
cells count as wire. Exits 1 on any other load.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Trace, buffer_kind, fail, is_scan_flop, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP_CHAINS = 8
# a net's own driver shows among its pins too
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def loads(module, net):
    """Loads of a net past buffers, inverters and delay cells, as (instance, cell, pin, position)."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for target in module.assigns.get(net, []):
            nets.append(target)
        for name, pin, position in module.sinks.get(net, []):
            cell, pins = module.instances[name]
            if pin in OUTPUT_PINS:
                continue
            if buffer_kind(cell) is not None and pin == "A":
                output = pins.get("Y", "")
                if not output:
                    fail(f"{name} ({cell}) in {module.name} has no output")
                nets.extend(module.bits(output))
            else:
                found.append((name, cell, pin, position))
        if module.direction.get(net.split("[")[0]) == "output":
            found.append((net, "port", net, 0))
    return found


def drivers(module):
    """The buffer or inverter that drives each net, by its output net."""
    driven = {}
    for name, (cell, pins) in module.instances.items():
        if buffer_kind(cell) is not None and "Y" in pins:
            for bit in module.bits(pins["Y"]):
                driven[bit] = pins.get("A", "")
    return driven


def source_port(module, driven, net):
    """The port behind a net, back through buffers and inverters, or None."""
    for _ in range(1000):
        if module.direction.get(net) == "input" or module.direction.get(net.split("[")[0]) == "input":
            return net
        if net not in driven:
            return None
        net = module.bits(driven[net])[0]
    return None


def check_slice(module, problems):
    driven = drivers(module)
    flops = 0
    for name, cell, pin, _ in loads(module, "scan_in[0]"):
        if not (is_scan_flop(cell) and pin == "SI"):
            problems.append(f"smm_slice: scan_in[0] reaches {name}/{pin} ({cell}), not a scan input")
            continue
        enable = module.bits(module.instances[name][1].get("SE", ""))
        port = source_port(module, driven, enable[0]) if enable else None
        if port != "scan_en":
            problems.append(f"smm_slice: {name} takes scan_in[0] but its enable comes from {port or 'no port'}")
        flops += 1
    if flops == 0:
        problems.append("smm_slice: scan_in[0] reaches no scan flop")
    return flops


def check_top(module, slice_module, problems):
    trace = Trace({slice_module.name: slice_module})
    for chain in range(TOP_CHAINS):
        port = f"scan_in[{chain}]"
        found = loads(module, port)
        if not found:
            problems.append(f"smm_top: {port} reaches nothing")
        for name, cell, pin, position in found:
            if cell != slice_module.name or name != f"u_slice{chain}":
                problems.append(f"smm_top: {port} reaches {name}/{pin} ({cell}), not u_slice{chain}")
                continue
            bit = trace.port_bit(slice_module, pin, position)
            if bit != "scan_in[0]":
                problems.append(f"smm_top: {port} reaches {name}/{bit}, not its first scan input")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=Path, default=ROOT / "build" / "top" / "final.v")
    parser.add_argument("--slice", type=Path, default=ROOT / "build" / "slice" / "final.v")
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.slice):
        if not path.is_file():
            fail(f"missing netlist {path}")

    slice_modules = read_netlist([arguments.slice])
    if "smm_slice" not in slice_modules:
        fail(f"no module smm_slice in {arguments.slice}")
    top_modules = read_netlist([arguments.top])
    if "smm_top" not in top_modules:
        fail(f"no module smm_top in {arguments.top}")

    problems = []
    flops = check_slice(slice_modules["smm_slice"], problems)
    check_top(top_modules["smm_top"], slice_modules["smm_slice"], problems)
    for problem in problems:
        print(f"scan_inputs: {problem}")
    if problems:
        print(f"scan_inputs: FAIL, {len(problems)} loads outside the false path's proof")
        sys.exit(1)
    print(f"scan_inputs: PASS, scan_in[0] to scan_in[{TOP_CHAINS - 1}] reach only their slices' first scan "
          f"input, which reaches {flops} scan input of a flop enabled by scan_en")


if __name__ == "__main__":
    main()
