#!/bin/bash
# Release 1.2.1: release 1.2's block, as run 023 built it at commit 81fa23d, signed off again under the func SDC
# of the checkout that holds this script, which bounds the alarm's leg from the capture flop to the
# synchronizer's first stage (the plan, Budgets). No stage of the flow runs after the SDC is replaced, so every
# shape of the layout stays release 1.2's; the hand-off SDCs change.
#
# usage: eco/release_1_2_1/signoff.sh DIR
#   DIR becomes a clone of 81fa23d (an existing clone is reused); its build/ must be a link to a folder of its
#   own, made by hand beforehand, as for any release run. Outside make ci and make signoff.
#
# Steps, each logged in DIR/build/release_1_2_1/:
#   1. release 1.2's database: release 1.1's base from its commit, each stage against run 021's digest and the
#      base against its fingerprint, then release 1.2's metal-only change (make patch), all at 8 threads as run
#      023 was made
#   2. the mended func SDC copied over the clone's
#   3. the complete sign-off with the record, and beside it the hand-off views, the abstract's pins against the
#      base's, the own checks, the layer count, the model check, the hand-off check, the model tables and the
#      alarm's stop through the capture flop's set at SS, TT and FF (scripts/alarm_stop.tcl of this checkout)
#   4. the release bars, once the record is written
set -uo pipefail

release_commit=81fa23d
threads=8
main=$(cd "$(dirname "$0")/../.." && pwd)
dir=$(realpath -m "${1:?usage: eco/release_1_2_1/signoff.sh DIR}")

if [ ! -d "$dir/.git" ]; then
    git clone -q "$main" "$dir" || exit 1
fi
cd "$dir" || exit 1
# a clone reused after an earlier run holds the mended SDC, which would make every stage run again
git checkout -q -f "$release_commit" -- constraints/ || exit 1
git checkout -q "$release_commit" || exit 1
[ -z "$(git status --porcelain --untracked-files=no)" ] || { echo "release_1_2_1: $dir has changed files"; exit 1; }
[ -L build ] || { echo "release_1_2_1: $dir/build is not a link to a build folder of its own"; exit 1; }
log=build/release_1_2_1
mkdir -p "$log"
design=clutha_hle
eco_dir=build/eco
base_dir=build/$design
eco_make=(make --no-print-directory BUILD_DIR=$eco_dir SPARES_COLUMNS=instance,cell,x_um,y_um,orientation,tie_nets,drives)
openroad_cmd=(openroad -no_init -no_splash -exit)
fingerprint=(openroad -python -no_init -no_splash -exit scripts/layout_fingerprint.py)
status=0

step() {
    echo "release_1_2_1: $1 ($(date -u +%H:%M:%S))"
}

# 1. release 1.2's database
step "release 1.2's database at $release_commit"
make THREADS=$threads base-stages 2>&1 | tee "$log/base_stages.log" | grep -E '^base-stages|^make: .*failed'
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "release_1_2_1: FAIL, the base differs from run 021's or did not build"; status=1; }
make THREADS=$threads base-fingerprint 2>&1 | tee "$log/base_fingerprint.log" | grep -E '^layout_fingerprint'
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "release_1_2_1: FAIL, the base differs from its fingerprint"; status=1; }
make THREADS=$threads patch > "$log/patch.log" 2>&1 || { tail -20 "$log/patch.log"; echo "release_1_2_1: FAIL, make patch"; exit 1; }
make THREADS=$threads $eco_dir/6_final.gds > "$log/gds.log" 2>&1 || { tail -20 "$log/gds.log"; echo "release_1_2_1: FAIL, the GDS"; exit 1; }
sha256sum $base_dir/6_final.odb $eco_dir/6_final.odb $eco_dir/6_final.gds > "$log/databases.sha256"

# 2. the mended func SDC; from here on no make target that leads to a stage is called
step "the func SDC of $main"
cp "$main/constraints/${design}_func.sdc" constraints/${design}_func.sdc || exit 1
git diff --stat -- constraints/ | tail -1

# 3. the complete sign-off with the record, started first; the views, the abstract's pins, the own checks, the
# layer count, the model check, the hand-off check and the alarm's stop run beside it
step "sign-off with the record"
signoff run signoff/${design}_eco.toml -D build=$eco_dir -D base=$base_dir --record --out build/signoff/${design}_eco \
    > "$log/signoff.log" 2>&1 &
record_job=$!
step "views"
"${eco_make[@]}" views > "$log/views.log" 2>&1 || { tail -20 "$log/views.log"; echo "release_1_2_1: FAIL, views"; status=1; }
mkdir -p $eco_dir/base_abstract/views && ln -sfn "$(pwd)/$base_dir/6_final.odb" $eco_dir/base_abstract/6_final.odb
BUILD_DIR=$eco_dir/base_abstract "${openroad_cmd[@]}" flow/stages/abstract.tcl > "$log/base_abstract.log" 2>&1 \
    || { echo "release_1_2_1: FAIL, the base's abstract"; status=1; }
python3 scripts/lef_pins.py $eco_dir/base_abstract/views/$design.lef $eco_dir/views/$design.lef | tee "$log/lef_pins.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
step "own checks"
BUILD_DIR=$eco_dir FLOORPLAN_DATABASE=$base_dir/5_eco.odb DESIGN_JSON=$eco_dir/design.json \
    SPARE_PATCH=eco/release_1_2/patch.csv SPARE_PLAN=$base_dir/3_place_spares.csv SPARE_LIST=$eco_dir/6_final_spares.csv \
    scripts/own_checks.sh > "$log/own_checks.log" 2>&1 || { echo "release_1_2_1: FAIL, own checks"; status=1; }
"${fingerprint[@]}" shapes $base_dir/6_final.odb $eco_dir/6_final.odb > "$log/layers.log" 2>&1 || status=1
grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^license' "$log/layers.log" > $eco_dir/layers.txt
python3 -c 'import sys; nets = open(sys.argv[1]).readline().split(":", 2)[2].split(); touched = open(sys.argv[2]).read().split(); \
extra = sorted(set(nets) - set(touched)); print("patch-layers:", "PASS, only touched nets changed" if not extra else "FAIL, untouched nets changed: " + " ".join(extra)); \
sys.exit(1 if extra else 0)' $eco_dir/layers.txt $eco_dir/7_eco_touched.txt | tee "$log/layers.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1
step "model and hand-off checks"
"${eco_make[@]}" model-check > "$log/model_check.log" 2>&1 || { echo "release_1_2_1: FAIL, model check"; status=1; }
"${eco_make[@]}" handoff-check > "$log/handoff_check.log" 2>&1 || { echo "release_1_2_1: FAIL, hand-off check"; status=1; }
"${eco_make[@]}" model-tables > "$log/model_tables.log" 2>&1 || { echo "release_1_2_1: FAIL, model tables"; status=1; }
# the alarm's stop through the set, from this checkout's script on the changed block
step "alarm stop"
for corner in SS TT FF; do
    (cd "$main" && DATABASE="$dir/$eco_dir/6_final.odb" SPEF="$dir/$eco_dir/6_final.spef" CORNER=$corner \
        "${openroad_cmd[@]}" scripts/alarm_stop.tcl) > "$log/alarm_stop_$corner.log" 2>&1 || status=1
    grep -E '^alarm_stop:' "$log/alarm_stop_$corner.log" || { echo "release_1_2_1: FAIL, alarm stop $corner gave no result"; status=1; }
done
grep -h -E '^(model_check|handoff_check): ' "$log/model_check.log" "$log/handoff_check.log"

# 4. the complete sign-off's verdict, then the release bars
step "waiting for the sign-off"
wait $record_job || status=1
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)? *[a-z]|^SIGNOFF' "$log/signoff.log" | grep -v '^ '
grep -q '^SIGNOFF PASS' "$log/signoff.log" || { echo "release_1_2_1: FAIL, the complete sign-off did not pass"; status=1; }
step "release bars"
signoff run signoff/${design}_eco.toml -D build=$eco_dir -D base=$base_dir --release --out build/signoff/${design}_eco_release \
    > "$log/signoff_release.log" 2>&1 || status=1
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A)? *[a-z]|^SIGNOFF' "$log/signoff_release.log" | grep -v '^ '
grep -q '^SIGNOFF PASS' "$log/signoff_release.log" || { echo "release_1_2_1: FAIL, the release bars did not pass"; status=1; }

cat $eco_dir/own_checks.txt
step "done, status $status"
exit $status
