# ======================================================================
# frltx_line.py            Lane line format of the FRL adapter
# ======================================================================

KIND_GAP       = 0
KIND_VIDEO     = 1
KIND_SECONDARY = 2
KIND_CONTROL   = 3

BLOCK_CLOCKS   = 255
PAYLOAD_CLOCKS = 250
BLOCK_WORDS    = 125
MESSAGE_CHARACTERS = 502
BLOCK_START    = (0x5C7E, 0xA381)

FIELD_POLYNOMIAL = 0x11D
GENERATOR        = (1, 15, 54, 120, 64)
PARITY_SYMBOLS   = 4

TRAINING_LOW_FREQUENCY = 0x00003FFFF
TRAINING_CLOCK         = 0xAAAAAAAAA


# ----------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------

def scrambler_seed(lane_id):
    return (lane_id << 13) | 0x1D0F


def scrambler_step(state):
    carry = (state >> 15) & 1
    state = (state << 1) & 0xFFFF
    if carry:
        state ^= 0x0039
    return state


def scrambler_advance(state):
    for _ in range(16):
        state = scrambler_step(state)
    return state


# ----------------------------------------------------------------------
# Reed-Solomon parity
# ----------------------------------------------------------------------

def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= FIELD_POLYNOMIAL
    return product


def rs_parity(message):
    """Remainder of message times x^4 by the generator, highest power first."""
    remainder = list(message) + [0] * PARITY_SYMBOLS
    for index in range(len(message)):
        coefficient = remainder[index]
        if coefficient == 0:
            continue
        for degree in range(1, PARITY_SYMBOLS + 1):
            remainder[index + degree] ^= gf_multiply(GENERATOR[degree], coefficient)
    return remainder[-PARITY_SYMBOLS:]


# ----------------------------------------------------------------------
# Line code
# ----------------------------------------------------------------------

def byte_parity(value):
    return bin(value & 0xFF).count("1") & 1


def line_encode(kind, body):
    high = ((kind >> 1) & 1) ^ byte_parity(body >> 8)
    low = (kind & 1) ^ byte_parity(body)
    return (high << 17) | (low << 16) | (body & 0xFFFF)


def line_decode(line):
    body = line & 0xFFFF
    high = ((line >> 17) & 1) ^ byte_parity(body >> 8)
    low = ((line >> 16) & 1) ^ byte_parity(body)
    return (high << 1) | low, body


# ----------------------------------------------------------------------
# Character block
# ----------------------------------------------------------------------

def block_characters(lane_id, fifo_words):
    """Characters of one block as (kind, body) pairs, payload scrambled.

    fifo_words holds 125 (kind, word) pairs. A gap word is (KIND_GAP, 0).
    """
    if len(fifo_words) != BLOCK_WORDS:
        raise ValueError("a block carries %d FIFO words" % BLOCK_WORDS)
    characters = [(KIND_CONTROL, BLOCK_START[0]), (KIND_CONTROL, BLOCK_START[1])]
    state = scrambler_seed(lane_id)
    for kind, word in fifo_words:
        if kind == KIND_CONTROL:
            raise ValueError("control kind in a FIFO word")
        for index in range(4):
            body = 0 if kind == KIND_GAP else (word >> (16 * index)) & 0xFFFF
            characters.append((kind, body ^ state))
            state = scrambler_advance(state)

    message = []
    for _, body in characters[:MESSAGE_CHARACTERS]:
        message += [body >> 8, body & 0xFF]
    parities = [rs_parity(message[codeword::4]) for codeword in range(4)]
    for index in range(PARITY_SYMBOLS):
        characters.append((KIND_CONTROL, (parities[0][index] << 8) | parities[1][index]))
        characters.append((KIND_CONTROL, (parities[2][index] << 8) | parities[3][index]))
    return characters


def encode_block(lane_id, fifo_words):
    """The 255 phy_data words of one block."""
    characters = block_characters(lane_id, fifo_words)
    words = []
    for clock in range(BLOCK_CLOCKS):
        first = line_encode(*characters[2 * clock])
        second = line_encode(*characters[2 * clock + 1])
        words.append((second << 18) | first)
    return words


def decode_block(lane_id, words):
    """Inverse of encode_block: returns the 125 FIFO words, checking everything."""
    characters = []
    for word in words:
        characters.append(line_decode(word & 0x3FFFF))
        characters.append(line_decode(word >> 18))
    if characters[0] != (KIND_CONTROL, BLOCK_START[0]) or characters[1] != (KIND_CONTROL, BLOCK_START[1]):
        raise ValueError("no block start")
    state = scrambler_seed(lane_id)
    fifo_words = []
    for index in range(BLOCK_WORDS):
        group = characters[2 + 4 * index:6 + 4 * index]
        kinds = {kind for kind, _ in group}
        if len(kinds) != 1 or KIND_CONTROL in kinds:
            raise ValueError("bad kinds in FIFO word %d" % index)
        kind = kinds.pop()
        word = 0
        for position, (_, body) in enumerate(group):
            word |= (body ^ state) << (16 * position)
            state = scrambler_advance(state)
        if kind == KIND_GAP and word != 0:
            raise ValueError("gap word %d is not zero" % index)
        fifo_words.append((kind, word))
    if block_characters(lane_id, fifo_words) != characters:
        raise ValueError("parity mismatch")
    return fifo_words


# ----------------------------------------------------------------------
# Training patterns
# ----------------------------------------------------------------------

def prbs_seed(lane_id):
    return (1 << 14) | (lane_id << 11) | 0x5A5


def training_words(select, lane_id, count):
    if select == 0:
        return [TRAINING_LOW_FREQUENCY] * count
    if select == 1:
        return [TRAINING_CLOCK] * count
    if select == 3:
        marker = (0b11 << 16) | (0x1E35 << 3) | lane_id
        return [(((~marker) & 0x3FFFF) << 18) | marker] * count
    state = prbs_seed(lane_id)
    words = []
    for _ in range(count):
        word = 0
        for bit in range(36):
            feedback = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) & 0x7FFF) | feedback
            word |= feedback << bit
        words.append(word)
    return words
