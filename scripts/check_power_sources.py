#!/usr/bin/env python3
"""Fails when the bump feed points in the signoff configuration differ from those that the
power grid stage wrote for the current outline."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff configuration with [power] sources")
    parser.add_argument("written", help="power_sources.toml of the pdn stage")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        configured = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(args.written, "rb") as handle:
        written = tomllib.load(handle).get("sources", {})
    faults = []
    for net in sorted(set(configured) | set(written)):
        have = sorted(tuple(point) for point in configured.get(net, []))
        want = sorted(tuple(point) for point in written.get(net, []))
        if have != want:
            faults.append(f"{net}: {len(have)} points configured, {len(want)} written, {len(set(have) ^ set(want))} differ")
    if not written:
        faults.append("no feed points written")
    print(f"power sources: {', '.join(f'{net} {len(points)}' for net, points in sorted(written.items()))} feed points written")
    for fault in faults:
        print(f"power sources: {fault}")
    print("CHECK FAIL power_sources" if faults else "CHECK PASS power_sources")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
