DEPTH_RANGE = (48, 144)
CHARACTERS_PER_ENTRY = 4
ENTRIES_PER_BLOCK = 2


def check_depth(depth):
    if not DEPTH_RANGE[0] <= depth <= DEPTH_RANGE[1] or depth % 8:
        raise ValueError(f"INGRESS_DEPTH {depth} is outside 48 to 144 or not a multiple of 8")


def pointer_width(count):
    if count % 2:
        raise ValueError("a symmetric Gray sequence needs an even length")
    width = 1
    while 2 ** (width - 1) < count // 2:
        width += 1
    return width


def gray_offset(count):
    return 2 ** (pointer_width(count) - 1) - count // 2


def gray_encode(value, count):
    if not 0 <= value < count:
        raise ValueError(f"pointer value {value} outside 0 to {count - 1}")
    shifted = value + gray_offset(count)
    return shifted ^ (shifted >> 1)


def gray_decode(code, count):
    shifted = 0
    while code:
        shifted ^= code
        code >>= 1
    value = shifted - gray_offset(count)
    if not 0 <= value < count:
        raise ValueError(f"code outside the symmetric sequence of length {count}")
    return value


def gray_sequence(count):
    return [gray_encode(value, count) for value in range(count)]


class IngressBuffer:
    def __init__(self, depth=128):
        check_depth(depth)
        self.depth = depth
        self.entries = depth // CHARACTERS_PER_ENTRY
        self.write_count = 2 * self.entries
        self.read_count = self.entries
        self.storage = [None] * self.entries
        self.write_pointer = 0
        self.read_pointer = 0
        self.dropped_words = 0

    @property
    def write_code(self):
        return gray_encode(self.write_pointer, self.write_count)

    @property
    def read_code(self):
        return gray_encode(self.read_pointer, self.read_count)

    @property
    def entries_in_use(self):
        return (self.write_pointer - ENTRIES_PER_BLOCK * self.read_pointer) % self.write_count

    @property
    def full(self):
        return self.entries_in_use == self.entries

    @property
    def blocks_present(self):
        return self.entries_in_use // ENTRIES_PER_BLOCK

    def write(self, characters):
        if len(characters) != CHARACTERS_PER_ENTRY:
            raise ValueError("a lane word holds four characters")
        if self.full:
            self.dropped_words += 1
            return False
        self.storage[self.write_pointer % self.entries] = list(characters)
        self.write_pointer = (self.write_pointer + 1) % self.write_count
        return True

    def read_block(self):
        if self.blocks_present == 0:
            return None
        first = (ENTRIES_PER_BLOCK * self.read_pointer) % self.entries
        block = self.storage[first] + self.storage[first + 1]
        self.read_pointer = (self.read_pointer + 1) % self.read_count
        return block
