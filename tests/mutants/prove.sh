#!/usr/bin/env bash
# Proves that mutants 22, 97, 102 and 107 change nothing at the ports of their
# proof boundary, and that the check fails on an observable change.
#
# Environment: REFERENCE (command with @TOP@, @OUT@ and @FILES@), EQUIVALENCE
# (checker command taking a job file), JOB (job file), LIBERTY (cell and macro
# Liberty files), WORK (build folder), FORMAL_BUDGET (seconds for each model
# check, 900 by default), RTL_ROOT (the RTL folder, rtl/ by default; a
# patched copy for a later release). mutants.mk sets them.
set -euo pipefail

root=$(pwd)
here=$root/tests/mutants
rtl_root=$(realpath "${RTL_ROOT:-$root/rtl}")
: "${REFERENCE:?}" "${EQUIVALENCE:?}" "${JOB:?}" "${LIBERTY:?}" "${WORK:?}"
JOB=$(realpath "$JOB")
# The model checks run inside each proof's folder, so the folder is named
# by its real, absolute path (build/ may be a link).
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd -P)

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
  cp -r "$rtl_root" "$dir/golden/rtl"
  cp -r "$rtl_root" "$dir/candidate/rtl"
  for side in golden candidate; do
    cp "$here"/*.sv "$dir/$side/"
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

# Model checks with Yosys and SymbiYosys (PDR in ABC), for a pair of designs
# or a lemma on one design. formal/NAME.ys reads the sources: @GOLDEN@ is a
# copy of rtl/, @MUTANT@ the same with PATCH applied, @DEFINES@ takes DEFINES.
# EXPECT is pass (the check must end PASS, exit 0) or fail (it must end FAIL
# with a trace, exit 1); any other end is exit 2, no answer.
# formal NAME SCRIPT PATCH MULTICLOCK EXPECT DEFINES
formal() {
  local name=$1 script=$2 patch=$3 multiclock=$4 expect=$5 defines=$6
  if [[ -n $only && $only != *" $name "* ]]; then
    echo "mutant proof $name: not run (not named on the command line)"
    return 0
  fi
  local dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl_root" "$dir/golden"
  cp -r "$rtl_root" "$dir/mutant"
  if [[ $patch != none ]]; then
    patch -s -p2 -d "$dir/mutant" < "$here/$patch"
  fi

  # the bank macros' pin views and shared read data, for the frame store pairs
  local connect="" stack bank index low high path first="" second=""
  case $script in
    97_store) first="pins_raw u_raw"; second="pins_masked u_masked.u_frame_store" ;;
    22_store) first="pins_golden u_golden"; second="pins_mutant u_mutant" ;;
  esac
  if [[ -n $first ]]; then
    set -- $first $second
    for stack in 0 1; do
      for bank in 0 1 2 3 4 5 6 7; do
        index=$((8 * stack + bank))
        low=$((228 * index))
        high=$((low + 227))
        path="g_stack[$stack].g_bank[$bank].u_bank_if.u_ram.u_macro"
        connect+="connect -set $1[$high:$low] \\$2.$path.proof_pins"$'\n'
        connect+="connect -set $3[$high:$low] \\$4.$path.proof_pins"$'\n'
        connect+="connect -set \\$4.$path.proof_data \\$2.$path.proof_data"$'\n'
      done
    done
  fi

  local text
  text=$(< "$here/formal/$script.ys")
  text=${text//@GOLDEN@/$dir/golden}
  text=${text//@MUTANT@/$dir/mutant}
  text=${text//@FORMAL@/$here/formal}
  text=${text//@HERE@/$here}
  text=${text//@DEFINES@/$defines}
  text=${text//@CONNECT@/$connect}
  echo "$text" > "$dir/design.ys"
  local top
  top=$(sed -n 's/^hierarchy -top //p' "$dir/design.ys")
  (cd "$dir" && yosys -q -l yosys.log -s design.ys > /dev/null 2>&1) || { tail -n 20 "$dir/yosys.log"; echo "mutant proof $name: exit 2, the design was not read"; return 1; }

  cat > "$dir/check.sby" << END
[options]
mode prove
multiclock $multiclock
timeout ${FORMAL_BUDGET:-900}

[engines]
abc pdr

[script]
read_rtlil design.il
prep -top $top

[files]
design.il
END

  local start status sby_status
  start=$(date +%s)
  set +e
  (cd "$dir" && sby -f check.sby > run.log 2>&1)
  sby_status=$?
  set -e
  local verdict
  verdict=$(grep -h 'DONE (' "$dir/run.log" | tail -n 1 | sed 's/.*DONE (\([A-Z]*\).*/\1/')
  # only PASS with sby's exit 0, or FAIL with a trace and sby's exit 2, counts
  if [[ $sby_status -eq 0 && $verdict == PASS ]]; then
    status=0
  elif [[ $sby_status -eq 2 && $verdict == FAIL ]] && grep -q 'counterexample trace' "$dir/run.log"; then
    status=1
  else
    status=2
  fi
  echo "mutant proof $name: exit $status, $(( $(date +%s) - start )) s: ${verdict:-no verdict} (model check)"
  if [[ $expect == pass && $status -eq 0 ]] || [[ $expect == fail && $status -eq 1 ]]; then
    return 0
  fi
  echo "mutant proof $name: expected $expect"
  return 1
}

# Output cone of register bits in the whole design (tests/mutants/cone.py).
# The design is the RTL's reference of rs_frame_dec, lowered by Yosys to
# one-bit cells and written as JSON, in which joined wires share their bits;
# the SRAM macros and clock gates are boxes whose every input reaches every
# output but for the lanes that OPTIONS name, so the cone holds every path
# that a bit can take in that model. BITS are the
# start bits as NAME[BIT]; OPTIONS are cone.py's --cut and --lane options. EXPECT is pass
# (no output port bit in the cone, exit 0) or fail (some, exit 1); a start
# that names no bit, a cell without port directions, or a Yosys error is
# exit 2, no answer.
# cone NAME EXPECT BITS OPTIONS
cone() {
  local name=$1 expect=$2 bits=$3 options=$4
  if [[ -n $only && $only != *" $name "* ]]; then
    echo "mutant proof $name: not run (not named on the command line)"
    return 0
  fi
  local dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl_root" "$dir/rtl"
  reference "$dir" rs_frame_dec design.v $rtl_files || { echo "mutant proof $name: exit 2, no reference"; return 1; }
  {
    for library in $LIBERTY; do
      echo "read_liberty -lib $library"
    done
    echo "read_verilog -sv -icells design.v"
    echo "hierarchy -top rs_frame_dec"
    echo "proc"
    echo "memory_map"
    echo "techmap"
    echo "write_json design.json"
  } > "$dir/cone.ys"
  local start status
  start=$(date +%s)
  if ! (cd "$dir" && yosys -q -l cone.log -s cone.ys > /dev/null 2>&1); then
    tail -n 20 "$dir/cone.log"
    status=2
  else
    set +e
    python3 "$here/cone.py" "$dir/design.json" rs_frame_dec $options $bits > "$dir/cone.txt" 2>&1
    status=$?
    set -e
    rm -f "$dir/design.json"
  fi
  echo "mutant proof $name: exit $status, $(( $(date +%s) - start )) s: $(tail -n 1 "$dir/cone.txt" 2> /dev/null) (structural)"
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
# both shown only then. The frame store is proved to give the same outputs and
# bank macro pins with the raw address as with the masked one, the address
# pins compared only while the macro is enabled, which is all that the kit's
# macro model reads; without that masking the check must fail.
run 97 97.patch out_unit_view out_unit_view pass rs_pkg out_unit out_unit_view || failures=$((failures + 1))
formal 97_store 97_store none off pass "" || failures=$((failures + 1))
formal 97_store_address 97_store none off fail "-D ADDRESS_ALWAYS" || failures=$((failures + 1))

# 102: word_count loads in every edge of the column clock. Lemmas: the row
# count holds in a column pass after its first cycle (input and frame
# control), and the column clock starts each pass with pass_start and the
# schedule stopped, then runs without a gap (frame control, gate, schedule).
# The schedule pair takes them as assumptions on its inputs, and must fail
# without them. Each lemma must fail when its statement is made false (WRONG).
formal 102_rows 102_rows none off pass "" || failures=$((failures + 1))
formal 102_rows_wrong 102_rows none off fail "-DWRONG" || failures=$((failures + 1))
formal 102_gate 102_gate none on pass "" || failures=$((failures + 1))
formal 102_gate_wrong 102_gate none on fail "-DWRONG" || failures=$((failures + 1))
formal 102 102 102.patch off pass "" || failures=$((failures + 1))
formal 102_no_lemma 102 102.patch off fail "-DNO_LEMMA" || failures=$((failures + 1))

# 107: solved toggles in every cycle without a result. Lemmas: a trial engine
# gives a result only in the cycle after slot cycle 2, and slot cycle 2 falls
# on an odd cycle counted from pass_start, so results come on even cycles.
# The arbiter pair takes that as an assumption, and must fail without it.
# Each lemma must fail when its statement is made false (WRONG).
formal 107_result 107_result none on pass "" || failures=$((failures + 1))
formal 107_result_wrong 107_result none on fail "-DWRONG" || failures=$((failures + 1))
formal 107_parity 107_parity none on pass "" || failures=$((failures + 1))
formal 107_parity_wrong 107_parity none on fail "-DWRONG" || failures=$((failures + 1))
formal 107 107 107.patch off pass "" || failures=$((failures + 1))
formal 107_no_lemma 107 107.patch off fail "-DNO_LEMMA" || failures=$((failures + 1))

# 22: one bank's read register keeps bit 46, the fill flag of lane 2, at 0.
# The proof takes every fill flag (bits 14, 30, 46 and 62) of every bank's
# read register as free, in three steps joined by the top's wiring:
# - 22_store: the frame store with those flags free gives the same valids,
#   macro pins and stream data outside the flags, and the same recheck and
#   output data whenever their valids are high (model check; 22_store_stream
#   must fail when the stream data's flags are compared too). It assumes the
#   frame store's assertion a_one_read_port (one kind of read a cycle), which
#   the benches check in every run and no proof covers; without it
#   (22_store_no_assume) it must fail;
# - 22_recheck, 22_out: the recheck and the output unit read those data only
#   while their valids (the frame store's) are high: each equals its view
#   with the data masked by the valid (equivalence; with the fill flags
#   masked instead, each must fail);
# - 22: the stream data's fill flags reach no output of rs_frame_dec
#   (structural, with the macros' data lanes as the kit's behavioural model
#   has them: bit k of the read data depends on bit k of the written data and
#   write mask and on the shared address, enables and clock). Without the
#   lanes it must fail, through the column buffers, which store whole words,
#   and the reliability bit 40 of the stream data must reach an output. The
#   frame store's write data reaches outputs only through the bank macros:
#   its cone must hold outputs with them and none with them cut.
formal 22_store 22_store 22.patch off pass "" || failures=$((failures + 1))
formal 22_store_stream 22_store 22.patch off fail "-DSTREAM_ALL" || failures=$((failures + 1))
formal 22_store_no_assume 22_store 22.patch off fail "-DNO_ASSUME" || failures=$((failures + 1))
run 22_recheck none recheck recheck_view pass rs_pkg recheck recheck_view || failures=$((failures + 1))
run 22_recheck_fill 22_recheck_fill.patch recheck recheck_view fail rs_pkg recheck recheck_view || failures=$((failures + 1))
run 22_out none out_unit out_store_view pass rs_pkg out_unit out_store_view || failures=$((failures + 1))
run 22_out_fill 22_out_fill.patch out_unit out_store_view fail rs_pkg out_unit out_store_view || failures=$((failures + 1))
fill_bits="stream_data[14] stream_data[30] stream_data[46] stream_data[62]"
lanes=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  for port in A_DIN A_BM A_BIST_DIN A_BIST_BM; do
    lanes+="--lane $macro:$port:A_DOUT "
  done
done
cone 22 pass "$fill_bits" "$lanes" || failures=$((failures + 1))
cone 22_no_lanes fail "$fill_bits" "" || failures=$((failures + 1))
cone 22_reliability fail "stream_data[40]" "$lanes" || failures=$((failures + 1))
cone 22_macro fail "u_frame_store.write_data[0]" "$lanes" || failures=$((failures + 1))
cone 22_macro_cut pass "u_frame_store.write_data[0]" "$lanes --cut RM_IHPSG13_1P_512x64_c2_bm_bist" || failures=$((failures + 1))

# the same boundary with a change that reaches its ports
run observable observable.patch out_unit_view out_unit_view fail rs_pkg out_unit out_unit_view || failures=$((failures + 1))

echo "mutant proofs: $failures failed"
[[ $failures -eq 0 ]]
