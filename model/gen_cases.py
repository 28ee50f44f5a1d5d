import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cta_model import (MAP_CELLS, RANGE_BINS, REGISTER, REGISTER_AT, Cta, Detection, MapInProgress,  # noqa: E402
                       covariance, ingress_settings, mahalanobis, predict, sat, tracking_settings)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# EVENT CODES
SEND = 0x01
APB_WRITE = 0x02
APB_READ = 0x03
CORE_RESET = 0x04
APB_RESET = 0x05
WAIT = 0x06
WAIT_LISTS = 0x07
TRK_STALL = 0x08
BIST_START = 0x09
BIST_WAIT = 0x0A
VALID_GAPS = 0x0B
READY_GAPS = 0x0C
SEND_MID_LIST = 0x0D
APB_READ_ERR = 0x0E
APB_RESET_MID = 0x0F
RESETS_BOTH = 0x10
FIGURES = 0x11
RESET_ACCESS = 0x12
BIST_AT_END = 0x13
END = 0xFF

# TIMING BOUNDS
# Cycle bounds decide only whether an outcome is certain. They are loose on purpose: a tracking pass is taken
# to end within 600 + L * (D + 190) + 2 * D cycles for L live tracks and D detections, against the planned
# L * (D + 95) + 300.
PIPELINE = 64
LIST_MIN = 8
APB_MIN = 5
APB_MAX = 200
BIST_MIN = 15000
BIST_MAX = 20000
CORE_RESET_MIN = 16
# Cycles from the last cell of a map to the core reset in its pass. With three tracks and about 250 detections
# the filter of the RTL is then in these steps of the first track's predict and update: 15 predict read, 18 and 19
# sums, 20 innovation, 21 and 22 the two phases of the determinant issue, 23 hand-off to the divider, 522 update
# read, 525 error, 526 and 527 the two phases of a gain issue, 542 drain, 551 second phase of the first
# correction, 587 second phase of the first alert product, 598 write.
PASS_RESET_DELAYS = (15, 18, 19, 20, 21, 22, 23, 522, 525, 526, 527, 542, 551, 587, 598)

# BIST starts of bist_mid, from 4 cycles before to 5 after the acceptance of a map's last cell, with two
# trials to spare in case the bench's first aims miss
BIST_SWEEP = (4, 5)
BIST_SWEEP_TRIALS = 12

# With 64 tracks and 256 detections, resets early and late in the searches
SEARCH_RESET_DELAYS = (6000, 16000)
RESET_ACCESS_LOW = 200
APB_RESET_MIN = 4
UNMAPPED = 0x800
TRACKING_SETTINGS = {"GATE_THRESH", "TRACK_RULES", "Q_POS", "Q_VEL", "R_MEAS", "P0_POS", "P0_VEL", "ALERT_TIMES"}


def tracking_bound(frame):
    return 600 + frame.live_before * (frame.detections + 190) + 2 * frame.detections


def tracking_estimate(frame):
    return 300 + frame.live_before * (frame.detections + 95) + frame.detections


class CaseError(Exception):
    pass


# MAP STREAM

def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Stream:
    def __init__(self, seed):
        self.state = seed
        self.position = 0
        self.starts = set()
        self.cells = {}
        self.overrides = []

    def place_map(self, start, cells, length=MAP_CELLS):
        for position in range(start, start + length):
            self.cells.pop(position, None)
        self.starts.add(start)
        for index, value in cells.items():
            if index < length:
                self.cells[start + index] = value

    def next_word(self):
        position = self.position
        self.state = xorshift(self.state)
        state = self.state
        background = ((state >> 25) << 25
                      | int(position % MAP_CELLS == 0) << 24
                      | ((state >> 16) & 0xFF) << 16
                      | (32 + (state & 0x7F)))
        word = (background & ~(1 << 24)) | int(position in self.starts) << 24
        if position in self.cells:
            power, azimuth = self.cells[position]
            word = (word & 0xFF000000) | (azimuth & 0xFF) << 16 | power
        if word != background:
            self.overrides.append((position, word))
        self.position += 1
        return word


# SCENES

FRAME_SECONDS = 0.1
DOPPLER_SHAPE = ((0, 1), (-1, 2), (1, 2), (-2, 8), (2, 8))


@dataclass(frozen=True)
class Mounting:
    x: float = -2.0
    y: float = 0.9
    angle: int = 192

    def registers(self):
        return {
            "MOUNT_X": round(self.x * 16) & 0xFFFF,
            "MOUNT_Y": round(self.y * 16) & 0xFFFF,
            "MOUNT_ANGLE": self.angle,
        }


@dataclass(frozen=True)
class Target:
    x: float
    y: float
    vx: float = 0.0
    vy: float = 0.0
    power: int = 8000
    first: int = 0
    last: int = 1 << 30


@dataclass
class Scene:
    targets: list
    mounting: Mounting = Mounting()
    ego_speeds: dict = field(default_factory=dict)

    def ego(self, frame):
        return self.ego_speeds.get(frame, self.ego_speeds.get("default", 0.0))

    def vehicle_x(self, frame):
        return sum(self.ego(n) for n in range(frame)) * FRAME_SECONDS

    def position(self, target, frame):
        seconds = frame * FRAME_SECONDS
        return target.x + target.vx * seconds - self.vehicle_x(frame), target.y + target.vy * seconds

    def observe(self, target, frame):
        if not target.first <= frame <= target.last:
            return None
        x, y = self.position(target, frame)
        dx = x - self.mounting.x
        dy = y - self.mounting.y
        distance = math.hypot(dx, dy)
        range_bin = round(distance * 4)
        angle = round(math.atan2(dy, dx) * 256 / math.pi) % 512
        azimuth = (angle - self.mounting.angle + 256) % 512 - 256
        radial = ((target.vx - self.ego(frame)) * dx + target.vy * dy) / distance
        row = 64 + round(radial * 4)
        if not (1 <= range_bin <= 255 and abs(azimuth) <= 100 and 2 <= row <= 125):
            return None
        return row, range_bin, azimuth

    def cells(self, frame):
        cells = {}
        for target in self.targets:
            seen = self.observe(target, frame)
            if seen is None:
                continue
            row, range_bin, azimuth = seen
            for offset, divisor in DOPPLER_SHAPE:
                index = (row + offset) * 256 + range_bin
                power = target.power // divisor
                if index not in cells or cells[index][0] < power:
                    cells[index] = (power, azimuth)
        return cells

    def registers(self, frame):
        values = self.mounting.registers()
        values["EGO_SPEED"] = round(self.ego(frame) * 16) & 0xFFFF
        return values



# The Doppler shape of one target with its peak at centre row and range bin, placed directly as cells
def peak_cells(row, range_bin, power=12000, azimuth=0):
    return {(row + offset) * RANGE_BINS + range_bin: (power // divisor, azimuth) for offset, divisor in DOPPLER_SHAPE}


# A target seen at (x, y) in frame only, with the given radial velocity, under a constant ego speed
def radial_target(x, y, radial, mounting=Mounting(), ego=0.0, frame=0, power=8000):
    dx = x - mounting.x
    dy = y - mounting.y
    distance = math.hypot(dx, dy)
    vx = ego + radial * dx / distance
    vy = radial * dy / distance
    seconds = frame * FRAME_SECONDS
    return Target(x - (vx - ego) * seconds, y - vy * seconds, vx, vy, power, frame, frame)


def crossing_traffic(rng, count, ego, frames, mounting=Mounting(), rows=(8, 56)):
    targets = []
    scene = Scene([], mounting, {"default": ego})
    while len(targets) < count:
        target = Target(
            x=rng.uniform(-45.0, -4.0),
            y=rng.uniform(-30.0, 45.0),
            vx=rng.uniform(-2.0, 2.0),
            vy=rng.choice((-1, 1)) * rng.uniform(4.0, 13.0),
            power=rng.randrange(3000, 30000),
        )
        seen = [scene.observe(target, frame) for frame in range(frames)]
        if all(s is not None and rows[0] <= s[0] <= rows[1] for s in seen):
            targets.append(target)
    return targets


def parked_objects(rng, count, ego, frames, mounting=Mounting(), power=(3000, 20000)):
    targets = []
    scene = Scene([], mounting, {"default": ego})
    while len(targets) < count:
        target = Target(x=rng.uniform(-55.0, 2.0), y=rng.uniform(-40.0, 55.0), power=rng.randrange(*power))
        if all(scene.observe(target, frame) is not None for frame in range(frames)):
            targets.append(target)
    return targets


# Stationary objects laid out so that each lands on its own Doppler row and range bin, at least 21 bins from the
# next one of its row, so that none masks another in the CFAR
def parked_grid(ego, rows, per_row, mounting=Mounting(), power=10000):
    targets = []
    for row in rows:
        angle = math.acos((64 - row) / (4 * ego))
        for n in range(per_row):
            distance = (4 + (row * 7) % 21 + 21 * n) / 4
            x = mounting.x + distance * math.cos(angle)
            y = mounting.y + distance * math.sin(angle)
            targets.append(Target(x, y, power=power))
    return targets


# CASE RUNNER

@dataclass
class ListRecord:
    frame: object
    end_lo: int
    end_hi: int
    start_lo: int
    start_hi: int
    done_lo: int
    done_hi: int
    deliver_lo: int
    deliver_hi: int
    received: bool = False
    lost: bool = False
    at_bist: bool = False


def nominal_cells(record, words, bound):
    return PIPELINE + tracking_estimate(record.frame) + words


class Case:
    def __init__(self, name, seed, mid_list_cells=nominal_cells):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.stream = Stream(seed)
        self.block = Cta()
        self.events = []
        self.lists = []
        self.chain = None
        self.t_lo = 0
        self.t_hi = 0
        self.valid_gap = 0
        self.ready_gap = 0
        self.stall = 0
        self.bist = None
        self.pending_write = None
        self.mid_list = None
        self.mid_list_cells = mid_list_cells
        self.map_end_at_position = False
        self.last_cell_lo = 0
        self.notes = []

    # BOOKKEEPING

    def event(self, op, arg0=0, arg1=0):
        self.events.append((op, arg0 & 0xFFFFFF, arg1 & 0xFFFFFFFF))

    def require(self, condition, message):
        if not condition:
            raise CaseError(f"{self.name}: {message}")

    def delivered(self, record):
        return record.lost or record.received or self.t_lo >= record.deliver_lo

    def done(self, record):
        return record.lost or record.received or self.t_lo >= record.done_lo

    def apb_time(self):
        self.t_lo += APB_MIN
        self.t_hi += APB_MAX

    def words_bound(self, count):
        return math.ceil(count * 1000 / (1000 - self.ready_gap)) * 2 + 32

    def add_list(self, end_lo, end_hi):
        frame = self.block.frames[-1]
        previous = self.chain
        start_lo = end_lo + PIPELINE
        start_hi = end_hi + PIPELINE
        if previous is not None:
            start_lo = max(start_lo, previous.deliver_lo)
            start_hi = max(start_hi, previous.deliver_hi)
        track = tracking_bound(frame)
        words = self.words_bound(len(frame.words)) + self.stall
        self.stall = 0
        record = ListRecord(frame, end_lo, end_hi, start_lo, start_hi, start_lo + track, start_hi + track,
                            start_lo + track + words, start_hi + track + words)
        self.lists.append(record)
        self.chain = record

    def pending_lists(self):
        return [record for record in self.lists if not self.delivered(record)]

    def check_pending_write(self, address=None):
        if self.pending_write is not None and self.pending_write != address:
            raise CaseError(f"{self.name}: the write cut by APB_RESET_MID must be repeated first")
        self.pending_write = None

    def bist_running(self):
        return (self.bist is not None and self.t_lo >= self.bist["start_lo"]
                and self.t_hi + APB_MAX - self.bist["request_hi"] < BIST_MIN)

    def bist_pending(self):
        return self.bist is not None and self.t_hi + APB_MAX - self.bist["request_hi"] < BIST_MIN

    def close_bist(self):
        if self.bist is None:
            return
        self.block.bist_finish()
        self.t_lo = max(self.t_lo, self.bist["request_lo"] + BIST_MIN)
        self.t_hi = max(self.t_hi, self.bist["start_hi"] + BIST_MAX + 400)
        for record in self.lists:
            if not record.lost:
                record.received = True
        self.bist = None

    # MAP TRAFFIC

    def feed(self, count, lo_offset=0, hi_extra=0):
        self.close_bist()
        factor = 1000 / (1000 - self.valid_gap) * 1.25
        self.t_hi += 64 + hi_extra
        base_lo = self.t_lo - lo_offset
        base_hi = self.t_hi
        hold = 0
        self.map_end_at_position = False
        for index in range(count):
            frames = len(self.block.frames)
            self.block.accept_cell(self.stream.next_word())
            block_map = self.block.map
            if block_map is not None and len(block_map.words) == 1:
                now = base_hi + hold + math.ceil((index + 1) * factor)
                hold += max(0, max((r.done_hi for r in self.lists if not r.lost), default=0) - now)
            if len(self.block.frames) > frames:
                self.add_list(max(self.t_lo, base_lo + index + 1), base_hi + hold + math.ceil((index + 1) * factor))
                self.map_end_at_position = index == count - 1
        self.t_lo = max(self.t_lo, base_lo + count)
        self.t_hi = base_hi + hold + math.ceil(count * factor)
        self.last_cell_lo = self.t_lo

    def place(self, start, cells, length=MAP_CELLS):
        self.require(start >= self.stream.position, f"map at {start} placed after the stream passed it")
        self.stream.place_map(start, cells, length)

    def send(self, count):
        self.check_pending_write()
        self.event(SEND, 0, count)
        self.feed(count)

    def send_to(self, position):
        self.require(self.mid_list is None, "send_to after SEND_MID_LIST needs send_rest")
        self.send(position - self.stream.position)

    def send_mid_list(self, words):
        self.check_pending_write()
        record = self.chain
        self.require(record is not None and self.map_end_at_position,
                     "SEND_MID_LIST must follow the last cell of a map")
        self.require(all(self.delivered(r) for r in self.lists if r is not record),
                     "SEND_MID_LIST with an earlier list still in flight")
        self.require(len(record.frame.words) >= words + 16, "SEND_MID_LIST needs a list of at least n + 16 words")
        bound = record.deliver_hi - self.t_hi
        cells = max(1, min(self.mid_list_cells(record, words, bound), bound))
        self.event(SEND_MID_LIST, 0, words)
        self.mid_list = {"record": record, "position": self.stream.position, "bound": bound, "cells": cells}
        start_lo = self.t_lo
        self.feed(cells)
        self.t_lo = start_lo + words
        self.t_hi = max(self.t_hi, record.deliver_hi)

    def send_rest(self, end):
        self.check_pending_write()
        self.require(self.mid_list is not None, "send_rest is only for the end of a SEND_MID_LIST case")
        uncertain = self.mid_list["bound"] - self.mid_list["cells"]
        self.event(SEND, 0, end)
        self.feed(end - self.stream.position, lo_offset=uncertain, hi_extra=self.mid_list["cells"])
        self.mid_list = None

    def valid_gaps(self, per_mille):
        self.event(VALID_GAPS, 0, per_mille)
        self.valid_gap = per_mille

    def ready_gaps(self, per_mille):
        self.event(READY_GAPS, 0, per_mille)
        self.ready_gap = per_mille

    def trk_stall(self, cycles):
        self.event(TRK_STALL, 0, cycles)
        pending = self.pending_lists()
        if not pending:
            self.stall += cycles
            return
        for record in pending:
            record.deliver_lo += cycles
            record.deliver_hi += cycles
            if record is not pending[0]:
                record.start_lo += cycles
                record.start_hi += cycles
                record.done_lo += cycles
                record.done_hi += cycles

    def wait(self, cycles):
        self.event(WAIT, 0, cycles)
        self.t_lo += cycles
        self.t_hi += cycles

    def wait_lists(self):
        pending = self.pending_lists()
        self.require(pending, "WAIT_LISTS with no list in flight")
        for record in pending:
            self.require(self.t_hi - record.end_hi < LIST_MIN,
                         f"list of map {record.frame.map_number} may or may not have arrived")
        self.event(WAIT_LISTS, 0, len(pending))
        for record in pending:
            record.received = True
        self.t_hi = max(self.t_hi, pending[-1].deliver_hi)

    # APB

    def address(self, register):
        return REGISTER[register].address if isinstance(register, str) else register

    def write(self, register, value):
        address = self.address(register)
        self.check_pending_write(address)
        name = REGISTER_AT.get(address & 0xFFC)
        name = name.name if name else None
        if name in TRACKING_SETTINGS and self.chain is not None:
            self.require(self.done(self.chain) or self.t_lo >= self.chain.start_lo,
                         f"{name} written while the next tracking start is uncertain")
        if name == "BIST_CTRL" and value & 1:
            self.bist_start(value)
            return
        self.event(APB_WRITE, address, value)
        self.block.apb_write(address, value)
        self.apb_time()

    def configure(self, values):
        for name, value in values.items():
            self.write(name, value)

    def read(self, register):
        address = self.address(register)
        self.check_pending_write()
        register = REGISTER_AT.get(address & 0xFFC)
        name = register.name if register else None
        if name in ("STATUS", "ALERT"):
            self.require(all(self.done(r) for r in self.lists), f"{name} read while a tracking pass may be running")
        if name == "DROPPED":
            self.require(self.chain is None or self.t_lo - self.chain.end_lo >= PIPELINE,
                         "DROPPED read while the last map may still be counting")
            if self.block.map is not None and self.block.map.dropped:
                self.require(self.t_lo - self.last_cell_lo >= PIPELINE, "DROPPED read while drops may be pending")
        if name in ("STATUS", "BIST_STATUS") and self.bist is not None:
            self.require(self.bist_running(), f"{name} read while the BIST run may be pending or over")
        value, error = self.block.apb_read(address)
        self.require(not error, f"read of {address:03x} gives PSLVERR in the model")
        self.event(APB_READ, address, value)
        self.apb_time()
        return value

    def read_error(self, address):
        self.check_pending_write()
        self.require(self.block.apb_read(address)[1], f"read of {address:03x} is not an error in the model")
        self.event(APB_READ_ERR, address, 0)
        self.apb_time()

    # RESETS

    def settle_lists_at_reset(self):
        for record in self.lists:
            if record.lost or self.delivered(record):
                continue
            self.require(record is self.mid_list_record(), f"core reset while the list of map "
                                                           f"{record.frame.map_number} may or may not be complete")
            record.lost = True
        self.chain = None
        self.stall = 0

    def mid_list_record(self):
        return self.mid_list["record"] if self.mid_list else None

    def core_reset(self, low=CORE_RESET_MIN):
        self.check_pending_write()
        self.settle_lists_at_reset()
        self.event(CORE_RESET, self.rng.randrange(8), low)
        self.block.core_reset()
        self.bist = None
        self.t_lo += low
        self.t_hi += low + 10 + APB_MAX

    # A reset delay cycles after the last cell of a map, inside the tracking pass of that map. Each live track's
    # search tests every detection at one test a cycle, so the pass cannot offer its first word before
    # live_before * detections cycles after the last cell, and a reset before that always loses the list.
    def core_reset_in_pass(self, delay, low=CORE_RESET_MIN):
        self.check_pending_write()
        record = self.chain
        self.require(record is not None and self.map_end_at_position and self.mid_list is None,
                     "a reset in a tracking pass must follow the last cell of a map")
        self.require(all(self.delivered(r) for r in self.lists if r is not record),
                     "a reset in a tracking pass with an earlier list still in flight")
        frame = record.frame
        self.require(delay < frame.live_before * frame.detections,
                     f"a reset {delay} cycles after map {frame.map_number} may come after its list")
        record.lost = True
        self.chain = None
        self.stall = 0
        self.wait(delay)
        self.event(CORE_RESET, 0, low)
        self.block.core_reset()
        self.bist = None
        self.t_lo += low
        self.t_hi += low + 10 + APB_MAX

    def core_reset_access(self, register, low=RESET_ACCESS_LOW):
        address = self.address(register)
        self.check_pending_write()
        self.settle_lists_at_reset()
        self.event(RESET_ACCESS, address, low)
        self.block.core_reset()
        self.bist = None
        self.t_lo += low
        self.t_hi += low + 10 + APB_MAX

    def apb_reset(self, low=APB_RESET_MIN):
        self.check_pending_write()
        self.event(APB_RESET, 0, low)
        self.t_lo += low * 2
        self.t_hi += low * 3 + 10

    def apb_reset_mid(self, register, low=APB_RESET_MIN):
        address = self.address(register)
        self.check_pending_write()
        target = REGISTER_AT.get(address & 0xFFC)
        if target is not None and target.access == "RW":
            self.pending_write = address
        elif target is not None and target.access == "RC":
            self.require(self.block.apb_read(address)[0] == 0, "APB_RESET_MID on a counter that is not zero")
        self.event(APB_RESET_MID, address, low)
        self.t_lo += low * 2
        self.t_hi += low * 3 + 10 + 2 * APB_MAX

    def resets_both(self, low=APB_RESET_MIN):
        self.check_pending_write()
        self.settle_lists_at_reset()
        self.event(RESETS_BOTH, 0, low)
        self.block.core_reset()
        self.bist = None
        self.t_lo += CORE_RESET_MIN
        self.t_hi += 64 + CORE_RESET_MIN + low * 3 + APB_MAX

    # BIST

    # The run length is specified for a block with no map, tracking pass or track list in progress
    def idle(self):
        return (self.block.map is None and self.mid_list is None
                and all(record.lost or record.received for record in self.lists))

    def bist_start(self, value):
        self.check_pending_write()
        timed = self.bist is None and self.idle()
        self.event(BIST_START, int(timed), value)
        if self.bist is not None:
            self.require(self.bist_pending(), "BIST start while the earlier run may be over")
            self.block.apb_write(REGISTER["BIST_CTRL"].address, value)
            self.apb_time()
            return
        self.block.apb_write(REGISTER["BIST_CTRL"].address, value)
        start_lo = self.t_lo + PIPELINE
        start_hi = self.t_hi + APB_MAX + PIPELINE
        for record in self.lists:
            if not record.lost and not record.received:
                start_lo = max(start_lo, record.deliver_lo)
                start_hi = max(start_hi, record.deliver_hi)
        self.bist = {"request_lo": self.t_lo, "request_hi": self.t_hi, "start_lo": start_lo, "start_hi": start_hi}
        self.apb_time()

    # A BIST start aimed near the last cell of the map that the cells end with. The model takes the map as
    # complete. The bench expects its list only when that cell was accepted before map_ready fell, and after the
    # run it sends cell 0 of the next map again if the block took it before the run, so the stream goes on the
    # same way in every outcome.
    def bist_at_end(self, cells, before, after):
        self.check_pending_write()
        self.require(self.bist is None and self.mid_list is None, "BIST_AT_END inside a BIST run or SEND_MID_LIST")
        self.require(0 < before < 16 and 0 < after < 16, "BIST_AT_END sweep out of range")
        earlier = [record for record in self.lists if not (record.lost or record.received)]
        self.feed(cells)
        record = self.chain
        self.require(self.map_end_at_position and record not in earlier,
                     "BIST_AT_END must end at the last cell of a map")
        for other in self.lists:
            if other is not record and not (other.lost or other.received):
                self.require(other.deliver_hi - other.end_hi < MAP_CELLS,
                             f"list of map {other.frame.map_number} may still be in flight at the BIST start")
        index = sum(not other.lost for other in self.lists) - 1
        self.require(index < 1 << 12, "too many lists for BIST_AT_END")
        record.at_bist = True
        self.event(BIST_AT_END, index << 12 | before << 4 | after, cells)

        self.block.apb_write(REGISTER["BIST_CTRL"].address, 0x1)
        self.bist = {"request_lo": self.t_lo, "request_hi": self.t_hi + after + APB_MAX,
                     "start_lo": max(self.t_lo + PIPELINE, record.deliver_lo),
                     "start_hi": max(self.t_hi + after + APB_MAX + PIPELINE, record.deliver_hi)}
        self.apb_time()
        self.close_bist()
        self.feed(1)
        self.event(BIST_WAIT, 0, self.block.bist_status)
        self.t_hi += 2 * APB_MAX + 100

    def bist_wait(self):
        self.check_pending_write()
        self.require(self.bist is not None, "BIST_WAIT with no run")
        self.close_bist()
        self.event(BIST_WAIT, 0, self.block.bist_status)
        self.t_hi += 2 * APB_MAX + 100

    # END

    def figures(self):
        self.event(FIGURES)

    def end(self):
        self.check_pending_write()
        self.require(self.mid_list is None, "the case ends inside SEND_MID_LIST")
        self.require(self.bist is None, "the case ends inside a BIST run")
        self.require(not self.pending_lists(), "the case ends with lists in flight")
        self.event(END)

    # RESULTS

    def expected(self):
        words = []
        alerts = []
        for record in self.lists:
            if record.lost:
                continue
            words.extend(record.frame.words)
            alerts.append(record.frame.alert.port_word())
        return words, alerts

    def files(self):
        words, alerts = self.expected()
        meta = [self.stream.position, len(self.events), len(words), len(alerts), self.seed, len(self.stream.overrides)]
        return {
            "meta.hex": [f"{value:08x}" for value in meta],
            "cells.hex": [f"{position:08x}{word:08x}" for position, word in self.stream.overrides],
            "events.hex": [f"{op:02x}{arg0:06x}{arg1:08x}" for op, arg0, arg1 in self.events],
            "expect_trk.hex": [f"{last:01x}{data:016x}" for last, data in words],
            "expect_alert.hex": [f"{alert:02x}" for alert in alerts],
        }

    def cycle_estimate(self):
        return self.t_lo, self.t_hi

    # SCENE HELPERS

    def predicted_positions(self, slots):
        settings = tracking_settings(self.block.values)
        positions = []
        for slot in slots:
            _, gate = predict(self.block.tracker.tracks[slot], settings)
            positions.append((gate.x / 256, gate.y / 256))
        return positions


# SCENE CHECKS

def rules(confirm_hits, delete_misses):
    return delete_misses << 8 | confirm_hits


def count_peaks(case, start, cells, registers):
    probe = Stream(case.seed)
    probe.place_map(start, cells)
    for _ in range(start):
        probe.state = xorshift(probe.state)
    probe.position = start
    block = Cta()
    for name, value in registers.items():
        block.apb_write(REGISTER[name].address, value)
    for _ in range(MAP_CELLS):
        block.accept_cell(probe.next_word())
    return block.frames[0]


# The detections that the first length cells of a map give, as a map cut there would have them
def probe_map(case, start, cells, registers, length=MAP_CELLS):
    probe = Stream(case.seed)
    probe.place_map(start, cells)
    for _ in range(start):
        probe.state = xorshift(probe.state)
    probe.position = start
    values = {register.name: register.reset for register in REGISTERS_IN_ORDER if register.access == "RW"}
    values.update(registers)
    block_map = MapInProgress(0, ingress_settings(values))
    for _ in range(length):
        block_map.add(probe.next_word())
    block_map.evaluate()
    return block_map


def detection_at(block_map, row, range_bin):
    index = block_map.peaks.index((row, range_bin))
    return index, Detection.from_word(block_map.detections[index])


def tune_peaks(case, start, scene, frame, wanted, removable, registers):
    targets = list(scene.targets)
    while True:
        trial = Scene(targets, scene.mounting, scene.ego_speeds)
        result = count_peaks(case, start, trial.cells(frame), registers)
        peaks = result.detections + result.dropped
        if peaks == wanted:
            return trial
        case.require(peaks > wanted and removable, f"cannot tune frame {frame} to {wanted} peaks ({peaks})")
        targets.remove(removable.pop())


# The lowest sum that an update forms before it saturates the term to 24 bits
def update_low(track, gate, detection):
    p = track.p
    ex = sat((detection.x << 4) - gate.x, 24)
    ey = sat((detection.y << 4) - gate.y, 24)
    gains = [(sat((covariance(p, i, 0) * gate.a + covariance(p, i, 1) * gate.b) >> 8, 24),
              sat((covariance(p, i, 0) * gate.b + covariance(p, i, 1) * gate.c) >> 8, 24)) for i in range(4)]
    state = (track.x, track.y, track.vx, track.vy)
    sums = [state[i] + ((k0 * ex + k1 * ey) >> 16) for i, (k0, k1) in enumerate(gains)]
    for i in range(4):
        for j in range(i, 4):
            k0, k1 = gains[i]
            sums.append(covariance(p, i, j) - ((k0 * covariance(p, 0, j) + k1 * covariance(p, 1, j)) >> 16))
    return min(sums)


def frames_of(case):
    return [record.frame for record in case.lists]


# CASES

def workload(case):
    ego = 8.0
    targets = crossing_traffic(case.rng, 90, ego, 5, rows=(8, 46)) + parked_objects(case.rng, 420, ego, 5,
                                                                                  power=(6000, 14000))
    scene = Scene(targets, ego_speeds={"default": ego})
    for frame in range(5):
        case.place(frame * MAP_CELLS, scene.cells(frame))

    case.configure(scene.registers(0))
    case.valid_gaps(0)
    case.ready_gaps(0)
    case.send(5 * MAP_CELLS)
    case.wait_lists()
    case.figures()
    case.end()

    frames = frames_of(case)
    for frame in frames[1:4]:
        case.require(frame.live_before == 64, f"map {frame.map_number} has {frame.live_before} live tracks")
        case.require(frame.detections == 256 and frame.dropped > 0, f"map {frame.map_number} list is not full")


def bist(case):
    case.read("BIST_STATUS")
    case.read("STATUS")
    case.bist_start(0x1)
    case.wait(1000)
    case.read("BIST_STATUS")
    case.read("STATUS")
    case.read("ID")
    case.write("CFAR_SCALE", 40)
    case.read("CFAR_SCALE")
    case.bist_start(0x1)
    case.bist_wait()
    case.read("STATUS")
    case.read("BIST_STATUS")

    row_sram = 1
    bank_sram = case.rng.randrange(6, 12)
    case.bist_start(0x3 | row_sram << 4)
    case.bist_wait()
    case.read("BIST_CTRL")
    case.bist_start(0x3 | bank_sram << 4)
    case.bist_wait()
    case.write("BIST_CTRL", 0)
    case.write("CFAR_SCALE", 48)

    scene = Scene(crossing_traffic(case.rng, 10, 0.0, 2))
    case.place(0, scene.cells(0))
    case.place(MAP_CELLS, scene.cells(1))
    case.configure(scene.registers(0))
    case.write("TRACK_RULES", rules(1, 3))
    case.send(2 * MAP_CELLS)
    case.wait_lists()
    case.end()
    case.notes.append(f"inject on SRAM {row_sram} and SRAM {bank_sram}")


def bist_mid(case):
    scene = Scene(crossing_traffic(case.rng, 12, 0.0, 6))
    lost_start = 2 * MAP_CELLS
    cut = lost_start + 300
    after_first = cut
    after_second = after_first + 2 * MAP_CELLS
    case.place(0, scene.cells(0))
    case.place(MAP_CELLS, scene.cells(1))
    case.place(lost_start, scene.cells(2))
    case.place(after_first, scene.cells(3))
    case.place(after_first + MAP_CELLS, scene.cells(4))
    case.place(after_second, scene.cells(5))

    case.configure(scene.registers(0))
    case.write("TRACK_RULES", rules(1, 3))
    case.send_to(cut)
    case.bist_start(0x1)
    case.bist_wait()
    case.send_to(after_second)
    case.bist_start(0x1)
    case.bist_wait()
    case.send_to(after_second + MAP_CELLS)
    case.wait_lists()

    # BIST starts swept around the last cell of a map. Each trial is a map of births and a map of updates that
    # raises alerts, sent back to back with the map after it. That map is the next trial's first and is placed
    # ahead of the run, since its cell 0 is sent at the end of the run.
    scenes = [Scene(crossing_traffic(case.rng, 12, 0.0, 2)) for _ in range(BIST_SWEEP_TRIALS)]
    start = after_second + MAP_CELLS
    case.place(start, scenes[0].cells(0))
    for trial, scene in enumerate(scenes):
        case.place(start + MAP_CELLS, scene.cells(1))
        following = scenes[trial + 1].cells(0) if trial + 1 < len(scenes) else {}
        case.place(start + 2 * MAP_CELLS, following)
        case.bist_at_end(start + 2 * MAP_CELLS - case.stream.position, *BIST_SWEEP)
        start += 2 * MAP_CELLS
    case.end()

    frames = frames_of(case)
    case.require(len(frames) == 5 + 2 * BIST_SWEEP_TRIALS, "five lists and two for each trial expected")
    case.require(frames[2].live_before == 0 and frames[4].live_before == 0, "BIST did not clear the tracks")
    for births in frames[7::2]:
        case.require(births.live_before == 0, "a trial after a BIST run does not start from a clear tracker")
    for updates in frames[6::2]:
        case.require(updates.alert.warn, "a trial map raises no alert")


def regs(case):
    for register in REGISTERS_IN_ORDER:
        case.read(register.name)

    for register in REGISTERS_IN_ORDER:
        if register.access != "RW":
            continue
        for pattern in (0xFFFFFFFE, 0xA5A5A5A4, 0x5A5A5A5A):
            case.write(register.name, pattern)
            case.read(register.name)
        case.write(register.name, register.reset)
    for register in REGISTERS_IN_ORDER:
        if register.access == "RO":
            case.write(register.name, 0xFFFFFFFF)
            case.read(register.name)
    case.read(0x001)
    case.read(0x00B)
    case.read_error(0x054)
    case.read_error(0x100)
    case.read_error(0xFFC)
    case.write(0x054, 0x12345678)
    case.read_error(0x057)

    case.place(0, {})
    case.place(5, {})
    case.place(9, {})
    case.write("CFAR_SCALE", 0)
    case.send(9 + 6 * 256 + 100)
    case.wait(100)
    dropped = case.read("DROPPED")
    framing = case.read("FRAMING")
    case.read("STATUS")
    case.write("DROPPED", 0x1234)
    case.read("DROPPED")
    case.write("FRAMING", 0)
    case.read("FRAMING")
    case.require(dropped > 0 and framing == 2, "the counters did not count")

    case.core_reset()
    case.read_error(UNMAPPED)
    case.wait(40)
    case.read("STATUS")
    case.read("CFAR_SCALE")
    case.read("DROPPED")
    case.read("ID")
    case.end()
    case.notes.append(f"DROPPED read {dropped}, FRAMING read {framing}")


def reset_core(case):
    # Resets in the searches of the peak workload: a map that starts 64 tracks, then a map with 64 live tracks
    # and 256 detections in whose searches rst_n falls. The map after each reset starts new tracks.
    ego = 8.0
    peak = Scene(crossing_traffic(case.rng, 90, ego, 2, rows=(8, 46))
                 + parked_objects(case.rng, 420, ego, 2, power=(6000, 14000)), ego_speeds={"default": ego})
    peak_settings = dict(peak.registers(0), TRACK_RULES=rules(1, 3))
    for delay in SEARCH_RESET_DELAYS:
        start = case.stream.position
        case.place(start, peak.cells(0))
        case.place(start + MAP_CELLS, peak.cells(1))
        case.configure(peak_settings)
        case.send_to(start + 2 * MAP_CELLS)
        searched = frames_of(case)[-1]
        case.require(searched.live_before == 64 and searched.detections == 256,
                     f"map {searched.map_number} has {searched.live_before} tracks and {searched.detections} detections")
        case.core_reset_in_pass(delay)
        case.wait(40)
    searched = len(case.lists)

    scene = Scene(crossing_traffic(case.rng, 20, 0.0, 7))
    settings = dict(scene.registers(0), TRACK_RULES=rules(1, 3), CFAR_SCALE=40, ALERT_TIMES=0x1030)
    base = case.stream.position
    first_reset = base + 2 * MAP_CELLS + 5000
    map_a = first_reset + 1
    map_b = map_a + MAP_CELLS
    map_c = map_b + MAP_CELLS
    map_d = map_c + 8192
    case.place(base, scene.cells(0))
    case.place(base + MAP_CELLS, scene.cells(1))
    case.place(base + 2 * MAP_CELLS, scene.cells(2))
    case.place(map_a, scene.cells(3))
    case.place(map_b, scene.cells(4))
    case.place(map_c, scene.cells(5), 8192)
    case.place(map_d, scene.cells(6))

    # Reset in mid-map, with a read and a write refused inside it
    case.configure(settings)
    case.send_to(first_reset)
    case.core_reset_access("TRACK_RULES")
    case.read_error(UNMAPPED)
    case.send(1)
    case.wait(40)
    for name in ("STATUS", "CFAR_SCALE", "TRACK_RULES", "ALERT_TIMES", "DROPPED", "ALERT"):
        case.read(name)
    case.configure(settings)
    case.send_to(map_c)

    # Reset in mid-list
    case.send_mid_list(4)
    case.core_reset()
    case.send(1)
    case.read_error(UNMAPPED)
    case.wait(40)
    case.read("STATUS")
    case.configure(settings)
    case.send_rest(map_d + MAP_CELLS)
    case.wait_lists()
    case.end()

    frames = [record.frame for record in case.lists[searched:] if not record.lost]
    case.require(frames[0].live_before == 0, "tracks survived the reset in the last search")
    case.require([frame.live_before for frame in frames][2] == 0, "tracks survived the first reset")
    case.require(frames[-1].live_before == 0, "tracks survived the second reset")


def reset_apb(case):
    scene = Scene(crossing_traffic(case.rng, 16, 0.0, 3))
    for frame in range(3):
        case.place(frame * MAP_CELLS, scene.cells(frame))

    case.configure(scene.registers(0))
    case.write("TRACK_RULES", rules(2, 3))
    case.send_to(MAP_CELLS + 10000)
    case.apb_reset_mid("MOVER_THRESH")
    case.write("MOVER_THRESH", 16)
    case.read("MOVER_THRESH")
    case.send(8000)
    case.apb_reset()
    case.read("ID")
    case.read("CFAR_SCALE")
    case.send(6000)
    case.apb_reset_mid("FRAMING")
    case.read("FRAMING")
    case.apb_reset_mid(0x200)
    case.read("ID")
    case.apb_reset_mid("ALERT_TIMES", 6)
    case.write("ALERT_TIMES", 0x0F28)
    case.read("ALERT_TIMES")
    case.send_to(3 * MAP_CELLS)
    case.wait_lists()
    case.end()


def resets_min(case):
    scene = Scene(crossing_traffic(case.rng, 8, 0.0, 3))
    case.place(0, scene.cells(0))
    case.place(MAP_CELLS, scene.cells(1))
    settings = dict(scene.registers(0), TRACK_RULES=rules(1, 3))

    case.configure(settings)
    case.send_to(MAP_CELLS + 4000)
    case.core_reset()
    case.read_error(UNMAPPED)
    case.send(1)
    case.wait(40)
    case.read("TRACK_RULES")
    case.apb_reset()
    case.read("ID")
    for _ in range(3):
        case.apb_reset_mid("TRACK_RULES")
        case.write("TRACK_RULES", 0x0303)
        case.read("TRACK_RULES")
    case.resets_both()
    case.read_error(UNMAPPED)
    case.send(1)
    case.wait(40)
    case.read("ID")
    for _ in range(3):
        case.core_reset()
        case.send(1)
        case.read_error(UNMAPPED)
        case.wait(40)
        case.read("STATUS")
        case.apb_reset()
        case.read("ID")
        case.resets_both()
        case.read_error(UNMAPPED)
        case.send(1)
        case.wait(40)
        case.read("STATUS")

    start = case.stream.position
    case.place(start, scene.cells(2))
    case.configure(settings)
    case.send_to(start + MAP_CELLS)
    case.wait_lists()

    # Core resets at the minimum length in each step of the predict and the update of the first track. Each
    # trial sends a map that starts three tracks, a map that predicts and updates them, and a map in whose
    # pass the reset falls, so that the first predict and update after every release reach a list.
    ego = 8.0
    movers = crossing_traffic(case.rng, 3, ego, 3, rows=(8, 46))
    trial = Scene(movers + parked_grid(ego, range(52, 74), 12)[:247], ego_speeds={"default": ego})
    settings = dict(trial.registers(0), TRACK_RULES=rules(1, 3))
    case.core_reset()
    case.wait(40)
    for delay in PASS_RESET_DELAYS:
        start = case.stream.position
        for frame in range(3):
            case.place(start + frame * MAP_CELLS, trial.cells(frame))
        case.configure(settings)
        case.send_to(start + 3 * MAP_CELLS)
        case.core_reset_in_pass(delay)
        case.wait(40)
        frames = frames_of(case)[-3:]
        case.require(len(frames[0].births) == 3 and frames[1].live_before == 3 and frames[2].live_before == 3,
                     "a reset trial does not start and keep three tracks")
        case.require(all(index is not None for _, index, _ in frames[1].searches),
                     "a reset trial has a track without its detection")
    start = case.stream.position
    for frame in range(2):
        case.place(start + frame * MAP_CELLS, trial.cells(frame))
    case.configure(settings)
    case.send_to(start + 2 * MAP_CELLS)
    case.wait_lists()
    case.end()


def backpressure(case):
    scene = Scene(crossing_traffic(case.rng, 24, 0.0, 4))
    for frame in range(4):
        case.place(frame * MAP_CELLS, scene.cells(frame))

    case.configure(scene.registers(0))
    case.write("TRACK_RULES", rules(1, 3))
    case.valid_gaps(100)
    case.ready_gaps(300)
    case.send_to(2 * MAP_CELLS)
    case.send_mid_list(5)
    case.trk_stall(40000)
    case.send_rest(4 * MAP_CELLS)
    case.wait_lists()
    case.end()


def receding_traffic(rng, count, ego, frames, mounting=Mounting(), rows=(76, 120)):
    targets = []
    scene = Scene([], mounting, {"default": ego})
    while len(targets) < count:
        x = rng.uniform(-40.0, -8.0)
        y = rng.uniform(-25.0, 40.0)
        speed = rng.uniform(4.0, 12.0)
        dx = x - mounting.x
        dy = y - mounting.y
        distance = math.hypot(dx, dy)
        target = Target(x, y, speed * dx / distance, speed * dy / distance, rng.randrange(4000, 20000))
        seen = [scene.observe(target, frame) for frame in range(frames)]
        if all(s is not None and rows[0] <= s[0] <= rows[1] for s in seen):
            targets.append(target)
    return targets


def overflow(case):
    ego = 8.0
    clutter = parked_grid(ego, range(60, 81), 12)
    movers = receding_traffic(case.rng, 24, ego, 2, rows=(96, 124))
    scene = Scene(clutter + movers, ego_speeds={"default": ego})
    registers = dict(scene.registers(0), TRACK_RULES=rules(1, 3))
    first = count_peaks(case, 0, scene.cells(0), registers)
    case.require(first.detections == 256 and first.dropped > 0, "map 0 is not over 256 peaks")
    exact = tune_peaks(case, MAP_CELLS, scene, 1, 257, list(clutter), registers)
    case.place(0, scene.cells(0))
    case.place(MAP_CELLS, exact.cells(1))

    case.configure(registers)
    case.send_to(MAP_CELLS + 1000)
    case.read("DROPPED")
    case.write("DROPPED", 0)
    case.read("DROPPED")
    case.send_to(2 * MAP_CELLS)
    case.wait_lists()
    case.wait(100)
    case.read("DROPPED")
    case.write("DROPPED", 0)
    case.read("DROPPED")

    # Saturation of the filter. With very large noise settings the predicted covariance saturates, and the
    # updates after a missed frame drive variances and velocities below the 24-bit range. One mover, seen in
    # every map but the second, keeps its track.
    case.core_reset()
    case.read_error(UNMAPPED)
    case.wait(40)
    start = case.stream.position
    seen = ((-8.5, 22.2), None, (-4.2, 13.1), (-7.9, 29.6), (-5.2, 27.4), (-24.1, 0.1), (-12.0, 18.0), (-14.0, 20.0))
    lone = Scene([radial_target(*place, -5.0, frame=frame) for frame, place in enumerate(seen) if place])
    for frame in range(len(seen)):
        case.place(start + frame * MAP_CELLS, lone.cells(frame))
    case.configure(dict(lone.registers(0), GATE_THRESH=0xFFFFFF, TRACK_RULES=rules(1, 4), Q_POS=0x7FFFFF, Q_VEL=1024,
                        R_MEAS=1, P0_POS=16, P0_VEL=0x400000))
    lowest = []
    for frame, place in enumerate(seen):
        before = case.block.tracker.tracks[0]
        case.send_to(start + (frame + 1) * MAP_CELLS)
        if frame and place:
            probe = probe_map(case, start + frame * MAP_CELLS, lone.cells(frame), lone.registers(frame))
            index = frames_of(case)[-1].searches[0][1]
            case.require(index is not None, f"the lone mover is not found in its map {frame}")
            predicted = predict(before, tracking_settings(case.block.values))
            lowest.append(update_low(*predicted, Detection.from_word(probe.detections[index])))
    case.wait_lists()
    case.end()
    case.require(min(lowest[:-1]) < -(1 << 23), "no update term falls below the 24-bit range before the last map")

    frames = frames_of(case)
    case.require(frames[0].movers > 0 and frames[0].births, "no mover kept in map 0")
    case.require(frames[1].dropped == 1, "map 1 must drop exactly one peak")


def track_life(case):
    crossing = [
        Target(-10.0, 25.0, 0.0, -10.0, 12000),
        Target(-8.0, 10.0, 0.0, -6.0, 12000),
        Target(-20.0, 12.0, 0.0, 3.0, 9000, last=1),
        Target(-6.0, 6.0, 0.0, -7.0, 12000, first=2),
    ]
    slow = Target(-15.0, 3.0, 1.3, 0.0, 10000)
    parked = [Target(-14.0, -1.0, power=9000), Target(-25.0, 2.0, power=9000), Target(-9.0, 0.5, power=9000),
              Target(-30.0, -3.0, power=9000)]
    scene = Scene(crossing + [slow] + parked, ego_speeds={4: -1.5, 5: -1.5})
    for frame in range(6):
        case.place(frame * MAP_CELLS, scene.cells(frame))

    case.configure(scene.registers(0))
    case.write("TRACK_RULES", rules(2, 2))
    case.send_to(3 * MAP_CELLS)
    case.wait_lists()
    case.read("ALERT")
    case.read("STATUS")

    # EGO_SPEED changes in mid-map and must wait for the next map
    case.send_to(3 * MAP_CELLS + 8000)
    case.write("EGO_SPEED", scene.registers(4)["EGO_SPEED"])
    case.read("EGO_SPEED")
    case.send_to(6 * MAP_CELLS)
    case.wait_lists()
    case.read("ALERT")

    # Tracking settings away from their reset values. A mover that reappears just outside the gate, nearer than
    # a GATE_THRESH with bit 11 set would allow, must start a new track.
    gate_thresh = 0x4B0
    wide_gate = gate_thresh | 0x800
    tracking = dict(GATE_THRESH=gate_thresh, TRACK_RULES=rules(1, 4), Q_POS=24, Q_VEL=40, R_MEAS=96, P0_POS=1536,
                    P0_VEL=2048, ALERT_TIMES=0x0A20)
    case.configure(tracking)
    case.write("EGO_SPEED", scene.registers(6)["EGO_SPEED"])
    case.read("GATE_THRESH")
    first_seen = (-30.0, 14.0)
    case.place(6 * MAP_CELLS, Scene(scene.targets + [radial_target(*first_seen, -4.0, frame=6)],
                                    ego_speeds=scene.ego_speeds).cells(6))
    case.send_to(7 * MAP_CELLS)

    tracker = case.block.tracker
    slot = min(tracker.live, key=lambda n: math.hypot(tracker.tracks[n].x / 256 - first_seen[0],
                                                       tracker.tracks[n].y / 256 - first_seen[1]))
    _, gate = predict(tracker.tracks[slot], tracking_settings(case.block.values))

    def distance(step):
        return mahalanobis(gate, Detection(round((gate.x / 256 - step) * 16), round(gate.y / 16), 0, True, 0, 0))

    step = min((n / 16 for n in range(16, 480)), key=lambda step: abs(distance(step) - (gate_thresh + wide_gate) // 2))
    seen_again = (gate.x / 256 - step, gate.y / 256)
    last_cells = Scene(scene.targets + [radial_target(*seen_again, -4.0, frame=7)],
                       ego_speeds=scene.ego_speeds).cells(7)
    case.place(7 * MAP_CELLS, last_cells)
    case.send_to(8 * MAP_CELLS)
    case.wait_lists()
    case.read("ALERT")
    case.end()

    probe = probe_map(case, 7 * MAP_CELLS, last_cells, scene.registers(7))
    candidates = [Detection.from_word(word) for word in probe.detections]
    index, detection = min(enumerate(candidates), key=lambda item: math.hypot(item[1].x / 16 - seen_again[0],
                                                                             item[1].y / 16 - seen_again[1]))
    case.require(gate_thresh <= mahalanobis(gate, detection) < wide_gate,
                 f"the mover seen again is at d2 {mahalanobis(gate, detection)}, not between the two gates")
    last = frames_of(case)[-1]
    found = {n: found for n, found, _ in last.searches}
    case.require(slot in found and found[slot] is None and index in {born for _, born in last.births},
                 "the mover seen again did not start a new track")

    frames = frames_of(case)
    case.require(any(frame.deletions for frame in frames), "no deletion")
    case.require(any(frame.warn_slots and not frame.crit_slots for frame in frames), "no frame with a warning alone")
    case.require(any(frame.crit_slots and min(frame.warn_slots) < min(frame.crit_slots) for frame in frames),
                 "no frame with a warning track below a critical track")
    case.require(any(len(frame.crit_slots) > 1 for frame in frames), "no frame with two critical tracks")

    # The same map under the new ego speed must give other movers, or the test would not see an early copy
    early = dict(scene.registers(0), EGO_SPEED=scene.registers(4)["EGO_SPEED"])
    case.require(count_peaks(case, 3 * MAP_CELLS, scene.cells(3), early).movers != frames[3].movers,
                 "an early EGO_SPEED copy would change nothing")


def framing(case):
    scene = Scene(crossing_traffic(case.rng, 10, 0.0, 3))
    extra = Scene(crossing_traffic(case.rng, 6, 0.0, 2, rows=(8, 60)))
    replacement = MAP_CELLS + 20000
    missing = replacement + MAP_CELLS
    map_two = missing + 100
    row_ends = map_two + MAP_CELLS
    partial = dict(scene.cells(1))
    partial.update(extra.cells(1))

    # Movers of the partial map whose peaks are still in the pipeline when the early flag arrives
    flag_row, flag_bin = divmod(replacement - MAP_CELLS, RANGE_BINS)
    burst = [(flag_row - 1, range_bin) for range_bin in range(flag_bin - 8, flag_bin - 3)]
    for row, range_bin in burst:
        partial.update(peak_cells(row, range_bin))

    # Peaks at both ends of a row, one row either side of the mover threshold, each at its own azimuth
    ends = dict(scene.cells(3))
    end_peaks = [(row, range_bin) for row in (59, 68) for range_bin in (0, RANGE_BINS - 1)]
    for row, range_bin in end_peaks:
        ends.update(peak_cells(row, range_bin, azimuth=row - 64 + range_bin % 2 * 8))

    case.place(0, scene.cells(0))
    case.place(MAP_CELLS, partial)
    case.place(replacement, scene.cells(1))
    case.place(map_two, scene.cells(2))
    case.place(row_ends, ends)

    registers = dict(scene.registers(0), TRACK_RULES=rules(1, 3))
    case.configure(registers)
    case.send_to(replacement + 1000)
    case.read("FRAMING")
    case.send_to(missing)
    case.wait_lists()
    case.send(50)
    case.read("STATUS")
    case.read("FRAMING")
    case.write("FRAMING", 0)
    case.read("FRAMING")
    case.send_to(row_ends + MAP_CELLS)
    case.wait_lists()
    case.end()

    cut = probe_map(case, MAP_CELLS, partial, registers, replacement - MAP_CELLS)
    case.require(all(detection_at(cut, row, range_bin)[1].mover for row, range_bin in burst),
                 "the partial map has no movers in flight at its early flag")
    last = probe_map(case, row_ends, ends, registers)
    movers = {peak: detection_at(last, *peak) for peak in end_peaks}
    case.require(all(detection.mover == (peak[0] == 59) for peak, (_, detection) in movers.items()),
                 "the row-end peaks are not movers on row 59 alone")
    born = {index for _, index in frames_of(case)[-1].births}
    case.require(all(index in born for peak, (index, _) in movers.items() if peak[0] == 59),
                 "the row-end movers did not start tracks")


def claim(case):
    ego = 8.0
    mounting = Mounting()
    registers = dict(Scene([], mounting, {"default": ego}).registers(0), TRACK_RULES=rules(1, 3))
    births = [radial_target(-12.0, 6.0, -5.0, mounting, ego, 0), radial_target(-12.0, 8.5, -4.0, mounting, ego, 0)]
    fillers = parked_grid(ego, range(52, 74), 12, mounting)
    case.place(0, Scene(births, mounting, {"default": ego}).cells(0))
    case.configure(registers)
    case.send_to(MAP_CELLS)

    for frame, length in ((1, 3), (2, 5), (3, 256)):
        (x0, y0), (x1, y1) = case.predicted_positions([0, 1])
        spacing = math.hypot(x1 - x0, y1 - y0)
        ux, uy = (x1 - x0) / spacing, (y1 - y0) / spacing
        side = 1 if frame % 2 else -1
        competed = (x0 + 0.45 * spacing * ux, y0 + 0.45 * spacing * uy)
        fallback = (x1 - side * 0.8 * spacing * uy, y1 + side * 0.8 * spacing * ux)
        movers = [radial_target(*competed, -5.0, mounting, ego, frame),
                  radial_target(*fallback, -4.0, mounting, ego, frame)]
        scene = Scene(movers + fillers[:max(length - 2, 0) if length < 256 else None], mounting, {"default": ego})
        start = frame * MAP_CELLS
        case.place(start, scene.cells(frame))
        case.send_to(start + MAP_CELLS)

    case.wait_lists()
    case.end()

    for frame, length in zip(frames_of(case)[1:], (3, 5, 256)):
        case.require(frame.detections == length, f"map {frame.map_number} has {frame.detections} detections")
        searches = {slot: (index, alone) for slot, index, alone in frame.searches}
        case.require(searches.get(0, (None,))[0] == 0 and searches.get(1) == (1, 0),
                     f"map {frame.map_number} has no competition for detection 0 ({frame.searches})")


REGISTERS_IN_ORDER = sorted(REGISTER.values(), key=lambda register: register.address)

CASE_SCRIPTS = (
    ("workload", workload),
    ("bist", bist),
    ("bist_mid", bist_mid),
    ("regs", regs),
    ("reset_core", reset_core),
    ("reset_apb", reset_apb),
    ("resets_min", resets_min),
    ("backpressure", backpressure),
    ("overflow", overflow),
    ("track_life", track_life),
    ("framing", framing),
    ("claim", claim),
)


# OUTPUT

def seed_of(name):
    seed = 0x2545F491
    for character in name:
        seed = xorshift(seed ^ ord(character))
    return seed or 1


def build(name, script, policy=nominal_cells):
    case = Case(name, seed_of(name), policy)
    script(case)
    return case


def summary(case):
    words, alerts = case.expected()
    low, high = case.cycle_estimate()
    lines = [f"{case.name}: {len(case.lists)} lists ({len(alerts)} expected, {len(words)} words), "
             f"{len(case.events)} events, {case.stream.position} cells, {len(case.stream.overrides)} overrides, "
             f"about {low} to {high} clk cycles"]
    lines.append("  map  dets movers dropped  live assoc births deleted confirmed  alert      list")
    for record in case.lists:
        frame = record.frame
        associations = sum(index is not None for _, index, _ in frame.searches)
        contested = sum(index != alone and alone is not None for _, index, alone in frame.searches)
        alert = frame.alert
        alert_text = f"{'W' if alert.warn else '-'}{'C' if alert.crit else '-'} {alert.track:2d}"
        fate = "lost" if record.lost else f"{len(frame.words)} words"
        if record.at_bist:
            fate += " if its last cell is taken"
        lines.append(f"  {frame.map_number:3d} {frame.detections:5d} {frame.movers:6d} {frame.dropped:7d} "
                     f"{frame.live_before:5d} {associations:5d} {len(frame.births):6d} {len(frame.deletions):7d} "
                     f"{frame.confirmed:9d}  {alert_text}  {fate}"
                     + (f", {contested} contested" if contested else ""))
    for number, cells, detections in case.block.cut_maps:
        lines.append(f"  map {number} cut after {cells} cells with {detections} detections")
    for note in case.notes:
        lines.append(f"  {note}")
    return "\n".join(lines)


def write_case(case):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    for name, lines in case.files().items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def main():
    wanted = set(sys.argv[1:])
    total_low = 0
    total_high = 0
    for name, script in CASE_SCRIPTS:
        if wanted and name not in wanted:
            continue
        case = build(name, script)

        # The cells sent during SEND_MID_LIST depend on timing, so the outcome must not depend on them
        if any(op == SEND_MID_LIST for op, _, _ in case.events):
            for policy in (lambda record, words, bound: 1, lambda record, words, bound: bound):
                if build(name, script, policy).files() != case.files():
                    raise CaseError(f"{name}: the outcome depends on the cells sent during SEND_MID_LIST")

        write_case(case)
        print(summary(case))
        low, high = case.cycle_estimate()
        total_low += low
        total_high += high
    print(f"all cases: about {total_low} to {total_high} clk cycles")


if __name__ == "__main__":
    main()
