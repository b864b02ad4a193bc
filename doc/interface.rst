Lionrock-SPC interface
======================

Lionrock-SPC (``lionrock_spc``) checks the signals of the frames that the frame router passes to it. Each frame
carries a header and up to 64 bytes of payload. The block looks up the frame's handle, extracts and scales up to
16 signals, checks each against its range and rate limits and against its previous value, and returns one verdict
per frame. Failed checks also raise alerts for the security CPU. Tables, rules and counters are reached over
AXI4-Lite. This document gives everything that is seen at the ports and registers. The internal design is in
the specification.

Ports
-----

All inputs are sampled and all outputs are driven by flops on the rising edge of the named clock.

==================  =====  =====  ========  ==============================================
Port                Dir    Bits   Clock     Use
==================  =====  =====  ========  ==============================================
``clk_core``        in     1      \         core clock, 78.125 MHz (12.8 ns)
``clk_lite``        in     1      \         register clock, 39.0625 MHz, divided from clk_core
``rst_core_n``      in     1      async     core reset, active low
``rst_lite_n``      in     1      async     register interface reset, active low
``test_mode``       in     1      static    scan test; bypasses the reset synchronizers
``scan_en``         in     1      \         scan shift enable
``scan_in``         in     8      \         scan chain inputs
``scan_out``        out    8      \         scan chain outputs, no function outside scan test
``fin_tvalid``      in     1      clk_core  frame input, AXI4-Stream
``fin_tready``      out    1      clk_core
``fin_tdata``       in     64     clk_core
``fin_tkeep``       in     8      clk_core  read on the beat with ``fin_tlast`` only
``fin_tlast``       in     1      clk_core
``vrd_valid``       out    1      clk_core  verdict stream
``vrd_ready``       in     1      clk_core
``vrd_data``        out    16     clk_core
``alt_tvalid``      out    1      clk_core  alert stream, AXI4-Stream
``alt_tready``      in     1      clk_core
``alt_tdata``       out    64     clk_core
``alt_tlast``       out    1      clk_core  high on every beat
``axil_aw*``        \      \      clk_lite  ``awvalid``, ``awready``, ``awaddr[15:0]``
``axil_w*``         \      \      clk_lite  ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``axil_b*``         \      \      clk_lite  ``bvalid``, ``bready``, ``bresp[1:0]``
``axil_ar*``        \      \      clk_lite  ``arvalid``, ``arready``, ``araddr[15:0]``
``axil_r*``         \      \      clk_lite  ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
==================  =====  =====  ========  ==============================================

The parameter ``EVALUATORS`` (1 to 4, default 1) sets the number of cross-rule evaluators. It changes only the
timing of cross results, and is readable in the CONFIG register.

Clocks and resets
-----------------

``clk_lite`` is ``clk_core`` divided by two outside the block. Its rising edges coincide with every other rising
edge of ``clk_core``. There are no asynchronous crossings. Both clocks must run while either reset is asserted.

Each reset is synchronized inside the block on assertion and on release. ``rst_lite_n`` takes effect at the
second ``clk_lite`` edge after the port changes. ``rst_core_n`` takes effect on the core at the fourth
``clk_core`` edge after the port changes. The AXI4-Lite slave sees it earlier: an access accepted after the second
``clk_core`` edge after ``rst_core_n`` falls is answered SLVERR and has no effect (for a write, when either AW or W
is taken after that edge or waits across it), and the readies are low at
every ``clk_lite`` edge after the fourth ``clk_core`` edge until the state clear ends. The minimum assertion length of each reset is two ``clk_lite`` periods
(51.2 ns). A shorter pulse may be ignored or may act in part, and is not supported.

=============================  =====================================================================
Reset                          Effect
=============================  =====================================================================
``rst_core_n`` alone           Clears the pipeline, the verdict and alert FIFOs, counters, cross rules and
                               operand slots, control registers and the 64-bit write staging register.
                               Then clears every state entry to zero (256 cycles). The frame, descriptor and limit
                               tables keep their contents. ``fin_tready`` and the AXI4-Lite ready outputs
                               stay low until the state clear ends. Frames accepted before the reset get no
                               verdict. An AXI4-Lite access in progress completes with OKAY if
                               it took effect before the reset, else with SLVERR and no effect.
``rst_lite_n`` alone           Returns the AXI4-Lite slave to idle. The core keeps running, and frames,
                               verdicts and alerts are not affected. An access that the core holds is
                               performed at most once and gets no response.
both, overlapping              As a core reset, and in addition every frame table entry is cleared during
                               the state clear, so every handle starts disabled.
=============================  =====================================================================

"Both, overlapping" means that the two synchronized resets are asserted together for at least one ``clk_core``
cycle. The power-up reset is an overlap of at least 16 consecutive ``clk_core`` cycles. Holding both ports low
together for at least ten ``clk_lite`` periods (256 ns) gives it, and a port overlap shorter than six ``clk_lite``
periods (153.6 ns) never does. A port overlap between the two is not supported. After a power-up reset the router
must start with a new frame.

A frame that a core reset cuts in the middle is discarded to its end. After the state clear, beats are accepted
and dropped up to and including the beat with ``fin_tlast``, and the next beat is taken as a header. This state
is cleared only by the power-up reset, and a shorter overlap of the resets keeps it. Each dropped beat increments
DISCARDED.

After a reset ends, the first access can be made in the first cycle in which the ready output is high.

``test_mode`` is static: it may change only while both resets are asserted, and the reset that is under way
completes in the new mode. In test mode each reset acts at once, without the synchronizers. A change of
``test_mode`` while a reset is released may glitch the selected resets, which may then clear the frame table and
end the dropping of a cut frame.

Frame input
-----------

A frame is one header beat followed by up to eight payload beats. ``fin_tlast`` marks the last beat.

====================  ====================================================
Header field          Bits of ``fin_tdata``
====================  ====================================================
handle                [7:0]
bus                   [11:8]
flags                 [31:12], ignored
timestamp             [63:32], unsigned, the frame's time in any unit
====================  ====================================================

Payload byte ``n`` (0 to 63) is ``fin_tdata[8*(n%8)+7 : 8*(n%8)]`` of payload beat ``n/8``. The number of
payload bytes received is 8 for each payload beat before the last, plus, for the last payload beat, the index of
the highest asserted bit of ``fin_tkeep`` plus one (zero if ``fin_tkeep`` is zero). ``fin_tkeep`` is read only on
the beat with ``fin_tlast`` and only when that beat is a payload beat. Null bytes are not supported, except above
the highest kept byte of the last beat. A header with ``fin_tlast`` is a frame
with no payload.

A frame with more than eight payload beats is overlong. Its extra beats are accepted and dropped, and the frame
gets the OVERLONG verdict with no signal checked.

``fin_tready`` follows these rules, which keep the verdict latency bound.

* While the block cannot yet start the frame's checks, ``fin_tready`` rises only after a waiting beat without
  ``fin_tlast`` has been seen, so earlier beats arrive at up to one beat every two cycles. Once it can, and while
  it drops a cut frame, ``fin_tready`` may be high with no beat waiting.
* The beat with ``fin_tlast`` is accepted only when the frame can start its checks within three cycles.
* ``fin_tready`` is low during a core reset and the state clear, and for payload beats while both payload
  buffers are in use.

A source may hold ``fin_tvalid`` and the beat as long as it likes. The block never takes a beat while
``fin_tready`` is low.

Frame table entry
-----------------

One 32-bit entry per handle (256 entries).

============  =======  =========================================================
Field         Bits     Meaning
============  =======  =========================================================
enable        [0]      1: the handle is known
bus           [4:1]    the bus the frame must come from
first         [13:5]   signal index of the frame's first signal
count         [18:14]  number of signals, 0 to 16; larger values are taken as 16
reserved      [31:19]  stored and read back, no function
============  =======  =========================================================

The frame's signals are ``first``, ``first+1``, ... ``first+count-1``, modulo 512. Runs of different handles
may overlap. A frame whose handle is disabled gets the UNKNOWN verdict, and one whose header bus differs from
the entry's gets the BUS verdict. Neither checks any signal.

Signal descriptor and extraction
--------------------------------

One 64-bit entry per signal index (512 entries).

============  =======  =========================================================
Field         Bits     Meaning
============  =======  =========================================================
start         [8:0]    first bit of the field in the payload
length        [13:9]   field length minus one (1 to 32 bits)
order         [14]     0: little-endian, 1: big-endian
signed        [15]     1: the raw field is two's complement
scale         [31:16]  signed, 8 fractional bits
offset        [47:32]  signed, in units of the scaled value
range_en      [48]     1: range check on
rate_en       [49]     1: rate check on
reserved      [63:50]  stored and read back, no function
============  =======  =========================================================

With ``k = start[8:3]``, ``s = start[2:0]`` and ``L = length + 1``, and bytes past the received payload read as
zero, the raw field is taken from the five bytes ``B[k]`` to ``B[k+4]``:

* little-endian: ``W = B[k] + B[k+1]*2^8 + B[k+2]*2^16 + B[k+3]*2^24 + B[k+4]*2^32``,
  ``raw = (W >> s) mod 2^L``. Bit ``s`` counts from the least significant bit of ``B[k]``.
* big-endian: ``W = B[k]*2^32 + B[k+1]*2^24 + B[k+2]*2^16 + B[k+3]*2^8 + B[k+4]``,
  ``raw = (W >> (40 - s - L)) mod 2^L``. Bit ``s`` counts from the most significant bit of ``B[k]``.

With ``signed`` set, ``raw`` is sign-extended from bit ``L-1``. The scaled value is

``value = sat24((raw * scale + offset * 256) >>> 8)``

computed at full width, with ``>>>`` an arithmetic shift (rounding toward minus infinity) and ``sat24`` saturating
to -8388608 .. 8388607.

A signal whose last bit lies past the received payload, that is ``(start + L - 1) / 8 >= bytes received``, fails
its length check. It raises a LENGTH alert, sets LENGTH in the verdict, and changes neither its state entry nor
any cross-rule operand. Its range and rate are not checked.

Limit entry and checks
----------------------

One 64-bit entry per signal index (512 entries).

============  =======  =========================================================
Field         Bits     Meaning
============  =======  =========================================================
min           [23:0]   signed
max           [47:24]  signed
rate          [63:48]  unsigned, largest change per timestamp unit
============  =======  =========================================================

* Range: with ``range_en`` set, the signal fails when ``value < min`` or ``value > max``.
* Rate: with ``rate_en`` set and a valid state entry, the signal fails when
  ``|value - last_value| > rate * min(dt, 65535)``, where ``dt = (timestamp - last_timestamp) mod 2^32``.
  Without a valid state entry the rate check passes.

Every signal that passes its length check then writes its state entry with its value, the frame's timestamp and
the valid flag, whatever the outcome of its checks. The next frame that carries the signal, even back to back,
is checked against that entry. A signal fails at most one check in the alert it raises: LENGTH, else RANGE, else
RATE. The verdict records every check that failed.

Verdict
-------

One 16-bit verdict per frame, in the order the frames were accepted. A frame with count 0 also gets one.

========  =======  =============================================
Field     Bits     Meaning
========  =======  =============================================
handle    [7:0]    the frame's handle
fail      [8]      OR of bits 9 to 14
range     [9]      a signal failed its range check
rate      [10]     a signal failed its rate check
length    [11]     a signal reached past the received payload
unknown   [12]     the handle is disabled
bus       [13]     the header bus differs from the entry's
overlong  [14]     more than eight payload beats
reserved  [15]     0
========  =======  =============================================

The verdict FIFO holds eight verdicts. While ``vrd_ready`` is low and the FIFO is full, the block stops starting
frames, so the next frame's last beat waits at the router. For a frame of up to 16 signals,
``vrd_valid`` rises at most 32 cycles after its last beat is accepted, when ``vrd_ready`` has been high. The
figure is 28 cycles for 16 signals. Frames of 16 signals sent back to back clear in 17 cycles each.

Alerts
------

Each alert is one 64-bit beat with ``alt_tlast`` high.

==========  =======  ==================================================================
Field       Bits     Meaning
==========  =======  ==================================================================
value       [63:40]  the signal's scaled value; for CROSS ``a*x + b*y + c`` saturated
                     to 24 bits, in units of 1/256 of the scaled value; 0 for LENGTH
                     and frame kinds
kind        [39:37]  0 RANGE, 1 RATE, 2 LENGTH, 3 CROSS, 4 UNKNOWN, 5 BUS, 6 OVERLONG
index       [36:28]  signal index; rule number for CROSS; handle for frame kinds
timestamp   [27:0]   bits 27:0 of the frame's timestamp; for CROSS, of the frame whose
                     commit made the rule pending
==========  =======  ==================================================================

A frame that fails several frame checks sets each of their verdict bits and raises one alert, the first of
UNKNOWN, BUS and OVERLONG that applies. The bus is not compared for a disabled handle.

The alert FIFO holds 16 alerts. Signal and frame alerts come first in the order of their frames and signals. A
signal or frame alert that finds the FIFO full is dropped and counted in ALERTS_DROPPED. Cross alerts wait in a
register per rule and enter the FIFO in cycles with no signal or frame alert, lowest rule first. A rule whose
cross alert is still waiting when it fails again is counted in ALERTS_DROPPED for the second failure.

Cross rules
-----------

The block holds 16 rules. Rule ``r`` has operand slots ``x`` and ``y``, each holding the last committed value of
the rule's signal with a valid bit. The rule fails when

``|a*x + b*y + c| > tol``

with ``a`` and ``b`` signed with 8 fractional bits, ``c`` signed and ``tol`` unsigned in units of 1/256 of the
scaled value, all computed at full width.

* A signal that passes its length check is copied into every operand slot that names it. The copies of a
  frame are committed together in the cycle of its last signal, whether or not that signal is copied, so a rule
  never sees part of a frame.
* A commit that writes a slot of an enabled rule whose slots are both valid makes the rule pending. A pending
  rule is evaluated on exactly the values of that commit, and raises one CROSS alert if it fails.
* Writing a rule's INDEX register clears both its slots' valid bits and its pending state. The write wins over
  a copy or a commit in the same cycle. A copy of the old index that was staged before the write is discarded.
* A rule with a slot not yet valid is not evaluated.
* Writing a rule's COEF, C or TOL register takes effect at its next evaluation. The order against a pending
  evaluation is free.

The cross pass of a frame runs from the cycle its verdict is written into the verdict FIFO to the cycle in which
the last evaluation on its committed values gives its result. At the ports, ``vrd_valid`` rises one cycle after
the verdict write when the verdict FIFO was empty, and a CROSS alert is presented on ``alt_tvalid`` two cycles
after its evaluation's result when the alert FIFO was empty and no signal or frame alert competed. The pass is
therefore the cycle of that CROSS alert less the cycle of the frame's ``vrd_valid``, less one.

Every pending rule is evaluated within 16 cycles of its frame's verdict being written to the verdict FIFO, at
every ``EVALUATORS`` count. The block delays the start of a frame when it would commit to a rule still pending
from an earlier commit. Frames of 16 signals never wait for this.

Register map
------------

AXI4-Lite, 16-bit byte address, 32-bit data. Address bits 1:0 are ignored. Unlisted addresses read 0 and return
SLVERR, and writes to them are ignored with SLVERR. A write with ``wstrb`` other than 4'b1111 to any address is
ignored and returns SLVERR. Read-only registers ignore other writes and return OKAY.

===============  ============  ====  ============================================================
Address          Name          Type  Content
===============  ============  ====  ============================================================
0x0000           ID            RO    0x53504301
0x0004           CONFIG        RO    [2:0] EVALUATORS, [15:8] rules (16), [31:16] signals (512)
0x0008           CTRL          WO    [0] write 1 to clear every counter; reads 0
0x000C           STATUS        RO    [0] alert FIFO empty, [1] verdict FIFO empty
0x0010           ALERT_LO      RO    bits 31:0 of the last alert written to the alert FIFO
0x0014           ALERT_HI      RO    bits 63:32 of that alert
0x0018           RULE_STATE    RO    [15:0] fail result of each rule's last evaluation,
                                     [31:16] both slots valid, per rule
0x0040           FRAMES        RO    verdicts written
0x0044           SIGNALS       RO    signals checked (length check passed)
0x0048           RANGE_FAILS   RO    signals that failed the range check
0x004C           RATE_FAILS    RO    signals that failed the rate check
0x0050           LENGTH_FAILS  RO    signals that failed the length check
0x0054           FAILED        RO    verdicts with fail set
0x0058           CROSS_FAILS   RO    failing evaluations of pending rules
0x005C           ALERTS        RO    alerts written to the alert FIFO
0x0060           DROPPED       RO    alerts dropped
0x0064           DISCARDED     RO    beats dropped after a core reset cut a frame
0x0100 + 16*r    INDEX         RW    [8:0] x signal, [24:16] y signal, [31] enable
0x0104 + 16*r    COEF          RW    [15:0] a, [31:16] b
0x0108 + 16*r    C             RW    c
0x010C + 16*r    TOL           RW    tol
0x1000 + 4*h     FT            RW    frame table entry of handle h
0x4000 + 8*i     DESC          RW    descriptor of signal i, low word at +0, high word at +4
0x5000 + 8*i     LIM           RW    limits of signal i, low word at +0, high word at +4
0x6000 + 8*i     STATE         RW    low word: [23:0] last value, [31] valid; high word: last timestamp
===============  ============  ====  ============================================================

Counters are 32 bits, wrap, and are cleared by a core reset and by CTRL. ALERT_LO and ALERT_HI read 0 after a
core reset until an alert is written. Unused bits of every register read 0.

64-bit entries (DESC, LIM, STATE) are written as two words, low word first. A write to a low word stores it in
the write staging register. A write to a high word writes the whole entry at once from the staged low word and
the written high word, whatever entry the low word was written for. The staged low word is kept after a high
word write. Each word of an entry is read on its own.

Access order
------------

The slave handles one access at a time. When a read and a write are both waiting, the write goes first. Each
access is answered before the next is taken.

===============================================  ===============================================================
Requests that meet                               Outcome
===============================================  ===============================================================
Table write against a lookup of the same entry   The lookup sees the entry either wholly old or wholly new. A
                                                 frame whose header is accepted after the write's response sees
                                                 the new entry.
Register state write against frames that carry   The write lands between two frames. Frames checked before it
the signal                                       see the old entry; the next frame that carries the signal after
                                                 the write's response is checked against the written entry,
                                                 unless a frame in between updated it.
Register state read against frames in flight     The read returns the entry with every update that reached stage
                                                 E4 before it, including updates not yet in the array.
64-bit staging against a core reset              The reset clears the staged low word to zero.
AXI4-Lite against the reset state clear          No access is accepted until the clear ends.
Rule INDEX write against a copy or commit        The write wins; the rule's slots are invalid afterwards.
Two cross alerts in one cycle                    The lower rule number enters the alert FIFO first.
===============================================  ===============================================================

The response time runs from the ``clk_lite`` edge that takes an access (AR, or the later of AW and W) to the edge
of its R or B handshake, with ``rready`` and ``bready`` held high. It is at most 6 ``clk_core`` cycles for a
register, 10 for a frame table, descriptor or limit entry, and 12 for a state read or a state high word write
when no frame is in flight. A state access waits for a frame-end slot or an idle cycle, at most 16 cycles, so
under full traffic it is answered within 28 cycles. An access taken after a lite reset can also wait for an access
that the core still holds, and its bound then counts from the end of that access's bound.
