#!/usr/bin/env python3
"""Writes doc/results.rst from the sign-off reports and own-check outputs of one finished build."""
import argparse
import json
import math
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# What each ECO release changed, for the opening of its page
ECO_CHANGES = {
    "1.1": ("Release 1.1 of Ingoda-RIP is the released chip (``ingoda_chip``) with the line-target",
            "interrupt added as a functional ECO on its routed layout (doc/eco.rst)."),
    "1.2": ("Release 1.2 of Ingoda-RIP is release 1.1's chip (``ingoda_chip``) with the output soft",
            "reset mended as a functional ECO on its routed layout (doc/eco.rst), so that the reset",
            "loses only what the output FIFO held."),
}

LEVELS = ["ingoda_lane", "ingoda_chip"]
MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "typ", "fast"]
FLAT_CORNERS = ["slow", "fast"]
RAILS = ["VDD", "VSS"]

# Inputs that --allow-missing may name; report.json is always required
OPTIONAL_INPUTS = ["timing", "ir", "drc", "antenna", "flat_timing", "scan_balance", "scan_shift",
                   "supply_current", "own_checks"]

# Line kinds of sign-off's sta.tsv besides slack, worst and end
STA_KINDS = {"sdc", "call", "warning", "included", "pin_latency", "no_view", "cell", "cell_arc",
             "unannotated", "loaded", "clock", "derived", "origin", "reference", "sink", "register",
             "nearest", "width", "port", "macro_pin", "pad", "diode"}

POWER_GROUPS = [("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage"),
                ("clock", "Clock network"), ("sequential", "Sequential"),
                ("combinational", "Combinational"), ("macro", "Macros"), ("pad", "Pads")]

FLAT_COLUMNS = [("setup_wns_ns", "Setup WNS (ns)"), ("setup_tns_ns", "Setup TNS (ns)"),
                ("hold_wns_ns", "Hold WNS (ns)"), ("hold_tns_ns", "Hold TNS (ns)"),
                ("boundary_setup_ns", "Lane pins, setup (ns)"), ("boundary_hold_ns", "Lane pins, hold (ns)"),
                ("lane_skew_ns", "Lane skew (ns)"), ("annotated_pct", "Annotated (%)")]

NOT_RUN = "not run"
MISSING = "missing"


class InputError(Exception):
    pass


class Inputs:
    def __init__(self, allowed):
        self.allowed = set(allowed)
        self.absent = []

    def find(self, name, path):
        """The path if the file is there. An allowed input that is missing gives None."""
        if path.is_file():
            return path
        if name in self.allowed:
            if path not in self.absent:
                self.absent.append(path)
            return None
        raise InputError(f"{path}: missing (input {name}; --allow-missing {name} tabulates it as {NOT_RUN})")


def shown(path):
    """A path under the project's root as a relative one, as make passes it."""
    try:
        return path.absolute().relative_to(ROOT)
    except ValueError:
        return path


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise InputError(f"{where}: {word!r} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {word!r} is not a finite number")
    return value


# Sign-off report

class Report:
    def __init__(self, path):
        self.path = path
        try:
            data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not valid JSON ({error})") from None
        if not isinstance(data, dict):
            raise InputError(f"{path}: not a sign-off report")
        for key, kind in (("verdict", str), ("figures", dict), ("checks", dict)):
            if key not in data:
                raise InputError(f"{path}: no {key} field")
            if not isinstance(data[key], kind) or not data[key]:
                raise InputError(f"{path}: the {key} field is empty or not a {kind.__name__}")
        self.data = data
        self.verdict = data["verdict"]
        self.figures = data["figures"]
        self.checks = data["checks"]

    def figure(self, key):
        if key not in self.figures:
            raise InputError(f"{self.path}: no figure {key}")
        value = self.figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{self.path}: figure {key} is {value!r}, not a number")
        return value

    def check(self, name):
        check = self.checks.get(name)
        if not isinstance(check, dict) or "status" not in check:
            raise InputError(f"{self.path}: no check {name} with a status")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name).get("items", []):
            if item.get("name") == item_name:
                return item
        raise InputError(f"{self.path}: check {check_name} has no item {item_name}")

    def items(self, check_name, prefix):
        return [item for item in self.check(check_name).get("items", []) if item.get("name", "").startswith(prefix)]

    def parsed(self, check_name, item_name, pattern):
        item = self.item(check_name, item_name)
        found = re.search(pattern, item.get("text", ""))
        if not found:
            raise InputError(f"{self.path}: cannot read item {check_name}/{item_name}: {item.get('text')!r}")
        return found

    def corner(self, mode, role):
        """Full corner name, from the setup figure of the mode at that corner."""
        names = [found.group(1) for key in self.figures
                 if (found := re.fullmatch(rf"setup_slack_{mode}_({role}_\w+?)_ns", key))]
        if len(names) != 1:
            raise InputError(f"{self.path}: expected one setup_slack_{mode}_{role}_*_ns figure, found {len(names)}")
        return names[0]


# Static timing

def read_sta(path):
    """Worst slack, TNS and endpoint counts of one session. Max-delay checks count as setup, min-delay as hold."""
    sides = {"max": {}, "min": {}}
    ended = False
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise InputError(f"{where}: unparsed line after the end line: {line.strip()[:120]!r}")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in sides or not fields[2] or fields[3] not in ("0", "1") \
                        or not fields[5]:
                    raise InputError(f"{where}: unparsed slack line: {line.strip()[:120]!r}")
                value = number(fields[4], where)
                ends = sides[fields[1]]
                ends[fields[5]] = min(value, ends.get(fields[5], value))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in sides:
                    raise InputError(f"{where}: unparsed worst line: {line.strip()[:120]!r}")
                number(fields[2], where)
            elif kind == "end":
                if len(fields) != 1:
                    raise InputError(f"{where}: unparsed end line: {line.strip()[:120]!r}")
                ended = True
            elif kind not in STA_KINDS:
                raise InputError(f"{where}: unparsed line: {line.strip()[:120]!r}")
    if not ended:
        raise InputError(f"{path}: no end line, so the file is cut off")
    summary = {"timed": len(set(sides["max"]) | set(sides["min"]))}
    failing = {end for ends in sides.values() for end, value in ends.items() if value < 0}
    summary["failing"] = len(failing)
    for side, word in (("max", "setup"), ("min", "hold")):
        values = list(sides[side].values())
        summary[f"{word}_worst"] = min(values) if values else None
        summary[f"{word}_tns"] = sum(value for value in values if value < 0)
    return summary


# Other sign-off outputs

def read_ir_log(path):
    text = path.read_text()
    found = re.search(r"^Worstcase IR drop:\s*(\S+) V\s*$", text, re.M)
    if not found or "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: no worst-case IR drop, or the run did not finish")
    return number(found.group(1), path) * 1e3


def read_antenna_log(path):
    text = path.read_text()
    counts = {}
    for kind in ("net", "pin"):
        found = re.search(rf"Found (\d+) {kind} violations", text)
        if not found:
            raise InputError(f"{path}: no count of {kind} violations")
        counts[kind] = int(found.group(1))
    return counts


def count_markers(paths):
    total = 0
    for path in paths:
        try:
            tree = ElementTree.parse(path)
        except ElementTree.ParseError as error:
            raise InputError(f"{path}: not a marker database ({error})") from None
        total += sum(1 for _ in tree.getroot().iter("item"))
    return total


# Own checks

def read_flat_session(folder):
    figures = {}
    for line_number, line in enumerate((folder / "figures.txt").read_text().splitlines(), 1):
        name, _, value = line.partition(" ")
        if not name or not value:
            raise InputError(f"{folder / 'figures.txt'}:{line_number}: unparsed line: {line!r}")
        figures[name] = value
    for key, _ in FLAT_COLUMNS:
        if key not in figures:
            raise InputError(f"{folder / 'figures.txt'}: no {key}")
        number(figures[key], f"{folder / 'figures.txt'} {key}")
    status = (folder / "exit_status").read_text().strip() if (folder / "exit_status").is_file() else None
    if status is None:
        raise InputError(f"{folder / 'exit_status'}: missing (input flat_timing)")
    figures["exit_status"] = status
    return figures


def read_chains(path):
    chains = {}
    notes = []
    pattern = re.compile(r"chain (\d+) length (\d+) cycles (\d+) first (rise|fall) last (rise|fall): (.+)")
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# chain "):
            notes.append(line[2:])
            continue
        if line.startswith("#") or not line.strip():
            continue
        found = pattern.fullmatch(line)
        if not found:
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
        segments = {}
        for segment in found.group(6).split(", "):
            parts = re.fullmatch(r"(\S+) (\d+)(?: in (\d+) cycles)?", segment)
            if not parts:
                raise InputError(f"{path}:{line_number}: unparsed segment {segment!r}")
            segments[parts.group(1)] = int(parts.group(2))
        chains[int(found.group(1))] = {"length": int(found.group(2)), "cycles": int(found.group(3)),
                                       "segments": segments}
    if not chains:
        raise InputError(f"{path}: no chain lines")
    return chains, notes


def read_scan_shift(path):
    chains = {}
    result = None
    pattern = re.compile(r"chain (\d+): (\d+) flops in (\d+) cycles, (\d+) bits checked, (\d+) mismatches")
    for line in path.read_text().splitlines():
        if found := pattern.fullmatch(line):
            chains[int(found.group(1))] = {"bits": int(found.group(4)), "mismatches": int(found.group(5))}
        elif line.startswith(("SCAN SHIFT PASS", "SCAN SHIFT FAIL")):
            result = line
    if result is None:
        raise InputError(f"{path}: no SCAN SHIFT PASS or FAIL line")
    return chains, result


def read_supply_log(path, level):
    """Strap and pad lines of one level. A make run of the chip prints the lane's run first, so every
    line belongs to the level whose total current came before it."""
    rows = []
    failures = []
    total = verdict = current = None
    line_pattern = re.compile(r"(ok|FAIL)\s+(\S+)\s+(.+?)\s+(\d+)\s+(-?[\d.]+) mA\s+limit\s+([\d.]+) mA\s+([\d.]+)%")
    for line in (line.strip() for line in path.read_text().splitlines()):
        if found := re.fullmatch(r"(\S+): ([\d.]+) mA at ([\d.]+) V, activity ([\d.]+)", line):
            current = found.group(1)
            if current == level:
                total = found.groups()[1:]
        elif found := re.fullmatch(r"supply_current (\S+): (pass|\d+ failures)", line):
            if found.group(1) == level:
                verdict = found.group(2)
        elif current != level:
            continue
        elif found := line_pattern.fullmatch(line):
            rows.append({"result": "pass" if found.group(1) == "ok" else "fail", "net": found.group(2),
                         "item": found.group(3), "count": int(found.group(4)), "current": found.group(5),
                         "limit": found.group(6), "share": found.group(7)})
        elif line.startswith("FAIL "):
            failures.append(line[5:])
    if verdict is None:
        raise InputError(f"{path}: no 'supply_current {level}' result line, so the run stopped early "
                         "or the log is cut off")
    if total is None or not rows:
        raise InputError(f"{path}: no total current or no strap lines")
    return {"rows": rows, "failures": failures, "total": total, "verdict": verdict}


def read_check_summary(path):
    """The layout that a make run of own checks read, and each check's result and time in run order."""
    results = None
    checks = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("results ") and results is None and not checks:
            results = line[len("results "):].strip()
        elif found := re.fullmatch(r"(\S+)\s+(pass|FAIL)\s+(\d+) s", line.strip()):
            checks[found.group(1)] = {"result": found.group(2), "seconds": int(found.group(3))}
        elif line.strip():
            raise InputError(f"{path}:{line_number}: unparsed line: {line!r}")
    if results is None:
        raise InputError(f"{path}: no results line naming the layout under check")
    return results, checks


# reStructuredText

def text(value):
    """Plain words from a report, with the characters that reStructuredText would read as markup escaped."""
    value = re.sub(r"([\\*`|])", r"\\\1", str(value))
    return re.sub(r"_(?=\W|$)", r"\\_", value)


def literal(value):
    return f"``{value}``"


def slack(value):
    return "no path" if value is None else f"{value:+.3f}"


def tns(value):
    return f"{value:.3f}" if value < 0 else "0.000"


def count(value):
    return f"{value:,}"


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def paragraph(*sentences):
    words = " ".join(sentences).split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def bullets(entries):
    return [f"- {entry}" for entry in entries] + ([""] if entries else [])


class Document:
    def __init__(self, args, inputs):
        self.args = args
        self.inputs = inputs
        self.signoff = {level: (args.signoff or args.build / "signoff") / level for level in LEVELS}
        self.checks = args.checks or args.build / "checks"
        self.flat = args.flat_timing or args.build / "flat_timing"
        self.reports = {level: Report(self.find_report(level)) for level in LEVELS}
        self.runs = {"ingoda_lane": args.run_lane, "ingoda_chip": args.run_chip}
        self.lines = []

    def find_report(self, level):
        path = self.signoff[level] / "report.json"
        if not path.is_file():
            raise InputError(f"{path}: missing (the sign-off report of {level} is required)")
        return path

    def caption(self, what, levels=LEVELS):
        runs = " and ".join(self.runs[level] for level in levels)
        return f"{what}, run{'s' if len(levels) > 1 else ''} {runs}, commit {self.args.commit}"

    def column(self, level):
        return f"{'Lane' if level == 'ingoda_lane' else 'Chip'} ({self.runs[level]})"

    def plain(self, value):
        """Report text with this build's absolute path shortened to the build folder as given."""
        resolved = str(self.args.build.resolve())
        return text(str(value).replace(resolved, str(self.args.build)))

    def add(self, lines):
        self.lines += lines

    # Sections

    def opening(self):
        lane, chip = self.runs["ingoda_lane"], self.runs["ingoda_chip"]
        if self.args.eco:
            release = self.args.release
            self.add([f".. Generated by scripts/results_doc.py from release {release}'s ECO chip run {chip} and the "
                      f"release lane run {lane} (commit {self.args.commit}). Edit the generator, not this file.",
                      ""])
            self.add(heading(f"Ingoda-RIP release {release} sign-off results", "="))
            self.add(paragraph(
                *ECO_CHANGES[release],
                "The chip still holds four copies of the release lane (``ingoda_lane``), which the ECO does",
                "not touch, so the lane's figures are those of the release lane's own sign-off.",
                f"This page gives the results of ECO chip run {chip} and release lane run {lane} at commit",
                f"{self.args.commit}, as sign-off and the own checks of the ECO layout wrote them into the",
                "build folder.",
                "Every figure is read from those files or summed from them, and none is typed in by hand.",
                "The page was written by this command::"))
        else:
            self.add([f".. Generated by scripts/results_doc.py from lane run {lane} and chip run {chip} "
                      f"(commit {self.args.commit}). Edit the generator, not this file.", ""])
            self.add(heading("Ingoda-RIP sign-off results", "="))
            self.add(paragraph(
                "Ingoda-RIP is a padded chip in IHP SG13G2 (``ingoda_chip``) that holds four copies of the",
                "hardened compositing lane (``ingoda_lane``).",
                f"This page gives the results of lane run {lane} and chip run {chip} at commit",
                f"{self.args.commit}, as sign-off and the project's own checks wrote them into the build folder.",
                "Every figure is read from those files or summed from them, and none is typed in by hand.",
                "The page was written by this command::"))
        self.add([f"   {self.command()}", ""])
        rows = []
        for level in LEVELS:
            report = self.reports[level]
            statuses = {}
            for check in report.checks.values():
                status = check.get("status", "no status") if isinstance(check, dict) else "no status"
                statuses[status] = statuses.get(status, 0) + 1
            order = ["pass", "open", "fail"]
            ranked = sorted(statuses.items(),
                            key=lambda entry: (order.index(entry[0]) if entry[0] in order else len(order), entry[0]))
            summary = ", ".join(f"{number} {status}" for status, number in ranked)
            bars = "release" if report.data.get("release") is True else "plain"
            rows.append([literal(level), self.runs[level], f"**{text(report.verdict)}**", summary, bars,
                         text(report.data.get("version", "not given"))])
        self.add(table(self.caption("Sign-off verdicts"),
                       ["Level", "Run", "Verdict", "Checks", "Bars", "Sign-off version"], rows))
        if self.inputs.absent:
            self.add(paragraph("These inputs were missing from the build and were allowed to be, so their",
                               f"tables say {NOT_RUN}:"))
            self.add(bullets([literal(shown(path)) for path in self.inputs.absent]))

    def command(self):
        words = ["python3", "scripts/results_doc.py", "--build", str(shown(self.args.build))]
        if self.args.eco:
            words.append("--eco")
            if self.args.release != "1.1":
                words += ["--release", self.args.release]
        for option, path in (("--signoff", self.args.signoff), ("--checks", self.args.checks),
                             ("--flat-timing", self.args.flat_timing), ("--check-summary", self.args.check_summary)):
            if path is not None:
                words += [option, str(shown(path))]
        if self.args.expect_checks:
            words += ["--expect-checks"] + self.args.expect_checks
        words += ["--run-chip", self.args.run_chip,
                 "--run-lane", self.args.run_lane, "--commit", self.args.commit]
        for name in self.args.allow_missing:
            words += ["--allow-missing", name]
        return " ".join(words)

    def timing(self):
        self.add(heading("Timing", "-"))
        self.add(paragraph(
            "Sign-off times every mode at the slow, typical and fast corners on the extracted layout.",
            "The figures below come from its timing facts (``timing/MODE/CORNER/sta.tsv``).",
            "Setup covers every max-delay check (setup, recovery and output setup), and hold every",
            "min-delay check (hold, removal and output hold).",
            "TNS is the sum of the negative slacks, one for each endpoint at its worst, and an endpoint",
            "fails when any of its checks has a negative slack.",
            "The lane is timed on its own, and the chip times each lane by the lane's abstract view,",
            "so the paths inside the lanes appear only in the lane's table and in the flat timing below."))
        for level in LEVELS:
            report = self.reports[level]
            rows = []
            for mode in MODES:
                for role in CORNERS:
                    corner = report.corner(mode, role)
                    path = self.inputs.find("timing", self.signoff[level] / "timing" / mode / corner / "sta.tsv")
                    if path is None:
                        rows.append([mode, corner] + [NOT_RUN] * 6)
                        continue
                    found = read_sta(path)
                    rows.append([mode, corner, slack(found["setup_worst"]), slack(found["hold_worst"]),
                                 tns(found["setup_tns"]), tns(found["hold_tns"]), count(found["timed"]),
                                 count(found["failing"])])
            self.add(table(self.caption(f"Timing of ``{level}``", [level]),
                           ["Mode", "Corner", "Worst setup (ns)", "Worst hold (ns)", "Setup TNS (ns)",
                            "Hold TNS (ns)", "Endpoints timed", "Endpoints failing"], rows))

    def flat_timing(self):
        self.add(heading("Flat timing", "-"))
        # The ECO's checks can take the flow's SPEF instead of sign-off's, so its page names the files
        parasitics = "the parasitics named below the table" if self.args.eco else \
            "the sign-off parasitics of both levels"
        self.add(paragraph(
            "``make flat-timing`` links the chip's routed netlist to the lane's, so that every lane",
            f"instance is the full lane netlist, and times each mode on {parasitics}",
            "at the slow and fast corners.",
            "WNS and TNS cover every path group, recovery and removal included.",
            "The lane-pin columns give the worst path through the lane's pins.",
            "The lane skew is the mean clock arrival of a lane's flops less that of the chip-level flops,",
            "for the lane furthest from zero.",
            "Annotated is the share of drivers whose nets the SPEF files annotate."))
        folder = self.flat
        rows = []
        for mode in MODES:
            for corner in FLAT_CORNERS:
                session = folder / f"{mode}_{corner}"
                path = self.inputs.find("flat_timing", session / "figures.txt")
                if path is None:
                    rows.append([mode, corner] + [NOT_RUN] * (len(FLAT_COLUMNS) + 1))
                    continue
                figures = read_flat_session(session)
                status = "finished" if figures["exit_status"] == "0" else f"ended with {figures['exit_status']}"
                rows.append([mode, corner] + [figures[key] for key, _ in FLAT_COLUMNS] + [status])
        self.add(table(self.caption("Flat timing across both levels"),
                       ["Mode", "Corner"] + [title for _, title in FLAT_COLUMNS] + ["Session"], rows))
        summary = self.inputs.find("flat_timing", folder / "summary.txt")
        if summary is not None:
            verdicts = [line for line in summary.read_text().splitlines() if line.startswith("flat timing ")]
            if not verdicts:
                raise InputError(f"{summary}: no 'flat timing' verdict line")
            failures = [line[5:] for line in summary.read_text().splitlines() if line.startswith("FAIL ")]
            self.add(paragraph(f"The check's summary ends with ``{verdicts[-1]}``."))
            self.add(bullets([text(failure) for failure in failures]))
            if self.args.eco:
                self.flat_parasitics(summary)

    def flat_parasitics(self, summary):
        files = {}
        for line in summary.read_text().splitlines():
            for level, word in (("chip", "Chip SPEF: "), ("lane", "Lane SPEF: ")):
                if line.startswith(word):
                    files[level] = [word.strip() for word in line[len(word):].split(",")]
        if len(files) != 2:
            raise InputError(f"{summary}: no Chip SPEF and Lane SPEF lines")
        named = {level: " and ".join("none" if path == "-" else literal(shown(Path(path))) for path in paths)
                 for level, paths in files.items()}
        self.add(paragraph(f"The chip's parasitics were read from {named['chip']}, and the lane's from",
                           f"{named['lane']}."))

    def clocks(self):
        self.add(heading("Clocks", "-"))
        self.add(paragraph(
            "The insertion delay of a clock is its mean arrival over the register and macro clock pins",
            "that it reaches, from the clock's source port, in ns.",
            "Clock skew is the largest spread of arrival over one clock's pins in any mode and corner.",
            "Port skew is the largest distance of a port register's arrival from its clock's mean,",
            "and clock slew is the slowest transition at a register clock pin at the typical corner.",
            "Registers that the sign-off configuration clocks early on purpose (``[[timing.offset]]``)",
            "count in the clock skew but not in the port skew."))
        for level in LEVELS:
            report = self.reports[level]
            arrivals = {}
            pattern = re.compile(r"clock_arrival_(\w+?)_(" + "|".join(MODES) + r")_((?:" + "|".join(CORNERS)
                                 + r")_\w+?)_ns")
            for key in report.figures:
                if found := pattern.fullmatch(key):
                    arrivals.setdefault((found.group(1), found.group(2)), {})[found.group(3)] = report.figure(key)
            if not arrivals:
                raise InputError(f"{report.path}: no clock_arrival figures")
            rows = []
            keys = list(arrivals)
            for clock, mode in sorted(keys, key=lambda pair: (MODES.index(pair[1]), keys.index(pair))):
                row = [literal(clock), mode]
                for role in CORNERS:
                    corner = report.corner(mode, role)
                    if corner not in arrivals[(clock, mode)]:
                        raise InputError(f"{report.path}: no figure clock_arrival_{clock}_{mode}_{corner}_ns")
                    row.append(f"{arrivals[(clock, mode)][corner]:.3f}")
                rows.append(row)
            self.add(table(self.caption(f"Clock insertion delay (ns) of ``{level}``", [level]),
                           ["Clock", "Mode", "Slow", "Typical", "Fast"], rows))
        rows = []
        for level in LEVELS:
            report = self.reports[level]
            slews = report.items("clocks", "slew/")
            if not slews:
                raise InputError(f"{report.path}: check clocks has no slew item")
            limit = re.search(r"\(at most (\S+)\)", slews[0].get("text", ""))
            if not limit:
                raise InputError(f"{report.path}: cannot read the slew limit from {slews[0].get('text')!r}")
            rows.append([literal(level), f"{report.figure('clock_skew_ns'):.3f}",
                         f"{report.figure('port_skew_ns'):.3f}", f"{report.figure('clock_slew_ps'):.1f}",
                         limit.group(1)])
        self.add(table(self.caption("Clock skew and slew"),
                       ["Level", "Clock skew (ns)", "Port skew (ns)", "Clock slew (ps)", "Slew limit (ps)"], rows))

    def ir_drop(self):
        self.add(heading("IR drop", "-"))
        self.add(paragraph(
            "Sign-off solves the static drop of each rail at the workload's power, with ideal supplies at",
            "the rail's pins.",
            "The drop is the worst at a cell's supply pin, as a share of the supply, and the solver's",
            "worst node is given beside it.",
            "A cell inside a lane sees the lane's own drop on top of the chip's drop at the lane's pins,",
            "so the budget is shared between the levels.",
            "The sum of the two worst drops bounds what such a cell can see, and it is set against the",
            "sum of the two limits."))
        rows = []
        shares = {}
        for level in LEVELS:
            report = self.reports[level]
            for rail in RAILS:
                found = report.parsed("ir", f"drop/{rail}", r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)")
                share = number(found.group(1), f"{report.path} drop/{rail}")
                limit = number(found.group(2), f"{report.path} drop/{rail}")
                shares[(level, rail)] = (share, limit)
                log = self.inputs.find("ir", self.signoff[level] / "ir" / f"{rail}.log")
                solver = f"{read_ir_log(log):.3g}" if log else NOT_RUN
                millivolts = number(found.group(3), f"{report.path} drop/{rail}")
                rows.append([literal(level), rail, f"{share:.3f}", f"{limit:g}", f"{millivolts:.3g}", solver,
                             literal(found.group(4))])
        self.add(table(self.caption("Static IR drop"),
                       ["Level", "Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Solver worst (mV)", "Worst at"],
                       rows))
        rows = []
        for rail in RAILS:
            (lane, lane_limit), (chip, chip_limit) = shares[("ingoda_lane", rail)], shares[("ingoda_chip", rail)]
            rows.append([rail, f"{lane:.3f}", f"{chip:.3f}", f"{lane + chip:.3f}", f"{lane_limit + chip_limit:g}"])
        self.add(table(self.caption("IR drop of lane and chip together"),
                       ["Rail", "Lane (%)", "Chip (%)", "Sum (%)", "Budget (%)"], rows))

    def power(self):
        self.add(heading("Power", "-"))
        self.add(paragraph(
            "Power is sign-off's, at the switching activity of a bench run on the netlist without cell",
            "delays, at the typical corner.",
            "The first three rows split the total by kind and the next five by group.",
            "At the lane both sets add up to the total.",
            "At the chip the groups add up to the total too, but the internal, switching and leakage rows",
            "hold only the chip's own cells, because the chip counts every lane at the power of the",
            "lane's own run (the notes below), in the macro row."))
        rows = []
        for key, title in POWER_GROUPS:
            rows.append([title] + [f"{self.reports[level].figure(f'{key}_power_mw'):.3f}" for level in LEVELS])
        rows.append(["**Total**"] + [f"**{self.reports[level].figure('power_mw'):.3f}**" for level in LEVELS])
        self.add(table(self.caption("Power by group (mW)"), ["Group"] + [self.column(level) for level in LEVELS],
                       rows))
        rows = []
        notes = []
        for level in LEVELS:
            report = self.reports[level]
            found = report.parsed("power", "total", r"on the run (?:test=)?(\S+), mode (\S+), corner (\S+)$")
            rows.append([literal(level), literal(found.group(1)), found.group(2), found.group(3),
                         f"{report.figure('workload_ns'):,.1f}", f"{report.figure('workload_energy_nj'):,.1f}"])
            notes += [f"{literal(level)}: {self.plain(note)}" for note in report.check("power").get("notes", [])]
        self.add(table(self.caption("Workload of the power figures"),
                       ["Level", "Bench test", "Mode", "Corner", "Activity window (ns)", "Energy (nJ)"], rows))
        self.add(paragraph("Sign-off's notes on the power figures:"))
        self.add(bullets(notes))

    def supply_current(self):
        self.add(heading("Supply current", "-"))
        self.add(paragraph(
            "``make supply-current`` holds the supply pads and every class of power strap to the DC",
            "current limits (``DCCURRENTDENSITY``) of the technology LEF.",
            "Its current is OpenSTA's power at the fast corner with every net but the clocks toggling",
            "in half the ``core_clk`` cycles, and the chip counts each lane at the current of the lane's",
            "own run.",
            f"Each level's run keeps its table in ``{shown(self.checks / 'supply_current')}/LEVEL.log``,",
            "which is read here, and the lane's run also writes the lane's total current."))
        folder = self.checks / "supply_current"
        lane_file = self.inputs.find("supply_current", folder / "ingoda_lane.current")
        if lane_file is not None:
            lane_current = number(lane_file.read_text().strip(), lane_file)
            self.add(paragraph(f"The lane's run wrote {lane_current:.3f} mA for one lane",
                               f"(``{shown(lane_file)}``)."))
        for level in LEVELS:
            caption = self.caption(f"Supply current of ``{level}``", [level])
            header = ["Net", "Item", "Count", "Current (mA)", "Limit (mA)", "Share (%)", "Result"]
            path = self.inputs.find("supply_current", folder / f"{level}.log")
            if path is None:
                self.add(table(caption, header, [[NOT_RUN] * len(header)]))
                continue
            found = read_supply_log(path, level)
            rows = [[row["net"], text(row["item"]), str(row["count"]), row["current"], row["limit"], row["share"],
                     row["result"]] for row in found["rows"]]
            self.add(table(caption, header, rows))
            total, volts, activity = found["total"]
            self.add(paragraph(f"The level draws {total} mA at {volts} V with an activity of {activity}, and the",
                               f"check's result is ``{found['verdict']}``."))
            self.add(bullets([text(failure) for failure in found["failures"]]))

    def layout_checks(self):
        self.add(heading("Layout checks", "-"))
        self.add(paragraph(
            "DRC runs the kit's KLayout decks on the GDS.",
            "The kit's macros and pad cells are black boxes, and so is every lane at the chip, since the",
            "lane's own sign-off checked its inside.",
            "Sign-off counts a marker only outside the black boxes, while the deck reports",
            "(``drc/*.lyrdb``) also hold the markers inside them.",
            "LVS compares the extracted layout with the netlist, and the antenna check runs OpenROAD's",
            "``check_antennas``."))
        drc_rows, lvs_rows, antenna_rows, notes = [], [], [], []
        for level in LEVELS:
            report = self.reports[level]
            rules = report.parsed("drc", "deck", r"ran (\d+) KLayout rules")
            folder = self.signoff[level] / "drc"
            databases = sorted(folder.glob("*.lyrdb"))
            if not databases and self.inputs.find("drc", folder / "front.lyrdb") is None:
                markers = NOT_RUN
            else:
                markers = count(count_markers(databases))
            drc_rows.append([literal(level), report.check("drc")["status"], count(int(rules.group(1))),
                             count(int(report.figure("drc_violations"))), markers])
            notes += [f"DRC, {literal(level)}: {self.plain(note)}" for note in report.check("drc").get("notes", [])]

            lvs = report.check("lvs")
            compared = report.parsed("lvs", f"top/{report.data.get('top', level)}",
                                     r"compared (\d+) instances, (\d+) nets and (\d+) ports")
            opens = report.parsed("lvs", "opens", r"^(\d+) opens")
            shorts = report.parsed("lvs", "shorts", r"^(\d+) shorts")
            passed = sum(item.get("status") == "pass" for item in lvs.get("items", []))
            lvs_rows.append([literal(level), lvs["status"], f"{passed} of {len(lvs.get('items', []))}"]
                            + [count(int(value)) for value in compared.groups()]
                            + [opens.group(1), shorts.group(1)])

            log = self.inputs.find("antenna", self.signoff[level] / "antenna" / "antenna.log")
            found = read_antenna_log(log) if log else {"net": NOT_RUN, "pin": NOT_RUN}
            antenna_rows.append([literal(level), report.check("antenna")["status"], str(found["net"]),
                                 str(found["pin"])])
            notes += [f"Antennas, {literal(level)}: {self.plain(note)}"
                      for note in report.check("antenna").get("notes", [])]
        self.add(table(self.caption("DRC"), ["Level", "Result", "Rules run", "Violations", "Deck markers"],
                       drc_rows))
        self.add(table(self.caption("LVS"), ["Level", "Result", "Items passed", "Instances", "Nets", "Ports",
                                             "Opens", "Shorts"], lvs_rows))
        self.add(table(self.caption("Antennas"), ["Level", "Result", "Net violations", "Pin violations"],
                       antenna_rows))
        self.add(paragraph("Sign-off's notes on these checks:"))
        self.add(bullets(notes))

    def area(self):
        self.add(heading("Area and cells", "-"))
        self.add(paragraph(
            "Utilization is the area of the placed cells and macros over the core area, and the cell",
            "area holds the standard cells alone.",
            "Logic cells are the synthesized cells without buffers and ties.",
            "A lane counts as one macro of the chip, so its area is in the chip's macro area and its",
            "cells are not in the chip's counts."))
        reports = [self.reports[level] for level in LEVELS]
        rows = [
            ["Die (um)"] + [f"{r.figure('die_width_um'):.2f} x {r.figure('die_height_um'):.2f}" for r in reports],
            ["Die area (um2)"] + [count(round(r.figure("die_area_um2"))) for r in reports],
            ["Core (um)"] + [f"{r.figure('core_width_um'):.2f} x {r.figure('core_height_um'):.2f}" for r in reports],
            ["Core area (um2)"] + [count(round(r.figure("core_area_um2"))) for r in reports],
            ["Standard-cell area (um2)"] + [count(round(r.figure("cell_area_um2"))) for r in reports],
            ["Macro area (um2)"] + [count(round(r.figure("macro_area_um2"))) for r in reports],
            ["Utilization (%)"] + [f"{r.figure('utilisation_pct'):.1f}" for r in reports],
        ]
        self.add(table(self.caption("Area"), ["Figure"] + [self.column(level) for level in LEVELS], rows))
        rows = [
            ["Synthesized cells"] + [count(int(r.figure("synth_cells"))) for r in reports],
            ["Logic cells"] + [count(int(r.figure("logic_cells"))) for r in reports],
            ["Registers"] + [count(int(r.figure("registers"))) for r in reports],
            ["Placed cells"] + [count(int(r.figure("placed_cells"))) for r in reports],
        ]
        self.add(table(self.caption("Cell counts"), ["Figure"] + [self.column(level) for level in LEVELS], rows))
        chip = self.reports["ingoda_chip"]
        self.add(paragraph(f"With its lanes the chip holds {count(int(chip.figure('all_levels_cells')))}",
                           "logic cells in all."))

    def test(self):
        self.add(heading("Scan and memory test", "-"))
        self.add(paragraph(
            "``make scan-balance`` traces the eight scan chains of each level flop by flop, and the chip",
            "takes each lane segment from the lane's own trace.",
            "A chain's shift cycles are one fewer than its flops for each falling-edge flop right behind",
            "a rising-edge one.",
            "``make scan-shift`` then shifts four patterns through the chip's netlist with the lane's and",
            "compares every output bit."))
        folder = self.checks / "scan_balance"
        chains = {}
        notes = []
        for level in LEVELS:
            path = self.inputs.find("scan_balance", folder / f"{level}.chains")
            if path is not None:
                chains[level], level_notes = read_chains(path)
                notes += [f"{literal(level)}: {text(note)}" for note in level_notes]
        shift_path = self.inputs.find("scan_shift", self.checks / "scan_shift" / "scan_shift.log")
        shift, shift_result = read_scan_shift(shift_path) if shift_path else ({}, None)
        numbers = sorted(set().union(*(set(found) for found in chains.values())) or range(8))
        rows = []
        for chain in numbers:
            row = [str(chain)]
            lane = chains.get("ingoda_lane")
            row.append(self.chain_figure(lane, chain, "length", "ingoda_lane"))
            chip = chains.get("ingoda_chip")
            row.append(self.chain_figure(chip, chain, "length", "ingoda_chip"))
            row.append(self.chain_figure(chip, chain, "cycles", "ingoda_chip"))
            if chip is None:
                row += [NOT_RUN, NOT_RUN]
            else:
                segments = chip[chain]["segments"]
                lanes = [value for name, value in segments.items() if name != "top"]
                row.append(f"{len(lanes)} x {lanes[0]}" if lanes and len(set(lanes)) == 1
                           else ", ".join(map(str, lanes)) or "none")
                row.append(str(segments["top"]) if "top" in segments else "none")
            if shift_result is None:
                row.append(NOT_RUN)
            elif chain not in shift:
                raise InputError(f"{shift_path}: no line for chain {chain}")
            else:
                row.append(f"{shift[chain]['mismatches']} of {count(shift[chain]['bits'])}")
            rows.append(row)
        self.add(table(self.caption("Scan chains"),
                       ["Chain", "Lane flops", "Chip flops", "Chip shift cycles", "Lane segments", "Top segment",
                        "Shift mismatches"], rows))
        self.add(bullets(notes))
        if shift_result:
            self.add(paragraph(f"The scan shift simulation ends with ``{shift_result}``."))

        self.add(paragraph(
            "The memory test runs March C- on every macro through its BIST collar in ``bist`` mode, and",
            "the bench counts the ``core_clk`` cycles from the release of ``rst_n`` until ``bist_done``",
            "rises."))
        rows = []
        without = []
        for level in LEVELS:
            report = self.reports[level]
            if "bench_bist_cycles" not in report.figures:
                without.append(level)
                continue
            goal = report.parsed("goals", "bench_max_bist_cycles", r"\(at most (\S+)\)")
            rows.append([literal(level), count(int(report.figure("bench_bist_cycles"))),
                         count(int(report.figure("bench_min_bist_cycles"))),
                         count(int(report.figure("bench_max_bist_cycles"))),
                         f"at most {count(int(number(goal.group(1), report.path)))}"])
        if not rows:
            raise InputError("no report.json has the figure bench_bist_cycles")
        self.add(table(self.caption("Memory test cycles", [level for level in LEVELS if level not in without]),
                       ["Level", "Cycles", "Least", "Most", "Goal"], rows))
        if without:
            self.add(paragraph(f"The bench of {' and '.join(literal(level) for level in without)} has no memory",
                               "test run, so it gives no cycle count."))
        runs = []
        for level in LEVELS:
            for item in self.reports[level].items("bench", "run/test=bist"):
                runs.append([literal(level), literal(item["name"][len("run/"):]), item.get("status", "no status"),
                             text(item.get("text", ""))])
        if not runs:
            raise InputError(f"no bench run of the memory test in {self.reports['ingoda_chip'].path}")
        self.add(table(self.caption("Memory test runs of the bench"), ["Level", "Run", "Result", "Bench"], runs))

    def own_checks(self):
        self.add(heading("Own checks", "-"))
        logs = self.args.check_summary.parent / "logs"
        self.add(paragraph(
            "The own checks run as one make each, in the order below, and each keeps its output in",
            f"``{shown(logs)}/CHECK.log``.",
            f"A line is added to their summary (``{shown(self.args.check_summary)}``) as each check ends.",
            f"A check with no line there, or with no log, is given as {MISSING} and counts as not passed."))
        summary = self.inputs.find("own_checks", self.args.check_summary)
        layout, found = read_check_summary(summary) if summary else (None, {})
        if layout:
            self.add(paragraph(f"The checks read the layout in ``{shown(Path(layout))}``."))

        names = self.args.expect_checks + [name for name in found if name not in self.args.expect_checks]
        rows = []
        passed = 0
        for name in names:
            log = logs / f"{name}.log"
            log_cell = literal(shown(log)) if log.is_file() else MISSING
            if name not in found or not log.is_file():
                rows.append([literal(name), MISSING if summary else NOT_RUN, "none", log_cell])
                continue
            passed += found[name]["result"] == "pass"
            rows.append([literal(name), found[name]["result"], str(found[name]["seconds"]), log_cell])
        if not rows:
            raise InputError(f"{self.args.check_summary}: no checks listed and none expected")
        self.add(table(self.caption("Own checks", ["ingoda_chip"]), ["Check", "Result", "Time (s)", "Log"], rows))
        self.add(paragraph(f"{passed} of {len(rows)} checks passed."))

    def chain_figure(self, chains, chain, key, level):
        if chains is None:
            return NOT_RUN
        if chain not in chains:
            raise InputError(f"{level}.chains: no chain {chain}")
        return count(chains[chain][key])

    def write(self):
        # The opening lists the inputs that were missing, so it is written last
        sections = [self.timing, self.flat_timing, self.clocks, self.ir_drop, self.power, self.supply_current,
                    self.layout_checks, self.area, self.test]
        if self.args.check_summary is not None:
            sections.append(self.own_checks)
        for section in sections:
            section()
        body, self.lines = self.lines, []
        self.opening()
        lines = self.lines + body
        while lines and not lines[-1]:
            lines.pop()
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="finished build folder")
    parser.add_argument("--signoff", type=Path, default=None,
                        help="folder of each level's sign-off output (default: BUILD/signoff)")
    parser.add_argument("--checks", type=Path, default=None,
                        help="folder of the own checks' scan_balance, scan_shift and supply_current "
                             "(default: BUILD/checks)")
    parser.add_argument("--flat-timing", type=Path, default=None,
                        help="folder of the flat timing sessions and their summary (default: BUILD/flat_timing)")
    parser.add_argument("--check-summary", type=Path, default=None,
                        help="summary.txt of a make run of own checks, with their logs in logs/ beside it; "
                             "adds a table of the checks")
    parser.add_argument("--expect-checks", nargs="+", default=[], metavar="CHECK",
                        help="checks that the summary must list; one that it does not is given as missing")
    parser.add_argument("--eco", action="store_true",
                        help="the chip run is an ECO release's layout, with the release lane")
    parser.add_argument("--release", choices=sorted(ECO_CHANGES), default="1.1",
                        help="the ECO's release, with --eco")
    parser.add_argument("--run-chip", required=True, help="name of the chip run, such as C14")
    parser.add_argument("--run-lane", required=True, help="name of the lane run, such as L7")
    parser.add_argument("--commit", required=True, help="commit of the runs, printed in every caption")
    parser.add_argument("--allow-missing", action="append", default=[], metavar="NAME",
                        help=f"tabulate this input as {NOT_RUN} when its files are missing: "
                             f"{', '.join(OPTIONAL_INPUTS)}")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "results.rst", help="document to write")
    args = parser.parse_args()

    for run in (args.run_chip, args.run_lane):
        if not re.fullmatch(r"[A-Za-z][\w-]*", run):
            parser.error(f"{run!r} is not a run name such as C14 or L7")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        parser.error(f"--commit takes a commit hash, not {args.commit!r}")
    if (ROOT / ".git").exists() and shutil.which("git"):
        known = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{args.commit}^{{commit}}"],
                               capture_output=True)
        if known.returncode != 0:
            parser.error(f"commit {args.commit} is not in this repository")
    unknown = sorted(set(args.allow_missing) - set(OPTIONAL_INPUTS))
    if unknown:
        parser.error(f"--allow-missing takes {', '.join(OPTIONAL_INPUTS)}, not {', '.join(unknown)}")
    if not args.build.is_dir():
        parser.error(f"no build folder {args.build}")
    if args.expect_checks and args.check_summary is None:
        parser.error("--expect-checks needs --check-summary")

    # The whole page is built before anything is written, so a bad input leaves the old page in place
    try:
        page = Document(args, Inputs(args.allow_missing)).write()
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"results_doc: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(page)
    print(f"results_doc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
