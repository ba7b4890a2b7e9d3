#!/usr/bin/env python3
"""Applies a bad-input edit to copies of the chain and TAP description.

Edit lines:
  reverse CHAIN            the chain's cells are listed in the opposite order, positions kept
  code INSTRUCTION BITS    the instruction is given another code
  flag FLAG INSTANCE       the fail flag is given to another macro instance
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--chains", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--tap", nargs=2, required=True, metavar=("IN", "OUT"))
    args = parser.parse_args()
    with open(args.chains[0]) as handle:
        chains = json.load(handle)
    with open(args.tap[0]) as handle:
        tap = json.load(handle)

    with open(args.edit) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "reverse":
                chain = chains["chains"][int(words[1])]
                names = [cell[1] for cell in chain["cells"]][::-1]
                for cell, name in zip(chain["cells"], names):
                    cell[1] = name
            elif words[0] == "code":
                entry = next((entry for entry in tap["instructions"] if entry["name"] == words[1]), None)
                if entry is None:
                    sys.exit(f"no instruction {words[1]}")
                entry["code"] = words[2]
            elif words[0] == "flag":
                flag = next((flag for flag in tap["bist"]["fail_flags"] if flag["flag"] == int(words[1])), None)
                if flag is None:
                    sys.exit(f"no fail flag {words[1]}")
                flag["instance"] = words[2]
            else:
                sys.exit(f"unknown edit '{line.strip()}'")

    with open(args.chains[1], "w") as handle:
        json.dump(chains, handle)
    with open(args.tap[1], "w") as handle:
        json.dump(tap, handle)


if __name__ == "__main__":
    main()
