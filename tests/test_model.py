"""Hand-worked checks of the reference model's arithmetic."""

import itertools
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import meerkat_model as model  # noqa: E402


def lag(lengths):
    symbols = [model.Symbol(start=0, length=n) for n in lengths]
    skipped = model.apply_lag_rule(symbols)
    return symbols, skipped


def stream(symbols, value=lambda line, n, sign: 0, sign=lambda line: 0):
    """Gapless samples; symbols is a list of (length, strobe on first sample)."""
    samples = []
    for length, strobe in symbols:
        for n in range(length):
            line = len(samples)
            s = sign(line)
            samples.append(model.Sample(valid=1, strobe=int(strobe and n == 0), sign=s,
                                        i=value(line, n, s), q=0))
    return samples


def test_fractional_symbol_rate_loses_nothing():
    symbols, skipped = lag([42, 42, 41] * 20)
    assert skipped == 0
    assert [s.wait for s in symbols[:6]] == [0, 0, 1, 0, 0, 1]
    assert all(s.pause == 0 and s.cut == 0 for s in symbols[1:])


def test_step_to_short_symbols_skips_the_difference():
    symbols, skipped = lag([4000, 100, 100])
    assert skipped == 3900
    assert symbols[0].cut == 3900
    assert [s.wait for s in symbols] == [0, 0, 0]

    symbols, skipped = lag([100, 4000])
    assert skipped == 0
    assert symbols[1].pause == 3900


def test_latency_follows_the_wait():
    samples = stream([(42, True), (42, True), (41, True), (42, True), (20, True)])
    result = model.run_canceller(samples, model.Config())
    # The wait makes up for the shorter symbol, so every latency is 47
    assert {c.latency for c in result.clean} == {47}
    for c in result.clean:
        symbol = next(s for s in result.symbols if s.start <= c.line < s.start + s.length)
        assert c.latency == symbol.length + 5 + symbol.wait


def test_missing_strobe_ends_symbol_at_4080():
    samples = stream([(2500, True), (2500, False), (100, True), (30, True)])
    result = model.run_canceller(samples, model.Config())
    assert [(s.length, s.long) for s in result.symbols] == [(4080, True), (920, False), (100, False)]
    assert result.skipped == 4080 - 920 + (920 - 100)


def test_sign_line_at_4080_with_irregular_subcarrier():
    # Telemetry alone with a pseudo-random subcarrier. Once the tracker has
    # settled, every cleaned sample is near zero only if it was cleaned with
    # its own subcarrier sign.
    signs = [(line * 2654435761 >> 7) & 1 for line in range(4 * 4080 + 200)]
    bits = [1, -1, -1, 1, 1]

    def value(line, n, s):
        return 3000 * bits[line // 4080] * (-1 if s else 1)

    samples = stream([(4080, True)] * 4 + [(200, True)], value, lambda line: signs[line])
    config = model.Config(control=model.CANCEL_EN, amp_shift=3)
    result = model.run_canceller(samples, config)
    assert [s.decision for s in result.symbols] == bits[:4]
    assert all(c.latency == 4085 for c in result.clean)
    assert all(abs(c.i) <= 1 for c in result.clean[200:])


def test_tracker_and_cleaning_by_hand():
    samples = stream([(16, True), (16, True)], lambda line, n, s: 20000)
    config = model.Config(control=model.CANCEL_EN, amp_shift=4)
    result = model.run_canceller(samples, config)
    # amp 0 -> 320000 -> 620000: cleaned 20000, then 20000 - 1250
    assert [c.i for c in result.clean[:3]] == [20000, 18750, 20000 - (620000 >> 8)]

    # Negative steps and the replica round toward minus infinity. The three
    # first samples disagree with the decision: amp 0 -> -112 -> -217 -> -316.
    samples = stream([(16, True), (16, True)], lambda line, n, s: -7 if n < 3 else 1000)
    result = model.run_canceller(samples, config)
    assert result.symbols[0].decision == 1
    assert result.clean[3].i == 1000 - (-316 >> 8) == 1002


def test_saturation():
    def value(line, n, s):
        if line == 20:
            return -32768
        if line == 21:
            return 32767
        return 30000

    def sign(line):
        return 1 if line == 21 else 0

    samples = stream([(16, True), (16, True), (16, True)], value, sign)
    config = model.Config(control=model.CANCEL_EN, amp_shift=4)
    result = model.run_canceller(samples, config)
    by_line = {c.line: c for c in result.clean}
    # r = +1 at line 20 and -1 at line 21, amp near 30000
    assert by_line[20].i == -32768
    assert by_line[21].i == 32767
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768


def test_codes_are_balanced_with_two_valued_autocorrelation():
    for code in model.CODE_SIGNS:
        n = len(code)
        ones = int((code > 0).sum())
        assert ones - (n - ones) == (0 if n == 2 else 1)
        values = {int((code * np.roll(code, shift)).sum()) for shift in range(1, n)}
        assert values == ({-2} if n == 2 else {-1})
    assert model.PHASES == 154
    assert model.FIRST_PHASE == (0, 4, 18, 40, 70, 108)


def test_composite_correlation_with_clock():
    for weight, expected in ((4, 0.9375), (2, 0.625)):
        total = 0
        for others in itertools.product((1, -1), repeat=5):
            for clock in (1, -1):
                total += clock * model.composite((clock,) + others, weight)
        assert total / 64 == expected

    # Over the whole code period the one-chip imbalance of C2 to C6 shows
    chip_index = np.arange(model.CODE_PERIOD)
    chips = [model.CODE_SIGNS[c][chip_index % n] for c, n in enumerate(model.CODE_LENGTHS)]
    for weight, expected in ((4, 0.9375), (2, 0.625)):
        composite = np.array([model.composite(column, weight) for column in zip(*chips)])
        assert abs((composite * chips[0]).mean() - expected) < 0.01

        # C3, C4 and C6 enter the composite inverted
        for code, sign in enumerate((1, 1, -1, -1, 1, -1)):
            assert np.sign((composite * chips[code]).mean()) == sign


def discriminator(offset_half_chips):
    rate = model.NCO_RATE_RESET
    start = round(offset_half_chips * (1 << 32))
    clean = []
    for n in range(600):
        half_chip = (start + n * rate) >> 32
        value = 1000 * model.chip(0, half_chip // 2)
        clean.append(model.CleanSample(line=n, cycle=n, i=value, q=0))
    loop = model.run_loop(clean, model.Config(), load_delay=1)
    return loop.reports[0].disc


def test_early_late_discriminator_has_a_slope():
    ahead = discriminator(0.25)
    behind = discriminator(-0.25)
    aligned = discriminator(0.0)
    assert ahead * behind < 0
    assert abs(aligned) < abs(ahead) / 4
    assert min(abs(ahead), abs(behind)) > 1_000_000


def test_nco_steps_once_per_cleaned_sample():
    clean = [model.CleanSample(line=n, cycle=n, i=0, q=0) for n in range(1000)]
    loop = model.run_loop(clean, model.Config())
    assert loop.h[-1] == (999 * model.NCO_RATE_RESET) >> 32
    assert loop.phase[-1] == (999 * model.NCO_RATE_RESET) & model.MASK32


def test_tap_definition():
    # Tap j of a code is chip floor((h + 1 - j) / 2)
    signs = model.phase_signs([0, 5])
    for row, h in enumerate((0, 5)):
        for p in range(model.PHASES):
            code = int(model.PHASE_CODE[p])
            tap = p - model.FIRST_PHASE[code]
            assert signs[row, p] == model.tap_chip(code, tap, h)
    assert model.tap_chip(0, 2, 0) == model.chip(0, -1) == -1


def test_build_word():
    assert model.build_word(154) == 0x0003_019A
    assert model.build_word(114) == 0x0003_0272
    assert model.build_word(52) == 0x0003_0334


# Memory self-test

ALL_MACROS = 0x03FF0000
START = model.MBIST_START
INJECT = model.MBIST_START | model.MBIST_INJECT_EN
DONE = model.MBIST_DONE
FAILED = model.MBIST_DONE | model.MBIST_FAIL_FLAG


def record(macro, element, background, bit, address):
    return model.MBIST_VALID | model.fail_fields(macro, element, background, bit, address)


def stamp_span(stamp):
    return ((stamp >> 16) - (stamp & 0xFFFF) + 1) & 0xFFFF


def test_mbist_good_part():
    result = model.run_mbist(ALL_MACROS | START, start_cycle=0xFFF0)
    assert (result.status, result.fail) == (DONE, 0)
    assert (result.operations, result.run_time) == (10240, 10250)
    assert result.stamp & 0xFFFF == 0xFFF4
    assert stamp_span(result.stamp) == 10240

    banks = model.run_mbist(0x0300_0000 | START)
    assert (banks.status, banks.operations, banks.run_time) == (DONE, 5120, 5130)
    assert stamp_span(banks.stamp) == 5120

    mixed = model.run_mbist(0x0201_0000 | START)
    assert mixed.operations == 10240


def test_mbist_refused_without_select():
    result = model.run_mbist(START)
    assert (result.status, result.fail, result.stamp) == (model.MBIST_REFUSED, 0, 0)


def test_checkerboard_words():
    # Bit d of word a is a[0] xor a[2] below bit 12, complemented above
    assert model.background_word(1, 0, 32) == 0xFFFF_F000
    assert model.background_word(1, 1, 32) == 0x0000_0FFF
    assert model.background_word(1, 4, 32) == 0x0000_0FFF
    assert model.background_word(1, 5, 32) == 0xFFFF_F000
    assert model.background_word(1, 2, 64) == 0xFFFF_FFFF_FFFF_F000
    assert model.background_word(1, 3, 64) == 0x0000_0000_0000_0FFF
    assert model.background_word(0, 3, 64) == 0


INJECTIONS = (
    # macro, element, background, bit, address
    (0, 1, 0, 0, 0),
    (3, 3, 1, 31, 511),
    (5, 2, 1, 11, 6),
    (7, 5, 1, 12, 200),
    (8, 2, 0, 63, 255),
    (9, 4, 1, 40, 17),
)


def test_mbist_injection_gives_its_own_record():
    for macro, element, background, bit, address in INJECTIONS:
        inject = model.fail_fields(macro, element, background, bit, address)
        result = model.run_mbist(ALL_MACROS | INJECT, inject)
        assert result.status == FAILED | 1 << (16 + macro)
        assert result.fail == record(macro, element, background, bit, address)
        assert len(result.misses) == 1


def test_mbist_injection_that_names_no_read():
    for select, macro, element, bit, address in (
        (ALL_MACROS, 2, 0, 0, 0),           # element 0 only writes
        (ALL_MACROS, 2, 6, 0, 0),
        (ALL_MACROS, 2, 7, 0, 0),
        (ALL_MACROS, 10, 1, 0, 0),
        (ALL_MACROS, 15, 1, 0, 0),
        (0x0100_0000, 9, 1, 0, 0),          # macro not selected
        (ALL_MACROS, 4, 1, 32, 0),          # beyond a delay-line word
        (ALL_MACROS, 8, 1, 0, 256),         # beyond a bank
    ):
        inject = model.fail_fields(macro, element, 0, bit, address)
        result = model.run_mbist(select | INJECT, inject)
        assert (result.status, result.fail) == (DONE, 0)

    # The same injection without INJECT_EN
    result = model.run_mbist(ALL_MACROS | START, model.fail_fields(3, 1, 0, 0, 0))
    assert (result.status, result.fail) == (DONE, 0)


def test_mbist_stuck_data_bit():
    # Stuck at 1: the first r0 of background 0 sees it. Stuck at 0: the first r1.
    result = model.run_mbist(ALL_MACROS | START, faults=[model.StuckDataBit(3, 5, 1)])
    assert result.status == FAILED | 1 << 19
    assert result.fail == record(3, 1, 0, 5, 0)

    result = model.run_mbist(ALL_MACROS | START, faults=[model.StuckDataBit(3, 5, 0)])
    assert result.fail == record(3, 2, 0, 5, 0)


def test_mbist_stuck_address_bit_of_a_bank():
    # Bank 1 with address bit 7 stuck at 0: word 128 is word 0. Element 0
    # leaves zeros, element 1 writes ones into words 0 to 127, and its r0 of
    # word 128 reads word 0 back as all ones.
    result = model.run_mbist(ALL_MACROS | START, faults=[model.StuckAddressBit(9, 7, 0)])
    assert result.status == FAILED | 1 << 25
    assert result.fail == record(9, 1, 0, 0, 128)
    assert result.misses[0].operation == 256 + 2 * 128

    # Stuck at 1 the halves swap roles, and the first miss is the same
    result = model.run_mbist(ALL_MACROS | START, faults=[model.StuckAddressBit(9, 7, 1)])
    assert result.fail == record(9, 1, 0, 0, 128)


def test_mbist_blind_compare_hides_a_miss():
    inject = model.fail_fields(4, 3, 1, 9, 100)
    faults = [model.BlindCompare(4), model.StuckDataBit(4, 2, 1)]
    result = model.run_mbist(ALL_MACROS | INJECT, inject, faults)
    assert (result.status, result.fail) == (DONE, 0)


def test_mbist_first_miss_by_step_across_classes():
    # Bank 0 with data bit 0 stuck at 0 misses at its first r1 (element 2,
    # operation 768). The delay-line miss in element 1 at word 400 comes
    # later (operation 1312) but is the earlier step, so it is recorded.
    inject = model.fail_fields(2, 1, 0, 7, 400)
    faults = [model.StuckDataBit(8, 0, 0)]
    result = model.run_mbist(ALL_MACROS | INJECT, inject, faults)
    bank = min(m.operation for m in result.misses if m.macro == 8)
    line = min(m.operation for m in result.misses if m.macro == 2)
    assert (bank, line) == (768, 1312)
    assert result.status == FAILED | 1 << 18 | 1 << 24
    assert result.fail == record(2, 1, 0, 7, 400)

    # One step at two macros: the lower index is recorded
    inject = model.fail_fields(1, 1, 0, 9, 0)
    result = model.run_mbist(ALL_MACROS | INJECT, inject, [model.StuckDataBit(6, 3, 1)])
    assert result.fail == record(1, 1, 0, 9, 0)


def test_mbist_down_elements_order_by_distance_from_the_top():
    # Element 3 runs down: the bank's word 200 (order 55) is ahead of the
    # delay line's word 300 (order 211), and word 511 of a delay-line macro
    # and word 255 of a bank share order 0.
    line = model.run_march(0, [], (3, 0, 300, 0))
    bank = model.run_march(9, [], (3, 0, 200, 0))
    assert (line[0].order, bank[0].order) == (211, 55)
    assert model.first_miss(line + bank).macro == 9

    line = model.run_march(0, [], (3, 0, 511, 0))
    bank = model.run_march(9, [], (3, 0, 255, 0))
    assert model.first_miss(bank + line).macro == 0
