import argparse
import re
import sys

from design_data import CheckError, read_text

UNITS_PS = {"ps": 1.0, "ns": 1000.0}
UNIT_NAMES = {"time", "capacitance", "resistance", "voltage", "current", "power", "distance"}
KINDS = {"max": "setup", "min": "hold"}
NUMBER = r"-?\d+(?:\.\d+)?"

# A slice port gets 550 ps of outside delay on a 1,111 ps period with 33 ps of setup uncertainty,
# so the top may take 550 ps up to an input pin and the slice 528 ps up to an output pin.
PERIOD_PS = 1111.0
SETUP_UNCERTAINTY_PS = 33.0
TOP_SIDE_BUDGET_PS = 550.0
SLICE_SIDE_BUDGET_PS = PERIOD_PS - TOP_SIDE_BUDGET_PS - SETUP_UNCERTAINTY_PS


class Path:
    def __init__(self, kind, scope, start, end, slack, boundary):
        self.kind = kind
        self.scope = scope
        self.start = start
        self.end = end
        self.slack = slack
        self.boundary = boundary


class Report:
    def __init__(self, name):
        self.name = name
        self.corner = None
        self.slices = None
        self.worst = {}
        self.tns = {}
        self.clocks = {}
        self.unannotated = None
        self.unannotated_names = []
        self.partial = None
        self.partial_names = []
        self.paths = []


def parse_report(text, name):
    # The report of one corner's flat session: report_units, then
    #
    #   corner slow
    #   slices u_slice0 u_slice1
    #   clock clk_core propagated u_ingress.captured_valid$_DFF_P_/CLK
    #   worst slack max 29.0
    #   tns max 0.0
    #   worst slack min 40.1
    #   tns min 0.0
    #   unannotated drivers 0
    #   partially annotated drivers 0
    #   path setup all START END 29.0 -
    #   path setup u_slice0.in START END 412.0 275.9
    #
    # A clock line names the register that the port delays of the clock count from, or - for none.
    # A path line gives its kind, its scope (all, or into or out of one slice), its ends, its slack
    # and, for a crossing path, its arrival at the slice's edge against the slice's mean clock arrival.
    report = Report(name)
    unit = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[0] in UNIT_NAMES:
            if words[0] == "time":
                match = re.fullmatch(r"1(ps|ns)", words[1])
                if not match:
                    raise CheckError(f"{name} line {number}: time unit {words[1]} is not 1ps or 1ns")
                unit = match.group(1)
            continue
        if words[0] == "corner" and len(words) == 2:
            report.corner = words[1]
            continue
        if words[0] == "slices":
            report.slices = words[1:]
            continue
        if words[0] == "clock" and len(words) == 4 and words[2] in ("propagated", "ideal"):
            report.clocks[words[1]] = (words[2], words[3])
            continue
        match = re.fullmatch(rf"(worst slack|tns) (max|min) ({NUMBER})", " ".join(words))
        if match:
            table = report.worst if match.group(1) == "worst slack" else report.tns
            table[KINDS[match.group(2)]] = float(match.group(3))
            continue
        if words[:2] == ["unannotated", "drivers"] and len(words) > 2 and words[2].isdigit():
            report.unannotated = int(words[2])
            report.unannotated_names = words[3:]
            continue
        if words[:3] == ["partially", "annotated", "drivers"] and len(words) > 3 and words[3].isdigit():
            report.partial = int(words[3])
            report.partial_names = words[4:]
            continue
        if (words[0] == "path" and len(words) == 7 and words[1] in KINDS.values()
                and re.fullmatch(NUMBER, words[5]) and (words[6] == "-" or re.fullmatch(NUMBER, words[6]))):
            boundary = None if words[6] == "-" else float(words[6])
            report.paths.append(Path(words[1], words[2], words[3], words[4], float(words[5]), boundary))
            continue
        raise CheckError(f"{name} line {number} is not part of a flat timing report: {line.strip()}")

    if unit is None:
        raise CheckError(f"{name} gives no time unit (a 'time 1ps' line from report_units)")
    missing = []
    if report.corner is None:
        missing.append("corner")
    if not report.slices:
        missing.append("slice instances")
    if not report.clocks:
        missing.append("clocks")
    for kind in KINDS.values():
        if kind not in report.worst:
            missing.append(f"worst {kind} slack")
        if kind not in report.tns:
            missing.append(f"{kind} TNS")
    if report.unannotated is None:
        missing.append("parasitics count")
    if report.partial is None:
        missing.append("partial parasitics count")
    scopes = {(path.kind, path.scope) for path in report.paths}
    for kind in KINDS.values():
        for scope in ["all"] + [f"{slice}.{side}" for slice in report.slices or [] for side in ("in", "out")]:
            if (kind, scope) not in scopes:
                missing.append(f"{kind} paths {scope}")
    if missing:
        shown = ", ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
        raise CheckError(f"{name} has no {shown}")

    scale = UNITS_PS[unit]
    report.worst = {kind: value * scale for kind, value in report.worst.items()}
    report.tns = {kind: value * scale for kind, value in report.tns.items()}
    for path in report.paths:
        path.slack *= scale
        if path.boundary is not None:
            path.boundary *= scale
    return report


def crossing_summary(report, slice_budget=SLICE_SIDE_BUDGET_PS):
    for slice in report.slices:
        words = []
        for side, budget, part in (("in", TOP_SIDE_BUDGET_PS, "top"), ("out", slice_budget, "slice")):
            for kind in KINDS.values():
                worst = min((path for path in report.paths if path.kind == kind and path.scope == f"{slice}.{side}"),
                            key=lambda path: path.slack)
                text = f"{side} {kind} {worst.slack:.1f}"
                if kind == "setup" and worst.boundary is not None:
                    text += f" ({part} side {worst.boundary:.1f} of {budget:.0f})"
                words.append(text)
        print(f"  {slice}: " + ", ".join(words))


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of both levels timed flat.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--corners", default="slow,fast", help="corners that must be reported, comma separated")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS,
                        help="core clock period, of which the slice's side of a port takes what the top leaves")
    arguments = parser.parse_args()
    if arguments.period_ps <= TOP_SIDE_BUDGET_PS + SETUP_UNCERTAINTY_PS:
        raise CheckError(f"a period of {arguments.period_ps:g} ps leaves the slice no side of its ports")
    slice_budget = arguments.period_ps - TOP_SIDE_BUDGET_PS - SETUP_UNCERTAINTY_PS

    reports = {}
    for name in arguments.reports:
        report = parse_report(read_text(name, "flat timing report"), name)
        if report.corner in reports:
            raise CheckError(f"corner {report.corner} is reported twice")
        reports[report.corner] = report
    for corner in arguments.corners.split(","):
        if corner not in reports:
            raise CheckError(f"no report of corner {corner} among {', '.join(arguments.reports)}")

    failures = []
    for corner, report in reports.items():
        print(f"{corner}: {len(report.slices)} slices, worst setup {report.worst['setup']:.1f} ps "
              f"(TNS {report.tns['setup']:.1f}), worst hold {report.worst['hold']:.1f} ps (TNS {report.tns['hold']:.1f})")
        for clock, (mode, reference) in sorted(report.clocks.items()):
            print(f"  {clock} {mode}, port delays from {reference}")
        for kind in KINDS.values():
            path = min((path for path in report.paths if path.kind == kind), key=lambda path: path.slack)
            print(f"  worst {kind} {path.slack:.1f} ps: {path.start} to {path.end}")
        crossing_summary(report, slice_budget)
        for kind in KINDS.values():
            print(f"FIGURE flat_{kind}_slack_ps_{corner} {report.worst[kind]:.1f}")
            print(f"FIGURE flat_{kind}_tns_ps_{corner} {report.tns[kind]:.1f}")

        for kind in KINDS.values():
            if report.worst[kind] < 0 or report.tns[kind] < 0:
                failures.append(f"{corner} {kind} slack {report.worst[kind]:.1f} ps, TNS {report.tns[kind]:.1f} ps")
        for path in report.paths:
            if path.slack < 0:
                failures.append(f"{corner} {path.kind} {path.scope} {path.slack:.1f} ps: {path.start} to {path.end}")
        if report.unannotated:
            failures.append(f"{corner}: {report.unannotated} drivers with loads have no parasitics, first "
                            + " ".join(report.unannotated_names[:3]))
        if report.partial:
            failures.append(f"{corner}: {report.partial} drivers have parasitics on part of their nets only, first "
                            + " ".join(report.partial_names[:3]))
        for clock, (mode, reference) in sorted(report.clocks.items()):
            if mode != "propagated":
                failures.append(f"{corner}: clock {clock} is ideal")
            if reference == "-":
                failures.append(f"{corner}: the port delays of {clock} count from its edge, not from its registers")
            elif reference.split("/")[0] in report.slices:
                failures.append(f"{corner}: the port delays of {clock} count from {reference}, inside a slice, "
                                "not from the top's registers")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
