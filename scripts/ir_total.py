#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_total.py         Chip IR drop, top plus worst partition
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(?P<rail>\S+)$")
SHARE = re.compile(r"^\s*(?P<value>[-+0-9.eE]+)\s*%")
PLACE = re.compile(r"\bat (?P<instance>\S+) \(")


class Missing(Exception):
    pass


def rail_drops(path, places=None):
    """Drop of each rail in percent of the supply, or one figure for all under '*'.

    Where the worst point of a rail is named, it goes into places.
    """
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path}: the run has no ir check")

    drops = {}
    for item in check.get("items", []):
        found = DROP_ITEM.match(item.get("name", ""))
        if not found:
            continue
        share = SHARE.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not share:
            raise Missing(f"{path}: {item['name']} has no figure ({item.get('status')}: {item.get('text', '')})")
        drops[found["rail"]] = float(share["value"])
        place = PLACE.search(item.get("text", ""))
        if places is not None and place:
            places[found["rail"]] = place["instance"]

    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value", report.get("figures", {}).get("ir_drop_pct"))
    if figure is not None and not isinstance(figure, (int, float)):
        raise Missing(f"{path}: ir_drop_pct is {figure!r}, not a number")
    if not drops and figure is None:
        problems = [f"{item.get('name')}: {item.get('text', '')}" for item in check.get("items", []) if item.get("status") != "pass"]
        raise Missing(f"{path}: no ir_drop_pct ({'; '.join(problems) or 'no items'})")

    # The run gives the figure only once every rail is measured, and
    # then as the worst rail, so it must agree with the items.
    if drops and figure is None:
        raise Missing(f"{path}: ir_drop_pct is missing, so not every rail was measured")
    if drops and figure is not None and abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        raise Missing(f"{path}: ir_drop_pct {figure} differs from the worst rail {max(drops.values())}")
    return drops or {"*": float(figure)}


def own_drops(path):
    """Drop of each rail from the project's own check of the top, and the partitions it spreads."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")

    if report.get("check") != "ir-top":
        raise Missing(f"{path}: not a result of ir-top")
    if report.get("trial") != [] or report.get("partition_scale") != 1:
        raise Missing(f"{path}: a trial run, with {', '.join(report.get('trial') or ['no settings listed'])} set")
    partitions = report.get("partitions")
    if not isinstance(partitions, list) or not partitions:
        raise Missing(f"{path}: no partitions listed")

    drops = {}
    for rail, figures in (report.get("rails") or {}).items():
        value = figures.get("drop_pct") if isinstance(figures, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"{path}: {rail} has no drop_pct")
        drops[rail] = float(value)
    if not drops:
        raise Missing(f"{path}: no rail")
    return drops, set(partitions)


def drop_on(drops, rail):
    return drops.get(rail, drops.get("*"))


def refuse(problems):
    for text in problems:
        print(f"ir-total: missing figure: {text}", file=sys.stderr)
    print("ir-total: FAIL, figures missing")
    return 2


def main():
    parser = argparse.ArgumentParser(description="Adds the top's IR drop to the worst partition's, rail by rail.")
    parser.add_argument("top", help="the top's report.json")
    parser.add_argument("partitions", nargs="+", help="each partition's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the sum in percent of the supply")
    parser.add_argument("--top-own", metavar="FILE",
                        help="result of ir-top, which stands in for the top's figure of a rail whose worst point "
                             "sign-off puts in a hardened partition")
    args = parser.parse_args()
    paths = [args.top] + args.partitions

    drops, places, problems = {}, {}, []
    for path in paths:
        try:
            drops[path] = rail_drops(path, places if path == args.top else None)
        except Missing as error:
            problems.append(str(error))
    own, partitions = {}, set()
    if args.top_own:
        try:
            own, partitions = own_drops(args.top_own)
        except Missing as error:
            problems.append(str(error))
    if problems:
        return refuse(problems)

    # Sign-off draws a partition's whole current at one node of the
    # top's grid, so a worst point inside a partition is that model's.
    top_drops = dict(drops[args.top])
    top_source = {rail: "sign-off" for rail in top_drops}
    for rail, instance in places.items():
        if instance not in partitions:
            continue
        if rail not in own:
            problems.append(f"{args.top_own}: no drop on {rail}, whose sign-off figure is at {instance}")
            continue
        top_drops[rail] = own[rail]
        top_source[rail] = f"own ({instance} in sign-off)"
    if problems:
        return refuse(problems)

    rails = sorted({rail for found in drops.values() for rail in found if rail != "*"}) or ["*"]
    for path in paths:
        if absent := [rail for rail in rails if drop_on(drops[path], rail) is None]:
            problems.append(f"{path}: no drop on {', '.join(absent)}")
    if problems:
        return refuse(problems)

    # Drop of each level
    listed = paths + ([args.top_own] if own else [])
    width = max(len(path) for path in listed)
    print(f"{'report':<{width}}  " + "  ".join(f"{rail:>7}" for rail in rails))
    for path in paths:
        print(f"{path:<{width}}  " + "  ".join(f"{drop_on(drops[path], rail):7.3f}" for rail in rails))
    if own:
        print(f"{args.top_own:<{width}}  " + "  ".join(
            f"{own[rail]:7.3f}" if rail in own else f"{'-':>7}" for rail in rails))

    # Sum per rail
    print()
    print(f"{'rail':<6} {'top %':>7} {'partition %':>12} {'total %':>8} {'limit %':>8}  worst partition, top figure")
    totals = []
    for rail in rails:
        top = drop_on(top_drops, rail)
        worst = max(args.partitions, key=lambda path: drop_on(drops[path], rail))
        totals.append(top + drop_on(drops[worst], rail))
        print(f"{'all' if rail == '*' else rail:<6} {top:7.3f} {drop_on(drops[worst], rail):12.3f} "
              f"{totals[-1]:8.3f} {args.limit:8.3f}  {worst}, {top_source.get(rail, 'sign-off')}")

    failed = max(totals) > args.limit
    print(f"ir-total: {'FAIL' if failed else 'PASS'} worst rail {max(totals):.3f}% against {args.limit:.3f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
