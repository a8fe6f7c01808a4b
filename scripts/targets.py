#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 5.0
ASPECT = (5.5, 6.5)
CHANNEL_UM = 12.0
SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = 2.5
TILES = 8


class CannotRun(Exception):
    pass


def layout_figures(database):
    """outline, cell counts and areas, and tile boxes of a database"""
    if not database:
        raise CannotRun("no database given")
    if not Path(database).is_file():
        raise CannotRun(f"missing database {database}")
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not installed")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(REPO / "scripts" / "layout_figures.tcl")],
                            capture_output=True, text=True, env=os.environ | {"DATABASE": str(database)})
    text = result.stdout + result.stderr
    outline = re.search(r"^outline die (\S+) (\S+) core (\S+) (\S+)$", text, re.M)
    cells = re.search(r"^cells (\d+) slvt (\d+) cell_area (\S+) tap_area (\S+) macro_area (\S+)$", text, re.M)
    if result.returncode != 0 or not outline or not cells:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"no figures from {database}: {tail}")
    figures = {
        "die": (float(outline.group(1)), float(outline.group(2))),
        "core": (float(outline.group(3)), float(outline.group(4))),
        "cells": int(cells.group(1)),
        "slvt": int(cells.group(2)),
        "cell_area": float(cells.group(3)),
        "tap_area": float(cells.group(4)),
        "macro_area": float(cells.group(5)),
        "tiles": [],
    }
    for name, x0, x1, y0, y1, orient in re.findall(r"^tile (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        figures["tiles"].append((name, float(x0), float(x1), float(y0), float(y1), orient))
    return figures


def utilization(figures):
    core = figures["core"][0] * figures["core"][1]
    return 100.0 * (figures["cell_area"] + figures["tap_area"]) / (core - figures["macro_area"])


def read_report(report):
    if not report:
        raise CannotRun("no report given")
    path = Path(report)
    if not path.is_file():
        raise CannotRun(f"missing report {report}")
    return json.loads(path.read_text())


def ir_drops(report):
    """{rail: drop in % of the supply} from a level's sign-off report"""
    data = read_report(report)
    check = data.get("checks", {}).get("ir", {})
    rails = {}
    for item in check.get("items", []):
        rail = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if rail and value:
            rails[rail.group(1)] = float(value.group(1))
    if not rails:
        raise CannotRun(f"{report} gives no drop per rail (ir: {check.get('status', 'not run')})")
    return rails


def clock_path_transition(sdc_files):
    """SDC lines that limit the transition on clock paths"""
    lines = []
    for name in sdc_files:
        path = Path(name)
        if not path.is_file():
            raise CannotRun(f"missing constraints {name}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                lines.append(f"{name}:{number}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="targets of the specification that the sign-off command does not measure")
    parser.add_argument("--tile-placed-db", help="the tile's placed database")
    parser.add_argument("--tile-db", help="the tile's final database")
    parser.add_argument("--top-db", help="the top's final database")
    parser.add_argument("--tile-report", help="report.json of the tile's sign-off run")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run")
    parser.add_argument("--top-ir-report", help="report.json of a top run whose IR drop counts the tiles' power (default: --top-report)")
    parser.add_argument("--tile-sdc", nargs="+", default=[], help="the tile's constraints, every mode")
    parser.add_argument("--top-sdc", nargs="+", default=[], help="the top's constraints, every mode")
    args = parser.parse_args()

    start = time.time()
    rows = []
    failed = 0

    def judge(target, limit, figure, passed):
        nonlocal failed
        failed += 0 if passed else 1
        rows.append((target, limit, "pass" if passed else "FAIL", figure))

    def cannot_run(target, limit, error):
        judge(target, limit, f"cannot run: {error}", False)

    def skip(target, reason):
        rows.append((target, "", "skip", reason))

    figures = {}
    for level, database in (("tile placed", args.tile_placed_db), ("tile", args.tile_db), ("top", args.top_db)):
        try:
            figures[level] = layout_figures(database)
        except CannotRun as error:
            figures[level] = error

    # tile utilization, standard cells and taps over the core less macros
    band = f"{UTILIZATION_PCT:g}% +-{UTILIZATION_BAND_PCT:g}"
    for level, target in (("tile placed", "utilization, tile placed"), ("tile", "utilization, tile routed")):
        if isinstance(figures[level], CannotRun):
            cannot_run(target, band, figures[level])
            continue
        value = utilization(figures[level])
        figure = (f"{value:.1f}% ({figures[level]['cell_area']:.0f} um2 cells + {figures[level]['tap_area']:.0f} um2 taps, "
                  f"core less macros {figures[level]['core'][0] * figures[level]['core'][1] - figures[level]['macro_area']:.0f} um2)")
        judge(target, band, figure, abs(value - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT)

    # outline and channels of the top
    if isinstance(figures["top"], CannotRun):
        cannot_run("outline aspect", f"{ASPECT[0]:g}:1 to {ASPECT[1]:g}:1", figures["top"])
        cannot_run("channels between tiles", f"<= {CHANNEL_UM:g} um", figures["top"])
    else:
        width, height = figures["top"]["die"]
        aspect = width / height
        judge("outline aspect", f"{ASPECT[0]:g}:1 to {ASPECT[1]:g}:1", f"{aspect:.2f}:1 ({width:.3f} x {height:.3f} um)",
              ASPECT[0] <= aspect <= ASPECT[1])
        tiles = sorted(figures["top"]["tiles"], key=lambda tile: tile[1])
        if len(tiles) != TILES:
            cannot_run("channels between tiles", f"<= {CHANNEL_UM:g} um", f"{len(tiles)} tiles placed, not {TILES}")
        else:
            channels = [following[1] - preceding[2] for preceding, following in zip(tiles, tiles[1:])]
            one_row = len({tile[3] for tile in tiles}) == 1
            figure = f"{min(channels):.3f} to {max(channels):.3f} um" + ("" if one_row else ", tiles not in one row")
            judge("channels between tiles", f"<= {CHANNEL_UM:g} um", figure, one_row and 0 < min(channels) and max(channels) <= CHANNEL_UM)

    # SLVT share of each level's own cells, and of the unit with every tile copy
    limit = f"<= {SLVT_LIMIT_PCT:g}%"
    for level in ("tile", "top"):
        if isinstance(figures[level], CannotRun):
            cannot_run(f"SLVT share, {level}", limit, figures[level])
            continue
        share = 100.0 * figures[level]["slvt"] / figures[level]["cells"]
        judge(f"SLVT share, {level}", limit, f"{share:.2f}% ({figures[level]['slvt']} of {figures[level]['cells']} cells)",
              share <= SLVT_LIMIT_PCT)
    if not any(isinstance(figures[level], CannotRun) for level in ("tile", "top")):
        cells = TILES * figures["tile"]["cells"] + figures["top"]["cells"]
        slvt = TILES * figures["tile"]["slvt"] + figures["top"]["slvt"]
        judge("SLVT share, unit", limit, f"{100.0 * slvt / cells:.2f}% ({slvt} of {cells} cells)", 100.0 * slvt <= SLVT_LIMIT_PCT * cells)

    # static IR drop, the two levels added on each rail
    limit = f"<= {IR_LIMIT_PCT:g}%"
    try:
        tile_rails = ir_drops(args.tile_report)
        top_rails = ir_drops(args.top_ir_report or args.top_report)
        for rail in sorted(set(tile_rails) | set(top_rails)):
            if rail not in tile_rails or rail not in top_rails:
                cannot_run(f"IR drop {rail}, tile + top", limit, f"no figure for {rail} in the {'tile' if rail not in tile_rails else 'top'} report")
                continue
            total = tile_rails[rail] + top_rails[rail]
            judge(f"IR drop {rail}, tile + top", limit, f"{tile_rails[rail]:.3g}% + {top_rails[rail]:.3g}% = {total:.3g}%", total <= IR_LIMIT_PCT)
    except CannotRun as error:
        cannot_run("IR drop, tile + top", limit, error)

    # the sign-off command judges each level's clocks itself
    target = "skew and insertion delay at port registers"
    judged = []
    for level, report in (("tile", args.tile_report), ("top", args.top_report)):
        try:
            items = read_report(report).get("checks", {}).get("clocks", {}).get("items", [])
        except CannotRun:
            judged.append(f"{level} report not available")
            continue
        count = sum(1 for item in items if item.get("name", "").startswith("port_skew/"))
        if count == 0:
            cannot_run(f"{target}, {level}", "judged by sign-off", f"no port_skew item in {report}")
        judged.append(f"{level} {count} port_skew items")
    skip(target, f"judged by the sign-off clocks check ({', '.join(judged)})")

    # clock-pin slew is measured here only where the constraints limit it
    try:
        if not args.tile_sdc or not args.top_sdc:
            raise CannotRun("give the constraints of both levels")
        limits = clock_path_transition(args.tile_sdc + args.top_sdc)
        if limits:
            cannot_run("clock-pin slew", "set_max_transition -clock_path", f"limited at {', '.join(limits)}, which this script does not measure")
        else:
            skip("clock-pin slew", f"no set_max_transition -clock_path in {len(args.tile_sdc) + len(args.top_sdc)} constraint files")
    except CannotRun as error:
        cannot_run("clock-pin slew", "set_max_transition -clock_path", error)

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    for row in rows:
        print("  ".join(f"{row[column]:<{widths[column]}}" for column in range(3)) + "  " + row[3])
    seconds = time.time() - start
    judged_rows = sum(1 for row in rows if row[2] != "skip")
    if failed:
        print(f"TARGETS FAIL: {failed} of {judged_rows} targets missed or not measured, {seconds:.0f} s")
        return 1
    print(f"TARGETS PASS: {judged_rows} targets met, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
