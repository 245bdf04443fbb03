"""Blowhole-DUC reference model"""

import math

CORDIC_GAIN = 1.6467602578654548
CENTRE_TAP = round(2 ** 16 / CORDIC_GAIN) - 1

HALFBAND_ODD_PHASE = {
    23: [-34, 296, -1053, 2795, -6862, 24756, 24756, -6862, 2795, -1053, 296, -34],
    27: [29, -197, 630, -1542, 3332, -7288, 24934, 24934, -7288, 3332, -1542, 630, -197, 29],
    31: [-25, 141, -415, 954, -1930, 3708, -7561, 25026, 25026, -7561, 3708, -1930, 954, -415,
         141, -25],
    35: [22, -106, 292, -640, 1236, -2232, 3980, -7750, 25096, 25096, -7750, 3980, -2232, 1236,
         -640, 292, -106, 22],
    39: [-20, 84, -216, 454, -848, 1471, -2466, 4179, -7885, 25145, 25145, -7885, 4179, -2466,
         1471, -848, 454, -216, 84, -20],
}

ATAN_TABLE = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]

FORMAT_BFP8 = 0
FORMAT_BFP9 = 1
FORMAT_BFP10 = 2
FORMAT_MULAW8 = 3
PAYLOAD_BYTES = {FORMAT_BFP8: 24, FORMAT_BFP9: 27, FORMAT_BFP10: 30, FORMAT_MULAW8: 24}
FORMAT_WIDTH = {FORMAT_BFP8: 8, FORMAT_BFP9: 9, FORMAT_BFP10: 10, FORMAT_MULAW8: 8}
COMPRESSION_FORMAT = {(1, 8): FORMAT_BFP8, (1, 9): FORMAT_BFP9, (1, 10): FORMAT_BFP10,
                      (3, 8): FORMAT_MULAW8}

REGISTER_ADDRESS = {
    "ID": 0x00, "CONTROL": 0x01, "PRB_COUNT": 0x02, "EAXC_MAP": 0x03, "EAXC_MASK": 0x04,
    "RENORM_REF": 0x05, "NCO_FREQ_C0": 0x06, "NCO_FREQ_C1": 0x07, "NCO_PHASE_C0": 0x08,
    "NCO_PHASE_C1": 0x09, "FIFO_THRESHOLD": 0x0A, "SETTINGS_STATUS": 0x10, "STATUS": 0x11,
    "PRB_WRITTEN": 0x12, "PRB_DROPPED": 0x13, "PRB_DISCARDED": 0x14, "PACKET_DROPPED": 0x15,
    "UNDERFLOW_COUNT": 0x16, "ENTRY_SENT": 0x17,
}

# address: (reset value, writable bits); read-only registers have no writable bits
REGISTER_LAYOUT = {
    0x00: (0x0D0C0101, 0x00000000),
    0x01: (0x00000000, 0x00000003),
    0x02: (273, 0x000001FF),
    0x03: (0x00010000, 0xFFFFFFFF),
    0x04: (0x0000FFFF, 0x0000FFFF),
    0x05: (0x00000000, 0x00000F0F),
    0x06: (0x00000000, 0xFFFFFFFF),
    0x07: (0x00000000, 0xFFFFFFFF),
    0x08: (0x00000000, 0xFFFFFFFF),
    0x09: (0x00000000, 0xFFFFFFFF),
    0x0A: (32, 0x000000FF),
}


def sat16(value):
    return min(max(value, -32768), 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def halfband_taps(taps):
    return HALFBAND_ODD_PHASE[taps]


# Fronthaul parser

class Settings:
    def __init__(self, prb_count=273, eaxc_c0=0x0000, eaxc_c1=0x0001, eaxc_mask=0xFFFF):
        self.prb_count = prb_count
        self.eaxc_c0 = eaxc_c0
        self.eaxc_c1 = eaxc_c1
        self.eaxc_mask = eaxc_mask


class Entry:
    def __init__(self, carrier, prb, fmt, exponent, payload, sos, beat):
        self.carrier = carrier
        self.prb = prb
        self.format = fmt
        self.exponent = exponent
        self.payload = bytes(payload)
        self.sos = sos
        self.beat = beat

    def bits(self):
        value = int.from_bytes(self.payload.ljust(30, b"\0"), "little")
        value |= self.exponent << 240
        value |= self.format << 244
        value |= self.prb << 246
        value |= self.sos << 255
        return value


class Ingress:
    """Beat-level parser of the fronthaul stream, as seen by the entry buffer."""

    def __init__(self, settings):
        self.settings = settings
        self.entries = []
        self.reset()

    def reset(self):
        self.counters = {"PRB_WRITTEN": 0, "PRB_DROPPED": 0, "PRB_DISCARDED": 0,
                         "PACKET_DROPPED": 0}
        self.discard = True
        self.packet = []
        self.packet_beats = []
        self.packet_limits = []
        self.error_offset = None
        # Each carrier's key of its last written entry, and whether none was written since a reset
        self.last_key = [None, None]
        self.first = [True, True]

    def core_reset(self):
        self.first = [True, True]

    def beat(self, data, keep, last, user, index):
        if self.discard:
            if last:
                self.discard = False
            return
        count = 8
        if last:
            count = 0
            while count < 8 and (keep >> count) & 1:
                count += 1
        if user and self.error_offset is None:
            self.error_offset = len(self.packet)
        self.packet.extend(((data >> (8 * i)) & 0xFF) for i in range(count))
        self.packet_beats.extend([index] * count)
        # The PRB count applied when each byte arrives: the section header and each PRB use the
        # value applied at the beat that completes them
        self.packet_limits.extend([self.settings.prb_count] * count)
        if last:
            self._parse(self.packet, self.error_offset)
            self.packet = []
            self.packet_beats = []
            self.packet_limits = []
            self.error_offset = None

    def _write(self, carrier, prb, fmt, exponent, payload, key, index):
        # sos compares the packet's key with that of the carrier's last written entry
        sos = self.first[carrier] or key != self.last_key[carrier]
        self.first[carrier] = False
        self.last_key[carrier] = key
        self.entries.append(Entry(carrier, prb, fmt, exponent, payload, int(sos), index))
        self.counters["PRB_WRITTEN"] = (self.counters["PRB_WRITTEN"] + 1) & 0xFFFF

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def _parse(self, packet, error_offset):
        # An errored beat cuts the packet where it starts; its bytes never count
        errored = error_offset is not None
        usable = packet[:error_offset] if errored else packet
        if len(usable) < 12:
            if errored:
                self._count("PACKET_DROPPED")
            return
        s = self.settings
        header = usable[:12]
        pcid = (header[4] << 8) | header[5]
        if (pcid & s.eaxc_mask) == (s.eaxc_c0 & s.eaxc_mask):
            carrier = 0
        elif (pcid & s.eaxc_mask) == (s.eaxc_c1 & s.eaxc_mask):
            carrier = 1
        else:
            carrier = None
        good = (header[0] >> 4) == 1 and header[1] == 0 and (header[8] >> 7) == 1 \
            and ((header[8] >> 4) & 7) == 1 and carrier is not None
        if not good:
            self._count("PACKET_DROPPED")
            return
        key = (header[9], header[10], header[11])
        limits = self.packet_limits
        position = 12
        while True:
            if len(usable) - position < 6:
                break
            section = usable[position:position + 6]
            word = int.from_bytes(bytes(section[:4]), "big")
            rb = (word >> 19) & 1
            start = (word >> 8) & 0x3FF
            number = word & 0xFF
            width = section[4] >> 4
            method = section[4] & 0xF
            fmt = COMPRESSION_FORMAT.get((method, width))
            if rb or fmt is None:
                self._count("PACKET_DROPPED")
                return
            # numPrbu = 0: the PRB count applied at the section header
            limit = limits[position + 5]
            position += 6
            if number == 0:
                number = limit - start if start < limit else 0
            size = 1 + PAYLOAD_BYTES[fmt]
            for i in range(number):
                remaining = len(usable) - position
                if remaining < size:
                    # tlast or an errored beat inside the PRB discards it
                    if remaining > 0:
                        self._count("PRB_DISCARDED")
                    if errored:
                        self._count("PACKET_DROPPED")
                    return
                prb = start + i
                param = usable[position]
                payload = usable[position + 1:position + size]
                position += size
                # The range check: the PRB count applied at the PRB
                if prb >= limits[position - 1]:
                    self._count("PRB_DROPPED")
                    continue
                # An entry is complete with the beat that brings its last byte
                self._write(carrier, prb, fmt, param & 0xF, payload, key,
                            self.packet_beats[position - 1])
        if errored:
            self._count("PACKET_DROPPED")


def packet_beats(packet, user_beat=None):
    """Split packet bytes into (data, keep, last, user) beats."""
    beats = []
    for offset in range(0, len(packet), 8):
        chunk = packet[offset:offset + 8]
        data = int.from_bytes(bytes(chunk).ljust(8, b"\0"), "little")
        last = offset + 8 >= len(packet)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        user = int(user_beat is not None and offset // 8 == user_beat)
        beats.append((data, keep, int(last), user))
    return beats


def build_packet(pcid, key, sections, revision=1, message=0, direction=1, version=1):
    """sections: list of (start, number, width, method, prbs, rb); prbs: list of (param, payload)."""
    frame, subframe_slot_symbol = key[0], (key[1] << 8) | key[2]
    out = [(revision << 4), message, 0, 0, pcid >> 8, pcid & 0xFF, 0, 0,
           (direction << 7) | (version << 4), frame, subframe_slot_symbol >> 8,
           subframe_slot_symbol & 0xFF]
    for start, number, width, method, prbs, rb in sections:
        word = (start << 8) | number | (rb << 19)
        out += list(word.to_bytes(4, "big")) + [(width << 4) | method, 0]
        for param, payload in prbs:
            out += [param] + list(payload)
    size = len(out) - 4
    out[2], out[3] = (size >> 8) & 0xFF, size & 0xFF
    return out


def symbol_key(frame, subframe, slot, symbol):
    return (frame & 0xFF, ((subframe & 0xF) << 4) | ((slot >> 2) & 0xF),
            ((slot & 3) << 6) | (symbol & 0x3F))


# Decompressor

def unpack_values(payload, width):
    stream = int.from_bytes(bytes(payload), "big")
    total = len(payload) * 8
    values = []
    for v in range(24):
        shift = total - (v + 1) * width
        values.append((stream >> shift) & ((1 << width) - 1))
    return values


def mulaw_expand(code):
    sign = code >> 7
    exponent = (code >> 4) & 7
    mantissa = code & 0xF
    magnitude = ((2 * mantissa + 33) << exponent) - 33
    return -magnitude if sign else magnitude


def expand_entry(entry):
    width = FORMAT_WIDTH[entry.format]
    codes = unpack_values(entry.payload[:PAYLOAD_BYTES[entry.format]], width)
    out = []
    for code in codes:
        if entry.format == FORMAT_MULAW8:
            value = mulaw_expand(code)
        else:
            value = signed(code, width)
        out.append(sat16(value * (1 << entry.exponent)))
    return out


def entry_transfers(entry):
    values = expand_entry(entry)
    transfers = []
    for group in range(3):
        data = 0
        for k in range(4):
            element = 4 * group + k
            i_value = values[2 * element] & 0xFFFF
            q_value = values[2 * element + 1] & 0xFFFF
            data |= (i_value | (q_value << 16)) << (32 * k)
        transfers.append({"data": data, "carrier": entry.carrier, "prb": entry.prb,
                          "group": group, "sos": entry.sos})
    return transfers


def arbitrate(entries, available=None):
    """Order of service when both buffers are already full: round robin by entry."""
    queues = [[e for e in entries if e.carrier == c] for c in (0, 1)]
    order = []
    last = 1
    while queues[0] or queues[1]:
        pick = 1 - last
        if not queues[pick]:
            pick = last
        order.append(queues[pick].pop(0))
        last = pick
    return order


# Return path

def renormalize(value, exponent, reference):
    shift = exponent - reference
    if shift >= 0:
        return sat16(value * (1 << shift))
    return sat16((value + (1 << (-shift - 1))) >> (-shift))


def cordic(x, y, angle):
    """Rotate (x, y) counter-clockwise by angle / 2^18 of a turn."""
    quadrant = ((angle + (1 << 15)) & 0x3FFFF) >> 16
    residual = (((angle + (1 << 15)) & 0xFFFF)) - (1 << 15)
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    big_x, big_y, z = x * 4, y * 4, residual
    for i, atan in enumerate(ATAN_TABLE):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - atan
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + atan
    return sat16((big_x + 2) >> 2), sat16((big_y + 2) >> 2)


class Carrier:
    """One carrier chain from renormalizer to rotator, fresh from its enable."""

    def __init__(self, taps, reference, frequency, phase_offset):
        self.coefficients = halfband_taps(taps)
        self.k = (taps - 3) // 4
        self.history = [(0, 0)] * (len(self.coefficients))
        self.reference = reference
        self.frequency = frequency
        self.phase_offset = phase_offset
        self.phase = 0

    def _rotate(self, sample):
        angle = ((self.phase + self.phase_offset) & 0xFFFFFFFF) >> 14
        self.phase = (self.phase + self.frequency) & 0xFFFFFFFF
        return cordic(sample[0], sample[1], angle)

    def step(self, i_value, q_value, exponent, nco, from_second=False):
        x = (renormalize(i_value, exponent, self.reference),
             renormalize(q_value, exponent, self.reference))
        self.history = [x] + self.history[:-1]
        first = []
        for part in (0, 1):
            total = sum(c * h[part] for c, h in zip(self.coefficients, self.history))
            first.append(sat16((total + (1 << 15)) >> 16))
        centre = self.history[self.k]
        second = [sat16((CENTRE_TAP * centre[part] + (1 << 15)) >> 16) for part in (0, 1)]

        # Take the new NCO values at the sample they start from
        if not from_second:
            self.frequency, self.phase_offset = nco
        first = self._rotate(first)
        self.frequency, self.phase_offset = nco
        return first, self._rotate(second)


def split_transfer(transfer):
    c0, c1, e0, e1, sos = transfer
    return [(signed(c0, 16), signed(c0 >> 16, 16)), (signed(c1, 16), signed(c1 >> 16, 16))], \
        [e0, e1], sos


def pack_word(first, second):
    return (first[0] & 0xFFFF) | ((first[1] & 0xFFFF) << 16) | ((second[0] & 0xFFFF) << 32) \
        | ((second[1] & 0xFFFF) << 48)


class ReturnPath:
    """Return path from the IFFT port to the output FIFO word, from a core reset on."""

    def __init__(self, taps=31):
        self.taps = taps
        self.exponent = [0, 0]
        self.reference = [0, 0]
        self.frequency = [0, 0]
        self.phase_offset = [0, 0]
        self.nco_from_second = False
        self.carriers = [None, None]

    def configure(self, renorm_ref=None, nco_freq=None, nco_phase=None, nco_from_second=False):
        """New values apply from the next step, the NCO ones from its second sample if asked."""
        if renorm_ref is not None:
            self.reference = [renorm_ref & 0xF, (renorm_ref >> 8) & 0xF]
        if nco_freq is not None:
            self.frequency = list(nco_freq)
        if nco_phase is not None:
            self.phase_offset = list(nco_phase)
        if nco_freq is not None or nco_phase is not None:
            self.nco_from_second = nco_from_second

    def enable(self, carrier, on):
        if on and self.carriers[carrier] is None:
            self.carriers[carrier] = Carrier(self.taps, self.reference[carrier],
                                             self.frequency[carrier],
                                             self.phase_offset[carrier])
        elif not on:
            self.carriers[carrier] = None

    def step(self, transfer):
        """Returns the word and each carrier's own (first, second) samples."""
        samples, exponents, sos = split_transfer(transfer)
        if sos:
            self.exponent = list(exponents)
        parts = [None, None]
        for c in (0, 1):
            chain = self.carriers[c]
            if chain is not None:
                chain.reference = self.reference[c]
                parts[c] = chain.step(samples[c][0], samples[c][1], self.exponent[c],
                                      (self.frequency[c], self.phase_offset[c]),
                                      self.nco_from_second)
        self.nco_from_second = False
        return combine(parts), parts


def combine(parts):
    out = []
    for index in (0, 1):
        i_sum = sum(p[index][0] for p in parts if p is not None)
        q_sum = sum(p[index][1] for p in parts if p is not None)
        out.append((sat16(i_sum), sat16(q_sum)))
    return pack_word(out[0], out[1])


def word_samples(word):
    return [(signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16))]


def stopband_level_db(taps):
    """Largest response of the interpolator over its stopband, relative to DC."""
    odd = halfband_taps(taps)
    k = (taps - 3) // 4
    response = {}
    for i, c in enumerate(odd):
        response[2 * i] = c
    response[2 * k + 1] = CENTRE_TAP
    worst = -200.0
    dc = sum(response.values())
    for step in range(0, 201):
        f = 0.35 + step * 0.15 / 200
        re = sum(c * math.cos(2 * math.pi * f * n) for n, c in response.items())
        im = sum(c * math.sin(2 * math.pi * f * n) for n, c in response.items())
        level = 20 * math.log10(max(math.hypot(re, im), 1e-9) / dc)
        worst = max(worst, level)
    return worst
