#!/usr/bin/env python3
"""Gaps at short edges on M1 to M3 over a whole GDS, by scripts/tip_gaps.drc.

The ASAP7 design rule manual's tip-to-side and tip-to-tip rules (M1-M3 Design
Rules, M1.S.2 to M1.S.5, for M2 and M3 as well), which the flow's KLayout
deck does not report (see scripts/tip_gaps.drc). Every rule is measured on
the whole layout, not on windows. M1.S.2, M1.S.4 and M1.S.5 are counted and
printed but not judged: the router's vias onto the pins of the kit's cells,
and cells side by side in a row, break them (each cell alone does not), in a
block routed by the platform's stock flow too, and signoff's deck leaves the
same rules out for that reason; they are a listed miss, with their counts.
Every other marker fails the check.

Exit status: 0 when no judged marker is found; 1 on a judged marker, or when
the check can't run (KLayout fails, the report is missing or lacks a rule,
or a marker can't be read).
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
DECK = ROOT / "scripts" / "tip_gaps.drc"
RULES = [f"M{n}.S.{k}" for n in (1, 2, 3) for k in (2, 3, 4, 5)]
VIAS_ON_PINS = "the router's vias onto the cells' pins and abutted cells break it, as in a stock block; a listed miss"
NOT_JUDGED = {"M1.S.2": VIAS_ON_PINS, "M1.S.4": VIAS_ON_PINS, "M1.S.5": VIAS_ON_PINS}
LIMITS_NM = {"2": 25, "3": 27, "4": 31, "5": 31}
NUMBER = r"-?\d+(?:\.\d+)?"
EDGE_PAIR = re.compile(rf"edge-pair: \(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\)[/|]\(({NUMBER}),({NUMBER});({NUMBER}),({NUMBER})\)$")


def cannot_run(message):
    print(f"tip_gaps: FAIL: cannot run: {message}")
    sys.exit(1)


def gap_nm(values):
    """Distance between the two edges of a marker, by projection, in nm."""
    x1, y1, x2, y2, x3, y3, x4, y4 = values
    if x1 == x2 and x3 == x4:
        return abs(x1 - x3) * 1000
    if y1 == y2 and y3 == y4:
        return abs(y1 - y3) * 1000
    raise ValueError("edges neither both vertical nor both horizontal")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True, help="folder for the report and summary")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=10, help="markers printed for each rule")
    args = parser.parse_args()

    gds = pathlib.Path(args.gds)
    if not gds.is_file():
        cannot_run(f"no GDS {gds}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "tip_gaps.lyrdb"
    if report.exists():
        report.unlink()
    started = time.time()
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds.resolve()}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    with open(out / "tip_gaps.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=4 * 3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            cannot_run(f"klayout: {error}")
    if result.returncode != 0:
        cannot_run(f"klayout exited with {result.returncode} ({out / 'tip_gaps.log'})")
    if not report.is_file() or report.stat().st_mtime < started - 1:
        cannot_run(f"klayout wrote no report {report}")

    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        cannot_run(f"report {report} unreadable: {error}")
    categories = {element.findtext("name") for element in tree.getroot().iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        cannot_run(f"report lacks the rules {', '.join(missing)}")
    markers = {rule: [] for rule in RULES}
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in markers:
            cannot_run(f"marker of an unknown rule '{category}'")
        values = [value.text or "" for value in item.iter("value")]
        if len(values) != 1 or not (match := EDGE_PAIR.match(values[0].strip())):
            cannot_run(f"unread marker of {category}: {values}")
        try:
            gap = gap_nm([float(number) for number in match.groups()])
        except ValueError as error:
            cannot_run(f"marker of {category} at {values[0]}: {error}")
        markers[category].append((gap, [float(number) for number in match.groups()]))

    lines = [f"gaps at short edges on M1 to M3 of {gds} (whole layout, {time.time() - started:.0f} s)"]
    failed = False
    for rule in RULES:
        found = sorted(markers[rule], key=lambda marker: marker[0])
        limit = LIMITS_NM[rule[-1]]
        least = f", least {found[0][0]:.2f} nm" if found else ""
        if rule in NOT_JUDGED:
            verdict = f"not judged ({NOT_JUDGED[rule]})"
        elif found:
            verdict = "FAIL"
            failed = True
        else:
            verdict = "pass"
        lines.append(f"{rule} (>= {limit} nm): {len(found)} markers{least}: {verdict}")
        if rule not in NOT_JUDGED:
            for gap, (x1, y1, x2, y2, x3, y3, x4, y4) in found[:args.show]:
                lines.append(f"  {gap:.2f} nm between ({x1:.4f},{y1:.4f})-({x2:.4f},{y2:.4f}) and ({x3:.4f},{y3:.4f})-({x4:.4f},{y4:.4f})")
    broken = [rule for rule in RULES if rule not in NOT_JUDGED and markers[rule]]
    lines.append(f"judged rules broken: {len(broken)}" + (f" ({', '.join(broken)})" if broken else ""))
    lines.append("tip_gaps: FAIL" if failed else "tip_gaps: PASS")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
