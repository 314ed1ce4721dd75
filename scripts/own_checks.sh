#!/bin/bash
# the targets that sign-off does not measure, each run on the final build; a miss is open only under its key
# in signoff/pending
# usage: scripts/own_checks.sh
set -uo pipefail

cd "$(dirname "$0")/.."
build_dir=${BUILD_DIR:-build/clutha_hle}
floorplan_database=${FLOORPLAN_DATABASE:-$build_dir/5_eco.odb}
summary=$build_dir/own_checks.txt
pending=signoff/pending
openroad_cmd="openroad -no_init -no_splash -exit"
: > "$summary"

record() {
    local key=$1 status=$2 detail=$3
    echo "$status $key $detail" | tee -a "$summary"
}

# scan shift through every chain, on the final netlist
if scripts/scan_shift.sh > "$build_dir/own_scan_shift.log" 2>&1; then
    record scan_shift PASS "$(grep -c '^scan_shift: chain' "$build_dir/own_scan_shift.log") chains flushed"
else
    record scan_shift FAIL "$(grep -E '^scan_shift: FAIL' "$build_dir/own_scan_shift.log" | head -1)"
fi

# no unknown control output after reset
if scripts/four_state.sh > "$build_dir/own_four_state.log" 2>&1; then
    record four_state PASS "$(grep -E '^four_state: PASS' "$build_dir/own_four_state.log" | head -1)"
else
    record four_state FAIL "$(grep -E '^four_state: FAIL' "$build_dir/own_four_state.log" | head -1)"
fi

# floorplan rules, utilization and SLVT share
# The routed database is read ahead of fill, which would count as placed area.
if DATABASE=$floorplan_database $openroad_cmd scripts/check_floorplan.tcl > "$build_dir/own_floorplan.log" 2>&1; then
    record floorplan PASS "$(grep -E '^PASS vt_share' "$build_dir/own_floorplan.log")"
else
    failed=$(grep -E '^FAIL' "$build_dir/own_floorplan.log" | awk '{ print $2 }' | paste -sd, -)
    record floorplan FAIL "rules ${failed:-none parsed, see own_floorplan.log}"
fi

# spare cells present, unmoved since placement, outputs open and inputs tied, or used as a spare-cell patch says
spares_env=(DATABASE=$build_dir/6_final.odb)
for name in SPARE_PATCH SPARE_PLAN SPARE_LIST; do
    if [ -n "${!name:-}" ]; then
        spares_env+=("$name=${!name}")
    fi
done
if env "${spares_env[@]}" $openroad_cmd scripts/check_spares.tcl > "$build_dir/own_spares.log" 2>&1; then
    record spares PASS "$(grep -E '^check_spares: PASS' "$build_dir/own_spares.log" | sed 's/^check_spares: PASS, //')"
else
    record spares FAIL "$(grep -E '^check_spares: FAIL' "$build_dir/own_spares.log" | tail -1)"
fi

# insertion and skew of each tree, extracted
if DATABASE=$build_dir/6_final.odb $openroad_cmd scripts/clock_report.tcl > "$build_dir/own_clock_report.log" 2>&1; then
    while read -r line; do
        record clock_report PASS "${line#clock_report: }"
    done < <(grep -E '^clock_report: +(clk|axi_clk) ' "$build_dir/own_clock_report.log")
else
    record clock_report FAIL "$(grep -E '^clock_report: FAIL|Error' "$build_dir/own_clock_report.log" | head -1)"
fi

# a clock at every register, in shift and func mode
for mode in shift func; do
    if DATABASE=$build_dir/6_final.odb MODE=$mode $openroad_cmd scripts/check_clocked.tcl > "$build_dir/own_clocked_$mode.log" 2>&1; then
        record clocked PASS "$(grep -E '^check_clocked: PASS' "$build_dir/own_clocked_$mode.log" | sed 's/^check_clocked: PASS, //')"
    else
        record clocked FAIL "$(grep -E '^check_clocked: FAIL' "$build_dir/own_clocked_$mode.log" | head -1)"
    fi
done

# the alarm's stop through the capture flop's set, and the bound on its leg, at each corner
for corner in SS TT FF; do
    if DATABASE=$build_dir/6_final.odb SPEF=$build_dir/6_final.spef CORNER=$corner $openroad_cmd scripts/alarm_stop.tcl \
        > "$build_dir/own_alarm_stop_$corner.log" 2>&1; then
        record alarm_stop PASS "$(grep -E '^alarm_stop: stop' "$build_dir/own_alarm_stop_$corner.log" | sed 's/^alarm_stop: stop //')"
    else
        record alarm_stop FAIL "$(grep -E '^alarm_stop: FAIL' "$build_dir/own_alarm_stop_$corner.log" | head -1)"
    fi
done

# misses not in the pending list fail
unlisted=0
while read -r status key detail; do
    [ "$status" = FAIL ] || continue
    if grep -q -E "^$key[[:space:]]" "$pending" 2>/dev/null; then
        echo "own_checks: $key open, listed in $pending"
    else
        echo "own_checks: $key failed and is not listed in $pending"
        unlisted=$((unlisted + 1))
    fi
done < "$summary"
grep -q -E '^(PASS|FAIL) ' "$summary" || { echo "own_checks: FAIL, no check reported"; exit 1; }
if [ "$unlisted" -gt 0 ]; then
    echo "own_checks: FAIL, $unlisted unlisted misses"
    exit 1
fi
echo "own_checks: every check passed or is listed as open"
