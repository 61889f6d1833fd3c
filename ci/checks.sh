#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# SETTINGS
# CI has the machine to itself, and a developer's run takes four cores.
if [ -n "${CI_CORES:-}" ]; then
    cores=$CI_CORES
elif [ "${CI:-}" = true ]; then
    cores=$(nproc)
else
    cores=4
fi
step_limit=${CI_STEP_LIMIT:-3600}
results=build/ci/results.tsv
logs=build/ci/logs
rm -rf build/ci
mkdir -p "$logs"

# Mutants take longest, so the sign-off runs of 1.0 and 2.1 get a third of
# the cores each, and the layout and the IHP reference a fifth each. The
# 2.1 proofs and benches take what is left.
function_cores=$(( cores / 3 > 0 ? cores / 3 : 1 ))
flow_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))
ihp_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))

make_value() {
    make -s --no-print-directory -f Makefile -f ci/vars.mk "print-$1"
}

ci_netlist=$(make_value CI21_NETLIST)
ci_early=$(make_value CI21_EARLY)

# STEPS
# Each step writes its own log and one line of results. A step whose input
# failed is counted as failed, since it could not run.
record() {
    printf '%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "${4:-}" >> "$results"
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=fail
    if timeout --kill-after=60 "$step_limit" "$@" > "$logs/$name.log" 2>&1; then
        status=pass
    fi
    record "$name" "$status" $(( SECONDS - start ))
    echo "$status $name, $(( SECONDS - start )) s"
    [ "$status" = pass ]
}

skip() {
    record "$1" fail 0 "not run: $2"
    echo "fail $1, not run: $2"
}

# SKY130 FUNCTION
sky130_function() {
    # Coverage joins from the RTL freeze on.
    if step hap-bench signoff run signoff/hap.toml --only lock,design,bench -j "$function_cores" --out build/signoff/ci-hap; then
        step hap-coverage signoff run signoff/hap.toml --only coverage -j "$function_cores" --out build/signoff/ci-hap-coverage
        step hap-mutants signoff run signoff/hap.toml --only mutants -j "$function_cores" --out build/signoff/ci-hap-mutants
    else
        skip hap-coverage "the bench fails"
        skip hap-mutants "the bench fails"
    fi
}

# RELEASE 2.1 FUNCTION
# Release 2.1 runs the 1.2 testbench on its own RTL (designs/hap21.json).
# Its bench, coverage and mutants replace those of 2.0, whose configuration
# runs the same testbench on the 1.2 RTL: running both would repeat the same
# simulations and take CI well past its 20 minutes.
release21_function() {
    if [ -n "$unpatched" ]; then
        skip hap21-bench "$unpatched"
        skip hap21-coverage "$unpatched"
        skip hap21-mutants "$unpatched"
        return
    fi
    if step hap21-bench signoff run signoff/hap21.toml --only lock,design,bench -j "$function_cores" --out build/signoff/ci-hap21; then
        step hap21-coverage signoff run signoff/hap21.toml --only coverage -j "$function_cores" --out build/signoff/ci-hap21-coverage
        step hap21-mutants signoff run signoff/hap21.toml --only mutants -j "$function_cores" --out build/signoff/ci-hap21-mutants
    else
        skip hap21-coverage "the bench fails"
        skip hap21-mutants "the bench fails"
    fi
}

# RELEASE 2.1 GATES
# The property proofs of the module clock gates, with their bad copies, the
# gates' duty between frames, with its always-open copy, the bench of the
# gated clocks between frames, with its held-open copies, and the lockstep
# bench of 1.2 against 2.1.
release21_gates() {
    local name
    if [ -n "$unpatched" ]; then
        for name in proofs-2.1 proofs-2.1-bad proofs-2.1-redundant gate-duty-2.1 gate-duty-2.1-bad gates-idle-2.1 gates-idle-2.1-bad \
                lockstep-2.1; do
            skip "$name" "$unpatched"
        done
        return
    fi
    step proofs-2.1 make proofs-2.1
    step proofs-2.1-bad make proofs-2.1-bad
    step proofs-2.1-redundant make proofs-2.1-redundant
    step gate-duty-2.1 make check-gate-duty-2.1 CHECK_THREADS=1
    step gate-duty-2.1-bad make check-gate-duty-2.1-bad CHECK_THREADS=1
    step gates-idle-2.1 make check-gates-idle-2.1
    step gates-idle-2.1-bad make check-gates-idle-2.1-bad
    step lockstep-2.1 make lockstep-2.1
}

# IHP REFERENCE
ihp_reference() {
    step hap_ihp-bench signoff run signoff/hap_ihp.toml --only lock,design,bench -j "$ihp_cores" --out build/signoff/ci-hap_ihp
    if step synth-ihp make synth-ihp; then
        step hap_ihp-early signoff run signoff/hap_ihp.toml --early build/hap_ihp/synth.v -j "$ihp_cores" --out build/signoff/ci-hap_ihp-early
    else
        skip hap_ihp-early "synthesis fails"
    fi
    if [ -n "$unpatched" ]; then
        skip synth-ihp-2.1 "$unpatched"
        skip hap21_ihp-early "$unpatched"
    elif step synth-ihp-2.1 make synth-ihp-2.1; then
        step hap21_ihp-early signoff run signoff/hap21_ihp.toml --early build/hap21_ihp/synth.v -j "$ihp_cores" --out build/signoff/ci-hap21_ihp-early
    else
        skip hap21_ihp-early "synthesis fails"
    fi
}

# SKY130 FLOW THROUGH GLOBAL PLACEMENT
# The flow is that of 2.1, from the 2.1 synthesis through placement and the
# spare cells. The 1.0 and 2.0 layouts are no longer laid out here, because
# make signoff rebuilds them to their recorded checksums.
sky130_flow() {
    local blocked=$unpatched
    local name
    for name in synth-2.1 floorplan-2.1 place-2.1; do
        if [ -n "$blocked" ]; then
            skip "$name" "$blocked"
        else
            step "$name" make "$name" HAP21_NUM_CORES="$flow_cores" || blocked="$name fails"
        fi
    done
    if [ -n "$blocked" ]; then
        skip spares-2.1 "$blocked"
        skip floorplan-check-2.1 "$blocked"
        skip equiv-2.1-layout "$blocked"
        skip hap21-early "$blocked"
        return
    fi
    step floorplan-check-2.1 make check-floorplan-2.1
    step equiv-2.1-layout make equiv-2.1-layout EQUIV21L_NETLIST="$ci_netlist"
    if step spares-2.1 make spares-2.1 HAP21_NUM_CORES="$flow_cores"; then
        step hap21-early signoff run signoff/hap21.toml --early "$ci_early" -j "$flow_cores" --out build/signoff/ci-hap21-early
    else
        skip hap21-early "the spare cells fail"
    fi
}

step design-files python3 ci/design_files.py

# The 1.2 and 2.1 sources are patched copies, which the 2.1 bench, proofs
# and flow all read, so they are made once before the lanes start.
unpatched=""
if step patch-2.1 make patch-2.1; then
    step hap21-design-files python3 ci/design_files.py designs/hap12.json=build/hap12/files_sky130.f \
        designs/hap12_ihp.json=build/hap12/files_ihp.f designs/hap21.json=build/hap21/files_sky130.f \
        designs/hap21_ihp.json=build/hap21/files_ihp.f
else
    unpatched="the 1.2 and 2.1 sources cannot be patched"
    skip hap21-design-files "$unpatched"
fi

sky130_function &
release21_function &
release21_gates &
ihp_reference &
sky130_flow &
wait

# SUMMARY
for log in $(awk -F '\t' '$2 == "fail" && $4 == "" {print $1}' "$results"); do
    echo
    echo "== $log: last lines of build/ci/logs/$log.log"
    tail -n 20 "$logs/$log.log"
done
echo
python3 ci/summary.py "$results" --expect 29
