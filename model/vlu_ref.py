# Bukoba-VLU reference model

ADDRESS_MASK = (1 << 48) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
LANES = 8


class Load:
    def __init__(self, base, stride=0, ew64=False, gather=False, mask=0xFFFF, vd=0, index=0):
        self.base = base & ADDRESS_MASK
        self.stride = stride & ADDRESS_MASK
        self.ew64 = bool(ew64)
        self.gather = bool(gather)
        self.mask = mask & 0xFFFF
        self.vd = vd & 0x1F
        self.index = index & ((1 << 512) - 1)

    def element_count(self):
        return 8 if self.ew64 else 16

    def enabled(self, element):
        return (self.mask >> element) & 1 == 1

    def effective_mask(self):
        return self.mask & (0xFF if self.ew64 else 0xFFFF)

    def index_of(self, element):
        if self.ew64:
            return (self.index >> (64 * element)) & ADDRESS_MASK
        return (self.index >> (32 * element)) & MASK32

    def address(self, element):
        if self.gather:
            return (self.base + self.index_of(element)) & ADDRESS_MASK
        return (self.base + element * self.stride) & ADDRESS_MASK


class Group:
    def __init__(self, line, elements, offsets):
        self.line = line
        self.elements = elements
        self.offsets = offsets


def line_of(address):
    return (address & ADDRESS_MASK) >> 6


def word_offset(address, ew64):
    if ew64:
        return (address >> 3) & 7
    return (address >> 2) & 15


def coalesce(load, lanes=LANES):
    groups = []
    count = load.element_count()
    for first in range(0, count, lanes):
        pending = [e for e in range(first, min(first + lanes, count)) if load.enabled(e)]

        # Take the leader's line out of the pass, one group at a time
        while pending:
            line = line_of(load.address(pending[0]))
            members = [e for e in pending if line_of(load.address(e)) == line]
            offsets = [word_offset(load.address(e), load.ew64) for e in members]
            groups.append(Group(line, members, offsets))
            pending = [e for e in pending if e not in members]
    return groups


def memory_word(word_address):
    mixed = ((word_address & ((1 << 46) - 1)) * 0x9E3779B97F4A7C15) & MASK64
    mixed ^= mixed >> 29
    return (mixed ^ (mixed >> 32)) & MASK32


def line_data(line):
    data = 0
    for word in range(16):
        data |= memory_word((line << 4) | word) << (32 * word)
    return data


def element_value(address, ew64):
    data = line_data(line_of(address))
    if ew64:
        return (data >> (64 * word_offset(address, True))) & MASK64
    return (data >> (32 * word_offset(address, False))) & MASK32


def retire(load):
    data = 0
    enables = 0
    width = 64 if load.ew64 else 32
    for e in range(load.element_count()):
        if not load.enabled(e):
            continue
        data |= element_value(load.address(e), load.ew64) << (width * e)
        enables |= ((1 << (width // 8)) - 1) << (width // 8 * e)
    return load.vd, data, enables


# APB register map
CTRL = 0x000
WMARK = 0x004
STATUS = 0x008
COUNTERS = {0x010: "loads", 0x014: "probes", 0x018: "hits", 0x01C: "misses", 0x020: "replays", 0x024: "fills"}

CTRL_RESET = 0x3
WMARK_LOADS_RESET = 64
WMARK_REPLAY_RESET = 128


class ApbRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.wmark_loads = WMARK_LOADS_RESET
        self.wmark_replay = WMARK_REPLAY_RESET
        self.error_orphan = False
        self.loads_in_flight = 0
        self.replay_in_use = 0
        self.counters = {name: 0 for name in COUNTERS.values()}

    def wmark(self):
        return self.wmark_loads | (self.wmark_replay << 16)

    def status(self):
        return self.loads_in_flight | (self.replay_in_use << 8) | (int(self.error_orphan) << 16)

    def write(self, address, data):
        address &= 0xFFC
        if address == CTRL:
            self.ctrl = data & 0x3
            return False
        if address == WMARK:
            loads = data & 0x7F
            replay = (data >> 16) & 0xFF
            if not 1 <= loads <= 64 or not 1 <= replay <= 128:
                return True
            self.wmark_loads = loads
            self.wmark_replay = replay
            return False
        if address == STATUS:
            if data & (1 << 16):
                self.error_orphan = False
            return False
        return True

    def read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return self.ctrl, False
        if address == WMARK:
            return self.wmark(), False
        if address == STATUS:
            return self.status(), False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]] & MASK32, False
        return 0, True
