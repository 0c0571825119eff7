#!/bin/bash
# Damaged copies of a 1.1 level's Liberty and LEF, and of an insertion delay
# report, must fail eco/compare_views.py against the undamaged file, each
# for the reason of its damage; the undamaged file against itself, and a
# value moved by half the tolerance, must pass. Every case runs; the script
# exits 1 if any of them went the wrong way.

set -u
PYTHON=${PYTHON:-python3}
LIBERTY=${LIBERTY:-build/flow/frame_good/a1/views/rs_frame_dec_slow.lib}
LEF=${LEF:-build/flow/frame_good/a1/views/rs_frame_dec.lef}
INSERTION=${INSERTION:-build/checks/insertion_delay_a_slow.txt}
WORK=${WORK:-build/checks/release_1_1/test}
COMPARE=eco/compare_views.py

for file in "$LIBERTY" "$LEF" "$INSERTION" "$COMPARE"; do
  test -f "$file" || { echo "test: missing $file"; exit 1; }
done
read -r tolerance capacitance_tolerance < <("$PYTHON" "$COMPARE" tolerance) \
  || { echo "test: no tolerance from $COMPARE"; exit 1; }
rm -rf "$WORK"
mkdir -p "$WORK"
misses=()
cases=0

# expect_pass NAME COMMAND... / expect_fail NAME PATTERN COMMAND...
expect_pass() {
  local name=$1
  shift
  cases=$((cases + 1))
  if "$@" > "$WORK/$name.log" 2>&1; then
    echo "ok    $name: passes"
  else
    echo "MISS  $name: fails, expected to pass"
    grep -e '^FAIL' "$WORK/$name.log" | head -5 | sed 's/^/      /'
    misses+=("$name")
  fi
}

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  cases=$((cases + 1))
  if "$@" > "$WORK/$name.log" 2>&1; then
    echo "MISS  $name: passes, expected to fail"
    misses+=("$name")
  elif ! grep -q -e "$pattern" "$WORK/$name.log"; then
    echo "MISS  $name: fails, but not with '$pattern'"
    grep -e '^FAIL' "$WORK/$name.log" | head -3 | sed 's/^/      /'
    misses+=("$name")
  else
    echo "ok    $name: fails with '$pattern'"
  fi
}

compare() {
  "$PYTHON" "$COMPARE" "$@"
}

# Liberty copy with the first value of one table of one pin's arc moved:
# damage_liberty OUT PIN TIMING_TYPE TABLE SHIFT
damage_liberty() {
  "$PYTHON" - "$LIBERTY" "$@" <<'EOF'
import re, sys
source, out, pin, timing_type, table, shift = sys.argv[1:]
text = open(source).read()
start = text.index(f'pin("{pin}")')
start = text.index(f"timing_type : {timing_type};", start)
start = text.index(f"{table}(", start)
match = re.compile(r'values\(\s*"([-0-9.eE+]+)').search(text, start)
value = float(match.group(1)) + float(shift)
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
open(out, "w").write(text)
EOF
}

# Liberty cases
expect_pass liberty_same compare liberty "$LIBERTY" "$LIBERTY"

half=$(awk -v t="$tolerance" 'BEGIN { printf "%.5f", t / 2 }')
double=$(awk -v t="$tolerance" 'BEGIN { printf "%.5f", t * 2 }')
damage_liberty "$WORK/setup_half.lib" "in_llr[3]" setup_rising rise_constraint "$half"
expect_pass liberty_setup_half_tolerance compare liberty "$LIBERTY" "$WORK/setup_half.lib"

damage_liberty "$WORK/setup_moved.lib" "in_llr[3]" setup_rising rise_constraint "$double"
expect_fail liberty_setup_moved 'FAIL pin in_llr\[3\] \[.*setup_rising.*\] rise_constraint: 1 of' \
  compare liberty "$LIBERTY" "$WORK/setup_moved.lib"

damage_liberty "$WORK/hold_moved.lib" "in_cfg" hold_rising fall_constraint "-$double"
expect_fail liberty_hold_moved 'FAIL pin in_cfg \[.*hold_rising.*\] fall_constraint: 1 of' \
  compare liberty "$LIBERTY" "$WORK/hold_moved.lib"

damage_liberty "$WORK/output_moved.lib" "out_data[5]" rising_edge cell_fall "$double"
expect_fail liberty_output_moved 'FAIL pin out_data\[5\] \[.*rising_edge.*\] cell_fall: 1 of' \
  compare liberty "$LIBERTY" "$WORK/output_moved.lib"

# the hold arc of in_cfg left out
"$PYTHON" - "$LIBERTY" "$WORK/hold_removed.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("in_cfg")')
arc = text.index("timing() {", pin)
if "timing_type : hold_rising;" not in text[arc:text.index("timing() {", arc + 1)]:
    sys.exit("the first arc of in_cfg is not its hold arc")
depth = 0
end = arc
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
open(sys.argv[2], "w").write(text[:arc] + text[end + 1:])
EOF
expect_fail liberty_arc_removed "FAIL pin in_cfg: arc '.*hold_rising.*' only in 1.0" \
  compare liberty "$LIBERTY" "$WORK/hold_removed.lib"

sed '/pin("in_valid")/,/capacitance :/ s/^\(      capacitance : \).*;/\10.0500;/' "$LIBERTY" > "$WORK/capacitance.lib"
expect_fail liberty_capacitance 'FAIL pin in_valid: capacitance' compare liberty "$LIBERTY" "$WORK/capacitance.lib"

head -c 100000 "$LIBERTY" > "$WORK/cut.lib"
expect_fail liberty_cut 'FAIL (not read)' compare liberty "$LIBERTY" "$WORK/cut.lib"

# LEF cases
expect_pass lef_same compare lef "$LEF" "$LEF"

# the first rectangle of out_valid moved 0.1 um east
awk '/^  PIN out_valid$/ { pin = 1 }
     pin && /^ *RECT / && !done { $2 = sprintf("%.3f", $2 + 0.1); $4 = sprintf("%.3f", $4 + 0.1); done = 1; print "      " $0; next }
     { print }' "$LEF" > "$WORK/pin_moved.lef"
expect_fail lef_pin_moved 'FAIL PIN out_valid Metal3: ' compare lef "$LEF" "$WORK/pin_moved.lef"

# the first obstruction rectangle left out
awk '/^  OBS/ { obs = 1 } obs && /^ *RECT / && !done { done = 1; next } { print }' "$LEF" > "$WORK/obs_removed.lef"
expect_fail lef_obstruction_removed 'FAIL OBS Metal1: ' compare lef "$LEF" "$WORK/obs_removed.lef"

sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 3200.000 BY/' "$LEF" > "$WORK/size.lef"
expect_fail lef_size "FAIL 'SIZE 3200.000 BY" compare lef "$LEF" "$WORK/size.lef"

# Insertion delay cases
expect_pass insertion_same compare insertion "$INSERTION" "$INSERTION"

awk -v shift="$double" '$1 == "core_clk" && $2 == "registers" { $5 = sprintf("%.3f", $5 + shift) } { print }' \
  "$INSERTION" > "$WORK/insertion_mean.txt"
expect_fail insertion_mean_moved 'FAIL core_clk registers: mean' compare insertion "$INSERTION" "$WORK/insertion_mean.txt"

awk '$1 == "demod_clk" && $2 == "registers" { $3 = $3 - 1 } { print }' "$INSERTION" > "$WORK/insertion_count.txt"
expect_fail insertion_count 'FAIL demod_clk registers: [0-9]* sinks in 1.0' compare insertion "$INSERTION" "$WORK/insertion_count.txt"

grep -v '^core_clk *SRAMs' "$INSERTION" > "$WORK/insertion_row.txt"
expect_fail insertion_row_removed "FAIL core_clk SRAMs in one report only" compare insertion "$INSERTION" "$WORK/insertion_row.txt"

sed 's/^core_clk *registers.*/core_clk registers 14684 2.708 n\/a 2.990/' "$INSERTION" > "$WORK/insertion_unread.txt"
expect_fail insertion_unread 'FAIL (not read)' compare insertion "$INSERTION" "$WORK/insertion_unread.txt"

echo "test-compare-views: $((cases - ${#misses[@]})) of $cases cases went as expected"
if [ ${#misses[@]} -ne 0 ]; then
  echo "test-compare-views: FAIL, misses: ${misses[*]}"
  exit 1
fi
echo "test-compare-views: PASS"
