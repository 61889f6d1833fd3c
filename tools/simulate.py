#!/usr/bin/env python3
import argparse
import os
import signal
import subprocess
import sys

SIMULATOR = os.environ.get("SIMULATOR", "poppy")


def main():
    parser = argparse.ArgumentParser(description="Compile and run one four-state simulation in the simulator.")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True, help="the simulation's printout; its own messages go to LOG.messages")
    parser.add_argument("--list", action="append", default=[], help="a file list of sources")
    parser.add_argument("--library", action="append", default=[], help="a file of cell or macro models")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE")
    parser.add_argument("--plusarg", action="append", default=[], help="+NAME or +NAME=VALUE for the run")
    parser.add_argument("--netlist", action="store_true", help="cell timing off, for gate-level runs")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall-limit", type=int, default=1800, help="seconds before the run is stopped")
    args = parser.parse_args()

    # COMMAND
    command = [SIMULATOR, "sim"]
    if args.netlist:
        command.append("-nospecify")
    for name in args.define:
        command.append(f"+define+{name}")
    for library in args.library:
        command += ["-v", library]
    for file_list in args.list:
        command += ["-f", file_list]
    command += args.files
    command += ["--top", args.top, "--seed", args.seed, "--threads", args.threads, "--build-threads", args.threads]
    command += args.plusarg

    # RUN
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    with open(args.log, "w") as out, open(args.log + ".messages", "w") as messages:
        messages.write(" ".join(command) + "\n")
        messages.flush()
        process = subprocess.Popen(command, stdout=out, stderr=messages, start_new_session=True)
        try:
            status = process.wait(timeout=args.wall_limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            print(f"simulation stopped after {args.wall_limit} s", file=sys.stderr)
            sys.exit(124)
    if status != 0:
        print(f"simulator exited with {status}, see {args.log}.messages", file=sys.stderr)
    sys.exit(status)


if __name__ == "__main__":
    main()
