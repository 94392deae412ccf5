#!/usr/bin/env python3
"""Idle power against full load"""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity
import netlist
import sources

LIMIT_PCT = 15.0
WRAPPER = "tb/wse_power_tb.sv"
HOOK = "tools/sim_power.sh"
SCOPE = "wse_power_tb/bench/dut"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
WINDOWS = ("load", "idle")
LEVELS = PARTITIONS + ["top", "engine"]
GROUPS = ("clock", "sequential", "combinational")
STANDARD_GROUPS = GROUPS + ("pad",)
TREE_STAGES = ("4_cts", "6_final")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}" for vt in ("RVT", "LVT")
             for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                 ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram7_256x256.lib", "fakeram7_64x256.lib"]
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef"]


# Revision B's layouts stand beside revision A's, with the revision in their folders' names
REVISION_FOLDERS = {"a": "", "b": "_revb"}


def level_folder(level, revision):
    return f"build/{level}{REVISION_FOLDERS[revision]}"


def take_netlists(out, stage, revision):
    """Copy both levels' netlists and parasitics, so that every run and session sees the same ones while the flow
    goes on"""
    copies = {}
    for level in ("wse_top", "wse_part"):
        source = f"{level_folder(level, revision)}/{stage}.v"
        if not os.path.exists(source):
            raise RuntimeError(f"{source} is missing")
        copies[level] = os.path.join(out, f"{level}.v")
        shutil.copyfile(source, copies[level])
        with open(copies[level], "rb") as handle:
            handle.seek(-200, os.SEEK_END)
            if b"endmodule" not in handle.read():
                raise RuntimeError(f"{source} is incomplete")
        print(f"  {source} taken")

        # Take the parasitics written with the netlist, and no older ones
        parasitics = f"{level_folder(level, revision)}/{stage}.spef"
        copy = os.path.join(out, f"{level}.spef")
        if os.path.exists(copy):
            os.remove(copy)
        if os.path.exists(parasitics) and os.path.getmtime(parasitics) >= os.path.getmtime(source) - 600:
            shutil.copyfile(parasitics, copy)
            print(f"  {parasitics} taken")
    return copies


def simulate(out, netlists, name, start_ns, end_ns, revision):
    """Run the testbench's workload on the netlists, dumping between two times, and return its log's lines.
    Revision B's bench is the same testbench built with its define, which takes revision B's cases."""
    design_name = "wse_top" if revision == "a" else f"wse_top_rev{revision}"
    bench_config = json.load(open(f"designs/{design_name}.json"))["bench"]
    bench = bench_config["files"]
    defines = [f"+define+{define}" for define in bench_config.get("defines", [])]
    design = [netlists["wse_top"], netlists["wse_part"]]

    # Leave the wrapper out of a run without a dump, which then runs many times faster
    if start_ns is None:
        files, top, plusargs = os.path.join(out, "bench.f"), "wse_tb", []
        missing = sources.write_list(files, design + bench[:-1], bench[-1])
    else:
        files, top = os.path.join(out, "files.f"), "wse_power_tb"
        plusargs = [f"+power_from_ns={start_ns}", f"+power_to_ns={end_ns}",
                    f"+power_dump={os.path.join(out, name + '.vcd')}"]
        missing = sources.write_list(files, design + bench, WRAPPER)
    if missing:
        raise RuntimeError(f"missing {' '.join(missing)}")
    # Share four threads between the two runs with a dump
    log = os.path.join(out, f"{name}.log")
    environment = dict(os.environ, SIM_THREADS="4" if start_ns is None else "2")
    subprocess.run([HOOK, files, log, top] + defines + ["+test=workload", "+period_ns=1.0"] + plusargs,
                   capture_output=True, text=True, timeout=5400, env=environment)
    with open(log, errors="replace") as handle:
        return handle.read().splitlines()


def read_figures(lines):
    """Return the FIGURE lines of a run"""
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) ([\d.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def analyse(out, netlists, window, name):
    """Report the power of the engine, the top's own cells or one partition for a window"""
    libs = [os.path.join(LIB_DIR, lib) for lib in CELL_LIBS + MACRO_LIBS]
    lefs = [os.path.join(LEF_DIR, lef) for lef in LEFS]
    link = ""
    parasitics = []
    if name == "engine":
        top, files = "wse_top", [netlists["wse_part"], netlists["wse_top"]]
        link = "-hier"
        if os.path.exists(netlists["wse_top.spef"]) and os.path.exists(netlists["wse_part.spef"]):
            parasitics = [".", netlists["wse_top.spef"]]
            for partition in PARTITIONS:
                parasitics += [partition, netlists["wse_part.spef"]]
    elif name == "top":
        # Stand a timing view in for each partition, so that its cells are left out
        top, files = "wse_top", [netlists["wse_top"]]
        libs.append(netlists["wse_part.lib"])
        lefs.append(netlists["wse_part.lef"])
        if os.path.exists(netlists["wse_top.spef"]):
            parasitics = [".", netlists["wse_top.spef"]]
    else:
        top, files = "wse_part", [netlists["wse_part"]]
        if os.path.exists(netlists["wse_part.spef"]):
            parasitics = [".", netlists["wse_part.spef"]]
    report = os.path.join(out, f"{name}_{window}.txt")
    print(f"  analysing {name} in the {window} window", flush=True)
    environment = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs),
                       POWER_NETLISTS=" ".join(files), POWER_TOP=top, POWER_LINK=link,
                       POWER_PARASITICS=" ".join(parasitics),
                       POWER_ACTIVITY=os.path.join(out, f"{name}_{window}.tcl"))
    with open(report, "w") as handle:
        subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", "checks/power.tcl"],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=5400)
    print(f"  {name} in the {window} window done", flush=True)
    return report


def write_activity(out, netlists, window):
    """Turn a window's dump into activity commands for the engine, the top and each partition"""
    scopes = [SCOPE.replace("/", ".")] + [SCOPE.replace("/", ".") + "." + name for name in PARTITIONS]
    nets, start, end = activity.read_dump(os.path.join(out, f"{window}.vcd"), scopes)
    clock = nets[scopes[0]].get("clk")
    if not clock or clock[0] < 2:
        raise RuntimeError(f"the {window} dump shows no clk")
    cycles = clock[0] / 2
    modules = {level: netlist.read_netlist(netlists[level])[level] for level in ("wse_top", "wse_part")}
    for name in LEVELS:
        with open(os.path.join(out, f"{name}_{window}.tcl"), "w"):
            pass
    counts = [activity.write_commands(os.path.join(out, f"top_{window}.tcl"), modules["wse_top"],
                                      nets[scopes[0]], cycles, end - start, blocks=True)]
    activity.write_commands(os.path.join(out, f"engine_{window}.tcl"), modules["wse_top"], nets[scopes[0]],
                            cycles, end - start)
    for name, scope in zip(PARTITIONS, scopes[1:]):
        counts.append(activity.write_commands(os.path.join(out, f"{name}_{window}.tcl"), modules["wse_part"],
                                              nets[scope], cycles, end - start))
        activity.write_commands(os.path.join(out, f"engine_{window}.tcl"), modules["wse_part"], nets[scope],
                                cycles, end - start, f"{name}/")
    written = sum(count[0] for count in counts)
    missed = sum(count[1] for count in counts)
    print(f"  {window} window: {cycles:.0f} clk cycles, {written} driven nets annotated, {missed} without a driver")
    if missed > 0.05 * (written + missed):
        raise RuntimeError(f"{missed} nets of the {window} dump have no driver in the netlists")


def read_report(path):
    """Return the standard-cell power in watts by group, and the annotated share of pins, from a session's output.
    The macro group, which holds the SRAMs and the partition views, is left out."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    if "power: report done" not in text:
        raise RuntimeError(f"{path} is incomplete")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if match:
            groups[group.lower()] = float(match.group(4))
    if "total" not in groups:
        raise RuntimeError(f"{path} has no Total line")
    cells = groups["total"] - groups.get("macro", 0.0)
    groups["cells"] = cells
    if abs(sum(groups.get(group, 0.0) for group in STANDARD_GROUPS) - cells) > 1e-3 * max(cells, 1e-9):
        raise RuntimeError(f"{path}: the groups do not add up to the total")
    counts = re.findall(r"^([a-z]+)\s+(\d+)$", text, re.M)
    if not any(kind == "unannotated" for kind, _ in counts):
        raise RuntimeError(f"{path} gives no annotation counts")
    return groups, sum(int(count) for kind, count in counts if kind != "unannotated"), "parasitics of" in text


def judge(out):
    """Compare idle with full load for each partition, the top's own cells and the engine"""
    power = {}
    measured = {}
    failed = 0
    for name in LEVELS:
        for window in WINDOWS:
            path = os.path.join(out, f"{name}_{window}.txt")
            try:
                if not os.path.exists(path):
                    raise RuntimeError(f"{path} is missing")
                power[name, window], annotated, measured[name, window] = read_report(path)
                if annotated == 0:
                    raise RuntimeError(f"no pin of {name} has activity in the {window} window")
            except RuntimeError as error:
                print(f"  {name}: {error}")
                failed += 1
                break
    print("  standard-cell power in mW, without the macro group that holds the SRAMs and partition views")
    print(f"  {'':8s} {'load':>8s} {'clock':>8s} {'seq':>8s} {'comb':>8s}   {'idle':>8s} {'clock':>8s} {'seq':>8s}"
          f" {'comb':>8s}  {'idle/load':>9s}")
    for name in LEVELS:
        if (name, "idle") not in power or (name, "load") not in power:
            continue
        load, idle = power[name, "load"], power[name, "idle"]
        share = 100.0 * idle["cells"] / load["cells"] if load["cells"] > 0 else float("inf")
        failed += share > LIMIT_PCT
        columns = [1e3 * figures.get(group, 0.0) for figures in (load, idle) for group in ("cells",) + GROUPS]
        estimate = "" if measured[name, "load"] and measured[name, "idle"] else "  estimate, no parasitics"
        print(f"  {name:8s} " + " ".join(f"{value:8.3f}" for value in columns[:4]) + "   "
              + " ".join(f"{value:8.3f}" for value in columns[4:]) + f"  {share:8.1f}%" + estimate
              + ("" if share <= LIMIT_PCT else "  over"))
    if all((name, window) in power for name in LEVELS for window in WINDOWS):
        for window in WINDOWS:
            levels = power["top", window]["cells"] + sum(power[name, window]["cells"] for name in PARTITIONS)
            print(f"  {window} window: the engine's {1e3 * power['engine', window]['cells']:.3f} mW against"
                  f" {1e3 * levels:.3f} mW for the top and its partitions analysed alone")
    return failed, all(measured.values())


def take_views(out, revision):
    """Copy the partition's timing view and abstract, which stand in for it in the top's own analysis"""
    copies = {}
    views = f"{level_folder('wse_part', revision)}/views"
    for kind, source in (("wse_part.lib", f"{views}/wse_part_tt.lib"),
                         ("wse_part.lef", f"{views}/wse_part.lef")):
        if not os.path.exists(source):
            raise RuntimeError(f"{source} is missing")
        copies[kind] = os.path.join(out, kind)
        shutil.copyfile(source, copies[kind])
        print(f"  {source} taken")
    return copies


def run_files(out):
    """Return the copies that a run keeps in its folder"""
    files = {level: os.path.join(out, f"{level}.v") for level in ("wse_top", "wse_part")}
    for kind in ("wse_top.spef", "wse_part.spef", "wse_part.lib", "wse_part.lef"):
        files[kind] = os.path.join(out, kind)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--revision", choices=sorted(REVISION_FOLDERS), default="a",
                        help="the revision whose final layouts are taken")
    parser.add_argument("--reports", help="judge the reports in this folder and run nothing")
    parser.add_argument("--from-dumps", action="store_true",
                        help="take the netlists, logs and dumps of an earlier run in the output folder")
    arguments = parser.parse_args()

    measured = False
    try:
        if arguments.reports:
            print(f"power check: judging the reports in {arguments.reports}")
            failed, measured = judge(arguments.reports)
            bench_passed = True
        else:
            # Refuse netlists without a clock tree, whose clock network power is missing
            if arguments.stage not in TREE_STAGES:
                raise RuntimeError(f"the {arguments.stage} netlists have no clock tree; take one of"
                                   f" {', '.join(TREE_STAGES)}")
            out = os.path.join(arguments.out, arguments.stage)
            os.makedirs(out, exist_ok=True)
            generated = subprocess.run([sys.executable, "checks/cell_models.py", sources.CELL_MODELS],
                                       capture_output=True, text=True)
            if generated.returncode:
                raise RuntimeError("the cell models could not be written")
            netlists = run_files(out)
            if arguments.from_dumps:
                lines = open(os.path.join(out, "whole.log"), errors="replace").read().splitlines()
                bench_passed = "BENCH PASS" in lines
                print(f"power check: taking the runs in {out}; the workload"
                      f" {'passed' if bench_passed else 'failed'} on the netlists")
            else:
                # Find the windows in a run without a dump
                print(f"power check: simulating the workload on revision {arguments.revision.upper()}'s"
                      f" {arguments.stage} netlists", flush=True)
                take_netlists(out, arguments.stage, arguments.revision)
                take_views(out, arguments.revision)
                lines = simulate(out, netlists, "whole", None, None, arguments.revision)
                figures = read_figures(lines)
                bench_passed = "BENCH PASS" in lines
                print(f"  the workload {'passed' if bench_passed else 'failed'} on the netlists:"
                      f" {int(figures.get('points_per_kcycle', 0))} points per kcycle", flush=True)
                for line in lines:
                    if line.startswith("ERROR "):
                        print(f"  {line}")
                windows = {}
                for window in WINDOWS:
                    start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
                    if start is None or end is None or end <= start:
                        raise RuntimeError(f"the run printed no {window} window")
                    windows[window] = (start, end)
                    print(f"  {window} window: {start:.0f} to {end:.0f} ns")

                # Run again once for each window, dumping only inside it
                # The idle run is let go on past its window, so that the bench ends it and prints its figures.
                windows["idle"] = (windows["idle"][0], windows["idle"][1] + 1)
                print("power check: simulating again with a dump of each window", flush=True)
                with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                    runs = dict(zip(WINDOWS, pool.map(
                        lambda window: simulate(out, netlists, window, *windows[window], arguments.revision), WINDOWS)))
                for window in WINDOWS:
                    dump = os.path.join(out, f"{window}.vcd")
                    ended = any("power window closes" in line for line in runs[window]) \
                        or "idle_end_ns" in read_figures(runs[window])
                    if not os.path.exists(dump) or not ended:
                        raise RuntimeError(f"the {window} run wrote no complete dump, see {out}/{window}.log")
                again = read_figures(runs["idle"])
                if any(again.get(key) != figures[key]
                       for key in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")):
                    raise RuntimeError("the runs with a dump took other windows than the run without")

            # Turn both dumps into activity on the driving pins
            print("power check: reading the dumps", flush=True)
            with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
                list(pool.map(write_activity, [out, out], [netlists, netlists], WINDOWS))

            # Analyse every level in both windows, four sessions at a time
            # The engine's two sessions run one after the other, because each takes about 7 GB.
            print("power check: analysing the engine, the top and each partition", flush=True)
            jobs = [[(window, "engine") for window in WINDOWS]]
            jobs += [[(window, name)] for name in ["top"] + PARTITIONS for window in WINDOWS]
            with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
                list(pool.map(lambda chain: [analyse(out, netlists, *job) for job in chain], jobs))
            failed, measured = judge(out)
    except Exception as error:
        print(f"FAIL power: {error}")
        return 1
    basis = "standard cells only, SRAMs and partition views left out as report_power's macro group, " + \
        ("with parasitics" if measured else "estimates where marked, without parasitics")
    if not bench_passed:
        print("FAIL power: the workload's data were wrong on the netlists, so its activity is in doubt")
        return 1
    if failed:
        print(f"FAIL power: {failed} of {len(LEVELS)} levels over {LIMIT_PCT:.0f}% of full load or without a"
              f" complete report ({basis})")
        return 1
    print(f"PASS power: idle within {LIMIT_PCT:.0f}% of full load for each partition, the top's own cells and"
          f" the engine ({basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
