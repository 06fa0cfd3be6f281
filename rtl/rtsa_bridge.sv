// Clock-domain bridge between the AHB slave (hclk) and the register file (clk_core)
//
// A transfer crosses with a four-phase handshake: the hclk half loads the held address, direction and write data and
// raises request, the core half runs the transfer, loads the held read data and raises acknowledge, and both fall in
// turn. After a core reset the core half takes no transfer until the hclk half has seen the reset: the hclk half
// answers a low ready state with one request of its own, and the core half acknowledges that request without running
// it and only then reports ready. A transfer that met the reset is therefore answered ERROR and never runs late.
module rtsa_bridge (
    // hclk half
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        request_start,
    input  logic [15:2] request_address,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        link_done,
    output logic [31:0] link_rdata,
    output logic        link_error,
    output logic        core_ready,
    output logic        irq_pending,

    // clk_core half
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bus_rst_n,
    output logic        bus_req,
    output logic [15:0] bus_addr,
    output logic        bus_write,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error,
    input  logic        irq_core
);

    logic        request;
    logic        request_seen;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic        core_alive;

    // hclk half: a new request only once the last acknowledge is seen low
    logic        link_idle;
    logic        start;
    logic        recover;
    logic        transfer;
    logic [15:2] address_hold;
    logic        write_hold;
    logic [31:0] wdata_hold;

    assign link_idle = ~request & ~acknowledge_seen;
    assign start = request_start & link_idle;
    assign recover = ~core_ready & link_idle;
    assign link_done = transfer & acknowledge_seen;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
            transfer <= 1'b0;
        end else begin
            if (start | recover) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
            // A transfer that meets a core reset is void; its acknowledge then only closes the handshake
            if (start) begin
                transfer <= 1'b1;
            end else if (acknowledge_seen | ~core_ready) begin
                transfer <= 1'b0;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (start) begin
            address_hold <= request_address;
            write_hold <= request_write;
            wdata_hold <= request_wdata;
        end
    end

    // Synchronizers into hclk. They have no reset: after hresetn they must show the true state of the core
    // half at once, never a reset value.
    rtsa_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    rtsa_sync u_ready_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_alive),
        .q     (core_ready)
    );

    rtsa_sync u_irq_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (irq_core),
        .q     (irq_pending)
    );

    // Synchronizer into clk_core, also without reset, so that a request still high from before a core reset is
    // seen as it is
    rtsa_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_seen)
    );

    // clk_core half. After a reset, the first request seen is the hclk half's answer to the reset: it is
    // acknowledged without a transfer, and transfers are taken from the next request on. The ready state stays low
    // for at least two cycles after the reset ends, so even the shortest reset lasts longer than two hclk periods
    // and the hclk half always sees it before that acknowledge.
    logic [1:0] alive_stage;
    logic       recovered;
    logic       pending;
    logic       accept;

    assign recovered = ~core_alive & alive_stage[1] & request_seen;
    assign accept = core_alive & request_seen & ~acknowledge & ~pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_stage <= 2'b00;
            core_alive <= 1'b0;
            pending <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            alive_stage <= {alive_stage[0], 1'b1};
            if (recovered) begin
                core_alive <= 1'b1;
            end
            if (accept) begin
                pending <= 1'b1;
            end else if (bus_done) begin
                pending <= 1'b0;
            end
            if (bus_done | recovered) begin
                acknowledge <= 1'b1;
            end else if (~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // The request into the register file takes the reset at a clock edge with the register file, so that a
    // transfer is either taken whole at an edge or not at all
    always_ff @(posedge clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            bus_req <= 1'b0;
        end else begin
            bus_req <= accept;
        end
    end

    // Held read data and response
    logic [31:0] read_hold;
    logic        error_hold;

    always_ff @(posedge clk) begin
        if (bus_done) begin
            read_hold <= bus_rdata;
            error_hold <= bus_error;
        end
    end

    assign bus_addr = {address_hold, 2'b00};
    assign bus_write = write_hold;
    assign bus_wdata = wdata_hold;
    assign link_rdata = read_hold;
    assign link_error = error_hold;

endmodule
