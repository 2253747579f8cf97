SYMBOL_SLOTS = 544
PREFIX = 32
TAP_WORDS = 256
TEQ_TAPS = 16


# FIXED-POINT ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    """Round half up, then shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(index, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def time_sample(slot_index):
    """Time sample sent in the slot with this transmit index (the prefix comes first)."""
    return 480 + slot_index if slot_index < PREFIX else slot_index - PREFIX


def receive_point(tx_index, rx_offset):
    """Receive point written for a slot, or None inside the prefix."""
    rx_index = (tx_index - rx_offset) % SYMBOL_SLOTS
    return None if rx_index < PREFIX else rx_index - PREFIX


# TRANSMIT SIDE

def dac_word(half_words, slot_index):
    position = bit_reverse(time_sample(slot_index))
    word = half_words[position >> 1]
    return saturate(signed(word >> (32 * (position & 1)), 16), 14)


class TransmitMode:
    """Drain side of one transmit buffer: index, half, written flags and mid-scale rule."""

    def __init__(self, buffer_words, tx_index, drain_half, written):
        self.buffer_words = buffer_words        # 512 words of 64 bits, half h at 256h
        self.tx_index = tx_index                # index launched in the current slot
        self.drain_half = drain_half
        self.written = list(written)

    def launch(self, run):
        """Advance one slot and return the DAC word launched in it."""
        self.tx_index = (self.tx_index + 1) % SYMBOL_SLOTS
        if self.tx_index == 0:
            self.written[self.drain_half] = False
            self.drain_half ^= 1
        if not (run and self.written[self.drain_half]):
            return 0
        base = 256 * self.drain_half
        return dac_word(self.buffer_words[base:base + 256], self.tx_index)


# PATHS

def path_delay(lane):
    """Slots by which x_j(n) lags the receive slot: the lane from tx1 to rx0 uses slot n-1 of mode 1."""
    return 1 if lane == 1 else 0


def path_sample(dac, lane, slot, tap):
    """x_j(slot - tap) for the lane's path, 0 before the first launch."""
    index = slot - tap - path_delay(lane)
    return dac[lane % 2][index] if index >= 0 else 0


# RECEIVE SIDE

class EchoModel:
    """Lanes, update lane and residual unit for both receive modes."""

    def __init__(self, echo_taps, taps, lms_mu):
        assert 16 <= echo_taps <= 28
        self.echo_taps = echo_taps
        self.taps = [[signed(word, 32) for word in lane] for lane in taps]
        self.lms_mu = lms_mu
        self.errors = [[0] * TEQ_TAPS for _ in range(2)]     # e[n-1], e[n-2], ... per mode
        self.last_error = [0, 0]

    def teq_tap(self, mode, tap):
        lane = 2 * mode + tap // 8
        return signed(self.taps[lane][tap % 8], 16)

    def echo_tap(self, lane, tap):
        return signed(self.taps[lane][8 + tap] >> 16, 16)

    def equalize(self, mode):
        """TEQ output for the newest residual, computed in the next slot."""
        total = sum(self.teq_tap(mode, tap) * self.errors[mode][tap] for tap in range(TEQ_TAPS))
        return saturate(round_shift(total, 14), 16)

    def slot(self, mode, slot, adc, dac, update):
        """One slot of a receive mode: returns (y of the previous slot, e of this slot)."""
        equalized = self.equalize(mode)

        echo = 0
        for lane in (2 * mode, 2 * mode + 1):
            for tap in range(self.echo_taps):
                echo += self.echo_tap(lane, tap) * path_sample(dac, lane, slot, tap)
        residual = saturate((adc << 2) - round_shift(echo, 13), 16)

        # Delayed LMS: the taps read in this slot move by the previous residual.
        if update:
            for lane in (2 * mode, 2 * mode + 1):
                for tap in range(self.echo_taps):
                    product = self.last_error[mode] * path_sample(dac, lane, slot - 1, tap)
                    word = self.taps[lane][8 + tap] + round_shift(product, self.lms_mu)
                    self.taps[lane][8 + tap] = saturate(word, 32)

        self.errors[mode] = [residual] + self.errors[mode][:-1]
        self.last_error[mode] = residual
        return equalized, residual


class ReceiveBuffer:
    """Fill side of one receive buffer: writes of y and the half swap after point 511."""

    def __init__(self, fill_half):
        self.fill_half = fill_half

    def write(self, point, value):
        """Return (address, lane, value) of the masked write, or None for a prefix sample."""
        if point is None:
            return None
        access = ((self.fill_half << 8) | (point >> 1), point & 1, value)
        if point == 511:
            self.fill_half ^= 1
        return access
