#!/usr/bin/env python3
"""Throughput figures of the reference model"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mxu_model as model

SEEDS = 40
POSITIONS = 256


def main():
    print("K=%d, %d seeds a figure" % (POSITIONS, SEEDS))
    print("%-8s %-7s %-10s %-11s %-12s %-12s" % ("columns", "dense", "dense, W=1", "sparse, W=1",
                                                "sparse mean", "sparse worst"))
    worst_all = 0
    for columns in (3, 4, 5):
        dense = model.random_tile(random.Random(columns), POSITIONS, columns, 1.0, 1.0).cycles
        dense_off = model.random_tile(random.Random(columns), POSITIONS, columns, 1.0, 1.0, False).cycles
        sparse_off = model.random_tile(random.Random(columns), POSITIONS, columns, 0.5, 0.5, False).cycles
        counts = []
        for seed in range(SEEDS):
            tile = model.random_tile(random.Random(1000 * columns + seed), POSITIONS, columns, 0.5, 0.5)
            counts.append(tile.cycles)
        worst_all = max(worst_all, max(counts))
        print("%-8d %-7d %-10d %-11d %-12.1f %-12d" % (columns, dense, dense_off, sparse_off,
                                                      sum(counts) / len(counts), max(counts)))
        if dense != POSITIONS or dense_off != POSITIONS or sparse_off != POSITIONS:
            print("dense or window-off count differs from K")
            return 1
    if worst_all > 160:
        print("worst sparse count %d is above the bound of 160" % worst_all)
        return 1
    print("dense counts equal K, sparse worst %d within the bound of 160" % worst_all)
    return 0


if __name__ == "__main__":
    sys.exit(main())
