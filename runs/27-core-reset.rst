Core reset at a clock edge and release run rel14
================================================

A core reset cleared every core register at once. Among them were the registers whose outputs reach the enables,
writes, address selects and data selects of the memories that the reset must keep: the persistence engines'
operation flags (``inc_s6``, ``inc_s8``, ``read_s6``, ``write_s6``, ``zero_s6``), the register file's memory
requests (``win_req``, ``mask_req``, ``count_req``), the mask's engagement flags and the capture unit's slot
position and frame flag. The assertion of ``rst_core_n`` is not timed against ``clk_core``, so these inputs could
switch inside a macro's setup and hold window. With persistence engaged, a count bank writes back in every cycle of
a frame, and ``B_MEN`` has 0.32 to 0.46 ns of setup and 0.38 ns of hold at the slow corner, so about one reset in
ten during persistence traffic could leave a count wrong or write another word. A mask or window write met by a
reset could land in a word that software never wrote.

The fix
-------

``rtsa_reset_sync`` now gives the core reset in three forms. The port flops of ``s_iq_tready``, ``m_spec_tvalid``,
``m_spec_tlast`` and ``trigger`` and the bridge's handshake keep the reset asserted at once. Every other core
register takes a reset that passes a second two-flop synchronizer, so its clear comes just after a clock edge and
its recovery and removal are timed against ``clk_core``. The registers before the kept memories' inputs take that
reset synchronously, in their D logic, and an asynchronous clear that is active only in test mode, because a
test-mode reset pulse between two edges must still clear the whole core (bench case ``test_mode``). The bridge's
request into the register file moved to the clocked reset too, so that a transfer is taken whole at an edge or
not at all.

The check
---------

``scripts/memory_reset_check.py`` reads a netlist with the kit's Liberty, walks back from every input of the ten
kept macros through logic to the registers that drive it, and fails on any register whose asynchronous clear or set
can be active in operation (``test_mode`` and ``scan_en`` low, evaluated from the cells' Liberty functions). On the
synthesized netlist of the RTL before the fix (e36f616's parent, 3bb48e2) it fails::

    window u_capture.u_window.u_macro: 89 input bits, 35 registers, 10 with an asynchronous clear or set in operation
    mask   u_mask.u_limits.u_macro: 153 input bits, 51 registers, 2 with an asynchronous clear or set in operation
    counts u_persist.gen_bank[0].u_bank.u_counts.u_macro: 306 input bits, 86 registers, 5 with an asynchronous clear or set in operation
    ...
    FINDING u_capture.u_window.u_macro: u_capture.slot_frame_reg (sg13g2_dfrbpq_1) !RESET_B from rst_core_n, test_mode, u_reset_sync.stage2_reg
    FAIL memory resets: 10 memories, 518 registers in the logic before their inputs, 52 findings

On the fixed RTL it passes with 0 findings, and with ``--fault test_mode`` (the test-mode clear judged active) it
fails again with the same 52 registers. It runs in ``make checks`` (CI) on the synthesized netlist, in
``make check-faults`` with the planted fault, and on both final databases in ``make signoff``.

On the fixed RTL the bench passed in both revisions (base 14 of 14 cases, drop 16 of 16, coverage and mutants as
before), among them ``reset_core``, which pulses ``rst_core_n`` at every phase of AHB reads and writes of the mask
and of ``IRQ_ENABLE``, and ``test_mode``, which resets between two clock edges in mid-traffic and checks that the
count words hold exactly a prefix of the counted bins.

The drop's placement density
----------------------------

The new netlist moved the drop's global placement. The floorplan check, now with its scan section, failed on
rel14a's placed drop::

    main region peak bin density 73.0% at (1287, 1197) (bins of 40.22 x 37.39 um)
    FAIL density: the main region reaches 73% at (1287, 1197), above 72%

Both bins over 72% (73.0% and 72.4%) hold flop clusters of ``u_chanpower``. Global placement had already been
taken to 5% overflow, and 4% and 3% diverged in earlier trials (records "Drop placement density" and "Spare cells
and antenna diodes"). Padding on every scan flop moved the flops by a site at legalization only, so the drop's
placement script now pads just the cells of the main-region bins over a limit and legalizes them again, up to
three rounds. Each trial repeated the drop's placement from rel14a's drop netlist and floorplan:

======  =================================  ======================  ===========  ======================
trial   spreading                          cells padded by round   densest bin  setup at placement
======  =================================  ======================  ===========  ======================
rel14a  none                               -                       73.0%        -0.452 ns, TNS -5.067
E1      2 sites, bins over 69%             603, 367, 309           71.5%        -0.452 ns, TNS -5.051
E2      3 sites, bins over 67%             1,557, 1,089, 842       70.9%        -0.452 ns, TNS -5.379
======  =================================  ======================  ===========  ======================

E1 moves fewer cells and passes, so the drop places with it (f32d5b2). Its global placement is the same as rel14a's
(603 cells in the first round on both), so the result repeats at the flow's four threads.

Release run rel14
-----------------

rel14a is ``make signoff`` at e36f616 from an empty build folder. Its base ran through the final stage (GDS after 1
hour 36 minutes). Its drop was stopped in global routing once the density failure above was found, and the run was
stopped before the base's sign-off. The drop was then laid out again from its placement at f32d5b2 in the same
build folder (rel14b, ``make drop-layout``, 1 hour 58 minutes), whose base stages were current by content. The
recorded figures of both revisions were renewed from these databases (``signoff run --record``): the workload power
moved by more than 2% in the base (35.54 to 36.50 mW) and the timed endpoints in both (base 35,180 to 35,246, drop
39,570 to 39,514), so the old figures would have failed the record check. ``make signoff`` then ran at 04c616e in
that build folder (rel14c): every stage was current, so it ran both sign-offs and the own scripts::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7236 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    memory_reset     pass | PASS memory resets: 10 memories, 518 registers in the logic before their inputs, 0 findings
    layout_figures   pass | PASS layout figures: utilization 51.3%, widest port register spread 0.448 ns (clk_core slow)
    drop compare     PASS floorplans identical: 192 pins, 16 macros, 608 spare cells
    drop floorplan   CHECK FLOORPLAN PASS (densest main-region bin 71.5%, 8 chains of 976 to 977 flops)
    drop signoff     SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift  PASS scan_shift: 8 chains of 976 to 977 flops, 7955 output bits and every flop as described
    drop xcheck      PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger     PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop memory      PASS memory resets: 10 memories, 518 registers in the logic before their inputs, 0 findings
    drop figures     PASS layout figures: utilization 56.0%, widest port register spread 0.393 ns (clk_core slow)
    exit 0 after 5176 s

The base's layout against release 1.3's (rel13b), at sign-off:

=================================  ===================  ===================
figure                             rel13b               rel14c
=================================  ===================  ===================
setup func slow / fast             +0.251 / +2.157 ns   +0.298 / +2.176 ns
hold func slow / fast              +0.209 / +0.062 ns   +0.197 / +0.060 ns
recovery / removal, core reset     (from stage2)        +1.142 / +0.285 ns
power (clock)                      35.54 (20.05) mW     36.50 (20.97) mW
cell area                          925,812 um2          934,581 um2
skew over all registers            0.864 ns             1.011 ns
synthesized cells                  41,671               41,223
=================================  ===================  ===================

The drop's:

=================================  ===================  ===================
figure                             rel13b               rel14c
=================================  ===================  ===================
setup func slow / fast             +0.219 / +2.177 ns   +0.078 / +2.159 ns
hold func slow / fast              +0.121 / +0.060 ns   +0.069 / +0.061 ns
power (clock)                      37.50 (21.62) mW     37.30 (21.44) mW
cell area                          1,018,187 um2        1,019,992 um2
skew over all registers            1.349 ns             1.316 ns
synthesized cells                  45,185               45,649
=================================  ===================  ===================

The recovery check from the second synchronizer's flop to the asynchronous clears of the clocked group
is the new timed path of the reset: +1.142 ns at the slow corner, through the reset's buffer tree. The drop's ECO
repairs setup to 0.25 ns and stopped at +0.078 ns on the first twiddle multiplier's final adder, which was not
traced further. The stricter antenna probe (``make antenna-probe``) finds no marker in the drop's GDS and 51 in the
base's, up to 241.9 at (1120.01, 293.2) inside persistence bank 1, the place that release 1.3 left at 202.0.
``make check-faults`` on CI's placed database (f6bd406) catches every planted fault::

    check_floorplan caught seven_chains: FAIL chains: 7 chains from 8 scan inputs to 8 scan outputs, the target is 8
    check_floorplan caught unstitched: FAIL stitching: 1 of 7092 scan flops in no chain: u_ahb.hrdata_reg[10]
    check_floorplan caught lockup: FAIL domains: chain 5 passes from hclk to clk_core at u_burst.gen_trace[5].entry_reg[15] without the lockup latch
    memory_reset caught test_mode: FAIL memory resets: 10 memories, 518 registers in the logic before their inputs, 52 findings

``make views`` at b3ea20c then wrote and checked both revisions' hand-off views in the same build folder
(``CHECK VIEWS PASS`` for the base and the drop, 794 s). Not run on rel14's databases: ``make views-faults`` and
``make area``. The antenna probe is outside ``make signoff`` and ran by hand on the same GDS files (above).
