#!/usr/bin/env python3
# Testbench build and run

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEPTH_PATTERN = re.compile(r"(parameter\s+int\s+EB_DEPTH\s*=\s*)(\d+)")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SAME_ADDRESS = "WARNING: Writing and reading"
BANK_ERROR = "BANK CHECK ERROR"

# Kit cells have no model in the design's file list, as for sign-off
CLOCK_GATE_MODEL = """// Scan clock gate, behavioural
module sky130_fd_sc_hd__sdlclkp_1 (output logic GCLK, input logic SCE, input logic GATE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# Bound to the macro model by the runner only, since the sign-off bench may not reach inside the design
BANK_CHECK = """// Bank access check at the macro pins
module lra_tb_bank_check (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic [8:0] addr0,
  input logic csb1,
  input logic [8:0] addr1
);

  longint edge_count = 0;
  longint read_edge [512];
  longint min_gap = 2;

  initial begin
    for (int address = 0; address < 512; address++) read_edge[address] = -1000000000;
    if ($value$plusargs("bank_gap=%d", min_gap)) $display("%m: writes need %0d edges after a read", min_gap);
  end

  // A write must come at least two edges after the read of its address, so that a frame of a new orbit
  // never overtakes the release of the old one that is reading the same slot
  always @(posedge clk0) begin
    if (!csb0 && !web0 && edge_count - read_edge[addr0] < min_gap)
      $display("BANK CHECK ERROR %m: address %0d written %0d edge(s) after its read", addr0,
               edge_count - read_edge[addr0]);
    if (!csb0 && !web0 && !csb1 && addr0 == addr1)
      $display("BANK CHECK ERROR %m: address %0d written and read at one edge", addr0);
    if (!csb1) read_edge[addr1] = edge_count;
    edge_count++;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 lra_tb_bank_check bank_check (
  .clk0(clk0),
  .csb0(csb0),
  .web0(web0),
  .addr0(addr0),
  .csb1(csb1),
  .addr1(addr1)
);
"""


def kit_models(build):
    """Run-time models: a behavioural clock gate and the kit's SRAM model without its access log."""
    folder = os.path.join(build, "kit")
    os.makedirs(folder, exist_ok=True)
    gate = os.path.join(folder, "sky130_fd_sc_hd__sdlclkp_1.sv")
    with open(gate, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    source = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros",
                          "verilog", SRAM + ".v")
    if not os.path.exists(source):
        sys.exit(f"FAIL: SRAM model {source} not found")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    if count != 1:
        sys.exit(f"FAIL: VERBOSE parameter not found in {source}")
    sram = os.path.join(folder, SRAM + ".v")
    with open(sram, "w") as handle:
        handle.write(text)
    check = os.path.join(folder, "lra_bank_check.sv")
    with open(check, "w") as handle:
        handle.write(BANK_CHECK)
    return [gate, sram, check]


def load_design(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} not found, so the RTL file list is unknown")
    with open(path) as handle:
        return json.load(handle)


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def run_tests(plusargs):
    """Case names of one run; +test may name several, separated by commas."""
    for arg in plusargs.split():
        if arg.startswith("+test="):
            return arg[len("+test="):].split(",")
    return []


# Copy the RTL with another EB_DEPTH default
def copy_rtl(files, build, depth):
    target = os.path.join(build, "rtl-copy")
    os.makedirs(target, exist_ok=True)
    copies = []
    changed = 0
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        text, count = DEPTH_PATTERN.subn(lambda m: m.group(1) + str(depth), text)
        if count:
            print(f"EB_DEPTH set to {depth} in {path} ({count} place{'s' if count > 1 else ''})")
        changed += count
        copy = os.path.join(target, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if not changed:
        sys.exit("FAIL: no 'parameter int EB_DEPTH = N' found in the RTL")
    return copies


def build_bench(design, build, rtl_files, jobs):
    bench = design["bench"]
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", bench["top"],
               "-Mdir", obj, "-j", str(jobs)]
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"+incdir+{folder}")
    command += rtl_files + bench["files"]
    log = os.path.join(build, "build.log")
    print(f"building {bench['top']} into {obj} (log {log})", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: bench build failed, see {log}")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(obj, "V" + bench["top"])


def verdict(lines):
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
        return False
    return bool(own) and own[-1].strip() == "BENCH PASS"


def run_one(binary, plusargs, period, build, cwd, extra=()):
    name = run_name(plusargs)
    log = os.path.join(build, name.replace("=", "_").replace(",", "_") + ".log")
    command = [binary] + plusargs.split() + [f"+period_ns={period}"] + list(extra)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() + "\ntimed out after 120 s\n"
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    figures = [line for line in lines if line.startswith("FIGURE")]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")][:3]
    same = [line for line in lines if SAME_ADDRESS in line]
    if same:
        errors.append(f"bank written and read at one address in one cycle ({len(same)} times): {same[0].strip()}")
    bank = [line for line in lines if line.startswith(BANK_ERROR)]
    if bank:
        errors.append(f"bank write too close to a read ({len(bank)} times): {bank[0].strip()}")
    return name, verdict(lines) and not same and not bank, seconds, figures, errors, log


def run_all(binary, runs, period, build, jobs, cwd=ROOT):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, binary, plusargs, period, build, cwd) for plusargs in runs]
        for future in futures:
            name, passed, seconds, figures, errors, log = future.result()
            print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {seconds:6.2f} s  {' '.join(figures)}", flush=True)
            for line in errors:
                print(f"      {line[:200]}")
            if not passed:
                print(f"      log {log}")
            results.append((name, passed, seconds))
    return results


# Show that the bench fails on a corrupted expectation, a lost stimulus frame and a strict bank rule
def error_lines(log):
    with open(log) as handle:
        return {line.strip() for line in handle if line.startswith("ERROR") or line.startswith(BANK_ERROR)}


def selftest_run(binary, runs, period, root, test, text, baseline, extra=()):
    """A fault counts as caught only when it adds errors to those of the unmodified run."""
    plusargs = next(entry for entry in runs if test in run_tests(entry))
    name, passed, seconds, figures, errors, log = run_one(binary, plusargs, period, root, root, extra)
    added = sorted(error_lines(log) - baseline.get(test, set()))
    caught = not passed and bool(added)
    print(f"{'caught' if caught else 'MISSED'}  {name} with {text}", flush=True)
    for line in added[:3]:
        print(f"      {line[:200]}")
    return int(not caught)


def selftest(binary, runs, period, build, jobs):
    root = os.path.join(build, "selftest")
    shutil.rmtree(root, ignore_errors=True)
    cases = os.path.join(root, "tests", "cases")
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), cases)
    faults = [("late_sweep", "expect", "readback beat with one setting bit flipped"),
              ("desync", "stim", "one link frame record removed")]

    # Errors of the unmodified runs
    baseline = {}
    for test in ("late_sweep", "desync", "workload"):
        plusargs = next(entry for entry in runs if test in run_tests(entry))
        name, passed, seconds, figures, errors, log = run_one(binary, plusargs, period, root, root)
        baseline[test] = error_lines(log)
        print(f"unmodified {name}: {len(baseline[test])} error(s)", flush=True)

    failures = 0
    for test, kind, text in faults:
        path = os.path.join(cases, f"{test}.{kind}.hex")
        with open(os.path.join(ROOT, "tests", "cases", f"{test}.{kind}.hex")) as handle:
            original = handle.read()
        lines = original.splitlines(keepends=True)
        if kind == "expect":
            index = next(i for i, line in enumerate(lines) if line.startswith("03"))
            lines[index] = f"{int(lines[index], 16) ^ 1:082x}\n"
        else:
            index = next(i for i, line in enumerate(lines) if line.startswith("1"))
            del lines[index]
        with open(path, "w") as handle:
            handle.writelines(lines)
        failures += selftest_run(binary, runs, period, root, test, text, baseline)
        with open(path, "w") as handle:
            handle.write(original)

    # Demand a gap between read and write that every slot reuse breaks
    failures += selftest_run(binary, runs, period, root, "workload", "writes required 100000 edges after a read",
                             baseline, ["+bank_gap=100000"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="build the testbench with Verilator and run every run")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--runs", default=os.path.join(ROOT, "tb", "runs.json"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif"))
    parser.add_argument("--eb-depth", type=int, help="run on a copy of the RTL with this EB_DEPTH default")
    parser.add_argument("--rtl", nargs="+", help="files that stand in for the design's RTL list")
    parser.add_argument("--only", nargs="+", help="test names to run")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--selftest", action="store_true", help="show that the bench fails on bad cases")
    args = parser.parse_args()

    design = load_design(args.design)
    with open(args.runs) as handle:
        runs = json.load(handle)
    if design["bench"].get("plusargs") != runs:
        print(f"note: design.json bench.plusargs differs from {os.path.relpath(args.runs, ROOT)}; "
              f"running the latter")
    if args.only:
        runs = [entry for entry in runs if any(name in run_tests(entry) for name in args.only)]
    period = design["clocks"][0]["period_ns"]

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    rtl = args.rtl or design["files"]
    if args.eb_depth is not None:
        rtl = copy_rtl(rtl, build, args.eb_depth)
    if not args.rtl:
        rtl = kit_models(build) + rtl
    binary = build_bench(design, build, rtl, args.jobs)

    if args.selftest:
        missed = selftest(binary, runs, period, build, args.jobs)
        print("SELFTEST PASS" if missed == 0 else f"SELFTEST FAIL: {missed} fault(s) not caught")
        return 1 if missed else 0

    start = time.time()
    results = run_all(binary, runs, period, build, args.jobs)
    total = sum(seconds for name, passed, seconds in results)
    failed = [name for name, passed, seconds in results if not passed]
    print(f"{len(results)} runs, {total:.1f} s of run time ({time.time() - start:.1f} s wall, {args.jobs} jobs)")
    if failed:
        print(f"BENCH RUNS FAIL: {', '.join(failed)}")
        return 1
    print("BENCH RUNS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
