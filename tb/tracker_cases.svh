// LINE MATCH AGAINST A PARKING WRITE
// Line B is held at the home, and a second write of B parks into replay entry `fill` while a new request of line A
// takes its lookup. A differs from B only in address bit 39 (tag bit 25), so A has no outstanding request and a free
// way in its set, and its request must reach the mesh while B is still held. Fills stop at 6, which leaves the
// request room in the smallest replay queue that the specification accepts.
localparam logic [51:0] TAG_BIT_25 = 52'h1 << 39;

task automatic beside_parking_write(bit write, int fill, int offset);
    logic [51:0] held_address = address_of(420, 8 + fill, (fill + 2) % 4);
    logic [51:0] free_address = address_of(424, 40 + offset, fill % 4);
    logic [51:0] parked_address = free_address | TAG_BIT_25;
    Burst parking;
    Burst request;
    int handshake;
    string where = $sformatf("%s beside a parking write, entry %0d, offset %0d", write ? "write" : "read", fill, offset);

    // Outstanding lines and parked fillers
    hold_line(line_of(held_address));
    hold_line(line_of(parked_address));
    issue(line_write(8'd1, held_address, FULL_MASK));
    issue(line_write(8'd2, parked_address, FULL_MASK));
    wait_busy(line_of(held_address), 100, where);
    wait_busy(line_of(parked_address), 100, where);
    for (int i = 0; i < fill; i++) issue(line_write(8'd1, held_address, FULL_MASK));
    wait_cycles(2 * fill + 12);

    // Parking write and the new request
    parking = line_write(8'd3, parked_address, FULL_MASK);
    request = write ? line_write(8'd4, free_address, FULL_MASK) : read_burst(8'd4, free_address, 0, 6, BURST_INCR);
    handshake = now + 2;
    issue(parking, 2);
    issue(request, 2 + offset);
    wait_busy(line_of(free_address), 60, where);
    if (parking.accept_edge != handshake || request.accept_edge != handshake + offset)
        fail($sformatf("%s: handshakes on edges %0d and %0d, expected %0d and %0d", where, parking.accept_edge,
                       request.accept_edge, handshake, handshake + offset));
    if (!write) wait_finished(request, 60, where);

    release_line(line_of(held_address), now);
    release_line(line_of(parked_address), now);
    wait_quiet(1000, where);
endtask

// AW takes one write an edge, so a new write follows the parking write by at least one edge.
task automatic line_match_beside_parking();
    watchdog_limit = edges + 20000;
    for (int write = 0; write < 2; write++)
        for (int fill = 0; fill <= 6; fill++)
            for (int offset = write; offset <= 6; offset++) beside_parking_write(write != 0, fill, offset);
endtask

// LINE MATCH AGAINST A REUSED ENTRY
// A request of the free line parks in replay entry `entry` behind an outstanding request of that line, replays and
// retires, so the freed entry still holds the free line. A request of the held line then parks into that entry
// while a new request of the free line takes its lookup. No entry of the free line is queued and the line has no
// outstanding request, so the new request must reach the mesh while the held line is still held.
localparam int REUSED_ENTRY_WAIT_LIMIT = 40;     // the bench's own bound from the handshake to the request flit

task automatic wait_request(Burst burst, int limit, string what);
    int waited = 0;
    while (request_edge_of(burst) <= 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
            fail($sformatf("%s: no request of line %h reached the mesh within %0d cycles", what,
                           burst.write ? burst.write_lines[0].line : burst.read_lines[0].line, limit));
            return;
        end
    end
endtask

function automatic string kind_name(bit write);
    if (write) return "write";
    return "read";
endfunction

function automatic Burst line_request(bit write, logic [7:0] id, logic [51:0] address);
    if (write) return line_write(id, address, FULL_MASK);
    return read_burst(id, address, 0, 6, BURST_INCR);
endfunction

task automatic beside_reused_entry(bit park_write, bit new_write, int entry, int offset);
    logic [51:0] filler_address = address_of(500, 20 + entry, (entry + 2) % 4);
    logic [51:0] free_address = address_of(501, 30 + offset, entry % 4);
    logic [51:0] held_address = address_of(502, 40 + offset, entry % 4);
    line_address_t free_line = line_of(free_address);
    line_address_t held_line = line_of(held_address);
    Burst previous;
    Burst parking;
    Burst request;
    int handshake;
    string where = $sformatf("new %s beside a parking %s in reused entry %0d, offset %0d", kind_name(new_write),
                             kind_name(park_write), entry, offset);

    // Outstanding lines and parked fillers
    hold_line(line_of(filler_address));
    hold_line(free_line);
    hold_line(held_line);
    issue(line_write(8'd1, filler_address, FULL_MASK));
    issue(line_write(8'd2, free_address, FULL_MASK));
    issue(line_write(8'd3, held_address, FULL_MASK));
    wait_busy(line_of(filler_address), 100, where);
    wait_busy(free_line, 100, where);
    wait_busy(held_line, 100, where);
    for (int i = 0; i < entry; i++) issue(line_write(8'd1, filler_address, FULL_MASK));
    previous = line_request(new_write, 8'd4, free_address);
    issue(previous, 2 * entry + 8);
    wait_cycles(2 * entry + 20);

    // Free line through the entry
    release_line(free_line, now);
    wait_request(previous, 200, {where, ", previous request"});
    while (busy_lines.exists(free_line)) @(posedge clk);
    wait_cycles(8);

    // Parking request and the new request
    parking = line_request(park_write, 8'd5, held_address);
    request = line_request(new_write, 8'd6, free_address);
    handshake = now + 2;
    issue(parking, 2);
    issue(request, 2 + offset);
    wait_request(request, REUSED_ENTRY_WAIT_LIMIT + offset, where);
    if (parking.accept_edge != handshake || request.accept_edge != handshake + offset)
        fail($sformatf("%s: handshakes on edges %0d and %0d, expected %0d and %0d", where, parking.accept_edge,
                       request.accept_edge, handshake, handshake + offset));

    release_line(line_of(filler_address), now);
    release_line(held_line, now);
    wait_quiet(1000, where);
endtask

// Requests of one channel take one handshake an edge, so the offset starts at 1 when both are reads or writes.
task automatic line_match_reused_entry();
    watchdog_limit = edges + 60000;
    for (int park_write = 0; park_write < 2; park_write++)
        for (int new_write = 0; new_write < 2; new_write++)
            for (int entry = 0; entry <= 6; entry++)
                for (int offset = park_write == new_write; offset <= 6; offset++)
                    beside_reused_entry(park_write != 0, new_write != 0, entry, offset);
endtask

// FULL DUPLEX WITH REREADS
// Every read burst is issued twice. The second read of each line finds the first on the mesh, parks until that
// line retires and then replays, so the tracker carries a replay for every other read line beside both streams.
task automatic duplex_with_rereads(int phase);
    logic [51:0] read_base = 52'h6_0000_0000;
    logic [51:0] write_base = 52'h7_0000_0000 + 52'(phase) * 64;
    int lines = 0;
    int bursts = 0;
    string where = $sformatf("full duplex with rereads, write phase %0d", phase);

    watchdog_limit = edges + 8000;
    read_measured = 0;
    write_measured = 0;
    while (lines < 1104) begin
        logic [51:0] read_address = read_base + 52'(lines / 2) * 64;
        issue(read_burst(8'(bursts % 16), read_address, 3, 6, BURST_INCR));
        issue(read_burst(8'(bursts % 16), read_address, 3, 6, BURST_INCR));
        issue(write_burst(8'(bursts % 16), write_base + 52'(lines) * 64, 3, 6, BURST_INCR, 0));
        issue(write_burst(8'(bursts % 16), write_base + 52'(lines + 4) * 64, 3, 6, BURST_INCR, 0));
        lines += 8;
        bursts++;
    end
    measure_from = now + 512;
    measure_to = measure_from + 1280;
    finish_test(where, 6000);
    measure_from = -1;
    measure_to = -1;

    // The window can cut one line at either end, so 639 lines pass.
    $display("%s: %0d read and %0d write lines in 1280 cycles", where, read_measured, write_measured);
    if (read_measured < 639 || write_measured < 639)
        fail($sformatf("%s: %0d read and %0d write lines in 1280 cycles, one line every two cycles is 640", where,
                       read_measured, write_measured));
endtask
