#!/bin/bash
# Damaged copies of the Liberty view, the SDC and the netlist must fail their
# check, each for the reason of its damage, and the views themselves must
# pass. A damaged copy is a folder of links to the views with one file
# replaced. Every case runs; the script exits 1 if any went the wrong way.

set -u
PYTHON=${PYTHON:-python3}
LAYOUT=${LAYOUT:-laypnr -exit}
VIEWS=$(realpath -e "${VIEWS:-build/flow/views}") || { echo "test: missing views folder"; exit 1; }
DATABASE=${DATABASE:-build/flow/5_4_eco.odb}
DEF=${DEF:-build/flow/5_4_eco.def}
WORK=${WORK:-build/checks/views/test_lib_net}
CHECKS=$(dirname "$(realpath "$0")")

for file in "$DATABASE" "$DEF" "$VIEWS/rs_frame_dec.v" "$VIEWS/rs_frame_dec_slow.lib" \
            "$VIEWS/rs_frame_dec_slow.spef" "$VIEWS/rs_frame_dec_func.sdc"; do
  test -f "$file" || { echo "test: missing $file"; exit 1; }
done
rm -rf "$WORK"
mkdir -p "$WORK"
misses=()
passed=0

# a copy of the views as links: copy_views NAME, then replace files in it
copy_views() {
  local folder=$WORK/$1/views
  mkdir -p "$folder"
  for file in "$VIEWS"/*; do
    ln -s "$file" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

# the slow corner's three sessions: liberty_check VIEWS FOLDER
liberty_check() {
  local views=$1 folder=$2 side status=0
  for side in flat model compare; do
    VIEWS=$views DATABASE=$DATABASE CORNER=slow SIDE=$side WORK=$folder \
      $LAYOUT "$CHECKS/check_liberty.tcl" > "$folder/$side.log" 2>&1 || status=$?
    grep -h -e '^views:' -e '^FAIL' "$folder/$side.log"
    if [ $status -ne 0 ]; then
      grep -q '^views:' "$folder/$side.log" || echo "views: $side session ended with $status without a result"
      return 1
    fi
  done
}

# the func SDC on the netlist: sdc_check VIEWS
sdc_check() {
  VIEWS=$1 MODE=func $LAYOUT "$CHECKS/check_netlist_sdc.tcl"
}

# the netlist against the layout's: netlist_check VIEWS FOLDER
netlist_check() {
  PYTHON=$PYTHON VIEWS=$1 MODE=netlist DEF=$DEF WORK=$2 $LAYOUT "$CHECKS/check_netlist_sdc.tcl"
}

# expect_pass NAME COMMAND... / expect_fail NAME PATTERN COMMAND...
expect_pass() {
  local name=$1
  shift
  mkdir -p "$WORK/$name"
  if "$@" > "$WORK/$name/case.log" 2>&1; then
    echo "ok    $name: passes"
    passed=$((passed + 1))
  else
    echo "MISS  $name: fails, expected to pass"
    grep -e '^FAIL' -e '^views:' "$WORK/$name/case.log" | head -5 | sed 's/^/      /'
    misses+=("$name")
  fi
}

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  mkdir -p "$WORK/$name"
  if "$@" > "$WORK/$name/case.log" 2>&1; then
    echo "MISS  $name: passes, expected to fail"
    misses+=("$name")
  elif grep -q -e "$pattern" "$WORK/$name/case.log"; then
    echo "ok    $name: fails ($(grep -m1 -e "$pattern" "$WORK/$name/case.log" | cut -c1-110))"
    passed=$((passed + 1))
  else
    echo "MISS  $name: fails, but not with '$pattern'"
    tail -3 "$WORK/$name/case.log" | sed 's/^/      /'
    misses+=("$name")
  fi
}

# the views themselves
expect_pass real_liberty liberty_check "$VIEWS" "$WORK/real_liberty"
expect_pass real_sdc sdc_check "$VIEWS"
expect_pass real_netlist netlist_check "$VIEWS" "$WORK/real_netlist"

# Liberty: out_valid's late clock-to-output rise table raised by 0.5 ns
views=$(copy_views liberty_arc_raised)
rm "$views/rs_frame_dec_slow.lib"
$PYTHON - "$VIEWS/rs_frame_dec_slow.lib" "$views/rs_frame_dec_slow.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("out_valid") {')
group = text.index("timing() {", start)
while "sdf_cond" in text[group:text.index("}", text.index("cell_rise", group))]:
    group = text.index("timing() {", group + 1)
table = text.index("cell_rise", group)
values = text.index("values(", table)
end = text.index(");", values)
raised = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group()) + 0.5:.5f}", text[values:end])
open(sys.argv[2], "w").write(text[:values] + raised + text[end:])
EOF
expect_fail liberty_arc_raised 'out_valid: setup slack' liberty_check "$views" "$WORK/liberty_arc_raised"

# Liberty: the in_sof pin left out
views=$(copy_views liberty_port_removed)
rm "$views/rs_frame_dec_slow.lib"
$PYTHON - "$VIEWS/rs_frame_dec_slow.lib" "$views/rs_frame_dec_slow.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index('    pin("in_sof") {')
end = text.index('    pin(', start + 1)
open(sys.argv[2], "w").write(text[:start] + text[end:])
EOF
expect_fail liberty_port_removed 'in_sof: in the database, not in the Liberty view' liberty_check "$views" "$WORK/liberty_port_removed"

# Liberty: cut off in the middle
views=$(copy_views liberty_truncated)
rm "$views/rs_frame_dec_slow.lib"
head -c 150000 "$VIEWS/rs_frame_dec_slow.lib" > "$views/rs_frame_dec_slow.lib"
expect_fail liberty_truncated 'views: rs_frame_dec_slow.lib FAIL: model side stopped' liberty_check "$views" "$WORK/liberty_truncated"

# Liberty: missing
views=$(copy_views liberty_missing)
rm "$views/rs_frame_dec_slow.lib"
expect_fail liberty_missing 'cannot read' liberty_check "$views" "$WORK/liberty_missing"

# SDC: one port name misspelt
views=$(copy_views sdc_port_misspelt)
rm "$views/rs_frame_dec_func.sdc"
sed '0,/^\(set_output_delay .*\)\[get_ports {out_sof}\]$/s//\1[get_ports {out_sfo}]/' \
  "$VIEWS/rs_frame_dec_func.sdc" > "$views/rs_frame_dec_func.sdc"
grep -q 'out_sfo' "$views/rs_frame_dec_func.sdc" || { echo "test: misspelling not made"; exit 1; }
expect_fail sdc_port_misspelt "port 'out_sfo' not found" sdc_check "$views"

# SDC: both output delays of out_valid left out, an unconstrained endpoint
views=$(copy_views sdc_output_delay_removed)
rm "$views/rs_frame_dec_func.sdc"
grep -v '^set_output_delay .*\[get_ports {out_valid}\]$' "$VIEWS/rs_frame_dec_func.sdc" > "$views/rs_frame_dec_func.sdc"
expect_fail sdc_output_delay_removed 'unconstrained endpoint' sdc_check "$views"

# SDC: only the -max output delay of out_valid left out
views=$(copy_views sdc_output_max_removed)
rm "$views/rs_frame_dec_func.sdc"
grep -v '^set_output_delay .* -max .*\[get_ports {out_valid}\]$' "$VIEWS/rs_frame_dec_func.sdc" > "$views/rs_frame_dec_func.sdc"
expect_fail sdc_output_max_removed 'missing set_output_delay' sdc_check "$views"

# netlist: the first single-net pin of the first register moved to the net of its next pin
views=$(copy_views netlist_pin_moved)
rm "$views/rs_frame_dec.v"
$PYTHON - "$VIEWS/rs_frame_dec.v" "$views/rs_frame_dec.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index(" sg13g2_sdfrbpq_1 ")
first = re.compile(r"\.CLK\(([^()]+)\)").search(text, start)
second = re.compile(r"\.RESET_B\(([^()]+)\)").search(text, start)
assert first and second and first.group(1) != second.group(1)
print(f"moved CLK of the register at offset {start} from {first.group(1)} to {second.group(1)}")
open(sys.argv[2], "w").write(text[:first.start(1)] + second.group(1) + text[first.end(1):])
EOF
expect_fail netlist_pin_moved 'elsewhere' netlist_check "$views" "$WORK/netlist_pin_moved"

echo "test_lib_net: $((passed + ${#misses[@]})) cases, ${#misses[@]} misses${misses[*]:+: ${misses[*]}}"
echo "$passed passed, ${#misses[@]} failed"
[ ${#misses[@]} -eq 0 ]
