#!/usr/bin/env python3
# ==============================================================================
# check_flow_slack.py: flow slack and router DRC against pending
# ==============================================================================
"""Usage: check_flow_slack.py LEVEL STAGE ENDS.rpt HOLD.rpt [DRC.rpt] [--hold KIND=REPORT ...]

Fails when the stage's worst setup or hold slack is negative, or the router
left DRC markers, and signoff/pending has no row for it. The rows are the
project's own keys: flow_LEVEL_STAGE_setup, flow_LEVEL_STAGE_hold,
flow_LEVEL_route_drc, and flow_LEVEL_STAGE_KIND for each further hold report
(the shift mode's, for example). A report that is missing or cannot be read
fails, and so does an empty setup report, one whose rows don't parse, or a
hold report without a path.

Seen failing on bad inputs: an empty setup report, a setup report holding
only a group header, a hold report without a path, a negative slack not
listed in pending, a shift hold report with a negative slack not listed, a
missing shift hold report, a --hold argument without a kind.
"""

import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")
SLACK_ROW = re.compile(r"^\S.*?\s(-?\d+(?:\.\d+)?)\s+\((VIOLATED|MET)\)\s*$")
NO_PATHS = "No paths found."
PATH_SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((VIOLATED|MET)\)")


def pending_keys():
    if not PENDING.exists():
        return set()
    keys = set()
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_setup(path):
    """Worst setup slack of an end-point report written with -slack_max 0.

    Such a report lists only end points at or below 0 ps, so "No paths
    found." alone decides that none is negative; it returns None. An empty
    report, or a group header with no row that parses, fails.
    """
    text = path.read_text()
    if text.strip() == NO_PATHS:
        return None
    if "max_delay/setup" not in text:
        raise ValueError(f"{path}: neither a setup group header nor '{NO_PATHS}'")
    slacks = []
    for line in text.splitlines():
        match = SLACK_ROW.match(line)
        if match:
            slacks.append(float(match.group(1)))
    if not slacks:
        raise ValueError(f"{path}: setup group header without an end-point row")
    return min(slacks)


def worst_hold(path):
    slacks = []
    for line in path.read_text().splitlines():
        match = PATH_SLACK.match(line)
        if match:
            slacks.append(float(match.group(1)))
    if not slacks:
        raise ValueError(f"{path}: no path slack found")
    return min(slacks)


def split_args(argv):
    """Positional arguments, and the further hold reports by kind."""
    positional, extra = [], {}
    args = iter(argv[1:])
    for arg in args:
        if arg != "--hold":
            positional.append(arg)
            continue
        kind, _, report = next(args, "").partition("=")
        if not re.fullmatch(r"[a-z0-9_]+", kind) or not report:
            raise ValueError("--hold needs KIND=REPORT")
        extra[kind] = Path(report)
    return positional, extra


def main(argv):
    try:
        positional, extra = split_args(argv)
    except ValueError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 2
    if len(positional) not in (4, 5):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, stage = positional[0], positional[1]
    ends, hold = Path(positional[2]), Path(positional[3])
    drc = Path(positional[4]) if len(positional) == 5 else None
    keys = pending_keys()
    failures = 0

    # Setup and hold
    try:
        figures = {"setup": worst_setup(ends), "hold": worst_hold(hold)}
        for kind, report in extra.items():
            figures[kind] = worst_hold(report)
    except (OSError, ValueError) as error:
        print(f"FAIL {level} {stage}: {error}")
        return 1
    for kind, slack in figures.items():
        key = f"flow_{level}_{stage}_{kind}"
        if slack is None:
            print(f"pass {key} no end point at or below 0 ps")
        elif slack >= 0:
            print(f"pass {key} {slack:.1f} ps")
        elif key in keys:
            print(f"open {key} {slack:.1f} ps (listed in {PENDING})")
        else:
            print(f"FAIL {key} {slack:.1f} ps, not listed in {PENDING}")
            failures += 1

    # Router DRC
    if drc is not None:
        try:
            markers = drc.read_text().count("violation type")
        except OSError as error:
            print(f"FAIL {level} drc: {error}")
            return 1
        key = f"flow_{level}_route_drc"
        if markers == 0:
            print(f"pass {key} 0 markers")
        elif key in keys:
            print(f"open {key} {markers} markers (listed in {PENDING})")
        else:
            print(f"FAIL {key} {markers} markers, not listed in {PENDING}")
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
