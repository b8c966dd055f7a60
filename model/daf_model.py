import math
import re
from dataclasses import dataclass, field
from pathlib import Path


# PACKAGE SIZES

def read_hash_ways():
    package = Path(__file__).resolve().parent.parent / "rtl" / "daf_pkg.sv"
    match = re.search(r"localparam\s+int\s+HASH_WAYS\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError(f"HASH_WAYS not found in {package}")
    return int(match.group(1))


HASH_WAYS = read_hash_ways()
MAX_RECORDS = 1024
BUCKETS = 256
COST_MAX = 65535

KIND_EMPTY = 0
KIND_FUSED = 1
KIND_SHORT = 2
KIND_LONG = 3

HEADER_LONG = 0
HEADER_SHORT = 1


# TABLES

COS = [math.floor(1024 * math.cos(math.radians(k)) + 0.5) for k in range(65)]
RECIP = [2048, 1365, 819, 455, 241, 124, 63, 32]


# ARITHMETIC

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def clamp(x, low, high):
    return max(low, min(high, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# RECORDS

@dataclass(frozen=True)
class Detection:
    r: int          # unsigned, 1/32 m
    v: int          # signed, 1/16 m/s
    a: int          # signed, 1/16 degree
    e: int          # signed, 1/8 degree
    snr: int
    er: int
    ev: int
    ea: int
    ee: int

    @classmethod
    def unpack(cls, word):
        return cls(
            r=word & 0x3FFF,
            v=signed(word >> 14, 12),
            a=signed(word >> 26, 11),
            e=signed(word >> 37, 9),
            snr=(word >> 46) & 0x3F,
            er=(word >> 52) & 7,
            ev=(word >> 55) & 7,
            ea=(word >> 58) & 7,
            ee=(word >> 61) & 7,
        )

    def pack(self):
        return ((self.r & 0x3FFF)
                | (self.v & 0xFFF) << 14
                | (self.a & 0x7FF) << 26
                | (self.e & 0x1FF) << 37
                | (self.snr & 0x3F) << 46
                | (self.er & 7) << 52
                | (self.ev & 7) << 55
                | (self.ea & 7) << 58
                | (self.ee & 7) << 61)


@dataclass(frozen=True)
class Header:
    kind: int
    count: int
    speed: int      # signed, 1/16 m/s
    yaw: int        # signed, 1/16 degree/s
    interval: int   # unsigned, 2^-12 s

    @classmethod
    def unpack(cls, data):
        return cls(
            kind=data & 1,
            count=(data >> 16) & 0x7FF,
            speed=signed(data >> 32, 12),
            yaw=signed(data >> 48, 12),
            interval=(data >> 64) & 0xFFF,
        )

    def pack(self):
        return ((self.kind & 1)
                | (self.count & 0x7FF) << 16
                | (self.speed & 0xFFF) << 32
                | (self.yaw & 0xFFF) << 48
                | (self.interval & 0xFFF) << 64)


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    cell: int = 0x506
    weight: int = 0x20202
    gate: int = 64

    @property
    def range_shift(self):
        return clamp(self.cell & 0xF, 1, 9)

    @property
    def azimuth_shift(self):
        return clamp((self.cell >> 8) & 7, 1, 6)

    @property
    def weight_range(self):
        return self.weight & 0xF

    @property
    def weight_velocity(self):
        return (self.weight >> 8) & 0xF

    @property
    def weight_azimuth(self):
        return (self.weight >> 16) & 0xF

    @property
    def gate_value(self):
        return self.gate & 0xFFFF

    @classmethod
    def from_fields(cls, range_shift, azimuth_shift, weight_range, weight_velocity, weight_azimuth, gate):
        return cls(cell=(range_shift & 0xF) | (azimuth_shift & 7) << 8,
                   weight=(weight_range & 0xF) | (weight_velocity & 0xF) << 8 | (weight_azimuth & 0xF) << 16,
                   gate=gate & 0xFFFF)


DEFAULT_CONFIG = Config()


# EGO MOTION AND DOPPLER

def correct_doppler(record, speed):
    k = min(abs(record.a), 1024) >> 4
    v = clamp(record.v + rnd(speed * COS[k], 10), -2048, 2047)
    return Detection(record.r, v, record.a, record.e, record.snr, record.er, record.ev, record.ea, record.ee)


def propagate_long(record, header):
    r = clamp(record.r + rnd(record.v * header.interval, 11), 0, 16383)
    a = clamp(record.a - rnd(header.yaw * header.interval, 12), -1024, 1023)
    corrected = correct_doppler(record, header.speed)
    return Detection(r, corrected.v, a, record.e, record.snr, record.er, record.ev, record.ea, record.ee)


def correct_short(record, header):
    return correct_doppler(record, header.speed)


# CELLS, LANES AND BUCKETS

def cell_of(record, config):
    return record.r >> config.range_shift, (record.a + 1024) >> config.azimuth_shift


def lane_and_bucket(range_cell, azimuth_cell):
    lane = 2 * (range_cell % 2) + azimuth_cell % 2
    bucket = 16 * ((range_cell >> 1) % 16) + (azimuth_cell >> 1) % 16
    return lane, bucket


def query_block(record, config):
    range_cell, azimuth_cell = cell_of(record, config)
    u = record.a + 1024
    range_base = range_cell if (record.r >> (config.range_shift - 1)) & 1 else range_cell - 1
    azimuth_base = azimuth_cell if (u >> (config.azimuth_shift - 1)) & 1 else azimuth_cell - 1
    return [lane_and_bucket((range_base + i) % 32, (azimuth_base + j) % 32)
            for i in (0, 1) for j in (0, 1)]


# LONG-RANGE INGEST

@dataclass
class LongList:
    records: list = field(default_factory=list)        # primed records by long id
    slots: dict = field(default_factory=dict)          # (lane, bucket) -> long ids in way order
    overflow: list = field(default_factory=list)       # long ids emitted at ingest


def insert_long(long_list, record, config, ways):
    long_id = len(long_list.records)
    long_list.records.append(record)
    bucket = long_list.slots.setdefault(lane_and_bucket(*cell_of(record, config)), [])
    if len(bucket) < ways:
        bucket.append(long_id)
    else:
        long_list.overflow.append(long_id)


def ingest_long(records, header, config, ways):
    long_list = LongList()
    for record in records:
        insert_long(long_list, propagate_long(record, header), config, ways)
    return long_list


# QUERIES, DISTANCE AND GATE

def cost(short, long, config):
    dr = short.r - long.r
    dv = short.v - long.v
    da = short.a - long.a
    kr = max(short.er, long.er) + config.weight_range
    kv = max(short.ev, long.ev) + config.weight_velocity
    ka = max(short.ea, long.ea) + config.weight_azimuth
    return min(COST_MAX, (dr * dr >> kr) + (dv * dv >> kv) + (da * da >> ka))


def query(short, long_list, config):
    gated = []
    for lane_bucket in query_block(short, config):
        for long_id in long_list.slots.get(lane_bucket, ()):
            candidate_cost = cost(short, long_list.records[long_id], config)
            if candidate_cost <= config.gate_value:
                gated.append((candidate_cost, long_id))
    return gated


# AUCTION

def auction(gated_pairs):
    """Greedy over gated (cost, short id, long id) pairs, which is the stable matching."""
    owner = {}
    matched_shorts = set()
    for _, short_id, long_id in sorted(gated_pairs):
        if long_id not in owner and short_id not in matched_shorts:
            owner[long_id] = short_id
            matched_shorts.add(short_id)
    return owner


# MERGE

def fuse_dimension(x_short, e_short, x_long, e_long):
    if e_short <= e_long:
        x_a, e_a, x_b, e_b = x_short, e_short, x_long, e_long
    else:
        x_a, e_a, x_b, e_b = x_long, e_long, x_short, e_short
    d = e_b - e_a
    x = x_a + rnd((x_b - x_a) * RECIP[d], 12)
    exponent = max(e_a - 1, 0) if d <= 1 else e_a
    return x, exponent


def fuse(short, long):
    r, er = fuse_dimension(short.r, short.er, long.r, long.er)
    v, ev = fuse_dimension(short.v, short.ev, long.v, long.ev)
    a, ea = fuse_dimension(short.a, short.ea, long.a, long.ea)
    e, ee = fuse_dimension(short.e, short.ee, long.e, long.ee)
    return Detection(r, v, a, e, max(short.snr, long.snr), er, ev, ea, ee)


# MERGED LIST

@dataclass
class MergedList:
    records: list           # (kind, 64-bit record)
    overflow: int
    fused: int
    gated: int              # gated candidates of first queries, not saturated
    input_errors: int       # since the last core reset, not saturated
    longs: int
    shorts: int
    pairs: list = field(default_factory=list)      # gated (cost, short id, long id)
    owner: dict = field(default_factory=dict)      # long id -> short id


def merge_frame(long_list, shorts, config, input_errors):
    records = [(KIND_LONG, long_list.records[long_id].pack()) for long_id in long_list.overflow]

    # queries
    pairs = []
    for short_id, short in enumerate(shorts):
        pairs.extend((candidate_cost, short_id, long_id)
                     for candidate_cost, long_id in query(short, long_list, config))
    owner = auction(pairs)

    # scan and merge
    marked = set()
    for lane_bucket in sorted(long_list.slots):
        for long_id in long_list.slots[lane_bucket]:
            long = long_list.records[long_id]
            if long_id in owner:
                records.append((KIND_FUSED, fuse(shorts[owner[long_id]], long).pack()))
                marked.add(owner[long_id])
            else:
                records.append((KIND_LONG, long.pack()))

    # drain
    records.extend((KIND_SHORT, short.pack()) for short_id, short in enumerate(shorts) if short_id not in marked)

    return MergedList(records=records, overflow=len(long_list.overflow), fused=len(owner), gated=len(pairs),
                      input_errors=input_errors, longs=len(long_list.records), shorts=len(shorts),
                      pairs=pairs, owner=owner)


# FRAME SEQUENCE

@dataclass
class SubFrame:
    header: Header
    count: int
    records: list = field(default_factory=list)
    full: bool = False


class Engine:
    """The engine at its ports. Configurations in commits take effect from the list of that number on."""

    def __init__(self, config=DEFAULT_CONFIG, ways=HASH_WAYS, commits=None):
        self.base_config = config
        self.ways = ways
        self.commits = dict(commits or {})
        self.lists = []
        self.core_reset()

    def core_reset(self):
        self.config = self.base_config
        self.open = None
        self.stored = None
        self.input_errors = 0
        self.after_reset = True

    def start_list(self):
        self.config = self.commits.get(len(self.lists), self.config)

    def finish_list(self, long_list, shorts):
        self.lists.append(merge_frame(long_list, shorts, self.config, self.input_errors))

    def take_header(self, data, last):
        header = Header.unpack(data)
        count = header.count
        if count > MAX_RECORDS:
            self.input_errors += 1
            count = MAX_RECORDS
        if header.kind == HEADER_LONG:
            if self.stored is not None:
                self.input_errors += 1
                self.finish_list(self.stored, [])
                self.stored = None
            self.start_list()
        elif self.stored is None:
            self.input_errors += 1
            self.start_list()
        self.open = SubFrame(header, count)
        if last:
            self.end_sub_frame()
        elif count == 0:
            self.input_errors += 1
            self.open.full = True

    def take_records(self, data, last):
        sub_frame = self.open
        if not sub_frame.full:
            for slot in (data & (1 << 64) - 1, data >> 64):
                if len(sub_frame.records) < sub_frame.count:
                    sub_frame.records.append(Detection.unpack(slot))
            # A full sub-frame counts one error however many beats are dropped after it.
            if len(sub_frame.records) == sub_frame.count and not last:
                self.input_errors += 1
                sub_frame.full = True
        if last:
            self.end_sub_frame()

    def end_sub_frame(self, by_last=True):
        sub_frame = self.open
        self.open = None
        if by_last and len(sub_frame.records) < sub_frame.count:
            self.input_errors += 1
        if sub_frame.header.kind == HEADER_LONG:
            self.stored = ingest_long(sub_frame.records, sub_frame.header, self.config, self.ways)
            return
        shorts = [correct_short(record, sub_frame.header) for record in sub_frame.records]
        self.finish_list(self.stored or LongList(), shorts)
        self.stored = None

    def beat(self, first, last, data):
        if first:
            if self.open is not None:
                self.input_errors += 1
                self.end_sub_frame(by_last=False)
            self.after_reset = False
            self.take_header(data, last)
        elif self.open is not None:
            self.take_records(data, last)
        # Beats left over from a sub-frame cut by a core reset are dropped without an error.
        elif not self.after_reset:
            self.input_errors += 1

    def run(self, beats):
        for reset, first, last, data in beats:
            if reset:
                self.core_reset()
            self.beat(first, last, data)
        return self.lists


def run_engine(beats, config=DEFAULT_CONFIG, ways=HASH_WAYS, commits=None):
    return Engine(config, ways, commits).run(beats)
