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
    output logic [7:0]   read_allocate_beats,   // beats in the line minus one
    output logic         read_allocate_last,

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

    // Beats from the given offset to the end of the line, or all remaining beats when the
    // burst never leaves its line.
    function automatic logic [8:0] line_beats(input logic [5:0] offset,
                                              input logic [2:0] size,
                                              input logic [8:0] remaining,
                                              input logic       single_line);
        logic [8:0] room;
        room = (9'd64 - {3'd0, offset}) >> size;
        if (single_line || remaining < room) begin
            return remaining;
        end
        return room;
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

    function automatic logic [45:0] next_line(input logic [45:0] line,
                                              input logic        wrap,
                                              input logic [3:0]  lines);
        logic [45:0] incremented;
        incremented = line + 46'd1;
        if (wrap) begin
            return {line[45:4], (line[3:0] & ~lines) | (incremented[3:0] & lines)};
        end
        return incremented;
    endfunction

    // READ BURST DECODE
    // SIZE 7 does not fit the 64-byte bus and is run as SIZE 6.
    logic [2:0]  ar_size_used;
    logic [5:0]  ar_offset;
    logic        ar_wrap;
    logic        ar_single;
    logic [10:0] ar_window;

    assign ar_size_used = ar_size - {2'd0, &ar_size};
    assign ar_offset    = ar_addr[5:0] & ~((6'd1 << ar_size_used) - 6'd1);
    assign ar_wrap      = ar_burst == BURST_WRAP && wrap_length(ar_len);
    assign ar_window    = ({3'd0, ar_len} + 11'd1) << ar_size_used;
    assign ar_single    = ar_burst == BURST_FIXED || (ar_wrap && ar_window <= 11'd64);

    // READ WALK
    logic        read_burst_valid;
    logic [45:0] read_burst_line;
    logic [8:0]  read_burst_remaining;
    logic [2:0]  read_burst_size;
    logic        read_burst_wrap;
    logic [3:0]  read_burst_lines;
    logic [7:0]  read_burst_id;

    logic        read_source_valid;
    logic [45:0] read_line;
    logic [8:0]  read_remaining;
    logic [2:0]  read_size;
    logic        read_wrap;
    logic [3:0]  read_lines;
    logic [7:0]  read_id;
    logic [8:0]  read_beats;
    logic        read_last_line;
    logic        read_emit;

    always_comb begin
        if (read_burst_valid) begin
            read_line      = read_burst_line;
            read_remaining = read_burst_remaining;
            read_size      = read_burst_size;
            read_wrap      = read_burst_wrap;
            read_lines     = read_burst_lines;
            read_id        = read_burst_id;
            read_beats     = line_beats(6'd0, read_burst_size, read_burst_remaining, 1'b0);
        end
        else begin
            read_line      = ar_addr[51:6];
            read_remaining = {1'b0, ar_len} + 9'd1;
            read_size      = ar_size_used;
            read_wrap      = ar_wrap;
            read_lines     = wrap_lines(ar_len, ar_size_used);
            read_id        = ar_id;
            read_beats     = line_beats(ar_offset, ar_size_used, {1'b0, ar_len} + 9'd1, ar_single);
        end
    end

    assign read_source_valid = read_burst_valid || ar_valid;
    assign read_last_line    = read_beats == read_remaining;
    assign read_emit         = read_source_valid && read_slot_available && (!read_valid || read_ready);
    assign ar_pop            = read_emit && !read_burst_valid;

    assign read_allocate       = read_emit;
    assign read_allocate_id    = read_id;
    assign read_allocate_beats = 8'(read_beats - 9'd1);
    assign read_allocate_last  = read_last_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_burst_valid <= 1'b0;
        end
        else if (read_emit) begin
            read_burst_valid <= !read_last_line;
        end
    end

    always_ff @(posedge clk) begin
        if (read_emit) begin
            read_burst_line      <= next_line(read_line, read_wrap, read_lines);
            read_burst_remaining <= read_remaining - read_beats;
            read_burst_size      <= read_size;
            read_burst_wrap      <= read_wrap;
            read_burst_lines     <= read_lines;
            read_burst_id        <= read_id;
        end
    end

    // READ CANDIDATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_txnid <= '0;
        end
        else if (read_emit) begin
            read_valid <= 1'b1;
            read_txnid <= {1'b1, read_slot};
        end
        else if (read_ready) begin
            read_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_emit) begin
            read_addr <= read_line;
        end
    end

    // WRITE BURST DECODE
    logic [2:0]  aw_size_used;
    logic [5:0]  aw_offset;
    logic        aw_wrap;
    logic        aw_single;
    logic [10:0] aw_window;

    assign aw_size_used = aw_size - {2'd0, &aw_size};
    assign aw_offset    = aw_addr[5:0] & ~((6'd1 << aw_size_used) - 6'd1);
    assign aw_wrap      = aw_burst == BURST_WRAP && wrap_length(aw_len);
    assign aw_window    = ({3'd0, aw_len} + 11'd1) << aw_size_used;
    assign aw_single    = aw_burst == BURST_FIXED || (aw_wrap && aw_window <= 11'd64);

    // WRITE WALK
    logic        write_burst_valid;
    logic [45:0] write_burst_line;
    logic [8:0]  write_burst_remaining;
    logic [2:0]  write_burst_size;
    logic        write_burst_wrap;
    logic [3:0]  write_burst_lines;
    logic [7:0]  write_burst_id;

    logic [45:0] write_line;
    logic [8:0]  write_remaining;
    logic [2:0]  write_size;
    logic        write_wrap;
    logic [3:0]  write_lines;
    logic [7:0]  write_id;
    logic [8:0]  write_beats;
    logic        write_last_line;
    logic        write_emit;

    always_comb begin
        if (write_burst_valid) begin
            write_line      = write_burst_line;
            write_remaining = write_burst_remaining;
            write_size      = write_burst_size;
            write_wrap      = write_burst_wrap;
            write_lines     = write_burst_lines;
            write_id        = write_burst_id;
            write_beats     = line_beats(6'd0, write_burst_size, write_burst_remaining, 1'b0);
        end
        else begin
            write_line      = aw_addr[51:6];
            write_remaining = {1'b0, aw_len} + 9'd1;
            write_size      = aw_size_used;
            write_wrap      = aw_wrap;
            write_lines     = wrap_lines(aw_len, aw_size_used);
            write_id        = aw_id;
            write_beats     = line_beats(aw_offset, aw_size_used, {1'b0, aw_len} + 9'd1, aw_single);
        end
    end

    // LINE DESCRIPTOR
    logic        line_valid;
    logic [45:0] line_addr;
    logic [7:0]  line_beats_left;       // beats of the line still to come, minus one
    logic        line_last;
    logic [7:0]  line_id;
    logic        line_done;

    assign write_last_line = write_beats == write_remaining;
    assign write_emit      = (write_burst_valid || aw_valid) && (!line_valid || line_done);
    assign aw_pop          = write_emit && !write_burst_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_burst_valid <= 1'b0;
        end
        else if (write_emit) begin
            write_burst_valid <= !write_last_line;
        end
    end

    always_ff @(posedge clk) begin
        if (write_emit) begin
            write_burst_line      <= next_line(write_line, write_wrap, write_lines);
            write_burst_remaining <= write_remaining - write_beats;
            write_burst_size      <= write_size;
            write_burst_wrap      <= write_wrap;
            write_burst_lines     <= write_lines;
            write_burst_id        <= write_id;
        end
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

    assign w_pop     = line_valid && w_valid && (!beat_valid || beat_advance);
    assign line_done = w_pop && line_beats_left == 8'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid      <= 1'b0;
            line_beats_left <= '0;
            line_last       <= 1'b0;
            line_id         <= '0;
        end
        else if (write_emit) begin
            line_valid      <= 1'b1;
            line_beats_left <= 8'(write_beats - 9'd1);
            line_last       <= write_last_line;
            line_id         <= write_id;
        end
        else if (line_done) begin
            line_valid <= 1'b0;
        end
        else if (w_pop) begin
            line_beats_left <= line_beats_left - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (write_emit) begin
            line_addr <= write_line;
        end
    end

    // BEAT STAGE
    // A beat waits here at mid-height on its way to the write buffer. The last beat of a line
    // waits until its request can be handed to the tracker and, for a partial line, a merger
    // slot is free.
    assign line_mask_next = line_mask | beat_strobe;
    assign line_full      = &line_mask_next;
    assign write_free     = !write_valid || write_ready;
    assign beat_advance   = beat_valid && buffer_slot_available && (!beat_line_end || (write_free && (line_full || partial_slot_available)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid    <= 1'b0;
            beat_line_end <= 1'b0;
            beat_last     <= 1'b0;
            beat_id       <= '0;
            line_mask     <= '0;
        end
        else begin
            if (w_pop) begin
                beat_valid    <= 1'b1;
                beat_line_end <= line_beats_left == 8'd0;
                beat_last     <= line_last;
                beat_id       <= line_id;
            end
            else if (beat_advance) begin
                beat_valid <= 1'b0;
            end
            if (beat_advance) begin
                line_mask <= beat_line_end ? 64'd0 : line_mask_next;
            end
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

    // WRITE CANDIDATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_txnid   <= '0;
            write_partial <= 1'b0;
        end
        else if (buffer_allocate) begin
            write_valid   <= 1'b1;
            write_txnid   <= line_full ? {1'b0, buffer_slot} : {1'b1, partial_slot};
            write_partial <= !line_full;
        end
        else if (write_ready) begin
            write_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_allocate) begin
            write_addr <= beat_addr;
        end
    end

    assign idle = !read_burst_valid && !read_valid && !write_burst_valid && !line_valid && !beat_valid && !write_valid;

endmodule
