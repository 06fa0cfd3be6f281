// Persistence engine beside one count bank: read, saturating increment, write back.
// The broadcast is registered here in cycle 6, which issues the read on port A. The word arrives in the
// read flop in cycle 8, where the selected half is incremented and written back on port B in the same cycle.
// Register accesses and the clear sweep use the same cycle-6 register and write on port B in cycle 6.
module rtsa_persist_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_rst_n,
    input  logic        scan_en,

    input  logic        engine_enable,
    input  logic        bin_valid,
    input  logic        access_read,
    input  logic        access_write,
    input  logic        clear_write,
    input  logic [2:0]  select_bank,
    input  logic [7:0]  addr,
    input  logic        half,
    input  logic [31:0] access_wdata,

    output logic [31:0] rdata
);

    // Clock gate
    logic engine_clk;

    rtsa_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Operation flags
    logic selected;
    logic inc_s6;
    logic inc_s7;
    logic inc_s8;
    logic read_s6;
    logic write_s6;
    logic zero_s6;

    assign selected = (select_bank == 3'(BANK));

    // The flags drive the macro's enables, address select and data select, so in operation they take the reset
    // at a clock edge like data and never switch inside the macro's setup window
    always_ff @(posedge clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            inc_s6 <= 1'b0;
            inc_s7 <= 1'b0;
            inc_s8 <= 1'b0;
            read_s6 <= 1'b0;
            write_s6 <= 1'b0;
            zero_s6 <= 1'b0;
        end else if (!rst_n) begin
            inc_s6 <= 1'b0;
            inc_s7 <= 1'b0;
            inc_s8 <= 1'b0;
            read_s6 <= 1'b0;
            write_s6 <= 1'b0;
            zero_s6 <= 1'b0;
        end else begin
            inc_s6 <= bin_valid && selected;
            inc_s7 <= inc_s6;
            inc_s8 <= inc_s7;
            read_s6 <= access_read && selected;
            write_s6 <= (access_write && selected) || clear_write;
            zero_s6 <= clear_write;
        end
    end

    // Address and half through the read latency
    logic [7:0] addr_s6;
    logic [7:0] addr_s7;
    logic [7:0] addr_s8;
    logic       half_s6;
    logic       half_s7;
    logic       half_s8;

    always_ff @(posedge engine_clk) begin
        addr_s6 <= addr;
        addr_s7 <= addr_s6;
        addr_s8 <= addr_s7;
        half_s6 <= half;
        half_s7 <= half_s6;
        half_s8 <= half_s7;
    end

    // Saturating increment of the selected half
    logic [15:0] count_old;
    logic [15:0] count_new;
    logic [31:0] bumped_word;
    logic [31:0] write_data;

    assign count_old = half_s8 ? rdata[31:16] : rdata[15:0];
    assign count_new = (count_old == 16'hFFFF) ? count_old : count_old + 16'd1;
    assign bumped_word = half_s8 ? {count_new, rdata[15:0]} : {rdata[31:16], count_new};

    always_comb begin
        if (inc_s8) begin
            write_data = bumped_word;
        end else if (zero_s6) begin
            write_data = '0;
        end else begin
            write_data = access_wdata;
        end
    end

    rtsa_sram_2p_256x32 u_counts (
        .clk          (clk),
        .read_enable  (inc_s6 || read_s6),
        .read_addr    (addr_s6),
        .rdata        (rdata),
        .write_enable (inc_s8 || write_s6),
        .write_addr   (inc_s8 ? addr_s8 : addr_s6),
        .wdata        (write_data)
    );

    // A read must never meet an address whose increment has not been written back yet
    assert_no_read_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
        (!(inc_s6 || read_s6) || (!(inc_s7 && (addr_s7 == addr_s6)) && !(inc_s8 && (addr_s8 == addr_s6)))));

    assert_single_writer: assert property (@(posedge clk) disable iff (!rst_n)
        (!(inc_s8 && write_s6)));

endmodule
