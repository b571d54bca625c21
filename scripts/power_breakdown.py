#!/usr/bin/env python3
# Power breakdown of a sign-off run

import json
import os
import re
import statistics
import sys
from collections import defaultdict

ENGINE_UNITS = [
    ("u_burst_buffer", "burst buffer"),
    ("u_timing_path.u_farrow", "Farrow"),
    ("u_timing_path", "Gardner and timing loop"),
    ("u_carrier_path.u_derotator", "derotator and sine-cosine table"),
    ("u_carrier_path.u_sincos", "derotator and sine-cosine table"),
    ("u_carrier_path.u_slicer", "slicer and phase detector"),
    ("u_carrier_path.u_phase_detector", "slicer and phase detector"),
    ("u_carrier_path.u_pilot_estimate", "pilot estimate"),
    ("u_carrier_path.u_carrier_loop", "carrier loop"),
    ("u_carrier_path.u_frame_tracker", "frame tracker"),
    ("u_carrier_path.u_pl_descrambler", "PL descrambler"),
    ("u_carrier_path.u_engine_stats", "statistics"),
    ("u_carrier_path", "carrier path control (cfg, flags, input)"),
    ("u_context_ctrl", "context controller"),
    ("u_symbol_buffer", "symbol buffer"),
    ("u_bist", "BIST"),
    ("u_reset_sync", "pin registers and reset synchronizer"),
]

TOP_UNITS = [
    ("u_lane_dispatch", "lane dispatch"),
    ("u_frame_dispatch", "frame dispatch"),
    ("u_symbol_arbiter", "symbol arbiter"),
    ("u_regfile.u_stats", "statistics"),
    ("u_regfile", "register file"),
    ("u_reg_port", "register port"),
    ("u_mbist", "MBIST"),
    ("u_tap", "TAP"),
    ("u_enable_sync", "enable/reset synchronizers"),
    ("u_port_reset_sync", "enable/reset synchronizers"),
    ("u_port_running_sync", "enable/reset synchronizers"),
    ("u_core_reset_sync", "enable/reset synchronizers"),
    ("u_cfg_reset_sync", "enable/reset synchronizers"),
    ("u_bist_run_sync", "enable/reset synchronizers"),
    ("u_bist_done_sync", "enable/reset synchronizers"),
]

CLOCK_TREE = "clock tree"
OTHER = "other (decap, tie, spare)"
MACROS = "macros (RM_*)"
ENGINES = "engines (4 x engine figure)"
PIN_REGISTERS = "pin registers and reset synchronizer"
UNATTRIBUTED = "unattributed (ports only)"
OTHER_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tiehi", "sg13g2_tielo")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "clk"}


def say(message):
    print(message, file=sys.stderr, flush=True)


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
        pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
        direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
        with open(path, errors="replace") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_re.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    connection_re = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
    instances = {}
    alias = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            alias[strip_name(left)] = strip_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = []
        for pin, expression in connection_re.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [strip_name(part) for part in expression[1:-1].split(",")]
            else:
                nets = [strip_name(expression)] if expression else []
            for net in nets:
                if net and not re.match(r"\d+'[bh]", net):
                    pins.append((pin, net, pin in outputs.get(cell, ())))
        instances[name] = (cell, pins)
    return instances, alias


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = line_re.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_by_name(name, rules, top_level):
    for prefix, unit in rules:
        if name == prefix or name.startswith(prefix + "."):
            return unit
    if "." not in name:
        return PIN_REGISTERS if not top_level else None
    return None


def bank_of(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def popcount_units(bits, masks, order):
    best, best_count = None, 0
    for unit in order:
        count = (bits & masks[unit]).bit_count()
        if count > best_count:
            best, best_count = unit, count
    return best


def cone_bits(start_nodes, neighbours, endpoint_bit, traversable):
    # walk the cones without recursion, post-order, so deep logic does not hit the stack limit
    memo = {}
    for start in start_nodes:
        if start in memo:
            continue
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if expanded:
                bits = 0
                for other in neighbours(node):
                    if other in endpoint_bit:
                        bits |= endpoint_bit[other]
                    elif other in traversable:
                        bits |= memo.get(other, 0)
                memo[node] = bits
                continue
            if node in memo:
                continue
            memo[node] = 0
            stack.append((node, True))
            for other in neighbours(node):
                if other in traversable and other not in memo and other not in endpoint_bit:
                    stack.append((other, False))
    return memo


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def analyse(folder, engine_power_mw=None):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["figures"]
    top_level = report["top"] != "ctr_engine"
    rules = TOP_UNITS if top_level else ENGINE_UNITS

    # read the run's inputs
    say(f"power_breakdown: reading {folder}")
    power_tcl = open(os.path.join(folder, "power", "power.tcl")).read()
    libs = re.findall(r'"([^"]+\.lib)"', re.search(r"set ::so::libs \[list (.*)\]", power_tcl).group(1))
    outputs = read_liberty_outputs(libs)
    instances, alias = read_netlist(os.path.join(folder, "layout", "final.v"), outputs)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    power = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        handle.readline()
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    groups = defaultdict(set)
    clocks = []
    for line in open(os.path.join(folder, "power", "clocks.log")):
        fields = line.split()
        if fields[:1] == ["GROUP"]:
            groups[fields[1]].add(" ".join(fields[2:]))
        elif fields[:1] == ["CLOCK"]:
            clocks.append((fields[1], float(fields[2]), int(fields[3])))
    say(f"power_breakdown: {len(power)} instances, {len(instances)} in the netlist, {len(activity)} activities")

    # classify by class
    def is_macro(cell):
        return not cell.startswith("sg13g2_")

    def power_class(name, cell):
        if is_macro(cell):
            return "macro"
        if name in groups["clock"]:
            return "clock"
        if name in groups["sequential"]:
            return "sequential"
        return "combinational"

    classes = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        entry = classes[power_class(name, cell)]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage

    # build the net graph
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net, is_output in pins:
            net = alias.get(net, net)
            (drivers if is_output else loads)[net].append((name, pin))

    sequential = {name for name in groups["sequential"] if name in instances}
    clock_cells = groups["clock"]

    def unit_of_fixed(name, cell):
        if cell.startswith(OTHER_CELLS) or name.startswith("spare_"):
            return OTHER
        if name in clock_cells:
            return CLOCK_TREE
        if is_macro(cell):
            return ENGINES if top_level else MACROS
        if name in sequential:
            return unit_by_name(name, rules, top_level)
        return None

    units = {}
    for name, (cell, *_rest) in power.items():
        units[name] = unit_of_fixed(name, cell)

    # endpoints: flops, SRAMs and clock-gate enables, by their own hierarchy
    endpoint_unit = {}
    for name in instances:
        cell = instances[name][0]
        if units.get(name) in (OTHER, ENGINES):
            continue
        if name in sequential or name in clock_cells or is_macro(cell):
            unit = unit_by_name(name, rules, top_level)
            if unit:
                endpoint_unit[name] = unit
    order = []
    for _prefix, unit in rules:
        if unit not in order:
            order.append(unit)
    if not top_level:
        order.append(PIN_REGISTERS)
    endpoint_bit = {name: 1 << index for index, name in enumerate(sorted(endpoint_unit))}
    masks = defaultdict(int)
    for name, unit in endpoint_unit.items():
        masks[unit] |= endpoint_bit[name]
    combinational = {name for name in instances if units.get(name) is None and name not in sequential
                     and not is_macro(instances[name][0])}

    def forward(name):
        for pin, net, is_output in instances[name][1]:
            if is_output:
                for load, load_pin in loads[alias.get(net, net)]:
                    if load_pin not in CLOCK_PINS:
                        yield load

    def backward(name):
        for pin, net, is_output in instances[name][1]:
            if not is_output:
                for driver, _pin in drivers[alias.get(net, net)]:
                    yield driver

    # attribute combinational cells by the first flops ahead, then behind
    say(f"power_breakdown: attributing {len(combinational)} combinational cells")
    ahead = cone_bits(combinational, forward, endpoint_bit, combinational)
    behind_needed = [name for name in combinational if not ahead.get(name)]
    behind = cone_bits(behind_needed, backward, endpoint_bit, combinational)
    by_input = 0
    for name in combinational:
        unit = popcount_units(ahead.get(name, 0), masks, order)
        if unit is None:
            unit = popcount_units(behind.get(name, 0), masks, order)
            if unit:
                by_input += 1
        units[name] = unit or UNATTRIBUTED
    for name in power:
        if units.get(name) is None:
            units[name] = UNATTRIBUTED

    by_unit = defaultdict(lambda: [0.0, 0, 0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        entry = by_unit[units[name]]
        entry[0] += total
        entry[1] += 1
        entry[2] += name in sequential and not is_macro(cell)
    if top_level and engine_power_mw is not None:
        by_unit[ENGINES][0] += 4 * engine_power_mw * 1e-3

    # trace each clock from its port to the clock pins
    flop_clock = {}
    for clock_name, period, _count in clocks:
        seen = set()
        nets = [clock_name]
        while nets:
            net = nets.pop()
            net = alias.get(net, net)
            for load, load_pin in loads[net]:
                if load in clock_cells and load not in seen:
                    seen.add(load)
                    nets.extend(n for p, n, o in instances[load][1] if o)
                elif load_pin in CLOCK_PINS and load not in flop_clock:
                    flop_clock[load] = (clock_name, period)

    # bank activity
    clock_rate = {name: 2.0 / period for name, period, _count in clocks}
    banks = defaultdict(list)
    for name in sequential:
        cell = instances[name][0]
        if is_macro(cell) or units[name] == OTHER:
            continue
        clock_name, period = flop_clock.get(name, (clocks[0][0], clocks[0][1]))
        q_pin = "Q" if f"{name}.Q" in activity else "Q_N"
        q_rate = activity.get(f"{name}.{q_pin}", (0.0, 0.0))[0]
        clk_rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        d_rate = activity.get(f"{name}.D", (0.0, 0.0))[0]
        banks[bank_of(name)].append({
            "name": name, "cell": cell, "clock": clock_name, "frequency": 1.0 / period,
            "load": q_rate * period, "clk_open": clk_rate / clock_rate[clock_name],
            "d_rate": d_rate, "q_rate": q_rate, "power": power[name][4], "internal": power[name][1]})

    # clock-pin power from ungated flops that load in under 1% of cycles
    quiet = [flop["internal"] for bank in banks.values() for flop in bank
             if flop["load"] < 0.01 and flop["clk_open"] > 0.995 and flop["cell"] == "sg13g2_sdfrbpq_1"]
    clock_pin_w = statistics.mean(quiet) if quiet else 0.0

    # clock gates
    gates = []
    for name in sorted(groups["clock"]):
        if name in instances and f"{name}.GCLK" in activity:
            source = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
            gates.append((name, activity[f"{name}.GCLK"][0], source))
    main_clock = clocks[0]
    tree_per_sink_w = by_unit[CLOCK_TREE][0] / main_clock[2] if main_clock[2] else 0.0

    # SRAM enables
    srams = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell.startswith("RM_"):
            enables = {pin: activity.get(f"{name}.{pin}", (0.0, 0.0)) for pin in
                       ("A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN") if f"{name}.{pin}" in activity}
            srams.append((name, cell, enables, power[name][4]))

    return {"folder": folder, "name": report.get("name", report["top"]), "figures": figures,
            "top_level": top_level, "classes": classes,
            "by_unit": by_unit, "order": order, "banks": banks, "clock_pin_w": clock_pin_w,
            "quiet_flops": len(quiet), "tree_per_sink_w": tree_per_sink_w, "clocks": clocks,
            "srams": srams, "gates": gates, "by_input": by_input, "power": power, "activity": activity,
            "instances": instances, "units": units, "engine_power_mw": engine_power_mw,
            "flop_clock": flop_clock}


def bank_saving(flops, clock_pin_w, tree_per_sink_w, needed=0.0):
    saving = 0.0
    for flop in flops:
        idle = 1.0 - max(flop["load"], needed)
        saving += max(idle, 0.0) * flop["clk_open"] * (clock_pin_w + tree_per_sink_w)
    return saving


def render(result, bank_count):
    figures = result["figures"]
    out = []
    level = f"{'top' if result['top_level'] else 'engine'} ({result['name']})"
    out.append(f"== {level}: {result['folder']}\n")

    # class table from report.json
    rows = [(key.replace("_power_mw", ""), f"{figures[key]:.3f}") for key in
            ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    out.append(table("Power from report.json (mW)", ["figure", "mW"], rows))

    # class by component from instances.tsv
    classes = result["classes"]
    rows = []
    sums = [0.0, 0.0, 0.0]
    for name in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage = classes.get(name, [0.0, 0.0, 0.0])
        total = internal + switching + leakage
        if name == "macro" and result["top_level"]:
            total += 4 * result["engine_power_mw"]*1e-3
        report_value = figures[f"{name}_power_mw"]
        rows.append((name, f"{internal*1e3:.3f}", f"{switching*1e3:.3f}", f"{leakage*1e3:.4f}",
                     f"{total*1e3:.3f}", f"{report_value:.3f}", f"{total*1e3 - report_value:+.4f}"))
        sums = [a + b for a, b in zip(sums, (internal, switching, leakage))]
    tsv_total = sum(sums)
    engines = 4 * result["engine_power_mw"] * 1e-3 if result["top_level"] else 0.0
    rows.append(("total", f"{sums[0]*1e3:.3f}", f"{sums[1]*1e3:.3f}", f"{sums[2]*1e3:.4f}",
                 f"{(tsv_total + engines)*1e3:.3f}", f"{figures['power_mw']:.3f}",
                 f"{(tsv_total + engines)*1e3 - figures['power_mw']:+.4f}"))
    rows.append(("report.json", f"{figures['internal_power_mw']:.3f}", f"{figures['switching_power_mw']:.3f}",
                 f"{figures['leakage_power_mw']:.4f}", "", "", ""))
    note = " (macro includes 4 x engine, not in instances.tsv)" if result["top_level"] else ""
    out.append(table(f"Class by component from instances.tsv (mW){note}",
                     ["class", "internal", "switching", "leakage", "total", "report.json", "difference"], rows))

    # unit table
    by_unit = result["by_unit"]
    total = sum(entry[0] for entry in by_unit.values())
    names = sorted(by_unit, key=lambda unit: -by_unit[unit][0])
    rows = [(unit, f"{by_unit[unit][0]*1e3:.3f}", f"{100*by_unit[unit][0]/total:.1f}", by_unit[unit][1],
             by_unit[unit][2]) for unit in names]
    rows.append(("total", f"{total*1e3:.3f}", "100.0", sum(e[1] for e in by_unit.values()),
                 sum(e[2] for e in by_unit.values())))
    out.append(table("Power by unit (mW)", ["unit", "mW", "share %", "cells", "flops"], rows))
    out.append(f"unit total {total*1e3:.4f} mW, report.json power_mw {figures['power_mw']:.4f} mW, "
               f"difference {total*1e3 - figures['power_mw']:+.4f} mW\n")
    out.append(f"combinational cells attributed by the input cone (no flop ahead): {result['by_input']}\n")

    # banks
    banks = result["banks"]
    ranked = sorted(banks, key=lambda bank: -sum(flop["power"] for flop in banks[bank]))[:bank_count]
    rows = []
    for bank in ranked:
        flops = banks[bank]
        loads = [flop["load"] for flop in flops]
        rows.append((bank, len(flops), f"{sum(f['power'] for f in flops)*1e3:.3f}",
                     f"{1e6*sum(f['power'] for f in flops)/len(flops):.2f}",
                     f"{100*statistics.mean(loads):.2f}", f"{100*max(loads):.2f}",
                     f"{100*statistics.mean(f['clk_open'] for f in flops):.1f}", flops[0]["clock"]))
    out.append(table(f"Largest register banks by flop power (load fraction = Q toggles / clock frequency, "
                     f"a lower bound)", ["bank", "flops", "mW", "uW/flop", "load mean %", "load max %",
                                         "clock open %", "clock"], rows))
    out.append(f"clock-pin power of a flop with constant data (mean internal power of {result['quiet_flops']} "
               f"ungated sg13g2_sdfrbpq_1 with load < 1%): {result['clock_pin_w']*1e6:.2f} uW\n")
    clock_name, period, sinks = result["clocks"][0]
    out.append(f"clock tree per sink: {result['by_unit'][CLOCK_TREE][0]*1e3:.3f} mW / {sinks} sinks of "
               f"{clock_name} = {result['tree_per_sink_w']*1e6:.2f} uW\n")

    # clock gates and gated flops
    gates = result["gates"]
    if gates:
        opens = [gclk / source for _name, gclk, source in gates if source]
        if len(gates) <= 4:
            for name, gclk, source in gates:
                out.append(f"clock gate {name}: GCLK {gclk:.6g} toggles/s, CLK {source:.6g}, "
                           f"open {100*gclk/source:.1f}% of cycles, closed {100*(1-gclk/source):.1f}%")
            out.append("")
        else:
            out.append(f"{len(gates)} clock gates: open {100*min(opens):.1f}% to {100*max(opens):.1f}% of cycles, "
                       f"mean {100*statistics.mean(opens):.1f}%\n")
    gated = [flop for bank in banks.values() for flop in bank if flop["clk_open"] < 0.995]
    if gated:
        by_open = defaultdict(int)
        for flop in gated:
            by_open[round(flop["clk_open"], 3)] += 1
        rows = [(f"{100*fraction:.1f}", f"{100*(1-fraction):.1f}", count) for fraction, count in
                sorted(by_open.items())]
        out.append(table("Gated flops (CLK toggles / clock toggles)", ["open %", "closed %", "flops"], rows[:12]))

    # SRAMs
    rows = []
    for name, cell, enables, sram_w in result["srams"]:
        text = " ".join(f"{pin} {100*duty:.1f}%" for pin, (rate, duty) in enables.items())
        rows.append((name, cell, f"{sram_w*1e3:.3f}", text))
    if rows:
        out.append(table("SRAM macros (duty of the enables from the activity)",
                         ["instance", "cell", "mW", "enable duty"], rows))
    return "\n".join(out)


def render_causes(result):
    banks = result["banks"]
    clock_pin_w = result["clock_pin_w"]
    tree_w = result["tree_per_sink_w"]
    activity = result["activity"]
    symbol_duty = activity.get("sym_valid", (0.0, 0.0))[1]

    read_duty = {}
    for name, cell, enables, _w in result["srams"]:
        owner = name.rsplit(".", 1)[0]
        duty = max(enables.get("B_REN", (0, 0))[1], enables.get("A_REN", (0, 0))[1],
                   enables.get("A_MEN", (0, 0))[1] if cell.startswith("RM_IHPSG13_1P") else 0.0)
        read_duty[owner] = duty

    def select(predicate):
        return [bank for bank in banks if predicate(bank)]

    causes = [
        ("configuration and once-a-burst banks, SRAM read data",
         select(lambda b: b in ("u_context_ctrl.shadow", "u_context_ctrl.cfg_word", "u_carrier_path.cfg",
                                "u_carrier_path.flags") or re.match(r".*\.u_sram\d?\.b?_?rdata$", b))),
        ("queue registers, slow statistics, frame tracker and pilot banks",
         select(lambda b: b.startswith(("u_burst_buffer.queue", "u_symbol_buffer.queue",
                                        "u_carrier_path.u_engine_stats.", "u_carrier_path.u_frame_tracker.",
                                        "u_carrier_path.u_pilot_estimate.")))),
        ("symbol-rate stages clocked at every sample",
         select(lambda b: b.startswith(("u_carrier_path.u_derotator.", "u_carrier_path.u_slicer.",
                                        "u_carrier_path.u_phase_detector.", "u_carrier_path.u_carrier_loop.",
                                        "u_timing_path.u_gardner.")))),
    ]
    out = []
    grand_w = 0.0
    for title, names in causes:
        rows = []
        total_flops = 0
        total_w = 0.0
        small = [0, 0.0, 0]
        for bank in sorted(names, key=lambda b: -len(banks[b])):
            flops = banks[bank]
            needed = 0.0
            owner = re.sub(r"\.b?_?rdata$", "", bank)
            if owner in read_duty:
                needed = read_duty[owner]
            elif title.startswith("symbol-rate"):
                needed = symbol_duty
            saving = bank_saving(flops, clock_pin_w, tree_w, needed)
            total_flops += len(flops)
            total_w += saving
            if len(flops) < 8:
                small = [small[0] + len(flops), small[1] + saving, small[2] + 1]
                continue
            rows.append((bank, len(flops), f"{100*statistics.mean(f['load'] for f in flops):.2f}",
                         f"{100*needed:.1f}", f"{saving*1e3:.3f}"))
        if small[2]:
            rows.append((f"{small[2]} banks of under 8 flops", small[0], "", "", f"{small[1]*1e3:.3f}"))
        rows.append(("total", total_flops, "", "", f"{total_w*1e3:.3f}"))
        grand_w += total_w
        out.append(table(f"Cause: {title} (saving mW per engine; x4 at the top = {4*total_w*1e3:.2f} mW)",
                         ["bank", "flops", "load mean %", "needed %", "saving mW"], rows))
    engine_mw = result["figures"]["power_mw"]
    out.append(f"three causes together: {grand_w*1e3:.3f} mW per engine ({100*grand_w*1e3/engine_mw:.1f}% of "
               f"{engine_mw:.3f} mW), {4*grand_w*1e3:.2f} mW at the top\n")
    out.append(f"saving = flops x (1 - max(load, needed)) x clock open x ({clock_pin_w*1e6:.2f} uW clock pin "
               f"+ {tree_w*1e6:.2f} uW clock tree per sink); needed = read duty of the SRAM, or the "
               f"sym_valid duty {100*symbol_duty:.1f}% for the symbol-rate stages\n")
    return "\n".join(out)


def main():
    arguments = sys.argv[1:]
    output = None
    if "-o" in arguments:
        index = arguments.index("-o")
        output = arguments[index + 1]
        del arguments[index:index + 2]
    if not arguments:
        sys.exit("usage: power_breakdown.py [-o tables.txt] ENGINE_RUN [TOP_RUN]")

    # the engine first, as the top's engines carry its figure
    results = []
    engine_mw = None
    for folder in arguments:
        result = analyse(folder.rstrip("/"), engine_mw)
        if not result["top_level"]:
            engine_mw = result["figures"]["power_mw"]
        elif engine_mw is None:
            engine_mw = result["figures"]["macro_power_mw"] / 4
            result["engine_power_mw"] = engine_mw
            result["by_unit"][ENGINES][0] += 4 * engine_mw * 1e-3
        results.append(result)

    text = [f"Generated by scripts/power_breakdown.py from {', '.join(arguments)}\n"]
    for result in results:
        text.append(render(result, 10 if result["top_level"] else 20))
        if not result["top_level"]:
            text.append(render_causes(result))
    text = "\n".join(text)
    print(text)
    if output:
        with open(output, "w") as handle:
            handle.write(text)
        say(f"power_breakdown: wrote {output}")


if __name__ == "__main__":
    main()
