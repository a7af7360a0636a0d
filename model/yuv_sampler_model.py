# ==============================================================================
# yuv_sampler_model.py
# Bit-exact reference model of the YUV sampler
# ==============================================================================

from dataclasses import dataclass
from fractions import Fraction

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

OKAY = 0
SLVERR = 2

LUMA = 0
CHROMA = 1

BANKS = 10
BANK_DEPTH = 128
WORDS_IN_ROW = 10
CONTAINERS_IN_WORD = 4
FILL_WORDS = 4
WORD_MASK = (1 << 64) - 1

COLUMNS = {LUMA: 40, CHROMA: 20}
CONTAINERS_IN_COLUMN = {LUMA: 1, CHROMA: 2}
FULL_WEIGHT = 256
RESULT_MAX = 1023
PRODUCT_SHIFT = 32

CONTROL = 0x00
LUMA_LAYOUT = 0x04
CHROMA_LAYOUT = 0x08
LAYOUT_REGISTER = {LUMA: LUMA_LAYOUT, CHROMA: CHROMA_LAYOUT}

SAMPLER_EN = 1 << 0
FILL_EN = 1 << 1
LUMA_EN = 1 << 2
CHROMA_EN = 1 << 3
PLANE_EN = {LUMA: LUMA_EN, CHROMA: CHROMA_EN}

REGISTER_RESET = {CONTROL: 0x0000_0000, LUMA_LAYOUT: 0x0000_0600, CHROMA_LAYOUT: 0x0000_0640}
REGISTER_FIELDS = {CONTROL: 0x0000_000F, LUMA_LAYOUT: 0x000F_077F, CHROMA_LAYOUT: 0x000F_077F}

PROBE_FIELD_BITS = {
    "tag":            16,
    "luma_x":         6,
    "luma_y":         7,
    "luma_width":     4,
    "luma_height":    3,
    "luma_frac":      32,
    "luma_recip":     16,
    "chroma_x":       5,
    "chroma_y":       7,
    "chroma_width":   3,
    "chroma_height":  2,
    "chroma_frac":    32,
    "chroma_recip":   16,
}


class PortDisabled(RuntimeError):
    pass


class UndefinedRead(RuntimeError):
    pass


# ------------------------------------------------------------------------------
# Probe fields and layouts
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Probe:
    tag: int = 0
    luma_x: int = 0
    luma_y: int = 0
    luma_width: int = 0
    luma_height: int = 0
    luma_frac: int = 0
    luma_recip: int = 0
    chroma_x: int = 0
    chroma_y: int = 0
    chroma_width: int = 0
    chroma_height: int = 0
    chroma_frac: int = 0
    chroma_recip: int = 0

    def __post_init__(self):
        for name, bits in PROBE_FIELD_BITS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << bits:
                raise ValueError(f"probe field {name} = {value} does not fit in {bits} bits")

    def plane(self, plane):
        """Return (x, y, columns, rows, frac, recip) with sizes, not codes."""
        prefix = "luma_" if plane == LUMA else "chroma_"
        field = lambda name: getattr(self, prefix + name)
        return (field("x"), field("y"), field("width") + 1, field("height") + 1,
                field("frac"), field("recip"))


@dataclass(frozen=True)
class Layout:
    base: int
    rows_log2: int
    skew: int

    @classmethod
    def decode(cls, value):
        return cls(value & 0x7F, (value >> 8) & 0x7, (value >> 16) & 0xF)

    def encode(self):
        return self.base | self.rows_log2 << 8 | self.skew << 16

    @property
    def rows(self):
        return 1 << self.rows_log2

    def is_legal(self):
        return self.rows_log2 != 0 and self.base + self.rows <= BANK_DEPTH and self.skew < BANKS

    def locate(self, row, word):
        """Return (bank, address) of word `word` of tile row `row`."""
        folded = row % self.rows
        return (word % WORDS_IN_ROW + 5 * folded + self.skew) % BANKS, self.base + folded


# ------------------------------------------------------------------------------
# Filter arithmetic
# ------------------------------------------------------------------------------

def split_frac(frac):
    """Return (left, right, top, bottom) from a packed fraction field."""
    return frac & 0xFF, (frac >> 8) & 0xFF, (frac >> 16) & 0xFF, (frac >> 24) & 0xFF


def edge_weights(size, first, last):
    if size == 1:
        return [first]
    return [first] + [FULL_WEIGHT] * (size - 2) + [last]


def plane_sum(texels, frac):
    left, right, top, bottom = split_frac(frac)
    horizontal = edge_weights(len(texels[0]), left, right)
    vertical = edge_weights(len(texels), top, bottom)
    total = 0
    for weight, row in zip(vertical, texels):
        total += weight * sum(h * t for h, t in zip(horizontal, row))
    return total


def normalize(total, recip):
    product = total * recip
    quotient = product >> PRODUCT_SHIFT
    remainder = product & ((1 << PRODUCT_SHIFT) - 1)
    half = 1 << (PRODUCT_SHIFT - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return min(quotient, RESULT_MAX)


def filter_plane(texels, frac, recip):
    return normalize(plane_sum(texels, frac), recip)


def direct_result(texels, frac, recip):
    """Filter a grid of 10-bit texels (rows of columns) in exact rationals.

    Kept apart from filter_plane on purpose, so the two paths check each other.
    """
    left, right, top, bottom = split_frac(frac)
    height = len(texels)
    width = len(texels[0])
    value = Fraction(0)
    for j, row in enumerate(texels):
        if j == 0:
            vertical = Fraction(top, 256)
        elif j == height - 1:
            vertical = Fraction(bottom, 256)
        else:
            vertical = Fraction(1)
        for i, texel in enumerate(row):
            if i == 0:
                horizontal = Fraction(left, 256)
            elif i == width - 1:
                horizontal = Fraction(right, 256)
            else:
                horizontal = Fraction(1)
            value += vertical * horizontal * texel
    value *= Fraction(recip, 1 << 16)
    return min(round(value), RESULT_MAX)


# ------------------------------------------------------------------------------
# Sampler
# ------------------------------------------------------------------------------

class YuvSampler:
    def __init__(self):
        self.banks = [[None] * BANK_DEPTH for _ in range(BANKS)]
        self.reset_registers()

    def reset_registers(self):
        self.registers = dict(REGISTER_RESET)

    # Register port

    def write(self, offset, data, strobes=0xF):
        if not (0 <= offset <= 0xFF and 0 <= data <= 0xFFFF_FFFF and 0 <= strobes <= 0xF):
            raise ValueError("register write field out of range")
        if offset not in self.registers:
            return SLVERR
        byte_mask = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
        value = (self.registers[offset] & ~byte_mask | data & byte_mask) & REGISTER_FIELDS[offset]
        if offset != CONTROL and not Layout.decode(value).is_legal():
            return SLVERR
        self.registers[offset] = value
        return OKAY

    def read(self, offset):
        if offset not in self.registers:
            return 0, SLVERR
        return self.registers[offset], OKAY

    @property
    def control(self):
        return self.registers[CONTROL]

    def layout(self, plane):
        return Layout.decode(self.registers[LAYOUT_REGISTER[plane]])

    # Fill port

    def fill(self, plane, row, word, data):
        if not self.control & FILL_EN:
            raise PortDisabled("fill presented while FILL_EN is clear")
        if plane not in (LUMA, CHROMA) or not 0 <= row < BANK_DEPTH or not 0 <= word < 16:
            raise ValueError("fill field out of range")
        if len(data) != FILL_WORDS or any(not 0 <= value <= WORD_MASK for value in data):
            raise ValueError("fill data must be four 64-bit words")
        layout = self.layout(plane)
        for k, value in enumerate(data):
            bank, address = layout.locate(row, word % WORDS_IN_ROW + k)
            self.banks[bank][address] = value

    # Probe port

    def footprint(self, probe, plane):
        """Return rows of (bank, address, container) cells under the current layout.

        For chroma the container is the Cb one and Cr sits in the next.
        """
        layout = self.layout(plane)
        x, y, width, height, _, _ = probe.plane(plane)
        columns = COLUMNS[plane]
        span = CONTAINERS_IN_COLUMN[plane]
        in_word = CONTAINERS_IN_WORD // span
        grid = []
        for j in range(height):
            cells = []
            for i in range(width):
                column = (x % columns + i) % columns
                bank, address = layout.locate(y + j, column // in_word)
                cells.append((bank, address, span * (column % in_word)))
            grid.append(cells)
        return grid

    def footprint_words(self, probe):
        """Return the set of (bank, address) words that a probe's result depends on."""
        words = set()
        for plane in (LUMA, CHROMA):
            for cells in self.footprint(probe, plane):
                words.update((bank, address) for bank, address, _ in cells)
        return words

    def texel(self, bank, address, container):
        word = self.banks[bank][address]
        if word is None:
            raise UndefinedRead(f"bank {bank} address {address} was never filled")
        return (word >> (16 * container + 6)) & 0x3FF

    def plane_texels(self, probe, plane, offset=0):
        return [[self.texel(bank, address, container + offset) for bank, address, container in cells]
                for cells in self.footprint(probe, plane)]

    def probe(self, probe):
        if not self.control & SAMPLER_EN:
            raise PortDisabled("probe presented while SAMPLER_EN is clear")
        y = cb = cr = 0
        if self.control & LUMA_EN:
            y = filter_plane(self.plane_texels(probe, LUMA), probe.luma_frac, probe.luma_recip)
        if self.control & CHROMA_EN:
            cb = filter_plane(self.plane_texels(probe, CHROMA), probe.chroma_frac, probe.chroma_recip)
            cr = filter_plane(self.plane_texels(probe, CHROMA, 1), probe.chroma_frac, probe.chroma_recip)
        return y, cb, cr
