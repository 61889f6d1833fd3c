#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RCV = re.compile(r"^PROBE RCV (\d+) (\S+) (\S+)$")
FRAMES = re.compile(r"^case \S+: (\d+) frames$")


def fail(message):
    print(f"FAIL reference: {message}")
    sys.exit(1)


def simulate(args, name, netlist, libraries, defines):
    log = os.path.join(args.out, f"{name}.log")
    command = shlex.split(args.simulate) + ["--top", "hap_probe", "--log", log, "--netlist",
                                           "--wall-limit", str(args.wall_limit)]
    for library in libraries:
        command += ["--library", library]
    for define in defines:
        command += ["--define", define]
    # The bench stops after a few failed comparisons with the model, which
    # would cut the stream short, so it is let run to the end.
    command += ["--plusarg", f"+test={args.test}", "--plusarg", f"+period_ns={args.period_ns}",
                "--plusarg", "+max_errors=1000000"]
    command += [netlist, args.bench, args.probe]
    try:
        status = subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")
    return status, log


def read_stream(name, status, log):
    if not os.path.exists(log):
        fail(f"{name}: no simulation log ({log})")
    samples = []
    frames = None
    bench = "no verdict"
    for line in open(log, errors="replace"):
        line = line.strip()
        match = RCV.match(line)
        if match:
            index, data, valid = match.groups()
            if int(index) != len(samples):
                fail(f"{name}: receiver sample {index} out of order in {log}")
            samples.append((data, valid))
            continue
        match = FRAMES.match(line)
        if match:
            frames = int(match.group(1))
        elif line == "BENCH PASS":
            bench = "passed"
        elif line.startswith("BENCH FAIL"):
            bench = "FAILED"
    if frames is None:
        fail(f"{name}: the testbench did not load its case (simulator status {status}, {log})")
    return samples, frames, bench


def main():
    parser = argparse.ArgumentParser(description="Compare the receiver streams of the sky130 and IHP netlists.")
    parser.add_argument("--sky130", required=True, help="sky130 netlist")
    parser.add_argument("--ihp", required=True, help="IHP netlist")
    parser.add_argument("--sky130-library", action="append", default=[])
    parser.add_argument("--ihp-library", action="append", default=[])
    parser.add_argument("--sky130-define", action="append", default=[])
    parser.add_argument("--ihp-define", action="append", default=[])
    parser.add_argument("--bench", default="tb/hap_tb.sv")
    parser.add_argument("--probe", default="checks/hap_probe.sv")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="12.82")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--wall-limit", type=int, default=1800)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    # INPUTS
    inputs = [args.sky130, args.ihp, args.bench, args.probe] + args.sky130_library + args.ihp_library
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)

    # RUNS
    runs = {
        "sky130": (args.sky130, args.sky130_library, args.sky130_define),
        "ihp": (args.ihp, args.ihp_library, args.ihp_define),
    }
    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {name: pool.submit(simulate, args, name, *run) for name, run in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    streams = {}
    for name, (status, log) in results.items():
        samples, frames, bench = read_stream(name, status, log)
        streams[name] = samples
        print(f"  {name}: {len(samples)} receiver samples of {8 * frames} expected, testbench {bench} ({log})")
        if len(samples) != 8 * frames or frames == 0:
            fail(f"{name} gave {len(samples)} receiver samples, the case has {8 * frames}")

    # COMPARISON
    sky130 = streams["sky130"]
    ihp = streams["ihp"]
    mismatches = []
    for index, (left, right) in enumerate(zip(sky130, ihp)):
        unknown = any(c in "xXzZ" for c in left[0] + left[1] + right[0] + right[1])
        if left != right or unknown:
            mismatches.append(index)
    for index in mismatches[:10]:
        print(f"  sample {index} (frame {index // 8}): sky130 {sky130[index][0]}, IHP {ihp[index][0]}")
    if mismatches:
        fail(f"{len(mismatches)} of {len(sky130)} receiver samples differ or are unknown, first at sample {mismatches[0]}")
    distinct = len({data for data, _ in sky130})
    if distinct < 2:
        fail(f"all {len(sky130)} receiver samples are {sky130[0][0] if sky130 else 'missing'}, so the comparison shows nothing")
    print(f"PASS reference: {len(sky130)} receiver samples ({distinct} distinct values) of the {args.test} run bit-identical between the sky130 and IHP netlists")


if __name__ == "__main__":
    main()
