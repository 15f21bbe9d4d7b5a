// Register port in reg_clk, carried to the clk domain by a level handshake.
module reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        clk,
    input  logic        core_rst_n,         // synchronized core reset
    input  logic        scan_en,

    // REGISTER PORT PINS
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,

    // CORE SIDE
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    // REGISTER PORT DOMAIN
    logic        port_rst_n;
    logic        core_active;           // core reset released, seen in reg_clk
    logic        ack_level_sync;
    logic        request_level;
    logic        request_write;
    logic [7:0]  request_addr;
    logic [31:0] request_wdata;
    logic        accept;
    logic        take;

    // CORE DOMAIN
    logic        request_level_sync;
    logic        ack_level;
    logic        start;
    logic        access_clk;
    logic        response_clk;
    logic [31:0] response_rdata;
    logic        response_error;

    // RESET AND SYNCHRONIZERS
    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .rst_n_out (port_rst_n)
    );

    sync_cell u_core_active_sync (
        .clk      (reg_clk),
        .rst_n    (port_rst_n),
        .data_in  (core_rst_n),
        .data_out (core_active)
    );

    sync_cell u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (port_rst_n),
        .data_in  (ack_level),
        .data_out (ack_level_sync)
    );

    sync_cell u_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (request_level),
        .data_out (request_level_sync)
    );

    // REQUEST
    // A port reset clears the acknowledge synchronizer at once, while the core side drops
    // ack_level within four clk cycles of the request falling. The reset lasts at least two
    // reg_clk edges, so a new request never meets a stale acknowledge.
    assign accept = reg_req && !reg_ack && !request_level && !ack_level_sync;

    // The acknowledge is held while the core is in reset, and the request stays up so that
    // the core performs it again after the reset.
    assign take = request_level && ack_level_sync && core_active;

    always_ff @(posedge reg_clk) begin
        if (!port_rst_n) begin
            request_level <= 1'b0;
        end
        else if (accept) begin
            request_level <= 1'b1;
        end
        else if (take) begin
            request_level <= 1'b0;
        end
    end

    // The request flops have no reset. The core side may be sampling them when a port
    // reset arrives, and a half-cleared request could write a register it never addressed.
    always_ff @(posedge reg_clk) begin
        if (accept) begin
            request_write <= reg_write;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // CORE ACCESS
    assign start = request_level_sync && !ack_level && !access_valid;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            access_valid <= 1'b0;
        end
        else begin
            access_valid <= start;
        end
    end

    clock_gate u_access_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= request_write;
        access_addr  <= request_addr;
        access_wdata <= request_wdata;
    end

    // CORE RESPONSE
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            ack_level <= 1'b0;
        end
        else if (access_valid) begin
            ack_level <= 1'b1;
        end
        else if (!request_level_sync) begin
            ack_level <= 1'b0;
        end
    end

    clock_gate u_response_gate (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    // The response flops have no reset. A core reset must not change them while reg_clk
    // may still see the acknowledge of the access that loaded them.
    always_ff @(posedge response_clk) begin
        response_rdata <= access_rdata;
        response_error <= access_error;
    end

    // ACKNOWLEDGE
    always_ff @(posedge reg_clk) begin
        if (!port_rst_n) begin
            reg_ack <= 1'b0;
        end
        else if (take) begin
            reg_ack <= 1'b1;
        end
        else if (!reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (!port_rst_n) begin
            reg_rdata <= '0;
            reg_error <= 1'b0;
        end
        else if (take) begin
            reg_rdata <= response_rdata;
            reg_error <= response_error;
        end
    end

endmodule
