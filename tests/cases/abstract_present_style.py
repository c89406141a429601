#!/usr/bin/env python3
import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(
        description="Turns an abstract back into the style of write_abstract_lef alone: no antenna areas, "
                    "and every obstructed layer covered over the whole outline.")
    parser.add_argument("lef")
    parser.add_argument("out")
    return parser.parse_args()


def main():
    args = arguments()
    with open(args.lef) as source:
        text = source.read()

    stripped = [line for line in text.split("\n") if not re.match(r"\s+ANTENNA", line)]
    if len(stripped) == len(text.split("\n")):
        sys.exit(f"{args.lef} carries no antenna areas to take out")
    text = "\n".join(stripped)

    # only the top's obstructions were rewritten
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if size is None or section is None:
        sys.exit(f"{args.lef} has no SIZE or OBS")
    if "LAYER OVERLAP" not in section.group(1):
        with open(args.out, "w") as target:
            target.write(text)
        return
    layers = [layer for layer in re.findall(r"LAYER (\S+) ;", section.group(1)) if layer != "OVERLAP"]
    whole = [f"    LAYER {layer} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;" for layer in layers]
    text = text[:section.start()] + "\n  OBS\n" + "\n".join(whole) + "\n  END\n" + text[section.end():]

    with open(args.out, "w") as target:
        target.write(text)


main()
