#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]

POWER = [
    ("power_mw", "total (mW)", 2),
    ("internal_power_mw", "internal (mW)", 2),
    ("switching_power_mw", "switching (mW)", 2),
    ("leakage_power_mw", "leakage (mW)", 3),
    ("clock_power_mw", "clock network (mW)", 2),
    ("sequential_power_mw", "sequential cells (mW)", 2),
    ("combinational_power_mw", "combinational cells (mW)", 2),
    ("macro_power_mw", "SRAM macros (mW)", 2),
    ("pad_power_mw", "pads (mW)", 2),
]

SIZE = [
    ("synth_cells", "cells after synthesis", 0),
    ("logic_cells", "logic cells, buffers and ties aside", 0),
    ("registers", "registers", 0),
    ("placed_cells", "placed cells", 0),
    ("cell_area_um2", "standard-cell area (um2)", 0),
    ("utilisation_pct", "core utilization (%)", 2),
    ("wire_length_um", "wire length (um)", 0),
    ("vias", "vias", 0),
]

CLOCK_SUMMARY = [
    ("clock_latency_ns", "insertion, latest (ns)", 3),
    ("clock_skew_ns", "skew, largest (ns)", 3),
    ("port_skew_ns", "port-register skew, largest (ns)", 3),
    ("clock_slew_ps", "clock-pin slew, worst (ps)", 1),
]

HOLD_STAGES = ["cts_repair", "global_route", "eco"]
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        return None
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")


def folder(path):
    path = Path(path)
    if not path.is_dir():
        raise InputError(f"{path}: no such folder")
    return path


def number(text, path):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise InputError(f"{path}: '{text}' is not a number")


def read_table(path, key, delimiter=","):
    text = read_text(path)
    if text is None:
        raise InputError(f"{path}: no such file")
    lines = text.splitlines()
    if not lines or key not in next(csv.reader(lines[:1], delimiter=delimiter)):
        raise InputError(f"{path}: no column '{key}'")
    rows = list(csv.DictReader(lines, delimiter=delimiter))
    for row in rows:
        if None in row or None in row.values():
            raise InputError(f"{path}: row '{row.get(key)}' has the wrong number of fields")
    return rows


class Run:
    def __init__(self, role, name, signoff, power, checks, reports):
        self.title = f"{role} ({name})" if name else role
        self.report_path = folder(signoff) / "report.json"
        text = read_text(self.report_path)
        if text is None:
            raise InputError(f"{self.report_path}: no such file")
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            raise InputError(f"{self.report_path}: not JSON ({error})")
        if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
                or not isinstance(report.get("checks"), dict):
            raise InputError(f"{self.report_path}: no 'figures' or 'checks'")
        self.figures = report["figures"]
        self.items = {}
        for check, body in report["checks"].items():
            for item in body.get("items", []):
                self.items[f"{check}/{item['name']}"] = item.get("text", "")
        self.mutants = folder(signoff) / "mutants" / "mutants.csv"
        self.power = self.read_power(folder(power)) if power else None
        self.checks = folder(checks) if checks else None
        self.reports = folder(reports) if reports else None

    def figure(self, key):
        value = self.figures.get(key)
        if value is not None and (isinstance(value, bool) or not isinstance(value, (int, float))):
            raise InputError(f"{self.report_path}: figure {key} is '{value}', not a number")
        if value is not None and value != value:
            value = None
        return value, f"{self.report_path} figure {key}"

    def item(self, name, pattern=NUMBER):
        where = f"{self.report_path} item {name}"
        text = self.items.get(name)
        match = re.match(pattern, text) if text is not None else None
        return (float(match.group(1)) if match else None), where

    # POWER SPLIT
    def read_power(self, path):
        split = {"path": path}
        split["units"] = {row["unit"]: row for row in read_table(path / "units.csv", "unit")}
        split["levels"] = {row["level"]: row for row in read_table(path / "levels.csv", "level")}
        split["group_units"] = {row["unit"]: row for row in read_table(path / "group_units.csv", "unit")}
        split["groups"] = {row["group"]: row for row in read_table(path / "groups.csv", "group")}
        split["gates"] = read_table(path / "gates.tsv", "gate", "\t")
        split["gate_power"] = read_table(path / "gates.csv", "gate power (mW)") if split["gates"] else []
        text = read_text(path / "session.txt")
        if text is None:
            raise InputError(f"{path / 'session.txt'}: no such file")
        split["session"] = dict(line.split(" ", 1) for line in text.splitlines() if " " in line)
        return split

    def split_value(self, table, name, column):
        if not self.power:
            return None, "no power-split folder given"
        path = self.power["path"] / f"{table}.csv"
        row = self.power[table].get(name)
        if row is None:
            return None, f"{path} row '{name}'"
        if column not in row:
            raise InputError(f"{path}: no column '{column}'")
        return number(row[column], path), f"{path} row '{name}'"

    # OWN CHECK LOGS AND FLOW REPORTS
    def lines(self, base, name):
        if base is None:
            return None, f"no {'checks' if name.endswith('.log') else 'reports'} folder given"
        path = base / name
        text = read_text(path)
        return (text.splitlines() if text is not None else None), str(path)

    def find(self, base, name, pattern, group=1):
        lines, where = self.lines(base, name)
        if lines is None:
            return None, f"{where} (no such file)" if base else where
        for line in reversed(lines):
            match = re.search(pattern, line)
            if match:
                return float(match.group(group)), where
        return None, f"{where} (no line '{pattern}')"


class Record:
    def __init__(self, runs):
        self.runs = runs
        self.tables = []
        self.missing = []
        self.absent = []

    def table(self, title):
        rows = []
        self.tables.append((title, rows))
        return rows

    def row(self, rows, label, pairs, decimals=2, percent=False):
        values = [value for value, _ in pairs]
        if all(value is None for value in values):
            self.absent.append(f"{label}: in neither run ({'; '.join(where for _, where in pairs)})")
        else:
            for run, (value, where) in zip(self.runs, pairs):
                if value is None:
                    self.missing.append(f"{run.title} lacks '{label}': {where}")
        rows.append((label, values, decimals, percent))

    def write(self, stream):
        before, after = self.runs
        for title, rows in self.tables:
            if not rows:
                continue
            stream.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
            cells = [["Figure", before.title, after.title, "change"]]
            for label, values, decimals, percent in rows:
                cells.append([escape(label)] + [shown(value, decimals) for value in values]
                             + [change(values, decimals, percent)])
            for line in cells:
                stream.write(f"   * - {line[0]}\n")
                stream.write("".join(f"     - {cell}\n" for cell in line[1:]))
            stream.write("\n")

    def count(self):
        return sum(len(rows) for _, rows in self.tables)


def read_written_table(path):
    """Figures of the 'after' column of a record table that this script wrote, by table title and row label."""
    values = {}
    title = None
    cells = []

    def flush():
        if title is not None and len(cells) == 4 and cells[0] != "Figure":
            values[(title, cells[0])] = None if cells[2] == "--" else float(cells[2])

    for line in (read_text(Path(path)) or "").splitlines():
        match = re.match(r"\.\. list-table:: (.*)$", line)
        if match:
            flush()
            title, cells = match.group(1), []
        elif line.startswith("   * - "):
            flush()
            cells = [line[7:]]
        elif line.startswith("     - "):
            cells.append(line[7:])
    flush()
    if not values:
        raise InputError(f"{path} holds no record table")
    return values


def escape(label):
    label = re.sub(r"([*`|])", r"\\\1", label)
    return re.sub(r"_(?=$|[\s,.;:)])", r"\\_", label)


def shown(value, decimals):
    return "--" if value is None else f"{value:.{decimals}f}"


def change(values, decimals, percent):
    before, after = values
    if before is None or after is None:
        return "--"
    difference = after - before
    if round(difference, decimals) == 0:
        return "0"
    text = f"{difference:+.{decimals}f}"
    if percent and before:
        text += f" ({100 * difference / before:+.1f}%)"
    return text


def corner_names(runs):
    names = set()
    for run in runs:
        for key in run.figures:
            match = re.match(r"(?:setup|hold)_slack_(?:func|shift|capture)_(.+)_ns$", key)
            if match:
                names.add(match.group(1))
    order = {corner: index for index, corner in enumerate(CORNERS)}
    return sorted(names, key=lambda name: (order.get(name.split("_")[0], len(CORNERS)), name))


def corner_label(name, names):
    short = name.split("_")[0]
    return short if sum(other.split("_")[0] == short for other in names) == 1 else name


def union(runs, keys_of):
    names = []
    for run in runs:
        for name in keys_of(run):
            if name not in names:
                names.append(name)
    return names


# TABLES
def power_tables(record, runs, groups_shown):
    rows = record.table("Power on the workload (sign-off)")
    for key, label, decimals in POWER:
        record.row(rows, label, [run.figure(key) for run in runs], decimals, percent=True)

    if not any(run.power for run in runs):
        return
    rows = record.table("Power by unit (power split)")
    for unit in union(runs, lambda run: run.power["units"] if run.power else []):
        record.row(rows, f"{unit} (mW)", [run.split_value("units", unit, "total (mW)") for run in runs],
                   percent=True)

    rows = record.table("Clock power by domain, trees and register clock pins (power split)")
    domains = union(runs, lambda run: [column for row in (run.power["levels"].values() if run.power else [])
                                       for column in row if column.endswith("_clk")])
    total = "clock trees and clock pins"
    for domain in domains:
        record.row(rows, f"{domain} (mW)", [run.split_value("levels", total, domain) for run in runs],
                   percent=True)

    rows = record.table("Clock power by tree level (power split)")
    for level in union(runs, lambda run: run.power["levels"] if run.power else []):
        record.row(rows, f"{level} (mW)", [run.split_value("levels", level, "total (mW)") for run in runs],
                   percent=True)
    for key, label in [("tree_cells", "clock-tree cells"), ("clock_sinks", "clock pins")]:
        pairs = []
        for run in runs:
            if not run.power:
                pairs.append((None, "no power-split folder given"))
                continue
            where = f"{run.power['path'] / 'session.txt'} line '{key}'"
            value = run.power["session"].get(key)
            pairs.append((number(value, where) if value is not None else None, where))
        record.row(rows, label, pairs, 0)

    rows = record.table("Register clock power by unit, clock pins and leaf nets (power split)")
    for unit in union(runs, lambda run: run.power["group_units"] if run.power else []):
        pairs = []
        for run in runs:
            pins, where = run.split_value("group_units", unit, "clock pins")
            leaf, _ = run.split_value("group_units", unit, "leaf")
            pairs.append((pins + leaf if pins is not None else None, where))
        record.row(rows, f"{unit} (mW)", pairs, percent=True)
    record.row(rows, "ungated flops in groups of 16 or more",
               [run.split_value("group_units", "total", "flops in groups >= 16") for run in runs], 0)

    pairs = []
    for run in runs:
        if not run.power:
            pairs.append(((None, "no power-split folder given"), (None, "no power-split folder given")))
            continue
        where = str(run.power["path"] / "gates.tsv")
        power = sum(number(row["gate power (mW)"], run.power["path"] / "gates.csv")
                    for row in run.power["gate_power"])
        pairs.append(((len(run.power["gates"]), where), (power, str(run.power["path"] / "gates.csv"))))
    rows = record.table("Data clock gates (power split)")
    record.row(rows, "data clock gates", [pair[0] for pair in pairs], 0)
    record.row(rows, "data clock gates, cells (mW)", [pair[1] for pair in pairs])

    # Groups are listed by the size of their change in clock power, and by their
    # clock power when the runs agree, since the split holds over a thousand.
    def clock_power(run, group):
        pins, where = run.split_value("groups", group, "clock pins")
        leaf, _ = run.split_value("groups", group, "leaf")
        return (pins + leaf if pins is not None else None), where

    names = union(runs, lambda run: run.power["groups"] if run.power else [])
    ranked = []
    for group in names:
        values = [clock_power(run, group)[0] for run in runs]
        known = [value for value in values if value is not None]
        step = abs(values[1] - values[0]) if len(known) == 2 else max(known)
        ranked.append((-step, -max(known), group))
    ranked.sort()
    rows = record.table(f"Register groups with the largest change in clock power, first {groups_shown} of "
                        f"{len(names)} (power split)")
    for _, _, group in ranked[:groups_shown]:
        record.row(rows, f"{group.removeprefix('u_core/')} (mW)", [clock_power(run, group) for run in runs],
                   percent=True)


def size_table(record, runs):
    rows = record.table("Cells, area and wiring")
    for key, label, decimals in SIZE:
        record.row(rows, label, [run.figure(key) for run in runs], decimals)
    if any(run.reports for run in runs):
        record.row(rows, "global-route usage (%)",
                   [run.find(run.reports, "route_usage.txt", rf"^Total\s+\d+\s+\d+\s+{NUMBER}%") for run in runs])


def timing_tables(record, runs):
    names = corner_names(runs)
    rows = record.table("Worst slack by mode and corner (sign-off)")
    for kind in ["setup", "hold"]:
        for mode in MODES:
            for prefix in CORNERS:
                corners = [name for name in names if name.split("_")[0] == prefix] or [prefix]
                for corner in corners:
                    label = f"{kind}, {mode} {corner_label(corner, names)} (ns)"
                    record.row(rows, label, [run.figure(f"{kind}_slack_{mode}_{corner}_ns") for run in runs], 3)
    for kind in ["recovery", "removal"]:
        for mode in MODES:
            for corner in names:
                name = f"slack/{kind}/{mode}/{corner}"
                if any(name in run.items for run in runs):
                    record.row(rows, f"{kind}, {mode} {corner_label(corner, names)} (ns)",
                               [run.item(name) for run in runs], 3)

    rows = record.table("Clock insertion by clock, mode and corner (sign-off)")
    for key, label, decimals in CLOCK_SUMMARY:
        record.row(rows, label, [run.figure(key) for run in runs], decimals)
    for mode in MODES:
        for corner in names:
            suffix = f"_{mode}_{corner}_ns"
            clocks = union(runs, lambda run: sorted(key[len("clock_arrival_"):-len(suffix)] for key in run.figures
                                                    if key.startswith("clock_arrival_") and key.endswith(suffix)))
            for clock in clocks:
                record.row(rows, f"{clock}, {mode} {corner_label(corner, names)} (ns)",
                           [run.figure(f"clock_arrival_{clock}{suffix}") for run in runs], 3)


def ir_table(record, runs):
    rows = record.table("Static IR drop")
    record.row(rows, "sign-off, worst (%)", [run.figure("ir_drop_pct") for run in runs])
    record.row(rows, "sign-off, worst (mV)", [run.figure("ir_drop_mv") for run in runs])
    for net in union(runs, lambda run: [name[len("ir/drop/"):] for name in run.items if name.startswith("ir/drop/")]):
        record.row(rows, f"sign-off, {net} (%)", [run.item(f"ir/drop/{net}") for run in runs])
    if not any(run.checks for run in runs):
        return
    for load in ["workload", "shift"]:
        log = f"ir_{load}.log"
        record.row(rows, f"{load}, core power (mW)",
                   [run.find(run.checks, log, rf"^core power: {NUMBER} mW") for run in runs])
        for net in ["VDD", "VSS"]:
            record.row(rows, f"{load}, {net} at 1.25 x power (%)",
                       [run.find(run.checks, log, rf"^{net}: .* mV \({NUMBER}%\) at 1\.25 times") for run in runs])


def hold_table(record, runs):
    if not any(run.checks or run.reports for run in runs):
        return
    rows = record.table("Hold-fixing cells and hold buffers")
    verdict = rf"^hold_fix_share (?:PASS|FAIL) {NUMBER}% of standard-cell area in (\d+) hold-fixing cells \((\d+) um2\)"
    if any(run.checks for run in runs):
        def final(pattern, group=1, log="hold_fix_final.log"):
            return [run.find(run.checks, log, pattern, group) for run in runs]

        record.row(rows, "after the tree repair, cells", final(verdict, 2, "hold_fix_cts.log"), 0)
        record.row(rows, "final, cells", final(verdict, 2), 0)
        for mode in MODES:
            record.row(rows, f"final, {mode}, cells", final(rf"^\s+mode {mode}\s+(\d+) cells"), 0)
        record.row(rows, "final, area (um2)", final(verdict, 3), 0)
        record.row(rows, "final, share of cell area (%)", final(verdict))
        record.row(rows, "hold buffers, share of cell area (%)",
                   final(rf"^hold_share (?:PASS|FAIL) {NUMBER}%", 1, "hold_share_final.log"))
    if any(run.reports for run in runs):
        for stage in HOLD_STAGES:
            pairs = []
            for run in runs:
                lines, where = run.lines(run.reports, f"hold_cells_{stage}.txt")
                if lines is None:
                    pairs.append((None, f"{where} (no such file)" if run.reports else where))
                else:
                    pairs.append((sum(1 for line in lines if line.strip() and not line.startswith("#")), where))
            record.row(rows, f"inserted at {stage}", pairs, 0)


def mutant_table(record, runs):
    rows = record.table("Mutants")
    record.row(rows, "caught, all (%)", [run.figure("mutants_percent") for run in runs])
    record.row(rows, "caught, control logic (%)", [run.figure("control_mutants_percent") for run in runs])
    counts = []
    for run in runs:
        found = {}
        table = read_text(run.mutants)
        if table is not None:
            for line in csv.DictReader(table.splitlines()):
                if None in line or not line.get("draw") or not line.get("verdict"):
                    raise InputError(f"{run.mutants}: mutant {line.get('number')} has no draw or verdict")
                key = (line["draw"], line["verdict"])
                found[key] = found.get(key, 0) + 1
            counts.append((found, str(run.mutants)))
            continue
        for draw in ["all", "control"]:
            match = re.search(r"(\d+) of (\d+) caught(?: \((\d+) others proved equivalent\))?",
                              run.items.get(f"mutants/{draw}", ""))
            if match:
                caught, drawn, equivalent = int(match.group(1)), int(match.group(2)), int(match.group(3) or 0)
                found.update({(draw, "caught"): caught, (draw, "survived"): drawn - caught,
                              (draw, "equivalent"): equivalent})
        counts.append((found, f"{run.report_path} items mutants/all and mutants/control"))
    order = {"all": 0, "control": 1, "caught": 0, "survived": 1, "equivalent": 2}
    keys = {key for found, _ in counts for key in found}
    for draw, verdict in sorted(keys, key=lambda key: (order.get(key[0], 9), key[0], order.get(key[1], 9), key[1])):
        draw_label = "control logic" if draw == "control" else draw
        record.row(rows, f"{verdict}, {draw_label}", [(found.get((draw, verdict)), where)
                                                      for found, where in counts], 0)


def clock_report_table(record, runs):
    if not any(run.reports for run in runs):
        return
    rows = record.table("Clock report")
    for mode in MODES:
        for corner in CORNERS:
            record.row(rows, f"{mode} {corner}, limits missed",
                       [run.find(run.reports, f"clock/{mode}_{corner}.txt",
                                 rf"^clock report {mode} {corner}: (\d+) limits missed") for run in runs], 0)
    window = rf"window {NUMBER} to {NUMBER} ns slow, at least {NUMBER} ns fast"
    for label, group in [("RMII TX window, slow, from (ns)", 1), ("RMII TX window, slow, to (ns)", 2),
                         ("RMII TX window, fast, at least (ns)", 3)]:
        record.row(rows, label, [run.find(run.reports, "clock/func_slow.txt", window, group) for run in runs], 3)
    for corner in CORNERS:
        name = f"clock/func_{corner}.txt"
        outputs = []
        for run in runs:
            lines, where = run.lines(run.reports, name)
            setups = []
            holds = []
            table = False
            for line in lines or []:
                match = re.match(rf"^RMII\d\S*\s+{NUMBER}\s+{NUMBER}$", line)
                if line.startswith("RMII transmit outputs"):
                    table = True
                elif table and match:
                    setups.append(float(match.group(1)))
                    holds.append(float(match.group(2)))
                elif not line.strip():
                    table = False
            setup = min(setups) if setups else None
            hold = min(holds) if holds else None
            if lines is None and run.reports:
                where += " (no such file)"
            elif lines is not None and setup is None:
                where += " (no RMII transmit outputs table)"
            outputs.append(((setup, where), (hold, where)))
        record.row(rows, f"func {corner}, RMII TX setup, worst (ns)", [pair[0] for pair in outputs], 3)
        record.row(rows, f"func {corner}, RMII TX hold, worst (ns)", [pair[1] for pair in outputs], 3)
        for label, group in [("earliest", 1), ("latest", 2)]:
            record.row(rows, f"func {corner}, RMII TX branch, {label} (ns)",
                       [run.find(run.reports, name, rf"^branch {NUMBER} to {NUMBER} ns", group) for run in runs], 3)
        for clock in ["ref_clk", "host_clk"]:
            record.row(rows, f"func {corner}, {clock} port registers, worst offset (ns)",
                       [run.find(run.reports, name, rf"^{clock}\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$", 2)
                        for run in runs], 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off output folder of the earlier run")
    parser.add_argument("after", help="sign-off output folder of the later run")
    for role in ["before", "after"]:
        parser.add_argument(f"--{role}-name", default="")
        parser.add_argument(f"--{role}-power", help="output folder of make power-split")
        parser.add_argument(f"--{role}-checks", help="folder of the own check logs")
        parser.add_argument(f"--{role}-reports", help="the flow's reports folder")
    parser.add_argument("--before-table", help="take the earlier run's figures from the 'after' column of a table "
                        "that this script wrote, for a run whose folders are gone (BEFORE is then not read)")
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.before_table:
            for option in ["power", "checks", "reports"]:
                setattr(args, f"before_{option}", getattr(args, f"after_{option}"))
            args.before = args.after
        runs = [Run(role, getattr(args, f"{role}_name"), getattr(args, role), getattr(args, f"{role}_power"),
                    getattr(args, f"{role}_checks"), getattr(args, f"{role}_reports"))
                for role in ["before", "after"]]
        record = Record(runs)
        power_tables(record, runs, args.groups)
        size_table(record, runs)
        timing_tables(record, runs)
        ir_table(record, runs)
        hold_table(record, runs)
        mutant_table(record, runs)
        clock_report_table(record, runs)
        if args.before_table:
            written = read_written_table(args.before_table)
            record.missing = [line for line in record.missing if not line.startswith(f"{runs[0].title} ")]
            for title, rows in record.tables:
                for label, values, _, _ in rows:
                    values[0] = written.get((title, escape(label)))
                    if (title, escape(label)) not in written:
                        record.missing.append(f"{runs[0].title} lacks '{label}': not in {args.before_table}")
    except InputError as error:
        print(f"record_compare FAIL {error}", file=sys.stderr)
        return 1

    for line in record.missing:
        print(f"missing: {line}", file=sys.stderr)
    for line in record.absent:
        print(f"absent: {line}", file=sys.stderr)
    if record.absent:
        count = len(record.absent)
        print(f"record_compare FAIL {count} figure{'s' if count > 1 else ''} in neither run, see the 'absent' lines",
              file=sys.stderr)
        return 1

    command = " ".join(arg if re.fullmatch(r"[\w./=+-]+", arg) else repr(arg) for arg in sys.argv[1:])
    stream = open(args.out, "w") if args.out else sys.stdout
    stream.write(f".. Written by scripts/record/compare.py {command}\n\n")
    record.write(stream)
    if args.out:
        stream.close()
    print(f"record_compare PASS {record.count()} figures in {sum(1 for _, rows in record.tables if rows)} tables, "
          f"{len(record.missing)} missing in one run", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
