#!/usr/bin/env python3
# ============================================================================
# bin_figures.py: sign-off figures of the speed bins, side by side
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("LVT", "RVT", "SLVT")
RAILS = ("VDD", "VSS")
NUMBER = r"[-+]?\d+(?:\.\d+)?"


# ============================================================================
# Reading
# ============================================================================

def fail(path, message):
    print(f"bin_figures: {path}: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(path, f"cannot be read ({error})")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(path, f"is no JSON ({error})")


def number(value, path, item):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(path, f"{item} is missing or not a number (found {value!r})")
    return value


def count(value, path, item):
    value = number(value, path, item)
    if value != int(value) or value < 0:
        fail(path, f"{item} is not a count (found {value!r})")
    return int(value)


def single_match(pattern, text, path, item):
    matches = re.findall(pattern, text, re.MULTILINE)
    if len(matches) != 1:
        fail(path, f"{item}: {len(matches)} lines match, exactly one is expected")
    return matches[0]


# ============================================================================
# Sign-off report
# ============================================================================

def check_items(checks, path, name):
    check = checks.get(name)
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        fail(path, f"check '{name}' or its items are missing")
    return check["items"]


def ir_drops(checks, path):
    drops = {}
    items = check_items(checks, path, "ir")
    for rail in RAILS:
        found = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
        if len(found) != 1:
            fail(path, f"check 'ir' has {len(found)} items drop/{rail}, exactly one is expected")
        text = found[0].get("text")
        match = re.match(rf"\s*({NUMBER})\s*%.*?({NUMBER})\s*mV\b", text if isinstance(text, str) else "")
        if not match:
            fail(path, f"item drop/{rail}: no percent and mV in {text!r}")
        status = found[0].get("status")
        if not isinstance(status, str) or not status:
            fail(path, f"item drop/{rail} has no status")
        drops[rail] = {"pct": float(match.group(1)), "mv": float(match.group(2)), "status": status}
    return drops


def signoff_summary(path, complete):
    report = read_json(path)
    if not isinstance(report, dict):
        fail(path, "is no sign-off report")
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict):
        fail(path, "key 'figures' is missing")
    if not isinstance(checks, dict) or not checks:
        fail(path, "key 'checks' is missing or empty")

    def figure(key):
        return number(figures.get(key), path, f"figures.{key}")

    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict.strip():
        fail(path, "key 'verdict' is missing or empty")
    not_run = report.get("not_run")
    if not isinstance(not_run, list):
        fail(path, "key 'not_run' is missing")
    not_passed = {}
    for name, check in checks.items():
        status = check.get("status") if isinstance(check, dict) else None
        if not isinstance(status, str) or not status:
            fail(path, f"check '{name}' has no status")
        if status not in ("pass", "n/a"):
            not_passed[name] = status

    summary = {
        "report": path,
        "verdict": verdict,
        "checks_not_passed": not_passed,
        "checks_not_run": [str(name) for name in not_run],
        "period_ns": figure("period_ns"),
    }
    for kind in ("setup", "hold"):
        summary[f"{kind}_slack_ns"] = {
            mode: {corner: figure(f"{kind}_slack_{mode}_{corner}_ns") for corner in CORNERS}
            for mode in MODES
        }
    if complete:
        summary.update({
            "power_mw": figure("power_mw"),
            "leakage_power_mw": figure("leakage_power_mw"),
            "ir_drop": ir_drops(checks, path),
            "placed_cells": count(figures.get("placed_cells"), path, "figures.placed_cells"),
            "cell_area_um2": figure("cell_area_um2"),
            "utilisation_pct": figure("utilisation_pct"),
        })
    return summary


# ============================================================================
# ECO reports
# ============================================================================

def leakage_summary(path):
    text = read_text(path)
    database = single_match(r"^#\s*Leakage of (\S+), mW\s*$", text, path, "title line '# Leakage of DB, mW'")
    header = single_match(r"^group\s+(.*\S)\s*$", text, path, "header line 'group ...'").split()
    total = single_match(r"^Total\s+(.*\S)\s*$", text, path, "line 'Total'").split()
    if len(total) != len(header):
        fail(path, f"line 'Total' has {len(total)} values for the {len(header)} columns {' '.join(header)}")
    values = dict(zip(header, total))
    leakage = {"database": database}
    for corner in ("SS", "TT"):
        if corner not in values:
            fail(path, f"no column {corner} in the header line")
        try:
            leakage[f"total_{corner}_mw"] = float(values[corner])
        except ValueError:
            fail(path, f"total at {corner} is not a number ({values[corner]!r})")
    return leakage


def vt_mix_summary(path):
    text = read_text(path)
    database = single_match(r"^#\s*Vt mix of (\S+):", text, path, "title line '# Vt mix of DB: ...'")
    single_match(r"^(unit\s+cells\s+LVT\s+RVT\s+SLVT\s.*RVT %\s+SLVT %)\s*$", text, path,
                 "header line 'unit cells LVT RVT SLVT ... RVT % SLVT %'")
    total = single_match(r"^total\s+(.*\S)\s*$", text, path, "line 'total'").split()
    if len(total) != 9:
        fail(path, f"line 'total' has {len(total)} values, 9 are expected")
    try:
        cells, *flavours = (int(value) for value in total[:4])
        rvt_pct, slvt_pct = float(total[7]), float(total[8])
    except ValueError:
        fail(path, f"line 'total' does not parse: {' '.join(total)}")
    if cells <= 0 or sum(flavours) != cells:
        fail(path, f"line 'total': LVT, RVT and SLVT ({'+'.join(map(str, flavours))}) do not add up to {cells} cells")

    mix = {"database": database, "cells": cells}
    for flavour, cells_of in zip(FLAVOURS, flavours):
        mix[flavour] = {"cells": cells_of, "pct": 100.0 * cells_of / cells}

    # The file rounds its shares to 0.1%, so allow half of that.
    for flavour, printed in (("RVT", rvt_pct), ("SLVT", slvt_pct)):
        if abs(mix[flavour]["pct"] - printed) > 0.05 + 1e-9:
            fail(path, f"{flavour} share {printed}% of line 'total' differs from its count ({mix[flavour]['pct']:.2f}%)")
    return mix


# ============================================================================
# Clock check logs
# ============================================================================

def clock_summary(path, corner):
    text = read_text(path)
    found = single_match(r"^corner\s+(\w+):", text, path, "line 'corner'")
    if found != corner:
        fail(path, f"is the log of corner {found}, in the place of corner {corner}")
    database = single_match(r"^database\s+(\S+)\s*$", text, path, "line 'database'")
    latest, mean, insertion_limit, insertion_status = single_match(
        rf"^insertion\s+latest ({NUMBER}) ps\b.*, mean ({NUMBER}) ps \(limit ({NUMBER}) ps\)\s+(PASS|FAIL)\s*$",
        text, path, "line 'insertion' with latest, mean, limit and PASS or FAIL")
    skew, skew_limit, skew_status = single_match(
        rf"^skew\s+({NUMBER}) ps:.*\(limit ({NUMBER}) ps\)\s+(PASS|FAIL)\s*$",
        text, path, "line 'skew' with skew, limit and PASS or FAIL")

    # A log cut short by a crash or a time-out has no closing count.
    single_match(r"^(\d+ passed, \d+ failed)\s*$", text, path, "closing line 'N passed, M failed'")

    return {
        "log": path,
        "database": database,
        "insertion_latest_ps": float(latest),
        "insertion_mean_ps": float(mean),
        "insertion_limit_ps": float(insertion_limit),
        "insertion_status": insertion_status,
        "skew_ps": float(skew),
        "skew_limit_ps": float(skew_limit),
        "skew_status": skew_status,
    }


# ============================================================================
# collect
# ============================================================================

def remove_stale(path):
    # Remove the old output first, so a failed run leaves no file behind.
    try:
        os.remove(path)
    except FileNotFoundError:
        pass
    except OSError as error:
        fail(path, f"cannot be removed ({error})")


def write_file(path, text):
    try:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)
    except OSError as error:
        fail(path, f"cannot be written ({error})")


def collect(arguments):
    remove_stale(arguments.out)
    if not arguments.name.strip() or not arguments.run.strip():
        fail(arguments.out, "NAME and --run must not be empty")

    eco = signoff_summary(arguments.signoff, complete=True)
    summary = {
        "name": arguments.name,
        "run": arguments.run,
        "period_ns": eco["period_ns"],
        "eco": eco,
        "closure": signoff_summary(arguments.closure, complete=False) if arguments.closure else None,
        "leakage": dict(leakage_summary(arguments.leakage), report=arguments.leakage),
        "vt_mix": dict(vt_mix_summary(arguments.vt_mix), report=arguments.vt_mix),
        "clocks": {corner: clock_summary(log, corner) for corner, log in zip(CORNERS, arguments.clocks)},
    }
    write_file(arguments.out, json.dumps(summary, indent=2) + "\n")
    print(f"bin_figures: {arguments.out} written for {arguments.name}")


# ============================================================================
# table
# ============================================================================

def lookup(summary, path, *keys):
    value = summary
    for key in keys:
        if not isinstance(value, dict) or key not in value or value[key] is None:
            fail(path, f"key {'.'.join(keys)} is missing")
        value = value[key]
    return value


def slack_cell(summary, path, configuration, kind, mode):
    values = [number(lookup(summary, path, configuration, f"{kind}_slack_ns", mode, corner), path,
                     f"{configuration}.{kind}_slack_ns.{mode}.{corner}") for corner in CORNERS]
    return " / ".join(f"{1000.0 * value:+,.1f}" for value in values)


def checks_cell(summary, path, configuration):
    not_passed = lookup(summary, path, configuration, "checks_not_passed")
    not_run = lookup(summary, path, configuration, "checks_not_run")
    parts = [f"{name} {status}" for name, status in not_passed.items()]
    parts += [f"{name} not run" for name in not_run]
    return ", ".join(parts) or "none"


def clock_cell(summary, path, corner):
    def value(key):
        return number(lookup(summary, path, "clocks", corner, key), path, f"clocks.{corner}.{key}")

    status = lookup(summary, path, "clocks", corner, "skew_status")
    cell = f"{value('skew_ps'):.1f}"
    if status != "PASS":
        cell += f" ({status}, limit {value('skew_limit_ps'):g})"
    return cell


def rows_of(summary, path, with_closure):
    def text(*keys):
        return str(lookup(summary, path, *keys))

    def value(*keys):
        return number(lookup(summary, path, *keys), path, ".".join(keys))

    rows = [("period (ns)", f"{value('period_ns'):.3f}")]

    rows += [
        ("verdict, ECO", text("eco", "verdict")),
        ("checks not passed, ECO", checks_cell(summary, path, "eco")),
    ]
    for kind in ("setup", "hold"):
        for mode in MODES:
            rows.append((f"{kind} slack {mode}, ECO, SS / TT / FF (ps)", slack_cell(summary, path, "eco", kind, mode)))

    if with_closure:
        labels = ["period, closure (ns)", "verdict, closure", "checks not passed, closure"]
        labels += [f"{kind} slack {mode}, closure, SS / TT / FF (ps)" for kind in ("setup", "hold") for mode in MODES]
        if summary.get("closure") is None:
            closure = ["not collected"] * len(labels)
        else:
            closure = [f"{value('closure', 'period_ns'):.3f}", text("closure", "verdict"),
                       checks_cell(summary, path, "closure")]
            closure += [slack_cell(summary, path, "closure", kind, mode)
                        for kind in ("setup", "hold") for mode in MODES]
        rows += list(zip(labels, closure))

    rows.append(("standard cells, Vt mix", f"{value('vt_mix', 'cells'):,.0f}"))
    for flavour in FLAVOURS:
        rows.append((f"{flavour} cells (% of standard cells)",
                     f"{value('vt_mix', flavour, 'cells'):,.0f} ({value('vt_mix', flavour, 'pct'):.1f})"))

    rows += [
        ("leakage at SS (mW)", f"{value('leakage', 'total_SS_mw'):.3f}"),
        ("leakage at TT (mW)", f"{value('leakage', 'total_TT_mw'):.3f}"),
        ("workload power (mW)", f"{value('eco', 'power_mw'):.2f}"),
        ("leakage part of workload power (mW)", f"{value('eco', 'leakage_power_mw'):.3f}"),
    ]
    for rail in RAILS:
        rows.append((f"IR drop {rail} (% / mV)",
                     f"{value('eco', 'ir_drop', rail, 'pct'):.2f} / {value('eco', 'ir_drop', rail, 'mv'):.2f}"))

    for corner in CORNERS:
        rows.append((f"clock insertion at {corner}, latest / mean (ps)",
                     f"{value('clocks', corner, 'insertion_latest_ps'):.1f} / "
                     f"{value('clocks', corner, 'insertion_mean_ps'):.1f}"))
    for corner in CORNERS:
        rows.append((f"clock skew at {corner} (ps)", clock_cell(summary, path, corner)))

    rows += [
        ("placed cells", f"{value('eco', 'placed_cells'):,.0f}"),
        ("cell area (um2)", f"{value('eco', 'cell_area_um2'):,.1f}"),
        ("utilization of the core, RAMs and taps included (%)", f"{value('eco', 'utilisation_pct'):.1f}"),
    ]
    return rows


def grid_table(head, rows, indent):
    """RST grid table; a cell may hold several lines."""
    cells = [[cell.split("\n") for cell in row] for row in [head] + rows]
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(head))]

    def rule(character):
        return indent + "+" + "+".join(character * (width + 2) for width in widths) + "+"

    def lines_of(row):
        height = max(len(cell) for cell in row)
        for index in range(height):
            parts = [(cell[index] if index < len(cell) else "").ljust(width) for cell, width in zip(row, widths)]
            yield indent + "| " + " | ".join(parts) + " |"

    lines = [rule("-"), *lines_of(cells[0]), rule("=")]
    for row in cells[1:]:
        lines += [*lines_of(row), rule("-")]
    return lines


def table(arguments):
    remove_stale(arguments.out)
    summaries = [(path, read_json(path)) for path in arguments.summaries]
    with_closure = any(isinstance(summary, dict) and summary.get("closure") for _, summary in summaries)

    columns = []
    for path, summary in summaries:
        if not isinstance(summary, dict):
            fail(path, "is no summary")
        name, run = lookup(summary, path, "name"), lookup(summary, path, "run")
        header = "\n".join([name] + textwrap.wrap(run, width=max(len(name), 28), break_on_hyphens=False))
        columns.append((header, rows_of(summary, path, with_closure)))

    labels = [label for label, _ in columns[0][1]]
    rows = [[label] + [column[1][index][1] for column in columns] for index, label in enumerate(labels)]
    head = ["Figure"] + [header for header, _ in columns]

    lines = [f".. Generated by scripts/bin_figures.py from {', '.join(arguments.summaries)}. Do not edit.",
             "",
             ".. table:: Sign-off figures by speed bin",
             ""]
    lines += grid_table(head, rows, "   ")
    write_file(arguments.out, "\n".join(lines) + "\n")
    print(f"bin_figures: {arguments.out} written, {len(rows)} rows, columns {', '.join(arguments.summaries)}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of the speed bins, side by side.")
    commands = parser.add_subparsers(dest="command", required=True)

    collect_parser = commands.add_parser("collect", help="summary of one bin as JSON")
    collect_parser.add_argument("name", metavar="NAME")
    collect_parser.add_argument("--signoff", required=True, metavar="REPORT.json",
                                help="report.json of the leakage-ECO configuration")
    collect_parser.add_argument("--closure", metavar="REPORT.json",
                                help="report.json of the closure configuration")
    collect_parser.add_argument("--leakage", required=True, metavar="LEAKAGE.rpt")
    collect_parser.add_argument("--vt-mix", required=True, metavar="VT_MIX.txt")
    collect_parser.add_argument("--clocks", required=True, nargs=3,
                                metavar=("CLOCKS_SS.log", "CLOCKS_TT.log", "CLOCKS_FF.log"))
    collect_parser.add_argument("--run", required=True, metavar="TEXT")
    collect_parser.add_argument("--out", required=True, metavar="FILE.json")

    table_parser = commands.add_parser("table", help="RST table of several summaries")
    table_parser.add_argument("summaries", nargs="+", metavar="SUMMARY.json")
    table_parser.add_argument("--out", required=True, metavar="FILE.rst")

    arguments = parser.parse_args()
    if arguments.command == "collect":
        collect(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
