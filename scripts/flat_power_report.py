#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_power_report.py : flat power by unit, group and SRAM access
# ----------------------------------------------------------------------------
"""Reads the sta sessions of flat_power.sh and prints the block's power by
unit and group, the SRAMs' power from their access counts, and the share of
pins that the simulation annotated. Prints PASS, FAIL and NOTE lines and a
last line 'N passed, M failed'."""

import argparse
import json
import re
import sys
from pathlib import Path

ANNOTATION_BAR = 95.0
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]

# Units by instance name, first match wins
TILE_UNITS = [
    ("rotators", r"^u_rotator_[ab]/"),
    ("lag bin registers", r"^g_lag\[\d+\]\..*bin_register"),
    ("lag drain registers", r"^g_lag\[\d+\]\..*(drain_register_[iq]|next_[iq]|chain_out_[iq])\[\d+\]\$_DFF"),
    ("lag adders and selects", r"^g_lag\[\d+\]\."),
    ("drain read-out", r"^(drain_[iq]|drain_select|selected_[iq])\b"),
    ("code segment", r"^u_code_segment/"),
    ("word store", r"^u_word_store/"),
    ("clock gates", r"^g_gate\["),
]
TOP_UNITS = [
    ("slices", r"^u_slice\d/"),
    ("detector", r"^u_detector/"),
    ("map stream", r"^u_stream/"),
    ("code generator", r"^u_control/u_code_gen/"),
    ("steering", r"^u_control/u_steering/"),
    ("ring", r"^u_control/u_ring/"),
    ("block timer", r"^u_control/u_block_timer/"),
    ("SRAM wrappers", r"^u_sram_"),
    ("control", r"^u_control/"),
]

# Cells that the flow inserts, by name
TREE = re.compile(r"(^|/)(clkbuf|clkload|delaybuf|clock_repeater|cts|clk_)")
REPAIR = re.compile(r"(^|/)(fanout|wire|split|rebuffer|load_slew|max_cap|max_length|hold|input|output|tie_split)\d*")
DIODE = re.compile(r"(^|/)(ANTENNA|tile_antenna)")

FLOP = re.compile(r"^sg13g2_(s?df|dl)")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_masters(netlist):
    """Instance name to master from a structural Verilog netlist."""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[found.group(2).lstrip("\\")] = found.group(1)
    return masters


def unit_of(name, units, inserted_kind):
    if DIODE.search(name):
        return "antenna diodes"
    if TREE.search(name):
        return "clock tree"
    for unit, pattern in units:
        if re.search(pattern, name):
            return unit
    if REPAIR.search(name):
        return inserted_kind
    return "other"


def group_of(master, unit):
    if master is None:
        return "unknown"
    if MACRO.match(master):
        return "macro"
    if unit == "clock tree" or GATE.match(master):
        return "clock"
    if FLOP.match(master):
        return "sequential"
    return "combinational"


def sram_energy(liberty):
    """Energy per rising clock edge (pJ) of each port's enable states."""
    text = Path(liberty).read_text()
    energy = {}
    for port in ("A", "B"):
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            continue
        end = text.find("pin(", start + 10)
        block = text[start:end if end > 0 else len(text)]
        for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;?\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)', block):
            energy[(port, re.sub(r"\s+", "", when))] = float(value)
    if ("A", "A_MEN&A_WEN&!A_REN") not in energy:
        raise ValueError(f"no write energy for port A in {liberty}")
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE.CORNER")
    args = parser.parse_args()
    work = Path(args.work)
    failed = 0
    passed = 0

    tile_masters = read_masters(args.tile_netlist)
    top_masters = read_masters(args.top_netlist)
    if len(tile_masters) < 1000 or len(top_masters) < 1000:
        print(f"FAIL netlists read {len(tile_masters)} tile and {len(top_masters)} block instances")
        print("0 passed, 1 failed")
        return 1

    results = {}
    for session in args.sessions:
        mode, corner = session.split(".")
        log = work / f"{session}.log"
        instances = work / f"instances.{session}.json"
        if not log.is_file() or not instances.is_file():
            failed += fail(f"{session}: no session log or instance power")
            continue
        text = log.read_text()
        if "NOTE session finished" not in text:
            failed += fail(f"{session}: session did not finish, see {log}")
            continue

        # Annotated share, clock pins included
        found = re.search(r"^ANNOTATED (\d+) of (\d+) pins ([0-9.]+)%", text, re.M)
        if not found:
            failed += fail(f"{session}: no activity annotation total")
            continue
        annotated, pins, share = int(found.group(1)), int(found.group(2)), float(found.group(3))
        line = f"{session}: {annotated} of {pins} pins annotated ({share:.2f}%, bar {ANNOTATION_BAR:.0f}%)"
        if share < ANNOTATION_BAR:
            failed += fail(line)
        else:
            passed += 1
            print(f"PASS {line}")

        # Groups as sta reports them
        groups = {}
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            row = re.search(rf"^{group}\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)", text, re.M)
            if not row:
                failed += fail(f"{session}: no {group} row in report_power")
                break
            groups[group.lower()] = [float(value) * 1e3 for value in row.groups()]
        else:
            # sta escapes the divider and brackets inside a name with a
            # backslash, which JSON does not allow before a bracket
            raw = re.sub(r'\\(?=[^"\\/bfnrtu])', r"\\\\", instances.read_text())
            rows = json.loads(raw)
            for row in rows:
                row["name"] = row["name"].replace("\\", "")
            results[session] = {"groups": groups, "rows": rows, "share": share}

    if failed or not results:
        print(f"{passed} passed, {max(failed, 1)} failed")
        return 1

    # Breakdown of each session by unit and group
    for session, result in results.items():
        units = {}
        groups = {}
        srams = {}
        tiles = {}
        unknown = 0
        for row in result["rows"]:
            name = row["name"]
            total = row["total"] * 1e3
            tile = name.split("/", 1)[0]
            if name in TILES:
                failed += fail(f"{session}: hierarchical instance {name} in the instance power")
                continue
            if tile in TILES:
                tiles[tile] = tiles.get(tile, 0.0) + total
                local = name.split("/", 1)[1]
                master = tile_masters.get(local)
                unit = "tile " + unit_of(local, TILE_UNITS, "fan-out and repair buffers")
            else:
                master = top_masters.get(name)
                unit = "block " + unit_of(name, TOP_UNITS, "fan-out and repair buffers")
                if master and MACRO.match(master):
                    unit = "block SRAMs"
                    srams[name] = row
            if master is None:
                unknown += 1
            group = group_of(master, unit.split(" ", 1)[1])
            units.setdefault(unit, [0.0, 0.0, 0.0, 0.0])
            for index, key in enumerate(("internal", "switching", "leakage", "total")):
                units[unit][index] += row[key] * 1e3
            groups[group] = groups.get(group, 0.0) + total
        if unknown:
            failed += fail(f"{session}: {unknown} instances not found in the netlists")
        # A unit that matches nothing means the netlist's names have moved
        for unit in ["tile " + name for name, _ in TILE_UNITS if name != "drain read-out"] + \
                    ["block " + name for name, _ in TOP_UNITS]:
            if unit not in units:
                failed += fail(f"{session}: no instance of unit '{unit}'")
        result["units"] = units
        result["own_groups"] = groups
        result["tiles"] = tiles
        result["srams"] = srams

    # SRAM power from access counts
    energy_cache = {}
    for session, result in results.items():
        mode, corner_name = session.split(".")
        corner = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}[corner_name]
        pins_file = work / f"sram_pins.{session}.tsv"
        window_file = work / f"window.{mode}.txt"
        if not pins_file.is_file() or not window_file.is_file():
            failed += fail(f"{session}: no SRAM pin activity or window")
            continue
        period_ns = float(window_file.read_text().split()[2])
        activity = {}
        for line in pins_file.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) < 5:
                failed += fail(f"{session}: unreadable SRAM pin line '{line}'")
                continue
            activity[(fields[0], fields[2])] = (fields[1], float(fields[3]), float(fields[4]))
        counted_total = 0.0
        sta_total = 0.0
        for name, row in sorted(result["srams"].items()):
            master = top_masters[name]
            key = (master, corner)
            if key not in energy_cache:
                energy_cache[key] = sram_energy(Path(args.sram_lib_dir) / f"{master}_{corner}.lib")
            energy = energy_cache[key]
            power_mw = row["leakage"] * 1e3
            for port in ("A", "B"):
                if (port, f"{port}_MEN&{port}_WEN&!{port}_REN") not in energy:
                    continue
                write = activity.get((name, f"{port}_WEN"))
                read = activity.get((name, f"{port}_REN"))
                if write is None or read is None:
                    failed += fail(f"{session}: {name} port {port} has no enable activity")
                    continue
                # Enables change only at clock edges, so a duty is a share of
                # cycles. The wrappers raise WEN and REN only with MEN, and
                # never together.
                for duty, state in ((write[2], f"{port}_MEN&{port}_WEN&!{port}_REN"),
                                    (read[2], f"{port}_MEN&!{port}_WEN&{port}_REN")):
                    if duty > 0 and (port, state) not in energy:
                        failed += fail(f"{session}: {master} has no energy for state {state}")
                        continue
                    power_mw += duty * energy.get((port, state), 0.0) * 1e-12 / (period_ns * 1e-9) * 1e3
            row["counted_mw"] = power_mw
            counted_total += power_mw
            sta_total += row["total"] * 1e3
        result["sram_counted"] = counted_total
        result["sram_sta"] = sta_total

    # Tables
    for session, result in results.items():
        print(f"\n{session}: power by unit (mW), sta's SRAM figures")
        print(f"  {'unit':34s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
        for unit, values in sorted(result["units"].items(), key=lambda item: -item[1][3]):
            print(f"  {unit:34s} " + " ".join(f"{value:9.4f}" for value in values))
        groups = result["groups"]
        print(f"  sta groups (mW): " + ", ".join(f"{name} {values[3]:.3f}" for name, values in groups.items()))
        print(f"  leakage (mW): {groups['total'][2]:.4f}")
        print("  tiles (mW): " + ", ".join(f"{name} {value:.3f}" for name, value in sorted(result["tiles"].items())))
        print("  own groups (mW): " + ", ".join(f"{name} {value:.3f}" for name, value in sorted(result["own_groups"].items())))
        if "sram_counted" in result:
            for name, row in sorted(result["srams"].items()):
                print(f"  SRAM {name:16s} sta {row['total'] * 1e3:8.4f} mW, counted {row.get('counted_mw', float('nan')):8.4f} mW")
            total = groups["total"][3]
            counted = total - result["sram_sta"] + result["sram_counted"]
            print(f"  SRAMs: sta {result['sram_sta']:.3f} mW, from counts {result['sram_counted']:.3f} mW")
            print(f"FIGURE {session} power_mw {total:.3f} sram_sta_mw {result['sram_sta']:.3f} "
                  f"sram_counted_mw {result['sram_counted']:.3f} power_counted_mw {counted:.3f} "
                  f"leakage_mw {groups['total'][2]:.4f} annotated_pct {result['share']:.2f}")

    print(f"\n{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
