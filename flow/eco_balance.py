#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_balance.py
# Domain balance stages from extracted clock arrivals
# ----------------------------------------------------------------------------

import itertools
import sys

WINDOW_LIMIT = 80.0
INSERTION_LIMIT = {"clk_core": 350.0, "clk_half": 420.0, "clk_quarter": 420.0}
DOMAINS = ("clk_core", "clk_half", "clk_quarter")
CORNERS = ("WC", "BC")
MOST_ADDED = 4


def read_domains(paths):
    domains = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0] != "domain":
                    continue
                if len(words) != 8:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                clock, corner = words[1], words[2]
                mean, early, late, stage = map(float, words[3:7])
                domains[clock, corner] = {"early": early, "late": late, "stage": stage,
                                          "stages": int(words[7])}
    missing = [key for key in itertools.product(DOMAINS, CORNERS) if key not in domains]
    if missing:
        sys.exit(f"no domain line for {missing}")
    return domains


def stage_delay(domains, clock, corner):
    if domains[clock, corner]["stages"]:
        return domains[clock, corner]["stage"]
    others = [domains[name, corner]["stage"] for name in DOMAINS if domains[name, corner]["stages"]]
    if not others:
        sys.exit(f"no balance stage measured at {corner}")
    return sum(others) / len(others)


def figures(domains, plan):
    result = {}
    for corner in CORNERS:
        early = min(domains[clock, corner]["early"] + plan[clock] * stage_delay(domains, clock, corner)
                    for clock in DOMAINS)
        lates = {clock: domains[clock, corner]["late"] + plan[clock] * stage_delay(domains, clock, corner)
                 for clock in DOMAINS}
        result[corner] = (max(lates.values()) - early, lates)
    return result


# Limits first, then the fewest stages changed, then the narrowest window,
# then clk_core's insertion, which is over its limit in every structure tried.
def cost(domains, plan):
    result = figures(domains, plan)
    excess = 0.0
    for corner in CORNERS:
        window, lates = result[corner]
        excess += max(0.0, window - WINDOW_LIMIT)
        for clock in ("clk_half", "clk_quarter"):
            excess += max(0.0, lates[clock] - INSERTION_LIMIT[clock])
    widest = max(result[corner][0] for corner in CORNERS)
    changed = sum(abs(count) for count in plan.values())
    return (round(excess, 1), changed, round(widest, 1), round(result["WC"][1]["clk_core"], 1))


def describe(domains, plan):
    result = figures(domains, plan)
    parts = []
    for corner, name in zip(CORNERS, ("SS", "FF")):
        window, lates = result[corner]
        parts.append(f"{name} window {window:.1f} ps, latest " +
                     ", ".join(f"{clock} {lates[clock]:.1f}" for clock in DOMAINS))
    return "; ".join(parts)


def main():
    domains = read_domains(sys.argv[1:])
    routed = {clock: 0 for clock in DOMAINS}
    choices = [range(-domains[clock, "WC"]["stages"], MOST_ADDED + 1) for clock in DOMAINS]
    best = routed
    for counts in itertools.product(*choices):
        plan = dict(zip(DOMAINS, counts))
        if cost(domains, plan) < cost(domains, best):
            best = plan
    print(f"# routed: {describe(domains, routed)}", file=sys.stderr)
    if cost(domains, best)[0] > cost(domains, routed)[0] - 1.0:
        print("# balance kept: no plan does better", file=sys.stderr)
        return
    print(f"# planned: {describe(domains, best)}", file=sys.stderr)
    for clock in DOMAINS:
        if best[clock]:
            print(f"balance {clock} {best[clock]}")


if __name__ == "__main__":
    main()
