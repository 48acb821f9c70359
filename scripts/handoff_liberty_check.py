#!/usr/bin/env python3
"""Check of the hand-off's Liberty models against the routed database, port by port.

prepare: from the hand-off's functional constraints of a corner, the constraints of the two
  sides of the check, the list of ports with their clocks and groups, and a wrapper that
  holds the block's model under the block's own port names.
  Both sides keep the clocks, propagated, the case analysis and the loads, and put every port
  delay at 0 against the port's clock with no uncertainty, so that a slack shows the arc
  itself. The clocks are propagated on the model side too: the model's clock-to-output arcs
  hold the block's clock tree, which the timer takes off again for an ideal clock (its
  'macro clock tree delay'). The flat side keeps the derates under which the model was
  written; the model side has none, since the model's arcs carry them already. The driving
  cell is left out on both sides, as it was when the models were written.

compare: the port timing of both sides (scripts/handoff_arcs.tcl) of every corner, as a
  short text report: which arcs were compared in each port group and the largest difference
  per group and per corner, model minus flat. With --pair the model side is a late and early
  pair read with -max and -min, and with --limit the check fails on a larger difference of
  the model as written, or on an arc that one side has alone.

move: a copy of a model with one check arc of one pin moved by a number of ps, every
  entry of its rise and fall tables alike: the deliberately wrong model on which the
  check is seen to fail.
"""
import argparse
import csv
import os
import re
import sys

GROUPS = ("csr_", "residual_", "result_", "pass_", "reg_", "scan_")


def sdc_commands(path):
    """Commands of a written SDC, continuation lines joined."""
    commands = []
    current = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            commands.append(current.strip())
        current = ""
    return commands


def ports_of(netlist):
    """{port: (direction, width or None)} of module bjp in the netlist, in header order."""
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+bjp\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module bjp")
    order = [name.strip().lstrip("\\") for name in module.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            declared[name.strip().lstrip("\\")] = (direction, width.replace(" ", "") if width else None)
    return [(name, *declared[name]) for name in order]


def bits(name, width):
    if not width:
        return [name]
    high, low = map(int, width[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def group_of(port):
    for group in GROUPS:
        if port.startswith(group):
            return group
    return None


def prepare(arguments):
    os.makedirs(arguments.out_dir, exist_ok=True)
    commands = sdc_commands(arguments.sdc)
    clocks = {}
    kept = []
    waived = set()
    loads = []
    for command in commands:
        word = command.split()[0]
        if word == "create_clock":
            name = re.search(r"-name\s+(\S+)", command).group(1)
            source = re.search(r"\[get_ports \{(\S+)\}\]", command).group(1)
            clocks[source] = name
            kept.append(("both", command))
        elif word == "set_timing_derate":
            # The block's own derates on every cell also reach the model's cell on the
            # derated model side; those on the macros' library cells stay inside the block.
            kept.append(("flat", command))
            if "get_lib_cells" not in command:
                kept.append(("model_derated", command))
        elif word in ("set_propagated_clock", "set_case_analysis"):
            kept.append(("both", command))
        elif word == "set_load":
            loads.append(command)
        elif word == "set_false_path" and "-hold" in command.split() and "-to" not in command.split() \
                and "-through" not in command.split() and "get_cells" not in command:
            # hold waived from ports, such as the asynchronous resets
            waived.update(re.findall(r"\[get_ports \{(\S+)\}\]", command))
        elif word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", command).group(1)
            kept.append(("port", (word, clock, port)))

    delays = {}
    for side, item in kept:
        if side == "port":
            word, clock, port = item
            delays.setdefault(port, set()).add(clock)

    ports = ports_of(arguments.netlist)
    rows = []
    for name, direction, width in ports:
        for bit in bits(name, width):
            if bit in clocks or not group_of(bit):
                continue
            if bit not in delays:
                sys.exit(f"{arguments.sdc}: {bit} has no port delay")
            if len(delays[bit]) != 1:
                sys.exit(f"{arguments.sdc}: {bit} has delays against {len(delays[bit])} clocks")
            rows.append((bit, direction, next(iter(delays[bit])), group_of(bit),
                         "hold_waived" if bit in waived else "-"))

    for side in ("flat", "model", "model_derated"):
        with open(os.path.join(arguments.out_dir, f"arcs_{side}.sdc"), "w") as out:
            out.write(f"# {side} side of the Liberty check, from {os.path.basename(arguments.sdc)}\n")
            for where, item in kept:
                if where == "both" or where == side:
                    out.write(item + "\n")
            for command in loads:
                out.write(command + "\n")
            for port, direction, clock, _, _ in rows:
                word = "set_input_delay" if direction == "input" else "set_output_delay"
                out.write(f"{word} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]\n")
    with open(os.path.join(arguments.out_dir, "ports.tsv"), "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")

    # the block's model under its own port names
    lines = [f"// wrapper of the bjp model for the Liberty check, ports as in {os.path.basename(arguments.netlist)}",
             f"module bjp_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  bjp u_bjp ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(os.path.join(arguments.out_dir, "wrapper.v"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(rows)} ports in {len(set(row[3] for row in rows))} groups; wrote {arguments.out_dir}")


def read_side(path):
    """{(port, side, edge): row} of a side's port timing (scripts/handoff_arcs.tcl)."""
    with open(path) as source:
        return {(row["port"], row["side"], row["edge"]): row for row in csv.DictReader(source, delimiter="\t")}


EDGES = {"rise": "rising", "fall": "falling"}


KINDS = (("input", "max", "setup"), ("input", "min", "hold"),
         ("output", "max", "clock-to-output late"), ("output", "min", "clock-to-output early"))


def arc_value(row_flat, row_model, direction):
    """(model minus flat, model's value, flat's value) of one port's arc, in ps."""
    if direction == "input":
        # The model's check at the port is its margin there; the flat check that gives the
        # flat slack is that margin moved by the gap between the slacks.
        value_model = float(row_model["margin"])
        difference = float(row_flat["slack"]) - float(row_model["slack"])
        return difference, value_model, value_model - difference
    value_model = float(row_model["arrival"])
    value_flat = float(row_flat["arrival"])
    return value_model - value_flat, value_model, value_flat


def compare(arguments):
    corners = arguments.corner
    derated_paths = arguments.model_derated or [None] * len(corners)
    if not (len(corners) == len(arguments.flat) == len(arguments.model) == len(derated_paths)):
        sys.exit("give --corner, --flat, --model and any --model-derated once for each corner")
    waived = {}
    with open(arguments.ports) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            waived[fields[0]] = len(fields) > 4 and fields[4] == "hold_waived"
    if arguments.pair:
        lines = [
            "# Liberty models of the hand-off against the routed database, port by port",
            "#",
            "# At each corner the final netlist with bjp_CORNER.spef and that corner's cell libraries",
            "# (flat) and the pair bjp_CORNER_late.lib and bjp_CORNER_early.lib, read with -max and",
            "# -min as one cell in a wrapper (model), are timed alike: the clocks of the functional",
            "# constraints, propagated, scan_en at 0, 4 fF on every port, every port delay at 0",
            "# against the port's clock, no driving cell (as when the models were written) and no",
            "# uncertainty. The flat side has the block's derates (5% early and late, 10% on the",
            "# macros). The model side has none: the pair carries them, and is timed as written.",
            "#",
        ]
    else:
        lines = [
            "# Liberty models of the hand-off against the routed database, port by port",
            "#",
            "# At each corner the final netlist with bjp_CORNER.spef and that corner's cell libraries",
            "# (flat) and bjp_CORNER.lib as one cell in a wrapper (model) are timed alike: the clocks",
            "# of the functional constraints, propagated, scan_en at 0, 4 fF on every port, every port",
            "# delay at 0 against the port's clock, no driving cell (as when the models were written)",
            "# and no uncertainty. The flat side has the block's derates (5% early and late, 10% on the",
            "# macros). The model is timed twice: as written, with no derate, and with the block's 5%",
            "# derates also on the model cell's delays, as a top level with the same derates times it",
            "# (a derate on cell delays reaches delay arcs, not setup and hold checks).",
            "#",
        ]
    lines += [
        "# Arcs compared, at each port's worst path for a rising and for a falling edge of the",
        "# data (a model holds a table for each): setup and hold of every input (the model's",
        "# check value at the port, and the flat check that gives the flat slack) and the latest",
        "# and earliest clock-to-output of every output (arrival at the port from the clock's",
        "# edge at its pin). Differences are model minus flat in ps: positive is pessimistic for",
        "# setup, hold and the late clock-to-output, negative for the early clock-to-output.",
        "# The models are of functional mode: scan_en is held at 0, so it has no arc, and the",
        "# scan outputs, which scan_en gates, have none either; the reserved inputs csr_tag[30]",
        "# and csr_tag[31] reach no register. Not compared: the clocks' minimum_period and",
        "# min_pulse_width arcs, and the clock-tree delay arcs (max_clock_tree_path and",
        "# min_clock_tree_path), which a timer reads only for an ideal clock.",
        "",
    ]
    summary = []
    one_sided = []
    beyond = []
    for corner, flat_path, model_path, derated_path in zip(corners, arguments.flat, arguments.model,
                                                           derated_paths):
        flat = read_side(flat_path)
        sides = {"as written": read_side(model_path)}
        if derated_path:
            sides["derated"] = read_side(derated_path)
        for side in sides.values():
            if set(side) != set(flat):
                sys.exit(f"{corner}: the model and the flat timing list different ports")
        lines.append(f"== {corner}")
        titles = {"as written": "model as written", "derated": "model derated like the block"}
        heading = " ".join(f"{titles[name]:<44}" for name in sides)
        lines.append(f"{'group':<10} {'arc':<22} {'edges':>5} {'compared':>8}   "
                     + (heading.rstrip() if len(sides) == 1 else heading))
        worst = {name: None for name in sides}
        worst_arc = {}
        for group in GROUPS:
            for direction, path_side, arc in KINDS:
                keys = sorted(key for key in flat if key[1] == path_side and flat[key]["group"] == group
                              and flat[key]["direction"] == direction)
                if not keys:
                    continue
                largest = {}
                compared = 0
                notes = []
                neither = []
                for key in keys:
                    present_flat = flat[key]["slack"] != "none"
                    present_model = sides["as written"][key]["slack"] != "none"
                    arc_name = f"{key[0]} {EDGES[key[2]]}"
                    if not present_flat and not present_model:
                        neither.append(arc_name)
                        continue
                    if present_flat != present_model:
                        where = "flat timing" if present_flat else "model"
                        if arc == "hold" and waived.get(key[0]) and present_flat:
                            notes.append(f"{arc_name}: hold in the flat timing only; the constraints waive "
                                         f"hold from it (set_false_path -hold), and the model leaves it out")
                        else:
                            notes.append(f"{arc_name}: only in the {where}")
                            one_sided.append(f"{corner} {arc_name} {arc} only in the {where}")
                        continue
                    compared += 1
                    for name, side in sides.items():
                        item = (*arc_value(flat[key], side[key], direction), arc_name)
                        if name not in largest or abs(item[0]) > abs(largest[name][0]):
                            largest[name] = item
                cells = []
                for name in sides:
                    if name in largest:
                        difference, value_model, value_flat, port = largest[name]
                        cells.append(f"{difference:+8.3f} {port} ({value_model:.3f} / {value_flat:.3f})")
                        if worst[name] is None or abs(difference) > abs(worst[name][0]):
                            worst[name] = (difference, arc, port, value_model, value_flat)
                        if name == "as written" and (arc not in worst_arc
                                                     or abs(difference) > abs(worst_arc[arc][0])):
                            worst_arc[arc] = (difference, arc, port, value_model, value_flat)
                    else:
                        cells.append("-")
                row = " ".join(f"{cell:<44}" for cell in cells)
                lines.append(f"{group:<10} {arc:<22} {len(keys):>5} {compared:>8}   "
                             + (row.rstrip() if len(cells) == 1 else row))
                if neither:
                    notes.append(f"no arc on either side: {', '.join(neither[:8])}"
                                 + (f" and {len(neither) - 8} more" if len(neither) > 8 else ""))
                for note in notes[:4]:
                    lines.append(f"{'':<12}{note}")
                if len(notes) > 4:
                    lines.append(f"{'':<12}and {len(notes) - 4} more")
        lines.append("")
        for name in sides:
            if worst[name]:
                difference, arc, port, value_model, value_flat = worst[name]
                summary.append(f"{corner}, model {name}: largest difference {difference:+.3f} ps, {arc} of {port} "
                               f"(model {value_model:.3f}, flat {value_flat:.3f})")
                if name == "as written" and arguments.limit is not None and abs(difference) > arguments.limit:
                    beyond.append(summary[-1])
        if arguments.pair:
            for _, _, arc in KINDS:
                if arc in worst_arc:
                    difference, _, port, value_model, value_flat = worst_arc[arc]
                    summary.append(f"{corner}, {arc}: {difference:+.3f} ps at {port} "
                                   f"(model {value_model:.3f}, flat {value_flat:.3f})")
    lines.append("== largest difference per corner (model minus flat, ps)")
    lines.extend(summary)
    lines.append("")
    lines.append("Arcs on one side only, beyond the waived holds: " + ("; ".join(one_sided) if one_sided else "none"))
    if arguments.probe:
        with open(arguments.probe) as source:
            lines.append("Probe of the check: " + " ".join(source.read().split()))
    if arguments.limit is not None:
        if beyond or one_sided:
            verdict = (f"FAIL: differences beyond {arguments.limit:g} ps at {len(beyond)} of {len(corners)} corners, "
                       f"{len(one_sided)} arcs on one side only")
        else:
            verdict = f"PASS: every arc of the model as written within {arguments.limit:g} ps of the flat timing"
        lines.append(verdict)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"wrote {arguments.out}")
    if arguments.limit is not None:
        print(verdict)
        if beyond or one_sided:
            sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def move(arguments):
    text = open(arguments.model).read()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        sys.exit(f"{arguments.model}: no pin {arguments.pin}")
    pin_end = group_end(text, pin.end() - 1)
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end]):
        if timing.start() < pin.start():
            continue
        end = group_end(text, timing.end() - 1)
        if re.search(r'\btiming_type\s*:\s*"?%s"?\s*;' % re.escape(arguments.timing_type), text[timing.start():end]):
            arcs.append((timing.start(), end))
    if len(arcs) != 1:
        sys.exit(f"{arguments.model}: {len(arcs)} {arguments.timing_type} arcs on pin {arguments.pin}")
    start, end = arcs[0]
    count = [0]

    def shift(match):
        values = [float(value) for value in match.group(1).split(",")]
        count[0] += len(values)
        return '"' + ",".join(f"{value + arguments.by:.4f}".rstrip("0").rstrip(".") for value in values) + '"'

    def shift_table(match):
        return re.sub(r'"([^"]*)"', shift, match.group(0))

    arc, tables = re.subn(r"\b(rise|fall)_constraint\s*\([^)]*\)\s*\{[^{}]*\}",
                          lambda table: re.sub(r"\bvalues\s*\(.*?\)\s*;", shift_table, table.group(0), flags=re.S),
                          text[start:end])
    if not tables or not count[0]:
        sys.exit(f"{arguments.model}: the {arguments.timing_type} arc of {arguments.pin} has no constraint table")
    header = (f"/* Deliberately wrong copy of {os.path.basename(arguments.model)} for the probe of the "
              f"Liberty check (scripts/handoff_liberty_check.py move): the {arguments.timing_type} arc of "
              f"{arguments.pin} moved by {arguments.by:+g} ps. Never a hand-off file. */\n")
    with open(arguments.out, "w") as out:
        out.write(header + text[:start] + arc + text[end:])
    print(f"wrote {arguments.out}: {arguments.timing_type} of {arguments.pin}, {tables} tables, "
          f"{count[0]} entries moved by {arguments.by:+g} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--sdc", required=True, help="the hand-off's functional constraints of the corner")
    first.add_argument("--netlist", required=True)
    first.add_argument("--out-dir", required=True)
    second = commands.add_parser("compare")
    second.add_argument("--corner", action="append", required=True)
    second.add_argument("--flat", action="append", required=True)
    second.add_argument("--model", action="append", required=True)
    second.add_argument("--model-derated", action="append",
                        help="the model timed with the block's derates, beside the model as written")
    second.add_argument("--pair", action="store_true", help="the models are late and early pairs")
    second.add_argument("--limit", type=float, help="largest difference allowed, ps")
    second.add_argument("--ports", required=True, help="ports.tsv of prepare")
    second.add_argument("--out", required=True)
    second.add_argument("--probe", help="the probe's verdict, added to the report")
    third = commands.add_parser("move")
    third.add_argument("--model", required=True)
    third.add_argument("--pin", required=True)
    third.add_argument("--timing-type", required=True, help="such as hold_rising")
    third.add_argument("--by", type=float, required=True, help="ps")
    third.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "compare": compare, "move": move}[arguments.command](arguments)


if __name__ == "__main__":
    main()
