#!/usr/bin/env python3
"""Design description of the patched sources"""

import argparse
import json
import sys

SOURCE_FOLDERS = ("rtl", "tb")


def moved(value, folder):
    if isinstance(value, dict):
        return {key: moved(item, folder) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, folder) for item in value]
    if isinstance(value, str) and value.split("/", 1)[0] in SOURCE_FOLDERS and "/" in value:
        return f"{folder}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the released design description")
    parser.add_argument("--folder", required=True, help="the folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    patched = moved(design, args.folder.rstrip("/"))

    # Stop where a path lies outside the copied folders, which no patch reaches
    paths = [path for path in patched.get("files", []) if not path.startswith(args.folder)]
    if paths:
        print(f"source_design: FAIL {', '.join(paths)} not under {args.folder}", flush=True)
        return 1
    with open(args.out, "w") as stream:
        json.dump(patched, stream, indent=2)
        stream.write("\n")
    print(f"source_design: {args.out} from {args.design}, sources under {args.folder}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
