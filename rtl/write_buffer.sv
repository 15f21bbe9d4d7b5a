// Write line buffer: 128 slots in nine register-file macros, kept as a ring in AW order.
module write_buffer (
    input  logic         clk,
    input  logic         rst_n,

    // LINE INTAKE
    output logic         slot_available,
    output logic [6:0]   tail_slot,
    input  logic         write,
    input  logic [511:0] write_data,
    input  logic [63:0]  write_strobe,
    input  logic [63:0]  line_mask,
    input  logic         allocate,
    input  logic         allocate_full,
    input  logic         allocate_last,
    input  logic [7:0]   allocate_id,

    // FLIT READ
    input  logic         flit_read,
    input  logic [6:0]   flit_read_slot,
    input  logic         flit_read_half,

    // MERGE READ
    input  logic         merge_read_request,
    input  logic [6:0]   merge_read_slot,
    output logic         merge_read_grant,

    output logic [511:0] read_data,
    output logic [63:0]  read_mask,

    // LINE EVENTS
    input  logic [7:0]   response_check_txnid,  // arriving response, for dbid_expected
    input  logic [7:0]   response_txnid,        // response at the head, for dbid_accept
    output logic         dbid_expected,
    input  logic         dbid_accept,
    input  logic         partial_done,       // CompAck of a partial line sent
    input  logic [6:0]   partial_done_slot,
    input  logic         retire_write_valid,
    input  logic [7:0]   retire_write_txnid,

    // B RESPONSES
    output logic         b_push,
    output logic [7:0]   b_push_id,
    input  logic         b_space,

    output logic         idle
);

    // MACROS
    logic       read_enable;
    logic       merge_read;
    logic [6:0] read_slot;
    logic [7:0] column_read;

    assign merge_read_grant = merge_read_request && !flit_read;
    assign merge_read       = merge_read_grant;
    assign read_enable      = flit_read || merge_read;
    assign read_slot        = flit_read ? flit_read_slot : merge_read_slot;
    assign column_read      = merge_read ? 8'hFF : flit_read_half ? 8'hF0 : 8'h0F;

    for (genvar j = 0; j < 8; j++) begin : gen_column
        logic [63:0] bit_mask;

        for (genvar b = 0; b < 8; b++) begin : gen_byte
            assign bit_mask[8*b +: 8] = {8{write_strobe[8*j + b]}};
        end

        sram_2p_128x64 u_sram (
            .clk           (clk),
            .write_enable  (write),
            .write_address (tail_slot),
            .write_data    (write_data[64*j +: 64]),
            .write_mask    (bit_mask),
            .read_enable   (read_enable && column_read[j]),
            .read_address  (read_slot),
            .read_data     (read_data[64*j +: 64])
        );
    end

    sram_2p_128x64 u_mask_sram (
        .clk           (clk),
        .write_enable  (allocate),
        .write_address (tail_slot),
        .write_data    (line_mask),
        .write_mask    ({64{1'b1}}),
        .read_enable   (merge_read),
        .read_address  (read_slot),
        .read_data     (read_mask)
    );

    // RING
    // Slots are taken in AW line order. The B pointer passes slots once they are done and the
    // release pointer follows it over slots whose data has left.
    logic         dbid_received;
    logic         data_sent;
    logic [7:0]   tail;
    logic [7:0]   tail_after;              // tail + 1
    logic [7:0]   b_pointer;
    logic [7:0]   b_pointer_after;         // b_pointer + 1
    logic [7:0]   release_pointer;
    logic [7:0]   release_after;           // release_pointer + 1
    logic [6:0]   b_slot;
    logic [6:0]   release_slot;
    logic         b_step;
    logic         b_end;
    logic         release_step;
    logic [127:0] waiting;                   // full line, CompDBIDResp still to come
    logic [127:0] done;
    logic [127:0] freed;
    logic [127:0] burst_end;
    logic [7:0]   burst_id [128];
    logic         allocate_pending;
    logic [6:0]   allocate_slot;
    logic         allocate_pending_full;
    logic         allocate_pending_last;
    logic [7:0]   allocate_pending_id;
    logic [7:0]   allocated;               // tail as the slot flags see it
    logic         dbid_pending;            // CompDBIDResp taken last cycle, flags not yet written
    logic [6:0]   dbid_pending_slot;

    assign tail_slot      = tail[6:0];
    assign b_slot         = b_pointer[6:0];
    assign release_slot   = release_pointer[6:0];
    assign dbid_expected  = !response_check_txnid[7] && waiting[response_check_txnid[6:0]]
                            && !(dbid_pending && dbid_pending_slot == response_check_txnid[6:0]);
    assign dbid_received  = dbid_accept && !response_txnid[7];
    assign data_sent      = retire_write_valid && !retire_write_txnid[7];

    assign b_end        = burst_end[b_slot];
    assign b_step       = b_pointer != allocated && done[b_slot] && (!b_end || (b_space && !b_push));
    assign release_step = release_pointer != b_pointer && freed[release_slot];

    // Slot availability is registered and ignores a slot released in the same cycle. The
    // pointers keep their successors in flops, and the sums after those are kept as nets, so
    // that a step only picks values formed from flops.
    (* keep *) logic [7:0] tail_later;          // tail + 2
    (* keep *) logic [7:0] b_pointer_later;     // b_pointer + 2
    (* keep *) logic [7:0] release_later;       // release_pointer + 2

    assign tail_later      = tail_after + 8'd1;
    assign b_pointer_later = b_pointer_after + 8'd1;
    assign release_later   = release_after + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail            <= '0;
            tail_after      <= 8'd1;
            b_pointer_after <= 8'd1;
            release_pointer <= '0;
            release_after   <= 8'd1;
            slot_available  <= 1'b1;
        end
        else begin
            if (allocate) begin
                tail       <= tail_after;
                tail_after <= tail_later;
            end
            slot_available <= (allocate ? tail_after ^ release_pointer : tail ^ release_pointer) != 8'h80;
            if (b_step) begin
                b_pointer_after <= b_pointer_later;
            end
            if (release_step) begin
                release_pointer <= release_after;
                release_after   <= release_later;
            end
        end
    end

    // b_pointer and its copy b_id_slot below are both kept, or synthesis would merge them.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_pointer <= '0;
        end
        else if (b_step) begin
            b_pointer <= b_pointer_after;
        end
    end

    // B PUSH
    // A B response leaves from flops. axi_port sees it a cycle after the step, so a step that
    // pushes waits while the last push is on its way.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_push <= 1'b0;
        end
        else begin
            b_push <= b_step && b_end;
        end
    end

    // The burst ID is read every cycle through a copy of the B pointer, so that the step
    // decision and its flag lookups keep a small load.
    logic [6:0] b_id_slot;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            b_id_slot <= '0;
        end
        else if (b_step) begin
            b_id_slot <= b_pointer_after[6:0];
        end
    end

    always_ff @(posedge clk) begin
        b_push_id <= burst_id[b_id_slot];
    end

    // ALLOCATION AND RESPONSE STAGE
    // The slot flags and burst fields are written in the cycle after an allocation or a
    // CompDBIDResp, from flops, so that those late decisions do not reach the 128 slots. A
    // second CompDBIDResp for the slot in that cycle is refused by the check above.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocate_pending <= 1'b0;
            allocated        <= '0;
            dbid_pending     <= 1'b0;
        end
        else begin
            allocate_pending <= allocate;
            allocated        <= tail;
            dbid_pending     <= dbid_received;
        end
    end

    always_ff @(posedge clk) begin
        if (dbid_received) begin
            dbid_pending_slot <= response_txnid[6:0];
        end
    end

    always_ff @(posedge clk) begin
        allocate_slot         <= tail_slot;
        allocate_pending_full <= allocate_full;
        allocate_pending_last <= allocate_last;
        allocate_pending_id   <= allocate_id;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= '0;
            done    <= '0;
            freed   <= '0;
        end
        else begin
            for (int i = 0; i < 128; i++) begin
                if (allocate_pending && allocate_slot == 7'(i)) begin
                    waiting[i] <= allocate_pending_full;
                    done[i]    <= 1'b0;
                    freed[i]   <= 1'b0;
                end
                else begin
                    if (dbid_pending && dbid_pending_slot == 7'(i)) begin
                        waiting[i] <= 1'b0;
                        done[i]    <= 1'b1;
                    end
                    if (partial_done && partial_done_slot == 7'(i)) begin
                        done[i]  <= 1'b1;
                        freed[i] <= 1'b1;
                    end
                    if (data_sent && retire_write_txnid[6:0] == 7'(i)) begin
                        freed[i] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (allocate_pending) begin
            burst_end[allocate_slot] <= allocate_pending_last;
            burst_id[allocate_slot]  <= allocate_pending_id;
        end
    end

    assign idle = tail == release_pointer && !b_push;

endmodule
