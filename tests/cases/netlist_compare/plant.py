#!/usr/bin/env python3
"""Write the cases of scripts/netlist_compare.py: base.json with one edit each.

source_lines moves the source-line attributes only, which the comparison must
pass; the others change the logic, which it must refuse.
"""

import copy
import json
import os
import sys

TOP = ("modules", "driffield_mux")

# case: (path below the top module, new value, or None to delete)
EDITS = {
    "source_lines": [(("cells", "lut", "attributes", "src"), "rtl/example.sv:14.3"),
                     (("netnames", "d_n", "attributes", "src"), "rtl/example.sv:13.9")],
    "lut_init": [(("cells", "lut", "parameters", "INIT"), "1010101010101010")],
    "connection": [(("cells", "stage", "connections", "DI"), [3])],
    "reset_value": [(("cells", "stage", "parameters", "REGSET"), "RESET")],
    "missing_cell": [(("cells", "stage"), None)],
}


def main():
    base_path, directory = sys.argv[1], sys.argv[2]
    with open(base_path) as handle:
        base = json.load(handle)
    os.makedirs(directory, exist_ok=True)
    for case, edits in EDITS.items():
        netlist = copy.deepcopy(base)
        for path, value in edits:
            node = netlist
            for key in TOP + path[:-1]:
                node = node[key]
            if value is None:
                del node[path[-1]]
            else:
                node[path[-1]] = value
        with open(os.path.join(directory, f"{case}.json"), "w") as handle:
            json.dump(netlist, handle, indent=1, sort_keys=True)
            handle.write("\n")


if __name__ == "__main__":
    main()
