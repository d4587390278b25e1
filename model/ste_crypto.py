"""Swellfish-STE reference cryptography"""

# SHA-256 constants (FIPS 180-4, section 4.2.2 and 5.3.3)
K256 = [
    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2,
]

SHA256_IV = [
    0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a,
    0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19,
]

MASK32 = 0xFFFFFFFF


def _rotr(value, count):
    return ((value >> count) | (value << (32 - count))) & MASK32


def sha256_compress(chain, block):
    """One compression: chain is eight words, block is 64 bytes."""
    assert len(block) == 64
    w = [int.from_bytes(block[4 * i:4 * i + 4], "big") for i in range(16)]
    for t in range(16, 64):
        s0 = _rotr(w[t - 15], 7) ^ _rotr(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = _rotr(w[t - 2], 17) ^ _rotr(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK32)

    a, b, c, d, e, f, g, h = chain
    for t in range(64):
        big_s1 = _rotr(e, 6) ^ _rotr(e, 11) ^ _rotr(e, 25)
        choose = (e & f) ^ (~e & g)
        t1 = (h + big_s1 + choose + K256[t] + w[t]) & MASK32
        big_s0 = _rotr(a, 2) ^ _rotr(a, 13) ^ _rotr(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        t2 = (big_s0 + majority) & MASK32
        h, g, f, e, d, c, b, a = g, f, e, (d + t1) & MASK32, c, b, a, (t1 + t2) & MASK32

    return [(x + y) & MASK32 for x, y in zip(chain, [a, b, c, d, e, f, g, h])]


def sha256_pad(message_length, prefix_length=0):
    """Padding bytes that follow a message of message_length bytes.

    prefix_length counts bytes hashed before the message (an HMAC key block).
    """
    total = prefix_length + message_length
    zeros = (55 - total) % 64
    return b"\x80" + b"\x00" * zeros + (8 * total).to_bytes(8, "big")


def sha256_blocks(data):
    padded = data + sha256_pad(len(data))
    return [padded[i:i + 64] for i in range(0, len(padded), 64)]


def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "big") for w in words)


def sha256(data):
    chain = list(SHA256_IV)
    for block in sha256_blocks(data):
        chain = sha256_compress(chain, block)
    return words_to_bytes(chain)


def sha256_compressions(length):
    """Number of compressions that hashing length bytes costs."""
    return (length + 9 + 63) // 64


# HMAC-SHA-256 (RFC 2104)
def hmac_sha256(key, message):
    if len(key) > 64:
        key = sha256(key)
    key = key + b"\x00" * (64 - len(key))
    inner = sha256(bytes(k ^ 0x36 for k in key) + message)
    return sha256(bytes(k ^ 0x5C for k in key) + inner)


# HKDF (RFC 5869) and the TLS 1.3 label (RFC 8446, section 7.1)
def hkdf_extract(salt, ikm):
    return hmac_sha256(salt, ikm)


def hkdf_expand(prk, info, length):
    output = b""
    block = b""
    counter = 1
    while len(output) < length:
        block = hmac_sha256(prk, block + info + bytes([counter]))
        output += block
        counter += 1
    return output[:length]


def hkdf_expand_label(secret, label, context, length):
    full_label = b"tls13 " + label
    info = length.to_bytes(2, "big") + bytes([len(full_label)]) + full_label
    info += bytes([len(context)]) + context
    return hkdf_expand(secret, info, length)


def binder_chain(psk):
    """Early secret, binder key and finished key of a resumption PSK."""
    early = hkdf_extract(b"\x00" * 32, psk)
    binder_key = hkdf_expand_label(early, b"res binder", sha256(b""), 32)
    finished_key = hkdf_expand_label(binder_key, b"finished", b"", 32)
    return early, binder_key, finished_key


def resumption_binder(psk, transcript_hash):
    return hmac_sha256(binder_chain(psk)[2], transcript_hash)


# AES-128 (FIPS 197)
def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _build_sbox():
    # Build the S-box from the field inverse and the affine map
    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if _gf_mul(x, y) == 1:
                inverse[x] = y
                break
    sbox = []
    for x in range(256):
        b = inverse[x]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    inv_sbox = [0] * 256
    for x, s in enumerate(sbox):
        inv_sbox[s] = x
    return sbox, inv_sbox


SBOX, INV_SBOX = _build_sbox()
RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def aes128_round_keys(key):
    """Eleven round keys of 16 bytes, forward schedule."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


def aes128_last_round_key(key):
    return aes128_round_keys(key)[10]


def aes128_inverse_schedule(last_round_key):
    """Round keys 10 down to 0, derived from the last round key alone."""
    words = [None] * 44
    for j in range(4):
        words[40 + j] = list(last_round_key[4 * j:4 * j + 4])
    for i in range(43, 3, -1):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= RCON[i // 4 - 1]
        words[i - 4] = [a ^ b for a, b in zip(words[i], temp)]
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _shift_rows(state):
    # state is column-major: byte 4c+r is row r, column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def _inv_shift_rows(state):
    return [state[4 * ((c - r) % 4) + r] for c in range(4) for r in range(4)]


def _mix_columns(state, matrix):
    out = []
    for c in range(4):
        column = state[4 * c:4 * c + 4]
        for r in range(4):
            value = 0
            for k in range(4):
                value ^= _gf_mul(matrix[r][k], column[k])
            out.append(value)
    return out


MIX = [[2, 3, 1, 1], [1, 2, 3, 1], [1, 1, 2, 3], [3, 1, 1, 2]]
INV_MIX = [[14, 11, 13, 9], [9, 14, 11, 13], [13, 9, 14, 11], [11, 13, 9, 14]]


def aes128_encrypt_block(key, block):
    keys = aes128_round_keys(key)
    state = _add_round_key(list(block), keys[0])
    for r in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if r != 10:
            state = _mix_columns(state, MIX)
        state = _add_round_key(state, keys[r])
    return bytes(state)


def aes128_decrypt_block(last_round_key, block):
    """Inverse cipher (FIPS 197, section 5.3) keyed by the last round key."""
    keys = aes128_inverse_schedule(last_round_key)
    state = _add_round_key(list(block), keys[10])
    for r in range(9, -1, -1):
        state = _inv_shift_rows(state)
        state = [INV_SBOX[b] for b in state]
        state = _add_round_key(state, keys[r])
        if r != 0:
            state = _mix_columns(state, INV_MIX)
    return bytes(state)


def cbc_encrypt(key, iv, data):
    assert len(data) % 16 == 0
    previous = iv
    out = b""
    for i in range(0, len(data), 16):
        block = bytes(a ^ b for a, b in zip(data[i:i + 16], previous))
        previous = aes128_encrypt_block(key, block)
        out += previous
    return out


def cbc_decrypt(last_round_key, iv, data):
    assert len(data) % 16 == 0
    previous = iv
    out = b""
    for i in range(0, len(data), 16):
        block = data[i:i + 16]
        plain = aes128_decrypt_block(last_round_key, block)
        out += bytes(a ^ b for a, b in zip(plain, previous))
        previous = block
    return out
