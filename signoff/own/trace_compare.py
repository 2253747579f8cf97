#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

RING_DATA = "ring_out_data"
SHOWN = 12


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        self.revision = None
        self.ports = {}
        self.writes = []
        self.marks = []
        self.end = None
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if fields:
                    self.read(fields, f"{path}:{number}")
        if self.end is None:
            raise TraceError(f"{path}: no end record, so the run did not finish")
        if self.revision is None:
            raise TraceError(f"{path}: no revision record, so the bench defines were missing")
        self.ports = {name: settle(events) for name, events in self.ports.items()}

    def read(self, fields, where):
        kind = fields[0]
        if self.end is not None:
            raise TraceError(f"{where}: record after the end record")
        try:
            if kind == "H" and len(fields) == 4 and fields[1] == "revision":
                self.revision = (int(fields[2]) << 4 | int(fields[3])) & 0xFF
            elif kind == "O" and len(fields) == 4:
                self.ports.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
            elif kind == "W" and len(fields) == 8:
                self.writes.append((int(fields[1]), *fields[2:]))
            elif kind == "M" and len(fields) == 4:
                self.marks.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "E" and len(fields) == 2:
                self.end = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise TraceError(f"{where}: unreadable record: {' '.join(fields)}") from None


# A port keeps its last value of a time step, and a record that repeats the value is no event.
def settle(events):
    events = sorted(events, key=lambda event: event[0])
    settled = []
    for time, value in events:
        if settled and settled[-1][0] == time:
            settled.pop()
        if not settled or settled[-1][1] != value:
            settled.append((time, value))
    return settled


def value_at(events, times, time):
    index = bisect.bisect_right(times, time) - 1
    return events[index][1] if index >= 0 else "none"


def merge(windows):
    merged = []
    for start, end in sorted(windows):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(end, merged[-1][1]))
        else:
            merged.append((start, end))
    return merged


# Inside a window the port reads M, so the events there drop out and the value after the window is kept.
def masked(events, windows):
    if not windows:
        return events
    times = [time for time, _ in events]
    starts = [start for start, _ in windows]
    kept = []
    for time, value in events:
        index = bisect.bisect_right(starts, time) - 1
        if index < 0 or time >= windows[index][1]:
            kept.append((time, value))
    for start, end in windows:
        kept.append((start, "M"))
        kept.append((end, value_at(events, times, end)))
    return settle(kept)


def window_slice(events, times, start, end):
    first = bisect.bisect_right(times, start)
    last = bisect.bisect_left(times, end)
    return [value_at(events, times, start)] + events[first:last]


def event_list(trace, windows):
    events = []
    for name, changes in trace.ports.items():
        if name == RING_DATA:
            changes = masked(changes, windows)
        events.extend(("O", time, name, value) for time, value in changes)
    events.extend(("W", *write) for write in trace.writes)
    events.extend(("M", *mark) for mark in trace.marks)
    events.append(("E", trace.end))
    return events


def output_ports(top_file, top):
    text = open(top_file).read()
    match = re.search(rf"\bmodule\s+{top}\b(.*?\);)", text, re.S)
    if not match:
        raise TraceError(f"{top_file}: no module {top}")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    return set(re.findall(r"\boutput\s+(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)", header))


def compare(reference, design, run, outputs):
    problems = []
    for trace in (reference, design):
        if outputs is not None and set(trace.ports) != outputs:
            problems.append(f"{trace.path} records ports {sorted(trace.ports)}, the top has outputs {sorted(outputs)}")

    # The allowance follows the marks of the reference, so a mark that moved is itself a difference.
    allowed_bits = reference.revision ^ design.revision
    allowed = [(start, end) for start, end, bit in reference.marks if allowed_bits >> bit & 1]
    windows = merge(allowed)

    revision_differences = 0
    reference_data = reference.ports.get(RING_DATA, [])
    design_data = design.ports.get(RING_DATA, [])
    reference_times = [time for time, _ in reference_data]
    design_times = [time for time, _ in design_data]
    for start, end in allowed:
        if window_slice(reference_data, reference_times, start, end) != window_slice(design_data, design_times, start, end):
            revision_differences += 1

    reference_events = event_list(reference, windows)
    design_events = event_list(design, windows)
    reference_count = collections.Counter(reference_events)
    design_count = collections.Counter(design_events)
    only_reference = reference_count - design_count
    only_design = design_count - reference_count
    differences = sorted([(event, "2.0 only") for event in only_reference.elements()]
                         + [(event, "design only") for event in only_design.elements()],
                         key=lambda item: (item[0][1], item[0][0], str(item[0][2:])))

    print(f"trace {run}: {len(reference_events)} events compared, {len(differences)} differences, "
          f"{revision_differences} REVISION differences allowed "
          f"(0x{reference.revision:02x} against 0x{design.revision:02x}, bits 0x{allowed_bits:02x}, "
          f"{len(reference.marks) // 8} responses)")
    for problem in problems:
        print(f"  {problem}")
    for event, side in differences[:SHOWN]:
        print(f"  {side:12s} {' '.join(str(field) for field in event)}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return not differences and not problems


def main():
    parser = argparse.ArgumentParser(description="Compare a bench run's trace with release 2.0's.")
    parser.add_argument("reference", help="trace of the 2.0 RTL")
    parser.add_argument("design", help="trace of the RTL under test")
    parser.add_argument("--run", default="run", help="name of the bench run")
    parser.add_argument("--top-file", help="RTL file of the top, whose output ports the traces must cover")
    parser.add_argument("--top", default="sourwood")
    arguments = parser.parse_args()
    try:
        reference = Trace(arguments.reference)
        design = Trace(arguments.design)
        outputs = output_ports(arguments.top_file, arguments.top) if arguments.top_file else None
    except (OSError, TraceError) as error:
        print(f"trace {arguments.run}: cannot compare: {error}")
        return 2
    return 0 if compare(reference, design, arguments.run, outputs) else 1


if __name__ == "__main__":
    sys.exit(main())
