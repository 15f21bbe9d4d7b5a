// Coherent mesh port width and burst bridge between one AXI4 agent and one mesh stop.
module mesh_bridge #(
    parameter int REPLAY_DEPTH = 16
) (
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // AXI WRITE ADDRESS
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [7:0]   axi_awid,
    input  logic [51:0]  axi_awaddr,
    input  logic [7:0]   axi_awlen,
    input  logic [2:0]   axi_awsize,
    input  logic [1:0]   axi_awburst,

    // AXI WRITE DATA
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [511:0] axi_wdata,
    input  logic [63:0]  axi_wstrb,
    input  logic         axi_wlast,

    // AXI WRITE RESPONSE
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [7:0]   axi_bid,
    output logic [1:0]   axi_bresp,

    // AXI READ ADDRESS
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [7:0]   axi_arid,
    input  logic [51:0]  axi_araddr,
    input  logic [7:0]   axi_arlen,
    input  logic [2:0]   axi_arsize,
    input  logic [1:0]   axi_arburst,

    // AXI READ DATA
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [7:0]   axi_rid,
    output logic [511:0] axi_rdata,
    output logic [1:0]   axi_rresp,
    output logic         axi_rlast,

    // MESH REQUEST TRANSMIT
    output logic         mesh_req_tx_valid,
    output logic [3:0]   mesh_req_tx_opcode,
    output logic [7:0]   mesh_req_tx_txnid,
    output logic [45:0]  mesh_req_tx_addr,
    input  logic         mesh_req_tx_crd,

    // MESH SNOOP RECEIVE
    input  logic         mesh_snp_rx_valid,
    input  logic [3:0]   mesh_snp_rx_opcode,
    input  logic [7:0]   mesh_snp_rx_txnid,
    input  logic [45:0]  mesh_snp_rx_addr,
    output logic         mesh_snp_rx_crd,

    // MESH RESPONSE TRANSMIT
    output logic         mesh_rsp_tx_valid,
    output logic [3:0]   mesh_rsp_tx_opcode,
    output logic [7:0]   mesh_rsp_tx_txnid,
    output logic [1:0]   mesh_rsp_tx_state,
    input  logic         mesh_rsp_tx_crd,

    // MESH RESPONSE RECEIVE
    input  logic         mesh_rsp_rx_valid,
    input  logic [3:0]   mesh_rsp_rx_opcode,
    input  logic [7:0]   mesh_rsp_rx_txnid,
    input  logic [7:0]   mesh_rsp_rx_dbid,
    input  logic [1:0]   mesh_rsp_rx_state,
    output logic         mesh_rsp_rx_crd,

    // MESH DATA TRANSMIT
    output logic         mesh_dat_tx_valid,
    output logic [3:0]   mesh_dat_tx_opcode,
    output logic [7:0]   mesh_dat_tx_txnid,
    output logic         mesh_dat_tx_dataid,
    output logic [1:0]   mesh_dat_tx_state,
    output logic [255:0] mesh_dat_tx_data,
    output logic [31:0]  mesh_dat_tx_be,
    input  logic         mesh_dat_tx_crd,

    // MESH DATA RECEIVE
    input  logic         mesh_dat_rx_valid,
    input  logic [3:0]   mesh_dat_rx_opcode,
    input  logic [7:0]   mesh_dat_rx_txnid,
    input  logic         mesh_dat_rx_dataid,
    input  logic [1:0]   mesh_dat_rx_state,
    input  logic [255:0] mesh_dat_rx_data,
    output logic         mesh_dat_rx_crd,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_error,

    // SCAN
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    assign scan_out = '0;

endmodule
