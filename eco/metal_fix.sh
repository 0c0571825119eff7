#!/usr/bin/env bash
# Release 1.1, frame-good flag: the metal fix of one revision, in attempts.
# Each attempt makes the connections (metal_fix.tcl) and routes the fix's
# nets among the held wires (metal_route.tcl). Where the router leaves
# markers or rings of wire, the spares beside them are left out
# (route_exclusions.py) and the next attempt chooses others; at most ten
# attempts.
# usage: eco/metal_fix.sh RELEASE_1_0.odb LEVEL_FOLDER   (BUILD in the environment)
set -euo pipefail
input=$1
output=$2
start_def=${input%.odb}.def
mkdir -p "$output/reports"
: > "$output/excluded_spares.txt"
summary=$output/reports/attempts.txt
echo "# attempts of eco/metal_fix.sh on $input" > "$summary"
for attempt in 1 2 3 4 5 6 7 8 9 10; do
  FIX_INPUT=$input FIX_OUTPUT=$output laypnr -exit eco/metal_fix.tcl > "$output/7_0_edit.log" 2>&1 \
    || { tail -20 "$output/7_0_edit.log"; exit 1; }
  cp "$output/7_0_edit.log" "$output/7_0_edit_attempt$attempt.log"
  status=0
  FIX_OUTPUT=$output laypnr -exit eco/metal_route.tcl > "$output/7_0_route.log" 2>&1 || status=$?
  cp "$output/7_0_route.log" "$output/7_0_route_attempt$attempt.log"
  grep '^metal_route:' "$output/7_0_route.log" | sed "s/^/attempt $attempt: /" >> "$summary"
  if [ "$status" -eq 0 ]; then
    echo "attempt $attempt: routed clean" >> "$summary"
    python3 eco/splice_nets.py "$output/7_0_edit.def" "$output/7_0_route_scratch.def" \
      "$output/patch_nets.txt" "$output/7_1_metal_fix.def" | tee -a "$summary"
    # the held masks: no shape of Metal5, Via4, TopVia1 or TopMetal1 changed
    python3 eco/compare_wiring.py "$start_def" "$output/7_1_metal_fix.def" "$output/patch_nets.txt" \
      > "$output/reports/wiring_compare.txt"
    masks=$(sed -n 's/^masks with a changed shape: //p' "$output/reports/wiring_compare.txt")
    echo "attempt $attempt: masks changed: $masks" >> "$summary"
    if echo "$masks" | grep -qE 'Metal5|Via4|TopVia1|TopMetal1'; then
      echo "metal_fix: a held mask changed: $masks" | tee -a "$summary"
      exit 1
    fi
    cat "$summary"
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    tail -20 "$output/7_0_route.log"
    exit 1
  fi
  before=$(wc -l < "$output/excluded_spares.txt")
  python3 eco/route_exclusions.py "$output/reports/route_drc.rpt" "$output/reports/spares_used.tsv" \
    "$output/reports/wiring_faults.txt" \
    >> "$output/excluded_spares.txt"
  sort -u -o "$output/excluded_spares.txt" "$output/excluded_spares.txt"
  after=$(wc -l < "$output/excluded_spares.txt")
  echo "attempt $attempt: spares left out: $(tr '\n' ' ' < "$output/excluded_spares.txt")" >> "$summary"
  if [ "$after" -eq "$before" ]; then
    echo "metal_fix: the markers lie beside no spare of the fix; no attempt left" | tee -a "$summary"
    exit 1
  fi
done
echo "metal_fix: markers left after ten attempts" | tee -a "$summary"
exit 1
