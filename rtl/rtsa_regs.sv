// Register file, event counters and memory access routing
//
// Each bus transfer from the bridge is answered with one bus_done pulse. Registers answer in the next cycle, and a
// memory access is passed on to its unit and answered when the unit acknowledges. A memory access while its unit is
// busy, or a CLEAR_COUNTS while persistence is busy, is answered with an error and has no effect.
module rtsa_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_rst_n,

    // Transfers from the bridge
    input  logic        bus_req,
    input  logic [15:0] bus_addr,
    input  logic        bus_write,
    input  logic [31:0] bus_wdata,
    output logic        bus_done,
    output logic [31:0] bus_rdata,
    output logic        bus_error,
    output logic        irq_core,

    // Control
    output logic        capture_run,
    output logic        mask_run,
    output logic        persist_run,
    output logic        burst_run,
    output logic        stream_run,
    output logic        trig_upper_en,
    output logic        trig_lower_en,
    output logic [15:0] persist_base,
    output logic [3:0]  persist_shift,
    output logic [15:0] burst_low,
    output logic [15:0] burst_high,
    output logic        clear_counts,
    output logic        pop_result,
    output logic [4:0]  trace_index,

    // Status
    input  logic        capture_idle,
    input  logic        mask_idle,
    input  logic        persist_idle,
    input  logic        burst_idle,
    input  logic        stream_idle,
    input  logic        clear_busy,
    input  logic [4:0]  result_level,

    // Events
    input  logic        frame_event,
    input  logic        stall_event,
    input  logic        violation_event,
    input  logic        drop_event,
    input  logic        trunc_event,
    input  logic        result_event,
    input  logic        result_lost_event,
    input  logic        clear_done,

    // Burst unit results
    input  logic [39:0] power_total,
    input  logic [15:0] power_seq,
    input  logic [31:0] trace_data,
    input  logic [4:0]  trace_pos,
    input  logic [15:0] trace_seq,
    input  logic [31:0] result_head,

    // Window memory port
    output logic        win_req,
    output logic        win_write,
    output logic [7:0]  win_addr,
    output logic [31:0] win_wdata,
    input  logic        win_ack,
    input  logic [31:0] win_rdata,

    // Mask memory port
    output logic        mask_req,
    output logic        mask_write,
    output logic [7:0]  mask_addr,
    output logic [31:0] mask_wdata,
    input  logic        mask_ack,
    input  logic [31:0] mask_rdata,

    // Count memory port
    output logic        count_req,
    output logic        count_write,
    output logic [10:0] count_addr,
    output logic [31:0] count_wdata,
    input  logic        count_ack,
    input  logic [31:0] count_rdata
);

    localparam logic [31:0] IDENTIFICATION = 32'h5254_5341;

    // Register offsets (word index)
    localparam logic [5:0] OFFSET_ID = 6'h00;
    localparam logic [5:0] OFFSET_CTRL = 6'h01;
    localparam logic [5:0] OFFSET_STATUS = 6'h02;
    localparam logic [5:0] OFFSET_COMMAND = 6'h03;
    localparam logic [5:0] OFFSET_IRQ_STATUS = 6'h04;
    localparam logic [5:0] OFFSET_IRQ_ENABLE = 6'h05;
    localparam logic [5:0] OFFSET_PERSIST_CFG = 6'h06;
    localparam logic [5:0] OFFSET_BURST_CFG = 6'h07;
    localparam logic [5:0] OFFSET_FRAME_COUNT = 6'h08;
    localparam logic [5:0] OFFSET_STALL_COUNT = 6'h09;
    localparam logic [5:0] OFFSET_STREAM_COUNT = 6'h0A;
    localparam logic [5:0] OFFSET_VIOLATION_COUNT = 6'h0B;
    localparam logic [5:0] OFFSET_RESULT = 6'h0C;
    localparam logic [5:0] OFFSET_RESULT_STATUS = 6'h0D;
    localparam logic [5:0] OFFSET_POWER_LO = 6'h0E;
    localparam logic [5:0] OFFSET_POWER_HI = 6'h0F;
    localparam logic [5:0] OFFSET_TRACE_POS = 6'h10;

    // Address decode; the AHB slave lets only mapped word addresses through
    logic       in_mask;
    logic       in_window;
    logic       in_counts;
    logic       in_registers;
    logic [5:0] offset;

    assign in_mask = bus_addr[15:10] == 6'b000001;
    assign in_window = bus_addr[15:10] == 6'b000010;
    assign in_counts = bus_addr[15:13] == 3'b001;
    assign in_registers = ~(in_mask | in_window | in_counts);
    assign offset = bus_addr[7:2];
    assign trace_index = bus_addr[6:2];

    logic register_write;
    logic register_read;

    assign register_write = bus_req & bus_write & in_registers;
    assign register_read = bus_req & ~bus_write & in_registers;

    // Memory admission
    logic counts_open;
    logic memory_grant;
    logic memory_refuse;
    logic memory_ack;

    assign counts_open = persist_idle & ~clear_busy;
    assign memory_grant = bus_req & ((in_mask & mask_idle) | (in_window & capture_idle) | (in_counts & counts_open));
    assign memory_refuse = bus_req & ((in_mask & ~mask_idle) | (in_window & ~capture_idle) |
                                      (in_counts & ~counts_open));
    assign memory_ack = win_ack | mask_ack | count_ack;

    // Commands; a refused CLEAR_COUNTS drops the whole write
    logic command_write;
    logic clear_refused;
    logic command_taken;
    logic clear_stats;

    assign command_write = register_write & (offset == OFFSET_COMMAND);
    assign clear_refused = command_write & bus_wdata[0] & ~counts_open;
    assign command_taken = command_write & ~clear_refused;
    assign clear_stats = command_taken & bus_wdata[2];

    // Configuration registers
    logic [4:0] irq_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_run <= 1'b0;
            mask_run <= 1'b0;
            persist_run <= 1'b0;
            burst_run <= 1'b0;
            stream_run <= 1'b0;
            trig_upper_en <= 1'b0;
            trig_lower_en <= 1'b0;
            irq_enable <= 5'd0;
            persist_base <= 16'h0000;
            persist_shift <= 4'hB;
            burst_low <= 16'hFFFF;
            burst_high <= 16'hFFFF;
        end else begin
            if (register_write & (offset == OFFSET_CTRL)) begin
                capture_run <= bus_wdata[0];
                mask_run <= bus_wdata[1];
                persist_run <= bus_wdata[2];
                burst_run <= bus_wdata[3];
                stream_run <= bus_wdata[4];
                trig_upper_en <= bus_wdata[5];
                trig_lower_en <= bus_wdata[6];
            end
            if (register_write & (offset == OFFSET_IRQ_ENABLE)) begin
                irq_enable <= bus_wdata[4:0];
            end
            if (register_write & (offset == OFFSET_PERSIST_CFG)) begin
                persist_base <= bus_wdata[15:0];
                persist_shift <= bus_wdata[19:16];
            end
            if (register_write & (offset == OFFSET_BURST_CFG)) begin
                burst_low <= bus_wdata[15:0];
                burst_high <= bus_wdata[31:16];
            end
        end
    end

    // Events are registered on arrival, because their sources lie far across the die
    logic frame_seen;
    logic stall_seen;
    logic violation_seen;
    logic drop_seen;
    logic trunc_seen;
    logic result_seen;
    logic result_lost_seen;
    logic clear_done_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
            stall_seen <= 1'b0;
            violation_seen <= 1'b0;
            drop_seen <= 1'b0;
            trunc_seen <= 1'b0;
            result_seen <= 1'b0;
            result_lost_seen <= 1'b0;
            clear_done_seen <= 1'b0;
        end else begin
            frame_seen <= frame_event;
            stall_seen <= stall_event;
            violation_seen <= violation_event;
            drop_seen <= drop_event;
            trunc_seen <= trunc_event;
            result_seen <= result_event;
            result_lost_seen <= result_lost_event;
            clear_done_seen <= clear_done;
        end
    end

    // Interrupt status; an event wins over a clearing write in the same cycle
    logic [4:0] irq_status;
    logic [4:0] irq_events;
    logic [4:0] irq_clear;

    assign irq_events = {clear_done_seen, drop_seen | trunc_seen, result_lost_seen, result_seen, violation_seen};
    assign irq_clear = (register_write & (offset == OFFSET_IRQ_STATUS)) ? bus_wdata[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_core <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_core <= |(irq_status & irq_enable);
        end
    end

    // Event counters; CLEAR_STATS leaves FRAME_COUNT alone
    logic [31:0] frame_count;
    logic [31:0] stall_count;
    logic [31:0] violation_count;
    logic [15:0] drop_count;
    logic [15:0] cut_count;
    logic [15:0] lost_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 32'd0;
            stall_count <= 32'd0;
            violation_count <= 32'd0;
            drop_count <= 16'd0;
            cut_count <= 16'd0;
            lost_count <= 16'd0;
        end else begin
            frame_count <= frame_count + 32'(frame_seen);
            if (clear_stats) begin
                stall_count <= 32'd0;
                violation_count <= 32'd0;
                drop_count <= 16'd0;
                cut_count <= 16'd0;
                lost_count <= 16'd0;
            end else begin
                stall_count <= stall_count + 32'(stall_seen);
                violation_count <= violation_count + 32'(violation_seen);
                if (drop_seen & (drop_count != 16'hFFFF)) begin
                    drop_count <= drop_count + 16'd1;
                end
                if (trunc_seen & (cut_count != 16'hFFFF)) begin
                    cut_count <= cut_count + 16'd1;
                end
                if (result_lost_seen & (lost_count != 16'hFFFF)) begin
                    lost_count <= lost_count + 16'd1;
                end
            end
        end
    end

    // POWER_HI is latched by each read of POWER_LO, so both come from one frame
    logic [23:0] power_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_high <= 24'd0;
        end else if (register_read & (offset == OFFSET_POWER_LO)) begin
            power_high <= {power_seq, power_total[39:32]};
        end
    end

    // Read multiplexer
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (bus_addr[7]) begin
            read_value = trace_data;
        end else begin
            case (offset)
                OFFSET_ID: read_value = IDENTIFICATION;
                OFFSET_CTRL: read_value = {25'd0, trig_lower_en, trig_upper_en, stream_run, burst_run, persist_run,
                                           mask_run, capture_run};
                OFFSET_STATUS: read_value = {19'd0, result_level, 2'd0, clear_busy, stream_idle, burst_idle,
                                             persist_idle, mask_idle, capture_idle};
                OFFSET_IRQ_STATUS: read_value = {27'd0, irq_status};
                OFFSET_IRQ_ENABLE: read_value = {27'd0, irq_enable};
                OFFSET_PERSIST_CFG: read_value = {12'd0, persist_shift, persist_base};
                OFFSET_BURST_CFG: read_value = {burst_high, burst_low};
                OFFSET_FRAME_COUNT: read_value = frame_count;
                OFFSET_STALL_COUNT: read_value = stall_count;
                OFFSET_STREAM_COUNT: read_value = {cut_count, drop_count};
                OFFSET_VIOLATION_COUNT: read_value = violation_count;
                OFFSET_RESULT: read_value = result_head;
                OFFSET_RESULT_STATUS: read_value = {lost_count, 11'd0, result_level};
                OFFSET_POWER_LO: read_value = power_total[31:0];
                OFFSET_POWER_HI: read_value = {power_high[23:8], 8'd0, power_high[7:0]};
                OFFSET_TRACE_POS: read_value = {trace_seq, 11'd0, trace_pos};
                default: read_value = 32'd0;
            endcase
        end
    end

    // Memory requests
    logic        memory_write;
    logic [10:0] memory_addr;
    logic [31:0] memory_wdata;

    // The requests drive the memories' enables, writes and address selects, so in operation they take the reset
    // at a clock edge like data and never switch inside a macro's setup window
    always_ff @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            win_req <= 1'b0;
            mask_req <= 1'b0;
            count_req <= 1'b0;
        end else if (!rst_n) begin
            win_req <= 1'b0;
            mask_req <= 1'b0;
            count_req <= 1'b0;
        end else begin
            win_req <= memory_grant & in_window;
            mask_req <= memory_grant & in_mask;
            count_req <= memory_grant & in_counts;
        end
    end

    always_ff @(posedge clk) begin
        if (bus_req) begin
            memory_write <= bus_write;
            memory_addr <= bus_addr[12:2];
            memory_wdata <= bus_wdata;
        end
    end

    assign win_write = memory_write;
    assign win_addr = memory_addr[7:0];
    assign win_wdata = memory_wdata;
    assign mask_write = memory_write;
    assign mask_addr = memory_addr[7:0];
    assign mask_wdata = memory_wdata;
    assign count_write = memory_write;
    assign count_addr = memory_addr;
    assign count_wdata = memory_wdata;

    // Answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_done <= 1'b0;
            bus_error <= 1'b0;
            clear_counts <= 1'b0;
            pop_result <= 1'b0;
        end else begin
            bus_done <= (bus_req & ~memory_grant) | memory_ack;
            bus_error <= memory_refuse | clear_refused;
            clear_counts <= command_taken & bus_wdata[0];
            pop_result <= command_taken & bus_wdata[1];
        end
    end

    always_ff @(posedge clk) begin
        if (register_read) begin
            bus_rdata <= read_value;
        end else if (memory_ack) begin
            bus_rdata <= (win_ack ? win_rdata : 32'd0) | (mask_ack ? mask_rdata : 32'd0) |
                         (count_ack ? count_rdata : 32'd0);
        end
    end

endmodule
