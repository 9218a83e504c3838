#!/bin/bash
# Idle clock-edge check of dpdc_top
#
# Usage: tests/idle/run.sh rtl [PLUSARG...]
#        tests/idle/run.sh netlist TOP_NETLIST PARTITION_NETLIST [PLUSARG...]
# RTL_ROOT names the checkout whose design.json, RTL and models are simulated (default this one).
# WORK names the scratch folder, FLOP_LIMIT the registers an idle partition may clock (or none),
# HOLD_OPEN a clock gate to hold open (or auto for the first one), REUSE=1 keeps an earlier build.
# SIM=verilator builds with Verilator instead of Icarus. DUMP writes the window's activity to a VCD file.
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${RTL_ROOT:-$root}" && pwd)
mode=$1
shift
work=${WORK:-$root/build/checks/idle/$mode}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
vt_list=${VT_LIST:-LVT RVT SLVT}
flop_limit=${FLOP_LIMIT:-32}
settle_ns=${SETTLE_NS:-1000}
window_ns=${WINDOW_NS:-1000}
simulator=${SIM:-icarus}
script=$root/tests/idle/clock_edges.py

fail() {
  echo "idle_edges: FAIL $*"
  exit 1
}

case $mode in
  rtl) ;;
  netlist)
    top_netlist=$1
    partition_netlist=$2
    shift 2 || fail "usage: $0 netlist TOP_NETLIST PARTITION_NETLIST"
    for netlist in "$top_netlist" "$partition_netlist"; do
      [ -s "$netlist" ] || fail "netlist $netlist is missing"
    done
    ;;
  *) fail "usage: $0 rtl|netlist ..." ;;
esac
# Verilator's SAIF counts from time zero rather than from the window, so dumps come from Icarus.
[ -n "$DUMP" ] && [ "$simulator" != icarus ] && fail "DUMP needs SIM=icarus"
for tool in yosys python3 $([ "$simulator" = icarus ] && echo iverilog vvp || echo verilator); do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
seq_model=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$seq_model" ] || fail "cell models not found at $seq_model"
mkdir -p "$work" || fail "cannot write $work"
macro_models=("$source_root"/models/*.v)
[ -f "${macro_models[0]}" ] || fail "no macro models in $source_root/models"

# Read the design's structure
# The macros are black boxes with their model's ports and the gates are the kit's ICG cells, so that
# every clock pin can be traced back through the gates to its port.
if [ "${REUSE:-0}" != 1 ] || [ ! -s "$work/structure.json" ]; then
  liberty_lib=""
  for vt in $vt_list; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_TT_nldm_[0-9]*.lib*; do
      case $mode-$file in
        rtl-*SEQ_RVT*|netlist-*) liberty_lib="$liberty_lib $file" ;;
      esac
    done
  done
  reads=""
  for file in $liberty_lib; do
    case $file in
      *.gz)
        plain=$work/$(basename "$file" .gz)
        [ -s "$plain" ] || gzip -dc "$file" >"$plain" || fail "cannot unpack $file"
        file=$plain
        ;;
    esac
    reads="$reads read_liberty -lib $file;"
  done
  if [ "$mode" = rtl ]; then
    sources=$(cd "$source_root" && python3 -c '
import json
files = json.load(open("design.json"))["files"]
print(" ".join(sorted(files, key=lambda name: not name.endswith("_pkg.sv"))))') || fail "cannot read $source_root/design.json"
    echo "idle_edges: reading the RTL of $source_root, log $work/yosys.log"
    (cd "$source_root" && yosys -p "plugin -i slang; $reads read_verilog -lib ${macro_models[*]};
      read_slang --top dpdc_top $sources; hierarchy -top dpdc_top; proc; opt_clean;
      write_json $work/design.json") >"$work/yosys.log" 2>&1 || { tail -20 "$work/yosys.log"; fail "yosys could not read the RTL"; }
  else
    echo "idle_edges: reading $top_netlist and $partition_netlist, log $work/yosys.log"
    yosys -p "$reads read_verilog -lib ${macro_models[*]}; read_verilog $top_netlist $partition_netlist;
      hierarchy -top dpdc_top; flatten; write_json $work/design.json" >"$work/yosys.log" 2>&1 \
      || { tail -20 "$work/yosys.log"; fail "yosys could not read the netlists"; }
  fi
  python3 "$script" prepare --json "$work/design.json" --structure "$work/structure.json" \
    --monitor "$work/idle_monitor.sv" || exit 1
fi

# Write cell models of the netlist from the typical Liberty views
# The clock gates have no function in Liberty, so they get a latch model of their own here.
models=()
if [ "$mode" = netlist ]; then
  models=("$work/cells.v" "$work/gates.v")
  if [ ! -s "$work/cells.v" ]; then
    echo "idle_edges: writing cell models from the Liberty views"
    reads=""
    for vt in $vt_list; do
      for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_TT_nldm_[0-9]*.lib*; do
        plain=$work/$(basename "$file" .gz)
        [ -s "$plain" ] || { case $file in *.gz) gzip -dc "$file" >"$plain" ;; *) cp "$file" "$plain" ;; esac } \
          || fail "cannot read $file"
        reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $plain;"
      done
    done
    yosys -q -p "$reads write_verilog -noattr $work/cells.v.part" >"$work/models.log" 2>&1 \
      || { tail -5 "$work/models.log"; fail "yosys could not read the Liberty files"; }
    mv "$work/cells.v.part" "$work/cells.v"
  fi
  sed -i '/^module ICG/,/^endmodule/d' "$work/cells.v" || fail "cannot edit the cell models"
  grep -ho "^ *ICG[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*" "$top_netlist" "$partition_netlist" | sort -u | while read -r cell; do
    echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
    echo "  reg open;"
    echo "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;"
    echo "  assign GCLK = CLK & open;"
    echo "endmodule"
  done >"$work/gates.v"
  sources=("$top_netlist" "$partition_netlist")
else
  models=("$seq_model")
fi

# Build
start=$(date +%s)
if [ "${REUSE:-0}" = 1 ] && [ -e "$work/idle.built" ]; then
  echo "idle_edges: reusing the build in $work"
else
  rm -f "$work/idle.built"
  echo "idle_edges: building with $simulator, log $work/build.log"
  if [ "$simulator" = icarus ]; then
    if [ "$mode" = rtl ]; then
      (cd "$source_root" && iverilog -g2012 -s idle_tb -o "$work/idle.vvp" "$root/tests/idle/idle_tb.sv" \
        "$work/idle_monitor.sv" $sources "${macro_models[@]}" "${models[@]}") >"$work/build.log" 2>&1
    else
      iverilog -g2012 -s idle_tb -o "$work/idle.vvp" "$root/tests/idle/idle_tb.sv" "$work/idle_monitor.sv" \
        "${sources[@]}" "${models[@]}" "${macro_models[@]}" >"$work/build.log" 2>&1
    fi || { grep -v "sorry: constant selects\|ifnone with an edge" "$work/build.log" | tail -20; fail "the testbench did not build"; }
  else
    verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module idle_tb -Mdir "$work/obj" -o idle_tb "$root/tests/idle/idle_tb.sv" "$work/idle_monitor.sv" \
      "${sources[@]}" "${models[@]}" "${macro_models[@]}" >"$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; fail "the testbench did not build"; }
  fi
  touch "$work/idle.built"
  echo "idle_edges: built in $(($(date +%s) - start)) s"
fi

# Simulate
plusargs=("+settle_ns=$settle_ns" "+window_ns=$window_ns")
[ -n "$DUMP" ] && plusargs+=("+dump=$DUMP")
if [ -n "$HOLD_OPEN" ]; then
  gate=$HOLD_OPEN
  if [ "$gate" = auto ]; then
    gate=$(python3 "$script" gates --structure "$work/structure.json" | sed -n 1p)
    [ -n "$gate" ] || fail "the design has no clock gate to hold open"
  fi
  plusargs+=("+hold_open=$gate")
fi
# A run with a gate held open keeps its results apart from the good run's.
prefix=$work/$([ -n "$HOLD_OPEN" ] && echo hold_open_)
rm -f "${prefix}counts.txt"
plusargs+=("+counts=${prefix}counts.txt")
echo "idle_edges: simulating ${settle_ns} ns to settle and a window of ${window_ns} ns, log ${prefix}sim.log"
start=$(date +%s)
if [ "$simulator" = icarus ]; then
  run=(vvp -n "$work/idle.vvp")
else
  run=("$work/obj/idle_tb")
fi
"${run[@]}" "${plusargs[@]}" "$@" 2>&1 | tee "${prefix}sim.log" | grep --line-buffered "^idle"
echo "idle_edges: simulated in $(($(date +%s) - start)) s"
grep -q "^idle: DONE" "${prefix}sim.log" || {
  grep "^idle: FAIL\|^idle_edges: FAIL" "${prefix}sim.log" || echo "idle_edges: FAIL the simulation stopped without a result"
  exit 1
}

# Judge
python3 "$script" judge --structure "$work/structure.json" --counts "${prefix}counts.txt" \
  --report "${prefix}report.txt" --flop-limit "$flop_limit"
