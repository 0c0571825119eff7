#!/usr/bin/env bash
# Proves that mutants 97, 102 and 107 change nothing at the ports of their
# proof boundary, and that the check fails on an observable change.
#
# Environment: REFERENCE (command with @TOP@, @OUT@ and @FILES@), EQUIVALENCE
# (checker command taking a job file), JOB (job file), LIBERTY (cell and macro
# Liberty files), WORK (build folder). mutants.mk sets them.
set -euo pipefail

root=$(pwd)
here=$root/tests/mutants
: "${REFERENCE:?}" "${EQUIVALENCE:?}" "${JOB:?}" "${LIBERTY:?}" "${WORK:?}"
JOB=$(realpath "$JOB")

# sources of a proof, in design.json order
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
pick() {
  local file
  for file in $rtl_files; do
    case " $* " in
      *" $(basename "$file" .sv) "*) echo -n "$file " ;;
    esac
  done
}

# one design of a proof: reference of TOP, lowered to gate cells, top renamed
reference() {
  local dir=$1 top=$2 out=$3
  shift 3
  local command=${REFERENCE//@TOP@/$top}
  command=${command//@OUT@/$out}
  command=${command//@FILES@/$*}
  (cd "$dir" && eval "$command") > "$dir/$out.log" 2>&1 || { tail -n 20 "$dir/$out.log"; return 1; }
  if grep -qE '^(latch|stop) ' "$dir/$out.findings"; then
    echo "findings of $out that the proof cannot take:"
    grep -E '^(latch|stop) ' "$dir/$out.findings"
    return 1
  fi
  # Undefined values take 0 in both designs, alike on both sides.
  grep -E '^(x|z|undriven) ' "$dir/$out.findings" | sed "s#^#$out: undefined, taken as 0: #" || true
}

lower() {
  local in=$1 top=$2 out=$3
  yosys -q -p "read_verilog -sv -icells $in; hierarchy -top $top; techmap; setundef -zero; opt_clean; rename $top proof; write_verilog -noattr -noexpr $out" \
    > "$out.log" 2>&1 || { tail -n 20 "$out.log"; return 1; }
}

# run NAME PATCH GOLDEN_TOP CANDIDATE_TOP EXPECT MODULES...
# PATCH applies to the candidate's copy of rtl/ (none: both copies alike).
# EXPECT is pass (exit 0 required) or fail (exit 1 required).
run() {
  local name=$1 patch=$2 golden_top=$3 candidate_top=$4 expect=$5
  shift 5
  if [[ -n $only && $only != *" $name "* ]]; then
    echo "mutant proof $name: not run (not named on the command line)"
    return 0
  fi
  local dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir/in" "$dir/golden" "$dir/candidate"
  cp -r "$root/rtl" "$dir/golden/rtl"
  cp -r "$root/rtl" "$dir/candidate/rtl"
  for side in golden candidate; do
    cp "$here"/*.sv "$dir/$side/"
    # the proof model of the 512 x 64 macro, where a proof asks for it
    if [[ " $* " == *" model "* ]]; then
      cp "$here/model/ram_512x64.sv" "$dir/$side/rtl/ram_512x64.sv"
    fi
  done
  if [[ $patch != none ]]; then
    patch -s -p1 -d "$dir/candidate" < "$here/$patch"
  fi

  local files views
  files=$(pick "$@")
  views=""
  for module in "$@"; do
    if [[ -f $here/$module.sv ]]; then
      views="$views $module.sv"
    fi
  done
  reference "$dir/golden" "$golden_top" golden.v $files $views
  reference "$dir/candidate" "$candidate_top" candidate.v $files $views
  lower "$dir/golden/golden.v" "$golden_top" "$dir/in/golden.v"
  lower "$dir/candidate/candidate.v" "$candidate_top" "$dir/in/candidate.v"
  cp "$dir/golden/golden.v.boxes" "$dir/in/golden.v.boxes"
  cp $LIBERTY "$dir/in/"

  local start status
  start=$(date +%s)
  set +e
  (cd "$(realpath "$dir")" && $EQUIVALENCE "$JOB" > run.log 2>&1)
  status=$?
  set -e
  local verdict
  verdict=$(grep -h 'Verdict' "$dir/run.log" | tail -n 1 | sed 's/.*Verdict: //')
  echo "mutant proof $name: exit $status, $(( $(date +%s) - start )) s: ${verdict:-no verdict}"
  if [[ $expect == pass && $status -eq 0 ]] || [[ $expect == fail && $status -eq 1 ]]; then
    return 0
  fi
  echo "mutant proof $name: expected $expect"
  return 1
}

# proofs named on the command line, or all
only=""
if [[ $# -gt 0 ]]; then
  only=" $* "
fi

failures=0

# 97: out_row loads in every cycle. The frame store reads out_row and
# out_column only while out_read is high, so the output unit is proved with
# both shown only then, and the frame store is proved to ignore them
# otherwise (with the macro's address taken only while it is enabled).
run 97 97.patch out_unit_view out_unit_view pass rs_pkg out_unit out_unit_view || failures=$((failures + 1))
run 97_store none frame_store store_view pass model rs_pkg ram_512x64 bank_if store_spine frame_store store_view || failures=$((failures + 1))

# 102: word_count loads in every edge of the column clock. That clock runs
# only while the frame control is in its column state, where the
# configuration cannot change, so the boundary holds the input control, the
# frame control, the clock gate and the schedule.
run 102 102.patch schedule_context schedule_context pass rs_pkg in_ctrl frame_ctrl cg_wrap slot_schedule schedule_context || failures=$((failures + 1))

# 107: solved toggles in every cycle without a result. Results come at slot
# cycle 3 only, 64 cycles apart within a pass, so solved is right again at
# each result, and pass_start clears it before the first. The boundary holds
# the frame control and clock gate that run the schedule, the schedule, the
# result stage of both trial engines and the arbiter.
run 107 107.patch arbiter_context arbiter_context pass rs_pkg cg_wrap gf_inverse chien_forney slot_schedule frame_ctrl wb_arbiter arbiter_context || failures=$((failures + 1))

# the same boundary with a change that reaches its ports
run observable observable.patch out_unit_view out_unit_view fail rs_pkg out_unit out_unit_view || failures=$((failures + 1))

echo "mutant proofs: $failures failed"
[[ $failures -eq 0 ]]
