"""Palletjack-DIR reference model"""

import copy

SLICES = 4
SETS = 256
DEFAULT_WAYS = 8
HOSTS = 16

# Opcodes
ACQ_SHARED = 0
ACQ_OWNED = 1
RELEASE = 2

# Completion status codes
GRANT_SHARED = 0
GRANT_OWNED = 1
RELEASED = 2
NOT_HELD = 3
FORMAT_ERROR = 4
ECC_ERROR = 5

STATUS_NAMES = {
    GRANT_SHARED: "GRANT_SHARED",
    GRANT_OWNED: "GRANT_OWNED",
    RELEASED: "RELEASED",
    NOT_HELD: "NOT_HELD",
    FORMAT_ERROR: "FORMAT_ERROR",
    ECC_ERROR: "ECC_ERROR",
}

# Way states
INVALID = 0
SHARED = 1
OWNED = 2

# Snoop kinds
SNOOP_INVALIDATE = 0
SNOOP_DOWNGRADE = 1

# Slice response snoop field
RSP_SNOOP_NONE = 0
RSP_SNOOP_INVALIDATE = 1
RSP_SNOOP_DOWNGRADE = 2
RSP_SNOOP_RECALL = 3

# Register nodes
NODE_TOP = 0

# Top registers
TOP_ID = 0x00
TOP_CONTROL = 0x04
TOP_FORMAT_ERRORS = 0x08
TOP_SNOOP_ERRORS = 0x0C
TOP_STATUS = 0x10
TOP_ID_VALUE = 0x50440100

# Slice registers
SLICE_ID = 0x00
SLICE_LFSR = 0x04
SLICE_ECC_CORRECTED = 0x08
SLICE_ECC_UNCORRECTED = 0x0C
SLICE_ECC_LOG = 0x10
SLICE_ECC_INJECT = 0x14
SLICE_ID_VALUE = 0x50440200

LFSR_RESET = 0xACE1
SNOOP_CREDITS = 8
COUNTER_MAX = 0xFFFF

# ECC outcomes
ECC_CLEAN = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2


def popcount(value):
    return bin(value).count("1")


def saturate(counter):
    return min(counter + 1, COUNTER_MAX)


# Way word
#
# Bits 19:0 hold the tag, 21:20 the state and 25:22 the owner. Bits 30:26 hold the
# Hamming check bits 0 to 4 and bit 31 the overall parity. The 26 data bits, from bit 0
# upwards, take the positions 1 to 31 of a Hamming(31,26) codeword that are not powers
# of two (3, 5, 6, 7, 9 and so on), and check bit i sits at position 2**i. Check bit i is
# the XOR of the data bits whose position has bit i set. The overall parity makes the XOR
# of all 32 bits zero, so the all-zero word is a valid codeword (an invalid way).
#
# The RTL may order these bits differently. Cases therefore use ECC_INJECT bit numbers
# only in ways whose outcome holds for any order: one bit is always corrected and two
# distinct bits are always detected.

DATA_BITS = 26
DATA_MASK = (1 << DATA_BITS) - 1
CHECK_SHIFT = 26
PARITY_BIT = 31
DATA_POSITIONS = [position for position in range(1, 32) if position & (position - 1)]
assert len(DATA_POSITIONS) == DATA_BITS


def pack_way(tag, state, owner):
    return tag & 0xFFFFF | (state & 3) << 20 | (owner & 15) << 22


def unpack_way(data):
    return data & 0xFFFFF, data >> 20 & 3, data >> 22 & 15


def data_syndrome(data):
    syndrome = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            syndrome ^= position
    return syndrome


def ecc_encode(data):
    data &= DATA_MASK
    word = data | data_syndrome(data) << CHECK_SHIFT
    return word | (popcount(word) & 1) << PARITY_BIT


def ecc_decode(word):
    """Return (data, outcome) for a stored 32-bit way word."""
    word &= 0xFFFFFFFF
    syndrome = data_syndrome(word & DATA_MASK) ^ (word >> CHECK_SHIFT & 0x1F)
    parity = popcount(word) & 1
    if syndrome == 0 and parity == 0:
        return word & DATA_MASK, ECC_CLEAN
    if parity == 0:
        return word & DATA_MASK, ECC_UNCORRECTABLE

    # Locate the single flipped bit
    if syndrome == 0:
        word ^= 1 << PARITY_BIT
    elif syndrome & (syndrome - 1) == 0:
        word ^= 1 << (CHECK_SHIFT + syndrome.bit_length() - 1)
    else:
        word ^= 1 << DATA_POSITIONS.index(syndrome)
    return word & DATA_MASK, ECC_CORRECTED


# Victim LFSR
#
# Shift right and feed bit 0 XOR bits 2, 3 and 5 into bit 15. These are the taps 16, 14,
# 13 and 11 counted from the output end, the usual 16-bit maximal-length register.

def lfsr_step(value):
    feedback = (value ^ value >> 2 ^ value >> 3 ^ value >> 5) & 1
    return value >> 1 | feedback << 15


# Words at the ports

def page_number(slice_index, set_index, tag, half=0):
    return (half & 1) << 30 | (tag & 0xFFFFF) << 10 | (set_index & 0xFF) << 2 | slice_index & 3


def split_page(page):
    return page & 3, page >> 2 & 0xFF, page >> 10 & 0xFFFFF, page >> 30 & 1


def request_word(page, host, opcode, tag, reserved=0):
    word = tag & 0xFFFF | (host & 15) << 16 | (opcode & 3) << 20 | (page & 0x7FFFFFFF) << 32
    return word | reserved


REQUEST_RESERVED = (0x3FF << 22) | (((1 << 33) - 1) << 63)


def completion_word(tag, host, opcode, status, page):
    return tag & 0xFFFF | (host & 15) << 16 | (opcode & 3) << 20 | (status & 7) << 24 | (page & 0x7FFFFFFF) << 32


def snoop_word(host, kind, page, entry=0):
    return host & 15 | (kind & 3) << 4 | (entry & 31) << 6 | (page & 0x7FFFFFFF) << 16


def lookup_word(set_index, tag, host, opcode, entry):
    return set_index & 0xFF | (tag & 0xFFFFF) << 8 | (host & 15) << 28 | (opcode & 3) << 32 | (entry & 31) << 34


class LookupResult:
    """What one slice lookup returns to the top."""

    def __init__(self, status, new_state=INVALID, snoop=RSP_SNOOP_NONE, sharers=0, snoop_tag=0):
        self.status = status
        self.new_state = new_state
        self.snoop = snoop
        self.sharers = sharers
        self.snoop_tag = snoop_tag

    def response_word(self, entry):
        return (entry & 31 | (self.status & 7) << 5 | (self.new_state & 3) << 8 | (self.snoop & 3) << 10
                | (self.sharers & 0xFFFF) << 12 | (self.snoop_tag & 0xFFFFF) << 28)

    def snoops(self):
        """Return the (kind, host, tag) of every snoop, in host order."""
        kind = SNOOP_DOWNGRADE if self.snoop == RSP_SNOOP_DOWNGRADE else SNOOP_INVALIDATE
        if self.snoop == RSP_SNOOP_NONE:
            return []
        return [(kind, host, self.snoop_tag) for host in range(HOSTS) if self.sharers >> host & 1]


class Slice:
    """One directory slice: the arrays, the victim LFSR and the slice register node."""

    def __init__(self, index, ways=DEFAULT_WAYS, skip_requester=False):
        assert 1 <= ways <= 8
        self.index = index
        self.ways = ways
        self.skip_requester = skip_requester
        self.words = [[0] * ways for _ in range(SETS)]
        self.sharer_masks = [[0] * ways for _ in range(SETS)]
        self.lfsr = LFSR_RESET
        self.lfsr_loaded = False
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.ecc_log = 0
        self.ecc_inject = 0

        # Count tied victims chosen with an LFSR that has stepped since its last write, which
        # a case must avoid because the stepping order is not visible at the ports
        self.unpinned_ties = 0

    # Register node

    def read_register(self, address):
        values = {
            SLICE_ID: SLICE_ID_VALUE,
            SLICE_LFSR: self.lfsr,
            SLICE_ECC_CORRECTED: self.ecc_corrected,
            SLICE_ECC_UNCORRECTED: self.ecc_uncorrected,
            SLICE_ECC_LOG: self.ecc_log,
            SLICE_ECC_INJECT: self.ecc_inject,
        }
        if address not in values:
            return False, 0
        return True, values[address]

    def write_register(self, address, data):
        if address == SLICE_LFSR:
            self.lfsr = data & 0xFFFF or 1
            self.lfsr_loaded = True
        elif address == SLICE_ECC_CORRECTED:
            self.ecc_corrected = 0
        elif address == SLICE_ECC_UNCORRECTED:
            self.ecc_uncorrected = 0
        elif address == SLICE_ECC_LOG:
            self.ecc_log = 0
        elif address == SLICE_ECC_INJECT:
            self.ecc_inject = data & 0x7FFF
        elif address != SLICE_ID:
            return False
        return True

    # Directory contents

    def way(self, set_index, way):
        """Return (tag, state, owner, sharers) of a way as stored, after correction."""
        data, _ = ecc_decode(self.words[set_index][way])
        tag, state, owner = unpack_way(data)
        return tag, state, owner, self.sharer_masks[set_index][way]

    def find(self, set_index, tag):
        for way in range(self.ways):
            stored_tag, state, _, _ = self.way(set_index, way)
            if state != INVALID and stored_tag == tag:
                return way
        return None

    def choose_victim(self, contents, lfsr, host):
        """Return (way, tied) for a miss by host in a set of decoded ways."""
        free = [way for way in range(self.ways) if contents[way][1] == INVALID]
        if free:
            return free[0], False

        # Under the changed rule, pass over the ways that list the host unless all of them do
        candidates = list(range(self.ways))
        if self.skip_requester:
            unlisted = [way for way in candidates if not contents[way][3] >> host & 1]
            candidates = unlisted or candidates

        fewest = min(popcount(contents[way][3]) for way in candidates)
        tied = [way for way in candidates if popcount(contents[way][3]) == fewest]
        start = lfsr & 7
        later = [way for way in tied if way >= start]
        return (later or tied)[0], len(tied) > 1

    # Lookup

    def lookup(self, set_index, tag, host, opcode):
        lfsr = self.lfsr
        loaded = self.lfsr_loaded
        self.lfsr = lfsr_step(lfsr)
        self.lfsr_loaded = False

        # Decode every way of the set
        contents = []
        corrected_ways = []
        failed_ways = []
        for way in range(self.ways):
            data, outcome = ecc_decode(self.words[set_index][way])
            contents.append(list(unpack_way(data)) + [self.sharer_masks[set_index][way]])
            if outcome == ECC_CORRECTED:
                corrected_ways.append(way)
            elif outcome == ECC_UNCORRECTABLE:
                failed_ways.append(way)

        # Fail the lookup on an uncorrectable way
        if failed_ways:
            self.ecc_uncorrected = saturate(self.ecc_uncorrected)
            self.ecc_log = set_index | failed_ways[0] << 8 | 1 << 15 | 1 << 16
            return LookupResult(ECC_ERROR, snoop_tag=tag)
        if corrected_ways:
            self.ecc_corrected = saturate(self.ecc_corrected)
            self.ecc_log = set_index | corrected_ways[0] << 8 | 1 << 16

        hit = None
        for way in range(self.ways):
            if contents[way][1] != INVALID and contents[way][0] == tag:
                hit = way
                break
        bit = 1 << host

        if hit is not None:
            result = self.apply_hit(contents[hit], host, opcode, tag)
        elif opcode == RELEASE:
            result = LookupResult(NOT_HELD, snoop_tag=tag)
        else:
            victim, tied = self.choose_victim(contents, lfsr, host)
            result = LookupResult(GRANT_SHARED if opcode == ACQ_SHARED else GRANT_OWNED, snoop_tag=tag)
            if tied and not loaded:
                self.unpinned_ties += 1
            old_tag, old_state, _, old_sharers = contents[victim]
            if old_state != INVALID:
                result.snoop = RSP_SNOOP_RECALL
                result.sharers = old_sharers
                result.snoop_tag = old_tag
            state = SHARED if opcode == ACQ_SHARED else OWNED
            result.new_state = state
            contents[victim] = [tag, state, host if state == OWNED else 0, bit]

        # Write the whole set back, so any lookup that passes the ECC check takes an armed injection
        self.write_set(set_index, contents)
        return result

    def respond(self, word):
        """Carry out a lookup word from the top; return the response word."""
        result = self.lookup(word & 0xFF, word >> 8 & 0xFFFFF, word >> 28 & 15, word >> 32 & 3)
        return result.response_word(word >> 34 & 31)

    def apply_hit(self, way, host, opcode, tag):
        _, state, owner, sharers = way
        bit = 1 << host
        if opcode == ACQ_SHARED:
            result = LookupResult(GRANT_SHARED, SHARED, snoop_tag=tag)
            if state == OWNED and owner != host:
                result.snoop = RSP_SNOOP_DOWNGRADE
                result.sharers = 1 << owner
            way[1:] = [SHARED, 0, sharers | bit]
            return result

        if opcode == ACQ_OWNED:
            result = LookupResult(GRANT_OWNED, OWNED, snoop_tag=tag)
            others = sharers & ~bit
            if others:
                result.snoop = RSP_SNOOP_INVALIDATE
                result.sharers = others
            way[1:] = [OWNED, host, bit]
            return result

        if not sharers & bit:
            return LookupResult(NOT_HELD, state, snoop_tag=tag)
        sharers &= ~bit
        if sharers:
            way[1:] = [SHARED, 0, sharers]
            return LookupResult(RELEASED, SHARED, snoop_tag=tag)
        way[:] = [0, INVALID, 0, 0]
        return LookupResult(RELEASED, INVALID, snoop_tag=tag)

    def write_set(self, set_index, contents):
        for way in range(self.ways):
            tag, state, owner, sharers = contents[way]
            self.words[set_index][way] = ecc_encode(pack_way(tag, state, owner))
            self.sharer_masks[set_index][way] = sharers

        # Plant an armed error in the word just written
        if self.ecc_inject & 1:
            way = self.ecc_inject >> 12 & 7
            if way < self.ways:
                self.words[set_index][way] ^= 1 << (self.ecc_inject >> 2 & 31)
                if self.ecc_inject & 2:
                    self.words[set_index][way] ^= 1 << (self.ecc_inject >> 7 & 31)
            self.ecc_inject &= ~1

    def snapshot(self):
        return (tuple(map(tuple, self.words)), tuple(map(tuple, self.sharer_masks)), self.lfsr,
                self.ecc_corrected, self.ecc_uncorrected, self.ecc_log, self.ecc_inject)


class Directory:
    """The whole subsystem as seen at its ports, one transaction at a time."""

    def __init__(self, ways=DEFAULT_WAYS, skip_requester=False):
        self.ways = ways
        self.skip_requester = skip_requester
        self.slices = [Slice(index, ways, skip_requester) for index in range(SLICES)]
        self.control = 0
        self.format_errors = 0
        self.snoop_errors = 0

    def format_ok(self, word):
        page = word >> 32 & 0x7FFFFFFF
        return not (word >> 20 & 3 == 3 or word & REQUEST_RESERVED or page >> 30 != self.control & 1)

    def request(self, word):
        """Carry out one request word; return (status, completion word, snoop words)."""
        tag = word & 0xFFFF
        host = word >> 16 & 15
        opcode = word >> 20 & 3
        page = word >> 32 & 0x7FFFFFFF

        # Check the format
        if not self.format_ok(word):
            self.format_errors = saturate(self.format_errors)
            return FORMAT_ERROR, completion_word(tag, host, opcode, FORMAT_ERROR, page), []

        # Look up in the slice and give each snoop the full page number, half bit included
        slice_index, set_index, page_tag, half = split_page(page)
        result = self.slices[slice_index].lookup(set_index, page_tag, host, opcode)
        snoops = [snoop_word(target, kind, page_number(slice_index, set_index, snoop_tag, half))
                  for kind, target, snoop_tag in result.snoops()]
        return result.status, completion_word(tag, host, opcode, result.status, page), snoops

    # Register nodes

    def node(self, node):
        # Node 1 serves slice 0 (page bits 1:0 equal to 0) and so on in chain order
        return self.slices[node - 1]

    def status_register(self):
        # An untimed model is always idle: no entries, no replay, every credit back
        return SNOOP_CREDITS << 16

    def read_register(self, node, address):
        """Return (ack, data) for a read frame."""
        if node == NODE_TOP:
            values = {
                TOP_ID: TOP_ID_VALUE,
                TOP_CONTROL: self.control,
                TOP_FORMAT_ERRORS: self.format_errors,
                TOP_SNOOP_ERRORS: self.snoop_errors,
                TOP_STATUS: self.status_register(),
            }
            if address not in values:
                return False, 0
            return True, values[address]
        if 1 <= node <= SLICES:
            return self.node(node).read_register(address)
        return False, 0

    def write_register(self, node, address, data):
        """Carry out a write frame; return its ack."""
        if node == NODE_TOP:
            if address == TOP_CONTROL:
                self.control = data & 1
            elif address == TOP_FORMAT_ERRORS:
                self.format_errors = 0
            elif address == TOP_SNOOP_ERRORS:
                self.snoop_errors = 0
            elif address not in (TOP_ID, TOP_STATUS):
                return False
            return True
        if 1 <= node <= SLICES:
            return self.node(node).write_register(address, data)
        return False

    def snapshot(self):
        return (tuple(part.snapshot() for part in self.slices), self.control, self.format_errors,
                self.snoop_errors)

    def pages(self):
        """Return the valid ways of every set without their positions, and the registers."""
        contents = []
        for part in self.slices:
            for set_index in range(SETS):
                ways = [part.way(set_index, way) for way in range(part.ways)]
                contents.append(sorted(way for way in ways if way[1] != INVALID))
        registers = [(part.lfsr, part.ecc_corrected, part.ecc_uncorrected, part.ecc_log, part.ecc_inject)
                     for part in self.slices]
        return contents, registers, self.control, self.format_errors, self.snoop_errors

    def copy(self):
        return copy.deepcopy(self)
