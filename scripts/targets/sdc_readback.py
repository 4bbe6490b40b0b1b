#!/usr/bin/env python3
"""Derates, transition limits and test-mode hold of the constraints that sign-off read, for every mode and corner."""

import argparse
import fnmatch
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
# Both clocks come from one tester waveform in these modes, so hold between them must be timed.
TEST_MODES = ("shift", "capture")
CROSSING = {("clk_core", "clk_reg"), ("clk_reg", "clk_core")}
CORNERS = ("SS", "FF")
LATE_CELL_DERATE = 1.09
DESIGN_TRANSITION_PS = 90.0
CLOCK_TRANSITION_PS = 60.0
TOLERANCE = 1e-6

# Periods in ns of the Interface document, used only to tell the unit of a file without set_units.
PERIODS_NS = {
    "func": {"clk_core": 1.25, "clk_reg": 5.0},
    "shift": {"clk_core": 10.0, "clk_reg": 10.0},
    "capture": {"clk_core": 10.0, "clk_reg": 10.0},
}
UNITS_PS = {"ps": 1.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "ns": 1000.0, "1ns": 1000.0}

DERATE_FLAGS = {"-early", "-late", "-rise", "-fall", "-clock", "-data", "-cell_delay", "-cell_check", "-net_delay"}
TRANSITION_FLAGS = {"-clock_path", "-data_path", "-rise", "-fall"}
COMMANDS = {"set_units", "create_clock", "create_generated_clock", "set_timing_derate", "set_max_transition",
            "set_false_path", "set_clock_groups"}
PATH_FLAGS = {"-setup", "-hold", "-rise", "-fall", "-reset_path"}
PATH_POINTS = {"-from": "from", "-rise_from": "from", "-fall_from": "from", "-to": "to", "-rise_to": "to",
               "-fall_to": "to", "-through": "through", "-rise_through": "through", "-fall_through": "through"}
GROUP_FLAGS = {"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"}


class ParseError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.file = None
        if path:
            path.parent.mkdir(parents=True, exist_ok=True)
            self.file = path.open("w")

    def line(self, text=""):
        print(text)
        if self.file:
            self.file.write(text + "\n")


def split_words(text):
    """Tcl words of one command, keeping [..], {..} and ".." groups whole."""
    words = []
    word = ""
    depth = 0
    closing = {"[": "]", "{": "}"}
    stack = []
    quoted = False
    for char in text:
        if quoted:
            word += char
            quoted = char != '"'
            continue
        if depth == 0 and char.isspace():
            if word:
                words.append(word)
                word = ""
            continue
        if depth == 0 and char == '"' and not word:
            quoted = True
        elif char in closing:
            stack.append(closing[char])
            depth += 1
        elif stack and char == stack[-1]:
            stack.pop()
            depth -= 1
        elif char in "]}":
            raise ParseError(f"unbalanced '{char}'")
        word += char
    if depth or quoted:
        raise ParseError("unclosed bracket, brace or quote")
    if word:
        words.append(word)
    return words


def commands(path):
    """(line number, words) of each command, with continued lines joined and comments left out."""
    pending = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not pending:
            start = number
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text:
            yield start, text
    if pending:
        raise ParseError(f"{path}:{start}: continued line runs past the end of the file")


def number(word):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"'{word}' is not a number") from None


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def clock_names(word, clocks):
    """Clocks named by an object word, or None for an object that is not a clock."""
    inner = word[1:-1].strip() if word.startswith("[") and word.endswith("]") else None
    if inner is None:
        return None
    parts = split_words(inner)
    if parts == ["all_clocks"]:
        return list(clocks)
    if parts[0] != "get_clocks":
        return None
    names = []
    for part in parts[1:]:
        if part.startswith("-"):
            raise ParseError(f"get_clocks option {part} is not handled")
        for pattern in unbrace(part).split():
            matched = fnmatch.filter(clocks, pattern)
            if not matched:
                raise ParseError(f"clock {pattern} is not defined")
            names += matched
    return names


def options(words, flags):
    """Flags and other words of a command."""
    given = set()
    rest = []
    for word in words:
        if word.startswith("-") and not (word[1:2].isdigit() or word[1:2] == "."):
            if word not in flags:
                raise ParseError(f"option {word} is not handled")
            given.add(word)
        else:
            rest.append(word)
    return given, rest


def pick(given, first, second):
    both = [x for x in (first, second) if f"-{x}" in given]
    return both or [first, second]


def false_path_hold(words, clocks):
    """Clock pairs whose hold a false path waives as a whole, from and to clocks alone."""
    flags = set()
    points = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word in PATH_FLAGS:
            flags.add(word)
        elif word in PATH_POINTS or word == "-comment":
            if index + 1 >= len(words):
                raise ParseError(f"{word} without a value")
            if word != "-comment":
                points.setdefault(PATH_POINTS[word], []).append(words[index + 1])
            index += 1
        else:
            raise ParseError(f"set_false_path word {word} is not handled")
        index += 1
    if "-setup" in flags and "-hold" not in flags:
        return set()
    if "through" in points or "from" not in points or "to" not in points:
        return set()
    sources = [clock_names(word, clocks) for word in points["from"]]
    sinks = [clock_names(word, clocks) for word in points["to"]]
    if None in sources or None in sinks:
        return set()
    return {(source, sink) for names in sources for source in names for group in sinks for sink in group}


def clock_group_pairs(words, clocks):
    """Clock pairs that set_clock_groups separates."""
    groups = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "-group" or word == "-name":
            if index + 1 >= len(words):
                raise ParseError(f"{word} without a value")
            if word == "-group":
                names = clock_names(words[index + 1], clocks)
                if names is None:
                    raise ParseError(f"clock group {words[index + 1]} is not a clock list")
                groups.append(names)
            index += 1
        elif word not in GROUP_FLAGS:
            raise ParseError(f"set_clock_groups word {word} is not handled")
        index += 1
    return {(a, b) for first in groups for second in groups if first is not second for a in first for b in second}


def read_sdc(path):
    """Unit, period, derate and transition settings of one effective SDC, in the file's own unit."""
    result = {"unit": None, "clocks": {}, "derate": {}, "design": {}, "clock_path": {}, "hold_waived": set()}
    for line, text in commands(path):
        try:
            words = split_words(text)
            command = words[0]
            if command not in COMMANDS:
                continue
            if command == "set_units":
                for index, word in enumerate(words[:-1]):
                    if word == "-time":
                        unit = unbrace(words[index + 1]).replace(".0", "").lower()
                        if unit not in UNITS_PS:
                            raise ParseError(f"time unit {unit} is not handled")
                        result["unit"] = unit
            elif command in ("create_clock", "create_generated_clock"):
                if "-name" not in words:
                    raise ParseError("clock without -name")
                name = unbrace(words[words.index("-name") + 1])
                period = None
                if "-period" in words:
                    period = number(words[words.index("-period") + 1])
                result["clocks"][name] = period
            elif command == "set_timing_derate":
                given, rest = options(words[1:], DERATE_FLAGS)
                if not rest or len(rest) > 2:
                    raise ParseError("expected a value and at most one object list")
                value = number(rest[0])
                if len(rest) == 2:
                    continue
                kinds = [k for k in ("cell_delay", "cell_check", "net_delay") if f"-{k}" in given]
                for kind in kinds or ["cell_delay", "net_delay"]:
                    for when in pick(given, "early", "late"):
                        for path_kind in pick(given, "clock", "data"):
                            for edge in pick(given, "rise", "fall"):
                                result["derate"][(kind, when, path_kind, edge)] = value
            elif command == "set_max_transition":
                given, rest = options(words[1:], TRANSITION_FLAGS)
                if len(rest) != 2:
                    raise ParseError("expected a value and one object list")
                value = number(rest[0])
                edges = pick(given, "rise", "fall")
                if rest[1] == "[current_design]":
                    if given & {"-clock_path", "-data_path"}:
                        raise ParseError("path option on the design")
                    for edge in edges:
                        result["design"][edge] = value
                    continue
                names = clock_names(rest[1], result["clocks"])
                if names is None or "-data_path" in given:
                    continue
                for name in names:
                    for edge in edges:
                        result["clock_path"][(name, edge)] = value
            elif command == "set_false_path":
                result["hold_waived"] |= false_path_hold(words, result["clocks"])
            elif command == "set_clock_groups":
                result["hold_waived"] |= clock_group_pairs(words, result["clocks"])
        except (ParseError, IndexError) as error:
            raise ParseError(f"{path}:{line}: {error}") from None
    return result


def unit_scale(mode, settings):
    """ps per unit of the file, from set_units or else from the expected clock periods."""
    if settings["unit"]:
        return UNITS_PS[settings["unit"]], settings["unit"]
    expected = PERIODS_NS.get(mode)
    if not expected:
        raise ParseError(f"no set_units, and no known periods for mode {mode}")
    for unit, scale in (("ns", 1000.0), ("ps", 1.0)):
        if all(name in settings["clocks"] and settings["clocks"][name] is not None
               and abs(settings["clocks"][name] * scale - period * 1000.0) < 1e-3 for name, period in expected.items()):
            return scale, f"{unit} (periods)"
    found = ", ".join(f"{name} {period}" for name, period in settings["clocks"].items())
    raise ParseError(f"no set_units, and the periods ({found}) fit neither ns nor ps")


def uniform(values):
    values = list(values)
    if values and all(value is not None and abs(value - values[0]) < TOLERANCE for value in values):
        return values[0]
    return None


def judge(mode, sdc):
    """Row of the table and the misses of one mode and corner."""
    settings = read_sdc(sdc)
    scale, unit = unit_scale(mode, settings)
    misses = []

    derate = uniform(settings["derate"].get(("cell_delay", "late", path_kind, edge))
                     for path_kind in ("clock", "data") for edge in ("rise", "fall"))
    if derate is None or abs(derate - LATE_CELL_DERATE) > TOLERANCE:
        misses.append("late cell derate")
    derate_text = f"{derate:.3f}" if derate is not None else "missing"

    design = uniform(settings["design"].get(edge) for edge in ("rise", "fall"))
    if design is None or abs(design * scale - DESIGN_TRANSITION_PS) > 1e-3:
        misses.append("design max transition")
    design_text = f"{design * scale:g}" if design is not None else "missing"

    if not settings["clocks"]:
        misses.append("no clocks")
    clock_texts = []
    for name in settings["clocks"]:
        value = uniform(settings["clock_path"].get((name, edge)) for edge in ("rise", "fall"))
        if value is None or abs(value * scale - CLOCK_TRANSITION_PS) > 1e-3:
            misses.append(f"{name} clock-path max transition")
        clock_texts.append(f"{name} {value * scale:g}" if value is not None else f"{name} missing")

    waived = CROSSING & settings["hold_waived"]
    if mode in TEST_MODES and waived:
        misses.append("hold between clk_core and clk_reg waived")
    hold_text = "waived" if waived else "timed"
    return [unit, derate_text, design_text, ", ".join(clock_texts), hold_text], misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="build/signoff/CONFIG/timing")
    parser.add_argument("report", type=Path, nargs="?", help="copy of the printed lines")
    arguments = parser.parse_args()
    report = Report(arguments.report)
    timing = arguments.timing
    if not timing.is_dir():
        report.line(f"FAIL sdc_readback: no folder {timing}")
        return 1

    # every mode and corner present, and the expected ones even when missing
    pairs = {(mode, corner) for mode in MODES for corner in CORNERS}
    for mode_folder in timing.iterdir():
        if mode_folder.is_dir():
            pairs |= {(mode_folder.name, folder.name) for folder in mode_folder.iterdir() if folder.is_dir()}
    mode_order = {mode: index for index, mode in enumerate(MODES)}

    header = ["mode", "corner", "unit", "late cell derate", "design max tran (ps)", "clock-path max tran (ps)",
              "clk_core/clk_reg hold", "result"]
    rows = []
    failures = []
    for mode, corner in sorted(pairs, key=lambda pair: (mode_order.get(pair[0], len(MODES)), pair)):
        sdc = timing / mode / corner / "effective.sdc"
        if not sdc.is_file():
            rows.append([mode, corner, "-", "-", "-", "-", "-", "missing"])
            failures.append(f"{mode}/{corner} has no effective.sdc")
            continue
        try:
            cells, misses = judge(mode, sdc)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            rows.append([mode, corner, "-", "-", "-", "-", "-", "unreadable"])
            failures.append(str(error))
            continue
        rows.append([mode, corner, *cells, "FAIL" if misses else "ok"])
        failures += [f"{mode}/{corner} {miss}" for miss in misses]

    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        report.line("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    report.line(f"limits: late cell derate {LATE_CELL_DERATE}, max transition {DESIGN_TRANSITION_PS:g} ps on the "
                f"design and {CLOCK_TRANSITION_PS:g} ps on the clock paths of every clock, hold between clk_core "
                f"and clk_reg timed in {' and '.join(TEST_MODES)}")
    if failures:
        for failure in failures:
            report.line(f"miss: {failure}")
        report.line(f"FAIL sdc_readback: {len(failures)} {'miss' if len(failures) == 1 else 'misses'}")
        return 1
    report.line("PASS sdc_readback")
    return 0


if __name__ == "__main__":
    sys.exit(main())
