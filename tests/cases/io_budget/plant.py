#!/usr/bin/env python3
"""Write a case of the I/O budget check: the excerpt with the edits of one recipe applied."""

import argparse
import copy
import json
import os
import sys


def step(node, key):
    if isinstance(key, dict):
        for item in node:
            if item.get(key["where"]) == key["is"]:
                return item
        raise KeyError(f"no element with {key['where']} = {key['is']}")
    return node[key]


def apply(files, edit):
    node = files[edit["file"]]
    *path, last = edit["path"]
    for key in path:
        node = step(node, key)
    if "set" in edit:
        node[last] = copy.deepcopy(edit["set"])
    elif "append" in edit:
        step(node, last).append(copy.deepcopy(edit["append"]))
    elif edit.get("delete") and isinstance(last, dict):
        node.remove(step(node, last))
    elif edit.get("delete"):
        del node[last]
    else:
        raise ValueError(f"edit without set, append or delete: {edit}")


def recipe_edits(directory, name):
    with open(os.path.join(directory, f"{name}.json")) as handle:
        recipe = json.load(handle)
    edits = recipe_edits(directory, recipe["base"]) if recipe.get("base") else []
    return edits + recipe.get("edits", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("recipe", help="tests/cases/io_budget/NAME.json")
    parser.add_argument("output", help="directory for report.json and routed.json")
    args = parser.parse_args()

    directory = os.path.dirname(os.path.abspath(args.recipe))
    files = {}
    for kind in ("report", "routed"):
        with open(os.path.join(directory, "excerpt", f"{kind}.json")) as handle:
            files[kind] = json.load(handle)
    name = os.path.basename(args.recipe)[:-len(".json")]
    try:
        for edit in recipe_edits(directory, name):
            apply(files, edit)
    except (KeyError, IndexError, ValueError) as error:
        print(f"error: {args.recipe} does not apply: {error}", file=sys.stderr)
        sys.exit(1)
    os.makedirs(args.output, exist_ok=True)
    for kind, content in files.items():
        with open(os.path.join(args.output, f"{kind}.json"), "w") as handle:
            json.dump(content, handle)


if __name__ == "__main__":
    main()
