#!/usr/bin/env python3
"""Check that reset synchronizer outputs reach data only through two flops without reset."""

import argparse
import json
import re
import sys
from collections import defaultdict

SYNC_OUTPUT = re.compile(r"(^|\.)rst_out_n$")
ASYNC_PORTS = {"ARST", "AD", "CLR", "SET", "ALOAD"}
PLAIN_FLOPS = {"$dff"}


def read_top(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_reset_use: FAIL: expected one flattened top, found {tops}")
    return modules[tops[0]]


def index(module):
    sinks = defaultdict(list)
    outputs = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((name, port))
        outputs[name] = [bit for port, bits in cell["connections"].items()
                         if directions.get(port) == "output" for bit in bits if isinstance(bit, int)]
    return sinks, outputs


def is_flop(cell):
    return "dff" in cell["type"] or "dlatch" in cell["type"] or cell["type"] in ("$sr",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened Yosys JSON of the RTL")
    args = parser.parse_args()

    module = read_top(args.netlist)
    cells = module["cells"]
    sinks, outputs = index(module)

    starts = {name: [b for b in net["bits"] if isinstance(b, int)]
              for name, net in module["netnames"].items() if SYNC_OUTPUT.search(name)}
    if not starts:
        sys.exit("check_reset_use: FAIL: no reset synchronizer output found")

    errors = []
    checked = 0
    for start, bits in sorted(starts.items()):
        seen = set(bits)
        frontier = list(bits)
        while frontier:
            bit = frontier.pop()
            for name, port in sinks.get(bit, []):
                cell = cells[name]
                checked += 1
                if not is_flop(cell):
                    for out in outputs[name]:
                        if out not in seen:
                            seen.add(out)
                            frontier.append(out)
                    continue
                if port in ASYNC_PORTS:
                    continue
                if cell["type"] not in PLAIN_FLOPS or port != "D":
                    errors.append(f"{start} reaches {name}/{port} ({cell['type']}) as data")
                    continue
                second = [sinks.get(q, []) for q in outputs[name]]
                for loads in second:
                    for load_name, load_port in loads:
                        load_cell = cells[load_name]
                        if load_cell["type"] not in PLAIN_FLOPS or load_port != "D":
                            errors.append(f"{start} reaches {load_name}/{load_port} after one flop only")

    for line in errors:
        print(line)
    if errors:
        print(f"check_reset_use: FAIL: {len(errors)} data uses of a reset synchronizer output")
        return 1
    print(f"check_reset_use: PASS: {len(starts)} synchronizer outputs, {checked} loads traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
