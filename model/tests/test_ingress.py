import pytest

from skeena.ingress import IngressBuffer, gray_decode, gray_encode, gray_sequence, pointer_width


def bits_changed(first, second):
    return bin(first ^ second).count("1")


@pytest.mark.parametrize("depth", [48, 128, 144])
@pytest.mark.parametrize("pointer", ["write", "read"])
def test_every_step_changes_one_bit(depth, pointer):
    entries = depth // 4
    count = 2 * entries if pointer == "write" else entries
    codes = gray_sequence(count)

    assert len(set(codes)) == count
    assert all(code < 2 ** pointer_width(count) for code in codes)
    for value in range(count):
        assert bits_changed(codes[value], codes[(value + 1) % count]) == 1
        assert gray_decode(codes[value], count) == value


def test_wrap_changes_the_top_bit_alone():
    for count in (24, 12, 64, 32, 72, 36):
        width = pointer_width(count)
        assert gray_encode(count - 1, count) ^ gray_encode(0, count) == 1 << (width - 1)


def test_pointer_widths():
    assert [pointer_width(count) for count in (24, 12, 64, 32, 72, 36)] == [5, 4, 6, 5, 7, 6]


def test_plain_reflected_code_fails_at_depth_48():
    count = 24
    assert bits_changed(23 ^ (23 >> 1), 0) == 3
    assert bits_changed(gray_encode(23, count), gray_encode(0, count)) == 1


def test_codes_outside_the_sequence_are_refused():
    with pytest.raises(ValueError):
        gray_decode(0, 24)
    with pytest.raises(ValueError):
        gray_encode(24, 24)


@pytest.mark.parametrize("depth", [40, 52, 152])
def test_depth_outside_range_is_refused(depth):
    with pytest.raises(ValueError):
        IngressBuffer(depth)


@pytest.mark.parametrize("depth", [48, 128, 144])
def test_buffer_fills_drops_and_drains_across_wraps(depth):
    buffer = IngressBuffer(depth)
    entries = depth // 4
    written = []
    read = []
    counter = 0
    for _ in range(5):
        while not buffer.full:
            word = [counter, counter + 1, counter + 2, counter + 3]
            counter += 4
            assert buffer.write(word)
            written.extend(word)
        assert buffer.entries_in_use == entries
        assert not buffer.write([0, 0, 0, 0])
        while buffer.blocks_present:
            read.extend(buffer.read_block())
        assert buffer.read_block() is None

    assert read == written
    assert buffer.dropped_words == 5
    assert buffer.write_pointer == (5 * entries) % (2 * entries)


def test_single_entry_is_not_a_block():
    buffer = IngressBuffer(48)
    buffer.write([1, 2, 3, 4])
    assert buffer.blocks_present == 0
    assert buffer.read_block() is None
    buffer.write([5, 6, 7, 8])
    assert buffer.read_block() == [1, 2, 3, 4, 5, 6, 7, 8]
