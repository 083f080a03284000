#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")
SRAM_CELL = "fakeram_256x64"
SRAM_FIXED_MW = 1.5   # signoff's figure for each SRAM, on top of the macro's own Liberty power
TOLERANCE_MW = 0.05
FULL_CLOCK = 0.9      # share of the clock's transitions that a clock energy sample must see

# UNITS
# Matched against an instance name, and against the net name that a clock buffer carries.
UNITS = (
    (r"lanes\[(\d+)\]\.u_lane/", "lane {}"),
    (r"u_regfile/copies\[(\d+)\]\.u_copy/", "register file copy {}"),
    (r"u_regfile/", "register file shared"),
    (r"u_banks/", "banks"),
    (r"u_stream/", "stream"),
    (r"u_sequencer/", "sequencer"),
    (r"u_decoder/", "decoder"),
    (r"u_access/", "access"),
    (r"u_reset/", "reset"),
    (r"(?:input|output|hold|wire|load_slew|clone)\d+$|_\d+__\d+$|electrical_repeater_\d+$", "top level"),
    (None, "clock trunk"),
    (r"(?:FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$", "physical cells"),
)
RANKS = {label: rank for rank, (pattern, label) in enumerate(UNITS)}
TRUNK = (RANKS["clock trunk"], "clock trunk")
BANKS = (RANKS["banks"], "banks")

# CLOCK CELLS
# The builder names a buffer after the net that it drives, so a gated tree's buffers name their unit.
# The ungated trees (clk and clk_regs), the load cells and the branch padding name none.
CLOCK_BUFFER = re.compile(r"clkbuf_(?:leaf_|regs_)?(?:\d+_)+(?:_f_)?(.+)$")
TRUNK_NETS = ("clk", "clk_regs")
CLOCK_CELLS = (
    (re.compile(r"clkload\d+$"), "tree buffers", TRUNK),
    (re.compile(r"clock_macro_\d+$"), "tree buffers", BANKS),
    (re.compile(r"clock_pad_\d+$"), "branch padding", TRUNK),
    (re.compile(r"clock_eco_pad_\d+_\d+$"), "branch padding", TRUNK),
)

# KINDS
CLOCK_KINDS = ("tree buffers", "branch padding", "clock gates")
KINDS = CLOCK_KINDS + ("register clock pins", "flops", "logic", "buffers", "macros")
LEAKAGE = ("LVT", "SLVT", "RVT", "macro")
COLUMNS_MW = KINDS + LEAKAGE
VOLTAGES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FLOP = re.compile(r"DFF|SDF")
GROUPS = {
    "clock_power_mw": (CLOCK_KINDS, "clock cells with their leakage"),
    "sequential_power_mw": (("flops",), "flops with their leakage"),
    "combinational_power_mw": (("logic", "buffers"), "logic and buffers with their leakage"),
    "macro_power_mw": (("macros",), "SRAMs with their leakage and fixed power"),
}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unit_of(name):
    for rank, (pattern, label) in enumerate(UNITS):
        match = pattern and re.match(pattern, name)
        if match:
            return rank, label.format(*match.groups())
    return None


def classify(name, cell):
    match = CLOCK_BUFFER.match(name)
    if match:
        if match.group(1) in TRUNK_NETS:
            return TRUNK, "tree buffers"
        unit = unit_of(match.group(1))
        if unit and unit[0] < RANKS["top level"]:
            return unit, "tree buffers"
        return None
    for pattern, kind, unit in CLOCK_CELLS:
        if pattern.match(name):
            return unit, kind

    unit = unit_of(name)
    if unit is None:
        return None
    if cell == SRAM_CELL:
        return unit, "macros"
    if cell.startswith("ICG"):
        return unit, "clock gates"
    if FLOP.match(cell):
        return unit, "flops"
    if cell.startswith(("BUF", "HB")):
        return unit, "buffers"
    return unit, "logic"


def voltage_of(cell):
    if cell == SRAM_CELL:
        return "macro"
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
    return match and VOLTAGES[match.group(1)]


# READERS
def read_instances(path):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = []
    seen = set()
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}:1: header lacks {', '.join(missing)}")
        for fields in reader:
            line = reader.line_num
            if len(fields) != len(header):
                fail(f"{path}:{line}: {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields), line=line)
            for column in COLUMNS[2:]:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    row[column] = math.nan
                if not math.isfinite(row[column]):
                    fail(f"{path}:{line}: {column} is '{fields[header.index(column)]}', not a number")
            if row["instance"] in seen:
                fail(f"{path}:{line}: {row['instance']} is listed twice")
            seen.add(row["instance"])
            rows.append(row)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no figures ({error})")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figures lack {key}")
    return figures


# The file ends with the Tcl that applies the values, which is not read.
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLIER = "foreach {objects setter}"


def read_activity(path):
    if not path.is_file():
        fail(f"{path}: missing")
    densities = {}
    with path.open() as handle:
        for line, text in enumerate(handle, 1):
            if text.startswith(APPLIER):
                break
            match = ACTIVITY.match(text.rstrip("\n"))
            if not match:
                fail(f"{path}:{line}: unparsed line")
            try:
                density = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{line}: not a number")
            densities[re.sub(r"\\(.)", r"\1", match.group(1))] = density
    if "clk" not in densities:
        fail(f"{path}: no line for the clock port clk")
    return densities


def density_of(densities, row, pin, paths):
    name = row["instance"].replace("/", ".") + "." + pin
    if name not in densities:
        fail(f"{paths['activity']}: no line for {name}, of {paths['instances']}:{row['line']}")
    return densities[name]


# TABLES
def milliwatts(value):
    return f"{round(value * 1e3, 2) + 0.0:.2f}"


def table(caption, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, header, rule, *rows, rule]
    lines = [line if line is rule else "  ".join(text.ljust(width) for text, width in zip(line, widths))
             for line in lines]
    return "\n".join([f".. table:: {caption}", ""] + [f"   {line}".rstrip() for line in lines]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and kind, from signoff's report.")
    parser.add_argument("folder", nargs="?", default="build/signoff/jambolan_mcc", type=Path)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    paths = {
        "instances": arguments.folder / "power" / "instances.tsv",
        "report": arguments.folder / "report.json",
        "activity": arguments.folder / "activity" / "activity.tcl",
    }
    instances = read_instances(paths["instances"])
    figures = read_figures(paths["report"])
    densities = read_activity(paths["activity"])
    clock = densities["clk"]

    # RECONCILIATION
    instance_mw = sum(row["total_w"] for row in instances) * 1e3
    srams = sum(row["cell"] == SRAM_CELL for row in instances)
    expected_mw = instance_mw + srams * SRAM_FIXED_MW
    if abs(expected_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{paths['instances']}: the instances sum to {instance_mw:.2f} mW, {expected_mw:.2f} mW with "
             f"{srams} x {SRAM_FIXED_MW} mW for the SRAMs, but {paths['report']} gives power_mw "
             f"{figures['power_mw']:.2f} mW")

    # CLASSIFICATION
    # Repair buffers on the clock port keep a data buffer's name (wire2415 in release 1.2), so a buffer
    # whose input toggles more than once a cycle, which no data net does, is counted as a tree buffer.
    for row in instances:
        placed = classify(row["instance"], row["cell"])
        if placed is None:
            fail(f"{paths['instances']}:{row['line']}: {row['instance']} ({row['cell']}) is in no unit")
        row["unit"], row["kind"] = placed
        if row["kind"] == "buffers" and density_of(densities, row, "A", paths) > clock / 2:
            row["kind"] = "tree buffers"
            if row["unit"][0] >= RANKS["top level"]:
                row["unit"] = TRUNK
        row["voltage"] = voltage_of(row["cell"])
        if row["voltage"] is None:
            fail(f"{paths['instances']}:{row['line']}: {row['cell']} has no threshold voltage in its name")

    # CLOCK PIN ENERGY
    # A flop whose output never toggles spends its internal power on the clock pin, apart from what its
    # D and scan inputs add, so the median over such flops is taken as the energy per clock transition.
    flops = [row for row in instances if row["kind"] == "flops"]
    samples = defaultdict(list)
    for row in flops:
        row["density"] = density_of(densities, row, "CLK", paths)
        if row["switching_w"] == 0 and row["density"] >= FULL_CLOCK * clock:
            samples[row["cell"]].append(row["internal_w"] / row["density"])
    # A cell with no such flop (a lone SLVT flop, say) takes the energy of its twin in the other flavour.
    energy = {}
    borrowed = []
    for cell in sorted({row["cell"] for row in flops}):
        if samples[cell]:
            energy[cell] = statistics.median(samples[cell])
            continue
        twins = [other for other in samples if samples[other] and other != cell
                 and other.rsplit("_", 1)[0] == cell.rsplit("_", 1)[0]]
        if not twins:
            # Else the nearest size of the same flavour (SDFHx1 for SDFHx2, say).
            family = re.match(r"(\w+?)x(\d+)_(.*)$", cell)
            sizes = []
            for other in samples:
                match = re.match(r"(\w+?)x(\d+)_(.*)$", other)
                if samples[other] and family and match and match.group(1) == family.group(1) \
                        and match.group(3) == family.group(3):
                    sizes.append((abs(int(match.group(2)) - int(family.group(2))), other))
            twins = [other for distance, other in sorted(sizes)]
        if not twins:
            fail(f"{paths['instances']}: no {cell} or twin with a quiet output and a free-running clock")
        energy[cell] = statistics.median(samples[twins[0]])
        borrowed.append(f"{cell} from {twins[0]}")

    # SUMS
    power = defaultdict(lambda: defaultdict(float))
    by_kind = defaultdict(float)
    for row in instances:
        sums = power[row["unit"]]
        dynamic = row["internal_w"] + row["switching_w"]
        if row["kind"] == "flops":
            pins = min(energy[row["cell"]] * row["density"], row["internal_w"])
            sums["register clock pins"] += pins
            dynamic -= pins
        sums[row["kind"]] += dynamic
        sums[row["voltage"]] += row["leakage_w"]
        sums["cells"] += 1
        if row["kind"] in CLOCK_KINDS:
            sums["clock cells"] += 1
            sums["clock leakage"] += row["leakage_w"]
        by_kind[row["kind"]] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
    power[BANKS]["macros"] += srams * SRAM_FIXED_MW / 1e3
    by_kind["macros"] += srams * SRAM_FIXED_MW / 1e3
    totals = defaultdict(float)
    for sums in list(power.values()):
        for key, value in sums.items():
            totals[key] += value
    power[(len(UNITS), "total")] = totals
    total = sum(totals[key] for key in COLUMNS_MW)

    # BY UNIT
    rows = []
    for unit, sums in sorted(power.items()):
        parts = [milliwatts(sums[key]) for key in COLUMNS_MW]
        unit_total = sum(sums[key] for key in COLUMNS_MW)
        rows.append((unit[1], str(int(sums["cells"])), *parts, milliwatts(unit_total)))
    caption = (f"Workload power by unit and kind at TT (mW). Columns ahead of leakage are dynamic "
               f"power. Register clock pins are an estimate. For each flop cell, the flops whose output "
               f"never toggles and whose clock pin sees at least {FULL_CLOCK:.0%} of the clock's transitions "
               f"give a median internal energy per clock transition, and each flop is charged that energy "
               f"times its own clock pin density, up to its internal power. The flops column holds the rest. "
               f"Macros include the {SRAM_FIXED_MW} mW that signoff adds for each SRAM.")
    if borrowed:
        caption += f" Energy taken from another flop cell: {', '.join(borrowed)}."
    labels = KINDS + tuple(f"{voltage} leakage" for voltage in LEAKAGE)
    output = [table(caption, ("unit", "cells") + labels + ("total",), rows)]

    # BY KIND
    rows = [(label, milliwatts(totals[key]), f"{totals[key] / total:.1%}")
            for key, label in zip(COLUMNS_MW, labels)]
    rows.append(("total", milliwatts(total), "100.0%"))
    output.append(table("Workload power by kind (mW).", ("kind", "power", "share"), rows))

    # AGAINST SIGNOFF
    ours = {key: sum(by_kind[kind] for kind in kinds) for key, (kinds, note) in GROUPS.items()}
    for key in ("internal", "switching", "leakage"):
        ours[f"{key}_power_mw"] = sum(row[f"{key}_w"] for row in instances)
    ours["power_mw"] = total
    notes = {key: note for key, (kinds, note) in GROUPS.items()}
    notes["power_mw"] = "every instance and the fixed SRAM power"
    rows = []
    for key in FIGURES:
        difference = round(ours[key] * 1e3 - figures[key], 2) + 0.0
        rows.append((key, f"{figures[key]:.2f}", milliwatts(ours[key]), f"{difference:+.2f}",
                     notes.get(key, "instances only")))
    output.append(table("Totals against signoff's figures (mW).",
                        ("figure", "signoff", "breakdown", "difference", "counted"), rows))

    # CLOCK BY UNIT
    rows = []
    for unit, sums in sorted(power.items()):
        if sums["clock cells"] or sums["register clock pins"]:
            network = sum(sums[key] for key in CLOCK_KINDS + ("clock leakage",))
            parts = [milliwatts(sums[key]) for key in CLOCK_KINDS + ("clock leakage",)]
            rows.append((unit[1], str(int(sums["clock cells"])), *parts, milliwatts(network),
                         milliwatts(sums["register clock pins"])))
    header = ("unit", "cells") + CLOCK_KINDS + ("leakage", "network", "register clock pins")
    output.append(table("Clock network by unit (mW), with the estimate of register clock pins beside it.",
                        header, rows))

    text = "\n".join(output)
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
