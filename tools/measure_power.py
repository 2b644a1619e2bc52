"""Idle to full-load power ratio

Method. The netlist is simulated at gate level with Verilator, the platform's
ASAP7 cell models (copied per threshold voltage into the build folder, the
flop and clock-gate models replaced by ones Verilator accepts) and the
project's SRAM models in tb/models. The top-level testbench runs unchanged
under the activity dump module tools/orb_power_dump.sv at the 0.941 ns core
clock. Each run (+test=workload, +test=idle) is simulated in full once for its
window figures and BENCH PASS, then twice more as prefix runs that dump SAIF
from time zero and stop at the window's start and at its end. The window's
activity is the difference of the two dumps, so it holds exactly the toggles
and high times between the two figures. OpenSTA report_power then gives the
power of the standard cells alone (total less macros and pads) for each
window, in a separate openroad session running tools/measure_power.tcl.

Power is read at the typical corner by default, as the sign-off's power
check does, or at the slow one (--corner slow). Without --spef, switching
power counts pin loads only. The netlist takes about 27 minutes to compile
with two jobs; dumping runs at about 150 cycles a second while the block is
busy, so the workload window of about 270,000 cycles takes about half an hour.

When the gate-level workload run does not pass, --workload-window START END
measures over a window given by hand (such as the RTL run's start up to the
gate-level run's first error), and the verdict stays FAIL.
"""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import time

# specification targets: idle power at most 15% of full load
LIMIT_PCT = 15.0

# core clock target of the specification, passed to the bench as +period_ns
PERIOD_NS = 0.941

# least share of pins with simulated activity, as the sign-off's power check asks
ANNOTATION_MIN_PCT = 95.0

# scope of the block in the dump, as tools/orb_power_dump.sv instantiates the bench
SAIF_SCOPE = "orb_power_dump/bench/dut"

# the window figures that the bench prints for each run (tb/orb_tb.sv)
# idle first, so that its figures stand even when the workload run fails
RUNS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "workload": ("sustained_start_ns", "sustained_end_ns"),
}

# platform cell model files (ASAP7 ships the RVT corner only)
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# the platform's flop rewrite for Verilator, and the empty physical cells
FLOP_FILES = ["dff.v", "empty.v"]

# library suffixes of the three threshold voltages
VT_SUFFIXES = ["L", "R", "SL"]

# Asynchronous set and reset flop of the reset synchronisers. The platform's
# model is a UDP table, which Verilator does not accept.
RESET_FLOP_MODEL = """
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  initial QN = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule
"""


# Scan flops of the four drives. The platform's model is a UDP table, which
# Verilator does not accept. QN follows the selected input inverted.
SCAN_FLOP_MODEL = "\n".join(f"""
module SDFHx{drive}_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  initial QN = 1'b1;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
""" for drive in (1, 2, 3, 4))

# drive strengths of the clock gate that the clock tree stage (flow/cts.tcl)
# uses besides ICGx1
CLOCK_GATE_DRIVES = ["x2", "x3", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]


def fail(message):
    print(f"measure_power: {message}", flush=True)
    print("MEASURE FAIL", flush=True)
    sys.exit(1)


def progress(message):
    print(f"measure_power: {message}", flush=True)


def read_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def strip_model(text):
    """Drop UDP tables, timing blocks and compiler directives from a platform model file.

    Verilator leaves the ports of a `celldefine module out of the dump, and
    report_power reads activity from cell pins, so that directive goes too.
    """
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^`(timescale|celldefine|endcelldefine).*$", "", text, flags=re.M)

    # Flops start with Q low, as registers do in the RTL simulation, so that
    # outputs are low before the first clock edge of reset.
    return text.replace("output reg QN;", "output reg QN;\n    initial QN = 1'b1;")


def write_cell_models(platform_dir, repository, path):
    """Write one model file for every cell of the three threshold voltages."""
    stdcell = os.path.join(platform_dir, "verilog", "stdcell")
    base = [strip_model(read_file(os.path.join(stdcell, name))) for name in CELL_FILES + FLOP_FILES]
    base.append(RESET_FLOP_MODEL)
    base.append(SCAN_FLOP_MODEL)
    clock_gate = read_file(os.path.join(repository, "tb", "models", "ICGx1_ASAP7_75t_R.v"))
    base.append(clock_gate)
    for drive in CLOCK_GATE_DRIVES:
        base.append(clock_gate.replace("ICGx1_ASAP7_75t_R", f"ICG{drive}_ASAP7_75t_R"))
    text = "\n".join(base)
    if "module DFFHQNx1_ASAP7_75t_R" not in text or "module ICGx1_ASAP7_75t_R" not in text:
        fail(f"cell models in {stdcell} lack the flop or clock-gate cells")
    models = ["// Generated by tools/measure_power.py from the platform's ASAP7 cell models, do not edit"]
    models.append("/* verilator lint_off DECLFILENAME */")
    for suffix in VT_SUFFIXES:
        models.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    with open(path, "w") as handle:
        handle.write("\n".join(models))


def build_simulator(args, work):
    """Compile the netlist, the models and the bench into one Verilator binary.

    Synthesis names most cells with a leading underscore, which Verilator
    leaves out of the dump unless told otherwise.
    """
    models = os.path.join(work, "cells.v")
    write_cell_models(args.platform, args.repository, models)
    design = json.loads(read_file(os.path.join(args.repository, "design.json")))
    bench = [os.path.join(args.repository, name) for name in design["bench"]["files"]]
    macros = [os.path.join(args.repository, "tb", "models", f"{name}.v") for name in design["macros"]]
    dump = os.path.join(args.repository, "tools", "orb_power_dump.sv")
    for path in [args.netlist, dump] + bench + macros:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--top-module", "orb_power_dump",
               "-j", str(args.threads), "-Mdir", os.path.join(work, "obj"), "-o", "orb_power_sim",
               models] + macros + [args.netlist] + bench + [dump]
    progress(f"building the gate-level simulator of {args.netlist}")
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator stopped with status {result.returncode}, see {work}/build.log")
    progress(f"simulator built in {time.time() - started:.0f} s")
    return os.path.join(work, "obj", "orb_power_sim")


def run_bench(simulator, args, work, test, saif=None, stop_ns=None, failing=False):
    """Run one bench test and return its output lines.

    A failing full run stops the measurement, unless it is expected to fail
    (a diagnostic window given by hand).
    """
    command = [simulator, f"+test={test}", f"+period_ns={PERIOD_NS}"]
    name = test
    if saif:
        command.append(f"+saif={saif}")
    if stop_ns is not None:
        command.append(f"+stop_ns={stop_ns}")
        name = f"{test}_to_{stop_ns}"
    progress(f"simulating {name}")
    started = time.time()
    log_path = os.path.join(work, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.repository, stdout=log, stderr=subprocess.STDOUT)
    lines = read_file(log_path).splitlines()
    progress(f"{name} took {time.time() - started:.0f} s")
    if stop_ns is None:
        if result.returncode != 0 or "BENCH PASS" not in lines:
            errors = [line for line in lines if " ERROR " in line]
            progress(f"gate-level run {test} did not pass, first error: {errors[0] if errors else 'none'}")
            if not failing:
                fail(f"gate-level run {test} did not pass, see {log_path}")
    elif not any(line.startswith("POWER prefix run stopped") for line in lines):
        fail(f"prefix run {name} did not reach its stop time, see {log_path}")
    if saif and not os.path.isfile(saif):
        fail(f"run {name} wrote no activity file {saif}")
    return lines


def figure(lines, name):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1:
        fail(f"the bench printed FIGURE {name} {len(values)} times")
    return float(values[0])


# OpenSTA's SAIF reader accepts no '/' inside a name, even escaped, and a
# netlist written from the database names most cells and nets after their
# module path (u_backend/u_patch...). The timer therefore reads copies of the
# netlist and SPEF, and the window dumps, with that character replaced.
DIVIDER_TOKEN = "__div__"

SAIF_INSTANCE = re.compile(r"^(\s*\(INSTANCE )(\S+)(.*)$")
SAIF_NAME = re.compile(r"^(\s*\()(\S+)( .*)$")


def replace_divider(line):
    """Replace '/' inside the name on a SAIF line."""
    match = SAIF_INSTANCE.match(line) or SAIF_NAME.match(line)
    if not match or "/" not in match.group(2):
        return line
    name = match.group(2).replace("\\/", DIVIDER_TOKEN).replace("/", DIVIDER_TOKEN)
    return f"{match.group(1)}{name}{match.group(3)}\n"


def timer_copy(path, work, pattern, replacement):
    """Write a copy of a netlist or SPEF with '/' inside names replaced."""
    text = read_file(path)
    if DIVIDER_TOKEN in text:
        fail(f"{path} already holds names with {DIVIDER_TOKEN}")
    copy = os.path.join(work, "timer_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(re.sub(pattern, replacement, text))
    return copy


def timer_netlist(path, work):
    """Replace '/' in the netlist's escaped identifiers."""
    return timer_copy(path, work, r"\\\S+", lambda match: match.group(0).replace("/", DIVIDER_TOKEN))


def timer_spef(path, work):
    """Replace the escaped '/' that SPEF names carry."""
    return timer_copy(path, work, r"\\/", DIVIDER_TOKEN)


SAIF_NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)(\).*)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def window_saif(start_path, end_path, window_path):
    """Write the activity between two prefix dumps of one run as a SAIF file."""
    nets = 0
    with open(start_path) as start, open(end_path) as end, open(window_path, "w") as window:
        for line_start, line_end in itertools.zip_longest(start, end):
            if line_start is None or line_end is None:
                fail(f"dumps {start_path} and {end_path} differ in length")
            match_start = SAIF_NET.match(line_start)
            match_end = SAIF_NET.match(line_end)
            if match_start and match_end and match_start.group(1) == match_end.group(1):
                counts = [int(match_end.group(i)) - int(match_start.group(i)) for i in range(2, 8)]
                if min(counts) < 0:
                    fail(f"activity falls between the dumps at {line_end.strip()}")
                window.write(replace_divider("{}(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}){}\n".format(
                    match_end.group(1), *counts, match_end.group(8))))
                nets += 1
                continue
            duration_start = SAIF_DURATION.match(line_start.strip())
            duration_end = SAIF_DURATION.match(line_end.strip())
            if duration_start and duration_end:
                window.write(f"(DURATION {int(duration_end.group(1)) - int(duration_start.group(1))})\n")
                continue
            if line_start != line_end:
                fail(f"dumps {start_path} and {end_path} differ in structure: {line_end.strip()}")
            window.write(replace_divider(line_end) if "(INSTANCE " in line_end else line_end)
    if nets == 0:
        fail(f"no net activity in {end_path}")
    return nets


def window_activity(simulator, args, work, test):
    """Simulate one run and return its window SAIF."""
    start_name, end_name = RUNS[test]
    window = getattr(args, f"{test}_window")
    lines = run_bench(simulator, args, work, test, failing=bool(window))
    if window:
        start_ns, end_ns = window
        progress(f"{test} window given by hand, {start_ns} to {end_ns} ns")
    else:
        start_ns = figure(lines, start_name)
        end_ns = figure(lines, end_name)
    if end_ns <= start_ns:
        fail(f"{test} window {start_ns} to {end_ns} ns is empty")
    print(f"MEASURE {test}_window_start {start_ns:.1f} ns")
    print(f"MEASURE {test}_window_end {end_ns:.1f} ns")
    dumps = []
    for stop_ns in (start_ns, end_ns):
        saif = os.path.join(work, f"{test}_to_{stop_ns}.saif")
        run_bench(simulator, args, work, test, saif=saif, stop_ns=stop_ns)
        dumps.append(saif)
    window = os.path.join(work, f"{test}_window.saif")
    nets = window_saif(dumps[0], dumps[1], window)
    progress(f"{test} window of {end_ns - start_ns:.1f} ns, {nets} nets in {window}")
    return window


POWER_LINE = re.compile(r"^MEASURE (\S+) (\S+) (\S+)$")


def cell_power(args, work, test, saif, netlist, spef):
    """Return the standard-cell power of one window from report_power."""
    environment = dict(os.environ, MEASURE_NETLIST=netlist, MEASURE_SAIF=saif,
                       MEASURE_SCOPE=SAIF_SCOPE, MEASURE_CORNER=args.corner,
                       MEASURE_SPEF=spef, MEASURE_VARS=args.vars,
                       MEASURE_SDC=args.sdc)
    log_path = os.path.join(work, f"{test}_power.log")
    progress(f"report_power of the {test} window at the {args.corner} corner")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                 os.path.join(args.repository, "tools", "measure_power.tcl")],
                                cwd=args.repository, env=environment, stdout=log, stderr=subprocess.STDOUT)
    figures = {}
    for line in read_file(log_path).splitlines():
        match = POWER_LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if result.returncode != 0 or "cell_power" not in figures or "annotated_pins" not in figures:
        fail(f"report_power of {test} failed, see {log_path}")
    for name, value in figures.items():
        unit = "pct" if name == "annotated_pins" else "mW"
        print(f"MEASURE {test}_{name} {value:.4f} {unit}")
    if figures["annotated_pins"] < ANNOTATION_MIN_PCT:
        fail(f"the {test} dump gives activity to {figures['annotated_pins']:.2f}% of pins")
    return figures["cell_power"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate-level netlist of orb_top")
    parser.add_argument("--spef", default="", help="parasitics of that netlist at the chosen corner")
    parser.add_argument("--work", required=True, help="build folder for the simulator and dumps")
    parser.add_argument("--corner", default="typical", choices=["typical", "slow"])
    parser.add_argument("--vars", required=True, help="ORFS variables of the synthesis run (orfs_vars.tcl)")
    parser.add_argument("--sdc", default="flow/orb_func.sdc")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--repository", default=os.getcwd())
    parser.add_argument("--simulator", default="", help="reuse a simulator built before from the same netlist")
    for test in RUNS:
        parser.add_argument(f"--{test}-saif", default="",
                            help=f"window SAIF of {test} from an earlier run of this netlist, in place of simulation")
        parser.add_argument(f"--{test}-window", type=float, nargs=2, metavar=("START_NS", "END_NS"),
                            help=f"diagnostic window of {test} when its gate-level run cannot pass; the verdict is then FAIL")
    return parser.parse_args()


def main():
    args = parse_arguments()
    args.netlist = os.path.abspath(args.netlist)
    args.spef = os.path.abspath(args.spef) if args.spef else ""
    args.vars = os.path.abspath(args.vars)
    for path in [args.netlist, args.vars] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    windows = {test: getattr(args, f"{test}_saif") for test in RUNS}
    if all(windows.values()):
        progress("activity from earlier window dumps, no simulation")
    else:
        simulator = args.simulator or build_simulator(args, work)
        if not os.access(simulator, os.X_OK):
            fail(f"no simulator at {simulator}")
        for test in RUNS:
            windows[test] = windows[test] or window_activity(simulator, args, work, test)

    netlist = timer_netlist(args.netlist, work)
    spef = timer_spef(args.spef, work) if args.spef else ""
    power = {}
    for test in RUNS:
        if not os.path.isfile(windows[test]):
            fail(f"missing file {windows[test]}")
        power[test] = cell_power(args, work, test, os.path.abspath(windows[test]), netlist, spef)

    if power["workload"] <= 0:
        fail(f"full-load power of {power['workload']} mW")
    ratio = 100.0 * power["idle"] / power["workload"]
    print(f"MEASURE idle_to_load_ratio {ratio:.2f} pct")
    print(f"MEASURE idle_to_load_limit {LIMIT_PCT:.2f} pct")
    if ratio > LIMIT_PCT:
        progress(f"idle power {ratio:.2f}% of full load is over the limit")
        print("MEASURE FAIL")
        sys.exit(1)
    given = [test for test in RUNS if getattr(args, f"{test}_window") or getattr(args, f"{test}_saif")]
    if given:
        progress(f"activity of {', '.join(given)} given by hand, so the ratio is a diagnostic figure")
        print("MEASURE FAIL")
        sys.exit(1)
    print("MEASURE PASS")


if __name__ == "__main__":
    main()
