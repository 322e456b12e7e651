SAMPLE_BITS = 6
SUBCARRIERS = 8
SYMBOL_BITS = 48
RX_DIGITS = 97
TAP_BITS = 7
ACC_BITS = 20
ACC_SHIFT = 13


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat7(value):
    return -64 if value < -64 else 63 if value > 63 else value


def pack_sample(sample):
    i, q = sample
    return ((q & 0x3F) << 6) | (i & 0x3F)


def unpack_sample(word):
    return signed(word, 6), signed(word >> 6, 6)


def pack_symbol(x_on, x_off, y_on, y_off):
    word = pack_sample(x_on)
    word |= pack_sample(x_off) << 12
    word |= pack_sample(y_on) << 24
    word |= pack_sample(y_off) << 36
    return word


def unpack_symbol(word):
    x_on = unpack_sample(word)
    x_off = unpack_sample(word >> 12)
    y_on = unpack_sample(word >> 24)
    y_off = unpack_sample(word >> 36)
    return x_on, x_off, y_on, y_off


def rx_word(valid, frame, symbols):
    word = 0
    if valid:
        for i, symbol in enumerate(symbols):
            word |= (symbol & ((1 << SYMBOL_BITS) - 1)) << (SYMBOL_BITS * i)
        word |= 1 << 384
        word |= (1 if frame else 0) << 385
    return word


def rx_line(word):
    return "%097x" % word


def parse_rx_line(line):
    word = int(line, 16)
    valid = (word >> 384) & 1
    frame = (word >> 385) & 1
    data = word & ((1 << 384) - 1)
    symbols = [(data >> (SYMBOL_BITS * i)) & ((1 << SYMBOL_BITS) - 1) for i in range(SUBCARRIERS)]
    return valid, frame, symbols


def history_entry(window_x, window_y):
    word = 0
    for k in range(4):
        word |= pack_sample(window_x[k]) << (12 * k)
        word |= pack_sample(window_y[k]) << (48 + 12 * k)
    return word


def pack_tap(tap):
    real, imag = tap
    return ((imag & 0x7F) << 7) | (real & 0x7F)


def tap_beat(taps, k):
    word = pack_tap(taps[0][0][k])
    word |= pack_tap(taps[0][1][k]) << 14
    word |= pack_tap(taps[1][0][k]) << 28
    word |= pack_tap(taps[1][1][k]) << 42
    return word
