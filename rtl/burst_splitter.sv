// Cuts AXI4 bursts into line requests and collects write beats into write-buffer slots.
module burst_splitter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // BURSTS FROM THE AXI PORT
    input  logic         aw_valid,
    output logic         aw_pop,
    input  logic [7:0]   aw_id,
    input  logic [51:0]  aw_addr,
    input  logic [7:0]   aw_len,
    input  logic [2:0]   aw_size,
    input  logic [1:0]   aw_burst,

    input  logic         w_valid,
    output logic         w_pop,
    input  logic [511:0] w_data,
    input  logic [63:0]  w_strb,

    input  logic         ar_valid,
    output logic         ar_pop,
    input  logic [7:0]   ar_id,
    input  logic [51:0]  ar_addr,
    input  logic [7:0]   ar_len,
    input  logic [2:0]   ar_size,
    input  logic [1:0]   ar_burst,

    // MERGER SLOTS
    input  logic         read_slot_available,
    input  logic [6:0]   read_slot,
    output logic         read_allocate,
    output logic [7:0]   read_allocate_id,
    output logic [7:0]   read_allocate_beats,   // beats in the line minus one, the cycle after read_allocate
    output logic         read_allocate_last,    // the cycle after read_allocate

    input  logic         partial_slot_available,
    input  logic [6:0]   partial_slot,
    output logic         partial_allocate,
    output logic [45:0]  partial_allocate_addr,

    // WRITE BUFFER
    input  logic         buffer_slot_available,
    input  logic [6:0]   buffer_slot,
    output logic         buffer_write,
    output logic [511:0] buffer_write_data,
    output logic [63:0]  buffer_write_strobe,
    output logic [63:0]  buffer_line_mask,
    output logic         buffer_allocate,       // line ends: mask written, slot taken
    output logic         buffer_allocate_full,
    output logic         buffer_allocate_last,
    output logic [7:0]   buffer_allocate_id,

    // TRACKER CANDIDATES
    output logic         read_valid,
    input  logic         read_ready,
    output logic [45:0]  read_addr,
    output logic [7:0]   read_txnid,

    output logic         write_valid,
    input  logic         write_ready,
    output logic [45:0]  write_addr,
    output logic [7:0]   write_txnid,
    output logic         write_partial,

    output logic         idle
);

    localparam logic [1:0] BURST_FIXED = 2'd0;
    localparam logic [1:0] BURST_WRAP  = 2'd2;

    // Beats from a byte offset to the end of the line, less one: the offset inverted and
    // shifted, which needs no subtraction.
    function automatic logic [7:0] line_room(input logic [5:0] offset, input logic [2:0] size);
        return {2'b00, ~offset >> size};
    endfunction

    // AXI4 wraps only bursts of 2, 4, 8 or 16 beats; other lengths run as INCR.
    function automatic logic wrap_length(input logic [7:0] len);
        return len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15;
    endfunction

    // Line index bits that turn over inside the wrap window.
    function automatic logic [3:0] wrap_lines(input logic [7:0] len, input logic [2:0] size);
        logic [10:0] window;
        window = {3'd0, len} + 11'd1;
        window = window << size;
        return 4'(window[10:6] - 5'd1);
    endfunction

    // Next line of a wrapping burst: the index bits inside the wrap window count up and turn
    // over, and the bits above stay.
    function automatic logic [45:0] wrap_step(input logic [45:0] line, input logic [3:0] lines);
        logic [3:0] incremented;
        incremented = line[3:0] + 4'd1;
        return {line[45:4], (line[3:0] & ~lines) | (incremented & lines)};
    endfunction

    // READ BURST DECODE
    // SIZE 7 does not fit the 64-byte bus and is run as SIZE 6. A wrapping burst stays in its
    // line when its beats, less one, fit in 63 >> size.
    logic [2:0]  ar_size_used;
    logic        ar_wrap;
    logic        ar_single;

    assign ar_size_used = ar_size - {2'd0, &ar_size};
    assign ar_wrap      = ar_burst == BURST_WRAP && wrap_length(ar_len);
    assign ar_single    = ar_burst == BURST_FIXED || (ar_wrap && ar_len <= (8'd63 >> ar_size_used));

    // READ WALK
    // Beat counts are kept less one: read_left is the beats of the burst still to come less
    // one, and read_room those that fit in the line less one. An INCR step counts only the low
    // eight line bits. When they turn over, read_burst_carry marks the bits above as one short,
    // and the next line takes read_burst_high_after, their value plus one, instead.
    logic        read_burst_valid;
    logic [45:0] read_burst_line;
    logic        read_burst_carry;
    logic [37:0] read_burst_high_after;
    logic [3:1]  read_high_carry;
    logic [2:0]  read_high_age;
    logic        read_carry;
    logic [7:0]  read_burst_left;
    logic [2:0]  read_burst_size;
    logic        read_burst_wrap;
    logic [3:0]  read_burst_lines;
    logic [7:0]  read_burst_id;

    logic        read_source_valid;
    logic        read_step_ready;
    logic [45:0] read_line;
    logic [45:0] read_step;
    logic [7:0]  read_left;
    logic [7:0]  read_room;
    logic        read_single;
    logic [2:0]  read_size;
    logic        read_wrap;
    logic [3:0]  read_lines;
    logic [7:0]  read_id;
    logic        read_last_line;
    logic        read_emit;
    logic        read_second_valid;
    logic [45:0] read_second_addr;
    logic [7:0]  read_second_txnid;
    logic [7:0]  read_new_txnid;
    logic        read_head_clk;
    logic        read_queue_room;

    always_comb begin
        if (read_burst_valid) begin
            read_line   = {read_burst_carry ? read_burst_high_after : read_burst_line[45:8], read_burst_line[7:0]};
            read_step   = read_burst_wrap ? wrap_step(read_burst_line, read_burst_lines)
                                          : {read_line[45:8], read_burst_line[7:0] + 8'd1};
            read_carry  = !read_burst_wrap && &read_burst_line[7:0];
            read_left   = read_burst_left;
            read_room   = line_room(6'd0, read_burst_size);
            read_single = 1'b0;
            read_size   = read_burst_size;
            read_wrap   = read_burst_wrap;
            read_lines  = read_burst_lines;
            read_id     = read_burst_id;
        end
        else begin
            read_line   = ar_addr[51:6];
            read_step   = ar_wrap ? wrap_step(ar_addr[51:6], wrap_lines(ar_len, ar_size_used))
                                  : {ar_addr[51:14], ar_addr[13:6] + 8'd1};
            read_carry  = !ar_wrap && &ar_addr[13:6];
            read_left   = ar_len;
            read_room   = line_room(ar_addr[5:0], ar_size_used);
            read_single = ar_single;
            read_size   = ar_size_used;
            read_wrap   = ar_wrap;
            read_lines  = wrap_lines(ar_len, ar_size_used);
            read_id     = ar_id;
        end
    end

    assign read_step_ready   = !read_burst_carry || read_high_age[2];
    assign read_source_valid = read_burst_valid ? read_step_ready : ar_valid;
    assign read_last_line    = read_single || read_left <= read_room;
    assign read_emit         = read_source_valid && read_slot_available && read_queue_room;
    assign ar_pop            = read_emit && !read_burst_valid;

    assign read_allocate       = read_emit;
    assign read_allocate_id    = read_id;

    // The merger writes the beats and last flag of a line a cycle after the allocation, so
    // they are formed then, from the registered counts, and the AR decode reaches no further.
    logic [7:0] allocated_left;
    logic [7:0] allocated_room;
    logic       allocated_single;

    always_ff @(posedge clk) begin
        allocated_left   <= read_left;
        allocated_room   <= read_room;
        allocated_single <= read_single;
    end

    assign read_allocate_last  = allocated_single || allocated_left <= allocated_room;
    assign read_allocate_beats = read_allocate_last ? allocated_left : allocated_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_burst_valid <= 1'b0;
            read_burst_carry <= 1'b0;
            read_high_age    <= '0;
        end
        else begin
            if (read_emit) begin
                read_burst_valid <= !read_last_line;
                read_burst_carry <= read_carry;
            end
            if (read_emit && (!read_burst_valid || read_burst_carry)) begin
                read_high_age <= '0;
            end
            else if (!read_high_age[2]) begin
                read_high_age <= read_high_age + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_emit) begin
            read_burst_line  <= read_step;
            read_burst_left  <= read_left + ~read_room;
            read_burst_size  <= read_size;
            read_burst_wrap  <= read_wrap;
            read_burst_lines <= read_lines;
            read_burst_id    <= read_id;
        end
    end

    // The bits above the low eight, plus one, take four cycles, ten bits and a registered carry
    // at a time, as a line needs them at most once in 256. A line that needs them waits until
    // read_high_age shows four cycles since they last changed.
    always_ff @(posedge clk) begin
        read_high_carry[1]           <= &read_burst_line[17:8];
        read_high_carry[2]           <= read_high_carry[1] && &read_burst_line[27:18];
        read_high_carry[3]           <= read_high_carry[2] && &read_burst_line[37:28];
        read_burst_high_after[9:0]   <= read_burst_line[17:8] + 10'd1;
        read_burst_high_after[19:10] <= read_burst_line[27:18] + 10'(read_high_carry[1]);
        read_burst_high_after[29:20] <= read_burst_line[37:28] + 10'(read_high_carry[2]);
        read_burst_high_after[37:30] <= read_burst_line[45:38] + 8'(read_high_carry[3]);
    end

    // READ CANDIDATE QUEUE
    // Two entries let a line be emitted while the tracker decides on the line ahead of it.
    // The head is a register of its own, so that the tracker sees flops, and read_ready
    // reaches only the valid flags and the enable of one clock gate.
    assign read_queue_room = !read_second_valid;
    assign read_new_txnid  = {1'b1, read_slot};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid        <= 1'b0;
            read_second_valid <= 1'b0;
        end
        else begin
            if (!read_valid || read_ready) begin
                read_valid        <= read_second_valid || read_emit;
                read_second_valid <= 1'b0;
            end
            else if (read_emit) begin
                read_second_valid <= 1'b1;
            end
        end
    end

    clock_gate u_read_head_gate (
        .clk       (clk),
        .enable    (!read_valid || read_ready),
        .scan_en   (scan_en),
        .gated_clk (read_head_clk)
    );

    always_ff @(posedge read_head_clk) begin
        read_addr  <= read_second_valid ? read_second_addr : read_line;
        read_txnid <= read_second_valid ? read_second_txnid : read_new_txnid;
    end

    always_ff @(posedge clk) begin
        if (read_emit && read_valid) begin
            read_second_addr  <= read_line;
            read_second_txnid <= read_new_txnid;
        end
    end

    // WRITE BURST DECODE
    // Write latency is not bound, so an AW is decoded into registers before its walk starts,
    // and the walk begins from flops.
    logic        new_burst_valid;
    logic        new_burst_load;
    logic        new_burst_taken;
    logic [45:0] new_burst_line;
    logic [7:0]  new_burst_left;
    logic [7:0]  new_burst_room;
    logic        new_burst_last;
    logic [2:0]  new_burst_size;
    logic        new_burst_wrap;
    logic [3:0]  new_burst_lines;
    logic [7:0]  new_burst_id;
    logic [2:0]  aw_size_used;
    logic        aw_wrap;
    logic        aw_single;
    logic [7:0]  aw_room;

    assign aw_size_used   = aw_size - {2'd0, &aw_size};
    assign aw_wrap        = aw_burst == BURST_WRAP && wrap_length(aw_len);
    assign aw_single      = aw_burst == BURST_FIXED || (aw_wrap && aw_len <= (8'd63 >> aw_size_used));
    assign aw_room        = line_room(aw_addr[5:0], aw_size_used);
    assign new_burst_load = !new_burst_valid || new_burst_taken;
    assign aw_pop         = new_burst_load && aw_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            new_burst_valid <= 1'b0;
        end
        else if (new_burst_load) begin
            new_burst_valid <= aw_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (aw_pop) begin
            new_burst_line       <= aw_addr[51:6];
            new_burst_left       <= aw_len;
            new_burst_room       <= aw_room;
            new_burst_last       <= aw_single || aw_len <= aw_room;
            new_burst_size       <= aw_size_used;
            new_burst_wrap       <= aw_wrap;
            new_burst_lines      <= wrap_lines(aw_len, aw_size_used);
            new_burst_id         <= aw_id;
        end
    end

    // WRITE WALK
    logic        write_burst_valid;
    logic [45:0] write_burst_line;
    logic        write_burst_carry;
    logic [37:0] write_burst_high_after;
    logic [3:1]  write_high_carry;
    logic [2:0]  write_high_age;
    logic        write_carry;
    logic [7:0]  write_burst_left;
    logic [2:0]  write_burst_size;
    logic        write_burst_wrap;
    logic [3:0]  write_burst_lines;
    logic [7:0]  write_burst_id;

    logic        write_source_valid;
    logic        write_step_ready;
    logic [45:0] write_line;
    logic [45:0] write_step;
    logic [7:0]  write_left;
    logic [7:0]  write_room;
    logic [2:0]  write_size;
    logic        write_wrap;
    logic [3:0]  write_lines;
    logic [7:0]  write_id;
    logic        write_last_line;
    logic        write_emit;

    always_comb begin
        if (write_burst_valid) begin
            write_line      = {write_burst_carry ? write_burst_high_after : write_burst_line[45:8], write_burst_line[7:0]};
            write_step      = write_burst_wrap ? wrap_step(write_burst_line, write_burst_lines)
                                               : {write_line[45:8], write_burst_line[7:0] + 8'd1};
            write_carry     = !write_burst_wrap && &write_burst_line[7:0];
            write_left      = write_burst_left;
            write_room      = line_room(6'd0, write_burst_size);
            write_last_line = write_burst_left <= write_room;
            write_size      = write_burst_size;
            write_wrap      = write_burst_wrap;
            write_lines     = write_burst_lines;
            write_id        = write_burst_id;
        end
        else begin
            write_line      = new_burst_line;
            write_step      = new_burst_wrap ? wrap_step(new_burst_line, new_burst_lines)
                                             : {new_burst_line[45:8], new_burst_line[7:0] + 8'd1};
            write_carry     = !new_burst_wrap && &new_burst_line[7:0];
            write_left      = new_burst_left;
            write_room      = new_burst_room;
            write_last_line = new_burst_last;
            write_size      = new_burst_size;
            write_wrap      = new_burst_wrap;
            write_lines     = new_burst_lines;
            write_id        = new_burst_id;
        end
    end

    // LINE DESCRIPTORS
    // The line taking beats and the one behind it, so that emitting a line never waits for
    // the last beat of the line ahead.
    logic        line_valid;
    logic [45:0] line_addr;
    logic [7:0]  line_beats_left;       // beats of the line still to come, minus one
    logic        line_last;
    logic [7:0]  line_id;
    logic        line_done;
    logic        line_free;
    logic        next_line_valid;
    logic [45:0] next_line_addr;
    logic [7:0]  next_line_beats;
    logic        next_line_last;
    logic [7:0]  next_line_id;
    logic [7:0]  write_beats;

    assign write_step_ready   = !write_burst_carry || write_high_age[2];
    assign write_source_valid = write_burst_valid ? write_step_ready : new_burst_valid;
    assign write_beats        = write_last_line ? write_left : write_room;
    assign write_emit         = write_source_valid && !next_line_valid;
    assign new_burst_taken    = write_emit && !write_burst_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_burst_valid <= 1'b0;
            write_burst_carry <= 1'b0;
            write_high_age    <= '0;
        end
        else begin
            if (write_emit) begin
                write_burst_valid <= !write_last_line;
                write_burst_carry <= write_carry;
            end
            if (write_emit && (!write_burst_valid || write_burst_carry)) begin
                write_high_age <= '0;
            end
            else if (!write_high_age[2]) begin
                write_high_age <= write_high_age + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_emit) begin
            write_burst_line  <= write_step;
            write_burst_left  <= write_left + ~write_room;
            write_burst_size  <= write_size;
            write_burst_wrap  <= write_wrap;
            write_burst_lines <= write_lines;
            write_burst_id    <= write_id;
        end
    end

    // As for reads, the bits above the low eight plus one take four cycles.
    always_ff @(posedge clk) begin
        write_high_carry[1]           <= &write_burst_line[17:8];
        write_high_carry[2]           <= write_high_carry[1] && &write_burst_line[27:18];
        write_high_carry[3]           <= write_high_carry[2] && &write_burst_line[37:28];
        write_burst_high_after[9:0]   <= write_burst_line[17:8] + 10'd1;
        write_burst_high_after[19:10] <= write_burst_line[27:18] + 10'(write_high_carry[1]);
        write_burst_high_after[29:20] <= write_burst_line[37:28] + 10'(write_high_carry[2]);
        write_burst_high_after[37:30] <= write_burst_line[45:38] + 8'(write_high_carry[3]);
    end

    // BEAT INTAKE
    logic         beat_valid;
    logic         beat_line_end;
    logic [45:0]  beat_addr;
    logic         beat_last;
    logic [7:0]   beat_id;
    logic [63:0]  beat_strobe;
    logic [511:0] beat_data;
    logic         beat_advance;
    logic         beat_data_clk;
    logic [63:0]  line_mask;
    logic [63:0]  line_mask_next;
    logic         line_full;
    logic         write_free;
    logic         write_second_valid;
    logic [45:0]  write_second_addr;
    logic [7:0]   write_second_txnid;
    logic         write_second_partial;
    logic [7:0]   write_new_txnid;
    logic         write_head_clk;

    assign w_pop     = line_valid && w_valid && (!beat_valid || beat_advance);
    assign line_done = w_pop && line_beats_left == 8'd0;
    assign line_free = !line_valid || line_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid      <= 1'b0;
            line_beats_left <= '0;
            line_last       <= 1'b0;
            line_id         <= '0;
            line_addr       <= '0;
            next_line_valid <= 1'b0;
        end
        else if (line_free) begin
            line_valid      <= next_line_valid || write_emit;
            line_beats_left <= next_line_valid ? next_line_beats : write_beats;
            line_last       <= next_line_valid ? next_line_last : write_last_line;
            line_id         <= next_line_valid ? next_line_id : write_id;
            line_addr       <= next_line_valid ? next_line_addr : write_line;
            next_line_valid <= 1'b0;
        end
        else begin
            if (w_pop) begin
                line_beats_left <= line_beats_left - 8'd1;
            end
            if (write_emit) begin
                next_line_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_emit) begin
            next_line_addr  <= write_line;
            next_line_beats <= write_beats;
            next_line_last  <= write_last_line;
            next_line_id    <= write_id;
        end
    end

    // BEAT STAGE
    // A beat waits here at mid-height on its way to the write buffer. The last beat of a line
    // waits until its request can be handed to the tracker and, for a partial line, a merger
    // slot is free. Whether the line is full with this beat is formed when the beat is taken,
    // for each outcome of the beat ahead, and kept in line_full. The three sums are kept as
    // nets, so that the late beat_advance only picks one of them.
    logic [63:0]           line_mask_after;
    (* keep *) logic [2:0] full_with;       // mask kept, cleared, or with the beat ahead

    assign line_mask_next  = line_mask | beat_strobe;
    assign line_mask_after = !beat_advance ? line_mask : beat_line_end ? 64'd0 : line_mask_next;
    assign full_with[0]    = &(line_mask | w_strb);
    assign full_with[1]    = &w_strb;
    assign full_with[2]    = &(line_mask_next | w_strb);
    assign beat_advance    = beat_valid && buffer_slot_available && (!beat_line_end || (write_free && (line_full || partial_slot_available)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid    <= 1'b0;
            beat_line_end <= 1'b0;
            beat_last     <= 1'b0;
            beat_id       <= '0;
            line_mask     <= '0;
            line_full     <= 1'b0;
        end
        else begin
            if (w_pop) begin
                beat_valid    <= 1'b1;
                beat_line_end <= line_beats_left == 8'd0;
                beat_last     <= line_last;
                beat_id       <= line_id;
                line_full     <= !beat_advance ? full_with[0] : beat_line_end ? full_with[1] : full_with[2];
            end
            else if (beat_advance) begin
                beat_valid <= 1'b0;
            end
            line_mask <= line_mask_after;
        end
    end

    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (w_pop),
        .scan_en   (scan_en),
        .gated_clk (beat_data_clk)
    );

    always_ff @(posedge beat_data_clk) begin
        beat_data   <= w_data;
        beat_strobe <= w_strb;
        beat_addr   <= line_addr;
    end

    assign buffer_write         = beat_advance;
    assign buffer_write_data    = beat_data;
    assign buffer_write_strobe  = beat_strobe;
    assign buffer_line_mask     = line_mask_next;
    assign buffer_allocate      = beat_advance && beat_line_end;
    assign buffer_allocate_full = line_full;
    assign buffer_allocate_last = beat_last;
    assign buffer_allocate_id   = beat_id;

    assign partial_allocate      = buffer_allocate && !line_full;
    assign partial_allocate_addr = beat_addr;

    // WRITE CANDIDATE QUEUE
    // Like the read queue, two entries keep write_ready off the beat stage.
    assign write_free      = !write_second_valid;
    assign write_new_txnid = line_full ? {1'b0, buffer_slot} : {1'b1, partial_slot};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid        <= 1'b0;
            write_second_valid <= 1'b0;
        end
        else begin
            if (!write_valid || write_ready) begin
                write_valid        <= write_second_valid || buffer_allocate;
                write_second_valid <= 1'b0;
            end
            else if (buffer_allocate) begin
                write_second_valid <= 1'b1;
            end
        end
    end

    clock_gate u_write_head_gate (
        .clk       (clk),
        .enable    (!write_valid || write_ready),
        .scan_en   (scan_en),
        .gated_clk (write_head_clk)
    );

    always_ff @(posedge write_head_clk) begin
        write_addr    <= write_second_valid ? write_second_addr : beat_addr;
        write_txnid   <= write_second_valid ? write_second_txnid : write_new_txnid;
        write_partial <= write_second_valid ? write_second_partial : !line_full;
    end

    always_ff @(posedge clk) begin
        if (buffer_allocate && write_valid) begin
            write_second_addr    <= beat_addr;
            write_second_txnid   <= write_new_txnid;
            write_second_partial <= !line_full;
        end
    end

    assign idle = !read_burst_valid && !read_valid && !new_burst_valid && !write_burst_valid && !line_valid && !next_line_valid
                  && !beat_valid && !write_valid;

endmodule
