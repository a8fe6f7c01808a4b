#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = 2.5


class CannotRun(Exception):
    pass


def openroad(script, **variables):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not installed")
    for name, value in variables.items():
        if name == "DATABASE" and not Path(value).is_file():
            raise CannotRun(f"missing database {value}")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                            env=os.environ | variables)
    return result.stdout + result.stderr


def flow_check(design, database, patterns):
    """lines of the flow's own placement check, run on this database"""
    text = openroad(REPO / "flow" / "lib" / "check_targets.tcl", DESIGN=design, DATABASE=str(database))
    matches = []
    for pattern in patterns:
        match = re.search(pattern, text, re.M)
        if not match:
            raise CannotRun(f"check_targets.tcl printed no line for {pattern!r} on {database}")
        matches.append(match)
    return matches


def slvt_share(database):
    text = openroad(REPO / "scripts" / "cell_mix.tcl", DATABASE=str(database))
    match = re.search(r"^cell_mix cells (\d+) slvt (\d+)$", text, re.M)
    if not match or int(match.group(1)) == 0:
        raise CannotRun(f"no cell count from {database}")
    cells, slvt = (int(value) for value in match.groups())
    return 100.0 * slvt / cells, slvt, cells


def ir_drops(report):
    """{rail: drop in % of the supply} from a level's sign-off report"""
    path = Path(report)
    if not path.is_file():
        raise CannotRun(f"missing report {report}")
    data = json.loads(path.read_text())
    worst = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise CannotRun(f"{report} has no figure ir_drop_pct (ir: {data.get('checks', {}).get('ir', {}).get('status', 'not run')})")
    rails = {}
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    return rails, float(worst)


def main():
    parser = argparse.ArgumentParser(description="targets of the specification that the sign-off command does not measure")
    parser.add_argument("--tile-db", help="the tile's final database")
    parser.add_argument("--top-db", help="the top's final database")
    parser.add_argument("--tile-report", help="report.json of the tile's sign-off run")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run")
    args = parser.parse_args()

    rows = []
    failed = 0

    def judge(target, limit, figure, passed):
        nonlocal failed
        failed += 0 if passed else 1
        rows.append((target, limit, figure, "pass" if passed else "FAIL"))

    def not_measured(target, limit, reason):
        judge(target, limit, f"not measured: {reason}", False)

    # placement targets, measured by the flow's own check
    if args.tile_db:
        try:
            match, = flow_check("bcu_tile", args.tile_db, [r"^(pass|FAIL): utilization ([\d.]+)%"])
            judge("tile utilization (check_targets.tcl)", "52% +-5", f"{match.group(2)}%", match.group(1) == "pass")
        except CannotRun as error:
            not_measured("tile utilization (check_targets.tcl)", "52% +-5", error)
    else:
        not_measured("tile utilization (check_targets.tcl)", "52% +-5", "no --tile-db")
    if args.top_db:
        try:
            outline, channels = flow_check("bcu_top", args.top_db, [r"^(pass|FAIL): outline (.*), aspect ([\d.]+):1",
                                                                    r"^(pass|FAIL): channels (.*) um between tiles"])
            judge("outline aspect (check_targets.tcl)", "6:1, 5.5 to 6.5", f"{outline.group(3)}:1, {outline.group(2)}", outline.group(1) == "pass")
            widths = [float(value) for value in channels.group(2).split()]
            judge("channels between tiles (check_targets.tcl)", "<= 12 um", f"{min(widths):g} to {max(widths):g} um", channels.group(1) == "pass")
        except CannotRun as error:
            not_measured("outline and channels (check_targets.tcl)", "6:1, <= 12 um", error)
    else:
        not_measured("outline and channels (check_targets.tcl)", "6:1, <= 12 um", "no --top-db")

    # SLVT share of each level
    for level, database in (("tile", args.tile_db), ("top", args.top_db)):
        target = f"SLVT share, {level}"
        if not database:
            not_measured(target, f"<= {SLVT_LIMIT_PCT:g}%", f"no --{level}-db")
            continue
        try:
            share, slvt, cells = slvt_share(database)
            judge(target, f"<= {SLVT_LIMIT_PCT:g}%", f"{share:.2f}% ({slvt} of {cells} cells)", share <= SLVT_LIMIT_PCT)
        except CannotRun as error:
            not_measured(target, f"<= {SLVT_LIMIT_PCT:g}%", error)

    # static IR drop, the two levels added on each rail
    try:
        if not args.tile_report or not args.top_report:
            raise CannotRun("both --tile-report and --top-report are needed")
        tile_rails, tile_worst = ir_drops(args.tile_report)
        top_rails, top_worst = ir_drops(args.top_report)
        rails = sorted(set(tile_rails) | set(top_rails))
        if not rails:
            rails = ["worst rail"]
        for rail in rails:
            # a rail without its own item takes the level's worst figure
            tile = tile_rails.get(rail, tile_worst)
            top = top_rails.get(rail, top_worst)
            judge(f"IR drop {rail}, tile + top", f"<= {IR_LIMIT_PCT:g}%", f"{tile:.3g}% + {top:.3g}% = {tile + top:.3g}%",
                  tile + top <= IR_LIMIT_PCT)
    except CannotRun as error:
        not_measured("IR drop, tile + top", f"<= {IR_LIMIT_PCT:g}%", error)

    width = max(len(row[0]) for row in rows)
    limit_width = max(len(row[1]) for row in rows)
    for target, limit, figure, verdict in rows:
        print(f"{target:<{width}}  {limit:<{limit_width}}  {verdict:<4}  {figure}")
    if failed:
        print(f"TARGETS FAIL: {failed} of {len(rows)} targets missed or not measured")
        return 1
    print(f"TARGETS PASS: {len(rows)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
