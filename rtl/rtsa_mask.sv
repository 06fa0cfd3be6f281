// Mask: limit compare per bin and the trigger pin.
// The unit decides at each frame's first bin in the FFT output register whether it is engaged, using the run
// bit of the cycle before, and carries that decision down the bins in a chain of flags. For an engaged bin
// the limit word of bin k = bitrev8(pos) is read in cycle 2, so it is in the read flop in cycle 4 beside L.
// The compare is registered in cycle 5 and the trigger in cycle 6.
module rtsa_mask (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        test_rst_n,
    input  logic        scan_en,

    input  logic        y_valid,
    input  logic [7:0]  y_pos,

    input  logic        l_valid,
    input  logic [7:0]  l_pos,
    input  logic [15:0] l_seq,
    input  logic [15:0] l_power,

    input  logic        mask_run,
    input  logic        trig_upper_en,
    input  logic        trig_lower_en,

    input  logic        mask_req,
    input  logic        mask_write,
    input  logic [7:0]  mask_addr,
    input  logic [31:0] mask_wdata,
    output logic        mask_ack,
    output logic [31:0] mask_rdata,

    output logic        m_valid,
    output logic [7:0]  m_pos,
    output logic [15:0] m_seq,
    output logic [15:0] m_power,
    output logic        m_upper,
    output logic        m_lower,

    output logic        trigger,
    output logic        violation_event,
    output logic        mask_idle
);

    // Clock gates
    logic limit_clk;
    logic limit_enable;
    logic pass_clk;

    rtsa_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (limit_enable),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    rtsa_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (l_valid),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    // Engagement, one flag per pipeline cycle
    logic run_sampled;
    logic engaged_s0;
    logic engaged_s1;
    logic engaged_s2;
    logic engaged_s3;
    logic engaged_s4;
    logic engaged_s5;
    logic ack_pending;

    // Bins of a frame are back to back, so a bin inherits the decision from the bin one cycle ahead of it
    assign engaged_s0 = y_valid && ((y_pos == 8'd0) ? run_sampled : engaged_s1);

    // Limit read in cycle 2
    logic [7:0]  pos_s1;
    logic [7:0]  pos_s2;
    logic [7:0]  limit_bin;
    logic [7:0]  limit_addr;
    logic [31:0] limit_word;
    logic        upper_hit;
    logic        lower_hit;

    always_ff @(posedge limit_clk) begin
        pos_s1 <= y_pos;
        pos_s2 <= pos_s1;
    end

    assign limit_bin = {<<{pos_s2}};
    assign limit_addr = mask_req ? mask_addr : limit_bin;

    rtsa_sram_1p_256x32 u_limits (
        .clk    (clk),
        .enable (engaged_s2 || mask_req),
        .write  (mask_req && mask_write),
        .addr   (limit_addr),
        .wdata  (mask_wdata),
        .rdata  (limit_word)
    );

    assign mask_rdata = limit_word;

    // Cycle 4 compare
    assign upper_hit = engaged_s4 && (l_power > limit_word[31:16]);
    assign lower_hit = engaged_s4 && (l_power < limit_word[15:0]);

    // In operation the engagement flags take the reset at a clock edge like data, because engaged_s2 enables the
    // limit memory
    always_ff @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            engaged_s1 <= 1'b0;
            engaged_s2 <= 1'b0;
            engaged_s3 <= 1'b0;
            engaged_s4 <= 1'b0;
            engaged_s5 <= 1'b0;
        end else if (!rst_n) begin
            engaged_s1 <= 1'b0;
            engaged_s2 <= 1'b0;
            engaged_s3 <= 1'b0;
            engaged_s4 <= 1'b0;
            engaged_s5 <= 1'b0;
        end else begin
            engaged_s1 <= engaged_s0;
            engaged_s2 <= engaged_s1;
            engaged_s3 <= engaged_s2;
            engaged_s4 <= engaged_s3;
            engaged_s5 <= engaged_s4;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_sampled <= 1'b0;
            limit_enable <= 1'b0;
            ack_pending <= 1'b0;
            mask_ack <= 1'b0;
            m_valid <= 1'b0;
            m_upper <= 1'b0;
            m_lower <= 1'b0;
            mask_idle <= 1'b1;
        end else begin
            run_sampled <= mask_run;
            limit_enable <= mask_run || engaged_s0;
            ack_pending <= mask_req;
            mask_ack <= ack_pending;
            m_valid <= l_valid;
            m_upper <= upper_hit;
            m_lower <= lower_hit;
            mask_idle <= !(mask_run || run_sampled || engaged_s1 || engaged_s2 || engaged_s3 || engaged_s4 ||
                           engaged_s5 || trigger);
        end
    end

    // The trigger falls as soon as the core enters reset
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            trigger <= 1'b0;
        end else begin
            trigger <= (m_upper && trig_upper_en) || (m_lower && trig_lower_en);
        end
    end

    assign violation_event = trigger;

    // Fields passed on to the stream
    always_ff @(posedge pass_clk) begin
        m_pos <= l_pos;
        m_seq <= l_seq;
        m_power <= l_power;
    end

    // The trigger must come from the bin that sat in the FFT output register exactly six cycles earlier,
    // compared against the limit word read at its own bin index
    assert_trigger_latency: assert property (@(posedge clk) disable iff (!rst_n)
        (!trigger || ($past(y_valid, 6) && $past(m_valid) && ($past(m_pos) == $past(y_pos, 6)) &&
                      $past(engaged_s2, 4) && ($past(pos_s2, 4) == $past(y_pos, 6)) &&
                      ($past(limit_addr, 4) == $past(limit_bin, 4)))));

endmodule
