#!/bin/bash
# Cells per unit, hierarchical synthesis
set -euo pipefail

out_dir=${UNITS_DIR:-build/units}
build_dir=${BUILD_DIR:-build}
threads=${THREADS:-2}
levels="dpdc_chan dpdc_top"
report=$out_dir/synth_units.txt

fail() {
  echo "synth_units: FAILED: $*" >&2
  exit 1
}

# Check the inputs
for name in FLOW_HOME VT_LIST SYNTH_DONT_USE; do
  [ -n "${!name:-}" ] || fail "$name is not set; run make synth-units, which takes it from flow/common/platform.mk"
done
for tool in make yosys python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$FLOW_HOME/Makefile" flow/common/platform.mk; do
  [ -f "$file" ] || fail "input $file is missing"
done
for level in $levels; do
  for file in flow/$level/config.mk "$build_dir/$level/1_synth.v"; do
    [ -f "$file" ] || fail "input $file is missing (the flat netlist comes from make synth-$level)"
  done
done
mkdir -p "$out_dir"

for level in $levels; do
  work=$out_dir/orfs/$level
  results=$work/results/asap7/$level/base
  log=$out_dir/$level.log

  # Synthesize with every module kept
  # The settings are those of the level's own synthesis rule. dpdc_top's config.mk overrides
  # DONT_USE_CELLS, as it does there. An empty SYNTH_MINIMUM_KEEP_SIZE keeps the small modules too.
  orfs_args=(--no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk
    WORK_HOME="$work" NUM_CORES="$threads" DONT_USE_CELLS="$SYNTH_DONT_USE" ASAP7_USE_VT="$VT_LIST"
    YOSYS_FLAGS= SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=)
  echo "synth_units: $level hierarchical synthesis in ORFS, log $log"
  rm -rf "$work"
  make "${orfs_args[@]}" "$results/1_2_yosys.v" >"$log" 2>&1 \
    || { tail -20 "$log"; fail "ORFS synthesis of $level"; }
  [ -s "$results/1_2_yosys.v" ] || fail "ORFS wrote no $results/1_2_yosys.v"

  # Record the libraries and the don't-use list that ORFS read
  make "${orfs_args[@]}" print-LIB_FILES print-DONT_USE_CELLS >"$out_dir/$level.settings" \
    || fail "ORFS settings of $level"
  libs=$(sed -n 's/^LIB_FILES: //p' "$out_dir/$level.settings")
  [ -n "$libs" ] || fail "ORFS gave no LIB_FILES for $level"
  liberty_args=$(for lib in $libs; do printf -- '-liberty %s ' "$lib"; done)

  # Count the cells of both netlists
  for netlist in hierarchical flat; do
    if [ $netlist = hierarchical ]; then
      verilog=$results/1_2_yosys.v
    else
      verilog=$build_dir/$level/1_synth.v
    fi
    echo "synth_units: $level $netlist netlist $verilog"
    yosys -q -p "read_liberty -lib $libs; read_verilog $verilog; hierarchy -top $level;
      tee -q -o $out_dir/$level.$netlist.stat stat -json $liberty_args" >"$out_dir/$level.$netlist.log" 2>&1 \
      || { tail -20 "$out_dir/$level.$netlist.log"; fail "yosys stat of $verilog"; }
  done
done

# Write the table of units
echo "synth_units: writing $report"
python3 - "$out_dir" "$build_dir" "$levels" "$VT_LIST" >"$report.tmp" <<'EOF' || fail "table of units"
import gzip
import json
import re
import sys

out_dir, build_dir, levels, vt_list = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4]
flop_pattern = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
columns = ("cells", "flops", "flat_flops", "inverters", "buffers", "logic", "area", "macros", "macro_area")


def read_stat(path):
    # yosys prints its Liberty messages into the same file, ahead of the JSON
    text = open(path).read()
    start = text.find("\n{")
    if not text.startswith("{") and start < 0:
        sys.exit(f"no JSON in {path}")
    stat = json.loads(text if text.startswith("{") else text[start + 1:])
    return {name.lstrip("\\"): module for name, module in stat["modules"].items()}, stat["design"]


def read_areas(libs):
    areas = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = None
        with opener(lib, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def flat_flop_units(path):
    units = {}
    pattern = re.compile(r"\s+(\S+)\s+\\?(\S+)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and flop_pattern.match(match.group(1)) and "_ASAP7_" in match.group(1):
                name = match.group(2)
                unit = name.split(".")[0] if "." in name else ""
                units[unit] = units.get(unit, 0) + 1
    return units


def count(modules, areas, name):
    total = dict.fromkeys(columns, 0)
    for cell_type, number in modules[name]["num_cells_by_type"].items():
        if cell_type in modules:
            below = count(modules, areas, cell_type)
            for column in columns:
                total[column] += number * below[column]
        elif "_ASAP7_" in cell_type:
            if cell_type not in areas:
                sys.exit(f"standard cell {cell_type} has no area in the Liberty files")
            total["cells"] += number
            total["area"] += number * areas[cell_type]
            if flop_pattern.match(cell_type):
                total["flops"] += number
            if cell_type.startswith("INV"):
                total["inverters"] += number
            if cell_type.startswith("BUF"):
                total["buffers"] += number
            if not cell_type.startswith(("BUF", "TIE")):
                total["logic"] += number
        else:
            total["macros"] += number
            total["macro_area"] += number * areas.get(cell_type, 0.0)
    return total


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def row(label, module, values):
    return (f"{label:<40} {module:<18} {values['cells']:>7} {values['flops']:>6} {values['flat_flops']:>6} "
            f"{values['inverters']:>6} {values['buffers']:>6} {values['logic']:>7} {values['area']:>9.1f} "
            f"{values['macros']:>3}")


lines = [
    "Written by scripts/synth_units.sh (make synth-units): cells per unit with the hierarchy kept",
    "",
    "Each level is synthesized by ORFS from its own config.mk with SYNTH_HIERARCHICAL=1 and every module",
    f"kept, with the Vt list {vt_list} and the don't-use list below. Cells and area are standard cells.",
    "Logic leaves out buffers and tie cells, as sign-off's size check does. Flat flops are the flops of",
    "the flat netlist whose names begin with the unit's instance name. Macros are SRAM macros and",
    "partition black boxes.",
]
header = (f"{'unit':<40} {'module':<18} {'cells':>7} {'flops':>6} {'flat':>6} {'inv':>6} {'buf':>6} "
          f"{'logic':>7} {'area um2':>9} {'mac':>3}")

for level in levels:
    settings = dict(line.split(": ", 1) for line in open(f"{out_dir}/{level}.settings").read().splitlines()
                    if ": " in line)
    libs = settings["LIB_FILES"].split()
    areas = read_areas(libs)
    modules, design = read_stat(f"{out_dir}/{level}.hierarchical.stat")
    flat_modules, flat_design = read_stat(f"{out_dir}/{level}.flat.stat")
    flat_netlist = f"{build_dir}/{level}/1_synth.v"
    flat_flops = flat_flop_units(flat_netlist)
    if level not in modules or level not in flat_modules:
        sys.exit(f"{level} is not a module of both netlists")

    units = []
    own = dict.fromkeys(columns, 0)
    for cell_type, number in modules[level]["num_cells_by_type"].items():
        if cell_type in modules:
            module, _, path = cell_type.partition("$")
            instance = path[len(level) + 1:] if path.startswith(level + ".") else cell_type
            values = count(modules, areas, cell_type)
            values = {column: number * value for column, value in values.items()}
            values["flat_flops"] = flat_flops.get(instance, 0)
            units.append((instance, module, values))
        else:
            values = count({"own": {"num_cells_by_type": {cell_type: number}}}, areas, "own")
            for column in columns:
                own[column] += values[column]
    own["flat_flops"] = flat_flops.get("", 0)
    unknown = set(flat_flops) - {instance for instance, _, _ in units} - {""}
    if unknown:
        sys.exit(f"flops of the flat netlist belong to no unit of {level}: {sorted(unknown)}")
    if not units:
        sys.exit(f"{level} has no units")

    total = count(modules, areas, level)
    total["flat_flops"] = sum(flat_flops.values())
    flat = count(flat_modules, areas, level)
    flat["flat_flops"] = flat["flops"]

    # Check the sums against yosys's own totals
    for name, values, stat in (("hierarchical", total, design), ("flat", flat, flat_design)):
        if values["cells"] + values["macros"] != stat["num_cells"]:
            sys.exit(f"{level} {name}: {values['cells'] + values['macros']} cells summed, yosys counts "
                     f"{stat['num_cells']}")
        if abs(values["area"] + values["macro_area"] - stat["area"]) > 0.01:
            sys.exit(f"{level} {name}: {values['area'] + values['macro_area']:.3f} um2 summed, yosys gives "
                     f"{stat['area']:.3f}")
    if total["flat_flops"] != flat["flops"]:
        sys.exit(f"{level}: {total['flat_flops']} flat flops named, {flat['flops']} counted")

    lines += ["", f"{level}, don't-use list {settings['DONT_USE_CELLS'].strip()}", "", header]
    for instance, module, values in sorted(units, key=lambda unit: (-unit[2]["cells"], natural(unit[0]))):
        lines.append(row(instance, module, values))
    lines.append(row(f"{level}, own cells", "", own))
    lines.append(row("total, hierarchy kept", "", total))
    lines.append(row(f"total, flat {flat_netlist}", "", flat))
    difference = {column: total[column] - flat[column] for column in columns}
    lines.append(row("hierarchy kept less flat", "", difference))

print("\n".join(lines))
EOF
mv "$report.tmp" "$report"
grep -E "^total|less flat" "$report" | sed 's/^/synth_units: /'
echo "synth_units: wrote $report"
