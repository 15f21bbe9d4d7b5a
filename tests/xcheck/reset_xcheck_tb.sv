// Four-state reset check: no control output of mesh_bridge is unknown once a reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n;
    logic reg_rst_n;
    int   failures = 0;
    bit   checking = 1'b0;

    always #0.4715 clk = ~clk;
    always #2.5 reg_clk = ~reg_clk;

    // OUTPUTS
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire [7:0]   axi_bid;
    wire [1:0]   axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire [7:0]   axi_rid;
    wire [511:0] axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rlast;
    wire         mesh_req_tx_valid;
    wire [3:0]   mesh_req_tx_opcode;
    wire [7:0]   mesh_req_tx_txnid;
    wire [45:0]  mesh_req_tx_addr;
    wire         mesh_snp_rx_crd;
    wire         mesh_rsp_tx_valid;
    wire [3:0]   mesh_rsp_tx_opcode;
    wire [7:0]   mesh_rsp_tx_txnid;
    wire [1:0]   mesh_rsp_tx_state;
    wire         mesh_rsp_rx_crd;
    wire         mesh_dat_tx_valid;
    wire [3:0]   mesh_dat_tx_opcode;
    wire [7:0]   mesh_dat_tx_txnid;
    wire         mesh_dat_tx_dataid;
    wire [1:0]   mesh_dat_tx_state;
    wire [255:0] mesh_dat_tx_data;
    wire [31:0]  mesh_dat_tx_be;
    wire         mesh_dat_rx_crd;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         reg_error;
    wire [15:0]  scan_out;

    mesh_bridge dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .reg_clk             (reg_clk),
        .reg_rst_n           (reg_rst_n),
        .axi_awvalid         (1'b0),
        .axi_awready         (axi_awready),
        .axi_awid            (8'd0),
        .axi_awaddr          (52'd0),
        .axi_awlen           (8'd0),
        .axi_awsize          (3'd6),
        .axi_awburst         (2'd1),
        .axi_wvalid          (1'b0),
        .axi_wready          (axi_wready),
        .axi_wdata           (512'd0),
        .axi_wstrb           (64'd0),
        .axi_wlast           (1'b0),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (1'b1),
        .axi_bid             (axi_bid),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (1'b0),
        .axi_arready         (axi_arready),
        .axi_arid            (8'd0),
        .axi_araddr          (52'd0),
        .axi_arlen           (8'd0),
        .axi_arsize          (3'd6),
        .axi_arburst         (2'd1),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (1'b1),
        .axi_rid             (axi_rid),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .axi_rlast           (axi_rlast),
        .mesh_req_tx_valid   (mesh_req_tx_valid),
        .mesh_req_tx_opcode  (mesh_req_tx_opcode),
        .mesh_req_tx_txnid   (mesh_req_tx_txnid),
        .mesh_req_tx_addr    (mesh_req_tx_addr),
        .mesh_req_tx_crd     (1'b0),
        .mesh_snp_rx_valid   (1'b0),
        .mesh_snp_rx_opcode  (4'd0),
        .mesh_snp_rx_txnid   (8'd0),
        .mesh_snp_rx_addr    (46'd0),
        .mesh_snp_rx_crd     (mesh_snp_rx_crd),
        .mesh_rsp_tx_valid   (mesh_rsp_tx_valid),
        .mesh_rsp_tx_opcode  (mesh_rsp_tx_opcode),
        .mesh_rsp_tx_txnid   (mesh_rsp_tx_txnid),
        .mesh_rsp_tx_state   (mesh_rsp_tx_state),
        .mesh_rsp_tx_crd     (1'b0),
        .mesh_rsp_rx_valid   (1'b0),
        .mesh_rsp_rx_opcode  (4'd0),
        .mesh_rsp_rx_txnid   (8'd0),
        .mesh_rsp_rx_dbid    (8'd0),
        .mesh_rsp_rx_state   (2'd0),
        .mesh_rsp_rx_crd     (mesh_rsp_rx_crd),
        .mesh_dat_tx_valid   (mesh_dat_tx_valid),
        .mesh_dat_tx_opcode  (mesh_dat_tx_opcode),
        .mesh_dat_tx_txnid   (mesh_dat_tx_txnid),
        .mesh_dat_tx_dataid  (mesh_dat_tx_dataid),
        .mesh_dat_tx_state   (mesh_dat_tx_state),
        .mesh_dat_tx_data    (mesh_dat_tx_data),
        .mesh_dat_tx_be      (mesh_dat_tx_be),
        .mesh_dat_tx_crd     (1'b0),
        .mesh_dat_rx_valid   (1'b0),
        .mesh_dat_rx_opcode  (4'd0),
        .mesh_dat_rx_txnid   (8'd0),
        .mesh_dat_rx_dataid  (1'b0),
        .mesh_dat_rx_state   (2'd0),
        .mesh_dat_rx_data    (256'd0),
        .mesh_dat_rx_crd     (mesh_dat_rx_crd),
        .reg_req             (1'b0),
        .reg_write           (1'b0),
        .reg_addr            (8'd0),
        .reg_wdata           (32'd0),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .reg_error           (reg_error),
        .scan_en             (1'b0),
        .scan_in             (16'd0),
        .scan_out            (scan_out)
    );

    // CONTROL OUTPUTS
    wire [14:0] core_controls = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                                 mesh_req_tx_valid, mesh_snp_rx_crd, mesh_rsp_tx_valid, mesh_rsp_rx_crd,
                                 mesh_dat_tx_valid, mesh_dat_rx_crd, scan_out[14:0] != 15'd0, 3'd0};
    wire [1:0]  port_controls = {reg_ack, scan_out[15]};

    always @(posedge clk) begin
        if (checking && $isunknown(core_controls)) begin
            $display("FAIL at %0t: unknown core control output %b", $realtime, core_controls);
            failures++;
        end
    end

    always @(posedge reg_clk) begin
        if (checking && $isunknown(port_controls)) begin
            $display("FAIL at %0t: unknown register-port control output %b", $realtime, port_controls);
            failures++;
        end
    end

    // RESET SEQUENCE
    initial begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #20;
        checking = 1'b1;
        #20;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #200;

        // core reset alone
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        #200;

        // register-port reset alone
        reg_rst_n = 1'b0;
        #20;
        reg_rst_n = 1'b1;
        #200;

        if (failures == 0) begin
            $display("reset_xcheck: 1 passed, 0 failed");
        end
        else begin
            $display("reset_xcheck: 0 passed, 1 failed (%0d unknown samples)", failures);
        end
        $finish;
    end

endmodule
