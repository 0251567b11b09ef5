#!/usr/bin/env python3
"""Write a broken copy of a bump plan for the IR check's self-test: each rail keeps its first bump.

usage: break_copy_bumps.py BUMPS.toml OUT.toml
"""
import sys
import tomllib

FEED_POINTS_PER_BUMP = 3


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
    lines = ["# Broken copy for a self-test: one bump a rail.", "[power]"]
    for net, points in sources.items():
        kept = points[:FEED_POINTS_PER_BUMP]
        lines.append(f"sources.{net} = [" + ", ".join(f'["{l}", {x}, {y}]' for l, x, y in kept) + "]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
