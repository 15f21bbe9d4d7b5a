// AXI4 slave edge: AW, W and AR skid buffers, the B queue and the R output stage.
module axi_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         drain,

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

    // AXI WRITE RESPONSE
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [7:0]   axi_bid,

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
    output logic         axi_rlast,

    // BURSTS TO THE SPLITTER
    output logic         aw_valid,
    input  logic         aw_pop,
    output logic [7:0]   aw_id,
    output logic [51:0]  aw_addr,
    output logic [7:0]   aw_len,
    output logic [2:0]   aw_size,
    output logic [1:0]   aw_burst,

    output logic         w_valid,
    input  logic         w_pop,
    output logic [511:0] w_data,
    output logic [63:0]  w_strb,

    output logic         ar_valid,
    input  logic         ar_pop,
    output logic [7:0]   ar_id,
    output logic [51:0]  ar_addr,
    output logic [7:0]   ar_len,
    output logic [2:0]   ar_size,
    output logic [1:0]   ar_burst,

    // B QUEUE
    input  logic         b_push,
    input  logic [7:0]   b_push_id,
    output logic         b_space,

    // R LINES FROM THE MERGER
    input  logic         r_line_valid,
    output logic         r_line_ready,
    input  logic [511:0] r_line_data,
    input  logic [7:0]   r_line_id,
    input  logic [7:0]   r_line_beats,      // beats in the line minus one
    input  logic         r_line_last,       // line ends its burst

    output logic         idle
);

    localparam int ADDRESS_FIELDS = 73;     // id, address, length, size, burst
    localparam int WRITE_FIELDS   = 576;    // data and strobes

    // WRITE ADDRESS SKID
    logic                      aw_take;
    logic                      aw_head_load;
    logic                      aw_spare_valid;
    logic                      aw_spare_next;
    logic [ADDRESS_FIELDS-1:0] aw_fields;
    logic [ADDRESS_FIELDS-1:0] aw_head;
    logic [ADDRESS_FIELDS-1:0] aw_spare;

    assign aw_take       = axi_awvalid && axi_awready;
    assign aw_head_load  = !aw_valid || aw_pop;
    assign aw_spare_next = aw_spare_valid ? !aw_head_load : aw_take && !aw_head_load;
    assign aw_fields     = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_valid       <= 1'b0;
            aw_spare_valid <= 1'b0;
            axi_awready    <= 1'b0;
        end
        else begin
            if (aw_head_load) begin
                aw_valid <= aw_spare_valid || aw_take;
            end
            aw_spare_valid <= aw_spare_next;
            axi_awready    <= !aw_spare_next && !drain;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_head_load) begin
            aw_head <= aw_spare_valid ? aw_spare : aw_fields;
        end
        if (aw_take && !aw_head_load) begin
            aw_spare <= aw_fields;
        end
    end

    assign {aw_id, aw_addr, aw_len, aw_size, aw_burst} = aw_head;

    // READ ADDRESS SKID
    logic                      ar_take;
    logic                      ar_head_load;
    logic                      ar_spare_valid;
    logic                      ar_spare_next;
    logic [ADDRESS_FIELDS-1:0] ar_fields;
    logic [ADDRESS_FIELDS-1:0] ar_head;
    logic [ADDRESS_FIELDS-1:0] ar_spare;

    assign ar_take       = axi_arvalid && axi_arready;
    assign ar_head_load  = !ar_valid || ar_pop;
    assign ar_spare_next = ar_spare_valid ? !ar_head_load : ar_take && !ar_head_load;
    assign ar_fields     = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ar_valid       <= 1'b0;
            ar_spare_valid <= 1'b0;
            axi_arready    <= 1'b0;
        end
        else begin
            if (ar_head_load) begin
                ar_valid <= ar_spare_valid || ar_take;
            end
            ar_spare_valid <= ar_spare_next;
            axi_arready    <= !ar_spare_next && !drain;
        end
    end

    always_ff @(posedge clk) begin
        if (ar_head_load) begin
            ar_head <= ar_spare_valid ? ar_spare : ar_fields;
        end
        if (ar_take && !ar_head_load) begin
            ar_spare <= ar_fields;
        end
    end

    assign {ar_id, ar_addr, ar_len, ar_size, ar_burst} = ar_head;

    // BEATS DUE
    // W is taken only for bursts that the splitter has taken from the AW skid, so the bridge never
    // holds a beat whose AW a drain refuses. Counting at the pop keeps axi_awvalid off the counter.
    // At most three bursts of 256 beats can be due: the decoded burst and the two line descriptors.
    logic       w_due_some;
    logic       w_due_many;
    logic [9:0] w_due;                  // beats of popped bursts not yet taken
    logic [9:0] w_due_total;

    assign w_due_total = w_due + (aw_pop ? 10'(aw_len) + 10'd1 : 10'd0);
    assign w_due_some  = aw_pop || w_due != 10'd0;
    assign w_due_many  = w_due > 10'd1 || (aw_pop && (w_due != 10'd0 || aw_len != 8'd0));

    // WRITE DATA SKID
    logic                    w_take;
    logic                    w_head_load;
    logic                    w_spare_valid;
    logic                    w_spare_next;
    logic                    w_head_enable;
    logic                    w_spare_enable;
    logic                    w_ready_taken;
    logic                    w_ready_held;
    logic [WRITE_FIELDS-1:0] w_head;
    logic [WRITE_FIELDS-1:0] w_spare;

    assign w_take         = axi_wvalid && axi_wready;
    assign w_head_load    = !w_valid || w_pop;
    assign w_spare_next   = w_spare_valid ? !w_head_load : w_take && !w_head_load;
    assign w_head_enable  = w_head_load && (w_spare_valid || w_take);
    assign w_spare_enable = w_take && !w_head_load;

    // Both ready terms are formed without axi_wvalid, which only picks one of them.
    assign w_ready_taken = w_head_load && w_due_many;
    assign w_ready_held  = !(w_spare_valid && !w_head_load) && w_due_some;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid       <= 1'b0;
            w_spare_valid <= 1'b0;
            axi_wready    <= 1'b0;
            w_due         <= '0;
        end
        else begin
            if (w_head_load) begin
                w_valid <= w_spare_valid || w_take;
            end
            w_spare_valid <= w_spare_next;
            axi_wready    <= w_take ? w_ready_taken : w_ready_held;
            w_due         <= w_take ? w_due_total - 10'd1 : w_due_total;
        end
    end

    // The W registers take AXI inputs, so they stay on the free-running clock: behind a gate they
    // would miss the port-register skew window.
    always_ff @(posedge clk) begin
        if (w_head_enable) begin
            w_head <= w_spare_valid ? w_spare : {axi_wstrb, axi_wdata};
        end
    end

    always_ff @(posedge clk) begin
        if (w_spare_enable) begin
            w_spare <= {axi_wstrb, axi_wdata};
        end
    end

    assign {w_strb, w_data} = w_head;

    // B QUEUE
    logic       b_pop;
    logic       b_head_load;
    logic       b_spare_valid;
    logic [7:0] b_spare_id;

    assign b_pop       = axi_bvalid && axi_bready;
    assign b_head_load = !axi_bvalid || b_pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_bvalid    <= 1'b0;
            axi_bid       <= '0;
            b_spare_valid <= 1'b0;
            b_space       <= 1'b0;
        end
        else begin
            if (b_head_load) begin
                axi_bvalid <= b_spare_valid || b_push;
                axi_bid    <= b_spare_valid ? b_spare_id : b_push_id;
            end
            b_spare_valid <= b_spare_valid ? !b_head_load : b_push && !b_head_load;
            b_space       <= b_spare_valid ? b_head_load : !(b_push && !b_head_load);
        end
    end

    always_ff @(posedge clk) begin
        if (b_push && !b_head_load) begin
            b_spare_id <= b_push_id;
        end
    end

    // R OUTPUT
    logic       r_load;
    logic       r_beat_taken;
    logic       r_line_end;
    logic [7:0] r_beats_left;
    logic       r_burst_end;

    assign r_line_end   = r_beats_left == 8'd0;
    assign r_beat_taken = axi_rvalid && axi_rready;
    assign r_line_ready = !axi_rvalid || (r_beat_taken && r_line_end);
    assign r_load       = r_line_valid && r_line_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_rvalid   <= 1'b0;
            axi_rid      <= '0;
            axi_rlast    <= 1'b0;
            r_beats_left <= '0;
            r_burst_end  <= 1'b0;
        end
        else if (r_load) begin
            axi_rvalid   <= 1'b1;
            axi_rid      <= r_line_id;
            axi_rlast    <= r_line_last && r_line_beats == 8'd0;
            r_beats_left <= r_line_beats;
            r_burst_end  <= r_line_last;
        end
        else if (r_beat_taken) begin
            axi_rvalid   <= !r_line_end;
            axi_rlast    <= r_burst_end && r_beats_left == 8'd1;
            r_beats_left <= r_beats_left - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (r_load) begin
            axi_rdata <= r_line_data;
        end
    end

    // IDLE
    assign idle = !aw_valid && !aw_spare_valid && !w_valid && !w_spare_valid && w_due == 10'd0 && !ar_valid && !ar_spare_valid
                  && !axi_bvalid && !b_spare_valid && !axi_rvalid;

endmodule
