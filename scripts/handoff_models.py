#!/usr/bin/env python3
"""Late and early Liberty models of one corner from the model that the back end wrote, with
the clock-to-output arcs that scripts/handoff_output_arcs.tcl timed flat in their place."""
import argparse
import csv
import os
import re
import sys

DELAY_TYPES = {
    "combinational", "combinational_rise", "combinational_fall",
    "rising_edge", "falling_edge", "preset", "clear",
    "three_state_enable", "three_state_disable",
    "three_state_enable_rise", "three_state_enable_fall",
    "three_state_disable_rise", "three_state_disable_fall",
    "max_clock_tree_path", "min_clock_tree_path",
}
CHECK_PREFIXES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_")
CHECK_TYPES = {"min_pulse_width", "minimum_period"}

# delay tables that a single factor would leave wrong
UNHANDLED = re.compile(r"\b(ocv_\w+|rise_propagation|fall_propagation|intrinsic_rise|intrinsic_fall"
                       r"|ccsn_\w+|output_current_\w+)\s*[(:]")


def derates(sdc):
    """{'early': factor, 'late': factor} of the block's cell and net delays."""
    found = {}
    left_out = []
    for number, line in enumerate(open(sdc), 1):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if "get_lib_cells" in line:
            left_out.append(line.strip())
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kind = "cell_delay" if "-cell_delay" in words else "net_delay" if "-net_delay" in words else None
        if side is None or kind is None or len(words) != 4:
            sys.exit(f"{sdc}:{number}: a derate this script does not handle: {line.strip()}")
        found[(side, kind)] = float(words[words.index(f"-{side}") + 1])
    factors = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"))
        net = found.get((side, "net_delay"))
        if cell is None or cell != net:
            sys.exit(f"{sdc}: the {side} derate must be set once for cells and once for nets, alike "
                     f"(cells {cell}, nets {net})")
        factors[side] = cell
    return factors, left_out


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("unbalanced braces")


def scale_values(table, factor):
    def scale_string(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value * factor:.4f}".rstrip("0").rstrip(".") for value in numbers) + '"'

    def scale_attribute(match):
        return re.sub(r'"([^"]*)"', scale_string, match.group(0))

    scaled, count = re.subn(r"\bvalues\s*\(.*?\)\s*;", scale_attribute, table, flags=re.S)
    if count != 1:
        sys.exit(f"a delay table with {count} values attributes")
    return scaled


def scale_timing(timing, factor, counts):
    kind = re.search(r'\btiming_type\s*:\s*"?(\w+)"?\s*;', timing)
    kind = kind.group(1) if kind else "combinational"
    if kind in CHECK_TYPES or kind.startswith(CHECK_PREFIXES):
        counts[kind] = counts.get(kind, 0) + 1
        return timing
    if kind not in DELAY_TYPES:
        sys.exit(f"timing type {kind} is neither a delay nor a check known to this script")
    unhandled = UNHANDLED.search(timing)
    if unhandled:
        sys.exit(f"{kind} arc with {unhandled.group(1)}, which this script does not scale")
    pieces = []
    last = 0
    tables = 0
    for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{", timing):
        end = group_end(timing, table.end() - 1)
        pieces.append(timing[last:table.start()])
        pieces.append(scale_values(timing[table.start():end], factor))
        last = end
        tables += 1
    if not tables:
        sys.exit(f"{kind} arc without cell_rise or cell_fall")
    pieces.append(timing[last:])
    counts[kind] = counts.get(kind, 0) + 1
    return "".join(pieces)


# the template of the clock-to-output tables: the clock port's transition and the load on the
# output; each table gives its own loads, which count the pin's capacitance as the timer does
OUTPUT_TEMPLATE = "bjp_clock_to_output"


def read_output_arcs(path):
    """{(port, clock): {(side, edge): {(slew, load): (arrival, transition)}}}, the slews and loads."""
    arcs = {}
    slews = set()
    loads = set()
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slew, load = float(row["slew"]), float(row["load"])
            slews.add(slew)
            loads.add(load)
            table = arcs.setdefault((row["port"], row["clock"]), {}).setdefault((row["side"], row["edge"]), {})
            table[(slew, load)] = (float(row["arrival"]), float(row["transition"]))
    slews, loads = sorted(slews), sorted(loads)
    if len(slews) < 2 or len(loads) < 2:
        sys.exit(f"{path}: {len(slews)} clock transitions and {len(loads)} loads; a table needs two of each")
    for (port, clock), sides in arcs.items():
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                table = sides.get((side, edge), {})
                if len(table) != len(slews) * len(loads):
                    sys.exit(f"{path}: {port} from {clock}, {side} {edge}: {len(table)} points, "
                             f"not {len(slews)} x {len(loads)}")
    return arcs, slews, loads


def number_list(values):
    return ",".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values)


def output_timing(port, clock, sides, side, slews, loads, capacitance):
    """One clock-to-output timing group of the side's arrivals and transitions."""
    lines = ["timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
    index = number_list([load + capacitance for load in loads])
    for edge in ("rise", "fall"):
        table = sides[(side, edge)]
        for group, field in ((f"cell_{edge}", 0), (f"{edge}_transition", 1)):
            rows = ",\\\n ".join('"' + number_list([table[(slew, load)][field] for load in loads]) + '"'
                                   for slew in slews)
            lines += [f"        {group}({OUTPUT_TEMPLATE}) {{", f'          index_2("{index}");',
                      f" values({rows});", "        }"]
    lines.append("      }")
    return "\n".join(lines)


def replace_output_arcs(text, arcs, side, slews, loads):
    """The text with each output pin's clock-to-output groups replaced by the timed ones."""
    pieces = []
    last = 0
    replaced = set()
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if pin.start() < last:
            continue
        end = group_end(text, pin.end() - 1)
        body = text[pin.start():end]
        if not re.search(r"\bdirection\s*:\s*output\s*;", body):
            continue
        port = pin.group(1)
        groups = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_end = group_end(body, timing.end() - 1)
            group = body[timing.start():timing_end]
            kind = re.search(r'\btiming_type\s*:\s*"?(\w+)"?\s*;', group)
            if not kind or kind.group(1) != "rising_edge":
                sys.exit(f"output {port}: a {kind.group(1) if kind else 'combinational'} arc, which "
                         f"scripts/handoff_output_arcs.tcl does not time")
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', group).group(1)
            groups.append((timing.start(), timing_end, related))
        clocks = sorted({related for _, _, related in groups})
        timed = sorted(clock for (name, clock) in arcs if name == port)
        if clocks != timed:
            sys.exit(f"output {port}: the model has arcs from {clocks or 'no clock'}, the timing from "
                     f"{timed or 'no clock'}")
        if not groups:
            continue
        capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;", body).group(1))
        new_body = body[:groups[0][0]]
        new_body += "\n      ".join(output_timing(port, clock, arcs[(port, clock)], side, slews, loads, capacitance)
                                   for clock in clocks)
        new_body += body[groups[-1][1]:]
        between = "".join(body[groups[i][1]:groups[i + 1][0]] for i in range(len(groups) - 1))
        if between.strip():
            sys.exit(f"output {port}: attributes between its timing groups")
        pieces += [text[last:pin.start()], new_body]
        last = end
        replaced.update((port, clock) for clock in clocks)
    pieces.append(text[last:])
    missing = set(arcs) - replaced
    if missing:
        sys.exit(f"timed arcs of {len(missing)} outputs that the model does not have, such as {sorted(missing)[0]}")
    template = (f"  lu_table_template({OUTPUT_TEMPLATE}) {{\n    variable_1 : input_net_transition;\n"
                f"    variable_2 : total_output_net_capacitance;\n    index_1(\"{number_list(slews)}\");\n"
                f"    index_2(\"{number_list(loads)}\");\n  }}\n")
    result = "".join(pieces)
    cell = re.search(r"^\s*cell\s*\(", result, re.M)
    if not cell:
        sys.exit("no cell group")
    return result[:cell.start()] + "\n" + template + result[cell.start():], len(replaced)


def write_model(text, source, name, factor, side, out, output_arcs):
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        sys.exit(f"{source}: no library group")
    counts = {}
    pieces = [text[:library.start(1)], name, text[library.end(1):library.end(0)]]
    last = library.end(0)
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if timing.start() < last:
            continue
        end = group_end(text, timing.end() - 1)
        pieces.append(text[last:timing.start()])
        pieces.append(scale_timing(text[timing.start():end], factor, counts))
        last = end
    pieces.append(text[last:])
    # the clock-to-output groups, scaled above with the rest, give way to the timed ones
    arcs, slews, loads = output_arcs
    result, outputs = replace_output_arcs("".join(pieces), arcs, side, slews, loads)
    timed = counts.pop("rising_edge", 0)
    header = (f"/* Generated by scripts/handoff_models.py from {os.path.basename(source)}: "
              f"clock-to-output arcs timed flat at each table point (scripts/handoff_output_arcs.tcl, "
              f"{'latest' if side == 'max' else 'earliest'} arrivals, with the block's derates); "
              f"the other delay arcs times {factor:g}; for read_liberty -{side}. */\n")
    with open(out, "w") as file:
        file.write(header + result)
    scaled = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()) if kind in DELAY_TYPES)
    kept = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()) if kind not in DELAY_TYPES)
    print(f"{out}: library {name}; {timed} clock-to-output groups of {outputs} outputs replaced by "
          f"{len(arcs)} timed ones ({len(slews)} clock transitions x {len(loads)} loads); "
          f"scaled by {factor:g}: {scaled or 'none'}; left as written: {kept}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the corner's model as the back end wrote it (bjp_CORNER.lib)")
    parser.add_argument("--sdc", required=True, help="the constraints that hold the block's derates")
    parser.add_argument("--output-arcs", required=True,
                        help="the corner's clock-to-output timing (scripts/handoff_output_arcs.tcl)")
    parser.add_argument("--late", required=True, help="model to write for read_liberty -max")
    parser.add_argument("--early", required=True, help="model to write for read_liberty -min")
    arguments = parser.parse_args()

    factors, left_out = derates(arguments.sdc)
    # The macros' own derates are left out: the clock-to-output arcs are timed with every
    # derate, and the arcs that are scaled here (the clock-tree delay arcs) reach no macro.
    for line in left_out:
        print(f"not applied: {line}")
    output_arcs = read_output_arcs(arguments.output_arcs)

    text = open(arguments.model).read()
    corner = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not corner:
        sys.exit(f"{arguments.model}: no library group")

    # The setup and hold tables stay as written because they already hold the derates: the
    # model took them from the block's derated internal paths (late data against the early
    # clock for setup, the reverse for hold). Transitions stay too, since a derate moves
    # delays, never slews.
    write_model(text, arguments.model, corner.group(1) + "_late", factors["late"], "max", arguments.late,
                output_arcs)
    write_model(text, arguments.model, corner.group(1) + "_early", factors["early"], "min", arguments.early,
                output_arcs)


if __name__ == "__main__":
    main()
