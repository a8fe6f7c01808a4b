#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

import spare_list

REPO = Path(os.path.abspath(__file__)).parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "max", "hold": "min"}
NETS = ("VDD", "VSS")
SRAM = "fakeram7_256x32"

# report_checks prints slack to 4 decimals, report.json and sta.tsv to 6
REPORT_TOLERANCE_NS = 0.00006

# A hand-off SDC must give every slack of its sign-off SDC. Folding the clock arrival
# into a delay differs from the timer's own sum by float rounding only, which reaches
# 0.001 ps on the 10 ns shift period.
SDC_SCRIPT = REPO / "scripts" / "handoff_sdc.tcl"
SDC_TOLERANCE_PS = 0.01
SDC_SESSION_SECONDS = 1800
SELF_CHECK_PS = 1.0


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
    unknown = [key for key in level if key not in needed + ["name", "blocks"]]
    if absent or unknown:
        raise HandoffError(f"--level {words[0]}: missing {absent or 'nothing'}, unknown {unknown or 'nothing'}")
    return level


def block_libs(level, corner):
    """Liberty views of the blocks placed in the level, CORNER standing for the corner"""
    return [Path(pattern.replace("CORNER", corner)) for pattern in level.get("blocks", "").split(",") if pattern]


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
    files = [run / "report.json", Path(level["views"]) / "6_final.def"]
    for mode in MODES:
        files.append(Path(level[f"sdc.{mode}"]))
        for corner in CORNERS:
            files.append(run / "timing" / mode / corner / "sta.tsv")
    for corner in CORNERS:
        files += block_libs(level, corner)
    return files


# timing reports

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def worst_path(path, check):
    """slack, startpoint, endpoint and time borrowed of a report_checks report's worst path, None when it holds no path"""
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
    worst = None
    for number, block in enumerate(blocks, 1):
        where = f"{path}: path {number}"
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        if not kind or kind.group(1) != CHECKS[check]:
            raise HandoffError(f"{where}: Path Type is {kind.group(1) if kind else 'missing'}, {CHECKS[check]} expected")
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(?:\s*\n?\s*\(([^)]*)\))?", block, re.M)
        if not start or not end:
            raise HandoffError(f"{where}: no Startpoint or Endpoint line")
        found = [SLACK_LINE.match(line) for line in block.splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            raise HandoffError(f"{where}: {len(found)} slack lines, the report is truncated or not from report_checks")
        slack = float(found[0].group(1))
        if (found[0].group(2) == "MET") != (slack >= 0):
            raise HandoffError(f"{where}: slack {slack} marked {found[0].group(2)}")
        latch = "latch" in (end.group(2) or "")
        taken = re.search(r"^actual time borrow\s+(-?\d+\.\d+)\s*$", block, re.M)
        if worst is None or slack < worst["slack"]:
            worst = {"slack": slack, "startpoint": start.group(1), "endpoint": end.group(1), "latch": latch,
                     "borrow": float(taken.group(1)) if taken else None}
    return worst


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
                named = worst_path(folder / f"{check}.rpt", check)
                worst = None if named is None else named["slack"]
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
                row[f"{check}_path"] = named
            row["tns"] = table["max"][1]
            timing[mode, corner] = row

    supply, drops = ir_figures(run)
    if "ir_drop_mv" in figures and abs(max(drops.values()) * 1e3 - figures["ir_drop_mv"]) > 0.001:
        raise HandoffError(f"{run / 'ir'}: worst drop {max(drops.values()) * 1e3:.3f} mV, report.json gives {figures['ir_drop_mv']}")
    return {"inputs": inputs, "figures": figures, "verdict": verdict, "timing": timing, "supply": supply, "drops": drops}


def picoseconds(value):
    return "--" if value is None else f"{value * 1e3:+.1f}"


def summary(level, run, named_run, commit, tree):
    built = f"run {named_run}" if named_run else "no named run"
    lines = [f"{level['name']} (cell {level['cell']}), sign-off run {relative(level['signoff'])}",
             f"built by {built}, gathered at commit {commit[:12]} ({tree})",
             run["verdict"], "",
             f"{'Mode':<6} {'Corner':<6} {'WNS (ps)':>9} {'TNS (ps)':>9} {'Hold (ps)':>10}  Basis"]
    for (mode, corner), row in run["timing"].items():
        basis = "" if corner == "TT" else "estimate"
        lines.append(f"{mode:<6} {corner:<6} {picoseconds(row['setup']):>9} {row['tns'] * 1e3:>9.1f} "
                     f"{picoseconds(row['hold']):>10}  {basis}".rstrip())
    paths = []
    for (mode, corner), row in run["timing"].items():
        for check in CHECKS:
            named = row[f"{check}_path"]
            if named is None:
                paths.append((mode, corner, check, "--", "no path", ""))
                continue
            endpoint = named["endpoint"]
            if named["latch"] and named["borrow"] is not None:
                endpoint += f" (latch, {named['borrow'] * 1e3:.1f} ps borrowed)"
            elif named["latch"]:
                endpoint += " (latch)"
            paths.append((mode, corner, check, picoseconds(named["slack"]), named["startpoint"], endpoint))
    width = max(len("Startpoint"), *(len(path[4]) for path in paths))
    lines += ["", f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Slack (ps)':>10}  {'Startpoint':<{width}}  Endpoint"]
    for mode, corner, check, slack, startpoint, endpoint in paths:
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {slack:>10}  {startpoint:<{width}}  {endpoint}".rstrip())

    lines += ["", f"{'Net':<6} {'Worst drop (mV)':>15} {'Drop (%)':>9}  Basis"]
    for net, drop in run["drops"].items():
        lines.append(f"{net:<6} {drop * 1e3:>15.3f} {drop / run['supply'] * 100:>9.3f}  estimate")
    notes = ("WNS and hold are the worst slacks of setup.rpt and hold.rpt, and the second table names their paths. "
             "A path into a latch is timed to the latch's opening edge. Where the data arrives later, the latch borrows "
             "the difference from the path that it launches, and the slack reads 0. TNS adds up the negative setup slack "
             f"of every endpoint in the run's sta.tsv. {SRAM} has a typical Liberty view only, which the SDC derates by "
             "10% each way. Timing at SS and FF and the IR drop, which takes the SRAM power from that view, are "
             f"estimates. The hand-off SDCs ({level['cell']}_MODE_CORNER.sdc) give the sign-off SDCs' slack at every "
             "port and endpoint (timing/sdc_check.txt).")
    lines += ["", *textwrap.wrap(notes, 100), ""]
    return "\n".join(lines)


# hand-off SDCs

def sdc_session(environment, log):
    """one openroad session of scripts/handoff_sdc.tcl; its table must close with 'end'"""
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SDC_SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=REPO, env=dict(os.environ, **environment), stdin=subprocess.DEVNULL,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SDC_SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise HandoffError(f"{relative(log)}: openroad did not finish ({error})")
    table = Path(environment["TABLE"])
    text = table.read_text() if table.is_file() else ""
    if result.returncode != 0 or not text.endswith("end\n"):
        tail = log.read_text(errors="replace").strip().splitlines()[-1:] or ["empty log"]
        raise HandoffError(f"{relative(log)}: openroad exited {result.returncode}: {tail[0][:120]}")
    return read_slacks(table)


def read_slacks(path):
    """{(kind, side, name): ps} of a table that scripts/handoff_sdc.tcl wrote"""
    figures = {}
    for line in path.read_text().splitlines()[:-1]:
        row = line.split("\t")
        try:
            if row[0] == "worst":
                key, value = ("worst", row[1], ""), float(row[2])
            elif row[0] in ("port", "endpoint"):
                key, value = (row[0], row[1], row[2]), float(row[3])
            else:
                raise ValueError(row[0])
        except (IndexError, ValueError):
            raise HandoffError(f"{path}: cannot read row {line[:80]}")
        figures[key] = min(value, figures.get(key, math.inf))
    return figures


def differences(reference, candidate):
    """figures of one table that the other lacks or gives otherwise, largest difference first"""
    found = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            found.append((math.inf, key, reference.get(key), candidate.get(key)))
        elif abs(candidate[key] - reference[key]) > SDC_TOLERANCE_PS:
            found.append((abs(candidate[key] - reference[key]), key, reference[key], candidate[key]))
    return sorted(found, key=lambda item: -item[0])


def describe(difference):
    _, (kind, side, name), reference, candidate = difference
    check = "setup" if side == "max" else "hold"
    where = f"{kind} {name} {check}" if name else f"worst {check}"
    if reference is None or candidate is None:
        return f"{where} {'only in the hand-off SDC' if reference is None else 'missing'}"
    return f"{where} {candidate:+.3f} ps against {reference:+.3f} ps"


def altered_copy(source, target):
    """a copy of a hand-off SDC with the first single-port -max delay raised; the port's name"""
    lines = source.read_text().splitlines()
    for number, line in enumerate(lines):
        match = re.match(r"^(set_(?:input|output)_delay -clock \S+ -max )(-?\d+\.\d+)( \[get_ports (\w+)\])$", line)
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + SELF_CHECK_PS:.4f}{match.group(3)}"
            target.write_text("\n".join(lines) + "\n")
            return match.group(4), line.split()[0]
    raise HandoffError(f"{source}: no single-port -max delay to alter for the self-check")


def hand_off_sdcs(levels, runs, staging, work, jobs):
    """writes each level's SDC per mode and corner and its timing/sdc_check.txt; returns {(level, mode, corner): SDC}"""
    sessions = {}
    for level in levels:
        for mode in MODES:
            source = Path(level[f"sdc.{mode}"])
            for corner in CORNERS:
                copies = sorted((Path(level["signoff"]) / "liberty").rglob(f"*_{corner}_*.lib"))
                common = {"CORNER": corner, "ODB": str(Path(level["views"]).resolve() / "6_final.odb"),
                          "RUN_LIBERTY": " ".join(str(copy.resolve()) for copy in copies),
                          "SPEF": str(Path(level["signoff"]).resolve() / "parasitics" / f"{corner}.spef"),
                          "BLOCK_LIBS": " ".join(str(lib.resolve()) for lib in block_libs(level, corner))}
                folder = work / level["name"]
                sdc = staging / level["name"] / f"{level['cell']}_{mode}_{corner}.sdc"
                sessions[level["name"], mode, corner] = {
                    "signoff": (dict(common, ROLE="signoff", SDC=str(source.resolve()), SOURCE_NAME=relative(source),
                                     OUT=str(sdc.resolve()), TABLE=str((folder / f"{mode}_{corner}_signoff.tsv").resolve())),
                                folder / f"{mode}_{corner}_signoff.log"),
                    "handoff": (dict(common, ROLE="handoff", SDC=str(sdc.resolve()),
                                     TABLE=str((folder / f"{mode}_{corner}_handoff.tsv").resolve())),
                                folder / f"{mode}_{corner}_handoff.log"),
                    "sdc": sdc}

    # the first level's functional SDC at TT, with one port's delay changed, must fail the comparison
    probe_key = (levels[0]["name"], "func", "TT")
    probe = work / levels[0]["name"] / "self_check.sdc"
    environment, log = sessions[probe_key]["handoff"]
    probe_session = (dict(environment, SDC=str(probe.resolve()), TABLE=str(probe.with_suffix(".tsv").resolve())),
                     probe.with_suffix(".log"))

    print(f"hand-off SDCs: {2 * len(sessions) + 1} openroad sessions, {jobs} at a time, logs in {relative(work)}", file=sys.stderr)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        reference = dict(zip(sessions, pool.map(lambda session: sdc_session(*session["signoff"]), sessions.values())))
        for key, session in sessions.items():
            text = session["sdc"].read_text()
            leftover = re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|-reference_pin|/opt/signoff", text, re.M)
            if leftover:
                raise HandoffError(f"{relative(session['sdc'])}: still holds '{leftover.group(0).strip()}'")
        altered, command = altered_copy(sessions[probe_key]["sdc"], probe)
        tables = list(pool.map(lambda session: sdc_session(*session),
                               [session["handoff"] for session in sessions.values()] + [probe_session]))
    handed = dict(zip(sessions, tables))

    probe_found = differences(reference[probe_key], tables[-1])
    named = [item for item in probe_found if item[1][2] == altered]
    if not named:
        raise HandoffError(f"{relative(probe)}: {command} of {altered} raised by {SELF_CHECK_PS} ps, "
                           "yet the comparison finds no difference at that port")
    self_check = (f"Self-check: a copy of {sessions[probe_key]['sdc'].name} with the -max {command} of {altered} "
                  f"raised by {SELF_CHECK_PS:.0f} ps fails the comparison at {len(probe_found)} figures, "
                  f"first {describe(probe_found[0])}.")

    failures = []
    for level in levels:
        run = runs[level["name"]]
        lines = [f"{level['name']}: hand-off SDCs against the sign-off SDCs on the final layout with the sign-off run's SPEF,",
                 "timed by scripts/handoff_sdc.tcl in one openroad session per mode, corner and SDC. Slack in ps.", "",
                 f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Sign-off run':>12} {'Sign-off SDC':>12} {'Hand-off SDC':>12} "
                 f"{'Figures':>8} {'Largest difference':>18}"]
        for mode in MODES:
            for corner in CORNERS:
                key = (level["name"], mode, corner)
                found = differences(reference[key], handed[key])
                failures += [f"{level['name']} {mode} {corner}: {describe(item)}" for item in found[:3]]
                for check, side in CHECKS.items():
                    figure = run["figures"].get(f"{check}_slack_{mode}_{corner}_ns")
                    own = reference[key].get(("worst", side, ""))
                    if figure is not None and (own is None or abs(own - figure * 1e3) > REPORT_TOLERANCE_NS * 1e3):
                        failures.append(f"{level['name']} {mode} {corner}: worst {check} here {own} ps, the sign-off run's {figure} ns")
                    compared = [k for k in reference[key] if k[1] == side and k in handed[key]]
                    largest = max((abs(handed[key][k] - reference[key][k]) for k in compared), default=0.0)
                    lines.append(f"{mode:<6} {corner:<6} {check:<6} {'--' if figure is None else f'{figure * 1e3:+.3f}':>12} "
                                 f"{reference[key].get(('worst', side, ''), math.nan):>+12.3f} "
                                 f"{handed[key].get(('worst', side, ''), math.nan):>+12.3f} {len(compared):>8} {largest:>18.4f}")
        lines += ["",
                  "Figures counts the worst slack, each port's and each endpoint's, which must agree to within "
                  f"{SDC_TOLERANCE_PS} ps.",
                  "Sign-off run is the run's report.json, which the sign-off SDC timed here must match."]
        if level is levels[0]:
            lines += ["", self_check]
        (staging / level["name"] / "timing").mkdir(parents=True, exist_ok=True)
        (staging / level["name"] / "timing" / "sdc_check.txt").write_text("\n".join(lines) + "\n")
    if failures:
        raise HandoffError("the hand-off SDCs differ from the sign-off SDCs:\n  " + "\n  ".join(failures[:20]))
    return {key: session["sdc"] for key, session in sessions.items()}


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
                        help="NAME cell=CELL views=FOLDER signoff=RUN_FOLDER sdc.func=FILE sdc.shift=FILE "
                             "[blocks=LIB,...], CORNER in a block's Liberty path standing for the corner")
    parser.add_argument("--jobs", type=int, default=1, help="openroad sessions at a time for the SDCs, one thread each")
    parser.add_argument("--run", default="", help="the run in runs/ that built the levels (a release names it), "
                                                  "written into each summary and the manifest")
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
        work = out.with_name(out.name + ".work")
        shutil.rmtree(staging, ignore_errors=True)
        shutil.rmtree(work, ignore_errors=True)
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
            files = level_files(level)
            for kind, source in (("database", files[f"{level['cell']}.odb"]), ("GDS", files[f"{level['cell']}.gds"]),
                                 *(("SDC", Path(level[f"sdc.{mode}"])) for mode in MODES)):
                if hashes[relative(source)] not in signed:
                    raise HandoffError(f"{relative(source)} is not the {kind} that {relative(level['signoff'])} signed off")

        # any file that a run read must be the one handed off
        for level in levels:
            for path, digest in runs[level["name"]]["inputs"].items():
                if path in hashes and hashes[path] != digest:
                    raise HandoffError(f"{path} has changed since {relative(level['signoff'])} read it")

        written = hand_off_sdcs(levels, runs, staging, work, arguments.jobs)
        for (name, mode, corner), target in written.items():
            level = next(level for level in levels if level["name"] == name)
            rows.append((f"{name}/{target.name}", target.stat().st_size, file_hash(target),
                         f"scripts/handoff_sdc.tcl from {relative(level[f'sdc.{mode}'])} at {corner}"))
        # each level's spare cells, with master, place and state, for a later change
        for level in levels:
            layout = Path(level["views"]) / "6_final.def"
            try:
                cells = spare_list.spares(*spare_list.read_def(layout))
            except spare_list.DefError as error:
                raise HandoffError(str(error))
            if not cells:
                raise HandoffError(f"{relative(layout)} has no spare cells")
            target = staging / level["name"] / "spare_cells.tsv"
            with open(target, "w") as table:
                table.write("instance\tmaster\tkind\tisland\tx_um\ty_um\torient\tstate\tclock_root\n")
                for name, master, kind, island, x, y, orient, state, clock in cells:
                    table.write(f"{name}\t{master}\t{kind}\t{island}\t{x:.3f}\t{y:.3f}\t{orient}\t{state}\t{clock}\n")
            rows.append((f"{level['name']}/spare_cells.tsv", target.stat().st_size, file_hash(target),
                         f"scripts/spare_list.py from {relative(layout)}"))

        for level in levels:
            for name, source in (("timing/sdc_check.txt", "scripts/handoff.py from the SDC sessions"),
                                 ("summary.txt", f"scripts/handoff.py from {relative(level['signoff'])}")):
                target = staging / level["name"] / name
                if name == "summary.txt":
                    target.write_text(summary(level, runs[level["name"]], arguments.run, commit, tree))
                rows.append((f"{level['name']}/{name}", target.stat().st_size, file_hash(target), source))

        with open(staging / "manifest.tsv", "w") as manifest:
            manifest.write("file\tbytes\tsha256\tsource\tcommit\ttree\trun\n")
            for row in sorted(rows):
                manifest.write("\t".join(map(str, row)) + f"\t{commit}\t{tree}\t{arguments.run or '--'}\n")

        shutil.rmtree(out, ignore_errors=True)
        staging.rename(out)
        shutil.rmtree(work)
    except HandoffError as error:
        print(f"HANDOFF FAIL {arguments.out}: {error}", file=sys.stderr)
        if "staging" in locals():
            shutil.rmtree(staging, ignore_errors=True)
        if "work" in locals() and work.exists():
            print(f"the SDC sessions' logs and tables are kept in {relative(work)}", file=sys.stderr)
        return 1

    for level in levels:
        print((out / level["name"] / "summary.txt").read_text())
        print((out / level["name"] / "timing" / "sdc_check.txt").read_text())
    print(f"HANDOFF {out}: {len(rows)} files, commit {commit[:12]}, tree {tree}, run {arguments.run or '--'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
