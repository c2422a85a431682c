"""Checks of the XTS-AES reference model against standard vectors and the cryptography package."""

import random
import sys
import traceback

import xts


def unhex(text):
    return bytes.fromhex("".join(text.split()))


def counting_bytes(length):
    return bytes(index & 0xFF for index in range(length))


# CRYPTOGRAPHY PACKAGE

def package_xts_sector(data_key, tweak_key, lba, plaintext):
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

    tweak = lba.to_bytes(16, "little")
    encryptor = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(tweak)).encryptor()
    return encryptor.update(plaintext) + encryptor.finalize()


def package_aes_block(key, block):
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def package_xts_full_blocks(data_key, tweak_key, lba, plaintext):
    # OpenSSL refuses XTS with equal key halves, so this builds XTS from the
    # package's AES-ECB and an integer alpha step, for whole blocks only.
    tweak = int.from_bytes(package_aes_block(tweak_key, lba.to_bytes(16, "little")), "little")
    ciphertext = b""
    for offset in range(0, len(plaintext), 16):
        mask = tweak.to_bytes(16, "little")
        block = bytes(a ^ b for a, b in zip(plaintext[offset:offset + 16], mask))
        ciphertext += bytes(a ^ b for a, b in zip(package_aes_block(data_key, block), mask))
        tweak <<= 1
        if tweak >> 128:
            tweak ^= (1 << 128) | 0x87
    return ciphertext


# FIPS 197

def test_fips197_c1_aes128_example():
    key = unhex("000102030405060708090a0b0c0d0e0f")
    plaintext = unhex("00112233445566778899aabbccddeeff")
    expected = unhex("69c4e0d86a7b0430d8cdb78070b4c55a")
    assert xts.aes_encrypt_block(key, plaintext) == expected


def test_fips197_c3_aes256_example():
    key = unhex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f")
    plaintext = unhex("00112233445566778899aabbccddeeff")
    expected = unhex("8ea2b7ca516745bfeafc49904b496089")
    assert xts.aes_encrypt_block(key, plaintext) == expected


def test_fips197_a1_aes128_key_expansion():
    key = unhex("2b7e151628aed2a6abf7158809cf4f3c")
    round_keys = xts.aes_expand_key(key)
    assert len(round_keys) == 11
    assert round_keys[0] == key
    assert round_keys[1] == unhex("a0fafe17 88542cb1 23a33939 2a6c7605")
    assert round_keys[10] == unhex("d014f9a8 c9ee2589 e13f0cc8 b6630ca6")


def test_fips197_a3_aes256_key_expansion():
    key = unhex("603deb1015ca71be2b73aef0857d7781 1f352c073b6108d72d9810a30914dff4")
    round_keys = xts.aes_expand_key(key)
    assert len(round_keys) == 15
    assert round_keys[0] + round_keys[1] == key
    assert round_keys[2] == unhex("9ba35411 8e6925af a51a8b5f 2067fcde")
    assert round_keys[3] == unhex("a8b09c1a 93d194cd be49846e b75d5b9a")
    assert round_keys[14] == unhex("fe4890d1 e6188d0b 046df344 706c631e")


# GF(2^128) ALPHA STEP

def test_alpha_step():
    one = bytes([1]) + bytes(15)
    assert xts.gf_mul_alpha(one) == bytes([2]) + bytes(15)

    carry_between_bytes = bytes([0x80]) + bytes(15)
    assert xts.gf_mul_alpha(carry_between_bytes) == bytes([0, 1]) + bytes(14)

    top_bit = bytes(15) + bytes([0x80])
    assert xts.gf_mul_alpha(top_bit) == bytes([0x87]) + bytes(15)

    all_ones = bytes([0xFF]) * 16
    assert xts.gf_mul_alpha(all_ones) == bytes([0xFE ^ 0x87]) + bytes([0xFF]) * 15


# IEEE STD 1619-2007, ANNEX B

def check_vector(data_key, tweak_key, lba, plaintext, expected, prefix_only=False):
    model = xts.xts_encrypt_sector(data_key, tweak_key, lba, plaintext)
    package = package_xts_sector(data_key, tweak_key, lba, plaintext)
    if prefix_only:
        model = model[:len(expected)]
        package = package[:len(expected)]
    assert model == expected, "model %s" % model.hex()
    assert package == expected, "package %s" % package.hex()


def test_ieee1619_vector_1():
    # IEEE Std 1619-2007, Annex B, vector 1 (XTS-AES-128)
    key = bytes(16)
    plaintext = bytes(32)
    expected = unhex("917cf69ebd68b2ec9b9fe9a3eadda692 cd43d2f59598ed858c02c2652fbf922e")
    assert xts.xts_encrypt_sector(key, key, 0, plaintext) == expected
    assert package_xts_full_blocks(key, key, 0, plaintext) == expected


def test_ieee1619_vector_2():
    # IEEE Std 1619-2007, Annex B, vector 2 (XTS-AES-128)
    check_vector(
        bytes([0x11]) * 16, bytes([0x22]) * 16, 0x3333333333, bytes([0x44]) * 32,
        unhex("c454185e6a16936e39334038acef838b fb186fff7480adc4289382ecd6d394f0"))


def test_ieee1619_vector_3():
    # IEEE Std 1619-2007, Annex B, vector 3 (XTS-AES-128)
    check_vector(
        unhex("fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0"), bytes([0x22]) * 16, 0x3333333333,
        bytes([0x44]) * 32,
        unhex("af85336b597afc1a900b2eb21ec949d2 92df4c047e0b21532186a5971a227a89"))


def test_ieee1619_vector_10_first_blocks():
    # IEEE Std 1619-2007, Annex B, vector 10 (XTS-AES-256, 512-byte data unit).
    # Only the first two ciphertext blocks are typed in; XTS blocks do not
    # depend on later ones, so the model still runs the whole data unit.
    check_vector(
        unhex("2718281828459045235360287471352662497757247093699959574966967627"),
        unhex("3141592653589793238462643383279502884197169399375105820974944592"),
        0xFF, counting_bytes(512),
        unhex("1c3b3a102f770386e4836c99e370cf9b ea00803f5e482357a4ae12d414a3e63b"),
        prefix_only=True)


def stealing_vector(plaintext_bytes, expected):
    check_vector(
        unhex("fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0"),
        unhex("bfbebdbcbbbab9b8b7b6b5b4b3b2b1b0"),
        0x123456789A, counting_bytes(plaintext_bytes), unhex(expected))


def test_ieee1619_vector_15_stealing():
    # IEEE Std 1619-2007, Annex B, vector 15 (17-byte data unit)
    stealing_vector(17, "6c1625db4671522d3d7599601de7ca09ed")


def test_ieee1619_vector_16_stealing():
    # IEEE Std 1619-2007, Annex B, vector 16 (18-byte data unit)
    stealing_vector(18, "d069444b7a7e0cab09e24447d24deb1fedbf")


def test_ieee1619_vector_17_stealing():
    # IEEE Std 1619-2007, Annex B, vector 17 (19-byte data unit)
    stealing_vector(19, "e5df1351c0544ba1350b3363cd8ef4beedbf9d")


def test_ieee1619_vector_18_stealing():
    # IEEE Std 1619-2007, Annex B, vector 18 (20-byte data unit)
    stealing_vector(20, "9d84c813f719aa2c7be3f66171c7c5c2edbf9dac")


# CROSS-CHECK AGAINST THE PACKAGE

def random_lba(generator):
    return generator.choice([
        0,
        generator.getrandbits(48),
        (1 << 48) - 2,
        (1 << 128) - 4,
        generator.randrange((1 << 128) - 4),
    ])


def cross_check_command(generator, key_bytes, sector_bytes, sectors):
    data_key = generator.randbytes(key_bytes)
    tweak_key = generator.randbytes(key_bytes)
    lba = random_lba(generator)
    plaintext = generator.randbytes(sector_bytes * sectors)

    model = xts.xts_encrypt_command(data_key, tweak_key, lba, sector_bytes, plaintext)
    assert len(model) == len(plaintext)
    for index in range(sectors):
        window = slice(sector_bytes * index, sector_bytes * (index + 1))
        package = package_xts_sector(data_key, tweak_key, lba + index, plaintext[window])
        assert model[window] == package, \
            "format %d, LBA %#x, sector %d differs" % (sector_bytes, lba + index, index)


def test_package_aes_blocks():
    generator = random.Random(1619)
    for key_bytes in (16, 32):
        for _ in range(50):
            key = generator.randbytes(key_bytes)
            block = generator.randbytes(16)
            assert xts.aes_encrypt_block(key, block) == package_aes_block(key, block)


def test_package_xts_512():
    generator = random.Random(512)
    for _ in range(6):
        cross_check_command(generator, 32, 512, generator.randint(1, 4))


def test_package_xts_520_stealing():
    generator = random.Random(520)
    for _ in range(6):
        cross_check_command(generator, 32, 520, generator.randint(1, 4))


def test_package_xts_4096():
    generator = random.Random(4096)
    for _ in range(3):
        cross_check_command(generator, 32, 4096, generator.randint(1, 2))


def test_package_xts_4104_stealing():
    generator = random.Random(4104)
    for _ in range(3):
        cross_check_command(generator, 32, 4104, generator.randint(1, 2))


def test_package_xts_aes128_key():
    generator = random.Random(128)
    for sector_bytes in xts.LBA_FORMATS:
        cross_check_command(generator, 16, sector_bytes, 1)


# COMMAND FRAMING

def test_command_rejects_bad_framing():
    key = bytes(range(32))
    tweak_key = bytes(range(32, 64))
    for sector_bytes, length in ((512, 520), (520, 1000), (4104, 4096), (1024, 1024), (512, 0)):
        try:
            xts.xts_encrypt_command(key, tweak_key, 0, sector_bytes, bytes(length))
        except ValueError:
            continue
        raise AssertionError("format %d with %d bytes was accepted" % (sector_bytes, length))


# RUNNER

def main():
    checks = [(name, function) for name, function in globals().items()
              if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in checks:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = traceback.format_exception_only(type(error), error)[-1].strip()
            print("FAIL %s: %s" % (name, detail))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
