#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(os.path.abspath(__file__)).parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "max", "hold": "min"}
NETS = ("VDD", "VSS")
SRAM = "fakeram7_256x32"

# report_checks prints slack to 4 decimals, report.json and sta.tsv to 6
REPORT_TOLERANCE_NS = 0.00006


class HandoffError(Exception):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(REPO))
    except ValueError:
        return str(path)


def parse_level(words):
    if len(words) < 2:
        raise HandoffError(f"--level {' '.join(words)}: give a name and key=value pairs")
    level = {"name": words[0]}
    for word in words[1:]:
        key, sign, value = word.partition("=")
        if not sign or not value:
            raise HandoffError(f"--level {words[0]}: '{word}' is not key=value")
        level[key] = value
    needed = ["cell", "views", "signoff"] + [f"sdc.{mode}" for mode in MODES]
    absent = [key for key in needed if key not in level]
    unknown = [key for key in level if key not in needed + ["name"]]
    if absent or unknown:
        raise HandoffError(f"--level {words[0]}: missing {absent or 'nothing'}, unknown {unknown or 'nothing'}")
    return level


def level_files(level):
    cell = level["cell"]
    views = Path(level["views"])
    run = Path(level["signoff"])
    files = {
        f"{cell}.odb": views / "6_final.odb",
        f"{cell}.gds": views / "6_final.gds",
        f"{cell}.lef": views / f"{cell}.lef",
        f"{cell}.v": run / "layout" / "final.v",
    }
    for corner in CORNERS:
        files[f"{cell}_{corner}.lib"] = views / f"{cell}_{corner}.lib"
        files[f"{cell}_{corner}.spef"] = run / "parasitics" / f"{corner}.spef"
    for mode in MODES:
        files[f"{cell}_{mode}.sdc"] = Path(level[f"sdc.{mode}"])
        for corner in CORNERS:
            for check in CHECKS:
                files[f"timing/{mode}_{corner}_{check}.rpt"] = run / "timing" / mode / corner / f"{check}.rpt"
    for net in NETS:
        files[f"ir/{net}.log"] = run / "ir" / f"{net}.log"
        files[f"ir/{net}.voltage.csv"] = run / "ir" / f"{net}.voltage.csv"
        files[f"ir/{net}.current.csv"] = run / "ir" / f"{net}.current.csv"
    return files


def read_only_files(level):
    run = Path(level["signoff"])
    files = [run / "report.json"]
    for mode in MODES:
        for corner in CORNERS:
            files.append(run / "timing" / mode / corner / "sta.tsv")
    return files


# timing reports

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def worst_path_slack(path, check):
    """worst slack of a report_checks report, None when it holds no path"""
    text = path.read_text(errors="replace")
    if not text.strip():
        raise HandoffError(f"{path}: empty report")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    lead = blocks.pop(0).strip()
    if not blocks:
        if lead == "No paths found.":
            return None
        raise HandoffError(f"{path}: no Startpoint and no 'No paths found.', not a report_checks report")
    if lead:
        raise HandoffError(f"{path}: unexpected text before the first path: {lead.splitlines()[0][:60]}")
    slacks = []
    for number, block in enumerate(blocks, 1):
        where = f"{path}: path {number}"
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        if not kind or kind.group(1) != CHECKS[check]:
            raise HandoffError(f"{where}: Path Type is {kind.group(1) if kind else 'missing'}, {CHECKS[check]} expected")
        if not re.search(r"^Endpoint: ", block, re.M):
            raise HandoffError(f"{where}: no Endpoint line")
        found = [SLACK_LINE.match(line) for line in block.splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            raise HandoffError(f"{where}: {len(found)} slack lines, the report is truncated or not from report_checks")
        slack = float(found[0].group(1))
        if (found[0].group(2) == "MET") != (slack >= 0):
            raise HandoffError(f"{where}: slack {slack} marked {found[0].group(2)}")
        slacks.append(slack)
    return min(slacks)


def endpoint_slacks(path):
    """worst slack and total negative slack per side from the timer's endpoint table"""
    rows = [line.split("\t") for line in path.read_text(errors="replace").splitlines() if line]
    if not rows or rows[-1] != ["end"]:
        raise HandoffError(f"{path}: no closing 'end' row, the table is truncated")
    worst = {}
    endpoints = {"max": {}, "min": {}}
    for row in rows:
        try:
            if row[0] == "worst":
                worst[row[1]] = float(row[2])
            elif row[0] == "slack":
                side, pin = row[1], row[5]
                value = float(row[4])
                endpoints[side][pin] = min(value, endpoints[side].get(pin, math.inf))
        except (IndexError, KeyError, ValueError):
            raise HandoffError(f"{path}: cannot read row {chr(9).join(row)[:80]}")
    result = {}
    for side in ("max", "min"):
        if side not in worst:
            raise HandoffError(f"{path}: no 'worst {side}' row")
        slacks = endpoints[side].values()
        if slacks and abs(min(slacks) - worst[side]) > 1e-6:
            raise HandoffError(f"{path}: worst {side} {worst[side]} but the endpoints' worst is {min(slacks)}")
        result[side] = (worst[side], sum(min(0.0, slack) for slack in slacks), len(slacks))
    return result


# IR drop

def ir_figures(run):
    supply = None
    drops = {}
    for net in NETS:
        log = run / "ir" / f"{net}.log"
        text = log.read_text(errors="replace")
        fields = dict(re.findall(r"^(Net|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", text, re.M))
        if fields.get("Net") != net or "Worstcase IR drop" not in fields or "SCRIPT FINISHED" not in text:
            raise HandoffError(f"{log}: no finished IR report of net {net}")
        if net == "VDD":
            supply = float(fields["Supply voltage"])

        # the log rounds to three digits, so the drop is read from the node voltages
        table = run / "ir" / f"{net}.voltage.csv"
        with open(table, newline="") as handle:
            try:
                volts = [float(row["Voltage"]) for row in csv.DictReader(handle)]
            except (KeyError, TypeError, ValueError):
                raise HandoffError(f"{table}: no Voltage column of numbers")
        if not volts:
            raise HandoffError(f"{table}: no nodes")
        drop = supply - min(volts) if net == "VDD" else max(volts)
        printed = fields["Worstcase IR drop"]
        mantissa, _, exponent = printed.partition("e")
        step = 10.0 ** (int(exponent or 0) - len(mantissa.partition(".")[2]))
        if abs(drop - float(printed)) > step * 1.01:
            raise HandoffError(f"{table}: worst drop {drop * 1e3:.3f} mV, its log says {printed} V")
        drops[net] = drop
    return supply, drops


# sign-off run

def verdict_line(report):
    statuses = {}
    for check, result in report["checks"].items():
        statuses.setdefault(result["status"], []).append(check)
    line = f"SIGNOFF {report['verdict']} {report['name']}"
    if report["verdict"] != "PASS":
        line += " (not signed off)"
    line += f": {len(statuses.pop('pass', []))} passed"
    failed = statuses.pop("fail", []) + statuses.pop("error", [])
    for word, checks in (("failed", failed), ("open", statuses.pop("open", [])),
                         ("not applicable", statuses.pop("n/a", [])), ("not run", report.get("not_run", []))):
        if checks:
            line += f"; {word}: {', '.join(checks)}"
    for status, checks in statuses.items():
        line += f"; {status}: {', '.join(checks)}"
    return line


def read_run(level):
    run = Path(level["signoff"])
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
        verdict = verdict_line(report)
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError) as error:
        raise HandoffError(f"{path}: not a sign-off report ({error})")

    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = run / "timing" / mode / corner
            table = endpoint_slacks(folder / "sta.tsv")
            row = {}
            for check, side in CHECKS.items():
                worst = worst_path_slack(folder / f"{check}.rpt", check)
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if worst is None:
                    if figure is not None:
                        raise HandoffError(f"{folder / f'{check}.rpt'}: no path, but report.json gives {figure} ns")
                else:
                    if figure is None:
                        raise HandoffError(f"{path}: no {check}_slack_{mode}_{corner}_ns beside {folder / f'{check}.rpt'}")
                    for name, value in (("report.json", figure), ("sta.tsv", table[side][0])):
                        if abs(value - worst) > REPORT_TOLERANCE_NS:
                            raise HandoffError(f"{folder / f'{check}.rpt'}: worst slack {worst} ns, {name} gives {value} ns")
                row[check] = worst
            row["tns"] = table["max"][1]
            timing[mode, corner] = row

    supply, drops = ir_figures(run)
    if "ir_drop_mv" in figures and abs(max(drops.values()) * 1e3 - figures["ir_drop_mv"]) > 0.001:
        raise HandoffError(f"{run / 'ir'}: worst drop {max(drops.values()) * 1e3:.3f} mV, report.json gives {figures['ir_drop_mv']}")
    return {"inputs": inputs, "verdict": verdict, "timing": timing, "supply": supply, "drops": drops}


def picoseconds(value):
    return "--" if value is None else f"{value * 1e3:+.1f}"


def summary(level, run):
    lines = [f"{level['name']} (cell {level['cell']}), sign-off run {relative(level['signoff'])}",
             run["verdict"], "",
             f"{'Mode':<6} {'Corner':<6} {'WNS (ps)':>9} {'TNS (ps)':>9} {'Hold (ps)':>10}  Basis"]
    for (mode, corner), row in run["timing"].items():
        basis = "" if corner == "TT" else "estimate"
        lines.append(f"{mode:<6} {corner:<6} {picoseconds(row['setup']):>9} {row['tns'] * 1e3:>9.1f} "
                     f"{picoseconds(row['hold']):>10}  {basis}".rstrip())
    lines += ["", f"{'Net':<6} {'Worst drop (mV)':>15} {'Drop (%)':>9}  Basis"]
    for net, drop in run["drops"].items():
        lines.append(f"{net:<6} {drop * 1e3:>15.3f} {drop / run['supply'] * 100:>9.3f}  estimate")
    lines += ["",
              "WNS and hold are the worst slacks of setup.rpt and hold.rpt. TNS adds up the negative setup slack",
              f"of every endpoint in the run's sta.tsv. {SRAM} has a typical Liberty view only, which the SDC",
              "derates by 10% each way. Timing at SS and FF and the IR drop, which takes the SRAM power from that",
              "view, are estimates.",
              ""]
    return "\n".join(lines)


# gathering

def git_state():
    try:
        commit = subprocess.run(["git", "-C", str(REPO), "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(REPO), "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the checkout's commit: {error}")
    return commit, "clean" if not changes.strip() else f"modified ({len(changes.splitlines())} paths)"


def copy_hashed(source, target):
    digest = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while chunk := reader.read(1 << 22):
            digest.update(chunk)
            writer.write(chunk)
    shutil.copystat(source, target)
    return digest.hexdigest()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        while chunk := reader.read(1 << 22):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="gathers one revision's hand-off views from its built levels and sign-off runs")
    parser.add_argument("--out", required=True, help="hand-off folder of the revision, replaced when every input is present and read")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="WORD",
                        help="NAME cell=CELL views=FOLDER signoff=RUN_FOLDER sdc.func=FILE sdc.shift=FILE")
    arguments = parser.parse_args()

    try:
        levels = [parse_level(words) for words in arguments.level]

        # every input before anything is read
        missing = []
        for level in levels:
            absent = [Path(level[key]) for key in ("views", "signoff") if not Path(level[key]).is_dir()]
            missing += [f"{level['name']}: {relative(folder)}/ (the whole folder)" for folder in absent]
            for path in list(level_files(level).values()) + read_only_files(level):
                if not path.is_file() and not any(folder in path.parents for folder in absent):
                    missing.append(f"{level['name']}: {relative(path)}")
        if missing:
            raise HandoffError(f"{len(missing)} missing:\n  " + "\n  ".join(missing))

        for level in levels:
            views = Path(level["views"])
            database = views / "6_final.odb"
            for name in (f"{level['cell']}.lef", *(f"{level['cell']}_{corner}.lib" for corner in CORNERS), "6_final.gds"):
                if (views / name).stat().st_mtime < database.stat().st_mtime:
                    raise HandoffError(f"{relative(views / name)} is older than {relative(database)}")

        runs = {level["name"]: read_run(level) for level in levels}
        commit, tree = git_state()

        out = Path(arguments.out)
        staging = out.with_name(out.name + ".partial")
        shutil.rmtree(staging, ignore_errors=True)
        rows = []
        hashes = {}
        for level in levels:
            run = runs[level["name"]]
            for name, source in level_files(level).items():
                target = staging / level["name"] / name
                digest = copy_hashed(source, target)
                hashes[relative(source)] = digest
                rows.append((f"{level['name']}/{name}", target.stat().st_size, digest, relative(source)))
            for source in read_only_files(level):
                hashes[relative(source)] = file_hash(source)

            # a database, GDS or SDC that the run did not judge would not match its reports
            signed = set(run["inputs"].values())
            for name in (f"{level['cell']}.odb", f"{level['cell']}.gds", *(f"{level['cell']}_{mode}.sdc" for mode in MODES)):
                source = relative(level_files(level)[name])
                if hashes[source] not in signed:
                    raise HandoffError(f"{source} is not the {name.partition('.')[2]} that {relative(level['signoff'])} signed off")

            target = staging / level["name"] / "summary.txt"
            target.write_text(summary(level, run))
            rows.append((f"{level['name']}/summary.txt", target.stat().st_size, file_hash(target),
                         f"scripts/handoff.py from {relative(level['signoff'])}"))

        # any file that a run read must be the one handed off
        for level in levels:
            for path, digest in runs[level["name"]]["inputs"].items():
                if path in hashes and hashes[path] != digest:
                    raise HandoffError(f"{path} has changed since {relative(level['signoff'])} read it")

        with open(staging / "manifest.tsv", "w") as manifest:
            manifest.write("file\tbytes\tsha256\tsource\tcommit\ttree\n")
            for row in sorted(rows):
                manifest.write("\t".join(map(str, row)) + f"\t{commit}\t{tree}\n")

        shutil.rmtree(out, ignore_errors=True)
        staging.rename(out)
    except HandoffError as error:
        print(f"HANDOFF FAIL {arguments.out}: {error}", file=sys.stderr)
        if "staging" in locals():
            shutil.rmtree(staging, ignore_errors=True)
        return 1

    for level in levels:
        print((out / level["name"] / "summary.txt").read_text())
    print(f"HANDOFF {out}: {len(rows)} files, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
