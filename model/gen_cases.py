"""Case files of the nc_core testbench"""

import copy
import os
import random
import sys

from ncmodel import (CLUSTERS, LANES, REG_DROPPED, REG_ERROR, REG_EVENTS, REG_ID, REG_SPIKES, REG_STATUS,
                     REG_TABLE, CORE_ID, FLIT_STATE_LOAD, FLIT_STATE_READ, FLIT_WEIGHT_LOAD, FLIT_WEIGHT_READ,
                     BankImage, Core, bank_flit, event, event_flit, fire_entry, fire_flit, integration_entry,
                     pair, potentials, state_word, walk_row)
import perf
import workload

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

OP_HEADER = 0x00
OP_SEND = 0x01
OP_REG = 0x02
OP_REG_JOIN = 0x03
OP_WAIT = 0x04
OP_WAIT_IDLE = 0x05
OP_CHECK = 0x06
OP_DISCARD = 0x07
OP_EGRESS = 0x08
OP_RESET = 0x09
OP_REG_RESET = 0x0A
OP_WAIT_CREDITS = 0x0B
OP_MARK_START = 0x0C
OP_FIGURE = 0x0D
OP_LOAD_BEGIN = 0x0E
OP_LOAD_FIGURE = 0x0F
OP_NOTE = 0x10
OP_END = 0x11
OP_AWAIT_SPIKES = 0x12
OP_REPEAT = 0x13

ALL_LANES = [(cluster, lane) for cluster in range(CLUSTERS) for lane in range(LANES)]


def text(value):
    data = 0
    for char in value[:16].encode():
        data = (data << 8) | char
    return data


def sparse_row(updates, fillers_after=0):
    """Pairs that update each (neuron, weight) in rising neuron order."""
    pairs = []
    neuron = 0
    for target, weight in updates:
        run = target - neuron
        while run > 15:
            pairs.append(pair(0, 15))
            run -= 15
        pairs.append(pair(weight, run))
        neuron = target + 1
    return pairs + [pair(0, 0)] * fillers_after


class Case:
    def __init__(self, name, title, seed, watchdog, egress_buffers=8):
        self.name = name
        self.rng = random.Random(seed)
        self.core = Core()
        self.ops = []
        self.expected = []
        self.pending = []
        self.op(OP_HEADER, watchdog | (egress_buffers << 32), text(title))

    def op(self, code, arg=0, data=0):
        self.ops.append((code << 184) | (arg << 128) | data)

    def note(self, message):
        self.op(OP_NOTE, 0, text(message))

    # mesh

    def send(self, channel, flit, wait=False):
        self.op(OP_SEND, channel | (0 if wait else 2), flit)
        self.pending += self.core.flit(channel, flit)

    def repeat(self, channel, flit, count):
        self.op(OP_REPEAT, count | (channel << 32), flit)
        for _ in range(count):
            self.pending += self.core.flit(channel, flit)

    def events(self, items, per_flit=4):
        """Send (layer, neuron, payload) events, per_flit to a flit."""
        for start in range(0, len(items), per_flit):
            self.send(0, event_flit([event(*item) for item in items[start:start + per_flit]]))

    def fire(self, layer):
        self.send(0, fire_flit(layer))

    def load_weights(self, images):
        for (cluster, lane), words in sorted(images.items()):
            for word, value in sorted(words.items()):
                self.send(1, bank_flit(FLIT_WEIGHT_LOAD, cluster, lane, word, value))

    def load_state(self, cluster, lane, word, values):
        self.send(1, bank_flit(FLIT_STATE_LOAD, cluster, lane, word, state_word(values)))

    def read_weight(self, cluster, lane, word):
        self.send(1, bank_flit(FLIT_WEIGHT_READ, cluster, lane, word))

    def read_state(self, cluster, lane, word):
        self.send(1, bank_flit(FLIT_STATE_READ, cluster, lane, word))

    def check(self):
        if self.pending:
            self.op(OP_CHECK, len(self.pending))
            self.expected += self.pending
            self.pending = []

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def wait_idle(self):
        self.op(OP_WAIT_IDLE)

    def egress(self, withhold=False, delay=2, gate=255):
        self.op(OP_EGRESS, int(withhold) | (delay << 8) | (gate << 16))

    # register port

    def reg_write(self, addr, value, wait=True):
        self.op(OP_REG, addr | (1 << 16) | ((0 if wait else 1) << 17), value)
        self.core.reg_write(addr, value)

    def reg_read(self, addr, expect=None, mask=0xFFFFFFFF, either=None, wait=True):
        if expect is None:
            expect = self.core.reg_read(addr)
        flags = ((0 if wait else 1) << 17) | (1 << 18) | ((either is not None) << 19)
        self.op(OP_REG, addr | flags, expect | (mask << 32) | ((either or 0) << 64))

    def reg_join(self):
        self.op(OP_REG_JOIN)

    def layer(self, layer, base, count, rp_base, threshold, leak, last, valid=True):
        self.reg_write(REG_TABLE + 8 * layer, integration_entry(base, count, rp_base, valid), wait=False)
        self.reg_write(REG_TABLE + 8 * layer + 4, fire_entry(threshold, leak, last), wait=False)
        self.reg_join()

    def counters(self):
        for addr in (REG_ERROR, REG_DROPPED, REG_EVENTS, REG_SPIKES):
            self.reg_read(addr)

    # resets

    def core_reset(self, length=16, phase_ps=1300):
        self.op(OP_RESET, length | (phase_ps << 16))
        self.core.core_reset()

    def register_reset(self, length=4, phase_ps=1300):
        self.op(OP_REG_RESET, length | (phase_ps << 16))

    def discard(self, cycles=20):
        self.op(OP_DISCARD, cycles)
        self.pending = []

    # files

    def end(self):
        if self.pending:
            raise ValueError(f"{self.name}: {len(self.pending)} records never checked")
        self.op(OP_END)
        os.makedirs(CASE_DIR, exist_ok=True)
        header = "// Generated by model/gen_cases.py from the reference model. Do not edit.\n"
        with open(os.path.join(CASE_DIR, self.name + ".ops.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{value:048x}\n" for value in self.ops)
        with open(os.path.join(CASE_DIR, self.name + ".exp.hex"), "w") as handle:
            handle.write(header)
            handle.writelines(f"{value:032x}\n" for value in self.expected + [0])
        print(f"{self.name}: {len(self.ops)} operations, {len(self.expected)} expected records, "
              f"{self.core.updates} updates")


def bank_of(rows, pointer_count):
    """Weight bank image of one lane from {row index: pairs}."""
    image = BankImage(pointer_count)
    for index, pairs in sorted(rows.items()):
        image.add_row(index, pairs)
    return image.image()


def clear_layer(case, layer, base, last):
    """Zero a state window with a leak-0 fire, which spikes nowhere."""
    case.layer(layer, base, 0, 0, 1, 0, last)
    case.fire(layer)


def random_potentials(rng, low=-32768, high=32767):
    return [rng.randint(low, high) for _ in range(4)]


# cases

def case_workload():
    case = Case("workload", "workload", 1, watchdog=160000)
    rows, events = workload.build(1)
    base, last = 0, workload.OUTPUTS_PER_LANE // 4 - 1

    case.note("clear the window")
    clear_layer(case, 1, base, last)
    case.wait_idle()

    case.note("load weights")
    case.op(OP_LOAD_BEGIN)
    case.load_weights(workload.bank_images(rows))
    case.wait_idle()
    case.op(OP_LOAD_FIGURE)

    # set the threshold at the upper quartile of the leaked potentials
    leak = 3
    probe = copy.deepcopy(case.core)
    for source, payload in events:
        for cluster, lane in ALL_LANES:
            for neuron, weight in walk_row(probe.weights[cluster][lane], source):
                probe.update(cluster, lane, base, neuron, payload * weight)
    leaked = sorted(value - (value >> leak)
                    for cluster, lane in ALL_LANES
                    for word in range(base, last + 1)
                    for value in potentials(probe.state[cluster][lane][word]))
    threshold = leaked[3 * len(leaked) // 4]
    case.layer(0, base, workload.INPUTS, 0, threshold, leak, last)

    case.note("events and fire")
    updates = case.core.updates
    case.op(OP_MARK_START)
    case.events([(0, source, payload) for source, payload in events])
    case.fire(0)
    case.check()
    case.op(OP_FIGURE, (case.core.updates - updates) | (perf.REQUIRED << 32))
    case.wait_idle()
    case.counters()
    case.end()


def case_loads():
    case = Case("loads", "loads, readback", 2, watchdog=30000)
    rng = case.rng
    lanes = [(0, 0), (0, 7), (1, 3), (2, 5), (3, 0), (3, 7), (1, 6), (2, 1)]

    case.note("weight and state")
    reads = []
    for cluster, lane in ALL_LANES:
        words = [0, 255, 1] + rng.sample(range(2, 255), 5) if (cluster, lane) in lanes else rng.sample(range(256), 2)
        for word in words:
            case.send(1, bank_flit(FLIT_WEIGHT_LOAD, cluster, lane, word, rng.getrandbits(64)))
            reads.append((FLIT_WEIGHT_READ, cluster, lane, word))
        words = [0, 127] + rng.sample(range(1, 127), 4) if (cluster, lane) in lanes else rng.sample(range(128), 2)
        for word in words:
            case.send(1, bank_flit(FLIT_STATE_LOAD, cluster, lane, word, rng.getrandbits(64)))
            reads.append((FLIT_STATE_READ, cluster, lane, word))
    rng.shuffle(reads)
    for kind, cluster, lane, word in reads:
        case.send(1, bank_flit(kind, cluster, lane, word))
    case.check()

    case.note("load then read")
    for cluster, lane in lanes[:4]:
        for _ in range(3):
            word = rng.randrange(256)
            case.send(1, bank_flit(FLIT_WEIGHT_LOAD, cluster, lane, word, rng.getrandbits(64)))
            case.read_weight(cluster, lane, word)
            case.send(1, bank_flit(FLIT_WEIGHT_LOAD, cluster, lane, word, rng.getrandbits(64)))
            case.read_weight(cluster, lane, word)
            word = rng.randrange(128)
            case.send(1, bank_flit(FLIT_STATE_LOAD, cluster, lane, word, rng.getrandbits(64)))
            case.read_state(cluster, lane, word)
    case.check()

    case.note("lone readback")
    case.wait_idle()
    case.read_state(2, 5, 127)
    case.check()
    case.wait_idle()
    case.read_weight(3, 7, 255)
    case.check()

    case.note("odd fire")
    case.layer(2, 100, 0, 0, 1000, 15, 103)
    hot = {(0, 2, 101, 1), (2, 0, 100, 3), (2, 7, 103, 0)}
    for cluster, lane in ALL_LANES:
        for word in range(100, 104):
            values = random_potentials(rng, -2000, 999)
            for slot in range(4):
                if (cluster, lane, word, slot) in hot:
                    values[slot] = rng.randint(1000, 32767)
            case.load_state(cluster, lane, word, values)
    case.wait_idle()
    case.fire(2)
    case.check()
    case.wait_idle()
    for cluster, lane, word, _ in sorted(hot):
        case.read_state(cluster, lane, word)
    case.check()

    case.note("one record")
    case.load_state(1, 4, 102, [0, 0, 30000, 0])
    case.wait_idle()
    case.fire(2)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_fire():
    case = Case("fire", "fire", 3, watchdog=50000)
    rng = case.rng

    case.note("clear the bank")
    clear_layer(case, 11, 0, 127)
    case.wait_idle()

    case.note("rows and state")
    rows = {
        0: sparse_row([(n, 7) for n in range(0, 4)]),
        1: sparse_row([(n, -8) for n in range(0, 4)]),
        2: sparse_row([(n, 7) for n in range(4, 8)]),
        3: sparse_row([(n, -1) for n in range(4, 8)]),
        4: sparse_row([(n, 7 if n % 2 else -8) for n in range(8, 12)]),
    }
    images = {}
    for key in ALL_LANES:
        weight = lambda: rng.choice([w for w in range(-8, 8) if w])
        lane_rows = dict(rows)
        lane_rows[252] = sparse_row([(n, weight()) for n in range(16)])
        lane_rows[253] = ([pair(0, 15)] * 33 + [pair(0, 5), pair(weight(), 5)] + [pair(weight(), 0)] * 6
                          + [pair(weight(), 2)])
        lane_rows[254] = [pair(0, 0)] * 650 + sparse_row([(3, weight()), (7, weight())])
        lane_rows[255] = []
        images[key] = bank_of(lane_rows, 256)
    case.load_weights(images)
    for cluster, lane in [(0, 0), (1, 2), (2, 5), (3, 7), (0, 4), (3, 3)]:
        for word in rng.sample(range(8, 128), 12):
            case.load_state(cluster, lane, word, random_potentials(rng))
    case.wait_idle()

    case.note("saturate")
    case.layer(12, 0, 5, 0, 0, 1, 0)
    case.events([(12, 0, 127)] * 40 + [(12, 2, -128)] * 40)
    mixed = []
    for step in range(60):
        payload = 127 if (step // 10) % 2 == 0 else -128
        mixed.append((12, 4, payload))
    case.events(mixed)
    case.wait_idle()

    case.note("fire at 32767")
    case.layer(5, 120, 0, 0, 32767, 15, 7)
    case.fire(5)
    case.check()
    case.wait_idle()
    for cluster, lane in [(0, 0), (3, 7)]:
        for word in range(0, 3):
            case.read_state(cluster, lane, word)
    case.check()

    case.note("negative sat")
    case.events([(12, 1, 127)] * 2 + [(12, 3, -128)] * 3)
    case.wait_idle()
    for cluster, lane in [(1, 1), (2, 6)]:
        for word in range(0, 3):
            case.read_state(cluster, lane, word)
    case.check()

    case.note("fire everything")
    case.layer(6, 100, 0, 0, -32768, 4, 101)
    case.fire(6)
    case.check()

    case.note("negative threshold")
    case.layer(4, 60, 0, 0, -200, 2, 67)
    case.fire(4)
    case.check()

    case.note("128-word window")
    case.layer(3, 5, 0, 0, 3000, 1, 4)
    case.fire(3)
    case.fire(3)
    case.check()
    case.wait_idle()
    for cluster, lane in [(0, 0), (2, 5), (3, 3)]:
        for word in rng.sample(range(128), 6):
            case.read_state(cluster, lane, word)
    case.check()

    case.note("leak 0")
    case.layer(7, 8, 0, 0, 0, 0, 9)
    case.fire(7)
    case.check()
    case.wait_idle()

    case.note("wraps")
    case.layer(29, 126, 6, 252, 40, 1, 3)
    case.events([(29, rng.randrange(6), rng.randint(-128, 127)) for _ in range(40)])
    case.wait_idle()
    for cluster, lane in [(0, 1), (1, 7), (3, 4)]:
        for word in [124, 125, 126, 127, 0, 1, 2, 3]:
            case.read_state(cluster, lane, word)
    case.check()
    case.fire(29)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_forward():
    case = Case("forward", "forwarding", 4, watchdog=30000)
    rng = case.rng
    base, layer = 40, 7

    case.note("rows")
    images = {}
    targets = {}
    for cluster, lane in ALL_LANES:
        target = 4 + lane + 4 * cluster
        targets[cluster, lane] = target
        weight = lambda: rng.choice([w for w in range(-8, 8) if w])
        rows = {
            16: sparse_row([(target, weight())]),
            17: sparse_row([(target, weight())], fillers_after=1),
            18: sparse_row([(target, weight())], fillers_after=2),
            19: sparse_row([(target, weight())], fillers_after=3),
            20: sparse_row([(target + k, weight()) for k in range(4)]),
            21: sparse_row([(target - 2 + k, weight()) for k in range(3)]),
            23: sparse_row([(target, weight()), (target + 5, weight())]),
            24: [],
            25: sparse_row([(target + 1, weight())]),
            26: sparse_row([(target, weight())], fillers_after=5),
            27: sparse_row([(target - 1, weight()), (target, weight())], fillers_after=2),
        }
        if target >= 15:
            rows[22] = [pair(0, 15)] + sparse_row([(target - 15, weight())])
        else:
            rows[22] = [pair(0, target)] + sparse_row([(0, weight())])
        images[cluster, lane] = bank_of(rows, 32)
    case.load_weights(images)
    clear_layer(case, 8, base, base + 15)
    case.wait_idle()
    for cluster, lane in ALL_LANES:
        for word in range(base, base + 9):
            case.load_state(cluster, lane, word, random_potentials(rng, -30000, 30000))
    case.layer(layer, base, 16, 16, 0, 1, base + 15)
    case.wait_idle()

    case.note("fixed distances")
    patterns = [[0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 0], [1, 0, 1, 0], [2, 0, 2, 0], [3, 0, 3, 0], [4, 0, 4, 0],
                [5, 0, 5, 0], [6, 0, 6, 0], [10, 0, 10, 0], [11, 0, 11, 0], [7, 0, 9, 0], [8, 0, 8, 0],
                [0, 6, 0, 6], [4, 5, 4, 5], [11, 11, 11, 11]]
    for pattern in patterns:
        case.events([(layer, index, rng.randint(-128, 127)) for index in pattern])
    case.wait_idle()
    for cluster, lane in ALL_LANES:
        word = base + (targets[cluster, lane] >> 2)
        case.read_state(cluster, lane, word)
        case.read_state(cluster, lane, word + 1)
    case.check()

    case.note("random repeats")
    for phase in range(3):
        sign = [1, -1, 1][phase]
        items = []
        for _ in range(120):
            payload = sign * rng.randint(60, 127) if rng.random() < 0.8 else rng.randint(-128, 127)
            items.append((layer, rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11]), payload))
        case.events(items, per_flit=rng.choice([4, 3, 2, 1]))
    case.wait_idle()
    for cluster, lane in ALL_LANES:
        for word in range(base, base + 9):
            case.read_state(cluster, lane, word)
    case.check()

    case.note("fire")
    case.fire(layer)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_burst():
    case = Case("burst", "burst", 5, watchdog=150000)
    rng = case.rng
    base, layer = 64, 13

    case.note("long rows")
    images = {}
    for cluster, lane in ALL_LANES:
        length = 40 + 12 * lane + 5 * cluster
        rows = {}
        for index in range(4):
            neurons = sorted(rng.sample(range(64), 10))
            updates = sparse_row([(n, rng.choice([-3, -2, -1, 1, 2, 3])) for n in neurons])
            fillers = length - len(updates)
            rows[32 + index] = updates[:5] + [pair(0, 0)] * fillers + updates[5:]
        rows[36] = []
        rows[37] = [pair(0, 0)] * (1090 + cluster) + sparse_row([(n, 1) for n in range(4 * lane, 4 * lane + 6)])
        images[cluster, lane] = bank_of(rows, 40)
    case.load_weights(images)
    clear_layer(case, 9, base, base + 15)
    case.layer(layer, base, 6, 32, 300, 2, base + 15)
    case.wait_idle()
    case.reg_write(REG_EVENTS, 0)

    case.note("full flits")
    case.events([(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(128)])
    case.wait_idle()
    case.reg_read(REG_EVENTS)
    case.reg_read(REG_DROPPED)

    case.note("empty rows")
    case.events([(layer, 4, rng.randint(-128, 127)) for _ in range(256)])
    case.wait_idle()
    case.reg_read(REG_EVENTS)

    case.note("mixed burst")
    case.events([(layer, rng.choice([0, 1, 2, 3, 4, 4, 4]), rng.randint(-128, 127)) for _ in range(160)])
    case.wait_idle()
    case.reg_read(REG_EVENTS)
    for cluster, lane in ALL_LANES[::3]:
        for word in range(base, base + 16, 5):
            case.read_state(cluster, lane, word)
    case.check()

    case.note("row of 1100 pairs")
    case.events([(layer, 5, 3), (layer, 0, 9), (layer, 5, -2)])
    case.wait_idle()
    for cluster, lane in ALL_LANES:
        case.read_state(cluster, lane, base + lane)
        case.read_state(cluster, lane, base + lane + 1)
    case.check()

    case.note("fire")
    case.fire(layer)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_order():
    case = Case("order", "ordering", 6, watchdog=30000)
    rng = case.rng
    base, layer = 20, 14

    case.note("rows")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {
            40: [],
            41: sparse_row([(n, rng.choice([1, 2, 3, 4])) for n in range(0, 16, 2)]),
            42: sparse_row([(0, 5)]),
            43: [] if lane % 2 else sparse_row([(n, 1) for n in range(3, 12)], fillers_after=20),
        }
        images[cluster, lane] = bank_of(rows, 44)
    case.load_weights(images)
    for cluster, lane in ALL_LANES:
        for word in range(base, base + 4):
            case.load_state(cluster, lane, word, random_potentials(rng, -400, 400))
    case.layer(layer, base, 4, 40, 500, 1, base + 3)
    case.wait_idle()

    case.note("empty rows, fire")
    items = [(layer, rng.choice([0, 0, 0, 3, 3, 1]), rng.randint(-128, 127)) for _ in range(120)]
    items += [(layer, 1, 100), (layer, 1, 100)]
    case.events(items)
    case.fire(layer)
    case.check()
    case.wait_idle()

    case.note("event after fire")
    for cluster, lane in ALL_LANES:
        case.load_state(cluster, lane, base, [1200, 0, 0, 0])
    case.wait_idle()
    case.fire(layer)
    case.events([(layer, 2, 7), (layer, 2, -3)])
    case.check()
    case.wait_idle()
    for cluster, lane in ALL_LANES[::5]:
        case.read_state(cluster, lane, base)
    case.check()

    case.note("fire behind burst")
    case.events([(layer, 1, rng.randint(20, 127)) for _ in range(32)])
    case.fire(layer)
    case.events([(layer, 2, 90)])
    case.fire(layer)
    case.check()
    case.wait_idle()
    for cluster, lane in ALL_LANES[::4]:
        for word in range(base, base + 4):
            case.read_state(cluster, lane, word)
    case.check()

    # A state load that reaches the lane head as an event retires must still
    # wait for the event's last updates, which are in the read, flight and add
    # stages then. The word lies outside layer 14, so arrival order does not
    # change the result.
    case.note("load after event")
    spare = 90
    targets = [(0, 4), (1, 1), (2, 6), (3, 3)]
    for cluster, lane in targets:
        case.load_state(cluster, lane, spare, random_potentials(rng))
    case.wait_idle()
    for cluster, lane in targets:
        case.events([(layer, 1, rng.randint(-20, 20)) for _ in range(4)])
        case.wait(12)
        case.load_state(cluster, lane, spare, random_potentials(rng))
        case.wait_idle()
    for cluster, lane in targets:
        case.read_state(cluster, lane, spare)
    case.check()
    case.counters()
    case.end()


def case_egress():
    case = Case("egress", "egress stalls", 7, watchdog=40000, egress_buffers=2)
    rng = case.rng
    base, layer = 0, 15

    case.note("rows")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {0: sparse_row([(n, rng.choice([w for w in range(-8, 8) if w])) for n in range(256)])}
        images[cluster, lane] = bank_of(rows, 2)
    case.load_weights(images)
    clear_layer(case, 16, base, base + 63)
    case.wait_idle()

    def spikes(leak, spread):
        probe = copy.deepcopy(case.core)
        payloads = [rng.randint(-128, 127) for _ in range(3)]
        for payload in payloads:
            for cluster, lane in ALL_LANES:
                for neuron, weight in walk_row(probe.weights[cluster][lane], 0):
                    probe.update(cluster, lane, base, neuron, payload * weight)
        leaked = sorted(v - (v >> leak) for cluster, lane in ALL_LANES for word in range(64)
                        for v in potentials(probe.state[cluster][lane][word]))
        case.layer(layer, base, 1, 0, leaked[int(spread * len(leaked))], leak, base + 63)
        case.events([(layer, 0, payload) for payload in payloads])

    case.note("withhold mid fire")
    spikes(2, 0.5)
    case.egress(delay=1)
    case.fire(layer)
    case.wait(400)
    case.egress(withhold=True)
    case.wait(600)
    case.egress(delay=3, gate=60)
    case.check()

    case.note("stalls everywhere")
    case.wait_idle()
    spikes(1, 0.7)
    case.egress(delay=0, gate=20)
    case.fire(layer)
    case.read_weight(1, 1, 5)
    case.check()

    case.note("withheld at start")
    case.wait_idle()
    spikes(3, 0.9)
    case.egress(withhold=True)
    case.fire(layer)
    case.read_weight(3, 2, 1)
    case.wait(1500)
    for cluster, lane in ALL_LANES[::2]:
        case.read_state(cluster, lane, rng.randrange(64))
    case.wait(200)
    case.reg_read(REG_STATUS, 0x0, mask=0x1)
    case.egress(delay=5, gate=120)
    case.wait(300)
    case.egress(withhold=True)
    case.wait(300)
    case.egress(delay=0, gate=255)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_core_reset():
    case = Case("core_reset", "rst_n", 8, watchdog=40000)
    rng = case.rng
    base, layer = 30, 17

    case.note("setup")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {60 + k: sparse_row([(n, rng.choice([-2, -1, 1, 2])) for n in sorted(rng.sample(range(32), 12))],
                                   fillers_after=30) for k in range(4)}
        images[cluster, lane] = bank_of(rows, 64)
    case.load_weights(images)
    case.layer(layer, base, 4, 60, 400, 1, base + 7)
    case.reg_write(REG_TABLE + 4 * 40, integration_entry(3, 3, 3, False))
    case.wait_idle()

    kept = [(cluster, lane, word) for cluster, lane in ALL_LANES[1::6] for word in (100, 101, 127)]
    for cluster, lane, word in kept:
        case.load_state(cluster, lane, word, random_potentials(rng))
    case.wait_idle()

    case.note("reset mid access")
    entry = REG_TABLE + 4 * 40
    for number, (delay, phase) in enumerate([(3, 1300), (17, 3900), (31, 6400), (46, 8800), (58, 2500)]):
        value = integration_entry(number + 5, number, 2 * number, False)
        case.reg_write(entry, value, wait=False)
        case.wait(delay)
        case.core_reset(16, phase)
        case.reg_join()
        case.op(OP_WAIT_CREDITS)
        case.reg_read(entry)
    for delay, phase in [(9, 5100), (40, 7300)]:
        case.reg_read(REG_ID, wait=False)
        case.wait(delay)
        case.core_reset(16, phase)
        case.reg_join()

    for cluster, lane, word in kept:
        case.read_state(cluster, lane, word)
    case.check()

    case.note("first cycle")
    for phase in (2200, 7700):
        case.core_reset(16, phase)
        case.reg_read(REG_ID, wait=False)
        case.read_weight(2, 3, 30)
        case.reg_join()
        case.op(OP_WAIT_CREDITS)
        case.check()
        case.reg_write(REG_ERROR, 0xF)

    case.note("reset mid traffic")
    clear_layer(case, 18, base, base + 7)
    items = [(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(160)]
    case.events(items)
    for word in range(30, 38):
        case.read_weight(1, 6, word)
    case.reg_read(REG_ID, wait=False)
    case.wait(300)
    case.core_reset(24, 5000)
    case.reg_join()
    case.op(OP_WAIT_CREDITS)
    case.discard()
    case.core.forget_state(range(base, base + 8))
    case.reg_write(REG_ERROR, 0xF)

    case.note("after reset")
    case.reg_read(REG_EVENTS)
    clear_layer(case, 18, base, base + 7)
    case.events([(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(40)])
    case.fire(layer)
    case.check()
    case.wait_idle()
    case.counters()

    case.note("reset at egress")
    case.events([(layer, rng.randrange(4), rng.randint(60, 127)) for _ in range(12)])
    case.egress(withhold=True)
    case.fire(layer)
    case.wait(1200)
    case.core_reset(16, 9400)
    case.op(OP_WAIT_CREDITS)
    case.egress()
    case.discard()
    case.core.forget_state(range(base, base + 8))
    case.reg_write(REG_ERROR, 0xF)
    clear_layer(case, 18, base, base + 7)
    case.events([(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(12)])
    case.fire(layer)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_reg_reset():
    case = Case("reg_reset", "reg_rst_n", 9, watchdog=40000)
    rng = case.rng
    base, layer = 50, 19

    case.note("setup")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {70 + k: sparse_row([(n, rng.choice([-2, -1, 1, 2])) for n in sorted(rng.sample(range(32), 12))],
                                   fillers_after=30) for k in range(4)}
        images[cluster, lane] = bank_of(rows, 74)
    case.load_weights(images)
    clear_layer(case, 20, base, base + 7)
    case.layer(layer, base, 4, 70, 300, 1, base + 7)
    entry = REG_TABLE + 4 * 42
    old = integration_entry(1, 1, 1, False)
    case.reg_write(entry, old)
    case.wait_idle()

    case.note("reset mid access")
    for number, (delay, phase) in enumerate([(5, 1700), (20, 4300), (40, 6900), (70, 9100), (100, 300)]):
        new = integration_entry(number + 9, number + 1, 3 * number, False)
        case.reg_write(entry, new, wait=False)
        case.wait(delay)
        case.register_reset(4, phase)
        case.reg_read(entry, expect=old, either=new, wait=False)
        case.reg_join()
        old = integration_entry(number + 20, number, number, False)
        case.reg_write(entry, old)
        case.reg_read(entry)
    for delay, phase in [(12, 2900), (33, 8100)]:
        case.reg_read(REG_ID, wait=False)
        case.wait(delay)
        case.register_reset(5, phase)
        case.reg_read(REG_ID, wait=False)
        case.reg_join()

    case.note("reset mid traffic")
    case.reg_write(REG_EVENTS, 0)
    case.reg_write(REG_SPIKES, 0)
    items = [(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(160)]
    case.events(items)
    for word in range(35, 50, 3):
        case.read_weight(0, 5, word)
    case.wait(150)
    case.register_reset(4, 5600)
    case.reg_read(REG_ID, wait=False)
    case.wait(400)
    case.reg_read(REG_STATUS, expect=0, mask=0, wait=False)
    case.wait(20)
    case.register_reset(6, 3100)
    case.reg_read(REG_ID)
    case.fire(layer)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def register_checks(case):
    rng = case.rng

    case.note("id and status")
    case.reg_read(REG_ID, CORE_ID)
    case.reg_read(0x0002, CORE_ID)
    case.reg_read(REG_STATUS, 0x7)
    case.reg_write(REG_ID, 0x12345678)
    case.reg_write(REG_STATUS, 0xFFFFFFFF)
    case.reg_read(REG_ID, CORE_ID)
    case.reg_read(REG_STATUS, 0x7)

    case.note("unmapped")
    for addr in (0x0018, 0x001C, 0x0100, 0x03FC, 0x0500, 0x8000, 0xFFFC):
        case.reg_write(addr, rng.getrandbits(32))
        case.reg_read(addr, 0)

    case.note("table")
    for index in range(64):
        value = rng.getrandbits(28)
        if index % 2 == 0:
            value &= ~1
        case.reg_write(REG_TABLE + 4 * index, value | (rng.getrandbits(4) << 28), wait=False)
    case.reg_join()
    for index in rng.sample(range(64), 64):
        case.reg_read(REG_TABLE + 4 * index, wait=index % 3 == 0)
    case.reg_join()
    case.reg_write(REG_TABLE + 4 * 2 + 1, 0x0ABCDEF)
    case.reg_read(REG_TABLE + 4 * 2 + 3)
    case.reg_read(REG_TABLE + 4 * 2)
    case.reg_write(REG_ERROR, 0xF)

    case.note("layers")
    base = 10
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {k: sparse_row([(n, rng.choice([-2, -1, 1, 2])) for n in sorted(rng.sample(range(16), 6))],
                              fillers_after=60 if k == 3 else 0) for k in range(4)}
        images[cluster, lane] = bank_of(rows, 4)
    case.load_weights(images)
    clear_layer(case, 22, base, base + 3)
    case.layer(21, base, 4, 0, 4, 1, base + 3)
    case.layer(10, base, 4, 0, 100, 1, base + 3, valid=False)
    case.wait_idle()
    case.reg_write(REG_DROPPED, 0)
    case.reg_write(REG_EVENTS, 0)
    case.reg_write(REG_SPIKES, 0)
    case.counters()

    case.note("invalid layer")
    case.events([(10, 0, 5), (21, 0, 5), (10, 1, 1)])
    case.events([(40, 0, 5)])
    case.events([(63, 2, -5), (21, 1, 9), (32, 0, 1), (21, 2, -9)])
    case.wait_idle()
    case.counters()
    case.reg_write(REG_ERROR, 0x2)
    case.reg_read(REG_ERROR)
    case.reg_write(REG_ERROR, 0x1)
    case.reg_read(REG_ERROR)

    case.note("input past count")
    case.events([(21, 4, 1), (21, 255, 1), (21, 16383, 1), (21, 2, 1)])
    case.wait_idle()
    case.counters()
    case.reg_write(REG_ERROR, 0x2)
    case.counters()

    case.note("bad flits")
    for kind in (0, 3, 4, 6, 8, 15):
        case.send(0, (kind << 124) | rng.getrandbits(100))
    for count in (0, 5, 7):
        case.send(0, event_flit([event(21, 0, 50)] * 4, count=count))
    case.wait_idle()
    case.counters()
    for kind in (0, 1, 2, 3, 8, 15):
        case.send(1, (kind << 124) | bank_flit(0, 0, 0, 2, 0x5555))
    case.wait_idle()
    case.counters()
    case.reg_write(REG_ERROR, 0x4)
    case.counters()
    case.reg_write(REG_ERROR, 0x8)
    case.counters()
    case.read_weight(0, 0, 2)
    case.check()

    case.note("fire errors")
    case.fire(10)
    case.fire(40)
    case.wait_idle()
    case.counters()
    case.reg_write(REG_ERROR, 0xF)
    case.fire(21)
    case.check()
    case.wait_idle()
    case.counters()

    case.note("dropped saturates")
    case.reg_write(REG_DROPPED, 0)
    case.repeat(0, event_flit([event(10, 1, 1)] * 4), 16400)
    case.wait_idle()
    case.counters()

    case.note("busy status")
    case.events([(21, 3, 3)] * 64)
    case.reg_read(REG_STATUS, 0x0, mask=0x3)
    case.wait_idle()
    case.reg_read(REG_STATUS, 0x7)
    case.counters()
    case.reg_write(REG_DROPPED, 0)
    case.reg_write(REG_EVENTS, 0xFFFFFFFF)
    case.reg_write(REG_SPIKES, 0x1)
    case.counters()


def case_errors():
    case = Case("errors", "registers", 10, watchdog=260000)
    register_checks(case)
    case.end()


def case_stream():
    case = Case("stream", "two channels", 11, watchdog=60000, egress_buffers=255)
    rng = case.rng
    base, layer = 80, 23

    case.note("setup")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {100 + k: sparse_row([(n, rng.choice([-2, -1, 1, 2])) for n in sorted(rng.sample(range(64), 16))],
                                    fillers_after=44) for k in range(4)}
        images[cluster, lane] = bank_of(rows, 104)
    case.load_weights(images)
    clear_layer(case, 24, base, base + 15)
    for cluster, lane in ALL_LANES[::3]:
        for word in range(0, 8):
            case.load_state(cluster, lane, word, random_potentials(rng))
    case.layer(layer, base, 4, 100, 200, 1, base + 15)
    case.wait_idle()
    case.reg_write(REG_EVENTS, 0)

    case.note("stream")
    ch1 = []
    for cluster, lane in ALL_LANES[::3]:
        ch1.append(bank_flit(FLIT_WEIGHT_READ, cluster, lane, rng.randrange(50, 76)))
        ch1.append(bank_flit(FLIT_STATE_READ, cluster, lane, rng.randrange(8)))
        word = rng.randrange(200, 256)
        ch1.append(bank_flit(FLIT_WEIGHT_LOAD, cluster, lane, word, rng.getrandbits(64)))
        ch1.append(bank_flit(FLIT_WEIGHT_READ, cluster, lane, word))
    items = [(layer, rng.randrange(4), rng.randint(-128, 127)) for _ in range(200)]
    for number in range(0, len(items), 4):
        case.events(items[number:number + 4])
        if number // 4 < len(ch1):
            case.send(1, ch1[number // 4])
    case.check()
    case.reg_read(REG_STATUS, 0x0, mask=0x2)

    case.wait_idle()
    case.reg_read(REG_EVENTS)
    case.fire(layer)
    case.check()
    case.wait_idle()

    # Check that a fire is not held back by a long stream of readbacks: its
    # records must arrive while the channel 1 buffer still holds commands.
    case.note("fire in a stream")
    case.layer(30, base, 0, 0, -32768, 1, base + 15)
    readbacks = [bank_flit(FLIT_WEIGHT_READ, *rng.choice(ALL_LANES), rng.randrange(50, 76)) for _ in range(300)]
    for flit in readbacks[:20]:
        case.send(1, flit)
    case.fire(30)
    spikes = len(case.pending) - 20
    for flit in readbacks[20:]:
        case.send(1, flit)
    case.op(OP_AWAIT_SPIKES, spikes)
    case.reg_read(REG_STATUS, 0x0, mask=0x4)
    case.check()
    case.wait_idle()
    case.counters()
    case.end()


def case_random():
    case = Case("random", "random traffic", 12, watchdog=80000, egress_buffers=3)
    rng = case.rng
    windows = {25: (0, 11), 26: (20, 27), 27: (100, 115)}

    case.note("setup")
    images = {}
    for cluster, lane in ALL_LANES:
        rows = {}
        for index in range(24):
            length = rng.choice([0, 1, 3, 8, 20, 40])
            neurons = sorted(rng.sample(range(32), min(length, 32)))
            rows[index] = sparse_row([(n, rng.choice([w for w in range(-8, 8) if w])) for n in neurons],
                                     fillers_after=rng.choice([0, 0, 1, 5]))
        images[cluster, lane] = bank_of(rows, 24)
    case.load_weights(images)
    for layer, (base, last) in windows.items():
        case.layer(layer, base, 8, 8 * (layer - 25), rng.randint(-50, 600), rng.randint(1, 6), last)
        for cluster, lane in ALL_LANES:
            for word in range(base, last + 1):
                case.load_state(cluster, lane, word, random_potentials(rng, -300, 300))
    case.layer(28, 0, 8, 0, 0, 1, 0, valid=False)
    case.reg_write(REG_ERROR, 0xF)
    case.wait_idle()

    for step in range(14):
        case.note(f"round {step}")
        case.egress(delay=rng.randint(0, 6), gate=rng.choice([30, 120, 255]))
        for _ in range(rng.randint(4, 30)):
            layer = rng.choice([25, 26, 27, 25, 26, 27, 28])
            count = rng.randint(1, 4)
            case.events([(layer, rng.randrange(9), rng.randint(-128, 127)) for _ in range(count)])
        for _ in range(rng.randint(0, 3)):
            cluster, lane = rng.choice(ALL_LANES)
            case.read_weight(cluster, lane, rng.choice(sorted(images[cluster, lane])))
        for layer in rng.sample(sorted(windows), rng.randint(1, 3)):
            case.fire(layer)
        case.check()
        if step % 4 == 3:
            case.wait_idle()
            case.counters()
            base, last = windows[rng.choice(sorted(windows))]
            for _ in range(6):
                cluster, lane = rng.choice(ALL_LANES)
                case.read_state(cluster, lane, rng.randint(base, last))
            case.check()
    case.wait_idle()
    case.counters()
    case.end()


def read_cycle_checks(case):
    layer = 31

    case.note("empty rows")
    case.load_weights({key: bank_of({0: [], 1: []}, 2) for key in ALL_LANES})
    case.layer(layer, 0, 2, 0, 0, 1, 0)
    case.wait_idle()
    case.counters()

    # Send one event 30 cycles after each read is queued. It reaches its counter
    # about 13 cycles after the read has taken its value and about 14 before
    # reg_clk takes the acknowledge, so the read returns the count from before it.
    # A register gap of 3 or more starts the read after the event.
    reads = [(REG_DROPPED, (40, 0, 5)), (REG_EVENTS, (layer, 1, 9)), (REG_ERROR, (layer, 2, 1)),
             (REG_DROPPED, (63, 2, -5)), (REG_EVENTS, (layer, 0, -3))]
    for addr, item in reads:
        case.note(f"event in read {addr:02x}")
        case.reg_read(addr, wait=False)
        case.wait(30)
        case.events([item])
        case.reg_join()
        case.reg_read(addr)
        case.wait_idle()
    case.counters()


# Check the read cycle in the errors run, after the error checks, because the
# bench takes at most twelve runs.
def case_errors_reads():
    case = Case("errors_reads", "registers", 10, watchdog=260000)
    register_checks(case)
    case.wait_idle()
    read_cycle_checks(case)
    case.end()


CASES = {
    "workload": case_workload,
    "loads": case_loads,
    "fire": case_fire,
    "forward": case_forward,
    "burst": case_burst,
    "order": case_order,
    "egress": case_egress,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "errors": case_errors,
    "errors_reads": case_errors_reads,
    "stream": case_stream,
    "random": case_random,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        CASES[name]()


if __name__ == "__main__":
    main()
