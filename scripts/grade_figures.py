#!/usr/bin/env python3
# usage: grade_figures.py --grade NAME=REPORT_CLUSTER,REPORT_TOP,DEF_CLUSTER,DEF_TOP --grade NAME=... [--run-note TEXT]
import argparse
import hashlib
import json
import math
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
# The flavour rule is the SLVT share check's, read from there so that the table and the check count alike.
from check_vt_share import FLAVOURS, KIT_CELL, PHYSICAL, masters_of_def  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("dsp_cluster", "jinghu_dsp")
WIDTH = 110

# (label, figure, scale to the row's unit, decimals, how the difference is given)
# "pct": absolute and relative; "abs": absolute only, as a share of a slack is no measure of anything;
# "pt": a percentage, so the difference is in points and relative.
FIGURE_ROWS = [
    ("period (ps)", "period_ns", 1000.0, 0, "pct"),
    ("setup slack at SS (ps)", "setup_slack_func_SS_ns", 1000.0, 1, "abs"),
    ("hold slack at FF (ps)", "hold_slack_func_FF_ns", 1000.0, 1, "abs"),
    None,  # the cells by flavour go here
    ("leakage power (mW)", "leakage_power_mw", 1.0, 3, "pct"),
    ("total power (mW)", "power_mw", 1.0, 3, "pct"),
    ("macro power (mW)", "macro_power_mw", 1.0, 3, "pct"),
    ("workload energy (nJ)", "workload_energy_nj", 1.0, 2, "pct"),
    ("workload time (ns)", "workload_ns", 1.0, 2, "pct"),
    ("IR drop (%)", "ir_drop_pct", 1.0, 3, "pt"),
    ("placed cells", "placed_cells", 1.0, 0, "pct"),
    ("cell area (um2)", "cell_area_um2", 1.0, 1, "pct"),
]
FIGURES = [row[1] for row in FIGURE_ROWS if row]


def shown_path(path):
    # Paths under the repository are given as the sign-off reports give them, build/ included, wherever the
    # build link points.
    absolute = os.path.abspath(path)
    if os.path.commonpath([absolute, REPOSITORY]) == REPOSITORY:
        return os.path.relpath(absolute, REPOSITORY)
    build = os.path.realpath(os.path.join(REPOSITORY, "build"))
    real = os.path.realpath(path)
    if os.path.commonpath([real, build]) == build:
        return os.path.join("build", os.path.relpath(real, build))
    return absolute


def read_report(path, level, problems):
    name = shown_path(path)
    try:
        with open(path) as file:
            report = json.load(file)
    except FileNotFoundError:
        problems.append(f"FAIL {name}: the report is missing")
        return None
    except (OSError, ValueError) as error:
        problems.append(f"FAIL {name}: the report cannot be read ({error})")
        return None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        problems.append(f"FAIL {name}: the report has no figures")
        return None
    found = len(problems)
    if report.get("top") != level:
        problems.append(f"FAIL {name}: the report signs off {report.get('top')}, not {level}")
    if not isinstance(report.get("verdict"), str) or not report["verdict"]:
        problems.append(f"FAIL {name}: the report has no verdict")
    figures = {}
    for figure in FIGURES:
        value = report["figures"].get(figure)
        if figure not in report["figures"]:
            problems.append(f"FAIL {name}: the report has no figure {figure}")
        elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            problems.append(f"FAIL {name}: the figure {figure} is not a number ({value!r})")
        else:
            figures[figure] = value
    checks = report.get("checks")
    if not isinstance(checks, dict) or any(not isinstance(check, dict) or "status" not in check
                                           for check in checks.values()):
        problems.append(f"FAIL {name}: the report's checks cannot be read")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        problems.append(f"FAIL {name}: the report lists no inputs")
    if len(problems) > found:
        return None
    not_run = report.get("not_run") or []
    return {
        "path": path,
        "name": report.get("name", name),
        "verdict": report["verdict"],
        "unmet": [check for check, result in checks.items() if result["status"] in ("fail", "error")],
        "not_run": [item if isinstance(item, str) else json.dumps(item) for item in not_run],
        "figures": figures,
        "inputs": inputs,
    }


def count_def(path, level, problems):
    name = shown_path(path)
    try:
        with open(path, "rb") as file:
            data = file.read()
    except FileNotFoundError:
        problems.append(f"FAIL {name}: the DEF is missing")
        return None
    except OSError as error:
        problems.append(f"FAIL {name}: the DEF cannot be read ({error})")
        return None
    text = data.decode(errors="replace")
    try:
        masters = masters_of_def(text)
    except ValueError as error:
        problems.append(f"FAIL {name}: the DEF cannot be read ({error})")
        return None
    design = next((line.split()[1] for line in text.splitlines()[:50] if line.startswith("DESIGN ")), None)
    if design != level:
        problems.append(f"FAIL {name}: the DEF holds design {design}, not {level}")
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    for master in masters:
        flavour = KIT_CELL.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[FLAVOURS[flavour.group(1)]] += 1
    if sum(counts.values()) == 0:
        problems.append(f"FAIL {name}: the DEF has no kit cells to count ({len(masters)} components, "
                        "all taps, fillers, decaps or blocks)")
        return None
    return {"path": path, "counts": counts, "sha256": hashlib.sha256(data).hexdigest()}


def signed_input(report, layout, problems):
    # A table row must come from one layout: the DEF counted has to be one that the report signed off.
    for source, digest in report["inputs"].items():
        if source.endswith(".def") and digest == layout["sha256"]:
            return source
    problems.append(f"FAIL {shown_path(layout['path'])}: the DEF is not among the inputs that "
                    f"{shown_path(report['path'])} signed off (no input DEF has its sha256)")
    return None


def number(value, decimals):
    return f"{value:.{decimals}f}"


def difference(old, new, decimals, kind):
    change = new - old
    text = f"{change:+.{decimals}f}" + (" pt" if kind == "pt" else "")
    if kind != "abs" and old != 0:
        text += f" ({100.0 * change / abs(old):+.1f}%)"
    return text


def level_rows(level, grades):
    old, new = grades[0][level], grades[1][level]
    rows = []

    def verdict(side):
        notes = [side["report"]["name"]]
        if side["report"]["unmet"]:
            notes.append("unmet: " + ", ".join(side["report"]["unmet"]))
        if side["report"]["not_run"]:
            notes.append("not run: " + ", ".join(side["report"]["not_run"]))
        return f"{side['report']['verdict']} ({'; '.join(notes)})"

    old_verdict, new_verdict = old["report"]["verdict"], new["report"]["verdict"]
    rows.append(("verdict", verdict(old), verdict(new),
                 "same" if old_verdict == new_verdict else f"{old_verdict} to {new_verdict}"))
    for row in FIGURE_ROWS:
        if row is None:
            old_cells, new_cells = (sum(side["layout"]["counts"].values()) for side in (old, new))
            rows.append(("kit cells in the DEF", str(old_cells), str(new_cells),
                         difference(old_cells, new_cells, 0, "pct")))
            for flavour in FLAVOURS.values():
                old_count, new_count = old["layout"]["counts"][flavour], new["layout"]["counts"][flavour]
                old_share, new_share = 100.0 * old_count / old_cells, 100.0 * new_count / new_cells
                rows.append((f"{flavour} cells (share)", f"{old_count} ({old_share:.1f}%)",
                             f"{new_count} ({new_share:.1f}%)",
                             f"{difference(old_count, new_count, 0, 'pct')}, share "
                             f"{difference(old_share, new_share, 1, 'abs')} pt"))
            continue
        label, figure, scale, decimals, kind = row
        old_value, new_value = (side["report"]["figures"][figure] * scale for side in (old, new))
        rows.append((label, number(old_value, decimals), number(new_value, decimals),
                     difference(old_value, new_value, decimals, kind)))
    return [(level,) + row for row in rows]


def grade_argument(text):
    name, _, files = text.partition("=")
    files = files.split(",")
    if not name or len(files) != 4 or not all(files):
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=REPORT_CLUSTER,REPORT_TOP,DEF_CLUSTER,DEF_TOP")
    return name, dict(zip(("report_dsp_cluster", "report_jinghu_dsp", "def_dsp_cluster", "def_jinghu_dsp"), files))


def main():
    parser = argparse.ArgumentParser(description="Print an RST list-table of two speed grades' sign-off figures, "
                                     "the second grade against the first.")
    parser.add_argument("--grade", type=grade_argument, action="append", required=True,
                        metavar="NAME=REPORT_CLUSTER,REPORT_TOP,DEF_CLUSTER,DEF_TOP",
                        help="a grade's sign-off reports and final DEFs; give two, the reference first")
    parser.add_argument("--run-note", help="a line on the runs that made the figures, printed above the table")
    arguments = parser.parse_args()
    if len(arguments.grade) != 2 or arguments.grade[0][0] == arguments.grade[1][0]:
        parser.error("give two grades of different names")

    problems = []
    grades = []
    for name, files in arguments.grade:
        grade = {}
        for level in LEVELS:
            report = read_report(files[f"report_{level}"], level, problems)
            layout = count_def(files[f"def_{level}"], level, problems)
            source = signed_input(report, layout, problems) if report and layout else None
            grade[level] = {"report": report, "layout": layout, "source": source}
        grades.append(grade)
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        print(f"GRADE FIGURES FAIL: {len(problems)} problems, no table printed", file=sys.stderr)
        sys.exit(1)

    (old_name, _), (new_name, _) = arguments.grade
    sources = "; ".join(f"{name}: " + ", ".join(shown_path(path) for path in files.values())
                        for name, files in arguments.grade)
    # Prose is wrapped to the width of the project's documents; an RST comment goes on in indented lines.
    lines = textwrap.wrap(f"Generated by scripts/grade_figures.py from {sources}", WIDTH - 3,
                          initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False) + [""]
    if arguments.run_note:
        lines += textwrap.wrap(arguments.run_note, WIDTH, break_on_hyphens=False) + [""]
    lines += [f".. list-table:: {new_name} against {old_name}", "   :header-rows: 1", ""]
    header = ("level", "figure", old_name, new_name, f"{new_name} against {old_name}")
    for row in [header] + [row for level in LEVELS for row in level_rows(level, grades)]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    matches = "; ".join(f"{name}: " + ", ".join(grade[level]["source"] for level in LEVELS)
                        for (name, _), grade in zip(arguments.grade, grades))
    lines += [""] + textwrap.wrap(
        "The figures are the sign-off reports'. The cells by flavour are counted in each level's final DEF, "
        "taps, fillers, decaps and blocks aside, so the top's counts leave out the clusters that it places. "
        f"Each DEF has the sha256 of a DEF among its report's inputs ({matches}).", WIDTH, break_on_hyphens=False)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
