#!/bin/bash
# ============================================================================
# run.sh  Clock gate test of release 1.3
# ============================================================================

# Usage: run.sh pass NAME, or run.sh fail NAME FILE EXPRESSION, with
# FOUR_STATE_SIM set. In fail mode FILE of the design is replaced by a copy
# that the sed EXPRESSION changes in exactly one line, and the test must then
# fail on its own gate checks

set -u
mode=${1:-}
name=${2:-}
target=${3:-}
expression=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
if [ "$mode" = pass ] && [ -n "$name" ]; then
  :
elif [ "$mode" = fail ] && [ -n "$name" ] && [ -n "$target" ] && [ -n "$expression" ]; then
  :
else
  echo "usage: run.sh pass NAME | run.sh fail NAME FILE EXPRESSION"
  exit 2
fi
design=${MUTANTS_DESIGN:-design_1_3.json}
build=${MUTANTS_BUILD:-build/mutants_1_3}/$name
limit_seconds=300

# 1 datapath gate, 16 entry gates, 7 regfiles with two pins, 3 RAMs
gate_count=34

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM is not set"
[ -f "$design" ] || fail "missing design file $design"
rm -rf "$build"
mkdir -p "$build"

# The mutant is a copy of one design file with one line changed
if [ "$mode" = fail ]; then
  [ -f "$target" ] || fail "missing source $target"
  copy=$build/$(basename "$target")
  sed "$expression" "$target" > "$copy" || fail "sed expression does not apply: $expression"
  changed=$(diff "$target" "$copy" | grep -c '^>')
  [ "$changed" = 1 ] || fail "$changed lines of $target changed, not 1"
  echo "$name: $target: $(diff "$target" "$copy" | grep '^>' | sed 's/^> *//')"
else
  copy=
fi

# Packages first, then the memory models, the clock gate cell, the design,
# the bench and the checks. The bench's runs are those of the design file
python3 - "$design" "$build" "$target" "$copy" <<'EOF' || fail "no source list from $design"
import json, pathlib, sys
design_file, build, target, copy = sys.argv[1:5]
build = pathlib.Path(build)
design = json.loads(pathlib.Path(design_file).read_text())
files = design["files"]
if target:
    if target not in files:
        sys.exit(f"{design_file} does not list {target}")
    files = [copy if name == target else name for name in files]
packages = [name for name in files if name.endswith("_pkg.sv")]
rest = [name for name in files if name not in packages]
models = sorted(str(path) for path in pathlib.Path("model").glob("*.v"))
checks = ["tests/reset_x/clock_gate_model.sv", "tests/mutants_1_3/clock_gate_check.sv",
          "tests/mutants_1_3/entry_clock_check.sv", "tests/mutants_1_3/gate_binds.sv"]
bench = design["bench"]
sources = packages + models + rest + bench["files"] + checks
missing = [name for name in sources if not pathlib.Path(name).is_file()]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
defines = [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
(build / "files.f").write_text("\n".join(defines + sources) + "\n")
(build / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
(build / "top.txt").write_text(bench["top"] + "\n")
EOF
top=$(cat "$build/top.txt")
mapfile -t runs < "$build/runs.txt"
[ ${#runs[@]} -gt 0 ] || fail "$design lists no bench runs"
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

elapsed() {
  awk -v start="$1" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

# A run that never reached the bench's end, or printed fewer gate summaries
# than the design has gates, did not test anything
complete() {
  local log=$1
  grep -q "^BENCH PASS$\|BENCH FAIL" "$log" &&
    [ "$(grep -c "^gate_check: .* errors [0-9]*$" "$log")" -eq $gate_count ]
}

failures=0
caught=0
bench_failed=0
start_all=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  run=${plusargs//+/}
  run=${run// /,}
  log=$build/run.$run.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout $limit_seconds $FOUR_STATE_SIM -f "$build/files.f" --top "$top" $plusargs +period_ns=$period_ns \
    > "$log" 2>&1
  code=$?
  seconds=$(elapsed "$start")
  gate_errors=$(grep -c "GATE CHECK " "$log")
  if ! complete "$log"; then
    verdict="FAIL, the run did not complete"
    failures=$((failures + 1))
  elif [ "$mode" = pass ]; then
    last=$(grep -v "^FIGURE \|^gate_check: \|^- \|^\s*$" "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$gate_errors" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      verdict=pass
    else
      verdict=FAIL
      failures=$((failures + 1))
    fi
  else
    if grep -q "BENCH FAIL" "$log"; then
      bench_failed=$((bench_failed + 1))
    fi
    if [ $code -ne 0 ] && [ "$gate_errors" -gt 0 ]; then
      verdict="failed, as it must"
      caught=$((caught + 1))
    else
      verdict="not caught"
    fi
  fi
  printf "simulator  %-24s %-28s %5s s  %s\n" "$run" "$verdict" "$seconds" "$log"
  grep -m 2 "GATE CHECK \|BENCH FAIL\|%Error\|error:" "$log" | sed 's/^/           /'
done
echo "$name: ${#runs[@]} runs in $(elapsed "$start_all") s"

# Gates whose check failed in some run
if [ "$mode" = fail ]; then
  failed_gates=$(cat "$build"/run.*.log | grep "^gate_check: .* errors [1-9][0-9]*$" | awk '{ print $2 }' |
    sed 's/^masirah_bpd_tb\.dut\.//; s/^u_entry_clock_check\.//' | sort -u)
  echo "$name: $(echo "$failed_gates" | grep -c .) gates failed their check:" $(echo "$failed_gates" | head -8) \
    $([ "$(echo "$failed_gates" | grep -c .)" -gt 8 ] && echo "...")
fi

# Every gate must have opened and stayed closed in some run, so that both
# directions of its check were exercised
if [ "$mode" = pass ] && [ $failures -eq 0 ]; then
  cat "$build"/run.*.log | grep "^gate_check: " | awk -v wanted=$gate_count '
    { open[$2] += $6; closed[$2] += $8; edges[$2] += $12 }
    END {
      gates = 0
      idle = 0
      for (gate in open) {
        gates++
        if (open[gate] == 0 || closed[gate] == 0 || edges[gate] == 0) {
          print "           " gate " never opened or never closed"
          idle++
        }
      }
      print "           " gates " gates checked, " wanted " wanted"
      exit idle != 0 || gates != wanted
    }' || failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  fail "$failures runs failed or did not complete"
fi
if [ "$mode" = pass ]; then
  echo "$name: PASS"
elif [ $caught -gt 0 ]; then
  echo "$name: PASS, the gate check fails in $caught of ${#runs[@]} runs, the bench in $bench_failed"
else
  fail "the gate check does not catch the mutant (the bench fails in $bench_failed runs)"
fi
