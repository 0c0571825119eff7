#!/usr/bin/env bash
# Damaged copies of one level's last-stage reports must fail the judgement
# of their damage (flow/judge_layout.py), and the reports themselves pass.
#
# Environment: LEVEL (sign-off name), SLACK, ELECTRICAL, DRC, DEF (the
# level's reports and routed DEF), PENDING (the project's pending list),
# WORK (a scratch folder), PYTHON.
set -uo pipefail
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON:-python3}
for name in LEVEL SLACK ELECTRICAL DRC DEF PENDING WORK; do
  if [ -z "${!name:-}" ]; then
    echo "test_judge_layout: $name is not set"
    exit 1
  fi
done
for file in "$SLACK" "$ELECTRICAL" "$DRC" "$DEF" "$PENDING"; do
  if [ ! -f "$file" ]; then
    echo "test_judge_layout: no file $file"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

# judge SLACK ELECTRICAL DRC DEF PENDING: the judgement's output in $WORK/out
judge() {
  "$PYTHON" flow/judge_layout.py "$LEVEL" --slack "$1" --electrical "$2" --drc "$3" --def "$4" \
    --pending "$5" > "$WORK/out" 2>&1
}

# expect_fail NAME PATTERN: the last judgement failed, with a line matching PATTERN
expect_fail() {
  local name=$1 pattern=$2 status=$3
  if [ "$status" -ne 0 ] && grep -q 'JUDGE FAIL' "$WORK/out" && grep -qE "$pattern" "$WORK/out"; then
    echo "pass: $name fails as it must: $(grep -E "$pattern" "$WORK/out" | head -1)"
  else
    echo "FAIL: $name was not failed on '$pattern' (exit $status):"
    sed 's/^/    /' "$WORK/out"
    failures=$((failures + 1))
  fi
}

# the level's own reports
judge "$SLACK" "$ELECTRICAL" "$DRC" "$DEF" "$PENDING"
status=$?
if [ "$status" -eq 0 ] && grep -q 'JUDGE PASS' "$WORK/out"; then
  echo "pass: $LEVEL's own reports pass"
else
  echo "FAIL: $LEVEL's own reports do not pass (exit $status):"
  sed 's/^/    /' "$WORK/out"
  failures=$((failures + 1))
fi
# a pending list without rows of this level, for the damaged copies
grep -v "^layout/$LEVEL/" "$PENDING" > "$WORK/pending" || true

# slack table: negative setup in one scene, negative hold in another, a
# scene left out, and a line that is not read
awk '$1 == "func_slow" { $2 = "-0.010" } { print }' "$SLACK" > "$WORK/setup.txt"
judge "$WORK/setup.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending"
expect_fail "negative setup slack in func_slow" 'setup +-0\.010 ns \(func_slow\) .* FAIL$' $?

awk '$1 == "shift_fast" { $4 = "-0.001" } { print }' "$SLACK" > "$WORK/hold.txt"
judge "$WORK/hold.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending"
expect_fail "negative hold slack in shift_fast" 'hold +-0\.001 ns \(shift_fast\) .* FAIL$' $?

awk '$1 != "shift_slow"' "$SLACK" > "$WORK/scene.txt"
judge "$WORK/scene.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending"
expect_fail "a scene left out of the slack table" "scenes missing \['shift_slow'\]" $?

{ cat "$SLACK"; echo "func_slow  n/a"; } > "$WORK/unread.txt"
judge "$WORK/unread.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending"
expect_fail "an unread line in the slack table" 'slack table .*unread line' $?

judge "$WORK/none.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending"
expect_fail "a missing slack table" 'slack table: cannot read' $?

# electrical report: one violator of each kind, and a line that is not read
for kind in slew capacitance fanout; do
  case $kind in
    slew) column=Slew; values="1.2000 1.3000 -0.1000" ;;
    capacitance) column=Cap; values="0.3000 0.3500 -0.0500" ;;
    fanout) column=Fanout; values="16 18 -2" ;;
  esac
  {
    cat "$ELECTRICAL"
    printf 'max %s\n\nPin                                        Limit   %6s   Slack\n' "$kind" "$column"
    printf -- '------------------------------------------------------------\n'
    printf 'damaged_copy/Y                             %s (VIOLATED)\n\n' "$values"
  } > "$WORK/$kind.txt"
  judge "$SLACK" "$WORK/$kind.txt" "$DRC" "$DEF" "$WORK/pending"
  expect_fail "a max $kind violator" "$kind +1, worst damaged_copy/Y .* FAIL\$" $?
done

{ cat "$ELECTRICAL"; echo "max slew"; echo "damaged_copy/Y 1.2 1.3 (VIOLATED)"; } > "$WORK/electrical_unread.txt"
judge "$SLACK" "$WORK/electrical_unread.txt" "$DRC" "$DEF" "$WORK/pending"
expect_fail "an unread line in the electrical report" 'electrical report .*unread line' $?

# router report: one marker, and text with no marker read
{
  cat "$DRC"
  printf 'violation type: Short\n\tsrcs: net:damaged_a net:damaged_b\n'
  printf '\tbbox = ( 100.0, 200.0 ) - ( 100.2, 200.2 ) on Layer Metal2\n'
} > "$WORK/drc.rpt"
judge "$SLACK" "$ELECTRICAL" "$WORK/drc.rpt" "$DEF" "$WORK/pending"
expect_fail "a router marker" 'markers +1 \(Short\) .* FAIL$' $?

{ cat "$DRC"; echo "violation: Short at 100 200"; } > "$WORK/drc_unread.rpt"
judge "$SLACK" "$ELECTRICAL" "$WORK/drc_unread.rpt" "$DEF" "$WORK/pending"
expect_fail "router text with no marker read" 'router marker report .*no marker read' $?

# DEF: the wiring of the first routed signal net with two or more
# connections taken out, and a net statement removed against the header
"$PYTHON" - "$DEF" "$WORK/unrouted.def" "$WORK/short.def" "$WORK/net_name" <<'EOF'
import re
import sys

source, unrouted_path, short_path, name_path = sys.argv[1:5]
lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if re.fullmatch(r"NETS\s+\d+\s*;", line.strip()))
end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END NETS")
index = start + 1
done = None
while index < end and done is None:
    first = index
    while not lines[index].strip().endswith(";"):
        index += 1
    body = " ".join(line.strip() for line in lines[first:index + 1])
    head = body.split("+")[0]
    if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2 and re.search(r"\+\s*ROUTED\b", body) \
            and not re.search(r"\+\s*USE\s+(POWER|GROUND)", body):
        done = (first, index, body.split()[1])
    index += 1
if done is None:
    sys.exit("no routed net with two connections in " + source)
first, last, name = done
kept = [line for line in lines[first:last + 1] if not re.match(r"\s*(\+\s*ROUTED|NEW)\b", line)]
if not kept[-1].strip().endswith(";"):
    kept[-1] += " ;"
open(unrouted_path, "w").write("\n".join(lines[:first] + kept + lines[last + 1:]))
open(short_path, "w").write("\n".join(lines[:first] + lines[last + 1:]))
open(name_path, "w").write(name + "\n")
EOF
status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL: the damaged DEF copies were not made"
  failures=$((failures + 1))
else
  name=$(cat "$WORK/net_name")
  pattern="unrouted +1 of [0-9]+ nets, first $(printf '%s' "$name" | sed 's/[][\\.*^$]/\\&/g') .* FAIL\$"
  judge "$SLACK" "$ELECTRICAL" "$DRC" "$WORK/unrouted.def" "$WORK/pending"
  expect_fail "net $name without its wiring" "$pattern" $?
  judge "$SLACK" "$ELECTRICAL" "$DRC" "$WORK/short.def" "$WORK/pending"
  expect_fail "a net statement removed against the DEF's count" 'nets read, [0-9]+ declared' $?
fi

# pending rows: a row lets the negative setup pass as listed, and a row
# under a judgement that passes fails
{ cat "$WORK/pending"; echo "layout/$LEVEL/setup damaged copy: negative setup slack listed"; } > "$WORK/pending_setup"
judge "$WORK/setup.txt" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending_setup"
status=$?
if [ "$status" -eq 0 ] && grep -qE "setup .* listed in pending as layout/$LEVEL/setup" "$WORK/out"; then
  echo "pass: a pending row lists the negative setup slack"
else
  echo "FAIL: a pending row did not list the negative setup slack (exit $status):"
  sed 's/^/    /' "$WORK/out"
  failures=$((failures + 1))
fi
{ cat "$WORK/pending"; echo "layout/$LEVEL/markers damaged copy: a row under no failure"; } > "$WORK/pending_stale"
judge "$SLACK" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending_stale"
expect_fail "a pending row under a judgement that passes" 'markers .*FAIL \(a pending row covers a judgement that passes\)' $?

{ cat "$WORK/pending"; echo "layout/$LEVEL/antennas damaged copy: no such judgement"; } > "$WORK/pending_kind"
judge "$SLACK" "$ELECTRICAL" "$DRC" "$DEF" "$WORK/pending_kind"
expect_fail "a pending row of no judgement" 'is not layout/LEVEL/KIND' $?

if [ "$failures" -gt 0 ]; then
  echo "test_judge_layout: $failures FAIL"
  exit 1
fi
echo "test_judge_layout: every damaged copy failed, and $LEVEL's own reports passed"
