# ----------------------------------------------------------------------------
# pilots.py : DPCCH slot formats and pilot patterns
# ----------------------------------------------------------------------------

from .arith import SYMBOL

# ----------------------------------------------------------------------------
# Slot formats: pilot, TFCI, FBI and TPC bits
# ----------------------------------------------------------------------------

SLOT_FORMATS = {
    0: (6, 2, 0, 2),
    1: (8, 0, 0, 2),
    2: (5, 2, 1, 2),
    3: (7, 0, 1, 2),
    4: (6, 0, 2, 2),
}

# ----------------------------------------------------------------------------
# Frame synchronization words, character k for slot number k
# ----------------------------------------------------------------------------

SYNC_WORDS = (
    "100011110101100",
    "101001101110000",
    "110001001101011",
    "001010000111011",
)

# Pilot bits per pilot count: "1" is a constant one, a digit m word Wm
PILOT_LAYOUTS = {
    5: "W1 W2 1 W3 W4",
    6: "1 W1 W2 1 W3 W4",
    7: "1 W1 W2 1 W3 W4 1",
    8: "1 W1 1 W2 1 W3 1 W4",
}


def field_bits(format):
    """Pilot, TFCI, FBI and TPC bit counts of a slot format."""
    return SLOT_FORMATS[format]


def pilot_symbols(format, S):
    """P, the pilot symbols inside a slot of S chips."""
    return min(SLOT_FORMATS[format][0], S // SYMBOL)


def pilot_bits(format, slot_number):
    """All Npilot pilot bits (0 or 1) of the slot format at a slot number."""
    bits = []
    for item in PILOT_LAYOUTS[SLOT_FORMATS[format][0]].split():
        if item == "1":
            bits.append(1)
        else:
            bits.append(int(SYNC_WORDS[int(item[1]) - 1][slot_number]))
    return bits
