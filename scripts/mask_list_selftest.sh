#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=${1:?usage: mask_list_selftest.sh SCRATCH_DIR [SOURCE_GDS]}
source_gds=${2:-build/spare/layout/final.gds}
python=${PYTHON:-python3}
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt
top=rems_frag
allow=M1,M2,M3,M4,V1,V2,V3
problems=0

if [ ! -f "$source_gds" ]; then
  echo "mask list selftest: FAIL, no source layout $source_gds" >&2
  exit 1
fi
mkdir -p "$work"

problem() {
  echo "mask list selftest: $*" >&2
  problems=$((problems + 1))
}

make_case() {
  "$python" -B tests/cases/mask_list_case.py "$source_gds" "$top" "$1" "$work/$1.gds" > "$work/$1_case.log"
}

# run_case NAME EXIT_CODE BEFORE AFTER [OPTIONS]
# Leaves the script's output in $work/NAME.log and its list in $work/NAME.txt.
run_case() {
  local name=$1 expected=$2 before=$3 after=$4
  local status=0
  local start=$(date +%s)
  "$python" -B scripts/mask_list.py "$before" "$after" --top "$top" --tech "$tech" --allow "$allow" \
    -o "$work/$name.txt" "${@:5}" > "$work/$name.log" 2>&1 || status=$?
  echo "$name: exit $status, expected $expected, $(( $(date +%s) - start )) s"
  sed 's/^/    /' "$work/$name.log"
  if [ "$status" -ne "$expected" ]; then
    problem "$name ended with exit code $status, expected $expected"
    return 1
  fi
}

expect_line() {
  local name=$1 file=$2 line=$3
  if ! grep -qxF -- "$line" "$file"; then
    problem "$name: no line '$line' in $file"
  fi
}

expect_text() {
  local name=$1 file=$2 text=$3
  if ! grep -qF -- "$text" "$file"; then
    problem "$name: no '$text' in $file"
  fi
}

expect_no_list() {
  if [ -e "$work/$1.txt" ]; then
    problem "$1: a list was written on an input error"
  fi
}

# M2 WIRE AND V2 CUT
make_case metal
if run_case metal 0 "$source_gds" "$work/metal.gds"; then
  expect_line metal "$work/metal.txt" "Masks changed: M2, V2"
  changed=$(grep "^  changed " "$work/metal.log" | cut -d: -f1 | sed 's/^  changed //' | paste -sd, -)
  if [ "$changed" != "M2 drawing 20/0,V2 drawing 25/0" ]; then
    problem "metal: changed layers are '$changed', expected exactly M2 drawing 20/0 and V2 drawing 25/0"
  fi
fi

# ACTIVE RECTANGLE
make_case base
if run_case base 1 "$source_gds" "$work/base.gds"; then
  expect_line base "$work/base.txt" "Outside the allowed set: Active drawing 11/0"
  expect_text base "$work/base.log" "MASK LIST FAIL: layers outside the allowed set"
fi

# CELL MOVED BY ONE SITE
make_case moved
if run_case moved 1 "$source_gds" "$work/moved.gds"; then
  for layer in "Gate drawing 7/0" "Active drawing 11/0" "V0 drawing 18/0" "BOUNDARY drawing 100/0"; do
    expect_text moved "$work/moved.log" "$layer"
  done
  expect_text moved "$work/moved.log" "MASK LIST FAIL: layers outside the allowed set"
fi

# SAME GEOMETRY, WRITTEN AGAIN
make_case identical
if run_case identical 0 "$source_gds" "$work/identical.gds"; then
  expect_line identical "$work/identical.txt" "Masks changed: none"
  if grep -q "^  changed " "$work/identical.log"; then
    problem "identical: layers are listed as changed"
  fi
fi

# UNMAPPED LAYER
make_case unmapped
if run_case unmapped 2 "$source_gds" "$work/unmapped.gds"; then
  expect_text unmapped "$work/unmapped.log" \
    "MASK LIST ERROR: layers without a name in the kit's map: 63/7 in $work/unmapped.gds"
  expect_no_list unmapped
fi

# DATABASE UNITS
make_case units
if run_case units 2 "$source_gds" "$work/units.gds"; then
  expect_text units "$work/units.log" "MASK LIST ERROR: different database units: 0.00025 um in"
  expect_no_list units
fi

# TOP CELL MISSING
if run_case top_missing 2 "$work/units.gds" "$work/units.gds" --top no_such_cell; then
  expect_text top_missing "$work/top_missing.log" "MASK LIST ERROR: $work/units.gds has no cell no_such_cell"
  expect_no_list top_missing
fi

# UNREADABLE FILES
echo "not a layout" > "$work/not_a_layout.gds"
if run_case unreadable 2 "$work/units.gds" "$work/not_a_layout.gds"; then
  expect_text unreadable "$work/unreadable.log" "MASK LIST ERROR: cannot read $work/not_a_layout.gds"
  expect_no_list unreadable
fi
if run_case no_file 2 "$work/no_such_file.gds" "$work/units.gds"; then
  expect_text no_file "$work/no_file.log" "MASK LIST ERROR: cannot read $work/no_such_file.gds: no such file"
  expect_no_list no_file
fi

# ALLOWED NAME NOT IN THE KIT
if run_case allow_unknown 2 "$work/units.gds" "$work/units.gds" --allow M2,M22; then
  expect_text allow_unknown "$work/allow_unknown.log" "MASK LIST ERROR: allowed layers not in the kit's map: M22"
  expect_no_list allow_unknown
fi

if [ "$problems" -ne 0 ]; then
  echo "mask list selftest: FAIL, $problems problems, logs in $work"
  exit 1
fi
echo "mask list selftest: PASS, the metal change and identical copy pass, each planted fault fails, logs in $work"
