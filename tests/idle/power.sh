#!/bin/bash
# Idle power of dpdc_top at TT
#
# Usage: tests/idle/power.sh TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC
# WORK names the scratch folder, RTL_ROOT the checkout whose models go with the netlists.
# WINDOW_NS and SETTLE_NS set the recorded window and the time before it.
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/idle/power}

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

[ $# -eq 5 ] || fail "usage: $0 TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC"
top_netlist=$(realpath "$1")
partition_netlist=$(realpath "$2")
top_spef=$(realpath "$3")
partition_spef=$(realpath "$4")
sdc=$(realpath "$5")
for file in "$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef" "$sdc"; do
  [ -s "$file" ] || fail "input $file is missing"
done
command -v sta >/dev/null || fail "sta is not installed"
mkdir -p "$work" || fail "cannot write $work"

# Simulate the idle window on the netlists
# The clock-edge check runs on the same simulation; its verdict does not stop the power run.
activity=$work/idle.vcd
[ "${SIM:-icarus}" = icarus ] || activity=$work/idle.saif
rm -f "$activity"
WORK=$work DUMP=$activity WINDOW_NS=${WINDOW_NS:-2000} FLOP_LIMIT=${FLOP_LIMIT:-none} \
  "$root/tests/idle/run.sh" netlist "$top_netlist" "$partition_netlist" | tee "$work/edges.log" \
  | grep --line-buffered -v "^idle_edges:   "
grep -q "^idle: DONE" "$work/sim.log" || fail "the simulation did not finish, log $work/sim.log"
grep -q "^idle_edges: PASS" "$work/edges.log" || echo "idle_power: the clock-edge check failed on this run, see above"
[ -s "$activity" ] || fail "the simulation wrote no activity to $activity"

# Compute the power
echo "idle_power: power at TT with OpenSTA, log $work/power.log"
(cd "$root" && CORNER=TT NETLIST=$top_netlist SPEF=$top_spef PARTITIONS="u_chan0 u_chan1 u_chan2 u_chan3" \
  PARTITION_NETLIST=$partition_netlist PARTITION_SPEF=$partition_spef SDC=$sdc ACTIVITY=$activity \
  SCOPE=idle_tb/u_dut TABLE=$work/instances.tsv sta -no_init -exit tests/idle/power.tcl) >"$work/power.log" 2>&1 \
  || { tail -20 "$work/power.log"; fail "OpenSTA stopped, log $work/power.log"; }
grep "^idle_power: " "$work/power.log"
grep -q "^idle_power: wrote" "$work/power.log" || fail "OpenSTA wrote no power table, log $work/power.log"

# Add up by level, unit and group
macro_lib=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM
python3 "$root/tests/idle/power_groups.py" --instances "$work/instances.tsv" --level top --fold --units 20 \
  --macro-liberty "$macro_lib"/fakeram_256x128.lib "$macro_lib"/fakeram_256x64.lib "$macro_lib"/fakeregfile_128x64.lib \
  | tee "$work/summary.txt" || fail "cannot add up $work/instances.tsv"
echo "idle_power: DONE summary in $work/summary.txt"
