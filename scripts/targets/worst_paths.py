#!/usr/bin/env python3
"""Worst setup and hold paths of dmvd for the release record."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
COUNT = 10
SESSION_LIMIT_S = 3600
SETUP_SESSIONS = (("func", "SS"),)
HOLD_SESSIONS = (("func", "FF"), ("shift", "FF"), ("capture", "FF"))
MODE_ORDER = ("func", "shift", "capture")

# Lines of the timer's path report
NUMBER = r"(-?\d+\.\d+)"
PIN_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$")
CLOCK_PIN_ROW = re.compile(rf"^\s*{NUMBER}\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$")
STEP = re.compile(
    rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock network delay \((?:propagated|ideal)\)"
    r"|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism|input external delay|output external delay"
    r"|(?:library|clock gating) \w+ time|max_delay|min_delay)$"
)
TOTAL = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time)$")
CHECK = re.compile(r"^(library|clock gating) (\w+) time$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$")
CONTINUED = re.compile(r"^\s+\(.*\)$")
GROUP = re.compile(r"^Path (Group|Type): (.+)$")
HEADING = re.compile(r"^\s*Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")


class Failure(Exception):
    pass


def session(database, mode, corner, delay, parasitics, stem):
    paths = stem.with_name(f"{stem.name}.{mode}.{corner}.txt")
    log = stem.with_name(f"{stem.name}.{mode}.{corner}.log")
    paths.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=str(database), CORNER=corner, MODE=mode, DELAY=delay, COUNT=str(COUNT), PATHS=str(paths))
    environment.update(parasitics)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / "worst_paths.tcl")]
    started = time.monotonic()
    with log.open("w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad for {mode} at {corner} ran out of its {SESSION_LIMIT_S} s, see {log}") from None
    if result.returncode:
        errors = [line.strip() for line in log.read_text().splitlines() if "ERROR" in line or line.startswith("Error")]
        raise Failure(f"openroad for {mode} at {corner} exited with {result.returncode}: {errors[-1] if errors else log}")
    print(f"{mode} {corner}: {time.monotonic() - started:.0f} s, {paths}")
    return parse(paths, mode, corner, delay)


def parse(path, mode, corner, delay):
    if not path.is_file():
        raise Failure(f"no path report {path}")
    lines = path.read_text().splitlines()
    expected = [f"mode\t{mode}", f"corner\t{corner}", f"delay\t{delay}"]
    if lines[:3] != expected or len(lines) < 5 or not lines[3].startswith("parasitics\t") or lines[4] != "report":
        raise Failure(f"{path}: header is not {expected}")
    if lines[-1] != "end":
        raise Failure(f"{path} is incomplete")
    parasitics = lines[3].split("\t", 1)[1]

    found = []
    block = None
    for number, text in enumerate(lines[5:-1], 6):
        where = f"{path}:{number}"
        if not text.strip() or RULE.match(text) or HEADING.match(text) or CONTINUED.match(text):
            continue
        if match := POINT.match(text):
            if match[1] == "Startpoint":
                if block is not None:
                    raise Failure(f"{where}: path without a slack")
                block = {"section": "launch", "rows": [], "steps": {"launch": [], "capture": []}, "totals": {}, "where": where}
            elif block is None:
                raise Failure(f"{where}: end point outside a path")
            continue
        if block is None:
            raise Failure(f"{where}: unexpected line {text!r}")
        if match := GROUP.match(text):
            if match[1] == "Type" and match[2] != delay:
                raise Failure(f"{where}: path type {match[2]}, expected {delay}")
            continue
        if (match := PIN_ROW.match(text)) and block["section"] == "launch":
            block["rows"].append((float(match[1]), float(match[2]), match[3], match[4]))
        elif CLOCK_PIN_ROW.match(text) and block["section"] == "capture":
            pass
        elif match := STEP.match(text):
            if block["section"] not in ("launch", "capture"):
                raise Failure(f"{where}: unexpected line {text!r}")
            block["steps"][block["section"]].append((match[3], float(match[1]), float(match[2])))
        elif match := TOTAL.match(text):
            if block["section"] == "launch" and match[2] == "data arrival time":
                block["totals"]["arrival"] = float(match[1])
                block["section"] = "capture"
            elif block["section"] == "capture" and match[2] == "data required time":
                block["totals"]["required"] = float(match[1])
                block["section"] = "summary"
            elif block["section"] != "summary":
                raise Failure(f"{where}: unexpected line {text!r}")
        elif (match := SLACK.match(text)) and block["section"] == "summary":
            block["totals"]["slack"] = float(match[1])
            found.append(measure(block, delay, mode))
            block = None
        else:
            raise Failure(f"{where}: unexpected line {text!r}")
    if block is not None:
        raise Failure(f"{path}: last path has no slack")
    return parasitics, found


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def measure(block, delay, mode):
    where = block["where"]
    rows = block["rows"]
    launch_steps = {label: (step, total) for label, step, total in block["steps"]["launch"]}
    capture_steps = {label: step for label, step, _ in block["steps"]["capture"]}
    edge = next((total for label, (_, total) in launch_steps.items() if label.startswith("clock ") and "edge" in label), 0.0)
    launch = next((step for label, (step, _) in launch_steps.items() if label.startswith("clock network delay")), 0.0)
    capture = next((step for label, step in capture_steps.items() if label.startswith("clock network delay")), 0.0)
    if len(rows) < 2:
        raise Failure(f"{where}: path of {len(rows)} pins")

    # Launch
    # A register or macro path begins with its clock pin and the arc to its output, a port path with the port.
    _, first_time, first_pin, first_cell = rows[0]
    if first_cell == "in":
        start, macro, data_rows = first_pin, 0.0, rows
    else:
        if instance(rows[1][2]) != instance(first_pin):
            raise Failure(f"{where}: {first_pin} is not followed by an output of its own instance")
        if abs(first_time - edge - launch) > 0.02:
            raise Failure(f"{where}: clock arrival {first_time} at {first_pin} is not edge {edge} plus latency {launch}")
        start = rows[1][2]
        macro = rows[1][0] if rows[1][3].startswith("fakeram") else 0.0
        data_rows = rows[1:]
    depth = sum(
        1 for previous, row in zip(data_rows, data_rows[1:]) if instance(row[2]) is not None and instance(row[2]) == instance(previous[2])
    )

    # Totals
    totals = block["totals"]
    if set(totals) != {"arrival", "required", "slack"}:
        raise Failure(f"{where}: missing {', '.join(sorted({'arrival', 'required', 'slack'} - set(totals)))}")
    if abs(totals["arrival"] - rows[-1][1]) > 0.02:
        raise Failure(f"{where}: data arrival {totals['arrival']} differs from the last pin's {rows[-1][1]}")
    margin = totals["required"] - totals["arrival"] if delay == "max" else totals["arrival"] - totals["required"]
    if abs(margin - totals["slack"]) > 0.02:
        raise Failure(f"{where}: slack {totals['slack']} does not match required {totals['required']} and arrival {totals['arrival']}")
    arrival = totals["arrival"] - edge

    labels = list(capture_steps)
    if "max_delay" in labels or "min_delay" in labels:
        check = "max_delay" if "max_delay" in labels else "min_delay"
    elif "output external delay" in labels:
        check = "output"
    else:
        checks = [" ".join(match.groups()) for label in labels if (match := CHECK.match(label))]
        if len(checks) != 1:
            raise Failure(f"{where}: no single check among {labels}")
        check = checks[0].removeprefix("library ")

    return {
        "mode": mode,
        "start": start,
        "end": rows[-1][2],
        "check": check,
        "slack": totals["slack"],
        "depth": depth,
        "arrival": arrival,
        "launch": launch,
        "macro": macro,
        "data": arrival - launch - macro,
        "capture": capture,
    }


def worst_per_end(paths):
    worst = {}
    for path in sorted(paths, key=lambda path: (path["slack"], MODE_ORDER.index(path["mode"]))):
        if path["end"] not in worst:
            worst[path["end"]] = dict(path, modes=[path["mode"]])
        elif picoseconds(path["slack"]) == picoseconds(worst[path["end"]]["slack"]) and path["mode"] not in worst[path["end"]]["modes"]:
            worst[path["end"]]["modes"].append(path["mode"])
    return list(worst.values())


def unit(pin):
    name = instance(pin)
    if name is None:
        return "port"
    if "." in name:
        return name.split(".", 1)[0]
    if re.search(r"_reg$", name):
        return "top"
    # Cells that the flow added carry no unit, so they show their own name stem.
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    if not match:
        return name
    return match[0].removesuffix("_reg") or match[0]


def picoseconds(value):
    return f"{round(value, 1) + 0.0:.1f}"


def table(paths, with_mode):
    columns = ["rank", "slack", "check"] + (["mode"] if with_mode else []) + [
        "depth", "arrival", "launch", "macro", "data", "capture", "start unit", "start point", "end unit", "end point"
    ]
    rows = []
    for rank, path in enumerate(paths, 1):
        row = [str(rank), picoseconds(path["slack"]), path["check"]]
        if with_mode:
            row.append("+".join(path["modes"]))
        row += [str(path["depth"])] + [picoseconds(path[key]) for key in ("arrival", "launch", "macro", "data", "capture")]
        row += [unit(path["start"]), path["start"], unit(path["end"]), path["end"]]
        rows.append(row)
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    left = {"check", "mode", "start unit", "start point", "end unit", "end point"}

    def line(cells):
        return "  ".join(cell.ljust(width) if column in left else cell.rjust(width) for column, cell, width in zip(columns, cells, widths)).rstrip()

    return [line(columns)] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--spef-ss", type=Path, help="extracted parasitics of the slow corner")
    parser.add_argument("--spef-ff", type=Path, help="extracted parasitics of the fast corner")
    parser.add_argument("--estimate", choices=("placement", "global_routing"), help="estimate parasitics instead of reading SPEF")
    arguments = parser.parse_args()
    arguments.report.parent.mkdir(parents=True, exist_ok=True)

    # Sessions
    try:
        if not arguments.database.is_file():
            raise Failure(f"no database {arguments.database}")
        spefs = {"SS": arguments.spef_ss, "FF": arguments.spef_ff}
        parasitics = {}
        for corner, spef in spefs.items():
            if spef is not None:
                if not spef.is_file():
                    raise Failure(f"no SPEF {spef}")
                parasitics[corner] = {"SPEF": str(spef.absolute()), "ESTIMATE": ""}
            elif arguments.estimate:
                parasitics[corner] = {"SPEF": "", "ESTIMATE": arguments.estimate}
            else:
                raise Failure(f"no SPEF for {corner} and no estimate chosen")

        database = arguments.database.absolute()
        sources = {}
        setup = []
        hold = []
        for kind, sessions, delay, found in (("setup", SETUP_SESSIONS, "max", setup), ("hold", HOLD_SESSIONS, "min", hold)):
            for mode, corner in sessions:
                sources[corner], paths = session(database, mode, corner, delay, parasitics[corner], arguments.report.with_suffix(""))
                paths = worst_per_end(paths)
                if len(paths) < COUNT:
                    raise Failure(f"{len(paths)} {kind} end points in {mode} at {corner}, {COUNT} asked")
                found += paths
        setup = worst_per_end(setup)[:COUNT]
        hold = worst_per_end(hold)[:COUNT]
    except (Failure, OSError, ValueError) as error:
        message = f"FAIL worst_paths: {error}"
        print(message)
        arguments.report.write_text(message + "\n")
        return 1

    # Report
    lines = [f"database: {arguments.database}"]
    for corner in sources:
        lines.append(f"{corner}: parasitics {sources[corner]}")
    lines += [
        "Times are in ps. Each end point is listed once, with its worst path, and the timer's own path reports lie beside this file.",
        "Depth counts the cell arcs of the data path after the launching register or macro, with buffers and inverters counted.",
        "Arrival is taken from the launching clock edge and splits into launch, macro and data. Launch is the clock network from",
        "the clock port to the launching pin, macro is the clock-to-output arc of a launching SRAM (0 for a flop, whose clock-to-Q",
        "is part of data), and data is the rest. Capture is the clock network to the capturing pin.",
        "At a port, launch and capture are the clock network delays that the timer adds to the port delay, and data includes the",
        "input delay. A max_delay path set with -ignore_clock_latency carries no latency.",
        "Registers of the top level are in unit top, and cells that the flow added show the stem of their own name (hold for hold123).",
        "",
        f"Worst {COUNT} setup paths, mode func, corner SS",
    ]
    lines += table(setup, False)
    lines += [
        "",
        f"Worst {COUNT} hold paths, corner FF, modes func, shift and capture",
        "Where other modes reach the same slack at an end point, they are named too.",
    ]
    lines += table(hold, True)
    lines += ["", "PASS worst_paths"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    arguments.report.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
