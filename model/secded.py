# ------------------------------------------------------------------------------
# secded.py: SEC-DED (128,120) code of the record store
# ------------------------------------------------------------------------------

DATA_BITS = 120
ROW_BITS = 128
DATA_MASK = (1 << DATA_BITS) - 1

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# Hamming positions
POSITIONS = [p for p in range(3, 128) if p & (p - 1)]
assert len(POSITIONS) == DATA_BITS
BIT_AT_POSITION = {p: i for i, p in enumerate(POSITIONS)}

CHECK_MASKS = []
for k in range(7):
    mask = 0
    for i, p in enumerate(POSITIONS):
        if p >> k & 1:
            mask |= 1 << i
    CHECK_MASKS.append(mask)


def parity(value):
    return bin(value).count("1") & 1


def checks(data):
    low = 0
    for k, mask in enumerate(CHECK_MASKS):
        low |= parity(data & mask) << k
    return low | (parity(data) ^ parity(low)) << 7


def encode(data):
    assert 0 <= data <= DATA_MASK
    return (~checks(data) & 0xFF) << DATA_BITS | data


def decode(row):
    """Return (status, corrected data) of a stored row."""
    data = row & DATA_MASK
    received = ~(row >> DATA_BITS) & 0xFF
    syndrome = (checks(data) ^ received) & 0x7F
    overall = parity(data) ^ parity(received)
    if not overall:
        return (CLEAN if syndrome == 0 else UNCORRECTABLE), data
    if syndrome & (syndrome - 1) == 0:
        return CORRECTED, data
    return CORRECTED, data ^ 1 << BIT_AT_POSITION[syndrome]
