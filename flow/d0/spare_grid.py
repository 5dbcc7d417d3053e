# ============================================================================
# spare_grid.py
# Spare module points covering the row sites
# ============================================================================
"""Reads row samples and the samples that may hold a module (x y in um, one
a line) and writes module points.

Grid points on the pitch that fall on an allowed sample are kept. While a
sample is out of reach of every point, the allowed sample within reach of it
that covers the most uncovered samples becomes a point.
"""

import argparse
import math
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("samples")
    parser.add_argument("candidates")
    parser.add_argument("points")
    parser.add_argument("--area", type=float, nargs=4, required=True)
    parser.add_argument("--pitch", type=float, nargs=2, required=True)
    parser.add_argument("--reach", type=float, required=True)
    args = parser.parse_args()

    samples = numpy.loadtxt(args.samples, ndmin=2)
    allowed = numpy.loadtxt(args.candidates, ndmin=2)
    if len(samples) == 0 or len(allowed) == 0:
        sys.exit("spare grid: no samples")
    x0, y0, x1, y1 = args.area
    pitch_x, pitch_y = args.pitch
    columns = max(1, round((x1 - x0) / pitch_x))
    rows = max(1, round((y1 - y0) / pitch_y))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / rows

    # Grid points that stand on an allowed sample, within a third of a pitch
    points = []
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * step_x
            y = y0 + (row + 0.5) * step_y
            distance = numpy.hypot(allowed[:, 0] - x, allowed[:, 1] - y)
            nearest = int(numpy.argmin(distance))
            if distance[nearest] <= min(step_x, step_y) / 3:
                points.append(allowed[nearest])
    grid_count = len(points)

    def uncovered():
        if not points:
            return numpy.ones(len(samples), dtype=bool)
        held = numpy.array(points)
        distance = numpy.hypot(samples[:, None, 0] - held[None, :, 0],
                               samples[:, None, 1] - held[None, :, 1]).min(axis=1)
        return distance > args.reach

    # Fill points where the grid leaves samples out of reach
    open_samples = uncovered()
    while open_samples.any():
        first = samples[numpy.argmax(open_samples)]
        near = numpy.hypot(allowed[:, 0] - first[0], allowed[:, 1] - first[1]) <= args.reach
        candidates = allowed[near][::4]
        if len(candidates) == 0:
            sys.exit(f"spare grid: no allowed sample within reach of {first[0]:.1f} {first[1]:.1f} um")
        targets = samples[open_samples]
        covered = (numpy.hypot(candidates[:, None, 0] - targets[None, :, 0],
                               candidates[:, None, 1] - targets[None, :, 1]) <= args.reach).sum(axis=1)
        points.append(candidates[int(numpy.argmax(covered))])
        open_samples = uncovered()

    held = numpy.array(points)
    worst = numpy.hypot(samples[:, None, 0] - held[None, :, 0],
                        samples[:, None, 1] - held[None, :, 1]).min(axis=1).max()
    with open(args.points, "w") as out:
        for x, y in points:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare grid: {grid_count} grid points, {len(points) - grid_count} filled, "
          f"farthest sample {worst:.1f} um")
    if worst > args.reach or math.isnan(worst):
        sys.exit("spare grid: a sample is out of reach")


if __name__ == "__main__":
    main()
