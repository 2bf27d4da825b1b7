#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_handoff_sdc.py: self-contained SDC of one mode for hand-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tkinter
from pathlib import Path

RULE = "# " + "-" * 78
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"
CORNERS = ("SS", "FF")
DELAY_OPTIONS = {"-clock", "-reference_pin"}
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall"}

# The project's SDC runs in an interpreter of its own, in which the SDC
# commands only record their words. Object queries return their own text in
# brackets, so that they are written out as queries again.
RECORDER = r"""
set ::calls {}
set ::queries {}
set ::clock_tree_built 1

# File and line of a call. A call made inside a proc is placed at the line
# that calls the proc, in the same file.
proc call_site {} {
    set sites {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            lappend sites [list [dict get $frame file] [dict get $frame line]]
        }
    }
    set site [lindex $sites 0]
    foreach other $sites {
        if {[lindex $other 0] eq [lindex $site 0]} {
            set site $other
        }
    }
    return $site
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_driving_cell
                 set_input_transition set_load set_timing_derate set_case_analysis set_disable_timing
                 set_false_path set_max_delay set_min_delay set_multicycle_path set_input_delay
                 set_output_delay set_max_transition set_max_fanout set_max_capacitance} {
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::calls [list {*}[call_site] COMMAND {*}$args]
        return ""
    }]
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
    proc $query {args} [string map [list QUERY $query] {
        set text "\[[list QUERY {*}$args]\]"
        dict set ::queries $text 1
        return $text
    }]
}

rename source tcl_source
proc source {args} {
    set file [lindex $args end]
    if {$file eq "SIGNOFF_SDC"} {
        proc ::at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin "mean_arrival($clock)"]
        }
        return
    }
    uplevel 1 [list tcl_source $file]
}

proc quote_word {word} {
    return [join [list [list $word]]]
}

proc unknown {args} {
    error "no rule for the command '[lindex $args 0]'"
}
""".replace("SIGNOFF_SDC", SIGNOFF_SDC)


class WriterError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="Self-contained SDC of one mode, with the insertion delay "
                                                 "of the routed layout in place of the reference pin.")
    parser.add_argument("sdc", type=Path, help="the project's SDC of the mode")
    parser.add_argument("--insertion", action="append", required=True, metavar="FILE",
                        help="mean clock arrivals of one corner, once per corner")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


# ============================================================================
# Recording
# ============================================================================

def record(sdc):
    interpreter = tkinter.Tcl()
    interpreter.eval(RECORDER)
    try:
        interpreter.call("source", str(sdc))
    except tkinter.TclError as error:
        raise WriterError(f"{sdc}: {error}")
    queries = set(interpreter.splitlist(interpreter.eval("dict keys $::queries")))
    calls = []
    for call in interpreter.splitlist(interpreter.eval("set ::calls")):
        file, line, command, *words = interpreter.splitlist(call)
        calls.append((Path(file), int(line), command, words))
    if not calls:
        raise WriterError(f"{sdc} gives no constraint")

    def quote(word):
        return word if word in queries else str(interpreter.call("quote_word", word))

    return calls, quote


# ============================================================================
# Titles and comments of the source
# ============================================================================

def is_rule(text):
    return text.startswith("# ---")


def read_source(path):
    """Lines, the description of the banner, and the ruled title above each line."""
    lines = path.read_text().splitlines()
    description = ""
    if len(lines) >= 3 and is_rule(lines[0]) and is_rule(lines[2]):
        description = lines[1].partition(":")[2].strip()
    titles = {}
    title = ""
    for number in range(1, len(lines) + 1):
        index = number - 1
        if index > 3 and is_rule(lines[index - 1]) and is_rule(lines[index - 3]) \
                and lines[index - 2].startswith("# "):
            title = lines[index - 2][2:].strip()
        titles[number] = title
    return lines, description, titles


def comment_above(lines, number):
    comment = []
    index = number - 2
    while index >= 0 and lines[index].startswith("#") and not is_rule(lines[index]):
        comment.insert(0, lines[index])
        index -= 1
    return comment


# ============================================================================
# Insertion delay
# ============================================================================

def read_insertion(paths):
    table = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise WriterError(f"cannot read {path}: no such file")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                clock, corner, mean, count = words[0], words[1], float(words[2]), int(words[3])
            except (IndexError, ValueError):
                raise WriterError(f"{path} line {number} is not understood: {line}")
            if corner not in CORNERS or count <= 0 or len(words) != 4:
                raise WriterError(f"{path} line {number} is not understood: {line}")
            table[(corner, clock)] = mean
    return table


def budget_line(command, words, quote):
    """A port delay counted from the mean arrival, rewritten to count from the
    clock edge at the port with the insertion delay of the corner."""
    clock = reference = delay = objects = None
    flags = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in DELAY_OPTIONS and index + 1 < len(words):
            if word == "-clock":
                clock = words[index + 1]
            else:
                reference = words[index + 1]
            index += 2
            continue
        if word in DELAY_FLAGS:
            flags.append(word)
        elif delay is None:
            delay = word
        elif objects is None:
            objects = word
        else:
            raise WriterError(f"{command} {' '.join(words)}: unexpected word {word}")
        index += 1
    match = re.fullmatch(r"mean_arrival\((\w+)\)", reference or "")
    if match is None or match.group(1) != clock or delay is None or objects is None:
        raise WriterError(f"{command} {' '.join(words)}: no delay against the mean arrival of its clock")
    budget = float(delay)
    budget_text = f"{budget:g}"
    variable = f"${clock}_insertion"
    if command == "set_input_delay":
        value = variable if budget == 0 else f"[expr {{{variable} + {budget_text}}}]"
    else:
        value = f"[expr {{-{variable}}}]" if budget == 0 else f"[expr {{{budget_text} - {variable}}}]"
    return [command, f"-clock {quote(clock)}", " ".join(flags), value, quote(objects)], clock


def align(rows):
    """Budget lines in columns, other lines as they are."""
    widths = {}
    for row in rows:
        if isinstance(row, list):
            for column, word in enumerate(row[:-1]):
                widths[column] = max(widths.get(column, 0), len(word))
    return [" ".join(word.ljust(widths[column]) for column, word in enumerate(row[:-1])) + " " + row[-1]
            if isinstance(row, list) else row for row in rows]


def insertion_section(clocks, table, name):
    lines = [RULE, "# Insertion delay", RULE,
             "# Mean clock arrival (ps) at the registers of each clock on the routed",
             "# layout with its extracted parasitics, macros left out. Port budgets count",
             "# from it: an input delay adds it to the budget, an output delay takes it off.",
             "array set insertion {"]
    for corner in CORNERS:
        for clock in clocks:
            if (corner, clock) not in table:
                raise WriterError(f"no insertion delay of {clock} at {corner}")
            lines.append(f"    {corner + ',' + clock:<12} {table[(corner, clock)]:6.1f}")
    lines.append("}")
    lines.append("")
    lines.append("if {![info exists ::corner] || ![info exists insertion($::corner,%s)]} {" % clocks[0])
    lines.append(f"    error \"{name}: set corner to {' or '.join(CORNERS)} before reading this file\"")
    lines.append("}")
    width = max(len(clock) for clock in clocks) + len("_insertion")
    for clock in clocks:
        lines.append(f"set {clock + '_insertion':<{width}} $insertion($::corner,{clock})")
    lines.append("")
    return lines


# ============================================================================
# Output
# ============================================================================

def write(sdc, calls, quote, table, name):
    sources = {}
    body = []
    current_title = None
    mean_clocks = []
    for file, line, command, words in calls:
        if file not in sources:
            if not file.is_file():
                raise WriterError(f"cannot read {file}, which {sdc} sources")
            sources[file] = read_source(file)
        lines, _, titles = sources[file]
        if "-reference_pin" in words:
            if command not in ("set_input_delay", "set_output_delay"):
                raise WriterError(f"{file}:{line}: {command} with a reference pin")
            text, clock = budget_line(command, words, quote)
            if clock not in mean_clocks:
                mean_clocks.append(clock)
        else:
            text = " ".join([command] + [quote(word) for word in words])
        title = titles.get(line, "")
        if title != current_title:
            if body:
                body.append("")
            body += [RULE, f"# {title}", RULE] if title else []
            current_title = title
            last_comment = None
        comment = comment_above(lines, line)
        if comment and comment != last_comment:
            if body and body[-1] != RULE:
                body.append("")
            body += comment
            last_comment = comment
        body.append(text)

    first_budget = next((index for index, text in enumerate(body) if isinstance(text, list)), None)
    if first_budget is not None:
        rules = [index for index in range(first_budget) if body[index] == RULE]
        if len(rules) < 2:
            raise WriterError(f"{sdc}: the first port budget stands under no ruled title")
        body[rules[-2]:rules[-2]] = insertion_section(mean_clocks, table, name)
    body = align(body)

    _, description, _ = read_source(sdc)
    source = Path(os.path.relpath(sdc)).as_posix()
    header = [f"# Generated by scripts/write_handoff_sdc.py from {source} and the routed layout",
              RULE, f"# {name}: {description}" if description else f"# {name}", RULE,
              f"# Times in ps. Set corner to {' or '.join(CORNERS)} before this file is read.", ""]
    return "\n".join(header + body) + "\n"


def main():
    args = parse_args()
    try:
        if not args.sdc.is_file():
            raise WriterError(f"cannot read {args.sdc}: no such file")
        table = read_insertion(args.insertion)
        calls, quote = record(args.sdc)
        # The view takes its own file name, which is the same in every grade.
        text = write(args.sdc, calls, quote, table, args.out.name)
    except WriterError as error:
        print(f"write_handoff_sdc: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
