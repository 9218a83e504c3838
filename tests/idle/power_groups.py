#!/usr/bin/env python3
# Power by unit and group

import argparse
import collections
import gzip
import re
import sys

GROUPS = ("clock network", "registers", "logic", "macro clock pins", "macro access", "macro clock and access",
          "leakage")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def clock_pin_energy(paths):
    """Energy of one rising edge at each clock pin of each macro, in joules, from its Liberty view."""
    energy = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        if not cell:
            fail(f"{path} holds no cell")

        # Each pin runs to the next pin or bus group.
        starts = [m for m in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        pins = {}
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            if match.group(1) == "pin" and re.search(r"\bclock\s*:\s*true", body):
                rise = re.search(r"rise_power.*?values\s*\(\s*\"([^\"]+)\"", body, re.S)
                fall = re.search(r"fall_power.*?values\s*\(\s*\"([^\"]+)\"", body, re.S)
                if not rise or not fall:
                    fail(f"clock pin {match.group(2)} of {cell.group(1)} has no internal power")

                # Take the mean of a rising and a falling edge, as OpenSTA does, in the kit's pJ.
                edge = (float(rise.group(1).split(",")[0]) + float(fall.group(1).split(",")[0])) / 2
                pins[match.group(2)] = edge * 1e-12
        if not pins:
            fail(f"{cell.group(1)} in {path} has no clock pin")
        energy[cell.group(1)] = pins
    return energy


def cell_areas(paths):
    """Area of every cell in the given Liberty views, in um2."""
    areas = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        fail("the cell Liberty views give no area")
    return areas


def clock_part(instance, cell):
    """Part of the clock network that a clock cell belongs to, from its master and its name."""
    local = instance.rpartition("/")[2]
    if cell.startswith("ICG"):
        return "clock gates"
    if re.search(r"_delay\d+$", local):
        return "delay buffers"
    if re.search(r"_buffer$", local):
        return "macro and partition pin buffers"
    return "tree buffers and inverters"


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups.setdefault(fields[2], fields[1])
    if not groups:
        fail(f"{path} lists no group")
    return groups


def unit_of(name, group):
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if group == "clock":
        return "clock tree"
    if group == "sequential":
        return re.sub(r"(\[\d+\])*\$_.*$", "", name)
    return "other cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True,
                        help="instance, cell, internal, switching, leakage, total [, group, clock_pins]")
    parser.add_argument("--groups", help="GROUP lines naming the clock and sequential instances")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--macro-clock-period", type=float,
                        help="period of the macro clocks when the table gives no clock pin activity, in seconds; "
                             "without it and without that activity, a macro's internal and switching power stay "
                             "one group, since a gated clock pin takes fewer edges than its clock")
    parser.add_argument("--level", default="top", help="name of the level whose cells have no prefix")
    parser.add_argument("--units", type=int, default=40)
    parser.add_argument("--fold", action="store_true", help="add up units that differ only in their number")
    parser.add_argument("--cell-liberty", nargs="*", default=[],
                        help="cell Liberty views, for the clock network by part with its area")
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups) if arguments.groups else {}
    energy = clock_pin_energy(arguments.macro_liberty) if arguments.macro_liberty else {}
    totals = collections.defaultdict(collections.Counter)
    units = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    macros = []
    parts = collections.defaultdict(collections.Counter)
    rows = 0
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        columns = {name: index for index, name in enumerate(header)}
        for name in ("instance", "cell", "internal_w", "switching_w", "leakage_w"):
            if name not in columns:
                fail(f"{arguments.instances} has no column {name}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            instance = fields[columns["instance"]]
            cell = fields[columns["cell"]]
            internal, switching, leakage = (float(fields[columns[c]]) for c in ("internal_w", "switching_w", "leakage_w"))
            group = fields[columns["group"]] if "group" in columns else groups.get(instance, "combinational")
            level, _, local = instance.rpartition("/")
            level = level or arguments.level
            rows += 1

            # sort the instance into its groups
            shares = collections.Counter()
            if cell in MACROS:
                if cell not in energy:
                    fail(f"no clock pin energy for {cell}; give its Liberty view")
                if "clock_pins" in columns:
                    densities = dict(item.split("=") for item in fields[columns["clock_pins"]].split(","))
                elif arguments.macro_clock_period:
                    densities = {pin: 2 / arguments.macro_clock_period for pin in energy[cell]}
                else:
                    shares["macro clock and access"] = internal + switching
                    shares["leakage"] = leakage
                    totals[level].update(shares)
                    unit = unit_of(local, group)
                    if arguments.fold:
                        unit = re.sub(r"\d+$", "*", unit)
                    units[level][unit].update(shares)
                    macros.append((instance, cell, None, internal + switching, leakage, "no pin activity"))
                    continue
                if set(densities) != set(energy[cell]):
                    fail(f"{instance} has the clock pins {sorted(densities)}, its Liberty view {sorted(energy[cell])}")
                pin_power = {pin: energy[cell][pin] * float(density) for pin, density in densities.items()}
                clock = sum(pin_power.values())
                if clock > internal * 1.001:
                    fail(f"{instance} draws less internal power than its clock pins alone")
                clock = min(clock, internal)
                shares["macro clock pins"] = clock
                shares["macro access"] = internal - clock + switching
                pins = " ".join(f"{pin} {value * 1e3:.4f}" for pin, value in sorted(pin_power.items()))
                macros.append((instance, cell, clock, internal - clock + switching, leakage, pins))
            elif group == "clock":
                shares["clock network"] = internal + switching
                part = parts[(level, clock_part(instance, cell))]
                part["count"] += 1
                part["power"] += internal + switching + leakage
                part[cell] += 1
            elif group == "sequential":
                shares["registers"] = internal + switching
            else:
                shares["logic"] = internal + switching
            shares["leakage"] = leakage
            totals[level].update(shares)
            unit = unit_of(local, group)
            if arguments.fold:
                unit = re.sub(r"\d+$", "*", unit)
            units[level][unit].update(shares)
    if rows == 0:
        fail(f"{arguments.instances} holds no instance")

    # print the groups of each level
    levels = sorted(totals, key=lambda name: (name != arguments.level, name))
    print(f"power_groups: {rows} instances, {sum(sum(t.values()) for t in totals.values()) * 1e3:.3f} mW")
    print()
    print(f"{'group, mW':24} " + " ".join(f"{level:>10}" for level in levels) + f" {'all':>10}")
    for group in GROUPS:
        if any(group in totals[level] for level in levels):
            values = [totals[level][group] for level in levels]
            print(f"{group:24} " + " ".join(f"{v * 1e3:10.3f}" for v in values) + f" {sum(values) * 1e3:10.3f}")
    values = [sum(totals[level].values()) for level in levels]
    print(f"{'total':24} " + " ".join(f"{v * 1e3:10.3f}" for v in values) + f" {sum(values) * 1e3:10.3f}")

    # print the units of the level and of its first partition
    short = ("clock", "regs", "logic", "mac clk", "mac acc", "mac all", "leak")
    for level in levels[:2]:
        print()
        print(f"{'unit of ' + level:28} " + " ".join(f"{s:>8}" for s in short) + f" {'total':>8}")
        ranked = sorted(units[level].items(), key=lambda item: -sum(item[1].values()))
        for unit, shares in ranked[:arguments.units]:
            print(f"{unit:28} " + " ".join(f"{shares[g] * 1e3:8.3f}" for g in GROUPS)
                  + f" {sum(shares.values()) * 1e3:8.3f}")
        rest = collections.Counter()
        for _, shares in ranked[arguments.units:]:
            rest.update(shares)
        if rest:
            print(f"{f'{len(ranked) - arguments.units} more':28} "
                  + " ".join(f"{rest[g] * 1e3:8.3f}" for g in GROUPS) + f" {sum(rest.values()) * 1e3:8.3f}")

    # print the clock network by part
    if arguments.cell_liberty:
        areas = cell_areas(arguments.cell_liberty)
        print()
        print(f"{'clock network by part':36} {'level':10} {'cells':>7} {'area um2':>9} {'mW':>8}")
        for (level, part), counts in sorted(parts.items(), key=lambda item: (item[0][0] != arguments.level, item[0])):
            missing = [cell for cell in counts if cell not in ("count", "power") and cell not in areas]
            if missing:
                fail(f"no area for {missing[:3]} in the cell Liberty views")
            area = sum(areas[cell] * number for cell, number in counts.items() if cell not in ("count", "power"))
            print(f"{part:36} {level:10} {counts['count']:7d} {area:9.1f} {counts['power'] * 1e3:8.3f}")

    # print the macros
    if macros:
        print()
        print(f"{'macro, mW':18} {'cell':20} {'clock pins':>10} {'access':>8} {'leakage':>8}  each clock pin")
        for instance, cell, clock, access, leakage, pins in sorted(macros):
            clock_text = "-" if clock is None else f"{clock * 1e3:.4f}"
            print(f"{instance:18} {cell:20} {clock_text:>10} {access * 1e3:8.4f} {leakage * 1e3:8.4f}  {pins}")


if __name__ == "__main__":
    main()
