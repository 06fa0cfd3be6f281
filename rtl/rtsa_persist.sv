// Persistence: per-bin level histogram in eight count banks.
// The level is formed from L in cycle 4 and registered with the bin index in cycle 5. That register is
// broadcast to the eight engines, and the engine of bank level[3:1] increments half level[0] of word k.
// Register accesses and the clear sweep travel on the same broadcast, so they share the engines' ports.
module rtsa_persist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_rst_n,
    input  logic        scan_en,

    input  logic        l_valid,
    input  logic [7:0]  l_pos,
    input  logic [15:0] l_power,

    input  logic        persist_run,
    input  logic [15:0] persist_base,
    input  logic [3:0]  persist_shift,
    input  logic        clear_counts,

    input  logic        count_req,
    input  logic        count_write,
    input  logic [10:0] count_addr,
    input  logic [31:0] count_wdata,
    output logic        count_ack,
    output logic [31:0] count_rdata,

    output logic        persist_idle,
    output logic        clear_busy,
    output logic        clear_done
);

    localparam int BANKS = 8;

    // Clock gates
    logic bin_clk;
    logic bin_enable;
    logic access_clk;

    rtsa_clock_gate u_bin_gate (
        .clk         (clk),
        .enable      (bin_enable),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    rtsa_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (count_req),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // Run bit delayed so the decision uses the same cycle as the mask unit, and held off while a clear runs
    logic [4:0] run_delay;
    logic       bin_valid;
    logic       engaged_s4;

    assign engaged_s4 = l_valid && ((l_pos == 8'd0) ? run_delay[4] : bin_valid);

    // Level
    logic [16:0] above;
    logic [15:0] steps;
    logic [3:0]  level;

    assign above = {1'b0, l_power} - {1'b0, persist_base};
    assign steps = above[15:0] >> persist_shift;

    always_comb begin
        if (above[16]) begin
            level = 4'd0;
        end else if (steps[15:4] != 12'd0) begin
            level = 4'd15;
        end else begin
            level = steps[3:0];
        end
    end

    // Cycle 5 broadcast register
    logic [7:0] bin_addr;
    logic [3:0] bin_level;

    always_ff @(posedge bin_clk) begin
        bin_addr <= {<<{l_pos}};
        bin_level <= level;
    end

    // Register access, held from the request
    logic        access_write;
    logic [10:0] access_addr;
    logic [31:0] access_wdata;

    always_ff @(posedge access_clk) begin
        access_write <= count_write;
        access_addr <= count_addr;
        access_wdata <= count_wdata;
    end

    // Control
    logic       access_valid;
    logic       access_s2;
    logic       access_s3;
    logic       access_s4;
    logic       inflight_s6;
    logic       inflight_s7;
    logic       inflight_s8;
    logic       sweeping;
    logic       sweeping_next;
    logic [7:0] sweep_addr;
    logic       sweep_last;
    logic       engine_enable;

    assign sweeping_next = clear_counts || (sweeping && (sweep_addr != 8'd255));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delay <= '0;
            bin_valid <= 1'b0;
            bin_enable <= 1'b0;
            access_valid <= 1'b0;
            access_s2 <= 1'b0;
            access_s3 <= 1'b0;
            access_s4 <= 1'b0;
            count_ack <= 1'b0;
            inflight_s6 <= 1'b0;
            inflight_s7 <= 1'b0;
            inflight_s8 <= 1'b0;
            sweeping <= 1'b0;
            sweep_addr <= '0;
            sweep_last <= 1'b0;
            clear_busy <= 1'b0;
            clear_done <= 1'b0;
            engine_enable <= 1'b0;
            persist_idle <= 1'b1;
        end else begin
            run_delay <= {run_delay[3:0], persist_run && !clear_busy};
            bin_valid <= engaged_s4;
            bin_enable <= run_delay[3] || engaged_s4;

            access_valid <= count_req;
            access_s2 <= access_valid;
            access_s3 <= access_s2;
            access_s4 <= access_s3;
            count_ack <= access_s4;

            inflight_s6 <= bin_valid;
            inflight_s7 <= inflight_s6;
            inflight_s8 <= inflight_s7;

            // Clear sweep, one address per cycle into all banks
            sweeping <= sweeping_next;
            if (clear_counts) begin
                sweep_addr <= '0;
            end else if (sweeping) begin
                sweep_addr <= sweep_addr + 8'd1;
            end
            sweep_last <= sweeping && (sweep_addr == 8'd255);
            if (clear_counts) begin
                clear_busy <= 1'b1;
            end else if (sweep_last) begin
                clear_busy <= 1'b0;
            end
            clear_done <= sweep_last;

            // Engines clock while an operation sits in the broadcast or in their cycle-6 and cycle-7 stages
            engine_enable <= engaged_s4 || count_req || sweeping_next || bin_valid || inflight_s6;

            persist_idle <= !(persist_run || (run_delay != 5'd0) || bin_valid || inflight_s6 || inflight_s7 ||
                              inflight_s8 || clear_busy || clear_counts);
        end
    end

    // Broadcast
    logic [2:0] select_bank;
    logic [7:0] select_addr;

    assign select_bank = bin_valid ? bin_level[3:1] : access_addr[10:8];

    always_comb begin
        if (bin_valid) begin
            select_addr = bin_addr;
        end else if (access_valid) begin
            select_addr = access_addr[7:0];
        end else begin
            select_addr = sweep_addr;
        end
    end

    // Engines
    logic [31:0] bank_rdata [BANKS];

    for (genvar i = 0; i < BANKS; i++) begin : gen_bank
        rtsa_persist_bank #(
            .BANK (i)
        ) u_bank (
            .clk           (clk),
            .rst_n         (rst_n),
            .test_rst_n    (test_rst_n),
            .scan_en       (scan_en),
            .engine_enable (engine_enable),
            .bin_valid     (bin_valid),
            .access_read   (access_valid && !access_write),
            .access_write  (access_valid && access_write),
            .clear_write   (sweeping),
            .select_bank   (select_bank),
            .addr          (select_addr),
            .half          (bin_level[0]),
            .access_wdata  (access_wdata),
            .rdata         (bank_rdata[i])
        );
    end

    // Read data
    // The banks sit far from the registers, so the selected word is registered here before it travels.
    always_ff @(posedge clk) begin
        if (access_s4) begin
            count_rdata <= bank_rdata[access_addr[10:8]];
        end
    end

endmodule
