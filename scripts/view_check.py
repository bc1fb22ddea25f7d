#!/usr/bin/env python3
"""Hand-off views against the layout."""

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fpi_lane", "peregrine_fpi")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
COMPARED_CORNERS = ("SS", "FF")
LANE_COUNT = 8
SRAM_CELL = "fakeregfile_128x64"
SRAM_COUNT = 12
FIGURES = (
    ("setup_wns_ps", "setup WNS"),
    ("hold_wns_ps", "hold WNS"),
    ("boundary_setup_ps", "setup across lane boundaries"),
    ("boundary_hold_ps", "hold across lane boundaries"),
)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def note(message):
    print(f"note: {message}", flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
        return None
    return path


def layout_module():
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing (run with $PYTHON_EXE)")
        return None
    return db


# Layer map of the flow's GDS

def layer_map(technology):
    """LEF layer names to (layer, datatype) for pins and for labels, and the outline's layer."""
    text = technology.read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        fail(f"{technology} has no LEF/DEF layer map")
        return {}, {}, None
    entries = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        matched = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if matched:
            entries[matched.group(1)] = (int(matched.group(2)), int(matched.group(3)))
    pins = {name[:-4]: key for name, key in entries.items() if name.endswith(".PIN")}
    labels = {name[:-6]: key for name, key in entries.items() if name.endswith(".LABEL")}
    if not pins or "DIEAREA" not in entries:
        fail(f"{technology} maps no pin layer or no outline layer")
    return pins, labels, entries.get("DIEAREA")


# LEF abstract

def read_lef(path):
    """The macro's name, its size and its pins: {name: [(layer, x0, y0, x1, y1)]} in um."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if section == "obs":
            if keyword == "END":
                section = None
            continue
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            continue
        if pin is None:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = []
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:] == [macro]:
                break
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                fail(f"{path} line {number}: unread statement in the macro: {line}")
            continue
        if section == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    fail(f"{path} line {number}: RECT before LAYER")
                    continue
                pins[pin].append((layer, *(float(word) for word in words[1:5])))
            elif keyword == "END":
                section = None
                layer = None
            else:
                fail(f"{path} line {number}: unread statement in a pin's port: {line}")
            continue
        if keyword == "PORT":
            section = "port"
        elif keyword == "END" and words[1:] == [pin]:
            pin = None
        elif keyword not in ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPARTIALMETALAREA"):
            fail(f"{path} line {number}: unread statement in pin {pin}: {line}")
    if macro is None or size is None:
        fail(f"{path} holds no macro with a size")
    return macro, size, pins


def check_pins(db, lef, gds, technology):
    """Every LEF pin has a pin shape of its layer at the same place in the GDS, with its label."""
    print(f"view_check: pins of {lef.name} against {gds.name}", flush=True)
    pin_layers, label_layers, outline_layer = layer_map(technology)
    macro, size, pins = read_lef(lef)
    if macro is None or not pins:
        fail(f"{lef} lists no pin")
        return
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(macro)
    if cell is None:
        fail(f"{gds} has no cell {macro}")
        return
    scale = round(1 / layout.dbu)

    def box_of(x0, y0, x1, y1):
        return tuple(round(value * scale) for value in (x0, y0, x1, y1))

    # Read the pin shapes, labels and outline of the cell itself
    shapes = Counter()
    texts = {}
    outlines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            if shape.is_text():
                texts.setdefault(key, []).append((shape.text.string, shape.text.x, shape.text.y))
            elif key in pin_layers.values():
                shapes[(key, (box.left, box.bottom, box.right, box.top))] += 1
            elif key == outline_layer:
                outlines.append((box.left, box.bottom, box.right, box.top))

    # Compare the outline
    if outlines != [box_of(0, 0, *size)]:
        fail(f"{macro}: the GDS outline on {outline_layer} is not the LEF size {size[0]} x {size[1]} um")

    # Match every rectangle of every pin
    matched = Counter()
    rect_count = 0
    for name, rects in sorted(pins.items()):
        if not rects:
            fail(f"{macro}: pin {name} has no shape in the LEF")
            continue
        labelled = False
        for layer, *corners in rects:
            rect_count += 1
            if layer not in pin_layers:
                fail(f"{macro}: pin {name} is on {layer}, for which the layer map has no pin layer")
                continue
            key = pin_layers[layer]
            box = box_of(*corners)
            labels = texts.get(label_layers.get(layer), [])
            if shapes[(key, box)] == 0:
                elsewhere = [(x, y) for text, x, y in labels if text == name]
                where = f", its label at {elsewhere[0][0] / scale:.3f} {elsewhere[0][1] / scale:.3f} um" if elsewhere else ""
                fail(f"{macro}: pin {name} on {layer} at {' '.join(map(str, corners))} um has no pin shape "
                     f"on {key[0]}/{key[1]} there{where}")
                continue
            matched[(key, box)] += 1
            for text, x, y in labels:
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    if text == name:
                        labelled = True
                    else:
                        fail(f"{macro}: pin {name} at {corners[0]} {corners[1]} um is labelled {text} in the GDS")
        if not labelled:
            fail(f"{macro}: no GDS label {name} lies on the shapes of pin {name}")

    # Look for pin shapes that the LEF lacks
    extra = [(key, box) for (key, box), count in shapes.items() if count > matched[(key, box)]]
    for key, box in extra[:10]:
        fail(f"{macro}: GDS pin shape on {key[0]}/{key[1]} at {box[0] / scale} {box[1] / scale} um is in no LEF pin")
    if len(extra) > 10:
        fail(f"{macro}: {len(extra) - 10} more GDS pin shapes are in no LEF pin")
    print(f"view_check: {macro}: {len(pins)} LEF pins with {rect_count} rectangles, {sum(matched.values())} "
          f"matched in the GDS, {len(extra)} GDS pin shapes in no LEF pin", flush=True)


# Merged GDS of the top

def cell_content(layout, cell):
    """Distinct shapes by layer, and the child instances, of one cell."""
    shapes = {}
    duplicated = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = [shape.to_s() for shape in cell.shapes(index).each()]
        if items:
            distinct = set(items)
            duplicated = duplicated or len(distinct) < len(items)
            shapes[(info.layer, info.datatype)] = distinct
    children = Counter()
    for instance in cell.each_inst():
        children[(instance.cell.name, str(instance.cplx_trans), instance.size())] += 1
    return shapes, children, duplicated


def check_merged_gds(db, top_gds, lane_gds):
    """The top's GDS holds the lanes as the lane's own GDS draws them, and the SRAM cells."""
    print(f"view_check: lanes and SRAMs in {top_gds.name} against {lane_gds.name}", flush=True)
    top = db.Layout()
    top.read(str(top_gds))
    lane = db.Layout()
    lane.read(str(lane_gds))
    top_cell = top.cell("peregrine_fpi")
    if top_cell is None:
        fail(f"{top_gds} has no cell peregrine_fpi")
        return
    placed = Counter()
    for instance in top_cell.each_inst():
        placed[instance.cell.name] += instance.size()
    if placed["fpi_lane"] != LANE_COUNT:
        fail(f"{top_gds} places {placed['fpi_lane']} fpi_lane cells, not {LANE_COUNT}")
    if placed[SRAM_CELL] != SRAM_COUNT:
        fail(f"{top_gds} places {placed[SRAM_CELL]} {SRAM_CELL} cells, not {SRAM_COUNT}")

    # Compare the lane's tree cell by cell
    lane_top = lane.cell("fpi_lane")
    if lane_top is None:
        fail(f"{lane_gds} has no cell fpi_lane")
        return
    names = [lane.cell(index).name for index in lane_top.called_cells()] + ["fpi_lane"]
    differing = []
    duplicated = []
    for name in names:
        theirs = top.cell(name)
        if theirs is None:
            differing.append(f"{name} (absent)")
            continue
        own_shapes, own_children, _ = cell_content(lane, lane.cell(name))
        top_shapes, top_children, doubled = cell_content(top, theirs)
        if doubled:
            duplicated.append(name)
        if own_shapes != top_shapes or own_children != top_children:
            differing.append(name)
    if differing:
        fail(f"{len(differing)} of the lane's {len(names)} cells differ in {top_gds.name}: {', '.join(differing[:8])}")
    print(f"view_check: {top_gds.name} places {placed['fpi_lane']} fpi_lane and {placed[SRAM_CELL]} {SRAM_CELL}; "
          f"{len(names) - len(differing)} of the lane's {len(names)} cells match its own GDS", flush=True)
    if duplicated:
        note(f"{len(duplicated)} cells of the lane's tree carry some shapes twice in {top_gds.name} "
             f"(for example {duplicated[0]}): the flow reads the lane's GDS into a layout that already "
             f"holds cells of the same names, and KLayout adds their shapes to them")

    # Say what the SRAM cell holds
    sram = top.cell(SRAM_CELL)
    if sram is None:
        fail(f"{top_gds} has no cell {SRAM_CELL}")
    elif sram.is_empty() or sram.bbox().empty():
        note(f"{SRAM_CELL} is an empty cell in {top_gds.name}: the kit has no layout for it")
    else:
        note(f"{SRAM_CELL} holds shapes within {sram.dbbox()} um in {top_gds.name}")


# Timing models

def model_pins(path):
    """Pin name to whether it has a timing group, from a Liberty file written by write_timing_model."""
    text = path.read_text()
    pins = {}
    for name, body in re.findall(r'\n\s*pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pins[name] = "timing()" in body
    return pins


def check_arcs(handoff):
    """Every port that a level times has arcs in its model."""
    print("view_check: arcs of the timing models", flush=True)
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                lib = need(handoff / level / f"{name}.lib")
                ports = need(handoff / "check" / f"{name}.ports")
                if lib is None or ports is None:
                    continue
                pins = model_pins(lib)
                with ports.open(newline="") as handle:
                    rows = list(csv.DictReader(handle, delimiter="\t"))
                kinds = Counter(row["kind"] for row in rows)
                missing = [row["port"] for row in rows if row["port"] not in pins]
                if missing:
                    fail(f"{name}: {len(missing)} ports are not in the model: {', '.join(missing[:8])}")
                bare = [row["port"] for row in rows if row["kind"] == "timed" and not pins.get(row["port"], True)]
                if bare:
                    groups = Counter(re.sub(r"\[\d+\]$", "", port) for port in bare)
                    listed = ", ".join(f"{group} ({count})" for group, count in sorted(groups.items()))
                    fail(f"{name}: {len(bare)} timed ports have no arc in the model: {listed}")
                print(f"view_check: {name}: {len(pins)} pins, ports {dict(sorted(kinds.items()))}, "
                      f"{len(bare)} timed without an arc", flush=True)


# Measured arcs against write_timing_model's own

# Largest difference allowed between an arc that generated_clock_arcs.tcl
# measured and the one that write_timing_model wrote for the same port, in ps
ARC_TOLERANCE_PS = 0.01


def model_arcs(path):
    """Pin name to its timing groups: (related pin, timing type) to {group: (index, values)}."""
    arcs = {}
    pin = None
    group = None
    related = kind = None
    table = None
    for line in path.read_text().splitlines():
        stripped = line.strip()
        found = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if found:
            pin = found.group(1)
            continue
        if stripped.startswith("bus("):
            pin = None
            continue
        if pin is None:
            continue
        if stripped.startswith("timing()"):
            group = {}
            related = kind = None
            continue
        if group is None:
            continue
        found = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if found:
            kind = found.group(1)
            arcs.setdefault(pin, {})[(related, kind)] = group
            continue
        found = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
        if found:
            table = found.group(1)
            group[table] = [None, None]
            continue
        found = re.match(r'(index_1|values)\("([^"]*)"\)', stripped)
        if found and table is not None:
            numbers = [float(value) for value in found.group(2).split(",")]
            group[table][0 if found.group(1) == "index_1" else 1] = numbers
    return arcs


MEASURED_ARCS = {
    "setup_rise": ("setup_rising", "rise_constraint"),
    "setup_fall": ("setup_rising", "fall_constraint"),
    "hold_rise": ("hold_rising", "rise_constraint"),
    "hold_fall": ("hold_rising", "fall_constraint"),
}


def measured_value(arcs, row):
    """The model's own value for a measured row, or None where the model has no such arc.

    An input's row names a setup or hold value (setup_rise ...); an output's
    names a point of a delay or transition table (rising_edge.cell_rise.3).
    """
    port = row["port"]
    if row["arc"] in MEASURED_ARCS:
        kind, group_name = MEASURED_ARCS[row["arc"]]
        position = None
    else:
        parts = row["arc"].split(".")
        if len(parts) != 3 or not parts[2].isdigit():
            raise ValueError(f"unknown arc '{row['arc']}' for {port}")
        kind, group_name, position = parts[0], parts[1], int(parts[2])
    group = arcs.get(port, {}).get((row["related"], kind))
    if group is None or group_name not in group:
        return None
    index, values = group[group_name]
    if position is None:
        if index is not None or not values or len(values) != 1:
            raise ValueError(f"the model's {group_name} of {port} is not a single value")
        return values[0]
    if index is None or values is None or len(index) != len(values) or position >= len(values):
        raise ValueError(f"the model's {group_name} of {port} has no point {position}")
    return values[position]


def check_measured_arcs(handoff):
    """The arcs that the model step measured agree with write_timing_model's on the ports that have both,
    and every arc that it added is in the model."""
    print("view_check: measured arcs against the models' own", flush=True)
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                lib = need(handoff / level / f"{name}.lib")
                table = need(handoff / "check" / f"{name}.arcs")
                ports = need(handoff / "check" / f"{name}.ports")
                if lib is None or table is None or ports is None:
                    continue
                arcs = model_arcs(lib)
                with table.open(newline="") as handle:
                    rows = list(csv.DictReader(handle, delimiter="\t"))
                with ports.open(newline="") as handle:
                    directions = {row["port"]: row["direction"] for row in csv.DictReader(handle, delimiter="\t")
                                  if row["kind"] == "timed"}
                compared = Counter()
                largest = {"input": (0.0, ""), "output": (0.0, "")}
                added = {"input": set(), "output": set()}
                for row in rows:
                    port = row["port"]
                    direction = directions.get(port)
                    if direction not in ("input", "output"):
                        fail(f"{name}: measured port {port} is not a timed port")
                        continue
                    try:
                        value = measured_value(arcs, row)
                    except ValueError as error:
                        fail(f"{name}: {error}")
                        continue
                    if row["role"] == "added":
                        added[direction].add(port)
                        if value is None:
                            fail(f"{name}: the arc {row['arc']} measured for {port} is not in the model")
                        continue
                    if value is None:
                        continue
                    difference = float(row["value_ps"]) - value
                    compared[direction] += 1
                    if abs(difference) > abs(largest[direction][0]):
                        largest[direction] = (difference, f"{port} {row['arc']}")
                for direction in ("input", "output"):
                    if direction in directions.values() and compared[direction] == 0:
                        fail(f"{name}: no measured {direction} arc could be compared with the model's own")
                    difference, where = largest[direction]
                    if abs(difference) > ARC_TOLERANCE_PS:
                        fail(f"{name}: a measured {direction} arc differs from the model's own by "
                             f"{difference:+.2f} ps ({where}), over {ARC_TOLERANCE_PS} ps")
                print(f"view_check: {name}: {compared['input']} measured setup and hold values against the "
                      f"model's own, largest difference {largest['input'][0]:+.3f} ps "
                      f"({largest['input'][1] or 'none'}); {compared['output']} output table points, largest "
                      f"difference {largest['output'][0]:+.3f} ps ({largest['output'][1] or 'none'}); arcs added "
                      f"for {len(added['input'])} inputs and {len(added['output'])} outputs", flush=True)


# Timing of the top on the models against flat timing

def file_digest(path):
    """Digest of a netlist or SPEF, leaving out the SPEF's date line."""
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def flat_inputs(log):
    """Netlists and SPEF that a flat timing session read, from its log."""
    text = log.read_text(errors="replace")
    linked = re.search(r"^flat_timing: linking (\S+) under (\S+)$", text, re.M)
    spef = re.search(r"^flat_timing: reading (\S+) and (\S+) for each lane$", text, re.M)
    if not linked or not spef:
        return None

    # The script runs from the repository's root, so relative names start there
    def resolve(name):
        return Path(name) if os.path.isabs(name) else ROOT / name

    return {"lane netlist": resolve(linked.group(1)), "top netlist": resolve(linked.group(2)),
            "top SPEF": resolve(spef.group(1)), "lane SPEF": resolve(spef.group(2))}


def worst_flat_path(report):
    """Slack, start and end of the worst path in a flat timing report."""
    worst = None
    start = end = None
    if need(report) is None:
        return None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        else:
            matched = re.match(r"\s*(-?[\d.]+)\s+slack \(", line)
            if matched and (worst is None or float(matched.group(1)) < worst[0]):
                worst = (float(matched.group(1)), start, end)
    return worst


def inside_lane(start, end):
    """The lane that holds both ends of a path, or an empty string."""
    lanes = {name.split("/")[0] if re.match(r"u_lane_\d+/", name) else "top" for name in (start, end)}
    return lanes.pop() if len(lanes) == 1 and "top" not in lanes else ""


def read_row(path, columns):
    if need(path) is None:
        return None
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) != 1 or any(rows[0].get(column) in (None, "") for column in columns):
        fail(f"{path} is not one complete line of {', '.join(columns)}")
        return None
    return rows[0]


def check_timing(handoff, flat):
    """Worst setup and hold of the top on the lane models against flat timing of the routed hierarchy."""
    print(f"view_check: top on the lane models against flat timing in {flat}", flush=True)
    columns = [column for column, _ in FIGURES]
    sources = {"lane netlist": handoff / "fpi_lane" / "fpi_lane.v",
               "top netlist": handoff / "peregrine_fpi" / "peregrine_fpi.v",
               "lane SPEF": handoff / "fpi_lane" / "fpi_lane.spef",
               "top SPEF": handoff / "peregrine_fpi" / "peregrine_fpi.spef"}
    digests = {}
    rows = []
    for mode in MODES:
        for corner in COMPARED_CORNERS:
            folder = flat / f"{mode}_{corner}"
            flat_row = read_row(folder / "summary.tsv", ["mode", "corner"] + columns)
            view_row = read_row(handoff / "check" / f"peregrine_fpi_{mode}_{corner}.tsv", columns)
            if flat_row is None or view_row is None:
                continue
            if (flat_row["mode"], flat_row["corner"]) != (mode, corner):
                fail(f"{folder}/summary.tsv is of {flat_row['mode']} {flat_row['corner']}, not {mode} {corner}")
                continue

            # The flat figures must come from the layout that the views were written from
            log = need(folder / "flat_timing.log")
            inputs = flat_inputs(log) if log else None
            if inputs is None:
                fail(f"{folder}/flat_timing.log does not name the netlists and SPEF it read")
                continue
            for what, path in inputs.items():
                if need(sources[what]) is None:
                    continue
                if not path.is_file():
                    fail(f"{mode} {corner}: the flat timing read {path} ({what}), which is gone, so its layout is unknown")
                    continue
                if sources[what] not in digests:
                    digests[sources[what]] = file_digest(sources[what])
                if file_digest(path) != digests[sources[what]]:
                    fail(f"{mode} {corner}: the flat timing read {path} ({what}), which differs from {sources[what]}")

            # Say where the flat worst path lies when a lane holds it whole
            reports = {"setup_wns_ps": "setup_paths.rpt", "hold_wns_ps": "hold_paths.rpt"}
            for column, label in FIGURES:
                flat_value = float(flat_row[column])
                view_value = float(view_row[column])
                remark = ""
                if column in reports:
                    worst = worst_flat_path(folder / reports[column])
                    lane = inside_lane(*worst[1:]) if worst and abs(worst[0] - flat_value) < 0.05 else ""
                    if lane:
                        remark = f"flat worst path inside {lane}, which the models leave out"
                rows.append((mode, corner, label, flat_value, view_value, view_value - flat_value, remark))

    # Print the table
    print(f"{'mode':5} {'corner':6} {'figure':30} {'flat ps':>9} {'views ps':>9} {'views - flat':>12}")
    for mode, corner, label, flat_value, view_value, difference, remark in rows:
        print(f"{mode:5} {corner:6} {label:30} {flat_value:9.1f} {view_value:9.1f} {difference:12.1f}  {remark}")
    expected = len(MODES) * len(COMPARED_CORNERS) * len(FIGURES)
    if len(rows) != expected:
        fail(f"{expected - len(rows)} of {expected} figures are missing")
    for _, label in FIGURES:
        chosen = [row for row in rows if row[2] == label]
        if chosen:
            largest = max(chosen, key=lambda row: abs(row[5]))
            print(f"view_check: largest difference in {label}: {largest[5]:+.1f} ps ({largest[0]} {largest[1]})")
        comparable = [row for row in chosen if not row[6]]
        if comparable and len(comparable) < len(chosen):
            largest = max(comparable, key=lambda row: abs(row[5]))
            print(f"view_check: largest difference in {label} where the flat worst path is not inside a lane: "
                  f"{largest[5]:+.1f} ps ({largest[0]} {largest[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff", help="folder that handoff.sh wrote")
    parser.add_argument("--flat", type=Path, default=ROOT / "build" / "flat_timing",
                        help="flat timing reports, one MODE_CORNER folder each (scripts/clock_figures.py --run)")
    parser.add_argument("--checks", default="pins,gds,arcs,timing", help="comma-separated subset to run")
    parser.add_argument("--lane-lef", type=Path, help="lane abstract to check instead of the hand-off copy")
    parser.add_argument("--lane-gds", type=Path, help="lane GDS to check against instead of the hand-off copy")
    parser.add_argument("--top-gds", type=Path, help="top GDS to check instead of the hand-off copy")
    arguments = parser.parse_args()
    handoff = arguments.handoff.resolve()
    checks = set(arguments.checks.split(","))
    unknown = checks - {"pins", "gds", "arcs", "timing"}
    if unknown:
        fail(f"unknown checks {', '.join(sorted(unknown))}")

    lane_lef = arguments.lane_lef or handoff / "fpi_lane" / "fpi_lane.lef"
    lane_gds = arguments.lane_gds or handoff / "fpi_lane" / "fpi_lane.gds"
    top_lef = handoff / "peregrine_fpi" / "peregrine_fpi.lef"
    top_gds = arguments.top_gds or handoff / "peregrine_fpi" / "peregrine_fpi.gds"
    technology = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"

    if checks & {"pins", "gds"}:
        db = layout_module()
        if db is not None and "pins" in checks:
            if need(technology) and need(lane_lef) and need(lane_gds):
                check_pins(db, lane_lef, lane_gds, technology)
            if need(technology) and need(top_lef) and need(top_gds):
                check_pins(db, top_lef, top_gds, technology)
        if db is not None and "gds" in checks and need(top_gds) and need(lane_gds):
            check_merged_gds(db, top_gds, lane_gds)
    if "arcs" in checks:
        check_arcs(handoff)
        check_measured_arcs(handoff)
    if "timing" in checks:
        check_timing(handoff, arguments.flat.resolve())

    if failures:
        print(f"view_check: FAIL ({len(failures)} failures)")
        return 1
    print("view_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
