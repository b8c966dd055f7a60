#!/usr/bin/env python3
import math
import random
import sys
from collections import Counter, deque
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from daf_model import (DEFAULT_CONFIG, HASH_WAYS, HEADER_LONG, HEADER_SHORT, KIND_FUSED, KIND_LONG, KIND_SHORT,
                       MAX_RECORDS, Config, Detection, Header, cell_of, clamp, cost, fuse, ingest_long,
                       lane_and_bucket, merge_frame, propagate_long, query_block, run_engine)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED = 5113

# WORKLOAD SCENE
FRAME_PERIOD = 0.050        # s, long-range header to long-range header
INTERVAL = 0.020            # s, long-range to short-range measurement
EGO_SPEED = 13.5            # m/s
YAW_RATE = 6.0              # degree/s
LONG_RADAR = dict(range=200.0, azimuth=32.0, gain=14.0)
SHORT_RADAR = dict(range=90.0, azimuth=40.0, gain=16.0)
DETECT_THRESHOLD = 8.0      # dB
DETECT_PROBABILITY = 0.85
MOVING_VEHICLES = 24
PARKED_VEHICLES = 20
SCATTERERS_PER_VEHICLE = 24
BLOB_POINTS = 8             # detections around one scattering centre
BLOB_SPREAD = 0.12          # m
TRAFFIC_RANGE = 100.0       # m ahead
RAIL_OFFSET = 9.5           # m, both sides of the road
RAIL_SPACING = 0.6          # m between reflectors
POLES = 40
CLUTTER_LONG = 30           # unassociated detections a list
CLUTTER_SHORT = 30
RECORDS = 1024
FRAMES = 4

# variance exponents (range, velocity, azimuth, elevation); weak detections get one more in range and azimuth
LONG_EXPONENTS = (2, 1, 0, 2)
SHORT_EXPONENTS = (1, 2, 0, 3)
WEAK_SNR = 14

# With these exponents the default gate reaches 1 m, 2 m/s and 1 degree, half a default cell. The scene
# then gives about 3.8 gated candidates a query at four ways, and about 40% of long records overflow,
# because a query gates on about 8 neighbours when buckets have no limit.
WORKLOAD_CONFIG = DEFAULT_CONFIG

# LIMITS
MAX_BEATS = 16384
MAX_LISTS = 64
MAX_EXPECTED = 16384
MAX_CHECK_BEATS = 64


# BEATS AND FILES

@dataclass(frozen=True)
class Beat:
    first: int
    last: int
    data: int
    reset: int = 0
    fabric_reset: int = 0   # the core keeps running, so the model never sees it

    def line(self):
        flags = self.reset << 3 | self.fabric_reset << 2 | self.first << 1 | self.last
        return f"{flags << 128 | self.data:033x}"

    def as_tuple(self):
        return self.reset, self.first, self.last, self.data


def header_beat(kind, count, speed=0, yaw=0, interval=0, last=0):
    return Beat(1, last, Header(kind, count, speed, yaw, interval).pack())


def sub_frame(kind, records, speed=0, yaw=0, interval=0, count=None, filler=0):
    words = [record.pack() for record in records]
    if len(words) % 2:
        words.append(filler)
    count = len(records) if count is None else count
    beats = [header_beat(kind, count, speed, yaw, interval, last=int(not words))]
    for index in range(0, len(words), 2):
        beats.append(Beat(0, int(index + 2 == len(words)), words[index] | words[index + 1] << 64))
    return beats


def frame(longs, shorts, speed=0, yaw=0, interval=0, short_speed=None):
    short_speed = speed if short_speed is None else short_speed
    return (sub_frame(HEADER_LONG, longs, speed, yaw, interval)
            + sub_frame(HEADER_SHORT, shorts, short_speed, yaw, interval))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def expect_lines(lists):
    return [f"{number << 68 | kind << 64 | record:021x}"
            for number, merged in enumerate(lists) for kind, record in merged.records]


# SANITY CHECKS

def check_stable(pairs, owner):
    short_match = {short_id: long_id for long_id, short_id in owner.items()}
    pair_cost = {(short_id, long_id): cost for cost, short_id, long_id in pairs}
    assert len(short_match) == len(owner), "a short owns two longs"
    for long_id, short_id in owner.items():
        assert (short_id, long_id) in pair_cost, f"short {short_id} matched to long {long_id} outside the gate"
    for cost, short_id, long_id in pairs:
        if owner.get(long_id) == short_id:
            continue
        held = short_match.get(short_id)
        short_prefers = held is None or (cost, long_id) < (pair_cost[short_id, held], held)
        owner_id = owner.get(long_id)
        long_prefers = owner_id is None or (cost, short_id) < (pair_cost[owner_id, long_id], owner_id)
        assert not (short_prefers and long_prefers), \
            f"unstable: short {short_id} and long {long_id} both prefer each other at cost {cost}"


def deferred_acceptance(pairs, short_count):
    """Bids in short id order with rebids served first, as one legal schedule of the engine."""
    options = {}
    for cost, short_id, long_id in pairs:
        options.setdefault(short_id, []).append((cost, long_id))
    for short_options in options.values():
        short_options.sort()
    price = {}
    rebids = 0
    longest_chain = 0
    for new_short in range(short_count):
        waiting = deque([(new_short, None)])
        chain = 0
        while waiting:
            short_id, floor = waiting.popleft()
            if floor is not None:
                rebids += 1
                chain += 1
            choice = next((option for option in options.get(short_id, ())
                           if floor is None or option > floor), None)
            if choice is None:
                continue
            cost, long_id = choice
            held = price.get(long_id)
            if held is None or (cost, short_id) < held:
                price[long_id] = (cost, short_id)
                if held is not None:
                    waiting.append((held[1], (held[0], long_id)))
            else:
                waiting.append((short_id, choice))
        longest_chain = max(longest_chain, chain)
    return {long_id: held[1] for long_id, held in price.items()}, rebids, longest_chain


def check_list(merged):
    kinds = Counter(kind for kind, _ in merged.records)
    assert kinds[KIND_FUSED] == merged.fused
    assert kinds[KIND_LONG] == merged.longs - merged.fused
    assert kinds[KIND_SHORT] == merged.shorts - merged.fused
    assert len(merged.records) == merged.longs + merged.shorts - merged.fused
    check_stable(merged.pairs, merged.owner)
    owner, rebids, chain = deferred_acceptance(merged.pairs, merged.shorts)
    assert owner == merged.owner, "deferred acceptance and greedy matching differ"
    return rebids, chain


# CASE OUTPUT

@dataclass
class Case:
    name: str
    beats: list
    config: Config = WORKLOAD_CONFIG
    second: Config = None
    commits: dict = None
    check: list = None
    check_lists: tuple = None


def write_case(case):
    lists = run_engine([beat.as_tuple() for beat in case.beats], case.config, commits=case.commits)
    records = sum(len(merged.records) for merged in lists)
    assert len(case.beats) <= MAX_BEATS and len(lists) <= MAX_LISTS and records <= MAX_EXPECTED, case.name
    rebids = chain = 0
    for merged in lists:
        list_rebids, list_chain = check_list(merged)
        rebids += list_rebids
        chain = max(chain, list_chain)

    second = case.second or Config(0, 0, 0)
    last = lists[-1] if lists else None
    check_counts = [len(merged.records) for merged in case.check_lists] if case.check else [0, 0, 0]
    meta = [len(case.beats), len(lists), records,
            case.config.cell, case.config.weight, case.config.gate,
            last.overflow if last else 0, min(last.gated, 65535) if last else 0,
            len(case.check or []),
            second.cell, second.weight, second.gate,
            *check_counts]
    write_lines(CASES / f"{case.name}.meta.hex", [f"{word:08x}" for word in meta])
    write_lines(CASES / f"{case.name}.stim.hex", [beat.line() for beat in case.beats])
    write_lines(CASES / f"{case.name}.expect.hex", expect_lines(lists))
    if case.check:
        assert len(case.check) <= MAX_CHECK_BEATS
        write_lines(CASES / f"{case.name}.check.hex", [beat.line() for beat in case.check])
        for suffix, merged in zip(("default", "first", "second"), case.check_lists):
            write_lines(CASES / f"{case.name}.check_{suffix}.hex", expect_lines([merged]))

    shorts = sum(merged.shorts for merged in lists)
    gated = sum(merged.gated for merged in lists)
    mean = gated / shorts if shorts else 0.0
    print(f"{case.name:13s} lists {len(lists):2d}  records {records:5d}  "
          f"overflow {sum(merged.overflow for merged in lists):4d}  "
          f"gated/query {mean:5.2f}  fused {sum(merged.fused for merged in lists):5d}  "
          f"rebids {rebids:5d}  chain {chain:3d}")
    return lists


# ROAD SCENE

@dataclass
class Target:
    x: float
    y: float
    vx: float
    vy: float
    points: list            # (along, across, height, rcs) in the target's own frame
    moving: bool

    def position(self, point, time):
        along, across, height, _ = point
        heading = math.atan2(self.vy, self.vx) if self.moving else 0.0
        x = self.x + self.vx * time + along * math.cos(heading) - across * math.sin(heading)
        y = self.y + self.vy * time + along * math.sin(heading) + across * math.cos(heading)
        return x, y, height


def ego_pose(time, speed=EGO_SPEED, yaw_rate=YAW_RATE):
    omega = math.radians(yaw_rate)
    heading = omega * time
    if abs(omega) < 1e-9:
        return speed * time, 0.0, heading
    return speed / omega * math.sin(heading), speed / omega * (1 - math.cos(heading)), heading


def vehicle_points(rng, count):
    points = []
    while len(points) < count:
        along, across, rcs = rng.uniform(-2.25, 2.25), rng.uniform(-0.9, 0.9), rng.uniform(-4.0, 12.0)
        points += [(along + rng.gauss(0.0, BLOB_SPREAD), across + rng.gauss(0.0, BLOB_SPREAD),
                    rng.uniform(0.2, 1.4), rcs + rng.gauss(0.0, 2.0)) for _ in range(BLOB_POINTS)]
    return points[:count]


def road_scene(rng, moving_vehicles=MOVING_VEHICLES):
    targets = []

    # traffic in four lanes, two each way
    for _ in range(moving_vehicles):
        lane = rng.choice((-5.25, -1.75, 1.75, 5.25))
        speed = rng.uniform(9.0, 19.0) * (1 if lane < 3 else -1)
        targets.append(Target(rng.uniform(6.0, TRAFFIC_RANGE), lane + rng.uniform(-0.4, 0.4), speed,
                              rng.uniform(-0.3, 0.3), vehicle_points(rng, SCATTERERS_PER_VEHICLE), True))

    # parked cars along both kerbs
    for _ in range(PARKED_VEHICLES):
        side = rng.choice((-1, 1))
        targets.append(Target(rng.uniform(8.0, TRAFFIC_RANGE), side * rng.uniform(7.6, 8.4), 0.0, 0.0,
                              vehicle_points(rng, SCATTERERS_PER_VEHICLE), False))

    # guard rails and poles
    for side in (-1, 1):
        rail = [(index * RAIL_SPACING, side * RAIL_OFFSET, 0.6, rng.uniform(-6.0, 4.0))
                for index in range(int(TRAFFIC_RANGE / RAIL_SPACING))]
        targets.append(Target(2.0, 0.0, 0.0, 0.0, rail, False))
    poles = [(rng.uniform(5.0, TRAFFIC_RANGE), rng.choice((-1, 1)) * rng.uniform(11.0, 20.0), 3.0, rng.uniform(0.0, 10.0))
             for _ in range(POLES)]
    targets.append(Target(0.0, 0.0, 0.0, 0.0, poles, False))

    # pedestrians on the pavement
    for _ in range(10):
        side = rng.choice((-1, 1))
        targets.append(Target(rng.uniform(5.0, 50.0), side * rng.uniform(10.0, 12.0), rng.uniform(-1.5, 1.5),
                              side * rng.uniform(-0.3, 0.3), [(0.0, 0.0, 1.0, -8.0), (0.1, 0.2, 0.4, -12.0)], True))
    return targets


def quantize(rng, value, exponent, low, high):
    return clamp(round(value + rng.gauss(0.0, math.sqrt(2 ** exponent))), low, high)


def detection(rng, distance, radial, bearing, elevation, snr, exponents):
    weak = int(snr < WEAK_SNR)
    er, ev, ea, ee = exponents
    er, ea = min(er + weak, 7), min(ea + weak, 7)
    return Detection(r=quantize(rng, distance * 32, er, 0, 16383),
                     v=quantize(rng, radial * 16, ev, -2048, 2047),
                     a=quantize(rng, bearing * 16, ea, -1024, 1023),
                     e=quantize(rng, elevation * 8, ee, -256, 255),
                     snr=clamp(round(snr), 0, 63), er=er, ev=ev, ea=ea, ee=ee)


def measure(rng, targets, radar, time, exponents, speed, yaw_rate):
    ego_x, ego_y, heading = ego_pose(time, speed, yaw_rate)
    ego_vx, ego_vy = speed * math.cos(heading), speed * math.sin(heading)
    found = []
    for target_index, target in enumerate(targets):
        for point_index, point in enumerate(target.points):
            x, y, height = target.position(point, time)
            dx, dy = x - ego_x, y - ego_y
            distance = math.hypot(dx, dy)
            bearing = math.degrees(math.atan2(dy, dx) - heading)
            if not (1.0 < distance < radar["range"] and abs(bearing) < radar["azimuth"]):
                continue
            snr = point[3] + radar["gain"] + 40 - 40 * math.log10(distance / 10) + rng.gauss(0.0, 2.0)
            if snr < DETECT_THRESHOLD or rng.random() > DETECT_PROBABILITY:
                continue
            radial = (dx * (target.vx - ego_vx) + dy * (target.vy - ego_vy)) / distance
            elevation = math.degrees(math.atan2(height - 0.5, distance))
            truth = (target_index, point_index, target.moving)
            found.append((truth, detection(rng, distance, radial, bearing, elevation, snr, exponents)))
    return found


def clutter(rng, radar, count, exponents, speed):
    found = []
    for _ in range(count):
        distance = rng.uniform(2.0, radar["range"])
        bearing = rng.uniform(-radar["azimuth"], radar["azimuth"])
        radial = rng.uniform(-4.0, 4.0) - speed * math.cos(math.radians(bearing))
        found.append((None, detection(rng, distance, radial, bearing, rng.uniform(-3.0, 3.0),
                                      rng.uniform(DETECT_THRESHOLD, 20.0), exponents)))
    return found


def fill(rng, found, extra, count):
    if len(found) > count - len(extra):
        found = rng.sample(found, count - len(extra))
    listed = found + extra
    rng.shuffle(listed)
    return listed[:count]


def speed_units(speed):
    return round(speed * 16)


def yaw_units(yaw_rate):
    return round(yaw_rate * 16)


def interval_units(interval):
    return round(interval * 4096)


def road_frames(rng, frames, long_count, short_count, speed=EGO_SPEED, yaw_rate=YAW_RATE,
                clutter_long=CLUTTER_LONG, clutter_short=CLUTTER_SHORT, targets=None):
    """Beats of consecutive frames and the ground truth of every record, by list."""
    targets = targets or road_scene(rng)
    beats, truths = [], []
    for index in range(frames):
        start = index * FRAME_PERIOD
        longs = measure(rng, targets, LONG_RADAR, start, LONG_EXPONENTS, speed, yaw_rate)
        longs = fill(rng, longs, clutter(rng, LONG_RADAR, max(clutter_long, long_count - len(longs)),
                                         LONG_EXPONENTS, speed), long_count)
        shorts = measure(rng, targets, SHORT_RADAR, start + INTERVAL, SHORT_EXPONENTS, speed, yaw_rate)
        shorts = fill(rng, shorts, clutter(rng, SHORT_RADAR, max(clutter_short, short_count - len(shorts)),
                                           SHORT_EXPONENTS, speed), short_count)
        assert len(longs) == long_count and len(shorts) == short_count
        beats += frame([record for _, record in longs], [record for _, record in shorts],
                       speed_units(speed), yaw_units(yaw_rate), interval_units(INTERVAL))
        truths.append(([truth for truth, _ in longs], [truth for truth, _ in shorts]))
    return beats, truths


def stationary_fused(merged, truth):
    long_truth, short_truth = truth
    return sum(1 for long_id, short_id in merged.owner.items()
               if long_truth[long_id] is not None and long_truth[long_id] == short_truth[short_id]
               and not long_truth[long_id][2])


# HAND-PLACED RECORDS

def record(r, v=0, a=0, e=0, snr=20, er=0, ev=0, ea=0, ee=0):
    return Detection(r, v, a, e, snr, er, ev, ea, ee)


def moved(base, **changes):
    return replace(base, **changes)


def lane_of(detection, config=DEFAULT_CONFIG):
    return 2 * ((detection.r >> config.range_shift) % 2) + ((detection.a + 1024) >> config.azimuth_shift) % 2


def close_pairs(rng, count, range_base=800, spacing=300, azimuth=0):
    """Long and short records of isolated targets, each pair well inside the default gate."""
    longs, shorts = [], []
    for index in range(count):
        long = record(range_base + spacing * index + rng.randrange(20, 40), rng.randrange(-200, 200),
                      azimuth + rng.randrange(-100, 100), rng.randrange(-40, 40), rng.randrange(10, 60),
                      er=2, ev=1, ea=0, ee=2)
        short = moved(long, r=long.r + rng.randrange(-6, 7), v=long.v + rng.randrange(-6, 7),
                      a=long.a + rng.randrange(-3, 4), snr=rng.randrange(10, 60), er=1, ev=2, ee=3)
        longs.append(long)
        shorts.append(short)
    return longs, shorts


# CASES

def workload_case(rng):
    beats, truths = road_frames(rng, FRAMES, RECORDS, RECORDS)
    case = Case("workload", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    for merged, truth in zip(lists, truths):
        assert merged.overflow > 0
        assert stationary_fused(merged, truth) >= 100
    return case


def overflow_case(rng):
    beats = []

    # one bucket filled past its ways, also from a cell 32 cells away
    cell_base = record(5 * 64 + 4, 0, 40 * 32 - 1024 + 4)
    longs = [moved(cell_base, r=cell_base.r + 6 * index, a=cell_base.a + index % 3) for index in range(HASH_WAYS + 3)]
    longs += [moved(cell_base, r=cell_base.r + 32 * 64 + 5 * index) for index in range(HASH_WAYS + 1)]
    shorts = [moved(longs[index], r=longs[index].r + 1) for index in (0, HASH_WAYS - 1, HASH_WAYS, HASH_WAYS + 2)]
    beats += frame(longs, shorts)

    # 16 longs in each of 64 buckets, so returns arrive faster than the output takes them and the overflow
    # buffer runs full with every alignment of its banks
    flood = random.Random(f"{SEED}-overflow-flood")
    longs = []
    for insert in range(16):
        for index in range(64):
            lane, slot = index % 4, index >> 2
            row, column = 2 * (slot >> 2) + 8 + (lane >> 1), 2 * (slot % 4) + 20 + (lane & 1)
            longs.append(record(64 * row + flood.randrange(64), flood.randrange(-300, 300),
                                32 * column - 1024 + flood.randrange(32), snr=flood.randrange(0, 64)))
    shorts = [moved(long, r=long.r + 1) for long in longs[:64]]
    beats += frame(longs, shorts)

    # sustained frames, then a range-sorted long list
    sustained, _ = road_frames(rng, 3, 512, 512)
    beats += sustained
    sorted_frame, _ = road_frames(rng, 1, RECORDS, RECORDS // 2)
    long_header, *long_beats = sorted_frame[:RECORDS // 2 + 1]
    longs = sorted((Detection.unpack(word) for beat in long_beats for word in (beat.data & (1 << 64) - 1,
                                                                               beat.data >> 64)),
                   key=lambda detection: detection.r)
    header = Header.unpack(long_header.data)
    beats += sub_frame(HEADER_LONG, longs, header.speed, header.yaw, header.interval)
    beats += sorted_frame[RECORDS // 2 + 1:]
    same_lane = sum(1 for first, second in zip(longs[0::2], longs[1::2])
                    if lane_of(propagate_long(first, header)) == lane_of(propagate_long(second, header)))
    assert same_lane >= RECORDS // 8

    case = Case("overflow", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    assert lists[0].overflow == HASH_WAYS + 4 and all(merged.overflow > 0 for merged in lists)
    assert lists[1].overflow == 64 * (16 - HASH_WAYS) and lists[1].fused > 0
    return case


AUCTION_CONFIG = Config.from_fields(6, 5, 4, 0, 2, 2000)


def auction_case(rng):
    beats = []

    # equal costs: one short between two longs, two shorts on one long
    longs = [record(3000, 0, 0), record(3016, 0, 0), record(5000, 0, 300)]
    shorts = [record(3008, 0, 0), record(3008, 0, 0), record(5000, 0, 290), record(5000, 0, 310)]
    beats += frame(longs, shorts)

    # small clusters with rebid chains
    longs, shorts = [], []
    for cluster in range(8):
        centre = record(2000 + 700 * cluster, rng.randrange(-50, 50), rng.randrange(-600, 600))
        for _ in range(6):
            longs.append(moved(centre, r=centre.r + rng.randrange(-40, 40), v=centre.v + rng.randrange(-20, 20),
                               a=centre.a + rng.randrange(-20, 20)))
            shorts.append(moved(centre, r=centre.r + rng.randrange(-40, 40), v=centre.v + rng.randrange(-20, 20),
                                a=centre.a + rng.randrange(-20, 20)))
    order = list(range(len(shorts)))
    rng.shuffle(order)
    beats += frame(longs, [shorts[index] for index in order])

    stack_beats, stack_owners = stack_and_retry_frame()
    beats += stack_beats

    # dense cluster: every later short beats every earlier one on every long
    centre_range, centre_azimuth = 21 * 64, 41 * 32 - 1024
    longs = [record(centre_range + range_step * 64 - 32 + 8 * (index % 4) + 3, 0,
                    centre_azimuth + azimuth_step * 32 - 16 + 4 * index + 1)
             for range_step in (0, 1) for azimuth_step in (0, 1) for index in range(4)]
    shorts = [record(centre_range, (299 - index) // 4, centre_azimuth) for index in range(300)]
    beats += frame(longs, shorts)

    case = Case("auction", beats, AUCTION_CONFIG)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    assert lists[0].owner == {0: 0, 1: 1, 2: 2}
    assert deferred_acceptance(lists[1].pairs, lists[1].shorts)[2] >= 3
    assert lists[2].owner == stack_owners and lists[2].overflow == 0
    assert deferred_acceptance(lists[3].pairs, lists[3].shorts)[2] >= 12
    assert lists[3].fused == len(longs) - lists[3].overflow
    return case


# A chain of five shorts, each cheaper on long 0 than the one before, fills the rebid stack with the four
# displaced owners, so the first of them rises through both middle entries before it bids again. Long 1
# costs it exactly as much as long 0 and must be its next bid, although a floor with long id bit 4 set would
# pass over it.
CHAIN_CELL = (26, 20)
CHAIN_VELOCITIES = (10, 8, 6, 4, 2)         # shorts in sending order
CHAIN_TIE = 20                              # velocity of long 1

# A short loses its cheaper long to an earlier owner and retries on its second, whose cost is odd, against a
# later short whose cost there is one lower. Every lane has it twice, with the pair in ways 0 and 1, then in
# ways 2 and 3 behind two longs that no short gates, so each first-level pair of the selection holds it once.
RETRY_VELOCITIES = dict(first=0, second=-39, owner=17, retry=-19, rival=-59, blocker=200)
GAP_CELL = (56, 60)
GAP_SHORTS = 8

# A short bids at a cost with bit 5 set (36) on a long that a later short takes at 25, which lies between 36
# and 36 with bit 5 clear. The bid is the latest in its bank when the later set arrives, so the bank's kept
# entry must not drop it. Every lane and way holds one such long, behind longs that no short gates.
DROP_VELOCITIES = dict(long=0, held=6, taker=-5, blocker=200)


def stack_and_retry_frame():
    config = AUCTION_CONFIG
    longs, shorts = [], []
    owners = {0: len(CHAIN_VELOCITIES) - 1, 1: 0}

    def place(cell, range_offset, azimuth_offset, velocity):
        return record(64 * cell[0] + range_offset, velocity, 32 * cell[1] + azimuth_offset - 1024)

    # rebid stack
    longs += [place(CHAIN_CELL, 40, 20, 0), place(CHAIN_CELL, 40, 20, CHAIN_TIE)]
    chain = [place(CHAIN_CELL, 40, 20, speed) for speed in CHAIN_VELOCITIES]
    assert cost(chain[0], longs[0], config) == cost(chain[0], longs[1], config) == 100
    shorts += chain
    gap = [place(GAP_CELL, 40, 20, 0)] * GAP_SHORTS

    # retries on an odd cost
    speeds = RETRY_VELOCITIES
    for pair in range(8):
        lane, way = pair // 2, 2 * (pair % 2)
        cell = (4 * pair + 2 + (lane >> 1), 10 + (lane & 1))
        assert lane_and_bucket(*cell)[0] == lane
        first_id = len(longs) + way
        longs += [place(cell, 40, 20, speeds["blocker"] + 10 * blocker) for blocker in range(way)]
        longs += [place(cell, 40, 20, speeds["first"]), place(cell, 40, 20, speeds["second"])]
        owner, retry, rival = (place(cell, 40, 20, speeds["owner"]), place(cell, 44, 20, speeds["retry"]),
                               place(cell, 40, 20, speeds["rival"]))
        assert [cost(retry, longs[first_id + index], config) for index in range(2)] == [362, 401]
        assert cost(owner, longs[first_id], config) == 289 and cost(rival, longs[first_id + 1], config) == 400
        owners[first_id] = len(shorts) + GAP_SHORTS
        owners[first_id + 1] = len(shorts) + GAP_SHORTS + 2
        shorts += gap + [owner, retry, rival]
    shorts += gap

    # known-loss drop against a held cost with bit 5 set
    speeds = DROP_VELOCITIES
    for lane in range(4):
        for way in range(HASH_WAYS):
            cell = (4 * way + 2 + (lane >> 1), 16 + 3 * lane)
            assert lane_and_bucket(*cell)[0] == lane
            long_id = len(longs) + way
            longs += [place(cell, 40, 20, speeds["blocker"] + 10 * blocker) for blocker in range(way)]
            longs.append(place(cell, 40, 20, speeds["long"]))
            held, taker = place(cell, 40, 20, speeds["held"]), place(cell, 40, 20, speeds["taker"])
            assert cost(held, longs[long_id], config) == 36 and cost(taker, longs[long_id], config) == 25
            owners[long_id] = len(shorts) + 1 + GAP_SHORTS
            shorts += [held] + gap + [taker] + gap
    return frame(longs, shorts), owners


def exponent_pairs(rng):
    """Pairs whose exponent differences cover 0 to 7 in each dimension, with either record the more precise."""
    longs, shorts = [], []
    for index in range(24):
        direction = index // 8 % 2
        exponents_short, exponents_long = [], []
        for dimension in range(4):
            difference = (index + 2 * dimension) % 8
            precise = rng.randrange(0, 8 - difference)
            pair = (precise, precise + difference)
            exponents_short.append(pair[direction])
            exponents_long.append(pair[1 - direction])
        spread = [max(1, int(math.sqrt(2 ** (max(s, l) + 2) * 12))) for s, l in zip(exponents_short,
                                                                                      exponents_long)]
        long = record(1600 + 600 * index, rng.randrange(-500, 500), rng.randrange(-700, 700) // 64 * 64 + 32,
                      rng.randrange(-200, 200), rng.randrange(0, 64), *exponents_long)
        spread[0] = min(spread[0], 60)
        short = record(long.r + rng.randrange(-spread[0], spread[0] + 1) // 2,
                       long.v + rng.randrange(-spread[1], spread[1] + 1) // 2,
                       long.a + rng.randrange(-min(spread[2], 15), min(spread[2], 15) + 1),
                       clamp(long.e + rng.randrange(-60, 61), -256, 255), rng.randrange(0, 64), *exponents_short)
        longs.append(long)
        shorts.append(short)
    return longs, shorts


def merge_case(rng):
    beats = []

    # both shorts of one staging word from one bucket, the worked example, then the exponent sweep
    bucket_longs = [record(40 * 64 + 8, 100, 200, er=2), record(40 * 64 + 40, -100, 204, er=2)]
    bucket_shorts = [moved(bucket_longs[0], r=bucket_longs[0].r + 3, er=1), moved(bucket_longs[1], v=-97)]
    example_long, example_short = record(1040, er=3, a=-600), record(1000, er=1, a=-600)
    sweep_longs, sweep_shorts = exponent_pairs(rng)
    beats += frame(bucket_longs + [example_long] + sweep_longs, bucket_shorts + [example_short] + sweep_shorts)

    # propagation and Doppler clamps
    longs = [record(16380, 2000, 0), record(5, -2000, 100), record(3000, 2040, 1020),
             record(6000, -2040, -1020), record(9000, 0, -1024), record(12000, 0, 1023)]
    beats += frame(longs, [record(16383, 2047, -1000)], speed=2047, yaw=2047, interval=4095, short_speed=-2048)
    beats += frame(longs, [record(0, -2048, 1000)], speed=-2048, yaw=-2048, interval=4095, short_speed=2047)

    case = Case("merge", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    first = lists[0]
    assert first.owner == {index: index for index in range(3 + len(sweep_longs))}
    assert fuse(example_short, example_long).r == 1008
    propagated = [Detection.unpack(word) for merged in lists[1:] for kind, word in merged.records if kind == KIND_LONG]
    assert {detection.r for detection in propagated} >= {16383, 0}
    assert {detection.a for detection in propagated} >= {-1024, 1023}
    assert {detection.v for detection in propagated} >= {2047, -2048}
    return case


def distance_pairs(rng, lane, row, column):
    """Cells and base record of a long in the given lane, inside one region of 4 by 4 cells."""
    range_cell = 4 * row + (1 if lane >> 1 else 2)
    azimuth_cell = 4 * column + (1 if lane & 1 else 2)
    base = record(64 * range_cell + 30, rng.randrange(-400, 400), 32 * azimuth_cell + 20 - 1024,
                  rng.randrange(-200, 200), rng.randrange(0, 64))
    return range_cell, azimuth_cell, base


def distance_case(rng):
    beats = []

    # one frame a way, the long behind as many blockers of saturated cost in its bucket
    kinds = ("alias", "carry", "at_gate", "above_gate")
    expected_costs = {"alias": 65535, "carry": 1060, "at_gate": 64, "above_gate": 65}
    for way in range(HASH_WAYS):
        blockers, longs, shorts = [], [], []
        for lane in range(4):
            for index, kind in enumerate(kinds):
                row, column = (lane + way) % 4 + 4 * (index // 2), 2 * (index % 2) + (lane + way) // 4
                range_cell, azimuth_cell, long = distance_pairs(rng, lane, row, column)
                if kind == "alias":
                    short = moved(long, r=long.r + 2, v=long.v + 3, a=long.a + 1024)
                elif kind == "carry":
                    long = moved(long, a=32 * azimuth_cell + 31 - 1024)
                    short = moved(long, r=long.r + 3, v=long.v + 46, a=long.a - 46)
                elif kind == "at_gate":
                    short = moved(long, v=long.v + 16)
                else:
                    short = moved(long, r=long.r + 2, v=long.v - 16)
                short = moved(short, e=rng.randrange(-200, 200), snr=rng.randrange(0, 64))
                blockers += [moved(long, v=long.v + 1200 + 50 * blocker) for blocker in range(way)]
                longs.append(long)
                shorts.append(short)
                assert cost(short, long, DEFAULT_CONFIG) == expected_costs[kind], kind
                assert lane_and_bucket(range_cell, azimuth_cell)[0] == lane
        order = list(range(len(shorts)))
        rng.shuffle(order)
        beats += frame(blockers + longs, [shorts[index] for index in order])

    case = Case("distance", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    for way, merged in enumerate(lists):
        assert merged.overflow == 0 and merged.fused == 4, (way, merged.overflow, merged.fused)
        assert merged.gated == 4
    return case


# Wide cells and zero weights let one pair reach costs near 65,535 with small exponents, so the gate sits
# one below saturation and each pair's cost lands exactly on one side of it.
DATAPATH_CONFIG = Config.from_fields(9, 6, 0, 0, 0, 0xFFFE)


def datapath_region(row, column, range_offset, azimuth_offset, **fields):
    return record(512 * row + range_offset, a=64 * column - 1024 + azimuth_offset, **fields)


def datapath_case(rng):
    beats = []
    config = DATAPATH_CONFIG

    # pairs at the edge of saturation, in ways 0, 2 and 3
    longs, shorts, fused = [], [], []
    for index, row in enumerate((1, 4, 7, 10, 13, 16, 19, 22)):
        kind = ("saturated", "carry", "velocity", "azimuth")[index % 4]
        snr = rng.randrange(0, 64)
        if kind == "saturated":
            long = datapath_region(row, 16, 100, 20, snr=snr)
            short = moved(long, r=long.r + 5, a=long.a + 3, snr=rng.randrange(0, 64))
            blockers = [moved(long, v=1200 + 50 * blocker) for blocker in range(2)]
            long = moved(long, v=1300)
            expected, way = 65535, 2
        elif kind == "carry":
            long = datapath_region(row, 16, 100, 60, v=-200, ev=1, snr=snr)
            short = moved(long, r=long.r + 250, v=161, a=long.a - 59, snr=rng.randrange(0, 64))
            blockers = []
            expected, way = 65535, 0
        elif kind == "velocity":
            long = datapath_region(row, 16, 100, 20, v=100, er=1, ea=1, snr=snr)
            short = moved(long, r=long.r + 30, v=-155, a=long.a + 11, snr=rng.randrange(0, 64))
            blockers = [moved(long, v=1300 + 50 * blocker) for blocker in range(3)]
            expected, way = 65535, 3
        else:
            long = datapath_region(row, 16, 100, 11, snr=snr)
            short = moved(long, r=long.r + 110, v=225, a=64, snr=rng.randrange(0, 64))
            blockers = []
            expected, way = 65534, 0
            fused.append(short)
        assert cost(short, long, config) == expected, kind
        assert len(blockers) == way
        assert all(cost(short, blocker, config) == 65535 for blocker in blockers)
        assert lane_and_bucket(row, 16) in query_block(short, config)
        longs += blockers + [long]
        shorts.append(short)
    beats += frame(longs, shorts)

    # six inserts into every bucket index, half the indices a frame, spread over the lanes
    for half in range(2):
        longs = []
        for insert in range(6):
            for bucket in range(128 * half, 128 * half + 128):
                lane = bucket % 4
                row = 2 * (bucket >> 4) + (lane >> 1)
                column = 2 * (bucket % 16) + (lane & 1)
                longs.append(datapath_region(row, column, 40 + 60 * insert, 5 + 9 * insert,
                                             v=rng.randrange(-300, 300), snr=rng.randrange(0, 64)))
        beats += frame(longs, [])

    # two candidates each, both owned by earlier shorts, so no retry leaves a rebid
    first = datapath_region(5, 8, 200, 30)
    second = moved(first, v=300)
    shorts = [first, second]
    for loser in range(6):
        shorts += [datapath_region(20 + loser % 4, 25, 100 + filler, 10 + filler, snr=rng.randrange(0, 64))
                   for filler in range(8)]
        shorts.append(moved(first, v=150, snr=rng.randrange(0, 64)))
    beats += frame([first, second], shorts)

    case = Case("datapath", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert lists[0].fused == len(fused) and lists[0].overflow == 0
    assert lists[1].overflow == 256 and lists[2].overflow == 256
    assert lists[3].fused == 2 and lists[3].gated == 2 + 2 * 6
    return case


# A gate of 65,535 takes every candidate, saturated ones too, and their order then rests on the cost word.
SATURATION_CONFIG = Config.from_fields(9, 6, 0, 0, 0, 0xFFFF)


def saturation_case(rng):
    config = SATURATION_CONFIG
    longs, shorts, partners = [], [], []
    for index, row in enumerate((1, 4, 7, 10, 13, 16, 19, 22)):
        snr = rng.randrange(0, 64)
        if index % 2 == 0:
            # three saturated longs in ways 0 to 2, taken in long id order
            base = datapath_region(row, 16, 100, 20, snr=snr)
            bucket = [moved(base, v=1200 + 50 * way) for way in range(3)]
            short = moved(base, r=base.r + 5, a=base.a + 3, snr=rng.randrange(0, 64))
            partner = 0
        else:
            # a saturated sum above 2^17 in way 0 against a cost of 1,000 in way 1
            far = datapath_region(row, 16, 100, 60, v=-200, ev=1, snr=snr)
            short = moved(far, r=far.r + 250, v=161, a=far.a - 59, snr=rng.randrange(0, 64))
            near = moved(short, r=short.r - 30, a=short.a + 10, snr=snr)
            bucket = [far, near]
            assert cost(short, far, config) == 65535 and cost(short, near, config) == 1000
            partner = 1
        assert lane_and_bucket(row, 16) in query_block(short, config)
        partners.append(len(longs) + partner)
        longs += bucket
        shorts.append(short)
    beats = frame(longs, shorts)

    case = Case("saturation", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert lists[0].owner == {long_id: short_id for short_id, long_id in enumerate(partners)}
    return case


def empty_case(rng):
    beats = []
    longs, shorts = close_pairs(rng, 12)
    beats += frame(longs, [])
    beats += frame([], [])
    beats += frame(longs[:1], shorts[:1])
    beats += frame(longs[1:2], shorts[5:6])
    beats += frame([], shorts[2:3])
    beats += frame(longs[3:4], [])
    beats += (sub_frame(HEADER_LONG, longs[6:9], filler=rng.getrandbits(64))
              + sub_frame(HEADER_SHORT, shorts[6:9], filler=rng.getrandbits(64)))

    case = Case("empty", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    assert [len(merged.records) for merged in lists] == [12, 0, 1, 2, 1, 1, 3]
    assert [merged.fused for merged in lists] == [0, 0, 1, 0, 0, 0, 3]
    return case


def order_case(rng):
    beats = [Beat(0, 0, rng.getrandbits(128))]
    expected = []

    # two long-range lists in a row
    first_longs, _ = close_pairs(rng, 6)
    longs, shorts = close_pairs(rng, 6, azimuth=300)
    beats += sub_frame(HEADER_LONG, first_longs) + frame(longs, shorts)
    expected += [(6, 0), (6, 6)]

    # short-range list with no stored long list, and two after one long list
    longs, shorts = close_pairs(rng, 5)
    beats += sub_frame(HEADER_SHORT, shorts)
    beats += frame(longs, shorts) + sub_frame(HEADER_SHORT, shorts[:3])
    expected += [(5, 0), (5, 5), (3, 0)]

    # count above the records given, and below them
    longs, shorts = close_pairs(rng, 8)
    beats += sub_frame(HEADER_LONG, longs[:6], count=10) + sub_frame(HEADER_SHORT, shorts)
    beats += sub_frame(HEADER_LONG, longs, count=3) + sub_frame(HEADER_SHORT, shorts)
    expected += [(8, 6), (8, 3)]

    # det_first inside a long-range and inside a short-range sub-frame, the second cut by the next frame
    longs, shorts = close_pairs(rng, 8, azimuth=-300)
    beats += sub_frame(HEADER_LONG, longs, count=8)[:3] + sub_frame(HEADER_SHORT, shorts)
    beats += sub_frame(HEADER_LONG, longs) + sub_frame(HEADER_SHORT, shorts)[:3]
    longs, shorts = close_pairs(rng, 4)
    beats += frame(longs, shorts)
    expected += [(8, 4), (8, 4), (4, 4)]

    # data beats where a header is expected
    longs, shorts = close_pairs(rng, 3, azimuth=200)
    beats += [Beat(0, 0, rng.getrandbits(128)), Beat(0, 1, rng.getrandbits(128))]
    beats += frame(longs, shorts)
    expected += [(3, 3)]

    # count above 1,024, with matches beyond the 1,024th record
    longs = [record(400 + 15 * index, 0, (index % 60) * 32 - 960 + 8) for index in range(1030)]
    shorts = [moved(longs[index], r=longs[index].r + 2) for index in (0, 500, 1023, 1024, 1029)]
    beats += sub_frame(HEADER_LONG, longs, count=1500) + sub_frame(HEADER_SHORT, shorts)
    expected += [(1026, 3)]

    # count 0 without det_last, and a count given with det_last on the header
    longs, shorts = close_pairs(rng, 3)
    beats += [header_beat(HEADER_LONG, 0)] + sub_frame(HEADER_LONG, longs)[1:] + sub_frame(HEADER_SHORT, shorts)
    beats += [header_beat(HEADER_LONG, 5, last=1)] + sub_frame(HEADER_SHORT, shorts)
    expected += [(3, 0), (3, 0)]

    # a normal frame closes the run
    longs, shorts = close_pairs(rng, 6)
    beats += frame(longs, shorts)
    expected += [(6, 6)]

    case = Case("order", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    assert [(len(merged.records), merged.fused) for merged in lists] == expected, \
        [(len(merged.records), merged.fused) for merged in lists]
    return case


def stalls_case(rng):
    beats, _ = road_frames(rng, 3, 300, 300)
    return Case("stalls", beats)


def core_reset_case(rng):
    frame_beats, _ = road_frames(rng, 6, 200, 200)
    per_frame = 2 + 200
    frames = [frame_beats[index:index + per_frame] for index in range(0, len(frame_beats), per_frame)]

    # inside a long-range sub-frame, inside a short-range sub-frame, and on a long-range header
    for number, position in ((1, 1 + 40), (3, 102 + 30), (4, 0)):
        held = frames[number][position]
        frames[number][position] = Beat(held.first, held.last, held.data, reset=1)

    case = Case("core_reset", [beat for beats in frames for beat in beats])
    lists = run_engine([beat.as_tuple() for beat in case.beats], case.config)
    assert len(lists) == 5
    assert lists[1].fused == 0 and len(lists[1].records) == 200
    assert all(merged.fused > 0 for index, merged in enumerate(lists) if index != 1)
    return case


def error_irq_case(rng):
    def clean():
        longs, shorts = close_pairs(rng, 4)
        return frame(longs, shorts)

    def stray(count):
        return [Beat(0, 0, rng.getrandbits(128)) for _ in range(count)]

    def flagged(beats, reset, fabric_reset):
        return [replace(beats[0], reset=reset, fabric_reset=fabric_reset)] + beats[1:]

    # an error after a core reset, as many as the snapshot before the reset held
    beats = clean() + stray(1) + clean()
    beats += flagged([header_beat(HEADER_LONG, 0, last=1)], 1, 0)
    beats += stray(1) + [header_beat(HEADER_SHORT, 0, last=1)]

    # a clean list after a core reset, with three errors before it
    beats += flagged(clean(), 1, 1) + stray(3) + clean()
    beats += flagged(clean(), 1, 0)

    # a clean list after a fabric reset, with two errors since the last core reset
    beats += flagged(clean(), 1, 1) + stray(2) + clean()
    beats += flagged(clean(), 0, 1)

    case = Case("error_irq", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    assert [merged.input_errors for merged in lists] == [0, 1, 1, 0, 3, 0, 0, 2, 2]
    assert [len(merged.records) for merged in lists] == [4, 4, 0, 4, 4, 4, 4, 4, 4]
    return case


FABRIC_CONFIG = Config.from_fields(5, 4, 1, 2, 1, 48)


def fabric_reset_case(rng):
    beats, _ = road_frames(rng, 4, 256, 256)
    case = Case("fabric_reset", beats, FABRIC_CONFIG)
    tuples = [beat.as_tuple() for beat in beats]
    committed = run_engine(tuples, case.config)
    defaults = run_engine(tuples, DEFAULT_CONFIG)
    assert all(Counter(ours.records) != Counter(theirs.records) for ours, theirs in zip(committed, defaults))
    return case


FIRST_CONFIG = Config.from_fields(4, 3, 1, 3, 4, 40)
SECOND_CONFIG = Config(cell=0x70C, weight=0x10104, gate=200)   # cell shifts 12 and 7 are clamped to 9 and 6


def probe_pattern(probes, config):
    patterns = []
    for long, short in probes:
        long_list = ingest_long([long], Header(HEADER_LONG, 1, 0, 0, 0), config, HASH_WAYS)
        patterns.append(merge_frame(long_list, [short], config, 0).fused)
    return tuple(patterns)


def check_probes(rng):
    """Isolated pairs that fuse or not depending on cell size, weights and gate, chosen so that the
    defaults, the first and the second configuration give three lists and no mix of registers gives one of them."""
    configs = (DEFAULT_CONFIG, FIRST_CONFIG, SECOND_CONFIG)
    mixes = [Config(cell.cell, weight.weight, gate.gate) for cell in configs for weight in configs for gate in configs]
    wanted = [(mix, whole) for mix in mixes for whole in configs if mix != whole]

    pool = []
    for index in range(1500):
        slot = index % 98
        long = record(600 + 1100 * (slot // 7) + rng.randrange(0, 512), 0, -900 + 300 * (slot % 7) + rng.randrange(0, 64),
                      er=rng.randrange(0, 5), ea=rng.randrange(0, 5))
        short = moved(long, r=clamp(long.r + rng.randrange(-90, 91), 0, 16383), v=rng.randrange(-50, 51),
                      a=clamp(long.a + rng.randrange(-40, 41), -1024, 1023))
        pool.append((long, short))

    chosen, slots = [], set()
    open_pairs = set(range(len(wanted)))
    outcomes = {}
    while open_pairs:
        best, best_split = None, set()
        for index, probe in enumerate(pool):
            if index % 98 in slots:
                continue
            if index not in outcomes:
                outcomes[index] = {config: probe_pattern([probe], config)[0] for config in mixes}
            split = {pair for pair in open_pairs
                     if outcomes[index][wanted[pair][0]] != outcomes[index][wanted[pair][1]]}
            if len(split) > len(best_split):
                best, best_split = index, split
        assert best is not None, "no probe separates the remaining configurations"
        chosen.append(pool[best])
        slots.add(best % 98)
        open_pairs -= best_split
    return chosen


def reset_length_case(rng):
    beats, _ = road_frames(rng, 3, 128, 128)
    probes = check_probes(rng)
    check = frame([long for long, _ in probes], [short for _, short in probes])
    check_lists = tuple(run_engine([beat.as_tuple() for beat in check], config)[0]
                        for config in (DEFAULT_CONFIG, FIRST_CONFIG, SECOND_CONFIG))
    counts = [len(merged.records) for merged in check_lists]
    assert len(set(counts)) == 3 or len({tuple(sorted(merged.records)) for merged in check_lists}) == 3
    return Case("reset_length", beats, FIRST_CONFIG, SECOND_CONFIG, check=check, check_lists=check_lists)


def config_case(rng):
    beats, _ = road_frames(rng, 3, 256, 256)
    case = Case("config", beats, FIRST_CONFIG, SECOND_CONFIG, commits={2: SECOND_CONFIG})
    tuples = [beat.as_tuple() for beat in beats]
    first_only = run_engine(tuples, FIRST_CONFIG)
    early = run_engine(tuples, FIRST_CONFIG, commits={1: SECOND_CONFIG})
    expected = run_engine(tuples, FIRST_CONFIG, commits={2: SECOND_CONFIG})
    assert Counter(early[1].records) != Counter(expected[1].records)
    assert Counter(first_only[2].records) != Counter(expected[2].records)
    return case


# FRAMES AT THE THROUGHPUT LIMIT
# Frames of 1,024 against 1,024 records with exactly four gated candidates a query, on costs from range alone.
FRAMES_CONFIG = Config.from_fields(6, 5, 5, 0, 0, 64)
SHARED_RANGE_CELL = 40
SHARED_AZIMUTH_CELL = 20


def bids(merged):
    """Bids of a list, which do not depend on the schedule: each short bids on every candidate that it
    prefers to its final object, and on that object."""
    options = {}
    for pair_cost, short_id, long_id in merged.pairs:
        options.setdefault(short_id, []).append((pair_cost, long_id))
    held = {short_id: long_id for long_id, short_id in merged.owner.items()}
    count = 0
    for short_id, short_options in options.items():
        short_options.sort()
        if short_id in held:
            count += 1 + next(index for index, (_, long_id) in enumerate(short_options) if long_id == held[short_id])
        else:
            count += len(short_options)
    return count


def lane_pairs(first_lane, second_lane):
    """Alternates two lists of records in different lanes, so every beat is taken in one cycle."""
    assert len(first_lane) == len(second_lane)
    return [detection for pair in zip(first_lane, second_lane) for detection in pair]


def cluster_frame(nearest_first):
    # 256 clusters in lanes 0 and 2, each alone in its bucket: four longs, and four shorts that gate all four
    cells = [(2 * (cluster % 16) + (cluster >> 4) % 2, 2 * (cluster >> 4)) for cluster in range(256)]
    cluster_longs = [[record(64 * range_cell + 24 + 8 * index, a=32 * azimuth_cell + 16 - 1024) for index in range(4)]
                     for range_cell, azimuth_cell in cells]
    longs = []
    for row in range(0, 16, 2):
        for column in range(16):
            longs += lane_pairs(cluster_longs[16 * row + column], cluster_longs[16 * (row + 1) + column])
    steps = (0, 1, 2, 3) if nearest_first else (3, 2, 1, 0)
    shorts = [record(64 * range_cell + 22 - 4 * step, a=32 * azimuth_cell + 16 - 1024)
              for range_cell, azimuth_cell in cells for step in steps]
    return longs, shorts


def shared_frame(order, rng):
    # four longs that every short gates, and 1,020 far longs, four to a bucket
    shared = [record(64 * SHARED_RANGE_CELL + 24 + 8 * index, a=32 * SHARED_AZIMUTH_CELL + 16 - 1024)
              for index in range(4)]
    even, odd = [], []
    for range_cell in range(100, 227, 2):
        for azimuth_cell in range(16):
            far = record(64 * range_cell + 32, a=32 * azimuth_cell + 16 - 1024)
            (odd if azimuth_cell % 2 else even).append(far)
    longs = lane_pairs(shared + even[:-4], odd)

    steps = [index % 12 for index in range(RECORDS)]
    if order == "random":
        rng.shuffle(steps)
    else:
        steps.sort(reverse=order == "farthest")
    shorts = [record(64 * SHARED_RANGE_CELL + 22 - step, a=32 * SHARED_AZIMUTH_CELL + 16 - 1024) for step in steps]
    return longs, shorts


def frames_case(rng):
    config = FRAMES_CONFIG
    scenes = [cluster_frame(False), cluster_frame(True)]
    scenes += [shared_frame(order, rng) for order in ("random", "farthest", "nearest")]
    beats = []
    for longs, shorts in scenes:
        assert len(longs) == len(shorts) == RECORDS
        lanes = [lane_of(detection, config) for detection in longs]
        assert all(first != second for first, second in zip(lanes[0::2], lanes[1::2]))
        beats += frame(longs, shorts)

    case = Case("frames", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 5
    for number, merged in enumerate(lists):
        per_short = Counter(short_id for _, short_id, _ in merged.pairs)
        assert merged.overflow == 0 and merged.gated == 4 * RECORDS
        assert all(per_short[short_id] == 4 for short_id in range(RECORDS))
        assert (merged.fused, bids(merged)) == ((RECORDS, 2560) if number < 2 else (4, 4090)), number
    return case


# SPREAD FRAMES AT THE THROUGHPUT LIMIT
# The cluster frame with its long ids spread over the clusters, and the shared frame with every far long in
# lane 0, so that ingest takes one beat in two cycles.

def spread_record(r, a):
    return record(r, a=a, snr=0)


def spread_cluster(member):
    return 16 * (member % 2) + 32 * (member >> 5) + (member >> 1) % 16


def spread_cluster_frame(steps):
    cells = [(2 * (cluster % 16) + (cluster >> 4) % 2, 2 * (cluster >> 4)) for cluster in range(256)]
    longs = []
    for index in range(4):
        for member in range(256):
            range_cell, azimuth_cell = cells[spread_cluster(member)]
            longs.append(spread_record(64 * range_cell + 24 + 8 * index, 32 * azimuth_cell + 16 - 1024))
    shorts = [spread_record(64 * range_cell + 22 - 4 * step, 32 * azimuth_cell + 16 - 1024)
              for range_cell, azimuth_cell in cells for step in steps]
    return longs, shorts


def spread_shared_frame(order, rng):
    azimuth = 32 * SHARED_AZIMUTH_CELL + 16 - 1024
    longs = [spread_record(64 * SHARED_RANGE_CELL + 24 + 8 * index, azimuth) for index in range(4)]
    longs += [spread_record(64 * (100 + 2 * (far % 64)) + 24, 32 * 2 * (far >> 6) + 16 - 1024)
              for far in range(RECORDS - 4)]

    if order == "random":
        steps = [index % 12 for index in range(RECORDS)]
        rng.shuffle(steps)
    elif order == "farthest":
        steps = [11 - 12 * index // RECORDS for index in range(RECORDS)]
    else:
        steps = [12 * index // RECORDS for index in range(RECORDS)]
    shorts = [spread_record(64 * SHARED_RANGE_CELL + 22 - step, azimuth) for step in steps]
    return longs, shorts


def frames_spread_case(rng):
    config = FRAMES_CONFIG
    scenes = [spread_cluster_frame((3, 2, 1, 0)) for _ in range(3)] + [spread_cluster_frame((0, 1, 2, 3))]
    scenes += [spread_shared_frame(order, rng) for order in ("random", "farthest", "nearest")]
    beats = []
    for number, (longs, shorts) in enumerate(scenes):
        assert len(longs) == len(shorts) == RECORDS
        lanes = [lane_of(detection, config) for detection in longs]
        if number < 4:
            assert all(first != second for first, second in zip(lanes[0::2], lanes[1::2]))
        else:
            assert set(lanes[4:]) == {0}
        beats += frame(longs, shorts)

    case = Case("frames_spread", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 7
    for number, merged in enumerate(lists):
        per_short = Counter(short_id for _, short_id, _ in merged.pairs)
        assert merged.gated == 4 * RECORDS
        assert all(per_short[short_id] == 4 for short_id in range(RECORDS))
        if number < 4:
            assert all(spread_cluster(long_id % 256) == short_id // 4 for _, short_id, long_id in merged.pairs)
            assert merged.overflow == 0
            assert (merged.fused, bids(merged)) == (RECORDS, 2560), number
        else:
            # The far longs of the shared bucket come after the four shared ones and overflow.
            assert merged.overflow == 4
            assert (merged.fused, bids(merged)) == (4, 4090), number
    return case


# SORTED FRAMES AT THE THROUGHPUT LIMIT
# Road frames with the shorts sent farthest first and the longs nearest first. Fewer moving vehicles than the
# workload's give about four gated candidates a query on this scene at the default gate.
SORTED_MOVING_VEHICLES = 16
SORTED_FRAMES = 3


def range_sorted(beats, kind, descending):
    header = Header.unpack(beats[0].data)
    words = [word for beat in beats[1:] for word in (beat.data & (1 << 64) - 1, beat.data >> 64)]
    records = [Detection.unpack(word) for word in words[:header.count]]
    records.sort(key=lambda detection: detection.r, reverse=descending)
    return sub_frame(kind, records, header.speed, header.yaw, header.interval)


def frames_sorted_case(rng):
    targets = road_scene(rng, SORTED_MOVING_VEHICLES)
    road, _ = road_frames(rng, SORTED_FRAMES, RECORDS, RECORDS, targets=targets)
    sub_frame_beats = 1 + RECORDS // 2
    beats = []
    for start in range(0, len(road), 2 * sub_frame_beats):
        beats += range_sorted(road[start:start + sub_frame_beats], HEADER_LONG, False)
        beats += range_sorted(road[start + sub_frame_beats:start + 2 * sub_frame_beats], HEADER_SHORT, True)
    assert len(beats) == len(road)

    case = Case("frames_sorted", beats)
    lists = run_engine([beat.as_tuple() for beat in beats], case.config)
    unsorted = run_engine([beat.as_tuple() for beat in road], case.config)
    assert len(lists) == SORTED_FRAMES
    for merged, original in zip(lists, unsorted):
        assert merged.longs == merged.shorts == RECORDS
        assert 3.9 <= merged.gated / RECORDS <= 4.2, merged.gated
        assert merged.overflow == original.overflow
        assert 400 <= merged.overflow <= 500 and 450 <= merged.fused <= 550, (merged.overflow, merged.fused)
        assert 2300 <= bids(merged) <= 2600, bids(merged)
    return case


# TAIL FRAME AT THE THROUGHPUT LIMIT
# Eight rows of 128 longs along range, each short between two longs. Four shorts sent last take a long in the
# middle of rows 0 to 3, and each starts a chain of 64 displacements that runs after the last new query.
TAIL_ROWS = 8
TAIL_ROW = 128
TAIL_START = 62
TAIL_CHAINS = 4


def tail_frame():
    long_rows, short_rows = [], []
    for row in range(TAIL_ROWS):
        azimuth = 32 * row + 16 - 1024
        ranges = [64 + 16 * index + 4 for index in range(TAIL_ROW)]
        long_rows.append([record(r, a=azimuth) for r in ranges])
        shorts = [record(r + 8, v=4, a=azimuth) for r in ranges]

        # The ends of rows 0 to 6 are moved so that they gate four longs too. Row 7 keeps its plain ends and
        # gives up four shorts, so the chain starts leave 1,024 shorts and 4,096 gated candidates.
        if row < TAIL_ROWS - 1:
            shorts[0] = record(ranges[0] + 8, a=azimuth)
            shorts[-2] = record(ranges[-2] + 8, a=azimuth)
            shorts[-1] = record(ranges[-2] + 12, a=azimuth)
        else:
            del shorts[60:60 + TAIL_CHAINS]
        short_rows.append(shorts)

    # an even and an odd azimuth row in each beat, so lanes 0 or 2 and 1 or 3
    longs = []
    for row in range(0, TAIL_ROWS, 2):
        longs += lane_pairs(long_rows[row], long_rows[row + 1])
    shorts = [short for row_shorts in short_rows for short in row_shorts]
    shorts += [record(64 + 16 * TAIL_START + 4, v=4, a=32 * row + 16 - 1024) for row in range(TAIL_CHAINS)]
    return longs, shorts


def tail_long_id(row, index):
    return 2 * TAIL_ROW * (row // 2) + 2 * index + row % 2


def frames_tail_case(rng):
    config = FRAMES_CONFIG
    longs, shorts = tail_frame()
    assert len(longs) == len(shorts) == RECORDS
    lanes = [lane_of(detection, config) for detection in longs]
    assert all(first != second for first, second in zip(lanes[0::2], lanes[1::2]))

    beats = frame(longs, shorts)
    case = Case("frames_tail", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 1
    merged = lists[0]
    per_short = Counter(short_id for _, short_id, _ in merged.pairs)
    assert merged.overflow == 0 and merged.gated == 4 * RECORDS
    assert sorted(Counter(per_short[short_id] for short_id in range(RECORDS)).items()) == \
        [(2, 1), (3, 2), (4, 1017), (5, TAIL_CHAINS)]
    assert (merged.fused, bids(merged)) == (RECORDS - TAIL_CHAINS, 1288)

    # chain owners, one long further on, and the chain's last short unmatched
    held = {short_id: long_id for long_id, short_id in merged.owner.items()}
    for row in range(TAIL_CHAINS):
        assert merged.owner[tail_long_id(row, TAIL_START)] == RECORDS - TAIL_CHAINS + row
        for index in range(TAIL_START, TAIL_ROW - 3):
            assert held[TAIL_ROW * row + index] == tail_long_id(row, index + 1)
        assert TAIL_ROW * row + TAIL_ROW - 3 not in held
    return case


# DENSE FRAMES AT THE THROUGHPUT LIMIT
# The same size and mean density, with every gated candidate in 16 clusters of 16 shorts against 16 longs. A
# range and azimuth weight of 15 leaves only the velocity term, so the 256 costs of a cluster all differ.
DENSE_CONFIG = Config.from_fields(6, 5, 15, 0, 15, 65534)
DENSE_CLUSTERS = 16
DENSE_EMPTY_CELL = 30


def dense_frame(others_first):
    config = DENSE_CONFIG
    by_lane = [[] for _ in range(4)]
    used = {(lane, 255) for lane in range(4)}
    cluster_shorts = []

    # clusters, each on one 2x2 block of cells
    for cluster in range(DENSE_CLUSTERS):
        range_cell = 4 * (cluster % 4) + 2
        azimuth_cell = 4 * (cluster // 4) + 2
        for index in range(16):
            long = record(64 * range_cell + 60 + 8 * ((index >> 1) % 2), v=index,
                          a=32 * azimuth_cell + 28 + 8 * (index % 2) - 1024)
            lane, bucket = lane_and_bucket(*cell_of(long, config))
            by_lane[lane].append(long)
            used.add((lane, bucket))

        # worst first, so each short displaces the one before it
        cluster_shorts += [record(64 * range_cell + 60, v=-16 * rank, a=32 * azimuth_cell + 28 - 1024)
                           for rank in range(15, -1, -1)]

    # far longs, four to a bucket that no query reads
    for lane in range(4):
        free = [bucket for bucket in range(256) if (lane, bucket) not in used][:48]
        for bucket in free:
            range_cell = 2 * (bucket >> 4) + (lane >> 1) + 32
            azimuth_cell = 2 * (bucket % 16) + lane % 2
            by_lane[lane] += [record(64 * range_cell + 8 + 8 * way, a=32 * azimuth_cell + 16 - 1024)
                              for way in range(4)]
    longs = lane_pairs(by_lane[0], by_lane[1]) + lane_pairs(by_lane[2], by_lane[3])

    # other shorts, whose block is bucket 255 of every lane
    other = record(64 * DENSE_EMPTY_CELL + 40, a=32 * DENSE_EMPTY_CELL + 20 - 1024)
    others = [other] * (RECORDS - len(cluster_shorts))
    shorts = others + cluster_shorts if others_first else cluster_shorts + others
    return longs, shorts


# Four longs of one price bank that every short gates. The bank keeps only the entry of its latest bid, so
# the known-loss drop can remove one of a short's four candidates at most.
CROWDED_CELL = 20
CROWDED_IDS = (0, 4, 8, 12)
CROWDED_STEPS = 12


def crowded_frame(steps):
    config = DENSE_CONFIG
    range_base, azimuth_base = 64 * CROWDED_CELL, 32 * CROWDED_CELL - 1024
    shared = [record(range_base + 40, v=index, a=azimuth_base + 20) for index in range(4)]
    read = set(query_block(record(range_base + 48, a=azimuth_base + 24), config))

    # far longs in lanes 0 and 1, four to a bucket that no short reads
    far = [[], []]
    for lane in range(2):
        for bucket in range(256):
            if (lane, bucket) in read:
                continue
            range_cell = 2 * (bucket >> 4) + 32
            azimuth_cell = 2 * (bucket % 16) + lane
            far[lane] += [record(64 * range_cell + 8 + 8 * way, a=32 * azimuth_cell + 16 - 1024) for way in range(4)]

    # even long ids in lane 0, odd ones in lane 1
    even = []
    for index in range(RECORDS // 2):
        even.append(shared[CROWDED_IDS.index(2 * index)] if 2 * index in CROWDED_IDS else far[0].pop(0))
    longs = lane_pairs(even, far[1][:RECORDS // 2])

    shorts = [record(range_base + 48, v=-1 - step, a=azimuth_base + 24) for step in steps]
    return longs, shorts


# Every long in a lane 0 cell, four to a cell, so ingest takes one beat in two cycles. Each cell has four
# shorts that gate its four longs alone, sent farthest first.
def lane_cluster_frame():
    longs, shorts = [], []
    for cluster in range(RECORDS // 4):
        range_base = 64 * 2 * (cluster >> 4)
        azimuth_base = 32 * 2 * (cluster % 16) - 1024
        longs += [record(range_base + 40, v=index, a=azimuth_base + 20) for index in range(4)]
        shorts += [record(range_base + 48, v=-4 * step, a=azimuth_base + 24) for step in (3, 2, 1, 0)]
    return longs, shorts


def frames_dense_case(rng):
    config = DENSE_CONFIG
    scenes = [dense_frame(others_first) for others_first in (False, True)]
    scenes.append(crowded_frame([0] * RECORDS))
    scenes.append(crowded_frame([CROWDED_STEPS - 1 - CROWDED_STEPS * index // RECORDS for index in range(RECORDS)]))
    scenes.append(lane_cluster_frame())
    beats = []
    for number, (longs, shorts) in enumerate(scenes):
        assert len(longs) == len(shorts) == RECORDS
        lanes = [lane_of(detection, config) for detection in longs]
        if number < 4:
            assert all(first != second for first, second in zip(lanes[0::2], lanes[1::2]))
        else:
            assert set(lanes) == {0}
        beats += frame(longs, shorts)

    case = Case("frames_dense", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 5
    for number, merged in enumerate(lists):
        per_short = Counter(short_id for _, short_id, _ in merged.pairs)
        assert merged.overflow == 0 and merged.gated == 4 * RECORDS
        if number < 2:
            assert sorted(Counter(per_short.values()).items()) == [(16, 16 * DENSE_CLUSTERS)], number
            assert len({pair_cost for pair_cost, _, _ in merged.pairs}) == 256, number
            assert (merged.fused, bids(merged)) == (16 * DENSE_CLUSTERS, 2176), number
            continue
        assert all(per_short[short_id] == 4 for short_id in range(RECORDS)), number
        if number < 4:
            assert {long_id for _, _, long_id in merged.pairs} == set(CROWDED_IDS), number
            assert (merged.fused, bids(merged)) == (4, 4090), number
        else:
            assert all(long_id // 4 == short_id // 4 for _, short_id, long_id in merged.pairs)
            assert merged.owner == {long_id: long_id // 4 * 4 + 3 - long_id % 4 for long_id in range(RECORDS)}
            assert (merged.fused, bids(merged)) == (RECORDS, 2560), number

    # costs of the crowded frames: one point, then twelve that each undercut every earlier one
    assert sorted({pair_cost for pair_cost, _, _ in lists[2].pairs}) == [1, 4, 9, 16]
    short_costs = [[pair_cost for pair_cost, short_id, _ in sorted(lists[3].pairs, key=lambda pair: pair[2])
                    if short_id == index] for index in range(RECORDS)]
    assert len({tuple(costs) for costs in short_costs}) == CROWDED_STEPS
    assert all(all(later <= earlier for later, earlier in zip(short_costs[index + 1], short_costs[index]))
               for index in range(RECORDS - 1))
    return case


# KEPT NEXT CANDIDATES OF WINNERS
# Each role stands on a 2x2 block of cells of its own, on the dense configuration, so its costs are squared
# velocity differences. The association keeps the second candidate of its latest eight first-bid winners, and
# an owner that a first bid displaces while its entry is kept retries without a query.
WINNERS_CONFIG = DENSE_CONFIG
WINNERS_GROUPS = 8
WINNERS_PADS = 6
WINNERS_FILLERS = (4, 3)          # before and after the short that the tail's retry displaces
WINNERS_TABLE = 8
WINNERS_GAP = 8


class BlockPlan:
    """Longs and shorts placed on 2x2 blocks of cells, one block a role."""

    def __init__(self):
        self.longs = []
        self.shorts = []
        self.next_block = 0

    def block(self):
        number = self.next_block
        self.next_block += 1
        return 2 + 2 * (number % 14), 2 + 2 * (number // 14), 0

    def long(self, block, velocity):
        range_cell, azimuth_cell, used = block
        assert used < 16
        slot = used % 4
        self.longs.append(record(64 * range_cell + 60 + 8 * (slot >> 1), v=velocity,
                                 a=32 * azimuth_cell + 28 + 8 * (slot & 1) - 1024))
        return (range_cell, azimuth_cell, used + 1), len(self.longs) - 1

    def short(self, block, velocity):
        range_cell, azimuth_cell, _ = block
        self.shorts.append(record(64 * range_cell + 60, v=velocity, a=32 * azimuth_cell + 28 - 1024))
        return len(self.shorts) - 1


def winners_frame():
    plan = BlockPlan()
    owners = {}
    unmatched = []

    def longs(velocities):
        block = plan.block()
        ids = []
        for velocity in velocities:
            block, long_id = plan.long(block, velocity)
            ids.append(long_id)
        return block, ids

    def filler():
        block, (first, _) = longs((0, 1))
        owners[first] = plan.short(block, 0)

    # Short 0 costs 2,500, 3,600 and 4,225 on L1, L2 and L3, and 9,025 on Y.
    trap, (l1, l2, l3, y) = longs((0, 10, -115, 45))
    first = plan.short(trap, -50)
    assert first == 0

    # Groups: a wins A1 and keeps A2, b wins elsewhere and keeps a second long, c takes A1 from a at cost 4.
    # a must retry A2 from its kept entry. Three winners a group put a's entry in every entry of the table.
    for _ in range(WINNERS_GROUPS):
        group, (a1, a2) = longs((0, 20))
        other, (b1, _) = longs((0, 1))
        owners[a2] = plan.short(group, 5)
        owners[b1] = plan.short(other, 0)
        owners[a1] = plan.short(group, 2)

    # X wins Y and keeps L2. W wins W0 and keeps ZO.
    retry, (zo, zn, w0) = longs((0, -12, 5))
    x = plan.short(trap, 40)
    w = plan.short(retry, 3)

    # pads, each alone on one long, displaced later without a kept entry
    pads = []
    for _ in range(WINNERS_PADS):
        block, (long_id,) = longs((0,))
        unmatched.append(plan.short(block, 3))
        pads.append((block, long_id))

    # Z wins ZO and keeps ZN. Its entry must still be kept when W takes ZO in the tail.
    for _ in range(WINNERS_FILLERS[0]):
        filler()
    z = plan.short(retry, -5)
    for _ in range(WINNERS_FILLERS[1]):
        filler()

    # displacements in the order X, the pads, W and short 0, each after eight later winners
    owners[y] = plan.short(trap, 45)
    for block, long_id in pads:
        owners[long_id] = plan.short(block, 0)
    owners[w0] = plan.short(retry, 5)
    owners[l1] = plan.short(trap, 0)
    owners.update({l2: x, l3: first, zo: w, zn: z})

    # Shorts that gate nothing hold the stack until short 0 is on top, so short 0's rebid comes first.
    gap = plan.block()
    unmatched += [plan.short(gap, 0) for _ in range(WINNERS_GAP)]
    return plan.longs, plan.shorts, owners, unmatched


def winners_case(rng):
    config = WINNERS_CONFIG
    longs, shorts, owners, unmatched = winners_frame()
    beats = frame(longs, shorts)
    case = Case("winners", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 1
    merged = lists[0]
    assert merged.overflow == 0
    assert merged.owner == owners
    assert sorted(set(range(len(shorts))) - set(owners.values())) == sorted(unmatched)
    costs = {(short_id, long_id): pair_cost for pair_cost, short_id, long_id in merged.pairs}
    assert [costs[0, long_id] for long_id in range(4)] == [2500, 3600, 4225, 9025]

    # Winners that keep a second candidate, in short id order: short 0, three a group, X, W, the fillers and
    # Z, then the displacers of X, W and short 0. Short 0's rebid in the tail wins next, in the seventh entry
    # of the table, while Z's entry is still kept.
    winners = 1 + 3 * WINNERS_GROUPS + 2 + sum(WINNERS_FILLERS) + 1 + 3
    assert winners % WINNERS_TABLE == 6
    z_winner = 1 + 3 * WINNERS_GROUPS + 2 + WINNERS_FILLERS[0]
    assert winners - z_winner < WINNERS_TABLE
    return case


# DRAIN OF THE OUTCOME STACK
# Seven owners displaced at one cost start a run each, seven displaced at falling costs make one run, and a
# fifteenth push finds the stack full. The seven older entries must then go to the queue at once, while new
# queries still arrive, so that their rebids take the contested longs before the newer run's rebids do.
DRAIN_PAIRS = 7
DRAIN_FILLERS = 8
DRAIN_GAP = 16
DRAIN_VELOCITIES = dict(first=170, contested=0, older=90, newer=-100)


def drain_frame():
    plan = BlockPlan()
    speeds = DRAIN_VELOCITIES
    owners = {}
    unmatched = []
    pairs = []

    def filler():
        block, first = plan.long(plan.block(), 0)
        block, _ = plan.long(block, 1)
        owners[first] = plan.short(block, 0)

    # Older owner: its first long at cost 6,400 and the contested long at 8,100. Newer owner: its own long at
    # a cost that falls from pair to pair, all above 6,400, and the contested long at 10,000. The newer owner
    # does not gate the older one's first long, so after the contested long it has no candidate left.
    for pair in range(DRAIN_PAIRS):
        distance = 95 - 2 * pair
        block = plan.block()
        block, first = plan.long(block, speeds["first"])
        block, contested = plan.long(block, speeds["contested"])
        block, own = plan.long(block, speeds["newer"] - distance)
        pairs.append((block, first, contested, own, distance))

    pad, pad_long = plan.long(plan.block(), 0)
    unmatched.append(plan.short(pad, 3))
    older = [plan.short(block, speeds["older"]) for block, *_ in pairs]
    newer = [plan.short(block, speeds["newer"]) for block, *_ in pairs]
    unmatched += newer
    for _ in range(DRAIN_FILLERS):
        filler()

    # displacements: the older owners, the newer ones, then the pad's owner onto a full stack
    for (block, first, contested, own, distance), short_id in zip(pairs, older):
        owners[first] = plan.short(block, speeds["first"])
        owners[contested] = short_id
    for block, first, contested, own, distance in pairs:
        owners[own] = plan.short(block, speeds["newer"] - distance)
    owners[pad_long] = plan.short(pad, 0)
    gap = plan.block()
    for _ in range(DRAIN_GAP):
        plan.short(gap, 0)
    unmatched += list(range(len(plan.shorts) - DRAIN_GAP, len(plan.shorts)))
    return plan.longs, plan.shorts, owners, unmatched, list(zip(pairs, older, newer))


def drain_case(rng):
    config = WINNERS_CONFIG
    longs, shorts, owners, unmatched, pairs = drain_frame()
    beats = frame(longs, shorts)
    case = Case("drain", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == 1
    merged = lists[0]
    assert merged.overflow == 0
    assert merged.owner == owners
    assert sorted(set(range(len(shorts))) - set(owners.values())) == sorted(unmatched)

    # costs that order the stack: one cost for the older owners, falling costs above it for the newer ones
    costs = {(short_id, long_id): pair_cost for pair_cost, short_id, long_id in merged.pairs}
    for (block, first, contested, own, distance), older, newer in pairs:
        assert (costs[older, first], costs[older, contested]) == (6400, 8100)
        assert (costs[newer, own], costs[newer, contested]) == (distance * distance, 10000)
        assert (newer, first) not in costs
        assert 6400 < distance * distance < 10000
    return case


# REVIEW FRAMES AT THE THROUGHPUT LIMIT
# Frames of the workload's size and density on the default configuration, with every exponent 0, so each
# squared difference is shifted right by 2. Records sit at a cell's centre unless placed otherwise.
REVIEW_CONFIG = DEFAULT_CONFIG


def centre(range_cell, azimuth_cell, **fields):
    return record(64 * range_cell + 32, a=32 * azimuth_cell - 1008, **fields)


def lane_alternated(longs):
    """Orders records so that the two of each beat go to different lanes, keeping each lane's own order."""
    queues = {}
    for detection in longs:
        queues.setdefault(lane_of(detection), deque()).append(detection)
    ordered = []
    while any(queues.values()):
        lanes = sorted((lane for lane in queues if queues[lane]), key=lambda lane: (-len(queues[lane]), lane))
        ordered += [queues[lane].popleft() for lane in lanes[:2]]
    return ordered


def own_cluster(range_cell, azimuth_cell):
    # Each short lies on its own long and gates the other three at 2 to 20, so it wins its first bid.
    members = [centre(range_cell, azimuth_cell, v=3 * index) for index in range(4)]
    return members, list(members)


# Round-robin clusters. Cluster c sits alone in range cell c >> 4 and azimuth cell c mod 16. Long j lies at
# velocity 2j and short i at 2i - 8, so short i costs (j - i + 4)^2 on long j, and the shorts of a cluster
# come 256 queries apart, farthest first. Each later short displaces every earlier one by one long.
def round_robin_frame():
    cells = [(cluster >> 4, cluster % 16) for cluster in range(256)]
    longs = [centre(range_cell, azimuth_cell, v=2 * index) for index in range(4) for range_cell, azimuth_cell in cells]
    shorts = [centre(range_cell, azimuth_cell, v=2 * index - 8) for index in range(4)
              for range_cell, azimuth_cell in cells]
    return longs, shorts


# Every long in lane 0, four to each bucket. The even buckets each get eight shorts that gate all four longs,
# sent farthest first. The offsets (range steps, velocity below 0) make the 32 costs of a cluster differ, and
# every long ranks the eight shorts alike.
LANE_SHORT_OFFSETS = ((14, 1), (9, 5), (9, 4), (5, 6), (3, 6), (1, 5), (2, 2), (0, 0))


def lane_bucket_frame():
    longs, shorts = [], []
    for bucket in range(256):
        range_cell, azimuth_cell = 2 * (bucket >> 4), 2 * (bucket % 16)
        longs += [centre(range_cell, azimuth_cell, v=2 * way) for way in range(4)]
        if bucket % 2 == 0:
            shorts += [record(64 * range_cell + 32 + offset, v=-speed, a=32 * azimuth_cell - 1008)
                       for offset, speed in LANE_SHORT_OFFSETS]
    return longs, shorts


# A zigzag rail along range across the border of two azimuth cells. Rail long i lies 8 range steps after
# long i - 1, alternately 4 steps below and above the border, so each cell holds four. Short i lies between
# longs i and i + 1 on the border and gates them at 8 and longs i - 1 and i + 2 at 40. It takes long i at once.
# The trigger, sent last on long 0, takes it at cost 0, and each short then displaces the next one at equal
# cost by its lower id, so the chain runs after the last new query. One pair of azimuth cells holds 256 rail
# longs, 32 range cells before the buckets repeat.
CHAIN_RANGE_CELL = 100
CHAIN_AZIMUTH_CELL = 40
CHAIN_CLUSTER_CELL = (20, 20)
CHAIN_FREE_CELL = (24, 24)
CHAIN_LINKS = (162, 254)


def chain_frame(links):
    base = 64 * CHAIN_RANGE_CELL + 4
    border = 32 * (CHAIN_AZIMUTH_CELL + 1) - 1024
    rail = [record(base + 8 * index, a=border + (4 if index % 2 else -4)) for index in range(links)]
    chain_shorts = [record(base + 8 * index + 4, a=border) for index in range(links)]

    # The rail's ends leave the chain five gated candidates short. A cluster of five shorts on five longs of
    # two cells, each on its own long and gating all five, makes them up.
    range_cell, azimuth_cell = CHAIN_CLUSTER_CELL
    five = [record(64 * range_cell + 60, v=3 * index, a=32 * azimuth_cell - 1008) for index in range(4)]
    five.append(record(64 * range_cell + 68, a=32 * azimuth_cell - 1008))
    filler_longs, filler_shorts = list(five), list(five)
    filler_longs.append(centre(*CHAIN_FREE_CELL))

    # own clusters, away from the buckets of the rail's azimuth cells
    count = (RECORDS - links - 1 - len(five)) // 4
    cells = [(range_cell, azimuth_cell) for range_cell in range(32) for azimuth_cell in range(32)
             if (azimuth_cell >> 1) % 16 != (CHAIN_AZIMUTH_CELL >> 1) % 16][:count]
    for range_cell, azimuth_cell in cells:
        members, owners = own_cluster(range_cell, azimuth_cell)
        filler_longs += members
        filler_shorts += owners

    longs = rail + lane_alternated(filler_longs)
    shorts = chain_shorts + filler_shorts + [rail[0]]
    return longs, shorts


# Clusters of 17 or more shorts on four longs, each short cheaper on every long than the one before and sent
# right after it. Long j lies at velocity 2j, and a short's range and azimuth offsets add a cost of their own
# to the j^2 of each long. The clusters lie between own clusters, and 76 longs lie four to a cell that no
# query reads.
RUN_SIZES = (17, 19, 24, 32)
RUN_CELLS = ((20, 20), (20, 24), (24, 20), (24, 24))
RUN_FREE_RANGE_CELL = 28


def run_costs():
    """Range and azimuth offsets by their cost, up to 55, so that the dearest long stays within the gate."""
    offsets = {}
    for range_offset in range(16):
        for azimuth_offset in range(16):
            offsets.setdefault((range_offset ** 2 >> 2) + (azimuth_offset ** 2 >> 2), (range_offset, azimuth_offset))
    return {level: offset for level, offset in offsets.items() if level <= 55}


def run_frame():
    levels = run_costs()
    runs = []
    longs = []
    for size, (range_cell, azimuth_cell) in zip(RUN_SIZES, RUN_CELLS):
        longs += [centre(range_cell, azimuth_cell, v=2 * way) for way in range(4)]
        chosen = sorted(levels, reverse=True)[:size]
        runs.append([record(64 * range_cell + 32 + levels[level][0], a=32 * azimuth_cell - 1008 + levels[level][1])
                     for level in chosen])

    count = (RECORDS - sum(RUN_SIZES)) // 4
    cells = [(range_cell, azimuth_cell) for range_cell in range(8) for azimuth_cell in range(32)][:count]
    owners = []
    filler_longs = []
    for range_cell, azimuth_cell in cells:
        members, cluster_owners = own_cluster(range_cell, azimuth_cell)
        filler_longs += members
        owners.append(cluster_owners)
    free = RECORDS - len(longs) - len(filler_longs)
    filler_longs += [centre(RUN_FREE_RANGE_CELL, index // 4, v=2 * (index % 4)) for index in range(free)]
    longs = lane_alternated(longs + filler_longs)

    # a run, then a quarter of the own clusters, four times
    shorts = []
    for number, run in enumerate(runs):
        shorts += run
        for cluster_owners in owners[number * count // 4:(number + 1) * count // 4]:
            shorts += cluster_owners
    return longs, shorts


# Three groups of four longs in ways 0 to 3 of buckets 17, 19 and 21 of lane 0, so the groups share the four
# candidate positions of lane 0. Their ids spread each group, and each way, over the price banks, and every
# beat of the first twelve holds one of them. The first four shorts of each group lie on its longs and own
# them. The others lie at velocity -k and cost (k + 2j)^2 >> 2 on long j, never below the owner's, with k
# falling from 10 to 1 over the frame. The groups take turns, one short each.
SHARED_GROUP_CELLS = ((2, 2), (2, 6), (2, 10))
SHARED_GROUP_IDS = (0, 3, 5, 6, 8, 11, 13, 14, 16, 19, 21, 22)
SHARED_LEVELS = 10


def shared_positions_frame():
    group_longs = {}
    for index, long_id in enumerate(SHARED_GROUP_IDS):
        group, way = index % 3, index // 3
        group_longs[long_id] = centre(*SHARED_GROUP_CELLS[group], v=2 * way)

    # far longs four to a cell in range cells 8 to 15, which no query reads, those of the first twelve beats
    # outside lane 0
    far = [centre(range_cell, azimuth_cell, v=2 * way) for range_cell in range(8, 16) for azimuth_cell in range(32)
           for way in range(4)][:RECORDS - len(SHARED_GROUP_IDS)]
    partners = [detection for detection in far if lane_of(detection) != 0][:len(SHARED_GROUP_IDS)]
    others = [detection for detection in far if detection not in partners]
    head = [group_longs[long_id] if long_id in group_longs else partners.pop(0) for long_id in range(24)]
    longs = head + lane_alternated(others)

    later = [len(range(group, RECORDS, 3)) - 4 for group in range(3)]
    shorts = []
    for index in range(RECORDS):
        group, turn = index % 3, index // 3
        range_cell, azimuth_cell = SHARED_GROUP_CELLS[group]
        if turn < 4:
            shorts.append(centre(range_cell, azimuth_cell, v=2 * turn))
        else:
            level = SHARED_LEVELS - SHARED_LEVELS * (turn - 4) // later[group]
            shorts.append(centre(range_cell, azimuth_cell, v=-level))
    return longs, shorts


def frames_review_case(rng):
    config = REVIEW_CONFIG
    scenes = [round_robin_frame(), lane_bucket_frame()]
    scenes += [chain_frame(links) for links in CHAIN_LINKS]
    scenes += [run_frame(), shared_positions_frame()]
    beats = []
    for number, (longs, shorts) in enumerate(scenes):
        assert len(longs) == len(shorts) == RECORDS, number
        lanes = [lane_of(detection, config) for detection in longs]
        if number == 1:
            assert set(lanes) == {0}
        else:
            assert all(first != second for first, second in zip(lanes[0::2], lanes[1::2])), number
        beats += frame(longs, shorts)

    case = Case("frames_review", beats, config)
    lists = run_engine([beat.as_tuple() for beat in beats], config)
    assert len(lists) == len(scenes)
    for merged in lists:
        assert merged.overflow == 0 and merged.gated == 4 * RECORDS
    per_short = [Counter(short_id for _, short_id, _ in merged.pairs) for merged in lists]

    # round robin: every pair in its cluster, short i ends on long 3 - i
    merged = lists[0]
    assert all(per_short[0][short_id] == 4 for short_id in range(RECORDS))
    assert all(long_id % 256 == short_id % 256 for _, short_id, long_id in merged.pairs)
    assert sorted({pair_cost for pair_cost, _, _ in merged.pairs}) == [1, 4, 9, 16, 25, 36, 49]
    assert merged.owner == {long_id: 256 * (3 - long_id // 256) + long_id % 256 for long_id in range(RECORDS)}

    # lane buckets: eight shorts on each even bucket, 32 costs apiece, the four nearest fused
    merged = lists[1]
    assert all(per_short[1][short_id] == 4 for short_id in range(RECORDS))
    assert all(long_id // 8 == short_id // 8 and long_id % 8 < 4 for _, short_id, long_id in merged.pairs)
    for cluster in range(128):
        costs = [pair_cost for pair_cost, short_id, _ in merged.pairs if short_id // 8 == cluster]
        assert len(set(costs)) == 32
    assert {short_id % 8 for short_id in merged.owner.values()} == {4, 5, 6, 7}

    # chains: the trigger owns long 0, short i long i + 1, and the last rail short is unmatched
    for merged, links, counts in zip(lists[2:4], CHAIN_LINKS, per_short[2:4]):
        trigger = RECORDS - 1
        assert merged.owner[0] == trigger
        assert all(merged.owner[index + 1] == index for index in range(links - 1))
        assert links - 1 not in merged.owner.values()
        assert [counts[index] for index in (0, links - 2, links - 1, trigger)] == [3, 3, 2, 3]
        assert all(counts[index] == 4 for index in range(1, links - 2))
        assert merged.fused == RECORDS - 1

    # runs: each a set of shorts on four longs of their own, falling on every long, the last four fused
    merged = lists[4]
    assert all(per_short[4][short_id] == 4 for short_id in range(RECORDS))
    by_long = {}
    for pair_cost, short_id, long_id in merged.pairs:
        by_long.setdefault(long_id, []).append((short_id, pair_cost))
    runs = {}
    for long_id, gated in by_long.items():
        if len(gated) > 4:
            runs.setdefault(tuple(sorted(short_id for short_id, _ in gated)), []).append(long_id)
    assert sorted(len(run) for run in runs) == sorted(RUN_SIZES)
    for run, run_longs in runs.items():
        assert len(run_longs) == 4 and list(run) == list(range(run[0], run[0] + len(run)))
        for long_id in run_longs:
            costs = [pair_cost for _, pair_cost in sorted(by_long[long_id])]
            assert all(later < earlier for earlier, later in zip(costs, costs[1:]))
        assert {merged.owner[long_id] for long_id in run_longs} == set(run[-4:])

    # shared positions: the twelve owners fused, every later short loses on all four
    merged = lists[5]
    assert all(per_short[5][short_id] == 4 for short_id in range(RECORDS))
    assert {long_id for _, _, long_id in merged.pairs} == set(SHARED_GROUP_IDS)
    assert all({long_id % 4 for long_id in SHARED_GROUP_IDS[group::3]} == {0, 1, 2, 3} for group in range(3))
    assert all(len({long_id % 4 for long_id in SHARED_GROUP_IDS[3 * way:3 * way + 3]}) == 3 for way in range(4))
    assert sorted(merged.owner.values()) == list(range(12))
    return case


# MAIN

CASE_BUILDERS = (workload_case, overflow_case, auction_case, merge_case, empty_case, order_case, stalls_case,
                 core_reset_case, fabric_reset_case, reset_length_case, config_case, distance_case,
                 datapath_case, saturation_case, error_irq_case, frames_case, frames_dense_case, frames_spread_case,
                 frames_sorted_case, frames_tail_case, winners_case, drain_case, frames_review_case)


def case_random(builder):
    return random.Random(f"{SEED}-{builder.__name__}")


def ways_sweep():
    beats, _ = road_frames(case_random(workload_case), FRAMES, RECORDS, RECORDS)
    tuples = [beat.as_tuple() for beat in beats]
    for ways in (3, 4, 5, 6, MAX_RECORDS):
        lists = run_engine(tuples, WORKLOAD_CONFIG, ways=ways)
        gated = sum(merged.gated for merged in lists) / sum(merged.shorts for merged in lists)
        print(f"ways {ways:4d}  overflow a list {[merged.overflow for merged in lists]}  "
              f"gated/query {gated:5.2f}  fused {[merged.fused for merged in lists]}")


def main():
    if "--ways" in sys.argv[1:]:
        ways_sweep()
        return
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder(case_random(builder))
        write_case(case)


if __name__ == "__main__":
    main()
