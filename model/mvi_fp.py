"""Reference arithmetic of the interpolator lanes: base + i*d1 + j*d2 in binary32."""

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000


def unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return ("nan", sign, 0, 0)
        return ("inf", sign, 0, 0)
    # subnormal inputs are read as zero of their sign
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("num", sign, (1 << 23) | fraction, exponent - 150)


def multiply(a, b):
    kind_a, sign_a, mant_a, exp_a = a
    kind_b, sign_b, mant_b, exp_b = b
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return ("nan", 0, 0, 0)
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return ("nan", 0, 0, 0)
        return ("inf", sign, 0, 0)
    if kind_a == "zero" or kind_b == "zero":
        return ("zero", sign, 0, 0)
    return ("num", sign, mant_a * mant_b, exp_a + exp_b)


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def round_exact(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) once to binary32, then flush."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width
    # kept * 2**exponent with kept in [2**23, 2**24): biased exponent is exponent + 150
    biased = exponent + 150
    if biased >= 0xFF:
        return pack(sign, 0xFF, 0)
    # the exponent range is taken as unbounded for rounding; a result below 2**-126 is then flushed
    if biased <= 0:
        return pack(sign, 0, 0)
    return pack(sign, biased, kept & 0x7FFFFF)


def fma3(base, i, d1, j, d2):
    """base + i*d1 + j*d2 as a fused sum with one round to nearest even."""
    terms = [unpack(base), multiply(unpack(i), unpack(d1)), multiply(unpack(j), unpack(d2))]
    kinds = [term[0] for term in terms]
    if "nan" in kinds:
        return CANONICAL_NAN
    infinite_signs = {term[1] for term in terms if term[0] == "inf"}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if len(infinite_signs) == 1:
        return pack(infinite_signs.pop(), 0xFF, 0)
    numbers = [term for term in terms if term[0] == "num"]
    if not numbers:
        # a sum of zeros is negative only when every zero is
        return pack(int(all(term[1] for term in terms)), 0, 0)
    low = min(term[3] for term in numbers)
    total = 0
    for _, sign, mantissa, exponent in numbers:
        value = mantissa << (exponent - low)
        total += -value if sign else value
    if total == 0:
        return pack(0, 0, 0)
    return round_exact(int(total < 0), abs(total), low)


def bits_to_float(bits):
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_bits(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]
