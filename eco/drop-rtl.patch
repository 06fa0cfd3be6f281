diff -ruN base/design.json drop/design.json
--- base/design.json
+++ drop/design.json
@@ -18,6 +18,7 @@
     "rtl/rtsa_detector.sv",
     "rtl/rtsa_mask.sv",
     "rtl/rtsa_burst.sv",
+    "rtl/rtsa_chanpower.sv",
     "rtl/rtsa_persist_bank.sv",
     "rtl/rtsa_persist.sv",
     "rtl/rtsa_stream_out.sv",
diff -ruN base/rtl/desman_rtsa.sv drop/rtl/desman_rtsa.sv
--- base/rtl/desman_rtsa.sv
+++ drop/rtl/desman_rtsa.sv
@@ -306,6 +306,36 @@
         .burst_idle        (burst_idle)
     );
 
+    // Channel power
+    logic        chan_write;
+    logic        chan_read;
+    logic [5:0]  chan_offset;
+    logic [31:0] chan_wdata;
+    logic [31:0] chan_rdata;
+    logic        chan_write_wait;
+    logic        chan_read_wait;
+    logic        chan_irq;
+
+    rtsa_chanpower u_chanpower (
+        .clk             (clk_core),
+        .rst_n           (rst_n),
+        .scan_en         (scan_en),
+        .y_valid         (y_valid),
+        .y_pos           (y_pos),
+        .p_valid         (p_valid),
+        .p_pos           (p_pos),
+        .p_seq           (p_seq),
+        .p_power         (p_power),
+        .chan_write      (chan_write),
+        .chan_read       (chan_read),
+        .chan_offset     (chan_offset),
+        .chan_wdata      (chan_wdata),
+        .chan_rdata      (chan_rdata),
+        .chan_write_wait (chan_write_wait),
+        .chan_read_wait  (chan_read_wait),
+        .chan_irq        (chan_irq)
+    );
+
     // Register file
     logic        bus_req;
     logic [15:0] bus_addr;
@@ -379,7 +409,15 @@
         .count_addr        (count_addr),
         .count_wdata       (count_wdata),
         .count_ack         (count_ack),
-        .count_rdata       (count_rdata)
+        .count_rdata       (count_rdata),
+        .chan_write        (chan_write),
+        .chan_read         (chan_read),
+        .chan_offset       (chan_offset),
+        .chan_wdata        (chan_wdata),
+        .chan_rdata        (chan_rdata),
+        .chan_write_wait   (chan_write_wait),
+        .chan_read_wait    (chan_read_wait),
+        .chan_irq          (chan_irq)
     );
 
     // Clock-domain bridge
diff -ruN base/rtl/rtsa_ahb_slave.sv drop/rtl/rtsa_ahb_slave.sv
--- base/rtl/rtsa_ahb_slave.sv
+++ drop/rtl/rtsa_ahb_slave.sv
@@ -39,7 +39,7 @@
 
     assign transfer = hsel & hready & htrans[1];
     assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) &
-                   ((haddr[15:8] == 8'h00) | (haddr[15:10] == 6'b000001) | (haddr[15:10] == 6'b000010) |
+                   ((haddr[15:9] == 7'b0000000) | (haddr[15:10] == 6'b000001) | (haddr[15:10] == 6'b000010) |
                     (haddr[15:13] == 3'b001));
 
     // Data phase: hreadyout low with OKAY waits for the core, with ERROR it is the first ERROR cycle
diff -ruN base/rtl/rtsa_chanpower.sv drop/rtl/rtsa_chanpower.sv
--- base/rtl/rtsa_chanpower.sv
+++ drop/rtl/rtsa_chanpower.sv
@@ -0,0 +1,428 @@
+// Channel power: four band sums per frame, their levels, ratios to the main band and limit checks.
+// Every frame that leaves the FFT is summed into four 40-bit band sums, with the bands copied at its first bin.
+// After its last bin (cycle 0) we load the sums into the result registers in cycle 3 and run them through one
+// log converter in cycles 4 to 8, main band first, with the check of each band a cycle behind its level. The
+// checks read CHAN_CFG and BAND_LIMIT in place, so writes to them wait from cycle 0 to cycle 9, and reads of
+// results wait from cycle 4 to cycle 19, so that software sees the frame whole from cycle 20 on.
+module rtsa_chanpower (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        scan_en,
+
+    input  logic        y_valid,
+    input  logic [7:0]  y_pos,
+
+    input  logic        p_valid,
+    input  logic [7:0]  p_pos,
+    input  logic [15:0] p_seq,
+    input  logic [31:0] p_power,
+
+    input  logic        chan_write,
+    input  logic        chan_read,
+    input  logic [5:0]  chan_offset,
+    input  logic [31:0] chan_wdata,
+    output logic [31:0] chan_rdata,
+    output logic        chan_write_wait,
+    output logic        chan_read_wait,
+    output logic        chan_irq
+);
+
+    localparam int BANDS = 4;
+
+    // Cycles from the last bin in the FFT output register
+    localparam logic [4:0] LOAD_CYCLE = 5'd3;
+    localparam logic [4:0] WRITE_CYCLE = 5'd10;
+    localparam logic [4:0] READ_HOLD_CYCLE = 5'd4;
+    localparam logic [4:0] PUBLISH_CYCLE = 5'd20;
+
+    // Register offsets (word index from 0x100)
+    localparam logic [5:0] OFFSET_CHAN_CFG = 6'h00;
+    localparam logic [5:0] OFFSET_CHAN_STATUS = 6'h01;
+    localparam logic [5:0] OFFSET_CHAN_IRQ_STATUS = 6'h02;
+    localparam logic [5:0] OFFSET_CHAN_IRQ_ENABLE = 6'h03;
+    localparam logic [5:0] OFFSET_CHAN_SUM_HI = 6'h04;
+    localparam logic [2:0] GROUP_BAND_SETTINGS = 3'b001;
+    localparam logic [2:0] GROUP_BAND_RESULTS = 3'b010;
+
+    function automatic logic [15:0] level_ratio(logic [15:0] level, logic [15:0] reference);
+        logic [16:0] difference;
+        difference = {1'b0, level} - {1'b0, reference};
+        if (difference[16] != difference[15]) begin
+            return difference[16] ? 16'h8000 : 16'h7FFF;
+        end
+        return difference[15:0];
+    endfunction
+
+    // Address decode, with eight bytes per band
+    logic [1:0] band_index;
+    logic       second_word;
+    logic       in_settings;
+    logic       in_results;
+
+    assign band_index = chan_offset[2:1];
+    assign second_word = chan_offset[0];
+    assign in_settings = chan_offset[5:3] == GROUP_BAND_SETTINGS;
+    assign in_results = chan_offset[5:3] == GROUP_BAND_RESULTS;
+
+    // Settings
+    logic [1:0]       main_band;
+    logic [15:0]      main_min;
+    logic [7:0]       band_low [BANDS];
+    logic [7:0]       band_high [BANDS];
+    logic [BANDS-1:0] band_enable;
+    logic [15:0]      band_limit [BANDS];
+    logic [BANDS-1:0] band_adjacent;
+    logic [4:0]       irq_enable;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            main_band <= 2'd0;
+            main_min <= 16'd0;
+            band_enable <= '0;
+            band_adjacent <= '0;
+            irq_enable <= 5'd0;
+            for (int b = 0; b < BANDS; b++) begin
+                band_low[b] <= 8'h00;
+                band_high[b] <= 8'hFF;
+                band_limit[b] <= 16'hFFFF;
+            end
+        end else if (chan_write) begin
+            if (chan_offset == OFFSET_CHAN_CFG) begin
+                main_band <= chan_wdata[1:0];
+                main_min <= chan_wdata[31:16];
+            end
+            if (chan_offset == OFFSET_CHAN_IRQ_ENABLE) begin
+                irq_enable <= chan_wdata[4:0];
+            end
+            if (in_settings && !second_word) begin
+                band_low[band_index] <= chan_wdata[7:0];
+                band_high[band_index] <= chan_wdata[15:8];
+                band_enable[band_index] <= chan_wdata[16];
+            end
+            if (in_settings && second_word) begin
+                band_limit[band_index] <= chan_wdata[15:0];
+                band_adjacent[band_index] <= chan_wdata[16];
+            end
+        end
+    end
+
+    // Clock gates
+    logic       frame_start;
+    logic       frame_end;
+    logic       start_clk;
+    logic       bin_clk;
+    logic       sum_clk;
+    logic       load_clk;
+    logic [4:0] phase;
+
+    assign frame_start = y_valid && (y_pos == 8'd0);
+    assign frame_end = y_valid && (y_pos == 8'd255);
+
+    rtsa_clock_gate u_start_gate (
+        .clk         (clk),
+        .enable      (frame_start),
+        .test_enable (scan_en),
+        .gated_clk   (start_clk)
+    );
+
+    rtsa_clock_gate u_bin_gate (
+        .clk         (clk),
+        .enable      (y_valid),
+        .test_enable (scan_en),
+        .gated_clk   (bin_clk)
+    );
+
+    rtsa_clock_gate u_sum_gate (
+        .clk         (clk),
+        .enable      (p_valid),
+        .test_enable (scan_en),
+        .gated_clk   (sum_clk)
+    );
+
+    rtsa_clock_gate u_load_gate (
+        .clk         (clk),
+        .enable      (phase == LOAD_CYCLE),
+        .test_enable (scan_en),
+        .gated_clk   (load_clk)
+    );
+
+    // Bands copied at the frame start. We keep each band as its first bin and its span, counted upward modulo
+    // 256, so a band that wraps through bin 255 needs no case of its own.
+    logic [7:0]       copy_low [BANDS];
+    logic [7:0]       copy_span [BANDS];
+    logic [BANDS-1:0] copy_enable;
+
+    always_ff @(posedge start_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            copy_enable <= '0;
+            for (int b = 0; b < BANDS; b++) begin
+                copy_low[b] <= 8'd0;
+                copy_span[b] <= 8'd0;
+            end
+        end else begin
+            copy_enable <= band_enable;
+            for (int b = 0; b < BANDS; b++) begin
+                copy_low[b] <= band_low[b];
+                copy_span[b] <= band_high[b] - band_low[b];
+            end
+        end
+    end
+
+    // Enables kept at the frame end, because the next frame can copy new ones in cycle 1
+    logic [BANDS-1:0] end_enable;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            end_enable <= '0;
+        end else if (frame_end) begin
+            end_enable <= copy_enable;
+        end
+    end
+
+    // Band membership in cycle 1
+    logic [7:0]       pos_s1;
+    logic [7:0]       bin_s1;
+    logic [BANDS-1:0] member_s1;
+    logic [BANDS-1:0] member;
+
+    always_ff @(posedge bin_clk) begin
+        pos_s1 <= y_pos;
+    end
+
+    assign bin_s1 = {<<{pos_s1}};
+
+    for (genvar b = 0; b < BANDS; b++) begin : gen_member
+        logic [7:0] distance;
+
+        assign distance = bin_s1 - copy_low[b];
+        assign member_s1[b] = copy_enable[b] && (distance <= copy_span[b]);
+    end
+
+    always_ff @(posedge clk) begin
+        member <= member_s1;
+    end
+
+    // Band sums in cycle 2, restarted at position 0
+    logic [39:0] band_sum [BANDS];
+    logic [15:0] end_seq;
+
+    always_ff @(posedge sum_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            end_seq <= 16'd0;
+            for (int b = 0; b < BANDS; b++) begin
+                band_sum[b] <= 40'd0;
+            end
+        end else begin
+            for (int b = 0; b < BANDS; b++) begin
+                band_sum[b] <= ((p_pos == 8'd0) ? 40'd0 : band_sum[b]) + (member[b] ? 40'(p_power) : 40'd0);
+            end
+            if (p_pos == 8'd255) begin
+                end_seq <= p_seq;
+            end
+        end
+    end
+
+    // Publication sequence, started only by a frame with a band enabled
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            phase <= 5'd0;
+        end else if (frame_end && (copy_enable != '0)) begin
+            phase <= 5'd1;
+        end else if (phase == PUBLISH_CYCLE - 5'd1) begin
+            phase <= 5'd0;
+        end else if (phase != 5'd0) begin
+            phase <= phase + 5'd1;
+        end
+    end
+
+    // Result sums, sequence number, enables and main band in cycle 3
+    logic [39:0]      result_sum [BANDS];
+    logic [15:0]      result_seq;
+    logic [1:0]       result_main;
+    logic [BANDS-1:0] result_enabled;
+
+    always_ff @(posedge load_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            result_seq <= 16'd0;
+            result_main <= 2'd0;
+            result_enabled <= '0;
+            for (int b = 0; b < BANDS; b++) begin
+                result_sum[b] <= 40'd0;
+            end
+        end else begin
+            result_seq <= end_seq;
+            result_main <= main_band;
+            result_enabled <= end_enable;
+            for (int b = 0; b < BANDS; b++) begin
+                result_sum[b] <= band_sum[b];
+            end
+        end
+    end
+
+    // Converter in cycles 4 to 7, band select and leading one
+    logic        converting;
+    logic [1:0]  convert_band;
+    logic [39:0] convert_sum;
+    logic [5:0]  convert_lead;
+
+    assign converting = phase[4:2] == 3'b001;
+    assign convert_band = result_main + phase[1:0];
+    assign convert_sum = result_sum[convert_band];
+
+    always_comb begin
+        convert_lead = '0;
+        for (int bit_index = 1; bit_index < 40; bit_index++) begin
+            if (convert_sum[bit_index]) begin
+                convert_lead = 6'(bit_index);
+            end
+        end
+    end
+
+    logic        shift_valid;
+    logic [1:0]  shift_band;
+    logic [5:0]  shift_lead;
+    logic [38:0] shift_bits;
+    logic [48:0] shift_extended;
+
+    always_ff @(posedge clk) begin
+        if (converting) begin
+            shift_band <= convert_band;
+            shift_lead <= convert_lead;
+            shift_bits <= convert_sum[38:0];
+        end
+    end
+
+    // Cycles 5 to 8: bits [e-1:e-10] of the sum, with zeros below bit 0
+    assign shift_extended = {shift_bits, 10'd0};
+
+    logic [15:0] result_level [BANDS];
+    logic        check_valid;
+    logic [1:0]  check_band;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            shift_valid <= 1'b0;
+            check_valid <= 1'b0;
+            check_band <= 2'd0;
+            for (int b = 0; b < BANDS; b++) begin
+                result_level[b] <= 16'd0;
+            end
+        end else begin
+            shift_valid <= converting;
+            check_valid <= shift_valid;
+            check_band <= shift_band;
+            if (shift_valid) begin
+                result_level[shift_band] <= {shift_lead, shift_extended[shift_lead +: 10]};
+            end
+        end
+    end
+
+    // Cycles 6 to 9: ratio validity and limit check, against the level or, for an adjacent band, the ratio to
+    // the main band. The main band is converted first, so its level is in place for every band.
+    logic             main_valid;
+    logic [15:0]      check_level;
+    logic [15:0]      check_ratio;
+    logic [15:0]      check_limit;
+    logic             check_ratio_valid;
+    logic             check_over;
+    logic [BANDS-1:0] result_ratio_valid;
+    logic [BANDS-1:0] result_over;
+
+    assign main_valid = result_enabled[result_main] && (result_level[result_main] >= main_min);
+    assign check_level = result_level[check_band];
+    assign check_ratio = level_ratio(check_level, result_level[result_main]);
+    assign check_limit = band_limit[check_band];
+    assign check_ratio_valid = result_enabled[check_band] && main_valid;
+    assign check_over = band_adjacent[check_band] ?
+                        (check_ratio_valid && ($signed(check_ratio) > $signed(check_limit))) :
+                        (result_enabled[check_band] && (check_level > check_limit));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            result_ratio_valid <= '0;
+            result_over <= '0;
+        end else if (check_valid) begin
+            result_ratio_valid[check_band] <= check_ratio_valid;
+            result_over[check_band] <= check_over;
+        end
+    end
+
+    // Interrupt bits, set in cycle 20. An event wins over a clearing write in the same cycle.
+    logic [4:0] irq_status;
+    logic [4:0] irq_events;
+    logic [4:0] irq_clear;
+
+    assign irq_events = (phase == PUBLISH_CYCLE - 5'd1) ? {1'b1, result_over} : 5'd0;
+    assign irq_clear = (chan_write && (chan_offset == OFFSET_CHAN_IRQ_STATUS)) ? chan_wdata[4:0] : 5'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            irq_status <= 5'd0;
+        end else begin
+            irq_status <= (irq_status & ~irq_clear) | irq_events;
+        end
+    end
+
+    assign chan_irq = |(irq_status & irq_enable);
+
+    // Setting writes wait while the checks read them in place, and result reads while the results change
+    logic checks_running;
+
+    assign checks_running = (frame_end && (copy_enable != '0)) || ((phase != 5'd0) && (phase < WRITE_CYCLE));
+    assign chan_write_wait = checks_running && ((chan_offset == OFFSET_CHAN_CFG) || (in_settings && second_word));
+    assign chan_read_wait = (phase >= READ_HOLD_CYCLE) && ((chan_offset == OFFSET_CHAN_STATUS) || in_results);
+
+    // CHAN_SUM_HI is latched by each read of a BAND_SUM_LO, so both come from one frame
+    logic [15:0] sum_hi_seq;
+    logic [1:0]  sum_hi_band;
+    logic [7:0]  sum_hi_upper;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sum_hi_seq <= 16'd0;
+            sum_hi_band <= 2'd0;
+            sum_hi_upper <= 8'd0;
+        end else if (chan_read && in_results && !second_word) begin
+            sum_hi_seq <= result_seq;
+            sum_hi_band <= band_index;
+            sum_hi_upper <= result_sum[band_index][39:32];
+        end
+    end
+
+    // Read multiplexer, with RATIO formed from the published levels
+    logic [15:0] read_ratio;
+
+    assign read_ratio = result_ratio_valid[band_index] ?
+                        level_ratio(result_level[band_index], result_level[result_main]) : 16'd0;
+
+    always_comb begin
+        chan_rdata = 32'd0;
+        if (in_settings) begin
+            if (second_word) begin
+                chan_rdata = {15'd0, band_adjacent[band_index], band_limit[band_index]};
+            end else begin
+                chan_rdata = {15'd0, band_enable[band_index], band_high[band_index], band_low[band_index]};
+            end
+        end else if (in_results) begin
+            if (second_word) begin
+                chan_rdata = {read_ratio, result_level[band_index]};
+            end else begin
+                chan_rdata = result_sum[band_index][31:0];
+            end
+        end else begin
+            case (chan_offset)
+                OFFSET_CHAN_CFG: chan_rdata = {main_min, 14'd0, main_band};
+                OFFSET_CHAN_STATUS: chan_rdata = {result_seq, 4'd0, result_enabled, result_ratio_valid, result_over};
+                OFFSET_CHAN_IRQ_STATUS: chan_rdata = {27'd0, irq_status};
+                OFFSET_CHAN_IRQ_ENABLE: chan_rdata = {27'd0, irq_enable};
+                OFFSET_CHAN_SUM_HI: chan_rdata = {sum_hi_seq, 6'd0, sum_hi_band, sum_hi_upper};
+                default: chan_rdata = 32'd0;
+            endcase
+        end
+    end
+
+    // Frames leave the FFT at least 256 cycles apart, so a publication always ends before the next frame ends
+    assert_one_publication: assert property (@(posedge clk) disable iff (!rst_n)
+        (!frame_end || (phase == 5'd0)));
+
+endmodule
diff -ruN base/rtl/rtsa_regs.sv drop/rtl/rtsa_regs.sv
--- base/rtl/rtsa_regs.sv
+++ drop/rtl/rtsa_regs.sv
@@ -2,7 +2,8 @@
 //
 // Each bus transfer from the bridge is answered with one bus_done pulse. Registers answer in the next cycle, and a
 // memory access is passed on to its unit and answered when the unit acknowledges. A memory access while its unit is
-// busy, or a CLEAR_COUNTS while persistence is busy, is answered with an error and has no effect.
+// busy, or a CLEAR_COUNTS while persistence is busy, is answered with an error and has no effect. The channel-power
+// registers at 0x0100 live in their unit, which can make an access wait while a frame's results are formed.
 module rtsa_regs (
     input  logic        clk,
     input  logic        rst_n,
@@ -82,7 +83,17 @@
     output logic [10:0] count_addr,
     output logic [31:0] count_wdata,
     input  logic        count_ack,
-    input  logic [31:0] count_rdata
+    input  logic [31:0] count_rdata,
+
+    // Channel-power registers
+    output logic        chan_write,
+    output logic        chan_read,
+    output logic [5:0]  chan_offset,
+    output logic [31:0] chan_wdata,
+    input  logic [31:0] chan_rdata,
+    input  logic        chan_write_wait,
+    input  logic        chan_read_wait,
+    input  logic        chan_irq
 );
 
     localparam logic [31:0] IDENTIFICATION = 32'h5254_5341;
@@ -111,12 +122,14 @@
     logic       in_window;
     logic       in_counts;
     logic       in_registers;
+    logic       in_channel;
     logic [5:0] offset;
 
     assign in_mask = bus_addr[15:10] == 6'b000001;
     assign in_window = bus_addr[15:10] == 6'b000010;
     assign in_counts = bus_addr[15:13] == 3'b001;
-    assign in_registers = ~(in_mask | in_window | in_counts);
+    assign in_channel = bus_addr[15:8] == 8'h01;
+    assign in_registers = ~(in_mask | in_window | in_counts | in_channel);
     assign offset = bus_addr[7:2];
     assign trace_index = bus_addr[6:2];
 
@@ -126,6 +139,30 @@
     assign register_write = bus_req & bus_write & in_registers;
     assign register_read = bus_req & ~bus_write & in_registers;
 
+    // Channel-power accesses run a cycle after they arrive, from a registered offset and direction. This keeps
+    // the unit's read multiplexer and ratio subtractor off the path from the bridge's held address, which is
+    // bounded at 7 ns as a crossing. The held write data stays stable until the access is answered.
+    logic       channel_request;
+    logic       channel_pending;
+    logic       channel_writing;
+    logic [5:0] channel_offset;
+    logic       channel_answer;
+
+    assign channel_request = bus_req & in_channel;
+    assign channel_answer = channel_pending & ~(channel_writing ? chan_write_wait : chan_read_wait);
+
+    always_ff @(posedge clk) begin
+        if (channel_request) begin
+            channel_writing <= bus_write;
+            channel_offset <= bus_addr[7:2];
+        end
+    end
+
+    assign chan_write = channel_answer & channel_writing;
+    assign chan_read = channel_answer & ~channel_writing;
+    assign chan_offset = channel_offset;
+    assign chan_wdata = bus_wdata;
+
     // Memory admission
     logic counts_open;
     logic memory_grant;
@@ -236,7 +273,7 @@
             irq_core <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
-            irq_core <= |(irq_status & irq_enable);
+            irq_core <= (|(irq_status & irq_enable)) | chan_irq;
         end
     end
 
@@ -361,12 +398,14 @@
     // Answer
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            channel_pending <= 1'b0;
             bus_done <= 1'b0;
             bus_error <= 1'b0;
             clear_counts <= 1'b0;
             pop_result <= 1'b0;
         end else begin
-            bus_done <= (bus_req & ~memory_grant) | memory_ack;
+            channel_pending <= channel_request | (channel_pending & ~channel_answer);
+            bus_done <= (bus_req & ~memory_grant & ~channel_request) | channel_answer | memory_ack;
             bus_error <= memory_refuse | clear_refused;
             clear_counts <= command_taken & bus_wdata[0];
             pop_result <= command_taken & bus_wdata[1];
@@ -376,6 +415,8 @@
     always_ff @(posedge clk) begin
         if (register_read) begin
             bus_rdata <= read_value;
+        end else if (chan_read) begin
+            bus_rdata <= chan_rdata;
         end else if (memory_ack) begin
             bus_rdata <= (win_ack ? win_rdata : 32'd0) | (mask_ack ? mask_rdata : 32'd0) |
                          (count_ack ? count_rdata : 32'd0);
