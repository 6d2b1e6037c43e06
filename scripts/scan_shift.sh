#!/bin/bash
# ============================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a database
# ============================================================================

# scripts/scan_shift.sh [--broken] [odb]
#
# --broken ties the scan input of the middle flop of chain 3 low in a copy of
# the netlist, so the run must fail and name that chain. SCAN_SIMULATOR=icarus
# shifts four-state in Icarus, which takes about 24 minutes against 5 for
# Verilator.

set -o pipefail

broken=0
if [ "$1" = "--broken" ]; then
    broken=1
    shift
fi
odb=$(realpath -ms "${1:-build/flow/final.odb}")

cd "$(dirname "$0")/.."
export BLOCK=${BLOCK:-blackbuck_md}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
started=$(date +%s)

fail() {
    echo "scan_shift: FAIL $*"
    echo "scan_shift: $(( $(date +%s) - started )) s"
    exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

simulator=${SCAN_SIMULATOR:-verilator}
case $simulator in
    verilator) tools="openroad yosys gzip python3 verilator" ;;
    icarus)    tools="openroad yosys gzip python3 iverilog vvp" ;;
    *)         fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

syncs=build/flow/synth/syncs.txt
[ -f "$odb" ]   || fail "no database at $odb"
[ -f "$syncs" ] || fail "no synchronizer list at $syncs"

work=build/scan
mkdir -p $work
models="tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_64x256.v tb/models/fakeram7_128x64.v
        tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v"

# ============================================================================
# Netlist and cell models
# ============================================================================

echo "scan_shift: netlist of $odb"
SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v \
    openroad -no_init -exit scripts/scan_netlist.tcl > $work/netlist.log 2>&1 \
    || fail "netlist not written, see $work/netlist.log"
grep "^scan:" $work/netlist.log

SCAN_CELLS=$work/cells.v SCAN_GATES=$work/gates.v \
    yosys -q -l $work/cells.log -c scripts/scan_cells.tcl > /dev/null 2>&1 \
    || fail "cell models not written, see $work/cells.log"
grep "^scan cells:" $work/cells.log

# ============================================================================
# Simulation builds
# ============================================================================

# compile NAME TOP FILE... builds a simulation of TOP into $work/NAME
compile() {
    local name=$1
    local top=$2
    shift 2
    if [ $simulator = verilator ]; then
        # Unoptimized C++ compiles in a third of the time, and the shift
        # still runs in seconds.
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --top-module $top -Mdir $work/$name -o simulation "$@" > $work/$name.build.log 2>&1
    else
        mkdir -p $work/$name
        iverilog -g2012 -s $top -o $work/$name/simulation.vvp "$@" > $work/$name.build.log 2>&1
    fi
}

simulate() {
    local name=$1
    shift
    if [ $simulator = verilator ]; then
        $work/$name/simulation "$@"
    else
        vvp -n $work/$name/simulation.vvp "$@"
    fi
}

# ============================================================================
# Cell models
# ============================================================================

compile cells scan_cells_tb tb/scan/scan_cells_tb.v $work/cells.v $work/gates.v tb/models/ICGx1_ASAP7_75t_R.v \
    || fail "cell check does not compile, see $work/cells.build.log"
simulate cells > $work/cells.out 2>&1
grep -E "^(PASS|FAIL)" $work/cells.out
grep -q "^PASS" $work/cells.out || fail "cell models, see $work/cells.out"

# ============================================================================
# Chains
# ============================================================================

faults=0
if [ $broken = 1 ]; then
    run=broken
    python3 scripts/scan_chains.py $work/netlist.v $syncs $work/chains.args \
        --break-chain 3 --broken $work/netlist_broken.v | tee $work/chains.txt
    status=$?
    netlist=$work/netlist_broken.v
else
    run=shift
    python3 scripts/scan_chains.py $work/netlist.v $syncs $work/chains.args | tee $work/chains.txt
    status=$?
    netlist=$work/netlist.v
fi
case $status in
    0) ;;
    3) faults=1 ;;
    *) fail "chains not traced" ;;
esac

# ============================================================================
# Shift
# ============================================================================

echo "scan_shift: building the $simulator shift simulation"
compile $run blackbuck_md_scan_tb tb/scan/blackbuck_md_scan_tb.sv $netlist $work/cells.v $work/gates.v $models \
    || fail "shift simulation does not compile, see $work/$run.build.log"

echo "scan_shift: shifting"
simulate $run $(cat $work/chains.args) > $work/$run.out 2>&1
grep "^chain" $work/$run.out | head -24

cycles=$(sed -n 's/^+cycles=\([0-9]*\)$/\1/p' $work/chains.args)
grep -q "^SCAN SHIFT END cycles $cycles\$" $work/$run.out \
    || fail "the shift did not reach its end, see $work/$run.out"

# ============================================================================
# Results
# ============================================================================

failed=""
printf "\n%-6s %7s %11s %14s  %s\n" chain length inversions "bits compared" result
for chain in 0 1 2 3 4 5 6 7; do
    inversions=$(awk -v chain=$chain '$1 == chain && NF == 7 {print $3}' $work/chains.txt)
    read -r length compared errors first <<< "$(awk -v chain=$chain \
        '$1 == "CHAIN" && $2 == chain {print $4, $8, $10, $12}' $work/$run.out)"
    if [ -z "$compared" ] || [ -z "$inversions" ]; then
        result="FAIL, no result"
    elif [ "$errors" -ne 0 ]; then
        result="FAIL, $errors wrong from cycle $first"
    elif [ "$compared" -lt 64 ] || [ "$compared" -ne $(( cycles - length )) ]; then
        result="FAIL, $compared bits compared"
    else
        result=pass
    fi
    [ "$result" = pass ] || failed="$failed $chain"
    printf "%-6s %7s %11s %14s  %s\n" $chain "${length:-?}" "${inversions:-?}" "${compared:-?}" "$result"
done
echo

[ -z "$failed" ] || fail "chain$failed"
[ $faults = 0 ]  || fail "chain faults in the trace, see $work/chains.txt"
echo "scan_shift: PASS, 8 chains shifted $cycles cycles"
echo "scan_shift: $(( $(date +%s) - started )) s"
