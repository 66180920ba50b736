#!/usr/bin/env python3
"""Rewrites an abstract's obstructions as one rectangle over the whole outline on each
layer from Metal1 to TopMetal1, so that the chip routes nothing across the block."""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = match.groups()
    if size is None:
        print(f"obstruct_outline: {path} has no SIZE")
        return 1

    # The macro's own OBS block, between its OBS and END lines, is replaced
    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        print(f"obstruct_outline: {path} has {len(starts)} OBS blocks, expected 1")
        return 1
    start = starts[0]
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    end = next(i for i in range(start + 1, len(lines)) if lines[i] == indent + "END")

    block = [indent + "OBS"]
    for layer in LAYERS:
        block.append(f"{indent}  LAYER {layer} ;")
        block.append(f"{indent}    RECT 0 0 {size[0]} {size[1]} ;")
    block.append(indent + "END")
    lines[start:end + 1] = block

    with open(path, "w") as lef:
        lef.write("\n".join(lines))
    print(f"obstruct_outline: {path}: {', '.join(LAYERS)} obstructed over 0 0 {size[0]} {size[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
