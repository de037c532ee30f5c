#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
REFERENCE_COMMIT = "fb8e6c8"
REFERENCE_PATCH = "eco/reset_status.patch"
TOP = "prach_top"
PROBE = "prach_port_probe"
PROBE_INSTANCE = "u_port_probe"
PERIOD_NS = "0.98"

# The gate assertions are the bench's and are bound into the current tree only, because freeze 2 has
# other gates
GATE_CHECKS = "checks/gate_checks.sv"

BENCHES = {
    "bench": {
        "top": "prach_tb",
        "files": "tb/run.f",
        "runs": ["workload", "levels", "roots_u", "zero", "strong", "dump", "backpressure", "order", "handoff",
                 "ahb", "resets", "skew_reset"],
    },
    "reset": {
        "top": "prach_reset_tb",
        "files": "tb/reset_run.f",
        "runs": ["align_0", "align_1", "align_2", "align_3", "align_4", "skew_0", "skew_1", "skew_2", "skew_3",
                 "skew_4", "hresetn", "traffic_levels", "traffic_dump", "pass_done", "status_hresetn",
                 "status_rst_n_0", "status_rst_n_1", "status_rst_pair", "close_phase", "status_close",
                 "status_after_hresetn"],
    },
    "overlap": {
        "top": "prach_overlap_tb",
        "files": "tb/overlap_run.f",
        "runs": ["overlap", "overlap_zones", "idle_after", "hold_loaded", "reset_idle"],
    },
    "stream": {
        "top": "prach_stream_tb",
        "files": "tb/stream_run.f",
        "runs": ["all_stream1", "all_stream2", "all_stream3", "port1_stream0", "port1_stream1", "port1_stream2",
                 "port1_stream3", "port0_stream1", "port2_excess1", "port1_lost", "ports23_lost", "ports03_lost",
                 "ports013_excess3", "port1_ahead2", "port0_ahead0", "port3_behind2", "all_lost_two",
                 "all_short_two", "port1_two_ahead1", "port1_two_ahead2", "port1_two_ahead3"],
    },
}

# A bench's test flow compiles into one function of about 100,000 lines. At -Os it takes minutes to compile
# and at -O0 half a minute; it only sequences the run, so the simulation hardly slows.
LARGE_SOURCE_BYTES = 2_000_000


class TraceError(Exception):
    pass


# PORTS
def read_ports(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"module\s+" + TOP + r"\b.*?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise TraceError(f"no module {TOP} in {path}")
    ports = []
    for declaration in re.sub(r"//[^\n]*", "", match.group(1)).split(","):
        field = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*",
                             declaration)
        if not field:
            raise TraceError(f"port declaration not understood in {path}: {declaration.strip()}")
        width = 1 if field.group(2) is None else abs(int(field.group(3)) - int(field.group(4))) + 1
        ports.append((field.group(5), width))
    if not ports:
        raise TraceError(f"{TOP} in {path} has no ports")
    return ports


def write_probe(ports, folder):
    folder.mkdir(parents=True, exist_ok=True)
    declarations = ",\n".join(f"  input logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, width in ports)
    connections = ", ".join(f".{name}({name})" for name, _ in ports)
    probe = folder / f"{PROBE}.sv"
    probe.write_text(f"module {PROBE} (\n{declarations}\n);\n"
                     "  string path;\n\n"
                     "  initial begin\n"
                     "    if ($value$plusargs(\"port_trace=%s\", path)) begin\n"
                     "      $dumpfile(path);\n"
                     "      $dumpvars(0);\n"
                     "    end\n"
                     "  end\n"
                     "endmodule\n\n"
                     f"bind {TOP} {PROBE} {PROBE_INSTANCE} ({connections});\n")
    config = folder / "port_trace.vlt"
    config.write_text("`verilator_config\n"
                      "tracing_off -scope \"*\"\n"
                      f"tracing_on -scope \"*{PROBE_INSTANCE}*\"\n")
    return [probe, config]


# TRACES
def read_header(stream, ports):
    widths = dict(ports)
    codes = {}
    declared = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$var":
            if len(words) < 6:
                raise TraceError(f"bad declaration: {line.strip()}")
            width, code, name = int(words[2]), words[3], words[4]
            if name in widths:
                if name in declared:
                    raise TraceError(f"port {name} declared twice")
                if width != widths[name]:
                    raise TraceError(f"port {name} is {width} bits wide, expected {widths[name]}")
                declared[name] = code
                codes.setdefault(code, []).append(name)
        elif words[0] == "$enddefinitions":
            missing = [name for name, _ in ports if name not in declared]
            if missing:
                raise TraceError(f"port {missing[0]} missing from the trace" +
                                 (f" (and {len(missing) - 1} more)" if len(missing) > 1 else ""))
            return codes
    raise TraceError("the trace ends inside its header")


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def changes(stream, codes, widths):
    """Yields (time, {port: value}) for every time at which a port takes a new value."""
    state = {}
    time_now = None
    pending = {}
    for line in stream:
        if not line.endswith("\n"):
            raise TraceError(f"the trace ends inside a line: {line[:40]!r}")
        line = line.rstrip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            try:
                stamp = int(line[1:])
            except ValueError:
                raise TraceError(f"bad time: {line[:40]}")
            if time_now is not None and stamp < time_now:
                raise TraceError(f"time goes back from {time_now} to {stamp}")
            if pending:
                yield time_now, pending
                pending = {}
            time_now = stamp
            continue
        if head in "01xzXZ":
            value, code = head.lower(), line[1:]
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                raise TraceError(f"bad vector change: {line[:40]}")
            value, code = parts[0].lower(), parts[1]
        elif head == "$":
            continue
        elif head in "rR":
            raise TraceError(f"real value in a port trace: {line[:40]}")
        else:
            raise TraceError(f"line not understood: {line[:40]}")
        if code not in codes:
            continue
        if time_now is None:
            raise TraceError("a value change comes before the first time")
        for name in codes[code]:
            value_now = widen(value, widths[name])
            if state.get(name) != value_now:
                state[name] = value_now
                pending[name] = value_now
    if pending:
        yield time_now, pending
    if time_now is None:
        raise TraceError("the trace holds no time")


class Comparison:
    def __init__(self):
        self.cycles = 0
        self.end_time = None
        self.mismatch = None     # (time, port, reference value, current value)
        self.error = None


def same_files(first, second):
    with open(first, "rb") as left, open(second, "rb") as right:
        while True:
            left_block = left.read(1 << 22)
            if left_block != right.read(1 << 22):
                return False
            if not left_block:
                return True


BODY_LINE = rb"(?:#\d+|[01xzXZ][!-~]+|[bB][01xzXZ]+ [!-~]+|\$[a-z]+(?: [^\n]*)?)?\n"


def count_edges(path, ports, clock):
    """Checks a trace line by line and counts the rising edges of its clock (cycles, last time)."""
    with open(path, "rb") as stream:
        codes = read_header((line.decode(errors="replace") for line in stream), ports)
        body = stream.read()
    if not re.fullmatch(rb"(?:" + BODY_LINE + rb")*", body):
        if not body.endswith(b"\n"):
            raise TraceError("the trace ends inside a line")
        bad = next(line for line in body.split(b"\n") if not re.fullmatch(BODY_LINE, line + b"\n"))
        raise TraceError(f"line not understood: {bad[:40].decode(errors='replace')}")
    stamps = re.findall(rb"^#(\d+)$", body, re.M)
    if not stamps:
        raise TraceError("the trace holds no time")
    clock_code = next(code for code, names in codes.items() if clock in names)
    values = re.findall(rb"^([01xzXZ])" + re.escape(clock_code.encode()) + rb"$", body, re.M)
    edges = sum(1 for before, after in zip(values, values[1:]) if before == b"0" and after == b"1")
    return edges, int(stamps[-1])


def compare_traces(reference_path, current_path, ports, clock="clk"):
    result = Comparison()
    widths = dict(ports)
    if clock not in widths:
        result.error = f"no clock port {clock}"
        return result

    # Identical files carry identical changes, so one of them is only checked and its edges counted
    try:
        if same_files(reference_path, current_path):
            result.cycles, result.end_time = count_edges(current_path, ports, clock)
            return result
    except TraceError as error:
        result.error = str(error)
        return result
    except OSError as error:
        result.error = f"cannot read a trace: {error}"
        return result

    try:
        with open(reference_path) as reference, open(current_path) as current:
            reference_codes = read_header(reference, ports)
            current_codes = read_header(current, ports)
            reference_changes = changes(reference, reference_codes, widths)
            current_changes = changes(current, current_codes, widths)
            clock_value = None
            while True:
                left = next(reference_changes, None)
                right = next(current_changes, None)
                if left is None and right is None:
                    break
                if left is None or right is None or left[0] != right[0]:
                    stamp = min(entry[0] for entry in (left, right) if entry is not None)
                    result.mismatch = first_difference(stamp, left, right, ports)
                    return result
                if left[1] != right[1]:
                    result.mismatch = first_difference(left[0], left, right, ports)
                    return result
                result.end_time = left[0]
                value = left[1].get(clock)
                if value is not None:
                    if value == "1" and clock_value == "0":
                        result.cycles += 1
                    clock_value = value
    except TraceError as error:
        result.error = str(error)
    except OSError as error:
        result.error = f"cannot read a trace: {error}"
    if result.error is None and result.end_time is None:
        result.error = "empty trace"
    return result


def first_difference(stamp, left, right, ports):
    left_values = left[1] if left is not None and left[0] == stamp else {}
    right_values = right[1] if right is not None and right[0] == stamp else {}
    for name, _ in ports:
        if left_values.get(name) != right_values.get(name):
            before = left_values.get(name, "unchanged" if left is not None else "end of trace")
            after = right_values.get(name, "unchanged" if right is not None else "end of trace")
            return stamp, name, before, after
    return stamp, "?", "?", "?"


# REFERENCE TREE
def extract_reference(folder):
    rtl = folder / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(REPOSITORY), "archive", REFERENCE_COMMIT, "rtl"],
                             capture_output=True)
    if archive.returncode != 0:
        raise TraceError(f"git archive {REFERENCE_COMMIT} failed: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(folder)], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0 or not rtl.is_dir():
        raise TraceError(f"the archive of {REFERENCE_COMMIT} holds no rtl/")
    patch = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(REPOSITORY / REFERENCE_PATCH)],
                           cwd=folder, capture_output=True, text=True)
    if patch.returncode != 0:
        raise TraceError(f"{REFERENCE_PATCH} does not apply to {REFERENCE_COMMIT}: "
                         f"{(patch.stdout + patch.stderr).strip() or 'no output'}")
    return rtl


# GATE CHECKS
def gate_checks(rtl):
    """Checks that every checker is bound to a module of the tree and returns the file and the checkers."""
    path = REPOSITORY / GATE_CHECKS
    if not path.is_file():
        raise TraceError(f"missing {GATE_CHECKS}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    checkers = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    binds = re.findall(r"^\s*bind\s+(\w+)\s+(\w+)\s+\w+\s*\(", text, re.M)
    if not checkers or not binds:
        raise TraceError(f"{GATE_CHECKS} holds no checker or no bind")
    modules = set()
    for source in sorted(pathlib.Path(rtl).glob("*.sv")):
        modules.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M))
    for target, checker in binds:
        if target not in modules:
            raise TraceError(f"{GATE_CHECKS} binds {checker} to {target}, which is no module of {rtl}")
        if checker not in checkers:
            raise TraceError(f"{GATE_CHECKS} binds {checker}, which it does not define")
    unbound = sorted(checkers - {checker for _, checker in binds})
    if unbound:
        raise TraceError(f"{GATE_CHECKS} never binds {unbound[0]}")
    if not re.search(r"\$error\(", text):
        raise TraceError(f"{GATE_CHECKS} holds no $error message")
    return [path], sorted(checkers)


def unbound_checkers(tree, checkers):
    """Returns the checkers that the elaborated design of a bench never instantiates."""
    text = tree.read_text(errors="replace")
    addresses = dict(re.findall(r'"type":"MODULE","name":"(\w+)","addr":"([^"]+)"', text))
    instantiated = set(re.findall(r'"type":"CELL",[^{}]*?"modp":"([^"]+)"', text))
    return [checker for checker in checkers if addresses.get(checker) not in instantiated]


# BUILD
def file_list(bench, rtl, folder):
    source = REPOSITORY / BENCHES[bench]["files"]
    if not source.is_file():
        raise TraceError(f"missing file list {BENCHES[bench]['files']}")
    lines = []
    inputs = []
    for line in source.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        if line.startswith("-y "):
            directory = line[3:].strip()
            path = rtl if directory == "rtl" else REPOSITORY / directory
            lines.append(f"-y {path}")
            inputs.extend(sorted(path.glob("*.sv")))
        elif line.startswith("+") or line.startswith("-"):
            lines.append(line)
        else:
            path = rtl / line[4:] if line.startswith("rtl/") else REPOSITORY / line
            if not path.is_file():
                raise TraceError(f"{BENCHES[bench]['files']} names a missing file {line}")
            lines.append(str(path))
            inputs.append(path)
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing, inputs


def fingerprint(paths, words):
    digest = hashlib.sha256()
    for word in words:
        digest.update(word.encode() + b"\0")
    for path in paths:
        digest.update(str(path).encode() + b"\0")
        digest.update(pathlib.Path(path).read_bytes())
    return digest.hexdigest()


def build(bench, rtl, folder, probe_files, jobs, checks=None):
    top = BENCHES[bench]["top"]
    check_files, checkers = checks or ([], [])
    listing, inputs = file_list(bench, rtl, folder)
    verilator = shutil.which("verilator")
    if verilator is None:
        raise TraceError("verilator not found")
    command = ["verilator", "--main", "--exe", "--timing", "--assert", "--trace", "-Wno-fatal",
               "--timescale", "1ns/1ps", "--top-module", top, "-f", str(listing),
               *[str(path) for path in list(probe_files) + check_files], "-Mdir", str(folder / "obj")]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    stamp = fingerprint(inputs + list(probe_files) + check_files, command + [version])
    binary = folder / "obj" / f"V{top}"
    stamp_file = folder / "stamp"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        return binary, "cached"
    stamp_file.unlink(missing_ok=True)
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    log = folder / "build.log"
    with open(log, "w") as output:
        verilate = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT)
        if verilate.returncode != 0:
            raise TraceError(f"verilator failed on {bench}, see {log}")
        if checkers:
            tree = folder / "elaborated"
            elaborate = subprocess.run(["verilator", "--json-only",
                                        *[word for word in command[1:command.index("-Mdir")]
                                          if word not in ("--main", "--exe", "--trace")],
                                        "-Mdir", str(tree)], cwd=REPOSITORY, stdout=output,
                                       stderr=subprocess.STDOUT)
            if elaborate.returncode != 0:
                raise TraceError(f"verilator could not elaborate {bench} for its gate checks, see {log}")
            unbound = unbound_checkers(tree / f"V{top}.tree.json", checkers)
            if unbound:
                raise TraceError(f"{unbound[0]} is bound to no instance of {bench}" +
                                 (f" (and {len(unbound) - 1} more)" if len(unbound) > 1 else ""))
        objects = folder / "obj"
        wrapper = objects / "port_trace_build.mk"
        rules = [f"include V{top}.mk"]
        for source in sorted(objects.glob(f"V{top}*.cpp")):
            if source.stat().st_size > LARGE_SOURCE_BYTES and not source.stem.endswith("__Slow"):
                target = source.with_suffix(".o").name
                rules.append(f"{target}: OPT_FAST = -O0")
                rules.append(f"{target}: VK_PCH_I_FAST = -include V{top}__pch.h")
        wrapper.write_text("\n".join(rules) + "\n")
        compile_ = subprocess.run(["make", "-C", str(objects), "-f", wrapper.name, f"-j{jobs}", f"V{top}"],
                                  stdout=output, stderr=subprocess.STDOUT)
        if compile_.returncode != 0 or not binary.is_file():
            raise TraceError(f"the C++ build of {bench} failed, see {log}")
    stamp_file.write_text(stamp)
    return binary, "built"


# RUN
def simulate(binary, run, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{run}.log"
    trace = folder / f"{run}.vcd"
    trace.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            process = subprocess.run([str(binary), f"+test={run}", f"+period_ns={PERIOD_NS}",
                                      f"+port_trace={trace}"], cwd=REPOSITORY, stdout=output,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        return trace, time.monotonic() - start, f"timed out after {timeout} s"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    failed = [line for line in text.splitlines()
              if line.startswith("ERROR") or line.startswith("%Error") or "Assertion failed" in line]
    if failed:
        # A checker's %m repeats the instance path that the simulator already prints, and the path can
        # push the message out of the line's first 200 characters
        line = re.sub(r"Assertion failed in (\S+): \1: ", r"Assertion failed in \1: ", failed[0])
        return trace, seconds, line[:240]
    if status != 0:
        return trace, seconds, f"exit status {status}"
    if last != "BENCH PASS":
        return trace, seconds, f"last line {last[:120]!r}, not BENCH PASS"
    if not trace.is_file() or trace.stat().st_size == 0:
        return trace, seconds, "no trace written"
    return trace, seconds, None


def bench_cycles(log):
    match = re.search(r"^\S+: (\d+) cycles,", pathlib.Path(log).read_text(errors="replace"), re.M)
    return int(match.group(1)) if match else None


# MAIN
def main(arguments=None):
    parser = argparse.ArgumentParser(description="Port traces of every bench run, current rtl/ against freeze 2")
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "port_trace"))
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"), help="RTL tree compared with freeze 2")
    parser.add_argument("--bench", action="append", choices=sorted(BENCHES), help="benches to run (all)")
    parser.add_argument("--run", action="append", help="runs to compare (all of the chosen benches)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--keep", action="store_true", help="keep the traces of runs that match")
    parser.add_argument("--gates-only", action="store_true",
                        help="run the current tree with the gate checks bound, and compare nothing")
    options = parser.parse_args(arguments)
    verdict = "GATE CHECK" if options.gates_only else "PORT TRACE"

    started = time.monotonic()
    out = pathlib.Path(options.out).resolve()
    benches = options.bench or list(BENCHES)
    jobs = max(1, min(options.jobs, 4))
    failures = []

    def failure(text):
        failures.append(text)
        print(f"FAIL: {text}", flush=True)

    # TREES
    try:
        current_rtl = pathlib.Path(options.rtl).resolve()
        current_ports = read_ports(current_rtl / f"{TOP}.sv")
        if not options.gates_only:
            reference_rtl = extract_reference(out / "reference")
            reference_ports = read_ports(reference_rtl / f"{TOP}.sv")
    except (TraceError, OSError) as error:
        print(f"{verdict} FAIL: {error}")
        return 1
    if not options.gates_only and current_ports != reference_ports:
        differ = sorted(set(current_ports) ^ set(reference_ports))
        print(f"PORT TRACE FAIL: the ports of {TOP} differ from freeze 2: {differ[:4]}")
        return 1
    ports = current_ports
    probe_files = write_probe(ports, out / "probe")
    trees = {"current": current_rtl} if options.gates_only else {"freeze2": reference_rtl, "current": current_rtl}
    try:
        checks = {"current": gate_checks(current_rtl)}
    except (TraceError, OSError) as error:
        print(f"{verdict} FAIL: {error}")
        return 1
    if options.gates_only:
        print(f"running {current_rtl} with the gate checks bound", flush=True)
    else:
        print(f"comparing {current_rtl} with freeze 2 ({REFERENCE_COMMIT} and {REFERENCE_PATCH}) "
              f"on {len(ports)} ports of {TOP}", flush=True)

    # RUN LIST
    runs = [(bench, run) for bench in benches for run in BENCHES[bench]["runs"]
            if options.run is None or run in options.run]
    if options.run:
        unknown = set(options.run) - {run for _, run in runs}
        for run in sorted(unknown):
            failure(f"no run {run} in the chosen benches")
    if not runs:
        failure("no run to compare")

    # BUILDS
    binaries = {}
    build_jobs = max(1, jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs // build_jobs)) as pool:
        futures = {}
        for bench in sorted({bench for bench, _ in runs}, key=benches.index):
            for tree, rtl in trees.items():
                futures[pool.submit(build, bench, rtl, out / tree / bench, probe_files, build_jobs,
                                      checks.get(tree))] = (bench, tree)
        for future in concurrent.futures.as_completed(futures):
            bench, tree = futures[future]
            try:
                binaries[bench, tree], how = future.result()
                print(f"build {bench:8s} {tree:8s} {how}", flush=True)
            except (TraceError, OSError) as error:
                failure(f"build of {bench} on {tree}: {error}")
    print(f"builds done in {time.monotonic() - started:.0f} s", flush=True)

    # RUNS
    def one_run(bench, run):
        outcome = {"bench": bench, "run": run, "seconds": {}, "cycles": None, "result": None}
        traces = {}
        for tree in trees:
            if (bench, tree) not in binaries:
                outcome["result"] = f"FAIL: no build on {tree}"
                return outcome
            trace, seconds, problem = simulate(binaries[bench, tree], run, out / tree / bench / "runs",
                                               options.timeout)
            outcome["seconds"][tree] = seconds
            if problem:
                outcome["result"] = f"FAIL: {tree}: {problem}"
                return outcome
            traces[tree] = trace
        if options.gates_only:
            outcome["result"] = "PASS"
            traces[tree].unlink(missing_ok=True)
            return outcome
        comparison = compare_traces(traces["freeze2"], traces["current"], ports)
        outcome["cycles"] = comparison.cycles
        if comparison.error:
            outcome["result"] = f"FAIL: trace: {comparison.error}"
        elif comparison.mismatch:
            stamp, port, before, after = comparison.mismatch
            outcome["result"] = f"FAIL: {port} at {stamp} ps, freeze 2 {before}, current {after}"
            outcome["mismatch"] = comparison.mismatch
        else:
            expected = bench_cycles(out / "current" / bench / "runs" / f"{run}.log")
            if expected is not None and comparison.cycles < expected:
                outcome["result"] = (f"FAIL: trace holds {comparison.cycles} clock edges, "
                                     f"the bench ran {expected} cycles")
            else:
                outcome["result"] = "PASS"
                if not options.keep:
                    for trace in traces.values():
                        trace.unlink(missing_ok=True)
        return outcome

    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(one_run, bench, run) for bench, run in runs]
        for future in concurrent.futures.as_completed(futures):
            outcome = future.result()
            outcomes.append(outcome)
            print(f"  {outcome['bench']:8s} {outcome['run']:22s} {outcome['result'][:100]}", flush=True)

    # TABLE
    order = {key: index for index, key in enumerate(runs)}
    outcomes.sort(key=lambda outcome: order[outcome["bench"], outcome["run"]])
    print()
    print(f"{'bench':8s} {'run':22s} {'cycles':>9s} {'ports':>5s} "
          + "".join(f"{tree + ' s':>9s} " for tree in trees) + " result")
    for outcome in outcomes:
        cycles = "-" if outcome["cycles"] is None else str(outcome["cycles"])
        seconds = [f"{outcome['seconds'][tree]:.1f}" if tree in outcome["seconds"] else "-" for tree in trees]
        print(f"{outcome['bench']:8s} {outcome['run']:22s} {cycles:>9s} {len(ports):5d} "
              + "".join(f"{second:>9s} " for second in seconds) + f" {outcome['result']}")
        if outcome["result"] != "PASS":
            failures.append(f"{outcome['run']}: {outcome['result'][6:]}")
    print(f"{len(outcomes)} runs, {sum(o['result'] == 'PASS' for o in outcomes)} "
          f"{'pass' if options.gates_only else 'match'}, "
          f"{time.monotonic() - started:.0f} s in all")
    if failures:
        print(f"{verdict} FAIL: {failures[0]}" + (f" ({len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"{verdict} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
