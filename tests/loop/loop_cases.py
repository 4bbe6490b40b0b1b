#!/usr/bin/env python3
"""Cases, expected reads and expected results for the decision-loop testbench.

The search is computed here straight from the Refinement rules, with the pass order of
search_ctrl (candidates, unit passes, first subblock passes, then the second ones in
subblock order), so that the bench can check every read and every result.
"""

import math
import os
import random
import sys

POINTS = ((0, 0), (-1, 0), (1, 0), (0, -1), (0, 1))
SUBBLOCKS = ((0, 0), (8, 0), (0, 8), (8, 8))


def wrap(value):
    return value & 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# textures

def smooth(rng, waves=4, amplitude=110.0, periods=(20.0, 44.0), grain=0.0, level=512.0):
    window = [[level] * 96 for _ in range(96)]
    for _ in range(waves):
        angle = rng.uniform(0, math.pi)
        length = rng.uniform(*periods)
        phase = rng.uniform(0, 2 * math.pi)
        cos_a = math.cos(angle) * 2 * math.pi / length
        sin_a = math.sin(angle) * 2 * math.pi / length
        for y in range(96):
            row = window[y]
            for x in range(96):
                row[x] += amplitude * math.sin(x * cos_a + y * sin_a + phase)
    return [[min(1023, max(0, int(round(v + (rng.gauss(0, grain) if grain else 0))))) for v in row]
            for row in window]


def constant(value):
    return [[value] * 96 for _ in range(96)]


def stripes(rng):
    column = [rng.randrange(1024) for _ in range(96)]
    return [list(column) for _ in range(96)]


def noise(rng):
    return [[rng.randrange(1024) for _ in range(96)] for _ in range(96)]


# the search, as the specification gives it

class Candidate:
    def __init__(self, windows, mv0, mv1, x0, y0, x1, y1):
        self.windows = windows
        self.mv0 = mv0
        self.mv1 = mv1
        self.pos = ((x0, y0), (x1, y1))
        self.phase = ((mv0[0] & 15, mv0[1] & 15), (mv1[0] & 15, mv1[1] & 15))
        self.cache = ({}, {})

    def sample(self, w, x, y):
        cache = self.cache[w]
        if (x, y) not in cache:
            window = self.windows[w]
            fx, fy = self.phase[w]

            def horizontal(r):
                return (window[r][x] * (16 - fx) + window[r][x + 1] * fx + 8) >> 4

            cache[(x, y)] = (horizontal(y) * (16 - fy) + horizontal(y + 1) * fy + 8) >> 4
        return cache[(x, y)]

    def cost(self, size, bx, by, dx, dy):
        (x0, y0), (x1, y1) = self.pos
        total = 0
        for j in range(size):
            for i in range(size):
                a = self.sample(0, x0 + bx + i + dx, y0 + by + j + dy)
                b = self.sample(1, x1 + bx + i - dx, y1 + by + j - dy)
                total += abs(a - b)
        return total

    def run(self, size, bx, by, centre):
        costs = [self.cost(size, bx, by, centre[0] + px, centre[1] + py) for px, py in POINTS]
        best = min(range(5), key=lambda p: (costs[p], p))
        return costs, best, (centre[0] + POINTS[best][0], centre[1] + POINTS[best][1])

    def place(self, size, bx, by, centre):
        (x0, y0), (x1, y1) = self.pos
        dx, dy = centre
        return (int(size == 8), y0 + by + dy - 1, x0 + bx + dx - 1, y1 + by - dy - 1, x1 + bx - dx - 1)


def offset(minus, plus, centre):
    curve = minus + plus - 2 * centre
    if curve <= 0:
        return 0
    magnitude = 8 * abs(minus - plus) // curve
    return -magnitude if minus < plus else magnitude


def search(job, windows):
    """Passes in issue order and the four results of one job."""
    if job["empty"]:
        return [], [], None
    cu, ux, uy = job["cu"], job["unit_x"], job["unit_y"]
    if job["unrefined"]:
        mv0, mv1 = job["cands"][0][0], job["cands"][0][1]
        results = [(mv0[0], mv0[1], mv1[0], mv1[1], 0, 0, 0, 0, 2 * ux + (k & 1), 2 * uy + (k >> 1), cu, 1)
                   for k in range(4)]
        return [], results, None
    passes = []
    ranking = []
    cands = {}
    for k in range(6):
        if not job["usable"] >> k & 1:
            continue
        mv0, mv1, x0, y0, x1, y1 = job["cands"][k]
        cand = Candidate(windows, mv0, mv1, x0, y0, x1, y1)
        cands[k] = cand
        costs, best, point = cand.run(16, 0, 0, (0, 0))
        passes.append(("cand", k) + cand.place(16, 0, 0, (0, 0)))
        ranking.append((costs[0], k, best, point, costs))
    centre_cost, index, best, point, costs = min(ranking)
    winner = cands[index]
    info = {"winner": index, "winner_best": best, "ranking": ranking, "unit_passes": 0}
    if best == 0:
        displacement = (0, 0)
    else:
        centre = point
        for count in range(3):
            passes.append(("unit", 0) + winner.place(16, 0, 0, centre))
            costs, best, centre = winner.run(16, 0, 0, centre)
            info["unit_passes"] += 1
            if best == 0:
                break
        displacement = centre
    state = []
    for k, (bx, by) in enumerate(SUBBLOCKS):
        passes.append(("sub", k) + winner.place(8, bx, by, displacement))
        costs, best, point = winner.run(8, bx, by, displacement)
        state.append([costs, best, point])
    for k, (bx, by) in enumerate(SUBBLOCKS):
        if state[k][1] != 0:
            passes.append(("sub", k) + winner.place(8, bx, by, state[k][2]))
            state[k] = list(winner.run(8, bx, by, state[k][2]))
    results = []
    mv0, mv1 = winner.mv0, winner.mv1
    for k, (costs, best, point) in enumerate(state):
        if best == 0:
            ox = offset(costs[1], costs[2], costs[0])
            oy = offset(costs[3], costs[4], costs[0])
        else:
            ox = oy = 0
        results.append((mv0[0], mv0[1], mv1[0], mv1[1], point[0], point[1], ox, oy,
                        2 * ux + (k & 1), 2 * uy + (k >> 1), cu, 0))
    return passes, results, info


# jobs as cand_unit issues them

def make_job(cu, unit_x, unit_y, vectors, scale, last=False, pair_ok=True, rng=None):
    cands = []
    usable = 0
    for k in range(6):
        if k < len(vectors):
            mv0 = vectors[k]
        else:
            mv0 = (rng.randrange(-300, 300), rng.randrange(-300, 300)) if rng else (0, 0)
        mv1 = tuple(signed16((v * scale + 128) >> 8) for v in mv0)
        pos0 = [16 + 16 * unit_x + (mv0[0] >> 4), 16 + 16 * unit_y + (mv0[1] >> 4)]
        pos1 = [16 + 16 * unit_x + (mv1[0] >> 4), 16 + 16 * unit_y + (mv1[1] >> 4)]
        ok = k < len(vectors) and pair_ok and all(6 <= p <= 73 for p in pos0 + pos1)
        usable |= int(ok) << k
        cands.append((mv0, mv1, pos0[0] & 127, pos0[1] & 127, pos1[0] & 127, pos1[1] & 127))
    return {"empty": 0, "last": int(last), "unrefined": int(usable == 0), "cu": cu, "unit_x": unit_x,
            "unit_y": unit_y, "usable": usable, "cands": cands}


def empty_job():
    cands = [((0, 0), (0, 0), 0, 0, 0, 0)] * 6
    return {"empty": 1, "last": 1, "unrefined": 0, "cu": 0, "unit_x": 0, "unit_y": 0, "usable": 0,
            "cands": cands}


# cases

def label(prev, this):
    if prev[0] != this[0]:
        return "job"
    a, b = prev[1], this[1]
    if a[0] == "cand" and b[0] == "cand":
        return "cand>cand"
    if a[0] == "cand":
        return "cand>" + b[0]
    if a[0] == "unit":
        return "unit>" + b[0]
    return "sub>own" if a[1] == b[1] else "sub>sub"


def bank_words(windows):
    words = []
    for bank in range(12):
        window = windows[bank // 6]
        for address in range(256):
            index = 6 * address + bank % 6
            row, word = divmod(index, 16)
            value = 0
            for k in range(6):
                value |= window[row][6 * word + k] << (10 * k)
            words.append(value)
    return words


class Writer:
    def __init__(self, folder):
        self.folder = folder
        self.lines = []
        self.count = 0

    def case(self, name, windows, jobs, mode, note=None):
        memfile = os.path.join(self.folder, "%s.mem" % name)
        with open(memfile, "w") as handle:
            handle.write("".join("%016x\n" % w for w in bank_words(windows)))
        sequence = []
        results = []
        infos = []
        for index, job in enumerate(jobs):
            passes, beats, info = search(job, windows)
            sequence += [(index, p) for p in passes]
            results += beats
            infos.append(info)
        ctus = sum(1 for job in jobs if job["last"] or job["empty"])
        self.lines.append("case %s %s %d %d %d %d %d" % (name, memfile, len(jobs), len(sequence),
                                                         len(results), ctus, mode))
        for job in jobs:
            fields = [job[k] for k in ("empty", "last", "unrefined", "cu", "unit_x", "unit_y", "usable")]
            for mv0, mv1, x0, y0, x1, y1 in job["cands"]:
                fields += [wrap(mv0[0]), wrap(mv0[1]), wrap(mv1[0]), wrap(mv1[1]), x0, y0, x1, y1]
            self.lines.append("job " + " ".join(str(f) for f in fields))
        for position, (index, p) in enumerate(sequence):
            kind = {"cand": 0, "unit": 1, "sub": 2}[p[0]]
            tag = label(sequence[position - 1], (index, p)) if position else "first"
            self.lines.append("pass %d %d %d %d %d %d %d %d %s" % ((index, kind) + p[1:] + (tag,)))
        for r in results:
            self.lines.append("res " + " ".join(str(v) for v in (wrap(r[0]), wrap(r[1]), wrap(r[2]), wrap(r[3]))
                                                 + r[4:]))
        if note:
            self.lines.append("note %s" % note)
        self.count += 1
        return infos

    def close(self):
        with open(os.path.join(self.folder, "cases.txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\nend\n")


def worst_jobs(rng, windows, count):
    """Jobs with six usable candidates, three unit passes and two passes in every subblock."""
    jobs = []
    tries = 0
    while len(jobs) < count:
        tries += 1
        assert tries < 4000, "no worst-case job found"
        unit_x, unit_y = rng.randrange(4), rng.randrange(4)
        base = (rng.choice((-1, 1)) * rng.randrange(44, 60), rng.choice((-1, 1)) * rng.randrange(44, 60))
        vectors = [(base[0] + rng.randrange(-6, 7), base[1] + rng.randrange(-6, 7)) for _ in range(6)]
        job = make_job(len(jobs), unit_x, unit_y, vectors, -256, last=(len(jobs) == count - 1))
        if job["usable"] != 63:
            continue
        passes, _, info = search(job, windows)
        if info["unit_passes"] == 3 and len(passes) == 6 + 3 + 8:
            jobs.append(job)
    return jobs


def ranking_job(windows):
    """Candidate 0 has the lowest centre cost, candidate 1 the lowest cost of any point."""
    job = make_job(0, 1, 1, [(0, 12), (0, 16)], -256, last=True)
    _, _, info = search(job, windows)
    ranking = info["ranking"]
    centre0, centre1 = ranking[0][4][0], ranking[1][4][0]
    lowest0, lowest1 = min(ranking[0][4]), min(ranking[1][4])
    assert job["usable"] == 3
    assert centre0 < centre1 and lowest1 < lowest0, ranking
    assert info["winner"] == 0 and info["winner_best"] != 0
    return job, ("candidate 0 centre %d < candidate 1 centre %d but candidate 1 best %d < candidate 0 best %d, "
                 "unit search read from candidate 0's best point" % (centre0, centre1, lowest1, lowest0))


def own_case(rng):
    """Units in which only the last subblock needs a second pass, so it waits on its own decision.

    The L1 window is the L0 window, except that in the bottom right subblock of each unit it is
    taken two samples further right, which moves that subblock's best point by one sample.
    """
    field = smooth(rng, periods=(16.0, 30.0))
    moved = [list(row) for row in field]
    units = ((0, 0), (2, 0), (0, 2), (2, 2))
    for unit_x, unit_y in units:
        left = 16 + 16 * unit_x + 8 - 1
        top = 16 + 16 * unit_y + 8 - 1
        for y in range(top, top + 11):
            for x in range(left, left + 11):
                moved[y][x] = field[y][x + 2]
    windows = [field, moved]
    jobs = []
    for index, (unit_x, unit_y) in enumerate(units):
        job = make_job(index, unit_x, unit_y, [(0, 0), (16, -16)], -256, last=(index == len(units) - 1))
        passes, _, _ = search(job, windows)
        subs = [p[1] for p in passes if p[0] == "sub"]
        assert subs == [0, 1, 2, 3, 3], subs
        jobs.append(job)
    return windows, jobs


def random_jobs(rng, count, phases=True):
    jobs = []
    cu = 0
    while len(jobs) < count:
        roll = rng.random()
        unit_x, unit_y = rng.randrange(4), rng.randrange(4)
        last = rng.random() < 0.25 or len(jobs) == count - 1
        if roll < 0.05:
            jobs.append(empty_job())
            cu = 0
            continue
        n = rng.randrange(7) if roll < 0.2 else rng.randrange(1, 7)
        vectors = []
        for _ in range(n):
            vx, vy = rng.randrange(-160, 161), rng.randrange(-160, 161)
            if not phases:
                vx, vy = vx & ~15, vy & ~15
            vectors.append((vx, vy))
        scale = rng.choice((-256, -512, -128, 256, -300))
        job = make_job(cu % 64, unit_x, unit_y, vectors, scale, last=last, pair_ok=rng.random() > 0.05, rng=rng)
        jobs.append(job)
        cu = 0 if last else cu + 1
    return jobs


# Modes of the bench: 0 jobs back to back and every result drained at once, with the time per
# unit measured, 1 the same without the measure, 2 and 3 gaps between jobs and a result queue
# drained on half or a fifth of the cycles, so that res_room drops.

def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(7)
    writer = Writer(folder)

    field = smooth(rng)
    job, note = ranking_job([field, field])
    writer.case("ranking", [field, field], [job], 0, note)

    field = smooth(random.Random(11), periods=(28.0, 56.0))
    writer.case("worst", [field, field], worst_jobs(rng, [field, field], 5), 0)

    writer.case("flat", [constant(300), constant(300)], random_jobs(rng, 6, phases=False), 1)
    writer.case("stripes", [stripes(rng), stripes(rng)], random_jobs(rng, 6), 1)

    left = smooth(rng, grain=6.0)
    right = smooth(rng, grain=6.0)
    writer.case("mixed", [left, right], random_jobs(rng, 16), 2)
    writer.case("noise", [noise(rng), noise(rng)], random_jobs(rng, 8), 2)
    windows, jobs = own_case(rng)
    writer.case("own", windows, jobs, 0)

    field = smooth(rng, periods=(16.0, 40.0), grain=2.0)
    writer.case("pressure", [field, field], random_jobs(rng, 10), 3)

    writer.close()
    print("wrote %d cases to %s" % (writer.count, folder))


if __name__ == "__main__":
    main()
