Norbergite-FEC interface
========================

This document gives everything that is seen at the ports of ``fec_top`` and ``fec_tile`` and in the
ring registers, fully enough to verify the block from. The decoding rules themselves (field, code,
reliability, second choice, Chase patterns, change set and weight) are in the specification, and
the reference model in ``model/`` implements them bit for bit.

All times are in cycles of the clock named. "Edge E" of a codeword is the rising edge of ``clk`` that
samples its 55th beat at the ingress ports. An edge "E+n" is the n-th rising edge after E.

Top level ports
---------------

Every port below is synchronous to the clock in its row, except the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.125 GHz (889 ps).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside, then acts synchronously.
   * - ``in_valid``
     - in
     - ``clk``
     - A beat is present on ``in_data``.
   * - ``in_start``
     - in
     - ``clk``
     - With ``in_valid``, the beat is beat 0 of a codeword.
   * - ``in_data[299:0]``
     - in
     - ``clk``
     - 50 PAM4 symbols, symbol s in bits [6s+5:6s], s = 0 first in time.
   * - ``bus_in[575:0]``
     - in
     - ``clk``
     - Neighbouring port's egress cell bus, west side.
   * - ``bus_out[575:0]``
     - out
     - ``clk``
     - ``bus_in`` delayed by exactly one cycle, in every reset state.
   * - ``out_valid``
     - out
     - ``clk``
     - A corrected beat is present on ``out_data``.
   * - ``out_start``
     - out
     - ``clk``
     - With ``out_valid``, the beat is beat 0 of a codeword.
   * - ``out_data[99:0]``
     - out
     - ``clk``
     - Ten RS symbols, symbol r in bits [10r+9:10r], r = 0 first on the wire.
   * - ``out_count[4:0]``
     - out
     - ``clk``
     - Corrected-symbol count of the codeword. Valid with ``out_start`` and held through the burst.
   * - ``out_uncorr``
     - out
     - ``clk``
     - The codeword could not be corrected and leaves as received. Valid and held like ``out_count``.
   * - ``retry_req``
     - out
     - ``clk``
     - Early retry request, a one-cycle pulse per codeword.
   * - ``ring_clk``
     - in
     -
     - Control ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low. Synchronized inside, then acts synchronously.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - Ring bytes from the upstream node.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - Ring bytes to the downstream node. ``ring_out_data`` is 0 while ``ring_out_valid`` is low.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. 0 in function mode.
   * - ``test_mode``
     - in
     - both
     - Test mode. Forces every clock gate open. 0 in function mode.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - both
     - Scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``. ``scan_out`` is low in function mode.

Ingress
~~~~~~~

A beat is taken in every cycle in which ``in_valid`` is high. There is no back-pressure. ``in_valid``
may drop between any two beats of a codeword, for any number of cycles.

PAM4 symbol s of a beat occupies ``in_data[6s+5:6s]``. Bits [1:0] are the Gray-coded decision (levels
0, 1, 2 and 3 are 00, 01, 11 and 10), bits [4:2] the saturating distance to the nearest slicer
threshold (0 is the least reliable), and bit [5] the side (1 when the nearer threshold lies above the
decided level). RS symbol r of the beat (r = 0 to 9) is formed from PAM4 symbols 5r to 5r+4, with the
decision of PAM4 symbol 5r in its bits [9:8] and that of 5r+4 in its bits [1:0].

Beat b of a codeword (b = 0 to 54) carries the RS symbols of degrees 543-10b down to 534-10b. Beat 54
carries degrees 3 to 0 in r = 0 to 3. PAM4 symbols 20 to 49 of beat 54 are ignored.

A codeword is complete when its 55th beat is taken. A beat with ``in_start`` high while a codeword is
open abandons that codeword, which produces no output and no retry request and counts one framing
event. A beat with ``in_start`` low while no codeword is open is dropped and counts nothing. After
``rst_n`` rises, ingress stays closed until the core has received its configuration from the ring
(see Resets), and beats that arrive meanwhile are dropped.

Egress
~~~~~~

Each complete codeword leaves as one burst of 55 beats, in the order the codewords completed. Beat b
of the burst carries the corrected symbols of degrees 543-10b down to 534-10b, and beat 54 carries
degrees 3 to 0 in r = 0 to 3 with ``out_data[99:40]`` zero. ``out_valid`` is high for the 55 cycles of
a burst and ``out_start`` for its first. Bursts may be separated by idle cycles, during which
``out_data`` is zero. ``out_count`` and ``out_uncorr`` change only with ``out_start`` and hold their
value until the next one or a core reset (see Resets).

The first beat of a codeword's burst leaves at a fixed latency after its edge E, given in the
specification. Codeword ends are at least 55 cycles apart, so bursts never overlap.

When a valid Chase pattern exists, the burst carries the corrected word, ``out_uncorr`` is 0 and
``out_count`` is the size of the winning change set (0 to 18). Otherwise the burst carries the hard
decisions unchanged, ``out_uncorr`` is 1 and ``out_count`` is 0.

Retry request
~~~~~~~~~~~~~

For every complete codeword, the symbols whose reliability is below ``RETRY_THRESHOLD`` are counted.
When ``RETRY_EN`` is 1 and that count exceeds ``RETRY_LIMIT``, ``retry_req`` is high for exactly one
cycle. The edge that raises it is at most E+5; the specification gives the exact figure. Thresholds
and enables are those in force at the codeword's first beat.

Pass-through bus
~~~~~~~~~~~~~~~~

``bus_out`` equals ``bus_in`` of the previous cycle at every edge, with no reset, in every state of
``rst_n`` and ``ring_rst_n``.

Control ring
------------

The nodes of one ring are chained from ``ring_out`` to the next node's ``ring_in``. A controller
sends request frames into the first node and receives responses from the last. A frame is 7 bytes on
consecutive cycles with ``*_valid`` high, and frames may follow each other with no gap.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Name
     - Contents
   * - 0
     - ``CMD``
     - Bit 7: response (1) or request (0). Bit 6: write (1) or read (0). Bits 5:0 are 0.
   * - 1
     - ``HOP``
     - Number of nodes still to pass before the target node.
   * - 2
     - ``ADDR``
     - Register index.
   * - 3 to 6
     - ``DATA``
     - Register data, bits 31:24 first.

Every byte leaves a node two ``ring_clk`` cycles after it arrived: a byte sampled at ``ring_clk`` edge
n is driven on ``ring_out`` by edge n+1. A request with ``HOP`` above zero leaves with ``HOP``
decremented by one. A request with ``HOP`` zero is executed by this node and leaves
as a response with ``HOP`` zero. A read response carries the register's value in ``DATA``, sampled when
the ``ADDR`` byte leaves, and a write response carries the written data. A write takes effect one cycle
after its seventh byte, so a read right behind it sees the new value. A response passes every later node
unchanged.

A frame that is cut short (``ring_in_valid`` low before its seventh byte) is executed by no node. It is
passed on with ``HOP`` decremented if it got that far. Because a byte leaves before the frame is
complete, a cut request with ``HOP`` zero still leaves marked as a response, and a cut read carries read
data in the ``DATA`` bytes that got through. A request cut after its ``CMD`` byte leaves unchanged.

``ring_out_valid`` is low from the fourth ``ring_clk`` edge after ``ring_rst_n`` falls until the reset
ends. After the reset, a node drops incoming bytes until it sees a cycle with ``ring_in_valid`` low, so a
frame that starts in the first cycle after the reset is dropped whole. The first frame that can be
taken is one whose ``CMD`` byte is sampled at the third edge after the reset ends, behind a cycle with
``ring_in_valid`` low. At the third edge it is taken or dropped whole, as the reset synchronizer
resolves, and from the fourth edge on it is taken.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. A read of an unlisted index
returns 0 and a write to one is ignored, both with a normal response.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E46_0001
     - Block identifier and revision.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0003
     - [0] ``RETRY_EN``: early retry requests enabled. [1] ``CHASE_EN``: all eight patterns take part in
       selection; when 0, only pattern 0 (the hard decisions) does.
   * - 0x02
     - ``RETRY_THRESHOLD``
     - RW
     - 0x0000_0002
     - [2:0] A symbol with reliability below this value is counted.
   * - 0x03
     - ``RETRY_LIMIT``
     - RW
     - 0x0000_0020
     - [9:0] A retry is requested when the count exceeds this value.
   * - 0x04
     - ``SNAPSHOT``
     - RW
     - 0x0000_0000
     - Write: [0] take a snapshot of the counters, [1] with [0], clear the counters in the same cycle.
       Read: [15:0] number of snapshots completed since ring reset, [16] a snapshot is in progress.
   * - 0x08
     - ``CW_COUNT``
     - RO
     - 0
     - Snapshot: codewords sent east.
   * - 0x09
     - ``CW_CORRECTED``
     - RO
     - 0
     - Snapshot: codewords sent with ``out_count`` above 0.
   * - 0x0A
     - ``CW_UNCORR``
     - RO
     - 0
     - Snapshot: codewords sent with ``out_uncorr``.
   * - 0x0B
     - ``SYM_CORRECTED``
     - RO
     - 0
     - Snapshot: sum of ``out_count``.
   * - 0x0C
     - ``RETRY_COUNT``
     - RO
     - 0
     - Snapshot: retry requests raised.
   * - 0x0D
     - ``FRAMING_EVENTS``
     - RO
     - 0
     - Snapshot: codewords abandoned by an early start.

The counters live in the core domain, wrap at 2^32 and are cleared by a core reset. They count an
event at ``out_start`` (the first four), at ``retry_req``, or at the abandoning start. Each counter
takes an ``out_start`` or ``retry_req`` event at the next ``clk`` edge, and an abandoning start at the
second edge after the one that samples it. A snapshot holds the events taken before its cycle. The
readable values are the last complete snapshot, and a ring reset clears them to 0.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A counter event in the cycle of a snapshot with clear
     - The snapshot holds the counts before that cycle, and the event is counted after the clear, so it
       appears in the next snapshot.
   * - A write to ``SNAPSHOT`` while a snapshot is in progress, or while the core is in reset
     - Ignored. Bit 16 reads 1 from the accepted write until that snapshot completes or is dropped.
       The ring side sees ``rst_n`` change up to 3 ``ring_clk`` cycles plus 3 ``clk`` cycles late, so a
       write within that time after ``rst_n`` falls can be accepted and then dropped, and one within
       that time after it rises can be ignored.
   * - A ring write to a configuration register during a codeword
     - The codeword keeps the values that were in force at its first beat. The new value applies from
       the first start that the core sees after the transfer completes. Every write to ``CONTROL``,
       ``RETRY_THRESHOLD`` or ``RETRY_LIMIT`` sends the configuration again, and writes made while the
       core is in reset are sent when it ends. Outside a core reset, a transfer of the configuration or
       of a snapshot completes within 6 ``ring_clk`` cycles of the write taking effect.
   * - A core reset in any cycle of a snapshot transfer
     - The readable counters keep the old snapshot, never a mix. A snapshot cut by the reset is dropped,
       bit 16 clears and the completed count does not advance. A snapshot written after the reset has
       ended reads the cleared counters.
   * - A start inside a codeword
     - The open codeword is abandoned (see Ingress). The new codeword reuses its buffer slot.
   * - ``in_valid`` gaps
     - Any number, between any two beats. The output is unchanged.
   * - Codeword buffer bank conflict between an incoming beat and the corrector's read
     - The read goes first and the beat is written one cycle later. Order of the stored data is
       unchanged, and no beat is lost.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 cycles of ``clk`` and 3 of ``ring_clk``
     - Drops every codeword in flight, clears the counters and closes ingress. From the fourth ``clk``
       edge after ``rst_n`` falls, ``out_valid``, ``out_start``, ``out_data``, ``out_count``,
       ``out_uncorr`` and ``retry_req`` are 0. The ring registers are kept. When it ends, the core
       copies are reloaded from the ring registers, after which ingress opens.
   * - ``ring_rst_n`` alone
     - 3 cycles of ``ring_clk`` and 8 of ``clk``
     - Returns the ring registers to their reset values and clears the readable snapshot. Traffic
       continues. When it ends, the reset values are sent to the core copies.
   * - both
     - as above
     - Both effects. Ingress opens once both have ended and the configuration has reached the core.

Both clocks must run during either reset. The minimum for ``rst_n`` comes from the ring side, which
must sample the core's reset level at least once through its synchronizer (4 ns + 3 x 0.889 ns = 6.7 ns,
so 8 core cycles and 3 ring cycles leave a margin). The minimum for ``ring_rst_n`` keeps the ring logic
in reset for two edges, so an acknowledge still crossing from the core cannot be taken for a new one.

After ``rst_n`` rises, or after ``ring_rst_n`` rises where the two resets overlapped, ingress opens
within 4 ``ring_clk`` cycles plus 7 ``clk`` cycles (about 25 ``clk`` cycles; each of the three
synchronizers on the way is allowed one edge late to resolve). Beats before then are dropped, a start
included.

No port accepts a transfer while the logic behind it is in reset. ``bus_out`` keeps following
``bus_in`` through every reset.

Tile ports
----------

``fec_tile`` takes no parameter override, so all eight instances are identical. Every input is captured
in a flop at the tile edge, and every output leaves from a flop. A figure "t+n" below counts edges of
``clk`` at the tile's ports. P is ``CHIEN_PAR``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronous active-low reset from the top.
   * - ``disp_load``
     - in
     - This tile's pattern is on the dispatch bus.
   * - ``disp_syn[299:0]``
     - in
     - The 30 syndromes of the pattern, S_j in bits [10j+9:10j].
   * - ``disp_zero``
     - in
     - All 30 syndromes are zero.
   * - ``disp_mask[2:0]``
     - in
     - Bit m set: the pattern flips tracked symbol m.
   * - ``kes_start``
     - in
     - One-cycle pulse that starts the key equation on the loaded pattern.
   * - ``rel_valid``, ``rel_first``
     - in
     - Reliability stream is present, and its first cycle.
   * - ``rel_data[3P-1:0]``
     - in
     - Reliabilities of P positions, position p in bits [3p+2:3p].
   * - ``rel_tag[2P-1:0]``
     - in
     - For position p, bits [2p+1:2p]: 0 for an untracked symbol, m+1 for tracked symbol m.
   * - ``res_valid``
     - out
     - One-cycle pulse: the result of the last stream is on ``res_*``.
   * - ``res_ok``
     - out
     - The pattern decoded: locator degree equals the key equation's length and the root count, and is
       at most 15.
   * - ``res_weight[7:0]``
     - out
     - Sum of the reliabilities over the change set.
   * - ``res_count[4:0]``
     - out
     - Size of the change set.
   * - ``coef_sel[4:0]``
     - in
     - [4] bank, [3:0] coefficient index i.
   * - ``coef_data[19:0]``
     - out
     - Locator coefficient i in [19:10] and evaluator coefficient i in [9:0].
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - both
     - Scan. ``scan_out`` is low in function mode.

Dispatch and key equation
~~~~~~~~~~~~~~~~~~~~~~~~~

When ``disp_load`` is high at edge t, the tile keeps ``disp_syn``, ``disp_zero`` and ``disp_mask`` as
its next pattern, and it ignores them in every other cycle. A ``kes_start`` at edge s starts the key
equation on that pattern: the processing elements load at s+1, iterate at s+2 to s+31, and the locator
and evaluator are written into result bank b at s+33, where b is the number of ``kes_start`` pulses
since reset before this one, modulo 2. ``kes_start`` pulses must be at least 32 cycles apart, and the
top dispatches the next pattern no earlier than s+1. ``rst_n`` is registered at the tile edge, so the
tile's logic leaves reset one cycle after the port.

When ``disp_zero`` is set, the bank receives locator 1 and evaluator 0, and the processing elements do
not switch for that codeword.

Reliability stream and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream of a codeword is ceil(544/P) consecutive cycles with ``rel_valid`` high, and ``rel_first``
high in the first, and the tile ignores ``rel_data`` and ``rel_tag`` while ``rel_valid`` is low. Streams
come in ``kes_start`` order, and stream n reads bank n mod 2 (counting ``rel_first`` pulses since
reset). The first stream cycle comes at s+34 or later, and before bank b is written again by the second
``kes_start`` after s. A stream may follow the previous one with no gap. Stream cycle c carries the positions of degrees 543-cP-p for p = 0 to P-1; a
position with a negative degree carries reliability 0 and tag 0 and is ignored.

The tile runs its Chien search in lockstep with the stream. A position is in the change set when it is
a root of the locator, or when its tag is m+1 and bit m of the pattern's mask is set; a root on a
flipped symbol counts once. ``res_weight`` is the sum of the reliabilities over the change set and
``res_count`` its size. Both are defined only when ``res_ok`` is 1, since the search evaluates only
locator coefficients 0 to 15. ``res_valid`` rises at edge L+6, where L is the edge that samples the last
stream cycle, and ``res_ok``, ``res_weight`` and ``res_count`` hold from then until the next
``res_valid``.

Coefficient readout
~~~~~~~~~~~~~~~~~~~

``coef_sel`` sampled at edge t gives ``coef_data`` from edge t+1, visible in the cycle after it. Each
index i = 0 to 15 gives locator coefficient i and evaluator coefficient i (the evaluator's coefficient
15 is 0). A bank is read after its codeword's ``res_valid``, and it stays intact until the second
``kes_start`` after the one that wrote it has run for 30 cycles.
