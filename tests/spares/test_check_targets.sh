#!/bin/bash
# The targets check on a level with a metal fix, a routed DEF. The level's
# DEF with its list of spares used must pass every line, with the fillers
# left out of the utilisation and the row fill, the row fill taken in the
# fence boxes of BUILD's reports/fences.txt, and the scan trace through the
# hold delay cells. Damaged copies of the list or the DEF, made here in
# WORK, must fail the line of their damage: the spare lines, the placed
# utilisation and row fill with the fillers made decap cells, the row fill
# with no fences file, and the scan trace with a delay cell's input moved
# off the scan path or a lockup latch left out. Every case runs; the script
# exits 1 if any of them went the wrong way.

set -u
PYTHON=${PYTHON:-python3}
DEF=${DEF:?DEF names the level's routed DEF}
LIST=${LIST:?LIST names the level's spares_used.tsv}
BUILD=${BUILD:-build/flow}
LAYOUT=${LAYOUT:?LAYOUT names the layout tool command}
WORK=${WORK:-build/checks/test_check_targets}

for file in "$DEF" "$LIST"; do
  test -f "$file" || { echo "test: missing $file"; exit 1; }
done
rm -rf "$WORK"
mkdir -p "$WORK"
misses=()
cases=0

# targets NAME DEF LIST: the check, its log in WORK/NAME.log
targets() {
  local name=$1 def=$2 list=$3
  mkdir -p "$WORK/$name"
  CHECKS=$WORK/$name DATABASE=$def SPARES_USED=$list BUILD=$BUILD $LAYOUT flow/check_targets.tcl > "$WORK/$name.log" 2>&1
}

# expect_spares_pass NAME DEF LIST [PATTERN]: every spare line passes, the
# list's lines and the used/left table are there, and PATTERN too if given
expect_spares_pass() {
  local name=$1 def=$2 list=$3 pattern=${4:-}
  local log=$WORK/$name.log
  cases=$((cases + 1))
  targets "$name" "$def" "$list"
  local wrong=""
  grep -E '^targets: (spare|spares|listed spares) .* FAIL$' "$log" > "$WORK/$name.fails"
  if [ -s "$WORK/$name.fails" ]; then
    wrong="a spare line fails"
  fi
  for line in 'spare inputs tied' 'spare outputs unloaded' 'spare cells held' 'spare group make-up and place' \
    'spare list' 'spares used outside the list' 'listed spares as connected'; do
    grep -q -E "^targets: $line .* pass$" "$log" || wrong="${wrong:-no passing line '$line'}"
  done
  grep -q -E '^targets:   all ' "$log" || wrong="${wrong:-no used/left table}"
  if [ -n "$pattern" ] && ! grep -q -E -e "$pattern" "$log"; then
    wrong="${wrong:-no line '$pattern'}"
  fi
  if [ -n "$wrong" ]; then
    echo "MISS  $name: $wrong"
    cat "$WORK/$name.fails" | head -3 | sed 's/^/      /'
    grep -e '^Error' "$log" | head -3 | sed 's/^/      /'
    misses+=("$name")
  else
    echo "ok    $name: every spare line passes"
  fi
}

# expect_whole_pass NAME PATTERN...: the check of case NAME, run before,
# passed every line, and its log holds each PATTERN
expect_whole_pass() {
  local name=$1
  shift
  local log=$WORK/$name.log
  cases=$((cases + 1))
  local wrong=""
  grep -E '^targets: .* FAIL$' "$log" > "$WORK/$name.whole_fails"
  if [ -s "$WORK/$name.whole_fails" ]; then
    wrong="a line fails"
  fi
  tail -1 "$log" | grep -q -x 'TARGETS PASS' || wrong="${wrong:-no 'TARGETS PASS' at the end}"
  for pattern in "$@"; do
    grep -q -E -e "$pattern" "$log" || wrong="${wrong:-no line '$pattern'}"
  done
  if [ -n "$wrong" ]; then
    echo "MISS  $name (whole): $wrong"
    head -3 "$WORK/$name.whole_fails" | sed 's/^/      /'
    grep -e '^Error' "$log" | head -3 | sed 's/^/      /'
    misses+=("$name (whole)")
  else
    echo "ok    $name (whole): every line passes"
  fi
}

# expect_fail NAME PATTERN DEF LIST: the check fails, with PATTERN
expect_fail() {
  local name=$1 pattern=$2 def=$3 list=$4
  cases=$((cases + 1))
  if targets "$name" "$def" "$list"; then
    echo "MISS  $name: passes, expected to fail"
    misses+=("$name")
  elif ! grep -q -E -e "$pattern" "$WORK/$name.log"; then
    echo "MISS  $name: fails, but not with '$pattern'"
    grep -e 'FAIL$' -e '^Error' "$WORK/$name.log" | head -3 | sed 's/^/      /'
    misses+=("$name")
  else
    echo "ok    $name: fails with '$pattern'"
    grep -E -e "$pattern" "$WORK/$name.log" | head -1 | cut -c1-160 | sed 's/^/      /'
  fi
}

# a case that cannot be made from this level counts as a miss
cannot_make() {
  cases=$((cases + 1))
  echo "MISS  $1: cannot be made: $2"
  misses+=("$1")
}

# column of a list row by the spare's name: field SPARE COLUMN
field() {
  awk -F '\t' -v spare="$1" -v column="$2" '$2 == spare { print $column }' "$LIST"
}
# net of a listed pin: listed_net SPARE PIN
listed_net() {
  field "$1" 8 | tr ' ' '\n' | sed -n "s/^$2=//p"
}
# Centre of a spare in um, as the list gives it, from the DEF's lower-left
# corners: centre SPARE NEXT, where NEXT abuts SPARE on its east side. The
# half row height comes from the first listed spare.
units=$(grep -m1 '^UNITS DISTANCE MICRONS' "$DEF" | awk '{print $4}')
corner() {
  grep -m1 -E "^    - $1 " "$DEF" | sed -E 's/.*\( (-?[0-9]+) (-?[0-9]+) \).*/\1 \2/'
}
rows=$(grep -v -e '^#' -e '^gate' "$LIST")
first=$(echo "$rows" | head -1 | cut -f2)
half_row=$(echo "$(corner "$first") $(field "$first" 6)" | awk -v units="$units" '{ printf "%.4f", $3 - $2 / units }')
centre() {
  echo "$(corner "$1") $(corner "$2")" | awk -v units="$units" -v half="$half_row" \
    'NF == 4 { printf "%.2f\t%.2f", ($1 + $3) / 2 / units, $2 / units + half }'
}
used_groups=$(echo "$rows" | cut -f2 | sed 's/_[a-z0-9]*$//' | sort -u)

# the level as the fix left it: every spare line, then every line
expect_spares_pass real "$DEF" "$LIST"
expect_whole_pass real '^targets: placed utilisation +[0-9.]+%, [0-9]+ fillers left out ' \
  '^targets: row fill in [0-9]+ fence boxes from .*/reports/fences.txt, as the database holds no fences$' \
  '^targets: row fill leaves out the [0-9]+ fillers$' \
  '^targets: scan data traced through [0-9]+ buffers, [1-9][0-9]* delay cells and [0-9]+ inverters$'

# the level judged as release 1.0, with no list: its spares in use fail
expect_fail no_list '^targets: spare inputs tied .* FAIL$' "$DEF" ""

# the list without the row of its last spare, which the DEF still uses
last=$(echo "$rows" | tail -1 | cut -f2)
grep -v -F "	$last	" "$LIST" > "$WORK/list_row_left_out.tsv"
expect_fail list_row_left_out "^targets: spares used outside the list .*$last.* FAIL\$" "$DEF" "$WORK/list_row_left_out.tsv"

# a nand2 of a group that the fix leaves alone, its A input moved from its
# tie to the net on the first listed spare's A input, the list as it is
first_net=$(listed_net "$first" A)
free_group=$(grep -o -E '^    - spare_[a-z0-9_]+_[0-9]+_nand2 ' "$DEF" | awk '{print $2}' | sed 's/_nand2$//' \
  | grep -v -x -F "$used_groups" | head -1)
if [ -n "$free_group" ] && [ -n "$first_net" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/spare_rewired.def" ${free_group}_nand2 A "$first_net" > "$WORK/spare_rewired.make.log" 2>&1; then
  expect_fail spare_rewired "^targets: spares used outside the list .*${free_group}_nand2.* FAIL\$" "$WORK/spare_rewired.def" "$LIST"
else
  cannot_make spare_rewired "$(cat "$WORK/spare_rewired.make.log" 2>/dev/null)"
fi
rm -f "$WORK/spare_rewired.def"

# the list with the nets of the first listed mux2's A0 and A1 exchanged
mux=$(echo "$rows" | awk -F '\t' '$7 == "mux2" { print $2; exit }')
a0=$(listed_net "$mux" A0)
a1=$(listed_net "$mux" A1)
if [ -n "$mux" ] && [ -n "$a0" ] && [ -n "$a1" ] && [ "$a0" != "$a1" ]; then
  pins=" $(field "$mux" 8) "
  pins=${pins/" A0=$a0 "/" A0=@ "}
  pins=${pins/" A1=$a1 "/" A1=$a0 "}
  pins=${pins/" A0=@ "/" A0=$a1 "}
  pins=${pins# }
  awk -F '\t' -v OFS='\t' -v spare="$mux" -v pins="${pins% }" '$2 == spare { $8 = pins } { print }' \
    "$LIST" > "$WORK/list_pins_exchanged.tsv"
  expect_fail list_pins_exchanged "^targets: listed spares as connected .*$mux: A[01] on .* FAIL\$" "$DEF" "$WORK/list_pins_exchanged.tsv"
else
  cannot_make list_pins_exchanged "no listed mux2 with two different nets on A0 and A1"
fi

# the DEF with the first listed spare's A input moved to a tie net of its
# group, the list as it is
tie_net=$(grep -m1 -o -E "^    - ${first%_*}_tie_[ab]_low " "$DEF" | awk '{print $2}')
if [ -n "$tie_net" ] && [ -n "$first_net" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/listed_pin_moved.def" "$first" A "$tie_net" > "$WORK/listed_pin_moved.make.log" 2>&1; then
  expect_fail listed_pin_moved "^targets: listed spares as connected .*$first: A on '$tie_net'.* FAIL\$" "$WORK/listed_pin_moved.def" "$LIST"
else
  cannot_make listed_pin_moved "$(cat "$WORK/listed_pin_moved.make.log" 2>/dev/null)"
fi
rm -f "$WORK/listed_pin_moved.def"

# the list with one more row, for the free group's nand2 with its A input
# on its tie, as it is in the DEF: listed but unused
free_tie=$(grep -m1 -o -E "^    - ${free_group}_tie_a_low " "$DEF" | awk '{print $2}')
free_centre=$(centre ${free_group}_nand2 ${free_group}_nor2)
region=$(echo "$free_group" | sed -E 's/^spare_(.*)_[0-9]+$/\1/')
if [ -n "$free_group" ] && [ -n "$free_tie" ] && [ -n "$free_centre" ]; then
  { cat "$LIST"
    printf 'spare\t%s\tsg13g2_nand2_1\t%s\t%s\tnand2\tA=%s\n' ${free_group}_nand2 "$region" "$free_centre" "$free_tie"
  } > "$WORK/list_unused_spare.tsv"
  expect_fail list_unused_spare "^targets: listed spares as connected .*${free_group}_nand2: not in use +pins, master and place as listed +FAIL\$" "$DEF" "$WORK/list_unused_spare.tsv"
else
  cannot_make list_unused_spare "no group free of the fix, or no place or tie for its nand2"
fi

# lists that cannot be read whole
expect_fail list_missing '^targets: spare list +cannot read .* FAIL$' "$DEF" "$WORK/no_such_list.tsv"
{ cat "$LIST"; echo "$rows" | head -1 | cut -f1-7; } > "$WORK/list_short_row.tsv"
expect_fail list_short_row '^targets: spare list +line [0-9]+ has 7 fields .* FAIL$' "$DEF" "$WORK/list_short_row.tsv"
sed 's/^gate\tspare\t/gate\tinstance\t/' "$LIST" > "$WORK/list_header.tsv"
expect_fail list_header '^targets: spare list +line [0-9]+ is no header .* FAIL$' "$DEF" "$WORK/list_header.tsv"

# the list with the first listed spare's centre 1 um east of its place
awk -F '\t' -v OFS='\t' -v spare="$first" '$2 == spare { $5 = sprintf("%.2f", $5 + 1) } { print }' "$LIST" > "$WORK/list_place.tsv"
expect_fail list_place "^targets: listed spares as connected .*$first: centre .* FAIL\$" "$DEF" "$WORK/list_place.tsv"

# a free group's nand2 with its A input on the tie of another free group
other_group=$(grep -o -E '^    - spare_[a-z0-9_]+_[0-9]+_nand2 ' "$DEF" | awk '{print $2}' | sed 's/_nand2$//' \
  | grep -v -x -F "$used_groups" | sed -n 2p)
if [ -n "$free_group" ] && [ -n "$other_group" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/tie_shared.def" ${free_group}_nand2 A ${other_group}_tie_a_low > "$WORK/tie_shared.make.log" 2>&1; then
  expect_fail tie_shared "^targets: spare outputs unloaded .*${other_group}_tie_a/L_LO .* FAIL\$" "$WORK/tie_shared.def" "$LIST"
else
  cannot_make tie_shared "$(cat "$WORK/tie_shared.make.log" 2>/dev/null)"
fi
rm -f "$WORK/tie_shared.def"

# A routed DEF holds no fences: the regions come from the clock tree's
# fences file under BUILD. Without it no group lies in its region, and a
# line of it that does not parse stops the check.
mkdir -p "$WORK/no_fences/reports" "$WORK/bad_fences/reports"
BUILD=$WORK/no_fences expect_fail no_fences '^targets: spare group make-up and place .*lies outside its region.* FAIL$' "$DEF" "$LIST"
BUILD=$WORK/no_fences expect_fail no_fences_row_fill '^targets: key_equation rows fill +not measured .* FAIL$' "$DEF" "$LIST"
{ cat "$BUILD/reports/fences.txt"; echo "key_equation_2 {846960 386560 1552080}"; } > "$WORK/bad_fences/reports/fences.txt"
BUILD=$WORK/bad_fences expect_fail bad_fences '^Error: .*unparsed line in .*key_equation_2' "$DEF" "$LIST"

# A listed group whose xor2 and xnor2 are taken by a further fix, their
# inputs on the nets of the group's listed nand2, so that the group's tie_a
# drives nothing: it stays in place, reported, and nothing fails.
tie_group=""
for group in $used_groups; do
  if [ -n "$(field ${group}_nand2 2)" ] && [ -n "$(field ${group}_nor2 2)" ] \
    && [ -z "$(field ${group}_xor2 2)" ] && [ -z "$(field ${group}_xnor2 2)" ]; then
    tie_group=$group
    break
  fi
done
net_a=$(listed_net ${tie_group}_nand2 A)
net_b=$(listed_net ${tie_group}_nand2 B)
xor_centre=$(centre ${tie_group}_xor2 ${tie_group}_xnor2)
xnor_centre=$(centre ${tie_group}_xnor2 ${tie_group}_tie_b)
region=$(echo "$tie_group" | sed -E 's/^spare_(.*)_[0-9]+$/\1/')
if [ -n "$tie_group" ] && [ -n "$net_a" ] && [ -n "$net_b" ] && [ -n "$xor_centre" ] && [ -n "$xnor_centre" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/tie_idle.def" \
    ${tie_group}_xor2 A "$net_a" ${tie_group}_xor2 B "$net_b" ${tie_group}_xnor2 A "$net_a" ${tie_group}_xnor2 B "$net_b" \
    > "$WORK/tie_idle.make.log" 2>&1; then
  { cat "$LIST"
    printf 'spare_xor\t%s\tsg13g2_xor2_1\t%s\t%s\txor2\tA=%s B=%s\n' ${tie_group}_xor2 "$region" "$xor_centre" "$net_a" "$net_b"
    printf 'spare_xnor\t%s\tsg13g2_xnor2_1\t%s\t%s\txnor2\tA=%s B=%s\n' ${tie_group}_xnor2 "$region" "$xnor_centre" "$net_a" "$net_b"
  } > "$WORK/tie_idle_list.tsv"
  expect_spares_pass tie_idle "$WORK/tie_idle.def" "$WORK/tie_idle_list.tsv" \
    "^targets: spare ties left without loads, kept in place: 1: ${tie_group}_tie_a (FIRM|LOCKED|FIXED)\$"
else
  cannot_make tie_idle "no listed group with nand2 and nor2 used and xor2 and xnor2 free"
fi
rm -f "$WORK/tie_idle.def"

# The fillers of 4 and 8 sites made decap cells of the same class, which
# the check does not take for the flow's fillers: their area counts, and
# the placed utilisation and the key-equation rows' fill go over their
# limits.
sed -E 's/^(    - [^ ]+ )sg13g2_fill_(4|8) /\1sg13g2_decap_\2 /' "$DEF" > "$WORK/fillers_as_decaps.def"
if grep -q -m1 -E '^    - [^ ]+ sg13g2_decap_8 ' "$WORK/fillers_as_decaps.def"; then
  expect_fail fillers_as_decaps '^targets: placed utilisation .* FAIL$' "$WORK/fillers_as_decaps.def" "$LIST"
  expect_fail fillers_as_decaps_row_fill '^targets: key_equation rows fill +[0-9.]+% .* FAIL$' "$WORK/fillers_as_decaps.def" "$LIST"
else
  cannot_make fillers_as_decaps "no sg13g2_fill_8 in $DEF"
  cannot_make fillers_as_decaps_row_fill "no sg13g2_fill_8 in $DEF"
fi
rm -f "$WORK/fillers_as_decaps.def"

# The scan path behind a hold delay cell, and a lockup latch: the pins to
# move come from tests/spares/scan_damage.tcl.
DATABASE=$DEF BUILD=$BUILD $LAYOUT tests/spares/scan_damage.tcl > "$WORK/scan_damage.log" 2>&1
read -r _ delay delay_pin donor < <(grep '^delay_break ' "$WORK/scan_damage.log")
read -r _ bypassed bypassed_pin latch_input < <(grep '^latch_bypass ' "$WORK/scan_damage.log")

# a delay cell that drives a scan input, its input moved to a NAND gate's
# output: the scan cell after it takes its data from that gate
if [ -n "${donor:-}" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/delay_break.def" "$delay" "$delay_pin" "$donor" > "$WORK/delay_break.make.log" 2>&1; then
  expect_fail delay_break '^targets: lockup latches at hand-overs .* takes scan data from sg13g2_nand2_[0-9]+ .* FAIL$' "$WORK/delay_break.def" "$LIST"
else
  cannot_make delay_break "$(grep -e '^Error' "$WORK/scan_damage.log" | head -1) $(cat "$WORK/delay_break.make.log" 2>/dev/null)"
fi
rm -f "$WORK/delay_break.def"

# the load of a lockup latch moved to the latch's input: the hand-over from
# demod_clk to core_clk has no latch
if [ -n "${latch_input:-}" ] \
  && "$PYTHON" tests/spares/move_pins.py "$DEF" "$WORK/latch_bypass.def" "$bypassed" "$bypassed_pin" "$latch_input" > "$WORK/latch_bypass.make.log" 2>&1; then
  expect_fail latch_bypass "^targets: lockup latches at hand-overs .*\\(demod_clk\\) to .*\\(core_clk\\), latch '' .* FAIL\$" "$WORK/latch_bypass.def" "$LIST"
else
  cannot_make latch_bypass "$(grep -e '^Error' "$WORK/scan_damage.log" | head -1) $(cat "$WORK/latch_bypass.make.log" 2>/dev/null)"
fi
rm -f "$WORK/latch_bypass.def"

echo
if [ ${#misses[@]} -gt 0 ]; then
  echo "missed: ${misses[*]}"
fi
echo "$((cases - ${#misses[@]})) of $cases cases as expected"
[ ${#misses[@]} -eq 0 ]
