// IQ capture, frame slots and window multiply
//
// The writer fills halves of 128 samples into four single-port buffers (half h goes to buffer h mod 4 at
// {h[2], offset}), and the reader sends every frame of two consecutive halves once, in a slot of 256 cycles, through
// the window multiplier to the FFT. Slots run back to back while the unit runs, reads a frame or the FFT holds one,
// and a slot without a ready frame carries zeros marked as no frame. The writer holds s_iq_tready low rather than
// enter half h before frame h-4 has been read, so a buffer never sees a read and a write in one cycle.
module rtsa_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        test_rst_n,
    input  logic        scan_en,

    // IQ stream
    input  logic        s_iq_tvalid,
    output logic        s_iq_tready,
    input  logic [31:0] s_iq_tdata,

    // Control and status
    input  logic        capture_run,
    output logic        capture_idle,
    output logic        stall_event,

    // FFT input
    output logic        x_step,
    output logic        x_first,
    output logic        x_frame,
    output logic [15:0] x_re,
    output logic [15:0] x_im,
    input  logic        fft_busy,

    // Window memory port
    input  logic        win_req,
    input  logic        win_write,
    input  logic [7:0]  win_addr,
    input  logic [31:0] win_wdata,
    output logic        win_ack,
    output logic [31:0] win_rdata
);

    // Carry-save adder cell over a whole row
    function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        logic [31:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        return {majority[30:0], 1'b0};
    endfunction

    // Window product x * w + 2^15 as a sum and a carry row, modulo 2^32. Each partial product row of the signed
    // sample carries its sign bit inverted, and the constant row takes back those inversions and adds the rounding
    // term, so no row needs sign extension.
    function automatic logic [63:0] window_product(input logic [15:0] x, input logic [15:0] w);
        logic [31:0] rows0 [17];
        logic [31:0] rows1 [12];
        logic [31:0] rows2 [8];
        logic [31:0] rows3 [6];
        logic [31:0] rows4 [4];
        logic [31:0] rows5 [3];
        logic [31:0] sum;
        logic [31:0] carry;

        // Partial products
        for (int j = 0; j < 16; j++) begin
            rows0[j] = {16'd0, ~(w[j] & x[15]), x[14:0] & {15{w[j]}}} << j;
        end
        rows0[16] = 32'h8001_0000;

        // Compression 17-12-8-6-4-3-2
        for (int t = 0; t < 5; t++) begin
            rows1[2 * t] = csa_sum(rows0[3 * t], rows0[3 * t + 1], rows0[3 * t + 2]);
            rows1[2 * t + 1] = csa_carry(rows0[3 * t], rows0[3 * t + 1], rows0[3 * t + 2]);
        end
        rows1[10] = rows0[15];
        rows1[11] = rows0[16];

        for (int t = 0; t < 4; t++) begin
            rows2[2 * t] = csa_sum(rows1[3 * t], rows1[3 * t + 1], rows1[3 * t + 2]);
            rows2[2 * t + 1] = csa_carry(rows1[3 * t], rows1[3 * t + 1], rows1[3 * t + 2]);
        end

        for (int t = 0; t < 2; t++) begin
            rows3[2 * t] = csa_sum(rows2[3 * t], rows2[3 * t + 1], rows2[3 * t + 2]);
            rows3[2 * t + 1] = csa_carry(rows2[3 * t], rows2[3 * t + 1], rows2[3 * t + 2]);
        end
        rows3[4] = rows2[6];
        rows3[5] = rows2[7];

        for (int t = 0; t < 2; t++) begin
            rows4[2 * t] = csa_sum(rows3[3 * t], rows3[3 * t + 1], rows3[3 * t + 2]);
            rows4[2 * t + 1] = csa_carry(rows3[3 * t], rows3[3 * t + 1], rows3[3 * t + 2]);
        end

        rows5[0] = csa_sum(rows4[0], rows4[1], rows4[2]);
        rows5[1] = csa_carry(rows4[0], rows4[1], rows4[2]);
        rows5[2] = rows4[3];

        sum = csa_sum(rows5[0], rows5[1], rows5[2]);
        carry = csa_carry(rows5[0], rows5[1], rows5[2]);
        return {sum, carry};
    endfunction

    // Writer and reader state
    logic        active;
    logic [3:0]  write_half;
    logic [6:0]  write_offset;
    logic [3:0]  read_frame;
    logic        slot_active;
    logic [7:0]  slot_pos;
    logic        slot_frame;
    logic [2:0]  slot_index;

    logic        accept;
    logic        slot_end;
    logic        slot_boundary;
    logic        slot_next;
    logic        frame_ready;
    logic        take_frame;
    logic        active_next;
    logic [3:0]  write_half_next;
    logic [6:0]  write_offset_next;
    logic [3:0]  read_frame_next;
    logic        slot_frame_next;
    logic [3:0]  frames_read_next;
    logic        permit_held;
    logic        permit_taken;
    logic        ready_next;

    assign accept = s_iq_tvalid & s_iq_tready;

    // Slot sequencing
    assign slot_end = slot_pos == 8'd255;
    assign slot_boundary = ~slot_active | slot_end;
    assign slot_next = slot_active ? (~slot_end | capture_run | slot_frame | fft_busy) : capture_run;
    assign frame_ready = (write_half - read_frame) >= 4'd2;
    assign take_frame = slot_boundary & slot_next & capture_run & active & frame_ready;

    // A new run starts from half 0 only after the frame of the previous run has been read out
    assign active_next = capture_run & (active | ~slot_frame);

    // The handshake only selects between precomputed values, to keep the input port off the long paths
    always_comb begin
        if (!active) begin
            write_offset_next = 7'd0;
            write_half_next = 4'd0;
            read_frame_next = 4'd0;
        end else if (accept) begin
            write_offset_next = write_offset + 7'd1;
            write_half_next = (write_offset == 7'd127) ? write_half + 4'd1 : write_half;
            read_frame_next = read_frame + 4'(take_frame);
        end else begin
            write_offset_next = write_offset;
            write_half_next = write_half;
            read_frame_next = read_frame + 4'(take_frame);
        end
    end

    assign slot_frame_next = slot_boundary ? take_frame : slot_frame;

    // Half h may be entered once frame h-4 has been read completely
    assign frames_read_next = read_frame_next - 4'(slot_frame_next);
    assign permit_held = ~active | (write_offset != 7'd0) | ((write_half - frames_read_next) <= 4'd3);
    assign permit_taken = (write_offset != 7'd127) | ((write_half + 4'd1 - frames_read_next) <= 4'd3);
    assign ready_next = active_next & (accept ? permit_taken : permit_held);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            write_half <= 4'd0;
            write_offset <= 7'd0;
            read_frame <= 4'd0;
            slot_active <= 1'b0;
            slot_index <= 3'd0;
            capture_idle <= 1'b1;
            stall_event <= 1'b0;
        end else begin
            active <= active_next;
            write_half <= write_half_next;
            write_offset <= write_offset_next;
            read_frame <= read_frame_next;
            slot_active <= slot_next;
            if (take_frame) begin
                slot_index <= read_frame[2:0];
            end
            capture_idle <= ~capture_run & ~slot_frame_next;
            stall_event <= capture_run & s_iq_tvalid & ~s_iq_tready;
        end
    end

    // The slot position and frame flag drive the window memory's address and enable, so in operation they take
    // the reset at a clock edge like data and never switch inside the macro's setup window
    always_ff @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            slot_pos <= 8'd0;
            slot_frame <= 1'b0;
        end else if (!rst_n) begin
            slot_pos <= 8'd0;
            slot_frame <= 1'b0;
        end else begin
            slot_pos <= slot_active ? slot_pos + 8'd1 : 8'd0;
            slot_frame <= slot_frame_next;
        end
    end

    // TREADY falls as soon as the core enters reset
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            s_iq_tready <= 1'b0;
        end else begin
            s_iq_tready <= ready_next;
        end
    end

    // Datapath clock gate: open for the writer and while slot data are in the multiplier
    logic [4:0] step_pipe;
    logic [4:0] first_pipe;
    logic [4:0] frame_pipe;
    logic       gate_open;
    logic       gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_open <= 1'b0;
        end else begin
            gate_open <= ready_next | step_pipe[0] | step_pipe[1] | step_pipe[2];
        end
    end

    rtsa_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Sample write, one cycle after the handshake
    logic        write_pending;
    logic [1:0]  write_buffer;
    logic [7:0]  write_addr;
    logic [31:0] sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= accept;
        end
    end

    always_ff @(posedge clk) begin
        write_buffer <= write_half[1:0];
        write_addr <= {write_half[2], write_offset};
    end

    // The sample register takes the IQ port and stays on the free-running clock, as every port register does
    // (design review DR1), so that its clock arrives with the rest of the port registers.
    always_ff @(posedge clk) begin
        sample <= s_iq_tdata;
    end

    // Frame read: first half of the frame, then the second, in time order
    logic [2:0]  read_half;
    logic [7:0]  read_addr;
    logic [3:0]  buf_write;
    logic [3:0]  buf_read;
    logic [7:0]  buf_addr [4];
    logic [31:0] buf_rdata [4];

    assign read_half = slot_index + 3'(slot_pos[7]);
    assign read_addr = {read_half[2], slot_pos[6:0]};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            buf_write[b] = write_pending & (write_buffer == 2'(b));
            buf_read[b] = slot_frame & (read_half[1:0] == 2'(b));
            buf_addr[b] = buf_write[b] ? write_addr : read_addr;
        end
    end

    rtsa_sram_1p_256x32 u_buf0 (
        .clk    (clk),
        .enable (buf_write[0] | buf_read[0]),
        .write  (buf_write[0]),
        .addr   (buf_addr[0]),
        .wdata  (sample),
        .rdata  (buf_rdata[0])
    );

    rtsa_sram_1p_256x32 u_buf1 (
        .clk    (clk),
        .enable (buf_write[1] | buf_read[1]),
        .write  (buf_write[1]),
        .addr   (buf_addr[1]),
        .wdata  (sample),
        .rdata  (buf_rdata[1])
    );

    rtsa_sram_1p_256x32 u_buf2 (
        .clk    (clk),
        .enable (buf_write[2] | buf_read[2]),
        .write  (buf_write[2]),
        .addr   (buf_addr[2]),
        .wdata  (sample),
        .rdata  (buf_rdata[2])
    );

    rtsa_sram_1p_256x32 u_buf3 (
        .clk    (clk),
        .enable (buf_write[3] | buf_read[3]),
        .write  (buf_write[3]),
        .addr   (buf_addr[3]),
        .wdata  (sample),
        .rdata  (buf_rdata[3])
    );

    // Window memory, shared with AHB while the unit is idle
    logic        window_enable;
    logic        window_write;
    logic [7:0]  window_addr;
    logic [15:0] window_rdata;
    logic [1:0]  access_pipe;

    assign window_enable = slot_frame | win_req;
    assign window_write = win_req & win_write;
    assign window_addr = win_req ? win_addr : slot_pos;

    rtsa_sram_1p_256x16 u_window (
        .clk    (clk),
        .enable (window_enable),
        .write  (window_write),
        .addr   (window_addr),
        .wdata  (win_wdata[15:0]),
        .rdata  (window_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pipe <= 2'b00;
        end else begin
            access_pipe <= {access_pipe[0], win_req};
        end
    end

    assign win_ack = access_pipe[1];
    assign win_rdata = {16'd0, window_rdata};

    // Slot flags travel with the data: issue, macro, read flop, selected sample, product, output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pipe <= 5'd0;
            first_pipe <= 5'd0;
            frame_pipe <= 5'd0;
        end else begin
            step_pipe <= {step_pipe[3:0], slot_active};
            first_pipe <= {first_pipe[3:0], slot_active & (slot_pos == 8'd0)};
            frame_pipe <= {frame_pipe[3:0], slot_frame};
        end
    end

    assign x_step = step_pipe[4];
    assign x_first = first_pipe[4];
    assign x_frame = frame_pipe[4];

    // Buffer select follows the read to its data
    logic [1:0] select_read;
    logic [1:0] select_data;

    always_ff @(posedge clk) begin
        select_read <= read_half[1:0];
        select_data <= select_read;
    end

    // The selected sample and its window word are registered before the multiplier, because the four-way
    // select and the compression tree do not fit one cycle together
    logic [31:0] sample_data;
    logic [15:0] window_data;

    always_ff @(posedge gated_clk) begin
        sample_data <= buf_rdata[select_data];
        window_data <= window_rdata;
    end

    // Window multiply, stage 1: partial products and compression
    logic [63:0] product_re;
    logic [63:0] product_im;

    always_ff @(posedge gated_clk) begin
        product_re <= window_product(sample_data[15:0], window_data);
        product_im <= window_product(sample_data[31:16], window_data);
    end

    // Stage 2: final adder; a slot without a frame sends zeros
    logic [31:0] total_re;
    logic [31:0] total_im;

    assign total_re = product_re[63:32] + product_re[31:0];
    assign total_im = product_im[63:32] + product_im[31:0];

    always_ff @(posedge gated_clk) begin
        x_re <= frame_pipe[3] ? total_re[31:16] : 16'd0;
        x_im <= frame_pipe[3] ? total_im[31:16] : 16'd0;
    end

    // A buffer is never read and written in one cycle, and AHB never meets a frame read at the window
    assert property (@(posedge clk) disable iff (!rst_n) (buf_write & buf_read) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n) !(win_req && slot_frame));

endmodule
