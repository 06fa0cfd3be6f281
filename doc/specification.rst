Desman-RTSA specification
=========================

Desman-RTSA is the spectrum and burst analyzer of the transmitter-tester chip. It takes complex baseband from
the digital down-converter at 70 MS/s, computes a 256-point spectrum every 256 cycles of ``clk_core``, checks
every bin against a spectral mask, keeps per-bin level histograms and measures burst rise and fall times. Bin
power and flags go to the capture-memory controller on a stream, and a pulse on ``trigger`` tells it that a bin
violated the mask. Software reaches registers and memories over AHB-Lite.

The block is one flat hardened level, ``desman_rtsa``, in IHP SG13G2 with 16 SRAM macros. The ports and the
register map are in the interface specification (Desman-RTSA interface). This document gives the arithmetic,
the timing of the pipeline and the rules for start, stop and reset. Desman-RTSA is delivered in two revisions.
The drop revision adds the unit described in Channel power and changes nothing else, and every other section holds
for both. The reference model implements this document bit for bit, with the channel-power unit behind a switch.

Clocks and resets
-----------------

===========  ========  ==========================================================
clock        period    use
===========  ========  ==========================================================
clk_core     7.142 ns  every unit, register and memory
hclk         10 ns     AHB-Lite slave and the hclk half of the bridge
===========  ========  ==========================================================

The two clocks are asynchronous. In scan shift both clock ports run at 20 MHz from the tester, in phase.

``rst_core_n`` is asynchronous. It is asserted asynchronously and released through ``rtsa_reset_sync`` (two
flip-flops), so the core leaves reset on the second rising edge of ``clk_core`` after ``rst_core_n`` rises. In
``test_mode`` the synchronizer is bypassed and the tester drives the core reset directly.

``hresetn`` is released synchronously to ``hclk`` by the fabric. We use it directly as a synchronous reset of the
hclk registers and time it like an AHB input.

Data flow
---------

The pipeline runs in slots of 256 ``clk_core`` cycles. A slot carries one frame of 256 windowed samples into the
FFT, or 256 zero samples marked as no frame. A frame-valid bit travels with every sample and bin, so a slot
without a frame is never compared, counted, totalled or streamed.

Capture
~~~~~~~

The capture unit accepts one sample per ``s_iq_tvalid`` and ``s_iq_tready`` handshake. I is ``tdata[15:0]`` and Q is
``tdata[31:16]``, both two's complement.

Samples are grouped in halves of 128. After the capture unit starts, half ``h`` holds samples ``128h`` to
``128h+127`` and is written to sample buffer ``h mod 4`` at address ``{h[2], offset[6:0]}``. Frame ``f`` is
halves ``f`` and ``f+1``, that is samples ``128f`` to ``128f+255``, so frames overlap by half and each frame
needs 128 new samples.

Frame ``f`` is ready once its last sample is written. At every slot start the reader takes the oldest ready frame
that has not been read, and reads one sample per cycle in time order, together with the window word at the same
index. A slot starts every 256 cycles while the capture unit runs or the pipeline holds a frame. A slot with no
ready frame sends zeros marked as no frame. These zero slots also push the last frame out of the FFT, so the
pipeline always drains.

The writer may enter half ``h`` only after frame ``h-4`` has been read completely (halves 0 to 3 are free at
start). Until then ``s_iq_tready`` is low. A buffer is therefore never read and written in one cycle, and no
sample is lost or overwritten. At exactly one sample every two cycles the writer never waits. Faster input is
paced by ``s_iq_tready``, slower input leaves zero slots between frames. Every cycle in which the capture unit
runs and ``s_iq_tvalid`` is high while ``s_iq_tready`` is low is counted in ``STALL_COUNT``.

Window
~~~~~~

The window memory holds 256 unsigned Q0.16 words ``w[n]``, indexed by the sample's position ``n`` in the frame.
Each of I and Q is multiplied and rounded::

    y = (x * w[n] + 32768) >> 16          (arithmetic shift; x signed 16 bits, w unsigned 16 bits)

The result always fits 16 bits. A rectangular window is ``w[n] = 65535``.

FFT
~~~

The FFT is a 256-point radix-2^2 decimation-in-frequency transform with single-path delay feedback: four stages,
each of one BF2I and one BF2II butterfly. Stage 1 keeps its delays of 128 and 64 in the two two-port memories,
and the delays of 32 to 1 are flip-flops. It takes one sample per cycle and advances in every cycle of a slot,
frame or not.

The model defines the transform on one frame ``v[0..255]`` of complex 16-bit values. For stage ``s`` = 0 to 3,
let ``L = 256 >> 2s`` and treat ``v`` as blocks of ``L`` values. In each block, with ``i`` running over the first
quarter (``0 <= i < L/4``) and ``a``, ``b``, ``c``, ``d`` the values at ``i``, ``i+L/4``, ``i+L/2``, ``i+3L/4``:

1. BF2I: ``a' = B(a + c)``, ``c' = B(a - c)``, ``b' = B(b + d)``, ``d' = B(b - d)``.
2. BF2II: ``a'' = B(a' + b')``, ``b'' = B(a' - b')``, ``c'' = B(c' + J(d'))``, ``d'' = B(c' - J(d'))``, where
   ``J(re, im) = (im, -re)`` is the exact product with ``-j``.
3. Twiddle, in stages 0 to 2 only: the value at position ``n`` of the block (quarter ``q = n / (L/4)``, offset
   ``r = n mod (L/4)``) is multiplied by ``W(e)`` with ``e = r * m[q] * (256/L)`` and ``m = {0, 2, 1, 3}``.

``B`` is the butterfly's scaling: the exact sum or difference is computed at full width, then
``B(t) = sat16((t + 1) >> 1)`` for each of the real and imaginary parts. ``sat16`` clamps to -32768 and 32767.
It is needed because a difference of 32767 and -32768 rounds to +32768.

The twiddle coefficients have ``TWIDDLE_WIDTH`` bits (T, 12 to 16, built with 12 as Size explains). With ``A = 2^(T-1) - 1``::

    C[e] = floor(A * cos(2*pi*e/256) + 0.5)
    S[e] = floor(A * sin(2*pi*e/256) + 0.5)
    re'  = sat16((re*C[e] + im*S[e] + 2^(T-2)) >> (T-1))
    im'  = sat16((im*C[e] - re*S[e] + 2^(T-2)) >> (T-1))

which is the product with ``exp(-j*2*pi*e/256)`` scaled by ``A / 2^(T-1)``. The product is formed and rounded
for ``e = 0`` too. The saturation after the product is required: a full-scale corner value times a twiddle near
45 degrees reaches about 46,336 and would otherwise wrap.

After stage 3, position ``p`` holds bin ``k = bitrev8(p)``, so bins leave in bit-reversed order, one per cycle.
Every later unit takes them in that order, and ``m_spec_tdata`` carries ``k``. With eight butterflies the
transform is scaled by 1/256, so a full-scale tone gives a bin near 32767.

The FFT output register holds one bin per cycle with its frame-valid bit, its position ``p`` and the frame's
sequence number. We count pipeline cycles from this register, in which a bin is present in cycle 0.

Detector
~~~~~~~~

For each bin, the linear power is ``P = I^2 + Q^2``, a 32-bit unsigned value (at most 2^31). Cycle 1 compresses
both squares in one tree, and cycle 2 holds ``P``. The log power is a 16-bit value in steps of 1/2048 octave
(about 0.00147 dB)::

    L = 0                         if P = 0
    L = 2048*e + m                otherwise, where e = floor(log2(P)) and m = the 11 bits after the leading one

``m`` is bits ``[e-1:e-11]`` of ``P``, padded with zeros below bit 0. Cycles 3 and 4 find the leading one and
shift. ``L`` is held in cycle 4. For example P = 1 gives 0, P = 3 gives 3072, and P = 2^31 gives 63,488. One dB is
about 680.3 steps.

Mask and trigger
~~~~~~~~~~~~~~~~

The mask memory holds one word per bin ``k``: upper limit in ``[31:16]`` and lower limit in ``[15:0]``, in the
units of ``L``. The word is read ahead by bin index, so its place costs no cycle. In cycle 5 a bin gets

* ``upper = L > upper limit``
* ``lower = L < lower limit``

when the mask unit is engaged for its frame (see Start and stop), else both are 0. ``trigger`` is a flip-flop
output. It is high in cycle 6 when ``(upper and TRIG_UPPER_EN) or (lower and TRIG_LOWER_EN)`` held for the bin in
cycle 5, and low otherwise. A run of violating bins gives a run of high cycles, one per bin. The latency from the
FFT output register to the pin is exactly 6 cycles, and the bound is 7. The capture controller aligns its
pretrigger to this figure. Each cycle in which ``trigger`` is high adds one to ``VIOLATION_COUNT``.

Frame power, trace and bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst unit, when engaged for a frame, totals ``P`` over its 256 bins into a 40-bit frame power ``F``. At the
end of the frame it forms the frame log power, in steps of 1/1024 octave::

    G = 0                         if F = 0
    G = 1024*e + m                otherwise, where e = floor(log2(F)) and m = the 10 bits after the leading one

As for ``L``, the bits after the leading one are padded with zeros below bit 0.

and then, in this order: stores ``F`` and the frame's sequence number for ``POWER_LO`` and ``POWER_HI``, writes
``{sequence[15:0], G}`` into the 32-entry trace at ``TRACE_POS`` and advances it, and steps the burst detector.

The burst detector compares ``G`` with two levels from ``BURST_CFG``: ``LOW``, which software sets at 10% of the
burst's power, and ``HIGH`` at 90%. The detector takes them as they stand in cycle 5, counting the cycle in which
the frame's position 255 is in the FFT output register as cycle 0. Time is counted in frames. At the nominal rate
one frame is 128 samples, or 1.829 us. With ``n`` the frame's sequence number:

==========  ==================================  ==========================================================
state       condition                           action
==========  ==================================  ==========================================================
OFF         ``G >= HIGH``                       ``t10 = n``, ``t90 = n`` , go to ON
OFF         ``LOW <= G < HIGH``                 ``t10 = n``, go to RISING
RISING      ``G >= HIGH``                       ``t90 = n``, go to ON
RISING      ``G < LOW``                         go to OFF, no result
ON          ``G < LOW``                         ``d90 = n``, ``d10 = n``, push a result, go to OFF
ON          ``LOW <= G < HIGH``                 ``d90 = n``, go to FALLING
FALLING     ``G < LOW``                         ``d10 = n``, push a result, go to OFF
FALLING     ``G >= HIGH``                       go to ON (the burst goes on)
==========  ==================================  ==========================================================

In every other case the state stays as it is. Software must keep ``LOW`` at or below ``HIGH``; if it does not, the
first matching row of the table wins. The state and the stored frame numbers survive a stop and restart of
``BURST_RUN`` and are cleared only by a core reset.

A result is one word: rise time ``t90 - t10`` in ``[7:0]`` and fall time ``d10 - d90`` in ``[15:8]``, both
saturating at 255, and the burst width ``d90 - t90`` in ``[31:16]``. Differences are taken modulo 2^16 on the
16-bit sequence number, so a burst of 65,536 frames or more shows its width modulo 2^16. Results enter a 16-entry FIFO. A result that finds the FIFO full is
lost and counted. Software reads the oldest result in ``RESULT`` and removes it by writing ``POP_RESULT``. A read
never removes it.

Persistence
~~~~~~~~~~~

When the persistence unit is engaged for a frame, each bin's log power selects one of 16 levels, with ``BASE`` and
``SHIFT`` from ``PERSIST_CFG``::

    level = 0                               if L < BASE
    level = min(15, (L - BASE) >> SHIFT)    otherwise

and adds one to the count of (bin ``k``, level), saturating at 65535. ``BASE`` and ``SHIFT`` are taken for each
bin in cycle 4, so a write while the unit is engaged applies from a bin inside the frame. Counts live in eight
two-port banks of 256 x 32 bits. Bank ``level[3:1]`` at address ``k`` holds the counts of levels
``{level[3:1], 0}`` in ``[15:0]`` and ``{level[3:1], 1}`` in ``[31:16]``. Software sees them at word
``{level[3:1], k}`` of the count region.

The unit broadcasts (bin, level, valid) to eight engines, one beside each bank. An engine reads on port A,
registers the data at the macro, adds one to the selected half with saturation and writes the word back on
port B. A bin recurs 256 cycles later, far beyond the read-modify-write latency, so no bypass is built. The
testbench asserts that no bank sees one address twice within that latency.

``CLEAR_COUNTS`` writes zero to all 256 words of all eight banks, one address per cycle, in 256 cycles. It is
accepted only while the persistence unit is idle and no clear is running. While it runs, the unit is busy
(``PERSIST_IDLE`` = 0, ``CLEAR_BUSY`` = 1), count accesses get ERROR, and a set ``PERSIST_RUN`` engages the unit
only at the first frame start after the sweep has ended. An engine and the sweep therefore never write one bank
in one cycle, and no count of a new frame is erased.

Spectrum stream
~~~~~~~~~~~~~~~

Each bin of an engaged frame becomes one beat of ``m_spec_tdata``:

=======  ==============================================================
bits     field
=======  ==============================================================
[15:0]   log power ``L``
[16]     upper-limit violation (0 when the mask unit is not engaged)
[17]     lower-limit violation (0 when the mask unit is not engaged)
[18]     truncated: the frame was cut short at this beat
[19]     first: the beat carries position 0 of its frame
[27:20]  bin index ``k``
[31:28]  frame sequence number, bits [3:0]
=======  ==============================================================

``m_spec_tlast`` is high on the beat of position 255 and on the beat that ends a cut frame. Beats enter a
16-entry FIFO whose head drives the port flip-flops. With the FIFO empty and ``m_spec_tready`` high, the beat of a
bin that was in the FFT output register in cycle 0 is presented with ``m_spec_tvalid`` high in cycle 7, one cycle
after the bin's trigger. A frame keeps this latency only if the consumer holds ``m_spec_tready`` high while it
streams.

The analyzer never stalls. A frame is sent only if the FIFO is empty when its first bin arrives. Otherwise the
whole frame is dropped and ``STREAM_COUNT`` counts it. When a bin of a sent frame finds the FIFO holding 16
beats at the clock edge with no transfer on that edge, the frame is cut: the newest queued beat gets the truncated
flag and ``m_spec_tlast``, the rest of the frame is discarded, and ``STREAM_COUNT`` counts it.

Frame sequence number
~~~~~~~~~~~~~~~~~~~~~

Every frame that leaves the FFT gets the next sequence number, counted from 0 after a core reset, so the first
frame is number 0 and ``FRAME_COUNT`` reads n+1 from cycle 3 after the cycle in which frame n's position 0 is in
the FFT output register. The stream, the trace and the burst results carry its low bits.

Pipeline timing
---------------

=====  ==================================================================
cycle  register
=====  ==================================================================
0      FFT output register: bin, valid, position, sequence number
1      compressed squares
2      linear power ``P`` (also the tap of the channel-power extension)
3      leading-one position of ``P``
4      log power ``L``; level of the persistence unit formed from it
5      limit compare, violation flags
6      ``trigger`` pin; beat enters the stream FIFO
7      beat on ``m_spec_*`` (FIFO empty, TREADY high)
=====  ==================================================================

The window and twiddle multipliers take two stages each: partial products and compression, then the final adder.
Twiddle ROM outputs are registered. Every SRAM DOUT feeds one flip-flop placed at the macro with no logic in
between, because the read data arrives 5.0 to 5.3 ns after the clock at the slow corner.

Start and stop
--------------

``CTRL`` holds one run bit for each of the capture, mask, persistence, burst and stream units. Each later unit
decides at the first bin of every frame whether it is engaged for that frame: it is engaged if its run bit is
set (and, for persistence, no clear is running). The decision holds for the whole frame. A unit that is not
engaged ignores the frame.

Clearing a run bit therefore takes effect at the end of the current frame. The unit's idle bit in ``STATUS``
rises when its run bit is clear, it is engaged for no frame in the pipeline, its last read-modify-write has
landed, and the ``trigger`` and ``m_spec_tvalid`` flip-flops that it drives have cleared. A frame that the stream
drops, and the rest of a frame that it cuts, do not hold ``STREAM_IDLE`` low. The idle bit opens the unit's memory
to AHB. Setting the run bit again engages the unit at the next frame start, with its valid bits
cleared.

The capture unit stops taking samples as soon as ``CAPTURE_RUN`` is clear (``s_iq_tready`` falls), finishes the
frame it is reading and discards the halves not yet read. ``CAPTURE_IDLE`` then rises and opens the window
memory. When it starts again, sample 0 of half 0 is the first sample taken. The FFT and the zero slots keep
running until the last frame has left the FFT.

The macros and the port flip-flops stay on the free-running clock. Each unit's clock gate (``rtsa_clock_gate``)
opens while the unit is engaged, draining, or serving an AHB access or a clear, so a stopped unit never freezes an
output or a pending memory write.

Register and memory access
--------------------------

The bridge carries each AHB transfer into ``clk_core`` with a four-phase request and acknowledge handshake. The
held address, write data and direction are not reset and are loaded only while request and acknowledge are both
low. The held read data and response are loaded at the edge at which acknowledge rises, two synchronizer stages
before the slave takes them. Every value that software reads as one item fits one 32-bit word, or its upper word is
latched when its lower word is read (``POWER_LO`` and ``POWER_HI``, and in the drop revision ``BAND_SUM_LO`` and
``CHAN_SUM_HI``).

The mask, window and count memories are read in every cycle while their unit is engaged, so AHB reaches them
only while the unit's idle bit is set (and for counts, no clear is running). Any other access to them gets an
ERROR response and has no effect. Registers, the trace and the result FIFO answer at any time.

Resets
------

A reset of ``clk_core`` alone clears the datapath, the FIFOs, the counters and the registers, holds
``s_iq_tready``, ``m_spec_tvalid`` and ``trigger`` low, and keeps the memories' contents. A frame in flight is
lost. Those of its bins that were already counted keep their counts, and they are always the frame's first bins
in stream order.

The reset reaches the core in two steps. The port flip-flops of ``s_iq_tready``, ``m_spec_tvalid``,
``m_spec_tlast`` and ``trigger`` and the bridge's handshake are cleared as soon as ``rst_core_n`` falls. Every other
core register takes the reset from a second two-flop synchronizer, so it is cleared just after the second or third
``clk_core`` edge after the fall, and released two edges later than the first group. The registers whose outputs
reach an enable, write, address or data input of the window, mask or count memories take that reset synchronously,
like data. No input of these memories therefore changes between clock edges when the core enters reset, and an
operation that was issued before the reset completes with its own address and data. In the cycles before the reset
arrives the analysis runs on, but nothing leaves the ports. In test mode ``rst_core_n`` reaches every core register
directly and clears the whole core at once (see Test).

The AHB slave answers ERROR while the core is in reset, when the core enters reset during an access (a reset in
its last three ``hclk`` cycles can leave it OKAY, and the access then ran in full), and for up to 12 ``hclk``
cycles after ``rst_core_n`` rises. An access whose address phase lies in the first ``hclk`` cycle after
``rst_core_n`` rises always gets ERROR. One that starts 12 or more cycles later runs. The window is that long for a
very short reset pulse whose synchronizers all resolve late. After a reset of 30 ns or more, accesses from the 8th
cycle on run. A memory write or a ``CLEAR_COUNTS`` command that ends in ERROR because the core entered reset may or
may not have taken effect (a clear possibly in part) and must be repeated. Every other ERROR means the access never
ran.

A reset of ``hclk`` alone clears the AHB slave and the hclk half of the bridge, holds ``irq`` low and leaves the
analysis running. An access whose request had already crossed completes in the core, and its response is
dropped. Because ``hresetn`` is used without a synchronizer, the slave takes a transfer in the first cycle after
it rises. It then holds that transfer in wait states for 16 ``hclk`` cycles, long enough for any access that was
in flight before the reset to be acknowledged and released, and raises its request only after it has seen the
acknowledge low. A short reset can therefore never pair a new transfer with the old acknowledge.

Channel power (drop revision)
-----------------------------

The drop revision adds a channel-power unit, ``rtsa_chanpower``. In every frame it sums the linear power of four
programmable bands of bins, converts each sum to a level, checks each band against a limit and relates each band
to a main band, which gives the adjacent-channel ratio. The customer has not yet approved the adjacent-channel
definition, so the band edges, the main band and the role of every other band are all set by registers. The
base revision has no such unit and answers ERROR in 0x0100 to 0x01FF.

The unit takes ``P`` at cycle 2 together with its frame-valid bit, position and sequence number, the same tap as
the burst unit. It therefore sums every frame that leaves the FFT, whether or not the other units are engaged
and whether the stream sends, drops or cuts the frame. Slots without a frame are ignored. No run bit of ``CTRL``
affects it. The unit is a branch off the detector and adds no stage to the mask, trigger or stream path, so the
trigger latency stays 6 cycles and the analyzer still delivers one spectrum every 256 cycles. The registers are
listed in the interface specification (Channel-power registers).

Bands
~~~~~

Band ``b`` (0 to 3) is set by ``LOW``, ``HIGH`` and ``ENABLE`` in ``BAND_CFG``. The edges are natural bin indices
``k`` from 0 to 255 and both are inclusive. Bins arrive in bit-reversed order, so the unit forms ``k =
bitrev8(p)`` from the position before it compares. Bin ``k`` is in an enabled band when::

    LOW <= k <= HIGH              if LOW <= HIGH
    k >= LOW or k <= HIGH         if LOW > HIGH

A reversed band (``LOW > HIGH``) wraps through bin 255 to bin 0. Because the input is complex baseband, bins 128
to 255 are the negative frequencies, and a channel centred on DC is exactly such a band. A band holds
``((HIGH - LOW) mod 256) + 1`` bins, from one (``LOW = HIGH``) to all 256 (``LOW = 0`` and ``HIGH = 255``, or
``LOW = HIGH + 1``), so an enabled band is never empty. A disabled band contains no bin. Bands may overlap, and a
bin that lies in several bands adds to each of them.

====  =====  ======================  ====================================================================
LOW   HIGH   bins                    note
====  =====  ======================  ====================================================================
1     3      1, 2, 3                 positions 64, 128 and 192, that is bins 2, 1 and 3 in that order
10    10     10                      one bin, at position 80
250   5      250 to 255, 0 to 5      12 bins around DC
0     255    all                     the sum equals the frame power ``F`` of the same frame
====  =====  ======================  ====================================================================

Sum and level
~~~~~~~~~~~~~

The band sum ``S`` is the total of ``P`` over the band's bins in one frame, a 40-bit unsigned value. ``S`` has the
width of ``F``, and a band of all 256 bins gives ``S = F``. The 40 bits are sized for the number format rather than
for real frames. ``P`` can be at most 2^31 (both parts at -32768), and 256 such bins would add up to 2^39
(0x80_0000_0000), so the sum never wraps or saturates.

A real frame stays far below that. The FFT scales by 1/256, so the power of a whole frame is the mean power of its
256 windowed samples (at most 2^31) plus what rounding adds in the butterflies and twiddles. Carried through the
four stages, this bounds ``F``, and so every band sum, at 2,148,705,256, just over 2^31. A frame of constant
full-scale corners with a rectangular window comes within 0.4% of the bound, with 2,141,065,922 in bin 0. The
model's self-test derives the bound and runs such frames (item channel reachable range).

The level is the frame log power of the sum, in the units and with the formula of ``G``::

    LEVEL = 0                     if S = 0
    LEVEL = 1024*e + m            otherwise, where e = floor(log2(S)) and m = the 10 bits after the leading one

One step is 1/1024 octave (0.00294 dB), so one dB is about 340.17 steps. The format would allow ``LEVEL`` up to
39,936 (a sum of 2^39), but a real frame gives at most 31,744, the level of 2,148,705,256.

==============  ========  ===============  ===================
S               LEVEL     10*log10(S)      LEVEL in dB
==============  ========  ===============  ===================
0 or 1          0         (none) or 0      0
3               1,536     4.771            4.515
1,000,000       20,385    60.000           59.927
2,141,065,922   31,737    93.306           93.299
2,148,705,256   31,744    93.322           93.319
2^39            39,936    117.402          117.402
==============  ========  ===============  ===================

Read as dB (``LEVEL * 10*log10(2) / 1024``), the level is never high and is low by less than 0.2621 dB against
``10*log10(S)``. The mantissa stands for ``log2(1 + x)`` by ``x``, which is up to 0.08607 octave low near ``x =
0.4427``, and the truncation adds less than 1/1024 octave. The two add up just below a mantissa step, so S = 188,671
gives ``LEVEL`` 17,857, or 52.4950 dB against 52.7571 dB (0.26201 dB low), and the worst sum of the format,
396,479,168,511, reads 0.26204 dB low. Software that needs better accuracy reads the sum. Note that the level never
decreases as the sum grows. A limit written as the level of a linear threshold ``T`` (``LIMIT = LEVEL(T)``)
therefore flags only sums above ``T``, and misses only sums within one step of ``T`` (at most 2^-10 of ``T``, or
0.0042 dB, for ``T`` of 1024 or more).

Ratio
~~~~~

``MAIN`` in ``CHAN_CFG`` names the main band, and ``MAIN_MIN`` is the lowest main-band level at which ratios
are formed. Every band gets a ratio to the main band in the same units::

    RATIO = sat16(LEVEL - LEVEL of the main band)    if the band and the main band are enabled
                                                     and the main band's LEVEL >= MAIN_MIN
    RATIO = 0                                        otherwise

``sat16`` clamps to -32,768 and 32,767 (about -96.3 and +96.3 dB). ``RATIO_VALID`` is set in the first case. The
main band itself has a ratio of 0, which is valid while its level is at least ``MAIN_MIN``.

The clamp is kept for the format, whose levels would reach 39,936, but a real frame never reaches it. Every level
of a real frame lies between 0 and 31,744, so every ratio lies between -31,744 and 31,744 (about -93.3 and +93.3
dB). For the same reason a ``MAIN_MIN`` above 31,744 forms no ratio in any frame.

A burst radio is silent between bursts. In those frames every band sums 0 or only noise, the levels are about
equal, and every ratio is near 0 dB, far above any adjacent-channel limit. ``MAIN_MIN`` keeps such frames out of
the checks. Below it every ``RATIO`` and ``RATIO_VALID`` is 0 and no adjacent band is checked, while a band that is
not adjacent is still checked against its level. The reset value 0 lets every level through, so software that
uses adjacent bands must set ``MAIN_MIN``. A good value is the neighbours' noise level plus the size of their
limit, because noise alone can then never exceed the limit. With ``MAIN_MIN`` at 0, an enabled main band whose sum
is 0 has a level of 0, the same as a sum of 1, and every ratio equals the band's own level. Any ``MAIN_MIN`` of 1
or more makes the ratios of such a frame invalid.

While both sums are nonzero, the ratio lies within 0.2621 dB of ``10*log10(S / S_main)`` either way, since each
level is low by less than that. A zero sum breaks the bound, because it has the level of a sum of 1. For example, in
a frame of constant full-scale corners, a band of bin 0 against a main band of bin 1 (sum 0) reads 31,737 (93.30 dB)
with ``MAIN_MIN`` at 0, while the true ratio is unbounded. A band weaker than the main band has a ratio of 0 or
less. The ratio is negative once the band's sum is nonzero and the main band is more than 1 + 2^-10 times as strong,
because closer sums can share a level (2,048 and 2,049 both give 11,264, a ratio of 0).

Limit check
~~~~~~~~~~~

Each band has a 16-bit ``LIMIT`` and an ``ADJACENT`` bit in ``BAND_LIMIT``. A band is checked against its level
unless it is marked adjacent, in which case it is checked against its ratio to the main band::

    OVER = ENABLE and LEVEL > LIMIT         if ADJACENT = 0   (LIMIT unsigned)
    OVER = RATIO_VALID and RATIO > LIMIT    if ADJACENT = 1   (LIMIT two's complement)

``ENABLE`` here, and in the ratio, is the one copied at the frame's start. As with the mask's upper limit, a value
equal to the limit passes. An adjacent band is not checked while the main band is disabled or below ``MAIN_MIN``.
There is no lower limit. ``LIMIT = 0xFFFF``, the reset value, never flags a band that is not adjacent.

For example, let band 2 be the main band (bins 120 to 136) and bands 1 and 3 its neighbours (bins 103 to 119 and 137
to 153), both adjacent, with a limit of -45 dB, ``LIMIT = round(-45 * 1024 / (10*log10(2))) = -15,307`` (0xC435).
Between bursts each neighbour carries noise of about 2^14 (level 14,336), so ``MAIN_MIN`` is set to 29,696 (0x7400,
a main sum of 2^29), just above 14,336 + 15,307 = 29,643. A burst frame with sums 2^15, 2^30 and 2^16 in bands 1, 2
and 3 gives levels 15,360, 30,720 and 16,384. Its main band holds about half the power of a full-scale frame, so the
frame can occur. The main band is above ``MAIN_MIN``, the ratios are -15,360 (-45.15 dB) and -14,336 (-42.14 dB),
and band 3 is over its limit while band 1 is not. In a frame between bursts the main band sums 0 or about 2^14,
which is below ``MAIN_MIN``, so no ratio is formed and no ``LIMIT`` bit is set. With ``MAIN_MIN`` left at 0, a
silent frame would give ratios of 0, above -15,307, and set ``LIMIT`` 1 and 3 in every frame between bursts.

Settings
~~~~~~~~

A write never changes a frame half way. ``BAND_CFG`` (edges and enable) is copied at the frame start, the cycle
in which the frame's position 0 is in the FFT output register, and the copy serves the whole frame. The copy takes
the registers as they stand at the start of its cycle, so a write taken in an earlier cycle is in it, and a write
taken in the frame-start cycle or later first applies to the next frame.

``CHAN_CFG`` and ``BAND_LIMIT`` (main band, ``MAIN_MIN``, limits and roles) serve the ratios and checks of a
frame, which are formed in cycles 0 to 9 after its end. Here, as in Results, cycle 0 is the cycle in which the
frame's position 255 is in the FFT output register. These registers are not copied. Instead, a write of either
that reaches the unit in cycles 0 to 9 after the end of a frame with a band enabled is held in wait states and
taken in cycle 10, which adds at most 10 ``clk_core`` cycles to the transfer. A write taken before cycle 0
therefore applies to the frame's checks, and one that reaches the unit in cycle 0 or later applies to the next
frame's.

Within one frame this gives two windows. A ``CHAN_CFG`` or ``BAND_LIMIT`` write that reaches the unit at positions
0 to 254 applies to the frame's checks, and a ``BAND_CFG`` write at position 0 or later applies to the next frame
only. For example, a ``BAND_CFG`` write and a ``BAND_LIMIT`` write both at position 100 give the frame its old
bands and its new limits. If the ``BAND_LIMIT`` write comes at position 255 instead, the frame keeps its old bands
and its old limits. Writes between frames count for the next frame. A read returns the written value once the
write has completed.

Settings written in several transfers apply register by register, each at its own point, and nothing marks a
frame that saw only part of them. If the four ``BAND_CFG`` writes of a new set-up straddle a frame start, that
frame is summed over some old and some new bands, and a main band moved ahead of its neighbours can set their
``LIMIT`` bits. The interface specification (Channel-power registers) gives the rule by which software finds the
first frame with only the new settings.

Results
~~~~~~~

A frame for which at least one band was enabled at its start is published in cycle 20, counting the cycle in which
its position 255 is in the FFT output register as cycle 0. From that cycle on, ``BAND_SUM_LO``, ``BAND_LEVEL`` and
``CHAN_STATUS`` belong to the new frame, and its ``CHAN_IRQ_STATUS`` bits are set. Frames leave the FFT at least
256 cycles apart, so a result stands for 256 cycles at least. A band that was disabled has a sum, level and ratio
of 0 and no flags.

A frame with no band enabled at its start publishes nothing. Its sums, levels, ratios, ``OVER``,
``RATIO_VALID``, ``ENABLED``, main band and sequence number are not loaded, no ``CHAN_IRQ_STATUS`` bit is set,
and the previous results stand. For example, frame n is published with band 0 over its limit, and software then
clears ``ENABLE`` before frame n+1 starts. After frame n+1, ``CHAN_STATUS`` still shows sequence number n with
``OVER`` 1, and ``CHAN_RESULT`` is not set again.

After a core reset, sums, levels, ratios and ``CHAN_STATUS`` read 0 until the first publication, and
``CHAN_SUM_HI`` holds only the band number of a ``BAND_SUM_LO`` read. ``ENABLED`` is then 0, while a published
frame always has one of its bits set.

All results change in the publication cycle only, so one read returns one frame. The 40-bit sum follows the rule
of ``POWER_LO``: a read of ``BAND_SUM_LO`` latches bits [39:32] of the same sum into ``CHAN_SUM_HI``, together with
the band number and the frame's sequence number (bits [15:0]). ``CHAN_SUM_HI`` serves all four bands and holds the
band read last.

Software that reads several words and needs them from one frame reads ``CHAN_STATUS`` first and last. It keeps the
words read in between if the two sequence numbers agree and ``ENABLED`` is nonzero in the first read, and
otherwise reads them again. The test of ``ENABLED`` matters at the first publication after a core reset, where the
reset state and frame 0 both carry sequence number 0. For example, software enables band 0, sets ``CAPTURE_RUN``
and reads ``CHAN_STATUS`` (0) and ``BAND_SUM_LO0`` (0), frame 0 is published, and ``BAND_LEVEL0`` and
``CHAN_STATUS`` (sequence number 0, ``ENABLED`` 0x1) follow. The sequence numbers agree, but the first ``ENABLED``
is 0, so the zero sum is not taken for frame 0's.

Interrupt
~~~~~~~~~

``CHAN_IRQ_STATUS`` has one sticky ``LIMIT`` bit per band, set by a publication in which the band is over its
limit, and ``CHAN_RESULT``, set by every publication. Writing 1 clears a bit. An event in the same cycle as the
clearing write wins, as in ``IRQ_STATUS``. ``CHAN_IRQ_ENABLE`` holds one enable per bit. ``irq`` is high while any
enabled bit of ``IRQ_STATUS`` or of ``CHAN_IRQ_STATUS`` is set. Both feed the one core flip-flop that crosses into
hclk, so the drop adds no crossing and no port. ``OVER`` in ``CHAN_STATUS`` shows the latest frame only.

Resets
~~~~~~

A reset of ``clk_core`` alone returns every channel-power register to its reset value and clears the sums, the
copies, the results, ``CHAN_SUM_HI`` and the interrupt bits. A frame in progress is lost and never published. A
reset of ``hclk`` alone leaves the unit running as the rest of the analyzer, with ``irq`` low while ``hresetn`` is
low. A read of ``BAND_SUM_LO`` whose request had crossed before the reset still latches ``CHAN_SUM_HI``.

Test
----

Full scan uses eight chains stitched by placement. ``scan_en`` drives the test pin of every clock gate, and
``test_mode`` bypasses both core reset synchronizers. Until stitching, ``scan_out`` is tied low in the RTL.

With ``test_mode`` high and ``scan_en`` low the analyzer works as in operation, except that the core reset
follows ``rst_core_n`` directly. It is asserted at once in every core register, including those that take it
synchronously in operation, and released as ``rst_core_n`` rises, two ``clk_core`` cycles (14.3 ns) earlier than
through the first synchronizer. A pulse between two rising edges therefore
resets the core without any clock edge in reset. The AHB ERROR window after a core reset (see Resets) ends one or
two ``hclk`` cycles earlier than in operation, because 14.3 ns hold one or two ``hclk`` edges.

Size
----

The first synthesis counted logic cells per unit (buffers and ties aside). With 14-bit twiddles the flat netlist
held about 43,000 logic cells, and the FFT alone 22,000 to 26,000 depending on the width, mostly its three complex
multipliers. ``TWIDDLE_WIDTH`` is therefore 12, the smallest width the plan accepts and the one nearest 30,000
cells, and the planned size of the base is corrected to about 41,000 logic cells. The runs record (First synthesis
and the twiddle width) has the counts. The size of the channel-power unit and its area in the frozen
outline are derived in Desman-RTSA channel-power plan (Size).
