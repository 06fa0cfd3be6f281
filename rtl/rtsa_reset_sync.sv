// Core reset in three forms. rst_sync_n is asserted at once and released on the second clock edge, and holds the
// port flops and the bridge's handshake. rst_clocked_n follows it through a two-flop synchronizer, so it is
// asserted and released just after a clock edge, and every other core register takes it. The registers that drive
// an SRAM input take rst_clocked_n synchronously and test_rst_n asynchronously, so in operation they change only
// at clock edges, and in test mode the tester still resets the whole core at once.
module rtsa_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n,
    output logic rst_clocked_n,
    output logic test_rst_n
);

    logic stage1;
    logic stage2;
    logic clocked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // stage2 falls at any moment, so its assertion is synchronized like any crossing
    rtsa_sync u_assert_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (stage2),
        .q     (clocked)
    );

    // In test mode the tester drives the core reset directly
    assign rst_sync_n = test_mode ? rst_n : stage2;
    assign rst_clocked_n = test_mode ? rst_n : clocked;
    assign test_rst_n = test_mode ? rst_n : 1'b1;

endmodule
