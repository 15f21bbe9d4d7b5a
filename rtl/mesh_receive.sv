// Mesh receive side: SNP, RSP and DAT buffers, their dispatch and their credit return.
module mesh_receive (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // MESH SNOOP RECEIVE
    input  logic         mesh_snp_rx_valid,
    input  logic [3:0]   mesh_snp_rx_opcode,
    input  logic [7:0]   mesh_snp_rx_txnid,
    input  logic [45:0]  mesh_snp_rx_addr,
    output logic         mesh_snp_rx_crd,

    // MESH RESPONSE RECEIVE
    input  logic         mesh_rsp_rx_valid,
    input  logic [3:0]   mesh_rsp_rx_opcode,
    input  logic [7:0]   mesh_rsp_rx_txnid,
    input  logic [7:0]   mesh_rsp_rx_dbid,
    output logic         mesh_rsp_rx_crd,

    // MESH DATA RECEIVE
    input  logic         mesh_dat_rx_valid,
    input  logic [3:0]   mesh_dat_rx_opcode,
    input  logic [7:0]   mesh_dat_rx_txnid,
    input  logic         mesh_dat_rx_dataid,
    input  logic [255:0] mesh_dat_rx_data,
    output logic         mesh_dat_rx_crd,

    // SNOOPS TO THE TRACKER
    output logic         snoop_valid,
    input  logic         snoop_ready,
    output logic [45:0]  snoop_addr,
    output logic [7:0]   snoop_txnid,
    output logic [3:0]   snoop_opcode,
    input  logic         snoop_answered,

    // RESPONSE DISPATCH
    output logic [7:0]   response_check_txnid,
    output logic [7:0]   response_txnid,
    output logic [7:0]   response_dbid,
    input  logic         comp_expected,
    input  logic         dbid_expected_buffer,
    input  logic         dbid_expected_merger,
    input  logic         dbid_ready,
    output logic         comp_accept,
    output logic         dbid_accept,

    // DATA DISPATCH
    output logic [7:0]   data_check_txnid,
    output logic         data_check_dataid,
    output logic [6:0]   data_slot,
    output logic         data_dataid,
    output logic [255:0] data_payload,
    input  logic         data_expected,
    input  logic         data_ready,
    output logic         data_accept,

    // EVENTS
    output logic         snoop_event,
    output logic         unknown_snoop_event,
    output logic         unexpected_response_event,
    output logic         unexpected_data_event,

    output logic         idle
);

    localparam logic [3:0] SNOOP_SHARED = 4'd1;
    localparam logic [3:0] SNOOP_UNIQUE = 4'd2;
    localparam logic [3:0] COMP         = 4'd1;
    localparam logic [3:0] COMP_DBID    = 4'd2;
    localparam logic [3:0] COMP_DATA    = 4'd1;

    // Credits are held back this many cycles after the core reset is released, so that a mesh
    // stop leaving reset a little later through its own synchronizer loses none.
    localparam logic [4:0] CREDIT_START = 5'd14;

    // PORT REGISTERS
    logic         snp_in_valid;
    logic [3:0]   snp_in_opcode;
    logic [7:0]   snp_in_txnid;
    logic [45:0]  snp_in_addr;
    logic         rsp_in_valid;
    logic [3:0]   rsp_in_opcode;
    logic [7:0]   rsp_in_txnid;
    logic [7:0]   rsp_in_dbid;
    logic         dat_in_valid;
    logic [3:0]   dat_in_opcode;
    logic [7:0]   dat_in_txnid;
    logic         dat_in_dataid;
    logic [255:0] dat_in_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snp_in_valid <= 1'b0;
            rsp_in_valid <= 1'b0;
            dat_in_valid <= 1'b0;
        end
        else begin
            snp_in_valid <= mesh_snp_rx_valid;
            rsp_in_valid <= mesh_rsp_rx_valid;
            dat_in_valid <= mesh_dat_rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (mesh_snp_rx_valid) begin
            snp_in_opcode <= mesh_snp_rx_opcode;
            snp_in_txnid  <= mesh_snp_rx_txnid;
            snp_in_addr   <= mesh_snp_rx_addr;
        end
        if (mesh_rsp_rx_valid) begin
            rsp_in_opcode <= mesh_rsp_rx_opcode;
            rsp_in_txnid  <= mesh_rsp_rx_txnid;
            rsp_in_dbid   <= mesh_rsp_rx_dbid;
        end
    end

    // Input register on the free-running clock, for the port-register skew window.
    always_ff @(posedge clk) begin
        if (mesh_dat_rx_valid) begin
            dat_in_opcode <= mesh_dat_rx_opcode;
            dat_in_txnid  <= mesh_dat_rx_txnid;
            dat_in_dataid <= mesh_dat_rx_dataid;
            dat_in_data   <= mesh_dat_rx_data;
        end
    end

    // HEAD REGISTERS
    // Each buffer keeps a copy of its head entry in a register, so that the tracker and the
    // dispatch decisions start from flops. A pop loads the entry behind the head, or the flit
    // arriving in that cycle when the buffer holds no other.

    // ARRIVAL CHECKS
    // A response or data flit is checked against its slot as it arrives, from the port
    // register, and the outcome is kept beside the entry. Only taking a flit changes a slot's
    // expectation for flits still in the buffer, so taking one clears the bit of every other
    // entry of the same opcode and transaction ID (and data ID), the arriving one included.

    // SNOOP BUFFER
    logic [57:0] snp_entry [4];
    logic [57:0] snp_in_entry;
    logic [57:0] snp_head_entry;
    logic [1:0]  snp_head;
    logic [1:0]  snp_tail;
    logic [2:0]  snp_count;
    logic        snp_pop;

    assign snp_in_entry = {snp_in_opcode, snp_in_txnid, snp_in_addr};
    assign snp_pop      = snoop_valid && snoop_ready;

    assign {snoop_opcode, snoop_txnid, snoop_addr} = snp_head_entry;

    always_ff @(posedge clk) begin
        if (snp_pop && snp_count != 3'd1) begin
            snp_head_entry <= snp_entry[snp_head + 2'd1];
        end
        else if ((snp_pop || snp_count == 3'd0) && snp_in_valid) begin
            snp_head_entry <= snp_in_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snp_head    <= '0;
            snp_tail    <= '0;
            snp_count   <= '0;
            snoop_valid <= 1'b0;
        end
        else begin
            if (snp_in_valid) begin
                snp_tail <= snp_tail + 2'd1;
            end
            if (snp_pop) begin
                snp_head <= snp_head + 2'd1;
            end
            if (snp_in_valid && !snp_pop) begin
                snp_count   <= snp_count + 3'd1;
                snoop_valid <= 1'b1;
            end
            else if (snp_pop && !snp_in_valid) begin
                snp_count   <= snp_count - 3'd1;
                snoop_valid <= snp_count != 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (snp_in_valid) begin
            snp_entry[snp_tail] <= snp_in_entry;
        end
    end

    // RESPONSE BUFFER
    logic [19:0] rsp_entry [8];
    logic [19:0] rsp_in_entry;
    logic [19:0] rsp_head_entry;
    logic [2:0]  rsp_head;
    logic [2:0]  rsp_tail;
    logic [3:0]  rsp_count;
    logic        rsp_valid;
    logic [3:0]  rsp_opcode;
    logic        rsp_unexpected;
    logic        rsp_pop;
    logic        rsp_taken;
    logic [7:0]  rsp_ok;
    logic        rsp_in_ok;
    logic        rsp_head_ok;
    logic [7:0]  rsp_same;               // entry has the opcode and transaction ID of the head
    logic        rsp_in_same;

    assign rsp_in_entry                                = {rsp_in_opcode, rsp_in_txnid, rsp_in_dbid};
    assign rsp_valid                                   = rsp_count != 4'd0;
    assign {rsp_opcode, response_txnid, response_dbid} = rsp_head_entry;

    assign response_check_txnid = rsp_in_txnid;
    assign rsp_in_ok             = (rsp_in_opcode == COMP && comp_expected)
                                   || (rsp_in_opcode == COMP_DBID && (rsp_in_txnid[7] ? dbid_expected_merger : dbid_expected_buffer));

    assign comp_accept    = rsp_valid && rsp_head_ok && rsp_opcode == COMP;
    assign dbid_accept    = rsp_valid && rsp_head_ok && rsp_opcode == COMP_DBID && dbid_ready;
    assign rsp_unexpected = rsp_valid && !rsp_head_ok;
    assign rsp_taken      = comp_accept || dbid_accept;
    assign rsp_pop        = rsp_taken || rsp_unexpected;

    for (genvar i = 0; i < 8; i++) begin : gen_rsp_same
        assign rsp_same[i] = rsp_entry[i][19:8] == rsp_head_entry[19:8];
    end

    assign rsp_in_same = rsp_in_entry[19:8] == rsp_head_entry[19:8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_head  <= '0;
            rsp_tail  <= '0;
            rsp_count <= '0;
        end
        else begin
            if (rsp_in_valid) begin
                rsp_tail <= rsp_tail + 3'd1;
            end
            if (rsp_pop) begin
                rsp_head <= rsp_head + 3'd1;
            end
            if (rsp_in_valid && !rsp_pop) begin
                rsp_count <= rsp_count + 4'd1;
            end
            else if (rsp_pop && !rsp_in_valid) begin
                rsp_count <= rsp_count - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_in_valid) begin
            rsp_entry[rsp_tail] <= rsp_in_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_pop && rsp_count != 4'd1) begin
            rsp_head_entry <= rsp_entry[rsp_head + 3'd1];
            rsp_head_ok    <= rsp_ok[rsp_head + 3'd1] && !(rsp_taken && rsp_same[rsp_head + 3'd1]);
        end
        else if ((rsp_pop || rsp_count == 4'd0) && rsp_in_valid) begin
            rsp_head_entry <= rsp_in_entry;
            rsp_head_ok    <= rsp_in_ok && !(rsp_taken && rsp_in_same);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (rsp_in_valid && rsp_tail == 3'(i)) begin
                rsp_ok[i] <= rsp_in_ok && !(rsp_taken && rsp_in_same);
            end
            else if (rsp_taken && rsp_same[i]) begin
                rsp_ok[i] <= 1'b0;
            end
        end
    end

    // DATA BUFFER
    logic [7:0]   dat_header [8];
    logic [255:0] dat_data [8];
    logic [7:0]   dat_in_header;
    logic [7:0]   dat_head_header;
    logic [7:0]   dat_entry_clk;
    logic [2:0]   dat_head;
    logic [2:0]   dat_tail;
    logic [3:0]   dat_count;
    logic         dat_valid;
    logic         dat_unexpected;
    logic         dat_pop;
    logic [7:0]   dat_ok;
    logic         dat_in_ok;
    logic         dat_head_ok;
    logic [7:0]   dat_same;              // entry has the slot and data ID of the head
    logic         dat_in_same;

    assign dat_in_header            = {dat_in_txnid[6:0], dat_in_dataid};
    assign dat_valid                = dat_count != 4'd0;
    assign {data_slot, data_dataid} = dat_head_header;
    assign data_payload             = dat_data[dat_head];

    assign data_check_txnid  = dat_in_txnid;
    assign data_check_dataid = dat_in_dataid;
    assign dat_in_ok         = dat_in_opcode == COMP_DATA && data_expected;

    assign data_accept    = dat_valid && dat_head_ok && data_ready;
    assign dat_unexpected = dat_valid && !dat_head_ok;
    assign dat_pop        = data_accept || dat_unexpected;

    for (genvar i = 0; i < 8; i++) begin : gen_dat_same
        assign dat_same[i] = dat_header[i] == dat_head_header;
    end

    assign dat_in_same = dat_in_header == dat_head_header;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dat_head  <= '0;
            dat_tail  <= '0;
            dat_count <= '0;
        end
        else begin
            if (dat_in_valid) begin
                dat_tail <= dat_tail + 3'd1;
            end
            if (dat_pop) begin
                dat_head <= dat_head + 3'd1;
            end
            if (dat_in_valid && !dat_pop) begin
                dat_count <= dat_count + 4'd1;
            end
            else if (dat_pop && !dat_in_valid) begin
                dat_count <= dat_count - 4'd1;
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_dat_entry
        clock_gate u_gate (
            .clk       (clk),
            .enable    (dat_in_valid && dat_tail == 3'(i)),
            .scan_en   (scan_en),
            .gated_clk (dat_entry_clk[i])
        );

        logic [7:0]   header;
        logic [255:0] data;

        always_ff @(posedge dat_entry_clk[i]) begin
            header <= dat_in_header;
            data   <= dat_in_data;
        end

        assign dat_header[i] = header;
        assign dat_data[i]   = data;
    end

    always_ff @(posedge clk) begin
        if (dat_pop && dat_count != 4'd1) begin
            dat_head_header <= dat_header[dat_head + 3'd1];
            dat_head_ok     <= dat_ok[dat_head + 3'd1] && !(data_accept && dat_same[dat_head + 3'd1]);
        end
        else if ((dat_pop || dat_count == 4'd0) && dat_in_valid) begin
            dat_head_header <= dat_in_header;
            dat_head_ok     <= dat_in_ok && !(data_accept && dat_in_same);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (dat_in_valid && dat_tail == 3'(i)) begin
                dat_ok[i] <= dat_in_ok && !(data_accept && dat_in_same);
            end
            else if (data_accept && dat_same[i]) begin
                dat_ok[i] <= 1'b0;
            end
        end
    end

    // CREDIT RETURN
    logic [4:0] start_count;
    logic       started;
    logic [2:0] snp_owed;
    logic [3:0] rsp_owed;
    logic [3:0] dat_owed;
    logic       snp_grant;
    logic       rsp_grant;
    logic       dat_grant;

    assign snp_grant = started && snp_owed != 3'd0;
    assign rsp_grant = started && rsp_owed != 4'd0;
    assign dat_grant = started && dat_owed != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_count     <= '0;
            started         <= 1'b0;
            snp_owed        <= 3'd4;
            rsp_owed        <= 4'd8;
            dat_owed        <= 4'd8;
            mesh_snp_rx_crd <= 1'b0;
            mesh_rsp_rx_crd <= 1'b0;
            mesh_dat_rx_crd <= 1'b0;
        end
        else begin
            if (!started) begin
                start_count <= start_count + 5'd1;
                started     <= start_count == CREDIT_START;
            end
            snp_owed        <= snp_owed + {2'd0, snoop_answered} - {2'd0, snp_grant};
            rsp_owed        <= rsp_owed + {3'd0, rsp_pop} - {3'd0, rsp_grant};
            dat_owed        <= dat_owed + {3'd0, dat_pop} - {3'd0, dat_grant};
            mesh_snp_rx_crd <= snp_grant;
            mesh_rsp_rx_crd <= rsp_grant;
            mesh_dat_rx_crd <= dat_grant;
        end
    end

    // EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_event               <= 1'b0;
            unknown_snoop_event       <= 1'b0;
            unexpected_response_event <= 1'b0;
            unexpected_data_event     <= 1'b0;
        end
        else begin
            snoop_event               <= snp_in_valid;
            unknown_snoop_event       <= snp_in_valid && snp_in_opcode != SNOOP_SHARED && snp_in_opcode != SNOOP_UNIQUE;
            unexpected_response_event <= rsp_unexpected;
            unexpected_data_event     <= dat_unexpected;
        end
    end

    assign idle = !snp_in_valid && !rsp_in_valid && !dat_in_valid && !snoop_valid && !rsp_valid && !dat_valid;

endmodule
