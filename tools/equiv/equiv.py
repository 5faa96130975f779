"""Equivalence check inputs and run"""

import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

# Exit codes of eqcheck
MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "the checker could not run",
}

# Findings of the reference that tell of x: under golden_x free the netlist has
# to agree whatever such an x holds
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def fail(message, code=2):
    print(f"equiv: {message}", flush=True)
    sys.exit(code)


def drop_ports(text, top, ports):
    """Copy of a netlist whose top module no longer has the given outputs.

    Each port leaves the module header, and its output declaration becomes a
    wire, so the cells that drove it stay and drive nothing outside.
    """
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"module {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"

    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            fail(f"no single output declaration of {port} in {top}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\s*\n", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body, count=1)
    return text[:header.start()] + new_header + body + text[end:]


def netlist(args):
    with open(args.source) as source:
        text = source.read()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(drop_ports(text, args.top, args.remove_port))
    print(f"equiv: {args.output} written without {' '.join(args.remove_port)}", flush=True)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job(args):
    folder = args.folder
    for name in (args.reference, args.reference + ".boxes", args.netlist):
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"missing input {os.path.join(folder, name)}")
    for lib in args.lib:
        if not os.path.isfile(lib):
            fail(f"missing library {lib}")

    # List the findings of the reference that bear on x
    if args.findings:
        with open(args.findings) as findings:
            for line in findings:
                words = line.split()
                if words and words[0] == "stop":
                    fail(f"the reference was refused: {line.strip()}")
                if words and words[0] in X_FINDINGS:
                    print(f"equiv: reference finding under golden_x {args.golden_x}: {line.strip()}", flush=True)

    # Copy the synthesis stages next to the other inputs
    stages = os.path.join(folder, "inputs", "stages")
    shutil.rmtree(stages, ignore_errors=True)
    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, stages, symlinks=False)
        hints.append("inputs/stages")
    else:
        print(f"equiv: no synthesis stages in {args.stages}, the search runs without hints", flush=True)

    # Several clocks need the control rule off: glitches and crossings go unchecked
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{args.reference}.boxes']",
        f"  - ['{args.netlist}', '{args.reference}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(pair.replace("=", ": ") for pair in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.rss}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"equiv: job {os.path.join(folder, 'job.yaml')} for {args.top}, clocks {' '.join(args.clock)}", flush=True)


def run(args):
    # The checker refuses paths through a symbolic link, so run in the real folder
    folder = os.path.realpath(args.folder)
    for name in ("report.json", "eqcheck.log", "eqcheck.out"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            os.remove(path)
    print(f"equiv: eqcheck in {folder}", flush=True)
    start = time.monotonic()
    with open(os.path.join(folder, "eqcheck.out"), "w") as out:
        try:
            code = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=out, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"eqcheck did not start: {error}", 5)
    wall = time.monotonic() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    verdict = "no report"
    counted_mb = "?"
    try:
        with open(os.path.join(folder, "report.json")) as report_file:
            report = json.load(report_file)
        verdict = report.get("verdict", "no verdict")
        counted_mb = report.get("resources", {}).get("peak_rss_mb", "?")
        print(f"equiv: claim: {report.get('claim', '')}")
        for difference in report.get("comparison", {}).get("differences", [])[:8]:
            print(f"equiv: difference: {json.dumps(difference)[:300]}")
        if report.get("why"):
            print(f"equiv: why: {report['why']}")
    except (OSError, ValueError) as error:
        print(f"equiv: report unreadable: {error}")
    with open(os.path.join(folder, "eqcheck.out")) as out:
        tail = out.read().splitlines()[-6:]
    for line in tail:
        print(f"  {line[:300]}")
    print(f"equiv: exit {code} ({MEANING.get(code, 'unknown')}), verdict {verdict}, "
          f"wall {wall:.1f} s, peak memory {peak_mb:.0f} MB ({counted_mb} MB by the checker's count)", flush=True)

    # Only exit 0 with a written verdict is a proof; a test fault must end in exit 1
    if args.expect == 0:
        passed = code == 0 and verdict == "EQUIVALENT"
        print(f"equiv: {'PASS' if passed else 'FAIL'}", flush=True)
    else:
        passed = code == args.expect and verdict not in ("EQUIVALENT", "no report")
        print(f"equiv: {'PASS, the fault was found' if passed else 'FAIL, the fault was not found'} "
              f"(exit {code}, expected {args.expect})", flush=True)
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("netlist", help="copy a netlist without some top outputs")
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("--top", required=True)
    command.add_argument("--remove-port", action="append", default=[])
    command.set_defaults(handler=netlist)

    command = commands.add_parser("job", help="write the job file of a check folder")
    command.add_argument("folder")
    command.add_argument("--top", required=True)
    command.add_argument("--reference", default="inputs/ref.v")
    command.add_argument("--netlist", required=True)
    command.add_argument("--findings")
    command.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    command.add_argument("--stages")
    command.add_argument("--lib", action="append", default=[])
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--constant", action="append", default=[])
    command.add_argument("--wall", type=int, required=True)
    command.add_argument("--rss", type=int, required=True)
    command.add_argument("--threads", type=int, required=True)
    command.set_defaults(handler=job)

    command = commands.add_parser("run", help="run the check of a folder")
    command.add_argument("folder")
    command.add_argument("--expect", type=int, default=0)
    command.set_defaults(handler=run)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
