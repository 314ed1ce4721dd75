#!/bin/sh
# four-state reset check: no control output of the engine is unknown after reset (Icarus)
# usage: [DESIGN_JSON=build/eco/design.json] scripts/four_state.sh [--broken]
set -eu

cd "$(dirname "$0")/.."
work=build/four_state
rm -rf "$work"
mkdir -p "$work/rtl"

command -v iverilog >/dev/null 2>&1 || { echo "four_state: FAIL, iverilog is not installed"; exit 1; }

design_json=${DESIGN_JSON:-design.json}
[ -f "$design_json" ] || { echo "four_state: FAIL, missing $design_json"; exit 1; }
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
sources=""
slave_source=""
for file in $rtl_files; do
    case "$(basename "$file")" in
        thermal_droop_monitor.v) continue ;;
        axi_lite_slave.v) slave_source=$file ;;
    esac
    cp "$file" "$work/rtl/"
    sources="$sources $work/rtl/$(basename "$file")"
done

# the bad input for the check itself: the write response valid flop loses its reset
if [ "${1:-}" = "--broken" ]; then
    sed -i 's/bvalid_q <= 1.b0;/bvalid_q <= bvalid_q;/' "$work/rtl/axi_lite_slave.v"
    cmp -s "$work/rtl/axi_lite_slave.v" "$slave_source" && { echo "four_state: FAIL, the break did not apply"; exit 1; }
fi

iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb \
    tb/sensor_stimulus.sv sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_64x64.v \
    sim/thermal_droop_monitor.v tests/four_state/icg_model.v $sources tests/four_state/four_state_tb.v \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "four_state: FAIL, compile"; exit 1; }

timeout 600 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; echo "four_state: FAIL, simulation"; exit 1; }
grep '^four_state:' "$work/run.log"
grep -q '^four_state: PASS' "$work/run.log"
