#!/usr/bin/env python3
"""Design description of a patched tree, with its paths into the tree"""

import json
import sys


def main():
    tree, output = sys.argv[1], sys.argv[2]
    with open(f"{tree}/design.json") as handle:
        design = json.load(handle)

    # the sources, bench, data, specification and model come from the tree
    def inside(path):
        return f"{tree}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench.get(key, [])]
    # The bench reads its cases from tests/cases/bench unless told otherwise.
    cases = inside("tests/cases/bench")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco1: {output} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
