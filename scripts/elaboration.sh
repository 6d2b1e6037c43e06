#!/bin/bash
# ============================================================================
# elaboration.sh
# Lane count refusal and unused modules
# ============================================================================
#
# Exit status is 0 when both checks pass, 1 when one fails, and 2 when a
# tool or file is missing or Yosys ends without its log. --root DIR checks
# the design.json and rtl/ of another tree.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$root
case "${1:-}" in
    "")
        ;;
    --root)
        tree=$(cd "${2:-/nonexistent}" 2> /dev/null && pwd) || {
            echo "elaboration: FAIL, no tree at ${2:-}"
            exit 2
        }
        ;;
    *)
        echo "usage: scripts/elaboration.sh [--root DIR]" >&2
        exit 2
        ;;
esac

for tool in yosys tclsh; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "elaboration: FAIL, $tool is not installed"
        exit 2
    fi
done

build=$root/build/elaboration
rm -rf "$build"
mkdir -p "$build"

if ! files=$(cd "$tree" && tclsh "$root/flow/lib/rtl_files.tcl" design.json); then
    echo "elaboration: FAIL, $tree/design.json gives no RTL list"
    exit 2
fi

paths=""
for file in $files; do
    if [ ! -f "$tree/$file" ]; then
        echo "elaboration: FAIL, $tree/$file is missing"
        exit 2
    fi
    paths="$paths $tree/$file"
done

status=0

# ============================================================================
# Lane count
# ============================================================================

# Two lanes must elaborate, and every other count must stop elaboration.
# The runs go side by side, and the two-lane run lists the modules.
for lanes in 2 1 3 4; do
    listing=""
    [ $lanes -eq 2 ] && listing="; tee -o $build/modules.txt ls"
    yosys -p "read_verilog -defer $paths; hierarchy -top blackbuck_md -chparam LANES $lanes$listing" \
        > "$build/lanes_$lanes.log" 2>&1 &
    eval "job_$lanes=$!"
done

for lanes in 2 1 3 4; do
    eval "wait \$job_$lanes"
    result=$?
    log=$build/lanes_$lanes.log
    if [ $result -eq 0 ] && ! grep -q "^End of script" "$log"; then
        echo "elaboration: FAIL, Yosys log of LANES = $lanes has no end"
        exit 2
    fi
    if [ $lanes -eq 2 ] && [ $result -ne 0 ]; then
        echo "elaboration: LANES = 2 does not elaborate: $(grep -m1 ERROR "$log")"
        status=1
    elif [ $lanes -ne 2 ] && [ $result -eq 0 ]; then
        echo "elaboration: LANES = $lanes elaborates, and only 2 is built"
        status=1
    elif [ $lanes -ne 2 ] && ! grep -q "FATAL\|ERROR" "$log"; then
        echo "elaboration: FAIL, Yosys stopped on LANES = $lanes without an error line"
        exit 2
    else
        echo "elaboration: LANES = $lanes $([ $lanes -eq 2 ] && echo elaborates || echo is refused)"
    fi
done

# ============================================================================
# Unused modules
# ============================================================================

# Every RTL file holds one module of its own name, and each must be in the
# hierarchy under blackbuck_md.
if [ ! -s "$build/modules.txt" ]; then
    echo "elaboration: FAIL, the module list was not written"
    exit 2
fi

count=0
for file in $files; do
    module=$(basename "$file" .v)
    count=$((count + 1))
    if ! grep -Eq "^ +(\\\$paramod[^ ]*\\\\)?$module(\\\\[^ ]*)? *\$" "$build/modules.txt"; then
        echo "elaboration: module $module ($file) is not instantiated"
        status=1
    fi
done
echo "elaboration: $count modules looked up under blackbuck_md"

if [ $status -eq 0 ]; then
    echo "elaboration: PASS"
else
    echo "elaboration: FAIL"
fi
exit $status
