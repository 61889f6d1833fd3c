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

# Mutants take longest, so the sign-off runs of 1.0 and 2.0 get a third of
# the cores each, and the layout and the IHP reference a fifth each.
function_cores=$(( cores / 3 > 0 ? cores / 3 : 1 ))
flow_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))
ihp_cores=$(( cores / 5 > 0 ? cores / 5 : 1 ))

make_value() {
    make -s --no-print-directory -f Makefile -f ci/vars.mk "print-$1"
}

ci_netlist=$(make_value CI20_NETLIST)
ci_early=$(make_value CI20_EARLY)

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

# RELEASE 2.0 FUNCTION
# Release 2.0 is a layout of the 1.2 netlist and its configuration runs the
# 1.2 design description and testbench (designs/hap12.json). Its bench,
# coverage and mutants are therefore those of 1.2, and they replace the 1.2
# runs here: running both would repeat the same simulations and take CI well
# past its 20 minutes.
release20_function() {
    if [ -n "$unpatched" ]; then
        skip hap2-bench "$unpatched"
        skip hap2-coverage "$unpatched"
        skip hap2-mutants "$unpatched"
        return
    fi
    if step hap2-bench signoff run signoff/hap2.toml --only lock,design,bench -j "$function_cores" --out build/signoff/ci-hap2; then
        step hap2-coverage signoff run signoff/hap2.toml --only coverage -j "$function_cores" --out build/signoff/ci-hap2-coverage
        step hap2-mutants signoff run signoff/hap2.toml --only mutants -j "$function_cores" --out build/signoff/ci-hap2-mutants
    else
        skip hap2-coverage "the bench fails"
        skip hap2-mutants "the bench fails"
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
# The flow is that of 2.0, from the 1.2 synthesis through placement and the
# spare cells. The 1.0 layout is no longer laid out here, because make
# signoff rebuilds it to its recorded checksum.
sky130_flow() {
    local blocked=$unpatched
    local name
    for name in synth-1.2 floorplan-2.0 place-2.0; do
        if [ -n "$blocked" ]; then
            skip "$name" "$blocked"
        else
            step "$name" make "$name" HAP2_NUM_CORES="$flow_cores" || blocked="$name fails"
        fi
    done
    if [ -n "$blocked" ]; then
        skip spares-2.0 "$blocked"
        skip floorplan-check-2.0 "$blocked"
        skip equiv-2.0 "$blocked"
        skip hap2-early "$blocked"
        return
    fi
    step floorplan-check-2.0 make check-floorplan-2.0
    step equiv-2.0 make equiv-2.0 EQUIV20_NETLIST="$ci_netlist"
    if step spares-2.0 make spares-2.0 HAP2_NUM_CORES="$flow_cores"; then
        step hap2-early signoff run signoff/hap2.toml --early "$ci_early" -j "$flow_cores" --out build/signoff/ci-hap2-early
    else
        skip hap2-early "the spare cells fail"
    fi
}

step design-files python3 ci/design_files.py

# The 1.2 sources are a patched copy, which the 2.0 bench and flow both read,
# so it is made once before the lanes start.
unpatched=""
if step patch-1.2 make patch-1.2; then
    step hap12-design-files python3 ci/design_files.py designs/hap12.json=build/hap12/files_sky130.f \
        designs/hap12_ihp.json=build/hap12/files_ihp.f
else
    unpatched="the 1.2 sources cannot be patched"
    skip hap12-design-files "$unpatched"
fi

sky130_function &
release20_function &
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
python3 ci/summary.py "$results" --expect 19
