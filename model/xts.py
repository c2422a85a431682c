"""Reference model of AES (FIPS 197) and XTS-AES with ciphertext stealing (IEEE Std 1619)."""

BLOCK_BYTES = 16
LBA_FORMATS = (512, 520, 4096, 4104)
ALPHA_FEEDBACK = 0x87


# GF(2^8) ARITHMETIC

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf_mul_byte(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = xtime(left)
        right >>= 1
    return product


def gf_inverse_byte(value):
    # x^254 is the inverse in GF(2^8), and maps 0 to 0 as the S-box needs
    result = 1
    for _ in range(254):
        result = gf_mul_byte(result, value)
    return result


# S-BOX AND ROUND CONSTANTS

def build_sbox():
    sbox = []
    for value in range(256):
        inverse = gf_inverse_byte(value)
        affine = 0x63
        for shift in range(5):
            affine ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(affine)
    return sbox


SBOX = build_sbox()


def round_constant(index):
    constant = 1
    for _ in range(index - 1):
        constant = xtime(constant)
    return constant


# KEY EXPANSION

def sub_word(word):
    return [SBOX[byte] for byte in word]


def rot_word(word):
    return word[1:] + word[:1]


def aes_expand_key(key):
    key = bytes(key)
    if len(key) not in (16, 24, 32):
        raise ValueError("AES key must be 16, 24 or 32 bytes")
    key_words = len(key) // 4
    rounds = key_words + 6

    words = [list(key[4 * i:4 * i + 4]) for i in range(key_words)]
    for i in range(key_words, 4 * (rounds + 1)):
        temp = words[i - 1]
        if i % key_words == 0:
            temp = sub_word(rot_word(temp))
            temp[0] ^= round_constant(i // key_words)
        elif key_words > 6 and i % key_words == 4:
            temp = sub_word(temp)
        words.append([a ^ b for a, b in zip(words[i - key_words], temp)])

    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


# ROUND STEPS

# The state is kept as 16 bytes in input order, so byte r + 4c is row r, column c.

def sub_bytes(state):
    return [SBOX[byte] for byte in state]


def shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def mix_column(column):
    a0, a1, a2, a3 = column
    return [
        gf_mul_byte(a0, 2) ^ gf_mul_byte(a1, 3) ^ a2 ^ a3,
        a0 ^ gf_mul_byte(a1, 2) ^ gf_mul_byte(a2, 3) ^ a3,
        a0 ^ a1 ^ gf_mul_byte(a2, 2) ^ gf_mul_byte(a3, 3),
        gf_mul_byte(a0, 3) ^ a1 ^ a2 ^ gf_mul_byte(a3, 2),
    ]


def mix_columns(state):
    return sum((mix_column(state[4 * c:4 * c + 4]) for c in range(4)), [])


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


# BLOCK CIPHER

def encrypt_with_round_keys(round_keys, block):
    if len(block) != BLOCK_BYTES:
        raise ValueError("AES block must be 16 bytes")
    rounds = len(round_keys) - 1

    state = add_round_key(list(block), round_keys[0])
    for round_index in range(1, rounds):
        state = sub_bytes(state)
        state = shift_rows(state)
        state = mix_columns(state)
        state = add_round_key(state, round_keys[round_index])

    state = sub_bytes(state)
    state = shift_rows(state)
    state = add_round_key(state, round_keys[rounds])
    return bytes(state)


def aes_encrypt_block(key, block):
    return encrypt_with_round_keys(aes_expand_key(key), bytes(block))


# XTS TWEAK

def gf_mul_alpha(tweak):
    # Byte 0 is least significant, so the carry moves towards byte 15 and the
    # bit shifted out of byte 15 folds back into byte 0.
    if len(tweak) != BLOCK_BYTES:
        raise ValueError("tweak must be 16 bytes")
    result = bytearray(BLOCK_BYTES)
    carry = 0
    for index in range(BLOCK_BYTES):
        result[index] = ((tweak[index] << 1) | carry) & 0xFF
        carry = tweak[index] >> 7
    if carry:
        result[0] ^= ALPHA_FEEDBACK
    return bytes(result)


def sector_tweak(tweak_key, lba):
    if not 0 <= lba < 1 << 128:
        raise ValueError("LBA must fit in 128 bits")
    return aes_encrypt_block(tweak_key, lba.to_bytes(BLOCK_BYTES, "little"))


# XTS DATA PATH

def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


def xts_encrypt_block(round_keys, tweak, block):
    return xor_bytes(encrypt_with_round_keys(round_keys, xor_bytes(block, tweak)), tweak)


def check_xts_keys(data_key, tweak_key):
    if len(data_key) not in (16, 32) or len(tweak_key) != len(data_key):
        raise ValueError("XTS keys must be two 16-byte or two 32-byte keys")


def xts_encrypt_sector(data_key, tweak_key, lba, plaintext):
    check_xts_keys(data_key, tweak_key)
    plaintext = bytes(plaintext)
    if len(plaintext) < BLOCK_BYTES:
        raise ValueError("a data unit holds at least one full block")
    round_keys = aes_expand_key(data_key)
    full_blocks, partial_bytes = divmod(len(plaintext), BLOCK_BYTES)

    # full blocks
    tweak = sector_tweak(tweak_key, lba)
    ciphertext = bytearray()
    for index in range(full_blocks):
        block = plaintext[BLOCK_BYTES * index:BLOCK_BYTES * (index + 1)]
        ciphertext += xts_encrypt_block(round_keys, tweak, block)
        tweak = gf_mul_alpha(tweak)

    if partial_bytes == 0:
        return bytes(ciphertext)

    # ciphertext stealing
    last_full = ciphertext[-BLOCK_BYTES:]
    partial_plaintext = plaintext[BLOCK_BYTES * full_blocks:]
    stolen = last_full[partial_bytes:]
    merged = xts_encrypt_block(round_keys, tweak, partial_plaintext + stolen)
    return bytes(ciphertext[:-BLOCK_BYTES]) + merged + bytes(last_full[:partial_bytes])


def xts_encrypt_command(data_key, tweak_key, lba, sector_bytes, plaintext):
    if sector_bytes not in LBA_FORMATS:
        raise ValueError("sector size must be one of %s" % (LBA_FORMATS,))
    plaintext = bytes(plaintext)
    if not plaintext or len(plaintext) % sector_bytes:
        raise ValueError("a command is a whole number of sectors")

    ciphertext = bytearray()
    for index in range(len(plaintext) // sector_bytes):
        sector = plaintext[sector_bytes * index:sector_bytes * (index + 1)]
        ciphertext += xts_encrypt_sector(data_key, tweak_key, lba + index, sector)
    return bytes(ciphertext)
