#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=${1:-/tmp/spare_fast_selftest}
python=${PYTHON:-python3}
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cases=tests/cases
routed_def=$cases/spare_fast_case.def
placed_def=$cases/spare_fast_case_placed.def
plan=$cases/spare_fast_case_plan.txt
clusters=$cases/spare_fast_case_clusters.txt
routed_dont_touch=$cases/spare_fast_case_dont_touch.txt
placed_dont_touch=$cases/spare_fast_case_placed_dont_touch.txt
problems=0
mkdir -p "$work"

# run_check DEF DONT_TOUCH PLAN [OPTIONS]
run_check() {
  "$python" -B scripts/check_spares.py "$1" --dont-touch "$2" --plan "$3" \
    --lef "$lef_dir/asap7sc7p5t_28_R_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" \
    --lef "$lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "${@:4}"
}

problem() {
  echo "spare fast selftest: $*" >&2
  problems=$((problems + 1))
}

# expect_pass NAME DEF DONT_TOUCH [OPTIONS] -- LINES THE LOG MUST HOLD
expect_pass() {
  local name=$1 def=$2 dont_touch=$3
  shift 3
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  local log=$work/$name.log
  if ! run_check "$def" "$dont_touch" "$plan" "${options[@]}" --figures "$work/${name}_figures.txt" > "$log"; then
    cat "$log"
    problem "$name failed"
    return
  fi
  local line
  for line in "$@" "SPARE CHECK PASS"; do
    if ! grep -qF -- "$line" "$log"; then
      cat "$log"
      problem "$name passed without the line '$line'"
      return
    fi
  done
  if [ ! -s "$work/${name}_figures.txt" ]; then
    problem "$name wrote no figures"
  fi
  echo "$name: passes"
  grep "^clock pins of\|^revision:" "$log" | sed 's/^/    /'
}

# expect_failure NAME EXIT_CODE MESSAGE DEF DONT_TOUCH [PLAN] [OPTIONS]
expect_failure() {
  local name=$1 expected=$2 message=$3 def=$4 dont_touch=$5 plan_file=${6:-$plan}
  local log=$work/$name.log
  local status=0
  run_check "$def" "$dont_touch" "$plan_file" "${@:7}" > "$log" || status=$?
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

clocks=(--clusters "$clusters" --clock-ports core_clk cfg_clk)
placed=("${clocks[@]}" --before-clock-trees)

# GOOD CASES
# After the trees each clock pin is on a buffered leaf, before them on the
# core_clk net or on the cfg clock behind the test clock mux.
expect_pass routed "$routed_def" "$routed_dont_touch" "${clocks[@]}" -- \
  "clock pins of flop, gate: 4, 2 on core_clk, 2 on cfg_clk (clusters c01), 1 to 1 buffers from the root" \
  "revision: 16 bits, value 0x0200, 32 tie cells, open cells 0.16 to 0.32 um from their twins, limit 3 um"
expect_pass placed "$placed_def" "$placed_dont_touch" "${placed[@]}" -- \
  "clock pins of flop, gate: 4, 2 on core_clk, 2 on cfg_clk (clusters c01), 0 to 0 buffers from the root" \
  "cfg_clk behind the test clock mux: net cfg_tree, 2 cells after the port"

# CLOCK PIN TIED LOW
tied_def=$work/clock_tied.def
sed -E -e 's/ \( spare_c00_flop_0 CLK \)//' -e 's/^( *- spare_c00_tie_1_low) /\1 ( spare_c00_flop_0 CLK ) /' \
  "$placed_def" > "$tied_def"
expect_failure clock_tied 1 "SPARE FAIL clocks: spare_c00_flop_0/CLK is on tie net spare_c00_tie_1_low" \
  "$tied_def" "$placed_dont_touch" "$plan" "${placed[@]}"

# CLOCK PIN BEHIND A CLOCK GATE
gated_def=$work/clock_gated.def
sed -E -e 's/ \( spare_c00_gate_0 CLK \)//' -e 's/^( *- gated_clk) /\1 ( spare_c00_gate_0 CLK ) /' \
  "$routed_def" > "$gated_def"
expect_failure clock_gated 1 \
  "SPARE FAIL clocks: spare_c00_gate_0/CLK is on net gated_clk behind clock gate u_gate/GCLK (ICGx1_ASAP7_75t_R)" \
  "$gated_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# CFG CLUSTER ON CORE_CLK
domain_def=$work/clock_domain.def
sed -E -e 's/ \( spare_c01_flop_0 CLK \)//' -e 's/^( *- clknet_core_0) /\1 ( spare_c01_flop_0 CLK ) /' \
  "$routed_def" > "$domain_def"
expect_failure clock_domain 1 \
  "spare_c01_flop_0/CLK of cluster 01 (register_read) is clocked by core_clk through 1 buffer, plan cfg_clk" \
  "$domain_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# CLOCK PIN ON LOGIC
logic_def=$work/clock_on_logic.def
sed -E -e 's/ \( spare_c00_flop_0 CLK \)//' -e 's/^( *- logic_y) /\1 ( spare_c00_flop_0 CLK ) /' \
  "$routed_def" > "$logic_def"
expect_failure clock_on_logic 1 \
  "SPARE FAIL clocks: spare_c00_flop_0/CLK is on net logic_y, whose clock is not traced past u_nand_0" \
  "$logic_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# CLOCK PIN OPEN
open_def=$work/clock_open.def
sed -E 's/ \( spare_c00_gate_0 CLK \)//' "$routed_def" > "$open_def"
expect_failure clock_open 1 "SPARE FAIL clocks: spare_c00_gate_0/CLK is open, plan clocked" \
  "$open_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# DONT TOUCH OF THE CLOCKED KINDS
# Held before the trees, which the tree builder refuses; free after them.
expect_failure held_before_trees 1 "SPARE FAIL dont_touch: spare_c00_flop_0 has dont_touch 1 before the clock trees" \
  "$placed_def" "$routed_dont_touch" "$plan" "${placed[@]}"
expect_failure free_after_trees 1 "SPARE FAIL dont_touch: spare_c01_gate_0 has dont_touch 0" \
  "$routed_def" "$placed_dont_touch" "$plan" "${clocks[@]}"

# CLUSTER COUNT AGAINST THE CLUSTER LIST
count_plan=$work/cluster_count_plan.txt
sed -E 's/^clusters 2$/clusters 3/' "$plan" > "$count_plan"
expect_failure cluster_count 1 "SPARE FAIL count: the cluster list has 2 clusters, plan 3" \
  "$routed_def" "$routed_dont_touch" "$count_plan" "${clocks[@]}"

# REVISION PAIR SPLIT
# Bit 5 reads low, so its open cell is the high one. It moves 370 sites.
split_def=$work/revision_split.def
awk '$2 == "u_regs.g_revision_bit\\[5\\].u_bit/u_tie_high" { $7 += 19980 } { print }' "$routed_def" > "$split_def"
expect_failure revision_split 1 \
  "SPARE FAIL revision: bit u_regs.g_revision_bit[5].u_bit: open cell u_regs.g_revision_bit[5].u_bit/u_tie_high is 20.14 um" \
  "$split_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# REVISION BIT WITHOUT ITS READ LOGIC
unread_def=$work/revision_unread.def
sed -E 's/ \( u_regs\.u_read\\\[3\\\] A \)//' "$routed_def" > "$unread_def"
expect_failure revision_unread 1 \
  "SPARE FAIL revision: bit u_regs.g_revision_bit[3].u_bit: 0 of its tie cells drive a load, 1 wanted" \
  "$unread_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# REVISION BIT MISSING
short_def=$work/revision_short.def
sed -E 's/g_revision_bit\\\[15\\\]/g_other_bit\\[15\\]/g' "$routed_def" > "$short_def"
expect_failure revision_short 1 "SPARE FAIL revision: 15 bits match u_regs.g_revision_bit*u_tie_*, 16 wanted" \
  "$short_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# REVISION PAIR OF ONE VALUE
same_def=$work/revision_same.def
awk '$2 == "u_regs.g_revision_bit\\[7\\].u_bit/u_tie_low" { $3 = "TIEHIx1_ASAP7_75t_R" } { print }' "$routed_def" \
  > "$same_def"
expect_failure revision_same 1 \
  "SPARE FAIL revision: bit u_regs.g_revision_bit[7].u_bit has TIEHIx1_ASAP7_75t_R and TIEHIx1_ASAP7_75t_R" \
  "$same_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# REVISION CELL OFF THE SITES
off_def=$work/revision_off_row.def
awk '$2 == "u_regs.g_revision_bit\\[2\\].u_bit/u_tie_high" { $7 += 27 } { print }' "$routed_def" > "$off_def"
expect_failure revision_off_row 1 \
  "SPARE FAIL revision: u_regs.g_revision_bit[2].u_bit/u_tie_high at (5.049, 3.780) FS is not on the sites of a row" \
  "$off_def" "$routed_dont_touch" "$plan" "${clocks[@]}"

# DONT TOUCH OF THE REVISION CELLS AND HELD NETS
cleared=$work/revision_cell_cleared.txt
sed -E 's/^(u_regs\.g_revision_bit\[0\]\.u_bit\/u_tie_high) 1$/\1 0/' "$routed_dont_touch" > "$cleared"
expect_failure revision_cell_cleared 1 \
  "SPARE FAIL dont_touch: revision cell u_regs.g_revision_bit[0].u_bit/u_tie_high has dont_touch 0" \
  "$routed_def" "$cleared" "$plan" "${clocks[@]}"
cleared=$work/revision_net_cleared.txt
sed -E 's/^net (u_regs\.revision\[4\]) 1$/net \1 0/' "$routed_dont_touch" > "$cleared"
expect_failure revision_net_cleared 1 "SPARE FAIL dont_touch: net u_regs.revision[4] has dont_touch 0" \
  "$routed_def" "$cleared" "$plan" "${clocks[@]}"
unlisted=$work/tie_net_unlisted.txt
grep -v "^net spare_c01_tie_0_low " "$routed_dont_touch" > "$unlisted"
expect_failure tie_net_unlisted 1 "SPARE FAIL dont_touch: net spare_c01_tie_0_low is not in the dont_touch list" \
  "$routed_def" "$unlisted" "$plan" "${clocks[@]}"

# CLOCK PORTS NOT GIVEN
expect_failure no_clock_ports 2 "has a clocked line, which needs --clock-ports" \
  "$routed_def" "$routed_dont_touch" "$plan" --clusters "$clusters"

if [ "$problems" -ne 0 ]; then
  echo "spare fast selftest: FAIL, $problems problems, logs in $work"
  exit 1
fi
echo "spare fast selftest: PASS, the good cases pass and each planted fault fails, logs in $work"
