#!/usr/bin/env python3
"""Port budgets of the slice and the top"""

import argparse
import os
import re
import sys
import tkinter

MODES = ["func", "shift"]

SLICE_GROUPS = {
    "lookup": {"input": ["lkp_valid", "lkp_data[*]"], "output": ["lkp_credit"]},
    "response": {"output": ["rsp_valid", "rsp_data[*]"]},
    "register_chain": {"input": ["reg_in_valid", "reg_in_data[*]"],
                       "output": ["reg_out_valid", "reg_out_data[*]"]},
    "reset": {"input": ["rst_n"]},
    "scan": {"input": ["scan_en", "scan_in[*]"], "output": ["scan_out[*]"]},
}

TOP_GROUPS = {
    "request": {"input": ["req0_valid", "req0_data[*]", "req1_valid", "req1_data[*]"],
                "output": ["req0_ready", "req1_ready"]},
    "completion": {"input": ["cpl0_ready", "cpl1_ready"],
                   "output": ["cpl0_valid", "cpl0_data[*]", "cpl1_valid", "cpl1_data[*]"]},
    "snoop": {"input": ["snp_credit", "snp_rsp_valid", "snp_rsp_data[*]"],
              "output": ["snp_valid", "snp_data[*]"]},
    "passing_bus": {"input": ["pass_in_valid", "pass_in_data[*]"],
                    "output": ["pass_out_valid", "pass_out_data[*]"]},
    "ring": {"input": ["ring_in_valid", "ring_in_data[*]"],
             "output": ["ring_out_valid", "ring_out_data[*]"]},
    "scan": {"input": ["scan_en", "scan_in[*]"], "output": ["scan_out[*]"]},
    "reset": {"input": ["rst_n"]},
    "ring_reset": {"input": ["ring_rst_n"]},
}

# Commands that the budgets need are recorded with their line; every other command is ignored.
# The sign-off helper is not sourced, so at_mean_arrival stands for its clock alone.
STUBS = r"""
rename source sdc_source
proc source {args} {}
proc unknown {args} {}
proc get_ports {args} {return [lindex $args end]}
proc get_clocks {args} {return [lindex $args end]}
proc at_mean_arrival {clock} {return [list -clock $clock]}
proc sdc_record {kind arguments} {
  set frame [info frame -2]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  lappend ::sdc_records [list $kind $line $arguments]
}
proc create_clock {args} {sdc_record create_clock $args}
proc set_clock_uncertainty {args} {sdc_record set_clock_uncertainty $args}
proc set_input_delay {args} {sdc_record input $args}
proc set_output_delay {args} {sdc_record output $args}
"""


class BudgetError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"{where}: '{text}' is not a number")


def options(arguments, flags, valued, where):
    found = {}
    positional = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in flags:
            found[word] = True
            index += 1
        elif word in valued:
            if index + 1 >= len(arguments):
                raise BudgetError(f"{where}: {word} has no value")
            found[word] = arguments[index + 1]
            index += 2
        elif word.startswith("-") and not word[1:2].isdigit():
            raise BudgetError(f"{where}: unknown option {word}")
        else:
            positional.append(word)
            index += 1
    return found, positional


def read_sdc(path, mode):
    """Clocks and port delays of one SDC in one mode"""
    if not os.path.isfile(path):
        raise BudgetError(f"{path}: no such file")
    tkinter.wantobjects = False
    tcl = tkinter.Tcl()
    tcl.eval(STUBS)
    tcl.eval("unset -nocomplain ::env(FLOW_STAGE)")
    tcl.setvar("::env(SIGNOFF_MODE)", mode)
    tcl.setvar("::sdc_records", "")
    try:
        tcl.call("sdc_source", path)
    except tkinter.TclError as error:
        line = re.search(r'\(file "[^"]*" line (\d+)\)', tcl.getvar("::errorInfo"))
        where = f" line {line.group(1)}" if line else ""
        raise BudgetError(f"{path}{where} ({mode}): {error}")

    clocks = {}
    delays = {}
    for record in tcl.splitlist(tcl.getvar("::sdc_records")):
        kind, line, arguments = tcl.splitlist(record)
        arguments = tcl.splitlist(arguments)
        where = f"{path} line {line} ({mode})"

        # Clocks and their uncertainty
        if kind == "create_clock":
            found, positional = options(arguments, ["-add"], ["-name", "-period", "-waveform"], where)
            if "-name" not in found or "-period" not in found:
                raise BudgetError(f"{where}: create_clock without -name or -period")
            clocks[found["-name"]] = {"period": number(found["-period"], where)}
            continue
        if kind == "set_clock_uncertainty":
            found, positional = options(arguments, ["-setup", "-hold"], [], where)
            if len(positional) != 2:
                raise BudgetError(f"{where}: set_clock_uncertainty needs a value and clocks")
            value = number(positional[0], where)
            for name in tcl.splitlist(positional[1]):
                if name not in clocks:
                    raise BudgetError(f"{where}: uncertainty on unknown clock {name}")
                for side in ("setup", "hold"):
                    if f"-{side}" in found or len(found) == 0:
                        clocks[name][side] = value
            continue

        # Port delays, one entry per port pattern and bound
        found, positional = options(
            arguments,
            ["-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
             "-network_latency_included", "-source_latency_included"],
            ["-clock", "-reference_pin"], where)
        if len(positional) != 2:
            raise BudgetError(f"{where}: set_{kind}_delay needs a delay and ports: {' '.join(arguments)}")
        if "-clock" not in found:
            raise BudgetError(f"{where}: set_{kind}_delay has no -clock")
        value = number(positional[0], where)
        bounds = [bound for bound in ("max", "min") if f"-{bound}" in found] or ["max", "min"]
        for pattern in tcl.splitlist(positional[1]):
            for bound in bounds:
                key = (kind, pattern, bound)
                if key in delays and delays[key][0] != value:
                    raise BudgetError(f"{where}: {pattern} {kind} -{bound} set twice, "
                                      f"{delays[key][0]:g} and {value:g}")
                delays[key] = (value, found["-clock"])
    return clocks, delays


def group_delays(groups, clocks, delays, path, mode):
    """One row per group and direction, every port of the group at the same delay"""
    known = {(direction, pattern) for ports in groups.values()
             for direction, patterns in ports.items() for pattern in patterns}
    for kind, pattern, bound in delays:
        if (kind, pattern) not in known:
            raise BudgetError(f"{path} ({mode}): {kind} delay on {pattern}, which is in no port group")

    rows = []
    for group, ports in groups.items():
        for direction, patterns in ports.items():
            values = {}
            for pattern in patterns:
                for bound in ("max", "min"):
                    if (direction, pattern, bound) not in delays:
                        raise BudgetError(f"{path} ({mode}): group {group}: no {direction} delay "
                                          f"-{bound} on {pattern}")
                    values.setdefault(bound, set()).add(delays[(direction, pattern, bound)])
            for bound, found in values.items():
                if len(found) != 1:
                    raise BudgetError(f"{path} ({mode}): group {group}: {direction} -{bound} "
                                      f"differs between its ports (value or clock)")
            (maximum, clock), = values["max"]
            (minimum, _), = values["min"]
            if clock not in clocks:
                raise BudgetError(f"{path} ({mode}): group {group} refers to unknown clock {clock}")
            rows.append({"group": group, "direction": direction, "mode": mode, "clock": clock,
                         "max": maximum, "min": minimum, "period": clocks[clock]["period"]})
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def ps(value):
    return f"{value:g}"


def clock_lines(name, clocks_by_mode):
    rows = []
    for mode in MODES:
        for clock, figures in clocks_by_mode[mode].items():
            if "setup" not in figures or "hold" not in figures:
                raise BudgetError(f"{name} ({mode}): clock {clock} has no setup or hold uncertainty")
            rows.append([clock, mode, ps(figures["period"]), ps(figures["setup"]), ps(figures["hold"])])
    return table(["clock", "mode", "period", "setup_uncertainty", "hold_uncertainty"], rows)


def main():
    parser = argparse.ArgumentParser(description="Write the port budget file of one level")
    parser.add_argument("--level", required=True, choices=["pgdir_slice", "pgdir_top"])
    parser.add_argument("--slice-sdc", default="flow/constraints/pgdir_slice.sdc")
    parser.add_argument("--top-sdc", default="flow/constraints/pgdir_top.sdc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both SDCs in both modes
    print(f"budgets: reading {arguments.slice_sdc} and {arguments.top_sdc}", flush=True)
    slice_clocks, top_clocks, slice_rows, top_rows = {}, {}, [], []
    for mode in MODES:
        clocks, delays = read_sdc(arguments.slice_sdc, mode)
        slice_clocks[mode] = clocks
        rows = group_delays(SLICE_GROUPS, clocks, delays, arguments.slice_sdc, mode)
        slice_rows += rows
        print(f"budgets: {mode}: {len(rows)} slice port groups and directions", flush=True)
        clocks, delays = read_sdc(arguments.top_sdc, mode)
        top_clocks[mode] = clocks
        rows = group_delays(TOP_GROUPS, clocks, delays, arguments.top_sdc, mode)
        top_rows += rows
        print(f"budgets: {mode}: {len(rows)} top port groups and directions", flush=True)

    # Split each slice cycle between the slice and the top, on the top's clock of the same name
    boundary = []
    for row in slice_rows:
        top_clock = top_clocks[row["mode"]].get(row["clock"])
        if top_clock is None:
            raise BudgetError(f"{arguments.top_sdc} ({row['mode']}): no clock {row['clock']}")
        inside = row["period"] - row["max"]
        boundary.append(row | {"inside": inside, "top": top_clock["period"] - inside})

    # Write the level's file
    lines = [f"# Port budgets of {arguments.level}, generated by scripts/budgets.py "
             f"from {arguments.slice_sdc} and {arguments.top_sdc}",
             "# Delays in ps outside the block, from the mean clock arrival at its registers.",
             "# inside = period - slice max delay; top = top period - inside.",
             ""]
    if arguments.level == "pgdir_slice":
        lines += clock_lines(arguments.slice_sdc, slice_clocks) + [""]
        lines += table(["group", "direction", "mode", "clock", "max", "min", "inside", "top"],
                       [[row["group"], row["direction"], row["mode"], row["clock"], ps(row["max"]),
                         ps(row["min"]), ps(row["inside"]), ps(row["top"])] for row in boundary])
    else:
        lines += clock_lines(arguments.top_sdc, top_clocks) + [""]
        lines += table(["group", "direction", "mode", "clock", "max", "min"],
                       [[row["group"], row["direction"], row["mode"], row["clock"], ps(row["max"]),
                         ps(row["min"])] for row in top_rows])
        lines += ["", "# Slice ports, as seen from the top"]
        lines += table(["slice_group", "slice_direction", "mode", "clock", "period", "inside", "top"],
                       [[row["group"], row["direction"], row["mode"], row["clock"], ps(row["period"]),
                         ps(row["inside"]), ps(row["top"])] for row in boundary])
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"budgets: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except BudgetError as error:
        print(f"budgets: FAIL {error}", file=sys.stderr)
        sys.exit(1)
