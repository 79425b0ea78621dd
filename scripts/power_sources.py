#!/usr/bin/env python3
"""Prints the feed points of a sign-off configuration's [power] table as
lines "NET x y" (um), for scripts/ir_spread.tcl. Fails on a configuration
without them."""
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py CONFIGURATION.toml")
    try:
        config = tomllib.load(open(sys.argv[1], "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL  cannot read {sys.argv[1]}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"FAIL  {sys.argv[1]} has no power.sources")
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                sys.exit(f"FAIL  {net}: a feed point not on M9: {point}")
            print(f"{net} {point[1]} {point[2]}")


if __name__ == "__main__":
    main()
