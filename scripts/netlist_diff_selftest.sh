#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work=${1:?usage: $0 WORK_DIR [REFERENCE_NETLIST ROUTED_NETLIST]}
reference=${2:-build/eco1/synth/rems_frag.v}
routed=${3:-build/spare/layout/final.v}
python=${PYTHON:-python3}
register=u_regs.s_axil_rdata[0]
problems=0
mkdir -p "$work"

for netlist in "$reference" "$routed"; do
  if [ ! -s "$netlist" ]; then
    echo "netlist_diff selftest: FAIL, no netlist $netlist to work on" >&2
    exit 1
  fi
done

problem() {
  echo "netlist_diff selftest: $*" >&2
  problems=$((problems + 1))
}

# CONE SEARCH
# Prints the first instance of a cell matching WANTED in the fan-in of the D
# pin of the register whose name starts with START, with its input pins.
cone_search() {
  awk -v start="$1" -v wanted="$2" '
    BEGIN { RS = ";" }
    {
      record = $0
      gsub(/[\n\t]+/, " ", record)
      if (split(record, words, " ") < 2 || words[1] ~ /^(module|input|output|inout|wire|assign|endmodule)$/) next
      instance = words[2]
      sub(/^\\/, "", instance)
      cells[instance] = words[1]
      rest = record
      while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        connection = substr(rest, RSTART + 1, RLENGTH - 2)
        rest = substr(rest, RSTART + RLENGTH)
        split(connection, parts, "(")
        net = parts[2]
        gsub(/ /, "", net)
        if (net == "" || net ~ /^{/) continue
        if (parts[1] ~ /^(Y|QN|Q|GCLK|CON|SN|H|L)$/) driver[net] = instance
        else inputs[instance] = inputs[instance] " " parts[1] "=" net
        if (index(instance, start) == 1 && parts[1] == "D") first = net
      }
    }
    END {
      queue[1] = first
      head = 1
      tail = 1
      while (first != "" && head <= tail) {
        instance = driver[queue[head++]]
        if (instance == "" || seen[instance]++) continue
        if (cells[instance] ~ wanted) {
          print instance, cells[instance], inputs[instance]
          exit
        }
        if (cells[instance] ~ /^(SDF|DFF|ICG)/) continue
        count = split(inputs[instance], pins, " ")
        for (i = 1; i <= count; i++) {
          split(pins[i], pair, "=")
          queue[++tail] = pair[2]
        }
      }
    }' "$3"
}

# mutate INPUT OUTPUT INSTANCE PERL_CODE: runs the code on $s, the text of
# the one statement that instantiates INSTANCE.
mutate() {
  INSTANCE=$3 CODE=$4 perl -0pe '
    s{(\S+\s+\\?\Q$ENV{INSTANCE}\E\s*\([^;]*?\)\s*;)}{ my $s = $1; eval $ENV{CODE}; die $@ if $@; $s }se' \
    "$1" > "$2"
  if cmp -s "$1" "$2"; then
    problem "the mutation of $3 changed nothing"
    return 1
  fi
}

run_tool() {
  local log=$1
  shift
  local status=0
  "$python" -B scripts/netlist_diff.py "$@" -o "$log" > /dev/null || status=$?
  echo "$status"
}

# expect NAME EXIT_CODE TEXT...: the report of case NAME ended with EXIT_CODE
# and holds every TEXT.
expect() {
  local name=$1 expected=$2 status=$3 log=$work/$1.txt
  shift 3
  if [ "$status" -ne "$expected" ]; then
    grep -E "^(RESULT|NETLIST CHECK ERROR|  (register|output|left|right))" "$log" | head -20 >&2 || true
    problem "$name ended with exit code $status, expected $expected"
    return
  fi
  local text
  for text in "$@"; do
    if ! grep -qF -- "$text" "$log"; then
      grep -E "^(RESULT|NETLIST CHECK ERROR|  (register|output|left|right))" "$log" | head -20 >&2 || true
      problem "$name: no '$text' in $log"
      return
    fi
  done
  echo "$name: exit $status as expected"
  grep -E "^(  register|  left only|  right only|NETLIST CHECK ERROR)" "$log" | head -5 | sed 's/^ */    /' || true
}

# GOOD CASE
status=$(run_tool "$work/good.txt" same "$reference" "$routed")
expect good 0 "$status" "RESULT SAME"

# PIN SWAP
read -r gate cell pins < <(cone_search "$register\$" '^(AO|OA)[0-9]+x' "$routed") || true
if [ -z "${gate:-}" ]; then
  problem "no AND-OR gate found in the fan-in of $register"
else
  other=B1
  case " $pins " in *" B1="*) ;; *) other=B ;; esac
  echo "pin swap: A1 and $other of $gate ($cell) in the fan-in of $register"
  if mutate "$routed" "$work/pin_swap.v" "$gate" \
    "\$s =~ s/\\.A1\\(/.SWAP(/; \$s =~ s/\\.$other\\(/.A1(/; \$s =~ s/\\.SWAP\\(/.$other(/;"; then
    status=$(run_tool "$work/pin_swap.txt" same "$reference" "$work/pin_swap.v")
    expect pin_swap 1 "$status" "register $register: differs" "RESULT DIFFERENT"
  fi
fi

# CELL OF ANOTHER FUNCTION
read -r gate cell pins < <(cone_search "$register\$" '^(AND2x2|OR2x2|AND3x1|OR3x1)_' "$routed") || true
if [ -z "${gate:-}" ]; then
  problem "no AND or OR gate found in the fan-in of $register"
else
  case $cell in
    AND*) replacement=OR${cell#AND} ;;
    *) replacement=AND${cell#OR} ;;
  esac
  echo "cell function: $gate ($cell) becomes $replacement"
  if mutate "$routed" "$work/cell_function.v" "$gate" "\$s =~ s/^\\S+/$replacement/;"; then
    status=$(run_tool "$work/cell_function.txt" same "$reference" "$work/cell_function.v")
    expect cell_function 1 "$status" "register $register: differs" "RESULT DIFFERENT"
  fi

  # UNKNOWN CELL
  if mutate "$routed" "$work/unknown_cell.v" "$gate" "\$s =~ s/^(\\S+)/\${1}_MISSING/;"; then
    status=$(run_tool "$work/unknown_cell.txt" same "$reference" "$work/unknown_cell.v")
    expect unknown_cell 2 "$status" "cells not in the Liberty files: $gate (${cell}_MISSING)"
  fi

  # UNDRIVEN NET
  if mutate "$routed" "$work/undriven.v" "$gate" "\$s =~ s/\\.Y\\([^()]*\\)/.Y()/;"; then
    status=$(run_tool "$work/undriven.txt" same "$reference" "$work/undriven.v")
    expect undriven 2 "$status" "depend on undriven nets" "next state $register"
  fi
fi

# RENAMED REGISTER
perl -pe 's/(\s)\\u_regs\.read_error\$/$1\\u_regs.read_fault\$/' "$routed" > "$work/renamed.v"
if cmp -s "$routed" "$work/renamed.v"; then
  problem "the register u_regs.read_error was not found to rename"
else
  status=$(run_tool "$work/renamed.txt" same "$reference" "$work/renamed.v")
  expect renamed 1 "$status" "left only:  register u_regs.read_error" "right only: register u_regs.read_fault"
fi

# TRUNCATED FILE
head -c "$(($(wc -c < "$routed") / 2))" "$routed" > "$work/truncated.v"
status=$(run_tool "$work/truncated.txt" same "$reference" "$work/truncated.v")
expect truncated 2 "$status" "NETLIST CHECK ERROR: $work/truncated.v"

# POLARITY OF A STORED VALUE
# QN carries the complement of the stored value in both kinds of flop.
status=$(run_tool "$work/find_register.txt" find "$routed" --expr "r('u_regs.araddr_q[2]')")
expect find_register 0 "$status" "/QN (SDFH"
if ! grep -E "^  complement .* driven by u_regs\.araddr_q\[2\]\\\$[^ ]*/QN" "$work/find_register.txt" > /dev/null; then
  problem "find_register: the QN net of u_regs.araddr_q[2] is not listed as the complement"
fi

# UNKNOWN NAME IN AN EXPRESSION
status=$(run_tool "$work/find_unknown.txt" find "$routed" --expr "r('u_regs.no_such_register')")
expect find_unknown 2 "$status" "no register or clock gate named u_regs.no_such_register"

if [ "$problems" -ne 0 ]; then
  echo "netlist_diff selftest: FAIL, $problems problems, reports in $work"
  exit 1
fi
echo "netlist_diff selftest: PASS, the routed netlist matches its synthesis and each planted fault is found, reports in $work"
