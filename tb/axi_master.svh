// AXI MASTER STATE
Burst write_address_queue[$];
Burst write_data_queue[$];
Burst read_address_queue[$];
Burst response_queue[$];
Burst read_data_queue[$];

WriteLine expected_writes[line_address_t][$];
ReadLine  expected_reads[line_address_t][$];
line_t    expected_memory[line_address_t];
int       responded_writes[line_address_t];

int burst_serial = 0;
int address_valid_percent = 100;
int data_valid_percent = 100;
int response_ready_percent = 100;
bit drain_blocks_address = 0;         // CONTROL.DRAIN acknowledged by the register port

bit          response_held = 0;
logic [7:0]  response_held_id = '0;
bit          read_held = 0;
logic [7:0]  read_held_id = '0;
line_t       read_held_data = '0;
logic        read_held_last = '0;

// MEASUREMENT
int measure_from = -1;
int measure_to = -1;
int read_measured = 0;
int write_measured = 0;
bit beats_logged = 0;
int read_beat_edges[$];
int write_beat_edges[$];

// BURST BUILDING
function automatic Burst new_burst(bit write, logic [7:0] id, logic [51:0] address, int length,
                                   int size, int kind);
    Burst burst = new;
    burst.serial = burst_serial++;
    burst.write = write;
    burst.id = id;
    burst.address = address;
    burst.length = length;
    burst.size = size;
    burst.kind = kind;
    return burst;
endfunction

function automatic Burst read_burst(logic [7:0] id, logic [51:0] address, int length, int size,
                                    int kind);
    Burst burst = new_burst(0, id, address, length, size, kind);
    split_burst(burst);
    return burst;
endfunction

function automatic Burst write_burst(logic [7:0] id, logic [51:0] address, int length, int size,
                                     int kind, int partial_percent);
    Burst burst = new_burst(1, id, address, length, size, kind);
    for (int beat = 0; beat <= length; beat++) begin
        mask_t lanes = lane_mask(beat_address(burst, beat), size);
        burst.beat_data.push_back(random_line());
        burst.beat_strobe.push_back(chance(partial_percent) ? lanes & random_mask() : lanes);
    end
    split_burst(burst);
    return burst;
endfunction

function automatic Burst line_write(logic [7:0] id, logic [51:0] address, mask_t strobe);
    Burst burst = new_burst(1, id, address, 0, 6, BURST_INCR);
    burst.beat_data.push_back(random_line());
    burst.beat_strobe.push_back(strobe);
    split_burst(burst);
    return burst;
endfunction

function automatic void issue(Burst burst, int delay = 0);
    burst.not_before = now + delay;
    burst.data_not_before = now + delay;
    if (burst.write) begin
        write_address_queue.push_back(burst);
        write_data_queue.push_back(burst);
    end
    else begin
        read_address_queue.push_back(burst);
    end
endfunction

function automatic bit agent_quiet();
    return write_address_queue.size() == 0 && write_data_queue.size() == 0 &&
           read_address_queue.size() == 0 && response_queue.size() == 0 &&
           read_data_queue.size() == 0;
endfunction

function automatic void reset_agent();
    write_address_queue.delete();
    write_data_queue.delete();
    read_address_queue.delete();
    response_queue.delete();
    read_data_queue.delete();
    expected_writes.delete();
    expected_reads.delete();
    expected_memory.delete();
    responded_writes.delete();
    response_held = 0;
    read_held = 0;
    write_address_taken = 0;
    write_data_taken = 0;
    read_address_taken = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
endfunction

// HANDSHAKES
function automatic void accept_write_address();
    Burst burst = write_address_queue.pop_front();
    burst.accepted = 1;
    burst.accept_edge = now;
    burst.beats_at_accept = burst.beats_sent;
    foreach (burst.write_lines[i]) begin
        WriteLine write_line = burst.write_lines[i];
        expected_writes[write_line.line].push_back(write_line);
        if (!expected_memory.exists(write_line.line)) expected_memory[write_line.line] = home_line(write_line.line);
        expected_memory[write_line.line] = merge_line(expected_memory[write_line.line], write_line.data,
                                                      write_line.mask);
    end
    response_queue.push_back(burst);
endfunction

function automatic void accept_write_beat();
    Burst burst = write_data_queue[0];
    if (now >= measure_from && now < measure_to) write_measured++;
    if (beats_logged) write_beat_edges.push_back(now);
    burst.beats_sent++;
    if (burst.beats_sent > burst.length) void'(write_data_queue.pop_front());
endfunction

function automatic void accept_read_address();
    Burst burst = read_address_queue.pop_front();
    burst.accepted = 1;
    burst.accept_edge = now;
    foreach (burst.read_lines[i]) begin
        ReadLine read_line = burst.read_lines[i];
        read_line.required_writes = count_of(responded_writes, read_line.line);
        expected_reads[read_line.line].push_back(read_line);
    end
    read_data_queue.push_back(burst);
endfunction

function automatic void take_write_response();
    Burst burst;
    if (response_queue.size() == 0) begin
        fail($sformatf("B with ID %02h and no write burst waiting for it", axi_bid));
        return;
    end
    burst = response_queue.pop_front();
    if (axi_bid !== burst.id) fail($sformatf("B ID %02h, expected %02h (AW order)", axi_bid, burst.id));
    if (burst.beats_sent <= burst.length) fail($sformatf("B for ID %02h before its last W beat", burst.id));
    foreach (burst.write_lines[i]) begin
        WriteLine write_line = burst.write_lines[i];
        if (!write_line.done) fail($sformatf("B for ID %02h before line %h was done", burst.id, write_line.line));
        responded_writes[write_line.line] = count_of(responded_writes, write_line.line) + 1;
    end
    burst.finished = 1;
endfunction

function automatic void take_read_beat();
    Burst burst;
    ReadLine read_line;
    int beat;
    if (read_data_queue.size() == 0) begin
        fail($sformatf("R with ID %02h and no read burst waiting for it", axi_rid));
        return;
    end
    burst = read_data_queue[0];
    beat = burst.beats_received;
    read_line = burst.read_lines[burst.beat_line[beat]];
    if (axi_rid !== burst.id) fail($sformatf("R ID %02h, expected %02h (AR order)", axi_rid, burst.id));
    if (axi_rlast !== (beat == burst.length)) fail($sformatf("RLAST %0d on beat %0d of %0d", axi_rlast, beat, burst.length + 1));
    if (!read_line.complete) fail($sformatf("R beat for line %h before its CompData was sent", read_line.line));
    else if (axi_rdata !== read_line.data) fail($sformatf("R data of line %h differs from the home's CompData", read_line.line));
    if (read_line.has_expected && axi_rdata !== read_line.expected)
        fail($sformatf("R data of line %h differs from the reference model", read_line.line));
    if (read_line.complete && read_line.applied_writes < read_line.required_writes)
        fail($sformatf("read of line %h accepted after a B returned data older than that write", read_line.line));
    burst.beats_received++;
    if (now >= measure_from && now < measure_to) read_measured++;
    if (beats_logged) read_beat_edges.push_back(now);
    if (burst.beats_received > burst.length) begin
        burst.finished = 1;
        void'(read_data_queue.pop_front());
    end
endfunction

// RESPONSE CHANNEL RULES
function automatic void check_held_responses();
    if (response_held && (axi_bvalid !== 1'b1 || axi_bid !== response_held_id))
        fail("BVALID or BID changed before BREADY");
    if (read_held && (axi_rvalid !== 1'b1 || axi_rid !== read_held_id || axi_rdata !== read_held_data ||
                      axi_rlast !== read_held_last))
        fail("RVALID or R payload changed before RREADY");
endfunction

// DRIVERS
bit write_address_taken = 0;
bit write_data_taken = 0;
bit read_address_taken = 0;

function automatic void drive_write_address();
    if (axi_awvalid && !write_address_taken) return;
    axi_awvalid = 0;
    if (write_address_queue.size() == 0) return;
    if (write_address_queue[0].not_before > now || !chance(address_valid_percent)) return;
    axi_awvalid = 1;
    axi_awid = write_address_queue[0].id;
    axi_awaddr = write_address_queue[0].address;
    axi_awlen = 8'(write_address_queue[0].length);
    axi_awsize = 3'(write_address_queue[0].size);
    axi_awburst = 2'(write_address_queue[0].kind);
endfunction

function automatic void drive_write_data();
    Burst burst;
    if (axi_wvalid && !write_data_taken) return;
    axi_wvalid = 0;
    if (write_data_queue.size() == 0) return;
    burst = write_data_queue[0];
    if (burst.data_not_before > now || !chance(data_valid_percent)) return;
    axi_wvalid = 1;
    axi_wdata = burst.beat_data[burst.beats_sent];
    axi_wstrb = burst.beat_strobe[burst.beats_sent];
    axi_wlast = burst.beats_sent == burst.length;
endfunction

function automatic void drive_read_address();
    if (axi_arvalid && !read_address_taken) return;
    axi_arvalid = 0;
    if (read_address_queue.size() == 0) return;
    if (read_address_queue[0].not_before > now || !chance(address_valid_percent)) return;
    axi_arvalid = 1;
    axi_arid = read_address_queue[0].id;
    axi_araddr = read_address_queue[0].address;
    axi_arlen = 8'(read_address_queue[0].length);
    axi_arsize = 3'(read_address_queue[0].size);
    axi_arburst = 2'(read_address_queue[0].kind);
endfunction

// STEP
// The step runs mid-cycle: it sets the bench side for the coming edge, then takes the handshakes of that edge
// from the values both sides present now.
function automatic void axi_step();
    if (drain_blocks_address && (axi_awready || axi_arready)) fail("AWREADY or ARREADY high while CONTROL.DRAIN is set");
    if (axi_bresp !== 2'b00 || axi_rresp !== 2'b00) fail($sformatf("BRESP %0d or RRESP %0d, expected OKAY", axi_bresp, axi_rresp));
    check_held_responses();

    drive_write_address();
    drive_write_data();
    drive_read_address();
    axi_bready = chance(response_ready_percent);
    axi_rready = chance(response_ready_percent);

    write_address_taken = axi_awvalid && axi_awready;
    write_data_taken = axi_wvalid && axi_wready;
    read_address_taken = axi_arvalid && axi_arready;
    if (write_address_taken) accept_write_address();
    if (write_data_taken) accept_write_beat();
    if (read_address_taken) accept_read_address();
    if (axi_bvalid && axi_bready) take_write_response();
    if (axi_rvalid && axi_rready) take_read_beat();
    response_held = axi_bvalid && !axi_bready;
    response_held_id = axi_bid;
    read_held = axi_rvalid && !axi_rready;
    read_held_id = axi_rid;
    read_held_data = axi_rdata;
    read_held_last = axi_rlast;
endfunction
