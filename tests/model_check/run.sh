#!/bin/sh
# ============================================================================
# run.sh  Builds and runs the reference model self-check
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model/model_check"
mkdir -p "$build"
status=0

# Cases reproduced by the generator
echo "== generator"
rm -rf "$build/cases"
if ! tclsh "$root/tests/gen/make_cases.tcl" "$build/cases"; then
    echo "FAIL generator did not run"
    exit 1
fi
if diff -r "$build/cases" "$root/tests/cases" > "$build/cases.diff"; then
    echo "PASS generated cases equal tests/cases"
else
    echo "FAIL generated cases differ from tests/cases (see $build/cases.diff)"
    status=1
fi

# Build
echo "== build"
if ! verilator --binary --timing -j 4 --unroll-count 1 \
        --top-module model_check -Mdir "$build/obj" \
        "$root/model/bpd_model_pkg.sv" "$root/tests/model_check/model_check.sv" \
        > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "FAIL model check did not build"
    exit 1
fi

# Good run
echo "== run"
cd "$root"
"$build/obj/Vmodel_check" +cases=tests/cases > "$build/run.log" 2>&1
code=$?
cat "$build/run.log"
if [ $code -eq 0 ] && grep -q "MODEL CHECK PASS" "$build/run.log"; then
    echo "PASS model check"
else
    echo "FAIL model check (exit $code)"
    status=1
fi

# The check must fail on a wrong expected value
echo "== run with a wrong expected value (must fail)"
"$build/obj/Vmodel_check" +cases=tests/cases +bad_expectation > "$build/bad.log" 2>&1
code=$?
grep -E "FAIL|MODEL CHECK" "$build/bad.log"
if [ $code -ne 0 ] && grep -q "MODEL CHECK FAIL" "$build/bad.log"; then
    echo "PASS wrong expectation detected (exit $code)"
else
    echo "FAIL wrong expectation not detected (exit $code)"
    status=1
fi

# The check must fail when a case is missing
echo "== run with a missing case folder (must fail)"
"$build/obj/Vmodel_check" +cases=build/model/no_such_folder > "$build/missing.log" 2>&1
code=$?
grep -E "cannot read" "$build/missing.log"
if [ $code -ne 0 ]; then
    echo "PASS missing case detected (exit $code)"
else
    echo "FAIL missing case not detected"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "MODEL SELF-CHECK PASS"
else
    echo "MODEL SELF-CHECK FAIL"
fi
exit $status
