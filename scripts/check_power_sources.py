#!/usr/bin/env python3
"""Fails when the bump feed points in the signoff configuration differ from those that the
power grid stage wrote for the current outline; with --def, also when a feed point does not lie
on a routed shape of its layer and net in that layout's SPECIALNETS (a stale feed-point file)."""

import argparse
import sys
import tomllib

from layout_model import Layout, Library, print_result, result, unparsed_faults


def run(config, written_file, layout=None):
    faults = []
    try:
        with open(config, "rb") as handle:
            configured = tomllib.load(handle).get("power", {}).get("sources", {})
        with open(written_file, "rb") as handle:
            written = tomllib.load(handle).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        return result("power_sources", [f"can't read the feed points: {error}"], {})
    for net in sorted(set(configured) | set(written)):
        have = sorted(tuple(point) for point in configured.get(net, []))
        want = sorted(tuple(point) for point in written.get(net, []))
        if have != want:
            faults.append(f"{net}: {len(have)} points configured, {len(want)} written, {len(set(have) ^ set(want))} differ")
    if not written:
        faults.append("no feed points written")
    figures = {f"{net}_points": len(points) for net, points in sorted(written.items())}
    notes = [f"{', '.join(f'{net} {len(points)}' for net, points in sorted(written.items()))} feed points written"]
    if layout is not None:
        layers = {point[0] for points in configured.values() for point in points}
        straps = {}
        for layer, x0, y0, x1, y1, net, special, kind in layout.shapes(sections=("SPECIALNETS",)):
            if layer in layers:
                straps.setdefault((net, layer), []).append((x0, y0, x1, y1))
        off = 0
        for net, points in sorted(configured.items()):
            for layer, x, y in points:
                boxes = straps.get((net, layer), [])
                if not any(b[0] - 1e-6 <= x <= b[2] + 1e-6 and b[1] - 1e-6 <= y <= b[3] + 1e-6 for b in boxes):
                    off += 1
                    if off <= 10:
                        faults.append(f"{net} feed point {layer} ({x}, {y}) lies on no {layer} shape of {net} in {layout.path}")
        if off > 10:
            faults.append(f"{off - 10} more feed points off their straps")
        faults += unparsed_faults(layout)
        figures.update(points_off_strap=off, strap_shapes=sum(len(boxes) for boxes in straps.values()))
        notes.append(f"{sum(len(p) for p in configured.values())} configured points checked against "
                     f"{sum(len(boxes) for boxes in straps.values())} strap shapes of {layout.path}, {off} off their straps")
    return result("power_sources", faults, figures, notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff configuration with [power] sources")
    parser.add_argument("written", help="power_sources.toml of the pdn stage")
    parser.add_argument("--def", dest="def_file", help="routed layout whose straps the points must lie on")
    args = parser.parse_args()
    layout = Layout(args.def_file, Library()) if args.def_file else None
    return print_result(run(args.config, args.written, layout))


if __name__ == "__main__":
    sys.exit(main())
