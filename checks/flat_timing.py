#!/usr/bin/env python3
"""Flat timing of the engine across both levels"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

SCRIPT = "checks/flat_timing.tcl"
SESSIONS = {"ss": ("setup", "hold"), "ff": ("hold",)}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
CLASSES = {"top_to_partition": "top to partition", "partition_to_top": "partition to top",
           "inside_partition": "inside a partition", "inside_top": "inside the top",
           "between_partitions": "between partitions"}
UNANNOTATED_LIMIT_PCT = 0.1

# Warnings that every run gives, on Liberty arcs of the kit
EXPECTED_WARNINGS = (re.compile(r"^Warning 1212: .* timing group from output port\.$"),)

# Filler, decap and tap cells have no pins and no Liberty view, and are left out of the copied netlists
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\s*$")


def take_inputs(arguments):
    """Copy the netlists and parasitics, so that both sessions read the same ones while the flow goes on"""
    folder = os.path.join(arguments.out, "inputs")
    os.makedirs(folder, exist_ok=True)
    for name, ending in (("top_netlist", "endmodule"), ("top_spef", "*END"), ("part_netlist", "endmodule"),
                         ("part_spef", "*END")):
        source = getattr(arguments, name)
        copy = os.path.join(folder, name.replace("_netlist", ".v").replace("_spef", ".spef"))
        left_out = 0
        last = ""
        with open(source) as reader, open(copy, "w") as writer:
            for line in reader:
                if name.endswith("netlist") and PHYSICAL_CELL.match(line):
                    left_out += 1
                    continue
                writer.write(line)
                if line.strip():
                    last = line.strip()
        if not last.endswith(ending):
            raise RuntimeError(f"{source} is incomplete")
        setattr(arguments, name, copy)
        print(f"  {source} taken" + (f", {left_out} filler, decap and tap cells left out" if left_out else ""),
              flush=True)


def run_session(arguments, corner, threads):
    """Time the engine at one corner and return the log's path, the run time in seconds and the peak memory in GB"""
    out = os.path.join(arguments.out, corner)
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_CHECKS=" ".join(SESSIONS[corner]), FLAT_REPORTS=out,
                       FLAT_LIBS=getattr(arguments, f"{corner}_libs"), FLAT_SDC=arguments.sdc,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TOP_SPEF=arguments.top_spef,
                       FLAT_PART_NETLIST=arguments.part_netlist, FLAT_PART_SPEF=arguments.part_spef)
    log = os.path.join(out, "session.log")
    print(f"  {corner}: timing {' and '.join(SESSIONS[corner])} on {threads} threads, log in {log}", flush=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sta", "-exit", "-no_splash", "-threads", str(threads), SCRIPT],
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment)

    # Stop the session at the time-out
    # The session is waited for by wait4, which gives its own peak memory, so the timer kills it instead.
    timed_out = threading.Event()

    def stop():
        timed_out.set()
        process.kill()

    timer = threading.Timer(arguments.timeout, stop)
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    seconds = time.monotonic() - started
    memory = usage.ru_maxrss / 1024 / 1024
    code = process.returncode = os.waitstatus_to_exitcode(status)
    print(f"  {corner}: ended after {seconds / 60:.1f} min, {memory:.1f} GB at most, exit {code}", flush=True)
    if timed_out.is_set():
        raise RuntimeError(f"the {corner} session ran past {arguments.timeout} s")
    if code < 0:
        reason = " as the kernel does when memory runs out" if code == -9 else ""
        raise RuntimeError(f"the {corner} session was killed by signal {-code}{reason}, see {log}")
    if code:
        raise RuntimeError(f"the {corner} session ended with exit code {code}, see {log}")
    return log, seconds, memory


def read_log(path, checks):
    """Return the figures, worst paths, latencies and unexpected warnings of a session's log"""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if "flat: done" not in lines:
        raise RuntimeError(f"{path} ends before the reports")
    figures, paths, latencies, warnings = {}, {}, {}, []
    for line in lines:
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("path ") and len(words) == 6:
            paths[words[1], words[2]] = (float(words[3]), words[4], words[5])
        elif line.startswith("path ") and len(words) == 4 and words[3] == "none":
            paths[words[1], words[2]] = None
        elif line.startswith("latency ") and len(words) == 7:
            latencies[words[1], words[2]] = tuple(float(word) for word in words[3:6]) + (int(words[6]),)
        elif re.match(r"(Warning|Error)\b", line) and not any(pattern.match(line) for pattern in EXPECTED_WARNINGS):
            warnings.append(line)
    needed = ["driver_nets", "unannotated_nets", "partially_annotated_nets", "unloaded_drivers"]
    for check in checks:
        needed += [f"{check}_wns_ps", f"{check}_tns_ps", f"{check}_failing", f"{check}_endpoints"]
        missing = [name for name in CLASSES if name != "between_partitions" and (check, name) not in paths]
        if missing:
            raise RuntimeError(f"{path} has no {check} path for {', '.join(missing)}")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise RuntimeError(f"{path} lacks the figures {', '.join(missing)}")
    if not any(clock == "clk" for clock, _ in latencies):
        raise RuntimeError(f"{path} gives no clk latency")
    return figures, paths, latencies, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/wse_top/6_final.v")
    parser.add_argument("--top-spef", default="build/wse_top/6_final.spef")
    parser.add_argument("--part-netlist", default="build/wse_part/6_final.v")
    parser.add_argument("--part-spef", default="build/wse_part/6_final.spef")
    parser.add_argument("--sdc", default="constraints/wse_top_func.sdc")
    parser.add_argument("--ss-libs", default=os.environ.get("FLAT_SS_LIBS"),
                        help="Liberty files of the slow corner, separated by spaces; make passes FLAT_SS_LIBS")
    parser.add_argument("--ff-libs", default=os.environ.get("FLAT_FF_LIBS"),
                        help="Liberty files of the fast corner, separated by spaces; make passes FLAT_FF_LIBS")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each session")
    parser.add_argument("--ff-setup", action="store_true", help="time setup at FF as well as hold")
    parser.add_argument("--corners", default=" ".join(SESSIONS), help="corners to time, separated by spaces")
    arguments = parser.parse_args()
    if arguments.ff_setup:
        SESSIONS["ff"] = ("setup", "hold")
    for corner in set(SESSIONS) - set(arguments.corners.split()):
        del SESSIONS[corner]

    print(f"flat check: timing {arguments.top_netlist} with {arguments.part_netlist} in "
          f"{', '.join(PARTITIONS)}", flush=True)
    try:
        if not arguments.ss_libs or not arguments.ff_libs:
            raise RuntimeError("no Liberty files given for both corners")
        inputs = [arguments.top_netlist, arguments.top_spef, arguments.part_netlist, arguments.part_spef,
                  arguments.sdc] + arguments.ss_libs.split() + arguments.ff_libs.split()
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")

        take_inputs(arguments)
    except Exception as error:
        print(f"FAIL flat: {error}")
        return 1

    # Run both corners side by side
    # A session that fails leaves the other's figures to be printed.
    def session(corner):
        try:
            log, seconds, memory = run_session(arguments, corner, threads)
            return read_log(log, SESSIONS[corner]), seconds, memory
        except Exception as error:
            return error, None, None

    threads = max(1, arguments.threads // len(SESSIONS))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        runs = dict(zip(SESSIONS, pool.map(session, SESSIONS)))
    faults = [str(runs[corner][0]) for corner in SESSIONS if isinstance(runs[corner][0], Exception)]
    results = {corner: runs[corner][0] for corner in SESSIONS if not isinstance(runs[corner][0], Exception)}

    # Slack at each corner
    for corner, (figures, paths, latencies, warnings) in results.items():
        checks = SESSIONS[corner]
        for check in checks:
            wns, tns = figures[f"{check}_wns_ps"], figures[f"{check}_tns_ps"]
            failing, endpoints = int(figures[f"{check}_failing"]), int(figures[f"{check}_endpoints"])
            print(f"  {check} {corner}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} of {endpoints} endpoints failing")
            if wns < 0:
                faults.append(f"{check} {corner} WNS {wns:.1f} ps, TNS {tns:.1f} ps, {failing} endpoints")
            for name, label in CLASSES.items():
                if (check, name) not in paths:
                    continue
                path = paths[check, name]
                if path is None:
                    print(f"  {check} {corner} {label:18s} no path")
                else:
                    print(f"  {check} {corner} {label:18s} {path[0]:8.1f} ps  {path[1]} -> {path[2]}")
        for warning in warnings:
            print(f"  {corner}: {warning}")
        if warnings:
            faults.append(f"{len(warnings)} warnings at {corner}")

        # Clock latency of each level
        for clock in ("clk", "pclk"):
            levels = {level: values for (name, level), values in latencies.items() if name == clock}
            if not levels:
                continue
            text = ", ".join(f"{level} {values[0]:.1f} ({values[1]:.1f} to {values[2]:.1f})"
                             for level, values in sorted(levels.items()))
            print(f"  {clock} latency at {corner}, mean (least to most) in ps: {text}")
            if "top" in levels and len(levels) > 1:
                gap = max(abs(values[0] - levels["top"][0]) for values in levels.values())
                print(f"  {clock} skew between the levels' mean arrivals at {corner}: {gap:.1f} ps")

        # Nets without parasitics
        drivers, unannotated = int(figures["driver_nets"]), int(figures["unannotated_nets"])
        share = 100.0 * unannotated / drivers if drivers else 100.0
        print(f"  parasitics at {corner}: {unannotated} of {drivers} driven nets without parasitics or with some "
              f"loads missing ({share:.3f}%, limit {UNANNOTATED_LIMIT_PCT}%), "
              f"{int(figures['unloaded_drivers'])} drivers without loads left out")
        if unannotated:
            print(f"  the nets are listed in {os.path.join(arguments.out, corner, 'unannotated.txt')}")
        if share > UNANNOTATED_LIMIT_PCT:
            faults.append(f"{unannotated} nets without parasitics at {corner} ({share:.3f}%)")
    times = ", ".join(f"{corner} {runs[corner][1] / 60:.1f} min and {runs[corner][2]:.1f} GB" for corner in results)
    if times:
        print(f"  sessions: {times}")

    if faults:
        print(f"FAIL flat: {'; '.join(faults)}")
        return 1
    summary = ", ".join(f"{check} {corner} WNS {results[corner][0][f'{check}_wns_ps']:.1f} ps"
                        for corner, checks in SESSIONS.items() for check in checks)
    unannotated = max(int(results[corner][0]["unannotated_nets"]) for corner in SESSIONS)
    print(f"PASS flat: {summary}, {unannotated} driven nets without parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
