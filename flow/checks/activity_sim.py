#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CHECKS))
TOP = "tex_activity_tb"
CASE = "tests/cases/misses"
MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram_256x128.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_128x64.sv"]
BENCH = ["tb/tex_bench_memory.sv", "tb/tex_activity_probe.sv", "tb/tex_activity_gate.sv", "tb/tex_activity_tb.sv"]
PACKAGE = "tb/tex_activity_pkg.sv"
BUILD_SECONDS = 900
RUN_SECONDS = 300
THREADS = 4
COUNTER_READS = 3 * 8 * 2                  # every counter after its deposit and after its events, in three rounds

# PLANTED FAULTS
# Each is a list of exact substitutions in one RTL file, and the report line that must name it.
FAULTS = {
    "sample_gate": ("rtl/tex_sample_path.sv", [
        ("      .enable      (stage_valid[k - 1]),\n",
         "      .enable      ((k == 8) ? 1'b1 : stage_valid[k - 1]),\n"),
    ], r"^gate u_sample_path\.g_gate\[8\]\.u_gate .*FAIL"),
    "address_gate": ("rtl/tex_address_unit.sv", [
        ("    .enable      (load_3),\n",
         "    .enable      (1'b1),\n"),
    ], r"^gate u_address_unit\.u_gate_3 .*FAIL"),
    # Bit 17 of the WALKS counter (counter 3) reads as 0 wherever the register's output is used.
    "walk_bit17": ("rtl/tex_registers.sv", [
        ("  logic [7:0][31:0] counter_q;\n",
         "  logic [7:0][31:0] counter_q;\n"
         "  logic [7:0][31:0] counter_value;\n"
         "\n"
         "  assign counter_value = counter_q & ~(256'd1 << (32 * 3 + 17));\n"),
        ("counter_q[k][31:16] <= counter_q[k][31:16] + 16'd1;",
         "counter_q[k][31:16] <= counter_value[k][31:16] + 16'd1;"),
        ("read_word |= {32{read_counter_q[k]}} & counter_q[k];",
         "read_word |= {32{read_counter_q[k]}} & counter_value[k];"),
    ], r"^counter WALKS round bit 16 into 17: .*FAIL"),
}


class CheckError(Exception):
    pass


def rtl_files():
    listed = subprocess.run([sys.executable, "flow/scripts/rtl_files.py"], cwd=ROOT, capture_output=True, text=True)
    if listed.returncode or not listed.stdout.split():
        raise CheckError(f"no RTL file list: {listed.stderr.strip()}")
    return listed.stdout.split()


def verilator_path():
    path = shutil.which("verilator")
    if not path:
        raise CheckError("verilator not found")
    version = subprocess.run([path, "--version"], capture_output=True, text=True).stdout
    match = re.match(r"Verilator (\d+)\.", version)
    if not match or int(match.group(1)) < 5:
        raise CheckError(f"Verilator 5 needed, found: {version.strip() or 'no version'}")
    return path


# The faulted copy of the RTL lives in the build folder, and rtl/ is never written.
def plant(fault, files, folder):
    target, substitutions, _ = FAULTS[fault]
    if target not in files:
        raise CheckError(f"fault {fault}: {target} is not in the RTL file list")
    copies = []
    for name in files:
        copy = os.path.join(folder, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, name), copy)
        copies.append(copy)
    path = os.path.join(folder, target)
    with open(path) as handle:
        text = handle.read()
    for old, new in substitutions:
        found = text.count(old)
        if found != 1:
            raise CheckError(f"fault {fault}: pattern {old.strip()!r} found {found} times in {target}, expected once")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    return copies


def build(folder, sources):
    verilator = verilator_path()
    for name in sources:
        if not os.path.exists(name):
            raise CheckError(f"{name} is missing")
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(THREADS), "--top-module", TOP, "--Mdir", objects, "-o", TOP] + sources
    log = os.path.join(folder, "build.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            built = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"build passed {BUILD_SECONDS} s, see {log}")
    binary = os.path.join(objects, TOP)
    if built.returncode or not os.path.exists(binary):
        raise CheckError(f"build failed, see {log}")
    return binary, time.time() - start


# RUN AND VERDICT
def run(folder, binary, seed):
    log = os.path.join(folder, "run.log")
    command = [binary, f"+case={os.path.join(ROOT, CASE)}", f"+seed={seed}"]
    start = time.time()
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation passed {RUN_SECONDS} s")
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    return ran.returncode, ran.stdout + ran.stderr, seconds, log


def judge(returncode, output):
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("ACTIVITY ")]
    failures = [line for line in lines if re.match(r"^(gate|counter) .*FAIL", line)]
    gate_lines = [line for line in lines if re.match(r"^gate \S+ +open [0-9.]+ \(\d+ of \d+ cycles\)", line)]
    registered = re.search(r"^gates: (\d+) registered, (\d+) against their rule", output, re.M)
    counters = re.search(r"^counters: (\d+) reads in 3 rounds, (\d+) wrong", output, re.M)
    workload = re.search(r"^workload: .*", output, re.M)
    problems = []
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines in the output")
    elif not verdicts[0].startswith("ACTIVITY PASS"):
        problems.append(verdicts[0][len("ACTIVITY "):])
    if returncode:
        problems.append(f"simulation exited with status {returncode}")
    if re.search(r"^(BENCH FAIL|%Error|%Fatal)", output, re.M):
        problems.append("the simulation reported an error")
    if not registered or int(registered.group(1)) == 0 or len(gate_lines) != int(registered.group(1)):
        problems.append("the gate report is missing or incomplete")
    if not counters or int(counters.group(1)) != COUNTER_READS:
        problems.append("the counter rounds did not complete")
    return problems, failures, registered, counters, workload


def check(label, folder, sources, seed, report=False):
    os.makedirs(folder, exist_ok=True)
    binary, build_seconds = build(folder, sources)
    returncode, output, run_seconds, log = run(folder, binary, seed)
    problems, failures, registered, counters, workload = judge(returncode, output)
    if report:
        for line in output.splitlines():
            if re.match(r"^(gate |gates: |counters: |MISMATCH )", line) or line in failures:
                print(line)
    else:
        for line in failures:
            print(f"{label}: {' '.join(line.split())}")
    if workload:
        print(f"{label}: {workload.group(0)}")
    timing = f"build {build_seconds:.0f} s, run {run_seconds:.1f} s"
    return problems, failures, output, registered, counters, timing, log


def sources_for(files):
    return [os.path.join(ROOT, PACKAGE)] + files + [os.path.join(ROOT, name) for name in MODELS + BENCH]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "activity"))
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--faults", action="store_true", help="run every planted fault; pass only if each fails")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)

    try:
        files = rtl_files()

        if arguments.faults:
            missed = []
            for fault in sorted(FAULTS):
                folder = os.path.join(work, fault)
                shutil.rmtree(folder, ignore_errors=True)
                try:
                    copies = plant(fault, files, os.path.join(folder, "src"))
                    problems, failures, _, _, _, timing, _ = check(fault, folder, sources_for(copies), arguments.seed)
                except CheckError as error:
                    print(f"fault {fault}: not judged, {error}")
                    missed.append(fault)
                    continue
                expected = FAULTS[fault][2]
                named = [line for line in failures if re.search(expected, line)]
                if problems and named:
                    print(f"fault {fault}: fails as planted ({' '.join(named[0].split())}; {timing})")
                else:
                    reason = "passes" if not problems else "fails elsewhere: " + "; ".join(problems)
                    print(f"fault {fault}: NOT CAUGHT, the check {reason} ({timing})")
                    missed.append(fault)
            if missed:
                print(f"FAIL activity faults: {', '.join(missed)} not caught")
                return 1
            print(f"PASS activity faults: all {len(FAULTS)} planted faults fail the check at the planted place")
            return 0

        if arguments.fault:
            folder = os.path.join(work, arguments.fault)
            shutil.rmtree(folder, ignore_errors=True)
            files = plant(arguments.fault, files, os.path.join(folder, "src"))
            label = f"fault {arguments.fault}"
        else:
            folder = os.path.join(work, "design")
            files = [os.path.join(ROOT, name) for name in files]
            label = "design"
        problems, _, _, registered, counters, timing, log = check(label, folder, sources_for(files), arguments.seed,
                                                                 report=not arguments.fault)
    except CheckError as error:
        print(f"FAIL activity: {error}")
        return 1

    suffix = f" with fault {arguments.fault}" if arguments.fault else ""
    if problems:
        print(f"FAIL activity{suffix}: {'; '.join(problems)} ({timing}, log {log})")
        return 1
    print(f"PASS activity{suffix}: {registered.group(1)} clock gates follow their rules, {counters.group(1)} counter reads"
          f" in three carry rounds are right ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
