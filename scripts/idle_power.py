# exit status 1 on a miss, 2 when the check cannot run
import argparse
import json
import os
import re
import sys

import openroad

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "gatesim"))
import simulation  # noqa: E402

SCOPE = "tb_despina_ec/dut"


def bench_run(design_file):
    """Plusargs of the testbench's workload run, as the design file lists them."""
    runs = [run for run in design_file["bench"]["plusargs"] if "+workload" in run.split()]
    if len(runs) != 1:
        raise simulation.SimulationError(f"design.json lists {len(runs)} workload runs, not one")
    return runs[0].split() + [f"+period_ns={design_file['clocks'][0]['period_ns']}"]


def vcd_span(path):
    """First and last time stamps of a waveform, in ns."""
    first = None
    with open(path, "rb") as channel:
        for line in channel:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        channel.seek(max(0, os.path.getsize(path) - (1 << 20)))
        stamps = [line for line in channel.read().split(b"\n") if line.startswith(b"#")]
    if first is None or not stamps:
        raise simulation.SimulationError(f"{path} holds no time stamps")
    return first / 1000.0, int(stamps[-1][1:]) / 1000.0


def window_power(database, spef, vcd, report):
    """Standard-cell power, its dynamic part and the share of annotated pins, from one waveform."""
    environment = dict(os.environ, DATABASE=database, VCD=vcd, REPORT=report, SCOPE=SCOPE, SDC_MODE="func",
                       SDC_FILE="constraints/despina_ec.sdc")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if spef:
        environment["SPEF"] = spef
    command = ["openroad", "-exit", "-no_splash", "-threads", str(simulation.THREADS),
               os.path.join(HERE, "gatesim/window_power.tcl")]
    simulation.run(command, report + ".log", environment)

    annotation = open(report + ".annotation").read()
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.MULTILINE)}
    if "vcd" not in counts or "unannotated" not in counts:
        raise simulation.SimulationError(f"no annotation counts in {report}.annotation")

    power = json.load(open(report + ".json"))
    cells = power["Total"]["total"] - power["Macro"]["total"]
    leakage = power["Total"]["leakage"] - power["Macro"]["leakage"]
    return cells, cells - leakage, counts["vcd"] / sum(counts.values())


TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUPS = ("root net and root gates", "always-on flops", "tree below the gates", "flops below the gates",
          "repair and hold buffers", "combinational logic", "fill, tap and decap cells")


def clock_classes(block):
    """Group of each clock-network cell: above the root gates, a root gate, always on, or below."""
    classes = {}
    pending = [(block.findBTerm(name).getNet(), "above") for name in ("clk", "cfg_clk")]
    while pending:
        net, side = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name, master = inst.getName(), inst.getMaster().getName()
            if name in classes:
                continue
            if FLOP.match(master):
                classes[name] = "always-on flops" if side == "above" else "flops below the gates"
                continue
            if master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                next_side = "below"
            elif TREE_CELL.match(master):
                next_side = side
            else:
                continue
            classes[name] = "root net and root gates" if side == "above" else "tree below the gates"
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), next_side))
    return classes


def breakdown(block, instances_json):
    """Power by group and leakage by flavour, in mW, with the cell count of each flavour."""
    classes = clock_classes(block)
    masters = {inst.getName(): inst.getMaster() for inst in block.getInsts()}
    groups = dict.fromkeys(GROUPS, 0.0)
    leakage = {}
    counts = {}
    # The report writes escaped instance names (mem_select\[0\]) with single backslashes.
    for entry in json.loads(open(instances_json).read().replace("\\", "\\\\")):
        master = masters.get(entry["name"])
        if master is None:
            raise simulation.SimulationError(f"{entry['name']} of the power report is not in the database")
        if master.isBlock():
            continue
        name = master.getName()
        group = classes.get(entry["name"])
        if group is None:
            group = "repair and hold buffers" if TREE_CELL.match(name) else "combinational logic"
            if FLOP.match(name):
                group = "flops below the gates"
            elif FILL.match(name):
                group = "fill, tap and decap cells"
        groups[group] += entry["total"] * 1e3
        if group == "fill, tap and decap cells":
            continue
        match = FLAVOUR.search(name)
        flavour = match.group(1) if match else "other"
        leakage[flavour] = leakage.get(flavour, 0.0) + entry["leakage"] * 1e3
        counts[flavour] = counts.get(flavour, 0) + 1
    return groups, leakage, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spef", nargs="?")
    parser.add_argument("--limit", type=float, default=15.0, help="idle share of the workload power, in %%")
    parser.add_argument("--workload", default="workload_start_ns,workload_end_ns")
    parser.add_argument("--idle", default="idle_start_ns,idle_end_ns")
    parser.add_argument("--work", default="build/gatesim/power")
    arguments = parser.parse_args()
    for path in (arguments.database, arguments.spef):
        if path and not os.path.isfile(path):
            print(f"FAIL {path} not found")
            return 2
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    windows = {"workload": arguments.workload.split(","), "idle": arguments.idle.split(",")}

    try:
        design_file = json.load(open("design.json"))
        plusargs = bench_run(design_file)
        tech = openroad.Tech()
        design = openroad.Design(tech)
        design.readDb(arguments.database)

        # netlist and bench
        netlist = os.path.join(work, "netlist.v")
        cells = os.path.join(work, "cells.v")
        simulation.write_netlist(design, netlist)
        simulation.write_cell_models(cells, work, simulation.used_masters(design.getBlock()))
        binary = simulation.verilate("workload", simulation.sources(netlist, cells) + design_file["bench"]["files"]
                                     + [os.path.join(HERE, "gatesim/activity_window.sv")], work, trace=True)

        # whole run for the windows
        simulation.run([binary] + plusargs, os.path.join(work, "bench.log"))
        log = open(os.path.join(work, "bench.log")).read()
        if "BENCH PASS" not in log:
            raise simulation.SimulationError(f"the workload run fails on the netlist, see {work}/bench.log")
        figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", log, re.MULTILINE))

        results = {}
        for window, names in windows.items():
            if len(names) != 2 or any(name not in figures for name in names):
                raise simulation.SimulationError(f"the workload run prints no FIGURE {' or '.join(names)}")
            start_ns, end_ns = (float(figures[name]) for name in names)
            if end_ns <= start_ns:
                raise simulation.SimulationError(f"the {window} window is empty: {start_ns} to {end_ns} ns")

            # one dump per window
            vcd = os.path.join(work, f"{window}.vcd")
            simulation.run([binary] + plusargs + [f"+dump_file={vcd}", f"+dump_from_ns={start_ns}",
                                                  f"+dump_to_ns={end_ns}"], os.path.join(work, f"{window}_dump.log"))
            first, last = vcd_span(vcd)
            if abs(first - start_ns) > 1.0 or end_ns - last > 0.01 * (end_ns - start_ns):
                raise simulation.SimulationError(f"{vcd} spans {first} to {last} ns, "
                                                 f"not the window {start_ns} to {end_ns} ns")

            report = os.path.join(work, f"{window}_power")
            cell_power, dynamic, annotated = window_power(arguments.database, arguments.spef, vcd, report)
            print(f"{window}: {names[0]} {start_ns:.1f} to {names[1]} {end_ns:.1f} ns, standard cells "
                  f"{cell_power * 1e3:.3f} mW ({dynamic * 1e3:.3f} mW dynamic), {annotated:.1%} of pins annotated")
            if annotated < 0.9:
                raise simulation.SimulationError(f"the {window} waveform annotates {annotated:.1%} of pins")
            if dynamic <= 0:
                raise simulation.SimulationError(f"no activity in the {window} window")
            results[window] = cell_power
            groups, leakage, counts = breakdown(design.getBlock(), report + ".instances.json")
            for group, value in groups.items():
                print(f"  {window} {group:<26} {value:8.3f} mW")
            for flavour in sorted(leakage):
                print(f"  {window} leakage {flavour:<5} {counts[flavour]:6d} cells {leakage[flavour]:8.3f} mW")
    except (simulation.SimulationError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 2

    ratio = 100.0 * results["idle"] / results["workload"]
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    parasitics = arguments.spef or "estimated from placement"
    print(f"{verdict} idle standard-cell power {results['idle'] * 1e3:.3f} mW is {ratio:.2f}% of the workload's "
          f"{results['workload'] * 1e3:.3f} mW, limit {arguments.limit}% (SS, parasitics {parasitics})")
    return 0 if verdict == "PASS" else 1


sys.exit(main())
