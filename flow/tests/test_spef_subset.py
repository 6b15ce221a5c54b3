#!/usr/bin/env python3
"""Self-test of flow/scripts/spef_subset.py on small SPEF files written here.

Checks that listed nets are left out, that --estimates puts their estimated sections in their place
scaled to the routed file's units, and that each bad input named in the script's description stops
it with a non-zero exit. Prints one line and exits non-zero on the first miss.
"""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spef_subset.py")

ROUTED = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_keep
*2 n_drop
*3 u1
*4 u2

*D_NET *1 0.002
*CONN
*I *3:Y O *D BUFx2
*I *4:A I *D BUFx2
*CAP
1 *1:1 0.002
*RES
1 *3:Y *1:1 10
2 *1:1 *4:A 20
*END

*D_NET *2 0.003
*CONN
*I *4:Y O *D BUFx2
*CAP
1 *2:1 0.003
*RES
1 *4:Y *2:1 30
*END
"""

ESTIMATES = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM

*D_NET n_keep 1.5
*CONN
*I u1:Y O *D BUFx2
*CAP
1 n_keep:0 1.5
*RES
1 n_keep:0 u1:Y 0.01
*END

*D_NET n_drop 4
*CONN
*I u2:Y O *D BUFx2
*I u\\$3:A I *D BUFx2
*CAP
1 n_drop:0 4
*RES
1 n_drop:0 u2:Y 0.05
2 n_drop:0 u\\$3:A 0.02
*END

*D_NET n\\$new 2
*CONN
*I u\\$3:Y O *D BUFx2
*CAP
1 n\\$new:0 2
*RES
1 n\\$new:0 u\\$3:Y 0.1
*END
"""

failures = []


def run(folder, routed, drop, estimates=None):
    paths = {}
    for name, text in (("routed.spef", routed), ("drop.txt", drop), ("est.spef", estimates)):
        if text is not None:
            paths[name] = os.path.join(folder, name)
            with open(paths[name], "w") as f:
                f.write(text)
    out = os.path.join(folder, "out.spef")
    command = [sys.executable, SCRIPT, "--spef", paths["routed.spef"], "--drop", paths["drop.txt"], "--out", out]
    if estimates is not None:
        command += ["--estimates", paths["est.spef"]]
    result = subprocess.run(command, capture_output=True, text=True)
    text = open(out).read() if result.returncode == 0 else ""
    return result.returncode, text


def expect(condition, what):
    if not condition:
        failures.append(what)


with tempfile.TemporaryDirectory() as folder:
    code, text = run(folder, ROUTED, "n_drop\n")
    expect(code == 0 and "*D_NET *1 " in text and "*D_NET *2 " not in text, "subset leaves out the listed net")

    code, text = run(folder, ROUTED, "n_drop\nn$new\n", ESTIMATES)
    expect(code == 0, "merge runs")
    expect("*D_NET *1 0.002" in text, "merge keeps the routed section of an unlisted net")
    expect("*D_NET n_keep" not in text, "merge takes no estimate for an unlisted net")
    expect("*D_NET *2 " not in text, "merge leaves out the routed section of a listed net")
    expect("*D_NET n_drop 0.004\n" in text, "merge scales the total from fF to pF")
    expect("1 n_drop:0 0.004\n" in text, "merge scales a capacitance from fF to pF")
    expect("1 n_drop:0 u2:Y 50\n" in text, "merge scales a resistance from kohm to ohm")
    expect("*D_NET n\\$new 0.002\n" in text, "merge adds a new net by its escaped name")

    bad_cases = [
        ("routed section without *END", ROUTED.rsplit("*END", 1)[0], "n_drop\n", None),
        ("routed file without a name map", ROUTED.replace("*NAME_MAP", "*NAMEMAP"), "n_drop\n", None),
        ("routed file without a section", ROUTED.split("*D_NET")[0], "n_drop\n", None),
        ("listed net missing from the estimates", ROUTED, "n_drop\nn_gone\n", ESTIMATES),
        ("unknown unit in the estimates", ROUTED, "n_drop\n", ESTIMATES.replace("1 KOHM", "1 GOHM")),
        ("unparsed resistance line", ROUTED, "n_drop\n", ESTIMATES.replace("2 n_drop:0 u\\$3:A 0.02", "2 n_drop:0 0.02")),
        ("estimate section without *END", ROUTED, "n_drop\n", ESTIMATES.rsplit("*END", 1)[0]),
    ]
    for what, routed, drop, estimates in bad_cases:
        code, _ = run(folder, routed, drop, estimates)
        expect(code != 0, f"fails on a {what}")

if failures:
    print("spef_subset self-test FAIL: " + "; ".join(failures))
    sys.exit(1)
print("spef_subset self-test PASS: 8 merge checks, 7 bad inputs refused")
