Desman-RTSA interface
=====================

This is what the block shows at its ports and registers. A testbench can be written from it alone, together with
the arithmetic of Desman-RTSA specification.

Ports
-----

==================  =====  =====  ========  =============================================================
port                dir    width  clock     function
==================  =====  =====  ========  =============================================================
clk_core            in     1                core clock, 140 MHz
rst_core_n          in     1      async     core reset, active low
s_iq_tvalid         in     1      clk_core  IQ stream valid
s_iq_tready         out    1      clk_core  IQ stream ready
s_iq_tdata          in     32     clk_core  I in [15:0], Q in [31:16], two's complement
m_spec_tvalid       out    1      clk_core  spectrum stream valid
m_spec_tready       in     1      clk_core  spectrum stream ready
m_spec_tdata        out    32     clk_core  beat, format in the specification (Spectrum stream)
m_spec_tlast        out    1      clk_core  last beat of a frame
trigger             out    1      clk_core  mask violation, one cycle per violating bin
hclk                in     1                AHB clock, 100 MHz
hresetn             in     1      hclk      AHB reset, active low, released synchronously
ahb_hsel            in     1      hclk      AHB-Lite slave select
ahb_haddr           in     16     hclk      byte address
ahb_htrans          in     2      hclk      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in     1      hclk      write
ahb_hsize           in     3      hclk      only 2 (word) is accepted
ahb_hburst          in     3      hclk      not used: every beat is taken as a single transfer
ahb_hprot           in     4      hclk      not used
ahb_hwdata          in     32     hclk      write data
ahb_hready          in     1      hclk      bus ready
ahb_hreadyout       out    1      hclk      slave ready
ahb_hresp           out    1      hclk      0 OKAY, 1 ERROR
ahb_hrdata          out    32     hclk      read data
irq                 out    1      hclk      interrupt, level, high while any enabled status bit is set
test_mode           in     1      static    0 in operation
scan_en             in     1      shift     0 in operation
scan_in             in     8      shift     scan chain inputs
scan_out            out    8      shift     scan chain outputs
==================  =====  =====  ========  =============================================================

Every output is driven straight from a flip-flop. In operation ``test_mode`` and ``scan_en`` must be held low.

IQ stream
---------

A sample is taken on each rising edge of ``clk_core`` with ``s_iq_tvalid`` and ``s_iq_tready`` both high. The
source may present samples at any rate. ``s_iq_tready`` is low while the core is in reset, while ``CAPTURE_RUN``
is clear, and while the writer waits for a buffer (see Capture in the specification). The nominal source rate is
one sample every two cycles, at which ``s_iq_tready`` never falls while the unit runs.

Spectrum stream
---------------

One beat per bin, 256 beats per frame in bit-reversed bin order. A beat is transferred on each rising edge with
``m_spec_tvalid`` and ``m_spec_tready`` high. The consumer must hold ``m_spec_tready`` high while a frame streams.
If it does not, the stream drops or cuts frames as the specification states (Spectrum stream) and counts them,
but it never stalls the analysis and never repeats a beat. ``m_spec_tvalid`` is low in reset and never falls
before its beat is taken.

Trigger
-------

``trigger`` is high for one cycle for each violating bin of a frame for which the mask unit is engaged,
6 cycles after the bin leaves the FFT. When the stream FIFO is empty and ``m_spec_tready`` is high, this is the
cycle right before the bin's beat appears with ``m_spec_tvalid`` high.

AHB-Lite
--------

Only word transfers are accepted: a NONSEQ or SEQ transfer with ``ahb_hsize`` other than 2, with
``ahb_haddr[1:0]`` not zero, or to an address outside the map gets ERROR. IDLE and BUSY transfers get a
zero-wait OKAY. Every accepted transfer crosses into ``clk_core``, so the slave inserts wait states
(``ahb_hreadyout`` low) for several cycles of each clock. An ERROR takes the two cycles that AHB-Lite prescribes.
While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and ``irq`` is low.

Address map
~~~~~~~~~~~

===============  ======  ==========================================================================
byte address     words   region
===============  ======  ==========================================================================
0x0000-0x00FF    64      registers
0x0100-0x01FF    64      channel power in the drop revision, ERROR in the base revision
0x0400-0x07FF    256     mask, word ``k``: upper limit [31:16], lower limit [15:0]
0x0800-0x0BFF    256     window, word ``n``: [15:0]; [31:16] reads 0 and ignores writes
0x2000-0x3FFF    2048    counts, word ``{level[3:1], k}``: level ``{level[3:1],0}`` in [15:0], ``{level[3:1],1}`` in [31:16]
any other                ERROR
===============  ======  ==========================================================================

Registers
~~~~~~~~~

=======  ===============  ======  ===========  =============================================================
offset   name             access  reset        contents
=======  ===============  ======  ===========  =============================================================
0x00     ID               RO      0x5254_5341  identification
0x04     CTRL             RW      0            [0] CAPTURE_RUN, [1] MASK_RUN, [2] PERSIST_RUN, [3] BURST_RUN,
                                               [4] STREAM_RUN, [5] TRIG_UPPER_EN, [6] TRIG_LOWER_EN
0x08     STATUS           RO      0x1F         [0] CAPTURE_IDLE, [1] MASK_IDLE, [2] PERSIST_IDLE,
                                               [3] BURST_IDLE, [4] STREAM_IDLE, [5] CLEAR_BUSY,
                                               [12:8] RESULT_LEVEL (0 to 16)
0x0C     COMMAND          WO      0            [0] CLEAR_COUNTS, [1] POP_RESULT, [2] CLEAR_STATS; reads 0
0x10     IRQ_STATUS       RW1C    0            [0] VIOLATION, [1] BURST_RESULT, [2] RESULT_LOST,
                                               [3] STREAM_LOSS, [4] CLEAR_DONE
0x14     IRQ_ENABLE       RW      0            one enable per IRQ_STATUS bit
0x18     PERSIST_CFG      RW      0x000B_0000  [15:0] BASE, [19:16] SHIFT
0x1C     BURST_CFG        RW      0xFFFF_FFFF  [15:0] LOW, [31:16] HIGH
0x20     FRAME_COUNT      RO      0            frames that left the FFT
0x24     STALL_COUNT      RO      0            cycles with s_iq_tvalid high and s_iq_tready low while CAPTURE_RUN
0x28     STREAM_COUNT     RO      0            [15:0] frames dropped, [31:16] frames cut (both saturate)
0x2C     VIOLATION_COUNT  RO      0            cycles with trigger high
0x30     RESULT           RO      0            oldest burst result, 0 when the FIFO is empty
0x34     RESULT_STATUS    RO      0            [4:0] results held, [31:16] results lost (saturates)
0x38     POWER_LO         RO      0            latest frame power F[31:0]; a read latches POWER_HI
0x3C     POWER_HI         RO      0            [7:0] F[39:32], [31:16] its frame's sequence number, as latched
0x40     TRACE_POS        RO      0            [4:0] next trace entry, [31:16] sequence number of the newest
0x80-FC  TRACE0-TRACE31   RO      0            [15:0] frame log power G, [31:16] frame sequence number
=======  ===============  ======  ===========  =============================================================

Bits not listed, and offsets without a register, read 0 and ignore writes. A write to a read-only register is ignored and answered OKAY. Reads
have no side effect, except that a read of ``POWER_LO`` latches ``POWER_HI`` from the same frame (and, in the drop
revision, a read of ``BAND_SUM_LO`` latches ``CHAN_SUM_HI``). A 32-bit
counter wraps; the 16-bit fields of ``STREAM_COUNT`` and ``RESULT_STATUS`` saturate. ``CLEAR_STATS`` zeroes
``STALL_COUNT``, ``STREAM_COUNT``, ``VIOLATION_COUNT`` and the lost-result count. ``FRAME_COUNT`` is cleared only by
a core reset, because it numbers the frames. IRQ_STATUS bits are set by their events and cleared by writing 1. An event in the same cycle
as the clearing write wins. ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` through a two-flop synchronizer in hclk. In
the drop revision the synchronizer carries the OR of that and ``CHAN_IRQ_STATUS & CHAN_IRQ_ENABLE``.

Channel-power registers
~~~~~~~~~~~~~~~~~~~~~~~

These registers exist in the drop revision only. The arithmetic, the frames to which settings apply and the
publication of results are given in Desman-RTSA specification (Channel power). Band ``b`` runs from 0 to 3, and
``S``, ``LEVEL`` and ``RATIO`` are that band's sum, level and ratio of the latest published frame.

==============  ===============  ======  ===========  ==========================================================
offset          name             access  reset        contents
==============  ===============  ======  ===========  ==========================================================
0x100           CHAN_CFG         RW      0            [1:0] MAIN, the main band, [31:16] MAIN_MIN, the lowest
                                                      main-band level at which ratios are formed
0x104           CHAN_STATUS      RO      0            [3:0] OVER, [7:4] RATIO_VALID, [11:8] ENABLED, one bit per
                                                      band, [31:16] sequence number of the frame
0x108           CHAN_IRQ_STATUS  RW1C    0            [3:0] LIMIT, one per band, [4] CHAN_RESULT
0x10C           CHAN_IRQ_ENABLE  RW      0            one enable per CHAN_IRQ_STATUS bit
0x110           CHAN_SUM_HI      RO      0            [7:0] ``S[39:32]``, [9:8] band, [31:16] sequence number of
                                                      the frame, as latched by the last read of a BAND_SUM_LO
0x120 + 8b      BAND_CFG0-3      RW      0x0000_FF00  [7:0] LOW, [15:8] HIGH, [16] ENABLE; copied at the frame
                                                      start
0x124 + 8b      BAND_LIMIT0-3    RW      0x0000_FFFF  [15:0] LIMIT, [16] ADJACENT
0x140 + 8b      BAND_SUM_LO0-3   RO      0            ``S[31:0]``; a read latches CHAN_SUM_HI
0x144 + 8b      BAND_LEVEL0-3    RO      0            [15:0] LEVEL, [31:16] RATIO (two's complement)
==============  ===============  ======  ===========  ==========================================================

The band registers therefore sit at 0x120, 0x128, 0x130 and 0x138 (``BAND_CFG``), 0x124 to 0x13C
(``BAND_LIMIT``), 0x140 to 0x158 (``BAND_SUM_LO``) and 0x144 to 0x15C (``BAND_LEVEL``). The rules of the base
registers hold: unlisted bits and offsets read 0 and ignore writes, and a write to a read-only register is
answered OKAY and ignored. ``MAIN_MIN`` is unsigned, in the units of ``LEVEL``. ``LIMIT`` is unsigned when
``ADJACENT`` is 0 and two's complement when it is 1. A limit of D dB is ``round(D * 1024 / (10*log10(2)))``, so
-45 dB relative to the main band is -15,307 (0xC435).

A typical set-up for a main channel with a neighbour on each side writes ``BAND_CFG`` of three bands with their
edges and ``ENABLE``, ``CHAN_CFG`` with the main band and a ``MAIN_MIN`` above the neighbours' noise level plus
the size of their limit, ``BAND_LIMIT`` of the main band with an absolute limit and of both neighbours with
``ADJACENT`` and the ratio limit, and ``CHAN_IRQ_ENABLE`` with the ``LIMIT`` bits.

Each of these writes applies from its own frame, so the frames around a set-up can mix old and new settings. After
the last write, software reads ``FRAME_COUNT`` and takes its low 16 bits as N. Frame N+1 is the first that is
certain to start after that read, so results with a sequence number of N+1 or later (modulo 2^16) use only the
new settings. Software therefore clears ``CHAN_IRQ_STATUS`` once ``CHAN_STATUS`` shows such a frame. The clear
also removes the ``LIMIT`` bits of that frame, so software reads ``CHAN_STATUS`` once more after it and takes the
violations of the latest frame from ``OVER``. For example, if ``FRAME_COUNT`` reads 0x0001_FFFF after the last
write, the first clean result carries sequence number 0x0000.

Where requests meet
-------------------

=============================================  ============================================================
case                                           outcome
=============================================  ============================================================
mask access while MASK_IDLE is 0               ERROR, no effect
window access while CAPTURE_IDLE is 0          ERROR, no effect
count access while PERSIST_IDLE is 0           ERROR, no effect (this includes a running clear)
CLEAR_COUNTS while PERSIST_IDLE is 0           ERROR, no effect; other bits of the same write are ignored too
POP_RESULT with the FIFO empty                 OKAY, no effect
POP_RESULT and a new result in one cycle       both happen; the new result is queued behind the rest
burst result with 16 results held              result lost, counted, RESULT_LOST set
run bit set during a frame                     the unit engages at the next frame start
run bit cleared during a frame                 the unit finishes the frame, drains, then sets its idle bit
PERSIST_RUN set during a clear                 the unit engages at the first frame start after the clear
IRQ event and its W1C write in one cycle       the bit stays set
read of POWER_LO while a frame total lands     POWER_LO and the latched POWER_HI come from one frame
read of a TRACE entry while it is rewritten    the old or the new entry, whole
AHB access while the core is in reset          ERROR
core enters reset during an access             ERROR; a memory write or CLEAR_COUNTS may or may not have
                                               taken effect. A reset in the last three hclk cycles of the
                                               access can instead leave it OKAY, and the access then ran
                                               in full before the reset
core enters reset during a memory write        the written word and every other word stay whole; no SRAM
                                               input changes between clock edges
access starting in the first hclk cycle        ERROR
after rst_core_n rises
access starting 12 or more hclk cycles         runs normally
after rst_core_n rises
hresetn during an access                       the response is lost; a request that had crossed completes
                                               in the core
access in the first hclk cycle after           accepted, answered after at least 16 wait states; ERROR at
hresetn rises                                  once while the core is in reset or in its ERROR window
input faster than 70 MS/s                      s_iq_tready paces it; STALL_COUNT counts the waits
input slower than 70 MS/s                      zero slots between frames; no frame is formed from missing
                                               samples, and nothing is compared, counted or streamed for them
stream FIFO not empty at a frame's first bin   the frame is dropped whole and counted
stream FIFO full during a frame                the frame is cut with TLAST and the truncated flag, and counted
=============================================  ============================================================

In the drop revision the channel-power unit adds these cases. A frame's start and end are the cycles in which its
positions 0 and 255 are in the FFT output register.

=============================================  ============================================================
case                                           outcome
=============================================  ============================================================
BAND_CFG write taken before the frame start    the frame uses it
BAND_CFG write taken in the frame-start        the next frame uses it; this frame keeps the bands it
cycle or later in the frame                    started with
CHAN_CFG or BAND_LIMIT write taken before      the frame's ratios and checks use it
the frame end
CHAN_CFG or BAND_LIMIT write reaching the      the next frame's ratios and checks use it
unit in the frame-end cycle or later
CHAN_CFG or BAND_LIMIT write reaching the      held in wait states and taken in cycle 10 (up to 10
unit in cycles 0 to 9 after the end of a       clk_core cycles), then as the row above
frame with a band enabled
BAND_LIMIT written at positions 0 to 254 of a  that frame has the old bands and the new limits
frame, BAND_CFG at its position 0 or later
set-up written in several transfers            each register applies from its own frame, so a frame can
                                               mix old and new settings; results from sequence number
                                               N+1 on, with N read from FRAME_COUNT after the last write,
                                               have only the new ones
setting write while no frame is in the FFT     the next frame uses it
read of a result while a frame is published    the old or the new frame, whole; every result changes in
                                               the one publication cycle
read of BAND_SUM_LO while a frame is           BAND_SUM_LO and the latched CHAN_SUM_HI come from one frame
published
BAND_SUM_LO of two bands read in turn          CHAN_SUM_HI holds the band read last
CHAN_IRQ_STATUS clear in the cycle its bit     the bit stays set
is set again
LIMIT and CHAN_RESULT set by one frame         both are set
IRQ_STATUS and CHAN_IRQ_STATUS events in one   both are set; irq rises if either is enabled
cycle
results not read before the next publication   overwritten; the sticky LIMIT bits keep every violation
frame dropped or cut at the stream output      summed, checked and published in full
zero slot (no frame)                           nothing is summed or published
frame with no band enabled at its start        nothing is published: sums, levels, CHAN_STATUS and the
                                               interrupt bits keep the previous frame's
adjacent band while the main band is disabled  RATIO 0, RATIO_VALID 0, never OVER
MAIN names a band that is disabled             as above for every band
main band enabled, its LEVEL below MAIN_MIN    RATIO 0 and RATIO_VALID 0 for every band, no adjacent band
                                               over; a band that is not adjacent is checked on its level
CHAN_STATUS, other results, CHAN_STATUS read   the sequence numbers differ, or the first ENABLED is 0 at
across a publication                           the first publication after a core reset; read again
bands overlap                                  each bin adds to every band that contains it
core reset during a frame                      the frame is lost; every channel-power register and result
                                               returns to its reset value
hresetn during a read of BAND_SUM_LO           the response is lost; CHAN_SUM_HI is latched if the request
                                               had crossed
unused offset in 0x0100-0x01FF                 reads 0, ignores writes, OKAY
any access to 0x0100-0x01FF in the base        ERROR
revision
=============================================  ============================================================
