# =============================================================================
# sxi_model.py : reference model of the sparse-index intersector
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and field layouts
# -----------------------------------------------------------------------------

CMP_WIDTH = 8
ROW_COORDS = 8
ROWS = 256
LANES = 8
PORTS = 4

STORE_SUM_A = 0
STORE_SUM_B = 1
STORE_FINE_A = 2
STORE_FINE_B = 3

REG_ID = 0x0000
REG_PARAM = 0x0004
REG_CTRL = 0x0008
REG_STATUS = 0x000C
REG_ERROR = 0x0010
REG_JOBS = 0x0020
REG_RECORDS = 0x0024
REG_FILL_ROWS = 0x0028
REG_DROPPED = 0x002C

ID_VALUE = 0x53580001
PARAM_VALUE = CMP_WIDTH | (LANES << 8) | (PORTS << 16)

ERROR_DESC = 0x1
ERROR_DISABLED = 0x2
ERROR_FILL = 0x4

MASK32 = 0xFFFFFFFF


def make_entry(block, row, pop):
    return (block & 0x3FF) | ((row & 0xFF) << 10) | ((pop & 0x7F) << 18)


def entry_fields(entry):
    return entry & 0x3FF, (entry >> 10) & 0xFF, (entry >> 18) & 0x7F


def make_row(coords):
    value = 0
    for position, coord in enumerate(coords):
        value |= (coord & 0xFFFF) << (16 * position)
    return value


def row_coord(row_value, position):
    return (row_value >> (16 * position)) & 0xFFFF


# -----------------------------------------------------------------------------
# Descriptors, records, beats
# -----------------------------------------------------------------------------

@dataclass
class Descriptor:
    lane: int
    port: int
    tag: int
    a_first: int
    a_count: int
    b_first: int
    b_count: int
    reserved: int = 0

    def encode(self):
        return ((self.lane & 0x7)
                | ((self.port & 0x3) << 3)
                | ((self.tag & 0xFF) << 5)
                | ((self.a_first & 0xFF) << 13)
                | ((self.a_count & 0x1FF) << 21)
                | ((self.b_first & 0xFF) << 30)
                | ((self.b_count & 0x1FF) << 38)
                | ((self.reserved & 0x1FFFF) << 47))

    @staticmethod
    def decode(word):
        return Descriptor(lane=word & 0x7,
                          port=(word >> 3) & 0x3,
                          tag=(word >> 5) & 0xFF,
                          a_first=(word >> 13) & 0xFF,
                          a_count=(word >> 21) & 0x1FF,
                          b_first=(word >> 30) & 0xFF,
                          b_count=(word >> 38) & 0x1FF,
                          reserved=(word >> 47) & 0x1FFFF)

    def malformed(self):
        return (self.reserved != 0
                or self.a_count > ROWS
                or self.b_count > ROWS
                or self.a_first + self.a_count > ROWS
                or self.b_first + self.b_count > ROWS)

    def job_data(self):
        return (self.encode() >> 3) & ((1 << 44) - 1)


@dataclass
class Record:
    coord: int
    a_index: int
    b_index: int

    def encode(self):
        return (self.coord & 0xFFFF) | ((self.a_index & 0xFFFF) << 16) | ((self.b_index & 0xFFFF) << 32)


def make_beat(records, tag, last, lane):
    beat = 0
    for slot, record in enumerate(records):
        beat |= record.encode() << (48 * slot)
        beat |= 1 << (104 + slot)
    return beat | ((tag & 0xFF) << 96) | (int(last) << 106) | ((lane & 0x7) << 107)


@dataclass
class FillBeat:
    data: int
    keep: int
    dest: int
    user: int
    last: bool


@dataclass
class FillOutcome:
    lane: int
    store: int
    malformed: bool
    writes: list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Fine step
# -----------------------------------------------------------------------------

@dataclass
class PairResult:
    records: list
    steps: int
    retired_a: int
    retired_b: int


def fine_pair(coords_a, coords_b, base_a, base_b, width=CMP_WIDTH):
    count_a = len(coords_a)
    count_b = len(coords_b)
    if count_a == 0 or count_b == 0:
        return PairResult([], 1, min(width, count_a), min(width, count_b))

    records = []
    steps = 0
    retired_a = 0
    retired_b = 0
    pointer_a = 0
    pointer_b = 0
    while True:
        window_a = coords_a[pointer_a:pointer_a + width]
        window_b = coords_b[pointer_b:pointer_b + width]
        last_a = window_a[-1]
        last_b = window_b[-1]
        advance_a = sum(1 for coord in window_a if coord <= last_b)
        advance_b = sum(1 for coord in window_b if coord <= last_a)

        matches = []
        for i, coord_a in enumerate(window_a):
            for j, coord_b in enumerate(window_b):
                if coord_a == coord_b:
                    matches.append(Record(coord_a, base_a + pointer_a + i, base_b + pointer_b + j))
        matches.sort(key=lambda record: record.coord)
        records.extend(matches)
        steps += 1

        # The step that ends the pair retires the rest of both windows
        if pointer_a + advance_a >= count_a or pointer_b + advance_b >= count_b:
            retired_a += min(width, count_a - pointer_a)
            retired_b += min(width, count_b - pointer_b)
            break
        retired_a += advance_a
        retired_b += advance_b
        pointer_a += advance_a
        pointer_b += advance_b

    return PairResult(records, steps, retired_a, retired_b)


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

class UnknownRow(Exception):
    pass


@dataclass
class JobResult:
    records: list = field(default_factory=list)
    coarse_steps: int = 0
    skip_steps: int = 0
    fine_steps: int = 0
    pairs: int = 0
    retired_a: int = 0
    retired_b: int = 0
    reads: set = field(default_factory=set)


class Lane:
    def __init__(self, index):
        self.index = index
        self.stores = [[None] * ROWS for _ in range(4)]

    def write(self, store, row, value):
        self.stores[store][row] = value

    def forget(self, store, row):
        self.stores[store][row] = None

    def read(self, store, row):
        value = self.stores[store][row % ROWS]
        if value is None:
            raise UnknownRow(f"lane {self.index} store {store} row {row % ROWS} holds no known data")
        return value

    def block_coords(self, store, row_ptr, pop):
        coords = []
        for j in range(pop):
            coords.append(row_coord(self.read(store, row_ptr + j // ROW_COORDS), j % ROW_COORDS))
        return coords

    def reads_of(self, desc):
        # Every row the job can touch, with the row after each block for the
        # window look-ahead
        reads = set()
        for first, count, sum_store, fine_store in ((desc.a_first, desc.a_count, STORE_SUM_A, STORE_FINE_A),
                                                    (desc.b_first, desc.b_count, STORE_SUM_B, STORE_FINE_B)):
            for entry_index in range(first, first + count):
                reads.add((self.index, sum_store, entry_index))
                entry = self.stores[sum_store][entry_index]
                if entry is None:
                    continue
                _, row_ptr, pop = entry_fields(entry)
                for offset in range((pop + ROW_COORDS - 1) // ROW_COORDS + 1):
                    reads.add((self.index, fine_store, (row_ptr + offset) % ROWS))
        return reads

    def run(self, desc, width=CMP_WIDTH):
        result = JobResult()
        result.reads = self.reads_of(desc)
        index_a = 0
        index_b = 0
        base_a = 0
        base_b = 0
        while index_a < desc.a_count and index_b < desc.b_count:
            block_a, row_a, pop_a = entry_fields(self.read(STORE_SUM_A, desc.a_first + index_a))
            block_b, row_b, pop_b = entry_fields(self.read(STORE_SUM_B, desc.b_first + index_b))
            result.coarse_steps += 1
            if block_a == block_b:
                pair = fine_pair(self.block_coords(STORE_FINE_A, row_a, pop_a),
                                 self.block_coords(STORE_FINE_B, row_b, pop_b),
                                 base_a, base_b, width)
                result.records.extend(pair.records)
                result.fine_steps += pair.steps
                result.retired_a += pair.retired_a
                result.retired_b += pair.retired_b
                result.pairs += 1
                base_a += pop_a
                base_b += pop_b
                index_a += 1
                index_b += 1
            elif block_a < block_b:
                base_a += pop_a
                index_a += 1
                result.skip_steps += 1
            else:
                base_b += pop_b
                index_b += 1
                result.skip_steps += 1
        return result


# -----------------------------------------------------------------------------
# Block: fill distributor, dispatcher, registers
# -----------------------------------------------------------------------------

class Intersector:
    def __init__(self):
        self.lanes = [Lane(index) for index in range(LANES)]
        self.core_reset()

    def core_reset(self):
        self.ctrl = 0xFF
        self.error = 0
        self.jobs = 0
        self.records = 0
        self.fill_rows = 0
        self.dropped = 0
        self.packet_open = False
        self.packet_lane = 0
        self.packet_store = 0
        self.packet_row = 0

    # Fill port
    def fill(self, beat):
        if not self.packet_open:
            self.packet_open = True
            self.packet_lane = (beat.dest >> 2) & 0x7
            self.packet_store = beat.dest & 0x3
            self.packet_row = beat.user & 0xFF

        store = self.packet_store
        lane = self.packet_lane
        fine = store in (STORE_FINE_A, STORE_FINE_B)
        row_count = 2 if fine else 8
        row_bytes = 16 if fine else 4
        row_bits = 128 if fine else 32
        full = (1 << row_bytes) - 1

        values = []
        malformed = False
        for k in range(row_count):
            bytes_set = (beat.keep >> (row_bytes * k)) & full
            if bytes_set == full:
                values.append((beat.data >> (row_bits * k)) & ((1 << row_bits) - 1))
            elif bytes_set != 0:
                malformed = True
        if self.packet_row + len(values) > ROWS:
            malformed = True

        outcome = FillOutcome(lane, store, malformed)
        if malformed:
            self.error |= ERROR_FILL
        else:
            for value in values:
                self.lanes[lane].write(store, self.packet_row, value)
                outcome.writes.append((lane, store, self.packet_row))
                self.packet_row += 1
            self.fill_rows = (self.fill_rows + len(values)) & MASK32
        if beat.last:
            self.packet_open = False
        return outcome

    # Dispatcher: None for a dropped descriptor
    def dispatch(self, desc):
        if desc.malformed():
            self.dropped = (self.dropped + 1) & MASK32
            self.error |= ERROR_DESC
            return None
        if not (self.ctrl >> desc.lane) & 1:
            self.dropped = (self.dropped + 1) & MASK32
            self.error |= ERROR_DISABLED
            return None
        return self.lanes[desc.lane].run(desc)

    # Result ports
    def complete(self, result):
        self.jobs = (self.jobs + 1) & MASK32
        self.records = (self.records + len(result.records)) & MASK32

    # Register port, with the block quiet
    def read(self, addr, busy_lanes=0, holding=False):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_PARAM:
            return PARAM_VALUE
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_STATUS:
            return (busy_lanes & 0xFF) | (int(holding) << 8) | (int(self.packet_open) << 9)
        if addr == REG_ERROR:
            return self.error
        if addr == REG_JOBS:
            return self.jobs
        if addr == REG_RECORDS:
            return self.records
        if addr == REG_FILL_ROWS:
            return self.fill_rows
        if addr == REG_DROPPED:
            return self.dropped
        return 0

    def write(self, addr, value):
        value &= MASK32
        if addr == REG_CTRL:
            self.ctrl = value & 0xFF
        elif addr == REG_ERROR:
            self.error &= ~value & 0x7
        elif addr == REG_JOBS:
            self.jobs = value
        elif addr == REG_RECORDS:
            self.records = value
        elif addr == REG_FILL_ROWS:
            self.fill_rows = value
        elif addr == REG_DROPPED:
            self.dropped = value


# -----------------------------------------------------------------------------
# Reads held by fill writes
# -----------------------------------------------------------------------------

HELD_LIMIT = 4


def held_turns(count):
    """Turns that a read waits behind a fill write in every cycle, when count
    held reads are counted already. Summary and fine reads count alike, and the
    buffer writes nothing in the turn in which the fourth held read comes back.
    """
    return max(1, HELD_LIMIT - count)


# -----------------------------------------------------------------------------
# Result beats of one job, packed two records a beat
# -----------------------------------------------------------------------------

def pack_beats(records, tag, lane):
    beats = []
    for start in range(0, len(records), 2):
        chunk = records[start:start + 2]
        beats.append(make_beat(chunk, tag, start + 2 >= len(records), lane))
    if not beats:
        beats.append(make_beat([], tag, True, lane))
    return beats


# -----------------------------------------------------------------------------
# Worked examples of the step rule, run as a script
# -----------------------------------------------------------------------------

def self_check():
    # A even and B odd in one four-row block: no bubble at the row ends
    pair = fine_pair(list(range(0, 64, 2)), list(range(1, 64, 2)), 0, 0)
    assert (pair.steps, pair.retired_a, pair.retired_b, pair.records) == (5, 32, 32, [])

    # A block exhausted in one step retires at most CMP_WIDTH of the other
    short = list(range(0, 16, 2))
    long = list(range(17, 64, 2))
    for pair in (fine_pair(short, long, 0, 0), fine_pair(long, short, 0, 0)):
        assert (pair.steps, pair.retired_a, pair.retired_b) == (1, CMP_WIDTH, CMP_WIDTH)

    # Value indices count from the job's first entry
    pair = fine_pair([5, 9, 12], [1, 9, 12, 40], 10, 20)
    assert [(r.coord, r.a_index, r.b_index) for r in pair.records] == [(9, 11, 21), (12, 12, 22)]

    # A read waits four turns from an empty count, and fewer after fine holds
    assert [held_turns(count) for count in range(6)] == [4, 3, 2, 1, 1, 1]

    # A job with no match still ends with one last beat
    assert pack_beats([], 0x12, 3) == [make_beat([], 0x12, True, 3)]
    print("sxi_model: worked examples hold")


if __name__ == "__main__":
    self_check()
