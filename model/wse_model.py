# Exuma-WSE reference model

TILE_POINTS = 24
BLOCK_POINTS = 4
BLOCKS = 36
BLOCK_VALUES = 16
BEAT_BITS = 256
BEAT_BYTES = 32
SLOT_BYTES = 2048
SLOT_BEATS = 64
TABLE_BITS = 180
WIDTH_MAX = 16
CREDIT_MAX = 512
STENCIL_RADIUS = 4
RECORD_POINTS = TILE_POINTS * TILE_POINTS

RD_ERR = 1 << 2
FMT_ERR = 1 << 3
WR_ERR = 1 << 4

RESET_COEFFICIENTS = (-139947, 26214, -3277, 416, -29)

# Revisions
# Revision B emits every block whose exponent is below its floor with a need of 0.
EXPONENT_FLOOR = {"a": 0, "b": 128}
revision = "a"


def use_revision(name):
    global revision
    if name not in EXPONENT_FLOOR:
        raise ValueError("unknown revision %r" % name)
    revision = name


def block_order():
    order = [(0, column) for column in range(6)]
    order += [(row, column) for row in range(1, 5) for column in range(1, 5)]
    order += [(row, 5) for row in range(1, 5)]
    order += [(5, column) for column in range(5, -1, -1)]
    order += [(row, 0) for row in range(4, 0, -1)]
    return order


BLOCK_ORDER = block_order()


# Rounding and saturation

def rne(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def truncate(value, shift):
    return value >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_bits(value):
    if value < 0:
        value = ~value
    return value.bit_length() + 1


# Alignment

def align(exponent, mantissa, scale):
    shift = scale - exponent
    if shift >= 16:
        return 0
    if shift > 0:
        return rne(mantissa, shift)
    return saturate(mantissa << -shift, 16)


def align_block(block, scale):
    if block is None:
        return [0] * BLOCK_VALUES
    exponent, mantissas = block
    return [align(exponent, mantissa, scale) for mantissa in mantissas]


# Encoder

def encode_block(values, scale):
    if not any(values):
        return 0, 0, [0] * BLOCK_VALUES
    width = max(signed_bits(value) for value in values)
    exponent = max(0, min(255, scale + width - 16))
    shift = exponent - scale
    if shift <= 0:
        mantissas = [saturate(value << -shift, 16) for value in values]
    else:
        mantissas = [saturate(rne(value, shift), 16) for value in values]
    if exponent < EXPONENT_FLOOR[revision]:
        return exponent, 0, mantissas
    return exponent, needed_width(mantissas), mantissas


def needed_width(mantissas):
    combined = 0
    for mantissa in mantissas:
        combined |= mantissa & 0xFFFF
    if combined == 0:
        return 0
    trailing = (combined & -combined).bit_length() - 1
    return 16 - trailing


# Rate controller

class RateController:
    def __init__(self, budget):
        self.budget = budget
        self.credit = 0
        self.blocks = 0
        self.bits = 0

    def width(self, need):
        available = self.credit + self.budget
        cap = min(available // 16, WIDTH_MAX)
        width = min(need, cap)
        self.credit = min(available - 16 * width, CREDIT_MAX)
        self.blocks += 1
        self.bits += width
        return width

    def average(self):
        return self.bits / self.blocks if self.blocks else 0.0


# Packer rounding

def round_mantissa(mantissa, width, rounding=rne):
    if width == WIDTH_MAX:
        return mantissa
    if width == 0:
        return 0
    shift = 16 - width
    kept = min(rounding(mantissa, shift), (1 << (width - 1)) - 1)
    return kept << shift


# Record format

def block_bits(width):
    return 8 + 16 * width


def block_offsets(widths):
    offsets = [0]
    for width in widths:
        offsets.append(offsets[-1] + block_bits(width))
    return offsets


def record_beats(widths):
    stream_bits = block_offsets(widths)[-1]
    return 1 + (stream_bits + BEAT_BITS - 1) // BEAT_BITS


def pack_table(widths):
    table = 0
    for index, width in enumerate(widths):
        table |= width << (5 * index)
    return table


def unpack_table(table):
    return [(table >> (5 * index)) & 31 for index in range(BLOCKS)]


def pack_block(exponent, width, mantissas):
    bits = exponent & 0xFF
    for plane in range(width):
        word = 0
        for index, mantissa in enumerate(mantissas):
            word |= ((mantissa >> (15 - plane)) & 1) << index
        bits |= word << (8 + 16 * plane)
    return bits


def unpack_block(bits, width):
    exponent = bits & 0xFF
    mantissas = [0] * BLOCK_VALUES
    for plane in range(width):
        word = (bits >> (8 + 16 * plane)) & 0xFFFF
        for index in range(BLOCK_VALUES):
            if (word >> index) & 1:
                mantissas[index] |= 1 << (15 - plane)
    return exponent, [to_signed(mantissa, 16) for mantissa in mantissas]


def pack_record(blocks):
    """Return the record's beats for 36 blocks of (exponent, width, mantissas)."""
    widths = [width for _, width, _ in blocks]
    stream = 0
    offset = 0
    for exponent, width, mantissas in blocks:
        stream |= pack_block(exponent, width, mantissas) << offset
        offset += block_bits(width)
    beats = [pack_table(widths)]
    mask = (1 << BEAT_BITS) - 1
    for beat in range(record_beats(widths) - 1):
        beats.append((stream >> (BEAT_BITS * beat)) & mask)
    return beats


def unpack_record(beats):
    """Return 36 blocks of (exponent, mantissas) from a well-formed record."""
    widths = unpack_table(beats[0])
    offsets = block_offsets(widths)
    stream = 0
    for beat, value in enumerate(beats[1:]):
        stream |= value << (BEAT_BITS * beat)
    blocks = []
    for index, width in enumerate(widths):
        bits = (stream >> offsets[index]) & ((1 << block_bits(width)) - 1)
        blocks.append(unpack_block(bits, width))
    return blocks


def block_beats(offsets, widths, index):
    first = 1 + offsets[index] // BEAT_BITS
    last = 1 + (offsets[index] + block_bits(widths[index]) - 1) // BEAT_BITS
    return range(first, last + 1)


# Memory image

class Image:
    def __init__(self, base, length, fill=None):
        if base % SLOT_BYTES:
            raise ValueError("image base must be 2 KiB aligned")
        self.base = base
        self.beats = [fill(base + BEAT_BYTES * index) if fill else 0 for index in range(length)]

    def index(self, address):
        index, remainder = divmod(address - self.base, BEAT_BYTES)
        if remainder or not 0 <= index < len(self.beats):
            raise ValueError("beat address 0x%08x outside the image" % address)
        return index

    def read(self, address):
        return self.beats[self.index(address)]

    def write(self, address, value):
        self.beats[self.index(address)] = value

    def copy(self):
        other = Image(self.base, 0)
        other.beats = list(self.beats)
        return other


def record_address(base, settings, tile_x, tile_y, plane):
    index = (plane * settings.tiles_y + tile_y) * settings.tiles_x + tile_x
    return base + index * SLOT_BYTES


# Settings

class Settings:
    def __init__(self, cur_base, prev_base, vel_base, out_base, tiles_x, tiles_y, nz,
                 scale, vel_scale, budget, coefficients=RESET_COEFFICIENTS):
        self.cur_base = cur_base
        self.prev_base = prev_base
        self.vel_base = vel_base
        self.out_base = out_base
        self.tiles_x = tiles_x
        self.tiles_y = tiles_y
        self.nz = nz
        self.scale = scale
        self.vel_scale = vel_scale
        self.budget = budget
        self.coefficients = tuple(coefficients)

    def geometry(self):
        return self.tiles_x | self.tiles_y << 8 | self.nz << 16

    def scales(self):
        return self.scale | self.vel_scale << 8

    def groups(self):
        """Yield (gx, gy) with gx fastest."""
        for group_y in range((self.tiles_y + 1) // 2):
            for group_x in range((self.tiles_x + 1) // 2):
                yield group_x, group_y

    def group_count(self):
        return ((self.tiles_x + 1) // 2) * ((self.tiles_y + 1) // 2)

    def partition_tile(self, group_x, group_y, partition):
        """Return the partition's tile, or None when it lies outside the grid."""
        tile_x = 2 * group_x + (partition & 1)
        tile_y = 2 * group_y + (partition >> 1)
        if tile_x < self.tiles_x and tile_y < self.tiles_y:
            return tile_x, tile_y
        return None

    def points(self):
        return self.tiles_x * self.tiles_y * self.nz * RECORD_POINTS


# Record reads with errors

class Status:
    def __init__(self):
        self.bits = 0
        self.average_width = 0.0
        self.average_need = 0.0
        self.records_written = 0
        self.beats_written = 0


def fetch_record(image, address, read_errors, status):
    """Return 36 blocks as the unpacker delivers them, None for a zero block.

    Every tile inside the grid is computed, so each record that the job uses
    is read in full (table and beats 1 to the record's length) and side runs
    read no beat that the record's own read misses. A listed beat fails on
    every read of it.
    """
    # A table that failed is not checked for codes above 16, and the record's
    # data beats count as unread, since their length is unknown.
    if address in read_errors:
        status.bits |= RD_ERR
        return [None] * BLOCKS
    table = image.read(address)
    widths = unpack_table(table)
    if max(widths) > WIDTH_MAX:
        status.bits |= FMT_ERR
        return [None] * BLOCKS

    # read data beats, note the errored ones
    length = record_beats(widths)
    beats = [table]
    failed = set()
    for beat in range(1, length):
        beat_address = address + beat * BEAT_BYTES
        beats.append(image.read(beat_address))
        if beat_address in read_errors:
            failed.add(beat)
    if failed:
        status.bits |= RD_ERR

    # zero every block with a bit in a failed beat
    blocks = unpack_record(beats)
    offsets = block_offsets(widths)
    for index in range(BLOCKS):
        if failed.intersection(block_beats(offsets, widths, index)):
            blocks[index] = None
    return blocks


def block_point(index, value):
    """Return (x, y) of a block value inside its tile, y counted from the south."""
    row, column = BLOCK_ORDER[index]
    x = column * BLOCK_POINTS + value % BLOCK_POINTS
    y = TILE_POINTS - 1 - (row * BLOCK_POINTS + value // BLOCK_POINTS)
    return x, y


BLOCK_POINT = [[block_point(index, value) for value in range(BLOCK_VALUES)]
               for index in range(BLOCKS)]


# Stencil

def stencil_point(field, x, y, z, coefficients, previous, velocity):
    """Return g for one point; field is padded by the stencil radius on every side."""
    row = field[z][y]
    centre = row[x]
    acc = coefficients[0] * centre
    for distance in range(1, STENCIL_RADIUS + 1):
        total = row[x - distance] + row[x + distance]
        total += field[z][y - distance][x] + field[z][y + distance][x]
        total += field[z - distance][y][x] + field[z + distance][y][x]
        acc += coefficients[distance] * total
    laplacian = saturate(rne(acc, 14), 24)
    scaled = rne(velocity * laplacian, 15)
    return saturate(2 * centre - previous + scaled, 18)


# Job

def read_current_field(image, settings, read_errors, status):
    """Return the aligned current field, zero-padded by the stencil radius."""
    pad = STENCIL_RADIUS
    width = settings.tiles_x * TILE_POINTS + 2 * pad
    height = settings.tiles_y * TILE_POINTS + 2 * pad
    field = [[[0] * width for _ in range(height)] for _ in range(settings.nz + 2 * pad)]
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                address = record_address(settings.cur_base, settings, tile_x, tile_y, plane)
                blocks = fetch_record(image, address, read_errors, status)
                for index, block in enumerate(blocks):
                    values = align_block(block, settings.scale)
                    for value, (x, y) in zip(values, BLOCK_POINT[index]):
                        gx = tile_x * TILE_POINTS + x + pad
                        gy = tile_y * TILE_POINTS + y + pad
                        field[plane + pad][gy][gx] = value
    return field


def compute_tile(field, settings, tile_x, tile_y, plane, previous_blocks, velocity_blocks):
    """Return the encoder's 36 (exponent, need, mantissas) for one record."""
    pad = STENCIL_RADIUS
    encoded = []
    for index in range(BLOCKS):
        previous = align_block(previous_blocks[index], settings.scale)
        velocity = align_block(velocity_blocks[index], settings.vel_scale)
        values = []
        for value, (x, y) in enumerate(BLOCK_POINT[index]):
            gx = tile_x * TILE_POINTS + x + pad
            gy = tile_y * TILE_POINTS + y + pad
            values.append(stencil_point(field, gx, gy, plane + pad, settings.coefficients,
                                        previous[value], velocity[value]))
        encoded.append(encode_block(values, settings.scale))
    return encoded


def run_job(image, settings, read_errors=(), write_errors=(), rounding=rne):
    """Run one job on the image in place and return its Status.

    The rounding argument replaces the packer's rounding and exists only for
    the model's own comparison with truncation.
    """
    status = Status()
    read_errors = set(read_errors)
    write_errors = set(write_errors)
    if not (settings.tiles_x and settings.tiles_y and settings.nz):
        return status

    # Every input is read before any output is written, so the output field
    # must not overlap an input field. The engine's order of reads and writes
    # differs, and an overlapping job has no defined result.
    field = read_current_field(image, settings, read_errors, status)
    encoded = {}
    for plane in range(settings.nz):
        for tile_y in range(settings.tiles_y):
            for tile_x in range(settings.tiles_x):
                previous = fetch_record(
                    image, record_address(settings.prev_base, settings, tile_x, tile_y, plane),
                    read_errors, status)
                velocity = fetch_record(
                    image, record_address(settings.vel_base, settings, tile_x, tile_y, plane),
                    read_errors, status)
                encoded[tile_x, tile_y, plane] = compute_tile(
                    field, settings, tile_x, tile_y, plane, previous, velocity)

    # rate control in the fixed block order
    rate = RateController(settings.budget)
    need_total = 0
    records = {}
    for group_x, group_y in settings.groups():
        for plane in range(settings.nz):
            tiles = [settings.partition_tile(group_x, group_y, partition)
                     for partition in range(4)]
            tiles = [tile for tile in tiles if tile is not None]
            for tile in tiles:
                records[tile + (plane,)] = []
            for index in range(BLOCKS):
                for tile in tiles:
                    exponent, need, mantissas = encoded[tile + (plane,)][index]
                    width = rate.width(need)
                    need_total += need
                    rounded = [round_mantissa(mantissa, width, rounding) for mantissa in mantissas]
                    records[tile + (plane,)].append((exponent, width, rounded))
    status.average_width = rate.average()
    status.average_need = need_total / rate.blocks

    # Write each record's 1 + ceil(O_36 / 256) beats. The rest of the slot
    # keeps its old contents. A block capped to width 0 keeps the encoder's
    # exponent.
    table_addresses = set()
    for (tile_x, tile_y, plane), blocks in records.items():
        address = record_address(settings.out_base, settings, tile_x, tile_y, plane)
        beats = pack_record(blocks)
        for beat, value in enumerate(beats):
            image.write(address + beat * BEAT_BYTES, value)
        table_addresses.add(address)
        status.records_written += 1
        status.beats_written += len(beats)

    # Only a table beat is surely the first beat of a burst, because the table
    # is written alone after the record's data.
    for address in write_errors:
        if address not in table_addresses:
            raise ValueError("write error at 0x%08x is not a record's table beat" % address)
        status.bits |= WR_ERR
    return status
