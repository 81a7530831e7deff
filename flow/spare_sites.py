#!/usr/bin/env python3
"""Sites for the groups of spare cells: a greedy cover of the placed cells.

Reads the centres of the placed standard cells (x y in um, one a line), and
writes sites (x y in um, one a line) such that every cell lies within the
radius of a site. The cells are counted in square buckets of the grid, and a
site stands at the centre of a bucket that holds cells, so that every group
lands in the standard-cell area and outside the macros' halos. Each round
takes the bucket whose circle holds the most cells not yet covered (ties go
to the lower, then the left bucket), so the same placement gives the same
sites.
"""

import argparse
import heapq
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--radius", type=float, required=True, help="um, from a bucket's centre")
    parser.add_argument("--grid", type=float, default=10.0, help="bucket size, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grid = args.grid
    weight = {}
    with open(args.cells) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare_sites: {args.cells}:{number}: expected 'x y'")
            key = (math.floor(float(fields[0]) / grid), math.floor(float(fields[1]) / grid))
            weight[key] = weight.get(key, 0) + 1
    if not weight:
        sys.exit(f"spare_sites: {args.cells} holds no cell")

    # a bucket counts as covered when all of it lies within the radius
    reach = args.radius - grid * math.sqrt(2) / 2
    if reach <= 0:
        sys.exit("spare_sites: the radius must exceed half a bucket's diagonal")
    span = int(math.ceil(reach / grid))
    buckets = sorted(weight)
    near = {}
    for bx, by in buckets:
        inside = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                other = (bx + dx, by + dy)
                if other in weight and math.hypot(dx * grid, dy * grid) <= reach:
                    inside.append(other)
        near[(bx, by)] = inside

    # lazy greedy: a candidate's stored gain can only fall as buckets are covered
    covered = set()
    heap = [(-sum(weight[b] for b in near[c]), c[1], c[0]) for c in buckets]
    heapq.heapify(heap)
    sites = []
    while len(covered) < len(buckets):
        gain, by, bx = heapq.heappop(heap)
        candidate = (bx, by)
        fresh = sum(weight[b] for b in near[candidate] if b not in covered)
        if fresh == 0:
            continue
        if -gain != fresh:
            heapq.heappush(heap, (-fresh, by, bx))
            continue
        sites.append(candidate)
        covered.update(near[candidate])

    with open(args.out, "w") as handle:
        for bx, by in sites:
            handle.write(f"{(bx + 0.5) * grid:.3f} {(by + 0.5) * grid:.3f}\n")
    print(f"spare_sites: {sum(weight.values())} cells, {len(sites)} sites within {args.radius} um")


if __name__ == "__main__":
    main()
