#!/bin/bash
# ============================================================================
# apb_reset.sh
# Icarus run of the APB and core reset bench
# ============================================================================
#
# Exit status is 0 when every test passes, 1 when a test fails, and 2 when a
# tool is missing, the bench does not build or the run ends without its
# verdict. --rtl DIR takes the RTL from DIR/rtl instead of rtl/, with the
# file list of the working tree's design.json.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

rtl_root=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)
            if [ $# -lt 2 ]; then
                echo "usage: scripts/apb_reset.sh [--rtl DIR]" >&2
                exit 2
            fi
            rtl_root=$2
            shift 2
            ;;
        *)
            echo "usage: scripts/apb_reset.sh [--rtl DIR]" >&2
            exit 2
            ;;
    esac
done

# ============================================================================
# Tools
# ============================================================================

for tool in iverilog vvp tclsh timeout; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "apb_reset: FAIL, $tool is not installed"
        exit 2
    fi
done

# ============================================================================
# Sources
# ============================================================================

if ! rtl_files=$(tclsh flow/lib/rtl_files.tcl design.json); then
    echo "apb_reset: FAIL, design.json gives no RTL list"
    exit 2
fi

build=build/apb_reset/working
if [ -n "$rtl_root" ]; then
    if [ ! -d "$rtl_root/rtl" ]; then
        echo "apb_reset: FAIL, $rtl_root holds no rtl folder"
        exit 2
    fi
    rtl_root=$(cd "$rtl_root" && pwd)
    build=build/apb_reset/$(echo "$rtl_root" | tr -c 'A-Za-z0-9_\n' '_')

    # Every file of the list must be in the copy. Files that only the copy
    # holds are left out, as the build leaves out files that design.json
    # does not name.
    mapped=""
    for file in $rtl_files; do
        if [ ! -f "$rtl_root/$file" ]; then
            echo "apb_reset: FAIL, $rtl_root/$file is missing"
            exit 2
        fi
        mapped="$mapped $rtl_root/$file"
    done
    for file in "$rtl_root"/rtl/*.v; do
        case " $rtl_files " in
            *" rtl/$(basename "$file") "*)
                ;;
            *)
                echo "apb_reset: $file is not in design.json and is not compiled"
                ;;
        esac
    done
    rtl_files=$mapped
    echo "apb_reset: RTL from $rtl_root/rtl"
fi

rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Build
# ============================================================================

# The bench is compiled first so that its timescale covers the RTL, which
# has none.
if ! iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array \
        -s blackbuck_md_apb_reset_tb -o "$build/apb_reset_tb.vvp" \
        tb/apb_reset/blackbuck_md_apb_reset_tb.sv $rtl_files tb/models/*.v \
        > "$build/compile.log" 2>&1; then
    tail -n 20 "$build/compile.log"
    echo "apb_reset: FAIL, bench does not compile (log in $build/compile.log)"
    exit 2
fi

if [ -s "$build/compile.log" ]; then
    cat "$build/compile.log"
fi

# ============================================================================
# Run
# ============================================================================

log=$build/apb_reset.log
timeout 170 vvp -n "$build/apb_reset_tb.vvp" > "$log" 2>&1
run_status=$?
grep "^apb_reset:" "$log"

if [ "$run_status" -eq 0 ] && grep -q "^apb_reset: PASS$" "$log"; then
    exit 0
fi

if [ "$run_status" -eq 0 ] && grep -q "^apb_reset: FAIL ([0-9]* of [0-9]*)$" "$log"; then
    exit 1
fi

echo "apb_reset: FAIL, run ended with status $run_status and no verdict (log in $log)"
exit 2
