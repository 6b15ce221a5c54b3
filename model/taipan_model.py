from dataclasses import dataclass

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000

ONE = 1 << 24                           # coordinate 1.0 in units of 2^-24
ADDRESS_MASK = (1 << 40) - 1
VOLUMES = 16
BRICK_SIDE = 8
BRICK_STEP = 7
BRICK_BEATS = 64
BEAT_BYTES = 16
BRICK_BYTES = BRICK_BEATS * BEAT_BYTES
PRESENT = 1 << 31
RESERVED_ENTRY_BIT = 1 << 30
FP16_QUIET_NAN = 0x7E00

# REGISTER MAP
DESCRIPTOR_STRIDE = 0x20
SIZE_X = 0x00
SIZE_Y = 0x04
SIZE_Z = 0x08
VOLUME_ENABLE = 0x0C
BASE_LO = 0x10
BASE_HI = 0x14
STRIDE_Y = 0x18
STRIDE_Z = 0x1C
CONTROL = 0x200
CONTROL_ENABLE = 1


@dataclass(frozen=True)
class Descriptor:
    size: tuple = (0, 0, 0)
    enable: bool = False
    base: int = 0
    stride_y: int = 0
    stride_z: int = 0

    @property
    def usable(self):
        return self.enable and 0 not in self.size


# COORDINATE CLAMP AND SCALE

def clamp_coordinate(bits):
    """FP32 bits to the fraction c in units of 2^-24 (0 to 2^24), or None for a NaN."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 255 and mantissa != 0:
        return None
    if sign or exponent == 0:
        return 0
    if exponent >= 127:
        return ONE
    shift = 126 - exponent
    if shift >= 24:
        return 0
    return ((1 << 23) | mantissa) >> shift


def scale_coordinate(fraction, size):
    """Fraction to the 11.8 position on an axis of the given size."""
    return (fraction * (size - 1)) >> 16


def split_position(position):
    return position >> 8, position & 0xFF


def divide_by_seven(voxel):
    """Brick coordinate and local offset of a voxel index below 2,048."""
    if not 0 <= voxel < 2048:
        raise ValueError(f"voxel index {voxel} out of range")

    # Reciprocal multiply, exact for every index below 5,461.
    brick = (voxel * 2341) >> 14
    return brick, voxel - BRICK_STEP * brick


def fraction_to_fp32(fraction):
    """FP32 bits of fraction / 2^24, exact for 0 to 2^24."""
    if not 0 <= fraction <= ONE:
        raise ValueError(f"fraction {fraction} out of range")
    if fraction == 0:
        return 0
    if fraction == ONE:
        return 0x3F800000
    width = fraction.bit_length()
    mantissa = (fraction << (24 - width)) & 0x7FFFFF
    return ((width + 102) << 23) | mantissa


def brick_counts(size):
    return tuple((extent - 1) // BRICK_STEP + 1 for extent in size)


# ADDRESS UNIT

@dataclass(frozen=True)
class AddressRecord:
    nan: bool
    volume: int
    tag: int
    brick: tuple = (0, 0, 0)
    offset: tuple = (0, 0, 0)
    weight: tuple = (0, 0, 0)


def unpack_request(request):
    coordinates = tuple((request >> (32 * axis)) & 0xFFFFFFFF for axis in range(3))
    volume = (request >> 96) & 0xF
    tag = (request >> 100) & 0xFFFF
    return coordinates, volume, tag


def pack_request(coordinates, volume, tag, reserved=0):
    request = 0
    for axis, bits in enumerate(coordinates):
        request |= (bits & 0xFFFFFFFF) << (32 * axis)
    return request | ((volume & 0xF) << 96) | ((tag & 0xFFFF) << 100) | ((reserved & 0xFFF) << 116)


def address_unit(request, descriptors):
    """The request record as it leaves cycle 4."""
    coordinates, volume, tag = unpack_request(request)
    descriptor = descriptors[volume]
    fractions = [clamp_coordinate(bits) for bits in coordinates]
    if None in fractions or not descriptor.usable:
        return AddressRecord(True, volume, tag)

    brick = []
    offset = []
    weight = []
    for fraction, extent in zip(fractions, descriptor.size):
        voxel, fixed_weight = split_position(scale_coordinate(fraction, extent))
        brick_index, local = divide_by_seven(voxel)
        brick.append(brick_index)
        offset.append(local)
        weight.append(fixed_weight)
    return AddressRecord(False, volume, tag, tuple(brick), tuple(offset), tuple(weight))


def directory_address(descriptor, brick):
    brick_x, brick_y, brick_z = brick
    address = descriptor.base + brick_z * descriptor.stride_z + brick_y * descriptor.stride_y + 4 * brick_x
    return address & ADDRESS_MASK


def entry_brick_address(entry):
    return (entry & 0x3FFFFFFF) << 10


# POOL LAYOUT

def pool_location(x, y, z):
    """Bank, word and lane of local voxel (x, y, z) of a brick."""
    bank = (x & 1) + 2 * (y & 1) + 4 * (z & 1)
    half_x = x >> 1
    half_y = y >> 1
    half_z = z >> 1
    return bank, 2 * half_z + (half_y >> 1), 4 * (half_y & 1) + half_x


def beat_of(bank, word):
    return 8 * word + bank


def pool_write_address(slot, beat):
    """Bank and bank address that a brick's beat is written to."""
    return beat % 8, 8 * slot + beat // 8


# VOXEL CONVERSION

def fp16_to_fixed(bits):
    """FP16 bits to (X, special), X a signed integer in units of 2^-16."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 31:
        return 0, True
    if exponent == 0:
        magnitude = mantissa >> 8
    elif exponent <= 8:
        magnitude = (1024 + mantissa) >> (9 - exponent)
    else:
        magnitude = (1024 + mantissa) << (exponent - 9)
    return (-magnitude if sign else magnitude), False


# FILTER

def lerp(a, b, weight):
    """floor((256 a + f (b - a)) / 256), the shift rounding toward minus infinity."""
    return (256 * a + weight * (b - a)) >> 8


def filter_corners(corners, weights):
    """Seven lerps over corners indexed dx + 2 dy + 4 dz, or None for a quiet NaN result."""
    weight_x, weight_y, weight_z = weights
    values = []
    for index, (value, special) in enumerate(corners):
        zero_weight = ((index & 1) and weight_x == 0) or ((index & 2) and weight_y == 0) or ((index & 4) and weight_z == 0)
        if special and not zero_weight:
            return None
        values.append(0 if special else value)

    level_x = [lerp(values[2 * pair], values[2 * pair + 1], weight_x) for pair in range(4)]
    level_y = [lerp(level_x[2 * pair], level_x[2 * pair + 1], weight_y) for pair in range(2)]
    return lerp(level_y[0], level_y[1], weight_z)


# RESULT CONVERSION

def fixed_to_fp32(value):
    """Signed value in units of 2^-16 to FP32 bits, round to nearest even."""
    if value == 0:
        return POSITIVE_ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    width = magnitude.bit_length()

    if width <= 24:
        significand = magnitude << (24 - width)
    else:
        shift = width - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1

        # Carry out of the significand moves the point by one.
        if significand == 1 << 24:
            significand >>= 1
            width += 1

    exponent = width - 1 - 16 + 127
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# DEVICE MEMORY

def read_beat(memory, index):
    return memory.get(index, 0)


def read_word32(memory, address):
    if address & 3:
        raise ValueError(f"unaligned word address {address:#x}")
    return (read_beat(memory, address >> 4) >> (8 * (address & 15))) & 0xFFFFFFFF


def write_word32(memory, address, value):
    if address & 3:
        raise ValueError(f"unaligned word address {address:#x}")
    index = address >> 4
    shift = 8 * (address & 15)
    memory[index] = (read_beat(memory, index) & ~(0xFFFFFFFF << shift)) | ((value & 0xFFFFFFFF) << shift)


def read_voxel(memory, brick_address, x, y, z):
    bank, word, lane = pool_location(x, y, z)
    beat = read_beat(memory, (brick_address >> 4) + beat_of(bank, word))
    return (beat >> (16 * lane)) & 0xFFFF


# SAMPLE

def trace_sample(request, descriptors, memory):
    """Every intermediate value of one request, and its result."""
    record = address_unit(request, descriptors)
    trace = {"record": record}
    if record.nan:
        trace["result"] = QUIET_NAN
        return trace

    descriptor = descriptors[record.volume]
    entry_address = directory_address(descriptor, record.brick)
    entry = read_word32(memory, entry_address)
    trace["entry_address"] = entry_address
    trace["entry"] = entry
    if not entry & PRESENT:
        trace["result"] = POSITIVE_ZERO
        return trace

    brick_address = entry_brick_address(entry)
    offset_x, offset_y, offset_z = record.offset
    voxels = []
    for index in range(8):
        voxels.append(read_voxel(memory, brick_address, offset_x + (index & 1), offset_y + ((index >> 1) & 1), offset_z + (index >> 2)))
    corners = [fp16_to_fixed(bits) for bits in voxels]
    filtered = filter_corners(corners, record.weight)
    trace["brick_address"] = brick_address
    trace["voxels"] = voxels
    trace["corners"] = corners
    trace["filtered"] = filtered
    trace["result"] = QUIET_NAN if filtered is None else fixed_to_fp32(filtered)
    return trace


def sample(request, descriptors, memory):
    """FP32 bits of the result for one request."""
    return trace_sample(request, descriptors, memory)["result"]


# REGISTERS

def descriptor_writes(volume, descriptor):
    """AXI4-Lite writes that load one descriptor, enable last."""
    base = volume * DESCRIPTOR_STRIDE
    size_x, size_y, size_z = descriptor.size
    return [
        (base + SIZE_X, size_x),
        (base + SIZE_Y, size_y),
        (base + SIZE_Z, size_z),
        (base + BASE_LO, descriptor.base & 0xFFFFFFF0),
        (base + BASE_HI, (descriptor.base >> 32) & 0xFF),
        (base + STRIDE_Y, descriptor.stride_y & 0xFFFFFFFC),
        (base + STRIDE_Z, descriptor.stride_z & 0xFFFFFFFC),
        (base + VOLUME_ENABLE, 1 if descriptor.enable else 0),
    ]


def apply_register_writes(writes):
    """Descriptors held after reset and a list of full-word writes."""
    fields = [dict(size_x=0, size_y=0, size_z=0, enable=0, base_lo=0, base_hi=0, stride_y=0, stride_z=0) for _ in range(VOLUMES)]
    for address, data in writes:
        address &= 0xFFC
        if address >= VOLUMES * DESCRIPTOR_STRIDE:
            continue
        volume = fields[address // DESCRIPTOR_STRIDE]
        offset = address % DESCRIPTOR_STRIDE
        if offset == SIZE_X:
            volume["size_x"] = data & 0x7FF
        elif offset == SIZE_Y:
            volume["size_y"] = data & 0x7FF
        elif offset == SIZE_Z:
            volume["size_z"] = data & 0x7FF
        elif offset == VOLUME_ENABLE:
            volume["enable"] = data & 1
        elif offset == BASE_LO:
            volume["base_lo"] = data & 0xFFFFFFF0
        elif offset == BASE_HI:
            volume["base_hi"] = data & 0xFF
        elif offset == STRIDE_Y:
            volume["stride_y"] = data & 0xFFFFFFFC
        else:
            volume["stride_z"] = data & 0xFFFFFFFC

    descriptors = []
    for volume in fields:
        descriptors.append(Descriptor(
            size=(volume["size_x"], volume["size_y"], volume["size_z"]),
            enable=bool(volume["enable"]),
            base=(volume["base_hi"] << 32) | volume["base_lo"],
            stride_y=volume["stride_y"],
            stride_z=volume["stride_z"],
        ))
    return descriptors


# MEMORY IMAGE BUILDER

@dataclass
class Volume:
    size: tuple
    voxel: object                       # (x, y, z) -> FP16 bits inside the volume
    pad: int = FP16_QUIET_NAN           # voxels past the far edge

    def voxel_at(self, x, y, z):
        if x >= self.size[0] or y >= self.size[1] or z >= self.size[2]:
            return self.pad
        return self.voxel(x, y, z) & 0xFFFF


class MemoryImage:
    """Device memory as 128-bit beats, with checks against overlapping placement."""

    def __init__(self, brick_start, limit=4 << 20):
        self.beats = {}
        self.owner = {}
        self.entry_words = set()
        self.next_brick = brick_start
        self.limit = limit

    def claim(self, index, owner):
        if index >= self.limit >> 4:
            raise ValueError(f"beat {index:#x} lies above the memory limit")
        previous = self.owner.setdefault(index, owner)
        if previous != owner:
            raise ValueError(f"beat {index:#x} used for both {previous} and {owner}")

    def write_entry(self, address, entry):
        if address in self.entry_words:
            raise ValueError(f"directory entry {address:#x} written twice")
        self.entry_words.add(address)
        self.claim(address >> 4, "directory")
        write_word32(self.beats, address, entry)

    def write_brick(self, address, volume, brick):
        if address & (BRICK_BYTES - 1):
            raise ValueError(f"brick address {address:#x} not 1,024-byte aligned")
        origin = [BRICK_STEP * index for index in brick]
        beats = [0] * BRICK_BEATS
        for z in range(BRICK_SIDE):
            for y in range(BRICK_SIDE):
                for x in range(BRICK_SIDE):
                    bank, word, lane = pool_location(x, y, z)
                    bits = volume.voxel_at(origin[0] + x, origin[1] + y, origin[2] + z)
                    beats[beat_of(bank, word)] |= bits << (16 * lane)
        for beat, value in enumerate(beats):
            index = (address >> 4) + beat
            self.claim(index, "brick")
            self.beats[index] = value

    def allocate_brick(self):
        address = self.next_brick
        self.next_brick += BRICK_BYTES
        return address

    def place_volume(self, volume, base, stride_y, stride_z, bricks=None, empty=(), decorate=None, enable=True):
        """Write the directory and bricks of a volume and return its descriptor.

        Only the listed bricks get entries (every brick when None), and those in
        empty get PRESENT = 0. decorate(brick, entry) may set bits that the slice
        ignores.
        """
        descriptor = Descriptor(size=tuple(volume.size), enable=enable, base=base, stride_y=stride_y, stride_z=stride_z)
        counts = brick_counts(volume.size)
        if bricks is None:
            bricks = [(x, y, z) for z in range(counts[2]) for y in range(counts[1]) for x in range(counts[0])]
        empty = set(empty)

        for brick in sorted(set(bricks), key=lambda item: (item[2], item[1], item[0])):
            if any(index >= count for index, count in zip(brick, counts)):
                raise ValueError(f"brick {brick} outside the directory of size {volume.size}")
            if brick in empty:
                entry = 0
            else:
                address = self.allocate_brick()
                self.write_brick(address, volume, brick)
                entry = PRESENT | (address >> 10)
            if decorate is not None:
                decorated = decorate(brick, entry)
                if decorated & ~RESERVED_ENTRY_BIT != entry and entry & PRESENT:
                    raise ValueError("decoration changed a present entry beyond its reserved bit")
                if decorated & PRESENT != entry & PRESENT:
                    raise ValueError("decoration changed PRESENT")
                entry = decorated
            self.write_entry(directory_address(descriptor, brick), entry)
        return descriptor
