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
