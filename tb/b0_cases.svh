// LAST DAT CREDIT
// Two owned lines wait with their WriteBackFull held, and ten full-line writes queue behind used-up credits. The
// DAT credits then come one grant at a time. A0 sends write data on any credit, B0 only on two or more.
task automatic write_data_reserve();
    logic [51:0] owned_address[2];
    MeshRequest owners[2];
    int from;
    string where = "write data against the last credit";
    string stop = "at a line boundary";

    // Owned lines
    foreach (owned_address[i]) begin
        owned_address[i] = address_of(410, i, i);
        hold_write_back(line_of(owned_address[i]));
        issue(line_write(8'(i), owned_address[i], partial_mask()));
    end
    foreach (owned_address[i]) begin
        wait_owned(line_of(owned_address[i]), 200, where);
        owners[i] = owned_lines[line_of(owned_address[i])];
    end
    wait_cycles(10);

    // Credits used up
    wait_full_credits(DAT);
    grant_allowance[DAT] = 0;
    from = data_log.size();
    for (int i = 0; i < 10; i++) issue(line_write(8'(8 + i), address_of(411, i, i % 4), FULL_MASK));
    wait_cycles(120);
    if (data_log.size() - from != CREDIT_LIMIT - int'(REVISION_B0))
        fail($sformatf("%s: %0d write flits on 15 credits, expected %0d", where, data_log.size() - from,
                       CREDIT_LIMIT - int'(REVISION_B0)));
    if (data_open) stop = "mid-line";
    if (REVISION_B0 && (data_open || bridge_credits[DAT] != 1))
        fail($sformatf("%s: writes stopped %s with %0d credits, expected a line boundary and one credit", where, stop,
                       bridge_credits[DAT]));

    // One grant at a time
    if (REVISION_B0) begin
        expect_after_grant(0, NO_FLIT, 1'b0, "B0 write data held on the last credit");
        plan_snoop(line_of(owned_address[0]), OP_SNP_UNIQUE);
        expect_after_grant(0, OP_SNP_RESP_DATA, 1'b0, "B0 snoop data on the last credit");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b1, "B0 snoop data second half");
        expect_after_grant(1, NO_FLIT, 1'b0, "B0 write data held on one credit");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b0, "B0 write data on two credits");
        expect_after_grant(0, NO_FLIT, 1'b0, "B0 second write flit held on one credit");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b1, "B0 second write flit on two credits");
        plan_snoop(line_of(owned_address[1]), OP_SNP_SHARED);
        expect_after_grant(0, OP_SNP_RESP_DATA, 1'b0, "B0 snoop data on the credit left after a write line");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b1, "B0 second snoop data second half");
    end
    else begin
        expect_after_grant(0, NO_FLIT, 1'b0, "A0 no credit left");
        plan_snoop(line_of(owned_address[0]), OP_SNP_UNIQUE);
        expect_after_grant(0, NO_FLIT, 1'b0, "A0 snoop data waits for a credit");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b1, "A0 line in flight finishes first");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b0, "A0 snoop data at the line boundary");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b1, "A0 snoop data second half");
        expect_after_grant(0, NO_FLIT, 1'b0, "A0 no credit left after the snoop data");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b0, "A0 write data on the last credit");
        plan_snoop(line_of(owned_address[1]), OP_SNP_SHARED);
        expect_after_grant(0, NO_FLIT, 1'b0, "A0 second snoop data waits for a credit");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b1, "A0 write line finishes before the snoop data");
    end

    grant_allowance[DAT] = -1;
    foreach (owned_address[i]) release_write_back(line_of(owned_address[i]), now);
    wait_quiet(2000, where);
    foreach (owners[i]) begin
        if (!owners[i].copy_back_seen || owners[i].copy_back_state != STATE_I)
            fail($sformatf("%s: CopyBackWrData of line %h after SnpRespData does not carry state I", where,
                           owners[i].line));
    end
endtask

// WRITE STREAM WITH CREDITS TO SPARE
// The stop returns each DAT credit in the cycle after its flit, so the bridge holds 13 to 15 and B0 must keep the
// channel full. The window starts after the stream has settled and ends before it runs dry.
task automatic write_stream_rate();
    localparam int WINDOW = 384;
    int first_edge = -1;
    int flits = 0;
    int from = data_log.size();
    real rate;

    wait_full_credits(DAT);
    for (int i = 0; i < 64; i++) issue(write_burst(8'(i % 8), address_of(412 + i / 16, 4 * (i % 16), 0), 3, 6, BURST_INCR, 0));
    wait_quiet(3000, "write stream with credits to spare");

    for (int i = from; i < data_log.size(); i++) begin
        if (data_log[i].opcode != OP_NON_COPY_BACK_WR_DATA) continue;
        if (first_edge < 0) first_edge = data_log[i].sent_edge;
        if (data_log[i].sent_edge >= first_edge + 64 && data_log[i].sent_edge < first_edge + 64 + WINDOW) flits++;
    end
    if (flits == 0) begin
        fail("write stream with credits to spare: no write data in the window");
        return;
    end
    rate = real'(WINDOW) / (real'(flits) / 2.0);
    $display("write stream with credits to spare: %0d write flits in %0d cycles, %0.3f cycles per line", flits,
             WINDOW, rate);
    if (rate > 2.0) fail($sformatf("write stream with credits to spare at %0.3f cycles per line, the specification allows 2.0", rate));
endtask

// REPLAY_FULL
function automatic logic [31:0] replay_full_bit(bit queue_was_full);
    return 32'(REVISION_B0 && queue_was_full) << ERROR_REPLAY_FULL;
endfunction

// A held read of the line, then parked reads behind it.
task automatic park_reads(logic [51:0] address, int count, string where);
    line_address_t line = line_of(address);
    hold_line(line);
    issue(read_burst(8'd0, address, 0, 6, BURST_INCR));
    wait_busy(line, 100, where);
    for (int i = 0; i < count; i++) issue(read_burst(8'(1 + i % 8), address, 0, 6, BURST_INCR));
    wait_cycles(60 + 4 * count);
endtask

task automatic replay_count(output int count);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    count = int'(status[13:8]);
endtask

task automatic unpark(logic [51:0] address, string where);
    release_line(line_of(address), now);
    wait_quiet(3000, where);
endtask

task automatic replay_full_flag();
    logic [51:0] address = address_of(420, 3, 1);
    logic [31:0] result;
    int depth;
    int count;

    register_write(REG_ERROR, 32'hFFFF_FFFF);
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR before the replay queue fills");

    // QUEUE FULL
    // The queue is full when new requests of a held line stop parking, and STATUS.REPLAY_COUNT then gives its depth.
    park_reads(address, 40, "replay queue full");
    replay_count(depth);
    $display("replay queue full at a REPLAY_COUNT of %0d", depth);
    if (depth < 8 || depth > 32) fail($sformatf("replay queue full: REPLAY_COUNT %0d, expected a depth of 8 to 32", depth));
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR with the replay queue full");

    // CLEAR WHILE FULL
    // The queue sets the flag in every cycle, so a set in the cycle of the clearing write is among them.
    register_write(REG_ERROR, 32'h1 << ERROR_REPLAY_FULL);
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after a clear with the queue still full");

    // STICKY AFTER THE DRAIN
    unpark(address, "replay queue full");
    register_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after the replay queue drained");
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after the replay queue drained");
    register_write(REG_ERROR, 32'h0);
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after writing 0");
    register_write(REG_ERROR, ~(32'h1 << ERROR_REPLAY_FULL));
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after writing 1 to the other bits");

    // CLEAR BESIDE ANOTHER BIT
    inject_flit(0, OP_COMP, 8'h85);
    wait_cycles(30);
    register_expect(REG_ERROR, replay_full_bit(1) | 32'h1 << ERROR_UNEXPECTED_RESPONSE, 32'hFFFF_FFFF,
                    "ERROR with an unexpected response");
    register_write(REG_ERROR, 32'h1 << ERROR_REPLAY_FULL);
    register_expect(REG_ERROR, 32'h1 << ERROR_UNEXPECTED_RESPONSE, 32'hFFFF_FFFF, "ERROR after clearing REPLAY_FULL");
    register_write(REG_ERROR, 32'h1 << ERROR_UNEXPECTED_RESPONSE);
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after both clears");

    // ONE ENTRY SHORT OF FULL
    park_reads(address, depth - 1, "replay queue one short of full");
    replay_count(count);
    if (count != depth - 1) fail($sformatf("replay queue one short of full: REPLAY_COUNT %0d, expected %0d", count, depth - 1));
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR with one replay entry free");
    issue(read_burst(8'd9, address, 0, 6, BURST_INCR));
    wait_cycles(40);
    replay_count(count);
    if (count != depth) fail($sformatf("replay queue filled by one read: REPLAY_COUNT %0d, expected %0d", count, depth));
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after the read that fills the queue");
    unpark(address, "replay queue filled by one read");
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR after the filled queue drained");

    // REGISTER-PORT RESET
    // The flag is in the clk domain and keeps its value. The first access starts in the first reg_clk cycle after release.
    set_register_reset(1);
    wait_register_cycles(3);
    set_register_reset(0);
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, "ERROR first read after a register-port reset");
    register_write(REG_ERROR, 32'h1 << ERROR_REPLAY_FULL);
    set_register_reset(1);
    wait_register_cycles(3);
    set_register_reset(0);
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR first read after a register-port reset, flag clear");
endtask

// A core reset with the queue full, and a core reset alone after a drain, each with an ERROR read that waits at the
// register port for the release.
task automatic core_reset_clears_replay_full(bit queue_full);
    logic [51:0] address = address_of(421, 4, 2);
    logic [31:0] result;
    string where = queue_full ? "core reset with the replay queue full" : "core reset after the replay queue drained";

    park_reads(address, 40, where);
    register_expect(REG_ERROR, replay_full_bit(1), 32'hFFFF_FFFF, {where, ": ERROR before the reset"});
    if (!queue_full) begin
        unpark(address, where);
        reset_models_with_core = 0;
    end

    set_core_reset(1);
    wait_cycles(12);
    fork
        register_read(REG_ERROR, result);
        begin
            wait_register_cycles(3);
            set_core_reset(0);
        end
    join
    if (result !== 32'h0) fail($sformatf("%s: ERROR %h at the first read after release, expected 0", where, result));
    reset_models_with_core = 1;
    finish_test(where);
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {where, ": ERROR after traffic"});
endtask

// B0 RUN
task automatic test_b0_changes();
    string names[5] = '{"write data against the last DAT credit", "write stream with credits to spare",
                        "REPLAY_FULL set, kept and cleared", "core reset with the replay queue full",
                        "core reset after the replay queue drained"};
    watchdog_limit = edges + 20000;
    foreach (names[i]) begin
        int errors = error_count;
        case (i)
            0: write_data_reserve();
            1: write_stream_rate();
            2: replay_full_flag();
            3: core_reset_clears_replay_full(1);
            default: core_reset_clears_replay_full(0);
        endcase
        finish_test(names[i]);
        $display("%s %s: %s", REVISION_B0 ? "B0" : "A0", names[i], error_count == errors ? "pass" : "FAIL");
    end
endtask
