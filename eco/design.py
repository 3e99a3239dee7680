#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths from the project root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--local", action="store_true",
                    help="keep the paths as they are, for a folder that holds the copy under the project's names")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

def moved(path):
    if args.local:
        return path
    return f"{args.copy.rstrip('/')}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
