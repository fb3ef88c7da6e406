#!/usr/bin/env python3
"""Edges of the testbench's two clocks on its 1 ps grid, for a speed grade.

The testbench runs core_clk with a half period of period_ns / 2, starts
ring_clk after 1.37 * period_ns, and runs it with a half period of
ring_period_ns / 2, where ring_period_ns is 4.008 ns at every core period
unless +ring_period_ns gives another. The simulator rounds each delay to
the 1 ps grid, half away from zero. A ring edge that meets a core edge leaves the order of
the two to the simulator, which the bench was written to avoid.

This check holds for the grade's stated periods:
  - that no ring edge ever meets a core edge, which is so when the ring's
    offset from the core edges never reaches zero modulo the core half
    period (a congruence, so no run length bounds it);
  - that the bench runs each clock no faster than the constraints state it;
  - that the bench's clocks are within 1% of the stated periods.
With --search it lists the longest core periods up to a bound, in steps of
0.1 ps, for which the first two hold.
"""

import argparse
import math
import sys


def on_grid(value_ps):
    """A delay in ps as the simulator rounds it, half away from zero."""
    return math.floor(value_ps + 0.5)


# the bench's ring period in ps when no +ring_period_ns is given
BENCH_RING_PS = 4008


def edges(core_ps, bench_ring_ps=BENCH_RING_PS):
    """Core half period, ring half period and ring start, in whole ps."""
    return on_grid(core_ps / 2.0), on_grid(bench_ring_ps / 2.0), on_grid(1.37 * core_ps)


def first_meeting(core_ps, bench_ring_ps=BENCH_RING_PS):
    """Time in ps of the first ring edge on a core edge, or None."""
    half, ring_half, start = edges(core_ps, bench_ring_ps)
    step = ring_half % half
    common = math.gcd(step, half)
    if (start % half) % common:
        return None
    for count in range(half // common + 1):
        if (start + count * ring_half) % half == 0:
            return start + count * ring_half
    raise RuntimeError("no meeting found where the congruence has one")


def judge(core_ps, ring_ps, bench_ring_ps=BENCH_RING_PS):
    half, ring_half, start = edges(core_ps, bench_ring_ps)
    failures = []
    meeting = first_meeting(core_ps, bench_ring_ps)
    if meeting is not None:
        failures.append(f"a ring edge meets a core edge at {meeting / 1000.0:.3f} ns")
    if 2 * half < core_ps:
        failures.append(f"the bench runs core_clk at {2 * half} ps, faster than the stated {core_ps} ps")
    if 2 * ring_half < ring_ps:
        failures.append(f"the bench runs ring_clk at {2 * ring_half} ps, faster than the stated {ring_ps} ps")
    for name, bench, stated in (("core_clk", 2 * half, core_ps), ("ring_clk", 2 * ring_half, ring_ps)):
        if abs(bench - stated) > 0.01 * stated:
            failures.append(f"the bench runs {name} at {bench} ps, more than 1% from the stated {stated} ps")
    return half, ring_half, start, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--core-ps", type=float, help="stated core_clk period in ps")
    parser.add_argument("--ring-ps", type=float, help="stated ring_clk period in ps")
    parser.add_argument("--bench-ring-ps", type=float, default=BENCH_RING_PS,
                        help="the bench's ring_clk period in ps (+ring_period_ns; default %(default)s)")
    parser.add_argument("--search", type=float, metavar="PS",
                        help="list the longest good core periods up to PS, with ring_clk stated as --ring-ps")
    args = parser.parse_args()

    if args.search:
        if args.ring_ps is None:
            parser.error("give --ring-ps with --search")
        ring_ps = args.ring_ps
        found = 0
        tenths = int(round(args.search * 10))
        while found < 5 and tenths > 0:
            core_ps = tenths / 10.0
            if not judge(core_ps, ring_ps, args.bench_ring_ps)[3]:
                print(f"bench edges: core_clk {core_ps} ps with ring_clk {ring_ps} ps keeps the edges apart")
                found += 1
            tenths -= 1
        return 0

    if args.core_ps is None or args.ring_ps is None:
        parser.error("give --core-ps and --ring-ps, or --search")
    half, ring_half, start, failures = judge(args.core_ps, args.ring_ps, args.bench_ring_ps)
    print(f"bench edges: core half period {half} ps, ring half period {ring_half} ps, ring start {start} ps")
    for failure in failures:
        print(f"bench edges: FAIL {failure}")
    if failures:
        return 1
    print(f"bench edges: PASS core_clk {args.core_ps} ps and ring_clk {args.ring_ps} ps; no ring edge meets a core edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
