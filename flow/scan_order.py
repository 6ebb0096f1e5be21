#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_order.py
# Scan register order by placement
# ----------------------------------------------------------------------------

import sys

NEIGHBOURS = 10
BUCKET = 40.0
BRANCH_PENALTY = 100.0


def distance(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


# ============================================================================
# Nearest points
# ============================================================================

class Buckets:
    def __init__(self, points, members=None):
        self.points = points
        self.cells = {}
        for index in range(len(points)) if members is None else members:
            x, y = points[index]
            self.cells.setdefault((int(x // BUCKET), int(y // BUCKET)), []).append(index)

    # The k points nearest to (x, y), out of those in alive when it is given.
    # Ring r of buckets holds every point within r buckets, so the search
    # stops once the k-th point found lies inside the rings searched.
    def nearest(self, x, y, count, alive=None):
        cx, cy = int(x // BUCKET), int(y // BUCKET)
        found = []
        radius = 0
        while True:
            for gx in range(cx - radius, cx + radius + 1):
                for gy in range(cy - radius, cy + radius + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != radius:
                        continue
                    for index in self.cells.get((gx, gy), ()):
                        if alive is None or index in alive:
                            found.append((distance(self.points[index], (x, y)), index))
            found.sort()
            done = len(found) >= count and found[count - 1][0] <= radius * BUCKET
            if done or radius * BUCKET > 1e5:
                return [index for _, index in found[:count]]
            radius += 1


# ============================================================================
# Walk over all registers
# ============================================================================

# Each step goes to the nearest register left, where a register of another
# clock branch counts BRANCH_PENALTY further away than it lies. A change of
# branch needs a lockup latch, so the walk changes branch only where that
# saves more than the penalty.
def nearest_path(points, branches, start):
    everyone = Buckets(points)
    members = {}
    for index, branch in enumerate(branches):
        members.setdefault(branch, []).append(index)
    own = {branch: Buckets(points, indices) for branch, indices in members.items()}
    left = {branch: len(indices) for branch, indices in members.items()}
    alive = set(range(len(points)))
    alive.discard(start)
    left[branches[start]] -= 1
    path = [start]
    while alive:
        here = path[-1]
        x, y = points[here]
        step = everyone.nearest(x, y, 1, alive)[0]
        if branches[step] != branches[here] and left[branches[here]]:
            same = own[branches[here]].nearest(x, y, 1, alive)[0]
            if distance(points[same], (x, y)) <= distance(points[step], (x, y)) + BRANCH_PENALTY:
                step = same
        alive.discard(step)
        left[branches[step]] -= 1
        path.append(step)
    return path


# 2-opt on an open path, with the first point held in place, under the same
# measure as the walk. A move joins a point to one of its nearest neighbours,
# through its successor edge or its predecessor edge, and reverses the
# section between.
def two_opt(points, branches, path):
    count = len(path)
    if count < 4:
        return path
    buckets = Buckets(points)
    near = [buckets.nearest(x, y, min(NEIGHBOURS + 1, count))[1:] for x, y in points]
    where = [0] * count
    for position, index in enumerate(path):
        where[index] = position

    def gap(u, v):
        penalty = BRANCH_PENALTY if branches[u] != branches[v] else 0.0
        return distance(points[u], points[v]) + penalty

    def reverse(low, high):
        path[low:high + 1] = path[low:high + 1][::-1]
        for position in range(low, high + 1):
            where[path[position]] = position

    improved = True
    while improved:
        improved = False
        for i in range(count):
            a = path[i]
            for c in near[a]:
                j = where[c]
                joined = gap(a, c)
                moved = False

                # Edges a-b and c-e become a-c and b-e
                if i + 1 < count and j != i + 1 and joined < gap(a, path[i + 1]):
                    b = path[i + 1]
                    e = path[j + 1] if j + 1 < count else None
                    if j > i:
                        change = joined - gap(a, b) + (gap(b, e) - gap(c, e) if e is not None else 0)
                        if change < -1e-9:
                            reverse(i + 1, j)
                            moved = True
                    elif e is not None:
                        change = joined + gap(b, e) - gap(a, b) - gap(c, e)
                        if change < -1e-9:
                            reverse(j + 1, i)
                            moved = True

                # Edges z-a and y-c become a-c and z-y
                if not moved and i >= 1 and j >= 1 and j != i - 1 and joined < gap(path[i - 1], a):
                    z = path[i - 1]
                    y = path[j - 1]
                    change = joined + gap(z, y) - gap(z, a) - gap(y, c)
                    if change < -1e-9:
                        if j > i:
                            reverse(i, j - 1)
                        else:
                            reverse(j, i - 1)
                        moved = True

                if moved:
                    improved = True
                    break
    return path


# ============================================================================
# Order
# ============================================================================

# The walk starts at the southernmost register, next to the scan ports.
def order(registers):
    names = [name for name, _, _, _ in registers]
    branches = [branch for _, branch, _, _ in registers]
    points = [(x, y) for _, _, x, y in registers]
    start = min(range(len(registers)), key=lambda index: (points[index][1], points[index][0], names[index]))
    path = two_opt(points, branches, nearest_path(points, branches, start))
    return [names[index] for index in path]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_order.py REGISTERS ORDER")
    registers = []
    for line in open(sys.argv[1]):
        name, branch, x, y = line.split()
        registers.append((name, branch, float(x), float(y)))
    names = order(registers)
    with open(sys.argv[2], "w") as output:
        output.write("\n".join(names) + "\n")
    points = {name: (x, y) for name, _, x, y in registers}
    branch_of = {name: branch for name, branch, _, _ in registers}
    length = sum(distance(points[names[k]], points[names[k + 1]]) for k in range(len(names) - 1))
    changes = sum(branch_of[names[k]] != branch_of[names[k + 1]] for k in range(len(names) - 1))
    print("scan_order: %d registers, %.0f um between neighbours, %.1f um mean, %d branch changes" %
          (len(names), length, length / max(1, len(names) - 1), changes))


if __name__ == "__main__":
    main()
