# Hand-off pin tables and manifest

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
ROW_TEXT = 88
ROW_GAP_UM = 2.0


class HandoffError(Exception):
    pass


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_text(base, bits):
    # bits in the order given, runs of neighbours as first:last
    if not bits or bits[0] is None:
        return base
    parts = []
    start = previous = bits[0]
    step = None
    for bit in bits[1:] + [None]:
        if bit is not None and abs(bit - previous) == 1 and step in (None, bit - previous):
            step = bit - previous
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        start = previous = bit
        step = None
    return f"{base}[{','.join(parts)}]"


def compress(names):
    # one entry a port or bus, its bits from the highest down
    buses = defaultdict(list)
    for name in names:
        base, bit = split_bit(name)
        buses[base].append(bit)
    return [bus_text(base, sorted(set(buses[base]), reverse=True) if None not in buses[base] else [None])
            for base in sorted(buses)]


def read_pins(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"pin order missing or empty: {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise HandoffError(f"no pins in {path}")
    return rows


def read_facts(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"constraint facts missing or empty: {path}")
    facts = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            fact = {"command": fields[0], "object": fields[1]}
            for field in fields[2:]:
                key, _, value = field.partition("=")
                fact[key] = value
            facts.append(fact)
    return facts


def read_reach(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"register clocks missing or empty: {path}")
    reach = {}
    with open(path) as stream:
        for line in stream:
            port, _, clocks = line.rstrip("\n").split("\t")
            reach[port] = [] if clocks == "-" else clocks.split(",")
    return reach


def lef_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise HandoffError(f"no SIZE in {path}")


def liberty_arcs(path):
    # timing types on each pin of the model cell
    arcs = defaultdict(set)
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                arcs[pin]
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and pin:
                arcs[pin].add(match.group(1))
    if not arcs:
        raise HandoffError(f"no pins in {path}")
    return arcs


def number_text(value):
    return f"{float(value):g}" if value not in ("", None) else ""


class Mode:
    def __init__(self, facts, reach):
        self.reach = reach
        self.clocks = {}
        self.generated = {}
        self.uncertainty = defaultdict(dict)
        self.delays = defaultdict(lambda: defaultdict(lambda: defaultdict(set)))
        self.cases = {}
        self.bounds = {}
        self.hold_free = set()
        self.drivers = set()
        self.loads = set()
        driven = set()
        loaded = set()
        for fact in facts:
            command = fact["command"]
            choice = fact.get("choice", "").split(",")
            if command == "create_clock":
                self.clocks[fact["object"]] = fact
            elif command == "create_generated_clock":
                self.generated[fact["object"]] = fact
            elif command == "set_clock_uncertainty":
                self.uncertainty[fact["object"]][choice[0].lstrip("-")] = number_text(fact["value"])
            elif command in ("set_input_delay", "set_output_delay"):
                direction = "input" if command == "set_input_delay" else "output"
                key = (direction, fact.get("clock", ""), fact.get("reference_pin", ""), fact.get("flags", ""))
                side = "min" if "-min" in choice else "max"
                self.delays[fact["object"]][key][side].add(number_text(fact["value"]))
            elif command == "set_case_analysis":
                self.cases[fact["object"]] = fact["value"]
            elif command == "set_max_delay" and fact.get("to") == "-to *":
                latency = "-ignore_clock_latency" in fact.get("flags", "")
                self.bounds[fact["object"]] = (number_text(fact["value"]), latency)
            elif command == "set_false_path" and "-hold" in choice and fact.get("to") == "-to *":
                self.hold_free.add(fact["object"])
            elif command == "set_driving_cell":
                self.drivers.add((fact.get("lib_cell", ""), fact.get("pin", "")))
                driven.add(fact["object"])
            elif command == "set_load":
                self.loads.add(number_text(fact["value"]))
                loaded.add(fact["object"])
        self.driven = len(driven)
        self.loaded = len(loaded)

    def budget_rows(self, mode):
        # one row for each bus range that shares a budget
        groups = defaultdict(list)
        for port, keys in self.delays.items():
            for key, sides in keys.items():
                direction, clock, reference, flags = key
                minimum = " / ".join(sorted(sides.get("min", set()))) or "-"
                maximum = " / ".join(sorted(sides.get("max", set()))) or "-"
                inside = ",".join(self.reach.get(port, [])) or "-"
                groups[(direction, clock, reference, flags, minimum, maximum, inside)].append(port)
        rows = []
        for (direction, clock, reference, flags, minimum, maximum, inside), ports in groups.items():
            buses = defaultdict(list)
            for port in ports:
                buses[split_bit(port)[0]].append(port)
            for members in buses.values():
                rows.append({"mode": mode, "ports": compress(members)[0], "members": members,
                             "direction": direction, "clock": clock, "reference_pin": reference or "-",
                             "flags": flags or "-", "min_ps": minimum, "max_ps": maximum, "registers_on": inside})
        rows.sort(key=lambda row: (row["direction"], row["clock"], split_bit(row["ports"])[0], row["ports"]))
        return rows

    def unbudgeted(self, pins):
        # what holds each port that has no port delay
        clock_ports = {}
        for name, fact in self.clocks.items():
            for source in fact.get("sources", "").split(","):
                clock_ports[source] = name
        notes = defaultdict(list)
        for pin in pins:
            port = pin["pin"]
            if port in self.delays:
                continue
            if port in clock_ports:
                note = f"clock {clock_ports[port]}"
            elif port in self.cases:
                note = f"held at {self.cases[port]}"
            elif port in self.bounds:
                value, latency = self.bounds[port]
                note = f"at most {value} ps" + (" without clock latency" if latency else "")
                if port in self.hold_free:
                    note += ", no hold check"
            else:
                note = "no constraint"
            notes[(pin["direction"], note)].append(port)
        return notes


def level_data(out, facts_dir, design):
    pins = read_pins(os.path.join(out, f"{design}.pins.tsv"))
    modes = {mode: Mode(read_facts(os.path.join(facts_dir, f"{design}.{mode}.facts.tsv")),
                        read_reach(os.path.join(facts_dir, f"{design}.{mode}.reach.tsv"))) for mode in MODES}
    return pins, modes


def liberty_gaps(out, design, func):
    # ports with a functional budget and no arc in some corner's view
    missing = defaultdict(set)
    for corner in CORNERS:
        path = os.path.join(out, f"{design}_{corner}.lib")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"Liberty view missing or empty: {path}")
        arcs = liberty_arcs(path)
        for port, keys in func.delays.items():
            for direction, clock, _, _ in keys:
                types = arcs.get(port, set())
                if direction == "input":
                    modelled = any(kind.startswith(("setup", "hold")) for kind in types)
                else:
                    modelled = any(kind in ("rising_edge", "falling_edge") for kind in types)
                if not modelled:
                    inside = ",".join(func.reach.get(port, [])) or "-"
                    missing[(direction, clock, inside)].add(port)
    return missing


def gap_reason(inside, generated):
    clocks = [clock for clock in inside.split(",") if clock != "-"]
    if not clocks:
        return "reaches no register"
    if all(clock in generated for clock in clocks):
        return "registers on a clock generated inside"
    return "not explained"



def row_text(segments):
    return ", ".join(bus_text(base, bits) for base, bits in segments)


def edge_rows(pins, side):
    # Pins of one edge in order, with the bits of a bus that stand together
    # in one entry. A row ends at a change of layer or a gap.
    lines = []
    for pin in (pin for pin in pins if pin["side"] == side):
        base, bit = split_bit(pin["pin"])
        position = float(pin["position_um"])
        if lines:
            line = lines[-1]
            segments = [list(segment) for segment in line["segments"]]
            if bit is not None and segments[-1][0] == base and segments[-1][1][0] is not None:
                segments[-1][1] = segments[-1][1] + [bit]
            else:
                segments.append([base, [bit]])
            if (pin["layer"] == line["layer"] and position - line["end"] <= ROW_GAP_UM
                    and len(row_text(segments)) <= ROW_TEXT):
                line.update(segments=segments, end=position, count=line["count"] + 1)
                continue
        lines.append({"segments": [[base, [bit]]], "layer": pin["layer"], "start": position, "end": position,
                      "count": 1})
    for line in lines:
        line["text"] = row_text(line["segments"])
    return lines


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(text):
    return f"``{text}``"


def heading(text, mark):
    return [text, mark * len(text), ""]


def level_section(out, design, run, pins, modes, gaps):
    width, height = lef_size(os.path.join(out, f"{design}.lef"))
    lines = heading(literal(design), "-")
    lines.append(f"The die of {literal(design)} is {width:g} x {height:g} um. Its {len(pins)} signal pins "
                 f"come from the final database of run {literal(run)}.")
    lines.append("")

    lines += heading("Pin order", "~")
    rows = []
    for side in ("north", "east", "south", "west"):
        for line in edge_rows(pins, side):
            rows.append([side, f"{line['start']:.3f}", f"{line['end']:.3f}", line["count"], line["layer"],
                         line["text"]])
    lines += table(["edge", "first um", "last um", "pins", "layer", "pins in order"], rows)
    lines.append("")

    lines += heading("Clocks", "~")
    rows = []
    for mode, data in modes.items():
        references = defaultdict(set)
        for keys in data.delays.values():
            for _, clock, reference, _ in keys:
                references[clock].add(reference or "-")
        for name in sorted(data.clocks) + sorted(data.generated):
            if name in data.clocks:
                fact = data.clocks[name]
                origin = f"port {literal(fact['sources'])}"
                period = number_text(fact["period"])
            else:
                fact = data.generated[name]
                divide = fact.get("divide_by", "")
                origin = f"{literal(fact['source'])} / {divide} at {literal(fact['targets'])}"
                source_period = data.clocks.get(fact["source"], {}).get("period", "")
                period = number_text(float(source_period) * float(divide)) if source_period and divide else "-"
            uncertainty = data.uncertainty.get(name, {})
            rows.append([mode, name, period, origin, uncertainty.get("setup", "-"), uncertainty.get("hold", "-"),
                         ", ".join(literal(pin) for pin in sorted(references.get(name, {"-"})))])
    lines += table(["mode", "clock", "period ps", "origin", "setup ps", "hold ps", "budgets count from"], rows)
    lines.append("")

    lines += heading("Port budgets", "~")
    for mode, data in modes.items():
        inputs = sum(1 for pin in pins if pin["direction"] == "input")
        outputs = sum(1 for pin in pins if pin["direction"] == "output")
        drivers = " or ".join(f"{cell} (pin {pin})" for cell, pin in sorted(data.drivers)) or "no cell"
        loads = " or ".join(f"{load} fF" for load in sorted(data.loads)) or "no load"
        driven = "every input" if data.driven == inputs else f"{data.driven} of {inputs} inputs"
        loaded = "every output" if data.loaded == outputs else f"{data.loaded} of {outputs} outputs"
        lines.append(f"In the {mode} mode {driven} is driven by {drivers}, and {loaded} carries {loads}.")
        lines.append("")
        merged = defaultdict(list)
        for row in data.budget_rows(mode):
            merged[(row["direction"], row["clock"], row["min_ps"], row["max_ps"], row["registers_on"],
                    row["flags"])] += row["members"]
        rows = [[mode, direction, clock, minimum, maximum, inside.replace(",", ", "),
                 ", ".join(literal(port) for port in compress(ports))]
                for (direction, clock, minimum, maximum, inside, _), ports in sorted(merged.items())]
        lines += table(["mode", "direction", "clock", "min ps", "max ps", "registers on", "ports"], rows)
        lines.append("")
        notes = data.unbudgeted(pins)
        if notes:
            rows = [[mode, direction, note, ", ".join(literal(part) for part in compress(ports))]
                    for (direction, note), ports in sorted(notes.items())]
            lines.append(f"Ports without a port delay in the {mode} mode:")
            lines.append("")
            lines += table(["mode", "direction", "constraint", "ports"], rows)
            lines.append("")

    lines += heading("Timing views", "~")
    if not gaps:
        lines.append(f"Each of the Liberty views {literal(design + '_slow.lib')}, {literal(design + '_typical.lib')} "
                     f"and {literal(design + '_fast.lib')} has a check or a clock-to-output arc for every port "
                     "with a functional budget.")
        lines.append("")
    else:
        generated = set(modes["func"].generated)
        reasons = {gap_reason(inside, generated) for _, _, inside in gaps}
        lines.append(f"The Liberty views of {literal(design)} have no check or clock-to-output arc for the ports "
                     "below, although each has a functional budget.")
        if "registers on a clock generated inside" in reasons:
            lines.append(f"The registers behind most of them run on {' and '.join(sorted(generated))}, which are "
                         "generated inside the block, and write_timing_model makes arcs only to clocks that "
                         "enter at a port. You must time these ports from the budgets above and the stand-alone "
                         "SDC, not from the Liberty views.")
        if "reaches no register" in reasons:
            lines.append("A port that reaches no register has no timed path in the functional mode, because it "
                         "is left open or tied inside the block or case analysis holds its path constant.")
        lines.append("")
        rows = [[direction, clock, inside.replace(",", ", "), gap_reason(inside, generated),
                 ", ".join(literal(part) for part in compress(ports))]
                for (direction, clock, inside), ports in sorted(gaps.items())]
        lines += table(["direction", "budget clock", "registers on", "reason", "ports"], rows)
        lines.append("")
    lines += divided_clock_section(modes["func"])
    return lines


def divided_clock_section(func):
    # multicycle paths for the ports whose arcs the views refer to a divided clock's source port
    ports = defaultdict(list)
    for port, keys in func.delays.items():
        budgets = {clock for _, clock, _, _ in keys}
        inside = set(func.reach.get(port, []))
        if len(budgets) == 1 and budgets == inside and inside <= set(func.generated):
            ports[inside.pop()].append(port)
    if not ports:
        return []
    rows = []
    for name in sorted(ports):
        fact = func.generated[name]
        if not fact.get("divide_by"):
            raise HandoffError(f"{name} is generated without -divide_by, so its ports have no multicycle path")
        divide_by = int(float(fact["divide_by"]))
        rows.append([name, literal(fact["source"]), divide_by, divide_by - 1,
                     ", ".join(literal(part) for part in compress(ports[name]))])
    lines = ["The views refer the arcs of a port whose registers run on a divided clock to the rising edge of "
             "the divider's source port, and each arc holds the divider's delay. Such a register takes data "
             "only at the source edges on which the divided clock rises, so you must time these ports with the "
             "multicycle paths below, counted from one of those edges.", ""]
    lines += table(["registers on", "arcs on", "setup multicycle", "hold multicycle", "ports"], rows)
    lines.append("")
    return lines


def reflow(lines):
    # wrap each paragraph of prose, leaving tables, headings and comments as they are
    def prose(line):
        return line and "  " not in line and not line.startswith("..") and set(line) - set("=-~ ")

    result = []
    paragraph = []
    for line in lines + [""]:
        if prose(line):
            paragraph.append(line)
            continue
        if paragraph:
            result += textwrap.wrap(" ".join(paragraph), 79, break_long_words=False, break_on_hyphens=False)
            paragraph = []
        result.append(line)
    return result[:-1]


def write_text(path, text):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path + ".part", "w") as stream:
        stream.write(text)
    os.replace(path + ".part", path)


def pins_command(options):
    levels = [level.split("=", 1) for level in options.level]
    sections = []
    for design, run in levels:
        print(f"handoff_tables: {design} pins and budgets")
        pins, modes = level_data(options.out, options.facts, design)
        rows = []
        for mode, data in modes.items():
            rows += data.budget_rows(mode)
        if not rows:
            raise HandoffError(f"{design} has no port delays")
        budgets = os.path.join(options.out, f"{design}.budgets.tsv")
        fields = ["mode", "ports", "direction", "clock", "reference_pin", "flags", "min_ps", "max_ps", "registers_on"]
        text = "\t".join(fields) + "\n" + "".join("\t".join(row[field] for field in fields) + "\n" for row in rows)
        write_text(budgets, text)
        print(f"handoff_tables: wrote {budgets}, {len(rows)} rows")
        gaps = liberty_gaps(options.out, design, modes["func"])
        for (direction, clock, inside), ports in sorted(gaps.items()):
            reason = gap_reason(inside, set(modes["func"].generated))
            print(f"handoff_tables: {design} Liberty has no arc at {len(ports)} {direction} ports with a {clock} "
                  f"budget, registers on {inside}: {reason}")
            if reason == "not explained":
                raise HandoffError(f"{design}: no Liberty arc for {', '.join(compress(ports))}")
        sections += level_section(options.out, design, run, pins, modes, gaps)

    runs = ", ".join(f"{run} ({design})" for design, run in levels)
    title = "Thetford-DPD pins and port budgets"
    lines = [f".. Generated by flow/scripts/handoff_tables.py through make handoff from runs {runs}. "
             "Edit the script, not this file.", ""]
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "Thetford-DPD is handed to chip integration as two hard blocks: the top ``thetford_dpd``, which the "
        "chip places four times, and the phase partition ``dpd_phase``, of which each top holds eight. This "
        "document gives the order of the pins along every edge of both blocks and the input and output delays "
        "that their constraints allow at each port, which you need to place a copy and to time the nets that "
        "reach it. The hand-off folder holds the same tables with one pin or one port range a row "
        "(``LEVEL.pins.tsv`` and ``LEVEL.budgets.tsv``) and a stand-alone SDC for each mode "
        "(``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``).",
        "",
        "A position is the centre of the pin along its edge in um, from the south-west corner of the die. "
        "The north and south edges are read from west to east, and the east and west edges from south to "
        "north, and each row lists its pins in that order. An entry such as ``a[5,0:3]`` stands for bits 5, 0, "
        "1, 2 and 3 of ``a``, which stand next to each other in that order. Elsewhere a bus is given from its "
        "highest bit down.",
        "",
        "Budgets are in ps. An input delay is the time from the clock edge to the arrival of the data at the "
        "pin, and an output delay is the time that the data needs outside the block before the next capturing "
        "edge (min for hold, max for setup). They count from the clock's mean arrival at the registers of the "
        "block, which is the arrival at the register pin named for each clock (``-reference_pin``), so you "
        "must time the pin against the clock as it arrives there. The column \"registers on\" names the "
        "clocks of the registers inside that the port reaches.",
        "",
    ]
    lines += sections
    text = "\n".join(reflow(lines)).rstrip() + "\n"
    for path in (os.path.join(options.out, "pins.rst"), options.doc):
        write_text(path, text)
        print(f"handoff_tables: wrote {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


NOTES = {
    "gds": "final layout",
    "lef": "abstract, write_abstract_lef -bloat_occupied_layers",
    "liberty": "write_timing_model in a session with this corner alone, no driving cells, no source latency on "
               "port clocks, divided clocks' arcs on their source port",
    "verilog": "final netlist",
    "spef": "one extraction corner (OpenRCX, the ASAP7 rules), for every timing corner",
    "sdc": "stand-alone, write_sdc on the final database and SPEF at all three corners; every constraint of the "
           "source kept, its comments dropped, port delays on -reference_pin registers, so valid after the tree only",
    "pins": "pin order along each edge, from the final database",
    "budgets": "port budgets of both modes, from the stand-alone SDC",
    "rst": "pin order and port budgets of both levels",
}


def manifest_command(options):
    # Take the tree as it stood when the hand-off began, because the
    # tables step rewrites the pin document in the tree.
    facts = {}
    for name in ("commit.txt", "tree_status.txt"):
        path = os.path.join(options.facts, name)
        if not os.path.isfile(path):
            raise HandoffError(f"{name} missing in {options.facts}")
        with open(path) as stream:
            facts[name] = stream.read()
    commit = facts["commit.txt"].strip()
    if not commit:
        raise HandoffError(f"commit.txt in {options.facts} is empty")
    changes = [line for line in facts["tree_status.txt"].splitlines() if line.strip()]
    dirty = "yes" if changes else "no"
    print(f"handoff_tables: commit {commit}, {len(changes)} changed paths in the tree")
    for line in changes:
        print(f"handoff_tables:   {line}")
    runs = dict(level.split("=", 1) for level in options.level)
    fields = ["file", "level", "kind", "corner", "mode", "bytes", "sha256", "run", "commit", "dirty", "source", "note"]
    rows = []
    gaps = {}
    for entry in options.entry:
        name, level, kind, corner, mode, source = entry.split(":", 5)
        path = os.path.join(options.out, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise HandoffError(f"{name} missing or empty in {options.out}")
        note = NOTES[kind]
        if kind == "liberty":
            if level not in gaps:
                _, modes = level_data(options.out, options.facts, level)
                gaps[level] = liberty_gaps(options.out, level, modes["func"])
            for (direction, clock, inside), ports in sorted(gaps[level].items()):
                note += f"; no arc at {len(ports)} {direction} ports with a {clock} budget, registers on {inside}"
        run = runs.get(level, ",".join(runs[design] for design in runs))
        rows.append([name, level, kind, CORNERS.get(corner, corner), mode, str(os.path.getsize(path)), sha256(path),
                     run, commit, dirty, source, note])
    path = os.path.join(options.out, "manifest.tsv")
    write_text(path, "\t".join(fields) + "\n" + "".join("\t".join(row) + "\n" for row in rows))
    print(f"handoff_tables: wrote {path}, {len(rows)} files")


def gds_command(options):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.design]:
        raise HandoffError(f"{options.gds}: top cells {tops}, expected {options.design}")
    box = layout.top_cell().dbbox()
    width, height = lef_size(options.lef)
    # the layout may reach past the die with shapes on the edge, never fall short of it
    if box.width() + 1e-3 < width or box.height() + 1e-3 < height:
        raise HandoffError(f"{options.gds}: {box.width():g} x {box.height():g} um, smaller than the "
                           f"{width:g} x {height:g} um abstract")
    print(f"handoff_tables: {os.path.basename(options.gds)} top cell {tops[0]}, {box.width():g} x "
          f"{box.height():g} um, {layout.cells()} cells")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--out", required=True)
    pins.add_argument("--facts", required=True)
    pins.add_argument("--doc", required=True)
    pins.add_argument("--level", action="append", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--facts", required=True)
    manifest.add_argument("--level", action="append", required=True)
    manifest.add_argument("--entry", action="append", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--design", required=True)
    options = parser.parse_args()
    try:
        {"pins": pins_command, "manifest": manifest_command, "gds": gds_command}[options.command](options)
    except (HandoffError, OSError) as error:
        print(f"handoff_tables: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
