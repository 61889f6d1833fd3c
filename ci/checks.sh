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

# Mutants take longest, so the sign-off runs of 1.0 and 1.2 get a third of
# the cores each, and the layout and the IHP reference a fifth each.
function_cores=$(( cores / 3 > 0 ? cores / 3 : 1 ))
flow_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))
ihp_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))

make_value() {
    make -s --no-print-directory -f Makefile -f ci/vars.mk "print-$1"
}

ci_netlist=$(make_value CI_NETLIST)
ci_early=$(make_value CI_EARLY)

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

# RELEASE 1.2 FUNCTION
# The 1.2 sources are the patched copy, so the bench and its checks wait
# for it.
release12_function() {
    local blocked=""
    step patch-1.2 make patch-1.2 || blocked="the 1.2 sources cannot be patched"
    if [ -z "$blocked" ]; then
        step hap12-design-files python3 ci/design_files.py designs/hap12.json=build/hap12/files_sky130.f \
            designs/hap12_ihp.json=build/hap12/files_ihp.f
        step hap12-bench signoff run signoff/hap12.toml --only lock,design,bench -j "$function_cores" --out build/signoff/ci-hap12 \
            || blocked="the bench fails"
    else
        skip hap12-design-files "$blocked"
        skip hap12-bench "$blocked"
    fi
    if [ -z "$blocked" ]; then
        step hap12-coverage signoff run signoff/hap12.toml --only coverage -j "$function_cores" --out build/signoff/ci-hap12-coverage
        step hap12-mutants signoff run signoff/hap12.toml --only mutants -j "$function_cores" --out build/signoff/ci-hap12-mutants
    else
        skip hap12-coverage "$blocked"
        skip hap12-mutants "$blocked"
    fi
}

# IHP REFERENCE
ihp_reference() {
    step hap_ihp-bench signoff run signoff/hap_ihp.toml --only lock,design,bench -j "$ihp_cores" --out build/signoff/ci-hap_ihp
    if step synth-ihp make synth-ihp; then
        step hap_ihp-early signoff run signoff/hap_ihp.toml --early build/hap_ihp/synth.v -j "$ihp_cores" --out build/signoff/ci-hap_ihp-early
    else
        skip hap_ihp-early "synthesis fails"
    fi
}

# SKY130 FLOW THROUGH GLOBAL PLACEMENT
sky130_flow() {
    local blocked=""
    step synth make synth || blocked="synthesis fails"
    if [ -z "$blocked" ]; then
        step floorplan make floorplan NUM_CORES="$flow_cores" || blocked="the floorplan fails"
    else
        skip floorplan "$blocked"
    fi
    if [ -z "$blocked" ]; then
        step place make place NUM_CORES="$flow_cores" || blocked="placement fails"
    else
        skip place "$blocked"
    fi
    if [ -z "$blocked" ]; then
        step floorplan-check make check-floorplan NUM_CORES="$flow_cores"
        step equiv make equiv EQUIV_NETLIST="$ci_netlist"
        step hap-early signoff run signoff/hap.toml --early "$ci_early" -j "$flow_cores" --out build/signoff/ci-hap-early
    else
        skip floorplan-check "$blocked"
        skip equiv "$blocked"
        skip hap-early "$blocked"
    fi
}

step design-files python3 ci/design_files.py
sky130_function &
release12_function &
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
python3 ci/summary.py "$results" --expect 18
