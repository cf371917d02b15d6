#!/bin/bash
# ============================================================================
# run.sh  Scan shift through every chain of the placed netlist
# ============================================================================

# Usage: run.sh check|bad, with the variables that tests/checks.mk sets

set -u
mode=${1:-check}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
database=${SCAN_DATABASE:-$root/build/flow/3_3_place.odb}
stitch_list=${SCAN_STITCH_LIST:-$root/build/flow/scan_chains.txt}
case $mode in
  check) name=scan-shift ;;
  bad)   name=scan-shift-bad ;;
  *)     echo "usage: run.sh check|bad"; exit 2 ;;
esac
build=${CHECKS_BUILD:-$root/build/checks}/${name//-/_}

# The chain that the bad input cuts
cut_chain=3

fail() {
  echo "$*"
  echo "FAIL $name"
  exit 1
}

seconds_since() {
  awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${LAYOUT_RUN:-}" ] || fail "scan_shift: LAYOUT_RUN is not set"
[ -n "${NETLIST_SIM:-}" ] || fail "scan_shift: NETLIST_SIM is not set"
[ -n "${PLATFORM_DIR:-}" ] || fail "scan_shift: PLATFORM_DIR is not set"
[ -f "$database" ] || fail "scan_shift: no database $database"
[ -f "$stitch_list" ] || fail "scan_shift: no stitch list $stitch_list"
kit_models=$(ls "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$kit_models" ] || fail "scan_shift: no cell models in $PLATFORM_DIR/verilog/stdcell"
memory_models=$(ls "$root"/model/*.v 2>/dev/null)
[ -n "$memory_models" ] || fail "scan_shift: no memory models in $root/model"

rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Netlist and chains from the database
# ----------------------------------------------------------------------------

start=$(date +%s.%N)
netlist=$build/masirah_bpd.v
# shellcheck disable=SC2086
(cd "$build" && SCAN_DATABASE=$database SCAN_NETLIST=$netlist SCAN_CHAINS=$build/chains.txt \
    SCAN_ORDER=$build/chain_order.txt SCAN_STITCH_LIST=$stitch_list \
    $LAYOUT_RUN "$here/export_chains.tcl" > "$build/export.log" 2>&1) ||
  fail "scan_shift: the chains could not be read, see $build/export.log
$(grep "^export_chains" "$build/export.log" | tail -12)"
[ -s "$netlist" ] || fail "scan_shift: no netlist was written"
grep "^export_chains: chain\|stitch list\|spare flip-flops" "$build/export.log" | sed 's/^export_chains: /scan_shift: /'
echo "scan_shift: netlist and chains read in $(seconds_since "$start") s"

plusargs=$(awk '!/^#/ { printf "+length_%d=%d +inversions_%d=%d ", $1, $2, $1, $3 }' "$build/chains.txt")
chains=$(grep -vc "^#" "$build/chains.txt")
[ "$chains" -eq 8 ] || fail "scan_shift: $chains chains in the database, 8 expected"

# ----------------------------------------------------------------------------
# Bad input: one chain cut
# ----------------------------------------------------------------------------

if [ "$mode" = bad ]; then
  cut_length=$(awk -v chain=$cut_chain '$1 == chain { print $2 }' "$build/chains.txt")
  first=$((cut_length / 3))
  second=$((2 * cut_length / 3))
  tclsh "$here/cut_chain.tcl" "$netlist" "$build/masirah_bpd_cut.v" "$build/chain_order.txt" \
      $cut_chain $first $second > "$build/cut_chain.log" 2>&1 ||
    fail "scan_shift: $(cat "$build/cut_chain.log")"
  sed 's/^cut_chain: /scan_shift: /' "$build/cut_chain.log"
  netlist=$build/masirah_bpd_cut.v
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

tclsh "$root/tests/reset_x/cell_wrappers.tcl" "$build/cell_wrappers.v" "$netlist" $kit_models \
    > "$build/cell_wrappers.log" 2>&1 || fail "scan_shift: $(cat "$build/cell_wrappers.log")"
for file in "$netlist" "$build/cell_wrappers.v" $kit_models $memory_models "$here/scan_shift_top.sv"; do
  echo "$file"
done > "$build/netlist.f"

start=$(date +%s.%N)
log=$build/shift.log
# shellcheck disable=SC2086
$NETLIST_SIM -f "$build/netlist.f" --top scan_shift_top $plusargs > "$log" 2>&1
code=$?
grep "^scan_shift: \|ERROR\|error:" "$log"
echo "scan_shift: simulated in $(seconds_since "$start") s"

passed=$(grep -c "^scan_shift: chain [0-9]*, .* 0 mismatches$" "$log")
if [ "$mode" = check ]; then
  if [ $code -eq 0 ] && grep -q "^SCAN_SHIFT PASS$" "$log" && [ "$passed" -eq 8 ]; then
    echo "PASS $name"
    exit 0
  fi
  echo "FAIL $name"
  exit 1
fi

# The cut chain alone fails, and every other chain still passes
if [ $code -ne 0 ] && grep -q "^SCAN_SHIFT FAIL$" "$log" && [ "$passed" -eq 7 ] &&
    ! grep -q "^scan_shift: chain $cut_chain, .* 0 mismatches$" "$log"; then
  echo "scan_shift: the cut chain $cut_chain failed, as it must"
  echo "PASS $name"
  exit 0
fi
echo "scan_shift: the check did not catch the cut chain $cut_chain"
echo "FAIL $name"
exit 1
