"""Memory self-test: the operation stream, memories with injected faults and the result registers."""

import random

MEMORIES = 12
PHASE1_CYCLES = 23 * 512
PHASE2_CYCLES = 23 * 256
STREAM_CYCLES = PHASE1_CYCLES + PHASE2_CYCLES

READ = 1
WRITE = 2

# (order, operations); an operation is (kind, background, polarity), and element 12 has its own words
UP, DOWN = 0, 1
MARCH = [
    (UP, [(WRITE, 0)]),
    (UP, [(READ, 0), (WRITE, 1)]),
    (UP, [(READ, 1), (WRITE, 0)]),
    (DOWN, [(READ, 0), (WRITE, 1)]),
    (DOWN, [(READ, 1), (WRITE, 0)]),
    (UP, [(READ, 0)]),
]
ELEMENTS = 13

STUCK, TRANSITION, COUPLING, DECODER, READ_PATH, MASK = 1, 2, 3, 4, 5, 6


def words_of(memory):
    return 512 if 4 <= memory <= 7 else 256


def width_of(memory):
    return 32 if memory <= 3 or memory >= 10 else 64


def ones(width):
    return (1 << width) - 1


def pattern(background, polarity, address, width):
    word = 0
    for bit in range(width):
        word |= (polarity ^ (background & ((bit ^ address) & 1))) << bit
    return word


def element_steps(element, span, width):
    """[(address, kind, data, mask)] of one element over span addresses, in issue order."""
    steps = []
    if element == 12:
        for address in range(span):
            written = sum(1 << bit for bit in range(width) if (bit & 1) == (address & 1))
            steps += [(address, READ, pattern(1, 0, address, width), 0),
                      (address, WRITE, pattern(1, 1, address, width), written),
                      (address, READ, ones(width), 0)]
        return steps
    order, operations = MARCH[element % 6]
    background = 1 if element >= 6 else 0
    addresses = range(span) if order == UP else range(span - 1, -1, -1)
    for address in addresses:
        for kind, polarity in operations:
            steps.append((address, kind, pattern(background, polarity, address, width),
                          ones(width) if kind == WRITE else 0))
    return steps


def stream(memory, port):
    """[(index, element, address, kind, data, mask)] at one port of one memory, idle cycles left out."""
    width = width_of(memory)
    phases = [(0, 512, 0)] + ([(PHASE1_CYCLES, 256, 1)] if memory <= 3 else [])
    ops = []
    for start, span, phase_port in phases:
        if phase_port != port:
            continue
        index = start
        for element in range(ELEMENTS):
            for address, kind, data, mask in element_steps(element, span, width):
                if address < words_of(memory):
                    ops.append((index, element, address, kind, data, mask))
                index += 1
    return ops


def checksum(memory, port):
    """The checksum that memtest_pkg::stream_checksum gives for the same port (FNV-1a over 32-bit terms)."""
    value = 0x811C9DC5
    mask32 = 0xFFFFFFFF
    for index, element, address, kind, data, mask in stream(memory, port):
        head = index | (address << 15) | (element << 24) | (kind << 29)
        for term in (head, data & mask32, data >> 32, mask & mask32, mask >> 32):
            value = ((value ^ term) * 16777619) & mask32
    return value


class Memory:
    """One memory with its faults. Each fault is a dict of kind, port, address, other, bit and value."""

    def __init__(self, memory, faults, seed):
        self.width = width_of(memory)
        generator = random.Random(seed)
        self.cells = [generator.getrandbits(self.width) for _ in range(words_of(memory))]
        self.faults = faults

    def _of(self, kind):
        return [fault for fault in self.faults if fault["kind"] == kind]

    def _word(self, address):
        for fault in self._of(DECODER):
            if address == fault["other"]:
                return fault["address"]
        return address

    def _stuck(self, address, word):
        for fault in self._of(STUCK):
            if address == fault["address"]:
                word = (word & ~(1 << fault["bit"])) | (fault["value"] << fault["bit"])
        return word

    def write(self, port, address, data, mask):
        for fault in self._of(MASK):
            if fault["port"] == port:
                mask = (mask & ~(1 << fault["bit"])) | (fault["value"] << fault["bit"])
        word = self._word(address)
        old = self.cells[word]
        new = (old & ~mask) | (data & mask)
        for fault in self._of(TRANSITION):
            if word == fault["address"] and not (old >> fault["bit"]) & 1:
                new &= ~(1 << fault["bit"])
        new = self._stuck(word, new)
        self.cells[word] = new
        for fault in self._of(COUPLING):
            bit = fault["bit"]
            if word == fault["address"] and not (old >> bit) & 1 and (new >> bit) & 1:
                victim = fault["other"]
                self.cells[victim] = (self.cells[victim] & ~(1 << bit)) | (fault["value"] << bit)

    def read(self, port, address):
        word = self._word(address)
        value = self._stuck(word, self.cells[word])
        for fault in self._of(READ_PATH):
            if fault["port"] == port:
                value = (value & ~(1 << fault["bit"])) | (fault["value"] << fault["bit"])
        return value


def run(faults, seed=1):
    """MEMTEST_STATUS and MEMTEST_FAIL after one test. faults is a list of dicts that also name the memory."""
    failed = 0
    first = None
    for memory in sorted({fault["memory"] for fault in faults}):
        model = Memory(memory, [fault for fault in faults if fault["memory"] == memory], seed + memory)
        # Port B runs in phase 2, after all of port A, so the ports are taken in turn up to the first failure.
        operations = [(index, port, *rest) for port in range(2 if memory <= 3 else 1)
                      for index, *rest in stream(memory, port)]
        for index, port, element, address, kind, data, mask in operations:
            if kind == WRITE:
                model.write(port, address, data, mask)
                continue
            if model.read(port, address) == data:
                continue
            failed |= 1 << memory
            if first is None or (index, memory) < first[:2]:
                first = (index, memory, port, address, element)
            break
    status = 0x2 | (0x4 if failed == 0 else 0) | (failed << 16)
    fail = 0
    if first is not None:
        _, memory, port, address, element = first
        fail = (1 << 31) | (memory << 16) | (port << 13) | (element << 9) | address
    return status, fail
