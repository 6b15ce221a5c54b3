#!/usr/bin/env python3
"""Run the project's CI steps and print one summary line.

The steps run in two lanes side by side: A0's flow through global placement and its early sign-off
run (about 21 minutes), and every other step in order (about 13 minutes). The lanes share no build
folder and no sign-off output folder. Each lane runs all of its steps, even after one fails.
"""
import subprocess
import sys
import threading
import time

THREADS = "8"

OTHER_STEPS = [
    ("model self-check", ["python3", "model/test_model.py"]),
    ("SPEF merge of the routed ECOs", ["python3", "flow/tests/test_spef_subset.py"]),
    ("cases regenerated", ["bash", "-c",
        "rm -rf build/ci/cases && python3 model/gen_cases.py --output build/ci/cases > /dev/null"
        " && diff -r -q build/ci/cases tests/cases"]),
    ("sign-off lock, design, bench, coverage, mutants", ["signoff", "run", "signoff/taipan_tex.toml",
        "--only", "lock,design,bench,coverage,mutants", "-j", THREADS, "--out", "build/ci/signoff"]),
    ("clock gating and counter carries", ["make", "activity-sim"]),
    ("planted faults fail the activity check", ["make", "activity-faults"]),
    ("grade: sign-off lock, design and bench at 833 ps", ["signoff", "run", "signoff/taipan_tex_1200.toml",
        "--only", "lock,design,bench", "-j", THREADS, "--out", "build/ci/signoff_1200"]),
    ("grade: synthesis at 833 ps", ["make", "grade-synth"]),
    ("grade: sign-off early on the synthesized netlist", ["signoff", "run", "signoff/taipan_tex_1200.toml",
        "--early", "build/g1200/synth.v", "-j", THREADS, "--out", "build/ci/early_1200"]),
    ("documents", ["make", "docs"]),
]

FLOW_STEPS = [
    ("flow through global placement", ["make", "ci-flow", f"THREADS={THREADS}"]),
    ("sign-off early on the placed design", ["signoff", "run", "signoff/taipan_tex.toml",
        "--early", "build/flow/global_place.odb", "-j", THREADS, "--out", "build/ci/early"]),
]

# A step passes on exit code 0; signoff also prints its verdict, which must not be FAIL or ERROR.
results = []
print_lock = threading.Lock()


def run_lane(steps):
    for name, command in steps:
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            output, code = result.stdout, result.returncode
        except OSError as error:
            output, code = str(error), 1
        verdict_bad = command[0] == "signoff" and not any(
            line.startswith(("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")) for line in output.splitlines())
        ok = code == 0 and not verdict_bad
        with print_lock:
            print(f"{'PASS' if ok else 'FAIL'}  {name}  ({time.monotonic() - start:.0f} s)", flush=True)
            if not ok:
                print("\n".join(output.splitlines()[-40:]), flush=True)
            results.append(ok)


lanes = [threading.Thread(target=run_lane, args=(steps,)) for steps in (FLOW_STEPS, OTHER_STEPS)]
for lane in lanes:
    lane.start()
for lane in lanes:
    lane.join()

passed = sum(results)
failed = len(results) - passed
expected = len(FLOW_STEPS) + len(OTHER_STEPS)
if len(results) != expected:
    print(f"{expected - len(results)} steps gave no result", flush=True)
    failed += expected - len(results)
print(f"{passed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
