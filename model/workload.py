"""Sustained workload of nc_core"""

import random

from ncmodel import CLUSTERS, LANES, BankImage, encode_row

INPUTS = 48
OUTPUTS_PER_LANE = 128
EVENTS = 1024
DENSITY = 0.25
NONZERO_WEIGHTS = [w for w in range(-8, 8) if w]


def build(seed=1):
    """Return the lanes' rows as {(cluster, lane): [pairs of input i]} and the event list."""
    rng = random.Random(seed)
    rows = {}
    for cluster in range(CLUSTERS):
        for lane in range(LANES):
            lane_rows = []
            for _ in range(INPUTS):
                weights = [rng.choice(NONZERO_WEIGHTS) if rng.random() < DENSITY else 0
                           for _ in range(OUTPUTS_PER_LANE)]
                lane_rows.append(encode_row(weights))
            rows[cluster, lane] = lane_rows
    events = [(rng.randrange(INPUTS), rng.randrange(-128, 128)) for _ in range(EVENTS)]
    return rows, events


def bank_images(rows):
    images = {}
    for key, lane_rows in rows.items():
        image = BankImage(INPUTS)
        for index, pairs in enumerate(lane_rows):
            image.add_row(index, pairs)
        images[key] = image.image()
    return images
