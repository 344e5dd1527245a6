#!/usr/bin/env python3
"""Write the top's bump feed points as one file per supply net, a point a line (layer, x, y in um)."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_toml")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    try:
        with open(args.power_toml, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"IR FAIL: no feed points in {args.power_toml}: {error}")

    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            sys.exit(f"IR FAIL: no {net} feed points in {args.power_toml}")
        with open(f"{args.out_dir}/feed_{net}.txt", "w") as stream:
            for point in points:
                try:
                    layer, x, y = point
                    line = f"{layer} {float(x):.3f} {float(y):.3f}"
                except (TypeError, ValueError):
                    sys.exit(f"IR FAIL: unparsed {net} feed point {point} in {args.power_toml}")
                if not isinstance(layer, str):
                    sys.exit(f"IR FAIL: unparsed {net} feed point {point} in {args.power_toml}")
                stream.write(line + "\n")
        print(f"{net}: {len(points)} feed points")


if __name__ == "__main__":
    main()
