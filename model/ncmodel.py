"""nc_core reference model"""

CLUSTERS = 4
LANES = 8
WEIGHT_WORDS = 256
STATE_WORDS = 128

CORE_ID = 0x4E430100

REG_ID = 0x0000
REG_STATUS = 0x0004
REG_ERROR = 0x0008
REG_DROPPED = 0x000C
REG_EVENTS = 0x0010
REG_SPIKES = 0x0014
REG_TABLE = 0x0400

ERR_LAYER = 1
ERR_COUNT = 2
ERR_FLIT0 = 4
ERR_FLIT1 = 8

FLIT_EVENTS = 1
FLIT_FIRE = 2
FLIT_WEIGHT_LOAD = 4
FLIT_STATE_LOAD = 5
FLIT_WEIGHT_READ = 6
FLIT_STATE_READ = 7

OUT_SPIKES = 8
OUT_READBACK = 9

MASK64 = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# field packing

def integration_entry(state_base, input_count, rp_base, valid=True):
    return (state_base << 17) | (input_count << 9) | (rp_base << 1) | int(valid)


def fire_entry(threshold, leak, last_word):
    return ((threshold & 0xFFFF) << 11) | (leak << 7) | last_word


def row_pointer(pairs, first_word, first_pair=0):
    return (pairs << 16) | (first_pair << 8) | first_word


def pair(weight, run):
    return ((weight & 0xF) << 4) | run


def event(layer, neuron, payload):
    return (layer << 22) | (neuron << 8) | (payload & 0xFF)


def event_flit(events, count=None):
    flit = (FLIT_EVENTS << 124) | ((len(events) if count is None else count) << 112)
    for k, ev in enumerate(events):
        flit |= ev << (28 * k)
    return flit


def fire_flit(layer):
    return (FLIT_FIRE << 124) | layer


def bank_flit(kind, cluster, lane, word, data=0):
    return (kind << 124) | (cluster << 75) | (lane << 72) | (word << 64) | (data & MASK64)


def state_word(potentials):
    word = 0
    for slot, value in enumerate(potentials):
        word |= (value & 0xFFFF) << (16 * slot)
    return word


def potentials(word):
    return [signed(word >> (16 * slot), 16) for slot in range(4)]


def spike_record(layer, cluster, word, mask):
    return (OUT_SPIKES << 124) | (layer << 41) | (cluster << 39) | (word << 32) | mask


def readback_record(bank, cluster, lane, word, data):
    return (OUT_READBACK << 124) | (bank << 77) | (cluster << 75) | (lane << 72) | (word << 64) | data


class UnknownData(Exception):
    pass


class Core:
    """Architectural state of nc_core and its response to mesh and register traffic.

    Bank words and table entries that were never written are None. Touching one
    raises UnknownData, so a generated case can never depend on power-up content.
    """

    def __init__(self):
        self.table = [None] * 64
        self.weights = [[[None] * WEIGHT_WORDS for _ in range(LANES)] for _ in range(CLUSTERS)]
        self.state = [[[None] * STATE_WORDS for _ in range(LANES)] for _ in range(CLUSTERS)]
        self.error = 0
        self.dropped = 0
        self.events = 0
        self.spikes = 0
        self.updates = 0

    # resets

    def core_reset(self):
        self.error = None
        self.dropped = 0
        self.events = 0
        self.spikes = 0

    def forget_state(self, words):
        for cluster in range(CLUSTERS):
            for lane in range(LANES):
                for word in words:
                    self.state[cluster][lane][word % STATE_WORDS] = None

    # register port

    def reg_read(self, addr):
        addr &= 0xFFFC
        if addr == REG_ID:
            return CORE_ID
        if addr == REG_STATUS:
            return 0x7
        if addr == REG_ERROR:
            if self.error is None:
                raise UnknownData("error register after reset")
            return self.error
        if addr == REG_DROPPED:
            return self.dropped
        if addr == REG_EVENTS:
            return self.events
        if addr == REG_SPIKES:
            return self.spikes
        if REG_TABLE <= addr < REG_TABLE + 0x100:
            entry = self.table[(addr - REG_TABLE) >> 2]
            if entry is None:
                raise UnknownData(f"table entry {(addr - REG_TABLE) >> 2}")
            return entry
        return 0

    def reg_write(self, addr, data):
        addr &= 0xFFFC
        if addr == REG_ERROR:
            if self.error is not None:
                self.error &= ~data & 0xF
            elif data & 0xF == 0xF:
                self.error = 0
        elif addr == REG_DROPPED:
            self.dropped = 0
        elif addr == REG_EVENTS:
            self.events = 0
        elif addr == REG_SPIKES:
            self.spikes = 0
        elif REG_TABLE <= addr < REG_TABLE + 0x100:
            self.table[(addr - REG_TABLE) >> 2] = data & 0xFFFFFFF

    # mesh ingress

    def flit(self, channel, flit):
        """Apply one ingress flit and return the egress records that it causes."""
        kind = flit >> 124
        if channel == 0 and kind == FLIT_EVENTS:
            count = (flit >> 112) & 0x7
            if 1 <= count <= 4:
                for k in range(count):
                    self.event((flit >> (28 * k)) & 0xFFFFFFF)
                return []
        elif channel == 0 and kind == FLIT_FIRE:
            return self.fire(flit & 0x3F)
        elif channel == 1 and FLIT_WEIGHT_LOAD <= kind <= FLIT_STATE_READ:
            return self.bank_command(kind, flit)
        self.set_error(ERR_FLIT0 if channel == 0 else ERR_FLIT1)
        return []

    def set_error(self, bit):
        if self.error is not None:
            self.error |= bit

    def entry(self, index):
        value = self.table[index]
        if value is None:
            raise UnknownData(f"table entry {index}")
        return value

    def layer_valid(self, layer):
        return layer < 32 and self.entry(2 * layer) & 1

    def drop(self, bit):
        self.set_error(bit)
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def event(self, ev):
        layer = ev >> 22
        neuron = (ev >> 8) & 0x3FFF
        payload = signed(ev, 8)
        if not self.layer_valid(layer):
            self.drop(ERR_LAYER)
            return
        integration = self.entry(2 * layer)
        if neuron >= (integration >> 9) & 0xFF:
            self.drop(ERR_COUNT)
            return
        self.events = (self.events + 1) & 0xFFFFFFFF
        base = (integration >> 17) & 0x7F
        row = ((integration >> 1) & 0xFF) + neuron
        for cluster in range(CLUSTERS):
            for lane in range(LANES):
                for index, weight in walk_row(self.weights[cluster][lane], row):
                    self.update(cluster, lane, base, index, payload * weight)

    def update(self, cluster, lane, base, index, product):
        bank = self.state[cluster][lane]
        word = (base + (index >> 2)) % STATE_WORDS
        if bank[word] is None:
            raise UnknownData(f"state c{cluster} l{lane} w{word}")
        values = potentials(bank[word])
        values[index % 4] = sat16(values[index % 4] + product)
        bank[word] = state_word(values)
        self.updates += 1

    def fire(self, layer):
        if not self.layer_valid(layer):
            self.set_error(ERR_LAYER)
            return []
        integration = self.entry(2 * layer)
        settings = self.entry(2 * layer + 1)
        base = (integration >> 17) & 0x7F
        last = settings & 0x7F
        leak = (settings >> 7) & 0xF
        threshold = signed(settings >> 11, 16)
        records = []
        for cluster in range(CLUSTERS):
            for step in range((last - base) % STATE_WORDS + 1):
                word = (base + step) % STATE_WORDS
                mask = 0
                for lane in range(LANES):
                    bank = self.state[cluster][lane]
                    if bank[word] is None and leak:
                        raise UnknownData(f"state c{cluster} l{lane} w{word}")
                    values = potentials(bank[word] or 0)
                    for slot in range(4):
                        u = values[slot] - (values[slot] >> leak)
                        if u >= threshold:
                            mask |= 1 << (4 * lane + slot)
                            u = 0
                        values[slot] = u
                    bank[word] = state_word(values)
                if mask:
                    records.append(spike_record(layer, cluster, word, mask))
        self.spikes = (self.spikes + len(records)) & 0xFFFFFFFF
        return records

    def bank_command(self, kind, flit):
        cluster = (flit >> 75) & 0x3
        lane = (flit >> 72) & 0x7
        data = flit & MASK64
        if kind in (FLIT_WEIGHT_LOAD, FLIT_WEIGHT_READ):
            bank = self.weights[cluster][lane]
            word = (flit >> 64) & 0xFF
        else:
            bank = self.state[cluster][lane]
            word = (flit >> 64) & 0x7F
        if kind in (FLIT_WEIGHT_LOAD, FLIT_STATE_LOAD):
            bank[word] = data
            return []
        if bank[word] is None:
            raise UnknownData(f"readback c{cluster} l{lane} w{word}")
        return [readback_record(int(kind == FLIT_STATE_READ), cluster, lane, word, bank[word])]


def walk_row(bank, row):
    """Yield (neuron, weight) for every nonzero pair of row pointer `row`."""
    row %= WEIGHT_WORDS
    if bank[row >> 1] is None:
        raise UnknownData(f"row pointer {row}")
    pointer = (bank[row >> 1] >> (32 * (row & 1))) & 0xFFFFFFFF
    count = (pointer >> 16) & 0xFFF
    first = ((pointer & 0xFF) << 3) | ((pointer >> 8) & 0x7)
    neuron = 0
    for k in range(count):
        position = (first + k) % (8 * WEIGHT_WORDS)
        word = bank[position >> 3]
        if word is None:
            raise UnknownData(f"weight word {position >> 3}")
        code = (word >> (8 * (position & 7))) & 0xFF
        weight = signed(code >> 4, 4)
        neuron = (neuron + (code & 0xF)) % 512
        if weight:
            yield neuron, weight
            neuron = (neuron + 1) % 512


def encode_row(weights):
    """Run-length code a dense weight list into pairs, with fillers for runs over 15."""
    pairs = []
    run = 0
    for weight in weights:
        if weight == 0:
            run += 1
            continue
        while run > 15:
            pairs.append(pair(0, 15))
            run -= 15
        pairs.append(pair(weight, run))
        run = 0
    return pairs


class BankImage:
    """Lays out row pointers and rows in one lane's weight bank."""

    def __init__(self, pointer_count):
        self.words = {}
        self.pointers = {}
        self.next_pair = 8 * ((pointer_count + 1) // 2)

    def add_row(self, index, pairs, first_pair=None):
        start = self.next_pair if first_pair is None else first_pair
        for k, code in enumerate(pairs):
            position = start + k
            word = position >> 3
            self.words[word] = self.words.get(word, 0) | (code << (8 * (position & 7)))
        self.pointers[index] = row_pointer(len(pairs), start >> 3, start & 7)
        if first_pair is None:
            self.next_pair = start + len(pairs)
        if self.next_pair > 8 * WEIGHT_WORDS:
            raise ValueError("weight bank overflow")
        return start

    def share_row(self, index, other):
        self.pointers[index] = self.pointers[other]

    def image(self):
        """Return {word: value} with every pointer word and row word."""
        words = dict(self.words)
        for index, pointer in self.pointers.items():
            shift = 32 * (index & 1)
            words[index >> 1] = (words.get(index >> 1, 0) & ~(0xFFFFFFFF << shift)) | (pointer << shift)
        return words
