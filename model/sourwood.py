import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo  # noqa: E402
import fft  # noqa: E402
import symbol  # noqa: E402

POINTS = fft.POINTS
PREFIX = echo.PREFIX
SYMBOL_SLOTS = echo.SYMBOL_SLOTS
TONES = 256
MODES = (0, 1)


def table_word(bits, gain):
    return (bits & 0xF) | ((gain & 0x3FF) << 16)


def coefficient_word(c_0, c_1):
    return symbol.pack_point(c_0) | (symbol.pack_point(c_1) << 32)


class Chip:
    """Both modes of one chip for a channel without echo, with the identity equalizer.

    tables[mode][tone] is the bit table word and coefficients[row][tone] the 64-bit
    canceller word {C_r1, C_r0}, both as the ring writes them.
    """

    def __init__(self, tables, coefficients, ifft_scale, fft_scale):
        self.tables = tables
        self.coefficients = coefficients
        self.ifft_scale = ifft_scale
        self.fft_scale = fft_scale

    def capacity(self):
        return symbol.capacity(symbol.total_bits(self.tables))

    # TRANSMIT

    def send(self, payload):
        """DAC words of both modes in slot order (prefix first) and the byte count taken."""
        points, count, _ = symbol.map_symbol(self.tables, list(payload))
        words = []
        for mode in MODES:
            time = fft.transform(points[mode], self.ifft_scale, inverse=True)
            samples = [echo.saturate(time[fft.bitrev9(echo.time_sample(s))][0], 14)
                       for s in range(SYMBOL_SLOTS)]
            words.append(samples)
        return words, count

    # RECEIVE

    def bins(self, adc_words):
        """Transform output of one mode for one symbol of ADC words in slot order."""
        residual = [echo.saturate(word << 2, 16) for word in adc_words[PREFIX:]]
        points = fft.transform([(value, 0) for value in residual], self.fft_scale)
        return [points[fft.bitrev9(tone)] for tone in range(TONES)]

    def take(self, adc_words):
        """Payload bytes that one symbol of both modes delivers to the host."""
        z = [self.bins(adc_words[mode]) for mode in MODES]
        y = [[(0, 0)] * TONES for _ in MODES]
        for tone in range(1, TONES):
            coef = [[symbol.unpack_point(self.coefficients[row][tone] >> (32 * column)) for column in MODES]
                    for row in MODES]
            bits = [symbol.table_entry(self.tables[mode][tone])[0] for mode in MODES]
            values, _ = symbol.xtalk_tone([z[0][tone], z[1][tone]], coef, bits, False, 0)
            for mode in MODES:
                y[mode][tone] = values[mode]
        return symbol.demap_symbol(self.tables, y)
