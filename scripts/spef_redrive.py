#!/usr/bin/env python3
"""Move the extracted wire of buffered nets to their new driver, for the ECO stage.

When the ECO stage puts a buffer at a driver's output pin (insert_buffer -net), the long routed
net keeps its name and its loads, and the buffer's output becomes its driver; OpenSTA, however,
leaves the net's extracted parasitics on the driver's side, so that the weak driver still sees
the whole wire and the buffer sees none (probe E26 on R21's routed database: nand3_1 _093060_
kept 0.199 pF on the new short net, and the buffer's net had 0.003 pF of pins only).

This script writes the whole SPEF again with each listed net's old driver pin renamed to the
buffer's output pin, so that reading it with read_spef -corner puts every buffered net's wire
behind its buffer. The whole file is written because read_spef drops what an earlier read had
annotated: a SPEF of the listed nets alone left every other net without wire (probe E26,
setup read +1.587 ns against -0.990 ns). The short new net between the old driver and the buffer has no entry
and is judged with pin capacitance only: the buffer stands at the driver's output pin.

Input: the stage's SPEF for one corner (OpenRCX, with a name map) and a table of lines
'net<TAB>old_instance<TAB>old_pin<TAB>new_instance<TAB>new_pin<TAB>new_cell'.
A net, an instance or a driver pin that the SPEF does not hold is an error.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.table) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"spef_redrive: {args.table} line {number}: 6 fields expected, got {len(fields)}")
            rows.append(fields)
    if not rows:
        sys.exit(f"spef_redrive: {args.table} lists no net")

    with open(args.spef) as stream:
        text = stream.read()
    start = text.find("*NAME_MAP")
    ports = text.find("\n*PORTS", start)
    first_net = text.find("\n*D_NET", start)
    if start < 0 or first_net < 0:
        sys.exit(f"spef_redrive: {args.spef} has no name map or no *D_NET")
    header_end = ports if 0 < ports < first_net else first_net

    index_of = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", text[start:header_end], re.M):
        index_of[match.group(2)] = match.group(1)

    def spef_name(name):
        # OpenRCX's name map escapes dots and brackets; the database may or may not.
        base = name.replace("\\", "")
        for candidate in (base, re.sub(r"([\[\].])", r"\\\1", base), re.sub(r"([\[\]])", r"\\\1", base)):
            if candidate in index_of:
                return "*" + index_of[candidate]
        return None

    replaced = []
    for net, old_inst, old_pin, new_inst, new_pin, new_cell in rows:
        net_key = spef_name(net)
        inst_key = spef_name(old_inst)
        if net_key is None or inst_key is None:
            sys.exit(f"spef_redrive: net {net} or instance {old_inst} is not in the name map of {args.spef}")
        head = f"\n*D_NET {net_key} "
        begin = text.find(head, first_net - 1)
        if begin < 0:
            sys.exit(f"spef_redrive: no *D_NET for net {net} ({net_key})")
        end = text.find("\n*END", begin)
        if end < 0:
            sys.exit(f"spef_redrive: the *D_NET of net {net} has no *END")
        block = text[begin + 1:end + len("\n*END")]
        old_node = f"{inst_key}:{old_pin}"
        conn = re.compile(r"^\*I " + re.escape(old_node) + r" O (\*C \S+ \S+ )?\*D \S+$", re.M)
        if len(conn.findall(block)) != 1:
            sys.exit(f"spef_redrive: net {net}: driver {old_inst}/{old_pin} is not its one output in the SPEF")
        block = conn.sub(lambda m: f"*I {new_inst}:{new_pin} O {m.group(1) or ''}*D {new_cell}", block)
        block, count = re.subn(re.escape(old_node) + r"(?=\s)", f"{new_inst}:{new_pin}", block)
        if count < 1:
            sys.exit(f"spef_redrive: net {net}: no node of {old_inst}/{old_pin}")
        replaced.append((begin + 1, end + len("\n*END"), block))

    replaced.sort()
    pieces = []
    at = 0
    for begin, end, block in replaced:
        if begin < at:
            sys.exit("spef_redrive: a net is listed twice")
        pieces.append(text[at:begin])
        pieces.append(block)
        at = end
    pieces.append(text[at:])
    with open(args.out, "w") as stream:
        stream.write("".join(pieces))
    print(f"spef_redrive: {len(replaced)} nets redriven in {args.out}")


if __name__ == "__main__":
    main()
