#!/bin/bash
# Faults of the floor logic in copies of the patched RTL: the floor run must fail on each
# usage: eco/floor_faults.sh SOURCE_COPY OUT_DIR VERILATOR_COMMAND...

copy=$1
out=$2
shift 2
verilator=("$@")

faults=(
  "clear_ignored|rtl/jd_regfile.sv|s/? reg_wdata\[4:0\] : 5'd0;/? (reg_wdata[4:0] \& 5'b10111) : 5'd0;/"
  "enable_ignored|rtl/jd_regfile.sv|s/irq_core <= |(irq_status \& irq_enable);/irq_core <= |(irq_status \& irq_enable \& 5'b10111);/"
  "table_unfloored|rtl/jd_rsqrt.sv|s/pivot_table <= pivot_floored;/pivot_table <= pivot_scaled;/"
  "event_without_valid|rtl/jd_rsqrt.sv|s/assign floor_event = floored \& valid_scaled;/assign floor_event = floored;/"
  "floor_below_512|rtl/jd_rsqrt.sv|s/assign floored = (pivot_scaled\[15:8\] == 8'd0);/assign floored = (pivot_scaled[15:9] == 7'd0);/"
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design_b.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design_b.json"))["bench"]["files"]))')

rm -rf "$out"
mkdir -p "$out"
missed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file edit <<< "$fault"
  mkdir -p "$out/$name"
  cp -r "$copy/rtl" "$out/$name/"
  sed -i "$edit" "$out/$name/$file"

  # An edit that no longer matches leaves the copy unchanged, which counts as a miss.
  if cmp -s "$copy/$file" "$out/$name/$file"; then
    echo "$name: the edit does not match $file"
    missed=$((missed + 1))
    continue
  fi

  sources=$(for path in $rtl; do echo "$out/$name/${path#"$copy"/}"; done)
  if ! "${verilator[@]}" -Mdir "$out/$name/verilator" $sources $bench > "$out/$name/verilator.log" 2>&1; then
    echo "$name: build failed"
    missed=$((missed + 1))
    continue
  fi
  "$out/$name/verilator/Vjd_tb" +test=one_user +floor +period_ns=13.333 > "$out/$name/run.log" 2>&1
  if grep -q '^BENCH FAIL' "$out/$name/run.log"; then
    echo "$name: caught, $(grep -m1 '^ERROR' "$out/$name/run.log" | cut -c1-140)"
  else
    echo "$name: NOT caught"
    missed=$((missed + 1))
  fi
done
exit $missed
