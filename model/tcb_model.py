from dataclasses import dataclass, field

SLOTS = 128
CHUNKS = 256
PORTS = 4
LANES = 4
BANKS = 4
READ_LATENCY = 9
PC_LATENCY = 3
COMMIT_DELAY = 3
MAX_COUNT = 255

# register addresses
SLOT_LIMIT = 0x00
SWIZZLE = 0x01
STATUS = 0x02
ERROR = 0x03
SLOT_SELECT = 0x04
WAVE_STATE = 0x05
DESC_LO = 0x06
DESC_HI = 0x07

# error bits
ERR_BEAT_RANGE = 0
ERR_READ_RANGE = 1
ERR_RETIRE_ZERO = 2
ERR_RETIRE_FREE = 3
ERR_LAUNCH_FREE = 4


def stride_of(attrs):
    return 4 * ((attrs + 3) // 4)


def order_of(cps, attrs):
    words = cps * stride_of(attrs)
    order = 0
    while 16 << order < words:
        order += 1
    return order


def swizzle(position, row, slot, mode):
    """Bank and sub-bank of word position w in chunk row r."""
    low = position & 3
    high = (position >> 2) & 3
    if mode == 0:
        return low, high
    if mode == 1:
        return low ^ high, high
    if mode == 2:
        return low ^ high ^ (row & 3), high ^ ((row >> 2) & 3)
    return low ^ high ^ (row & 3) ^ (slot & 3), high ^ ((row >> 2) & 3) ^ ((slot >> 2) & 3)


@dataclass
class Descriptor:
    cps: int
    attrs: int
    base: int
    order: int
    mode: int

    @property
    def stride(self):
        return stride_of(self.attrs)

    def word(self):
        return ((self.cps - 1)
                | (self.attrs - 1) << 5
                | (self.stride // 4) << 10
                | self.base << 14
                | self.order << 22
                | self.mode << 25)

    def locate(self, cp, attr):
        """(row, position, in range) of attribute attr of control point cp."""
        index = cp * self.stride + attr
        offset = index >> 4
        size = 1 << self.order
        return self.base + (offset & (size - 1)), index & 15, offset < size


@dataclass
class Lane:
    """Expected return of one request lane."""
    bank: int
    data: int
    known: bool
    row: int
    position: int


@dataclass
class Inputs:
    """Port values sampled at one core_clk edge."""
    alloc_valid: bool = False
    alloc_cps_m1: int = 0
    alloc_attrs_m1: int = 0
    launch_valid: bool = False
    launch_slot: int = 0
    launch_last: bool = False
    launch_empty: bool = False
    retire_valid: bool = False
    retire_slot: int = 0
    pc_wr_valid: bool = False
    pc_wr_slot: int = 0
    pc_wr_half: int = 0
    pc_wr_data: int = 0
    pc_rd_valid: bool = False
    pc_rd_slot: int = 0
    pc_rd_half: int = 0


@dataclass
class Outputs:
    """Registered port values after one core_clk edge."""
    alloc_req_ready: bool = True
    alloc_rsp_valid: bool = False
    alloc_rsp_slot: int = 0
    wave_launch_ready: bool = True
    pc_wr_ready: bool = True
    pc_rd_ready: bool = False
    pc_rsp_valid: bool = False
    pc_rsp_data: int = 0
    pc_rsp_known: bool = False


@dataclass
class Events:
    """What one edge did, for case generation and tests."""
    alloc_accepted: bool = False
    launch_accepted: bool = False
    commit_slot: int | None = None
    freed: list = field(default_factory=list)
    pc_write: bool = False
    pc_read: bool = False


class Tcb:
    """Cycle model of the control state and functional model of the storage.

    edge() advances one core_clk edge. Hull beats, reads and register accesses are
    applied in the order they are called, between edges.
    """

    def __init__(self):
        self.memory = {}
        self.constants = {}
        self.descriptors = [None] * SLOTS
        self.edge_number = 0
        self.reset()

    def reset(self):
        """Core reset. Storage keeps its contents but must be treated as unknown."""
        self.allocated = [False] * SLOTS
        self.count = [0] * SLOTS
        self.closed = [False] * SLOTS
        self.chunk_free = [True] * CHUNKS
        self.release = []
        self.held = None
        self.responding = None
        self.slot_limit = 128
        self.mode = 0
        self.error = 0
        self.slot_select = 0
        self.pc_grant_write = True
        self.launch_port = None
        self.retire_port = None
        self.launches = []
        self.retire_pending = None
        self.pc_reads = []
        self.out = Outputs()
        self.memory = {key: (value, False) for key, (value, _) in self.memory.items()}
        self.constants = {key: (value, False) for key, (value, _) in self.constants.items()}

    # allocation

    def usable_slots(self):
        return min(self.slot_limit, SLOTS)

    def free_slot(self):
        for slot in range(self.usable_slots()):
            if not self.allocated[slot]:
                return slot
        return None

    def free_run(self, order):
        size = 1 << order
        for base in range(0, CHUNKS, size):
            if all(self.chunk_free[base:base + size]):
                return base
        return None

    def free_chunks(self):
        return sum(self.chunk_free)

    def edge(self, inputs=None):
        """Advance one edge with the inputs sampled at it and return what happened."""
        inputs = inputs or Inputs()
        events = Events()
        self.edge_number += 1
        edge = self.edge_number
        before = Outputs(**vars(self.out))
        out = Outputs()

        # commit against the state left by the previous edge
        commit = None
        if self.held is not None and edge >= self.held[2] + COMMIT_DELAY:
            cps, attrs, _ = self.held
            slot = self.free_slot()
            base = self.free_run(order_of(cps, attrs))
            if slot is not None and base is not None:
                commit = (slot, Descriptor(cps, attrs, base, order_of(cps, attrs), self.mode))

        # chunks of slots freed at the previous edge
        for base, order in self.release:
            for chunk in range(base, base + (1 << order)):
                self.chunk_free[chunk] = True
        self.release = []

        # The oldest launch that has passed the port register is tried, against the allocated flags
        # before this edge. One at count 255 stays at the head and is tried again at the next edge.
        launch = self.launches[0] if self.launches else None
        events.freed, waiting = self.apply_waves(launch, self.retire_pending)
        if launch is not None and not waiting:
            self.launches.pop(0)

        # port registers, so a transfer accepted now is applied two edges later
        if self.launch_port is not None:
            self.launches.append(self.launch_port)
        self.retire_pending = self.retire_port
        self.launch_port = None
        self.retire_port = inputs.retire_slot if inputs.retire_valid else None
        if inputs.launch_valid and before.wave_launch_ready:
            self.launch_port = [inputs.launch_slot, inputs.launch_last, inputs.launch_empty, False]
            events.launch_accepted = True
        assert len(self.launches) <= 3
        out.wave_launch_ready = not waiting

        if self.responding is not None:
            out.alloc_rsp_valid = True
            out.alloc_rsp_slot = self.responding
            self.responding = None

        if commit is not None:
            slot, descriptor = commit
            self.allocated[slot] = True
            self.count[slot] = 0
            self.closed[slot] = False
            self.descriptors[slot] = descriptor
            for chunk in range(descriptor.base, descriptor.base + (1 << descriptor.order)):
                self.chunk_free[chunk] = False
                self.invalidate_row(chunk)
            self.held = None
            self.responding = slot
            events.commit_slot = slot

        if before.alloc_req_ready and inputs.alloc_valid:
            self.held = (inputs.alloc_cps_m1 + 1, inputs.alloc_attrs_m1 + 1, edge)
            events.alloc_accepted = True
        out.alloc_req_ready = self.held is None and self.responding is None

        # patch constants
        if before.pc_wr_ready and inputs.pc_wr_valid:
            self.constants[(inputs.pc_wr_slot, inputs.pc_wr_half)] = (inputs.pc_wr_data, True)
            events.pc_write = True
        if before.pc_rd_ready and inputs.pc_rd_valid:
            self.pc_reads.append((edge + PC_LATENCY, self.constants.get((inputs.pc_rd_slot, inputs.pc_rd_half), (0, False))))
            events.pc_read = True
        if inputs.pc_wr_valid and not inputs.pc_rd_valid:
            self.pc_grant_write = True
        elif inputs.pc_rd_valid and not inputs.pc_wr_valid:
            self.pc_grant_write = False
        elif inputs.pc_wr_valid and inputs.pc_rd_valid:
            self.pc_grant_write = not self.pc_grant_write
        out.pc_wr_ready = self.pc_grant_write
        out.pc_rd_ready = not self.pc_grant_write
        due = [read for read in self.pc_reads if read[0] == edge]
        self.pc_reads = [read for read in self.pc_reads if read[0] != edge]
        if due:
            out.pc_rsp_valid = True
            out.pc_rsp_data, out.pc_rsp_known = due[0][1]

        self.out = out
        return events

    def apply_waves(self, launch, retire):
        """Apply a launch [slot, last, empty, retired] and a retire slot, either None. Returns (freed, waiting).

        A launch entry is retired once a retire of its wave has been taken while it was held.
        """
        step = {}
        closing = {}
        waiting = False
        if launch is not None:
            slot, last, empty, retired = launch
            adds = not empty and not retired
            if not self.allocated[slot]:
                self.error |= 1 << ERR_LAUNCH_FREE
            elif adds and self.count[slot] == MAX_COUNT and retire != slot:
                waiting = True
            else:
                step[slot] = 1 if adds else 0
                closing[slot] = last or empty
        if retire is not None:
            if not self.allocated[retire]:
                self.error |= 1 << ERR_RETIRE_FREE
            elif self.count[retire] + step.get(retire, 0) == 0:
                # a retire that overtook a held launch of its slot belongs to that launch's wave
                held = [entry for entry in self.launches[1:] if entry[0] == retire and not entry[2] and not entry[3]]
                if held:
                    held[0][3] = True
                else:
                    self.error |= 1 << ERR_RETIRE_ZERO
            else:
                step[retire] = step.get(retire, 0) - 1
        freed = []
        for slot in sorted(set(step) | set(closing)):
            self.count[slot] += step.get(slot, 0)
            assert 0 <= self.count[slot] <= MAX_COUNT
            self.closed[slot] = self.closed[slot] or closing.get(slot, False)
            if self.closed[slot] and self.count[slot] == 0:
                self.allocated[slot] = False
                descriptor = self.descriptors[slot]
                self.release.append((descriptor.base, descriptor.order))
                freed.append(slot)
        return freed, waiting

    # storage

    def invalidate_row(self, row):
        for position in range(16):
            if (row, position) in self.memory:
                self.memory[(row, position)] = (self.memory[(row, position)][0], False)

    def hull_beat(self, slot, cp, group, mask, data):
        """Apply a beat accepted now. Returns the words written as {(row, position): value}."""
        descriptor = self.descriptors[slot]
        if descriptor is None:
            raise ValueError(f"beat for slot {slot}, which was never allocated")
        if self.allocated[slot] and (cp >= descriptor.cps or group >= descriptor.stride // 4):
            self.error |= 1 << ERR_BEAT_RANGE
            return {}
        written = {}
        for lane in range(4):
            if mask >> lane & 1:
                row, position, _ = descriptor.locate(cp, 4 * group + lane)
                value = data >> (128 * lane) & ((1 << 128) - 1)
                written[(row, position)] = value
        for key, value in written.items():
            if self.allocated[slot]:
                self.memory[key] = (value, True)
            else:
                self.invalidate_row(key[0])
        return written

    def read(self, slot, lanes, cps, attrs):
        """Expected return of each enabled lane of a request accepted now: {lane: Lane}."""
        descriptor = self.descriptors[slot]
        result = {}
        for lane in range(LANES):
            if not lanes >> lane & 1:
                continue
            row, position, inside = descriptor.locate(cps[lane], attrs[lane])
            if not inside:
                self.error |= 1 << ERR_READ_RANGE
            bank, _ = swizzle(position, row, slot, descriptor.mode)
            value, known = self.memory.get((row, position), (0, False))
            result[lane] = Lane(bank, value, known and self.allocated[slot], row, position)
        return result

    # register port

    def status(self):
        return sum(self.allocated) | self.free_chunks() << 8 | (self.held is not None) << 24

    def reg_read(self, address):
        if address == SLOT_LIMIT:
            return self.slot_limit
        if address == SWIZZLE:
            return self.mode
        if address == STATUS:
            return self.status()
        if address == ERROR:
            return self.error
        if address == SLOT_SELECT:
            return self.slot_select
        if address == WAVE_STATE:
            slot = self.slot_select
            return self.count[slot] | self.closed[slot] << 8 | self.allocated[slot] << 9
        if address in (DESC_LO, DESC_HI):
            descriptor = self.descriptors[self.slot_select]
            word = descriptor.word() if descriptor else 0
            return word & 0xFFFFFFFF if address == DESC_LO else word >> 32
        return 0

    def reg_write(self, address, data):
        if address == SLOT_LIMIT:
            self.slot_limit = data & 0xFF
        elif address == SWIZZLE:
            self.mode = data & 3
        elif address == ERROR:
            self.error &= ~data & 0x1F
        elif address == SLOT_SELECT:
            self.slot_select = data & 0x7F

    def quiet(self, waiting=False):
        """No allocation held, no wave or chunk release pending, no patch-constant read in flight.

        With waiting, an allocation may be held if it can't commit in the present state, and
        launches may wait behind one at count 255.
        """
        held = self.held is None
        if waiting and self.held is not None:
            cps, attrs, accepted = self.held
            held = self.edge_number >= accepted + COMMIT_DELAY and (self.free_slot() is None or self.free_run(order_of(cps, attrs)) is None)
        launches = not self.launches or (waiting and not self.out.wave_launch_ready)
        return (held and launches and self.launch_port is None and self.retire_port is None
                and self.retire_pending is None and self.responding is None and not self.release
                and not self.pc_reads)
