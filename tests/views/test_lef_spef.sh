#!/bin/bash
# Damaged copies of the LEF abstract and a SPEF corner must fail their check,
# each for the reason of its damage, and the views themselves must pass.
# Every case runs; the script exits 1 if any of them went the wrong way.

set -u
PYTHON=${PYTHON:-python3}
VIEWS=${VIEWS:-build/flow/views}
DEF=${DEF:-build/flow/5_4_eco.def}
NOTES=${NOTES:-doc/integration.rst}
CASES=tests/views/cases
WORK=${WORK:-build/checks/views/test_lef_spef}
LEF=$VIEWS/rs_frame_dec.lef
NETLIST=$VIEWS/rs_frame_dec.v
SPEF=$VIEWS/rs_frame_dec_typ.spef

for file in "$LEF" "$NETLIST" "$SPEF" "$DEF" "$NOTES" "$CASES/integration_pins.rst" "$CASES/integration_pins_no_layer.rst"; do
  test -f "$file" || { echo "test: missing $file"; exit 1; }
done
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
    grep -e '^FAIL' -e '^views:' "$WORK/$name.log" | head -5 | sed 's/^/      /'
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

check_lef() {
  "$PYTHON" tests/views/check_lef.py "$@"
}

check_spef() {
  "$PYTHON" tests/views/check_spef.py "$NETLIST" "$@"
}

# the real views
expect_pass lef_real check_lef "$LEF" "$DEF" "$NOTES"
expect_pass lef_real_case_table check_lef "$LEF" "$DEF" "$CASES/integration_pins.rst"
expect_pass spef_real check_spef "$SPEF"

# A copy of the real abstract whose SIZE and ORIGIN are set from the DEF's
# DIEAREA, so that each damage below is the only fault of its copy.
die=$(grep -m1 '^DIEAREA' "$DEF")
dbu=$(grep -m1 '^UNITS DISTANCE MICRONS' "$DEF" | awk '{print $4}')
size=$(echo "$die" | awk -v dbu="$dbu" '{printf "SIZE %.10g BY %.10g ;", ($7 - $3) / dbu, ($8 - $4) / dbu}')
origin=$(echo "$die" | awk -v dbu="$dbu" '{printf "ORIGIN %.10g %.10g ;", -$3 / dbu, -$4 / dbu}')
east=$(echo "$die" | awk -v dbu="$dbu" '{printf "%.10g", $7 / dbu}')
base=$WORK/outline.lef
awk -v size="$size" -v origin="$origin" '
  /^  SIZE / { print "  " origin; print "  " size; next } { print }' "$LEF" > "$base"
expect_pass lef_outline_set check_lef "$base" "$DEF" "$CASES/integration_pins.rst"

# a west pin moved to the east edge
awk -v east="$east" '
  /^  PIN in_valid$/ { pin = 1 }
  pin && /^ *RECT/ { $0 = sprintf("        RECT  %s %s %s %s ;", east - ($4 - $2), $3, east, $5); pin = 0 }
  { print }' "$base" > "$WORK/pin_edge.lef"
expect_fail lef_pin_edge "PIN in_valid: shape .* is not on the West edge" \
  check_lef "$WORK/pin_edge.lef" "$DEF" "$CASES/integration_pins.rst"

# a south pin on Metal4
awk '
  /^  PIN core_clk$/ { pin = 1 }
  pin && /^ *LAYER Metal2 ;/ { sub(/Metal2/, "Metal4"); pin = 0 }
  { print }' "$base" > "$WORK/pin_layer.lef"
expect_fail lef_pin_layer "PIN core_clk: shape on Metal4, the pin table gives Metal2" \
  check_lef "$WORK/pin_layer.lef" "$DEF" "$CASES/integration_pins.rst"

# an input pin given as an output
awk '
  /^  PIN in_sof$/ { pin = 1 }
  pin && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); pin = 0 }
  { print }' "$base" > "$WORK/pin_direction.lef"
expect_fail lef_pin_direction "PIN in_sof: LEF DIRECTION OUTPUT, DEF INPUT" \
  check_lef "$WORK/pin_direction.lef" "$DEF" "$CASES/integration_pins.rst"

# a supply shape on Metal5
awk '
  /^  PIN VDD$/ { pin = 1 }
  pin && /^ *LAYER TopMetal1 ;/ { print "      LAYER Metal5 ;"; print "        RECT  100 100 103 200 ;"; pin = 0 }
  { print }' "$base" > "$WORK/supply_layer.lef"
expect_fail lef_supply_layer "PIN VDD has a shape on Metal5, not TopMetal1" \
  check_lef "$WORK/supply_layer.lef" "$DEF" "$CASES/integration_pins.rst"

# a SIZE 10 um short
awk '/^  SIZE / { $2 = $2 - 10; $0 = "  " $0 } { print }' "$base" > "$WORK/size.lef"
expect_fail lef_size "give the outline" check_lef "$WORK/size.lef" "$DEF" "$CASES/integration_pins.rst"

# no obstruction on Metal4
awk '
  /^  OBS$/ { obs = 1 }
  obs && /^    LAYER / { skip = ($2 == "Metal4") }
  obs && /^  END$/ { skip = 0 }
  obs && skip { next }
  { print }' "$base" > "$WORK/obs_layer.lef"
expect_fail lef_obs_layer "OBS has no shape on Metal4" check_lef "$WORK/obs_layer.lef" "$DEF" "$CASES/integration_pins.rst"

# an obstruction on TopMetal2
awk '
  /^  OBS$/ { print; print "    LAYER TopMetal2 ;"; print "     RECT  100 100 200 200 ;"; next }
  { print }' "$base" > "$WORK/obs_chip.lef"
expect_fail lef_obs_chip "shapes on TopMetal2" check_lef "$WORK/obs_chip.lef" "$DEF" "$CASES/integration_pins.rst"

# a port left out of the pin table, and a table of the old form without layers
sed 's/, ``in_cfg``$//' "$CASES/integration_pins.rst" > "$WORK/table_missing.rst"
expect_fail notes_missing_port "DEF port in_cfg is not in the pin table" check_lef "$base" "$DEF" "$WORK/table_missing.rst"
expect_fail notes_old_form "not Edge, Layer, Pins" check_lef "$base" "$DEF" "$CASES/integration_pins_no_layer.rst"

# SPEF: the first loaded net's D_NET removed
first=$(awk '/^\*D_NET/ { net = $2 } /^\*I .* I / && net { print net; exit }' "$SPEF")
awk -v net="$first" '
  $1 == "*D_NET" && $2 == net { skip = 1 }
  { if (!skip) print }
  skip && $1 == "*END" { skip = 0 }' "$SPEF" > "$WORK/no_net.spef"
expect_fail spef_net_removed "1 loaded nets without \*D_NET" check_spef "$WORK/no_net.spef"
rm -f "$WORK/no_net.spef"

# SPEF: one load pin removed from its net's *CONN
awk '
  !done && /^\*I .* I / { done = 1; next }
  { print }' "$SPEF" > "$WORK/no_pin.spef"
expect_fail spef_pin_removed "1 load pins missing from their net's \*CONN" check_spef "$WORK/no_pin.spef"
rm -f "$WORK/no_pin.spef"

# SPEF: a net of zero total capacitance, a line that is not SPEF, a cut file
awk -v net="$first" '$1 == "*D_NET" && $2 == net { $3 = 0 } { print }' "$SPEF" > "$WORK/zero_cap.spef"
expect_fail spef_zero_cap "total capacitance not above 0" check_spef "$WORK/zero_cap.spef"
rm -f "$WORK/zero_cap.spef"
awk 'NR == 200000 { print "*UNKNOWN_SECTION" } { print }' "$SPEF" > "$WORK/unread.spef"
expect_fail spef_unread_line "line not read" check_spef "$WORK/unread.spef"
rm -f "$WORK/unread.spef"
head -c 100000000 "$SPEF" > "$WORK/cut.spef"
expect_fail spef_cut "file ends in section" check_spef "$WORK/cut.spef"
rm -f "$WORK/cut.spef"
expect_fail spef_missing_file "No such file" check_spef "$WORK/absent.spef"

echo "views test: $((cases - ${#misses[@]})) of $cases cases as expected${misses[*]:+, misses: ${misses[*]}}"
test ${#misses[@]} -eq 0
