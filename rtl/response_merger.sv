// Line slots that join returning data, responses and partial-write bytes into completions.
module response_merger (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // SLOT ALLOCATION
    output logic         read_slot_available,
    output logic [6:0]   read_slot,
    input  logic         read_allocate,
    input  logic [7:0]   read_allocate_id,
    input  logic [7:0]   read_allocate_beats,   // the cycle after read_allocate
    input  logic         read_allocate_last,

    output logic         partial_slot_available,
    output logic [6:0]   partial_slot,
    input  logic         partial_allocate,
    input  logic [45:0]  partial_allocate_addr,
    input  logic [6:0]   buffer_tail_slot,

    // DATA FLITS FROM THE MESH
    input  logic [7:0]   data_check_txnid,      // arriving flit, for data_expected
    input  logic         data_check_dataid,
    output logic         data_expected,
    input  logic [6:0]   data_slot,             // flit at the head, for data_accept
    input  logic         data_dataid,
    input  logic [255:0] data_payload,
    output logic         data_ready,
    input  logic         data_accept,

    // RESPONSES FROM THE MESH
    input  logic [7:0]   response_check_txnid,  // arriving response, for the expected flags
    output logic         comp_expected,
    output logic         dbid_expected,
    input  logic [7:0]   response_txnid,        // response at the head, for the accepts
    input  logic         comp_accept,
    input  logic         dbid_accept,

    // TRACKER
    input  logic         snoop_done_valid,
    input  logic [7:0]   snoop_done_txnid,
    input  logic [3:0]   snoop_done_opcode,
    input  logic         snoop_done_hit,
    input  logic [7:0]   snoop_done_slot,
    output logic         retire_read_ahead_valid,   // a read line completes, retired in the tracker a cycle later
    output logic [7:0]   retire_read_ahead_txnid,
    input  logic         retire_write_valid,
    input  logic [7:0]   retire_write_txnid,

    output logic         snoop_answered,

    // RESPONSES TO THE PACKER
    output logic         response_valid,
    input  logic         response_ready,
    output logic [3:0]   response_opcode,
    output logic [7:0]   response_out_txnid,
    output logic [1:0]   response_state,

    output logic         writeback_valid,
    input  logic         writeback_ready,
    output logic [7:0]   writeback_txnid,
    output logic [45:0]  writeback_addr,

    output logic         snoop_data_valid,
    output logic [7:0]   snoop_data_txnid,
    output logic [4:0]   snoop_data_slot,
    input  logic         snoop_data_done,

    input  logic [4:0]   snooped_query,
    output logic         snooped_answer,

    // FLIT READ
    input  logic         flit_read,
    input  logic [6:0]   flit_read_slot,
    input  logic         flit_read_half,
    output logic [255:0] flit_data,

    // MERGE READ FROM THE WRITE BUFFER
    output logic         merge_read_request,
    output logic [6:0]   merge_read_slot,
    input  logic         merge_read_grant,
    input  logic [511:0] buffer_read_data,
    input  logic [63:0]  buffer_read_mask,
    output logic         partial_done,
    output logic [6:0]   partial_done_slot,

    // R LINES
    output logic         r_line_valid,
    input  logic         r_line_ready,
    output logic [511:0] r_line_data,
    output logic [7:0]   r_line_id,
    output logic [7:0]   r_line_beats,
    output logic         r_line_last,

    output logic         idle
);

    localparam logic [6:0] LAST_READ_SLOT = 7'd95;
    localparam logic [6:0] READ_SLOTS     = 7'd96;

    localparam logic [3:0] SNOOP_SHARED   = 4'd1;
    localparam logic [3:0] SNOOP_UNIQUE   = 4'd2;
    localparam logic [3:0] SNOOP_RESPONSE = 4'd1;
    localparam logic [3:0] COMP_ACK       = 4'd2;
    localparam logic [1:0] STATE_I        = 2'd0;
    localparam logic [1:0] STATE_UD       = 2'd3;

    // SLOT STATE
    // Slots 0 to 95 serve reads in AR order. Slots 96 to 127 serve partial writes, whose line
    // address is kept here for the WriteBackFull.
    logic [127:0] busy;
    logic [127:0] half_low;
    logic [127:0] half_high;
    logic [127:0] complete;

    logic [6:0]   read_tail;
    logic [6:0]   read_next;
    logic [6:0]   read_count;
    logic [7:0]   read_id [96];
    logic [7:0]   read_beats [96];
    logic [95:0]  read_last;
    logic         read_pending;         // read slot allocated last cycle, flags not yet written
    logic [6:0]   read_pending_slot;
    logic [7:0]   read_pending_id;

    logic [5:0]   partial_tail;
    logic [5:0]   partial_release;
    logic [4:0]   partial_tail_index;
    logic [4:0]   partial_release_index;
    logic [45:0]  partial_addr [32];
    logic [6:0]   partial_buffer_slot [32];
    logic [31:0]  comp;
    logic [31:0]  merging;
    logic [31:0]  owned;
    logic [31:0]  snooped;
    logic         snooped_set;          // a data answer marks slot snooped_set_index
    logic [4:0]   snooped_set_index;
    logic [31:0]  dbid_taken;
    logic [31:0]  retired;

    assign partial_tail_index    = partial_tail[4:0];
    assign partial_release_index = partial_release[4:0];

    assign read_slot              = read_tail;
    assign partial_slot           = {2'b11, partial_tail_index};

    // MESH CHECKS
    // Flits are checked as they arrive, and taken later from the head of their buffer.
    logic [6:0] data_check_slot;
    logic [6:0] response_check_slot;
    logic [4:0] response_check_index;
    logic       response_check_partial;
    logic [4:0] response_index;
    logic       response_partial;

    // Each half is looked up as one flag per slot, formed before the slot multiplexer.
    logic [127:0] wait_low;
    logic [127:0] wait_high;

    assign wait_low         = busy & ~half_low;
    assign wait_high        = busy & ~half_high;
    assign data_check_slot        = data_check_txnid[6:0];
    assign data_expected          = data_check_txnid[7] && (data_check_dataid ? wait_high[data_check_slot] : wait_low[data_check_slot]);
    assign response_check_slot    = response_check_txnid[6:0];
    assign response_check_index   = response_check_slot[4:0];
    assign response_check_partial = response_check_txnid[7:5] == 3'b111;
    assign comp_expected          = response_check_partial && busy[response_check_slot] && !comp[response_check_index];
    assign dbid_expected          = response_check_partial && owned[response_check_index] && !dbid_taken[response_check_index];
    assign response_index         = response_txnid[4:0];
    assign response_partial       = response_txnid[7:5] == 3'b111;

    // DATA WRITE STAGE
    logic         data_valid;
    logic [6:0]   data_write_slot;
    logic         data_write_half;
    logic [255:0] data_write_payload;
    logic         data_write;
    logic         data_line_done;
    logic         data_clk;
    logic         merge_write_low;
    logic         merge_write_high;

    assign data_write     = data_valid && !(data_write_half ? merge_write_high : merge_write_low);
    assign data_ready     = !data_valid || data_write;
    assign data_line_done = data_write && (data_write_half ? half_low[data_write_slot] : half_high[data_write_slot]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid      <= 1'b0;
            data_write_slot <= '0;
            data_write_half <= 1'b0;
        end
        else if (data_accept) begin
            data_valid      <= 1'b1;
            data_write_slot <= data_slot;
            data_write_half <= data_dataid;
        end
        else if (data_write) begin
            data_valid <= 1'b0;
        end
    end

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_accept),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_write_payload <= data_payload;
    end

    assign retire_read_ahead_valid = data_line_done && data_write_slot[6:5] != 2'b11;
    assign retire_read_ahead_txnid = {1'b1, data_write_slot};

    // SNOOP QUEUE
    logic [3:0] snoop_valid;
    logic [7:0] snoop_txnid [4];
    logic [3:0] snoop_with_data;
    logic [4:0] snoop_index [4];
    logic [1:0] snoop_head;
    logic [1:0] snoop_tail;
    logic       snoop_push;
    logic       snoop_push_data;
    logic       snoop_pop;
    logic       snoop_head_valid;
    logic       snoop_head_data;
    logic       snoop_response;
    logic       snoop_first;
    logic       ack_response;

    // A line that has answered a snoop with data holds no valid copy any more, although it stays
    // owned for its WriteBackFull. The mark of the answer of the cycle before is not yet in
    // snooped, so it is compared here as well.
    logic [31:0] owned_unsnooped;
    logic        snooped_pending;

    assign owned_unsnooped  = owned & ~snooped;
    assign snooped_pending  = snooped_set && snooped_set_index == snoop_done_slot[4:0];
    assign snoop_push       = snoop_done_valid;
    assign snoop_push_data  = snoop_done_hit && snoop_done_slot[7:5] == 3'b111 && owned_unsnooped[snoop_done_slot[4:0]] && !snooped_pending
                              && (snoop_done_opcode == SNOOP_SHARED || snoop_done_opcode == SNOOP_UNIQUE);
    assign snoop_head_valid = snoop_valid[snoop_head];
    assign snoop_head_data  = snoop_with_data[snoop_head];
    assign snoop_response   = snoop_head_valid && !snoop_head_data;
    assign snoop_pop        = (snoop_first && response_ready) || snoop_data_done;
    assign snoop_answered   = snoop_pop;

    assign snoop_data_txnid = snoop_txnid[snoop_head];
    assign snoop_data_slot  = snoop_index[snoop_head];

    // snoop_data_valid, a data answer at the head, is a flop for the packer's DAT issue. It is
    // formed for both outcomes of this cycle's pop, including a snoop pushed into an empty queue.
    logic [1:0] snoop_head_after;
    logic       data_at_head;
    logic       data_after_head;

    assign snoop_head_after = snoop_head + 2'd1;
    assign data_at_head     = snoop_push && snoop_tail == snoop_head ? snoop_push_data
                                                                     : snoop_head_valid && snoop_head_data;
    assign data_after_head  = snoop_push && snoop_tail == snoop_head_after ? snoop_push_data
                                                                           : snoop_valid[snoop_head_after] && snoop_with_data[snoop_head_after];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_valid      <= '0;
            snoop_head       <= '0;
            snoop_tail       <= '0;
            snoop_data_valid <= 1'b0;
        end
        else begin
            snoop_data_valid <= snoop_pop ? data_after_head : data_at_head;
            if (snoop_push) begin
                snoop_valid[snoop_tail] <= 1'b1;
                snoop_tail              <= snoop_tail + 2'd1;
            end
            if (snoop_pop) begin
                snoop_valid[snoop_head] <= 1'b0;
                snoop_head              <= snoop_head + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (snoop_push) begin
            snoop_txnid[snoop_tail]     <= snoop_done_txnid;
            snoop_with_data[snoop_tail] <= snoop_push_data;
            snoop_index[snoop_tail]     <= snoop_done_slot[4:0];
        end
    end

    // MERGE
    // A partial line passes five stages of one line each: the pick, the lookup of its
    // write-buffer slot, the write-buffer read, the bytes stage that registers the read data and
    // mask, and the merge write. Merged lines wait in merge order in the ack queue for CompAck,
    // and acknowledged lines are picked for their WriteBackFull.
    localparam logic [2:0] ACK_DEPTH = 3'd4;

    logic [31:0]  merge_ready;
    logic         merge_found;
    logic [4:0]   merge_pick;
    logic         merge_take;
    logic         merge_room;           // the ack queue can take every line from the bytes stage on
    logic         lookup_valid;
    logic [4:0]   lookup_index;
    logic         lookup_move;
    logic         fetch_valid;
    logic         fetch_take;
    logic [4:0]   fetch_index;
    logic [6:0]   fetch_buffer_slot;    // write-buffer slot of fetch_index, a flop for the read address
    logic         bytes_valid;
    logic [4:0]   bytes_index;
    logic [6:0]   bytes_buffer_slot;
    logic         merge_valid;
    logic [4:0]   merge_index;
    logic [6:0]   merge_buffer_slot;
    logic         merge_low;            // halves still to be written
    logic         merge_high;
    logic         merge_waited;
    logic         merge_yield;
    logic         merge_done;
    logic [511:0] merge_data;
    logic [63:0]  merge_mask;

    for (genvar p = 0; p < 32; p++) begin : gen_merge_ready
        assign merge_ready[p] = complete[96 + p] && comp[p] && !merging[p];
    end

    always_comb begin
        merge_found = 1'b0;
        merge_pick  = '0;
        for (int p = 31; p >= 0; p--) begin
            if (merge_ready[p]) begin
                merge_found = 1'b1;
                merge_pick  = 5'(p);
            end
        end
    end

    // STAGE MOVES
    assign merge_read_request = fetch_valid && merge_room;
    assign merge_read_slot    = fetch_buffer_slot;
    assign fetch_take         = !fetch_valid || merge_read_grant;
    assign lookup_move        = lookup_valid && fetch_take;
    assign merge_take         = merge_found && (!lookup_valid || fetch_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            fetch_valid  <= 1'b0;
            bytes_valid  <= 1'b0;
        end
        else begin
            lookup_valid <= merge_take || (lookup_valid && !fetch_take);
            fetch_valid  <= lookup_move || (fetch_valid && !merge_read_grant);
            bytes_valid  <= merge_read_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_take) begin
            lookup_index <= merge_pick;
        end
        if (lookup_move) begin
            fetch_index       <= lookup_index;
            fetch_buffer_slot <= partial_buffer_slot[lookup_index];
        end
        if (merge_read_grant) begin
            bytes_index       <= fetch_index;
            bytes_buffer_slot <= fetch_buffer_slot;
        end
        if (bytes_valid) begin
            merge_index       <= bytes_index;
            merge_buffer_slot <= bytes_buffer_slot;
        end
    end

    // Some merge and flit registers lie on port paths, so both stay on the free-running clock.
    always_ff @(posedge clk) begin
        if (bytes_valid) begin
            merge_data <= buffer_read_data;
            merge_mask <= buffer_read_mask;
        end
    end

    // MERGE WRITE
    // The two halves of the merged line can be written in different cycles, each beside a data
    // flit that writes the other half. In its first cycle the merge leaves its half to a data
    // flit, unless the next line is in the bytes stage. Later it goes first. It is therefore
    // done by the cycle in which the next line's bytes are registered, and the read grant needs
    // no look at this stage.
    assign merge_yield      = !merge_waited && !bytes_valid;
    assign merge_write_low  = merge_valid && merge_low && !(merge_yield && data_valid && !data_write_half);
    assign merge_write_high = merge_valid && merge_high && !(merge_yield && data_valid && data_write_half);
    assign merge_done       = merge_valid && !(merge_yield && data_valid && (data_write_half ? merge_high : merge_low));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid  <= 1'b0;
            merge_low    <= 1'b0;
            merge_high   <= 1'b0;
            merge_waited <= 1'b0;
        end
        else if (bytes_valid) begin
            merge_valid  <= 1'b1;
            merge_low    <= 1'b1;
            merge_high   <= 1'b1;
            merge_waited <= 1'b0;
        end
        else begin
            merge_valid  <= merge_valid && !merge_done;
            merge_low    <= merge_low && !merge_write_low;
            merge_high   <= merge_high && !merge_write_high;
            merge_waited <= merge_valid;
        end
    end

    // ACK QUEUE
    // A line reaches the read grant only while the queue has room for it and for every line
    // ahead of it in the bytes and merge stages, so a merge never waits for the queue. The room
    // is registered, formed from the next state of the queue and the stages, because the read
    // request also holds write data in the packer.
    logic [4:0] ack_index [4];
    logic [6:0] ack_buffer_slot [4];
    logic [1:0] ack_head;
    logic [1:0] ack_tail;
    logic [2:0] ack_count;
    logic [4:0] ack_head_index;
    logic       ack_taken;
    logic       ack_turn;               // a SnpResp has left while CompAck waited
    logic [2:0] ack_count_next;
    logic       merge_valid_next;

    assign ack_count_next    = ack_count + {2'd0, merge_done} - {2'd0, ack_taken};
    assign merge_valid_next  = bytes_valid || (merge_valid && !merge_done);
    assign ack_head_index    = ack_index[ack_head];
    assign ack_response      = ack_count != 3'd0;
    assign ack_taken         = ack_response && !snoop_first && response_ready;
    assign partial_done      = ack_taken;
    assign partial_done_slot = ack_buffer_slot[ack_head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_head   <= '0;
            ack_tail   <= '0;
            ack_count  <= '0;
            merge_room <= 1'b1;
        end
        else begin
            if (merge_done) begin
                ack_tail <= ack_tail + 2'd1;
            end
            if (ack_taken) begin
                ack_head <= ack_head + 2'd1;
            end
            ack_count  <= ack_count_next;
            merge_room <= ack_count_next + {2'd0, merge_read_grant} + {2'd0, merge_valid_next} < ACK_DEPTH;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_done) begin
            ack_index[ack_tail]       <= merge_index;
            ack_buffer_slot[ack_tail] <= merge_buffer_slot;
        end
    end

    // RESPONSES
    // A waiting SnpResp goes ahead of CompAck, but once a SnpResp has left while CompAck waits,
    // CompAck takes the next credit. A snoop stream, which only its credits bound, would
    // otherwise hold CompAck, and with it B, for as long as it lasts.
    assign snoop_first        = snoop_response && !ack_turn;
    assign response_valid     = snoop_response || ack_response;
    assign response_opcode    = snoop_first ? SNOOP_RESPONSE : COMP_ACK;
    assign response_out_txnid = snoop_first ? snoop_txnid[snoop_head] : {3'b111, ack_head_index};
    assign response_state     = snoop_first ? STATE_I : STATE_UD;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_turn <= 1'b0;
        end
        else if (ack_taken) begin
            ack_turn <= 1'b0;
        end
        else if (snoop_first && response_ready && ack_response) begin
            ack_turn <= 1'b1;
        end
    end

    // WRITEBACK
    logic [31:0] writeback_wait;        // CompAck sent, WriteBackFull not yet picked
    logic        writeback_found;
    logic [4:0]  writeback_pick;
    logic        writeback_load;
    logic [4:0]  writeback_index;

    always_comb begin
        writeback_found = 1'b0;
        writeback_pick  = '0;
        for (int p = 31; p >= 0; p--) begin
            if (writeback_wait[p]) begin
                writeback_found = 1'b1;
                writeback_pick  = 5'(p);
            end
        end
    end

    assign writeback_load  = writeback_found && (!writeback_valid || writeback_ready);
    assign writeback_txnid = {3'b111, writeback_index};
    assign writeback_addr  = partial_addr[writeback_index];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end
        else begin
            writeback_valid <= writeback_load || (writeback_valid && !writeback_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (writeback_load) begin
            writeback_index <= writeback_pick;
        end
    end

    // R READ
    // The slot after the line on the read port is read ahead. A line that the R stage could
    // not take is simply read again, since its slot stays put until it is taken. The line on
    // the read port is the next one exactly when the read ahead and the R load agree.
    // The complete flags of the next two slots are kept in flops, formed a cycle ahead for
    // both outcomes of the R load, so that the read address starts from flops and axi_rready
    // only picks a result.
    logic [6:0] read_after;
    logic [6:0] read_after_next;        // the slot after read_after
    logic       next_complete;
    logic       after_complete;
    logic [2:0] complete_ahead;         // next state of complete for read_next, read_after and the slot after
    logic       r_read_ahead;
    logic       r_read;
    logic [6:0] r_read_slot;
    logic       r_load;
    logic       r_release;
    logic [6:0] r_release_slot;

    assign r_load         = r_line_valid && r_line_ready;
    assign r_read_ahead   = r_line_valid && after_complete;
    assign r_read_slot    = r_read_ahead ? read_after : read_next;
    assign r_read         = !flit_read && (r_read_ahead || next_complete);

    // The burst fields are read through a copy of read_next, so that the read address keeps a
    // small load. Both are kept, or synthesis would merge them.
    logic [6:0] read_field_slot;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_next <= '0;
        end
        else if (r_load) begin
            read_next <= read_after;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_field_slot <= '0;
        end
        else if (r_load) begin
            read_field_slot <= read_after;
        end
    end

    assign r_line_id    = read_id[read_field_slot];
    assign r_line_beats = read_beats[read_field_slot];
    assign r_line_last  = read_last[read_field_slot];

    always_comb begin
        logic [6:0] slot [3];
        slot[0] = read_next;
        slot[1] = read_after;
        slot[2] = read_after_next;
        for (int k = 0; k < 3; k++) begin
            complete_ahead[k] = (complete[slot[k]] || (data_line_done && data_write_slot == slot[k]))
                                && !(read_pending && read_pending_slot == slot[k])
                                && !(r_release && r_release_slot == slot[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_line_valid   <= 1'b0;
            next_complete  <= 1'b0;
            after_complete <= 1'b0;
            r_release      <= 1'b0;
        end
        else begin
            r_line_valid   <= r_read && r_read_ahead == r_load;
            next_complete  <= r_load ? complete_ahead[1] : complete_ahead[0];
            after_complete <= r_load ? complete_ahead[2] : complete_ahead[1];
            r_release      <= r_load;
        end
    end

    always_ff @(posedge clk) begin
        if (r_load) begin
            r_release_slot <= read_next;
        end
    end

    // READ RING
    // A slot is counted free, and its flags are cleared, a cycle after its line leaves, from
    // r_release, so that axi_rready reaches only the ring pointers. Slot availability is
    // registered and ignores a slot freed in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_tail           <= '0;
            read_after          <= 7'd1;
            read_after_next     <= 7'd2;
            read_count          <= '0;
            read_slot_available <= 1'b1;
        end
        else begin
            if (read_allocate) begin
                read_tail <= read_tail == LAST_READ_SLOT ? 7'd0 : read_tail + 7'd1;
            end
            if (r_load) begin
                read_after      <= read_after_next;
                read_after_next <= read_after_next == LAST_READ_SLOT ? 7'd0 : read_after_next + 7'd1;
            end
            if (read_allocate && !r_release) begin
                read_count <= read_count + 7'd1;
            end
            else if (r_release && !read_allocate) begin
                read_count <= read_count - 7'd1;
            end
            read_slot_available <= read_allocate ? read_count != READ_SLOTS - 7'd1 : read_count != READ_SLOTS;
        end
    end

    // The flags and burst fields of a read slot are written a cycle after its allocation, from
    // flops. No flit for the slot can arrive that early.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end
        else begin
            read_pending <= read_allocate;
        end
    end

    always_ff @(posedge clk) begin
        read_pending_slot <= read_tail;
        read_pending_id   <= read_allocate_id;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_id[read_pending_slot]    <= read_pending_id;
            read_beats[read_pending_slot] <= read_allocate_beats;
            read_last[read_pending_slot]  <= read_allocate_last;
        end
    end

    // PARTIAL RING
    // A slot is released in order once its entry has retired and no SnpRespData still has
    // to read it. Its flags, address and buffer slot are written a cycle after the allocation,
    // from flops, and the release pointer stops at partial_allocated, the tail as the flags
    // see it, so that it never passes a slot whose old flags are still standing.
    logic        partial_pinned;
    logic        partial_step;
    logic [5:0]  partial_used;
    logic        partial_pending;
    logic [4:0]  partial_pending_index;
    logic [45:0] partial_pending_addr;
    logic [6:0]  partial_pending_buffer_slot;
    logic [5:0]  partial_allocated;

    always_comb begin
        partial_pinned = 1'b0;
        for (int i = 0; i < 4; i++) begin
            if (snoop_valid[i] && snoop_with_data[i] && snoop_index[i] == partial_release_index) begin
                partial_pinned = 1'b1;
            end
        end
    end

    assign partial_step = partial_release != partial_allocated && retired[partial_release_index] && !partial_pinned;
    assign partial_used = partial_tail - partial_release;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_tail           <= '0;
            partial_release        <= '0;
            partial_slot_available <= 1'b1;
        end
        else begin
            if (partial_allocate) begin
                partial_tail <= partial_tail + 6'd1;
            end
            if (partial_step) begin
                partial_release <= partial_release + 6'd1;
            end
            partial_slot_available <= partial_allocate ? partial_used != 6'd31 : partial_used != 6'd32;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_pending   <= 1'b0;
            partial_allocated <= '0;
        end
        else begin
            partial_pending   <= partial_allocate;
            partial_allocated <= partial_tail;
        end
    end

    // Loaded in every cycle, so that the late allocate reaches only partial_pending.
    always_ff @(posedge clk) begin
        partial_pending_index       <= partial_tail_index;
        partial_pending_addr        <= partial_allocate_addr;
        partial_pending_buffer_slot <= buffer_tail_slot;
    end

    always_ff @(posedge clk) begin
        if (partial_pending) begin
            partial_addr[partial_pending_index]        <= partial_pending_addr;
            partial_buffer_slot[partial_pending_index] <= partial_pending_buffer_slot;
        end
    end

    // SLOT FLAGS
    logic retire_partial;

    assign retire_partial = retire_write_valid && retire_write_txnid[7:5] == 3'b111;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy      <= '0;
            half_low  <= '0;
            half_high <= '0;
            complete  <= '0;
        end
        else begin
            for (int i = 0; i < 128; i++) begin
                if ((read_pending && read_pending_slot == 7'(i)) || (partial_pending && {2'b11, partial_pending_index} == 7'(i))) begin
                    busy[i]      <= 1'b1;
                    half_low[i]  <= 1'b0;
                    half_high[i] <= 1'b0;
                    complete[i]  <= 1'b0;
                end
                else if ((r_release && r_release_slot == 7'(i)) || (partial_step && {2'b11, partial_release_index} == 7'(i))) begin
                    busy[i]     <= 1'b0;
                    complete[i] <= 1'b0;
                end
                else begin
                    if (data_accept && data_slot == 7'(i)) begin
                        if (data_dataid) begin
                            half_high[i] <= 1'b1;
                        end
                        else begin
                            half_low[i] <= 1'b1;
                        end
                    end
                    if (data_line_done && data_write_slot == 7'(i)) begin
                        complete[i] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            comp           <= '0;
            merging        <= '0;
            owned          <= '0;
            writeback_wait <= '0;
            snooped        <= '0;
            dbid_taken     <= '0;
            retired        <= '0;
        end
        else begin
            for (int p = 0; p < 32; p++) begin
                if (partial_pending && partial_pending_index == 5'(p)) begin
                    comp[p]           <= 1'b0;
                    merging[p]        <= 1'b0;
                    owned[p]          <= 1'b0;
                    writeback_wait[p] <= 1'b0;
                    snooped[p]        <= 1'b0;
                    dbid_taken[p]     <= 1'b0;
                    retired[p]        <= 1'b0;
                end
                else begin
                    if (comp_accept && response_index == 5'(p)) begin
                        comp[p] <= 1'b1;
                    end
                    if (merge_take && merge_pick == 5'(p)) begin
                        merging[p] <= 1'b1;
                    end
                    if (ack_taken && ack_head_index == 5'(p)) begin
                        owned[p]          <= 1'b1;
                        writeback_wait[p] <= 1'b1;
                    end
                    if (writeback_load && writeback_pick == 5'(p)) begin
                        writeback_wait[p] <= 1'b0;
                    end
                    if (snooped_set && snooped_set_index == 5'(p)) begin
                        snooped[p] <= 1'b1;
                    end
                    if (dbid_accept && response_partial && response_index == 5'(p)) begin
                        dbid_taken[p] <= 1'b1;
                    end
                    if (retire_partial && retire_write_txnid[4:0] == 5'(p)) begin
                        owned[p]   <= 1'b0;
                        retired[p] <= 1'b1;
                    end
                end
            end
        end
    end

    // The snooped mark of a data answer is set a cycle after the lookup, from flops, so that the
    // owned lookup of the arriving snoop no longer drives the set decode of all 32 flags. The
    // answer to the packer includes the pending mark, so it changes in the same cycle as before.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snooped_set <= 1'b0;
        end
        else begin
            snooped_set <= snoop_push && snoop_push_data;
        end
    end

    always_ff @(posedge clk) begin
        snooped_set_index <= snoop_done_slot[4:0];
    end

    assign snooped_answer = snooped[snooped_query] || (snooped_set && snooped_set_index == snooped_query);

    // MACROS
    logic [6:0]   write_address_low;
    logic [6:0]   write_address_high;
    logic [6:0]   read_address;
    logic [7:0]   column_read;
    logic [511:0] read_data;
    logic         flit_pending;
    logic         flit_pending_half;

    assign write_address_low  = merge_write_low ? {2'b11, merge_index} : data_write_slot;
    assign write_address_high = merge_write_high ? {2'b11, merge_index} : data_write_slot;
    assign read_address       = flit_read ? flit_read_slot : r_read_slot;
    assign column_read        = flit_read ? (flit_read_half ? 8'hF0 : 8'h0F) : {8{r_read}};

    for (genvar j = 0; j < 8; j++) begin : gen_column
        logic        merge_write;
        logic [6:0]  column_write_address;
        logic [63:0] bit_mask;

        assign merge_write          = j < 4 ? merge_write_low : merge_write_high;
        assign column_write_address = j < 4 ? write_address_low : write_address_high;

        for (genvar b = 0; b < 8; b++) begin : gen_byte
            assign bit_mask[8*b +: 8] = merge_write ? {8{merge_mask[8*j + b]}} : 8'hFF;
        end

        sram_2p_128x64 u_sram (
            .clk           (clk),
            .write_enable  (merge_write || (data_write && data_write_half == 1'(j / 4))),
            .write_address (column_write_address),
            .write_data    (merge_write ? merge_data[64*j +: 64] : data_write_payload[64*(j % 4) +: 64]),
            .write_mask    (bit_mask),
            .read_enable   (column_read[j]),
            .read_address  (read_address),
            .read_data     (read_data[64*j +: 64])
        );
    end

    assign r_line_data = read_data;

    // FLIT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_pending      <= 1'b0;
            flit_pending_half <= 1'b0;
        end
        else begin
            flit_pending      <= flit_read;
            flit_pending_half <= flit_read_half;
        end
    end

    always_ff @(posedge clk) begin
        if (flit_pending) begin
            flit_data <= flit_pending_half ? read_data[511:256] : read_data[255:0];
        end
    end

    // A partial slot is released only after its line has retired, so the partial ring also
    // covers every merge stage, the ack queue and the WriteBackFull.
    assign idle = read_count == 7'd0 && partial_release == partial_tail && snoop_valid == 4'd0 && !data_valid;

endmodule
