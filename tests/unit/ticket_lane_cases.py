#!/usr/bin/env python3
"""Write the ticket lane bench cases to tests/cases/ticket_lane_keys.hex and ticket_lane_tickets.hex."""
import hashlib
import hmac
import random
import sys
from pathlib import Path

SBOX = []


def gf_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return result


def build_sbox():
    for x in range(256):
        inverse = next((y for y in range(256) if gf_mul(x, y) == 1), 0)
        value = inverse
        for shift in range(1, 5):
            value ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        SBOX.append(value ^ 0x63)


def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= rcon
            rcon = gf_mul(rcon, 2)
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


def encrypt_block(round_keys, block):
    state = [a ^ b for a, b in zip(block, round_keys[0])]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(4 * ((c + r) % 4)) + r] for c in range(4) for r in range(4)]
        if round_index < 10:
            mixed = []
            for c in range(4):
                column = state[4 * c:4 * c + 4]
                for r in range(4):
                    mixed.append(gf_mul(column[r], 2) ^ gf_mul(column[(r + 1) % 4], 3)
                                 ^ column[(r + 2) % 4] ^ column[(r + 3) % 4])
            state = mixed
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return bytes(state)


def cbc_encrypt(key, iv, plain):
    round_keys = expand_key(key)
    chain = iv
    out = b""
    for i in range(0, len(plain), 16):
        chain = encrypt_block(round_keys, bytes(a ^ b for a, b in zip(plain[i:i + 16], chain)))
        out += chain
    return out


def padded_blocks(hmac_message):
    length_bits = (64 + len(hmac_message)) * 8
    data = hmac_message + b"\x80"
    while (len(data) + 8) % 64:
        data += b"\x00"
    data += length_bits.to_bytes(8, "big")
    return [data[i:i + 64] for i in range(0, len(data), 64)]


class Key:
    def __init__(self, slot, name, aes_key, hmac_key, set_valid=1):
        self.slot = slot
        self.name = name
        self.aes_key = aes_key
        self.last_round_key = expand_key(aes_key)[10]
        self.hmac_key = hmac_key
        self.set_valid = set_valid

    def record(self):
        data = self.name + self.last_round_key + self.hmac_key
        return "%02x%02x%s" % (self.slot, self.set_valid, data.hex())


def make_name(rng, slot):
    name = bytearray(rng.randbytes(16))
    name[15] = (name[15] & 0xC0) | slot
    return bytes(name)


def ticket_record(key, name, iv, plain, code, state_length=None, extra=b"", cut=0, bad_mac=False):
    cipher = cbc_encrypt(key.aes_key, iv, plain)
    length = len(cipher) if state_length is None else state_length
    body = name + iv + length.to_bytes(2, "big") + cipher
    mac = hmac.new(key.hmac_key, body, hashlib.sha256).digest()
    sent_mac = bytearray(mac)
    if bad_mac:
        sent_mac[7] ^= 0x10
    message = body + bytes(sent_mac) + extra
    if cut:
        message = message[:-cut]
    blocks = padded_blocks(body) if code in (0, 2) else []
    head = "%04x%02x%02x%02x" % (len(message), code, name[15] & 0x3F, len(blocks)) + "0" * 118
    lines = [head]
    stored = message[:192].ljust(192, b"\x00")
    lines += [stored[i:i + 64].hex() for i in range(0, 192, 64)]
    for i in range(3):
        lines.append(blocks[i].hex() if i < len(blocks) else "0" * 128)
    lines.append(key.hmac_key.hex() + mac.hex())
    plain_psk = plain[:32] if len(plain) >= 32 else bytes(32)
    lines.append(plain_psk.hex() + "0" * 64)
    return lines


def main():
    build_sbox()
    rng = random.Random(5077)

    # FIPS 197 appendix C.1 and NIST SP 800-38A section F.2.2 keys
    kat_key = bytes(range(16))
    cbc_key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    keys = [
        Key(1, make_name(rng, 1), kat_key, rng.randbytes(32)),
        Key(2, make_name(rng, 2), cbc_key, rng.randbytes(32)),
        Key(5, make_name(rng, 5), rng.randbytes(16), rng.randbytes(32)),
        Key(5, make_name(rng, 5), rng.randbytes(16), rng.randbytes(32)),
        Key(63, make_name(rng, 63), rng.randbytes(16), rng.randbytes(32)),
        Key(63, bytes(16), bytes(16), bytes(32), set_valid=0),
        Key(40, make_name(rng, 40), rng.randbytes(16), rng.randbytes(32)),
    ]
    assert keys[0].last_round_key.hex() == "13111d7fe3944a17f307a78b4d2b30c5"
    assert keys[1].last_round_key.hex() == "d014f9a8c9ee2589e13f0cc8b6630ca6"

    kat_plain = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert encrypt_block(expand_key(kat_key), kat_plain).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a"
    cbc_iv = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    cbc_plain = bytes.fromhex("6bc1bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e51"
                              "30c81c46a35ce411e5fbc1191a0a52eff69f2445df4f9b17ad2b417be66c3710")
    assert cbc_encrypt(cbc_key, cbc_iv, cbc_plain).hex() == (
        "7649abac8119b246cee98e9b12e9197d5086cb9b507219ee95db113a917678b2"
        "73bed6b8e3c1743b7116e69e222295163ff1caa1681fac09120eca307586e1a7")

    k_kat, k_cbc, k_old, k_new, k_63, _, k_40 = keys
    tickets = []

    def add(key, name=None, state=64, code=0, **options):
        plain = options.pop("plain", None) or rng.randbytes(state)
        iv = options.pop("iv", None) or rng.randbytes(16)
        tickets.append(ticket_record(key, name or key.name, iv, plain, code, **options))

    add(k_kat, plain=kat_plain + rng.randbytes(16), iv=bytes(16))          # 0 FIPS 197 C.1
    add(k_cbc, plain=cbc_plain, iv=cbc_iv)                                 # 1 SP 800-38A F.2.2
    add(k_old)                                                             # 2 good, 130 bytes
    add(k_old, code=2, bad_mac=True)                                       # 3 bad MAC
    add(k_old, name=make_name(rng, 9), code=3)                             # 4 slot never written
    wrong = bytearray(k_old.name)
    wrong[3] ^= 0x01
    add(k_old, name=bytes(wrong), code=3)                                  # 5 key name differs
    add(k_40, state=112)                                                   # 6 largest, 178 bytes
    add(k_40, state=112, code=4, extra=b"\x5a")                            # 7 179 bytes
    add(k_old, state=48, code=4, state_length=40, cut=8)                   # 8 N = 40
    add(k_63, state=32)                                                    # 9 smallest, 98 bytes
    add(k_old, state=80)                                                   # 10 two blocks, largest
    add(k_old, state=96)                                                   # 11 three blocks, smallest
    add(k_old, code=3)                                                     # 12 old name after rewrite
    add(k_new)                                                             # 13 new key after rewrite
    add(k_63, state=32, code=3)                                            # 14 slot made invalid
    add(k_old, state=32, code=4, cut=78)                                   # 15 20 bytes
    add(k_old, state=64, code=4, extra=rng.randbytes(170))                 # 16 300 bytes
    add(k_63, state=32, code=4, cut=1)                                     # 17 97 bytes
    add(k_old, state=128, code=4)                                          # 18 N = 128
    add(k_old, state=16, code=4)                                           # 19 N = 16

    root = Path(__file__).resolve().parents[2]
    header = "// generated by tests/unit/ticket_lane_cases.py\n"
    (root / "tests/cases/ticket_lane_keys.hex").write_text(
        header + "".join(k.record() + "\n" for k in keys))
    (root / "tests/cases/ticket_lane_tickets.hex").write_text(
        header + "".join("".join(line + "\n" for line in t) for t in tickets))
    print("wrote %d keys and %d tickets" % (len(keys), len(tickets)), file=sys.stderr)


if __name__ == "__main__":
    main()
