#!/usr/bin/env python3
"""The crosstalk noise check passes a quiet pair of nets and fails on each planted fault."""
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "crosstalk_noise.py")


def spef(victim_driver="sg13g2_inv_1", segments=10, wire_ohms=20.0, ground_ff=1.0, coupling_ff=0.05,
         receiver="sg13g2_inv_1", broken=False):
    """A victim net and an aggressor net side by side over some segments, each segment with its wire
    resistance, its ground capacitance and its coupling to the aggressor."""
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "pair"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, load in (("victim", ("u_victim_driver", victim_driver), ("u_victim_load", receiver)),
                              ("aggressor", ("u_aggressor_driver", "sg13g2_buf_16"), ("u_aggressor_load", "sg13g2_inv_1"))):
        other = "aggressor" if net == "victim" else "victim"
        output = "X" if driver[1].startswith("sg13g2_buf") else "Y"
        lines += [f"*D_NET {net} {segments * (ground_ff + coupling_ff):.4f}", "*CONN",
                  f"*I {driver[0]}:{output} O *D {driver[1]}", f"*I {load[0]}:A I *D {load[1]}", "*CAP"]
        count = 0
        for segment in range(1, segments + 1):
            count += 1
            lines.append(f"{count} {net}:{segment} {ground_ff}")
            count += 1
            lines.append(f"{count} {net}:{segment} {other}:{segment} {coupling_ff}")
        if broken:
            lines.append(f"{count + 1} {net}:1")
        lines.append("*RES")
        nodes = [f"{driver[0]}:{output}"] + [f"{net}:{segment}" for segment in range(1, segments + 1)] + [f"{load[0]}:A"]
        for number, (first, second) in enumerate(zip(nodes, nodes[1:]), start=1):
            lines.append(f"{number} {first} {second} {wire_ohms}")
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


CASES = [
    ("quiet pair, 0.5 fF coupling against 10 fF to ground", spef(), 0),
    ("long parallel pair, 60 fF coupling against 10 fF to ground", spef(coupling_ff=6.0), 1),
    ("weak driver, 100 kohm of wire to the receiver with 30 fF coupling",
     spef(wire_ohms=10000.0, coupling_ff=3.0, ground_ff=2.0), 1),
    ("capacitance line without its value", spef(broken=True), 1),
    ("receiver with no kit netlist", spef(receiver="sg13g2_made_up_1"), 1),
    ("no SPEF file", None, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="folder kept for the runs; a temporary one otherwise")
    arguments = parser.parse_args()
    failed = 0
    with tempfile.TemporaryDirectory() as temporary:
        folder = arguments.out or temporary
        for number, (name, text, expected) in enumerate(CASES):
            case = os.path.join(folder, f"case{number}")
            os.makedirs(case, exist_ok=True)
            path = os.path.join(case, "slow.spef")
            if os.path.exists(path):
                os.remove(path)
            if text is not None:
                with open(path, "w") as handle:
                    handle.write(text)
            result = subprocess.run([sys.executable, CHECK, "--spef", f"slow={path}", "--corners", "slow",
                                     "--refine", "2", "--threads", "4", "--build", os.path.join(case, "build"),
                                     "--out", os.path.join(case, "out")], capture_output=True, text=True)
            lines = result.stdout.splitlines()
            summary = [line for line in lines if line.startswith("crosstalk noise:")]
            code = 0 if result.returncode == 0 else 1
            verdict = "PASS" if code == expected and len(summary) == 1 and lines[-1] == summary[0] else "FAIL"
            # a planted fault must fail on the victim itself, not on some error of the run
            if expected and ("parallel" in name or "weak" in name):
                verdict = verdict if summary and "over the threshold" in summary[0] and "victim" in summary[0] \
                    else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {name}: exit {result.returncode}, {summary[0] if summary else 'no summary line'}")
            if verdict == "FAIL":
                print(result.stdout[-2000:] + result.stderr[-2000:])
    print("crosstalk noise check tests: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
