#!/usr/bin/env python3
"""Summary of the flat timing sessions, judged against signoff/pending."""

import re
import sys
from pathlib import Path

PENDING_KEY = "flat_timing"


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_figures(path):
    if not path.is_file():
        fail(f"no figures in {path}")
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            fail(f"unparsed line in {path}: {line!r}")
        figures[key] = value
    return figures


def pending_keys():
    keys = set()
    for line in Path("signoff/pending").read_text().splitlines():
        match = re.match(r"(\w+)\s", line)
        if match:
            keys.add(match.group(1))
    return keys


def main():
    folder = Path(sys.argv[1])
    runs = [run.split(".") for run in sys.argv[2:]]
    if not runs:
        fail("no sessions named")

    rows = []
    misses = []
    inputs = None
    for mode, corner in runs:
        figures = read_figures(folder / f"{mode}.{corner}.rpt")
        inputs = inputs or figures
        checks = ("setup", "hold") if corner == "SS" else ("hold",)
        for check in checks:
            try:
                wns = float(figures[f"{check}_wns_ps"])
                tns = float(figures[f"{check}_tns_ps"])
                path = f"{figures[f'{check}_from']} -> {figures[f'{check}_to']}"
            except (KeyError, ValueError) as error:
                fail(f"{mode} {corner} has no {check} figures ({error})")
            rows.append((mode, corner, check, f"{wns:.1f}", f"{tns:.1f}", path))
            if wns < 0:
                misses.append(f"{check} {mode} {corner} {wns:.1f} ps")

    header = ("mode", "corner", "check", "WNS (ps)", "TNS (ps)", "worst path")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    lines = [
        f"Flat timing of ifd_top with {inputs['slices']} slice copies",
        f"top    {inputs['top_netlist']} {inputs['top_spef']}",
        f"slice  {inputs['slice_netlist']} {inputs['slice_spef']}",
        "",
    ]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].ljust(widths[2]),
                 row[3].rjust(widths[3]), row[4].rjust(widths[4]), row[5]]
        lines.append("  ".join(cells))
    lines.append("")

    listed = PENDING_KEY in pending_keys()
    if misses and listed:
        verdict = f"FLAT TIMING OPEN: {'; '.join(misses)} (listed in signoff/pending as {PENDING_KEY})"
    elif misses:
        verdict = f"FLAT TIMING FAIL: {'; '.join(misses)}"
    elif listed:
        verdict = f"FLAT TIMING FAIL: no negative slack, but {PENDING_KEY} is still listed in signoff/pending"
    else:
        verdict = "FLAT TIMING PASS"
    lines.append(verdict)
    (folder / "summary.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if "FAIL" in verdict else 0)


if __name__ == "__main__":
    main()
