#!/bin/bash
# Each check passes on its good test case and fails on its bad ones
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks
out=build/checks/selftest
openroad=(openroad -exit -no_init -no_splash -threads 2)
rm -rf "$out"
mkdir -p "$out"
total=0
wrong=0

# expect NAME pass|fail PATTERN COMMAND...: the check's last verdict line
# must say PASS or FAIL as wanted, and a FAIL must match the pattern.
expect() {
    local name=$1
    local wanted=$2
    local pattern=$3
    shift 3
    env "$@" > "$out/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^[a-z_]+: (PASS|FAIL) ' "$out/$name.log" | tail -1)
    total=$((total + 1))
    if [ "$wanted" = pass ] && [ $status -eq 0 ] && [[ $line == *": PASS "* ]]; then
        echo "selftest: $name passes: $line"
    elif [ "$wanted" = fail ] && [ $status -ne 0 ] && [[ $line == *": FAIL "* ]] && grep -Eq -- "$pattern" <<< "$line"; then
        echo "selftest: $name fails as it must: $line"
    else
        wrong=$((wrong + 1))
        echo "selftest: $name should $wanted (status $status): ${line:-no verdict line, see $out/$name.log}"
    fi
}

# Placed databases of the layout cases, and one SPEF
build() {
    local name=$1
    shift
    if ! env CASE=$cases/$name.tcl OUT_ODB=$out/$name.odb "$@" "${openroad[@]}" checks/selftest_build.tcl > "$out/$name.build.log" 2>&1; then
        echo "selftest: FAIL the case $name does not build (see $out/$name.build.log)"
        exit 1
    fi
}

for name in slvt_share_good slvt_share_over outline_good outline_square clock_tree_chain scan_enable; do
    build $name
done
build clock_tree_good OUT_SPEF=$out/clock_tree_good.spef

# Four-state simulation
expect xprop_good pass "" checks/xprop --design $cases/xprop_good.json
expect xprop_no_reset fail "dmaw_valid" checks/xprop --design $cases/xprop_no_reset.json
expect xprop_missing_design fail "no design file" checks/xprop --design $cases/missing.json

# SLVT share
expect slvt_share_good pass "" ODB=$out/slvt_share_good.odb "${openroad[@]}" checks/slvt_share.tcl
expect slvt_share_over fail "37.5% SLVT" ODB=$out/slvt_share_over.odb "${openroad[@]}" checks/slvt_share.tcl
expect slvt_share_missing_database fail "cannot count" ODB=$out/missing.odb "${openroad[@]}" checks/slvt_share.tcl

# Outline
expect outline_good pass "" ODB=$out/outline_good.odb "${openroad[@]}" checks/outline.tcl
expect outline_square fail "utilization outside.*aspect ratio more.*die not a rectangle" \
    ODB=$out/outline_square.odb "${openroad[@]}" checks/outline.tcl
expect outline_missing_database fail "cannot measure" ODB=$out/missing.odb "${openroad[@]}" checks/outline.tcl

# Clock tree
expect clock_tree_good pass "" ODB=$out/clock_tree_good.odb OUT=$out/clock_tree_good \
    MODES="func=$cases/clock_tree.sdc shift=$cases/clock_tree_shift.sdc" "${openroad[@]}" checks/clock_tree.tcl
expect clock_tree_good_spef pass "" ODB=$out/clock_tree_good.odb SPEF=$out/clock_tree_good.spef OUT=$out/clock_tree_good_spef \
    MODES="func=$cases/clock_tree.sdc" "${openroad[@]}" checks/clock_tree.tcl
expect clock_tree_chain fail "insertion [0-9.]+ ps over 350.*skew [0-9.]+ ps over 80.*not limited by the SDC" \
    ODB=$out/clock_tree_chain.odb OUT=$out/clock_tree_chain MODES="func=$cases/clock_tree_unlimited.sdc" \
    "${openroad[@]}" checks/clock_tree.tcl
expect clock_tree_tight_slew fail "over the 5 ps slew limit" ODB=$out/clock_tree_good.odb OUT=$out/clock_tree_tight_slew \
    MODES="func=$cases/clock_tree_tight.sdc" "${openroad[@]}" checks/clock_tree.tcl
expect clock_tree_missing_sdc fail "no SDC" ODB=$out/clock_tree_good.odb OUT=$out/clock_tree_missing_sdc \
    MODES="func=$cases/missing.sdc" "${openroad[@]}" checks/clock_tree.tcl

# Scan shift
expect scan_shift_good pass "" checks/scan_shift --chains $cases/scan_shift_good.json --work $out/scan_shift_good \
    $cases/scan_shift_good.v
expect scan_shift_broken fail "chain 5 is broken after _111_.*1 of 40 scan flops are on no chain" \
    checks/scan_shift --chains $cases/scan_shift_good.json --work $out/scan_shift_broken $cases/scan_shift_broken.v
expect scan_shift_gate_closed fail "chain 2: scan_out does not repeat scan_in" \
    checks/scan_shift --chains $cases/scan_shift_good.json --work $out/scan_shift_gate_closed $cases/scan_shift_gate_closed.v
expect scan_shift_short fail "chain 7: simulated length 4, 3 in the chain list" \
    checks/scan_shift --chains $cases/scan_shift_short.json --work $out/scan_shift_short $cases/scan_shift_good.v
expect scan_shift_missing_netlist fail "no netlist" \
    checks/scan_shift --chains $cases/scan_shift_good.json --work $out/scan_shift_missing $cases/missing.v

# Scan enable timing
expect scan_enable_good pass "" ODB=$out/scan_enable.odb SDC=$cases/scan_enable.sdc OUT=$out/scan_enable_good \
    "${openroad[@]}" checks/scan_enable.tcl
expect scan_enable_held fail "SE pins untimed at the slow corner" ODB=$out/scan_enable.odb SDC=$cases/scan_enable_held.sdc \
    OUT=$out/scan_enable_held "${openroad[@]}" checks/scan_enable.tcl
expect scan_enable_missing_sdc fail "no SDC" ODB=$out/scan_enable.odb SDC=$cases/missing.sdc OUT=$out/scan_enable_missing \
    "${openroad[@]}" checks/scan_enable.tcl

if [ $wrong -gt 0 ]; then
    echo "selftest: FAIL $wrong of $total cases went the wrong way"
    exit 1
fi
echo "selftest: PASS all $total cases went the right way"
