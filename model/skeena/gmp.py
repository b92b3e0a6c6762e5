from dataclasses import dataclass

ROWS = 4
ROW_BYTES = 3808
WORD_BYTES = 16
ROW_WORDS = ROW_BYTES // WORD_BYTES
FRAME_WORDS = ROWS * ROW_WORDS
FRAME_BYTES = ROWS * ROW_BYTES
FIXED_STUFF_BYTES = 8
ROW_SLOT_BYTES = ROW_BYTES - FIXED_STUFF_BYTES
TRIBUTARY_SLOTS = 80
GROUPS = ROWS * ROW_SLOT_BYTES // TRIBUTARY_SLOTS
SLOT_BYTES = GROUPS * TRIBUTARY_SLOTS
CONTEXTS = 16
MAX_CM = GROUPS
MAX_USED_SLOTS = 68
CLIENT_BUFFER_WORDS = 128
CLIENT_WORD_BYTES = 8
FILL_TARGET = 32
MAX_GAIN = 64
GAIN_SLOTS = 2048
GAIN_SCALE = 256
SAMPLE_CYCLE = 1281
SAMPLE_SPACING = 10

SEND_PHASES = (0, 1, 3, 4, 6)
FRAME_SEND_CYCLES = 1522
FRAME_CYCLES = 1576
WATCHDOG_CYCLES = 1600


def slot_byte_offset(k):
    if not 0 <= k < SLOT_BYTES:
        raise ValueError("slot byte index outside the frame")
    row, column = divmod(k, ROW_SLOT_BYTES)
    return row * ROW_BYTES + column


def frame_offset(group, slot):
    return slot_byte_offset(TRIBUTARY_SLOTS * (group - 1) + slot)


def slot_of_offset(offset):
    row, column = divmod(offset, ROW_BYTES)
    if column >= ROW_SLOT_BYTES:
        return None
    k = row * ROW_SLOT_BYTES + column
    return k % TRIBUTARY_SLOTS, k // TRIBUTARY_SLOTS + 1


def carries_data(group, cm):
    return (group * cm) % GROUPS < cm


def cm_gain(ts):
    return min(MAX_GAIN, GAIN_SLOTS // ts)


def next_cm(nominal, fill_words, ts):
    correction = (fill_words - FILL_TARGET) * cm_gain(ts) // GAIN_SCALE
    return min(MAX_CM, max(0, nominal + correction))


def sample_cycle(context):
    return SAMPLE_CYCLE + SAMPLE_SPACING * context


def word_cycle(index):
    if not 0 <= index < FRAME_WORDS:
        raise ValueError("word index outside the frame")
    cycle_round, phase = divmod(index, len(SEND_PHASES))
    return 8 * cycle_round + SEND_PHASES[phase]


@dataclass(frozen=True)
class Context:
    client: int
    nominal_cm: int
    enabled: bool = True

    @classmethod
    def from_register(cls, value):
        return cls(client=(value >> 16) & 0x1F, nominal_cm=value & 0xFF, enabled=bool(value >> 31))

    def to_register(self):
        return (int(self.enabled) << 31) | (self.client << 16) | self.nominal_cm


def slot_table_from_registers(values):
    if len(values) != TRIBUTARY_SLOTS:
        raise ValueError("a slot table has 80 entries")
    return [value & 0xF if value & 0x10 else None for value in values]


def context_slots(slot_table):
    slots = {}
    for slot, context in enumerate(slot_table):
        if context is not None:
            slots.setdefault(context, []).append(slot)
    return slots


def slot_table_accepted(slot_table, contexts):
    enabled = {index: context for index, context in enumerate(contexts) if context is not None and context.enabled}
    used = context_slots(slot_table)
    clients = [context.client for context in enabled.values()]
    return (
        sum(len(slots) for slots in used.values()) <= MAX_USED_SLOTS
        and all(index in enabled for index in used)
        and all(index in used for index in enabled)
        and all(context.nominal_cm <= MAX_CM for context in enabled.values())
        and len(clients) == len(set(clients))
    )


class ByteSource:
    def __init__(self, data=b""):
        self.data = bytearray(data)
        self.position = 0

    def extend(self, data):
        self.data += data

    @property
    def available(self):
        return len(self.data) - self.position

    def take(self, count):
        if self.available < count:
            return None
        piece = bytes(self.data[self.position:self.position + count])
        self.position += count
        return piece


def words_of(payload):
    return [int.from_bytes(payload[offset:offset + WORD_BYTES], "big") for offset in range(0, FRAME_BYTES, WORD_BYTES)]


def payload_of(words):
    if len(words) != FRAME_WORDS:
        raise ValueError("an OPU4 frame has 952 words")
    return b"".join(word.to_bytes(WORD_BYTES, "big") for word in words)


def group_cycle(group):
    return word_cycle(frame_offset(group, 0) // WORD_BYTES)


def map_frame(slot_table, cms, sources, before_group=None):
    payload = bytearray(FRAME_BYTES)
    underruns = {context: 0 for context in cms}
    slots = context_slots(slot_table)
    for group in range(1, GROUPS + 1):
        if before_group is not None:
            before_group(group_cycle(group))
        for context, context_slot_list in slots.items():
            if not carries_data(group, cms[context]):
                continue
            entity = sources[context].take(len(context_slot_list))
            if entity is None:
                underruns[context] += 1
                continue
            for slot, value in zip(context_slot_list, entity):
                payload[frame_offset(group, slot)] = value
    return words_of(payload), underruns


def demap_frame(words, slot_table, cms):
    payload = payload_of(words)
    recovered = {context: bytearray() for context in cms}
    slots = context_slots(slot_table)
    for group in range(1, GROUPS + 1):
        for context, context_slot_list in slots.items():
            if carries_data(group, cms[context]):
                recovered[context] += bytes(payload[frame_offset(group, slot)] for slot in context_slot_list)
    return {context: bytes(data) for context, data in recovered.items()}


class ClientBuffer:
    def __init__(self):
        self.words = {}
        self.write_pointer = 0
        self.read_pointer = 0
        self.dropping = False
        self.dropped = 0
        self.staging = bytearray()

    @property
    def fill(self):
        return self.write_pointer - self.read_pointer

    def write(self, word, first=False):
        if self.dropping and first:
            # the skip is limited to the words present, since the engine reads on while words are dropped
            for _ in range(min(CLIENT_BUFFER_WORDS // 2, self.fill)):
                del self.words[self.read_pointer]
                self.read_pointer += 1
            self.dropping = False
        if self.dropping or self.fill == CLIENT_BUFFER_WORDS:
            self.dropping = True
            self.dropped += 1
            return False
        self.words[self.write_pointer] = word
        self.write_pointer += 1
        return True

    @property
    def available(self):
        return len(self.staging) + CLIENT_WORD_BYTES * self.fill

    def take(self, count):
        if self.available < count:
            return None
        while len(self.staging) < count:
            self.staging += self.words.pop(self.read_pointer).to_bytes(CLIENT_WORD_BYTES, "big")
            self.read_pointer += 1
        piece = bytes(self.staging[:count])
        del self.staging[:count]
        return piece


class GmpEngine:
    def __init__(self, slot_table, contexts):
        if not slot_table_accepted(slot_table, contexts):
            raise ValueError("the slot table and contexts are not accepted")
        self.slot_table = list(slot_table)
        self.contexts = {index: context for index, context in enumerate(contexts) if context is not None and context.enabled}
        self.ts = {index: len(slots) for index, slots in context_slots(slot_table).items()}
        self.cm = {index: context.nominal_cm for index, context in self.contexts.items()}
        self.underruns = {index: 0 for index in self.contexts}

    def frame(self, buffers, before_group=None):
        sources = {index: buffers[context.client] for index, context in self.contexts.items()}
        following = {}

        def sample(cycle):
            for index, context in self.contexts.items():
                if index not in following and cycle >= sample_cycle(index):
                    following[index] = next_cm(context.nominal_cm, sources[index].fill, self.ts[index])

        def step(cycle):
            if before_group is not None:
                before_group(cycle)
            sample(cycle)

        cms = dict(self.cm)
        words, underruns = map_frame(self.slot_table, cms, sources, step)
        for index, count in underruns.items():
            self.underruns[index] += count
        self.cm = following
        return words, cms
