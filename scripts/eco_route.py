#!/usr/bin/env python3
"""Routes a metal-only ECO: edits the start DEF's connections as the mapping says, routes the changed
nets with every other net held as fixed special wiring, releases the held nets next to any violation
that the router could not clear and routes again, then splices the changed nets' wiring back into the
edited DEF. Every step's files stay in the build folder."""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = open(log).read().splitlines()[-15:]
        sys.exit(f"eco_route: {command} failed (see {log}):\n" + "\n".join(tail))


def violations(report):
    if not os.path.exists(report):
        sys.exit(f"eco_route: no violation report {report}")
    return len(re.findall(r"^violation type:", open(report).read(), re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--route-script", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--reroute", help="held nets to route again at the changed nets' spacing, one a line "
                        "with its reason ('#' starts a comment)")
    parser.add_argument("--early-iterations", type=int, default=20,
                        help="router iterations of every round but the last")
    args = parser.parse_args()

    folder = args.build
    tool = f"python3 {HERE}/eco_def.py"
    edited = os.path.join(folder, "edited.def")
    changed = os.path.join(folder, "changed_nets.txt")
    run(f"{tool} edit --start {args.start} --mapping {args.mapping} --out {edited} --changed {changed}",
        os.path.join(folder, "edit.log"))
    shutil.copy(changed, os.path.join(folder, "changed_by_logic.txt"))
    victims = []
    if args.reroute:
        victims = [line.split()[0] for line in open(args.reroute) if line.split() and not line.startswith("#")]
        listed = open(changed).read().split()
        def_nets = set(re.findall(r"^\s*- (\S+)", open(edited).read().split("\nNETS ", 1)[1], re.M))
        for name in victims:
            if name not in def_nets:
                sys.exit(f"eco_route: {args.reroute} names {name}, which is no net of the edited DEF")
            if name in listed:
                sys.exit(f"eco_route: {args.reroute} names {name}, which the logic changes already")
        with open(changed, "a") as handle:
            handle.writelines(f"{name}\n" for name in victims)
        # their old wiring goes, or the router may give it back as it was
        sys.path.insert(0, HERE)
        import eco_def
        text = open(edited).read()
        head, header, entries, tail = eco_def.sections(text)
        cleared = []
        for entry in entries:
            name = eco_def.net_name(entry)
            if name in victims:
                entry = "\n" + eco_def.write_entry(name, eco_def.terminals(entry), eco_def.use_of(entry))
            cleared.append(entry)
        with open(edited, "w") as handle:
            handle.write(head + header + "".join(cleared) + "\n" + tail)
        print(f"eco_route: {len(victims)} held nets routed again ({', '.join(victims)})")

    scratch = os.path.join(folder, "scratch.def")
    report = os.path.join(folder, "route_drc.rpt")
    round_number, last = 0, False
    while True:
        round_number += 1
        last = last or round_number == args.rounds
        run(f"{tool} hold --edited {edited} --changed {changed} --lef {args.tech_lef} --out {scratch}",
            os.path.join(folder, f"hold_{round_number}.log"))
        if os.path.exists(report):
            os.remove(report)
        iterations = 64 if last else args.early_iterations
        run(f"ECO_ROUTE_ITERATIONS={iterations} {args.layout} {args.route_script}",
            os.path.join(folder, f"route_{round_number}.log"))
        count = violations(report)
        print(f"eco_route: round {round_number} ({iterations} router iterations), "
              f"{len(open(changed).read().split())} nets routed, {count} violations left")
        shutil.copy(report, os.path.join(folder, f"route_drc_{round_number}.rpt"))
        if count == 0:
            break
        if last:
            sys.exit(f"eco_route: {count} violations after round {round_number} ({report})")
        released = changed + ".next"
        run(f"{tool} release --scratch {scratch} --report {report} --changed {changed} --out {released}",
            os.path.join(folder, f"release_{round_number}.log"))
        if open(released).read() == open(changed).read():
            # nothing held touches what is left: free the held wiring on every layer within 2 um, which
            # can bar the way to a pin from above
            run(f"{tool} release --scratch {scratch} --report {report} --changed {changed} --out {released} "
                f"--reach 2.0 --any-layer", os.path.join(folder, f"release_{round_number}_wide.log"))
        if open(released).read() == open(changed).read():
            # nothing held lies next to what is left: the last round gets the router's whole effort
            last = True
        os.replace(released, changed)

    run(f"{tool} splice --edited {edited} --routed {os.path.join(folder, 'routed_scratch.def')} "
        f"--changed {changed} --out {os.path.join(folder, 'spliced.def')}", os.path.join(folder, "splice.log"))
    logic = set(open(os.path.join(folder, "changed_by_logic.txt")).read().split())
    final = set(open(changed).read().split())
    print(f"eco_route: {len(final)} nets rerouted, {len(logic)} changed by the logic, {len(victims)} routed "
          f"again for noise and {len(final - logic) - len(victims)} released next to violations")


if __name__ == "__main__":
    main()
