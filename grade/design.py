#!/usr/bin/env python3
"""Design description of one level of the 1.0 GHz grade, with its paths into the grade's tree.

Usage: design.py TREE LEVEL_DESCRIPTION OUTPUT PERIOD_NS SDC

LEVEL_DESCRIPTION is the level's description in the tree (design.json for the engine,
designs/ekf_tile.json for the tile). The sources, bench, case data, specification and model are
taken from the tree, the clock gets the grade's period and the flow the grade's constraints.
"""

import json
import sys


def main():
    tree, description, output, period, sdc = sys.argv[1:6]
    with open(f"{tree}/{description}") as handle:
        design = json.load(handle)

    def inside(path):
        return f"{tree}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench.get(key, [])]

    # The engine's bench reads its cases from tests/cases/bench unless told otherwise; the tile's
    # runs name theirs, relative to the project's root, in each run's plusargs.
    if design["top"] == "ekf_engine":
        cases = inside("tests/cases/bench")
        bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    else:
        bench["plusargs"] = [plusargs.replace("+cases=tests/", f"+cases={tree}/tests/")
                             for plusargs in bench["plusargs"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])

    for clock in design["clocks"]:
        clock["period_ns"] = float(period)
        clock["target_ns"] = float(period)
    design["flow"]["sdc"] = [sdc]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade: {output} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs"
          f" at {float(period):.3f} ns")


if __name__ == "__main__":
    main()
