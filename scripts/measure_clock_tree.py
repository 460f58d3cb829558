#!/usr/bin/env python3
import argparse
import sys

# insertion delay and skew at the slow corner, in ns
LIMITS = {
    "bdf_group": {"insertion": 2.7, "skew": 0.6},
    "bdf_top": {"insertion": 5.1, "skew": 0.6},
    "flat": {"insertion": 5.1, "skew": 0.8},
}


def read_arrivals(path):
    domains = {}
    faults = []
    with open(path) as arrivals:
        for number, line in enumerate(arrivals, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                faults.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            clock, _, pin, latency = fields
            if clock == "none":
                faults.append(f"{pin} is reached by no clock")
                continue
            try:
                value = float(latency)
            except ValueError:
                faults.append(f"{pin} has no arrival on {clock}")
                continue
            domains.setdefault(clock, []).append((value, pin))
    return domains, faults


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew per clock domain from flop clock pin arrivals.")
    parser.add_argument("--scope", required=True, choices=sorted(LIMITS))
    parser.add_argument("--arrivals", required=True)
    args = parser.parse_args()

    limits = LIMITS[args.scope]
    try:
        domains, faults = read_arrivals(args.arrivals)
    except OSError as error:
        print(f"measure_clock_tree {args.scope}: FAIL, {error}")
        return 1
    if not domains:
        faults.append("no flop clock pin with an arrival")

    print(f"{'clock':10} {'flops':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8}")
    for clock in sorted(domains):
        pins = sorted(domains[clock])
        earliest, latest = pins[0], pins[-1]
        skew = latest[0] - earliest[0]
        print(f"{clock:10} {len(pins):6} {earliest[0]:8.3f} {latest[0]:8.3f} {skew:8.3f}")
        print(f"  earliest {earliest[1]}, latest {latest[1]}")
        print(f"FIGURE {args.scope}_insertion_{clock}_ns {latest[0]:.3f}")
        print(f"FIGURE {args.scope}_skew_{clock}_ns {skew:.3f}")
        if latest[0] > limits["insertion"]:
            faults.append(f"{clock} insertion delay {latest[0]:.3f} ns at {latest[1]}, at most {limits['insertion']} ns")
        if skew > limits["skew"]:
            faults.append(f"{clock} skew {skew:.3f} ns, at most {limits['skew']} ns")

    for fault in faults[:20]:
        print(f"MISS {fault}")
    if len(faults) > 20:
        print(f"MISS and {len(faults) - 20} more")
    print(f"measure_clock_tree {args.scope}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
