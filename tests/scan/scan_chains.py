#!/usr/bin/env python3
# Scan chain tracer and flush bench writer

import argparse
import json
import re
import sys

# cells that pass a chain's data on unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# controls held during the shift
SHIFT_VALUES = {
    "test_mode": 1,
    "scan_en": 1,
    "rst_n": 1,
    "reg_rst_n": 1,
    "trst_n": 1,
}
CLOCKS = ("clk", "reg_clk")


def prepare(arguments):
    """Copy a netlist, renaming each plain net that shares an instance's name."""
    text = open(arguments.source).read()
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w$]*)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = sorted(instances & wires)
    for name in clashes:
        text = re.sub(r"(\bwire\s+|\(\s*|=\s*)" + re.escape(name) + r"(?=\s*[;)])", r"\g<1>" + name + "__net", text)
    open(arguments.target, "w").write(text)
    print(f"scan: {len(clashes)} nets renamed apart from instances of the same name"
          + (f" ({', '.join(clashes[:4])}{', ...' if len(clashes) > 4 else ''})" if clashes else ""))


def break_link(arguments):
    """Write a copy of a netlist whose first scan links of two chains are swapped."""
    design = json.load(open(arguments.json))
    module = Module(design, arguments.top)
    heads = []
    for chain in arguments.chains:
        ends = module.reach(module.port_bit("scan_in", chain))
        if len(ends) != 1 or ends[0][0] != "flop":
            sys.exit(f"scan: scan_in[{chain}] reaches no single scan flop, so no link can be swapped")
        heads.append(ends[0][1])

    # exchange the nets on the two flops' SCD pins
    text = open(arguments.source).read()
    patterns = [re.compile(r"(\s" + re.escape(verilog_name(head)) + r"\s*\([^;]*?\.SCD\()([^)]*)(\))", re.S)
                for head in heads]
    matches = [pattern.search(text) for pattern in patterns]
    if not all(matches):
        sys.exit("scan: the scan inputs of the chains' first flops were not found in the netlist")
    nets = [match.group(2) for match in matches]
    for pattern, net in zip(patterns, reversed(nets)):
        text = pattern.sub(lambda match: match.group(1) + net + match.group(3), text, count=1)
    open(arguments.target, "w").write(text)
    print(f"scan: {arguments.target} has {heads[0]} on {nets[1].strip()} and {heads[1]} on {nets[0].strip()}")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Module:
    """Connectivity of one module of a netlist read by Yosys."""

    def __init__(self, design, name):
        self.design = design
        self.data = design["modules"][name]
        self.loads = {}
        self.drivers = {}
        for cell_name, cell in self.data["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
        self.outputs = {}
        for port, data in self.data["ports"].items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))

    def port_bit(self, port, index):
        return self.data["ports"][port]["bits"][index]

    def reach(self, bit):
        """Follow a net through buffers and inverters to the scan inputs and output ports it reaches."""
        found = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.outputs.get(bit, []):
                if port == "scan_out":
                    found.append(("port", port, index, inverted))
            for cell_name, pin, index in self.loads.get(bit, []):
                cell = self.data["cells"][cell_name]
                kind = cell["type"]
                if pin == "SCD":
                    found.append(("flop", cell_name, 0, inverted))
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    output = next(bits for name, bits in cell["connections"].items()
                                  if cell.get("port_directions", {}).get(name) == "output")
                    stack.append((output[0], inverted ^ bool(INVERTER.match(kind))))
                elif kind in self.design["modules"] and pin == "scan_in":
                    found.append(("block", cell_name, index, inverted))
        return found


def trace_chain(design, module_name, chain, blocks):
    """Trace one chain from scan_in[chain]; return flops, inversion and the scan_out bit reached, or an error."""
    module = Module(design, module_name)
    bit = module.port_bit("scan_in", chain)
    flops = 0
    inverted = 0
    visited = set()
    parts = []
    while True:
        ends = module.reach(bit)
        if len(ends) != 1:
            if not ends:
                problem = "reaches no scan input"
            else:
                problem = "reaches " + ", ".join(f"{kind} {name}" for kind, name, _, _ in ends[:4])
            return {"flops": flops, "parts": parts, "error": f"the link after {flops} flops {problem}"}
        kind, name, index, flip = ends[0]
        inverted ^= flip
        if kind == "port":
            return {"flops": flops, "inverted": inverted, "scan_out": index, "parts": parts}
        if name in visited:
            return {"flops": flops, "parts": parts, "error": f"the chain loops back to {name}"}
        visited.add(name)
        cell = module.data["cells"][name]
        if kind == "flop":
            flops += 1
            bit = cell["connections"]["Q"][0]
        else:
            inner = blocks[cell["type"]][index]
            parts.append(f"{name}:{index}->{inner.get('scan_out', '?')}")
            if "error" in inner:
                return {"flops": flops, "parts": parts, "error": f"{name} chain {index}: {inner['error']}"}
            flops += inner["flops"]
            inverted ^= inner["inverted"]
            bit = cell["connections"]["scan_out"][inner["scan_out"]]


def read_report(path):
    """Read the stitcher's table of chains: chain number to flop count."""
    lengths = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit():
            lengths[int(fields[0])] = int(next(field for field in fields[1:] if field.isdigit()))
    return lengths


def trace(arguments):
    design = json.load(open(arguments.json))
    blocks = {}
    planned = {}

    # trace the hardened blocks first
    for entry in arguments.block or []:
        name, report = entry.split("=", 1)
        count = len(design["modules"][name]["ports"]["scan_in"]["bits"])
        blocks[name] = [trace_chain(design, name, chain, {}) for chain in range(count)]
        planned[name] = read_report(report)

    # trace the level's own chains
    top = design["modules"][arguments.top]
    count = len(top["ports"]["scan_in"]["bits"])
    own = read_report(arguments.report)
    chains = []
    for chain in range(count):
        result = trace_chain(design, arguments.top, chain, blocks)
        result["chain"] = chain
        if chain in own:
            result["planned"] = own[chain]
            result["source"] = "stitcher"
        elif len(result.get("parts", [])) == 1:
            cell, route = result["parts"][0].split(":")
            inner = int(route.split("->")[0])
            result["planned"] = planned[top["cells"][cell]["type"]].get(inner)
            result["source"] = f"block chain {inner}"
        chains.append(result)

    # report each chain against the stitcher
    for result in chains:
        chain = result["chain"]
        if "error" in result:
            print(f"scan: chain {chain}: {result['error']}")
            continue
        through = f" through {', '.join(result['parts'])}" if result.get("parts") else ""
        print(f"scan: chain {chain}: {result['flops']} flops in the netlist{through}, "
              f"{result.get('planned', 'no')} in the stitcher's report, "
              f"{'inverting' if result['inverted'] else 'not inverting'}, to scan_out[{result['scan_out']}]")
    json.dump({"top": arguments.top, "chains": chains}, open(arguments.out, "w"), indent=1)


def bench(arguments):
    design = json.load(open(arguments.json))
    chains = json.load(open(arguments.chains))["chains"]
    ports = design["modules"][arguments.top]["ports"]
    count = len(chains)

    # Shift by the stitcher's length, so that a netlist whose chain came out shorter or longer fails here too.
    # The inversion comes from the trace, and a broken trace counts as not inverting.
    lengths = [chain.get("planned") or chain["flops"] or 1 for chain in chains]
    inverted = [chain.get("inverted", 0) for chain in chains]
    longest = max(lengths)
    margin = arguments.margin

    # tie every other input low
    connections = []
    for name, port in ports.items():
        if name in SHIFT_VALUES:
            connections.append(f".{name}(1'b{SHIFT_VALUES[name]})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port["direction"] == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    instance = ",\n    ".join(connections)

    template = open(arguments.template).read()
    values = {
        "TOP": arguments.top,
        "CHAINS": str(count),
        "LENGTHS": ", ".join(str(length) for length in lengths),
        "INVERTED": ", ".join(str(value) for value in inverted),
        "LONGEST": str(longest),
        "MARGIN": str(margin),
        "PERIOD": str(arguments.period),
        "INSTANCE": instance,
    }
    for key, value in values.items():
        template = template.replace("@" + key + "@", value)
    open(arguments.out, "w").write(template)
    print(f"scan: bench for {count} chains of {arguments.top}, {3 * longest + 2 * margin + 1} shift cycles")


def verdict(arguments):
    chains = json.load(open(arguments.chains))["chains"]
    simulated = {}
    try:
        for line in open(arguments.log):
            match = re.match(r"flush chain=(\d+) expected=(\d+) measured=(-?\d+) mismatches=(\d+)", line)
            if match:
                chain, expected, measured, mismatches = map(int, match.groups())
                simulated[chain] = (expected, measured, mismatches)
    except OSError:
        pass

    failed = 0
    for chain in chains:
        index = chain["chain"]
        problems = []
        if "error" in chain:
            problems.append(chain["error"])
        elif chain.get("planned") is None:
            problems.append("no length in the stitcher's report")
        elif chain["flops"] != chain["planned"]:
            problems.append(f"netlist length {chain['flops']} differs from the stitcher's {chain['planned']}")
        if "scan_out" in chain and chain["scan_out"] != index:
            problems.append(f"ends on scan_out[{chain['scan_out']}]")
        if index not in simulated:
            problems.append("no result from the simulation")
        else:
            expected, measured, mismatches = simulated[index]
            if measured != expected:
                problems.append(f"simulated length {measured if measured >= 0 else 'unknown'}")
            if mismatches:
                problems.append(f"{mismatches} bits differ at scan_out")
        netlist = chain["flops"] if "error" not in chain else "broken"
        sim = simulated.get(index, (0, -1, 0))[1]
        summary = (f"chain {index:2d}  netlist {netlist}  stitcher {chain.get('planned', '-')}  "
                   f"simulation {sim if sim >= 0 else '-'}")
        if problems:
            failed += 1
            print(f"FAIL {summary}: {'; '.join(problems)}")
        else:
            print(f"PASS {summary}")

    print(f"{len(chains) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist and write a flush bench.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("source")
    command.add_argument("target")

    command = commands.add_parser("trace")
    command.add_argument("--json", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--block", action="append", help="NAME=REPORT for a hardened block inside the level")
    command.add_argument("--out", required=True)

    command = commands.add_parser("bench")
    command.add_argument("--json", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--template", required=True)
    command.add_argument("--margin", type=int, default=16)
    command.add_argument("--period", type=int, default=40)
    command.add_argument("--out", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--chains", required=True)
    command.add_argument("--log", required=True)

    command = commands.add_parser("break")
    command.add_argument("--json", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    command.add_argument("source")
    command.add_argument("target")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    elif arguments.command == "trace":
        trace(arguments)
    elif arguments.command == "bench":
        bench(arguments)
    elif arguments.command == "verdict":
        sys.exit(verdict(arguments))
    else:
        break_link(arguments)


if __name__ == "__main__":
    main()
