#!/usr/bin/env python3
"""Writes the testbench cases: make_cases.py OUTDIR"""

import math
import os
import random
import sys
import textwrap
from decimal import Decimal, ROUND_HALF_EVEN, localcontext

from pds_model import (K_MAX, K_MIN, Shot, Slice, axis_factor, bits, coupling, pair_coupling,
                       param_beat, reciprocal, scale, shot_beat, shot_record, table_beat, write_hex)

# Kernel tables are computed in decimal arithmetic, so every machine writes
# the same entries (a libm erf could differ in its last bit).
PI = Decimal("3.14159265358979323846264338327950288419716939937510582097494459")
PRECISION = 90


def erf(x):
    if x > 9:
        return Decimal(1)
    total = Decimal(0)
    power = x
    n = 0
    while True:
        term = power / (math.factorial(n) * (2 * n + 1))
        total += -term if n % 2 else term
        if term < Decimal(10) ** -60:
            return 2 * total / PI.sqrt()
        power *= x * x
        n += 1


def twice_integrated(u, sigma):
    """Q(u) of a normalized Gaussian of width sigma."""
    u = Decimal(u)
    sigma = Decimal(sigma)
    half_area = erf(u / (sigma * Decimal(2).sqrt())) / 2
    density_term = sigma * ((-(u * u) / (2 * sigma * sigma)).exp() - 1) / (2 * PI).sqrt()
    return u * half_area + density_term


def kernel_table(sigma, step, gain=1):
    """256 entries of (v, s) for Q(k * 2^step) with 8 fraction bits."""
    with localcontext() as context:
        context.prec = PRECISION
        values = []
        for k in range(257):
            q = twice_integrated(k << step, sigma) * 256 * Decimal(gain)
            values.append(int(q.quantize(Decimal(1), rounding=ROUND_HALF_EVEN)))
    table = [(values[k], values[k + 1] - values[k]) for k in range(256)]
    for value, slope in table:
        assert 0 <= value < 1 << 20 and 0 <= slope < 1 << 12, "table entry overflows"
    return table


def table_beats(table_x, table_y):
    beats = []
    for axis, table in enumerate((table_x, table_y)):
        for address, (value, slope) in enumerate(table):
            beats.append(table_beat(axis, address, value, slope))
    return beats


def gaussian_beats(sigma, step, gain=1):
    table = kernel_table(sigma, step, gain)
    return table_beats(table, table)


# Shot placement

def scatter(rng, left, bottom, columns, rows, cell, count, sizes, targets):
    """One shot in each of count random cells, in random arrival order."""
    records = []
    for place in rng.sample(range(columns * rows), count):
        row, column = divmod(place, columns)
        w = rng.randint(*sizes)
        h = rng.randint(*sizes)
        x0 = left + column * cell + rng.randint(0, cell - w)
        y0 = bottom + row * cell + rng.randint(0, cell - h)
        records.append(shot_record(x0, y0, w, h, rng.randint(*targets), rng.randrange(16)))
    return records


def window_beats(records):
    return [shot_beat(record, last=index == len(records) - 1)
            for index, record in enumerate(records)]


# Cases

STANDARD_SIGMA = 8
STANDARD_STEP = 1
SIZES = (28, 60)
TARGETS = (35, 60)


def case_workload(rng):
    # 32 x 32 cells of 64 units over the 8 x 8 bins of 256 units
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 4, 8, 196, 4096, 2048))
    records = scatter(rng, 4096, 2048, 32, 32, 64, 1024, SIZES, TARGETS)
    return beats + window_beats(records)


def case_backpressure(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 7, 60, 0, 0))
    beats += window_beats(scatter(rng, 0, 0, 16, 16, 64, 150, SIZES, TARGETS))
    beats.append(param_beat(STANDARD_STEP, 3, 8, 120, 3000, 1000))
    beats += window_beats(scatter(rng, 3000, 1000, 16, 16, 64, 60, SIZES, TARGETS))
    return beats


def case_config(rng):
    # window 1: a parameter beat and table writes between its shots
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 7, 60, 0, 0))
    wide = kernel_table(14, STANDARD_STEP)
    shots = window_beats(scatter(rng, 0, 0, 16, 16, 64, 40, SIZES, TARGETS))
    beats += shots[:10]
    beats.append(param_beat(STANDARD_STEP, 5, 6, 10, 100, 100))
    beats += shots[10:20]
    beats += [table_beat(axis, address, *wide[address])
              for axis in (0, 1) for address in range(0, 256, 37)]
    beats.append(0x0 << 124 | 0x1234)
    beats.append(0x9 << 124 | 0x5678)
    beats += shots[20:]

    # window 2: new tables and parameters sent right after the last shot
    beats += table_beats(wide, wide)
    beats.append(param_beat(STANDARD_STEP, 3, 8, 90, 500, 700))
    shots = window_beats(scatter(rng, 500, 700, 24, 24, 64, 50, SIZES, TARGETS))
    beats += shots[:25]

    # two shadowed parameter beats (the last one wins), a dropped table
    # write and an input beat of the status kind, which is ignored
    beats.append(param_beat(15, 1, 2, 4, 9, 9))
    beats.append(table_beat(1, 3, 1, 1))
    beats.append(param_beat(11, 2, 15, 400, 20000, 30000))
    beats.append(0xF << 124)
    beats += shots[25:]

    # window 3: shadowed step 11 and pitch 15 act as 8 and 13
    beats += gaussian_beats(40, 8, Decimal("0.12"))
    records = scatter(rng, 20000, 30000, 10, 10, 1024, 30, (300, 1000), (1, 2))
    return beats + window_beats(records)


def case_one_shot(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 3, 8, 40, 0, 0))
    return beats + window_beats([shot_record(700, 900, 37, 52, 60)])


def case_full(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 1, 8, 30, 0, 0))
    records = scatter(rng, 0, 0, 32, 32, 64, 1024, SIZES, TARGETS)
    records += [shot_record(100, 100, 20, 20, 50), shot_record(1900, 1900, 20, 20, 50)]
    return beats + window_beats(records)


def case_one_bin(rng):
    # every centre inside bin (3, 4) of 512 units
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 9, 100, 0, 0))
    return beats + window_beats(scatter(rng, 3 * 512, 4 * 512, 8, 8, 64, 40,
                                        SIZES, TARGETS))


def case_out_of_grid(rng):
    # grid of 64-unit bins from (1000, 2000) to (1512, 2512)
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 6, 20, 1000, 2000))
    records = scatter(rng, 1000, 2000, 16, 16, 32, 40, (20, 28), TARGETS)
    records += [
        shot_record(975, 2100, 20, 20, 60),
        shot_record(990, 2300, 16, 24, 60),
        shot_record(100, 2200, 24, 24, 60),
        shot_record(1510, 2150, 20, 20, 60),
        shot_record(1530, 2400, 20, 20, 60),
        shot_record(1200, 1985, 20, 20, 60),
        shot_record(1300, 10, 28, 28, 60),
        shot_record(1100, 2505, 20, 20, 60),
        shot_record(1400, 40000, 20, 20, 60),
        shot_record(800, 1800, 20, 20, 60),
        shot_record(60000, 65000, 28, 28, 60),
        shot_record(65530, 100, 20, 24, 60),
        shot_record(65535, 130, 24, 20, 60),
        shot_record(990, 2485, 20, 20, 60),
    ]
    rng.shuffle(records)
    return beats + window_beats(records)


def case_bin_edge(rng):
    # pitch 128 equal to the range, A from 0.10 to 2.90 pitches, B from 2.95 to 3.15
    beats = gaussian_beats(8, 2)
    beats.append(param_beat(2, 2, 7, 128, 0, 0))
    records = [
        shot_record(13, 160, 358, 40, 60),
        shot_record(378, 165, 25, 30, 60),
        shot_record(140, 560, 100, 40, 60),
        shot_record(250, 565, 30, 30, 60),
    ]
    return beats + window_beats(records)


def case_clamp(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 8, 40, 0, 0))
    records = [
        shot_record(100, 100, 2, 2, 255),
        shot_record(600, 100, 1, 3, 200),
        shot_record(1100, 100, 4, 4, 255),
        shot_record(900, 900, 0, 30, 80),
        shot_record(1300, 900, 0, 0, 80),
    ]

    # small shot under four large overlapping neighbours
    records.append(shot_record(500, 500, 10, 10, 1))
    for x0, y0 in ((430, 430), (495, 430), (430, 495), (495, 495)):
        records.append(shot_record(x0, y0, 80, 80, 150))
    rng.shuffle(records)
    return beats + window_beats(records)


def case_pair_isolated(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 3, 8, 16, 0, 0))
    beats += window_beats([shot_record(1000, 1000, 40, 30, 60),
                           shot_record(1043, 1005, 25, 35, 70)])

    # sparse window: three pairs and fourteen single shots, one to a 256-unit cell
    pair_cells = [(1, 1), (4, 2), (2, 6)]
    records = []
    for column, row in pair_cells:
        x0 = column * 256 + 60
        y0 = row * 256 + 60
        w = rng.randint(28, 50)
        records.append(shot_record(x0, y0, w, rng.randint(28, 50), rng.randint(*TARGETS)))
        records.append(shot_record(x0 + w + rng.randint(0, 8), y0 + rng.randint(-10, 10),
                                   rng.randint(28, 50), rng.randint(28, 50),
                                   rng.randint(*TARGETS)))
    free = [(column, row) for row in range(8) for column in range(8)
            if all(max(abs(column - c), abs(row - r)) > 1 for c, r in pair_cells)]
    for column, row in rng.sample(free, 14):
        records.append(shot_record(column * 256 + rng.randint(60, 150),
                                   row * 256 + rng.randint(60, 150),
                                   rng.randint(28, 50), rng.randint(28, 50),
                                   rng.randint(*TARGETS)))
    rng.shuffle(records)
    return beats + window_beats(records)


def case_small_windows(rng):
    # clusters of shots in a 2 x 2 block, a few units apart
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 6, 8, 40, 0, 0))
    for count in (2, 3, 4):
        x0 = 300 * count
        y0 = 500
        w = rng.randint(28, 40)
        h = rng.randint(28, 40)
        corners = [(x0, y0), (x0 + w + rng.randint(1, 4), y0 + rng.randint(-3, 3)),
                   (x0 + rng.randint(-3, 3), y0 + h + rng.randint(1, 4)),
                   (x0 + w + rng.randint(1, 4), y0 + h + rng.randint(1, 4))]
        records = [shot_record(x, y, w, h, rng.randint(*TARGETS)) for x, y in corners[:count]]
        beats += window_beats(records)
    return beats


def case_sort_order(rng):
    # A in bin 0, B in bin 1, arriving B1, A1, B2, A2
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 2, 8, 60, 0, 0))
    records = [
        shot_record(257, 11, 40, 30, 51, 1),
        shot_record(214, 10, 40, 30, 52, 2),
        shot_record(259, 43, 40, 30, 53, 3),
        shot_record(216, 42, 40, 30, 54, 4),
    ]
    return beats + window_beats(records)


def case_mixed_sizes(rng):
    beats = gaussian_beats(Decimal("0.25"), 3)
    beats.append(param_beat(3, 1, 11, 16, 0, 0))
    sizes = [(10, 10), (20, 20), (50, 50), (100, 100), (200, 200), (500, 500),
             (1000, 1000), (10, 1000), (1000, 30), (300, 70)]
    records = []
    for index, (w, h) in enumerate(sizes):
        column, row = index % 5, index // 5
        records.append(shot_record(column * 2048 + 500, row * 2048 + 500, w, h, 100))
    rng.shuffle(records)
    return beats + window_beats(records)


def case_reset_a(rng):
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 1, 8, 24, 600, 300))
    return beats + window_beats(scatter(rng, 600, 300, 12, 12, 64, 30, SIZES, TARGETS))


def case_reset_b(rng):
    # no parameter beat: reset values (step 4, one sweep, pitch 8192, range 0)
    beats = gaussian_beats(12, 4)
    records = []
    y0 = 500
    for row in range(5):
        h = rng.randint(40, 120)
        x0 = 7900
        for column in range(6):
            w = rng.randint(40, 120)
            records.append(shot_record(x0, y0, w, h, rng.randint(40, 80)))
            x0 += w
        y0 += h
    rng.shuffle(records)
    return beats + window_beats(records)


def case_saturate(rng):
    # gain 4: large self terms and overlaps saturate at 2^29 - 1
    beats = gaussian_beats(STANDARD_SIGMA, 2, 4)
    beats.append(param_beat(2, 2, 10, 16, 0, 0))
    records = [shot_record(100, 100, 500, 500, 200), shot_record(150, 150, 480, 490, 150),
               shot_record(2100, 100, 300, 300, 200), shot_record(2450, 120, 200, 250, 100),
               shot_record(4100, 100, 150, 400, 250)]
    beats += window_beats(records)

    # y table with a huge first entry: negative couplings, K <= 0 gives R = 0
    table = kernel_table(STANDARD_SIGMA, 2)
    hostile = [((1 << 20) - 1, table[0][1])] + table[1:]
    beats += table_beats(kernel_table(STANDARD_SIGMA, 2, 4), hostile)
    records = []
    for cluster in range(4):
        x0 = 200 + 1500 * cluster
        for index in range(4):
            records.append(shot_record(x0 + 40 * index, 300 + rng.randint(0, 5),
                                       rng.randint(30, 38), rng.randint(1, 3),
                                       rng.randint(40, 80)))
        records.append(shot_record(x0, 303, 150, 20, 60))

    # two long thin shots whose y factor is near -2^21 saturate at -2^29
    records += [shot_record(7000, 300, 500, 2, 60), shot_record(7000, 301, 500, 3, 60)]
    rng.shuffle(records)
    return beats + window_beats(records)


def case_half_words(rng):
    # Odd shot counts leave the last store word half full. Counts of 9, 19
    # and 1,023 set every bit from 1 to 9 of count - 1 in one window or
    # another. The 19-shot window runs no sweep, so it keeps its initial doses.
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    for count, sweeps, cells, range_ in ((9, 2, 4, 40), (19, 0, 6, 40), (1023, 1, 32, 12)):
        beats.append(param_beat(STANDARD_STEP, sweeps, 8, range_, 0, 0))
        beats += window_beats(scatter(rng, 0, 0, cells, cells, 64, count, SIZES, TARGETS))
    return beats


def near_boundary(rng, origin, pitch):
    """A centre within a few units of a random bin boundary, or just off the grid."""
    margin = min(8, 1 << pitch)
    return origin + (rng.randint(0, 8) << pitch) + rng.randint(-margin, margin - 1)


def case_bin_grid(rng):
    # small pitches and origins off the pitch grid put centres a few units
    # either side of every bin boundary, in both axes
    beats = []
    grids = [(3, 2, (1, 6), (1001, 2003), 1, 0),
             (4, 4, (2, 12), (4093, 30011), 2, 0),
             (6, 10, (8, 24), (60007, 517), STANDARD_SIGMA, STANDARD_STEP)]
    for pitch, range_, sizes, origin, sigma, step in grids:
        beats += gaussian_beats(sigma, step)
        beats.append(param_beat(step, 1, pitch, range_, *origin))
        records = []
        for _ in range(60):
            w = rng.randint(*sizes)
            h = rng.randint(*sizes)
            cx = near_boundary(rng, origin[0], pitch)
            cy = near_boundary(rng, origin[1], pitch)
            records.append(shot_record(cx - (w >> 1), cy - (h >> 1), w, h, rng.randint(20, 40)))
        beats += window_beats(records)
    return beats


def case_fast_issue(rng):
    # Four shots in every other bin of every other row, so each target reads
    # one beat of candidates and issues two or three cycles after the one
    # before. Each quarter of a bin holds a close pair or two singles.
    beats = gaussian_beats(2, 0)
    beats.append(param_beat(0, 4, 6, 8, 0, 0))
    records = []
    for row in range(0, 8, 2):
        for column in range(0, 8, 2):
            for quarter in range(2):
                x0 = column * 64 + 32 * quarter + 2
                y0 = row * 64 + 32 * quarter + 2
                w = rng.randint(10, 12)
                h = rng.randint(10, 12)
                records.append(shot_record(x0, y0, w, h, rng.randint(*TARGETS)))
                if rng.random() < 0.5:
                    records.append(shot_record(x0 + w + rng.randint(1, 6), y0 + rng.randint(-2, 2),
                                               rng.randint(8, 10), rng.randint(10, 14),
                                               rng.randint(*TARGETS)))
                else:
                    records.append(shot_record(x0 + rng.randint(0, 2), y0 + 22,
                                               rng.randint(6, 10), rng.randint(4, 6),
                                               rng.randint(*TARGETS)))
    rng.shuffle(records)
    return beats + window_beats(records)


def rounding_edge(recip, residual):
    """Quotient, guard and sticky bits of the dose scaling, and the parity of p."""
    p = bits(recip, 15, 5)
    n = p + 14
    v = residual * bits(recip, 0, 15)
    return v >> n, bits(v, n - 1, 1), int(bits(v, 0, n - 1) != 0), p & 1


def self_recip(tables, w, h):
    shot = Shot(shot_record(0, 0, w, h, 1))
    return reciprocal(pair_coupling(tables, STANDARD_STEP, shot, shot))


def pair_records(wa, ha, ta, dx, dy, wb, tb):
    """A small target shot and a square partner, both in bin (1, 1) of 256 units."""
    return [shot_record(300, 300, wa, ha, ta), shot_record(300 + dx, 300 + dy, wb, wb, tb)]


def pair_edge(tables, wa, ha, ta, dx, dy, wb, tb):
    """Rounding edge of the target's sweep dose, taken while the partner has its initial dose."""
    target, partner = (Shot(record) for record in pair_records(wa, ha, ta, dx, dy, wb, tb))
    partner_dose = scale(self_recip(tables, wb, wb), (wb * wb * tb) << 16)[0]
    coupling_ab = pair_coupling(tables, STANDARD_STEP, target, partner)
    residual = ((wa * ha * ta) << 16) - coupling_ab * partner_dose
    return rounding_edge(self_recip(tables, wa, ha), residual)


# Pairs whose target dose has a quotient of -(1 + 2^k) with the guard bit set,
# as (wa, ha, ta, dx, dy, wb, tb). Each differs from -1 in bit p + 1 + k of
# the quotient mask only, and together they reach every such bit from 11 to
# 35, and bit 8. They come from a scan like the ones below, over more sizes
# and offsets than is worth repeating here.
MINUS_ONE_NEIGHBOURS = [
    (3, 3, 1, 14, -10, 200, 16), (11, 3, 2, 26, -10, 40, 173), (7, 8, 3, 20, -10, 200, 126),
    (3, 8, 1, 20, -10, 200, 85), (3, 28, 1, 20, -10, 90, 75), (3, 13, 2, 5, -10, 200, 6),
    (3, 18, 2, 20, -10, 40, 126), (3, 48, 1, 20, -10, 90, 75), (3, 28, 1, 20, -10, 40, 69),
    (3, 43, 1, 20, -10, 90, 77), (3, 23, 2, 20, -10, 90, 159), (3, 13, 2, 20, -10, 200, 223),
    (3, 8, 2, 11, -10, 40, 25), (3, 48, 2, 17, -10, 200, 93), (3, 43, 3, 14, -10, 90, 56),
    (3, 18, 1, 5, -10, 90, 21), (3, 18, 2, 5, -10, 90, 42), (7, 28, 1, -13, -10, 200, 9),
    (7, 58, 1, 14, -10, 200, 95), (3, 18, 2, 2, -10, 200, 217), (7, 58, 1, 2, -10, 200, 64),
    (7, 13, 1, -31, -10, 40, 180), (11, 38, 2, -10, -10, 200, 102), (11, 58, 3, -19, -10, 40, 161),
    (19, 48, 2, -13, -10, 40, 180), (35, 53, 2, -19, -10, 90, 162),
]


def case_round_edges(rng):
    # Every dose here lands on an edge of the rounding or the clamps, for
    # both parities of p: quotients of -1 and -2 with and without the guard
    # bit, -(1 + 2^k) with it, and 65,534 to 65,536. The first window holds
    # single shots whose initial doses are near the top. Each later window
    # is a small target shot ahead of a large partner in the same bin, so
    # that the residual of its sweep dose is a little below zero. The scans
    # keep the first hit for each edge.
    table = kernel_table(STANDARD_SIGMA, STANDARD_STEP)
    tables = (table, table)
    beats = table_beats(table, table)
    beats.append(param_beat(STANDARD_STEP, 1, 8, 30, 0, 0))

    singles = {}
    for w in range(1, 41):
        for h in range(w, 200):
            recip = self_recip(tables, w, h)
            for t in range(1, 256) if recip else ():
                edge = rounding_edge(recip, (w * h * t) << 16)
                if 65534 <= edge[0] <= 65536:
                    singles.setdefault(edge, (w, h, t))
    records = [shot_record(256 * (n % 4) + 20, 256 * (n // 4) + 20, *singles[edge])
               for n, edge in enumerate(sorted(singles))]
    beats += window_beats(records)

    pairs = {}
    for wa in range(3, 30, 2):
        for ha in range(3, 30, 3):
            recip = self_recip(tables, wa, ha)
            for gap in (8, 12, 16, 20, 24):
                for wb in (40, 90):
                    records = pair_records(wa, ha, 1, wa + gap, -5, wb, 1)
                    target, partner = (Shot(record) for record in records)
                    coupling_ab = pair_coupling(tables, STANDARD_STEP, target, partner)
                    partner_recip = self_recip(tables, wb, wb)
                    for tb in range(1, 256):
                        partner_dose = scale(partner_recip, (wb * wb * tb) << 16)[0]
                        for ta in (1, 2, 3):
                            residual = ((wa * ha * ta) << 16) - coupling_ab * partner_dose
                            edge = rounding_edge(recip, residual)
                            if -2 <= edge[0] <= -1:
                                pairs.setdefault(edge, (wa, ha, ta, wa + gap, -5, wb, tb))
    top = {(q, guard) for q, guard, _, _ in singles}
    if len(pairs) != 8 or top != {(q, guard) for q in (65534, 65535, 65536) for guard in (0, 1)}:
        raise SystemExit("round_edges: the scan missed a rounding edge")

    for edge, shape in pairs.items():
        assert pair_edge(tables, *shape) == edge
    for shape in MINUS_ONE_NEIGHBOURS:
        q, guard, _, _ = pair_edge(tables, *shape)
        if not guard or q > -3 or (-q - 1) & (-q - 2):
            raise SystemExit(f"round_edges: {shape} gives a quotient of {q}, guard {guard}")
    for shape in [pairs[edge] for edge in sorted(pairs)] + MINUS_ONE_NEIGHBOURS:
        beats += window_beats(pair_records(*shape))
    return beats


def spread_out(shots):
    """Single shots on a grid of 1,100 units, so that none reaches another."""
    return [shot_record(1100 * (n % 4) + 20, 1100 * (n // 4) + 20, w, h, t)
            for n, (w, h, t) in enumerate(shots)]


def largest_target(k, w, h):
    """The largest target whose initial dose is not clamped, else 1."""
    recip = reciprocal(k)
    fits = [t for t in range(1, 256) if not scale(recip, (w * h * t) << 16)[1]]
    return max(fits, default=1)


def case_self_terms(rng):
    # Single shots whose self terms K have their leading one at every bit
    # from 0 to 28, and one saturated at the top, found by a scan over sizes
    # with tables of three gains. The last window has a y table whose first
    # entry is raised, so that small shots get a negative K that does not
    # saturate, and a zero-width shot gets K = 0. Both give R = 0.
    beats = []
    found = {}
    for gain in (Decimal("0.5"), 1, 4):
        table = kernel_table(STANDARD_SIGMA, STANDARD_STEP, gain)
        factors = [axis_factor(table, STANDARD_STEP, 0, w, 0, w) for w in range(1024)]
        for w in range(1024):
            for h in range(w, 1024):
                k = coupling(factors[w], factors[h])
                if k > 0:
                    found.setdefault(k.bit_length() - 1, (gain, w, h, k))
                if k == K_MAX:
                    found.setdefault("saturated", (gain, w, h, k))
    if len(found) != 30:
        raise SystemExit("self_terms: the scan missed a leading-one position")
    for gain in (Decimal("0.5"), 1, 4):
        shots = [(w, h, largest_target(k, w, h))
                 for used, w, h, k in found.values() if used == gain]
        beats += gaussian_beats(STANDARD_SIGMA, STANDARD_STEP, gain)
        beats.append(param_beat(STANDARD_STEP, 1, 10, 0, 0, 0))
        beats += window_beats(spread_out(shots))

    table = kernel_table(STANDARD_SIGMA, STANDARD_STEP)
    raised = [(table[0][0] + 5000, table[0][1])] + table[1:]
    beats += table_beats(table, raised)
    sizes = [(0, 20), (1, 2), (3, 7), (40, 12), (300, 30), (1023, 38)]
    beats += window_beats(spread_out([(w, h, 40) for w, h in sizes]))
    return beats


def case_counts(rng):
    # One window that drives every status count past 1,024 without a sweep:
    # 1,024 stored shots, each outside the grid of pitch 1 unit, against the
    # bin-pitch rule and with a clamped initial dose, 1,100 table writes
    # inside the window and 1,100 shots past the 1,024th.
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 0, 0, 0, 0, 0))
    records = [shot_record(100 + 64 * (n % 32), 100 + 64 * (n // 32), 1, 2, 255)
               for n in range(1024 + 1100)]
    shots = window_beats(records)
    table = kernel_table(STANDARD_SIGMA, STANDARD_STEP)
    writes = [table_beat(n % 2, address, *table[address])
              for n, address in enumerate(rng.choices(range(256), k=1100))]
    return beats + shots[:500] + writes + shots[500:]


# Signed sums
# Update keeps a target's products as a carry-save pair, whose halves have no
# sign of their own: only their sum modulo the register width has a value.
# Negative couplings, and targets that wait for a deferred partner pair, leave
# ones in the upper bits of both halves, so these cases clamp low, or reach
# the other partners of a target, only when the residual is formed from the
# pair's sum.

def sparse_table(points):
    """256 entries of (v, 0): v as listed by address, 0 elsewhere."""
    table = [(0, 0)] * 256
    for address, value in points.items():
        table[address] = (value, 0)
    return table


SIGNED_SUM_X = {0: 43, 1: 637, 6: 9898, 7: 13871, 8: 16676, 11: 26686, 16: 34450,
                17: 37691, 22: 46364, 23: 48175, 24: 52216, 30: 68993, 40: 94612,
                47: 108684, 48: 110485, 51: 114306, 58: 127936, 59: 130586, 64: 140620,
                70: 156614, 75: 167644, 78: 174124, 81: 179071, 84: 183787, 100: 211944,
                101: 212147, 108: 227618, 148: 312792, 159: 333251}
SIGNED_SUM_Y = {0: 56, 18: 38532, 19: 39737, 22: 43663, 36: 74188, 40: 81449, 41: 83642,
                54: 114141, 58: 124661, 72: 152816, 73: 156834, 76: 165981, 81: 179229,
                90: 192576, 91: 192749, 95: 196766, 103: 209736, 109: 227393, 113: 236832,
                122: 251977, 130: 263555, 131: 264268, 149: 301719, 171: 342757,
                176: 354885, 194: 394637, 212: 439477, 252: 516144}


def case_signed_sum(rng):
    # four mutual partners in bin 0; the third target's residual is
    # -4,877,041,361, so its dose clamps to 0 and the fourth reads that 0
    beats = table_beats(sparse_table(SIGNED_SUM_X), sparse_table(SIGNED_SUM_Y))
    beats.append(param_beat(0, 1, 13, 300, 0, 0))
    records = [shot_record(27, 79, 78, 81, 47, 15), shot_record(111, 182, 24, 91, 57, 15),
               shot_record(127, 201, 48, 90, 4, 2), shot_record(128, 255, 58, 76, 43, 4)]
    assert records == [0xF2F1444E004F001B, 0xF3916C1800B6006F, 0x2041683000C9007F,
                       0x42B1303A00FF0080]
    return beats + window_beats(records)


def sparse_monotone_table(rng, count, top):
    addresses = sorted(rng.sample(range(1, 256), count - 1))
    values = sorted(rng.sample(range(1, top), count))
    return sparse_table(dict(zip([0] + addresses, values)))


def cluster(rng, count, span, sizes, targets):
    """count shots of random size and target inside a square of span units."""
    records = []
    for _ in range(count):
        w = rng.randint(*sizes)
        h = rng.randint(*sizes)
        records.append(shot_record(rng.randint(0, span), rng.randint(0, span), w, h,
                                   rng.randint(*targets), rng.randrange(16)))
    return records


def case_signed_windows(rng):
    # 20 windows of 3 to 24 clustered shots over the standard Gaussian tables,
    # then three sets of sparse monotone tables like those of signed_sum, 20
    # windows each; one sweep, all shots of a window in bin 0
    beats = gaussian_beats(STANDARD_SIGMA, STANDARD_STEP)
    beats.append(param_beat(STANDARD_STEP, 1, 13, 300, 0, 0))
    for _ in range(20):
        beats += window_beats(cluster(rng, rng.randint(3, 24), 120, (10, 90), (1, 255)))
    beats.append(param_beat(0, 1, 13, 300, 0, 0))
    for _ in range(3):
        beats += table_beats(sparse_monotone_table(rng, 29, 340000),
                             sparse_monotone_table(rng, 28, 520000))
        for _ in range(20):
            beats += window_beats(cluster(rng, rng.randint(3, 24), 200, (20, 100), (1, 255)))
    return beats


CASES = [
    ("workload", case_workload, 101,
     "1,024 shots over the whole grid, range 196 at pitch 256, four sweeps"),
    ("backpressure", case_backpressure, 102,
     "150 shots over two sweeps, then new parameters and 60 shots over three"),
    ("config", case_config, 103,
     "parameter, table and ignored beats inside windows and right after their last shots"),
    ("one_shot", case_one_shot, 104, "a single shot, three sweeps"),
    ("full", case_full, 105, "1,026 shots, the last two dropped, one sweep"),
    ("one_bin", case_one_bin, 106, "40 shots in one bin, two sweeps"),
    ("out_of_grid", case_out_of_grid, 107,
     "shots on every side of the grid and past 65,535, two sweeps"),
    ("bin_edge", case_bin_edge, 108,
     "a pair 0.05 pitch apart but two bins apart, and a pair in adjacent bins"),
    ("clamp", case_clamp, 109, "doses clamped high and low, zero-area shots, two sweeps"),
    ("pair_isolated", case_pair_isolated, 110,
     "two shots alone, then 20 sparse shots with three pairs, three sweeps each"),
    ("small_windows", case_small_windows, 111,
     "windows of 2, 3 and 4 mutually in-range shots, six sweeps each"),
    ("sort_order", case_sort_order, 112, "arrival B1, A1, B2, A2, sorted to A2, A1, B1, B2"),
    ("mixed_sizes", case_mixed_sizes, 113, "isolated shots from 10 to 1,000 units, one sweep"),
    ("reset_a", case_reset_a, 114, "30 shots, one sweep, own parameters"),
    ("reset_b", case_reset_b, 115,
     "30 abutting shots, one sweep, parameters at their reset values"),
    ("saturate", case_saturate, 116,
     "couplings saturated high, then negative couplings and zero reciprocals"),
    ("half_words", case_half_words, 117,
     "windows of 9, 19 and 1,023 shots, the 19-shot one with no sweep"),
    ("bin_grid", case_bin_grid, 118,
     "centres a few units from the bin boundaries at pitches 8, 16 and 64"),
    ("fast_issue", case_fast_issue, 119,
     "64 shots with no partner or one, a target every two or three cycles, four sweeps"),
    ("round_edges", case_round_edges, 120,
     "doses on the rounding and clamping edges near 0 and 65,535, both parities of p"),
    ("self_terms", case_self_terms, 121,
     "self terms with their leading one at every bit, saturated, zero and negative"),
    ("counts", case_counts, 122,
     "every status count past 1,024 in one window with no sweep"),
    ("signed_sum", case_signed_sum, 123,
     "four mutual partners whose third residual is negative past 2^32, clamped to 0"),
    ("signed_windows", case_signed_windows, 124,
     "80 windows of 3 to 24 clustered shots, Gaussian then sparse tables, one sweep"),
]


def write_case(outdir, name, beats):
    model = Slice()
    out = model.run(beats)
    if model.window is not None:
        raise SystemExit(f"{name}: input ends inside an open window")
    write_hex(os.path.join(outdir, f"{name}.in.hex"), beats)
    write_hex(os.path.join(outdir, f"{name}.out.hex"), out)
    meta = [len(beats), len(out), model.pairs, len(model.windows)]
    write_hex(os.path.join(outdir, f"{name}.meta.hex"), meta, digits=8)
    return model, meta


def couplings(window):
    return [k for row in window.partner_lists for _, k in row]


def lane_use_ceiling(windows):
    pairs = sum(window.pairs for window in windows)
    slots = sum(window.slots for window in windows)
    return 100 * pairs / slots


README_HEAD = """Testbench cases
===============

The files here are written by ``make cases``, which runs
``python3 model/make_cases.py tests/cases``. Every case has its own fixed
random seed in that script, so the files are rebuilt bit for bit. The expected
outputs come from the reference model (``model/pds_model.py``). Edit the
generator, never the files.

Each case NAME has three files, read with ``$readmemh``, one value a line:

=================  ==========================================================
file               content
=================  ==========================================================
``NAME.in.hex``    every input beat in order, 32 hex digits
``NAME.out.hex``   every expected output beat in order, 32 hex digits
``NAME.meta.hex``  input beats, output beats, in-range pairs over all sweeps
                   of all windows, windows
=================  ==========================================================

The lane-count field of every status beat (bits 3:0) is written as 0, because
it depends on ``LANES``. The testbench takes it from the design. Every case
writes both kernel tables before its first window and expects to start from a
core reset. ``reset_b`` sends no parameter beat, so it also checks the
parameter reset values. The two shots that ``full`` drops lie inside the grid
and keep the bin-pitch rule, so its counts are the same whether or not a
dropped shot is binned.

``make cases-check`` rebuilds every case under ``build/model`` and compares
it with these files, and ``make model-test`` runs the model tests, which also
run the model on every case here.
"""


def readme(rows, workload):
    lines = [README_HEAD]
    header = ("case", "in", "out", "windows", "pairs", "content")
    table = [header] + [(name, f"{meta[0]:,}", f"{meta[1]:,}", str(meta[3]),
                         f"{meta[2]:,}", text) for name, meta, text in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    window = workload.windows[0]
    shots = len(window.entries)
    sort_cycles = 3 * shots
    paragraph = (
        f"In ``workload`` a shot has {window.pairs / (window.sweeps * shots):.1f} partners "
        f"in range on average, and {window.pairs:,} pairs are issued over its "
        f"{window.sweeps} sweeps. At one pair a cycle, the peak of four lanes, and with "
        f"one lane slot for every target without partners, the sweeps need "
        f"{window.slots:,} cycles, so the lane use can reach at most "
        f"{lane_use_ceiling([window]):.1f}%. With the sort at about 3 cycles a shot "
        f"counted as well, the ceiling is "
        f"{100 * window.pairs / (window.slots + sort_cycles):.1f}%. The kernel is a "
        f"Gaussian of width {STANDARD_SIGMA} units in a table of step "
        f"{1 << STANDARD_STEP} units, the shots are {SIZES[0]} to {SIZES[1]} units wide "
        f"and tall with targets from {TARGETS[0]} to {TARGETS[1]}, and no dose is "
        f"clamped. About one pair in ten has a nonzero coupling, which covers the "
        f"near neighbours of every shot.")
    lines += ["", textwrap.fill(paragraph, 76), ""]
    return "\n".join(lines)


def main(argv):
    if len(argv) != 2:
        raise SystemExit("usage: make_cases.py OUTDIR")
    outdir = argv[1]
    os.makedirs(outdir, exist_ok=True)
    rows = []
    models = {}
    for name, build, seed, text in CASES:
        model, meta = write_case(outdir, name, build(random.Random(seed)))
        models[name] = model
        rows.append((name, meta, text))
        values = [k for window in model.windows for k in couplings(window)]
        clamps = sum(window.clamps for window in model.windows)
        negative = sum(k < 0 for k in values)
        saturated = sum(k in (K_MIN, K_MAX) for k in values)
        print(f"{name:14s} in {meta[0]:6d} out {meta[1]:6d} windows {meta[3]} "
              f"pairs {meta[2]:7d} clamps {clamps:4d} negative K {negative:5d} "
              f"saturated K {saturated:3d}")

    workload = models["workload"].windows[0]
    if workload.clamps:
        raise SystemExit("workload: clamped doses")
    average = workload.pairs / (workload.sweeps * len(workload.entries))
    print(f"workload: {average:.2f} partners a shot, lane-use ceiling at four lanes "
          f"{lane_use_ceiling([workload]):.2f}%")
    with open(os.path.join(outdir, "README.rst"), "w") as handle:
        handle.write(readme(rows, models["workload"]))


if __name__ == "__main__":
    main(sys.argv)
