#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

# GATES
# The options of formal/proofs.mk for each gate, by the name's prefix.
GATES = {
    "in_buf": ["--gate", "u_cg_in_buf.u_cell", "--keep", "hap_in_buf"],
    "out_buf": ["--gate", "u_cg_out_buf.u_cell", "--keep", "hap_out_buf"],
    "seq": ["--gate", "u_cg_seq.u_cell", "--keep", "hap_seq"],
    "mem": ["--gate", "u_cg_mem.u_cell", "--keep", "hap_sram"],
    "regs": ["--gate", "u_regs.u_cg_regs.u_cell", "--keep", "hap_regs", "--keep", "hap_sync",
             "--outside", "u_regs.u_sync_req.", "--assume", "rcv_clip", "fbank_gate_en"],
}


def read_rows(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            sys.exit(f"FAIL redundant terms: {path}: not four tab-separated fields: {line.strip()}")
        name, file, old, new = words
        gate = next((gate for gate in GATES if name.startswith(gate + "_")), None)
        if gate is None:
            sys.exit(f"FAIL redundant terms: {name} names no gate")
        rows.append((name, gate, file, old.replace("\\n", "\n"), new.replace("\\n", "\n")))
    if not rows:
        sys.exit(f"FAIL redundant terms: no rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Prove the gates with each term of a list taken out.")
    parser.add_argument("terms", help="rows of name, file, text, replacement")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--context", action="append", default=[],
                        help="a term that the proof of its gate alone must not drop, since only "
                             "the design around the gate makes it redundant")
    parser.add_argument("--timeout", default="120")
    args = parser.parse_args()

    rows = read_rows(args.terms)
    unknown = [name for name in args.context if name not in [row[0] for row in rows]]
    if unknown:
        sys.exit(f"FAIL redundant terms: --context names rows that {args.terms} lacks: {', '.join(unknown)}")
    failed = []
    for name, gate, file, old, new in rows:
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_proof.py"),
                   "--name", name, "--timeout", args.timeout, "--rtl", args.rtl, *GATES[gate],
                   "--edit", file, old, new, "--work", os.path.join(args.work, name)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.work, name + ".log"), "w") as log:
            log.write(result.stdout + result.stderr)
        proved = result.returncode == 0
        if name in args.context:
            verdict = "needs the design around the gate" if not proved else "proved alone, drop it from --context"
            good = not proved
        else:
            verdict = "proved redundant" if proved else "NOT proved redundant"
            good = proved
        print(f"{'PASS' if good else 'FAIL'} {name}: {verdict}", flush=True)
        if not good:
            failed.append(name)
    if failed:
        print(f"FAIL redundant terms: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS redundant terms: {len(rows) - len(args.context)} of {len(rows)} proved redundant by their "
          f"gate's proof, {len(args.context)} need the design around the gate")


if __name__ == "__main__":
    main()
