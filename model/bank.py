"""Reference model of dcr_bank as seen at its ports"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import filter as datapath  # noqa: E402

CHANNELS = 512
PROFILES = 8
ISSUE_INTERVAL = 2

SEQUENCE_MODULUS = 1 << 16
SLOTS = 4
EARLY_MAX = 4
LATE_MIN = 32768
GAP_LIMIT = 63
LOSS_MAX = 127

OKAY = 0
SLVERR = 2
DECERR = 3

IDENT_ADDRESS = 0x000
CONFIG_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
PROFILE_BASE = 0x100
PROFILE_STRIDE = 0x20
PROFILE_FIELDS = ("q_phase", "q_freq", "meas_noise", "init_var", "nominal")
CHANNEL_BASE = 0x800

# Identification by revision; revision 2 also restarts a channel on flag 1
IDENT_VALUES = {1: 0x4443_5201, 2: 0x4443_5202}
IDENT_VALUE = IDENT_VALUES[1]
RESTART_BIT = 57
SWITCHOVER_BIT = 58
CONFIG_VALUE = CHANNELS | (PROFILES << 16) | (ISSUE_INTERVAL << 20)
STATUS_CORE_READY = 1 << 0
STATUS_CHANNEL_BUSY = 1 << 1

# Channel word fields
ENABLE_BIT = 0
PROFILE_SHIFT = 1
INITIALIZED_BIT = 4
SLOT_VALID_SHIFT = 8
LOSS_SHIFT = 16
SUBTRACT_BIT = 31


def record_word(channel, sequence, timestamp, restart=False, flags=0):
    """64-bit record as the classifier sends it"""
    flags = (flags & 0x7E) | (1 if restart else 0)
    return ((flags << 57) | ((channel & 0x1FF) << 48)
            | ((sequence & 0xFFFF) << 32) | (timestamp & 0xFFFF_FFFF))


def channel_word(enable, profile, subtract=False, count=0):
    """Channel word as the host writes it"""
    return ((1 if enable else 0) << ENABLE_BIT | (profile & 7) << PROFILE_SHIFT
            | (count & LOSS_MAX) << LOSS_SHIFT | (1 if subtract else 0) << SUBTRACT_BIT)


def filter_step(state, profile, issue):
    """One filter update: (new state, frequency word)"""
    phase, freq, cov = state if state is not None else (0, 0, 0)
    gap = 0 if issue.restart or issue.gap_reset else issue.gap
    phase, freq, cov, word = datapath.step(
        phase, freq, cov, issue.timestamp, issue.released, issue.restart, gap, issue.gap_reset,
        profile["q_phase"], profile["q_freq"], profile["meas_noise"], profile["init_var"],
        profile["nominal"])
    return (phase, freq, cov), word


class Issue:
    """One record as it issues to the filter"""

    def __init__(self, channel, sequence, timestamp, released, restart, gap, profile):
        self.channel = channel
        self.sequence = sequence
        self.timestamp = timestamp
        self.released = released
        self.restart = restart
        self.gap = gap
        self.gap_reset = not restart and gap > GAP_LIMIT
        self.profile = profile


class Context:
    """Channel context word and window"""

    def __init__(self):
        self.clear()

    def clear(self):
        self.enable = False
        self.initialized = False
        self.profile = 0
        self.expected = 0
        self.slots = [None] * SLOTS
        self.loss = 0
        self.last_issued = 0

    def stored(self):
        return sum(1 for slot in self.slots if slot is not None)

    def add_loss(self, count):
        self.loss = min(LOSS_MAX, self.loss + count)

    def word(self):
        slot_valid = sum(1 << index for index, slot in enumerate(self.slots) if slot is not None)
        return ((1 if self.enable else 0) << ENABLE_BIT | self.profile << PROFILE_SHIFT
                | (1 if self.initialized else 0) << INITIALIZED_BIT
                | slot_valid << SLOT_VALID_SHIFT | self.loss << LOSS_SHIFT)


class Bank:
    """Bank state at record and register level, with no timing

    Records of one channel and the commands that touch it must be applied
    in the order in which they enter the block's context pipeline. Each
    call returns the frequency words it produces as (channel, word) pairs.
    """

    def __init__(self, revision=1):
        if revision not in IDENT_VALUES:
            raise ValueError(f"no revision {revision}")
        self.revision = revision
        self.profiles = [[0] * len(PROFILE_FIELDS) for _ in range(PROFILES)]
        self.contexts = [Context() for _ in range(CHANNELS)]
        self.states = [None] * CHANNELS
        self.core_ready = True
        self.issued = []

    # Resets

    def core_reset(self):
        for context in self.contexts:
            context.clear()
        self.core_ready = False

    def sweep_done(self):
        self.core_ready = True

    def axi_reset(self):
        self.profiles = [[0] * len(PROFILE_FIELDS) for _ in range(PROFILES)]

    # Records

    def take_record(self, data):
        channel = (data >> 48) & 0x1FF
        sequence = (data >> 32) & 0xFFFF
        timestamp = data & 0xFFFF_FFFF
        restart = bool((data >> RESTART_BIT) & 1)
        if self.revision >= 2:
            restart = restart or bool((data >> SWITCHOVER_BIT) & 1)
        context = self.contexts[channel]
        words = []
        if not context.enable:
            return words

        if restart or not context.initialized:
            context.add_loss(context.stored())
            context.slots = [None] * SLOTS
            context.initialized = True
            context.expected = (sequence + 1) % SEQUENCE_MODULUS
            words += self._issue(context, channel, sequence, timestamp, False, True)
            return words

        distance = (sequence - context.expected) % SEQUENCE_MODULUS
        if distance == 0:
            words += self._issue(context, channel, sequence, timestamp, False, False)
            context.expected = (sequence + 1) % SEQUENCE_MODULUS
            while context.slots[context.expected % SLOTS] is not None:
                slot = context.expected % SLOTS
                words += self._issue(context, channel, context.expected, context.slots[slot], True, False)
                context.slots[slot] = None
                context.expected = (context.expected + 1) % SEQUENCE_MODULUS
        elif distance <= EARLY_MAX:
            slot = sequence % SLOTS
            if context.slots[slot] is None:
                context.slots[slot] = timestamp & 0xFFFF
        elif distance < LATE_MIN:
            # Overflow: the stored records in order, then the record itself
            context.add_loss(distance - context.stored())
            for step in range(1, EARLY_MAX + 1):
                stored_sequence = (context.expected + step) % SEQUENCE_MODULUS
                slot = stored_sequence % SLOTS
                if context.slots[slot] is not None:
                    words += self._issue(context, channel, stored_sequence, context.slots[slot], True, False)
                    context.slots[slot] = None
            words += self._issue(context, channel, sequence, timestamp, False, False)
            context.expected = (sequence + 1) % SEQUENCE_MODULUS
        return words

    def _issue(self, context, channel, sequence, timestamp, released, restart):
        gap = (sequence - context.last_issued) % SEQUENCE_MODULUS
        context.last_issued = sequence
        issue = Issue(channel, sequence, timestamp, released, restart, gap, context.profile)
        self.issued.append(issue)
        profile = dict(zip(PROFILE_FIELDS, self.profiles[context.profile]))
        self.states[channel], word = filter_step(self.states[channel], profile, issue)
        return [(channel, word)]

    # Channel words

    def _channel_write(self, channel, data):
        context = self.contexts[channel]
        enable = bool((data >> ENABLE_BIT) & 1)
        if context.enable and not enable:
            context.add_loss(context.stored())
            context.slots = [None] * SLOTS
            context.initialized = False
            context.expected = 0
        elif enable and not context.enable:
            context.expected = 0
        context.enable = enable
        context.profile = (data >> PROFILE_SHIFT) & 7
        if (data >> SUBTRACT_BIT) & 1:
            context.loss = max(0, context.loss - ((data >> LOSS_SHIFT) & LOSS_MAX))

    # Register port

    def read(self, address):
        """(data, response) of a read"""
        address &= 0xFFC
        if address == IDENT_ADDRESS:
            return IDENT_VALUES[self.revision], OKAY
        if address == CONFIG_ADDRESS:
            return CONFIG_VALUE, OKAY
        if address == STATUS_ADDRESS:
            return STATUS_CORE_READY if self.core_ready else 0, OKAY
        if PROFILE_BASE <= address < PROFILE_BASE + PROFILES * PROFILE_STRIDE:
            profile, offset = divmod(address - PROFILE_BASE, PROFILE_STRIDE)
            if offset >= 4 * len(PROFILE_FIELDS):
                return 0, DECERR
            return self.profiles[profile][offset // 4], OKAY
        if address >= CHANNEL_BASE:
            if not self.core_ready:
                return 0, SLVERR
            return self.contexts[(address - CHANNEL_BASE) // 4].word(), OKAY
        return 0, DECERR

    def write(self, address, data, strobe=0xF):
        """Response of a write"""
        address &= 0xFFC
        if address <= STATUS_ADDRESS:
            return SLVERR
        if PROFILE_BASE <= address < PROFILE_BASE + PROFILES * PROFILE_STRIDE:
            profile, offset = divmod(address - PROFILE_BASE, PROFILE_STRIDE)
            if offset >= 4 * len(PROFILE_FIELDS):
                return DECERR
            field = offset // 4
            mask = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)
            if PROFILE_FIELDS[field] != "nominal":
                mask &= 0xFF_FFFF
            old = self.profiles[profile][field]
            self.profiles[profile][field] = (old & ~mask) | (data & mask)
            return OKAY
        if address >= CHANNEL_BASE:
            if not self.core_ready or strobe != 0xF:
                return SLVERR
            self._channel_write((address - CHANNEL_BASE) // 4, data)
            return OKAY
        return DECERR
