#!/usr/bin/env python3
import argparse
import json
import re
import sys

IDLE_SHARE = 0.15
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


def cannot_judge(text):
    print(f"IDLE POWER FAIL: {text}")
    sys.exit(2)


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_judge(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        cannot_judge(f"{path} is not a sign-off report")
    figures = report["figures"]
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            cannot_judge(f"no figure {name} in {path} (check power: {report.get('checks', {}).get('power', {}).get('status', 'not run')})")

    # the workload's name, from the check's total line
    run = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            found = re.search(r"on the run (.+?), mode", item.get("text", ""))
            run = found[1] if found else None
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return report.get("top"), run, cells


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("full", help="report.json of the full-load run")
    parser.add_argument("idle", help="report.json of the idle run")
    arguments = parser.parse_args()

    full_top, full_run, full_cells = read_report(arguments.full)
    idle_top, idle_run, idle_cells = read_report(arguments.idle)
    if full_top != idle_top:
        cannot_judge(f"the reports are of {full_top!r} and {idle_top!r}")
    if full_run is not None and full_run == idle_run:
        cannot_judge(f"both reports measured the same workload, {full_run}")
    if full_cells <= 0 or idle_cells < 0:
        cannot_judge(f"standard-cell power of {full_cells:.4g} mW at full load and {idle_cells:.4g} mW idle")

    # standard cells only: power less macro and pad power
    share = idle_cells / full_cells
    verdict = "PASS" if share <= IDLE_SHARE else "FAIL"
    print(f"full load {full_cells:.4g} mW ({full_run or 'run not named'}), idle {idle_cells:.4g} mW ({idle_run or 'run not named'})")
    print(f"IDLE POWER {verdict} {full_top}: idle standard-cell power is {100 * share:.3g} % of full load, at most {100 * IDLE_SHARE:g} %")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
