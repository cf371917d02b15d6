#!/bin/bash
# ============================================================================
# run.sh  Reset check on the RTL and the synthesized netlist
# ============================================================================

# Usage: run.sh check|bad, with the variables that tests/checks.mk sets

set -u
mode=${1:-check}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${RESET_X_NETLIST:-$root/build/flow/synth/masirah_bpd.v}
case $mode in
  check) name=reset-x ;;
  bad)   name=reset-x-bad ;;
  *)     echo "usage: run.sh check|bad"; exit 2 ;;
esac
build=${CHECKS_BUILD:-$root/build/checks}/${name//-/_}

fail() {
  echo "$*"
  echo "FAIL $name"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${FOUR_STATE_SIM:-}" ] || fail "reset_x: FOUR_STATE_SIM is not set"
[ -n "${NETLIST_SIM:-}" ] || fail "reset_x: NETLIST_SIM is not set"
[ -n "${PLATFORM_DIR:-}" ] || fail "reset_x: PLATFORM_DIR is not set"
[ -f "$netlist" ] || fail "reset_x: no netlist $netlist"
if [ -z "${RTL_SOURCES:-}" ]; then
  RTL_SOURCES="$root/rtl/bpd_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/bpd_pkg\.sv$')"
fi
kit_models=$(ls "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$kit_models" ] || fail "reset_x: no cell models in $PLATFORM_DIR/verilog/stdcell"
memory_models=$(ls "$root"/model/*.v 2>/dev/null)
[ -n "$memory_models" ] || fail "reset_x: no memory models in $root/model"

rm -rf "$build"
mkdir -p "$build"

# RTL with a behavioural clock gate
for file in $RTL_SOURCES $memory_models "$here/clock_gate_model.sv" "$here/reset_x_top.sv"; do
  [ -f "$file" ] || fail "reset_x: missing source $file"
  echo "$file"
done > "$build/rtl.f"

# Netlist with the kit's cell models
tclsh "$here/cell_wrappers.tcl" "$build/cell_wrappers.v" "$netlist" $kit_models > "$build/cell_wrappers.log" 2>&1 ||
  fail "reset_x: $(cat "$build/cell_wrappers.log")"
for file in "$netlist" "$build/cell_wrappers.v" $kit_models $memory_models "$here/reset_x_top.sv"; do
  echo "$file"
done > "$build/netlist.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Design, run name, plusargs
if [ "$mode" = check ]; then
  runs=("rtl clocked" "rtl unclocked +start=unclocked" "netlist clocked" "netlist unclocked +start=unclocked")
else
  runs=("rtl x_input +bad=x_input" "rtl no_reset +bad=no_reset" \
        "netlist x_input +bad=x_input" "netlist no_reset +bad=no_reset")
fi

failures=0
for run in "${runs[@]}"; do
  read -r design run_name plusargs <<< "$run"
  log=$build/$design.$run_name.log
  if [ "$design" = rtl ]; then
    simulator=$FOUR_STATE_SIM
  else
    simulator=$NETLIST_SIM
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $simulator -f "$build/$design.f" --top reset_x_top $plusargs > "$log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  unknown=$(grep -c " is unknown " "$log")
  summary=$(grep "^reset_x: phase .* cycles checked" "$log" | sed 's/^reset_x: phase //' | tr '\n' ';' | sed 's/;$//; s/;/; /g')

  # A good run passes with every phase checked, a bad run fails in the check itself
  if [ "$mode" = check ]; then
    if [ $code -eq 0 ] && grep -q "^RESET_X PASS$" "$log" && ! grep -q "^RESET_X FAIL$" "$log" &&
        [ "$(grep -c "cycles checked, 0 unknown values" "$log")" -eq 3 ]; then
      verdict=pass
    else
      verdict=FAIL
      failures=$((failures + 1))
    fi
  else
    if [ $code -ne 0 ] && grep -q "^RESET_X FAIL$" "$log" && [ "$unknown" -gt 0 ]; then
      verdict="failed, as it must"
    else
      verdict="FAIL (the check did not catch it)"
      failures=$((failures + 1))
    fi
  fi
  printf "reset_x  %-8s %-10s %5s s  %s\n" "$design" "$run_name" "$seconds" "$verdict"
  printf "         %s\n" "${summary:-no phase checked}"
  grep -m 3 " is unknown \|ERROR\|error:" "$log" | sed 's/^/         /'
done

if [ $failures -eq 0 ]; then
  echo "PASS $name"
else
  echo "FAIL $name"
  exit 1
fi
