#!/usr/bin/env python3
"""Set up the scan shift simulation of a stitched netlist: its chains, their expected lengths and the
flops of each clock domain, as a package and a wrapper for tb/scan_shift_tb.sv."""

import argparse
import re
import sys

CLOCKS = ("clk", "pclk")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "L", "H", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Ports, instances (cell, pins) and net aliases of one module of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    instances = {}
    aliases = {}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = 1
            bus = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bus:
                width = abs(int(bus.group(1)) - int(bus.group(2))) + 1
            ports[name(words[-1])] = (words[0], width)
        elif words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            aliases[name(left)] = name(right)
        elif words[0] not in ("wire", "reg"):
            match = STATEMENT.match(statement)
            if match:
                pins = {pin: name(net) for pin, net in CONNECTION.findall(match.group(3))}
                instances[name(match.group(2))] = (match.group(1), pins)
    return ports, instances, aliases


def domain_flops(instances, aliases):
    """Scan flops of each clock port, traced from their clock pins through clock gates and buffers."""
    drivers = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = inst
    counts = dict.fromkeys(CLOCKS, 0)
    for inst, (cell, pins) in instances.items():
        if not cell.startswith("SDFH"):
            continue
        net = pins.get("CLK")
        for _ in range(64):
            net = aliases.get(net, net)
            if net in CLOCKS or net not in drivers:
                break
            _, gate = instances[drivers[net]]
            net = gate.get("CLK", gate.get("A"))
        if net not in CLOCKS:
            sys.exit(f"scan flop {inst} is clocked from {net}, which is no clock port")
        counts[net] += 1
    return counts


def read_chains(path):
    """Rows of the stitch report: chain, clock, from, to, flops."""
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].isdigit():
                chains.append((int(words[0]), words[1], words[2], words[3], int(words[4])))
    return sorted(chains)


def listed(values):
    return ", ".join(str(value) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's stitch report")
    parser.add_argument("--tile-netlist", help="stitched tile netlist, for the top")
    parser.add_argument("--tile-chains", help="the tile's stitch report, for the top")
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    ports, instances, aliases = read_netlist(args.netlist, args.top)
    flops = domain_flops(instances, aliases)
    chains = read_chains(args.chains)

    # A top segment that starts at a tile's scan output, or ends on a tile's scan input, takes in that
    # tile and the one the RTL wires beside it.
    tile_length = 0
    tiles = sum(1 for cell, _ in instances.values() if cell == "moe_tile")
    if tiles:
        _, tile_instances, tile_aliases = read_netlist(args.tile_netlist, "moe_tile")
        tile_flops = domain_flops(tile_instances, tile_aliases)
        tile_length = read_chains(args.tile_chains)[0][4]
        flops["clk"] += tiles * tile_flops["clk"]
        print(f"scan: {tiles} tiles of {tile_length} flops on their chain")

    # Segments of one chain share the number of its scan port. A chain with a segment that ends on a tile
    # takes in that tile and the one the RTL wires beside it.
    ports_of = {}
    for _, clock, source, sink, length in chains:
        number = re.search(r"(?:^|\s)scan_(?:in|out)(?:\[(\d+)\])?(?:\s|$)", source + " " + sink)
        if number is None:
            sys.exit(f"segment {source} to {sink} reaches no scan port")
        port = int(number.group(1) or 0)
        entry = ports_of.setdefault(port, {"clock": clock, "flops": 0, "tiles": False, "ends": []})
        if entry["clock"] != clock:
            sys.exit(f"chain {port} mixes the clocks {entry['clock']} and {clock}")
        entry["flops"] += length
        entry["tiles"] |= "/" in source + sink
        entry["ends"].append(f"{source} to {sink}")
    numbers = sorted(ports_of)
    if numbers != list(range(len(numbers))):
        sys.exit(f"scan ports {numbers} are not numbered from 0 without a gap")
    expected = [ports_of[n]["flops"] + (tile_length * 2 if ports_of[n]["tiles"] else 0) for n in numbers]
    clock_of = [CLOCKS.index(ports_of[n]["clock"]) for n in numbers]
    shifts = max(expected) + 256
    for number, length in zip(numbers, expected):
        print(f"scan: chain {number} on {ports_of[number]['clock']}, {', '.join(ports_of[number]['ends'])}, "
              f"{length} flops expected")
    print(f"scan: {flops['clk']} clk flops and {flops['pclk']} pclk flops in the netlist")

    # the wrapper ties every other input low
    count = len(numbers)
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    if "pclk" in ports:
        connections.append(".pclk(pclk)")
    for port, (direction, width) in sorted(ports.items()):
        if direction == "input" and port not in ("clk", "pclk", "scan_en", "scan_in"):
            connections.append(f".{port}({width}'b0)")
    joined = ",\n    ".join(connections)

    # cells without pins, such as taps, have no simulation model
    physical = sorted({cell for cell, pins in instances.values() if not pins})
    if tiles:
        physical = sorted(set(physical) | {cell for cell, pins in tile_instances.values() if not pins})
    empty = "".join(f"module {cell};\nendmodule\n\n" for cell in physical)
    with open(args.out, "w") as handle:
        handle.write(f"""{empty}package scan_setup;
  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  localparam int CLOCK_OF [CHAINS] = '{{{listed(clock_of)}}};
  localparam int EXPECTED [CHAINS] = '{{{listed(expected)}}};
  localparam int DOMAIN_FLOPS [2] = '{{{flops["clk"]}, {flops["pclk"]}}};
endpackage

module scan_dut (
  input  logic              clk,
  input  logic              pclk,
  input  logic              scan_en,
  input  logic [{count - 1}:0] scan_in,
  output logic [{count - 1}:0] scan_out
);

  {args.top} u_dut (
    {joined}
  );

endmodule
""")


if __name__ == "__main__":
    main()
