#!/usr/bin/env python3
import math
import pathlib
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import taipan_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        if len(failures) <= 20:
            print(f"FAIL {message}")


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# FP16 TO FIXED, EVERY ENCODING

def test_fp16_to_fixed():
    specials = 0
    for bits in range(1 << 16):
        value, special = model.fp16_to_fixed(bits)
        reference = struct.unpack("<e", struct.pack("<H", bits))[0]
        if math.isinf(reference) or math.isnan(reference):
            specials += 1
            check(special and value == 0, f"fp16 {bits:#06x} not marked special")
            continue
        check(not special, f"fp16 {bits:#06x} marked special")
        check(value == math.trunc(reference * 65536), f"fp16 {bits:#06x} gives {value}, expected {math.trunc(reference * 65536)}")
        check(-(1 << 32) <= value < (1 << 32), f"fp16 {bits:#06x} leaves 33 bits")
    check(specials == 2048, f"{specials} special FP16 encodings, expected 2048")


# FIXED TO FP32, ROUND TO NEAREST EVEN

def fixed_values(generator):
    values = list(range(-70000, 70001))
    values += [(1 << 32) - 1, -(1 << 32), (1 << 32) - (1 << 21), -((1 << 32) - (1 << 21))]
    for width in range(25, 34):
        shift = width - 24
        for _ in range(400):
            significand = generator.randrange(1 << 23, 1 << 24)
            half = 1 << (shift - 1)
            for remainder in (0, 1, half - 1, half, half + 1, (1 << shift) - 1):
                magnitude = (significand << shift) + remainder
                if magnitude < 1 << 32:
                    values += [magnitude, -magnitude]
    values += [generator.randrange(-(1 << 32), 1 << 32) for _ in range(200000)]
    return values


def test_fixed_to_fp32(generator):
    for value in fixed_values(generator):
        result = model.fixed_to_fp32(value)
        expected = fp32_bits(value / 65536)
        check(result == expected, f"fixed {value} gives {result:#010x}, expected {expected:#010x}")
    check(model.fixed_to_fp32(0) == 0, "zero is not +0.0")


# COORDINATE CLAMP

def coordinate_patterns(generator):
    patterns = []
    for sign in (0, 1):
        for exponent in range(256):
            for mantissa in (0, 1, 0x400000, 0x7FFFFE, 0x7FFFFF, generator.randrange(1 << 23)):
                patterns.append((sign << 31) | (exponent << 23) | mantissa)
    patterns += [generator.randrange(1 << 32) for _ in range(100000)]
    patterns += [generator.randrange(0x33000000, 0x3F800001) for _ in range(100000)]
    return patterns


def test_clamp_coordinate(generator):
    for bits in coordinate_patterns(generator):
        value = fp32_value(bits)
        fraction = model.clamp_coordinate(bits)
        if math.isnan(value):
            check(fraction is None, f"fp32 {bits:#010x} is a NaN but gives {fraction}")
            continue
        expected = math.floor(min(max(value, 0.0), 1.0) * (1 << 24))
        check(fraction == expected, f"fp32 {bits:#010x} gives {fraction}, expected {expected}")

    for fraction in list(range(0, 70000)) + [(1 << 24) - offset for offset in range(70000)] + [1 << 24]:
        bits = model.fraction_to_fp32(fraction)
        check(bits == fp32_bits(fraction / (1 << 24)), f"fraction {fraction} encodes as {bits:#010x}")
        check(model.clamp_coordinate(bits) == fraction, f"fraction {fraction} does not return through the clamp")


# SCALE AND DIVIDE BY 7

def test_scale_and_divide():
    for voxel in range(2048):
        brick, offset = model.divide_by_seven(voxel)
        check((brick, offset) == divmod(voxel, 7), f"voxel {voxel} gives brick {brick} offset {offset}")

    for size in range(1, 2048):
        top = model.scale_coordinate(model.ONE, size)
        check(top == (size - 1) << 8, f"size {size}: 1.0 scales to {top}")
        below = model.scale_coordinate(model.ONE - 1, size)
        check(below >> 8 <= max(size - 2, 0), f"size {size}: just below 1.0 reaches voxel {below >> 8}")
        brick, _ = model.divide_by_seven(top >> 8)
        check(brick < model.brick_counts((size, 1, 1))[0], f"size {size}: 1.0 leaves the directory")
        check(top < 1 << 19, f"size {size}: position exceeds 19 bits")


# LERP

def test_lerp(generator):
    limit = 1 << 32
    edges = [-limit, -limit + 1, -1, 0, 1, limit - (1 << 21), limit - 1]
    pairs = [(a, b) for a in edges for b in edges]
    pairs += [(generator.randrange(-limit, limit), generator.randrange(-limit, limit)) for _ in range(50000)]
    pairs += [(generator.randrange(-300, 300), generator.randrange(-300, 300)) for _ in range(50000)]
    for a, b in pairs:
        for weight in (0, 1, 127, 128, 255, generator.randrange(256)):
            result = model.lerp(a, b, weight)
            check(min(a, b) <= result <= max(a, b), f"lerp({a}, {b}, {weight}) = {result} leaves its inputs")
            exact = Fraction(256 * a + weight * (b - a), 256)
            check(result == math.floor(exact), f"lerp({a}, {b}, {weight}) = {result}, expected {math.floor(exact)}")
        check(model.lerp(a, b, 0) == a, f"lerp({a}, {b}, 0) is not {a}")


# POOL LAYOUT

def test_pool_layout():
    seen = set()
    for z in range(8):
        for y in range(8):
            for x in range(8):
                seen.add(model.pool_location(x, y, z))
    check(len(seen) == 512 and all(bank < 8 and word < 8 and lane < 8 for bank, word, lane in seen), "pool layout is not one-to-one")

    for z in range(7):
        for y in range(7):
            for x in range(7):
                banks = {model.pool_location(x + (index & 1), y + ((index >> 1) & 1), z + (index >> 2))[0] for index in range(8)}
                check(len(banks) == 8, f"corners at offset ({x}, {y}, {z}) share a bank")

    # Byte offsets within a brick in memory, worked by hand from the layout rule.
    memory = model.MemoryImage(0)
    memory.write_brick(0x400, model.Volume((8, 8, 8), lambda x, y, z: x + 8 * y + 64 * z), (0, 0, 0))
    for voxel, offset in (((0, 0, 0), 0), ((1, 0, 0), 16), ((2, 0, 0), 2), ((0, 2, 0), 8), ((0, 4, 0), 128),
                          ((0, 0, 2), 256), ((0, 1, 1), 96), ((7, 7, 7), 1022), ((3, 5, 6), 946)):
        address = 0x400 + offset
        stored = (model.read_word32(memory.beats, address & ~3) >> (8 * (address & 3))) & 0xFFFF
        x, y, z = voxel
        expected = x + 8 * y + 64 * z
        check(stored == expected, f"voxel {voxel} stored as {stored:#06x} at offset {offset}, expected {expected:#06x}")
        check(model.read_voxel(memory.beats, 0x400, x, y, z) == expected, f"voxel {voxel} reads back wrong")

    for beat in range(64):
        bank, address = model.pool_write_address(3, beat)
        check((bank, address) == (beat % 8, 24 + beat // 8), f"beat {beat} written to bank {bank} address {address}")


# DIRECTORY

def test_directory():
    descriptor = model.Descriptor((64, 64, 64), True, 0x1230, 0x24, 0x400)
    check(model.directory_address(descriptor, (2, 3, 4)) == 0x22A4, "directory address of brick (2, 3, 4)")
    wrapping = model.Descriptor((8, 8, 1800), True, 0x300000, 8, 0xFFFFFFFC)
    check(model.directory_address(wrapping, (1, 1, 256)) == 0x2FFC0C, "directory address does not wrap at 2^40")
    check(model.entry_brick_address(0xC0000043) == 0x10C00, "brick address of entry 0xC0000043")

    writes = [(0x0E0, 0xFFFFFFFF), (0x0E4, 0x12345), (0x0F0, 0xFFFFFFFF), (0x0F4, 0x1FF), (0x0F8, 0x7), (0x0FC, 0xFFFFFFFF), (0x0EC, 0x2)]
    descriptor = model.apply_register_writes(writes)[7]
    expected = model.Descriptor((0x7FF, 0x345, 0), False, 0xFFFFFFFFF0, 0x4, 0xFFFFFFFC)
    check(descriptor == expected, f"register fields masked as {descriptor}")


# END TO END

def test_sample(generator):
    size = (17, 9, 23)

    def voxel(x, y, z):
        return struct.unpack("<H", struct.pack("<e", ((x * 7 + y * 13 + z * 29) % 41 - 20) / 8))[0]

    volume = model.Volume(size, voxel)
    memory = model.MemoryImage(0x10000)
    placed = memory.place_volume(volume, 0x40, 12, 48, empty={(1, 0, 2)})
    descriptors = model.apply_register_writes(model.descriptor_writes(5, placed))
    check(descriptors[5] == placed, "register writes do not give the placed descriptor")

    for tag in range(3000):
        positions = [generator.randrange((extent - 1) << 8) for extent in size]
        fractions = [-(-(position << 16) // (extent - 1)) for position, extent in zip(positions, size)]
        request = model.pack_request([model.fraction_to_fp32(fraction) for fraction in fractions], 5, tag)
        trace = model.trace_sample(request, descriptors, memory.beats)
        record = trace["record"]
        check(record.tag == tag and record.volume == 5, f"request {tag} fields lost")

        voxels = [position >> 8 for position in positions]
        bricks = tuple(index // 7 for index in voxels)
        if bricks == (1, 0, 2):
            check(trace["result"] == model.POSITIVE_ZERO, f"request {tag} in an empty brick gives {trace['result']:#010x}")
            continue

        # Corners straight from the volume, bypassing directory and pool.
        corners = []
        for index in range(8):
            bits = volume.voxel_at(voxels[0] + (index & 1), voxels[1] + ((index >> 1) & 1), voxels[2] + (index >> 2))
            corners.append(model.fp16_to_fixed(bits))
        weights = tuple(position & 255 for position in positions)
        filtered = model.filter_corners(corners, weights)
        check(trace["result"] == model.fixed_to_fp32(filtered), f"request {tag} differs from the direct filter")

        # Each lerp floors once, so three levels stay within 3 units of the exact trilinear value.
        exact = Fraction(0)
        for index, (value, _) in enumerate(corners):
            share = Fraction(1)
            for axis, weight in enumerate(weights):
                share *= Fraction(weight, 256) if index >> axis & 1 else Fraction(256 - weight, 256)
            exact += share * value
        check(0 <= exact - filtered < 3, f"request {tag} filters to {filtered}, exact {float(exact)}")

    # Special results
    nan = model.pack_request((0x3F000000, 0x7FC00000, 0), 5, 1)
    check(model.sample(nan, descriptors, memory.beats) == model.QUIET_NAN, "NaN coordinate does not give a quiet NaN")
    other = model.pack_request((0, 0, 0), 6, 2)
    check(model.sample(other, descriptors, memory.beats) == model.QUIET_NAN, "disabled volume does not give a quiet NaN")
    flat = list(descriptors)
    flat[5] = model.Descriptor((17, 0, 23), True, placed.base, placed.stride_y, placed.stride_z)
    check(model.sample(model.pack_request((0, 0, 0), 5, 3), flat, memory.beats) == model.QUIET_NAN, "size 0 does not give a quiet NaN")


def test_special_corners():
    finite = [(1000 * index, False) for index in range(8)]
    for corner in range(8):
        corners = list(finite)
        corners[corner] = (0, True)
        for weights in ((0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1), (5, 6, 7), (0, 255, 255), (255, 0, 255), (255, 255, 0)):
            zero_weight = any(corner >> axis & 1 and weights[axis] == 0 for axis in range(3))
            result = model.filter_corners(corners, weights)
            if zero_weight:
                reference = model.filter_corners([(0, False) if index == corner else item for index, item in enumerate(corners)], weights)
                check(result == reference, f"special corner {corner} of zero weight under {weights} changes the result")
            else:
                check(result is None, f"special corner {corner} under {weights} gives {result}, expected NaN")


def main():
    generator = random.Random(20240)
    tests = [
        ("fp16 to fixed", test_fp16_to_fixed),
        ("fixed to fp32", lambda: test_fixed_to_fp32(generator)),
        ("coordinate clamp", lambda: test_clamp_coordinate(generator)),
        ("scale and divide by 7", test_scale_and_divide),
        ("lerp", lambda: test_lerp(generator)),
        ("pool layout", test_pool_layout),
        ("directory and registers", test_directory),
        ("special corners", test_special_corners),
        ("sample", lambda: test_sample(generator)),
    ]
    for name, test in tests:
        before = len(failures)
        test()
        print(f"{'PASS' if len(failures) == before else 'FAIL'} {name}")
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
