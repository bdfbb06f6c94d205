#!/usr/bin/env python3
"""Table of the flat timing sessions; fails on a negative slack or a session that did not finish."""

import sys
from pathlib import Path

SLACKS = ["setup_wns_ns", "hold_wns_ns", "boundary_setup_ns", "boundary_hold_ns"]
KEYS = ["mode", "corner", "chip_spef", "lane_spef", "annotated_pct", "clocks", "core_clk_period_ns",
        "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
        "boundary_setup_ns", "boundary_hold_ns", "lane_skew_ns", "complete"]
COLUMNS = [("mode", "mode"), ("corner", "corner"),
           ("setup_wns_ns", "setup WNS"), ("setup_tns_ns", "setup TNS"),
           ("hold_wns_ns", "hold WNS"), ("hold_tns_ns", "hold TNS"),
           ("boundary_setup_ns", "lane setup"), ("boundary_hold_ns", "lane hold"),
           ("lane_skew_ns", "lane skew")]


def read_session(folder):
    figures = {}
    path = folder / "figures.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            name, _, value = line.partition(" ")
            figures[name] = value
    status = folder / "exit_status"
    figures["exit_status"] = status.read_text().strip() if status.exists() else "missing"
    return figures


def judge(folder, figures):
    session = f"{figures.get('mode', folder.name)} {figures.get('corner', '')}".strip()
    if figures["exit_status"] != "0":
        log = folder / "sta.log"
        reasons = [line for line in log.read_text().splitlines() if line.startswith("FAIL")] if log.exists() else []
        yield f"{session}: the session ended with status {figures['exit_status']} ({'; '.join(reasons) or f'see {log}'})"
        return
    for key in KEYS:
        if key not in figures:
            yield f"{session}: no {key} in {folder}/figures.txt"
    for key in SLACKS:
        value = figures.get(key)
        if value is None:
            continue
        try:
            negative = float(value) < 0
        except ValueError:
            negative = True
        if negative:
            yield f"{session}: {key} {value}"


def main():
    summary = Path(sys.argv[1])
    folders = [Path(name) for name in sys.argv[2:]]
    sessions = [read_session(folder) for folder in folders]
    failures = [failure for folder, figures in zip(folders, sessions) for failure in judge(folder, figures)]

    rows = [[figures.get(key, "-") for key, _ in COLUMNS] for figures in sessions]
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, (_, title) in enumerate(COLUMNS)]
    lines = ["  ".join(title.ljust(width) for (_, title), width in zip(COLUMNS, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    lines.append("")
    lines.append("Slack, TNS and skew in ns.")
    for key, title in [("chip_spef", "Chip SPEF"), ("lane_spef", "Lane SPEF"), ("clocks", "Clocks")]:
        lines.append(f"{title}: {', '.join(sorted({figures.get(key, '-') for figures in sessions}))}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("flat timing " + ("FAIL" if failures else "PASS"))

    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
