#!/usr/bin/env python3
"""Hand-off checks and manifest"""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"HANDOFF: {message}")
    sys.exit(1)


def shown(path):
    """A path relative to the repository where it lies inside it."""
    path = os.path.abspath(path)
    repo = str(REPO)
    return os.path.relpath(path, repo) if path.startswith(repo + os.sep) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(args):
    missing = [file for file in args.files if not os.path.isfile(file)]
    for file in missing:
        print(f"HANDOFF: {args.level}: missing {file}")
    if missing:
        fail(f"{args.level}: {len(missing)} of {len(args.files)} inputs missing; run make signoff first, "
             f"or point the hand-off at a finished sign-off run folder")
    print(f"HANDOFF: {args.level}: all {len(args.files)} inputs found")


def fresh(args):
    reference = os.path.getmtime(args.reference)
    stale = [file for file in args.files if os.path.getmtime(file) < reference]
    for file in stale:
        print(f"HANDOFF: {file} is older than {args.reference}")
    if stale:
        fail(f"{args.level}: run make {args.target} for the final layout first")
    print(f"HANDOFF: {args.level}: newer than {os.path.basename(args.reference)}: "
          f"{' '.join(os.path.basename(file) for file in args.files)}")


def signoff(args):
    """Check that the sign-off run passed and judged exactly the files that are handed off."""
    report = Path(args.folder) / "report.json"
    record = Path(args.stage) / "logs" / f"signoff_{args.level}.txt"
    record.parent.mkdir(parents=True, exist_ok=True)
    if not report.is_file():
        if not args.trial:
            fail(f"{args.level}: {report} is missing, so {args.folder} is no finished sign-off run; "
                 f"set HANDOFF_TRIAL=1 for a trial hand-off from it")
        print(f"HANDOFF: {args.level}: TRIAL, {args.folder} has no report.json, so its verdict and inputs are not checked")
        record.write_text(f"{args.level}\t{shown(args.folder)}\tnone\t0\ttrial hand-off, the run left no report.json\n")
        return
    data = json.loads(report.read_text())
    verdict = data.get("verdict", "none")
    inputs = data.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{args.level}: {report} lists no inputs")
    # An OPEN run failed only on its pending items: the views go out from that best layout, marked as not signed off.
    if verdict not in ("PASS", "OPEN") and not args.trial:
        fail(f"{args.level}: the sign-off run in {args.folder} ended {verdict}, not PASS or OPEN")
    matched = 0
    for file in args.files:
        key = shown(file)
        if key not in inputs:
            print(f"HANDOFF: {args.level}: {key} is not among the inputs of the sign-off run")
            continue
        if not os.path.isfile(file):
            fail(f"{args.level}: the sign-off run read {key}, which is missing now")
        if sha256(file) != inputs[key]:
            fail(f"{args.level}: {key} has changed since the sign-off run in {args.folder}; run make signoff again")
        matched += 1
    if not matched:
        fail(f"{args.level}: the sign-off run in {args.folder} lists none of the hand-off's sources")
    note = ""
    if verdict == "OPEN":
        note = "not signed off, the run ended OPEN on the items of signoff/pending"
        print(f"HANDOFF: {args.level}: NOT SIGNED OFF, the sign-off run in {args.folder} ended OPEN")
    elif verdict != "PASS":
        note = f"trial hand-off, the run ended {verdict}"
        print(f"HANDOFF: {args.level}: TRIAL, the sign-off run in {args.folder} ended {verdict}")
    print(f"HANDOFF: {args.level}: sign-off run {args.folder} ended {verdict}; "
          f"{matched} of its inputs are sources of the hand-off, unchanged")
    record.write_text(f"{args.level}\t{shown(args.folder)}\t{verdict}\t{matched}\t{note}\n")


def lef_shapes(path):
    """Pins with their use and shapes per layer, and obstruction shapes per layer."""
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and not in_obs:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": {}}
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "OBS":
                in_obs = True
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer is not None:
                if in_obs:
                    obstructions[layer] = obstructions.get(layer, 0) + 1
                elif pin is not None:
                    shapes = pins[pin]["shapes"]
                    shapes[layer] = shapes.get(layer, 0) + 1
    return macro, pins, obstructions


def def_top_shapes(path, layers):
    """Fill rectangles and special-net wires per layer of a DEF; vias are left out."""
    fills = dict.fromkeys(layers, 0)
    wires = dict.fromkeys(layers, 0)
    section = None
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+.*?\(\s*\S+\s+\S+\s*\)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("FILLS "):
                section = "fills"
            elif line.startswith("SPECIALNETS "):
                section = "specialnets"
            elif line.startswith("END FILLS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section == "fills":
                match = re.search(r"LAYER\s+(\S+)", line)
                if match and match.group(1) in fills:
                    fills[match.group(1)] += line.count("RECT") + line.count("POLYGON")
            elif section == "specialnets":
                match = wire.search(line)
                if match and match.group(1) in wires:
                    wires[match.group(1)] += 1
    return fills, wires


def lef(args):
    """Count the abstract's top-metal shapes against the layout, and find its supply pins."""
    layers = ("TopMetal1", "TopMetal2")
    macro, pins, obstructions = lef_shapes(args.lef)
    if macro != args.level:
        fail(f"{args.lef} describes {macro}, not {args.level}")
    fills, wires = def_top_shapes(args.layout, layers)
    lines = []
    short = False
    for layer in layers:
        pin_shapes = sum(pin["shapes"].get(layer, 0) for pin in pins.values())
        expected = fills[layer] + wires[layer]
        have = obstructions.get(layer, 0)
        lines.append(f"{layer}: {have} obstructions and {pin_shapes} pin shapes; "
                     f"the layout has {fills[layer]} fill shapes and {wires[layer]} supply wires")
        if have < expected:
            short = True
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in sorted(supplies.items()):
        shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(pin["shapes"].items()))
        lines.append(f"supply pin {name} ({pin['use']}): {shapes or 'no shapes'}")
    for line in lines:
        print(f"HANDOFF: {os.path.basename(args.lef)}: {line}")
    record = Path(args.stage) / "logs" / f"lef_{args.level}.txt"
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("".join(line + "\n" for line in lines))
    uses = {pin["use"] for pin in supplies.values() if pin["shapes"]}
    if "POWER" not in uses or "GROUND" not in uses:
        fail(f"{args.lef} lacks a power or a ground pin with shapes")
    if short:
        fail(f"{args.lef} holds fewer top-metal obstructions than {args.layout} has shapes")


def netlist(args):
    """One module of the level, with the named macros only as cell references."""
    text = Path(args.netlist).read_text()
    modules = re.findall(r"^\s*module\s+([\w$\\]+)", text, re.M)
    if modules != [args.level]:
        fail(f"{args.netlist} defines the modules {' '.join(modules) or 'none'}, not {args.level} alone")
    for macro in args.macro:
        instances = re.findall(rf"^\s*{re.escape(macro)}\s+(\S+)\s*\(", text, re.M)
        if not instances:
            fail(f"{args.netlist} has no instance of {macro}")
        print(f"HANDOFF: {os.path.basename(args.netlist)}: {macro} is a cell reference of "
              f"{' '.join(instances)} and is not defined")
    print(f"HANDOFF: {os.path.basename(args.netlist)}: module {args.level}")


def spef(args):
    for file in args.files:
        with open(file) as handle:
            head = handle.read(4096)
        match = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
        if not match or match.group(1) != args.level:
            fail(f"{file} is no SPEF of {args.level}")
    print(f"HANDOFF: {args.level}: {len(args.files)} SPEF files of {args.level}")


def record_file(stage, level, destination, source, content):
    with open(Path(stage) / "logs" / f"files_{level}.tsv", "a") as handle:
        handle.write(f"{level}/{destination}\t{source}\t{content}\n")


def copy(args):
    target = Path(args.stage) / args.level / args.destination
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(args.source, target)
    record_file(args.stage, args.level, args.destination, shown(args.source), args.content)
    print(f"HANDOFF: {args.level}/{args.destination} from {shown(args.source)}")


def add(args):
    if not (Path(args.stage) / args.level / args.destination).is_file():
        fail(f"{args.level}/{args.destination} was not written")
    record_file(args.stage, args.level, args.destination, args.source, args.content)


def manifest(args):
    stage = Path(args.stage)
    logs = stage / "logs"
    rows = []
    listed = set()
    lines = []
    for level in args.levels:
        record = logs / f"files_{level}.tsv"
        if not record.is_file():
            fail(f"the hand-off holds no file of {level}")
        lines += record.read_text().splitlines()
    for line in lines:
        name, source, content = line.split("\t")
        if name in listed:
            fail(f"{name} is listed twice")
        listed.add(name)
        path = stage / name
        rows.append((name, path.stat().st_size, sha256(path), content, source))
    present = {str(path.relative_to(stage)) for path in stage.rglob("*")
               if path.is_file() and path.parts[len(stage.parts)] != "logs"}
    if present - listed:
        fail(f"unlisted files in {stage}: {' '.join(sorted(present - listed))}")

    runs = []
    for level in args.levels:
        record = logs / f"signoff_{level}.txt"
        if not record.is_file():
            fail(f"{level} has no sign-off record")
    # each level's run, then its other speed grades' runs (LEVEL-GRADE)
    for level in args.levels:
        for record in [logs / f"signoff_{level}.txt"] + sorted(logs.glob(f"signoff_{level}-*.txt")):
            runs.append(record.read_text().rstrip("\n").split("\t"))

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    out = [
        "Davos-CTR hand-off",
        "",
        f"Commit {args.commit}, written by make handoff on {now}. Each file below is a copy of its source,",
        "or was written from the sources named by the script in its source column. The folder logs/ holds",
        "the records of the checks below and is no part of the hand-off.",
        "",
        "Sign-off runs",
        "",
        f"{'level':<16} {'verdict':<10} {'matched':<8} folder",
    ]
    for level, folder, verdict, matched, note in runs:
        out.append(f"{level:<16} {verdict:<10} {matched:<8} {folder}")
    out.append("")
    out.append("matched: inputs of the run whose sha256 is that of the hand-off's source.")
    for level, folder, verdict, matched, note in runs:
        if note:
            out.append(f"{level}: {note}.")
    out += ["", "Files", ""]
    folders = {run[0]: run[1] for run in runs}
    width = max(len(row[0]) for row in rows)
    run_width = max(len(folder) for folder in folders.values())
    out.append(f"{'file':<{width}} {'bytes':>11} {'sha256':<64} {'sign-off run':<{run_width}} content; source")
    for name, size, digest, content, source in rows:
        folder = folders.get(name.split("/")[0], "-")
        out.append(f"{name:<{width}} {size:>11} {digest} {folder:<{run_width}} {content}; {source}")

    out += ["", "Checks", ""]
    for level in args.levels:
        record = logs / f"lef_{level}.txt"
        if record.is_file():
            for line in record.read_text().splitlines():
                out.append(f"{level}.lef {line}")
    results = sorted(logs.glob("sdc_*.slack.result"))
    if not results:
        fail("no SDC view was checked")
    out.append("")
    out.append("SDC views read back without the sign-off helper, worst slack (ns) at slow_1p08V_125C:")
    out.append(f"{'grade':<10} {'level':<10} {'mode':<6} {'check':<6} {'group':<14} {'original':>12} {'read back':>12} {'difference':>10}")
    for result in results:
        grade = "150 MHz" if result.name.endswith("_150.slack.result") else "137.5 MHz"
        for line in result.read_text().splitlines():
            out.append(f"{grade:<10} " + line.rsplit(" ", 1)[0])
    for level in args.levels:
        record = logs / f"spares_{level}.log"
        if record.is_file():
            for line in record.read_text().splitlines():
                if line.startswith("SPARES: "):
                    out.append(line[len("SPARES: "):].replace(str(stage) + "/", ""))
    (stage / "MANIFEST.txt").write_text("\n".join(out) + "\n")
    print(f"HANDOFF: MANIFEST.txt lists {len(rows)} files of {', '.join(args.levels)} at {args.commit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="folder that the hand-off is written to")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("need", help="fail on missing inputs")
    command.add_argument("level")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=need)

    command = commands.add_parser("fresh", help="fail on files older than the final database")
    command.add_argument("level")
    command.add_argument("target", help="make target that writes the files")
    command.add_argument("reference")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=fresh)

    command = commands.add_parser("signoff", help="check the sign-off run against the sources")
    command.add_argument("level")
    command.add_argument("folder")
    command.add_argument("files", nargs="+")
    command.add_argument("--trial", action="store_true")
    command.set_defaults(run=signoff)

    command = commands.add_parser("lef", help="check the abstract")
    command.add_argument("level")
    command.add_argument("lef")
    command.add_argument("layout", help="DEF of the final layout")
    command.set_defaults(run=lef)

    command = commands.add_parser("netlist", help="check the netlist's modules")
    command.add_argument("level")
    command.add_argument("netlist")
    command.add_argument("--macro", action="append", default=[])
    command.set_defaults(run=netlist)

    command = commands.add_parser("spef", help="check the parasitics' design")
    command.add_argument("level")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=spef)

    for name, run in (("copy", copy), ("add", add)):
        command = commands.add_parser(name, help=f"{name} a file of the hand-off and list it")
        command.add_argument("level")
        command.add_argument("source")
        command.add_argument("destination")
        command.add_argument("content")
        command.set_defaults(run=run)

    command = commands.add_parser("manifest", help="write MANIFEST.txt")
    command.add_argument("commit")
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
