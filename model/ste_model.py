"""Transaction-level reference model of the Neepawa-STE session table."""

from dataclasses import dataclass, field

BANKS = 4
WAYS = 4
ROWS = 256
KEY_BITS = 112
SECRET_BITS = 119
WALK_STEPS = 4

LOOKUP, INSERT, DELETE, BULK_DELETE, CONFIG_READ, CONFIG_WRITE = range(6)

OK, MISS, EXISTS, FULL, NO_PORT, BUSY, REFUSED, ERROR = range(8)
STATUS_NAMES = ["OK", "MISS", "EXISTS", "FULL", "NO_PORT", "BUSY", "REFUSED", "ERROR"]

AGED, BULK, DELETED = 1, 2, 3

DEFAULT_SECRETS = [
    0x3A_6F1C_9B2E_D457_08C3_F1A9_62D5_7E14,
    0x51_C8E3_27F0_9AD6_4B1E_85C7_3F20_D96A,
    0x2D_94B7_E06A_3C15_F8D2_7A49_B1E6_053C,
    0x6C_0E5A_D3B8_4F71_29C6_E0B4_5D83_A71F,
]

ID, STATUS, CONTROL, EPOCH, TIMEOUT = 0x00, 0x01, 0x02, 0x03, 0x04
SCAN_INTERVAL, SWEEP_INTERVAL, NOW, MASK_LO, MASK_HI = 0x05, 0x06, 0x07, 0x08, 0x09
SECRET_BASE = 0x10
NAT_BASE, NAT_RANGE, NAT_FREE = 0x20, 0x21, 0x22
COUNT_LOOKUP, COUNT_HIT, COUNT_INSERT, COUNT_DELETE, COUNT_EVENT, COUNT_FULL = range(0x30, 0x36)
OCCUPANCY, WAY_OCCUPANCY_BASE = 0x38, 0x39
MBIST_CONTROL, MBIST_STATUS, MBIST_RESULT_BASE = 0x40, 0x41, 0x42

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
POOL_SIZE = 16384


def toeplitz_row(key, secret):
    """Bit i of the row is the parity of key AND secret[i+111:i]."""
    row = 0
    for i in range(8):
        window = (secret >> i) & ((1 << KEY_BITS) - 1)
        row |= (bin(key & window).count("1") & 1) << i
    return row


def result_word(translation, state, stamp):
    return (stamp & MASK16) << 48 | (state & 0xFF) << 40 | (translation & ((1 << 40) - 1))


@dataclass
class Session:
    key: int
    word: int
    port_owned: bool
    port_index: int
    generation: int

    @property
    def stamp(self):
        return self.word >> 48

    @property
    def state(self):
        return (self.word >> 40) & 0xFF


@dataclass
class Event:
    reason: int
    port_owned: bool
    state: int
    key: int

    def word(self):
        return self.reason << 126 | int(self.port_owned) << 125 | self.state << 112 | self.key


@dataclass
class Outcome:
    """Answer to one request.

    status is the model's own choice and allowed every status that the
    specification permits. location is None where the specification does not
    fix it. port_any means translation[15:0] may be any port that was free.
    """
    tag: int
    status: int
    allowed: set
    location: tuple = None
    data: int = 0
    events: list = field(default_factory=list)
    port_any: bool = False


class SessionTableModel:
    def __init__(self, banks=BANKS, mbist_mode=False):
        self.banks = banks
        self.mbist_mode = mbist_mode
        self.reset()

    # Reset and configuration

    def reset(self):
        self.table = [[[None] * self.banks for _ in range(ROWS)] for _ in range(WAYS)]
        self.secrets = list(DEFAULT_SECRETS)
        self.control = 1
        self.epoch = 0x100000
        self.timeout = 1024
        self.scan_interval = 32
        self.sweep_interval = 4
        self.now = 0
        self.epoch_cycles = 0
        self.mask = 0
        self.nat_base = 0xC000
        self.nat_first = 0
        self.nat_last = POOL_SIZE - 1
        self.ports_in_use = set()
        self.counters = {address: 0 for address in range(COUNT_LOOKUP, COUNT_FULL + 1)}
        self.generation = 0
        self.sweep = None
        self.exact_layout = True

    def rows(self, key):
        return [toeplitz_row(key, secret) for secret in self.secrets]

    def occupancy(self, way=None):
        ways = range(WAYS) if way is None else [way]
        return sum(1 for w in ways for row in self.table[w] for slot in row if slot)

    def nat_free(self):
        used = sum(1 for index in self.ports_in_use if self.nat_first <= index <= self.nat_last)
        return self.nat_last - self.nat_first + 1 - used

    def register(self, address):
        if address == ID:
            return 0x5354 | 1 << 16 | self.banks << 24
        if address == STATUS:
            return int(self.sweep is not None) << 1 | int(self.mbist_mode) << 3
        if address == CONTROL:
            return self.control
        if address == EPOCH:
            return self.epoch
        if address == TIMEOUT:
            return self.timeout
        if address == SCAN_INTERVAL:
            return self.scan_interval
        if address == SWEEP_INTERVAL:
            return self.sweep_interval
        if address == NOW:
            return self.now
        if address == MASK_LO:
            return self.mask & MASK64
        if address == MASK_HI:
            return self.mask >> 64
        if SECRET_BASE <= address < SECRET_BASE + 2 * WAYS:
            way, high = divmod(address - SECRET_BASE, 2)
            return self.secrets[way] >> 64 if high else self.secrets[way] & MASK64
        if address == NAT_BASE:
            return self.nat_base
        if address == NAT_RANGE:
            return self.nat_last << 16 | self.nat_first
        if address == NAT_FREE:
            return self.nat_free()
        if address in self.counters:
            return self.counters[address]
        if address == OCCUPANCY:
            return self.occupancy()
        if WAY_OCCUPANCY_BASE <= address < WAY_OCCUPANCY_BASE + WAYS:
            return self.occupancy(address - WAY_OCCUPANCY_BASE)
        if address in (MBIST_CONTROL, MBIST_STATUS) or MBIST_RESULT_BASE <= address < MBIST_RESULT_BASE + 5:
            return 0
        return None

    def config_write(self, address, value):
        """Returns (status, register value after the write)."""
        if self.register(address) is None or address in (ID, STATUS, NOW, NAT_FREE, OCCUPANCY, MBIST_STATUS):
            return (ERROR, 0) if self.register(address) is None else (REFUSED, self.register(address))
        if address in self.counters or WAY_OCCUPANCY_BASE <= address < WAY_OCCUPANCY_BASE + WAYS:
            return REFUSED, self.register(address)
        if MBIST_RESULT_BASE <= address < MBIST_RESULT_BASE + 5:
            return REFUSED, self.register(address)
        if address == MBIST_CONTROL:
            return (OK, 0) if self.mbist_mode else (REFUSED, 0)
        if self.mbist_mode:
            return REFUSED, self.register(address)

        # Writes that move sessions or ports need an empty table
        placement = SECRET_BASE <= address < SECRET_BASE + 2 * WAYS or address in (NAT_BASE, NAT_RANGE)
        if placement and self.occupancy() != 0:
            return REFUSED, self.register(address)
        if address == NAT_RANGE and (value & 0x3FFF) > ((value >> 16) & 0x3FFF):
            return REFUSED, self.register(address)

        if address == CONTROL:
            self.control = value & 1
        elif address == EPOCH:
            self.epoch = max(value & 0xFFFFFF, 16)
        elif address == TIMEOUT:
            self.timeout = value & MASK16
        elif address == SCAN_INTERVAL:
            self.scan_interval = value & MASK16
        elif address == SWEEP_INTERVAL:
            self.sweep_interval = max(value & MASK16, 1)
        elif address == MASK_LO:
            self.mask = (self.mask & ~MASK64) | (value & MASK64)
        elif address == MASK_HI:
            self.mask = (self.mask & MASK64) | (value & ((1 << 48) - 1)) << 64
        elif address == NAT_BASE:
            self.nat_base = value & MASK16
            self.ports_in_use.clear()
        elif address == NAT_RANGE:
            self.nat_first = value & 0x3FFF
            self.nat_last = (value >> 16) & 0x3FFF
            self.ports_in_use.clear()
        else:
            way, high = divmod(address - SECRET_BASE, 2)
            if high:
                self.secrets[way] = (self.secrets[way] & MASK64) | (value & ((1 << 55) - 1)) << 64
            else:
                self.secrets[way] = (self.secrets[way] & ~MASK64) | (value & MASK64)
        return OK, self.register(address)

    # Time and aging

    def tick(self, cycles=1):
        self.epoch_cycles += cycles
        while self.epoch_cycles >= self.epoch:
            self.epoch_cycles -= self.epoch
            self.now = (self.now + 1) & MASK16

    def aged(self, session):
        return bool(self.control & 1) and ((self.now - session.stamp) & MASK16) >= self.timeout

    def doomed(self, session):
        """The running sweep must remove this session."""
        return (self.sweep is not None and session.generation != self.generation
                and ((session.key ^ self.sweep[0]) & self.sweep[1]) == 0)

    def scan_pass(self):
        """One whole scanner pass: every aged session leaves, and a running
        sweep ends with its matches removed and its survivors rewritten."""
        events = []
        for way in range(WAYS):
            for row in range(ROWS):
                for bank in range(self.banks):
                    session = self.table[way][row][bank]
                    if session is None:
                        continue
                    if self.doomed(session):
                        events.append(self.remove(way, row, bank, BULK))
                    elif self.aged(session) and self.scan_interval:
                        events.append(self.remove(way, row, bank, AGED))
                    elif self.sweep is not None:
                        session.generation = self.generation
        self.sweep = None
        return events

    def remove(self, way, row, bank, reason):
        session = self.table[way][row][bank]
        self.table[way][row][bank] = None
        if session.port_owned:
            self.ports_in_use.discard(session.port_index)
        self.counters[COUNT_EVENT] = (self.counters[COUNT_EVENT] + 1) & MASK32
        return Event(reason, session.port_owned, session.state, session.key)

    # Table lookups

    def find(self, key):
        for way, row in enumerate(self.rows(key)):
            for bank in range(self.banks):
                session = self.table[way][row][bank]
                if session and session.key == key:
                    return way, row, bank
        return None

    def free_slot(self, key):
        candidates = []
        for way, row in enumerate(self.rows(key)):
            for bank in range(self.banks):
                if self.table[way][row][bank] is None:
                    candidates.append((self.occupancy(way), way, row, bank))
                    break
        if not candidates:
            return None
        return min(candidates)[1:]

    def allocate_port(self, observed=None):
        if observed is not None:
            index = (observed - self.nat_base) & MASK16
            if not (self.nat_first <= index <= self.nat_last) or index in self.ports_in_use:
                raise ValueError(f"port {observed:#x} was not free")
            return index
        for index in range(self.nat_first, self.nat_last + 1):
            if index not in self.ports_in_use:
                return index
        return None

    def find_path(self, key):
        """Breadth-first search for a cuckoo path of at most WALK_STEPS moves.

        Returns a list of slots, the first in the key's rows and the last
        free, or a single slot holding a session that the running sweep
        removes (the walk then removes it with a BULK event)."""
        start = [(way, row, bank) for way, row in enumerate(self.rows(key)) for bank in range(self.banks)]
        for slot in start:
            session = self.table[slot[0]][slot[1]][slot[2]]
            if self.doomed(session):
                return [slot]
        frontier = [[slot] for slot in start]
        for _ in range(WALK_STEPS):
            next_frontier = []
            for path in frontier:
                way, row, bank = path[-1]
                victim = self.table[way][row][bank]
                for other_way, other_row in enumerate(self.rows(victim.key)):
                    if other_way == way:
                        continue
                    for other_bank in range(self.banks):
                        slot = (other_way, other_row, other_bank)
                        if slot in path:
                            continue
                        occupant = self.table[other_way][other_row][other_bank]
                        if occupant is None:
                            return path + [slot]
                        next_frontier.append(path + [slot])
            frontier = next_frontier
        return None

    # Requests

    def request(self, opcode, tag, key=0, operand=0, observed=None):
        """Carry out one request in acceptance order.

        observed, if given, is the engine's (status, location, data) and
        settles the outcomes that the specification leaves free."""
        if opcode in (CONFIG_READ, CONFIG_WRITE):
            return self.config(opcode, tag, key, operand)
        if opcode > CONFIG_WRITE or self.mbist_mode:
            return Outcome(tag, ERROR, {ERROR})
        if opcode == LOOKUP:
            return self.lookup(tag, key, observed)
        if opcode == INSERT:
            return self.insert(tag, key, operand, observed)
        if opcode == DELETE:
            return self.delete(tag, key, observed)
        return self.bulk_delete(tag, key)

    def config(self, opcode, tag, key, operand):
        address = operand & 0xFF
        if opcode == CONFIG_READ:
            value = self.register(address)
            if value is None:
                return Outcome(tag, ERROR, {ERROR})
            return Outcome(tag, OK, {OK}, data=value)
        status, value = self.config_write(address, key & MASK64)
        data = value if status == OK else 0
        return Outcome(tag, status, {status}, data=data)

    def lookup(self, tag, key, observed=None):
        self.counters[COUNT_LOOKUP] = (self.counters[COUNT_LOOKUP] + 1) & MASK32
        location = self.find(key)
        if location is None:
            return Outcome(tag, MISS, {MISS})
        way, row, bank = location
        session = self.table[way][row][bank]
        allowed = {OK}
        events = []

        # An aged session or a sweep match may already be gone
        if self.aged(session) or self.doomed(session):
            allowed.add(MISS)
        if observed is not None and observed[0] == MISS and MISS in allowed:
            reason = BULK if self.doomed(session) else AGED
            events.append(self.remove(way, row, bank, reason))
            return Outcome(tag, MISS, allowed, events=events)

        self.counters[COUNT_HIT] = (self.counters[COUNT_HIT] + 1) & MASK32
        word = session.word
        if session.stamp != self.now:
            session.word = (session.word & ((1 << 48) - 1)) | self.now << 48
        exact = location if self.exact_layout else None
        return Outcome(tag, OK, allowed, location=exact, data=word)

    def insert(self, tag, key, operand, observed=None):
        translation = operand & ((1 << 40) - 1)
        state = (operand >> 40) & 0xFF
        wants_port = bool(operand >> 48 & 1)

        port_index = None
        if wants_port:
            if self.nat_free() == 0:
                return Outcome(tag, NO_PORT, {NO_PORT})
            observed_port = None
            if observed is not None and observed[0] == OK:
                observed_port = observed[2] & MASK16
            port_index = self.allocate_port(observed_port)
            translation = (translation & ~MASK16) | ((self.nat_base + port_index) & MASK16)

        location = self.find(key)
        if location is not None:
            session = self.table[location[0]][location[1]][location[2]]
            exact = location if self.exact_layout else None
            return Outcome(tag, EXISTS, {EXISTS}, location=exact, data=session.word)

        session = Session(key, result_word(translation, state, self.now), wants_port,
                          port_index, self.generation)
        slot = self.free_slot(key)
        events = []
        allowed = {OK}
        if slot is None:
            path = self.find_path(key)
            allowed = {OK, FULL} if path else {FULL}
            if path is None or (observed is not None and observed[0] == FULL):
                self.counters[COUNT_FULL] = (self.counters[COUNT_FULL] + 1) & MASK32
                return Outcome(tag, FULL, allowed)
            events = self.execute_path(path)
            slot = path[0]
            self.exact_layout = False
        elif not self.exact_layout:
            allowed = {OK, FULL}

        way, row, bank = slot
        self.table[way][row][bank] = session
        if wants_port:
            self.ports_in_use.add(port_index)
        self.counters[COUNT_INSERT] = (self.counters[COUNT_INSERT] + 1) & MASK32
        exact = slot if self.exact_layout else None
        return Outcome(tag, OK, allowed, location=exact, data=session.word,
                       events=events, port_any=wants_port)

    def execute_path(self, path):
        last = path[-1]
        occupant = self.table[last[0]][last[1]][last[2]]
        if occupant is not None:
            return [self.remove(*last, BULK)]
        for source, destination in reversed(list(zip(path, path[1:]))):
            moved = self.table[source[0]][source[1]][source[2]]
            if self.sweep is not None and moved.generation != self.generation and not self.doomed(moved):
                moved.generation = self.generation
            self.table[destination[0]][destination[1]][destination[2]] = moved
            self.table[source[0]][source[1]][source[2]] = None
        return []

    def delete(self, tag, key, observed=None):
        location = self.find(key)
        if location is None:
            return Outcome(tag, MISS, {MISS})
        way, row, bank = location
        session = self.table[way][row][bank]
        allowed = {OK}
        if self.aged(session) or self.doomed(session):
            allowed.add(MISS)
        if observed is not None and observed[0] == MISS and MISS in allowed:
            reason = BULK if self.doomed(session) else AGED
            return Outcome(tag, MISS, allowed, events=[self.remove(way, row, bank, reason)])
        word = session.word
        event = self.remove(way, row, bank, DELETED)
        self.counters[COUNT_DELETE] = (self.counters[COUNT_DELETE] + 1) & MASK32
        exact = location if self.exact_layout else None
        return Outcome(tag, OK, allowed, location=exact, data=word, events=[event])

    def bulk_delete(self, tag, value):
        if self.sweep is not None:
            return Outcome(tag, BUSY, {BUSY})
        self.generation ^= 1
        self.sweep = (value, self.mask)
        return Outcome(tag, OK, {OK})
