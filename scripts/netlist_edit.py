#!/usr/bin/env python3
"""Applies a bad-input edit to copies of the final netlists, naming cells by chain and position.

Edit lines:
  open CHAIN POSITION                    the cell's SI is left open
  share CHAIN POSITION CHAIN POSITION    the second cell's SI takes the first cell's SI net
  swap CHAIN POSITION CHAIN POSITION     the two cells exchange their SI nets
  swap-ports LEVEL PORT PORT             two output ports of a level exchange their drivers
"""

import argparse
import json
import re
import sys


def locate(text, name):
    escaped = re.escape("\\" + name) + r"\s+\(" if not re.fullmatch(r"[A-Za-z_]\w*", name) else \
        r"(?<![\w\\])" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(escaped, text))
    if len(matches) != 1:
        sys.exit(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return start, end


def get_pin(text, name, pin):
    start, end = locate(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = locate(text, name)
    statement = re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda match: match.group(1) + net + match.group(2),
                       text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--top", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--lane", nargs=2, required=True, metavar=("IN", "OUT"))
    args = parser.parse_args()

    with open(args.description) as handle:
        chains = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    texts = {}
    for level, (source, _) in (("sfc_top", args.top), ("sfc_lane", args.lane)):
        with open(source) as handle:
            texts[level] = handle.read()

    def cell(chain, position):
        name = chains[int(chain)]["cells"][int(position)][1]
        if name.startswith("u_lane"):
            return "sfc_lane", name.split(".", 1)[1]
        return "sfc_top", name

    with open(args.edit) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for words in lines:
        if words[0] == "open":
            level, name = cell(*words[1:3])
            texts[level] = set_pin(texts[level], name, "SI", "")
        elif words[0] in ("share", "swap"):
            first_level, first = cell(*words[1:3])
            second_level, second = cell(*words[3:5])
            if first_level != second_level:
                sys.exit("both cells of an edit must be in one level")
            text = texts[first_level]
            first_net = get_pin(text, first, "SI")
            second_net = get_pin(text, second, "SI")
            text = set_pin(text, second, "SI", first_net)
            if words[0] == "swap":
                text = set_pin(text, first, "SI", second_net)
            texts[first_level] = text
        elif words[0] == "swap-ports":
            level, first, second = words[1:4]
            marker = "\0swapped\0"
            text = texts[level].replace(f"({first})", marker)
            text = text.replace(f"({second})", f"({first})").replace(marker, f"({second})")
            texts[level] = text
        else:
            sys.exit(f"unknown edit {words[0]}")
        print("edited: " + " ".join(words))

    for level, (_, target) in (("sfc_top", args.top), ("sfc_lane", args.lane)):
        with open(target, "w") as handle:
            handle.write(texts[level])


if __name__ == "__main__":
    main()
