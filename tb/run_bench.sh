#!/bin/bash
# ============================================================================
# run_bench.sh  Builds and runs every testbench run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Simulators and run filter
which=${1:-both}
shift || true
wanted=("$@")
threads=4

# Another design file, such as design_1_1.json, builds in its own folder
design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# Sources, defines and runs, as the design file lists them
python3 - "$build" "$design" <<'EOF' || exit 1
import json, pathlib, sys
build = pathlib.Path(sys.argv[1])
design = json.loads(pathlib.Path(sys.argv[2]).read_text())
bench = design["bench"]
packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
rest = [name for name in design["files"] if name not in packages]
models = sorted(str(path) for path in pathlib.Path("model").glob("*.v"))
# Behavioural clock gate for the kit cell that the RTL instantiates
cells = build / "cells.sv"
cells.write_text("""`timescale 1ns/1ps
module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_latch;
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & open_latch;
endmodule
""")
files = packages + models + [str(cells)] + rest + bench["files"]
missing = [name for name in files if not pathlib.Path(name).exists()]
if missing:
    sys.exit(f"missing sources: {' '.join(missing)}")
defines = [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
(build / "files.f").write_text("\n".join(defines + files) + "\n")
(build / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
(build / "top.txt").write_text(bench["top"] + "\n")
EOF
top=$(cat "$build/top.txt")
mapfile -t runs < "$build/runs.txt"

# Run name from its plusargs, as in "test=random,seed=2"
run_name() {
  local text=${1//+/}
  text=${text// /,}
  echo "${text//\//_}"
}

selected() {
  local name=$1
  [ ${#wanted[@]} -eq 0 ] && return 0
  for item in "${wanted[@]}"; do
    [[ $name == *"$item"* ]] && return 0
  done
  return 1
}

# A run passes when its last bench line is BENCH PASS and nothing failed
judge() {
  local log=$1
  local code=$2
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    return 1
  fi
  local last
  last=$(grep -v "^FIGURE \|^- \|^SIGNOFF \|^\s*$" "$log" | tail -1)
  [ "$last" = "BENCH PASS" ] && [ "$code" -eq 0 ]
}

failures=0

# Verilator
if [ "$which" = verilator ] || [ "$which" = both ]; then
  folder=$build/verilator
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --top-module "$top" --Mdir "$folder/obj" -o bench -j $threads \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f "$build/files.f" > "$folder/build.log" 2>&1; then
    echo "verilator: the bench does not build, see $folder/build.log"
    grep -m 5 "%Error" "$folder/build.log"
    exit 1
  fi
  total=0
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    selected "$name" || continue
    log=$folder/run.$name.log
    # shellcheck disable=SC2086
    "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1
    code=$?
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    total=$(python3 -c "print(round($total + ${seconds:-0}, 2))")
    if judge "$log" $code; then
      printf "verilator  %-24s pass  %6s s\n" "$name" "${seconds:-?}"
    else
      printf "verilator  %-24s FAIL  %6s s  %s\n" "$name" "${seconds:-?}" "$log"
      failures=$((failures + 1))
    fi
    grep "^FIGURE " "$log" | sed 's/^/           /'
  done
  echo "verilator  total $total s"
fi

# Second simulator, four-state; the tool settings name its command in BENCH_SIMULATOR
if [ "$which" = simulator ] || [ "$which" = both ]; then
  if [ -z "${BENCH_SIMULATOR:-}" ]; then
    echo "simulator: BENCH_SIMULATOR is not set, so these runs cannot be made"
    exit 1
  fi
  folder=$build/simulator
  rm -rf "$folder"
  mkdir -p "$folder"
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    selected "$name" || continue
    log=$folder/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    $BENCH_SIMULATOR -f "$build/files.f" --top "$top" $plusargs +period_ns=1 > "$log" 2>&1
    code=$?
    seconds=$(python3 -c "import time; print(round(time.time() - $start, 1))")
    if judge "$log" $code; then
      printf "simulator  %-24s pass  %6s s\n" "$name" "$seconds"
    else
      printf "simulator  %-24s FAIL  %6s s  %s\n" "$name" "$seconds" "$log"
      failures=$((failures + 1))
    fi
  done
fi

[ $failures -eq 0 ]
