#!/usr/bin/env python3

TONES = range(1, 256)
MODES = (0, 1)
MAP_DEADLINE = 5000
COUNT_BITS = 16


# ARITHMETIC

def bitrev(value, width):
    result = 0
    for position in range(width):
        result |= ((value >> position) & 1) << (width - 1 - position)
    return result


def sat(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BIT TABLE

def table_entry(word):
    bits = word & 0xF
    if bits > 10:
        bits = 0
    gain = (word >> 16) & 0x3FF
    return bits, gain


def axis_bits(bits):
    return (bits + 1) // 2, bits // 2


def level(value, n):
    if n == 0:
        return 0
    return 2 * value - ((1 << n) - 1)


def decide(y, n):
    if n == 0:
        return 0
    value = (y + 64 * (1 << n)) >> 7
    return max(0, min((1 << n) - 1, value))


def total_bits(tables):
    return sum(table_entry(tables[mode][tone])[0] for mode in MODES for tone in TONES)


def capacity(total):
    return max(0, (total - COUNT_BITS) // 8)


# BUFFER WORDS

def pack_point(point):
    i, q = point
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_point(lane):
    return signed(lane & 0xFFFF), signed(lane >> 16)


def points_to_words(points):
    return [pack_point(points[2 * word]) | (pack_point(points[2 * word + 1]) << 32)
            for word in range(256)]


def bin_word(tone):
    # Transform output bin k sits at bitrev9(k), so tones 1..255 all land in lane 0.
    return bitrev(tone, 9) >> 1


# MAPPER

def map_symbol(tables, fifo_bytes):
    """Return (points per mode, N, underrun) for the bytes the FIFO offers before MAP_DEADLINE."""
    total = total_bits(tables)
    room = capacity(total)
    taken = list(fifo_bytes[:room])
    underrun = len(fifo_bytes) < room
    count = len(taken)

    stream = [(count >> position) & 1 for position in range(COUNT_BITS)]
    for byte in taken:
        stream += [(byte >> position) & 1 for position in range(8)]
    stream += [0] * max(0, total - len(stream))

    points = [[(0, 0)] * 512 for _ in MODES]
    cursor = 0
    for mode in MODES:
        for tone in TONES:
            bits, gain = table_entry(tables[mode][tone])
            if bits == 0:
                continue
            n_i, n_q = axis_bits(bits)
            value_i = sum(stream[cursor + position] << position for position in range(n_i))
            cursor += n_i
            value_q = sum(stream[cursor + position] << position for position in range(n_q))
            cursor += n_q
            x_i = level(value_i, n_i) * gain
            x_q = level(value_q, n_q) * gain
            points[mode][tone] = (x_i, x_q)
            points[mode][512 - tone] = (x_i, -x_q)
    return points, count, underrun


# DEMAPPER

def demap_symbol(tables, y_points):
    """Return the payload bytes pushed to the host for received points y_points[mode][tone]."""
    stream = []
    for mode in MODES:
        for tone in TONES:
            bits, _ = table_entry(tables[mode][tone])
            if bits == 0:
                continue
            n_i, n_q = axis_bits(bits)
            y_i, y_q = y_points[mode][tone]
            value_i = decide(y_i, n_i)
            value_q = decide(y_q, n_q)
            stream += [(value_i >> position) & 1 for position in range(n_i)]
            stream += [(value_q >> position) & 1 for position in range(n_q)]

    count = sum(bit << position for position, bit in enumerate(stream[:COUNT_BITS]))
    count = min(count, capacity(len(stream)))
    payload = []
    for index in range(count):
        start = COUNT_BITS + 8 * index
        payload.append(sum(bit << position for position, bit in enumerate(stream[start:start + 8])))
    return payload


# CROSSTALK CANCELLER AND FEQ

def complex_multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj_multiply(a, b):
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def decision_point(y, bits):
    n_i, n_q = axis_bits(bits)
    return (64 * level(decide(y[0], n_i), n_i),
            64 * level(decide(y[1], n_q), n_q))


def xtalk_tone(z, coef, bits, xt_en, mu):
    """One tone: z[j] bins, coef[r][j] = C_rj, bits[r]. Returns (y[r], new coef)."""
    y = []
    for row in MODES:
        first = complex_multiply(coef[row][0], z[0])
        second = complex_multiply(coef[row][1], z[1])
        y.append((sat(round_shift(first[0] + second[0], 13)),
                  sat(round_shift(first[1] + second[1], 13))))

    updated = [list(coef[row]) for row in MODES]
    for row in MODES:
        if not xt_en or bits[row] == 0:
            continue
        target = decision_point(y[row], bits[row])
        error = (sat(y[row][0] - target[0]), sat(y[row][1] - target[1]))
        for column in MODES:
            product = conj_multiply(error, z[column])
            old = coef[row][column]
            updated[row][column] = (sat(old[0] - round_shift(product[0], mu)),
                                    sat(old[1] - round_shift(product[1], mu)))
    return y, updated


def xtalk_symbol(rx_words, coef_words, tables, xt_en, mu):
    """Run one job on the rx work halves (256 words each) and coefficient memories (256 words each)."""
    rx_out = [list(words) for words in rx_words]
    coef_out = [list(words) for words in coef_words]
    for tone in TONES:
        word = bin_word(tone)
        z = [unpack_point(rx_words[mode][word] & 0xFFFFFFFF) for mode in MODES]
        coef = [[unpack_point(coef_words[row][tone] >> (32 * column)) for column in MODES]
                for row in MODES]
        bits = [table_entry(tables[mode][tone])[0] for mode in MODES]
        y, updated = xtalk_tone(z, coef, bits, xt_en, mu)
        for mode in MODES:
            rx_out[mode][word] = (rx_words[mode][word] & ~0xFFFFFFFF) | pack_point(y[mode])
            coef_out[mode][tone] = pack_point(updated[mode][0]) | (pack_point(updated[mode][1]) << 32)
    return rx_out, coef_out
