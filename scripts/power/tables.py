#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

UNITS = [
    "cfg_regs",
    "sram_512x32 collar registers",
    "sram_512x32 read registers",
    "sram_512x32 macro",
    "cdc_fifo rx",
    "cdc_fifo tx",
    "cdc_fifo host",
    "frame_encoder",
    "seg_decoder",
    "hold_buffer",
    "sample_writer",
    "host_in",
    "host_out",
    "rmii_rx",
    "rmii_tx",
    "mbist",
    "clk_rst_ctrl",
    "clock tree",
    "pads",
    "other",
]

HIERARCHY = [
    ("u_cfg_regs/", "cfg_regs"),
    ("u_rx_fifo/", "cdc_fifo rx"),
    ("u_tx_fifo/", "cdc_fifo tx"),
    ("u_host_in/u_fifo/", "cdc_fifo host"),
    ("u_host_out/u_fifo/", "cdc_fifo host"),
    ("u_frame_encoder/", "frame_encoder"),
    ("u_seg_decoder/", "seg_decoder"),
    ("u_hold_buffer/", "hold_buffer"),
    ("u_sample_writer/", "sample_writer"),
    ("u_host_in/", "host_in"),
    ("u_host_out/", "host_out"),
    ("u_rmii_rx/", "rmii_rx"),
    ("u_rmii_tx/", "rmii_tx"),
    ("u_mbist/", "mbist"),
    ("u_clk_rst/", "clk_rst_ctrl"),
]

LEVELS = [
    ("a", "pad to group gates"),
    ("b", "group branches to data gates and last buffers"),
    ("c", "leaf buffers and their nets"),
    ("pins", "register clock pins (internal)"),
]

CLOCKS = ["core", "ref", "host"]


def mw(value):
    return f"{value * 1e3:.2f}"


def named_unit(name, cell):
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
        return "pads"
    if re.match(r"scan_\d+_\d+_lockup$", name):
        return "other"
    path = "/" + name.replace(".", "/")
    if "/u_sample_buf/" in path or "/u_gc_buf/" in path:
        if name.endswith("/u_macro"):
            return "sram_512x32 macro"
        if "/rdata[" in name.split("/")[-1] or name.split("/")[-1].startswith("rdata["):
            return "sram_512x32 read registers"
        return "sram_512x32 collar registers"
    for part, unit in HIERARCHY:
        if "/" + part in path:
            return unit
    return None


def read_cells(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[key] = float(row[key])
        row["clock_pin_w"] = float(row["clock_pin_w"]) if row["clock_pin_w"] else 0.0
        if row["cell"].startswith("RM_"):
            row["q_rate"] = ""
    return rows


def assign_units(rows):
    # Cells that the flow added after synthesis (placement, repair and hold
    # buffers) go with the cell that drives them.
    by_name = {row["instance"]: row for row in rows}
    for row in rows:
        if row["level"]:
            row["unit"] = "clock tree"
        else:
            row["unit"] = named_unit(row["instance"], row["cell"])
    for row in rows:
        if row["unit"]:
            continue
        unit = None
        step = row
        for _ in range(64):
            driver = by_name.get(step["input_driver"])
            if driver is None:
                break
            if driver["level"] or driver["unit"] == "pads":
                break
            if driver["unit"]:
                unit = driver["unit"]
                break
            step = driver
        row["unit"] = unit or "other"


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    match = re.match(r"(.*)\[(\d+)\]$", base)
    if not match:
        return base, None
    return match.group(1), int(match.group(2))


def table(title, header, rows, stream):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    text = "\n".join(lines)
    print(text)
    stream.write(text + "\n")


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--gates")
    parser.add_argument("--reference", help="the sign-off's instances.tsv")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    rows = read_cells(args.cells)
    assign_units(rows)
    total = sum(row["total_w"] for row in rows)
    stream = open(f"{args.out}/tables.rst", "w")

    # BY UNIT
    units = {unit: defaultdict(float) for unit in UNITS}
    for row in rows:
        entry = units[row["unit"]]
        entry["cells"] += 1
        entry["flops"] += 1 if row["q_rate"] else 0
        for key in ("internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"):
            entry[key] += row[key]
    header = ["unit", "cells", "flops", "internal", "switching", "leakage", "total (mW)", "share", "clock pins (mW)"]
    body = []
    for unit in UNITS:
        entry = units[unit]
        body.append([unit, int(entry["cells"]), int(entry["flops"]), mw(entry["internal_w"]), mw(entry["switching_w"]),
                     mw(entry["leakage_w"]), mw(entry["total_w"]), f"{100 * entry['total_w'] / total:.1f}%",
                     mw(entry["clock_pin_w"])])
    body.append(["total", len(rows), sum(int(units[u]["flops"]) for u in UNITS), mw(sum(r["internal_w"] for r in rows)),
                 mw(sum(r["switching_w"] for r in rows)), mw(sum(r["leakage_w"] for r in rows)), mw(total), "100.0%",
                 mw(sum(r["clock_pin_w"] for r in rows))])
    table("Power by unit", header, body, stream)
    write_csv(f"{args.out}/units.csv", header, body)

    # BY CLOCK TREE LEVEL
    levels = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    for row in rows:
        if row["level"]:
            levels[row["level"]][row["clock"]] += row["total_w"]
            counts[row["level"]][row["clock"]] += 1
        if row["clock_pin_w"]:
            levels["pins"][row["clock"]] += row["clock_pin_w"]
            counts["pins"][row["clock"]] += 1
    header = ["level", "cells or pins", "core_clk", "ref_clk", "host_clk", "total (mW)"]
    body = []
    for key, title in LEVELS:
        body.append([f"{key} {title}" if key != "pins" else f"c {title}", sum(counts[key].values())]
                    + [mw(levels[key][clock]) for clock in CLOCKS] + [mw(sum(levels[key].values()))])
    body.append(["clock trees and clock pins", ""] + [mw(sum(levels[k][c] for k, _ in LEVELS)) for c in CLOCKS]
                + [mw(sum(sum(levels[k].values()) for k, _ in LEVELS))])
    table("Clock power by tree level", header, body, stream)
    write_csv(f"{args.out}/levels.csv", header, body)

    # CLOCK GATES
    gate_rows = []
    by_name = {row["instance"]: row for row in rows}
    gate_duty = {}
    if args.gates:
        with open(args.gates) as gates:
            for gate in csv.DictReader(gates, delimiter="\t"):
                row = by_name[gate["gate"]]
                frequency = {"core": 120e6, "ref": 50e6, "host": 50e6}[gate["clock"]]
                measured = float(gate["gclk_density"]) / (2 * frequency) if gate["gclk_density"] else 0.0
                duty = gate["duty"]
                gate_duty[gate["gate"]] = float(duty) if duty else measured
                gate_rows.append([gate["gate"], gate["clock"], duty or "-", f"{measured:.4f}", mw(row["total_w"])])
    if gate_rows:
        header = ["data clock gate", "clock", "enable duty (probe)", "GCLK rate / clock", "gate power (mW)"]
        table("Data clock gates", header, gate_rows, stream)
        write_csv(f"{args.out}/gates.csv", header, gate_rows)

    # BY REGISTER GROUP
    # A leaf net's power (buffer and dummy loads) is shared equally among the
    # clock pins that it drives. A flattened vector wider than 64 bits is
    # taken in 16-bit slices, the smallest group that gets a gate.
    sinks = defaultdict(int)
    leaf = defaultdict(float)
    for row in rows:
        if row["q_rate"] or row["cell"].startswith("RM_"):
            sinks[row["input_driver"]] += 2 if row["cell"].startswith("RM_") else 1
        if row["level"] == "c":
            owner = row["instance"] if row.get("kind", "cell") == "cell" else row["input_driver"]
            leaf[owner] += row["total_w"]
    stems = defaultdict(list)
    for row in rows:
        if row["q_rate"]:
            stems[register_group(row["instance"])[0]].append(row)
    groups = []
    for stem, members in stems.items():
        wide = len(members) > 64
        slices = defaultdict(list)
        for row in members:
            index = register_group(row["instance"])[1]
            slices[index // 16 if wide and index is not None else None].append(row)
        for part, flops in slices.items():
            name = stem if part is None else f"{stem}[{16 * part + 15}:{16 * part}]"
            frequency = float(flops[0]["clock_hz"])
            rates = [float(row["q_rate"]) / frequency for row in flops]
            clock_pins = sum(row["clock_pin_w"] for row in flops)
            leaf_power = sum(leaf[row["input_driver"]] / sinks[row["input_driver"]] for row in flops
                             if sinks[row["input_driver"]])
            gate = flops[0]["gate"]
            low = max(rates)
            high = min(1.0, sum(rates))
            groups.append({
                "group": name, "unit": flops[0]["unit"], "flops": len(flops), "clock": flops[0]["clock"],
                "gate": gate, "clock_pins": clock_pins, "leaf": leaf_power, "low": low, "high": high,
                "saving_low": (clock_pins + leaf_power) * (1 - high) if not gate else 0.0,
                "saving_high": (clock_pins + leaf_power) * (1 - low) if not gate else 0.0,
            })
    groups.sort(key=lambda g: -g["saving_low"])
    header = ["group", "unit", "flops", "clock", "gated", "clock pins", "leaf", "load share low", "load share high",
              "saving low (mW)", "saving high (mW)"]
    body = [[g["group"], g["unit"], g["flops"], g["clock"], "yes" if g["gate"] else "", mw(g["clock_pins"]),
             mw(g["leaf"]), f"{g['low']:.4f}", f"{g['high']:.4f}", mw(g["saving_low"]), mw(g["saving_high"])]
            for g in groups]
    write_csv(f"{args.out}/groups.csv", header, body)
    candidates = [g for g in groups if g["flops"] >= 16 and not g["gate"]]
    table(f"Register groups of 16 flops or more, by saving at the high load share (first {args.top} of "
          f"{len(candidates)})", header, [row for row in body if int(row[2]) >= 16 and not row[4]][:args.top], stream)

    summary = {unit: defaultdict(float) for unit in UNITS}
    for g in groups:
        entry = summary[g["unit"]]
        entry["groups"] += 1
        entry["flops"] += g["flops"]
        entry["clock_pins"] += g["clock_pins"]
        entry["leaf"] += g["leaf"]
        if g["flops"] >= 16 and not g["gate"]:
            entry["candidate_flops"] += g["flops"]
            entry["saving_low"] += g["saving_low"]
            entry["saving_high"] += g["saving_high"]
    header = ["unit", "groups", "flops", "clock pins", "leaf", "flops in groups >= 16", "saving low (mW)",
              "saving high (mW)"]
    body = []
    for unit in UNITS:
        entry = summary[unit]
        if not entry["flops"]:
            continue
        body.append([unit, int(entry["groups"]), int(entry["flops"]), mw(entry["clock_pins"]), mw(entry["leaf"]),
                     int(entry["candidate_flops"]), mw(entry["saving_low"]), mw(entry["saving_high"])])
    body.append(["total", sum(r[1] for r in body), sum(r[2] for r in body),
                 mw(sum(summary[u]["clock_pins"] for u in UNITS)), mw(sum(summary[u]["leaf"] for u in UNITS)),
                 sum(r[5] for r in body), mw(sum(summary[u]["saving_low"] for u in UNITS)),
                 mw(sum(summary[u]["saving_high"] for u in UNITS))])
    table("Register groups by unit", header, body, stream)
    write_csv(f"{args.out}/group_units.csv", header, body)

    # AGREEMENT WITH THE SIGN-OFF
    print(f"power split total {total * 1e3:.3f} mW")
    stream.write(f"Total {total * 1e3:.3f} mW\n")
    status = 0
    if args.reference:
        try:
            with open(args.reference) as reference:
                signoff = sum(float(row["total_w"]) for row in csv.DictReader(reference, delimiter="\t"))
        except (OSError, KeyError, ValueError) as error:
            print(f"power split FAIL: cannot read the sign-off's instances ({error})")
            return 1
        difference = 100 * (total - signoff) / signoff
        verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
        line = (f"power split {verdict}: {total * 1e3:.3f} mW against the sign-off's {signoff * 1e3:.3f} mW, "
                f"{difference:+.3f}% (limit {args.tolerance}%)")
        print(line)
        stream.write(line + "\n")
        status = 0 if verdict == "PASS" else 1
    stream.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
