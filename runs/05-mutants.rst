Surviving mutants
=================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic (bars: 26 and 14). Its
latest figures come from the bench's ten runs, the last of them ``test_mode``, in
``signoff run signoff/desman_rtsa.toml --only lock,design,bench,coverage,mutants`` at seed 0 and in the same
command with ``--only mutants --seed 1`` and ``--seed 2``. Every run passes with no mutant on. Coverage stays at
100 % of lines (1103 of 1103) and of branches (543 of 543), and now counts the bypass arm of the reset
synchronizer, which was excluded before. The column without ``test_mode`` counts the mutants of the same draws
that an earlier run catches:

====  ========================  =====================  ========================  =====================
seed  all, without test_mode    all, with test_mode    control, without          control, with
====  ========================  =====================  ========================  =====================
0     28 of 30                  28 of 30               18 of 20                  19 of 20
1     26 of 30                  27 of 30               16 of 20                  17 of 20
2     28 of 30                  28 of 30               17 of 20                  17 of 20
====  ========================  =====================  ========================  =====================

Every survivor was read. ``trace_seq`` loaded early is now caught by ``trace``, the slot decision ``slot_next`` by
``backpressure``, and two reset mutants and the bypass arm by ``test_mode``.

Test-mode run
-------------

Two rows of the earlier record needed ``test_mode`` high. One was the bypass arm of the reset synchronizer. The
other held registers that lose their reset (``inc_s7``, ``drop_event`` and ``step_pipe``) but clock an input that is
0 in reset, and a core reset in operation always spans two clock edges. Only a test-mode reset pulse that falls
between two edges leaves such a register as it was.

The ``test_mode`` run first releases a 100 ns core reset in functional mode and in test mode at exactly the same
phase of both clocks (3571 ``hclk`` cycles apart), each time with one access placed in ``hclk`` cycle 1 to 9 after
the release. Accesses run from cycle 5 in functional mode and from cycle 4 in test mode, which the specification
(Test) requires to be one or two cycles earlier. It then starts traffic with ``test_mode`` high, holds
``m_spec_tready`` low over the end of frame 3 so that frame 4 is being dropped, and pulls ``rst_core_n`` low for
1.5 ns inside cycle 6 of frame 4, between two rising edges. ``s_iq_tready``, ``m_spec_tvalid`` and ``trigger``
are high before the pulse and low 0.1 ns into it, the registers read their reset values, and count bank 1, loaded
beforehand with a different word for every bin, holds exactly the first 254 bins of frame 3. Four frames after
the restart match the model bit for bit::

    [147323.4 ns] release: accesses run from hclk cycle 5 after a core reset in functional mode, 4 in test mode
    [202513.4 ns] counts of the interrupted frames: 256 count words hold exactly the first 254 bins in stream order
    [530714.9 ns] 3198 AHB accesses, 8 frames, 2042 beats, 240 trigger pulses checked

Every bin of frames 3 and 4 falls in count bank 1, so the pulse always meets a bank-1 increment in flight. Three
mutants of these draws, which every other run lets through, now fail this one::

    102,control,caught,test=test_mode,rtl/rtsa_persist_bank.sv:46: u_persist.gen_bank[1].u_bank.inc_s7 is never reset
    99,control,caught,test=test_mode,rtl/rtsa_stream_out.sv:162: u_regs.drop_event is never reset
    22,all,caught,test=test_mode,"rtl/rtsa_reset_sync.sv:23: u_reset_sync.rst_n inverted in 'test_mode ? rst_n : stage2', ..."

With ``inc_s7`` kept, bank 1 writes the incremented word of the last bin into the word of the bin before it, and
no number of counted bins fits the words read back. With ``drop_event`` kept, the drop of frame 4 is counted
after the reset, and ``STREAM_COUNT`` reads 1 where its reset value is due.

To see the run fail on a bad design, we built the bench against a copy of the RTL whose bypass arm is removed
(``assign rst_sync_n = stage2;``). The run fails at the release comparison::

    BENCH FAIL test=test_mode: accesses run from hclk cycle 5 after a reset in test mode and from cycle 5 in functional mode

The rest of the run passes on that copy, since the synchronizer also clears the core after a short pulse. Copies
with the reset of bank 1's ``inc_s7`` and of ``drop_event`` removed fail as above, and one with the reset of
``step_pipe`` removed passes. None of the copies is kept in the repository.

Survivors
---------

The survivors change nothing that the interface specification defines at the ports:

=============================================  ==================================================================
mutant                                         why no port shows it
=============================================  ==================================================================
``rtsa_persist`` inflight_s7 stuck at 0        ``PERSIST_IDLE`` rises two cycles early, in the cycle in which the
                                               last write-back issues; any access let in then reaches the bank
                                               after the write. The specification gives no cycle for the bit.
buffer read enable during a write              write-through changes the macro output only after a write, and a
(sample buffer 3, window)                      buffer is never read and written in one cycle
``step_pipe`` never reset                      after a pulse between two edges the FFT steps up to five times with
                                               no frame in it, and the slots that follow flush those steps before
                                               a frame leaves the FFT
``engaged_s2`` never reset                     it can only raise flags of bins that the stream does not store, and
                                               AHB answers ERROR for longer; after a test-mode pulse the trigger
                                               enables are already clear
detector bit 31 of ``P``                       needs a bin of -32768 in both parts, which the FFT cannot produce
window product bit 0                           the change of one occurs only where the rounding cancels it
``m_spec_tdata`` reloaded with TVALID low,     port values that the interface leaves undefined
``ahb_hrdata`` outside a read
``capture_run`` in the frame decision, first   shifts of internal timing that no port latency defines
slot after idle
bridge held address loaded one hclk late       the core reads it at least two core edges later
stream FIFO clock gate stuck open              the entries are still written only on a store
``stall_count[18]``                            needs 2^18 stall cycles (3.7 ms of full-rate input)
=============================================  ==================================================================

The earlier record also listed ``first_bin`` in the stream's ``more`` term. None of these three draws contains
it, so it is neither caught nor shown to survive here.

The ``test_mode`` run also passes sign-off's gate simulation (``--only gatesim``) on the synthesized and final
netlists of the base run, from all four starts. Those netlists predate the move of the IQ sample register to the
free-running clock, so the run has not yet met a netlist of the current RTL.

Still open: wording in the interface on what ``m_spec_tdata`` and ``ahb_hrdata`` show between transfers would make
three more survivors checkable. ``step_pipe`` and ``engaged_s2`` stay survivors, because a test-mode reset does
not bring them to a port either.
