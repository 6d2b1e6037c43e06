#!/bin/bash
# ============================================================================
# round_trip.sh
# Throughput and decision loop at every round trip
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

rtl_dir=""
case "${1:-}" in
    "")
        ;;
    --rtl)
        if [ $# -ne 2 ] || [ ! -d "$2" ]; then
            echo "round_trip: FAIL, --rtl needs a folder" >&2
            exit 2
        fi
        rtl_dir=$(cd "$2" && pwd)
        ;;
    *)
        echo "usage: scripts/round_trip.sh [--rtl DIR]" >&2
        exit 2
        ;;
esac

# ============================================================================
# Limits
# ============================================================================

MB_CYCLES_LIMIT=256
LONGEST_ROUND_TRIP=196
LOOP_LIMIT=43
RUN_SECONDS=120

# The bench times the loop of a macroblock only when, among other conditions,
# the first original beat of the next one came at least 120 cycles before the
# last direct beat. At a short round trip no macroblock meets that (in a B
# slice below about 128 cycles on release 1.2), so a loop that was not timed
# is an error only from these round trips.
LOOP_FROM_B=128
LOOP_FROM_P=98

# ============================================================================
# Tools
# ============================================================================

for tool in verilator tclsh timeout make; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "round_trip: FAIL, $tool is not installed"
        exit 2
    fi
done

build=build/round_trip
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================

if ! rtl_files=$(tclsh flow/lib/rtl_files.tcl design.json) || [ -z "$rtl_files" ]; then
    echo "round_trip: FAIL, design.json gives no RTL list"
    exit 2
fi

if [ -n "$rtl_dir" ]; then
    copied=""
    for file in $rtl_files; do
        copied="$copied $rtl_dir/$(basename "$file")"
    done
    rtl_files=$copied
    echo "round_trip: RTL from $rtl_dir"
fi

for file in $rtl_files; do
    if [ ! -f "$file" ]; then
        echo "round_trip: FAIL, $file is missing"
        exit 2
    fi
done

cases=$(cd tests/cases && ls -d round_trip_* 2> /dev/null)
if [ -z "$cases" ]; then
    echo "round_trip: FAIL, no round_trip_* case in tests/cases"
    exit 2
fi

# ============================================================================
# Build
# ============================================================================

start=$SECONDS
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module blackbuck_md_tb --timescale 1ns/1ps -Mdir "$build/obj" \
        tb/blackbuck_md_tb.sv tb/models/*.v $rtl_files \
        > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "round_trip: FAIL, bench does not build (log in $build/build.log)"
    exit 2
fi
echo "round_trip: bench built in $((SECONDS - start)) s"

# ============================================================================
# Runs
# ============================================================================

# word n of a case file, after its comment line
word() {
    sed -n "$(($2 + 2))p" "tests/cases/$1/$3"
}

status=0
fail() {
    echo "round_trip: FAIL, $1"
    [ "$status" -lt "$2" ] && status=$2
}

printf "%-28s  %-10s  %5s  %9s  %10s  %10s\n" case slice "R" "cycles/MB" "loop MBs" "worst loop"
for name in $cases; do
    log=$build/$name.log

    round_trip=$(word "$name" 2 header.hex)
    slice_word=$(word "$name" 1 pictures.hex)
    if ! [[ "$round_trip" =~ ^[0-9a-f]{8}$ && "$slice_word" =~ ^[0-9a-f]{8}$ ]]; then
        fail "$name: header.hex or pictures.hex cannot be read" 2
        continue
    fi
    round_trip=$((16#$round_trip))
    slice_word=$((16#$slice_word))
    if [ $((slice_word & 1)) -eq 0 ]; then
        kind=P
        loop_from=$LOOP_FROM_P
    elif [ $((slice_word & 2)) -ne 0 ]; then
        kind="B spatial"
        loop_from=$LOOP_FROM_B
    else
        kind="B temporal"
        loop_from=$LOOP_FROM_B
    fi

    timeout "$RUN_SECONDS" "$build/obj/Vblackbuck_md_tb" +test=workload +case="$name" +period_ns=0.909 \
        > "$log" 2>&1
    run_status=$?

    verdict=$(grep '^BENCH ' "$log" | tail -n 1)
    cycles=$(sed -n 's/^FIGURE mb_cycles \([0-9][0-9]*\)$/\1/p' "$log")
    loop=$(sed -n 's/^LOOP \([0-9][0-9]*\) macroblocks met the conditions of interface 5, worst \(-*[0-9][0-9]*\) cycles$/\1 \2/p' "$log")
    loop_count=${loop% *}
    loop_worst=${loop#* }

    if [ "$run_status" -eq 124 ]; then
        printf "%-28s  %-10s  %5d  %s\n" "$name" "$kind" "$round_trip" "timed out"
        fail "$name: no end within $RUN_SECONDS s (log in $log)" 2
        continue
    fi
    if [ -z "$verdict" ] || { [ "$verdict" = "BENCH PASS" ] && [ "$run_status" -ne 0 ]; }; then
        printf "%-28s  %-10s  %5d  %s\n" "$name" "$kind" "$round_trip" "no verdict"
        fail "$name: run ended with status $run_status (log in $log)" 2
        continue
    fi

    if [ -n "$loop" ] && [ "$loop_count" -eq 0 ]; then
        printf "%-28s  %-10s  %5d  %9s  %s\n" "$name" "$kind" "$round_trip" "${cycles:--}" "loop not measured"
    else
        printf "%-28s  %-10s  %5d  %9s  %10s  %10s\n" "$name" "$kind" "$round_trip" "${cycles:--}" \
            "${loop_count:--}" "${loop_worst:--}"
    fi

    # A failed run may stop before its figures, so its verdict alone counts.
    if [ "$verdict" != "BENCH PASS" ]; then
        fail "$name: $verdict (log in $log)" 1
        continue
    fi
    if [ -z "$cycles" ] || [ -z "$loop" ]; then
        fail "$name: FIGURE mb_cycles or LOOP line missing (log in $log)" 2
        continue
    fi

    if [ "$round_trip" -le "$LONGEST_ROUND_TRIP" ] && [ "$cycles" -gt "$MB_CYCLES_LIMIT" ]; then
        fail "$name: $cycles cycles per macroblock at R = $round_trip, limit $MB_CYCLES_LIMIT" 1
    fi
    if [ "$loop_count" -gt 0 ] && [ "$loop_worst" -gt "$LOOP_LIMIT" ]; then
        fail "$name: decision loop $loop_worst cycles, limit $LOOP_LIMIT" 1
    fi
    if [ "$loop_count" -eq 0 ] && [ "$round_trip" -ge "$loop_from" ]; then
        fail "$name: no macroblock met the loop conditions at R = $round_trip" 2
    fi
done

if [ "$status" -eq 0 ]; then
    echo "round_trip: PASS in $SECONDS s"
else
    echo "round_trip: FAIL, status $status, in $SECONDS s"
fi
exit $status
