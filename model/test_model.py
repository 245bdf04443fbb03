"""Reference model unit tests"""

import math

import pytest

import duc_model as model


def test_cordic_dc_at_zero_and_quarter_turn():
    gain = model.CORDIC_GAIN
    assert model.cordic(16384, 0, 0) == (round(16384 * gain), 0)
    assert model.cordic(16384, 0, 1 << 16) == (0, round(16384 * gain))
    i_value, q_value = model.cordic(16384, 0, 1 << 15)
    assert abs(i_value - 16384 * gain / math.sqrt(2)) <= 2
    assert abs(q_value - 16384 * gain / math.sqrt(2)) <= 2


def test_cordic_saturates():
    assert model.cordic(32767, 32767, 1 << 15)[1] == 32767


def test_odd_phase_sums_to_centre_tap():
    assert model.CENTRE_TAP == 39796
    for taps, coefficients in model.HALFBAND_ODD_PHASE.items():
        assert len(coefficients) == (taps + 1) // 2
        assert sum(coefficients) == model.CENTRE_TAP
        assert coefficients == coefficients[::-1]


def test_unity_gain_dc():
    for taps in model.HALFBAND_ODD_PHASE:
        path = model.ReturnPath(taps)
        path.enable(0, True)
        transfer = ((20000 & 0xFFFF) | ((-12000 & 0xFFFF) << 16), 0, 0, 0, 1)
        for _ in range(40):
            word, _ = path.step(transfer)
        for i_value, q_value in model.word_samples(word):
            assert abs(i_value - 20000) <= 2
            assert abs(q_value + 12000) <= 2


def test_mulaw_end_points():
    assert model.mulaw_expand(0x00) == 0
    assert model.mulaw_expand(0x7F) == 8031
    assert model.mulaw_expand(0xFF) == -8031
    assert model.mulaw_expand(0x80) == 0
    assert model.mulaw_expand(0x10) == 33


def test_renormalize_rounds_and_saturates():
    assert model.renormalize(3, 0, 1) == 2
    assert model.renormalize(-3, 0, 1) == -1
    assert model.renormalize(-32768, 0, 15) == -1
    assert model.renormalize(20000, 3, 0) == 32767
    assert model.renormalize(-20000, 3, 0) == -32768


def test_bfp_unpack_and_saturate():
    payload = bytes([0x80] + [0x00] * 23)
    entry = model.Entry(0, 5, model.FORMAT_BFP8, 15, payload, 0, 0)
    values = model.expand_entry(entry)
    assert values[0] == -32768
    assert values[1:] == [0] * 23
    payload = bytes([0x7F, 0xC0] + [0] * 25)
    entry = model.Entry(0, 5, model.FORMAT_BFP9, 2, payload, 0, 0)
    assert model.expand_entry(entry)[:2] == [255 * 4, -256 * 4]


def test_first_written_entry_after_a_discarded_prb_has_sos():
    settings = model.Settings()
    ingress = model.Ingress(settings)
    ingress.discard = False
    prb = (0x00, bytes(range(24)))
    key = model.symbol_key(1, 0, 0, 0)
    first = model.build_packet(0, key, [(0, 4, 8, 1, [prb], 0)])[:12 + 6 + 10]
    second = model.build_packet(0, key, [(53, 1, 8, 1, [prb], 0)])
    for packet in (first, second):
        for index, (data, keep, last, user) in enumerate(model.packet_beats(packet)):
            ingress.beat(data, keep, last, user, index)
    assert [(e.prb, e.sos) for e in ingress.entries] == [(53, 1)]
    assert ingress.counters["PRB_DISCARDED"] == 1


def running_ingress(prb_count=273):
    """An ingress past its discard after reset"""
    ingress = model.Ingress(model.Settings(prb_count=prb_count))
    ingress.discard = False
    return ingress


def feed(ingress, packets, limits=None):
    """Offer packets beat by beat; limits maps a beat number of the whole stream to a PRB count
    applied before that beat."""
    count = 0
    for packet in packets:
        for data, keep, last, user in model.packet_beats(packet):
            if limits and count in limits:
                ingress.settings.prb_count = limits[count]
            ingress.beat(data, keep, last, user, count)
            count += 1


def test_sos_compares_the_last_written_key():
    # A packet that writes nothing between two of one key leaves sos = 0 on the second
    ingress = running_ingress(prb_count=100)
    prb = (0x00, bytes(range(24)))
    first_key = model.symbol_key(2, 1, 0, 4)
    other_key = model.symbol_key(2, 1, 0, 5)
    packets = [
        # carrier 0: K1 writes, K2 lies past PRB_COUNT, K1 writes again
        model.build_packet(0, first_key, [(10, 1, 8, 1, [prb], 0)]),
        model.build_packet(0, other_key, [(100, 2, 8, 1, [prb] * 2, 0)]),
        model.build_packet(0, first_key, [(11, 1, 8, 1, [prb], 0)]),
        # carrier 1: K1 writes, K2 ends inside its PRB, K1 writes again
        model.build_packet(1, first_key, [(20, 1, 8, 1, [prb], 0)]),
        model.build_packet(1, other_key, [(21, 1, 8, 1, [prb], 0)])[:12 + 6 + 10],
        model.build_packet(1, first_key, [(22, 1, 8, 1, [prb], 0)]),
        # carrier 0 again with K2: it differs from the last written key K1
        model.build_packet(0, other_key, [(12, 1, 8, 1, [prb], 0)]),
    ]
    feed(ingress, packets)
    assert [(e.carrier, e.prb, e.sos) for e in ingress.entries] == \
        [(0, 10, 1), (0, 11, 0), (1, 20, 1), (1, 22, 0), (0, 12, 1)]
    assert ingress.counters["PRB_DROPPED"] == 2
    assert ingress.counters["PRB_DISCARDED"] == 1


def test_sos_after_core_reset():
    ingress = running_ingress()
    prb = (0x00, bytes(24))
    key = model.symbol_key(0, 0, 0, 1)
    feed(ingress, [model.build_packet(0, key, [(1, 1, 8, 1, [prb], 0)])])
    ingress.core_reset()
    feed(ingress, [model.build_packet(0, key, [(2, 1, 8, 1, [prb], 0)]),
                   model.build_packet(0, key, [(3, 1, 8, 1, [prb], 0)])])
    assert [e.sos for e in ingress.entries] == [1, 1, 0]


@pytest.mark.parametrize("at_header, later, sent, dropped", [(265, 273, 5, 0), (273, 265, 13, 8)])
def test_prb_count_changed_inside_a_section_of_numprbu_0(at_header, later, sent, dropped):
    # The section's PRB count comes from its header, each range check from the PRB. A count raised
    # after the header still ends the section at the old count, before the second section; a
    # lowered one drops the PRBs at or past the new count.
    ingress = running_ingress(prb_count=at_header)
    prb = (0x01, bytes(27))
    packet = model.build_packet(0, model.symbol_key(1, 0, 0, 2),
                                [(260, 0, 9, 1, [prb] * sent, 0), (10, 1, 9, 1, [prb], 0)])
    feed(ingress, [packet], limits={3: later})
    assert [e.prb for e in ingress.entries] == [260, 261, 262, 263, 264, 10]
    assert ingress.counters["PRB_DROPPED"] == dropped


def test_prb_index_past_count_is_dropped():
    settings = model.Settings()
    ingress = model.Ingress(settings)
    ingress.discard = False
    prb = (0x01, bytes(27))
    packet = model.build_packet(0, model.symbol_key(0, 0, 0, 1),
                                [(260, 20, 9, 1, [prb] * 20, 0)])
    for index, (data, keep, last, user) in enumerate(model.packet_beats(packet)):
        ingress.beat(data, keep, last, user, index)
    assert [e.prb for e in ingress.entries] == list(range(260, 273))
    assert ingress.counters["PRB_DROPPED"] == 7


DC_TRANSFER = (16384, 0, 0, 0, 1)
QUARTER_TURN = 1 << 30


def settled_path(phase_offset=0):
    path = model.ReturnPath(39)
    path.configure(0, (0, 0), (phase_offset, 0))
    path.enable(0, True)
    for _ in range(40):
        path.step(DC_TRANSFER)
    return path


def carrier_samples(path, count):
    return [path.step(DC_TRANSFER)[1][0] for _ in range(count)]


def test_nco_phase_change_on_live_carrier():
    path = settled_path()
    assert carrier_samples(path, 1) == [((16384, 1), (16384, 1))]
    path.configure(nco_phase=(QUARTER_TURN, 0))
    samples = carrier_samples(path, 5)
    assert samples == [((0, 16385), (0, 16385))] * 5
    assert samples == carrier_samples(settled_path(QUARTER_TURN), 5)


def test_nco_phase_change_from_second_sample():
    path = settled_path()
    path.configure(nco_phase=(QUARTER_TURN, 0), nco_from_second=True)
    assert carrier_samples(path, 3) == [((16384, 1), (0, 16385)), ((0, 16385), (0, 16385)),
                                        ((0, 16385), (0, 16385))]


def test_nco_freq_change_shows_from_next_sample():
    # Take the rotated DC level at each quarter turn from a fixed offset
    levels = [carrier_samples(settled_path(quarter * QUARTER_TURN), 1)[0][0]
              for quarter in range(4)]
    assert levels == [(16384, 1), (0, 16385), (-16385, 1), (0, -16384)]

    # Change at the first sample: it keeps angle 0, the next is a quarter turn on
    path = settled_path()
    path.configure(nco_freq=(QUARTER_TURN, 0))
    assert carrier_samples(path, 2) == [(levels[0], levels[1]), (levels[2], levels[3])]

    # Change at the second sample: both keep angle 0, the next transfer moves on
    path = settled_path()
    path.configure(nco_freq=(QUARTER_TURN, 0), nco_from_second=True)
    assert carrier_samples(path, 2) == [(levels[0], levels[0]), (levels[1], levels[2])]


def test_renorm_ref_change_from_next_transfer():
    path = settled_path()
    carrier = path.carriers[0]
    path.configure(renorm_ref=1)
    assert carrier.history[0] == (16384, 0)
    path.step(DC_TRANSFER)
    assert carrier.history[:2] == [(8192, 0), (16384, 0)]
