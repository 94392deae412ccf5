#!/usr/bin/env python3
"""Read-back of the hand-off views"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT = "checks/handoff_read.tcl"
LEVELS = ("wse_part", "wse_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PARTITION = "wse_part"

# Warnings that every session gives: arcs of the kit's Liberty, and the filler, decap and tap cells, which have
# a LEF view alone
EXPECTED_WARNINGS = (re.compile(r"^\[WARNING STA-1212\] .* timing group from output port\.$"),
                     re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\w* has no liberty cell\.$"))

# A name in the constraints or parasitics that matches nothing in the netlist
NOT_FOUND = re.compile(r"^\[WARNING STA-\d+\] .*not found")

# The file that a session reads after each progress line, for naming the source of a warning
STEPS = (("libraries read", "the netlist"), ("netlist linked", "the SPEF"), ("parasitics read", "the SDC"),
         ("constraints read", "the own views"))

FIGURES = ("unannotated_nets", "partially_annotated_nets", "unloaded_drivers", "netlist_ports", "abstract_ports",
           "abstract_missing_ports", "abstract_wrong_directions", "abstract_extra_ports", "timing_ports",
           "timing_missing_ports", "timing_wrong_directions", "timing_extra_ports", "setup_wns_ps", "hold_wns_ps",
           "setup_failing", "hold_failing")
MUST_BE_ZERO = ("unannotated_nets", "partially_annotated_nets", "abstract_missing_ports", "abstract_wrong_directions",
                "abstract_extra_ports", "timing_missing_ports", "timing_wrong_directions", "timing_extra_ports")


def session_inputs(arguments, level, corner):
    """Return the LEF and Liberty files that a session of the level reads before its netlist"""
    names = ("PLATFORM_DIR", "LIB_DIR", f"READ_MEMORIES_{level.upper()}", "READ_CELL_LEFS",
             f"READ_CELL_LIBS_{corner.upper()}")
    unset = [name for name in names if name not in os.environ]
    if unset:
        raise RuntimeError(f"{', '.join(unset)} not set; make handoff-check sets them")
    platform, libraries = os.environ["PLATFORM_DIR"], os.environ["LIB_DIR"]
    memories = os.environ[f"READ_MEMORIES_{level.upper()}"].split()
    lefs = os.environ["READ_CELL_LEFS"].split() + [f"{platform}/lef/{memory}.lef" for memory in memories]
    libs = os.environ[f"READ_CELL_LIBS_{corner.upper()}"].split() + [f"{libraries}/{memory}.lib" for memory in memories]
    if level != PARTITION:
        partition = os.path.join(arguments.part_views or os.path.join(arguments.handoff, PARTITION), PARTITION)
        lefs.append(f"{partition}.lef")
        libs.append(f"{partition}_{corner}.lib")
    return lefs, libs


def run_session(arguments, level, corner, mode):
    """Read one corner and mode of a level back and return its log's path, exit code and run time"""
    views = os.path.join(arguments.handoff, level)
    reports = os.path.join(arguments.out, level, f"{corner}_{mode}")
    os.makedirs(reports, exist_ok=True)
    lefs, libs = session_inputs(arguments, level, corner)
    missing = [path for path in lefs + libs if not os.path.exists(path)]
    for name in (f"{level}.v", f"{level}.lef", f"{level}_{corner}.lib", f"{level}_{corner}.spef", f"{level}_{mode}.sdc"):
        if not os.path.exists(os.path.join(views, name)):
            missing.append(os.path.join(views, name))
    log = os.path.join(reports, "session.log")
    if missing:
        with open(log, "w") as handle:
            handle.write("".join(f"missing {path}\n" for path in missing))
        return log, 1, 0.0
    environment = dict(os.environ, READ_DESIGN=level, READ_VIEWS=views, READ_CORNER=corner, READ_MODE=mode,
                       READ_REPORTS=reports, READ_LEFS=" ".join(lefs), READ_LIBS=" ".join(libs))
    started = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", SCRIPT],
                               stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
    return log, code, time.monotonic() - started


def run_layout(arguments, level):
    """Read a level's GDS back against its abstract and return the log's path, exit code and run time"""
    views = os.path.join(arguments.handoff, level)
    reports = os.path.join(arguments.out, level, "gds")
    os.makedirs(reports, exist_ok=True)
    log = os.path.join(reports, "session.log")
    started = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.call([sys.executable, "checks/gds_read.py", os.path.join(views, f"{level}.gds"),
                                os.path.join(views, f"{level}.lef"), "--design", level],
                               stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    return log, code, time.monotonic() - started


def corner_order(arguments, level):
    """Return the faults of the level's timing views if a faster corner is not faster

    A view written with several corners loaded takes the slow corner's delays, so the clock-tree path of each
    view, at the first transition of its table, must shrink from SS to TT to FF.
    """
    delays = []
    for corner in CORNERS:
        path = os.path.join(arguments.handoff, level, f"{level}_{corner}.lib")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            text = handle.read()
        found = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)', text)
        if not found:
            return [f"{os.path.basename(path)} has no clock-tree path"]
        delays.append((corner, float(found.group(1))))
    print(f"  {level} clock-tree path at the first transition: "
          f"{', '.join(f'{corner} {delay:.1f} ps' for corner, delay in delays)}", flush=True)
    return [f"the {faster} view's clock-tree path ({fast:.1f} ps) is not shorter than the {slower} view's "
            f"({slow:.1f} ps)" for (slower, slow), (faster, fast) in zip(delays, delays[1:]) if fast >= slow]


def read_layout_log(path):
    """Return the faults of a GDS read-back"""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    faults = [line[len("mismatch "):] for line in lines if line.startswith("mismatch ")]
    faults += [line for line in lines if line.startswith("Traceback") or "Error" in line]
    if "gds: done" not in lines:
        faults.append("the GDS read-back ended before its last step")
    return faults


def read_log(path):
    """Return the figures, supplies, partition paths and faults of a session's log"""
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    figures, paths, faults, supplies = {}, {}, [], ""
    not_found = {}
    step = "the LEF and Liberty files"
    for line in lines:
        for marker, next_step in STEPS:
            if line.startswith("readback: ") and marker in line:
                step = next_step
        if NOT_FOUND.match(line):
            not_found.setdefault(step, []).append(line)
    for source, found in not_found.items():
        faults.append(f"{len(found)} names in {source} match nothing, such as: {found[0]}")
    for line in lines:
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("path ") and len(words) == 6:
            paths[words[1], words[2]] = float(words[3])
        elif line.startswith("latency "):
            paths["latency", words[1]] = " ".join(words[2:])
        elif line.startswith("supplies "):
            supplies = line.split(None, 1)[1]
        elif line.startswith("missing "):
            faults.append(line)
        elif line.startswith("mismatch ") and len(faults) < 20:
            faults.append(line[len("mismatch "):])
        elif re.match(r"^(\[ERROR|Error)", line):
            faults.append(line)
        elif (line.startswith("[WARNING") and not NOT_FOUND.match(line)
              and not any(pattern.match(line) for pattern in EXPECTED_WARNINGS)):
            faults.append(f"unexpected warning: {line}")
    if "readback: done" not in lines:
        faults.append("the session ended before its last step")
        return figures, paths, supplies, faults
    lacking = [name for name in FIGURES if name not in figures]
    if lacking:
        faults.append(f"no figure for {', '.join(lacking)}")
    faults += [f"{name} {figures[name]:.0f}" for name in MUST_BE_ZERO if figures.get(name, 0)]
    if "POWER" not in supplies or "GROUND" not in supplies:
        faults.append(f"the abstract has no power and ground pin ({supplies or 'none'})")
    return figures, paths, supplies, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of one revision's hand-off, a folder a level")
    parser.add_argument("--part-views", help="folder of the partition views that the top reads, if not the hand-off's")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--no-gds", dest="gds", action="store_false", help="leave out the GDS read-back")
    parser.add_argument("--out", help="reports folder, by default readback beside the levels")
    parser.add_argument("--sessions", type=int, default=1, help="sessions side by side, one thread each")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each session")
    arguments = parser.parse_args()
    arguments.out = arguments.out or os.path.join(arguments.handoff, "readback")

    runs = [(level, corner, mode) for level in arguments.levels.split() for corner in arguments.corners.split()
            for mode in arguments.modes.split()]
    if arguments.gds:
        runs += [(level, "layout", "gds") for level in arguments.levels.split()]
    print(f"read-back of {arguments.handoff}: {len(runs)} sessions, {arguments.sessions} side by side", flush=True)

    # Run the sessions
    # A session that crashes or runs out of time counts as failed, and the others still run.
    def session(run):
        try:
            if run[1] == "layout":
                log, code, seconds = run_layout(arguments, run[0])
                figures, paths, supplies, faults = {}, {}, "", read_layout_log(log)
            else:
                log, code, seconds = run_session(arguments, *run)
                figures, paths, supplies, faults = read_log(log)
            if code:
                faults.insert(0, f"exit code {code}, see {log}")
        except Exception as error:
            figures, paths, supplies, faults, seconds = {}, {}, "", [str(error)], 0.0
        state = "FAIL" if faults else "pass"
        print(f"  {' '.join(run):22s} {state} after {seconds:.0f} s", flush=True)
        return figures, paths, supplies, faults

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        results = dict(zip(runs, pool.map(session, runs)))

    # Print the figures of each session
    print(f"  {'session':22s} {'setup WNS':>10s} {'hold WNS':>9s} {'ports':>6s} {'unannotated':>12s}")
    failed = []
    for run, (figures, paths, supplies, faults) in results.items():
        if figures:
            print(f"  {' '.join(run):22s} {figures.get('setup_wns_ps', float('nan')):7.1f} ps "
                  f"{figures.get('hold_wns_ps', float('nan')):6.1f} ps {figures.get('netlist_ports', 0):6.0f} "
                  f"{figures.get('unannotated_nets', 0):12.0f}")
        for (check, name), value in sorted(paths.items()):
            if check == "latency":
                print(f"    clk arrival at {name}, ps: {value}")
            else:
                print(f"    {check} {name}: {value:.1f} ps")
        for fault in faults:
            print(f"    {fault}")
        if faults:
            failed.append(" ".join(run))
    for level in arguments.levels.split():
        faults = corner_order(arguments, level)
        for fault in faults:
            print(f"    {fault}")
        if faults:
            failed.append(f"{level} views")
    supplies = sorted({result[2] for result in results.values() if result[2]})
    if supplies:
        print(f"  supply pins of the abstracts: {'; '.join(supplies)}")

    if failed:
        print(f"FAIL handoff: {', '.join(failed)} failed")
        return 1
    print(f"PASS handoff: {len(runs)} sessions read every view, no name matched nothing, the netlist, abstract and "
          f"timing view agree on every port, every driven net has parasitics, the timing views are faster from SS "
          f"to FF"
          + (", and each GDS has the abstract's outline" if arguments.gds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
