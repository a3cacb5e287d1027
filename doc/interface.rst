MEERKAT-TRR interface
=====================

MEERKAT-TRR is seen from outside through five groups of ports: the sample
stream, the result stream, the register ring, clock and reset, and scan.
This document says what each port does, what the registers hold, what every
result word means, and what happens where two requests meet on one address
or resource. A testbench should be buildable from this page alone.

The core clock ``clk`` runs at 150 MHz (6.6 ns, release 1.3; releases up
to 1.2 run at 125 MHz, and the 1.3 block also runs at 125 MHz). The ring runs on its own clock
``ring_clk`` at 20 MHz, asynchronous to ``clk``. All ports other than the
ring ports belong to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 6.6 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - Sample, ``{Q[15:0], I[15:0]}``, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - A sample is present. There is no ready: the block takes every sample
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - Bit 0 is the symbol strobe, high on the first sample of a telemetry
       symbol. Bit 1 is the subcarrier sign of this sample (0 for +1,
       1 for -1)
   * - ``res_data``
     - out
     - 64
     - clk
     - Result word
   * - ``res_type``
     - out
     - 2
     - clk
     - Word type: 0 dwell header, 1 phase result, 2 tracking report,
       3 capture word
   * - ``res_last``
     - out
     - 1
     - clk
     - Last word of a packet
   * - ``res_valid``
     - out
     - 1
     - clk
     - A word is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - The receiver takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A frame byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - Frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A frame byte is sent
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - Frame byte
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: clock gates open, reset synchronizers bypassed. 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - Scan chain inputs. Chain 15 is on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - Scan chain outputs, held low while ``test_mode`` is 0

The build parameter ``LANES`` (52 to 154) sets the number of correlator
lanes. The value of a build can be read from register ``BUILD``.

This page describes release 1.4, which reads version 3 in ``BUILD``.
Releases 1.1 to 1.3 read version 2 and have no memory self-test (the
``MBIST_*`` registers and ``STATUS.MBIST_DROP``). They also add all six
component codes into the composite code, and choose the next packet of the
result stream as soon as its skid register is free. Release 1.0 reads
version 1 and bit 0 of ``STATUS`` as 0, and is otherwise the same as 1.1.

Sample stream
-------------

A sample is taken at every rising edge of ``clk`` where ``s_axis_tvalid``
is 1. There is no backpressure. The design is sized for one sample in every
cycle, and gaps are allowed.

Samples are grouped into telemetry symbols. A sample with ``s_axis_tuser[0]``
set starts a new symbol and ends the one before. A symbol is 16 to 4,080
samples long. When a symbol already holds 4,080 samples and the next sample
comes without a strobe, the block ends the symbol there: that sample starts
a new symbol as if it carried a strobe, and ``LONG_SYMBOLS`` and the
``long`` flag of the dwell header count the ended symbol. A symbol of
exactly 4,080 samples followed by a strobe is an ordinary symbol. A symbol shorter than 16
samples is processed, but its latency is not bounded.

Samples that arrive after reset and before the first strobe are not
cleaned and leave no trace.

Cleaning
~~~~~~~~

For each symbol the block sums ``s * I`` over its samples, where ``s`` is
the sample's subcarrier sign (+1 or -1). The decision ``d`` is +1 if the sum
is zero or more and -1 otherwise. Every sample ``n`` of the symbol is then
replayed from the delay line and cleaned with ``r = d * s[n]``::

    clean_I = sat16(I[n] - r * (amp_I >>> 8))
    clean_Q = sat16(Q[n] - r * (amp_Q >>> 8))
    amp_I  += ((r * I[n]) * 256 - amp_I) >>> AMP_SHIFT
    amp_Q  += ((r * Q[n]) * 256 - amp_Q) >>> AMP_SHIFT

``amp_I`` and ``amp_Q`` are 24-bit signed amplitude estimates with eight
fraction bits, zero after reset. The cleaned value uses the estimate from
before the update of the same sample. ``>>>`` is an arithmetic shift and
``sat16`` clamps to -32,768 .. 32,767. With ``CONTROL.CANCEL_EN`` at 0 the
replica is zero and the cleaned sample equals the input sample, while the
estimates still update.

Replay timing and the lag rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Replay runs at one sample per cycle and the samples of one symbol leave in
consecutive cycles. Latency is counted in cycles from the rising edge that
takes a sample at ``s_axis_*`` to the rising edge at which the cleaned
sample is in the cleaned-output register, whose value a capture word shows.

With the lengths of symbol ``k-1`` and ``k`` as ``L[k-1]`` and ``L[k]``, the
wait ``w[k]`` of symbol ``k`` (``w`` is 0 for the first symbol after reset)
is::

    w[k] = L[k-1] + w[k-1] - L[k]

- If ``w[k]`` is 0 to 5, symbol ``k`` leaves with a latency of
  ``L[k] + 5 + w[k]`` cycles for every one of its samples.
- If ``w[k]`` is below 0, the replay pauses for ``-w[k]`` cycles before
  symbol ``k``, and ``w[k]`` becomes 0.
- If ``w[k]`` is above 5, the replay of symbol ``k-1`` is cut: its last
  ``w[k]`` samples are skipped, and ``w[k]`` becomes 0. Skipped samples
  reach neither the lanes nor the chip-timing loop. They are counted in
  ``SKIPPED`` and in the dwell header, and ``STATUS.SKIP`` is set.

So the latency of every sample is at most ``L + 10``, symbol lengths that
vary by up to five samples (such as 42, 42, 41 at a fractional symbol rate)
lose nothing, and only a real change of symbol rate skips samples.
These rules hold while samples arrive in every cycle. Gaps in the input
delay the replay by as many cycles as they last. In general ``w[k]`` is the
number of samples of earlier symbols not yet replayed when symbol ``k``
ends. Above 5 they are cut.

Code generation
~~~~~~~~~~~~~~~

The code NCO holds a 32-bit phase ``P`` and a rate ``R``, in half-chips per
sample times 2^32. Each cleaned sample (not a skipped one) steps the NCO:
``P <= P + R``, and when the addition carries, the half-chip count ``h``
moves on by one and every code register rotates. The step and the rotation
take effect in the same cycle. After a core reset ``P`` and ``h`` are 0.

The six component codes are those of the CCSDS Pseudo-Noise (PN) Ranging
Systems recommendation, section 3 (chip value 1 for +1, 0 for -1):

.. list-table::
   :header-rows: 1

   * - Code
     - Length
     - Chips from chip 0
     - Phases
   * - C1
     - 2
     - ``10``
     - 0 to 3
   * - C2
     - 7
     - ``1110010``
     - 4 to 17
   * - C3
     - 11
     - ``11100010110``
     - 18 to 39
   * - C4
     - 15
     - ``111100010011010``
     - 40 to 69
   * - C5
     - 19
     - ``1111010100001101100``
     - 70 to 107
   * - C6
     - 23
     - ``11111010110011001010000``
     - 108 to 153

Code ``c`` of length ``N`` has ``2N`` phases at half-chip resolution. Its tap
``j`` (0 to ``2N-1``) is the chip at half-chip ``h + 1 - j``, that is chip
``floor((h + 1 - j) / 2) mod N``. Phase number ``p`` is the first phase of
its code plus ``j``. A chip of 1 adds a sample into a sum and a chip of 0
subtracts it.

The composite code at tap ``j`` is the sign of
``W * C1 + C2 - C3 - C4 + C5 - C6`` (in +1 and -1), with ``W`` = 4 for T4B
and 2 for T2B (``CONTROL.T2B``). The
prompt chip is the composite at tap 1. The early and late chips are a
quarter chip either side of it and use bit 31 of ``P``: with ``P[31]`` = 1
early is tap 0 and late is tap 1, with ``P[31]`` = 0 early is tap 1 and
late is tap 2. Each sample is correlated with the taps and ``P`` as they
are before its own step.

Chip-timing loop
~~~~~~~~~~~~~~~~

Over ``TRACK_LEN`` cleaned samples the loop sums I and Q against the early,
prompt and late chips. At the end of each such period (the early/late dump)
it computes::

    e_I, e_Q, l_I, l_Q = sat16(sum >>> 8)
    disc = (e_I^2 + e_Q^2) - (l_I^2 + l_Q^2)
    integ += disc >>> KI_SHIFT                (48-bit, wrapping)
    R = NCO_NOMINAL + (integ >>> 16) + (disc >>> KP_SHIFT)   (32-bit, wrapping)

With ``CONTROL.TRACK_EN`` at 0, ``integ`` is held at 0 and ``R`` is loaded
with ``NCO_NOMINAL``. The new rate is loaded at most 8 cycles after the
cycle of the dump's last sample; the bench checks this with the tracking
report.

Correlator lanes and dwells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CONTROL.ACQ_EN`` set, the acquisition runs dwells over the 154
phases. Dwell ``d`` covers phases ``d * LANES`` to
``min(154, (d + 1) * LANES) - 1``, and dwells follow in the order 0, 1, ...,
``DWELLS - 1``, 0, 1, ... where ``DWELLS = ceil(154 / LANES)``. Each phase's
lane sums the cleaned I and Q against its tap over ``DUMP_LEN`` cleaned
samples, which is one dump. A dwell is ``DWELL_DUMPS`` dumps. The phase
result of a dwell is the sum of its dumps, kept as 32-bit signed values that
saturate.

The result of a dwell is read out as one packet while the next dwell runs.
If the packet of the dwell before has not been fully sent (its last word
has passed into the output registers) when a dwell's
last dump ends, the dwell is extended by one more dump, and so on until it
has. The extended dwell keeps its phases, its dumps add into the same sums,
and its header shows the true dump count and the ``held`` flag. No result
is overwritten and no two phases are mixed.

Clearing ``ACQ_EN`` stops the acquisition after the current dump: if
``ACQ_EN`` is 0 at the end of a dump, or at any time during it, the
acquisition stops there. An unfinished dwell is dropped without a packet.
A dwell that this dump finishes is sent if the packet before it is out, and
dropped otherwise, since a stopped dwell cannot be extended. Such a dropped
finished dwell sets ``STATUS.DROP`` in the cycle after its last dump ends.
An unfinished dwell dropped at a stop leaves the flag alone. Extending a
dwell never sets ``DROP``, and a finished dwell that a stop drops sets it,
extended or not. A packet already started is sent in full. Setting
``ACQ_EN`` again starts dwell 0 with the next cleaned sample. If it is
cleared and set within one dump, the open dump still ends the acquisition
as at any stop, and dwell 0 starts with the first cleaned sample after that
dump.

The header's flags and skip count cover the events from the dwell's first
cleaned sample (or, while the acquisition runs on, from the cycle after the
previous dwell's last sample) through its last one. Events while the
acquisition is stopped count in no header. A dwell packet starts about
``LANES + 8`` cycles after the dwell's last sample for a one-dump dwell and
about ``2 * LANES + 8`` cycles after it otherwise, so with ``DUMP_LEN`` of 512
a receiver that never stalls causes no extension.

Result stream
-------------

A word is transferred at a rising edge where ``res_valid`` and ``res_ready``
are both 1. While ``res_valid`` is 1 and ``res_ready`` is 0, ``res_data``,
``res_type`` and ``res_last`` hold. Words are grouped into packets, and a
packet is never interleaved with another. Words leave through the port
register and one skid register, which hold up to two words, and a word has
left the capture queue, the report buffer or the accumulator when it passes
into them. When the stream is free (the port is empty or its word is
transferred, and the skid register is empty), the next packet is taken in
this order: capture word, tracking report, dwell packet. A capture word may
also pass into the skid register behind an untaken word in the port, since
it would be taken first.

Dwell packet
~~~~~~~~~~~~

One header word (type 0) and then one phase result (type 1) for each phase
of the dwell, in phase order. ``res_last`` marks the last phase result.

.. list-table:: Dwell header (type 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - First phase of the dwell
   * - 55:48
     - Number of phases
   * - 47:40
     - Dwell index
   * - 39:32
     - Dumps in the dwell (saturates at 255)
   * - 31:27
     - 0
   * - 26
     - ``long``: a symbol was ended at 4,080 samples during the dwell
   * - 25
     - ``skip``: samples were skipped during the dwell
   * - 24
     - ``held``: the dwell was extended because the packet before was not
       sent in time
   * - 23:0
     - Samples skipped during the dwell (saturates)

A phase result (type 1) is ``{I_sum[31:0], Q_sum[31:0]}``.

Tracking report
~~~~~~~~~~~~~~~

With ``CONTROL.REPORT_EN`` set, every early/late dump makes a report of four
words, all of type 2, ``res_last`` on the fourth. Bits 63:62 of each word
give its index. Stamps are values of the cycle counter (below), bits 29:0
where they are 30 bits wide.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 61:32
     - Bits 31:0
   * - 0
     - Stamp of the dump: the capture stamp of its last sample (the cycle
       it is in the cleaned-output register)
     - Stamp of the rate load
   * - 1
     - Stamp of the first code epoch after the rate load
     - The rate ``R`` that was loaded
   * - 2
     - ``{9'b0, h}``: the 21-bit half-chip count at that epoch,
       modulo 2,018,940
     - ``P`` in the cycle of the rate load, before that cycle's step
   * - 3
     - ``disc`` clamped to 30-bit signed
     - ``{e_P_I, e_P_Q}``: the prompt sums, ``sat16(sum >>> 8)``

The first code epoch after the rate load is the first advance of ``h``
caused by a step taken in or after the rate-load cycle, so its stamp is at
least the rate-load stamp plus one. The report is complete in that epoch
cycle and is then offered to the result stream. ``REPORT_EN`` is sampled in
that cycle. A report still waiting for its epoch when the next early/late
dump comes is discarded without a count, and with no epoch at all (no
samples, or a very small ``R``) no report is made. A complete report
holds its buffer until its last word has passed into the output registers
(the cycle after its word 1 is transferred), and a report completed in that
same cycle is kept. If a complete report still waits when the next is
complete, the newer one is dropped and ``REPORT_DROPS`` counts it.

Capture word
~~~~~~~~~~~~

With ``CONTROL.CAPTURE_EN`` set, every cleaned sample becomes a capture
word (type 3, ``res_last`` set): ``{stamp[31:0], clean_Q[15:0],
clean_I[15:0]}``, stamped in the cycle the sample is in the cleaned-output
register. Capture words wait in a 16-word queue ahead of the two output
registers. A cleaned sample that finds
the queue full is lost and counted in ``CAPTURE_DROPS``. A word that leaves
the queue in the same cycle makes room for the arriving sample.

Cycle counter
~~~~~~~~~~~~~

A 32-bit counter runs on ``clk``. It reads 0 in the first cycle after the
core reset is released and counts every cycle after that. The cycle of a
sample taken at ``s_axis_*`` has the stamp of that rising edge, so the
latency of a sample is the difference of two stamps.

Register ring
-------------

Nodes on the ring are addressed by hop count, so both receivers of the chip
carry the same layout. A frame is seven bytes sent in consecutive
``ring_clk`` cycles with ``ring_in_valid`` high, and frames are separated
by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Hop count
     - Hop count as received
   * - 1
     - Bit 0: 1 write, 0 read. Bit 7: 0
     - Bit 0 as received. Bits 6:5 status. Bit 7: 1
   * - 2
     - Register address
     - Register address
   * - 3 to 6
     - Write data, least significant byte first
     - Read data, or the data written

A node forwards a frame whose bit 7 of byte 1 is set, or whose hop count is
not 0, after decrementing a nonzero hop count. A request with hop count 0
is carried out by the node, which then sends the response instead. Status
0 is OK, 1 is NOT_READY (the core was in reset, or a core reset caught the
access), 2 is BAD_ADDRESS. A frame that breaks off before its seventh byte
is dropped. The node holds one frame at a time: a frame that starts while
the node still holds one is dropped. The host keeps one request on the ring
at a time and waits for its response.

A response leaves about seven ring cycles after the last request byte, and
then takes seven cycles to send. A read answered NOT_READY or BAD_ADDRESS
returns zero data bytes, and a write returns the data it was sent. The ring
node sees the core as up about four ring cycles after ``rst_n`` rises, so a
request that ends within that time may still be answered NOT_READY. When a
core reset catches a pending access, the node answers NOT_READY at once but
the request stays open. On release the core loads its acknowledge from the
request, so the node takes the caught access as finished, and the next
access waits for that. Whether it ran is left open (see Resets).

Registers
~~~~~~~~~

Registers are 32 bits wide and live in the core domain. Read-only
registers ignore writes and answer OK. Unlisted addresses answer
BAD_ADDRESS and change nothing.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4D4B5452
     -
   * - 0x01
     - ``BUILD``
     - RO
     -
     - 7:0 ``LANES``, 15:8 ``DWELLS``, 23:16 version (3 from release 1.4;
       2 in releases 1.1 to 1.3; 1 in release 1.0)
   * - 0x02
     - ``CONTROL``
     - RW
     - 0
     - 0 ``CANCEL_EN``, 1 ``ACQ_EN``, 2 ``TRACK_EN``, 3 ``CAPTURE_EN``,
       4 ``T2B``, 5 ``REPORT_EN``
   * - 0x03
     - ``DUMP_LEN``
     - RW
     - 512
     - 12:0 cleaned samples per dump, 512 to 4,096
   * - 0x04
     - ``DWELL_DUMPS``
     - RW
     - 1
     - 7:0 dumps per dwell, 1 to 255
   * - 0x05
     - ``TRACK_LEN``
     - RW
     - 512
     - 12:0 cleaned samples per early/late dump, 256 to 4,096
   * - 0x06
     - ``NCO_NOMINAL``
     - RW
     - 0x083126E9
     - Nominal rate. The reset value gives 2 Mchip/s at 125 Msample/s; at
       150 Msample/s the same chip rate is 0x06D3A06D
   * - 0x07
     - ``LOOP_GAIN``
     - RW
     - 0x00001008
     - 4:0 ``KP_SHIFT``, 12:8 ``KI_SHIFT``
   * - 0x08
     - ``AMP_SHIFT``
     - RW
     - 4
     - 3:0 amplitude step shift, 1 to 15
   * - 0x10
     - ``STATUS``
     - RW1C
     - 0
     - Sticky flags: 0 ``DROP`` (release 1.1), 1 ``SKIP``, 2 ``LONG``,
       3 ``CAPTURE_DROP``, 4 ``REPORT_DROP``, 5 ``HELD``, 6 ``MBIST_DROP``
       (release 1.4: a sample arrived while a memory self-test held the
       delay line). Writing 1 clears a flag
   * - 0x11
     - ``SKIPPED``
     - RC
     - 0
     - Samples skipped by the lag rule
   * - 0x12
     - ``LONG_SYMBOLS``
     - RC
     - 0
     - Symbols ended at 4,080 samples
   * - 0x13
     - ``SYMBOLS``
     - RC
     - 0
     - Symbols decided
   * - 0x14
     - ``CAPTURE_DROPS``
     - RC
     - 0
     - Capture words lost
   * - 0x15
     - ``REPORT_DROPS``
     - RC
     - 0
     - Tracking reports dropped
   * - 0x16
     - ``NCO_RATE``
     - RO
     - 0x083126E9
     - Current rate ``R``
   * - 0x17
     - ``CODE_PHASE``
     - RO
     - 0
     - 20:0 half-chip count ``h`` modulo 2,018,940
   * - 0x18
     - ``AMPLITUDE``
     - RO
     - 0
     - ``{amp_Q[23:8], amp_I[23:8]}``
   * - 0x19
     - ``DWELL``
     - RO
     - 0
     - 7:0 current dwell index, 15:8 dumps so far in it. Reads 0 while the
       acquisition is stopped, and bits 15:8 saturate at 255
   * - 0x30
     - ``MBIST_CONTROL``
     - RW
     - 0x03FF0000
     - 0 ``START`` (writing 1 asks for a test, reads 0), 1 ``INJECT_EN``,
       25:16 ``SELECT`` (one bit a macro). See `Memory self-test`_
   * - 0x31
     - ``MBIST_INJECT``
     - RW
     - 0
     - 3:0 ``MACRO``, 6:4 ``ELEMENT``, 7 ``BACKGROUND``, 13:8 ``BIT``,
       24:16 ``ADDRESS``
   * - 0x32
     - ``MBIST_STATUS``
     - RO
     - 0
     - 0 ``BUSY``, 1 ``DONE``, 2 ``FAIL``, 3 ``REFUSED``, 25:16
       ``MACRO_FAIL`` (one bit a macro)
   * - 0x33
     - ``MBIST_FAIL``
     - RO
     - 0
     - First miss: 3:0 ``MACRO``, 6:4 ``ELEMENT``, 7 ``BACKGROUND``,
       13:8 ``BIT`` (lowest failing bit), 24:16 ``ADDRESS``, 31 ``VALID``
   * - 0x34
     - ``MBIST_STAMP``
     - RO
     - 0
     - 15:0 ``FIRST``, 31:16 ``LAST``: bits 15:0 of the cycle counter in
       the cycles of the test's first and last operation

Bits that a register does not list read 0 and ignore writes. Values
written outside a field's range act as the nearest end of the range
(except in ``MBIST_INJECT``, where such a value names no read) and read
back as written. Counters (RC) saturate at 2^32 - 1. A read does not clear
them, and any write does. Register values take effect in the cycle after the write
reaches the core, except that ``DUMP_LEN``, ``DWELL_DUMPS`` and
``TRACK_LEN`` are taken at the start of the next dump or early/late dump,
and ``NCO_NOMINAL`` at the next rate load. ``TRACK_LEN`` is taken with the
first cleaned sample of each early/late period, and ``TRACK_EN``,
``KP_SHIFT``, ``KI_SHIFT`` and ``NCO_NOMINAL`` four cycles after the
early/late dump. ``DWELL`` bits 15:8 count the finished dumps of the
current dwell.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Counter or ``STATUS`` flag
     - A write or clear and an event in the same cycle
     - The event wins: the counter reads 1 (the flag stays set) afterwards
   * - Delay line
     - Write pointer and replay pointer
     - They never meet on one address: the lag is at most 4,090 samples
       and the line holds 4,096
   * - Descriptor queue (four entries)
     - A new symbol and the replay of the old
     - At most two symbols wait, by the lag rule. The queue never overflows
   * - Accumulator bank
     - Dump drain, readout, bank swap
     - The drain of a dump finishes before the bank swaps. The readout of a
       bank finishes before that bank takes dumps again (dwell extension)
   * - Phase select of the lanes
     - Next dwell against an unfinished readout
     - The phases change only at a dwell's last dump, and only when the
       readout is done, so a dump never mixes two phases
   * - Result stream
     - Capture word, tracking report, dwell packet ready together
     - Capture first, then report, then dwell packet. A packet is never
       interrupted
   * - Register
     - A ring write and the unit reading it
     - The unit sees the old value up to the write cycle and the new one
       after, at the boundaries listed under Registers

Memory self-test
----------------

Release 1.4 adds a memory built-in self-test (MBIST) of the ten SRAM
macros, started and read through the register ring. Macro indexes 0 to 7
are the delay-line macros (``g_bank[0]`` to ``g_bank[7]``, word address
bits 11:9 of the delay line) and 8 and 9 the accumulator banks 0 and 1.
The test changes nothing where it is not run: with no test started, every
port and register behaves as without the self-test, cycle for cycle.

March
~~~~~

Each selected macro runs March C-, first on the all-zero background and
then on the physical checkerboard. The elements are numbered as
``ELEMENT`` reads them:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each word
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

"Up" runs the word address from 0 to the last word and "down" from the last
word to 0. "0" is the background word and "1" its complement. A word takes
one operation a cycle, a read and then its write in the next cycle, and the
next word follows at once. That is 10 operations a word for each
background and 20 for the test: 10,240 operations (cycles) for a 512-word
delay-line macro and 5,120 for a 256-word accumulator bank.

The background of ``BACKGROUND`` 0 is all zeros. The background of
``BACKGROUND`` 1 is the physical checkerboard of the macros' datasheets
(section "Address calculation"): the column address is ``ADDR[1:0]``, the
row address the bits above them, inverted (``ya = not(y)``), and data bit
``d`` sits in the left, mirrored half of the array for ``d < 12`` and in
the right half otherwise. A bit cell holds the parity of its topological
column and row, which gives data bit ``d`` of word ``a`` the value
``a[0] xor a[2]`` for ``d < 12`` and its complement for ``d >= 12``, in both
macro types. Neighbouring bit cells in a row and in a column then hold
opposite values.

A delay-line macro is written on port A and read on port B, as in the
function; its write on B and read on A are not tested, since the function
never uses them. An accumulator bank is written and read on its one port.
The test drives the macros' BIST pins (``*_BIST_EN``, ``*_BIST_ADDR``,
``*_BIST_DIN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``), with
``*_BIST_BM`` and ``*_BM`` all ones and ``A_DLY``/``B_DLY`` high.

All selected macros run in parallel, so the macros of one class take the
same operation in the same cycle. A test with at least one delay-line macro
selected runs 10,240 operations; one with only accumulator banks selected
runs 5,120. The banks then finish first and stay idle until the end.

Read data is compared with the expected word in the cycle after the
capture register at the macro's pins has taken it. A miss sets that
macro's bit in ``MBIST_STATUS.MACRO_FAIL`` and ``FAIL``, and the failure
record ``MBIST_FAIL`` keeps the first miss of the test: macro, word
address, element, background and the lowest failing bit. "First" is by
test step, the order (background, element, address order, macro index),
where the address order of a word is its address in an up element and
(last word - address) in a down element; it does not depend on the cycle
in which a miss reaches the record.

Registers
~~~~~~~~~

``MBIST_CONTROL`` (0x30, reset 0x03FF0000):

- Bit 0 ``START``: writing 1 asks for a test with the ``INJECT_EN`` and
  ``SELECT`` of the same write. It reads 0.
- Bit 1 ``INJECT_EN``: the test inverts the one bit of the expected word
  that ``MBIST_INJECT`` names.
- Bits 25:16 ``SELECT``: bit ``k`` selects macro ``k``. Reset: all ten.

A write stores ``INJECT_EN`` and ``SELECT`` at any time. A test reads them
only at an accepted start, so a write during a test changes the next test
and not the running one.

``MBIST_INJECT`` (0x31, reset 0) names the compare whose expected word gets
one bit inverted when ``INJECT_EN`` is set: bits 3:0 ``MACRO`` (0 to 9),
6:4 ``ELEMENT`` (0 to 5), 7 ``BACKGROUND``, 13:8 ``BIT`` (0 to 31 for a
delay-line macro, 0 to 63 for an accumulator bank) and 24:16 ``ADDRESS``
(0 to 511 or 0 to 255). The inverted bit makes exactly one miss on a good
part: at that macro, in that element and background, at the read of that
word. A value that names no read (a macro above 9 or not selected, element
0 or above 5, a bit or address beyond the macro) makes none. The test reads
``MBIST_INJECT`` as it runs, so it should not be written during a test: a
write there applies to the reads that the test issues from the next cycle on.

``MBIST_STATUS`` (0x32, reset 0, read-only):

- Bit 0 ``BUSY``: a test runs, from the cycle after its accepted start
  until ``DONE`` is set.
- Bit 1 ``DONE``: the last test has ended. Cleared by an accepted start.
- Bit 2 ``FAIL``: the last test saw at least one miss (the OR of
  ``MACRO_FAIL``).
- Bit 3 ``REFUSED``: a start was refused since the last accepted start.
- Bits 25:16 ``MACRO_FAIL``: macro ``k`` missed at least once.

``FAIL``, ``MACRO_FAIL`` and the record are cleared by an accepted start
and follow the misses while the test runs.

``MBIST_FAIL`` (0x33, reset 0, read-only): the first miss, in the field
layout of ``MBIST_INJECT``, with bit 31 ``VALID`` set once a miss is
recorded. ``BIT`` is the lowest failing bit of the missing word.

``MBIST_STAMP`` (0x34, reset 0, read-only): bits 15:0 of the cycle counter
in the cycle of the test's first operation (15:0 ``FIRST``) and of its
last operation (31:16 ``LAST``), as the sequencer issues them. ``LAST -
FIRST + 1`` (modulo 2^16) is the number of operations: 10,240 or 5,120.

Start, refusal and end
~~~~~~~~~~~~~~~~~~~~~~

Let cycle ``W`` be the cycle in which a write of ``MBIST_CONTROL`` with
``START`` set reaches the core. The start is accepted only when all of the
following hold in cycle ``W``:

- ``CONTROL.ACQ_EN``, ``CONTROL.TRACK_EN`` and ``CONTROL.CAPTURE_EN`` are
  clear;
- they are taken: the acquisition sequencer has no dump open and no stop
  pending, the chip-timing loop's last rate update was made with
  ``TRACK_EN`` clear, and the accumulator has no drain and no readout
  running (a dwell packet is read out until its last word has left the
  accumulator);
- no test runs;
- the write's ``SELECT`` is not 0.

Clearing ``ACQ_EN`` leaves the current dump open, so a start written right
after it is refused. A refused start sets ``REFUSED`` and changes nothing
else: a running test runs on, and ``DONE``, ``FAIL``, ``MACRO_FAIL``, the
record and the stamps keep their values. An accepted start clears
``DONE``, ``FAIL``, ``MACRO_FAIL``, ``REFUSED`` and ``MBIST_FAIL``, and
sets ``BUSY`` from cycle ``W + 1``.

With ``N`` the number of operations (10,240 or 5,120), the test runs as
follows; a "delay-line cycle" is the cycle at the delay-line macros' pins,
which the test's register stages put two cycles after the sequencer:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``W``
     - The start is accepted.
   * - ``W + 3``
     - The sample taken at the rising edge that starts this cycle is the
       last one written to the delay line, in this cycle. A sample taken
       at the edge that ends this cycle or later is dropped and sets
       ``STATUS.MBIST_DROP``. The canceller's symbol and replay state are
       cleared at the end of this cycle.
   * - ``W + 4``
     - Idle: no read or write at the delay-line macros.
   * - ``W + 5``
     - ``*_BIST_EN`` rises at the delay-line macros; no operation.
   * - ``W + 4`` (sequencer)
     - First operation issued: ``FIRST`` is the cycle counter here.
   * - ``W + 6`` to ``W + 5 + N``
     - Operations at the delay-line macros (the accumulator banks one
       cycle later, with their ``*_BIST_EN`` one cycle later too).
   * - ``W + 3 + N`` (sequencer)
     - Last operation issued: ``LAST`` is the cycle counter here.
   * - ``W + 10 + N``
     - ``*_BIST_EN`` is low again at the delay-line macros, after
       four cycles high with no operation, and this cycle has no read or
       write. ``DONE`` is set and ``BUSY`` cleared, ``MBIST_FAIL`` and the
       flags are final, and ``CONTROL`` is handed back. A sample taken at
       the rising edge that ends this cycle is taken by the canceller
       again, and written in the next cycle.

In cycle counter terms (a sample's stamp is that of the edge that takes
it, see `Cycle counter`_): ``LAST = FIRST + N - 1``; samples with stamps
``FIRST - 1`` up to ``LAST + 6`` are dropped, ``FIRST - 2`` is the last
sample written before the test and ``LAST + 7`` the first one taken after
it. ``DONE`` reads 1, and ``CONTROL`` acts again, from the cycle in which
the counter reads ``LAST + 7``: a register access there sees the test
ended. A full test takes ``N + 10`` cycles from the write: 10,250
cycles, 68.3 us at 150 MHz and 82.0 us at 125 MHz; a test of the
accumulator banks alone takes 5,130 cycles.

Each macro sees one idle cycle before and after every change of its
``*_BIST_EN``, as its datasheet asks: no read or write (``MEN`` and
``BIST_MEN`` low) in the cycle before and the cycle after the change. The
accumulator banks' ``*_BIST_EN`` falls one cycle after ``DONE`` is set; no
accumulator access can come that soon, since a dump needs at least 512
cleaned samples.

While a test runs:

- The canceller takes no samples. Each dropped sample sets
  ``STATUS.MBIST_DROP``; ``SYMBOLS``, ``SKIPPED``, ``LONG_SYMBOLS``, the
  other flags and counters are left alone. No cleaned sample leaves the
  canceller.
- ``CONTROL`` writes are stored and read back at once, but the units keep
  the value of cycle ``W`` until ``CONTROL`` is handed back at the end.
  All other registers act as with no test started.
- After the end, the canceller starts again as after a core reset: the
  next symbol strobe begins a new symbol, and no sample written before or
  during the test is replayed. The amplitude estimates (``AMPLITUDE``) are
  kept. The delay-line and accumulator contents hold the test's pattern;
  the function overwrites them before it reads them.

Resets and test mode:

- A core reset during a test stops it at once: ``*_BIST_EN`` falls with
  the reset, and every MBIST register returns to its reset value with the
  rest of the core. The memories' contents are then undefined, as after
  any core reset.
- A ring reset alone does not stop a test. The test ends as above, and
  ``MBIST_STATUS``, ``MBIST_FAIL`` and ``MBIST_STAMP`` can be read once the
  ring is back.
- In test mode (``test_mode`` = 1) every ``*_BIST_EN`` and ``*_BIST_MEN``
  pin is held low, so scan shift and capture never switch a macro to its
  BIST clock. The test's flip-flops keep the ordinary core reset and are in
  the scan chains like every other flip-flop.

Back-to-back tests: a start written while a test runs is refused. A start
accepted after ``DONE`` runs a new test from the beginning with its own
``SELECT`` and ``INJECT_EN``; the memories' contents left by the last test
do not matter, since element 0 writes every word.

Resets
------

Each reset is asynchronous on assertion and is released through a
two-stage synchronizer on its own clock. The logic behind a port takes its
first transfer at the third rising edge of its clock after the reset pin
rises, and none before.

A core reset alone (``rst_n`` low):

- Every core register, counter, estimate and the cycle counter return to
  their reset values. The configuration is lost.
- Samples that arrive are dropped, and after release cleaning starts with
  the next symbol strobe.
- ``res_valid`` is low. A packet that was being sent ends where it was
  cut, without ``res_last``. The first word after the reset starts a new
  packet.
- The ring node stays up and answers every access with NOT_READY. An access
  that was under way when the reset came ends with NOT_READY, also when the
  reset is shorter than a ring clock cycle. A NOT_READY answer to an access
  that was under way when a core reset began, or that ends within about
  four ring cycles after it, leaves open whether the access ran. The host
  reads the register back where that matters.

A ring reset alone (``ring_rst_n`` low):

- The core runs on with its configuration, and results keep flowing.
- The ring node drops any frame it holds and sends nothing. An access whose
  request has passed the core's synchronizer before the ring reset reaches
  the core completes there, and one that has not is dropped. Either way no
  response is sent, and the host reads the register again to learn which.
- After release no access is repeated or invented: the crossing resumes
  from the state the core holds.

In both cases the request/acknowledge toggles of the crossing are loaded
from the other side on release, so neither side repeats, invents or loses
an access, whichever parity the toggles had.

Test mode
---------

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Chains 0 to 14 hold the flip-flops of the ``clk`` domain and chain
15 those of the ``ring_clk`` domain. ``test_mode`` opens every clock gate and
takes the reset synchronizers out of the reset path, so the reset pins
reach the flip-flops directly. In functional mode both are 0.
