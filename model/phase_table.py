"""Phase-to-I/Q table of the neighbor canceller."""

import math

TABLE_WORDS = 256
ONE = 16384

# The regenerated neighbor is the tracker's amplitude, the pulse peak, times
# this gain. It is the least-squares fit of the canceller's phase ramps to the
# principal-pulse SOQPSK-TG signal, whose envelope between the peaks exceeds
# the peak value, and it holds from 2 to 29 Mbit/s.
GAIN = 1.10


def table_words(gain=GAIN):
    """256 words {cos[15:0], sin[15:0]} in Q2.14, entry k at phase k/256 of a cycle."""
    if not 0.0 < gain < 2.0:
        raise ValueError("the gain must lie between 0 and 2")
    words = []
    for index in range(TABLE_WORDS):
        angle = 2.0 * math.pi * index / TABLE_WORDS
        cos_value = round(ONE * gain * math.cos(angle))
        sin_value = round(ONE * gain * math.sin(angle))
        words.append(((cos_value & 0xFFFF) << 16) | (sin_value & 0xFFFF))
    return words


def write_hex(path, gain=GAIN):
    """Write the table as one 8-digit hex word a line ($readmemh)."""
    with open(path, "w") as handle:
        for word in table_words(gain):
            handle.write(f"{word:08x}\n")


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Write the phase table for $readmemh.")
    parser.add_argument("output")
    parser.add_argument("--gain", type=float, default=GAIN)
    args = parser.parse_args()
    write_hex(args.output, args.gain)
