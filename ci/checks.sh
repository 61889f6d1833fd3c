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

# Mutants take longest, so the sign-off runs of 1.0 and 3.0 get a third of
# the cores each, and the layout and the IHP reference a fifth each. The
# 3.0 proofs and benches take what is left.
function_cores=$(( cores / 3 > 0 ? cores / 3 : 1 ))
flow_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))
ihp_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))

make_value() {
    make -s --no-print-directory -f Makefile -f ci/vars.mk "print-$1"
}

ci_netlist=$(make_value CI3_NETLIST)
ci_early=$(make_value CI3_EARLY)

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

# RELEASE 3.0 FUNCTION
# Release 3.0 runs the 1.2 testbench on its own RTL (designs/hap3.json).
# Its bench, coverage and mutants replace those of 2.1, whose configuration
# runs the same testbench on the same sources as long as 3.0 has no patch of
# its own: running both would repeat the same simulations and take CI well
# past its 20 minutes.
release3_function() {
    if [ -n "$unpatched" ]; then
        skip hap3-bench "$unpatched"
        skip hap3-coverage "$unpatched"
        skip hap3-mutants "$unpatched"
        return
    fi
    if step hap3-bench signoff run signoff/hap3.toml --only lock,design,bench -j "$function_cores" --out build/signoff/ci-hap3; then
        step hap3-coverage signoff run signoff/hap3.toml --only coverage -j "$function_cores" --out build/signoff/ci-hap3-coverage
        step hap3-mutants signoff run signoff/hap3.toml --only mutants -j "$function_cores" --out build/signoff/ci-hap3-mutants
    else
        skip hap3-coverage "the bench fails"
        skip hap3-mutants "the bench fails"
    fi
}

# RELEASE 3.0 GATES AND MODULES
# The property proofs of the module clock gates on the 3.0 RTL, with their
# bad copies, the proof of every module that 3.0 changes against its 2.1
# form, with a narrowed copy that it must refute, the gates' duty between
# frames, with its always-open copy, the bench of the gated clocks between
# frames, with its held-open copies, and the lockstep bench of 2.1 against
# 3.0.
release3_gates() {
    local name
    if [ -n "$unpatched" ]; then
        for name in proofs-3.0 proofs-3.0-bad proofs-3.0-redundant proofs-3.0-modules proofs-3.0-modules-bad \
                gate-duty-3.0 gate-duty-3.0-bad gates-idle-3.0 gates-idle-3.0-bad lockstep-3.0; do
            skip "$name" "$unpatched"
        done
        return
    fi
    step proofs-3.0 make proofs-3.0
    step proofs-3.0-bad make proofs-3.0-bad
    step proofs-3.0-redundant make proofs-3.0-redundant
    step proofs-3.0-modules make proofs-3.0-modules
    step proofs-3.0-modules-bad make proofs-3.0-modules-bad
    step gate-duty-3.0 make check-gate-duty-3.0 CHECK_THREADS=1
    step gate-duty-3.0-bad make check-gate-duty-3.0-bad CHECK_THREADS=1
    step gates-idle-3.0 make check-gates-idle-3.0
    step gates-idle-3.0-bad make check-gates-idle-3.0-bad
    step lockstep-3.0 make lockstep-3.0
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
        skip synth-ihp-3.0 "$unpatched"
        skip hap3_ihp-early "$unpatched"
    elif step synth-ihp-3.0 make synth-ihp-3.0; then
        step hap3_ihp-early signoff run signoff/hap3_ihp.toml --early build/hap3_ihp/synth.v -j "$ihp_cores" --out build/signoff/ci-hap3_ihp-early
    else
        skip hap3_ihp-early "synthesis fails"
    fi
}

# SKY130 FLOW THROUGH GLOBAL PLACEMENT
# The flow is that of 3.0, from the 3.0 synthesis through placement and the
# spare cells. The 1.0 to 2.1 layouts are no longer laid out here, because
# make signoff rebuilds them to their recorded checksums.
sky130_flow() {
    local blocked=$unpatched
    local name
    for name in synth-3.0 floorplan-3.0 place-3.0; do
        if [ -n "$blocked" ]; then
            skip "$name" "$blocked"
        else
            step "$name" make "$name" HAP3_NUM_CORES="$flow_cores" || blocked="$name fails"
        fi
    done
    if [ -n "$blocked" ]; then
        skip spares-3.0 "$blocked"
        skip floorplan-check-3.0 "$blocked"
        skip equiv-3.0-layout "$blocked"
        skip hap3-early "$blocked"
        return
    fi
    step floorplan-check-3.0 make check-floorplan-3.0
    step equiv-3.0-layout make equiv-3.0-layout EQUIV3L_NETLIST="$ci_netlist"
    if step spares-3.0 make spares-3.0 HAP3_NUM_CORES="$flow_cores"; then
        step hap3-early signoff run signoff/hap3.toml --early "$ci_early" -j "$flow_cores" --out build/signoff/ci-hap3-early
    else
        skip hap3-early "the spare cells fail"
    fi
}

step design-files python3 ci/design_files.py

# The 1.2, 2.1 and 3.0 sources are patched copies, which the 3.0 bench,
# proofs and flow all read, so they are made once before the lanes start.
unpatched=""
if step patch-3.0 make patch-3.0; then
    step hap3-design-files python3 ci/design_files.py designs/hap12.json=build/hap12/files_sky130.f \
        designs/hap12_ihp.json=build/hap12/files_ihp.f designs/hap21.json=build/hap21/files_sky130.f \
        designs/hap21_ihp.json=build/hap21/files_ihp.f designs/hap3.json=build/hap3/files_sky130.f \
        designs/hap3_ihp.json=build/hap3/files_ihp.f
else
    unpatched="the 1.2, 2.1 and 3.0 sources cannot be patched"
    skip hap3-design-files "$unpatched"
fi

sky130_function &
release3_function &
release3_gates &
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
python3 ci/summary.py "$results" --expect 31
