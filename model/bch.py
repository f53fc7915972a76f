# Extended BCH(256,239) component code

FIELD_POLY = 0x11D
CODE_BITS = 256
MESSAGE_BITS = 239
OVERALL_PARITY = 255

# Set to a nonzero value to corrupt S3 on purpose. Only the self-check uses it,
# to show that its own comparisons can fail.
syndrome_fault = 0

# Build log and antilog tables
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _e in range(255):
    EXP[_e] = _value
    LOG[_value] = _e
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _e in range(255, 510):
    EXP[_e] = EXP[_e - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def gf_trace(a):
    total = 0
    term = a
    for _ in range(8):
        total ^= term
        term = gf_mul(term, term)
    return total


def _poly_mul_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def _poly_mod_gf2(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def _minimal_poly(power):
    # Multiply out (x + beta) over the conjugates of alpha^power
    conjugates = []
    exponent = power % 255
    while exponent not in conjugates:
        conjugates.append(exponent)
        exponent = (exponent * 2) % 255
    coefficients = [1]
    for exponent in conjugates:
        root = EXP[exponent]
        shifted = [0] + coefficients
        scaled = [gf_mul(c, root) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]
    poly = 0
    for k, c in enumerate(coefficients):
        if c not in (0, 1):
            raise ValueError("minimal polynomial is not binary")
        poly |= c << k
    return poly


M1 = _minimal_poly(1)
M3 = _minimal_poly(3)
GENERATOR = _poly_mul_gf2(M1, M3)
PARITY_DEGREE = GENERATOR.bit_length() - 1


# Position j (0..254) is the coefficient of x^(254 - j). Parity position 254 - k
# holds the coefficient of x^k of the remainder.
def _parity_mask(j):
    remainder = _poly_mod_gf2(1 << (254 - j), GENERATOR)
    mask = 0
    for k in range(PARITY_DEGREE):
        if remainder >> k & 1:
            mask |= 1 << (254 - k)
    return mask


# Tabulate parity and syndromes by byte of the codeword
PARITY_TABLE = []
SYNDROME_TABLE = []
for _byte in range(CODE_BITS // 8):
    _unit_parity = []
    _unit_syndrome = []
    for _b in range(8):
        _j = 8 * _byte + _b
        _unit_parity.append(_parity_mask(_j) if _j < MESSAGE_BITS else 0)
        if _j < OVERALL_PARITY:
            _e = 254 - _j
            _unit_syndrome.append(EXP[_e] | EXP[(3 * _e) % 255] << 8)
        else:
            _unit_syndrome.append(0)
    _parity_row = [0] * 256
    _syndrome_row = [0] * 256
    for _v in range(1, 256):
        _low = (_v & -_v).bit_length() - 1
        _parity_row[_v] = _parity_row[_v & (_v - 1)] ^ _unit_parity[_low]
        _syndrome_row[_v] = _syndrome_row[_v & (_v - 1)] ^ _unit_syndrome[_low]
    PARITY_TABLE.append(_parity_row)
    SYNDROME_TABLE.append(_syndrome_row)

MESSAGE_MASK = (1 << MESSAGE_BITS) - 1

# Roots of y^2 + y = c, indexed by c
QUADRATIC_ROOT = [None] * 256
for _y in range(256):
    _c = gf_mul(_y, _y) ^ _y
    if QUADRATIC_ROOT[_c] is None:
        QUADRATIC_ROOT[_c] = _y


def encode(message):
    """Return the codeword for message bits at positions 0..238 of an integer."""
    message &= MESSAGE_MASK
    parity = 0
    for byte in range(30):
        parity ^= PARITY_TABLE[byte][(message >> (8 * byte)) & 0xFF]
    word = message | parity
    if word.bit_count() & 1:
        word |= 1 << OVERALL_PARITY
    return word


def syndromes(word):
    packed = 0
    for byte in range(CODE_BITS // 8):
        packed ^= SYNDROME_TABLE[byte][(word >> (8 * byte)) & 0xFF]
    s1 = packed & 0xFF
    s3 = (packed >> 8) ^ syndrome_fault
    return s1, s3, word.bit_count() & 1


def position_of(locator):
    return 254 - LOG[locator]


def decide(s1, s3, parity):
    """Return (decision number 1..7, sorted error positions or None for a failure)."""
    if s1 == 0:
        if s3 != 0:
            return 3, None
        if parity == 0:
            return 1, []
        return 2, [OVERALL_PARITY]
    cube = gf_pow(s1, 3)
    if s3 == cube:
        if parity == 1:
            return 4, [position_of(s1)]
        return 5, sorted([position_of(s1), OVERALL_PARITY])
    if parity == 1:
        return 6, None
    constant = 1 ^ gf_div(s3, cube)
    if gf_trace(constant) != 0:
        return 7, None
    root = QUADRATIC_ROOT[constant]
    first = gf_mul(s1, root)
    second = first ^ s1
    return 7, sorted([position_of(first), position_of(second)])


def decode(word):
    s1, s3, parity = syndromes(word)
    return decide(s1, s3, parity)
