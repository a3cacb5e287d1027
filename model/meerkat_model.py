"""Reference model of the MEERKAT-TRR receiver, written from doc/interface.rst.

It takes a cycle-by-cycle sample stream and a register set and gives the
cleaned samples with their exact latencies, the lanes' dump sums for all 154
phases and the chip-timing loop's rates and tracking reports. Of the
registers it keeps the configuration and the BUILD word. The dwell sequence
(held and dropped dwells) and the STATUS flags are left to the testbench.
"""

import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

# Register map
REG_CONTROL = 0x02
REG_DUMP_LEN = 0x03
REG_DWELL_DUMPS = 0x04
REG_TRACK_LEN = 0x05
REG_NCO_NOMINAL = 0x06
REG_LOOP_GAIN = 0x07
REG_AMP_SHIFT = 0x08

CANCEL_EN = 1 << 0
ACQ_EN = 1 << 1
TRACK_EN = 1 << 2
CAPTURE_EN = 1 << 3
T2B = 1 << 4
REPORT_EN = 1 << 5

NCO_RATE_RESET = 0x083126E9

# BUILD bits 23:16
VERSION = 2

# Symbol and lag rule limits
MAX_SYMBOL = 4080
PIPELINE = 5
MAX_WAIT = 5

# CCSDS component codes, chip 0 first
CODES = (
    "10",
    "1110010",
    "11100010110",
    "111100010011010",
    "1111010100001101100",
    "11111010110011001010000",
)
CODE_LENGTHS = tuple(len(code) for code in CODES)
FIRST_PHASE = tuple(sum(2 * n for n in CODE_LENGTHS[:c]) for c in range(len(CODES)))
PHASES = sum(2 * n for n in CODE_LENGTHS)
CODE_PERIOD = math.prod(CODE_LENGTHS)
HALF_CHIP_MODULO = 2 * CODE_PERIOD

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# Tap bookkeeping of every phase
PHASE_CODE = np.concatenate([np.full(2 * n, c) for c, n in enumerate(CODE_LENGTHS)])
PHASE_TAP = np.concatenate([np.arange(2 * n) for n in CODE_LENGTHS])
PHASE_LENGTH = np.array([CODE_LENGTHS[c] for c in PHASE_CODE])
CODE_SIGNS = [np.array([1 if ch == "1" else -1 for ch in code], dtype=np.int64) for code in CODES]


def build_word(lanes):
    """BUILD: LANES in bits 7:0, DWELLS in 15:8 and the version in 23:16."""
    dwells = -(-PHASES // lanes)
    return (VERSION << 16) | (dwells << 8) | lanes


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat16(value):
    return sat(value, 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chip(code, index):
    """Chip of a component code as +1 or -1, any integer index."""
    return int(CODE_SIGNS[code][index % CODE_LENGTHS[code]])


def tap_chip(code, tap, h):
    """Tap j of a code is the chip at half-chip h + 1 - j."""
    return chip(code, (h + 1 - tap) // 2)


def composite(chips, weight):
    """Composite of one chip of each code (C1 first), as +1 or -1."""
    total = weight * chips[0] + sum(chips[1:])
    return 1 if total > 0 else -1


@lru_cache(maxsize=None)
def composite_at(half_chip, weight):
    """Composite at a local half-chip index (taps of all codes aligned)."""
    return composite([chip(c, half_chip // 2) for c in range(len(CODES))], weight)


def composite_tap(tap, h, weight):
    return composite_at((h + 1 - tap) % HALF_CHIP_MODULO, weight)


def phase_signs(h_values):
    """Chip of every phase (columns) for each half-chip count h (rows)."""
    h = np.asarray(h_values, dtype=np.int64)[:, None]
    half_chip = (h + 1 - PHASE_TAP[None, :]) % (2 * PHASE_LENGTH[None, :])
    chip_index = half_chip // 2
    table = np.zeros((len(CODES), max(CODE_LENGTHS)), dtype=np.int64)
    for c, signs in enumerate(CODE_SIGNS):
        table[c, : len(signs)] = signs
    return table[PHASE_CODE[None, :], chip_index]


@dataclass
class Config:
    """Register set after the configuration writes, clamped as the block reads it."""

    control: int = 0
    dump_len: int = 512
    dwell_dumps: int = 1
    track_len: int = 512
    nco_nominal: int = NCO_RATE_RESET
    kp_shift: int = 8
    ki_shift: int = 16
    amp_shift: int = 4

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            if address == REG_CONTROL:
                config.control = data & 0x3F
            elif address == REG_DUMP_LEN:
                config.dump_len = min(4096, max(512, data & 0x1FFF))
            elif address == REG_DWELL_DUMPS:
                config.dwell_dumps = max(1, data & 0xFF)
            elif address == REG_TRACK_LEN:
                config.track_len = min(4096, max(256, data & 0x1FFF))
            elif address == REG_NCO_NOMINAL:
                config.nco_nominal = data & MASK32
            elif address == REG_LOOP_GAIN:
                config.kp_shift = data & 0x1F
                config.ki_shift = (data >> 8) & 0x1F
            elif address == REG_AMP_SHIFT:
                config.amp_shift = min(15, max(1, data & 0xF))
        return config

    def enabled(self, flag):
        return bool(self.control & flag)


@dataclass
class Sample:
    valid: int
    strobe: int
    sign: int       # subcarrier sign bit, 1 for -1
    i: int
    q: int

    @property
    def subcarrier(self):
        return -1 if self.sign else 1


@dataclass
class Symbol:
    start: int                  # stimulus line of the first sample
    length: int = 0
    long: bool = False          # ended by the block at 4,080 samples
    decision: int = 0
    wait: int = 0               # w after the lag rule, 0 to 5
    pause: int = 0              # idle replay cycles before this symbol
    cut: int = 0                # samples skipped by the next symbol's decision


@dataclass
class CleanSample:
    line: int                   # stimulus line of the input sample
    cycle: int                  # cycle at the cleaned-output register
    i: int
    q: int

    @property
    def latency(self):
        return self.cycle - self.line


def split_symbols(samples):
    """Symbols ended within the stimulus (by a strobe or at 4,080 samples).

    A symbol that holds 4,080 samples when a sample without a strobe
    arrives is ended there and counted as long, and that sample starts the
    next symbol as if it carried a strobe. A symbol of exactly 4,080
    samples followed by a strobe is an ordinary symbol.
    """
    decided = []
    current = None
    for line, sample in enumerate(samples):
        if not sample.valid:
            if current is not None:
                raise ValueError("the model covers gapless input only")
            continue
        overfull = current is not None and current.length == MAX_SYMBOL
        if current is not None and (sample.strobe or overfull):
            current.long = overfull and not sample.strobe
            decided.append(current)
            current = None
        if sample.strobe or overfull:
            current = Symbol(start=line)
        if current is None:
            continue
        current.length += 1
    return decided


def apply_lag_rule(symbols):
    """Sets wait, pause and cut of every symbol; returns the samples skipped."""
    skipped = 0
    for k, symbol in enumerate(symbols):
        if k == 0:
            symbol.wait = 0
            continue
        before = symbols[k - 1]
        wait = before.length + before.wait - symbol.length
        if wait < 0:
            symbol.pause = -wait
            wait = 0
        elif wait > MAX_WAIT:
            before.cut = wait
            skipped += wait
            wait = 0
        symbol.wait = wait
    return skipped


@dataclass
class CancellerResult:
    symbols: list
    clean: list
    skipped: int
    amp_i: int
    amp_q: int


def run_canceller(samples, config):
    """Decisions, lag rule and amplitude trackers, in exact integer arithmetic.

    The trackers update once per cleaned sample in the order the samples
    leave. Skipped samples are never replayed, so they neither leave nor
    update the trackers. The difference (r * I) * 256 - amp needs 25 bits.
    We take it exactly; the result of the update always fits 24 bits,
    because AMP_SHIFT is at least 1. A decided symbol is replayed in full
    (less its cut) even if the input stops, since the samples of one symbol
    leave in consecutive cycles.
    """
    symbols = split_symbols(samples)
    skipped = apply_lag_rule(symbols)
    cancel = config.enabled(CANCEL_EN)
    amp_i = 0
    amp_q = 0
    clean = []
    for symbol in symbols:
        lines = range(symbol.start, symbol.start + symbol.length)
        total = sum(samples[t].subcarrier * samples[t].i for t in lines)
        symbol.decision = 1 if total >= 0 else -1
        latency = symbol.length + PIPELINE + symbol.wait
        for t in range(symbol.start, symbol.start + symbol.length - symbol.cut):
            sample = samples[t]
            r = symbol.decision * sample.subcarrier
            if cancel:
                out_i = sat16(sample.i - r * (amp_i >> 8))
                out_q = sat16(sample.q - r * (amp_q >> 8))
            else:
                out_i = sample.i
                out_q = sample.q
            amp_i += ((r * sample.i) * 256 - amp_i) >> config.amp_shift
            amp_q += ((r * sample.q) * 256 - amp_q) >> config.amp_shift
            assert -(1 << 23) <= amp_i < (1 << 23) and -(1 << 23) <= amp_q < (1 << 23)
            clean.append(CleanSample(line=t, cycle=t + latency, i=out_i, q=out_q))
    for before, after in zip(clean, clean[1:]):
        assert after.cycle > before.cycle
    return CancellerResult(symbols, clean, skipped, amp_i, amp_q)


@dataclass
class Report:
    """One tracking report. The rate load is the first cycle with the new R
    in the rate register. The epoch is the edge at which h moves on, one
    cycle after the carrying sample, and h_epoch is the count it reaches.
    """

    dump_cycle: int             # cycle of the dump's last sample at the loop
    load_cycle: int             # first cycle with the new rate in R
    epoch_cycle: int = -1       # edge at which h moves on first after the load
    h_epoch: int = 0            # h after that epoch, modulo 2,018,940
    rate: int = 0
    p_load: int = 0
    disc: int = 0
    prompt_i: int = 0
    prompt_q: int = 0

    def words(self):
        """The four report words, stamps taken as the model's cycle numbers."""
        disc30 = sat(self.disc, 30) & ((1 << 30) - 1)
        prompt = ((self.prompt_i & 0xFFFF) << 16) | (self.prompt_q & 0xFFFF)
        return [
            (0 << 62) | ((self.dump_cycle & ((1 << 30) - 1)) << 32) | (self.load_cycle & MASK32),
            (1 << 62) | ((self.epoch_cycle & ((1 << 30) - 1)) << 32) | self.rate,
            (2 << 62) | ((self.h_epoch % HALF_CHIP_MODULO) << 32) | self.p_load,
            (3 << 62) | (disc30 << 32) | prompt,
        ]


@dataclass
class LoopResult:
    h: list                     # half-chip count of each cleaned sample, pre-step
    phase: list                 # P of each cleaned sample, pre-step
    rate: list                  # R used by each cleaned sample's step
    reports: list = field(default_factory=list)
    final_rate: int = 0
    final_h: int = 0


def run_loop(clean, config, load_delay=6):
    """Code NCO and chip-timing loop over the cleaned samples.

    The rate computed at an early/late dump is in R from cycle
    dump_cycle + load_delay on (load_delay is 1 to 8; the block only promises
    at most 8). A sample at the loop in that cycle steps with the new rate.
    The prediction depends on load_delay whenever cleaned samples arrive
    within load_delay cycles of a dump and NCO_NOMINAL or the loop changes R.
    """
    weight = 2 if config.enabled(T2B) else 4
    track = config.enabled(TRACK_EN)
    p = 0
    h = 0
    rate = NCO_RATE_RESET
    integ = 0
    pending = None              # (load cycle, rate, report)
    waiting = []                # reports loaded but without their epoch yet
    sums = [0] * 6              # e_I, e_Q, p_I, p_Q, l_I, l_Q
    count = 0
    h_list = []
    p_list = []
    rate_list = []
    reports = []
    for sample in clean:
        if pending is not None and pending[0] <= sample.cycle:
            rate = pending[1]
            pending[2].p_load = p
            waiting.append(pending[2])
            pending = None
        h_list.append(h)
        p_list.append(p)
        rate_list.append(rate)

        prompt = composite_tap(1, h, weight)
        if p >> 31:
            early = composite_tap(0, h, weight)
            late = prompt
        else:
            early = prompt
            late = composite_tap(2, h, weight)
        sums[0] += early * sample.i
        sums[1] += early * sample.q
        sums[2] += prompt * sample.i
        sums[3] += prompt * sample.q
        sums[4] += late * sample.i
        sums[5] += late * sample.q
        count += 1

        p += rate
        if p >> 32:
            p &= MASK32
            h = (h + 1) % HALF_CHIP_MODULO
            for report in waiting:
                report.epoch_cycle = sample.cycle + 1
                report.h_epoch = h
                reports.append(report)
            waiting = []

        if count == config.track_len:
            e_i, e_q, p_i, p_q, l_i, l_q = (sat16(s >> 8) for s in sums)
            # Late minus early, with early on the leading tap. This sign
            # drives the phase error away from zero, and the loop settles
            # half a chip off, where the prompt correlation is zero.
            disc = (e_i * e_i + e_q * e_q) - (l_i * l_i + l_q * l_q)
            if track:
                integ = (integ + (disc >> config.ki_shift)) & MASK48
                new_rate = (config.nco_nominal + (to_signed(integ, 48) >> 16)
                            + (disc >> config.kp_shift)) & MASK32
            else:
                integ = 0
                new_rate = config.nco_nominal
            report = Report(dump_cycle=sample.cycle, load_cycle=sample.cycle + load_delay,
                            rate=new_rate, disc=disc, prompt_i=p_i, prompt_q=p_q)
            assert pending is None
            pending = (sample.cycle + load_delay, new_rate, report)
            sums = [0] * 6
            count = 0
    if pending is not None:
        rate = pending[1]
    return LoopResult(h=h_list, phase=p_list, rate=rate_list, reports=reports,
                      final_rate=rate, final_h=h)


def dump_sums(clean, h_values, dump_len):
    """Raw I and Q sums of every phase for each complete dump."""
    dumps = len(clean) // dump_len
    result = []
    for m in range(dumps):
        part = slice(m * dump_len, (m + 1) * dump_len)
        signs = phase_signs(h_values[part])
        i_values = np.array([s.i for s in clean[part]], dtype=np.int64)
        q_values = np.array([s.q for s in clean[part]], dtype=np.int64)
        result.append((i_values @ signs, q_values @ signs))
    return result


@dataclass
class ModelResult:
    config: Config
    canceller: CancellerResult
    loop: LoopResult
    dumps: list
    symbols_decided: int
    long_symbols: int


def run(samples, writes, load_delay=6):
    config = Config.from_writes(writes)
    canceller = run_canceller(samples, config)
    loop = run_loop(canceller.clean, config, load_delay)
    dumps = dump_sums(canceller.clean, loop.h, config.dump_len)
    return ModelResult(
        config=config,
        canceller=canceller,
        loop=loop,
        dumps=dumps,
        symbols_decided=len(canceller.symbols),
        long_symbols=sum(1 for s in canceller.symbols if s.long),
    )
