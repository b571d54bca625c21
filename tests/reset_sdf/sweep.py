#!/usr/bin/env python3
# Register-port reset SDF sweep

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
OLD_BITS = 47
STEP_LIMIT = 120
ANNOTATION_LIMIT = 1800


def say(message):
    print("RESET_SDF: " + message, flush=True)


def stop(message):
    say("FAIL " + message)
    sys.exit(2)


def tool(name):
    path = shutil.which(name)
    if path is None:
        stop(f"{name} is not on PATH")
    return path


# simulation copies of the netlist and SDF

def plain_name(name):
    return "esc_" + re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x_" % ord(m.group()), name)


class NameMap:
    def __init__(self):
        self.original = {}

    def use(self, name):
        new = plain_name(name)
        if self.original.setdefault(new, name) != name:
            stop(f"escaped names {name} and {self.original[new]} map to one name")
        return new


def write_netlist(source, target, names):
    text = open(source).read()
    text = re.sub(r"\\(\S+)\s", lambda m: names.use(m.group(1)) + " ", text)
    open(target, "w").write(text)


def write_sim_sdf(source, target, names):
    text = open(source).read()
    token = re.compile(r"(?:[^\s()\\/]|\\.)*\\.(?:[^\s()\\/]|\\.)*")
    lines = []
    for line in text.splitlines():
        if "\\" in line:
            line = token.sub(lambda m: names.use(re.sub(r"\\(.)", r"\1", m.group(0))), line)
        lines.append(line)
    text = "\n".join(lines) + "\n"

    # Icarus reads no COND with '&' and no bus pin in an IOPATH, so the state-dependent arcs are left out, which
    # keeps every unconditional arc, and the engine cells go, because the engines are bench models.
    conditions = len(re.findall(r"\(COND ", text))
    text = re.sub(r"\n\s*\(COND [^\n]*\n[^\n]*\)\)", "", text)
    cells = text.split("\n (CELL\n")
    kept = [cell for cell in cells if 'CELLTYPE "ctr_engine"' not in cell]
    text = "\n (CELL\n".join(kept)

    open(target, "w").write(text)
    return {"conditions": conditions, "engine_cells": len(cells) - len(kept)}


# SDF facts for the proof of annotation

def probes(sdf_text, names):
    facts = {}

    # clk-to-Q of the second flop of the configuration reset synchronizer
    m = re.search(r"\(INSTANCE (u_cfg_reset_sync\\\.q\\\$\S+)\)\s*\(DELAY\s*\(ABSOLUTE\s*"
                  r"\(IOPATH CLK Q \(([\d.:]+)\) \(([\d.:]+)\)\)", sdf_text)
    if not m:
        stop("no CLK to Q arc of u_cfg_reset_sync.q in the SDF")
    flop = re.sub(r"\\(.)", r"\1", m.group(1))
    facts["flop"] = flop
    facts["flop_sim"] = names.use(flop)
    facts["clock_to_q"] = float(m.group(2).split(":")[1])

    # the longest wire of the clock tree between two buffers
    best = None
    for m in re.finditer(r"\(INTERCONNECT (clkbuf\w*)/X (clkbuf\w*)/A \(([\d.:]+)\)", sdf_text):
        value = float(m.group(3).split(":")[1])
        if best is None or value > best[2]:
            best = (m.group(1), m.group(2), value)
    if best is None:
        stop("no clock-tree wire between two buffers in the SDF")
    facts["wire"] = best

    # the wire from the clk port to the root buffer
    m = re.search(r"\(INTERCONNECT clk ((?:clkbuf|wire)\w*)/A \(([\d.:]+)\)", sdf_text)
    if not m:
        stop("no wire from the clk port to a clock buffer in the SDF")
    facts["port_wire"] = (m.group(1), float(m.group(2).split(":")[1]))
    return facts


def write_probe_header(path, facts):
    lines = [
        f"`define WIRE_FROM dut.{facts['wire'][0]}.X",
        f"`define WIRE_TO dut.{facts['wire'][1]}.A",
        f"`define WIRE_NAME \"{facts['wire'][0]}/X to {facts['wire'][1]}/A\"",
        f"`define PROBE_CLK dut.{facts['flop_sim']}.CLK",
        f"`define PROBE_Q dut.{facts['flop_sim']}.Q",
        f"`define PROBE_NAME \"{facts['flop']}\"",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


# one step's records from the bench

def parse_step(lines):
    step = {"reads": {}, "samples": [], "drops": None, "unknown": None}
    for line in lines:
        fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
        kind = line.split()[0]
        if kind == "READ":
            step["reads"][int(fields["engine"])] = (int(fields["load"]), int(fields["beats"]), fields["word"])
        elif kind == "SAMPLE":
            step["samples"].append((int(fields["lane"]), int(fields["edge"]), int(fields["kept"])))
        elif kind == "DROPS":
            step["drops"] = int(fields["counted"])
        elif kind == "UNKNOWN":
            step["unknown"] = int(fields["samples"])
    return step


def edge_number(relative, offset):
    # E1 is the first rising edge at the clk port after the fall
    return relative + 1 if offset < 0 else relative


def snapshot_state(word):
    if re.search(r"[^0-9a-f]", word):
        return "unknown", None
    value = int(word, 16)
    if value >> OLD_BITS:
        return "unknown", None
    cleared = OLD_BITS - bin(value).count("1")
    if cleared == 0:
        return "old", 0
    if cleared == OLD_BITS:
        return "cleared", cleared
    return "mixed", cleared


def classify(offset, step, period):
    errors = []
    reads = {}
    for engine in range(4):
        if engine not in step["reads"]:
            errors.append(f"no read record of engine {engine}")
            continue
        load, beats, word = step["reads"][engine]
        if load != engine:
            errors.append(f"engine {engine} loaded at edge {load}, not {engine}")
        if beats != 6:
            errors.append(f"engine {engine} took {beats} beats")
        state, cleared = snapshot_state(word)
        reads[edge_number(load, offset)] = (state, cleared, word)
    samples = {}
    for lane, relative, kept in step["samples"]:
        samples.setdefault(edge_number(relative, offset), {})[lane] = kept
    for number in range(edge_number(-8, offset), edge_number(8, offset) + 1):
        if len(samples.get(number, {})) != 4:
            errors.append(f"not every lane had a sample accepted at E{number}")
    dropped = sum(1 for lane, relative, kept in step["samples"] if not kept)
    if step["drops"] is not None and step["drops"] != dropped:
        errors.append(f"SAMPLE_DROPS reads {step['drops']}, {dropped} samples did not arrive")
    if step["unknown"]:
        errors.append(f"{step['unknown']} samples with unknown data reached the engines")
    lead = -offset if offset < 0 else period - offset
    return {"offset": offset, "lead": lead, "reads": reads, "samples": samples, "errors": errors,
            "dropped": dropped, "counted": step["drops"]}


def signature(result):
    # by edge from E, so that the change of labels at offset 0 alone is no reason to refine
    shift = 1 if result["offset"] < 0 else 0
    reads = tuple(sorted((number - shift, state) for number, (state, cleared, word) in result["reads"].items()))
    samples = tuple(sorted((number - shift, tuple(sorted(lanes.items())))
                           for number, lanes in result["samples"].items()))
    return (reads, samples, bool(result["errors"]))


def sample_kept(result, number):
    lanes = result["samples"].get(number, {})
    values = set(lanes.values())
    return values.pop() if len(values) == 1 else None


# Edge C takes the fall: the last edge at or before it for a fall at most EDGE_TAKEN ps after that edge, the next one
# for a fall over EDGE_MISSED ps after it, and either in between (interface, Resets).
EDGE_TAKEN = 1000
EDGE_MISSED = 4600


def edges_taking(result, period):
    since = result["offset"] if result["offset"] >= 0 else period + result["offset"]
    if since <= EDGE_TAKEN:
        return [0]
    if since > EDGE_MISSED:
        return [1]
    return [0, 1]


def check_from(result, taking):
    faults = []
    for number, (state, cleared, word) in result["reads"].items():
        expected = "old" if number <= taking + 1 else "cleared"
        if state in ("old", "cleared") and state != expected:
            faults.append(f"read at E{number} took {state} words, C = E{taking}")
    for number, lanes in result["samples"].items():
        expected = 1 if number <= taking + 2 else 0
        if any(kept != expected for kept in lanes.values()):
            faults.append(f"samples at E{number} {lanes}, C = E{taking}")
    return faults


def check(rule, result, period):
    faults = list(result["errors"])
    reads = result["reads"]
    for number, (state, cleared, word) in reads.items():
        if state == "unknown":
            faults.append(f"read at E{number} has unknown bits ({word})")
        elif state == "mixed":
            faults.append(f"read at E{number} mixed, {cleared} of {OLD_BITS} bits cleared")
    edges = sorted(result["samples"])
    for number in edges:
        lanes = result["samples"][number]
        kept = sample_kept(result, number)
        if number <= 0 and rule == "async-clear" and kept != 1:
            faults.append(f"sample before the fall (E{number}) dropped")
        if rule == "async-clear":
            if number == 1 and kept != 1:
                faults.append("sample at E1 dropped")
            if number == 2 and result["lead"] >= 1500 and any(lanes.values()):
                faults.append(f"sample at E2 kept with the fall {result['lead']} ps before E1")
            if number >= 3 and any(lanes.values()):
                faults.append(f"sample at E{number} kept")
    if rule == "edge-c":
        # one edge C must explain every read and every sample of the step
        candidates = [check_from(result, taking) for taking in edges_taking(result, period)]
        passing = [index for index, found in enumerate(candidates) if not found]
        if passing:
            result["taking"] = edges_taking(result, period)[passing[0]]
        else:
            faults.extend(candidates[0])
    return faults


def describe(result):
    parts = []
    for number in sorted(result["reads"]):
        state, cleared, word = result["reads"][number]
        parts.append(f"E{number}:{state}" + (f"({cleared})" if state == "mixed" else ""))
    kept = []
    for number in sorted(result["samples"]):
        lanes = result["samples"][number]
        if number < 0:
            continue
        mark = "".join("K" if lanes.get(lane) else "D" for lane in range(4))
        kept.append(f"E{number}:{mark}")
    return " ".join(parts), " ".join(kept)


# steps of one run, fed to its workers in rounds

class Run:
    def __init__(self, name, corner, period_ns, sdf, simulation, work, rule, offsets, fine_steps):
        self.name = name
        self.corner = corner
        self.period = int(round(period_ns * 1000))
        self.sdf = sdf
        self.simulation = simulation
        self.work = work
        self.rule = rule
        self.queue = list(offsets)
        self.fine_steps = list(fine_steps)
        self.results = {}
        self.raw = {}
        self.outstanding = 0
        self.finished = False
        self.failures = []
        self.measured = {}
        self.step_seconds = []
        self.lock = threading.Condition()
        self.started = time.time()

    def next_offset(self):
        with self.lock:
            while True:
                if self.queue:
                    self.outstanding += 1
                    return self.queue.pop(0)
                if self.finished:
                    return None
                if self.outstanding == 0:
                    self.refine()
                    if not self.queue:
                        self.finished = True
                        self.lock.notify_all()
                        return None
                    continue
                self.lock.wait()

    def done(self, offset, result, seconds):
        with self.lock:
            self.results[offset] = result
            self.outstanding -= 1
            self.step_seconds.append(seconds)
            self.lock.notify_all()
        count = len(self.results)
        if count % 10 == 0:
            say(f"{self.name} {self.corner}: {count} steps, last {offset} ps in {seconds:.1f} s")

    def fail(self, message):
        with self.lock:
            self.failures.append(message)
            self.outstanding = max(0, self.outstanding - 1)
            self.finished = True
            self.queue = []
            self.lock.notify_all()

    # Where two neighbouring steps differ, the steps between them are run at the next finer spacing.
    def refine(self):
        if not self.fine_steps:
            return
        spacing = self.fine_steps.pop(0)
        offsets = sorted(self.results)
        new = set()
        for low, high in zip(offsets, offsets[1:]):
            if high - low > spacing and signature(self.results[low]) != signature(self.results[high]):
                new.update(range(low + spacing, high, spacing))
        new -= set(self.results)
        self.queue = sorted(new)
        say(f"{self.name} {self.corner}: refining {len(self.queue)} steps at {spacing} ps")


def worker(run, vvp):
    log_path = os.path.join(run.work, f"worker_{threading.get_ident()}.log")
    command = [vvp, "-n", run.simulation, f"+sdf={run.sdf}", "+offsets=/dev/stdin", f"+clk_period={run.period}",
               f"+reference_latency={run.reference_latency}"]
    with open(log_path, "w") as log, open(log_path + ".err", "w") as errors:
        process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=errors,
                                   text=True, bufsize=1, cwd=run.work)
        lines = []
        offset = None
        started = None
        watchdog = threading.Timer(ANNOTATION_LIMIT, process.kill)
        watchdog.start()
        try:
            while True:
                if offset is None:
                    watchdog.cancel()
                    offset = run.next_offset()
                    if offset is None:
                        process.stdin.write("end\n")
                        process.stdin.close()
                        break
                    watchdog = threading.Timer(ANNOTATION_LIMIT if not run.results else STEP_LIMIT, process.kill)
                    watchdog.start()
                    started = time.time()
                    lines = []
                    process.stdin.write(f"{offset}\n")
                    process.stdin.flush()
                line = process.stdout.readline()
                if not line:
                    run.fail(f"the simulator stopped during step {offset} ps (see {log_path})")
                    return
                log.write(line)
                if line.startswith("RESET_SDF: measured"):
                    run.measured.setdefault(line.split(" ", 2)[2].strip(), 0)
                    run.measured[line.split(" ", 2)[2].strip()] += 1
                if line.startswith(("READ", "SAMPLE", "DROPS", "UNKNOWN")):
                    lines.append(line)
                if line.startswith("FATAL") or "$fatal" in line:
                    run.fail(f"the bench stopped: {line.strip()}")
                    return
                if line.startswith(f"STEP offset={offset} "):
                    step = parse_step(lines)
                    run.raw[offset] = step
                    run.done(offset, classify(offset, step, run.period), time.time() - started)
                    offset = None
            for line in process.stdout:
                log.write(line)
            process.wait()
        finally:
            watchdog.cancel()
            if process.poll() is None:
                process.kill()


# tool steps

def write_sdf(run_dir, corner, period, args, target, log_path):
    env = dict(os.environ, RESET_SDF_CORNER=corner, RESET_SDF_RUN=run_dir, RESET_SDF_ENGINE_VIEWS=args.engine_views,
               RESET_SDF_SDC=args.sdc, RESET_SDF_FILE=target, CORE_PERIOD=f"{period}", FLOW_HOME=args.flow_home)
    command = [tool(args.sta), "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "write_sdf.tcl")]
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=REPO)
    text = open(log_path).read()
    if status != 0 or not os.path.exists(target) or "Error" in text:
        stop(f"SDF of {run_dir} at {corner} failed (see {log_path})")
    m = re.search(r"reference (\S+) root (\S+) latency ([\d.]+)", text)
    probe = re.search(r"probe (\S+) root \S+ latency ([\d.]+)", text)
    if not m or not probe:
        stop(f"no reference or probe pin in {log_path}")
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    return {"reference": m.group(1), "root": m.group(2), "latency": float(m.group(3)), "probe": probe.group(1),
            "probe_latency": float(probe.group(2)), "unannotated": int(unannotated.group(1)) if unannotated else None}


def copy_models(pdk_root, target):
    # Each kit model declares a 10 ps precision, which would round every SDF delay, so the copies declare 1 ps.
    base = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    copies = []
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        source = os.path.join(base, name)
        if not os.path.exists(source):
            stop(f"missing {source}")
        text = open(source).read()
        if "`timescale 1ns/10ps" not in text:
            stop(f"{source} does not declare the expected time scale")
        path = os.path.join(target, name)
        open(path, "w").write(text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
        copies.append(path)
    return copies


def sweep_offsets(args):
    low, high = (int(v) for v in args.range.split(":"))
    return list(range(low, high + 1, args.step))


def window(results, predicate):
    hits = sorted(offset for offset, result in results.items() if predicate(result))
    if not hits:
        return "none"
    return f"{hits[0]} to {hits[-1]} ps ({len(hits)} steps)"


def write_report(run, path, checks):
    results = run.results
    lines = [f"Register-port reset sweep, {run.name} at {run.corner}, clk period {run.period} ps, rule {run.rule}", ""]
    lines += [f"netlist {run.source}", f"sdf {run.sdf}", ""]
    for key, value in checks:
        lines.append(f"{key}: {value}")
    lines.append("")
    lines.append("Offsets are from the rising clk edge E at the port to the fall of reg_rst_n at its port, in ps. "
                 "Reads are labelled by their edge from the fall (E1 is the first rising edge after it), samples "
                 "by their accepting edge, one letter per lane (K kept, D dropped and counted).")
    lines.append("")
    lines.append(f"{'offset':>7} {'lead':>6}  {'reads':<58} samples")
    for offset in sorted(results):
        result = results[offset]
        reads, samples = describe(result)
        faults = check(run.rule, result, run.period)
        lines.append(f"{offset:>7} {result['lead']:>6}  {reads:<58} {samples}" + ("  FAIL " + "; ".join(faults)
                                                                                  if faults else ""))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=SIGNOFF_DIR:PERIOD_NS")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--rule", choices=("async-clear", "edge-c"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-views", default=os.path.join(REPO, "build", "ctr_engine", "views"))
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints", "davos_ctr", "func.sdc"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--range", default="-2000:2000")
    parser.add_argument("--step", type=int, default=20)
    parser.add_argument("--fine", default="5,1")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--reuse", action="store_true", help="judge the saved steps of an earlier sweep if they match")
    parser.add_argument("--expect-mix", action="store_true",
                        help="pass only when the rule fails and a mixed snapshot is seen")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.engine_views = os.path.abspath(args.engine_views)
    args.sdc = os.path.abspath(args.sdc)
    started = time.time()

    # tools
    iverilog = tool("iverilog")
    vvp = tool("vvp")
    if os.path.realpath(iverilog).startswith("/usr/bin"):
        stop(f"iverilog on PATH is {iverilog}, the old one")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    say(f"simulator {version}")
    os.makedirs(args.out, exist_ok=True)
    models = copy_models(args.pdk_root, args.out)
    corners = args.corners.split(",")

    # netlists, SDF and benches
    runs = []
    notes = {}
    for item in args.run:
        name, rest = item.split("=", 1)
        run_dir, period = rest.rsplit(":", 1)
        run_dir = os.path.abspath(run_dir)
        netlist = os.path.join(run_dir, "layout", "final.v")
        for path in [netlist] + [os.path.join(run_dir, "parasitics", CORNER_NAMES[c] + ".spef") for c in corners]:
            if not os.path.exists(path):
                stop(f"missing {path}")
        work = os.path.join(args.out, name)
        os.makedirs(work, exist_ok=True)
        names = NameMap()
        say(f"{name}: netlist {netlist}")
        sim_netlist = os.path.join(work, "final_sim.v")
        write_netlist(netlist, sim_netlist, names)
        for corner in corners:
            corner_work = os.path.join(work, corner)
            os.makedirs(corner_work, exist_ok=True)
            stamp = {"netlist": netlist, "modified": os.path.getmtime(netlist), "period": period, "range": args.range,
                     "step": args.step, "fine": args.fine}
            saved = os.path.join(corner_work, "steps.json")
            if args.reuse and os.path.exists(saved):
                record = json.load(open(saved))
                if record["stamp"] == stamp:
                    run = Run(name, corner, float(period), record["sdf"], record["simulation"], corner_work, args.rule,
                              [], [])
                    run.raw = {int(offset): step for offset, step in record["raw"].items()}
                    for step in run.raw.values():
                        step["reads"] = {int(engine): tuple(read) for engine, read in step["reads"].items()}
                    run.results = {offset: classify(offset, step, run.period) for offset, step in run.raw.items()}
                    run.measured = record["measured"]
                    run.step_seconds = record["seconds"]
                    run.finished = True
                    run.source = netlist
                    notes[id(run)] = record["facts"]
                    runs.append(run)
                    say(f"{name} {corner}: reusing {len(run.raw)} steps from {saved}")
                    continue
            raw_sdf = os.path.join(corner_work, "davos_ctr.sdf")
            say(f"{name} {corner}: writing SDF")
            facts = write_sdf(run_dir, corner, float(period), args, raw_sdf, os.path.join(corner_work, "sdf.log"))
            sdf_text = open(raw_sdf).read()
            facts.update(probes(sdf_text, names))
            sim_sdf = os.path.join(corner_work, "davos_ctr_sim.sdf")
            facts.update(write_sim_sdf(raw_sdf, sim_sdf, names))
            write_probe_header(os.path.join(corner_work, "probe.svh"), facts)
            simulation = os.path.join(corner_work, "sim.vvp")
            say(f"{name} {corner}: compiling")
            command = [iverilog, "-g2012", "-gspecify", "-ginterconnect", "-I", corner_work, "-o", simulation,
                       "-s", "reset_sdf_tb", os.path.join(HERE, "reset_sdf_tb.sv"),
                       os.path.join(HERE, "ctr_engine_model.sv")] + models + [sim_netlist]
            with open(os.path.join(corner_work, "compile.log"), "w") as log:
                if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
                    stop(f"compile of {name} {corner} failed (see {corner_work}/compile.log)")
            run = Run(name, corner, float(period), sim_sdf, simulation, corner_work, args.rule, sweep_offsets(args),
                      [int(v) for v in args.fine.split(",") if v])
            run.stamp = stamp
            run.source = netlist
            run.reference_latency = int(round((facts["latency"] + facts["port_wire"][1]) * 1000))
            notes[id(run)] = facts
            runs.append(run)

    # steps in parallel, the same number of workers for each run
    per_run = max(1, args.jobs // len(runs))
    pending = [run for run in runs if not run.finished]
    if pending:
        say(f"{len(pending)} runs, {per_run} simulators each, {len(sweep_offsets(args))} first steps each")
    threads = []
    for run in runs:
        if run.finished:
            continue
        for _ in range(per_run):
            thread = threading.Thread(target=worker, args=(run, vvp), daemon=True)
            thread.start()
            threads.append(thread)
    for thread in threads:
        thread.join()

    # keep the steps for a later judgement
    for run in runs:
        if hasattr(run, "stamp") and not run.failures:
            record = {"stamp": run.stamp, "sdf": run.sdf, "simulation": run.simulation, "raw": run.raw,
                      "measured": run.measured, "seconds": run.step_seconds, "facts": notes[id(run)]}
            json.dump(record, open(os.path.join(run.work, "steps.json"), "w"))

    # judge each run
    status = 0
    mixed_seen = False
    for run in runs:
        facts = notes[id(run)]
        checks = annotation_checks(run, facts)
        report = os.path.join(run.work, f"report_{run.rule}.txt")
        faults = {offset: check(run.rule, result, run.period) for offset, result in run.results.items()}
        failing = sorted(offset for offset, items in faults.items() if items)
        mixed = window(run.results, lambda r: any(s == "mixed" for s, c, w in r["reads"].values()))
        later = window(run.results, lambda r: r["reads"].get(3, ("",))[0] == "cleared")
        if mixed != "none":
            mixed_seen = True
        checks.append(("mixed snapshots", mixed))
        checks.append(("E3 read took cleared words", later))
        if run.rule == "edge-c":
            early = window(run.results, lambda r: r.get("taking") == 0 and r["offset"] >= 0)
            checks.append(("fall after E taken at E (C = E0)", early))
        write_report(run, report, checks)
        annotation_failed = [text for text in checks if text[0].startswith("annotation") and "FAIL" in text[1]]
        verdict = "PASS"
        if run.failures or not run.results:
            verdict = "FAIL (could not run: " + "; ".join(run.failures or ["no steps"]) + ")"
            status = max(status, 2)
        elif annotation_failed:
            verdict = "FAIL (annotation: " + "; ".join(text[1] for text in annotation_failed) + ")"
            status = max(status, 2)
        elif failing:
            verdict = f"FAIL ({len(failing)} of {len(run.results)} steps break rule {run.rule})"
            status = max(status, 1)
        seconds = statistics(run.step_seconds)
        taken = f", taken at the edge before the fall {early}" if run.rule == "edge-c" else ""
        say(f"{run.name} {run.corner} period {run.period} ps: {verdict}, {len(run.results)} steps, mixed {mixed}, "
            f"E3 cleared {later}{taken}, {seconds}, report {report}")
    say(f"finished in {time.time() - started:.0f} s")
    if args.expect_mix:
        if status == 1 and mixed_seen:
            say("the sweep fails on mixed snapshots as expected")
            return 0
        say("the sweep was expected to fail on a mixed snapshot")
        return 1
    return status


def statistics(values):
    if not values:
        return "no step times"
    return f"{sum(values) / len(values):.1f} s a step"


def annotation_checks(run, facts):
    checks = []
    measured = " | ".join(run.measured)

    def figure(pattern):
        m = re.search(pattern, measured)
        return int(m.group(1)) if m else None

    clock_to_q = figure(r"CLK to Q rise (-?\d+) ps")
    expected = facts["clock_to_q"] * 1000
    checks.append(("annotation clk-to-Q of " + facts["flop"],
                   f"{clock_to_q} ps in simulation, {expected:.1f} ps in the SDF, "
                   + ("ok" if clock_to_q is not None and abs(clock_to_q - expected) <= 1 else "FAIL")))
    wire = figure(r"wire \S+ to \S+ rise (-?\d+) ps")
    expected = facts["wire"][2] * 1000
    checks.append((f"annotation wire {facts['wire'][0]}/X to {facts['wire'][1]}/A",
                   f"{wire} ps in simulation, {expected:.1f} ps in the SDF, "
                   + ("ok" if wire is not None and abs(wire - expected) <= 1 else "FAIL")))
    latency = figure(r"clk latency (-?\d+) ps at (?!the engine)")
    expected = (facts["probe_latency"] + facts["port_wire"][1]) * 1000
    checks.append((f"annotation clock latency from the clk port to {facts['probe']}",
                   f"{latency} ps in simulation, {expected:.1f} ps from OpenSTA and the port wire, "
                   + ("ok" if latency is not None and abs(latency - expected) <= 15 else "FAIL")))
    checks.append(("SDF arcs left out for Icarus",
                   f"{facts['conditions']} COND arcs, {facts['engine_cells']} engine cells"))
    checks.append(("drivers without parasitics in OpenSTA", f"{facts['unannotated']}"))
    summary, failed = sdf_messages(run.work, run.sdf, os.path.join(run.work, "sdf_messages.txt"))
    checks.append(("annotation messages of Icarus", summary + (" FAIL" if failed else "")))
    return checks


def sdf_messages(work, sdf, target):
    # Icarus can place no INTERCONNECT delay on a bit of a bused top-level port. Those wires, and the header's
    # voltage and temperature, are the only messages allowed besides the timing checks it does not model.
    logs = sorted(name for name in os.listdir(work) if name.startswith("worker_") and name.endswith(".log"))
    if not logs:
        return "no simulator log", True
    sdf_lines = open(sdf).read().splitlines()
    counts = {}
    for line in open(os.path.join(work, logs[0])):
        m = re.match(r"SDF (ERROR|WARNING): \S+?:(\d+): (.*)", line.strip())
        if not m:
            if line.startswith("SDF "):
                counts["other: " + line.strip()] = counts.get("other: " + line.strip(), 0) + 1
            continue
        number, message = int(m.group(2)), m.group(3)
        text = sdf_lines[number - 1] if number <= len(sdf_lines) else ""
        if message == "Chosen value not defined." and re.match(r"\s*\((VOLTAGE|TEMPERATURE) ", text):
            key = "header voltage or temperature"
        elif message == "TIMINGCHECK not supported.":
            key = "timing checks"
        elif message.startswith("Could not find intermodpath"):
            ends = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", text)
            if ends and any("/" not in end and "[" in end for end in ends.groups()):
                key = "wires of bused top-level ports"
            else:
                key = "other: " + message + " " + text.strip()
        else:
            key = "other: " + message + " " + text.strip()
        counts[key] = counts.get(key, 0) + 1
    with open(target, "w") as channel:
        for key, count in sorted(counts.items(), key=lambda item: -item[1]):
            channel.write(f"{count:7d} {key}\n")
    failed = any(key.startswith("other") for key in counts)
    summary = ", ".join(f"{count} {key}" for key, count in sorted(counts.items(), key=lambda item: -item[1]))
    return summary or "none", failed


if __name__ == "__main__":
    sys.exit(main())
