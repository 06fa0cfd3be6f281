// Desman-RTSA testbench: the scenario named by +test, checked at the ports against the reference model
module desman_rtsa_tb;

  // Bench constants
  localparam real HCLK_PERIOD_NS = 10.0;
  localparam real HCLK_PHASE_NS = 3.377;
  localparam int CHECK_DELAY = 12;
  localparam int RING = 1024;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_AHB = 8192;
  localparam int MAX_PARAMS = 64;
  localparam int STREAM_DEPTH = 16;
  localparam int TRIGGER_LATENCY = 6;
  localparam int BEAT_LATENCY = 7;
  localparam int FRAME_CYCLES = 256;
  localparam int LANDING_SLACK = 128;
  // After a core reset an access must run once its address phase starts 12 or more hclk cycles after rst_core_n
  // rose, which is cycle 13 counted from the first edge after the rise, and from cycle 8 on after a reset of
  // 30 ns or more
  localparam real LONG_RESET_NS = 30.0;
  localparam int SHORT_RESET_CYCLES = 13;
  localparam int LONG_RESET_CYCLES = 8;
  localparam real WATCHDOG_NS = 6.0e6;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_COMMAND = 16'h000C;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] A_PERSIST_CFG = 16'h0018;
  localparam logic [15:0] A_BURST_CFG = 16'h001C;
  localparam logic [15:0] A_FRAME_COUNT = 16'h0020;
  localparam logic [15:0] A_STALL_COUNT = 16'h0024;
  localparam logic [15:0] A_STREAM_COUNT = 16'h0028;
  localparam logic [15:0] A_VIOLATION_COUNT = 16'h002C;
  localparam logic [15:0] A_RESULT = 16'h0030;
  localparam logic [15:0] A_RESULT_STATUS = 16'h0034;
  localparam logic [15:0] A_POWER_LO = 16'h0038;
  localparam logic [15:0] A_POWER_HI = 16'h003C;
  localparam logic [15:0] A_TRACE_POS = 16'h0040;
  localparam logic [15:0] A_TRACE = 16'h0080;
  localparam logic [15:0] A_MASK = 16'h0400;
  localparam logic [15:0] A_WINDOW = 16'h0800;
  localparam logic [15:0] A_COUNTS = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5254_5341;

  localparam logic [31:0] RUN_CAPTURE = 32'h01;
  localparam logic [31:0] RUN_MASK = 32'h02;
  localparam logic [31:0] RUN_PERSIST = 32'h04;
  localparam logic [31:0] RUN_BURST = 32'h08;
  localparam logic [31:0] RUN_STREAM = 32'h10;
  localparam logic [31:0] RUN_ALL = 32'h1F;
  localparam logic [31:0] STATUS_IDLE = 32'h1F;
  localparam logic [31:0] STATUS_CLEAR_BUSY = 32'h20;
  localparam logic [31:0] CMD_CLEAR_COUNTS = 32'h1;
  localparam logic [31:0] CMD_POP_RESULT = 32'h2;
  localparam logic [31:0] CMD_CLEAR_STATS = 32'h4;
  localparam logic [31:0] IRQ_VIOLATION = 32'h01;
  localparam logic [31:0] IRQ_BURST_RESULT = 32'h02;
  localparam logic [31:0] IRQ_RESULT_LOST = 32'h04;
  localparam logic [31:0] IRQ_STREAM_LOSS = 32'h08;
  localparam logic [31:0] IRQ_CLEAR_DONE = 32'h10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Case files, shared with tests/gen_cases.py
  localparam int KIND_BLOCK = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE = 3;
  localparam int B_SETUP = 1;
  localparam int B_FINAL = 2;
  localparam int B_RELOAD = 3;
  localparam int B_ZERO_COUNTS = 4;
  localparam int B_MIDDLE = 5;
  localparam int B_RESET_VALUES = 6;
  localparam int B_KEPT = 7;
  localparam int B_SETUP2 = 8;
  localparam int B_MEMORY = 9;
  localparam int B_COUNT_PATTERN = 10;
  localparam int B_RESULTS = 11;
  localparam int B_PRELOAD = 12;
  localparam int B_PREFIX_BASE = 13;
  localparam int B_PREFIX = 14;
  localparam int FLAG_MASK = 16;
  localparam int FLAG_STREAM = 19;
  localparam int FLAG_BURST = 18;
  localparam int FLAG_ANCHOR = 20;
  localparam int FLAG_RESULT = 21;
  localparam int FLAG_SESSION = 23;
  localparam int P_FRAMES = 0;
  localparam int P_TRIG = 20;
  localparam int P_CASE = 21;

  // Ports
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic s_iq_tvalid = 1'b0;
  logic [31:0] s_iq_tdata = '0;
  logic m_spec_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire s_iq_tready;
  wire m_spec_tvalid;
  wire [31:0] m_spec_tdata;
  wire m_spec_tlast;
  wire trigger;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [7:0] scan_out;

  // Another slave's data phase holds the bus ready low
  logic other_slave_wait = 1'b0;
  wire ahb_hready = ahb_hreadyout && !other_slave_wait;

  desman_rtsa dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_iq_tvalid(s_iq_tvalid),
    .s_iq_tready(s_iq_tready),
    .s_iq_tdata(s_iq_tdata),
    .m_spec_tvalid(m_spec_tvalid),
    .m_spec_tready(m_spec_tready),
    .m_spec_tdata(m_spec_tdata),
    .m_spec_tlast(m_spec_tlast),
    .trigger(trigger),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name = "";
  logic [31:0] samples [MAX_SAMPLES];
  logic [35:0] expected_bins [MAX_FRAMES * 256];
  logic [127:0] info [MAX_FRAMES];
  logic [51:0] ahb_list [MAX_AHB];
  logic [31:0] param [MAX_PARAMS];
  int frames_total = 0;
  int ahb_cursor = 0;

  // Verdict. With +keep_going a failure is counted and the scenario goes on, for diagnosis only.
  bit failed = 1'b0;
  bit passed = 1'b0;
  bit keep_going = 1'b0;
  int failures = 0;

  function automatic void fail(input string reason);
    if (!passed && failures < 40) begin
      failed = 1'b1;
      failures++;
      $display("BENCH FAIL test=%s: %s (core cycle %0d, %0.1f ns)", test_name, reason, core_cycle, $realtime);
      if (!keep_going) $finish;
    end
  endfunction

  function automatic void note(input string line);
    $display("[%0.1f ns] %s", $realtime, line);
  endfunction

  // Clocks
  real core_period_ns = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.142;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  longint core_cycle = 0;
  longint hclk_edges = 0;
  logic hresetn_edge = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    hresetn_edge <= hresetn;
  end

  // Core reset pulse and the first hclk edge after its end, for the AHB window that follows. An edge within 20 ps
  // of the release counts as before it, so that cycle numbers are never too small.
  real core_reset_fall_ns = 0.0;
  real core_reset_rise_ns = 0.0;
  longint core_reset_edge = 0;

  always @(negedge rst_core_n) core_reset_fall_ns = $realtime;

  always @(posedge rst_core_n) begin
    core_reset_rise_ns = $realtime;
    #(0.02);
    core_reset_edge = hclk_edges + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the scenario did not finish");
  end

  // Frame schedule: when each frame's position 0 is in the FFT output register (cycle 0)

  longint frame_time [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  bit frame_killed [MAX_FRAMES];
  int frame_outcome [MAX_FRAMES];
  int sched_next = 0;
  int proc_head = 0;
  int kill_below = 0;

  localparam int OUT_NONE = 0;
  localparam int OUT_SENT = 1;
  localparam int OUT_DROPPED = 2;
  localparam int OUT_CUT = 3;

  function automatic void resolve_frames();
    while (sched_next < frames_total) begin
      if (frame_killed[sched_next]) begin
        sched_next++;
        continue;
      end
      if (info[sched_next][FLAG_ANCHOR]) break;
      if (sched_next == 0) break;
      if (frame_time[sched_next - 1] < 0) break;
      frame_time[sched_next] = frame_time[sched_next - 1] + FRAME_CYCLES;
      sched_next++;
    end
  endfunction

  // IQ source: presents samples[iq_next .. iq_stop-1], spacing by phase (0 = random gaps)

  int iq_next = 0;
  int iq_stop = 0;
  int iq_wait = 0;
  bit iq_take = 1'b0;
  bit iq_withdraw = 1'b0;
  int iq_phases = 0;
  int iq_phase_from [4];
  int iq_phase_spacing [4];
  logic [31:0] lcg = 32'h2545_F491;
  int stall_tally = 0;
  bit stall_counting = 1'b0;
  bit expect_iq_ready = 1'b0;
  bit expect_iq_blocked = 1'b0;

  function automatic logic [31:0] next_random();
    lcg = lcg * 32'd1664525 + 32'd1013904223;
    return lcg;
  endfunction

  function automatic int iq_gap();
    int spacing = 2;
    logic [31:0] value;
    for (int phase = 0; phase < iq_phases; phase++) begin
      if (iq_next >= iq_phase_from[phase]) spacing = iq_phase_spacing[phase];
    end
    if (spacing == 0) begin
      value = next_random();
      return int'(value[31:30]) + int'(value[29]);
    end
    return spacing - 1;
  endfunction

  function automatic void iq_pace(input int spacing);
    iq_phases = 1;
    iq_phase_from[0] = 0;
    iq_phase_spacing[0] = spacing;
  endfunction

  function automatic void drive_iq(input bit reset_hit);
    bit taken = iq_take && !reset_hit;
    iq_take = 1'b0;
    if (taken) begin
      iq_next++;
      iq_wait = iq_gap();
      s_iq_tvalid = 1'b0;
    end
    if (iq_withdraw || reset_hit || !rst_core_n) begin
      s_iq_tvalid = 1'b0;
    end else if (!s_iq_tvalid) begin
      if (iq_wait > 0) begin
        iq_wait--;
      end else if (iq_next < iq_stop) begin
        s_iq_tvalid = 1'b1;
        s_iq_tdata = samples[iq_next];
      end
    end
    iq_take = s_iq_tvalid && (s_iq_tready === 1'b1) && rst_core_n;
    if (stall_counting && s_iq_tvalid && s_iq_tready === 1'b0) stall_tally++;
    if (expect_iq_ready && s_iq_tready !== 1'b1) fail("s_iq_tready fell while the capture unit runs at the nominal rate");
    if (expect_iq_blocked && s_iq_tready !== 1'b0) fail("s_iq_tready is high while CAPTURE_RUN is clear");
  endfunction

  // Spectrum sink: TREADY high except in windows placed relative to a frame's beat time

  localparam int MAX_WINDOWS = 32;
  int tw_count = 0;
  int tw_frame [MAX_WINDOWS];
  int tw_start [MAX_WINDOWS];
  int tw_length [MAX_WINDOWS];
  bit tw_toggle [MAX_WINDOWS];
  bit tready_random = 1'b0;

  function automatic void add_stall(input int frame, input int start, input int length, input bit toggle);
    tw_frame[tw_count] = frame;
    tw_start[tw_count] = start;
    tw_length[tw_count] = length;
    tw_toggle[tw_count] = toggle;
    tw_count++;
  endfunction

  function automatic bit tready_for(input longint c);
    logic [31:0] value;
    if (tready_random) begin
      value = next_random();
      return value[31];
    end
    for (int w = 0; w < tw_count; w++) begin
      longint start = frame_time[tw_frame[w]] + BEAT_LATENCY + tw_start[w];
      if (frame_time[tw_frame[w]] >= 0 && c >= start && c < start + tw_length[w]) begin
        return tw_toggle[w] ? c[0] : 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Port record, read back CHECK_DELAY cycles later when every frame in flight has its time

  logic ring_valid [RING];
  logic ring_ready [RING];
  logic [31:0] ring_data [RING];
  logic ring_last [RING];
  logic ring_trigger [RING];
  bit ring_reset [RING];

  bit core_checks = 1'b0;
  longint model_first = 0;
  bit core_reset_event = 1'b0;
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [31:0] prev_data = '0;
  logic prev_last = 1'b0;
  longint first_beat_cycle [MAX_FRAMES];
  int first_beat_count = 0;

  always @(negedge rst_core_n) core_reset_event = 1'b1;

  bit reset_hit = 1'b0;

  always @(negedge clk_core) begin
    reset_hit = core_reset_event || !rst_core_n;
    core_reset_event = 1'b0;
    drive_iq(reset_hit);
    m_spec_tready = tready_for(core_cycle);
    resolve_frames();
    if (core_checks) begin
      record_cycle(core_cycle, reset_hit);
      realtime_checks(core_cycle, reset_hit);
      if (core_cycle - CHECK_DELAY >= model_first) model_step(core_cycle - CHECK_DELAY);
    end
  end

  function automatic void record_cycle(input longint c, input bit reset_hit);
    int slot = int'(c % RING);
    ring_valid[slot] = m_spec_tvalid;
    ring_ready[slot] = m_spec_tready;
    ring_data[slot] = m_spec_tdata;
    ring_last[slot] = m_spec_tlast;
    ring_trigger[slot] = trigger;
    ring_reset[slot] = reset_hit;
  endfunction

  function automatic void realtime_checks(input longint c, input bit reset_hit);
    bit new_beat;
    if (!rst_core_n && (s_iq_tready !== 1'b0 || m_spec_tvalid !== 1'b0 || trigger !== 1'b0)) begin
      fail("s_iq_tready, m_spec_tvalid or trigger is not low in core reset");
    end
    if (!reset_hit && prev_valid === 1'b1 && prev_ready === 1'b0) begin
      if (m_spec_tvalid !== 1'b1) fail("m_spec_tvalid fell before its beat was taken");
      if (m_spec_tdata !== prev_data || m_spec_tlast !== prev_last) fail("a beat changed before it was taken");
    end
    new_beat = m_spec_tvalid === 1'b1 && (prev_valid !== 1'b1 || prev_ready === 1'b1 || reset_hit);
    if (new_beat && m_spec_tdata[19] === 1'b1) first_beat(c);
    prev_valid = m_spec_tvalid;
    prev_ready = m_spec_tready;
    prev_data = m_spec_tdata;
    prev_last = m_spec_tlast;
  endfunction

  // Slots are 256 cycles apart, so the next frame cannot start earlier than one slot after the last timed one
  function automatic longint earliest_start();
    for (int i = sched_next - 1; i >= 0; i--) begin
      if (!frame_killed[i] && frame_time[i] >= 0) return frame_time[i] + FRAME_CYCLES;
    end
    return 0;
  endfunction

  // Slots follow each other every 256 cycles while the capture unit runs, so within a session a frame starts a
  // whole number of slots after the one before it, however long the input paused
  function automatic void slot_grid(input int frame);
    longint gap;
    if (frame == 0 || info[frame][FLAG_SESSION] || frame_killed[frame - 1] || frame_time[frame - 1] < 0) return;
    gap = frame_time[frame] - frame_time[frame - 1];
    if (gap % FRAME_CYCLES != 0) fail($sformatf("frame %0d started %0d cycles after frame %0d, off the slot grid", frame,
                                                gap, frame - 1));
  endfunction

  // A frame timed by its first beat: the FIFO is empty and TREADY high, so the beat shows in cycle 7
  function automatic void first_beat(input longint c);
    logic [31:0] expected;
    resolve_frames();
    if (sched_next < frames_total && info[sched_next][FLAG_ANCHOR] && c - BEAT_LATENCY >= earliest_start()) begin
      expected = expected_bins[sched_next * 256][31:0];
      if (m_spec_tdata[31:19] === expected[31:19]) begin
        frame_time[sched_next] = c - BEAT_LATENCY;
        slot_grid(sched_next);
        sched_next++;
        resolve_frames();
      end
    end
    if (first_beat_count < MAX_FRAMES) begin
      first_beat_cycle[first_beat_count] = c;
      first_beat_count++;
    end
  endfunction

  // Expected trigger and stream, cycle by cycle. The stream FIFO holds 16 beats and its head loads the port
  // flip-flops, which hold one more.

  logic [31:0] queue_data [STREAM_DEPTH];
  bit queue_last [STREAM_DEPTH];
  int queue_frame [STREAM_DEPTH];
  int queue_pos [STREAM_DEPTH];
  int queue_head = 0;
  int queue_count = 0;
  bit port_valid = 1'b0;
  logic [31:0] port_data = '0;
  bit port_last = 1'b0;
  int port_frame = 0;
  int port_pos = 0;
  bit model_ready = 1'b0;
  int violation_tally = 0;
  int drop_tally = 0;
  int cut_tally = 0;
  int beats_checked = 0;
  int triggers_checked = 0;
  int frames_checked = 0;

  function automatic void model_reset();
    queue_count = 0;
    port_valid = 1'b0;
    model_ready = 1'b0;
    for (int i = proc_head; i < kill_below; i++) begin
      if (!frame_done[i]) begin
        frame_killed[i] = 1'b1;
        frame_done[i] = 1'b1;
      end
    end
    if (proc_head < kill_below) proc_head = kill_below;
    if (sched_next < kill_below) sched_next = kill_below;
  endfunction

  function automatic void queue_push(input logic [31:0] data, input bit last, input int frame, input int pos);
    int tail = (queue_head + queue_count) % STREAM_DEPTH;
    queue_data[tail] = data;
    queue_last[tail] = last;
    queue_frame[tail] = frame;
    queue_pos[tail] = pos;
    queue_count++;
  endfunction

  function automatic string beat_text(input int frame, input int pos);
    return $sformatf("frame %0d (seq %0d) position %0d bin %0d", frame, info[frame][15:0], pos,
                     expected_bins[frame * 256 + pos][27:20]);
  endfunction

  function automatic void model_step(input longint d);
    int slot = int'(d % RING);
    int active = -1;
    int pos = 0;
    bit expected_trigger = 1'b0;
    bit transfer;
    int tail;

    if (ring_reset[slot]) begin
      model_reset();
      if (ring_valid[slot] !== 1'b0 || ring_trigger[slot] !== 1'b0) fail("trigger or m_spec_tvalid high in core reset");
      return;
    end

    // Retire frames behind d, find the one whose bins are at the trigger pin now
    while (proc_head < frames_total) begin
      if (frame_killed[proc_head]) begin
        proc_head++;
        continue;
      end
      if (frame_time[proc_head] < 0) break;
      if (d > frame_time[proc_head] + TRIGGER_LATENCY + 255) begin
        frame_done[proc_head] = 1'b1;
        frames_checked++;
        proc_head++;
        continue;
      end
      if (d >= frame_time[proc_head] + TRIGGER_LATENCY) active = proc_head;
      break;
    end
    if (active >= 0) pos = int'(d - frame_time[active] - TRIGGER_LATENCY);

    // Trigger
    if (active >= 0 && info[active][FLAG_MASK]) expected_trigger = expected_bins[active * 256 + pos][32];
    if (ring_trigger[slot] !== expected_trigger) begin
      dump_ports(d);
      if (active >= 0) fail($sformatf("trigger is %b, expected %b for %s", ring_trigger[slot], expected_trigger,
                                      beat_text(active, pos)));
      else fail($sformatf("trigger is %b with no frame at the pin", ring_trigger[slot]));
    end
    if (expected_trigger) begin
      violation_tally++;
      triggers_checked++;
    end

    // Port flip-flops take the FIFO head on a transfer or when empty
    transfer = port_valid && model_ready;
    if (transfer) beats_checked++;
    if (transfer || !port_valid) begin
      if (queue_count > 0) begin
        port_valid = 1'b1;
        port_data = queue_data[queue_head];
        port_last = queue_last[queue_head];
        port_frame = queue_frame[queue_head];
        port_pos = queue_pos[queue_head];
        queue_head = (queue_head + 1) % STREAM_DEPTH;
        queue_count--;
      end else begin
        port_valid = 1'b0;
      end
    end

    // The bin enters the FIFO in cycle 6: whole frame dropped, beat queued, or frame cut
    if (active >= 0 && info[active][FLAG_STREAM]) begin
      if (pos == 0) begin
        if (queue_count == 0) begin
          frame_outcome[active] = OUT_SENT;
          queue_push(expected_bins[active * 256][31:0], 1'b0, active, 0);
        end else begin
          frame_outcome[active] = OUT_DROPPED;
          drop_tally++;
        end
      end else if (frame_outcome[active] == OUT_SENT) begin
        if (queue_count == STREAM_DEPTH) begin
          tail = (queue_head + queue_count - 1) % STREAM_DEPTH;
          queue_data[tail][18] = 1'b1;
          queue_last[tail] = 1'b1;
          frame_outcome[active] = OUT_CUT;
          cut_tally++;
        end else begin
          queue_push(expected_bins[active * 256 + pos][31:0], pos == 255, active, pos);
        end
      end
    end

    // Compare the port
    if (ring_valid[slot] !== port_valid) begin
      dump_ports(d);
      if (port_valid) fail($sformatf("m_spec_tvalid low, expected the beat of %s", beat_text(port_frame, port_pos)));
      else fail($sformatf("m_spec_tvalid high with no beat due (data %08h)", ring_data[slot]));
    end
    if (port_valid && (ring_data[slot] !== port_data || ring_last[slot] !== port_last)) begin
      dump_ports(d);
      fail($sformatf("beat %08h last %b, expected %08h last %b for %s", ring_data[slot], ring_last[slot], port_data,
                     port_last, beat_text(port_frame, port_pos)));
    end
    model_ready = ring_ready[slot];
  endfunction

  // Port history around a mismatch
  function automatic void dump_ports(input longint d);
    for (longint c = d - 8; c < d + CHECK_DELAY; c++) begin
      int slot = int'(c % RING);
      $display("  cycle %0d: tvalid %b tready %b tdata %08h tlast %b trigger %b%s", c, ring_valid[slot],
               ring_ready[slot], ring_data[slot], ring_last[slot], ring_trigger[slot], c == d ? "  <--" : "");
    end
  endfunction

  // AHB monitor: reset state, two-cycle ERROR

  bit ahb_checks = 1'b0;
  bit error_first = 1'b0;
  int ahb_accesses = 0;

  always @(negedge hclk) begin
    if (ahb_checks) begin
      if (!hresetn_edge) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB slave not ready and OKAY while hresetn is low");
        if (irq !== 1'b0) fail("irq high while hresetn is low");
      end else if (error_first) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) fail("ERROR response not completed in its second cycle");
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle");
      end else if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) begin
        fail("AHB response is unknown");
      end
    end
    error_first = hresetn_edge && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
  end

  // AHB master: single transfers, address phase driven at the falling edge

  longint access_end_core = 0;
  real access_start_ns = 0.0;
  real access_end_ns = 0.0;
  longint access_edge = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] rdata, output bit error, output int waits);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hready !== 1'b1) @(negedge hclk);
    access_start_ns = $realtime;
    access_edge = hclk_edges + 1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'hFFFC;
    ahb_hwdata = write ? wdata : 32'hA5C3_3C5A;
    waits = 0;
    error = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) error = 1'b1;
      else waits++;
      if (waits > 3000) fail($sformatf("AHB access to %04h hangs", address));
      @(negedge hclk);
    end
    if (ahb_hresp === 1'b1) error = 1'b1;
    rdata = ahb_hrdata;
    access_end_core = core_cycle;
    access_end_ns = $realtime;
    ahb_accesses++;
  endtask

  // First hclk cycle after the last core reset from which every access must run
  function automatic int reset_window();
    return core_reset_rise_ns - core_reset_fall_ns >= LONG_RESET_NS ? LONG_RESET_CYCLES : SHORT_RESET_CYCLES;
  endfunction

  // Place the next access's address phase in the given hclk cycle after rst_core_n rose; cycle 1 starts at the
  // first edge after it
  task automatic wait_reset_cycle(input int cycle);
    #(0.05);
    while (hclk_edges < core_reset_edge + cycle - 2) @(negedge hclk);
  endtask

  task automatic wait_reset_window();
    #(0.05);
    wait_reset_cycle(reset_window());
  endtask

  function automatic bit in_reset_cycle(input int cycle);
    return access_edge == core_reset_edge + cycle;
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
    if (error) fail($sformatf("read of %04h answered ERROR", address));
    if ($isunknown(data)) fail($sformatf("read of %04h returned unknown bits %08h", address, data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1'b1, address, data, 3'd2, HTRANS_NONSEQ, unused, error, waits);
    if (error) fail($sformatf("write of %08h to %04h answered ERROR", data, address));
    shadow_write(address, data);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %08h at %04h, expected %08h", what, data, address, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_transfer(write, address, wdata, size, HTRANS_NONSEQ, data, error, waits);
    if (!error) fail($sformatf("%s: %s of %04h (size %0d) answered OKAY, expected ERROR", what,
                               write ? "write" : "read", address, size));
  endtask

  // Memory and register images as written by the bench
  logic [31:0] mask_shadow [256];
  logic [31:0] window_shadow [256];
  logic [31:0] reg_shadow [64];

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address < 16'h0100) reg_shadow[address[7:2]] = data;
    if (address >= A_MASK && address < A_MASK + 16'h0400) mask_shadow[address[9:2]] = data;
    if (address >= A_WINDOW && address < A_WINDOW + 16'h0400) window_shadow[address[9:2]] = {16'h0, data[15:0]};
  endfunction

  // Case file blocks: writes and checked reads in the generator's order

  task automatic block_open(input int number, output int count);
    logic [51:0] entry = ahb_list[ahb_cursor];
    if (entry[51:48] != 4'(KIND_BLOCK) || entry[31:0] != 32'(number)) begin
      fail($sformatf("case files out of step: block %0d expected at entry %0d", number, ahb_cursor));
    end
    count = int'(entry[47:32]);
    ahb_cursor++;
  endtask

  task automatic block_entry(output int kind, output logic [15:0] address, output logic [31:0] value);
    logic [51:0] entry = ahb_list[ahb_cursor];
    kind = int'(entry[51:48]);
    address = entry[47:32];
    value = entry[31:0];
    ahb_cursor++;
  endtask

  task automatic run_block(input int number, input string what);
    int count;
    int kind;
    int reads = 0;
    int writes = 0;
    logic [15:0] address;
    logic [31:0] value;
    block_open(number, count);
    for (int i = 0; i < count; i++) begin
      block_entry(kind, address, value);
      if (kind == KIND_WRITE) begin
        reg_write(address, value);
        writes++;
      end else if (kind == KIND_READ) begin
        read_expect(address, value, what);
        reads++;
      end else begin
        fail($sformatf("bad entry kind %0d in block %0d", kind, number));
      end
    end
    note($sformatf("%s: %0d writes, %0d reads checked", what, writes, reads));
  endtask

  // Scenario helpers

  logic [31:0] ctrl_shadow = '0;
  logic [31:0] trig_enables = '0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic bring_up();
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_time[i] = -1;
      frame_done[i] = 1'b0;
      frame_killed[i] = 1'b0;
      frame_outcome[i] = OUT_NONE;
    end
    wait_core(4);
    model_first = core_cycle + 1;
    core_checks = 1'b1;
    wait_hclk(4);
    ahb_checks = 1'b1;
    #(1.234);
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_hclk(12);
    expect_iq_blocked = 1'b1;
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    bit capture_was = ctrl_shadow[0];
    if (capture_was && !value[0]) begin
      expect_iq_ready = 1'b0;
      stall_counting = 1'b0;
    end
    if (value[0]) expect_iq_blocked = 1'b0;
    reg_write(A_CTRL, value);
    ctrl_shadow = value;
    if (!value[0]) begin
      wait_core(2);
      expect_iq_blocked = 1'b1;
    end else begin
      expect_iq_blocked = 1'b0;
    end
  endtask

  // Write CTRL inside a frame so that the next frame start sees it
  task automatic ctrl_in_frame(input int frame, input int position, input logic [31:0] value, input string what);
    wait_frame(frame, position);
    ctrl_write(value);
    if (access_end_core > frame_time[frame] + 240) fail($sformatf("%s: CTRL write ended after frame %0d", what, frame));
  endtask

  task automatic wait_frame(input int frame, input int position);
    longint limit = core_cycle + 40000;
    while (frame_time[frame] < 0) begin
      if (frame_killed[frame]) fail($sformatf("waiting for frame %0d, which a reset removed", frame));
      if (core_cycle > limit) fail($sformatf("frame %0d (seq %0d) never reached the stream", frame, info[frame][15:0]));
      @(negedge clk_core);
    end
    while (core_cycle < frame_time[frame] + position) @(negedge clk_core);
  endtask

  task automatic wait_frames_done(input int last);
    longint limit = core_cycle + 40000;
    while (proc_head <= last) begin
      if (core_cycle > limit) fail($sformatf("frame %0d (seq %0d) never left the pipeline", proc_head,
                                             info[proc_head][15:0]));
      @(negedge clk_core);
    end
    while (queue_count != 0 || port_valid) @(negedge clk_core);
    wait_core(CHECK_DELAY + 2);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    longint limit = core_cycle + 8000;
    reg_read(A_STATUS, data);
    while ((data & mask) !== value) begin
      if (core_cycle > limit) fail($sformatf("%s: STATUS stays %08h", what, data));
      reg_read(A_STATUS, data);
    end
  endtask

  task automatic clear_counts();
    reg_write(A_COMMAND, CMD_CLEAR_COUNTS);
    wait_status(STATUS_CLEAR_BUSY | 32'h4, 32'h4, "clear of the counts");
    reg_write(A_IRQ_STATUS, IRQ_CLEAR_DONE);
  endtask

  task automatic iq_session(input int session, input int spacing);
    iq_pace(spacing);
    iq_next = int'(param[4 + 4 * session]);
    iq_stop = iq_next + int'(param[5 + 4 * session]);
    iq_withdraw = 1'b0;
  endtask

  function automatic int session_first_frame(input int session);
    return int'(param[6 + 4 * session]);
  endfunction

  function automatic int session_last_frame(input int session);
    return int'(param[6 + 4 * session]) + int'(param[7 + 4 * session]) - 1;
  endfunction

  task automatic start_capture(input logic [31:0] units, input int session, input int spacing);
    ctrl_write(units | RUN_CAPTURE | trig_enables);
    wait_core(3);
    stall_counting = 1'b1;
    expect_iq_ready = spacing >= 2;
    iq_session(session, spacing);
  endtask

  task automatic stop_all();
    ctrl_write(trig_enables);
    wait_status(32'h3F, STATUS_IDLE, "stop of every unit");
  endtask

  task automatic check_counter(input logic [15:0] address, input int expected, input string what);
    read_expect(address, 32'(expected), what);
  endtask

  task automatic frames_summary(input string what);
    int sent = 0;
    int dropped = 0;
    int cut = 0;
    for (int i = 0; i < frames_total; i++) begin
      if (frame_outcome[i] == OUT_SENT) sent++;
      if (frame_outcome[i] == OUT_DROPPED) dropped++;
      if (frame_outcome[i] == OUT_CUT) cut++;
    end
    note($sformatf("%s: %0d frames checked, %0d sent, %0d dropped, %0d cut, %0d beats, %0d trigger pulses", what,
                   frames_checked, sent, dropped, cut, beats_checked, triggers_checked));
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_hclk(4);
    if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // workload: sustained nominal input, every unit running, all results read back

  task automatic test_workload();
    int last;
    longint interval;
    longint longest = 0;
    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();
    start_capture(RUN_ALL, 0, 2);
    last = session_last_frame(0);
    wait_frames_done(last);
    frames_summary("spectra");

    for (int i = 1; i + 1 < first_beat_count; i++) begin
      interval = first_beat_cycle[i + 1] - first_beat_cycle[i];
      if (interval > longest) longest = interval;
    end
    if (first_beat_count != frames_total) fail($sformatf("%0d spectra started, expected %0d", first_beat_count,
                                                          frames_total));
    $display("FIGURE spectrum_cycles %0d", longest);
    if (longest != FRAME_CYCLES) fail($sformatf("spectrum_cycles is %0d, expected %0d", longest, FRAME_CYCLES));

    // A refused CLEAR_COUNTS drops the pop and the statistics clear of the same write
    expect_error(1'b1, A_COMMAND, CMD_CLEAR_COUNTS | CMD_POP_RESULT | CMD_CLEAR_STATS, 3'd2,
                 "CLEAR_COUNTS while persistence runs");
    stop_all();
    if (violation_tally == 0) fail("no trigger in the workload");
    run_block(B_FINAL, "counts, trace and registers");
    check_counter(A_VIOLATION_COUNT, violation_tally, "VIOLATION_COUNT against the trigger pulses");
    expect_irq(1'b1, "irq with every source enabled");
  endtask

  // regs: reset values, access types, memories, clear, refused and malformed accesses

  task automatic transfer_kind(input logic [1:0] trans, input bit select, input bit write, input logic [15:0] address,
                               input logic [31:0] wdata, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    @(negedge hclk);
    ahb_hsel = select;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("%s: not a zero-wait OKAY", what));
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("%s: slave started a transfer", what));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    longint clear_start;
    logic [15:0] read_only [16];
    logic [31:0] read_only_value [16];
    logic [15:0] refused [20];
    logic [2:0] bad_size [7];

    bring_up();
    run_block(B_RESET_VALUES, "reset values");

    // Offsets inside the register block that the map does not list read 0 or answer ERROR
    for (int offset = 16'h44; offset < 16'h80; offset += 4) begin
      ahb_transfer(1'b0, 16'(offset), 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
      if (!error && data !== 32'h0) fail($sformatf("unlisted register %04h reads %08h", offset, data));
    end

    // Read-write registers and their unused bits
    reg_write(A_CTRL, 32'hFFFF_FF80);
    read_expect(A_CTRL, 32'h0, "CTRL bits above 6");
    reg_write(A_CTRL, 32'h60);
    read_expect(A_CTRL, 32'h60, "CTRL trigger enables");
    read_expect(A_STATUS, STATUS_IDLE, "STATUS with no unit running");
    reg_write(A_CTRL, 32'h0);
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(A_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    reg_write(A_IRQ_ENABLE, 32'h0A);
    read_expect(A_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE");
    reg_write(A_PERSIST_CFG, 32'hFFFF_FFFF);
    read_expect(A_PERSIST_CFG, 32'h000F_FFFF, "PERSIST_CFG");
    reg_write(A_PERSIST_CFG, 32'h0005_A35C);
    read_expect(A_PERSIST_CFG, 32'h0005_A35C, "PERSIST_CFG");
    reg_write(A_BURST_CFG, 32'h1234_5678);
    read_expect(A_BURST_CFG, 32'h1234_5678, "BURST_CFG");
    reg_write(A_BURST_CFG, 32'hEDCB_A987);
    read_expect(A_BURST_CFG, 32'hEDCB_A987, "BURST_CFG");
    read_expect(A_COMMAND, 32'h0, "COMMAND reads 0");

    // Read-only registers ignore writes
    read_only = '{A_ID, A_STATUS, A_FRAME_COUNT, A_STALL_COUNT, A_STREAM_COUNT, A_VIOLATION_COUNT, A_RESULT,
                  A_RESULT_STATUS, A_POWER_LO, A_POWER_HI, A_TRACE_POS, A_TRACE, A_TRACE + 16'h3C, A_TRACE + 16'h7C,
                  A_TRACE + 16'h40, A_TRACE + 16'h04};
    read_only_value = '{ID_VALUE, STATUS_IDLE, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      read_expect(read_only[i], read_only_value[i], "read-only register after a write");
    end
    note("registers: reset values, read-write bits and read-only registers checked");

    // Memories, then the count pattern that the clear has to erase
    run_block(B_MEMORY, "window and mask words");
    run_block(B_COUNT_PATTERN, "count words");

    reg_write(A_IRQ_ENABLE, 32'h0F);
    clear_start = core_cycle;
    reg_write(A_COMMAND, CMD_CLEAR_COUNTS);
    reg_read(A_STATUS, data);
    if (data[5] !== 1'b1 || data[2] !== 1'b0) fail($sformatf("STATUS %08h during the clear", data));
    expect_error(1'b0, A_COUNTS + 16'h0124, 32'h0, 3'd2, "count read during the clear");
    expect_error(1'b1, A_COUNTS + 16'h0128, 32'h1234_5678, 3'd2, "count write during the clear");
    expect_error(1'b1, A_COMMAND, CMD_CLEAR_COUNTS, 3'd2, "CLEAR_COUNTS during the clear");
    wait_status(STATUS_CLEAR_BUSY | 32'h4, 32'h4, "end of the clear");
    if (access_end_core - clear_start < 256) fail($sformatf("the clear took %0d cycles", access_end_core - clear_start));
    read_expect(A_IRQ_STATUS, IRQ_CLEAR_DONE, "CLEAR_DONE");
    expect_irq(1'b0, "irq with CLEAR_DONE not enabled");
    reg_write(A_IRQ_ENABLE, IRQ_CLEAR_DONE);
    expect_irq(1'b1, "irq after the clear");
    reg_write(A_IRQ_STATUS, 32'h0);
    read_expect(A_IRQ_STATUS, IRQ_CLEAR_DONE, "IRQ_STATUS after writing 0");
    reg_write(A_IRQ_STATUS, IRQ_CLEAR_DONE);
    read_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1");
    expect_irq(1'b0, "irq after the status is cleared");
    run_block(B_ZERO_COUNTS, "counts after the clear");

    // A running unit closes its memory: ERROR and no effect, until its idle bit rises again
    ctrl_write(RUN_CAPTURE);
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b0) fail("CAPTURE_IDLE set while CAPTURE_RUN is set");
    expect_error(1'b0, A_WINDOW + 16'h10, 32'h0, 3'd2, "window read while capture runs");
    expect_error(1'b1, A_WINDOW + 16'h10, 32'h0000_1357, 3'd2, "window write while capture runs");
    ctrl_write(32'h0);
    wait_status(32'h1, 32'h1, "CAPTURE_IDLE");
    read_expect(A_WINDOW + 16'h10, window_shadow[4], "window word after the refused write");

    ctrl_write(RUN_MASK);
    reg_read(A_STATUS, data);
    if (data[1] !== 1'b0) fail("MASK_IDLE set while MASK_RUN is set");
    expect_error(1'b0, A_MASK + 16'h20, 32'h0, 3'd2, "mask read while the mask unit runs");
    expect_error(1'b1, A_MASK + 16'h20, 32'h0BAD_0BAD, 3'd2, "mask write while the mask unit runs");
    ctrl_write(32'h0);
    wait_status(32'h2, 32'h2, "MASK_IDLE");
    read_expect(A_MASK + 16'h20, mask_shadow[8], "mask word after the refused write");

    ctrl_write(RUN_PERSIST);
    reg_read(A_STATUS, data);
    if (data[2] !== 1'b0) fail("PERSIST_IDLE set while PERSIST_RUN is set");
    expect_error(1'b0, A_COUNTS + 16'h0400, 32'h0, 3'd2, "count read while persistence runs");
    expect_error(1'b1, A_COUNTS + 16'h0400, 32'h0001_0001, 3'd2, "count write while persistence runs");
    expect_error(1'b1, A_COMMAND, CMD_CLEAR_COUNTS | CMD_CLEAR_STATS | CMD_POP_RESULT, 3'd2,
                 "CLEAR_COUNTS while persistence runs");
    ctrl_write(32'h0);
    wait_status(32'h24, 32'h4, "PERSIST_IDLE");
    read_expect(A_COUNTS + 16'h0400, 32'h0, "count word after the refused write");
    read_expect(A_IRQ_STATUS, 32'h0, "no CLEAR_DONE from a refused clear");

    ctrl_write(RUN_BURST | RUN_STREAM);
    reg_read(A_STATUS, data);
    if (data[4:3] !== 2'b00) fail($sformatf("STATUS %08h while the burst and stream units run", data));
    ctrl_write(32'h0);
    wait_status(32'h3F, STATUS_IDLE, "every idle bit");
    note("memory access: ERROR while each unit runs, no effect, open again once idle");

    // Malformed transfers: size, alignment, reserved and unmapped addresses
    reg_write(A_IRQ_ENABLE, 32'h05);
    bad_size = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    for (int i = 0; i < 7; i++) begin
      expect_error(1'b0, A_ID, 32'h0, bad_size[i], "read of bad size");
      expect_error(1'b1, A_IRQ_ENABLE, 32'h1A, bad_size[i], "write of bad size");
      expect_error(1'b1, A_MASK + 16'h40, 32'h7777_7777, bad_size[i], "mask write of bad size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, A_ID + 16'(offset), 32'h0, 3'd2, "misaligned read");
      expect_error(1'b1, A_IRQ_ENABLE + 16'(offset), 32'h1A, 3'd2, "misaligned write");
      expect_error(1'b1, A_MASK + 16'h40 + 16'(offset), 32'h7777_7777, 3'd2, "misaligned mask write");
    end
    read_expect(A_IRQ_ENABLE, 32'h05, "IRQ_ENABLE after refused writes");
    read_expect(A_MASK + 16'h40, mask_shadow[16], "mask word after refused writes");
    refused = '{16'h0100, 16'h0104, 16'h0180, 16'h01FC, 16'h0200, 16'h0300, 16'h03FC, 16'h0C00, 16'h0FFC, 16'h1000,
                16'h1800, 16'h1FFC, 16'h4000, 16'h4800, 16'h6000, 16'h8000, 16'hA404, 16'hC000, 16'hE800, 16'hFFFC};
    for (int i = 0; i < 20; i++) begin
      expect_error(1'b0, refused[i], 32'h0, 3'd2, "read of a reserved or unmapped address");
      expect_error(1'b1, refused[i], 32'hFFFF_FFFF, 3'd2, "write of a reserved or unmapped address");
    end
    read_expect(A_IRQ_ENABLE, 32'h05, "IRQ_ENABLE after unmapped writes");
    note("ERROR: bad size, misaligned, reserved and unmapped addresses");

    // Transfer types: IDLE, BUSY and unselected transfers are zero-wait OKAY with no effect
    transfer_kind(HTRANS_IDLE, 1'b1, 1'b1, A_IRQ_ENABLE, 32'h1F, "IDLE transfer");
    transfer_kind(HTRANS_BUSY, 1'b1, 1'b1, A_IRQ_ENABLE, 32'h1F, "BUSY transfer");
    transfer_kind(HTRANS_NONSEQ, 1'b0, 1'b1, A_IRQ_ENABLE, 32'h1F, "unselected transfer");
    transfer_kind(HTRANS_IDLE, 1'b1, 1'b1, 16'h4000, 32'h1F, "IDLE transfer to an unmapped address");
    read_expect(A_IRQ_ENABLE, 32'h05, "IRQ_ENABLE after IDLE, BUSY and unselected writes");
    ahb_hburst = 3'd3;
    ahb_transfer(1'b1, A_IRQ_ENABLE, 32'h0C, 3'd2, HTRANS_SEQ, data, error, waits);
    if (error) fail("SEQ write answered ERROR");
    ahb_transfer(1'b0, A_IRQ_ENABLE, 32'h0, 3'd2, HTRANS_SEQ, data, error, waits);
    if (error || data !== 32'h0C) fail($sformatf("SEQ read gives %08h", data));
    ahb_hburst = 3'd0;

    // Ready held low by another slave: the address phase waits, the transfer runs once
    @(negedge hclk);
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = A_IRQ_ENABLE;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0000_0013;
    repeat (3) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1) fail("slave took an address phase while HREADY was low");
    end
    other_slave_wait = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0000_0011;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    if (ahb_hresp !== 1'b0) fail("write after a held address phase answered ERROR");
    read_expect(A_IRQ_ENABLE, 32'h11, "IRQ_ENABLE written once after HREADY rose");
    note("transfer types: IDLE, BUSY, unselected, SEQ and a held address phase");

    // Commands with nothing to act on
    reg_write(A_COMMAND, CMD_POP_RESULT);
    read_expect(A_RESULT_STATUS, 32'h0, "POP_RESULT with the FIFO empty");
    reg_write(A_COMMAND, CMD_CLEAR_STATS);
    read_expect(A_FRAME_COUNT, 32'h0, "FRAME_COUNT after CLEAR_STATS");
    read_expect(A_STATUS, STATUS_IDLE, "STATUS at the end");
    read_expect(A_ID, ID_VALUE, "ID");
    frames_summary("stream");
  endtask

  // reset_core: core reset alone in mid-traffic, the ERROR window, and a reset at every phase of an access

  task automatic release_core_reset_before_edge();
    // Let rst_core_n rise 2 ns before a rising edge of hclk
    @(negedge hclk);
    #(HCLK_PERIOD_NS / 2.0 - 2.0);
    rst_core_n = 1'b1;
  endtask

  task automatic test_reset_core();
    int stop_persist = int'(param[P_CASE]);
    int reset_frame = int'(param[P_CASE + 1]);
    logic [31:0] data;
    bit error;
    int waits;

    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();
    start_capture(RUN_ALL, 0, 2);
    ctrl_in_frame(stop_persist, 40, (RUN_ALL & ~RUN_PERSIST) | trig_enables, "persistence stop");

    // Core reset at bin 100 of a frame: outputs low at once, the frame in flight is lost
    wait_frame(reset_frame, 100);
    kill_below = session_first_frame(1);
    expect_iq_ready = 1'b0;
    stall_counting = 1'b0;
    iq_withdraw = 1'b1;
    #(1.1);
    rst_core_n = 1'b0;
    wait_core(2);
    expect_error(1'b0, A_ID, 32'h0, 3'd2, "access while the core is in reset");
    wait_core(30);
    release_core_reset_before_edge();
    expect_error(1'b0, A_ID, 32'h0, 3'd2, "access in the first hclk cycle after rst_core_n rises");
    if (!in_reset_cycle(1)) fail("the first access after the core reset was not placed as intended");
    wait_reset_cycle(LONG_RESET_CYCLES);
    read_expect(A_ID, ID_VALUE, "access in the 8th hclk cycle after a long core reset");
    if (!in_reset_cycle(LONG_RESET_CYCLES)) fail("the access after the long core reset was not placed as intended");
    note("core reset: outputs low, ERROR in reset and in the first hclk cycle, OKAY from the 8th cycle");
    frames_summary("frames before the reset");

    ctrl_shadow = '0;
    expect_iq_blocked = 1'b1;
    run_block(B_RESET_VALUES, "register reset values");
    run_block(B_KEPT, "memories kept through the reset");
    run_block(B_SETUP2, "setup after the reset");
    start_capture(RUN_ALL, 1, 2);
    wait_frames_done(session_last_frame(1));
    frames_summary("frames after the reset");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers");
    check_counter(A_VIOLATION_COUNT, violation_tally_since_reset(), "VIOLATION_COUNT since the reset");

    core_reset_sweep();
    core_reset_window();
  endtask

  function automatic int violation_tally_since_reset();
    int total = 0;
    for (int i = session_first_frame(1); i <= session_last_frame(1); i++) begin
      if (info[i][FLAG_MASK]) begin
        for (int p = 0; p < 256; p++) total += int'(expected_bins[i * 256 + p][32]);
      end
    end
    return total;
  endfunction

  // One access with a core reset pulse placed relative to its address phase
  task automatic reset_during_access(input int kind, input real offset_ns, input real width_ns, input int index);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    bit error;
    int waits;
    real assert_ns;
    real release_ns;
    bit before_access;
    bit after_access;
    logic [15:0] address;

    address = A_MASK + 16'(4 * (index % 256));
    old_value = mask_shadow[index % 256];
    new_value = old_value ^ (32'h0101_0101 << (index % 7)) ^ 32'(index);

    // The address phase is sampled 1.5 periods after the next falling edge
    @(negedge hclk);
    assert_ns = $realtime + 1.5 * HCLK_PERIOD_NS + offset_ns;
    release_ns = assert_ns + width_ns;
    fork
      begin
        #(1.5 * HCLK_PERIOD_NS + offset_ns);
        rst_core_n = 1'b0;
        #(width_ns);
        rst_core_n = 1'b1;
      end
    join_none
    case (kind)
      0: ahb_transfer(1'b0, A_ID, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
      1: ahb_transfer(1'b0, address, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
      2: ahb_transfer(1'b1, A_IRQ_ENABLE, 32'h1F, 3'd2, HTRANS_NONSEQ, data, error, waits);
      default: ahb_transfer(1'b1, address, new_value, 3'd2, HTRANS_NONSEQ, data, error, waits);
    endcase
    while ($realtime < release_ns + 1.0) @(negedge hclk);
    wait_reset_window();
    before_access = release_ns < access_start_ns - HCLK_PERIOD_NS / 2.0;
    after_access = assert_ns > access_end_ns;

    case (kind)
      0: if (!error && data !== ID_VALUE) fail($sformatf("ID read OKAY with %08h, core reset at %0.2f ns", data, offset_ns));
      1: if (!error && data !== old_value) begin
        fail($sformatf("mask read OKAY with %08h, expected %08h, core reset at %0.2f ns", data, old_value, offset_ns));
      end
      2: begin
        reg_read(A_IRQ_ENABLE, after);
        if (error && after !== 32'h0) begin
          fail($sformatf("IRQ_ENABLE write ran although answered ERROR (core reset %0.2f ns after the address phase for %0.1f ns, access %0.1f to %0.1f ns)",
                         offset_ns, width_ns, access_start_ns, access_end_ns));
        end
        if (!error && before_access && after !== 32'h1F) fail($sformatf("IRQ_ENABLE write answered OKAY but did not run (reset at %0.2f ns)", offset_ns));
        if (!error && !before_access && after !== 32'h0) fail($sformatf("IRQ_ENABLE write answered OKAY and ran after the core reset (reset at %0.2f ns)", offset_ns));
        if (after !== 32'h0) reg_write(A_IRQ_ENABLE, 32'h0);
      end
      default: begin
        reg_read(address, after);
        if (!error && after !== new_value) fail($sformatf("mask write answered OKAY but reads %08h (reset at %0.2f ns)", after, offset_ns));
        if (error && after !== new_value && after !== old_value) fail($sformatf("mask word %08h after an interrupted write", after));
        mask_shadow[index % 256] = after;
      end
    endcase
    if (after_access && error) fail($sformatf("ERROR although the core reset came after the access (%0.2f ns)", offset_ns));
  endtask

  task automatic core_reset_sweep();
    real widths [3] = '{2.5, 7.9, 16.3};
    int points = 0;
    int errors = 0;
    logic [31:0] data;
    bit error;
    int waits;
    real span;

    // Length of an undisturbed access sets the sweep
    ahb_transfer(1'b0, A_MASK, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
    span = access_end_ns - access_start_ns + 2.0 * HCLK_PERIOD_NS;
    // Every width at 0.5 ns steps around the address phase, where the ERROR window starts, then coarser
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 40; step++) begin
        for (int width = 0; width < 3; width++) begin
          reset_during_access(kind, -14.0 + 0.5 * step, widths[width], points);
          points++;
        end
      end
      for (int step = 0; 6.0 + 1.93 * step < span; step++) begin
        reset_during_access(kind, 6.0 + 1.93 * step, widths[points % 3], points);
        points++;
      end
    end
    note($sformatf("core reset at every phase of an access: %0d reads and writes checked", points));
  endtask

  // The first access that must run after a core reset pulse, for short and long pulses released at every phase
  task automatic core_reset_window();
    real widths [6] = '{1.3, 4.7, 11.9, 29.5, 30.5, 61.3};
    logic [31:0] value;
    int points = 0;
    for (int width = 0; width < 6; width++) begin
      for (int phase = 0; phase < 9; phase++) begin
        @(negedge hclk);
        #(0.23 + 1.11 * phase);
        rst_core_n = 1'b0;
        #(widths[width]);
        rst_core_n = 1'b1;
        value = 32'(1 + (points % 31));
        wait_reset_window();
        reg_write(A_IRQ_ENABLE, value);
        if (!in_reset_cycle(reset_window())) fail("the access after the core reset was not placed as intended");
        read_expect(A_IRQ_ENABLE, value, "IRQ_ENABLE written right after the ERROR window");
        points++;
      end
    end
    reg_write(A_IRQ_ENABLE, 32'h0);
    note($sformatf("ERROR window: %0d core reset pulses of 1.3 to 61.3 ns, an access runs in cycle %0d or %0d", points,
                   SHORT_RESET_CYCLES, LONG_RESET_CYCLES));
  endtask

  // reset_ahb: hresetn alone in mid-traffic, the first access after it, pending accesses cut by it

  // Pulse hresetn low for the given hclk cycles, driven at falling edges as the fabric releases it
  task automatic hresetn_pulse(input int cycles);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // An access whose address phase lies in the first hclk cycle after hresetn rose
  task automatic access_after_hresetn(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                      input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    longint rise_edge = hclk_edges + 1;
    ahb_transfer(write, address, wdata, 3'd2, HTRANS_NONSEQ, data, error, waits);
    if (access_edge != rise_edge + 1) fail($sformatf("%s: access not in the first cycle after hresetn", what));
    if (error) fail($sformatf("%s: ERROR", what));
    if (waits < 16) fail($sformatf("%s: answered after %0d wait states, expected 16 or more", what, waits));
    if (!write && data !== expected) fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
    if (write) shadow_write(address, wdata);
  endtask

  // Start an access and reset the bus in its data phase, after the given number of cycles
  task automatic access_cut_by_hresetn(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                       input int after, input int cycles, output bit pending);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hready !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    pending = 1'b1;
    for (int i = 1; i < after; i++) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) pending = 1'b0;
    end
    if (ahb_hreadyout === 1'b1) pending = 1'b0;
    hresetn_pulse(cycles);
  endtask

  task automatic test_reset_ahb();
    int reset_frame = int'(param[P_CASE]);
    logic [31:0] data;
    logic [31:0] ctrl_value;
    bit pending;
    int hits = 0;
    int a;
    int b;

    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();
    start_capture(RUN_ALL, 0, 2);
    ctrl_value = ctrl_shadow;

    // Bus reset in mid-traffic: analysis goes on, irq low meanwhile and back afterwards
    wait_frame(reset_frame, 30);
    expect_irq(1'b1, "irq from the violations before the bus reset");
    @(negedge hclk);
    hresetn_pulse(6);
    access_after_hresetn(1'b0, A_CTRL, 32'h0, ctrl_value, "first access after hresetn");
    expect_irq(1'b1, "irq after the bus reset");
    note("bus reset in mid-traffic: irq low, slave idle, first access answered after 16 or more wait states");

    // Reset during a pending write: old or new value, nothing built from reset values
    for (int after = 1; after <= 8; after++) begin
      access_cut_by_hresetn(1'b1, A_IRQ_ENABLE, 32'h0000_0003, after, 2, pending);
      hits += int'(pending);
      access_after_hresetn(1'b0, A_BURST_CFG, 32'h0, reg_shadow[A_BURST_CFG[7:2]], "access after a cut write");
      reg_read(A_IRQ_ENABLE, data);
      if (data !== 32'h1 && data !== 32'h3) fail($sformatf("IRQ_ENABLE %08h after a write cut by hresetn", data));
      read_expect(A_CTRL, ctrl_value, "CTRL after a write cut by hresetn");
      reg_write(A_IRQ_ENABLE, IRQ_VIOLATION);
    end
    if (hits < 4) fail($sformatf("only %0d bus resets met a pending write", hits));
    note($sformatf("bus reset during a pending write: %0d cases, old or new value only", hits));

    wait_frames_done(session_last_frame(0));
    frames_summary("frames across the bus resets");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers");
    check_counter(A_VIOLATION_COUNT, violation_tally, "VIOLATION_COUNT against the trigger pulses");

    // One-cycle bus reset once a memory read has crossed, then a new access at once
    hits = 0;
    for (int after = 1; after <= 10; after++) begin
      a = (after * 37) % 256;
      b = (after * 91 + 5) % 256;
      access_cut_by_hresetn(1'b0, A_MASK + 16'(4 * a), 32'h0, after, 1, pending);
      hits += int'(pending);
      if (after % 2 == 0) begin
        access_after_hresetn(1'b0, A_MASK + 16'(4 * b), 32'h0, mask_shadow[b], "mask read after a cut read");
      end else begin
        access_after_hresetn(1'b1, A_MASK + 16'(4 * b), mask_shadow[b] ^ 32'h00FF_0F0F, 32'h0,
                             "mask write after a cut read");
        read_expect(A_MASK + 16'(4 * b), mask_shadow[b], "mask word written after a cut read");
      end
      read_expect(A_MASK + 16'(4 * a), mask_shadow[a], "mask word whose read was cut");
    end
    if (hits < 4) fail($sformatf("only %0d one-cycle bus resets met a pending read", hits));
    note($sformatf("one-cycle bus reset after a read: %0d cases, each new access got its own answer", hits));
  endtask

  // stop_restart: each unit stopped inside a violating burst, memories reloaded, units restarted

  task automatic test_stop_restart();
    int mask_frame = int'(param[P_CASE]);
    int persist_frame = int'(param[P_CASE + 1]);
    int stream_frame = int'(param[P_CASE + 2]);
    int burst_frame = int'(param[P_CASE + 3]);
    int restart_persist = int'(param[P_CASE + 4]);
    int restart_burst = int'(param[P_CASE + 5]);
    int refused_clear = int'(param[P_CASE + 6]);
    int stop_persist = int'(param[P_CASE + 7]);
    int clear_frame = int'(param[P_CASE + 8]);
    int stop_burst = int'(param[P_CASE + 9]);
    int rejoin_burst = int'(param[P_CASE + 10]);
    int first;
    int slow_from;
    logic [31:0] data;
    logic [31:0] units;

    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();

    // Session 0 ends in a slow half, so no frame is complete when capture stops
    first = session_first_frame(0);
    slow_from = int'(param[4]) + 128 * (int'(param[7]) + 1);
    start_capture(RUN_ALL, 0, 2);
    iq_phases = 2;
    iq_phase_from[1] = slow_from;
    iq_phase_spacing[1] = 8;

    units = RUN_ALL;
    units &= ~RUN_MASK;
    ctrl_in_frame(first + mask_frame, 24, units | trig_enables, "mask stop");
    reg_read(A_STATUS, data);
    if (data[1] !== 1'b0) fail("MASK_IDLE rose before the frame in flight ended");
    expect_error(1'b0, A_MASK + 16'h0010, 32'h0, 3'd2, "mask read while the stopped unit finishes its frame");
    if (access_end_core > frame_time[first + mask_frame] + 250) fail("mask access did not fall inside the frame");
    units &= ~RUN_PERSIST;
    ctrl_in_frame(first + persist_frame, 24, units | trig_enables, "persistence stop");
    units &= ~RUN_STREAM;
    ctrl_in_frame(first + stream_frame, 24, units | trig_enables, "stream stop");
    units &= ~RUN_BURST;
    ctrl_in_frame(first + burst_frame, 24, units | trig_enables, "burst stop");
    wait_status(32'h1E, 32'h1E, "idle bits of the stopped units");
    if (access_end_core < frame_time[first + burst_frame] + 262) fail("BURST_IDLE rose inside its last frame");
    read_expect(A_MASK + 16'h0010, mask_shadow[4], "mask read once the unit is idle");

    // Capture stops in the slow half: the samples of the open halves are discarded
    while (iq_next < slow_from + 100) @(negedge clk_core);
    ctrl_write(trig_enables);
    iq_withdraw = 1'b1;
    wait_status(32'h3F, STATUS_IDLE, "CAPTURE_IDLE");
    wait_frames_done(session_last_frame(0));
    frames_summary("session 0");

    run_block(B_RELOAD, "window and mask reload");
    clear_counts();
    run_block(B_ZERO_COUNTS, "counts after the clear");

    // Session 1: restart, persistence and burst join at later frames. The burst detector is still ON from session 0
    // and ends that burst here.
    first = session_first_frame(1);
    start_capture(RUN_MASK | RUN_STREAM, 1, 2);
    ctrl_in_frame(first + restart_persist, 24, ctrl_shadow | RUN_PERSIST, "persistence restart");
    ctrl_in_frame(first + restart_burst, 24, ctrl_shadow | RUN_BURST, "burst restart");

    // The input stops after the last complete frame, which must still leave the pipeline
    wait_frames_done(session_last_frame(1));
    frames_summary("session 1");
    stop_all();
    reg_read(A_COUNTS + 16'h0800, data);
    run_block(B_MIDDLE, "counts, trace and registers after session 1");

    // Session 2: a refused clear, then a clear with PERSIST_RUN right behind it. The burst detector is stopped
    // while RISING and restarted, so the result of session 2 keeps the rise frame from before the stop.
    first = session_first_frame(2);
    start_capture(RUN_ALL, 2, 2);
    ctrl_in_frame(first + stop_burst, 24, ctrl_shadow & ~RUN_BURST, "burst stop while the detector is rising");
    wait_frame(first + refused_clear, 24);
    expect_error(1'b1, A_COMMAND, CMD_CLEAR_COUNTS, 3'd2, "CLEAR_COUNTS while persistence runs");
    ctrl_in_frame(first + stop_persist, 24, ctrl_shadow & ~RUN_PERSIST, "persistence stop before the clear");
    wait_status(32'h2C, 32'h0C, "PERSIST_IDLE and BURST_IDLE before the clear");
    wait_frame(first + clear_frame, 16);
    reg_write(A_COMMAND, CMD_CLEAR_COUNTS);
    ctrl_write(ctrl_shadow | RUN_PERSIST);
    if (access_end_core > frame_time[first + clear_frame] + 200) fail("clear and restart did not fall inside one frame");
    ctrl_in_frame(first + rejoin_burst, 24, ctrl_shadow | RUN_BURST, "burst restart");
    wait_frames_done(session_last_frame(2));
    frames_summary("session 2");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers at the end");
  endtask

  // backpressure: TREADY stalls inside and between frames

  task automatic test_backpressure();
    int pause_at = int'(param[P_CASE]);
    int resume_frame = int'(param[P_CASE + 1]);
    int sent = 0;
    int dropped = 0;
    int cut = 0;

    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();

    // Stalls placed on beat positions (cycle 7 of a bin); boundaries see TREADY high or a long backlog
    add_stall(2, 100, 5, 1'b0);     // short stall: later beats late, next frame dropped
    add_stall(4, 50, 24, 1'b0);     // FIFO fills: frame cut
    add_stall(6, 250, 16, 1'b0);    // stall across a frame start: next frame dropped
    add_stall(7, 100, 60, 1'b1);    // toggling inside the dropped slot
    add_stall(9, 20, 80, 1'b1);     // half-rate sink: cut
    add_stall(11, 60, 15, 1'b0);    // one short of a cut
    add_stall(13, 60, 16, 1'b0);    // exactly a cut
    add_stall(15, 200, 250, 1'b0);  // cut, then the next frame dropped
    add_stall(18, 30, 3, 1'b0);
    add_stall(18, 40, 3, 1'b1);
    add_stall(19, 128, 40, 1'b1);

    start_capture(RUN_ALL, 0, 2);
    iq_stop = pause_at;
    wait_frames_done(resume_frame - 1);

    // Between frames nothing is due: a random sink must not disturb anything
    tready_random = 1'b1;
    wait_core(700);
    tready_random = 1'b0;
    wait_core(4);
    iq_stop = int'(param[5]);
    wait_frames_done(session_last_frame(0));
    frames_summary("stream under backpressure");

    for (int i = 0; i < frames_total; i++) begin
      sent += int'(frame_outcome[i] == OUT_SENT);
      dropped += int'(frame_outcome[i] == OUT_DROPPED);
      cut += int'(frame_outcome[i] == OUT_CUT);
    end
    if (dropped < 4 || cut < 4) fail($sformatf("stimulus gave only %0d dropped and %0d cut frames", dropped, cut));
    read_expect(A_STREAM_COUNT, {16'(cut_tally), 16'(drop_tally)}, "STREAM_COUNT");
    read_expect(A_IRQ_STATUS, IRQ_STREAM_LOSS | IRQ_VIOLATION, "IRQ_STATUS");
    expect_irq(1'b1, "irq from stream loss");
    stop_all();
    run_block(B_FINAL, "trace and registers");
    check_counter(A_VIOLATION_COUNT, violation_tally, "VIOLATION_COUNT against the trigger pulses");

    reg_write(A_COMMAND, CMD_CLEAR_STATS);
    read_expect(A_STREAM_COUNT, 32'h0, "STREAM_COUNT after CLEAR_STATS");
    read_expect(A_VIOLATION_COUNT, 32'h0, "VIOLATION_COUNT after CLEAR_STATS");
    read_expect(A_FRAME_COUNT, 32'(frames_total), "FRAME_COUNT kept by CLEAR_STATS");
    reg_write(A_IRQ_STATUS, IRQ_STREAM_LOSS | IRQ_VIOLATION);
    read_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "irq after the status is cleared");
  endtask

  // rates: full-rate bursts, a pause, slow and irregular input, and a start right after a short core reset

  task automatic test_rates();
    logic [31:0] data;

    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();

    start_capture(RUN_ALL, 0, 1);
    iq_phases = 4;
    iq_phase_from = '{int'(param[P_CASE]), int'(param[P_CASE + 1]), int'(param[P_CASE + 2]), int'(param[P_CASE + 3])};
    iq_phase_spacing = '{1, 3, 0, 2};
    iq_stop = int'(param[P_CASE + 1]);
    while (iq_next < iq_stop) @(negedge clk_core);
    wait_core(2400);
    iq_stop = int'(param[5]);
    wait_frames_done(session_last_frame(0));
    frames_summary("session at changing rates");

    if (stall_tally == 0) fail("full-rate input never met s_iq_tready low");
    check_counter(A_STALL_COUNT, stall_tally, "STALL_COUNT against the stalled cycles");
    run_block(B_MIDDLE, "frame and violation counts");
    reg_write(A_COMMAND, CMD_CLEAR_STATS);
    read_expect(A_STALL_COUNT, 32'h0, "STALL_COUNT after CLEAR_STATS");

    // A core reset pulse shorter than a clock period while the slots still run, then a full-rate start with the
    // reset configuration
    stall_counting = 1'b0;
    expect_iq_ready = 1'b0;
    kill_below = session_first_frame(1);
    @(posedge clk_core);
    #(0.8);
    rst_core_n = 1'b0;
    #(2.5);
    rst_core_n = 1'b1;
    wait_reset_window();
    ctrl_shadow = '0;
    expect_iq_blocked = 1'b1;
    stall_tally = 0;
    start_capture(RUN_ALL, 1, 1);
    wait_frames_done(session_last_frame(1));
    frames_summary("session after the reset");
    check_counter(A_STALL_COUNT, stall_tally, "STALL_COUNT after the reset");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers");
  endtask

  // saturation: full-scale QPSK corners with a rectangular window, bit for bit

  task automatic test_saturation();
    bring_up();
    run_block(B_SETUP, "setup");
    clear_counts();
    run_block(B_PRELOAD, "counts preloaded near saturation");
    start_capture(RUN_ALL, 0, 2);
    wait_frames_done(session_last_frame(0));
    frames_summary("full-scale spectra");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers");
    check_counter(A_VIOLATION_COUNT, violation_tally, "VIOLATION_COUNT against the trigger pulses");
  endtask

  // trace: frame power, trace and results read while they change

  // A frame's totals land at its end; LANDING_SLACK bounds how late
  function automatic bit landed_by(input int frame, input longint c);
    return frame_time[frame] >= 0 && frame_time[frame] + FRAME_CYCLES + LANDING_SLACK <= c;
  endfunction

  function automatic bit may_have_landed(input int frame, input longint c);
    return frame_time[frame] >= 0 && frame_time[frame] + FRAME_CYCLES <= c;
  endfunction

  function automatic int frame_of_seq(input logic [15:0] seq);
    for (int i = 0; i < frames_total; i++) begin
      if (info[i][15:0] == seq && info[i][FLAG_BURST]) return i;
    end
    return -1;
  endfunction

  // The frame whose totals a read saw must have landed by its end and not been replaced before its start
  function automatic string fresh(input int frame, input longint start, input longint finish, input bit same_slot);
    if (!may_have_landed(frame, finish)) return "from a frame that had not ended";
    for (int j = frame + 1; j < frames_total; j++) begin
      if (info[j][FLAG_BURST] && (!same_slot || info[j][28:24] == info[frame][28:24]) && landed_by(j, start)) begin
        return $sformatf("stale: frame %0d had replaced it", j);
      end
    end
    return "";
  endfunction

  task automatic poll_power(output int checks);
    logic [31:0] low;
    logic [31:0] high;
    longint start;
    longint finish;
    int frame;
    string problem;
    start = core_cycle;
    reg_read(A_POWER_LO, low);
    finish = access_end_core;
    reg_read(A_POWER_HI, high);
    checks = 0;
    if (low == 32'h0 && high == 32'h0) begin
      if (landed_by(0, start)) fail("POWER_LO and POWER_HI still zero after the first frame");
      return;
    end
    frame = frame_of_seq(high[31:16]);
    if (frame < 0) fail($sformatf("POWER_HI %08h names no frame", high));
    if (low !== info[frame][95:64] || high[15:0] !== {8'h0, info[frame][103:96]}) begin
      fail($sformatf("POWER_LO %08h, POWER_HI %08h do not hold frame %0d's power %010h", low, high, frame,
                     info[frame][103:64]));
    end
    problem = fresh(frame, start, finish, 1'b0);
    if (problem != "") fail($sformatf("POWER_LO and POWER_HI %s", problem));
    checks = 1;
  endtask

  // POWER_HI read two frames after POWER_LO still belongs to the frame that the POWER_LO read latched
  task automatic check_power_latch();
    logic [31:0] low;
    logic [31:0] high;
    longint start;
    longint finish;
    int frame;
    string problem;
    start = core_cycle;
    reg_read(A_POWER_LO, low);
    finish = access_end_core;
    wait_core(2 * FRAME_CYCLES + LANDING_SLACK);
    reg_read(A_POWER_HI, high);
    frame = frame_of_seq(high[31:16]);
    if (frame < 0 || low !== info[frame][95:64] || high[15:0] !== {8'h0, info[frame][103:96]}) begin
      fail($sformatf("POWER_HI %08h read later does not belong to POWER_LO %08h", high, low));
    end
    problem = fresh(frame, start, finish, 1'b0);
    if (problem != "") fail($sformatf("latched POWER_HI %s", problem));
  endtask

  task automatic poll_trace(input int entry, output int checks);
    logic [31:0] value;
    longint start;
    int frame;
    string problem;
    start = core_cycle;
    reg_read(A_TRACE + 16'(4 * entry), value);
    checks = 0;
    if (value == 32'h0) begin
      for (int j = 0; j < frames_total; j++) begin
        if (info[j][FLAG_BURST] && int'(info[j][28:24]) == entry && landed_by(j, start)) fail($sformatf("TRACE%0d still zero", entry));
      end
      return;
    end
    frame = frame_of_seq(value[31:16]);
    if (frame < 0 || int'(info[frame][28:24]) != entry || value[15:0] !== info[frame][119:104]) begin
      fail($sformatf("TRACE%0d reads %08h, which is no frame's entry", entry, value));
    end
    problem = fresh(frame, start, access_end_core, 1'b1);
    if (problem != "") fail($sformatf("TRACE%0d %s", entry, problem));
    checks = 1;
  endtask

  task automatic poll_trace_pos(output int checks);
    logic [31:0] value;
    longint start;
    int frame;
    string problem;
    start = core_cycle;
    reg_read(A_TRACE_POS, value);
    checks = 0;
    if (value == 32'h0) begin
      if (landed_by(0, start)) fail("TRACE_POS still zero");
      return;
    end
    frame = frame_of_seq(value[31:16]);
    if (frame < 0 || value[15:5] !== 11'h0 || int'(value[4:0]) != (int'(info[frame][28:24]) + 1) % 32) begin
      fail($sformatf("TRACE_POS reads %08h, which fits no frame", value));
    end
    problem = fresh(frame, start, access_end_core, 1'b0);
    if (problem != "") fail($sformatf("TRACE_POS %s", problem));
    checks = 1;
  endtask

  // Results pushed by frames that have surely or possibly ended
  function automatic int results_by(input longint c, input bit surely);
    int count = 0;
    for (int j = 0; j < frames_total; j++) begin
      if (info[j][FLAG_RESULT] && (surely ? landed_by(j, c) : may_have_landed(j, c))) count++;
    end
    return count;
  endfunction

  task automatic poll_results(input int first_result_frame);
    logic [31:0] status;
    logic [31:0] head;
    longint start = core_cycle;
    int low;
    int high;
    int held;
    int lost;
    bit fits = 1'b0;
    reg_read(A_RESULT_STATUS, status);
    low = results_by(start, 1'b1);
    high = results_by(access_end_core, 1'b0);
    held = int'(status[4:0]);
    lost = int'(status[31:16]);
    for (int n = low; n <= high; n++) begin
      if (held == (n > 16 ? 16 : n) && lost == (n > 16 ? n - 16 : 0)) fits = 1'b1;
    end
    if (!fits || status[15:5] !== 11'h0) fail($sformatf("RESULT_STATUS %08h, expected %0d to %0d results pushed", status, low, high));
    reg_read(A_RESULT, head);
    if (held == 0 && head !== 32'h0) fail($sformatf("RESULT %08h with no result held", head));
    if (held != 0 && head !== info[first_result_frame][63:32]) begin
      fail($sformatf("RESULT %08h, expected the oldest result %08h", head, info[first_result_frame][63:32]));
    end
  endtask

  // Wait for the given offset from the last bin of the next frame whose end is still ahead
  task automatic aim_end(input int offset);
    for (int j = 0; j < frames_total; j++) begin
      if (frame_time[j] >= 0 && frame_time[j] + FRAME_CYCLES - 1 + offset > core_cycle + 1) begin
        while (core_cycle < frame_time[j] + FRAME_CYCLES - 1 + offset) @(negedge clk_core);
        return;
      end
    end
  endtask

  task automatic test_trace();
    int gap_frame = int'(param[P_CASE]);
    int held_count = int'(param[P_CASE + 2]);
    int first_result = -1;
    int power_checks = 0;
    int trace_checks = 0;
    int pops = 0;
    int entry = 0;
    int count;
    int kind;
    int checks;
    int previous = -1;
    int tail_results = 0;
    int rounds = 0;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] lost_word;

    bring_up();
    run_block(B_SETUP, "setup");
    for (int j = 0; j < frames_total; j++) begin
      if (first_result < 0 && info[j][FLAG_RESULT]) first_result = j;
    end
    start_capture(RUN_MASK | RUN_BURST | RUN_STREAM, 0, 2);

    // Bursts fill the result FIFO and overflow it while the bench reads every item as it changes. Each round
    // opens with a TRACE_POS read at a moving offset from the end of the next frame, so that over the rounds the
    // reads meet every cycle in which the trace advances.
    while (!(frame_time[gap_frame] >= 0 && core_cycle >= frame_time[gap_frame] + 40)) begin
      aim_end(rounds * 7 % 48 - 24);
      poll_trace_pos(checks);
      trace_checks += checks;
      poll_power(checks);
      power_checks += checks;
      poll_trace(entry, checks);
      trace_checks += checks;
      entry = (entry + 7) % 32;
      poll_results(first_result);
      rounds++;
      if (rounds % 12 == 5 && landed_by(0, core_cycle)) check_power_latch();
    end
    note($sformatf("trace during traffic: %0d power pairs and %0d trace reads each from one frame", power_checks,
                   trace_checks));

    // In the quiet gap: read, read again, pop; the lost results are counted
    read_expect(A_IRQ_STATUS, IRQ_BURST_RESULT | IRQ_RESULT_LOST | IRQ_VIOLATION, "IRQ_STATUS after the overflow");
    expect_irq(1'b1, "irq after the overflow");
    reg_read(A_RESULT_STATUS, value);
    lost_word = value & 32'hFFFF_0000;
    if (value[4:0] != 5'd16 || lost_word == 32'h0) fail($sformatf("RESULT_STATUS %08h after the overflow", value));
    block_open(B_RESULTS, count);
    if (count != held_count) fail("result block does not match the held results");
    for (int i = 0; i < count; i++) begin
      block_entry(kind, address, value);
      read_expect(A_RESULT, value, "oldest result");
      read_expect(A_RESULT, value, "oldest result read again");
      read_expect(A_RESULT_STATUS, lost_word | 32'(count - i), "results held");
      read_expect(A_STATUS, STATUS_IDLE & ~(RUN_MASK | RUN_BURST | RUN_STREAM | RUN_CAPTURE) | (32'(count - i) << 8),
                  "RESULT_LEVEL in STATUS");
      reg_write(A_COMMAND, CMD_POP_RESULT);
      pops++;
    end
    read_expect(A_RESULT, 32'h0, "RESULT with the FIFO empty");
    reg_write(A_COMMAND, CMD_POP_RESULT);
    read_expect(A_RESULT_STATUS, lost_word, "POP_RESULT with the FIFO empty");
    reg_write(A_COMMAND, CMD_CLEAR_STATS);
    read_expect(A_RESULT_STATUS, 32'h0, "lost results after CLEAR_STATS");
    reg_write(A_IRQ_STATUS, 32'h1F);
    read_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_irq(1'b0, "irq after the status is cleared");
    note($sformatf("result FIFO: %0d results popped in order, reads have no side effect, lost results counted", pops));

    // After the gap: each new result meets a pop near its push, so the FIFO holds the newest only
    for (int j = gap_frame; j < frames_total; j++) begin
      if (!info[j][FLAG_RESULT]) continue;
      if (previous >= 0) begin
        wait_frame(j, FRAME_CYCLES - 12 + 5 * tail_results);
        reg_write(A_COMMAND, CMD_POP_RESULT);
      end
      wait_frame(j, FRAME_CYCLES + LANDING_SLACK);
      read_expect(A_RESULT_STATUS, 32'h1, "one result held after a pop met a push");
      read_expect(A_RESULT, info[j][63:32], "newest result after a pop met a push");
      poll_power(checks);
      poll_trace_pos(checks);
      previous = j;
      tail_results++;
    end
    wait_frames_done(session_last_frame(0));
    frames_summary("spectra");
    stop_all();
    run_block(B_FINAL, "trace at the end");
  endtask

  // test_mode: the core reset without its synchronizer, its release against functional mode, and a pulse
  // between two clock edges in mid-traffic

  localparam int RELEASE_PULSES = 9;
  localparam int RELEASE_SPACING = 50;
  localparam real RELEASE_RESET_NS = 100.0;

  // hclk cycles after which both clocks return to the same phase, so that two pulses meet identical edges
  function automatic longint common_hclk_cycles();
    longint core_ps = longint'(core_period_ns * 1000.0);
    longint hclk_ps = longint'(HCLK_PERIOD_NS * 1000.0);
    longint a = core_ps;
    longint b = hclk_ps;
    longint rest;
    // An odd period in picoseconds has a half period that the time precision rounds
    if (core_ps % 2 != 0) return 0;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return core_ps / a;
  endfunction

  // Long core resets released at a fixed phase, one access placed in hclk cycle n after each release
  task automatic release_series(input longint first_edge, output bit ran [RELEASE_PULSES]);
    logic [31:0] data;
    bit error;
    int waits;
    for (int n = 1; n <= RELEASE_PULSES; n++) begin
      if (hclk_edges > first_edge + RELEASE_SPACING * (n - 1)) fail("release series fell behind its schedule");
      while (hclk_edges < first_edge + RELEASE_SPACING * (n - 1)) @(negedge hclk);
      #(2.1);
      rst_core_n = 1'b0;
      #(RELEASE_RESET_NS);
      rst_core_n = 1'b1;
      wait_reset_cycle(n);
      ahb_transfer(1'b0, A_ID, 32'h0, 3'd2, HTRANS_NONSEQ, data, error, waits);
      if (!in_reset_cycle(n)) fail("an access after a core reset was not placed as intended");
      if (!error && data !== ID_VALUE) fail($sformatf("ID reads %08h after a core reset", data));
      ran[n - 1] = !error;
    end
  endtask

  function automatic int first_run(input bit ran [RELEASE_PULSES], input string mode);
    int first = 0;
    for (int n = 1; n <= RELEASE_PULSES; n++) begin
      if (ran[n - 1] && first == 0) first = n;
      if (!ran[n - 1] && first != 0) begin
        fail($sformatf("%s: an access in cycle %0d after the reset failed, one in cycle %0d ran", mode, n, first));
      end
    end
    if (first == 1) fail($sformatf("%s: an access in the first hclk cycle after the reset ran", mode));
    if (first == 0) fail($sformatf("%s: no access ran within %0d hclk cycles of the reset", mode, RELEASE_PULSES));
    return first;
  endfunction

  // Counts of the frames that a reset interrupts: every word must hold the count after one and the same number
  // of bins, taken in stream order, and no bin may count that had not left the FFT
  task automatic check_count_prefix(input int limit, input string what);
    int base_count;
    int step_count;
    int kind;
    int mismatches = 0;
    int counted = -1;
    int slot;
    logic [15:0] address;
    logic [31:0] value;
    logic [15:0] word_address [256];
    logic [31:0] expected [256];
    logic [31:0] actual [256];
    int slot_of [int];

    block_open(B_PREFIX_BASE, base_count);
    if (base_count > 256) fail("prefix block too large");
    for (int i = 0; i < base_count; i++) begin
      block_entry(kind, address, value);
      word_address[i] = address;
      expected[i] = value;
      slot_of[int'(address)] = i;
    end
    for (int i = 0; i < base_count; i++) begin
      reg_read(word_address[i], actual[i]);
      if (actual[i] !== expected[i]) mismatches++;
    end
    if (mismatches == 0) counted = 0;

    block_open(B_PREFIX, step_count);
    for (int i = 0; i < step_count; i++) begin
      block_entry(kind, address, value);
      if (kind != KIND_READ || !slot_of.exists(int'(address))) begin
        fail($sformatf("bad entry %04h in the prefix block", address));
      end
      slot = slot_of[int'(address)];
      if (actual[slot] !== expected[slot]) mismatches--;
      expected[slot] = value;
      if (actual[slot] !== expected[slot]) mismatches++;
      if (mismatches == 0 && counted < 0) counted = i + 1;
    end
    if (counted < 0) fail($sformatf("%s: the count words fit no number of counted bins", what));
    else if (counted > limit) fail($sformatf("%s: %0d bins counted, but only %0d had left the FFT", what, counted, limit));
    else note($sformatf("%s: %0d count words hold exactly the first %0d bins in stream order", what, base_count, counted));
  endtask

  task automatic test_test_mode();
    int reset_frame = int'(param[P_CASE]);
    longint common_cycles;
    longint first_edge;
    longint pulse_cycle;
    bit ran_functional [RELEASE_PULSES];
    bit ran_test [RELEASE_PULSES];
    int first_functional;
    int first_test;

    bring_up();
    common_cycles = common_hclk_cycles();
    if (common_cycles == 0 || common_cycles > 100000) fail("the clock periods never return to one phase");

    // Functional mode first, then test mode at the same phase of both clocks
    first_edge = hclk_edges + 2;
    release_series(first_edge, ran_functional);
    run_block(B_MEMORY, "window and mask");
    clear_counts();
    run_block(B_PRELOAD, "count pattern in bank 1");
    test_mode = 1'b1;
    first_edge += common_cycles * ((hclk_edges + 2 - first_edge + common_cycles - 1) / common_cycles);
    release_series(first_edge, ran_test);
    first_functional = first_run(ran_functional, "functional mode");
    first_test = first_run(ran_test, "test mode");
    if (first_functional > LONG_RESET_CYCLES) fail($sformatf("functional mode: first access ran in cycle %0d",
                                                             first_functional));
    // The bypass saves the synchronizer's two core cycles, 14.3 ns, which hold one or two hclk edges
    if (first_functional - first_test < 1 || first_functional - first_test > 2) begin
      fail($sformatf("accesses run from hclk cycle %0d after a reset in test mode and from cycle %0d in functional mode",
                     first_test, first_functional));
    end
    note($sformatf("release: accesses run from hclk cycle %0d after a core reset in functional mode, %0d in test mode",
                   first_functional, first_test));

    // Traffic in test mode. The frame before the reset frame is stalled at its end, so that the reset frame is
    // being dropped when its first bin reaches the stream in cycle 6.
    run_block(B_SETUP, "setup in test mode");
    add_stall(reset_frame - 1, 250, 20, 1'b0);
    start_capture(RUN_ALL, 0, 2);
    wait_frame(reset_frame, 6);
    if (core_cycle != frame_time[reset_frame] + 6) fail("the reset missed cycle 6 of its frame");
    kill_below = session_first_frame(1);
    expect_iq_ready = 1'b0;
    stall_counting = 1'b0;
    iq_withdraw = 1'b1;
    #(0.5);
    if (s_iq_tready !== 1'b1 || m_spec_tvalid !== 1'b1 || trigger !== 1'b1) begin
      fail("stimulus: s_iq_tready, m_spec_tvalid and trigger are not all high before the reset");
    end

    // Reset pulse between two rising edges: outputs low at once, core out of reset before the next edge
    pulse_cycle = core_cycle;
    rst_core_n = 1'b0;
    #(0.1);
    if (s_iq_tready !== 1'b0 || m_spec_tvalid !== 1'b0 || trigger !== 1'b0) begin
      fail("s_iq_tready, m_spec_tvalid or trigger did not fall at once with the test-mode reset");
    end
    #(1.4);
    rst_core_n = 1'b1;
    if (core_cycle != pulse_cycle) fail("the reset pulse spans a clock edge");

    wait_reset_window();
    if (frame_outcome[reset_frame] != OUT_DROPPED) fail("stimulus: the reset frame was not being dropped");
    frames_summary("frames before the reset");
    ctrl_shadow = '0;
    expect_iq_blocked = 1'b1;
    run_block(B_RESET_VALUES, "register reset values");
    // By cycle 6 the frame before and positions 0 to 6 of the reset frame have left the FFT
    check_count_prefix(FRAME_CYCLES + 7, "counts of the interrupted frames");

    run_block(B_SETUP2, "setup after the reset");
    clear_counts();
    start_capture(RUN_ALL, 1, 2);
    wait_frames_done(session_last_frame(1));
    frames_summary("frames after the reset");
    stop_all();
    run_block(B_FINAL, "counts, trace and registers");
  endtask

  // Test selection

  task automatic load_case();
    string folder;
    for (int i = 0; i < MAX_PARAMS; i++) param[i] = '0;
    for (int i = 0; i < MAX_AHB; i++) ahb_list[i] = '0;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "frames.hex"}, expected_bins);
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "ahb.hex"}, ahb_list);
    $readmemh({folder, "param.hex"}, param);
    frames_total = int'(param[P_FRAMES]);
    trig_enables = param[P_TRIG];
    if (frames_total > MAX_FRAMES || param[1] > MAX_SAMPLES || param[2] > MAX_AHB) fail("case files too large");
    if (param[2] == 0 && test_name != "") fail($sformatf("no case files for test %s", test_name));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    keep_going = $test$plusargs("keep_going");
    load_case();
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "stop_restart": test_stop_restart();
      "backpressure": test_backpressure();
      "rates": test_rates();
      "saturation": test_saturation();
      "trace": test_trace();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (ahb_cursor != int'(param[2])) fail($sformatf("%0d of %0d case entries used", ahb_cursor, param[2]));
    wait_core(CHECK_DELAY + 4);
    note($sformatf("%0d AHB accesses, %0d frames, %0d beats, %0d trigger pulses checked", ahb_accesses,
                   frames_checked, beats_checked, triggers_checked));
    if (failed) begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
    end else begin
      passed = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
