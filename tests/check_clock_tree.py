import argparse
import re
import sys

from design_data import CheckError, read_text

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
UNITS_PS = {"ps": 1.0, "ns": 1000.0}
NUMBER = r"(-?\d+(?:\.\d+)?)"


class ClockFigures:
    def __init__(self, name):
        self.name = name
        self.latencies = []
        self.spans = []
        self.path_skews = []
        self.sinks = {}


def parse_report(text, time_unit=None):
    # The report is the text of report_units followed by report_clock_latency, report_clock_skew
    # (setup, hold or both), or a table of one clock sink per line, in any order:
    #
    #    time 1ps
    #   Clock clk_core
    #   rise -> rise
    #       min     max
    #      0.00    0.00 source latency
    #    412.10         network latency u_a/CLK
    #           470.30 network latency u_b/CLK
    #   ---------------
    #    412.10  470.30 latency
    #             58.20 skew
    #
    #   Clock clk_core
    #    470.30 source latency u_b/CLK ^
    #   -412.10 target latency u_a/CLK ^
    #      0.00 CRPR
    #   --------------
    #     58.20 setup skew
    #
    #   clk_core u_a/CLK 412.10
    #
    # Without a time line the unit must be given. Both edges of the latency report are taken.
    clocks = {}
    clock = None
    unit = time_unit
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        match = re.fullmatch(r"time 1(ps|ns)", " ".join(words))
        if match:
            unit = match.group(1)
            continue
        if words[0] == "Clock" and len(words) == 2:
            clock = clocks.setdefault(words[1], ClockFigures(words[1]))
            continue
        match = re.fullmatch(rf"\s*{NUMBER}\s+{NUMBER}\s+latency\s*", line)
        if match and clock is not None:
            clock.latencies.append((float(match.group(1)), float(match.group(2))))
            continue
        match = re.fullmatch(rf"\s*{NUMBER}\s+skew\s*", line)
        if match and clock is not None:
            clock.spans.append(float(match.group(1)))
            continue
        match = re.fullmatch(rf"\s*{NUMBER}\s+(setup|hold)\s+skew\s*", line)
        if match and clock is not None:
            clock.path_skews.append((match.group(2), float(match.group(1))))
            continue
        match = re.fullmatch(rf"(\S+)\s+(\S+)\s+{NUMBER}", line.strip())
        if match and not line.startswith(" "):
            sink_clock = clocks.setdefault(match.group(1), ClockFigures(match.group(1)))
            sink_clock.sinks[match.group(2)] = float(match.group(3))
    if unit is None:
        raise CheckError("the report gives no time unit (a 'time 1ps' line from report_units), "
                         "and none was given")
    scale = UNITS_PS[unit]
    for figures in clocks.values():
        figures.latencies = [(low * scale, high * scale) for low, high in figures.latencies]
        figures.spans = [span * scale for span in figures.spans]
        figures.path_skews = [(kind, skew * scale) for kind, skew in figures.path_skews]
        figures.sinks = {sink: latency * scale for sink, latency in figures.sinks.items()}
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of a clock tree.")
    parser.add_argument("report")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--time-unit", choices=sorted(UNITS_PS))
    arguments = parser.parse_args()

    clocks = parse_report(read_text(arguments.report, "clock report"), arguments.time_unit)
    if arguments.clock not in clocks:
        raise CheckError(f"{arguments.report} has no figures of clock {arguments.clock}")
    figures = clocks[arguments.clock]

    sections = list(figures.latencies)
    if figures.sinks:
        sections.append((min(figures.sinks.values()), max(figures.sinks.values())))
    if not sections:
        raise CheckError(f"{arguments.report} has no latency table of {arguments.clock}, "
                         "so the insertion delay cannot be read")
    if figures.latencies and len(figures.spans) != len(figures.latencies):
        raise CheckError(f"{arguments.report}: a latency table of {arguments.clock} has no skew line")

    # each edge is its own set of arrivals, so skew is taken within an edge
    insertion = max(high for _, high in sections)
    skew = max(high - low for low, high in sections)
    source = f"{len(figures.sinks)} sinks" if figures.sinks else f"{len(sections)} edges of the latency report"
    print(f"{arguments.clock}: latency {min(low for low, _ in sections):.1f} to {insertion:.1f} ps from {source}")
    print(f"FIGURE clock_insertion_ps {insertion:.1f}")
    print(f"FIGURE clock_skew_ps {skew:.1f}")
    failures = []
    if insertion > INSERTION_LIMIT_PS:
        failures.append(f"insertion delay {insertion:.1f} ps is above {INSERTION_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"skew {skew:.1f} ps is above {SKEW_LIMIT_PS:.0f} ps")
    for kind, path_skew in figures.path_skews:
        print(f"{kind} skew {path_skew:.1f} ps")
        if abs(path_skew) > SKEW_LIMIT_PS:
            failures.append(f"{kind} skew {path_skew:.1f} ps is beyond {SKEW_LIMIT_PS:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
