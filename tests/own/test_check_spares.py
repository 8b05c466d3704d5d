#!/usr/bin/env python3
"""The stages' spare cell check passes on a placed database and stops on each planted fault."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Tcl run on the database before the check, and what the check must then say
CASES = [
    ("database as built", "", None),
    ("spare gate removed", "set gate [$block findInst spare_0_nand2_0]\n$gate setDoNotTouch 0\n"
                           "foreach iterm [$gate getITerms] {\n"
                           "    if {[$iterm getNet] ne \"NULL\"} { [$iterm getNet] setDoNotTouch 0 }\n"
                           "}\nodb::dbInst_destroy $gate", r"spare_0_nand2_0 removed"),
    ("spare flop moved", "set flop [$block findInst spare_0_sdfrbpq_0]\n$flop setPlacementStatus PLACED\n"
                         "lassign [$flop getLocation] x y\n$flop setLocation [expr {$x + 480}] $y\n"
                         "$flop setPlacementStatus FIRM",
     r"spare_0_sdfrbpq_0 moved"),
    ("spare flop unfixed", "[$block findInst spare_3_sdfrbpq_1] setPlacementStatus PLACED", r"spare_3_sdfrbpq_1 moved"),
    ("spare buffer resized", "[$block findInst spare_0_buf_0] setDoNotTouch 0\n"
                             "[$block findInst spare_0_buf_0] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]\n"
                             "[$block findInst spare_0_buf_0] setDoNotTouch 1",
     r"spare_0_buf_0 is sg13g2_buf_1"),
    ("dont_touch taken off", "[$block findInst spare_1_xor2_0] setDoNotTouch 0", r"spare_1_xor2_0 not dont_touch"),
    ("spare input untied", "[$block findInst spare_2_mux2_0] setDoNotTouch 0\n"
                           "[[[$block findInst spare_2_mux2_0] findITerm S] getNet] setDoNotTouch 0\n"
                           "[[$block findInst spare_2_mux2_0] findITerm S] disconnect\n"
                           "[$block findInst spare_2_mux2_0] setDoNotTouch 1",
     r"spare_2_mux2_0/S open"),
]

SCRIPT = """source flow/common.tcl
read_db {database}
set block [ord::get_db_block]
{fault}
check_spares
puts "CHECK PASSED"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout tool command")
    parser.add_argument("--database", required=True, help="database of a stage after the floorplan")
    parser.add_argument("--floorplan", required=True, help="floorplan database, beside which the spare record lies")
    args = parser.parse_args()
    database = Path(args.database).resolve()
    record = Path(args.floorplan).resolve().parent / "spares.txt"
    build = record.parent.parent
    if not database.is_file() or not record.is_file():
        print(f"spare check tests: FAIL, no {database} or no {record}")
        return 1

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, fault, says in CASES:
            script = Path(folder) / "case.tcl"
            script.write_text(SCRIPT.format(database=database, fault=fault))
            result = subprocess.run(shlex.split(args.layout) + [str(script)], capture_output=True, text=True,
                                    cwd=ROOT, env=dict(os.environ, FLOW_BUILD=str(build)), timeout=600)
            output = result.stdout + result.stderr
            if says is None:
                caught = result.returncode == 0 and "CHECK PASSED" in output
            else:
                caught = result.returncode != 0 and "CHECK PASSED" not in output and re.search(says, output)
            failed += not caught
            print(f"{'PASS' if caught else 'FAIL'} {name}: exit {result.returncode}")
            if not caught:
                print(output[-1500:])
    print("spare check tests: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
