#!/usr/bin/env python3
"""Tables of the integration notes, read from the hand-off views.

Reads the block's LEF abstract and its slow and fast Liberty models, late and early, and prints, as
reStructuredText, the pin table (edge, layer, first and last pin centre of each group), the clock
insertion and the per-group setup, hold and clock-to-output figures. The clock-to-output of a group runs
from the earliest value of the early model to the latest of the late one, each read at the SDC's load
plus the pin's own capacitance in the model, as OpenSTA reads it. doc/integration.rst carries its output.

    tools/view_tables.py build/flow/views

A model without the arcs that a group needs, or a pin that no edge holds, stops the script.
"""
import re
import sys
from pathlib import Path

NORTH_LOAD = 10.0  # fF, the SDC's load on the north pins and the scan outputs
SOUTH_LOAD = 15.0  # fF, on the south pins
SOUTH = ("pld_", "swp_", "prd_")


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if not layer or not rect:
            sys.exit(f"{path}: pin {name} has no layer or rectangle")
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        if y1 >= height - 1e-3:
            edge = "north"
        elif y0 <= 1e-3:
            edge = "south"
        elif x0 <= 1e-3:
            edge = "west"
        elif x1 >= width - 1e-3:
            edge = "east"
        else:
            sys.exit(f"{path}: pin {name} is not at the outline")
        pins[name] = (edge, layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return pins


def blocks(text, keyword):
    """Yield (name, body) for each keyword("name") { ... } group, braces balanced."""
    for match in re.finditer(keyword + r'\s*\("([^"]+)"\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1), text[match.end():position - 1]


def numbers(values):
    return [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]


def at_load(table, load):
    index = re.search(r'index_1\("([^"]+)"\)', table)
    values = numbers(re.search(r'values\("([^)]*)"\)', table).group(1))
    if not index:
        return values[0]
    loads = numbers(index.group(1))
    for i in range(len(loads) - 1):
        if loads[i] <= load <= loads[i + 1]:
            share = (load - loads[i]) / (loads[i + 1] - loads[i])
            return values[i] + share * (values[i + 1] - values[i])
    sys.exit(f"load {load} fF outside the table {loads}")


def read_lib(path):
    text = Path(path).read_text()
    cells = list(blocks(text, "cell"))
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, not one")
    cell = cells[0][1]
    arcs = {}
    for name, body in blocks(cell, "pin"):
        pin = {"capacitance": float(re.search(r"capacitance : ([\d.]+)", body).group(1))}
        for _, timing in [("", t) for t in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S)]:
            kind = re.search(r"timing_type : (\w+)", timing).group(1)
            tables = {key: table for key, table in re.findall(
                r"(\w+)\((?:\w+)\)\s*\{(.*?)\}", timing, re.S)}
            pin[kind] = tables
        arcs[name] = pin
    return arcs


def worst(pin, kind, keys):
    tables = pin.get(kind)
    if tables is None:
        return None
    return max(numbers(re.search(r'values\("([^)]*)"\)', tables[key]).group(1))[0] for key in keys)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    views = Path(sys.argv[1])
    pins = read_lef(views / "jambolan_mcc.lef")
    models = {corner: read_lib(views / f"jambolan_mcc_{corner}.lib") for corner in ("slow", "fast")}
    early_models = {corner: read_lib(views / f"jambolan_mcc_{corner}_early.lib") for corner in ("slow", "fast")}

    groups = {}
    for name, (edge, layer, x, y) in pins.items():
        groups.setdefault(group_of(name), []).append((index_of(name), name, edge, layer, x, y))

    print("==========  =====  =====  ======================  ===============================")
    print("pins        edge   layer  first pin (um)          last pin (um)")
    print("==========  =====  =====  ======================  ===============================")
    order = sorted(groups, key=lambda g: ({"north": 0, "south": 1, "west": 2, "east": 3}[groups[g][0][2]],
                                          min(p[4] if p[2] != "west" else p[5] for p in groups[g])))
    for group in order:
        members = sorted(groups[group], key=lambda p: -1 if p[0] is None else p[0])
        edge, layer = members[0][2], members[0][3]
        axis = "y" if edge in ("west", "east") else "x"
        where = [(p[5] if axis == "y" else p[4]) for p in members]
        if len(members) == 1:
            first, last = f"{axis} = {where[0]:.3f}", ""
        else:
            first = f"[{members[0][0]}] at {axis} = {where[0]:.3f}"
            last = f"[{members[-1][0]}] at {axis} = {where[-1]:.3f}"
        print(f"{group:<10}  {edge:<5}  {layer:<5}  {first:<22}  {last}")
    print("==========  =====  =====  ======================  ===============================")
    print()

    print("===========================  ====================  ====================")
    print("insertion, rising edge       SS                    FF")
    print("===========================  ====================  ====================")
    rows = {"earliest register": "min_clock_tree_path", "latest register": "max_clock_tree_path"}
    for label, kind in rows.items():
        cells = []
        for corner in ("slow", "fast"):
            value = worst(models[corner]["clk"], kind, ["cell_rise"])
            if value is None:
                sys.exit(f"{corner} model: clk has no {kind} arc")
            cells.append(f"{value:.1f} ps")
        print(f"{label:<27}  {cells[0]:<20}  {cells[1]}")
    caps = [f'{models[c]["clk"]["capacitance"]:.1f} fF' for c in ("slow", "fast")]
    print(f"{'clk pin capacitance':<27}  {caps[0]:<20}  {caps[1]}")
    print("===========================  ====================  ====================")
    print()

    print("======================  =============================  =============================")
    print("pins                    SS: setup, hold, clk to out    FF: setup, hold, clk to out")
    print("======================  =============================  =============================")
    for group in order:
        if group == "clk":
            continue
        names = [p[1] for p in groups[group]]
        cells = []
        for corner in ("slow", "fast"):
            model = models[corner]
            missing = [n for n in names if n not in model]
            if missing:
                sys.exit(f"{corner} model: no pin {missing[0]}")
            setups = [worst(model[n], "setup_rising", ["rise_constraint", "fall_constraint"]) for n in names]
            holds = [worst(model[n], "hold_rising", ["rise_constraint", "fall_constraint"]) for n in names]
            load = SOUTH_LOAD if group.startswith(SOUTH) else NORTH_LOAD
            lates, earlies = [], []
            for n in names:
                tables = model[n].get("rising_edge")
                if not tables:
                    continue
                early_pin = early_models[corner].get(n, {})
                early_tables = early_pin.get("rising_edge")
                if not early_tables:
                    sys.exit(f"{corner} early model: {n} has no clock-to-output arc")
                late_load = load + model[n]["capacitance"]
                early_load = load + early_pin["capacitance"]
                lates.append(max(at_load(tables["cell_rise"], late_load), at_load(tables["cell_fall"], late_load)))
                earlies.append(min(at_load(early_tables["cell_rise"], early_load),
                                   at_load(early_tables["cell_fall"], early_load)))
            if lates:
                cells.append(f"{min(earlies):.0f} to {max(lates):.0f}")
            elif all(v is not None for v in setups + holds):
                cells.append(f"{max(setups):.0f}, {max(holds):.0f}")
            elif all(v is not None for v in setups):
                cells.append(f"setup {max(setups):.0f}")
            else:
                sys.exit(f"{corner} model: {group} has neither input nor output arcs")
        print(f"{group:<22}  {cells[0]:<29}  {cells[1]}")
    print("======================  =============================  =============================")


if __name__ == "__main__":
    main()
