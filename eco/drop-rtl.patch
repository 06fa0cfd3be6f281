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
@@ -316,6 +316,36 @@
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
@@ -390,7 +420,15 @@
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
@@ -0,0 +1,601 @@
+// Channel power: four band sums per frame, their levels, ratios to the main band and limit checks.
+// Every frame that leaves the FFT is summed into four 40-bit band sums, with the bands copied at its first bin.
+// After its last bin (cycle 0) we load the sums into the result registers in cycle 3, convert one band per cycle
+// in cycles 4 to 7, main band first, and check each band in the cycle after its level. The checks read CHAN_CFG
+// and BAND_LIMIT in place, so writes to them wait from cycle 0 to cycle 9, and reads of results wait from cycle
+// 4 to cycle 19, so that software sees the frame whole from cycle 20 on.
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
+    localparam logic [4:0] FIRST_SHIFT_CYCLE = 5'd5;
+    localparam logic [4:0] LAST_SHIFT_CYCLE = 5'd8;
+    localparam logic [4:0] FIRST_CHECK_CYCLE = 5'd6;
+    localparam logic [4:0] LAST_CHECK_CYCLE = 5'd9;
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
+    // Synthesis maps every + and - with a Kogge-Stone carry network, which would make the four band adders
+    // the largest part of the unit. We write them, and the ratio subtractor, as Brent-Kung adders instead, with
+    // about half the cells in the carry network for four more levels of logic. Each band sum counts the carries
+    // out of its low 32 bits in its upper eight.
+    function automatic logic [32:0] add(logic [31:0] left, logic [31:0] right, logic carry);
+        logic [31:0] generate_bits;
+        logic [31:0] propagate_bits;
+        logic [31:0] half_sum;
+
+        half_sum = left ^ right;
+        generate_bits = left & right;
+        generate_bits[0] = generate_bits[0] | (half_sum[0] & carry);
+        propagate_bits = half_sum;
+
+        // Up the tree
+        for (int level = 0; level < 5; level++) begin
+            for (int i = 2 ** (level + 1) - 1; i < 32; i += 2 ** (level + 1)) begin
+                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - 2 ** level]);
+                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - 2 ** level];
+            end
+        end
+
+        // Down the tree
+        for (int level = 3; level >= 0; level--) begin
+            for (int i = 3 * 2 ** level - 1; i < 32; i += 2 ** (level + 1)) begin
+                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - 2 ** level]);
+                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - 2 ** level];
+            end
+        end
+
+        return {generate_bits[31], half_sum ^ {generate_bits[30:0], carry}};
+    endfunction
+
+    // The carry out of the low 32 bits comes late, so the carries through the upper eight bits are formed
+    // without it and only enabled by it
+    function automatic logic [7:0] add_carry(logic [7:0] count, logic carry);
+        logic [7:0] passes;
+
+        passes[0] = 1'b1;
+        for (int i = 1; i < 8; i++) begin
+            passes[i] = passes[i - 1] & count[i - 1];
+        end
+        return count ^ (passes & {8{carry}});
+    endfunction
+
+    // Position of the leading one, 0 for a value of 0 or 1. We combine halves in a tree of six levels, because
+    // a priority chain over 40 bits is too deep for one cycle.
+    function automatic logic [5:0] leading_one(logic [39:0] value);
+        logic [63:0] found;
+        logic [5:0]  position [64];
+
+        found = 64'(value);
+        for (int i = 0; i < 64; i++) begin
+            position[i] = 6'd0;
+        end
+        for (int level = 0; level < 6; level++) begin
+            for (int block = 0; block < 32 >> level; block++) begin
+                position[block] = found[2 * block + 1] ? (position[2 * block + 1] | 6'(1 << level)) :
+                                  position[2 * block];
+                found[block] = found[2 * block + 1] | found[2 * block];
+            end
+        end
+        return position[0];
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
+    logic             cfg_clk;
+
+    rtsa_clock_gate u_cfg_gate (
+        .clk         (clk),
+        .enable      (chan_write && (chan_offset == OFFSET_CHAN_CFG)),
+        .test_enable (scan_en),
+        .gated_clk   (cfg_clk)
+    );
+
+    always_ff @(posedge cfg_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            main_band <= 2'd0;
+            main_min <= 16'd0;
+        end else begin
+            main_band <= chan_wdata[1:0];
+            main_min <= chan_wdata[31:16];
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            irq_enable <= 5'd0;
+        end else if (chan_write && (chan_offset == OFFSET_CHAN_IRQ_ENABLE)) begin
+            irq_enable <= chan_wdata[4:0];
+        end
+    end
+
+    // HIGH and LIMIT are kept inverted, so that these gated registers reset to zero as the others do. A gated
+    // register sees no clock during reset, and a simulator takes an asynchronous reset only at its falling edge,
+    // which never comes when the reset is low from time zero.
+    for (genvar b = 0; b < BANDS; b++) begin : gen_settings
+        logic        band_write;
+        logic        cfg_band_clk;
+        logic        limit_band_clk;
+        logic [7:0]  low;
+        logic [7:0]  high_inverted;
+        logic        enable;
+        logic [15:0] limit_inverted;
+        logic        adjacent;
+
+        assign band_write = chan_write && in_settings && (band_index == 2'(b));
+
+        rtsa_clock_gate u_cfg_gate (
+            .clk         (clk),
+            .enable      (band_write && !second_word),
+            .test_enable (scan_en),
+            .gated_clk   (cfg_band_clk)
+        );
+
+        rtsa_clock_gate u_limit_gate (
+            .clk         (clk),
+            .enable      (band_write && second_word),
+            .test_enable (scan_en),
+            .gated_clk   (limit_band_clk)
+        );
+
+        always_ff @(posedge cfg_band_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                low <= 8'h00;
+                high_inverted <= 8'd0;
+                enable <= 1'b0;
+            end else begin
+                low <= chan_wdata[7:0];
+                high_inverted <= ~chan_wdata[15:8];
+                enable <= chan_wdata[16];
+            end
+        end
+
+        always_ff @(posedge limit_band_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                limit_inverted <= 16'd0;
+                adjacent <= 1'b0;
+            end else begin
+                limit_inverted <= ~chan_wdata[15:0];
+                adjacent <= chan_wdata[16];
+            end
+        end
+
+        assign band_low[b] = low;
+        assign band_high[b] = ~high_inverted;
+        assign band_enable[b] = enable;
+        assign band_limit[b] = ~limit_inverted;
+        assign band_adjacent[b] = adjacent;
+    end
+
+    // Clock gates
+    logic       frame_start;
+    logic       frame_end;
+    logic       start_clk;
+    logic       bin_clk;
+    logic       sum_clk;
+    logic       seq_clk;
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
+    rtsa_clock_gate u_seq_gate (
+        .clk         (clk),
+        .enable      (p_valid && (p_pos == 8'd255)),
+        .test_enable (scan_en),
+        .gated_clk   (seq_clk)
+    );
+
+    rtsa_clock_gate u_load_gate (
+        .clk         (clk),
+        .enable      (phase == LOAD_CYCLE),
+        .test_enable (scan_en),
+        .gated_clk   (load_clk)
+    );
+
+    // Bands copied at the frame start
+    logic [7:0]       copy_low [BANDS];
+    logic [7:0]       copy_high [BANDS];
+    logic [BANDS-1:0] copy_enable;
+
+    always_ff @(posedge start_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            copy_enable <= '0;
+            for (int b = 0; b < BANDS; b++) begin
+                copy_low[b] <= 8'd0;
+                copy_high[b] <= 8'd0;
+            end
+        end else begin
+            copy_enable <= band_enable;
+            for (int b = 0; b < BANDS; b++) begin
+                copy_low[b] <= band_low[b];
+                copy_high[b] <= band_high[b];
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
+    logic             first_bin;
+
+    always_ff @(posedge bin_clk) begin
+        pos_s1 <= y_pos;
+    end
+
+    assign bin_s1 = {<<{pos_s1}};
+
+    // A band with LOW above HIGH wraps through bin 255, and then takes the bins on either side of its gap
+    for (genvar b = 0; b < BANDS; b++) begin : gen_member
+        logic above_low;
+        logic below_high;
+
+        assign above_low = bin_s1 >= copy_low[b];
+        assign below_high = bin_s1 <= copy_high[b];
+        assign member_s1[b] = copy_enable[b] &&
+                              ((copy_low[b] > copy_high[b]) ? (above_low || below_high) : (above_low && below_high));
+    end
+
+    // The restart at position 0 is registered with the membership, because it fans out to all 160 sum bits
+    always_ff @(posedge clk) begin
+        member <= member_s1;
+        first_bin <= pos_s1 == 8'd0;
+    end
+
+    // Band sums in cycle 2, restarted at position 0
+    logic [39:0] band_sum [BANDS];
+
+    for (genvar b = 0; b < BANDS; b++) begin : gen_sum
+        logic [39:0] base;
+        logic [31:0] addend;
+        logic [32:0] low_sum;
+
+        assign base = first_bin ? 40'd0 : band_sum[b];
+        assign addend = member[b] ? p_power : 32'd0;
+        assign low_sum = add(base[31:0], addend, 1'b0);
+
+        always_ff @(posedge sum_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                band_sum[b] <= 40'd0;
+            end else begin
+                band_sum[b] <= {add_carry(base[39:32], low_sum[32]), low_sum[31:0]};
+            end
+        end
+    end
+
+    // Sequence number at the last bin
+    logic [15:0] end_seq;
+
+    always_ff @(posedge seq_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            end_seq <= 16'd0;
+        end else begin
+            end_seq <= p_seq;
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
+    // Converter, one band per cycle with the main band first. The leading one is found in cycles 4 to 7 and the
+    // mantissa shifted out in cycles 5 to 8. The second step selects its sum again rather than keep a copy, and
+    // shares that multiplexer with reads of BAND_SUM_LO, which wait in these cycles.
+    logic [1:0]  find_band;
+    logic [39:0] find_sum;
+    logic [5:0]  find_lead;
+    logic [5:0]  lead;
+    logic        shifting;
+    logic [1:0]  shift_band;
+    logic [1:0]  sum_band;
+    logic [39:0] selected_sum;
+    logic [48:0] extended;
+    logic [15:0] level;
+
+    assign find_band = result_main + phase[1:0];
+    assign find_sum = result_sum[find_band];
+    assign find_lead = leading_one(find_sum);
+
+    always_ff @(posedge clk) begin
+        lead <= find_lead;
+    end
+
+    assign shifting = (phase >= FIRST_SHIFT_CYCLE) && (phase <= LAST_SHIFT_CYCLE);
+    assign shift_band = find_band - 2'd1;
+    assign sum_band = shifting ? shift_band : band_index;
+    assign selected_sum = result_sum[sum_band];
+
+    // Bits [e-1:e-10] of the sum, with zeros below bit 0. The largest shift comes first, so that each later
+    // step keeps only the bits that can still reach the mantissa.
+    always_comb begin
+        extended = {selected_sum[38:0], 10'd0};
+        for (int step = 5; step >= 0; step--) begin
+            if (lead[step]) begin
+                extended = extended >> 2 ** step;
+            end
+        end
+    end
+
+    assign level = {lead, extended[9:0]};
+
+    logic [15:0] result_level [BANDS];
+
+    for (genvar b = 0; b < BANDS; b++) begin : gen_level
+        logic        level_clk;
+        logic [15:0] stored;
+
+        rtsa_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (shifting && (shift_band == 2'(b))),
+            .test_enable (scan_en),
+            .gated_clk   (level_clk)
+        );
+
+        always_ff @(posedge level_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                stored <= 16'd0;
+            end else begin
+                stored <= level;
+            end
+        end
+
+        assign result_level[b] = stored;
+    end
+
+    // Ratio to the main band, for the checks in cycles 6 to 9 and otherwise for reads of BAND_LEVEL
+    logic        checking;
+    logic [1:0]  check_band;
+    logic [1:0]  level_band;
+    logic [15:0] selected_level;
+    logic [15:0] main_level;
+    logic [16:0] difference;
+    logic [15:0] ratio;
+
+    assign checking = (phase >= FIRST_CHECK_CYCLE) && (phase <= LAST_CHECK_CYCLE);
+    assign check_band = find_band - 2'd2;
+    assign level_band = checking ? check_band : band_index;
+    assign selected_level = result_level[level_band];
+    assign main_level = result_level[result_main];
+
+    assign difference = 17'(add(32'(selected_level), ~32'(main_level), 1'b1));
+    assign ratio = (difference[16] != difference[15]) ? (difference[16] ? 16'h8000 : 16'h7FFF) : difference[15:0];
+
+    // Checks against the level or, for an adjacent band, the ratio to the main band. The main band is
+    // converted first, so its level is in place for every band. One signed compare serves both kinds, with the
+    // level and an unsigned limit widened by a zero bit.
+    logic        main_valid;
+    logic        check_adjacent;
+    logic [15:0] check_limit;
+    logic [16:0] compare_value;
+    logic [16:0] compare_limit;
+    logic        check_over;
+
+    assign main_valid = result_enabled[result_main] && (main_level >= main_min);
+    assign check_adjacent = band_adjacent[check_band];
+    assign check_limit = band_limit[check_band];
+    assign compare_value = check_adjacent ? {ratio[15], ratio} : {1'b0, selected_level};
+    assign compare_limit = {check_adjacent && check_limit[15], check_limit};
+    assign check_over = ($signed(compare_value) > $signed(compare_limit)) &&
+                        result_enabled[check_band] && (main_valid || !check_adjacent);
+
+    logic             result_main_valid;
+    logic [BANDS-1:0] result_over;
+    logic [BANDS-1:0] result_ratio_valid;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            result_main_valid <= 1'b0;
+            result_over <= '0;
+        end else if (checking) begin
+            result_main_valid <= main_valid;
+            result_over[check_band] <= check_over;
+        end
+    end
+
+    assign result_ratio_valid = result_main_valid ? result_enabled : '0;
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
+    logic        sum_hi_clk;
+
+    rtsa_clock_gate u_sum_hi_gate (
+        .clk         (clk),
+        .enable      (chan_read && in_results && !second_word),
+        .test_enable (scan_en),
+        .gated_clk   (sum_hi_clk)
+    );
+
+    always_ff @(posedge sum_hi_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sum_hi_seq <= 16'd0;
+            sum_hi_band <= 2'd0;
+            sum_hi_upper <= 8'd0;
+        end else begin
+            sum_hi_seq <= result_seq;
+            sum_hi_band <= band_index;
+            sum_hi_upper <= selected_sum[39:32];
+        end
+    end
+
+    // Read multiplexer, with RATIO formed from the published levels
+    logic [15:0] read_ratio;
+
+    assign read_ratio = result_ratio_valid[band_index] ? ratio : 16'd0;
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
+                chan_rdata = {read_ratio, selected_level};
+            end else begin
+                chan_rdata = selected_sum[31:0];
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
@@ -83,7 +84,17 @@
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
@@ -112,12 +123,14 @@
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
 
@@ -127,6 +140,30 @@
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
@@ -237,7 +274,7 @@
             irq_core <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
-            irq_core <= |(irq_status & irq_enable);
+            irq_core <= (|(irq_status & irq_enable)) | chan_irq;
         end
     end
 
@@ -368,12 +405,14 @@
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
@@ -383,6 +422,8 @@
     always_ff @(posedge clk) begin
         if (register_read) begin
             bus_rdata <= read_value;
+        end else if (chan_read) begin
+            bus_rdata <= chan_rdata;
         end else if (memory_ack) begin
             bus_rdata <= (win_ack ? win_rdata : 32'd0) | (mask_ack ? mask_rdata : 32'd0) |
                          (count_ack ? count_rdata : 32'd0);
