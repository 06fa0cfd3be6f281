Design review
=============

The plan was reviewed against the requirements before design work, and again later from the plan alone. The
channel-power plan of the drop revision got the same review (DR10 to DR16). DR17 and DR18 are faults of the
design and its constraints that the base's layout and sign-off runs showed, DR19 is a fault of the drop's
specification found by bounding the frame power that the transform can produce, and DR20 a fault of the drop's
constraints that its layout run showed. Each row is a fault shown by a worked
case, with the fix taken into the specification and the bench run or flow run that covers it. Bench runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Stopping a unit by closing its clock gate froze it mid-frame: ``trigger`` held high through a mask reload, TVALID repeated one beat, AHB writes to a gated SRAM were lost, and a held count write landed after a clear (N+1 instead of 0).
     - high
     - A stop takes effect at the frame's end after the pipeline drains; an idle bit opens the memories; macros and port flops stay on the free-running clock; a unit restarts only at a frame start.
     - bench ``stop_restart``
   * - DR2
     - A one-sided reset cleared the crossing's held data while the other side sampled it: OKAY with zero data after a core reset, an access built from reset values after an hclk reset, and a write that ran while the master got ERROR.
     - high
     - Held address, write data, direction, read data and response are not reset; the first three load only while request and acknowledge are low, read data and response at the edge at which acknowledge rises; each side waits for the other's handshake low; the core reset state is stretched to two hclk periods.
     - bench ``reset_core``, ``reset_ahb``
   * - DR3
     - ``hresetn`` through a reset synchronizer ignored a NONSEQ transfer in the first cycle after reset; the ERROR window after ``rst_core_n`` rose was unstated.
     - high
     - ``hresetn`` is used directly and timed as an AHB input; the ERROR window after ``rst_core_n`` is stated (Desman-RTSA interface, Where requests meet).
     - bench ``reset_core``, ``reset_ahb``
   * - DR4
     - The first floorplan packed 60% of the logic into a spine at 79% to 98% local density while the rest sat near 41%.
     - high
     - One open main region above the macro blocks (about 55% base, 61% with the extension).
     - flow ``make place``: region utilization and density map; ``make drop-checks`` repeats both on the drop's placed
       design (run drop3: main region 56.8%, peak bin 72.8% against the 72% bar; since global placement runs on to
       5% overflow, runs drop4 and release2: main region 56.8%, peak bin 71.9%, passing in ``make signoff``)
   * - DR5
     - The skid FIFO never drains at full load, so a stall shifted every later beat against the fixed trigger latency.
     - medium
     - A frame is sent only if the FIFO is empty at its first bin, else dropped whole; a full FIFO cuts the frame with TLAST and a truncated flag; both are counted.
     - bench ``backpressure``
   * - DR6
     - The capture buffers worked only at exactly one sample every two cycles: reader and writer met in one buffer at full rate, and late input sent spectra of stale data.
     - medium
     - ``s_iq_tready`` paces the writer; frames start at slot boundaries once complete; zero slots carry no frame; ``spectrum_cycles`` counts from the second spectrum.
     - bench ``rates``
   * - DR7
     - The first twiddle product of a full-scale QPSK corner frame reached about 46,336 and wrapped negative.
     - medium
     - Saturation to 16 bits after every twiddle product and butterfly.
     - bench ``saturation``, model self-test
   * - DR8
     - A 41-bit trace point read as two words mixed two frames.
     - medium
     - Every item fits one word, or its upper word is latched when the lower is read (``POWER_LO`` and ``POWER_HI``).
     - bench ``trace``
   * - DR9
     - The east strip was 144 um, not 150, and 1,275 um holds only 337 rows while the macro stack needed 1,274.85 um.
     - low
     - Core height in whole rows (338 rows); the strip was removed.
     - flow floorplan check script
   * - SR1
     - The FFT advanced only on valid input, so after the last frame 255 bins stayed inside it: their violations never triggered, and a persistence stop waited forever.
     - high
     - Slots run back to back while the capture unit runs or the pipeline holds a frame; a slot without a frame feeds zeros marked as no frame, which drain the FFT.
     - bench ``stop_restart``
   * - SR2
     - After a short ``hresetn``, a new transfer could take the old access's acknowledge and return its data.
     - high
     - After ``hresetn`` rises the slave holds the first transfer 16 hclk cycles, then requests only once the acknowledge is seen low.
     - bench ``reset_ahb``
   * - SR3
     - A count clear followed at once by a start erased counts of the new frames, and an engine and the sweep could write one bank in one cycle.
     - medium
     - The clear is accepted only while persistence is idle; during the sweep the unit is busy, count accesses get ERROR, and a start waits for the sweep's end.
     - bench ``stop_restart``
   * - SR4
     - A memory write ended in ERROR by a core reset may already have changed the memory, against "ERROR means it never ran".
     - low
     - The interface specification states that such a write may or may not have taken effect; every other ERROR means it never ran.
     - bench ``reset_core``
   * - DR10
     - Between bursts the input is silent, so every band sums 0 and every level is 0. With band 2 as the main band and bands 1 and 3 adjacent at a limit of -15,307 (-45 dB), both ratios are 0 and valid, 0 > -15,307, and ``LIMIT`` 1 and 3 are set in every frame without the main signal. Noise alone gives ratios near 0 dB and the same flags, so a good burst radio fails its adjacent-channel check.
     - high
     - As proposed, with the field read in place rather than copied (see DR11). A ratio is valid only while the main band's level is at least ``MAIN_MIN``, a new field in ``CHAN_CFG[31:16]`` (reset 0). Below it every ``RATIO`` and ``RATIO_VALID`` is 0 and no adjacent band is checked, while a band that is not adjacent is still checked on its level. In the failing case ``MAIN_MIN`` just above the neighbours' noise level plus 15,307 (29,696 in the example as DR19 corrected it) leaves the silent and the noise-only frames unchecked and still flags band 3 in the burst frame. The interface gets the field, the set-up advice and a row for a main band below ``MAIN_MIN``.
     - model self-test ``channel main minimum``, bench ``channel`` (drop)
   * - DR11
     - The floorplan document puts the drop at 42,700 um2 with about two points of margin, the channel-power plan at 63,000 um2 with less than half a point. Both add 12% for the tree and repair, but the base grew 15 to 16% from synthesis to route: the automatic outline of 4,564 sites by 363 rows at 52% stands for about 820,700 um2 after synthesis, against 946,112 um2 routed. The 21 um2 per cell also leaves 8.3 um2 for each of the 1,700 logic cells, below the base's routed mean of about 10.4 um2 outside its flops (946,112 um2 less about 7,010 scan flops at 63.5 um2, over 48,360 cells), although the unit's logic is mostly adders and multiplexers (``sg13g2_xor2_1`` 14.5 um2, ``sg13g2_mux2_1`` 18.1 um2). Counted that way the unit is about 66,500 um2 and places at 56.1% (55.9% even from 63,000 um2), the same as 8% more logic on the base (56.1%). No margin to the planned 56% is left, and the outline cannot grow.
     - medium
     - As proposed, with the saving, but in the channel-power plan (Size) instead of the floorplan document. It derives the drop's area once from the base's routed figures, at 75.9 um2 for each synthesized flip-flop (63.5 um2 after scan replacement plus the clock tree) and 8.4 um2 for each synthesized logic cell, and holds the drop to 56.0% of the frozen outline, which leaves 74,100 um2. The frame-end copies of ``CHAN_CFG`` and ``BAND_LIMIT`` are removed (70 flops). Writes of them that arrive in cycles 0 to 9 after the end of a frame with a band enabled are held until cycle 10, which gives the outcome of the copy because the checks end in cycle 9, at the cost of up to 10 core cycles of wait states. With ``MAIN_MIN`` the unit is 721 flops and 1,770 logic cells, 69,600 um2 or 55.76%, a margin of 4,500 um2. Keeping the copies would give 56.05%. The first synthesis of the drop is read against 74,100 um2 before layout.
     - the drop's first synthesis (``make drop-synth``, per-unit report) against the channel-power plan (Size), bench ``channel`` (drop) for the write hold
   * - DR12
     - S = 188,671 gives ``LEVEL`` 17,857, or 52.4950 dB against 52.7571 dB, which is 0.26201 dB low and outside the stated 0 to 0.2620 dB. The worst case is 0.26204 dB (S = 396,479,168,511). The ratio's bound of 0.2620 dB either way also fails when ``sat16`` clips (a band of 2^36 against a main band of 1 reads 32,767, or 96.33 dB, for 108.37 dB) and when a sum is 0. A band weaker than the main band can have a ratio of 0 (S = 2,048 against 2,049, both at 11,264).
     - low
     - As proposed. The level is low by less than 0.2621 dB and never high (0.26204 dB at worst, for S = 396,479,168,511), and the ratio lies within 0.2621 dB either way while both sums are nonzero and the ratio is not clipped. A weaker band has a ratio of 0 or less, and a negative one once its sum is nonzero and the main band is more than 1 + 2^-10 times as strong (2,048 and 2,049 both read 11,264).
     - model self-test ``channel level``, ``channel ratio accuracy``
   * - DR13
     - The band table says that bins 1, 2 and 3 arrive at positions 128, 64 and 192 in that order. Positions arrive in increasing order, so bin 2 (position 64) comes first, then bin 1 (128), then bin 3 (192), and a bench that follows the table expects the wrong order.
     - low
     - As proposed. The row reads "positions 64, 128 and 192, that is bins 2, 1 and 3 in that order".
     - model self-test ``channel bit reversal``, bench ``channel`` (drop)
   * - DR14
     - "``BAND_CFG`` and ``BAND_LIMIT`` written in one frame" is wrong at the frame end: a ``BAND_CFG`` write taken at position 100 and a ``BAND_LIMIT`` write taken at position 255 give the frame its old bands and its old limits. The four ``BAND_CFG`` writes of a new set-up can also straddle a frame start, and that frame is summed with some old and some new bands (moving a main band and its neighbours sets their ``LIMIT`` bits). No row states this, and software cannot tell which frame it was.
     - low
     - As proposed. The row names its window: ``BAND_LIMIT`` written at positions 0 to 254 of a frame and ``BAND_CFG`` at its position 0 or later. The specification gives both cases of the example (``BAND_LIMIT`` at position 100 or 255), and a new row states that a set-up written in several transfers applies register by register. The interface gives the rule for the first clean frame: after the last write software reads ``FRAME_COUNT`` (N), results with sequence number N+1 or later (modulo 2^16) use only the new settings, and ``CHAN_IRQ_STATUS`` is cleared once such a frame is published, with that frame's violations read from ``OVER``.
     - model self-test ``channel write windows``, bench ``channel`` (drop)
   * - DR15
     - The plan gates only the published-sum registers, and its steps 4 to 9 and 20 run at every frame end. Frame n is published with band 0 over its limit (``OVER`` 1), then software clears ``ENABLE``, so frame n+1 has no band. At its end the converter runs again on frame n's sums, the compare writes ``OVER`` 0 because the new copy of ``ENABLE`` is 0, and step 20 sets ``CHAN_RESULT``, while ``CHAN_STATUS`` still shows sequence number n. Nothing should have been published and the previous results should stand.
     - medium
     - As proposed. Steps 3 to 20 of the plan's pipeline run only for a frame that had a band enabled at its start, because the publication counter starts only then, so sums, levels, status, main band, sequence number and the interrupt bits all load only for such a frame. The specification and the interface list what stays. In the failing case frame n+1 publishes nothing, ``CHAN_STATUS`` keeps sequence number n with ``OVER`` 1, and ``CHAN_RESULT`` is not set.
     - model self-test ``channel frame without a band``, bench ``channel`` (drop)
   * - DR16
     - The rule for reading one frame (``BAND_SUM_LO`` first, ``CHAN_STATUS`` last, equal sequence numbers) fails at the first publication after a core reset, because the reset state also has sequence number 0. Software enables band 0 and sets ``CAPTURE_RUN``, reads ``BAND_SUM_LO0`` (0, reset state, ``CHAN_SUM_HI`` gives sequence 0), frame 0 is published, and ``BAND_LEVEL0`` and ``CHAN_STATUS`` (sequence 0, ``ENABLED`` 0x1) follow. Both numbers are 0, so a zero sum is kept with frame 0's level.
     - low
     - As proposed. Software reads ``CHAN_STATUS`` first and last, and keeps the words read in between if both sequence numbers agree and ``ENABLED`` is nonzero in the first read. In the failing case the first read shows ``ENABLED`` 0, so the zero sum is read again rather than kept with frame 0's level.
     - model self-test ``channel first publication``, bench ``channel_resets`` (drop)
   * - DR17
     - The IQ sample register ``u_capture.sample`` was clocked by the capture unit's gated clock, although DR1 keeps every port register on the free-running clock. In the base layout eco-t12-count its flops arrived at up to 3.81 ns against a block mean of 3.132 ns at the slow corner, and sign-off's port skew failed (0.677 ns against 0.5 ns).
     - medium
     - The sample register takes ``s_iq_tdata`` on the free-running clock every cycle. A trace of every register on a port path in the final database found no other behind a gate (the first flops of the scan chains aside, whose ports carry no functional budget).
     - bench (all runs), run record "Clock tree and port registers"
   * - DR18
     - The shift constraints cut hold from ``hclk`` to ``clk_core`` as a whole clock pair, which also removed the lockup latch's hold check into ``clk_core``; the functional constraints leave that check to shift, so no mode judged it.
     - medium
     - The exception names only the D pins of the core registers that take bus data (the register file and the request synchronizer), which carry nothing while ``scan_en`` is high. The lockup latch's hold is judged in shift.
     - run record "Hold exceptions in shift", sign-off timing in shift
   * - DR19
     - The specification let ``LEVEL`` run to 39,936 and built its adjacent-channel example on main-band sums of 2^35 and 2^36 with ``MAIN_MIN`` at 35,840. Because the FFT scales by 1/256, a frame's power is at most 2,148,705,256 (level 31,744), and a frame of constant full-scale corners reaches 2,141,065,922 (level 31,737). No main band can reach 35,840, so software set up from the example forms no ratio and checks no adjacent band in any frame. The ratio's clamp at 32,767 is out of reach too, and the largest ratio that the drop's bench formed was +1,203.
     - medium
     - 2^39 and 39,936 stay in the specification as limits of the number format, and the reachable range is stated once: every band sum at most 2,148,705,256, every level at most 31,744 and every ratio within 31,744 either way, so the clamp is kept for the format and never reached and a ``MAIN_MIN`` above 31,744 forms no ratio. The example now has noise of 2^14 in each neighbour, ``MAIN_MIN`` 29,696 (0x7400) and burst sums of 2^15, 2^30 and 2^16, with the same ratios (-15,360 and -14,336) and the same outcome. The RTL is unchanged.
     - model self-test ``channel reachable range``, bench ``channel`` (drop), whose session 2 puts a neighbour at level 30,619 over a main band at 2,048 (ratio 28,571) against limits of 28,570, 28,571 and 28,572, after a frame whose main band lies just under ``MAIN_MIN``
   * - DR20
     - The drop's channel-power settings (band edges and enables, limits, main band, ``MAIN_MIN``, interrupt enables) load the bridge's held write data, as the register file does, but the base's shift constraints take hold from ``hclk`` off the D pins of the register file and the request synchronizer only. In shift every scan flop loads its scan input, yet the kit's scan flops check hold on D, so drop3's flow reported shift hold of -1.584 ns at the slow corner (TNS -146.2 ns) on paths such as ``u_bridge.wdata_hold_reg[5]`` to ``u_chanpower.gen_settings[3].low_reg[5]/D``, which carry nothing in shift.
     - medium
     - The drop gets shift constraints of its own (``eco/drop-constraints.patch`` on the base's), whose list adds ``u_chanpower.*_reg*/D``; the drop's sign-off and views read them, and the base's stay as they are.
     - run drop3: the flow's database with the drop's shift constraints meets shift hold (+0.073 ns slow, +0.022 ns fast), and the drop's sign-off run judges both modes with them
   * - DR21
     - The core reset was asserted at once in every core register, and the registers that drive the enables, writes, address selects and data selects of the window, mask and count memories (the persistence engines' operation flags, the memory requests, the mask's engagement flags, the window's slot position and frame flag) switched those inputs at any moment of the period. With persistence engaged, a reset 0.2 ns before the edge of a count write-back dropped ``B_MEN`` and moved ``B_ADDR`` and ``B_DIN`` inside the macro's setup window (0.3 to 0.5 ns at the slow corner), so a bin's count or another word could be corrupted, about one reset in ten. A mask or window write met by a reset could land in a word that software never wrote.
     - high
     - The reset now reaches the core in two steps. The port flops and the bridge's handshake still clear at once. Every other core register takes it from a second synchronizer, just after a clock edge, and the registers before the kept memories' inputs take it synchronously, like data, with an asynchronous clear only in test mode. No such input changes between clock edges in operation (specification, Resets).
     - ``make checks`` (scripts/memory_reset_check.py on the synthesized netlist, and on both final layouts in ``make signoff``): 52 registers with an asynchronous clear in operation before the mend, none after; bench ``reset_core`` and ``test_mode``

Checked and found sound in the same readings: the capture rotation at the nominal rate, the two-port delay lines
(the read address leads the write, so the ports never meet one address), the count read-modify-write (an address
recurs 254 cycles after its write), the six-cycle trigger path, the SRAM read path at the slow corner with the DOUT
flop at the macro, the port budgets, the 7.0 ns crossing bound, the pin counts against the free edges, the time to
saturate a count, and hold at the SRAM inputs.

The review of the drop found these sound: 40 bits for a band sum (the format's 2^39 at full scale over 256 bins,
although DR19 shows that a real frame stays near 2^31), the level table, band sizes for one bin, a full band and a band wrapping through
bin 255, bin 10 at position 80, the copy points against writes taken in the copy cycles, the hand-over of the
accumulators between back-to-back frames (the final sum and the next position 0 meet at one edge in cycle 3), the
main band entering the converter first, the read hold covering every change of a result (cycles 4 to 10), the
-45 dB limit of the example (whose sums DR19 later replaced), the six-cycle trigger path and one spectrum per 256 cycles (the unit is a branch), the one
synchronizer carrying both interrupt sources, and the counts of the settings (143 flops) and copies (138 flops).
The hold of 16 ``hclk`` cycles after ``hresetn`` still covers an in-flight read held to cycle 20 in a worked
timeline, but by only one to three ``hclk`` cycles, so the RTL's worst case must confirm it.
