#!/bin/bash
# ============================================================================
# four_state_reset.sh
# Four-state Icarus run of the reset check
# ============================================================================
#
# Exit status is 0 when every run passes, 1 when the check finds an unknown
# or wrong control output, and 2 when a tool is missing, the bench does not
# build or a run ends without its verdict. --broken NAME runs the same check
# on a copy of rtl/ with tests/cases/four_state/NAME.patch applied
# (col_ready_no_reset when no NAME is given), and must end with status 1.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

variant=normal
patch_name=""
case "${1:-}" in
    "")
        ;;
    --broken)
        patch_name=${2:-col_ready_no_reset}
        variant=broken_$patch_name
        ;;
    *)
        echo "usage: scripts/four_state_reset.sh [--broken [NAME]]" >&2
        exit 2
        ;;
esac

# ============================================================================
# Tools
# ============================================================================

for tool in iverilog vvp tclsh patch timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "four_state: FAIL, $tool is not installed"
        exit 2
    fi
done

build=build/four_state/$variant
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================

if ! rtl_files=$(tclsh flow/lib/rtl_files.tcl design.json); then
    echo "four_state: FAIL, design.json gives no RTL list"
    exit 2
fi

if [ -n "$patch_name" ]; then
    patch_file=tests/cases/four_state/$patch_name.patch
    mkdir -p "$build/rtl"
    cp rtl/*.v "$build/rtl/"
    if ! patch -s -d "$build" -p1 < "$patch_file"; then
        echo "four_state: FAIL, $patch_file does not apply"
        exit 2
    fi
    echo "four_state: RTL copy in $build/rtl with $patch_file applied"
    copied=""
    for file in $rtl_files; do
        copied="$copied $build/$file"
    done
    rtl_files=$copied
fi

# ============================================================================
# Build
# ============================================================================

# The bench is compiled first so that its timescale covers the RTL, which
# has none.
if ! iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
        -s blackbuck_md_reset_tb -o "$build/reset_tb.vvp" \
        tb/four_state/blackbuck_md_reset_tb.v $rtl_files tb/models/*.v \
        > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "four_state: FAIL, bench does not compile (log in $build/compile.log)"
    exit 2
fi

if [ -s "$build/compile.log" ]; then
    cat "$build/compile.log"
fi

# ============================================================================
# Runs
# ============================================================================

# The power-up reset is held for 10 clk cycles and then for one. The reset
# rules state no minimum length, so one cycle must also clear every output.
status=0
for cycles in 10 1; do
    log=$build/reset_${cycles}.log
    echo "four_state: run with a power-up reset of $cycles clk cycles"

    timeout 120 vvp -n "$build/reset_tb.vvp" +reset_cycles="$cycles" > "$log" 2>&1
    run_status=$?
    grep "^four_state:" "$log"

    if [ "$run_status" -eq 0 ] && grep -q "^four_state: PASS$" "$log"; then
        continue
    fi

    if grep -q "^four_state: FAIL" "$log"; then
        [ "$status" -lt 1 ] && status=1
    else
        echo "four_state: FAIL, run ended with status $run_status and no verdict (log in $log)"
        status=2
    fi
done

if [ "$status" -eq 0 ]; then
    echo "four_state: all runs PASS"
else
    echo "four_state: FAIL, status $status"
fi
exit $status
