#!/usr/bin/env python3
import argparse
import bisect
import json
import multiprocessing
import re
import sys
from pathlib import Path

PROBE_INSTANCE = "trace_ports"
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*[,)]?", re.M)

# CONFIG READ EXCEPTION
READ_CLOCK = "axil_clk"
READ_ADDRESS = "csr_araddr"
READ_VALID = "csr_arvalid"
READ_READY = "csr_arready"
READ_DATA = "csr_rdata"
READ_INPUTS = (READ_CLOCK, READ_ADDRESS, READ_VALID)
CONFIG_INDEX = "000100"                 # csr_araddr[7:2] of CONFIG (0x10)
REVISION_BITS = (15, 8)
EXCEPTION = ("exception: csr_rdata[15:8] (CONFIG REVISION) is not compared from the axil_clk edge that "
             "takes a read of 0x10 until the edge that takes the next read address")

# The base bench expects revision 0 in CONFIG, so the new side reports each such read as an error.
REVISION_ERROR = re.compile(r"^ERROR cycle \d+: .*: read 10 gave ([0-9a-f]{8}), expected ([0-9a-f]{8})$")
REVISION_MASK = ((1 << (REVISION_BITS[0] + 1)) - 1) ^ ((1 << REVISION_BITS[1]) - 1)


def module_ports(source):
    text = Path(source).read_text()
    header = re.search(r"\bmodule\s+spf\b.*?\);", text, re.S)
    if not header:
        sys.exit(f"trace_compare: no module spf header in {source}")
    return [(direction, width or "", name) for direction, width, name in PORT_PATTERN.findall(header.group(0))]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# PROBE
# The probe takes every output of the dut and the inputs that mark a CONFIG read.
def write_probe(args):
    ports = module_ports(args.source)
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    widths = {name: width for direction, width, name in ports if direction == "input"}
    missing = [name for name in (args.clock,) + READ_INPUTS if name not in widths]
    if not outputs:
        sys.exit(f"trace_compare: no output ports in {args.source}")
    if missing:
        sys.exit(f"trace_compare: no input {' '.join(missing)} in {args.source}")

    probed = [(widths[args.clock], args.clock)] + [(widths[name], name) for name in READ_INPUTS] + outputs
    lines = [f"module spf_{PROBE_INSTANCE} ("]
    lines += [f"  input logic {width + ' ' if width else ''}{name}," for width, name in probed]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        ");",
        "",
        "  string path;",
        "",
        "  initial",
        '    if ($value$plusargs("trace_file=%s", path)) begin',
        "      $dumpfile(path);",
        "      $dumpvars;",
        "    end",
        "",
        "endmodule",
        "",
        f"bind spf spf_{PROBE_INSTANCE} {PROBE_INSTANCE} (.*);",
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    print(" ".join(name for _, name in probed))


# SELF-TEST PATCHES
def reroute_port(path, port):
    text = path.read_text()
    early = f"{port}_early"
    connection = re.compile(rf"(\.\w+\s*\(\s*){port}(\s*\))")
    if len(connection.findall(text)) != 1:
        sys.exit(f"trace_compare: {port} is not connected exactly once in {path}")
    text = connection.sub(rf"\g<1>{early}\g<2>", text)
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"trace_compare: no endmodule in {path}")
    return text[:end], early, text[end:]


def delay_port(args):
    path = Path(args.source)
    head, early, tail = reroute_port(path, args.port)
    extra = (f"  logic {early};\n\n"
             f"  always_ff @(posedge {args.clock})\n"
             f"    {args.port} <= {early};\n\n")
    path.write_text(head + extra + tail)


def config_bit(args):
    path = Path(args.source)
    head, early, tail = reroute_port(path, READ_DATA)
    extra = (f"  logic [31:0] {early};\n"
             f"  logic        config_read = 1'b0;\n\n"
             f"  always_ff @(posedge {READ_CLOCK})\n"
             f"    if ({READ_VALID} && {READ_READY})\n"
             f"      config_read <= {READ_ADDRESS}[7:2] == 6'b{CONFIG_INDEX};\n\n"
             f"  assign {READ_DATA} = {early} | (32'(config_read) << {args.bit});\n\n")
    path.write_text(head + extra + tail)


# TRACE READER
def full_width(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    return (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value


def show(value):
    if value and set(value) <= set("01"):
        return f"{int(value, 2):0{(len(value) + 3) // 4}x}"
    return value


class Trace:
    """Probe changes of one VCD in time order, sorted by name within a time step, with csr_rdata's
    REVISION field masked while it holds a CONFIG read."""

    def __init__(self, path, clock):
        self.path = path
        self.clock = clock
        self.names = {}
        self.widths = {}
        self.ports = set()
        self.cycles = 0
        self.edges = []
        self.end_time = 0
        self.config_reads = []          # REVISION values seen in each CONFIG read
        self.in_config = False

    def header(self, handle):
        scope = []
        target = ["spf_tb", "dut", PROBE_INSTANCE]
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == target:
                self.names.setdefault(words[3], []).append(words[4])
                self.widths[words[4]] = int(words[2])
                self.ports.add(words[4])
            elif words[0] == "$enddefinitions":
                break
        self.ports.discard(self.clock)
        missing = [name for name in (self.clock, READ_READY, READ_DATA) + READ_INPUTS if name not in self.widths]
        if missing:
            raise ValueError(f"no {' '.join(missing)} in spf_tb.dut.{PROBE_INSTANCE} of {self.path}")

    def masked(self, value):
        high = self.widths[READ_DATA] - 1 - REVISION_BITS[0]
        low = self.widths[READ_DATA] - REVISION_BITS[1]
        revision = value[high:low]
        if self.config_reads[-1][-1:] != [revision]:
            self.config_reads[-1].append(revision)
        return value[:high] + "-" * (low - high) + value[low:]

    def step(self, time, state, changes, shown):
        # A run that stops on $fatal writes no closing time stamp, so a trace ends at its last change.
        if changes:
            self.end_time = time

        def rising(name):
            return changes.get(name) == "1" and state.get(name) == "0"

        # The read handshake is sampled with the values from before the edge.
        if rising(self.clock):
            self.cycles += 1
            self.edges.append(time)
        window_moved = False
        if rising(READ_CLOCK) and state.get(READ_VALID) == "1" and state.get(READ_READY) == "1":
            address = state.get(READ_ADDRESS, "")
            self.in_config = address[:len(CONFIG_INDEX)] == CONFIG_INDEX
            if self.in_config:
                self.config_reads.append([])
            window_moved = True
        state.update(changes)

        events = []
        names = set(changes) | ({READ_DATA} if window_moved and READ_DATA in state else set())
        for name in names:
            if name == self.clock:
                continue
            raw = state[name]
            value = self.masked(raw) if name == READ_DATA and self.in_config else raw
            if shown.get(name) != value:
                shown[name] = value
                events.append((name, value, raw))
        events.sort()
        for name, value, raw in events:
            yield time, name, value, raw

    def __iter__(self):
        state = {}
        shown = {}
        changes = {}
        time = 0
        with open(self.path) as handle:
            self.header(handle)
            for line in handle:
                if not line or line[0] == "$" or line == "\n":
                    continue
                if line[0] == "#":
                    yield from self.step(time, state, changes, shown)
                    changes = {}
                    time = int(line[1:])
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:].strip()
                for name in self.names.get(code, ()):
                    changes[name] = full_width(value, self.widths[name])
            yield from self.step(time, state, changes, shown)

    def cycle_at(self, time):
        return bisect.bisect_right(self.edges, time)


# COMPARE
def bench_result(log, status):
    if not log.is_file():
        return "no log", ""
    if not status.is_file():
        return "no exit status", ""
    code = status.read_text().strip()
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if code == "124":
        return "timed out", text
    if re.search(r"BENCH FAIL|^%Error|^%Fatal|Assertion failed", text, re.M):
        return "bench failed", text
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS", text
    if code != "0":
        return f"exit {code}", text
    return "pass", text


# A run that completed and whose every error is a CONFIG read differing in REVISION alone gives its
# error count, and any other gives None with the reason.
def revision_errors(name, text):
    summary = re.search(rf"^run {re.escape(name.split(',')[0].split('=')[-1])}: (\d+) mismatches, (\d+) errors",
                        text, re.M)
    if not summary or summary.group(1) != "0":
        return None, "did not complete" if not summary else f"{summary.group(1)} mismatches"
    if summary.group(2) == "0":
        return None, "no errors counted"
    for line in text.splitlines():
        if not line.startswith("ERROR"):
            continue
        match = REVISION_ERROR.match(line.strip())
        if not match or (int(match.group(1), 16) ^ int(match.group(2), 16)) & ~REVISION_MASK:
            return None, line.strip()
    return int(summary.group(2)), ""


def compare_test(job):
    work, name, clock = job
    row = {"test": name, "cycles": "-", "changes": 0, "config": "-", "differ": "-", "result": "PASS"}
    problems = []
    verdicts = {}
    for side in ("ref", "new"):
        runs = Path(work) / side / "runs"
        verdicts[side] = bench_result(runs / f"{name}.log", runs / f"{name}.status")
    if verdicts["ref"][0] != "pass":
        problems.append(f"ref {verdicts['ref'][0]}")
    new_errors = 0
    if verdicts["new"][0] == "bench failed" and verdicts["ref"][0] == "pass":
        new_errors, other = revision_errors(name, verdicts["new"][1])
        if new_errors is None:
            problems.append(f"new bench failed ({other})")
    elif verdicts["new"][0] != "pass":
        problems.append(f"new {verdicts['new'][0]}")

    traces = {side: Path(work) / side / "runs" / f"{name}.vcd" for side in ("ref", "new")}
    missing = [side for side, path in traces.items() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        problems.append("no trace from " + " and ".join(missing))
        row["result"] = "FAIL " + ", ".join(problems)
        return row

    try:
        ref = Trace(traces["ref"], clock)
        new = Trace(traces["new"], clock)
        ref_events = iter(ref)
        new_events = iter(new)
        values = {"ref": {}, "new": {}}
        first = None
        compared = 0
        while True:
            a = next(ref_events, None)
            b = next(new_events, None)
            if a is None and b is None:
                break
            if a is not None and b is not None and a[:3] == b[:3]:
                compared += 1
                values["ref"][a[1]] = a[3]
                values["new"][b[1]] = b[3]
                continue
            if b is None or (a is not None and a[:2] < b[:2]):
                time, port, trace, note = a[0], a[1], ref, " (new trace ends first)" if b is None else ""
            else:
                time, port, trace, note = b[0], b[1], new, " (reference trace ends first)" if a is None else ""
            ref_value = a[3] if a is not None and a[:2] == (time, port) else values["ref"].get(port, "none")
            new_value = b[3] if b is not None and b[:2] == (time, port) else values["new"].get(port, "none")
            first = (port, time, trace, note, ref_value, new_value)
            for _ in ref_events:
                pass
            for _ in new_events:
                pass
            break
    except (OSError, ValueError, IndexError) as error:
        row["result"] = f"FAIL unreadable trace ({error})"
        return row

    differ = sum(1 for old, changed in zip(ref.config_reads, new.config_reads) if old != changed)
    row["changes"] = compared
    row["cycles"] = new.cycles
    row["config"] = len(new.config_reads)
    row["differ"] = differ
    if ref.ports != new.ports:
        problems.append("port lists differ: " + " ".join(sorted(ref.ports ^ new.ports)))
    if first:
        port, time, trace, note, ref_value, new_value = first
        problems.append(f"{port} differs at {time / 1000:.3f} ns (clk cycle {trace.cycle_at(time)}), "
                        f"{show(ref_value)} against {show(new_value)}{note}")
    elif ref.cycles != new.cycles:
        problems.append(f"clk cycles differ ({ref.cycles} against {new.cycles})")
    elif ref.end_time != new.end_time:
        problems.append(f"last changes at {ref.end_time / 1000:.3f} ns and {new.end_time / 1000:.3f} ns")
    elif len(ref.config_reads) != len(new.config_reads):
        problems.append(f"CONFIG reads differ ({len(ref.config_reads)} against {len(new.config_reads)})")
    if new_errors and new_errors > differ:
        problems.append(f"new bench has {new_errors} CONFIG errors against {differ} reads with a new REVISION")
    if compared == 0:
        problems.append("no output changes")
    if problems:
        row["result"] = "FAIL " + ", ".join(problems)
    elif new_errors:
        row["result"] = f"PASS (new bench: {new_errors} CONFIG errors in bits 15:8 alone)"
    return row


def compare(args):
    design = json.loads(Path(args.design).read_text())
    names = [run_name(entry) for entry in design["bench"]["plusargs"]]
    clock = design["clocks"][0]["port"]
    failed = False
    print(f"trace_compare: {EXCEPTION}")

    found = {side: sorted(path.stem for path in (Path(args.work) / side / "runs").glob("*.log"))
             for side in ("ref", "new")}
    for side, runs in found.items():
        if len(runs) != len(names) or set(runs) != set(names):
            print(f"trace_compare: {side} has {len(runs)} runs, design.json lists {len(names)}")
            failed = True
    if not names:
        print("trace_compare: design.json lists no bench runs")
        failed = True

    with multiprocessing.Pool(args.jobs) as pool:
        rows = pool.map(compare_test, [(args.work, name, clock) for name in names])

    width = max([len("test")] + [len(name) for name in names])
    print(f"{'test':<{width}}  {'cycles':>8}  {'changes':>9}  {'config':>6}  {'differ':>6}  result")
    for row in rows:
        print(f"{row['test']:<{width}}  {row['cycles']:>8}  {row['changes']:>9}  {row['config']:>6}  "
              f"{row['differ']:>6}  {row['result']}")
        failed |= not row["result"].startswith("PASS")
    print(f"{len(rows)} tests of {len(names)} compared, "
          f"{sum(row['changes'] for row in rows)} output changes in all, "
          f"{sum(row['config'] for row in rows if row['config'] != '-')} CONFIG reads masked")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probe = commands.add_parser("probe")
    probe.add_argument("source")
    probe.add_argument("out")
    probe.add_argument("--clock", default="clk")
    probe.set_defaults(action=write_probe)

    delay = commands.add_parser("delay")
    delay.add_argument("source")
    delay.add_argument("--port", default="out_tvalid")
    delay.add_argument("--clock", default="clk")
    delay.set_defaults(action=delay_port)

    config = commands.add_parser("config")
    config.add_argument("source")
    config.add_argument("--bit", type=int, default=16)
    config.set_defaults(action=config_bit)

    check = commands.add_parser("compare")
    check.add_argument("work")
    check.add_argument("--design", default="design.json")
    check.add_argument("--jobs", type=int, default=4)
    check.set_defaults(action=compare)

    args = parser.parse_args()
    sys.exit(args.action(args))


if __name__ == "__main__":
    main()
