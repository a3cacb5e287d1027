"""Reference model of the MEERKAT-TRR receiver, written from doc/interface.rst.

It takes a cycle-by-cycle sample stream and a register set and gives the
cleaned samples with their exact latencies, the lanes' dump sums for all 154
phases and the chip-timing loop's rates and tracking reports. Of the
registers it keeps the configuration and the BUILD word. The dwell sequence
(held and dropped dwells) and the STATUS flags are left to the testbench.
The memory self-test is modelled apart from the stream: a march over a
word-level model of each macro, with planted faults, gives the MBIST
registers at the end of a test.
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
REG_MBIST_CONTROL = 0x30
REG_MBIST_INJECT = 0x31
REG_MBIST_STATUS = 0x32
REG_MBIST_FAIL = 0x33
REG_MBIST_STAMP = 0x34

CANCEL_EN = 1 << 0
ACQ_EN = 1 << 1
TRACK_EN = 1 << 2
CAPTURE_EN = 1 << 3
T2B = 1 << 4
REPORT_EN = 1 << 5

NCO_RATE_RESET = 0x083126E9

# BUILD bits 23:16
VERSION = 3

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


COMPOSITE_SIGNS = (1, 1, -1, -1, 1, -1)


def composite(chips, weight):
    """Composite of one chip of each code (C1 first), as +1 or -1."""
    total = weight * chips[0] + sum(sign * c for sign, c in zip(COMPOSITE_SIGNS[1:], chips[1:]))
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


# Memory self-test

MBIST_START = 1 << 0
MBIST_INJECT_EN = 1 << 1
MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_FAIL_FLAG = 1 << 2
MBIST_REFUSED = 1 << 3
MBIST_VALID = 1 << 31

MACROS = 10
DELAY_LINE_MACROS = range(8)

# March C-: order and operations of each element, 0 the background word
MARCH = (
    ("up", (("w", 0),)),
    ("up", (("r", 0), ("w", 1))),
    ("up", (("r", 1), ("w", 0))),
    ("down", (("r", 0), ("w", 1))),
    ("down", (("r", 1), ("w", 0))),
    ("up", (("r", 0),)),
)
BACKGROUNDS = 2


def macro_shape(macro):
    """Words and bits of a macro index."""
    return (512, 32) if macro in DELAY_LINE_MACROS else (256, 64)


def operations(select):
    """Operations of a test: set by the larger class that is selected."""
    per_word = BACKGROUNDS * sum(len(ops) for _, ops in MARCH)
    if any(select >> m & 1 for m in DELAY_LINE_MACROS):
        return per_word * 512
    return per_word * 256


def background_word(background, address, width):
    """Background 1 is the physical checkerboard: bit d of word a is
    a[0] xor a[2] below bit 12 and its complement from bit 12 up."""
    if background == 0:
        return 0
    upper = ((1 << width) - 1) & ~0xFFF
    return 0xFFF if (address ^ (address >> 2)) & 1 else upper


def fail_fields(macro, element, background, bit, address):
    """Field layout shared by MBIST_INJECT and MBIST_FAIL."""
    return ((macro & 0xF) | (element & 0x7) << 4 | (background & 1) << 7
            | (bit & 0x3F) << 8 | (address & 0x1FF) << 16)


@dataclass
class StuckDataBit:
    """Read data bit of a macro stuck at a value, at every address."""

    macro: int
    bit: int
    value: int


@dataclass
class StuckAddressBit:
    """Address bit of a macro stuck, so word a reads and writes word a with
    that bit forced."""

    macro: int
    bit: int
    value: int


@dataclass
class BlindCompare:
    """The compare of a macro never reports a miss."""

    macro: int


class Memory:
    """Word-level model of one macro with its planted faults."""

    def __init__(self, macro, faults):
        self.depth, self.width = macro_shape(macro)
        self.mask = (1 << self.width) - 1
        # Power-up contents; element 0 writes over them
        self.words = [self.mask] * self.depth
        own = [fault for fault in faults if fault.macro == macro]
        self.data_faults = [fault for fault in own if isinstance(fault, StuckDataBit)]
        self.address_faults = [fault for fault in own if isinstance(fault, StuckAddressBit)]

    def decode(self, address):
        for fault in self.address_faults:
            address = (address & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return address

    def write(self, address, data):
        self.words[self.decode(address)] = data & self.mask

    def read(self, address):
        data = self.words[self.decode(address)]
        for fault in self.data_faults:
            data = (data & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return data


@dataclass
class Miss:
    macro: int
    background: int
    element: int
    address: int
    order: int                  # address order within the element
    bits: int                   # failing bits
    operation: int              # sequencer operation, 0 at FIRST

    @property
    def step(self):
        return (self.background, self.element, self.order, self.macro)

    @property
    def lowest_bit(self):
        return (self.bits & -self.bits).bit_length() - 1


def run_march(macro, faults, injection=None):
    """Every miss of one macro in its operation order. injection is
    (element, background, address, bit) of an inverted expected bit."""
    memory = Memory(macro, faults)
    blind = any(isinstance(f, BlindCompare) and f.macro == macro for f in faults)
    depth = memory.depth
    misses = []
    operation = 0
    for background in range(BACKGROUNDS):
        for element, (direction, ops) in enumerate(MARCH):
            for order in range(depth):
                address = order if direction == "up" else depth - 1 - order
                word = background_word(background, address, memory.width)
                for kind, value in ops:
                    data = word ^ memory.mask if value else word
                    if kind == "w":
                        memory.write(address, data)
                    else:
                        expected = data
                        if injection and injection[:3] == (element, background, address):
                            expected ^= 1 << injection[3]
                        read = memory.read(address)
                        if read != expected and not blind:
                            misses.append(Miss(macro, background, element, address, order,
                                               read ^ expected, operation))
                    operation += 1
    return misses


def first_miss(misses):
    """The record keeps the first miss by test step, whatever its cycle."""
    return min(misses, key=lambda miss: miss.step)


@dataclass
class MbistResult:
    status: int
    fail: int
    stamp: int
    operations: int
    run_time: int               # cycles from the accepted write to DONE
    misses: list


def run_mbist(control, inject=0, faults=(), start_cycle=0):
    """MBIST registers at the end of a test started by a write of control.

    start_cycle is the cycle counter in the cycle W in which the write
    reaches the core. A SELECT of 0 is refused.
    """
    select = (control >> 16) & 0x3FF
    if select == 0:
        return MbistResult(status=MBIST_REFUSED, fail=0, stamp=0, operations=0,
                           run_time=0, misses=[])

    # An injection that names no read is dropped here or never matches
    injected_macro = inject & 0xF
    element = (inject >> 4) & 0x7
    background = (inject >> 7) & 1
    bit = (inject >> 8) & 0x3F
    address = (inject >> 16) & 0x1FF
    injection = (element, background, address, bit)
    if not control & MBIST_INJECT_EN or injected_macro >= MACROS:
        injected_macro = None
    elif bit >= macro_shape(injected_macro)[1]:
        injected_macro = None

    misses = []
    for macro in range(MACROS):
        if select >> macro & 1:
            misses += run_march(macro, faults, injection if macro == injected_macro else None)

    status = MBIST_DONE
    fail = 0
    for miss in misses:
        status |= MBIST_FAIL_FLAG | 1 << (16 + miss.macro)
    if misses:
        first = first_miss(misses)
        fail = MBIST_VALID | fail_fields(first.macro, first.element, first.background,
                                         first.lowest_bit, first.address)

    count = operations(select)
    first_stamp = (start_cycle + 4) & 0xFFFF
    last_stamp = (start_cycle + 3 + count) & 0xFFFF
    return MbistResult(status=status, fail=fail, stamp=last_stamp << 16 | first_stamp,
                       operations=count, run_time=count + 10, misses=misses)
