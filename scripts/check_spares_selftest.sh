#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=${1:-/tmp/spare_selftest}
python=${PYTHON:-python3}
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cases=tests/cases
good_def=$cases/spare_case.def
plan=$cases/spare_case_plan.txt
good_dont_touch=$cases/spare_case_dont_touch.txt
problems=0
mkdir -p "$work"

run_check() {
  "$python" -B scripts/check_spares.py "$1" --dont-touch "$2" --plan "$3" \
    --lef "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "${@:4}"
}

problem() {
  echo "spare selftest: $*" >&2
  problems=$((problems + 1))
}

# expect_failure NAME EXIT_CODE MESSAGE DEF DONT_TOUCH [PLAN] [USED]
expect_failure() {
  local name=$1 expected=$2 message=$3 def=$4 dont_touch=$5 plan_file=${6:-$plan}
  local used=()
  if [ -n "${7:-}" ]; then
    used=(--used "$7")
  fi
  local log=$work/$name.log
  local status=0
  run_check "$def" "$dont_touch" "$plan_file" "${used[@]}" > "$log" || status=$?
  if [ "$status" -eq 0 ]; then
    cat "$log"
    problem "$name passed the check"
    return
  fi
  if [ "$status" -ne "$expected" ]; then
    cat "$log"
    problem "$name ended with exit code $status, expected $expected"
    return
  fi
  if ! grep -qF -- "$message" "$log"; then
    cat "$log"
    problem "$name failed without the message '$message'"
    return
  fi
  echo "$name: exit $status as planted, failures seen:"
  grep "^SPARE FAIL" "$log" | sed 's/^/    /' || true
}

# GOOD CASE
if run_check "$good_def" "$good_dont_touch" "$plan" --figures "$work/good_figures.txt" > "$work/good.log"; then
  cat "$work/good.log"
  if ! tail -1 "$work/good.log" | grep -q "^SPARE CHECK PASS"; then
    problem "the good case ends without SPARE CHECK PASS"
  fi
  if [ ! -s "$work/good_figures.txt" ]; then
    problem "the good case wrote no figures"
  fi
else
  cat "$work/good.log"
  problem "the good case failed"
fi

# SPARE REMOVED
# The declared component count goes down with it, so only the spare check can object.
missing_def=$work/missing_spare.def
sed -E -e '/^ *- spare_c01_flop_0 /d' -e 's/ \( spare_c01_flop_0 [A-Z]+ \)//g' "$good_def" |
  awk '/^COMPONENTS [0-9]+ ;$/ { $2 = $2 - 1 } { print }' > "$missing_def"
expect_failure missing_spare 1 "SPARE FAIL count: cluster 01 has 0 flop" "$missing_def" "$good_dont_touch"

# OUTPUT INTO LOGIC
wired_def=$work/output_wired.def
sed -E 's/^( *- n3) /\1 ( spare_c00_nor_0 Y ) /' "$good_def" > "$wired_def"
expect_failure output_wired 1 "SPARE FAIL outputs: spare_c00_nor_0/Y reaches" "$wired_def" "$good_dont_touch"

# INPUT ON LOGIC
input_def=$work/input_on_logic.def
sed -E -e 's/ \( spare_c01_nand_1 B \)//' -e 's/^( *- n2) /\1 ( spare_c01_nand_1 B ) /' "$good_def" > "$input_def"
expect_failure input_on_logic 1 "SPARE FAIL ties: spare_c01_nand_1/B is on net n2 driven by u_nand_0/Y" \
  "$input_def" "$good_dont_touch"

# DONT TOUCH CLEARED
cleared=$work/dont_touch_cleared.txt
sed -E 's/^spare_c00_gate_0 1$/spare_c00_gate_0 0/' "$good_dont_touch" > "$cleared"
expect_failure dont_touch_cleared 1 "SPARE FAIL dont_touch: spare_c00_gate_0 has dont_touch 0" "$good_def" "$cleared"

# TIE NET ABOVE M4
high_def=$work/tie_net_high.def
awk '/^    - spare_c00_tie_0_low / { net = 1 } net && /ROUTED M2/ { sub(/ROUTED M2/, "ROUTED M5"); net = 0 } { print }' \
  "$good_def" > "$high_def"
expect_failure tie_net_high 1 "SPARE FAIL layers: spare net spare_c00_tie_0_low has wires on M5" "$high_def" "$good_dont_touch"

# SPARE IN USE
# A fix takes spare_c00_nor_0 into logic and clears its dont_touch, which
# passes only with the spare listed as used.
used_list=$work/used.txt
echo "used spare_c00_nor_0 NOR2x1_ASAP7_75t_R" > "$used_list"
used_dont_touch=$work/used_dont_touch.txt
sed -E 's/^spare_c00_nor_0 1$/spare_c00_nor_0 0/' "$good_dont_touch" > "$used_dont_touch"
if run_check "$wired_def" "$used_dont_touch" "$plan" --used "$used_list" > "$work/used.log"; then
  grep -q "^spares in use: 1 of" "$work/used.log" || problem "the case in use reports no spares in use"
  echo "used: the spare in use passes"
else
  cat "$work/used.log"
  problem "the case with a spare in use failed"
fi
expect_failure used_dont_touch 1 "SPARE FAIL dont_touch: spare_c00_nor_0 is in use and has dont_touch 1" \
  "$wired_def" "$good_dont_touch" "$plan" "$used_list"
expect_failure used_open 1 "SPARE FAIL used: spare_c00_nor_0 is listed as used but drives no load" \
  "$good_def" "$used_dont_touch" "$plan" "$used_list"
unknown_list=$work/used_unknown.txt
echo "used u_nand_0 NAND2x1_ASAP7_75t_R" > "$unknown_list"
expect_failure used_unknown 1 "SPARE FAIL used: u_nand_0 is listed as used but is not a spare cell" \
  "$good_def" "$good_dont_touch" "$plan" "$unknown_list"

# PLAN NOT PARSED
broken_plan=$work/broken_plan.txt
sed -E 's/^tie /ties /' "$plan" > "$broken_plan"
expect_failure broken_plan 2 "cannot parse 'ties TIELOx1_ASAP7_75t_R 10'" "$good_def" "$good_dont_touch" "$broken_plan"

if [ "$problems" -ne 0 ]; then
  echo "spare selftest: FAIL, $problems problems, logs in $work"
  exit 1
fi
echo "spare selftest: PASS, the good case passes and each planted fault fails, logs in $work"
