"""Fronthaul traffic cases"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import duc_model as model  # noqa: E402

EAXC_C0 = 0x0123
EAXC_C1 = 0x0456
EAXC_MASK = 0x0FFF

WIDTH_METHOD = {model.FORMAT_BFP8: (8, 1), model.FORMAT_BFP9: (9, 1),
                model.FORMAT_BFP10: (10, 1), model.FORMAT_MULAW8: (8, 3)}


class Stream:
    """Beats offered to the fronthaul port, with the points where rst_fh_n is pulsed."""

    def __init__(self):
        self.beats = []

    def flush(self):
        # The ingress drops everything up to the first tlast after its reset
        self.beats.append((0xDEADBEEF0BADF00D, 0x0F, 1, 0, 0))

    def packet(self, packet, user_beat=None, cut=None):
        if cut is not None:
            packet = packet[:cut]
        for data, keep, last, user in model.packet_beats(packet, user_beat):
            self.beats.append((data, keep, last, user, 0))

    def raw(self, beats):
        for data, keep, last, user in beats:
            self.beats.append((data, keep, last, user, 0))

    def mark_reset(self, count):
        data, keep, last, user, _ = self.beats[count]
        self.beats[count] = (data, keep, last, user, 1)


def pcid(carrier, rng):
    base = EAXC_C1 if carrier else EAXC_C0
    return base | (rng.randrange(16) << 12)


def prb(rng, fmt, exponent=None):
    if exponent is None:
        exponent = rng.choice([0, 1, 2, 3, 4, 5, 6, rng.randrange(16)])
    param = (rng.randrange(16) << 4) | exponent
    return param, bytes(rng.randrange(256) for _ in range(model.PAYLOAD_BYTES[fmt]))


def section(rng, start, number, fmt, count=None, exponent=None):
    width, method = WIDTH_METHOD[fmt]
    count = number if count is None else count
    return (start, number, width, method, [prb(rng, fmt, exponent) for _ in range(count)], 0)


# Sustained traffic on both carriers, mixed formats
def traffic(rng, symbols):
    stream = Stream()
    stream.flush()
    formats = [model.FORMAT_BFP9] * 4 + [model.FORMAT_BFP8, model.FORMAT_BFP10,
                                         model.FORMAT_MULAW8]
    for symbol in range(symbols):
        key = model.symbol_key(symbol // 112, (symbol // 14) % 8, 0, symbol % 14)
        for carrier in (0, 1):
            sections = []
            start = rng.randrange(0, 200)
            for _ in range(rng.choice([1, 1, 2, 3])):
                number = rng.randrange(1, 7)
                sections.append(section(rng, start, number, rng.choice(formats)))
                start = min(start + number + rng.randrange(0, 8), 266)
            stream.packet(model.build_packet(pcid(carrier, rng), key, sections))
    return stream


# Every format, every exponent and shift, mantissa extremes, all mu-law codes
def formats(rng):
    stream = Stream()
    stream.flush()
    symbol = 0
    for fmt in (model.FORMAT_BFP8, model.FORMAT_BFP9, model.FORMAT_BFP10, model.FORMAT_MULAW8):
        width, method = WIDTH_METHOD[fmt]
        prbs = [prb(rng, fmt, exponent) for exponent in range(16)]
        size = model.PAYLOAD_BYTES[fmt]
        if fmt == model.FORMAT_MULAW8:
            codes = list(range(256))
            for index in range(11):
                chunk = (codes[24 * index:24 * index + 24] + [0x7F, 0xFF] * 12)[:24]
                prbs.append((index % 16, bytes(chunk)))
        else:
            most_positive = (1 << (width - 1)) - 1
            most_negative = 1 << (width - 1)
            for exponent in (0, 7, 15):
                for value in (most_positive, most_negative):
                    bits = 0
                    for v in range(24):
                        bits = (bits << width) | (value if v % 3 else (v * 37) % (1 << width))
                    bits <<= size * 8 - 24 * width
                    prbs.append((exponent, bits.to_bytes(size, "big")))
        for carrier in (0, 1):
            key = model.symbol_key(0, 0, 0, symbol)
            start = 10 + 30 * fmt
            stream.packet(model.build_packet(pcid(carrier, rng), key,
                                             [(start, len(prbs), width, method, prbs, 0)]))
            symbol += 1
    return stream


# Packets across PRB 50, for a PRB count written twice in quick succession
def last_write(rng):
    stream = Stream()
    stream.flush()
    for symbol in range(4):
        key = model.symbol_key(5, 0, 1, symbol)
        for carrier in (0, 1):
            stream.packet(good_packet(rng, carrier, key, 44 + symbol, 10, model.FORMAT_BFP8))
    return stream


def good_packet(rng, carrier, key, start, number, fmt=model.FORMAT_BFP9):
    return model.build_packet(pcid(carrier, rng), key, [section(rng, start, number, fmt)])


# Design review R6 traces, the start-of-symbol cases and header faults
def malformed(rng):
    stream = Stream()
    stream.flush()
    key = [model.symbol_key(3, 1, 2, s) for s in range(14)]

    # startPrbu 520: four PRBs past prb_count, none wraps onto PRB 8 to 11
    stream.packet(good_packet(rng, 0, key[0], 8, 4))
    stream.packet(good_packet(rng, 0, key[0], 520, 4))
    stream.packet(good_packet(rng, 0, key[0], 12, 2))

    # startPrbu 260, numPrbu 20: PRBs 273 to 279 dropped
    stream.packet(good_packet(rng, 1, key[1], 260, 20))

    # tlast 10 bytes into a PRB: the next header must not complete it
    packet = good_packet(rng, 0, key[2], 30, 3, model.FORMAT_BFP10)
    stream.packet(packet, cut=12 + 6 + 2 * 31 + 10)
    stream.packet(good_packet(rng, 0, key[2], 40, 2, model.FORMAT_BFP10))

    # tlast inside a section header counts nothing
    packet = model.build_packet(pcid(1, rng), key[2], [section(rng, 50, 1, model.FORMAT_BFP8),
                                                       section(rng, 60, 1, model.FORMAT_BFP8)])
    stream.packet(packet, cut=12 + 6 + 25 + 3)

    # Header faults: each packet dropped and counted once
    faults = [dict(revision=2), dict(message=2), dict(direction=0), dict(version=2)]
    for fault in faults:
        packet = model.build_packet(pcid(0, rng), key[3], [section(rng, 70, 2,
                                                                   model.FORMAT_BFP9)], **fault)
        stream.packet(packet)
    stream.packet(model.build_packet(0x0789, key[3], [section(rng, 70, 2, model.FORMAT_BFP9)]))
    for width, method in ((12, 1), (9, 3), (8, 2), (0, 1)):
        bad = (70, 1, width, method, [prb(rng, model.FORMAT_BFP8)], 0)
        stream.packet(model.build_packet(pcid(1, rng), key[3], [bad]))
    rb_section = list(section(rng, 80, 1, model.FORMAT_BFP8))
    rb_section[5] = 1
    stream.packet(model.build_packet(pcid(0, rng), key[3],
                                     [section(rng, 75, 2, model.FORMAT_BFP8), tuple(rb_section)]))

    # tuser inside a PRB: PRBs before it stay, the packet is dropped
    packet = good_packet(rng, 1, key[4], 90, 4, model.FORMAT_BFP8)
    stream.packet(packet, user_beat=(12 + 6 + 2 * 25 + 12) // 8)
    # tuser in the common header
    stream.packet(good_packet(rng, 1, key[4], 95, 2, model.FORMAT_BFP8), user_beat=1)

    # numPrbu 0: the rest of the carrier, or nothing past prb_count
    stream.packet(model.build_packet(pcid(0, rng), key[5],
                                     [section(rng, 270, 0, model.FORMAT_MULAW8, count=3)]))
    stream.packet(model.build_packet(pcid(0, rng), key[5],
                                     [section(rng, 300, 0, model.FORMAT_MULAW8, count=0),
                                      section(rng, 100, 1, model.FORMAT_MULAW8)]))

    # Trailing bytes short of a section header are ignored
    packet = good_packet(rng, 1, key[5], 110, 1, model.FORMAT_BFP8) + [0x55] * 5
    stream.packet(packet)

    # A symbol whose only section starts at PRB 100 opens with sos
    stream.packet(good_packet(rng, 0, key[6], 100, 3))

    # A frame that ends inside PRB 0, then one from PRB 53: sos stays pending
    packet = good_packet(rng, 1, key[7], 0, 2, model.FORMAT_BFP8)
    stream.packet(packet, cut=12 + 6 + 14)
    stream.packet(good_packet(rng, 1, key[7], 53, 2, model.FORMAT_BFP8))

    # Reset in mid-packet: the first beats after rst_fh_n are a packet's tail
    stream.packet(good_packet(rng, 0, key[8], 120, 2))
    decoy = good_packet(rng, 0, key[9], 0, 6)
    # Make the tail start with bytes that parse as a valid header
    header = good_packet(rng, 0, key[9], 140, 1)[:18]
    decoy[24:42] = header
    first = len(stream.beats)
    stream.packet(decoy)
    stream.beats = stream.beats[:first] + stream.beats[first + 3:]
    stream.mark_reset(first)
    stream.packet(good_packet(rng, 0, key[9], 150, 2))
    stream.packet(good_packet(rng, 1, key[9], 150, 2))
    symbol_keys(stream)
    return stream


# Design review N1: sos compares the key with that of the carrier's last written entry, so a packet
# that writes nothing between two packets of one key leaves sos = 0. A generator of its own keeps the
# other cases' data unchanged.
def symbol_keys(stream):
    rng = random.Random(1801)
    first, other = model.symbol_key(4, 2, 1, 0), model.symbol_key(4, 2, 1, 1)
    # Carrier 0: K1 writes, K2 lies wholly past prb_count, K1 writes again with sos = 0
    stream.packet(good_packet(rng, 0, first, 160, 1))
    stream.packet(good_packet(rng, 0, other, 280, 2))
    stream.packet(good_packet(rng, 0, first, 161, 1))
    # Carrier 1: K1 writes, K2 ends inside its first PRB (discarded), K1 writes again with sos = 0
    stream.packet(good_packet(rng, 1, first, 170, 1))
    stream.packet(good_packet(rng, 1, other, 171, 2, model.FORMAT_BFP8), cut=12 + 6 + 20)
    stream.packet(good_packet(rng, 1, first, 172, 1))
    # Carrier 0: K2 as a section of numPrbu = 0 past prb_count writes nothing, then K1 again
    stream.packet(model.build_packet(pcid(0, rng), other,
                                     [section(rng, 300, 0, model.FORMAT_BFP8, count=0)]))
    stream.packet(good_packet(rng, 0, first, 162, 1))
    # Carrier 1 writes K2 while carrier 0 stays on K1: each carrier keeps its own key
    stream.packet(good_packet(rng, 1, other, 173, 1))
    stream.packet(good_packet(rng, 0, first, 163, 1))


def run_ingress(stream, settings):
    ingress = model.Ingress(settings)
    for index, (data, keep, last, user, reset) in enumerate(stream.beats):
        if reset:
            ingress.reset()
        ingress.beat(data, keep, last, user, index)
    return ingress
