#!/bin/bash
# ============================================================================
# run.sh  Builds and runs the register file test
# ============================================================================

# Usage: run.sh pass|fail NAME SLAVE DEFINE, with FOUR_STATE_SIM set. In fail
# mode each run must fail on its own FAILURES checks

set -u
mode=${1:-}
name=${2:-}
slave=${3:-}
define=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
if [ "$mode" != pass ] && [ "$mode" != fail ] || [ -z "$name" ] || [ -z "$slave" ] || [ -z "$define" ]; then
  echo "usage: run.sh pass|fail NAME SLAVE DEFINE"
  exit 2
fi
build=${REGFILE_BUILD:-build/regfile}/$name
top=register_file_tb
limit_seconds=300

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM is not set"
command -v verilator > /dev/null || fail "verilator is not installed"
sources=(model/bpd_model_pkg.sv tests/reset_x/clock_gate_model.sv rtl/bpd_clock_gate.sv "$slave"
         tb/regfile/register_file_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
rm -rf "$build"
mkdir -p "$build"
{
  echo "+define+$define"
  printf '%s\n' "${sources[@]}"
} > "$build/files.f"
echo "$name: $slave with $define"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A passing run ends on REGISTER FILE PASS with exit 0. A run that fails as
# it must ends on REGISTER FILE FAIL with an error of its own FAILURES checks,
# so a build error, crash or time-out never counts
judge() {
  local simulator=$1
  local log=$2
  local code=$3
  local last
  last=$(grep -v "^\s*$\|^- \|^FATAL\|^\s*Time: \|^%Error: .*\$fatal\|^%Fatal" "$log" | tail -1)
  if [ "$mode" = pass ]; then
    if [ "$code" -eq 0 ] && [ "$last" = "REGISTER FILE PASS" ] && ! grep -q "^ERROR\|REGISTER FILE FAIL" "$log"; then
      verdict=pass
    else
      verdict=FAIL
    fi
  else
    if [ "$code" -ne 0 ] && [ "$code" -ne 124 ] && grep -q "^REGISTER FILE FAIL$" "$log" &&
        grep -q "^ERROR.*FAILURES" "$log"; then
      verdict="failed, as it must"
    else
      verdict=FAIL
    fi
  fi
  printf "%-10s %-26s %-18s %5s s  %s\n" "$simulator" "$name" "$verdict" "$seconds" "$log"
  grep "^register_file: [0-9]* cycles checked\|^register_file: [0-9]* reads of\|^register_file: WINDOWS wrapped\|reads cut by" \
    "$log" | sed 's/^/           /'
  if [ "$mode" = fail ]; then
    {
      grep -m 1 "^ERROR" "$log" | grep -v FAILURES
      grep -m 2 "^ERROR.*FAILURES is " "$log"
      grep "^ERROR.*FAILURES" "$log" | grep -v "FAILURES is " | head -2
    } | sed 's/^/           /'
  elif [ "$verdict" = FAIL ]; then
    grep -m 4 "^ERROR\|%Error\|error:" "$log" | sed 's/^/           /'
  fi
  [ "$verdict" != FAIL ]
}

elapsed() {
  awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

failures=0

# Four-state simulator of the tool settings
log=$build/simulator.log
start=$(date +%s.%N)
# shellcheck disable=SC2086
timeout $limit_seconds $FOUR_STATE_SIM -f "$build/files.f" --top $top > "$log" 2>&1
code=$?
seconds=$(elapsed "$start")
judge simulator "$log" $code || failures=$((failures + 1))

# Verilator
log=$build/verilator.log
start=$(date +%s.%N)
if timeout $limit_seconds verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique --top-module $top --Mdir "$build/obj" -o test -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
  timeout $limit_seconds "$build/obj/test" +verilator+seed+1 > "$log" 2>&1
  code=$?
else
  echo "verilator: the test does not build, see $build/verilator_build.log" > "$log"
  grep -m 5 "%Error" "$build/verilator_build.log" >> "$log"
  code=1
fi
seconds=$(elapsed "$start")
judge verilator "$log" $code || failures=$((failures + 1))

if [ $failures -eq 0 ]; then
  if [ "$mode" = pass ]; then
    echo "$name: PASS"
  else
    echo "$name: PASS, the test fails on $slave with $define as it must"
  fi
else
  fail "$failures of 2 runs"
fi
