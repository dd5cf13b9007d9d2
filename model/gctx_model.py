# Garcinia-CTX reference model

from dataclasses import dataclass, field

REGISTERS = 4096
GROUPS = 256
BANKS = 16
PAGES = 64
WORDS_PER_BEAT = 8
BEAT_BYTES = 32
UNSHADOWED_MAX = 0xFFFF


def parity(value):
    return bin(value).count("1") & 1


@dataclass
class PageEntry:
    valid: bool = False
    base: int = 0
    bound: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 31 & 1), word >> 16 & 0xFF, word & 0x7FF)

    def word(self):
        return int(self.valid) << 31 | self.base << 16 | self.bound


@dataclass
class Register:
    data: int = 0
    parity_low: int = 0
    parity_high: int = 0

    def parity_ok(self):
        return (self.parity_low == parity(self.data & 0xFFFF)
                and self.parity_high == parity(self.data >> 16))


@dataclass
class Shadow:
    registers: list = field(default_factory=lambda: [Register() for _ in range(REGISTERS)])
    dirty: list = field(default_factory=lambda: [False] * REGISTERS)
    owner: list = field(default_factory=lambda: [0] * GROUPS)
    pages: list = field(default_factory=lambda: [PageEntry() for _ in range(PAGES)])
    unshadowed: int = 0
    inject_parity: bool = False

    def set_page(self, page, valid, base, bound):
        self.pages[page] = PageEntry(valid, base, bound)

    def index(self, address):
        entry = self.pages[address >> 10 & 0x3F]
        offset = address & 0x3FF
        if not entry.valid or offset >= entry.bound:
            return None
        index = entry.base * 16 + offset
        if index >= REGISTERS:
            return None
        return index

    def write(self, address, data, inject=None):
        """Apply one intake write and return its shadow index, or None."""
        if inject is None:
            inject = self.inject_parity
        index = self.index(address)
        if index is None:
            self.unshadowed = min(self.unshadowed + 1, UNSHADOWED_MAX)
            return None
        self.registers[index] = Register(
            data, parity(data & 0xFFFF) ^ int(inject), parity(data >> 16))
        self.dirty[index] = True
        self.owner[index >> 4] = address >> 4 & 0xFFF
        return index

    def clear(self):
        self.dirty = [False] * REGISTERS

    def any_dirty(self):
        return any(self.dirty)

    def group_mask(self, group):
        mask = 0
        for bank in range(BANKS):
            if self.dirty[group * BANKS + bank]:
                mask |= 1 << bank
        return mask

    def record_words(self):
        """Return the words of the record and whether a parity error was found."""
        words = []
        parity_error = False
        for group in range(GROUPS):
            mask = self.group_mask(group)
            if not mask:
                continue
            banks = [bank for bank in range(BANKS) if mask >> bank & 1]
            registers = [self.registers[group * BANKS + bank] for bank in banks]
            group_error = not all(register.parity_ok() for register in registers)
            parity_error |= group_error
            words.append(self.owner[group] << 20 | int(group_error) << 16 | mask)
            words.extend(register.data for register in registers)
        return words, parity_error


def pack(words):
    """Pack words eight to a beat, padding the last beat with zero words."""
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        chunk = words[start:start + WORDS_PER_BEAT]
        chunk += [0] * (WORDS_PER_BEAT - len(chunk))
        beat = 0
        for position, word in enumerate(chunk):
            beat |= (word & 0xFFFFFFFF) << (32 * position)
        beats.append(beat)
    return beats


def unpack(beats):
    words = []
    for beat in beats:
        for position in range(WORDS_PER_BEAT):
            words.append(beat >> (32 * position) & 0xFFFFFFFF)
    return words


@dataclass
class SaveResult:
    beats: list
    parity_error: bool

    @property
    def length(self):
        return len(self.beats)

    def addresses(self, base):
        return [base + BEAT_BYTES * k for k in range(len(self.beats))]


def save(shadow):
    words, parity_error = shadow.record_words()
    return SaveResult(pack(words), parity_error)


@dataclass
class ReplayResult:
    registers: list
    record_error: bool


def parse(beats, length):
    """Return the registers that a restore of `length` beats replays, in order."""
    words = unpack(beats[:length])
    registers = []
    position = 0
    while position < len(words):
        header = words[position]
        position += 1
        if header == 0:
            break
        group_address = header >> 20
        mask = header & 0xFFFF
        for bank in range(BANKS):
            if not mask >> bank & 1:
                continue
            if position >= len(words):
                return ReplayResult(registers, True)
            registers.append((group_address << 4 | bank, words[position]))
            position += 1
    return ReplayResult(registers, False)


def restore(shadow, beats, length):
    """Run a restore on the shadow and return what it replays."""
    if length == 0:
        return ReplayResult([], False)
    shadow.clear()
    result = parse(beats, length)
    for address, data in result.registers:
        shadow.write(address, data)
    return result


# save start, in rising edges from the last drain acknowledge or the held command to the first
# write request
SAVE_START_DELAY = {"drain": 4, "held": 7}
INTAKE_SETTLE = 5
FIRST_REQUEST = 11
FILL_GROUPS = 4


def first_beat_groups(words):
    """Return how many groups of a record give words to its first beat."""
    groups = 0
    taken = 0
    position = 0
    while position < len(words) and taken < WORDS_PER_BEAT:
        size = 1 + bin(words[position] & 0xFFFF).count("1")
        groups += 1
        taken += size
        position += size
    return groups


def first_request_cycles(start, writes_in_flight, groups):
    """Return the cycles from the start of a save to its first write request, or None."""
    if groups == 0:
        return None
    settle = INTAKE_SETTLE if writes_in_flight else 0
    return SAVE_START_DELAY[start] + settle + FIRST_REQUEST + groups - 1


# Every group adds a header and at least one register, so no first beat waits for more groups.
SAVE_START_LIMIT = max(first_request_cycles(start, True, FILL_GROUPS) for start in SAVE_START_DELAY)
