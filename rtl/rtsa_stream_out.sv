// Spectrum stream: beats of engaged frames through a 16-entry FIFO to the AXI-Stream port flops.
// A beat is written into the FIFO at the end of cycle 5 and moves to the port flops one edge later, so an
// empty FIFO with TREADY high shows it in cycle 7. The analysis never waits. A frame whose first bin finds the
// FIFO occupied is dropped whole, and a bin that finds all 16 entries taken with no transfer on that edge cuts
// the frame, which flags the newest queued beat as truncated and last when it reaches the port.
// The store has one slot more than the FIFO holds, so a beat can be written into the free slot before TREADY
// decides whether it is kept. That keeps m_spec_tready off the enables of the stored beats.
module rtsa_stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        m_valid,
    input  logic [7:0]  m_pos,
    input  logic [15:0] m_seq,
    input  logic [15:0] m_power,
    input  logic        m_upper,
    input  logic        m_lower,

    input  logic        stream_run,

    input  logic        m_spec_tready,
    output logic        m_spec_tvalid,
    output logic [31:0] m_spec_tdata,
    output logic        m_spec_tlast,

    output logic        drop_event,
    output logic        trunc_event,
    output logic        stream_idle
);

    localparam int DEPTH = 16;
    localparam int SLOTS = DEPTH + 1;

    // Clock gate
    logic fifo_clk;
    logic fifo_enable;

    rtsa_clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (fifo_enable),
        .test_enable (scan_en),
        .gated_clk   (fifo_clk)
    );

    // Run bit delayed so the decision uses the same cycle as the mask unit
    logic [5:0] run_delay;

    // FIFO state
    logic [4:0]  write_ptr;
    logic [4:0]  read_ptr;
    logic [4:0]  count;
    logic        sending;
    logic        cut_pending;
    logic [4:0]  cut_index;

    // Entries hold seq[3:0], k, lower, upper and L
    logic [29:0] entries [SLOTS];
    logic [29:0] head;
    logic [7:0]  head_bin;
    logic        head_cut;

    assign head = entries[read_ptr];
    assign head_bin = head[25:18];
    assign head_cut = cut_pending && (read_ptr == cut_index);

    // Control state, advanced once for a free port and once for a held one, so that TREADY only selects
    typedef struct packed {
        logic [4:0] write_ptr;
        logic [4:0] read_ptr;
        logic [4:0] count;
        logic       sending;
        logic       cut_pending;
        logic [4:0] cut_index;
        logic       drop_event;
        logic       trunc_event;
        logic       fifo_enable;
    } control_t;

    control_t control;
    control_t control_free;
    control_t control_held;
    control_t control_next;

    logic       first_bin;
    logic       store;
    logic       port_free;
    logic       dequeue;
    logic [7:0] bin;

    assign bin = {<<{m_pos}};
    assign first_bin = m_valid && (m_pos == 8'd0);
    assign store = (first_bin && run_delay[5]) || (m_valid && !first_bin && control.sending);

    function automatic logic [4:0] wrap_next(input logic [4:0] pointer);
        return (pointer == 5'(SLOTS - 1)) ? 5'd0 : pointer + 5'd1;
    endfunction

    function automatic control_t advance(input control_t now, input logic pop);
        control_t next;
        logic empty_after;
        logic space;
        logic start;
        logic more;
        logic enqueue;
        logic cut;

        empty_after = (now.count == 5'd0) || ((now.count == 5'd1) && pop);
        space = (now.count != 5'(DEPTH)) || pop;
        start = first_bin && run_delay[5] && empty_after;
        more = m_valid && !first_bin && now.sending;
        enqueue = start || (more && space);
        cut = more && !space;

        next = now;
        next.drop_event = first_bin && run_delay[5] && !empty_after;
        next.trunc_event = cut;
        if (enqueue) begin
            next.write_ptr = wrap_next(now.write_ptr);
        end
        if (pop) begin
            next.read_ptr = wrap_next(now.read_ptr);
        end
        next.count = now.count + 5'(enqueue) - 5'(pop);
        if (first_bin) begin
            next.sending = start;
        end else if (more && (!space || (m_pos == 8'd255))) begin
            next.sending = 1'b0;
        end
        next.fifo_enable = run_delay[4] || next.sending;
        if (cut) begin
            next.cut_pending = 1'b1;
            next.cut_index = (now.write_ptr == 5'd0) ? 5'(SLOTS - 1) : now.write_ptr - 5'd1;
        end else if (pop && head_cut) begin
            next.cut_pending = 1'b0;
        end
        return next;
    endfunction

    assign control_free = advance(control, control.count != 5'd0);
    assign control_held = advance(control, 1'b0);
    assign port_free = !m_spec_tvalid || m_spec_tready;
    assign control_next = port_free ? control_free : control_held;
    assign dequeue = port_free && (control.count != 5'd0);

    assign write_ptr = control.write_ptr;
    assign read_ptr = control.read_ptr;
    assign count = control.count;
    assign sending = control.sending;
    assign cut_pending = control.cut_pending;
    assign cut_index = control.cut_index;
    assign drop_event = control.drop_event;
    assign trunc_event = control.trunc_event;
    assign fifo_enable = control.fifo_enable;

    always_ff @(posedge fifo_clk) begin
        if (store) begin
            entries[write_ptr] <= {m_seq[3:0], bin, m_lower, m_upper, m_power};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delay <= '0;
            control <= '0;
            stream_idle <= 1'b1;
        end else begin
            run_delay <= {run_delay[4:0], stream_run};
            control <= control_next;
            stream_idle <= !(stream_run || (run_delay != 6'd0) || sending || (count != 5'd0) || m_spec_tvalid);
        end
    end

    // TVALID and TLAST fall as soon as the core enters reset
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            m_spec_tvalid <= 1'b0;
            m_spec_tlast <= 1'b0;
        end else begin
            if (port_free) begin
                m_spec_tvalid <= control.count != 5'd0;
            end
            if (dequeue) begin
                m_spec_tlast <= (head_bin == 8'd255) || head_cut;
            end
        end
    end

    // Port data flops; TLAST is reset with TVALID so that no control output is unknown
    always_ff @(posedge clk) begin
        if (dequeue) begin
            m_spec_tdata <= {head[29:26], head_bin, head_bin == 8'd0, head_cut, head[17:0]};
        end
    end

endmodule
