#!/usr/bin/env python3
"""Plays the tile schedule with the row sequencer's own rotation picks.

The schedule model orders rotations by pivot age. The sequencer instead keeps
an age matrix of the rows and picks the one row that no other row with a
candidate outranks. This script replays random load timings with that matrix,
optionally altered, and reports every cycle in which the pick differs from
the age order or is not exactly one row.

The holds search loads every subcarrier with one or two chosen beats held
back instead, over a grid of wait times, and also counts the rotation
schedules that it sees, taken from the first rotation on.
"""

import argparse
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import schedule_model as sm  # noqa: E402

ROWS = sm.ROWS

VARIANTS = {
    "none": "the age matrix as built",
    "fixed-order": "rows ranked by number, whatever their age",
    "row2-row3": "row 2 ranks itself against row 3 with row 0's entry",
    "row6-row5": "a vectoring of row 6 leaves its entry against row 5",
    "row4-column1": "row 4 waits on its column 1 rotation of pivot 0",
}


class RowPicks(sm.Schedule):

    def __init__(self, beat_cycles, older, variant):
        super().__init__("rule", 1, beat_cycles)
        self.older = older
        self.variant = variant
        self.fault = None

    def vectored(self, b):
        for a in range(ROWS):
            if a == b:
                continue
            self.older[a][b] = 1
            if not (self.variant == "row6-row5" and b == 6 and a == 5):
                self.older[b][a] = 0

    def outranks(self, a, b):
        if self.variant == "fixed-order":
            return a < b
        if self.variant == "row2-row3" and a == 2 and b == 3:
            return self.older[0][3]
        return self.older[a][b]

    def run(self):
        next_pivot = [0] * ROWS
        cycle = 0
        while len(self.rot) < ROWS * (ROWS + 1) * ROWS // 2:
            for i in range(ROWS):
                j = next_pivot[i]
                if j < ROWS and self.vec_ready(i, j, cycle):
                    self.vec[(i, j)] = cycle
                    next_pivot[i] += 1
                    self.vectored(i)
                    break

            candidates = {}
            for (i, j) in self.vec:
                if next_pivot[i] - 1 != j:
                    continue
                columns = [k for k in range(j + 1, ROWS + 1)
                           if (i, j, k) not in self.rot and self.rot_ready(i, j, k, cycle)]
                if columns:
                    candidates[i] = (j, columns)

            if candidates:
                urgent = [i for i, (j, columns) in candidates.items()
                          if j + 1 < ROWS and j + 1 in columns]
                pool = urgent or list(candidates)
                picks = [a for a in pool
                         if all(b == a or self.outranks(a, b) for b in pool)]
                by_age = min(pool, key=lambda i: self.vec[(i, candidates[i][0])])
                if picks != [by_age]:
                    self.fault = "cycle %d: rows %s picked of %s, by age row %d" % (
                        cycle, picks, sorted(pool), by_age)
                    return self
                if (self.variant == "row4-column1" and 4 in candidates
                        and candidates[4][0] == 0 and 1 in candidates[4][1] and by_age != 4):
                    self.fault = "cycle %d: row 4 waits with column 1 of pivot 0" % cycle
                    return self
                j, columns = candidates[by_age]
                self.rot[(by_age, j, min(columns))] = cycle
            cycle += 1
        return self


def load_timing(rng):
    """Load beat cycles: back to back, short gaps, long gaps or single holds."""
    style = rng.randrange(5)
    holds = {rng.randint(1, 12): rng.randint(0, 300) for _ in range(rng.randint(1, 3))}
    cycles = [0]
    for beat in range(1, sm.LOAD_BEATS):
        if style == 0:
            gap = 1 if rng.random() < 0.1 else 0
        elif style == 1:
            gap = rng.randint(0, 4) if rng.random() < 0.3 else 0
        elif style == 2:
            gap = rng.randint(0, 60) if rng.random() < 0.15 else 0
        elif style == 3:
            gap = rng.randint(0, 200) if rng.random() < 0.1 else 0
        else:
            gap = holds.get(beat, 0)
        cycles.append(cycles[-1] + 1 + gap)
    return cycles


def held_timings(longest):
    """One beat held back for 0 to longest cycles and a few long waits, then
    every pair of row beats held back over a coarse grid."""
    waits = list(range(longest + 1)) + [200, 300, 600]
    for beat in range(1, sm.LOAD_BEATS):
        for wait in waits:
            yield {beat: wait}
    grid = [1, 2, 3, 5, 8, 11, 13, 21, 34, 55]
    for first in range(sm.ROW_BEAT, sm.LOAD_BEATS):
        for second in range(first + 1, sm.LOAD_BEATS):
            for first_wait in grid:
                for second_wait in grid:
                    yield {first: first_wait, second: second_wait}


def held_trial(job):
    holds, variant, subcarriers = job
    cycles = [0]
    for beat in range(1, sm.LOAD_BEATS):
        cycles.append(cycles[-1] + 1 + holds.get(beat, 0))
    older = [[1 if a < b else 0 for b in range(ROWS)] for a in range(ROWS)]
    schedule = None
    for n in range(subcarriers):
        run = RowPicks(cycles, older, variant).run()
        if run.fault:
            return "holds %s, subcarrier %d, load beats %s: %s" % (holds, n, cycles, run.fault), None
        if schedule is None:
            first = min(run.rot.values())
            schedule = tuple(sorted((task, cycle - first) for task, cycle in run.rot.items()))
        older = run.older
    return None, schedule


def trial(job):
    seed, variant, subcarriers = job
    rng = random.Random(seed)
    older = [[1 if a < b else 0 for b in range(ROWS)] for a in range(ROWS)]
    for n in range(subcarriers):
        cycles = load_timing(rng)
        run = RowPicks(cycles, older, variant).run()
        if run.fault:
            return "seed %d, subcarrier %d, load beats %s: %s" % (seed, n, cycles, run.fault)
        older = run.older
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="none")
    parser.add_argument("--seeds", type=int, default=1000,
                        help="random runs, each a sequence of subcarriers")
    parser.add_argument("--subcarriers", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--search", choices=["random", "holds"], default="random",
                        help="random load timings, or chosen beats held back")
    parser.add_argument("--longest", type=int, default=120,
                        help="longest wait of a single held beat, cycle by cycle")
    args = parser.parse_args()

    if args.search == "holds":
        jobs = [(holds, args.variant, args.subcarriers) for holds in held_timings(args.longest)]
        with Pool(args.jobs) as pool:
            results = list(pool.imap_unordered(held_trial, jobs, chunksize=16))
        faults = [fault for fault, _ in results if fault]
        schedules = {schedule for _, schedule in results if schedule}
        for fault in sorted(faults)[:10]:
            print(fault)
        print("%s (%s): %d of %d held-beat load timings of %d subcarriers differ from the age order, "
              "rotation schedules seen from the first rotation on: %d"
              % (args.variant, VARIANTS[args.variant], len(faults), len(jobs), args.subcarriers,
                 len(schedules)))
        return 1 if faults else 0

    jobs = [(seed, args.variant, args.subcarriers) for seed in range(args.seeds)]
    with Pool(args.jobs) as pool:
        faults = [fault for fault in pool.imap_unordered(trial, jobs, chunksize=8) if fault]
    for fault in sorted(faults)[:10]:
        print(fault)
    print("%s (%s): %d of %d runs of %d subcarriers differ from the age order"
          % (args.variant, VARIANTS[args.variant], len(faults), args.seeds, args.subcarriers))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
