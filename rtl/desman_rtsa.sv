// Desman-RTSA top level
module desman_rtsa #(
    // 12 bits brings the design nearest its planned size (runs record, first synthesis)
    parameter int TWIDDLE_WIDTH = 12
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    // IQ stream
    input  logic        s_iq_tvalid,
    output logic        s_iq_tready,
    input  logic [31:0] s_iq_tdata,

    // Spectrum stream and trigger
    output logic        m_spec_tvalid,
    input  logic        m_spec_tready,
    output logic [31:0] m_spec_tdata,
    output logic        m_spec_tlast,
    output logic        trigger,

    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,

    // Test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // Core reset: at once for the port flops and the bridge's handshake, at a clock edge for the rest
    logic port_rst_n;
    logic rst_n;
    logic test_rst_n;

    rtsa_reset_sync u_reset_sync (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .test_mode     (test_mode),
        .rst_sync_n    (port_rst_n),
        .rst_clocked_n (rst_n),
        .test_rst_n    (test_rst_n)
    );

    // Control from the registers
    logic        capture_run;
    logic        mask_run;
    logic        persist_run;
    logic        burst_run;
    logic        stream_run;
    logic        trig_upper_en;
    logic        trig_lower_en;
    logic [15:0] persist_base;
    logic [3:0]  persist_shift;
    logic [15:0] burst_low;
    logic [15:0] burst_high;
    logic        clear_counts;
    logic        pop_result;
    logic [4:0]  trace_index;

    // Status and events
    logic        capture_idle;
    logic        mask_idle;
    logic        persist_idle;
    logic        burst_idle;
    logic        stream_idle;
    logic        clear_busy;
    logic        clear_done;
    logic        stall_event;
    logic        frame_event;
    logic        violation_event;
    logic        drop_event;
    logic        trunc_event;
    logic        result_event;
    logic        result_lost_event;

    // Memory ports
    logic        win_req;
    logic        win_write;
    logic [7:0]  win_addr;
    logic [31:0] win_wdata;
    logic        win_ack;
    logic [31:0] win_rdata;
    logic        mask_req;
    logic        mask_write;
    logic [7:0]  mask_addr;
    logic [31:0] mask_wdata;
    logic        mask_ack;
    logic [31:0] mask_rdata;
    logic        count_req;
    logic        count_write;
    logic [10:0] count_addr;
    logic [31:0] count_wdata;
    logic        count_ack;
    logic [31:0] count_rdata;

    // Capture to FFT
    logic        x_step;
    logic        x_first;
    logic        x_frame;
    logic [15:0] x_re;
    logic [15:0] x_im;
    logic        fft_busy;

    rtsa_capture u_capture (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .test_rst_n   (test_rst_n),
        .port_rst_n   (port_rst_n),
        .scan_en      (scan_en),
        .s_iq_tvalid  (s_iq_tvalid),
        .s_iq_tready  (s_iq_tready),
        .s_iq_tdata   (s_iq_tdata),
        .capture_run  (capture_run),
        .capture_idle (capture_idle),
        .stall_event  (stall_event),
        .x_step       (x_step),
        .x_first      (x_first),
        .x_frame      (x_frame),
        .x_re         (x_re),
        .x_im         (x_im),
        .fft_busy     (fft_busy),
        .win_req      (win_req),
        .win_write    (win_write),
        .win_addr     (win_addr),
        .win_wdata    (win_wdata),
        .win_ack      (win_ack),
        .win_rdata    (win_rdata)
    );

    // FFT output, pipeline cycle 0
    logic        y_valid;
    logic [7:0]  y_pos;
    logic [15:0] y_re;
    logic [15:0] y_im;

    rtsa_fft #(
        .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
    ) u_fft (
        .clk     (clk_core),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .x_step  (x_step),
        .x_first (x_first),
        .x_frame (x_frame),
        .x_re    (x_re),
        .x_im    (x_im),
        .y_valid (y_valid),
        .y_pos   (y_pos),
        .y_re    (y_re),
        .y_im    (y_im),
        .busy    (fft_busy)
    );

    // Power at cycle 2, log power at cycle 4
    logic        p_valid;
    logic [7:0]  p_pos;
    logic [15:0] p_seq;
    logic [31:0] p_power;
    logic        l_valid;
    logic [7:0]  l_pos;
    logic [15:0] l_seq;
    logic [15:0] l_power;

    rtsa_detector u_detector (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .y_valid     (y_valid),
        .y_pos       (y_pos),
        .y_re        (y_re),
        .y_im        (y_im),
        .p_valid     (p_valid),
        .p_pos       (p_pos),
        .p_seq       (p_seq),
        .p_power     (p_power),
        .l_valid     (l_valid),
        .l_pos       (l_pos),
        .l_seq       (l_seq),
        .l_power     (l_power),
        .frame_event (frame_event)
    );

    // Mask compare at cycle 5, trigger at cycle 6
    logic        m_valid;
    logic [7:0]  m_pos;
    logic [15:0] m_seq;
    logic [15:0] m_power;
    logic        m_upper;
    logic        m_lower;

    rtsa_mask u_mask (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .test_rst_n      (test_rst_n),
        .port_rst_n      (port_rst_n),
        .scan_en         (scan_en),
        .y_valid         (y_valid),
        .y_pos           (y_pos),
        .l_valid         (l_valid),
        .l_pos           (l_pos),
        .l_seq           (l_seq),
        .l_power         (l_power),
        .mask_run        (mask_run),
        .trig_upper_en   (trig_upper_en),
        .trig_lower_en   (trig_lower_en),
        .mask_req        (mask_req),
        .mask_write      (mask_write),
        .mask_addr       (mask_addr),
        .mask_wdata      (mask_wdata),
        .mask_ack        (mask_ack),
        .mask_rdata      (mask_rdata),
        .m_valid         (m_valid),
        .m_pos           (m_pos),
        .m_seq           (m_seq),
        .m_power         (m_power),
        .m_upper         (m_upper),
        .m_lower         (m_lower),
        .trigger         (trigger),
        .violation_event (violation_event),
        .mask_idle       (mask_idle)
    );

    rtsa_stream_out u_stream (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .scan_en       (scan_en),
        .m_valid       (m_valid),
        .m_pos         (m_pos),
        .m_seq         (m_seq),
        .m_power       (m_power),
        .m_upper       (m_upper),
        .m_lower       (m_lower),
        .stream_run    (stream_run),
        .m_spec_tready (m_spec_tready),
        .m_spec_tvalid (m_spec_tvalid),
        .m_spec_tdata  (m_spec_tdata),
        .m_spec_tlast  (m_spec_tlast),
        .drop_event    (drop_event),
        .trunc_event   (trunc_event),
        .stream_idle   (stream_idle)
    );

    rtsa_persist u_persist (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_rst_n    (test_rst_n),
        .scan_en       (scan_en),
        .l_valid       (l_valid),
        .l_pos         (l_pos),
        .l_power       (l_power),
        .persist_run   (persist_run),
        .persist_base  (persist_base),
        .persist_shift (persist_shift),
        .clear_counts  (clear_counts),
        .count_req     (count_req),
        .count_write   (count_write),
        .count_addr    (count_addr),
        .count_wdata   (count_wdata),
        .count_ack     (count_ack),
        .count_rdata   (count_rdata),
        .persist_idle  (persist_idle),
        .clear_busy    (clear_busy),
        .clear_done    (clear_done)
    );

    // Frame power, trace and burst results
    logic [39:0] power_total;
    logic [15:0] power_seq;
    logic [31:0] trace_data;
    logic [4:0]  trace_pos;
    logic [15:0] trace_seq;
    logic [31:0] result_head;
    logic [4:0]  result_level;

    rtsa_burst u_burst (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .p_valid           (p_valid),
        .p_pos             (p_pos),
        .p_seq             (p_seq),
        .p_power           (p_power),
        .burst_run         (burst_run),
        .burst_low         (burst_low),
        .burst_high        (burst_high),
        .pop_result        (pop_result),
        .trace_index       (trace_index),
        .power_total       (power_total),
        .power_seq         (power_seq),
        .trace_data        (trace_data),
        .trace_pos         (trace_pos),
        .trace_seq         (trace_seq),
        .result_head       (result_head),
        .result_level      (result_level),
        .result_event      (result_event),
        .result_lost_event (result_lost_event),
        .burst_idle        (burst_idle)
    );

    // Register file
    logic        bus_req;
    logic [15:0] bus_addr;
    logic        bus_write;
    logic [31:0] bus_wdata;
    logic        bus_done;
    logic [31:0] bus_rdata;
    logic        bus_error;
    logic        irq_core;

    rtsa_regs u_regs (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .test_rst_n        (test_rst_n),
        .bus_req           (bus_req),
        .bus_addr          (bus_addr),
        .bus_write         (bus_write),
        .bus_wdata         (bus_wdata),
        .bus_done          (bus_done),
        .bus_rdata         (bus_rdata),
        .bus_error         (bus_error),
        .irq_core          (irq_core),
        .capture_run       (capture_run),
        .mask_run          (mask_run),
        .persist_run       (persist_run),
        .burst_run         (burst_run),
        .stream_run        (stream_run),
        .trig_upper_en     (trig_upper_en),
        .trig_lower_en     (trig_lower_en),
        .persist_base      (persist_base),
        .persist_shift     (persist_shift),
        .burst_low         (burst_low),
        .burst_high        (burst_high),
        .clear_counts      (clear_counts),
        .pop_result        (pop_result),
        .trace_index       (trace_index),
        .capture_idle      (capture_idle),
        .mask_idle         (mask_idle),
        .persist_idle      (persist_idle),
        .burst_idle        (burst_idle),
        .stream_idle       (stream_idle),
        .clear_busy        (clear_busy),
        .result_level      (result_level),
        .frame_event       (frame_event),
        .stall_event       (stall_event),
        .violation_event   (violation_event),
        .drop_event        (drop_event),
        .trunc_event       (trunc_event),
        .result_event      (result_event),
        .result_lost_event (result_lost_event),
        .clear_done        (clear_done),
        .power_total       (power_total),
        .power_seq         (power_seq),
        .trace_data        (trace_data),
        .trace_pos         (trace_pos),
        .trace_seq         (trace_seq),
        .result_head       (result_head),
        .win_req           (win_req),
        .win_write         (win_write),
        .win_addr          (win_addr),
        .win_wdata         (win_wdata),
        .win_ack           (win_ack),
        .win_rdata         (win_rdata),
        .mask_req          (mask_req),
        .mask_write        (mask_write),
        .mask_addr         (mask_addr),
        .mask_wdata        (mask_wdata),
        .mask_ack          (mask_ack),
        .mask_rdata        (mask_rdata),
        .count_req         (count_req),
        .count_write       (count_write),
        .count_addr        (count_addr),
        .count_wdata       (count_wdata),
        .count_ack         (count_ack),
        .count_rdata       (count_rdata)
    );

    // Clock-domain bridge
    logic        request_start;
    logic [15:2] request_address;
    logic        request_write;
    logic [31:0] request_wdata;
    logic        link_done;
    logic [31:0] link_rdata;
    logic        link_error;
    logic        core_ready;
    logic        irq_pending;

    rtsa_bridge u_bridge (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .request_start   (request_start),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .link_done       (link_done),
        .link_rdata      (link_rdata),
        .link_error      (link_error),
        .core_ready      (core_ready),
        .irq_pending     (irq_pending),
        .clk             (clk_core),
        .rst_n           (port_rst_n),
        .bus_rst_n       (rst_n),
        .bus_req         (bus_req),
        .bus_addr        (bus_addr),
        .bus_write       (bus_write),
        .bus_wdata       (bus_wdata),
        .bus_done        (bus_done),
        .bus_rdata       (bus_rdata),
        .bus_error       (bus_error),
        .irq_core        (irq_core)
    );

    // AHB-Lite slave
    rtsa_ahb_slave u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hresp           (ahb_hresp),
        .hrdata          (ahb_hrdata),
        .irq             (irq),
        .request_start   (request_start),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .link_done       (link_done),
        .link_rdata      (link_rdata),
        .link_error      (link_error),
        .core_ready      (core_ready),
        .irq_pending     (irq_pending)
    );

endmodule
