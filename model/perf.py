"""Cycle estimate of the lanes on the sustained workload"""

import sys

from ncmodel import CLUSTERS, LANES
import workload

ISSUE_TO_LANE = 3
POP_TO_CREDIT = 3
FLIT_TO_LANE = 8
FIRE_TAIL = 30
REQUIRED = 24


def simulate(pair_counts, events, depth, pointer_hidden=True):
    """Return (updates, cycles) for events issued to every lane through FIFOs of `depth`.

    pair_counts[lane][input] is the row length P. A lane stays on an event for P
    cycles (P + 1 when the row pointer read is not hidden), an empty row for one.
    The broadcast issues one event a cycle while every cluster holds a credit, and
    a cluster's credit returns when its slowest lane has popped the entry.
    """
    lanes = len(pair_counts)
    per_cluster = lanes // CLUSTERS
    finish = [0] * lanes
    pops = []
    issue = -1
    for number, (source, _) in enumerate(events):
        ready = issue + 1
        if number >= depth:
            for cluster in range(CLUSTERS):
                slowest = max(pops[number - depth][cluster * per_cluster:(cluster + 1) * per_cluster])
                ready = max(ready, slowest + POP_TO_CREDIT)
        issue = ready
        arrival = issue + ISSUE_TO_LANE
        row_pops = []
        for lane in range(lanes):
            start = max(arrival, finish[lane])
            pairs = pair_counts[lane][source]
            finish[lane] = start + max(pairs + (0 if pointer_hidden else 1), 1)
            row_pops.append(start)
        pops.append(row_pops)
    return FLIT_TO_LANE + max(finish) + FIRE_TAIL


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    rows, events = workload.build(seed)
    keys = [(cluster, lane) for cluster in range(CLUSTERS) for lane in range(LANES)]
    pair_counts = [[len(pairs) for pairs in rows[key]] for key in keys]
    nonzero = [[sum(1 for code in pairs if code >> 4) for pairs in rows[key]] for key in keys]
    updates = sum(nonzero[lane][source] for source, _ in events for lane in range(len(keys)))
    mean_pairs = sum(map(sum, pair_counts)) / (len(keys) * workload.INPUTS)
    mean_nonzero = sum(map(sum, nonzero)) / (len(keys) * workload.INPUTS)
    words = max(len(workload.bank_images({key: rows[key]})[key]) for key in keys)

    print(f"workload seed {seed}: {len(events)} events, {updates} nonzero updates")
    print(f"row length {mean_pairs:.1f} pairs, {mean_nonzero:.1f} nonzero, at most {words} bank words a lane")
    lockstep = sum(max(pair_counts[lane][source] for lane in range(len(keys))) + 1 for source, _ in events)
    print(f"lanes in lockstep (no FIFO): {updates / lockstep:.2f} updates a cycle")

    # size the FIFO on the workload
    print()
    print("updates a cycle on the workload")
    print("fifo depth  pointer read hidden  pointer read exposed")
    for depth in (2, 4, 8):
        hidden = updates / simulate(pair_counts, events, depth)
        exposed = updates / simulate(pair_counts, events, depth, pointer_hidden=False)
        print(f"{depth:10d}  {hidden:19.2f}  {exposed:20.2f}")

    # size the FIFO on short rows, where the credit loop shows
    print()
    print("events a cycle on rows of P pairs, pointer read hidden")
    print("fifo depth" + "".join(f"  P={pairs:<4d}" for pairs in (1, 2, 3, 4, 8)))
    for depth in (2, 4, 8):
        rates = []
        for pairs in (1, 2, 3, 4, 8):
            short = [[pairs] for _ in keys]
            count = 256
            cycles = simulate(short, [(0, 0)] * count, depth) - FLIT_TO_LANE - FIRE_TAIL
            rates.append(count / cycles)
        print(f"{depth:10d}" + "".join(f"  {rate:6.2f}" for rate in rates))

    print()
    estimate = updates / simulate(pair_counts, events, 4, pointer_hidden=False)
    verdict = "meets" if estimate >= REQUIRED else "misses"
    print(f"estimate updates_per_cycle {estimate:.2f} with four-entry FIFOs and the pointer read exposed, "
          f"{verdict} the required {REQUIRED}")


if __name__ == "__main__":
    main()
