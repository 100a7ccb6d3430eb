#!/usr/bin/env python3
import argparse
import collections
import json
import os
import subprocess
import sys

EXIT_NAMES = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or reference refused",
    5: "tool could not run",
}


def fail(message):
    sys.exit(f"equiv: {message}")


def below(work, path, what):
    # eqcheck refuses a path through a symbolic link and inputs that lie in
    # its working folder itself, so every input sits one folder down or more
    full = os.path.abspath(os.path.join(work, path))
    if os.path.realpath(full) != full:
        fail(f"{what} {full} passes a symbolic link")
    relative = os.path.relpath(full, work)
    if relative.startswith("..") or os.sep not in relative:
        fail(f"{what} {full} is not in a folder below {work}")
    if not os.path.exists(full):
        fail(f"no {what} {full}")
    return relative


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    work = os.path.abspath(args.work)
    if os.path.realpath(work) != work:
        fail(f"{work} passes a symbolic link, give its real path")
    netlist = below(work, args.netlist, "netlist")
    stages = below(work, args.stages, "stages folder")
    for library in args.lib:
        if not os.path.isfile(library):
            fail(f"no library {library}")
    args.lib = [os.path.realpath(library) for library in args.lib]

    # reference
    ref_dir = os.path.join(work, "ref")
    os.makedirs(ref_dir, exist_ok=True)
    ref = os.path.join(ref_dir, "ref.v")
    findings = os.path.join(ref_dir, "findings.txt")
    command = [os.environ.get("SYNTH_EXE", "gatesyn"), "ref", "--top", args.top, "-o", ref,
               "--findings", findings, "--threads", str(args.threads)]
    for library in args.lib:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(source) for source in args.sources]
    with open(os.path.join(ref_dir, "ref.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(ref):
        fail(f"the reference was not written (exit {status}), see {ref_dir}/ref.log")
    kinds = collections.Counter()
    with open(findings) as handle:
        for line in handle:
            if line.strip():
                kinds[line.split()[0]] += 1
    if kinds["stop"]:
        fail(f"the reference stopped, see {findings}")
    notable = {kind: count for kind, count in kinds.items() if kind not in ("wire", "memory", "module", "file")}
    print(f"equiv: reference {ref}, findings {dict(sorted(notable.items())) or 'none'}")

    # an x of the RTL (a read past the end of an array, a case default) may
    # take any value in the netlist, as in synthesis
    open_values = [kind for kind in ("x", "undriven", "full_case", "parallel_case") if kinds[kind]]
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print(f"equiv: the RTL leaves values open ({', '.join(open_values)}), any value of the netlist is taken there")

    # job
    name = os.path.splitext(args.job)[0]
    lines = [
        "input_paths:",
        f"  - {quoted(['ref/ref.v', 'ref/ref.v.boxes'])}",
        f"  - {quoted([netlist, 'ref/ref.v.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # with several clocks the glitch and crossing guard cannot be kept
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    # a sequential comparison from reset holds the reset for reset_cycles ticks
    if args.reset:
        pairs = ", ".join(f"{name_value.split('=')[0]}: {name_value.split('=')[1]}" for name_value in args.reset)
        lines.append(f"reset: {{{pairs}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.constant:
        pairs = ", ".join(f"{name_value.split('=')[0]}: {name_value.split('=')[1]}" for name_value in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if args.trace:
        lines.append(f"trace_vcd: '{name}.vcd'")
    lines += [
        f"hints: {quoted([stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
    ]
    with open(os.path.join(work, args.job), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"equiv: job {os.path.join(work, args.job)}")


def verdict(args):
    status = args.status
    report_path = os.path.join(args.work, os.path.splitext(args.job)[0] + ".json")
    report = {}
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    print(f"equiv: exit {status} ({EXIT_NAMES.get(status, 'unknown')}), verdict {report.get('verdict', 'none')}")
    if report.get("why"):
        print(f"equiv: {report['why']}")
    if report.get("claim"):
        print(f"equiv: claim: {report['claim']}")
    for reason in report.get("reasons", []):
        print(f"equiv: reason {reason.get('code')}: {reason.get('detail')}")
    comparison = report.get("comparison", {})
    for difference in comparison.get("differences", [])[:4]:
        print(f"equiv: difference at {difference.get('golden')} (candidate {difference.get('candidate')}), "
              f"frame {difference.get('frames')}")
    wall = report.get("resources", {}).get("wall_s")
    if wall is not None:
        print(f"equiv: {wall:.0f} s")

    expected = 1 if args.expect == "different" else 0
    if status != expected or not report:
        print(f"equiv: FAIL, expected {EXIT_NAMES[expected]}")
        return 1
    print(f"equiv: PASS, {EXIT_NAMES[expected]} as expected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--work", required=True)
    job.add_argument("--job", default="job.yaml")
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--stages", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--mode", choices=["replace", "reset"], default="replace")
    job.add_argument("--reset", action="append", default=[])
    job.add_argument("--reset-cycles", type=int, default=1)
    job.add_argument("--trace", action="store_true")
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--ignore-cell", action="append", default=[])
    job.add_argument("--budget", type=int, default=1200)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("sources", nargs="+")

    check = commands.add_parser("verdict")
    check.add_argument("--work", required=True)
    check.add_argument("--job", default="job.yaml")
    check.add_argument("--status", type=int, required=True)
    check.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")

    args = parser.parse_args()
    if args.command == "job":
        write_job(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
