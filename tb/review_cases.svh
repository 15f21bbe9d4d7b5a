// MEASUREMENT AND REPORT
localparam int LOOKUP_WAIT_LIMIT = 64;           // the bench's own bound, the specification states none

function automatic void report_case(string name, int errors_before, int cycles);
    if (error_count == errors_before) $display("REVIEW %s: pass in %0d cycles", name, cycles);
    else $display("REVIEW %s: FAIL with %0d errors in %0d cycles", name, error_count - errors_before, cycles);
endfunction

// Cycles from the address handshake to the request flit on the port, or -1 when none within the limit.
task automatic request_wait(Burst burst, int limit, output int delay);
    int waited = 0;
    line_address_t line = burst.write ? burst.write_lines[0].line : burst.read_lines[0].line;
    delay = -1;
    while (waited <= limit) begin
        if (burst.accepted) begin
            if (!burst.write && burst.read_lines[0].request_edge > 0) begin
                delay = burst.read_lines[0].request_edge - burst.accept_edge;
                return;
            end
            if (burst.write && busy_lines.exists(line) && busy_lines[line].write_line == burst.write_lines[0]) begin
                delay = now - 1 - burst.accept_edge;
                return;
            end
        end
        @(posedge clk);
        waited++;
    end
endtask

// SAME-LINE OVERTAKING
// W0 holds line X at the home while A finds X busy, B of A's ID follows, and W0 completes at a swept offset.
task automatic overtaking_grid();
    int round = 0;
    for (int gap = 0; gap <= 6; gap++) begin
        for (int offset = -10; offset <= 8; offset++) begin
            logic [51:0] address = address_of(320 + gap, offset + 10, round % 4);
            line_address_t line = line_of(address);
            Burst first;
            Burst second;
            int handshake;
            string where = $sformatf("overtaking, gap %0d, W0 released at %0d", gap, offset);

            hold_line(line);
            issue(line_write(8'd2, address, FULL_MASK));
            wait_busy(line, 100, where);
            handshake = now + 12;
            first = line_write(8'd3, address, round % 3 == 1 ? partial_mask() : FULL_MASK);
            second = line_write(8'd3, address, round % 3 == 2 ? partial_mask() : FULL_MASK);
            issue(first, 12);
            issue(second, 13 + gap);
            release_line(line, handshake + offset);

            wait_finished(second, 400, where);
            if (first.accept_edge != handshake || second.accept_edge != handshake + 1 + gap)
                fail($sformatf("%s: AW taken on edges %0d and %0d, expected %0d and %0d", where, first.accept_edge,
                               second.accept_edge, handshake, handshake + 1 + gap));
            wait_quiet(400, where);
            if (home_line(line) !== expected_memory[line]) fail($sformatf("%s: memory does not hold B's bytes over A's", where));
            round++;
        end
    end
endtask

// W1 waits behind W0, so A replays when W0 retires and parks again behind W1 while B arrives.
task automatic overtaking_repark();
    for (int gap = 0; gap <= 20; gap++) begin
        logic [51:0] address = address_of(330, gap, gap % 4);
        line_address_t line = line_of(address);
        MeshRequest outstanding;
        Burst first;
        Burst second;
        string where = $sformatf("overtaking after a replay, B at %0d", gap);

        hold_line(line);
        issue(line_write(8'd2, address, FULL_MASK));
        wait_busy(line, 100, where);
        outstanding = busy_lines[line];
        issue(line_write(8'd2, address, gap % 2 ? partial_mask() : FULL_MASK));
        first = line_write(8'd3, address, gap % 3 == 1 ? partial_mask() : FULL_MASK);
        issue(first, 6);
        wait_cycles(20);

        second = line_write(8'd3, address, gap % 3 == 2 ? partial_mask() : FULL_MASK);
        release_line(line, now + 2);
        issue(second, 2 + gap);
        while (!outstanding.dbid_sent) @(posedge clk);
        hold_line(line);
        while (!second.accepted) @(posedge clk);
        wait_cycles(30);
        release_line(line, now);

        wait_finished(second, 400, where);
        wait_quiet(400, where);
        if (home_line(line) !== expected_memory[line]) fail($sformatf("%s: memory does not hold the writes in AW order", where));
    end
endtask

task automatic same_line_overtaking();
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    register_read(REG_PARK_COUNT, parks_before);
    overtaking_grid();
    overtaking_repark();
    register_read(REG_PARK_COUNT, parks_after);
    $display("same-line overtaking: %0d requests parked", parks_after - parks_before);
endtask

// CORE RESET AFTER A CLEAN DRAIN
task automatic reset_after_clean_drain(int reset_cycles, int grant_delay, int tag);
    logic [31:0] status;
    int polls = 0;
    int credits[3] = '{default: 0};
    int first_credit[3] = '{default: -1};
    bit credit[3];
    Burst first[$];
    string where = $sformatf("reset after drain, %0d cycles low, grants after %0d", reset_cycles, grant_delay);

    // TRAFFIC AND DRAIN
    mixed_traffic(16, tag);
    while (write_address_queue.size() > 0 || read_address_queue.size() > 0) @(posedge clk);
    register_write(REG_CONTROL, 32'h1);
    drain_blocks_address = 1;
    do begin
        register_read(REG_STATUS, status);
        polls++;
    end while (!(status[STATUS_IDLE] && status[STATUS_DRAINED]) && polls < 80);
    if (polls >= 80) fail($sformatf("%s: STATUS %h never showed IDLE and DRAINED", where, status));
    wait_quiet(400, where);

    // RESET WITH THE STOP PORT
    reset_models_with_core = 0;
    grant_start = grant_delay;
    set_core_reset(1);
    drain_blocks_address = 0;
    wait_cycles(reset_cycles);
    first.push_back(read_burst(8'd1, address_of(tag, 2, 0), 0, 6, BURST_INCR));
    first.push_back(line_write(8'd2, address_of(tag, 2, 1), FULL_MASK));
    first.push_back(line_write(8'd3, address_of(tag, 2, 2), partial_mask()));
    foreach (first[i]) issue(first[i]);
    set_core_reset(0);
    plan_snoop(line_of(address_of(tag, 3, 3)), OP_SNP_SHARED);

    // CYCLE BY CYCLE AFTER RELEASE
    // Nothing returns a receive credit before the first request flit, so up to then every credit is initial room.
    for (int cycle = 0; cycle < grant_delay + 32; cycle++) begin
        @(negedge clk);
        credit[SNP] = mesh_snp_rx_crd;
        credit[RSP] = mesh_rsp_rx_crd;
        credit[DAT] = mesh_dat_rx_crd;
        for (int channel = 0; channel < 3; channel++) begin
            if (credit[channel] && release_edges < 16)
                fail($sformatf("%s: receive credit on channel %0d %0d edges after release", where, channel, release_edges));
            if (credit[channel] && release_edges < grant_delay + 2) credits[channel]++;
            if (credit[channel] && first_credit[channel] < 0) first_credit[channel] = release_edges;
        end
        if ((mesh_req_tx_valid || mesh_rsp_tx_valid || mesh_dat_tx_valid) && release_edges < grant_delay + 2)
            fail($sformatf("%s: flit sent %0d edges after release, before any new credit", where, release_edges));
    end
    $display("%s: first SNP, RSP and DAT credits %0d, %0d and %0d edges after release", where, first_credit[SNP],
             first_credit[RSP], first_credit[DAT]);
    if (grant_delay >= 30) begin
        for (int channel = 0; channel < 3; channel++) begin
            if (credits[channel] != receive_depth[channel])
                fail($sformatf("%s: %0d receive credits granted on channel %0d, its buffer holds %0d", where,
                               credits[channel], channel, receive_depth[channel]));
        end
    end

    // TRAFFIC AFTERWARDS
    foreach (first[i]) wait_finished(first[i], 300, where);
    register_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {where, ": CONTROL"});
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {where, ": ERROR"});
    finish_test(where);
    reset_models_with_core = 1;
    grant_start = 16;
endtask

task automatic core_reset_after_drain();
    int reset_cycles[3] = '{12, 30, 12};
    int grant_delay[3] = '{16, 40, 60};
    for (int i = 0; i < 3; i++) reset_after_clean_drain(reset_cycles[i], grant_delay[i], 400 + i);
endtask

// MERGER FILLED BEHIND A PARKED READ
task automatic merger_behind_parked_read(int release_after);
    logic [51:0] address = address_of(340, release_after % 64, 1);
    line_address_t line = line_of(address);
    Burst older = line_write(8'd1, address, FULL_MASK);
    Burst partial = line_write(8'd2, address, partial_mask());
    Burst parked_read = read_burst(8'd5, address, 0, 6, BURST_INCR);
    Burst reads[$];
    int requests_before;
    string where = $sformatf("merger behind a parked read, W0 released after %0d cycles", release_after);

    hold_line(line);
    issue(older);
    wait_busy(line, 100, where);
    issue(partial);
    wait_cycles(20);
    parked_read.read_lines[0].has_expected = 1;
    parked_read.read_lines[0].expected = merge_line(older.write_lines[0].data, partial.write_lines[0].data,
                                                    partial.write_lines[0].mask);
    issue(parked_read);
    wait_cycles(20);

    // 128 READS OF ONE ID
    requests_before = flits_sent[REQ];
    for (int i = 0; i < 128; i++) begin
        Burst read = read_burst(8'd5, address_of(344 + i / 64, i % 64, i % 4), 0, 6, BURST_INCR);
        reads.push_back(read);
        issue(read);
    end
    wait_cycles(release_after);
    $display("%s: %0d reads on the mesh at the release", where, flits_sent[REQ] - requests_before);
    if (release_after >= 400 && flits_sent[REQ] - requests_before < 95)
        fail($sformatf("%s: only %0d reads reached the mesh, the merger never filled", where, flits_sent[REQ] - requests_before));
    release_line(line, now);

    wait_finished(parked_read, 1500, {where, ", deadlock"});
    wait_finished(reads[127], 1500, {where, ", deadlock"});
    wait_quiet(1500, where);
endtask

task automatic merger_filled();
    int release_after[3] = '{40, 150, 400};
    foreach (release_after[i]) merger_behind_parked_read(release_after[i]);
endtask

// LOOKUP FAIRNESS IN ONE BANK
task automatic read_stream_with_write(int latency);
    Burst reads[$];
    Burst write;
    int delay;
    int streamed = 0;
    string where = $sformatf("write against a bank 0 read stream, home latency %0d", latency);
    home_latency_min = latency;
    home_latency_max = latency;
    for (int i = 0; i < 320; i++) begin
        Burst read = read_burst(8'(i % 8), address_of(360 + i / 64, i % 64, 0), 0, 6, BURST_INCR);
        reads.push_back(read);
        issue(read);
    end
    wait_cycles(100);
    write = line_write(8'd9, address_of(368, 9, 0), FULL_MASK);
    issue(write);
    request_wait(write, 1500, delay);
    if (delay >= 0) wait_finished(write, LOOKUP_WAIT_LIMIT + latency + 40 - (now - write.accept_edge), {where, ", B"});
    wait_quiet(3000, where);
    foreach (reads[i]) begin
        int sent = reads[i].read_lines[0].request_edge;
        if (sent >= write.accept_edge && sent < write.accept_edge + LOOKUP_WAIT_LIMIT) streamed++;
    end
    $display("%s: request after %0d cycles, %0d reads in the %0d cycles from the AW handshake", where, delay,
             streamed, LOOKUP_WAIT_LIMIT);
    if (delay < 0 || delay > LOOKUP_WAIT_LIMIT)
        fail($sformatf("%s: write request waited %0d cycles, the bench allows %0d", where, delay, LOOKUP_WAIT_LIMIT));
    if (streamed < LOOKUP_WAIT_LIMIT / 4) fail($sformatf("%s: the read stream stalled (%0d reads)", where, streamed));
    home_latency_min = 2;
    home_latency_max = 2;
endtask

task automatic write_stream_with_read();
    Burst read;
    int delay;
    string where = "read against a bank 0 write stream";
    for (int i = 0; i < 320; i++) issue(line_write(8'(i % 8), address_of(370 + i / 64, i % 64, 0), FULL_MASK));
    wait_cycles(100);
    read = read_burst(8'd9, address_of(378, 9, 0), 0, 6, BURST_INCR);
    issue(read);
    request_wait(read, 1500, delay);
    wait_quiet(3000, where);
    $display("%s: request after %0d cycles", where, delay);
    if (delay < 0 || delay > LOOKUP_WAIT_LIMIT)
        fail($sformatf("%s: read request waited %0d cycles, the bench allows %0d", where, delay, LOOKUP_WAIT_LIMIT));
endtask

task automatic snoop_stream_with_request(bit write);
    Burst burst;
    int delay;
    int snooped = 0;
    int first_snoop = snoop_log.size();
    string where = "new read against back-to-back bank 0 snoops";
    if (write) where = "new write against back-to-back bank 0 snoops";
    for (int i = 0; i < 300; i++)
        plan_snoop(line_of(address_of(380 + i / 64, i % 64, 0)), i % 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED);
    wait_cycles(40);
    if (write) burst = line_write(8'd6, address_of(388 + write, 3, 0), FULL_MASK);
    else burst = read_burst(8'd6, address_of(388 + write, 3, 0), 0, 6, BURST_INCR);
    issue(burst);
    request_wait(burst, 1500, delay);
    wait_quiet(3000, where);
    for (int i = first_snoop; i < snoop_log.size(); i++) begin
        if (snoop_log[i].sent_edge >= burst.accept_edge && snoop_log[i].sent_edge < burst.accept_edge + LOOKUP_WAIT_LIMIT)
            snooped++;
    end
    $display("%s: request after %0d cycles, %0d snoops in the %0d cycles from the handshake", where, delay, snooped,
             LOOKUP_WAIT_LIMIT);
    if (delay < 0 || delay > LOOKUP_WAIT_LIMIT)
        fail($sformatf("%s: request waited %0d cycles, the bench allows %0d", where, delay, LOOKUP_WAIT_LIMIT));
    if (snooped < LOOKUP_WAIT_LIMIT / 4) fail($sformatf("%s: the snoop stream stalled (%0d snoops)", where, snooped));
endtask

task automatic lookup_fairness();
    int latency[2] = '{2, 200};
    foreach (latency[i]) read_stream_with_write(latency[i]);
    write_stream_with_read();
    for (int write = 0; write < 2; write++) snoop_stream_with_request(write != 0);
endtask

// REGISTER READ AGAINST A CORE RESET
// Outcome 0 is an acknowledge before rst_n, 1 one during rst_n, 2 one after the core left reset.
task automatic read_against_core_reset(logic [7:0] address, logic [31:0] old_value, logic [31:0] reset_value,
                                       int offset, output int outcome);
    logic [31:0] result;
    logic [31:0] expected;
    bit error;
    bit abandoned;
    fork
        register_access(0, address, '0, result, error, abandoned);
        begin
            @(posedge reg_req);
            #(real'(offset));
            rst_n = 0;
            #20.0;
            set_core_reset(0);
        end
    join
    outcome = register_acked_after_core_reset ? 2 : register_acked_in_core_reset ? 1 : 0;
    expected = outcome == 2 ? reset_value : old_value;
    if (abandoned || error)
        fail($sformatf("read of %02h with rst_n %0d ns after reg_req failed", address, offset));
    else if (result !== expected)
        fail($sformatf("read of %02h with rst_n %0d ns after reg_req returned %h, expected %h (outcome %0d)",
                       address, offset, result, expected, outcome));
    wait_cycles(40);
endtask

// The interrupted write is preceded by a write whose address or data would show if the two were mixed.
// Outcome 0 is a write not performed, 1 one performed before its acknowledge was seen, 2 an acknowledged one.
task automatic write_against_register_reset(int offset, ref bit control, output int outcome);
    bit control_write = offset % 2 == 0;
    logic [7:0] address = control_write ? REG_CONTROL : REG_ERROR;
    logic [31:0] data = control_write ? 32'(!control) : 32'h2;
    logic [31:0] result;
    logic [31:0] control_after;
    logic [31:0] error_after;
    bit error;
    bit abandoned;
    bit acked;
    string where = $sformatf("ERROR write with reg_rst_n %0d ns after reg_req", offset);

    if (control_write) begin
        where = $sformatf("CONTROL write with reg_rst_n %0d ns after reg_req", offset);
        register_write(REG_ERROR, 32'h0);
    end
    else begin
        register_expect_error(1, 8'h40);
    end
    fork
        register_access(1, address, data, result, error, abandoned);
        begin
            @(posedge reg_req);
            #(real'(offset));
            reg_rst_n = 0;
            wait_register_cycles(3);
            set_register_reset(0);
        end
    join
    acked = register_ack_seen;

    // READ BACK
    register_read(REG_CONTROL, control_after);
    register_read(REG_ERROR, error_after);
    if (control_write) begin
        if (error_after !== 32'h7) fail($sformatf("%s: ERROR %h, expected 7", where, error_after));
        if (control_after !== 32'(control) && control_after !== data)
            fail($sformatf("%s: CONTROL %h, expected %h or %h", where, control_after, 32'(control), data));
        else if (acked && control_after !== data) fail($sformatf("%s: acknowledged and not performed", where));
        outcome = control_after === data ? 1 + acked : 0;
        control = control_after[0];
    end
    else begin
        if (control_after !== 32'(control)) fail($sformatf("%s: CONTROL %h, expected %h", where, control_after, 32'(control)));
        if (error_after !== 32'h7 && error_after !== 32'h5)
            fail($sformatf("%s: ERROR %h, expected 7 or 5", where, error_after));
        else if (acked && error_after !== 32'h5) fail($sformatf("%s: acknowledged and not performed", where));
        outcome = error_after === 32'h5 ? 1 + acked : 0;
    end
    if (error_after !== 32'h7) set_error_bits();
endtask

task automatic set_error_bits();
    register_write(REG_ERROR, 32'hFFFF_FFFF);
    inject_flit(0, OP_COMP, 8'h85);
    inject_flit(1, OP_COMP_DATA, 8'h85);
    plan_snoop(line_of(address_of(390, 1, 2)), 4'd7);
    wait_quiet(100, "error events");
    wait_cycles(20);
endtask

task automatic register_against_resets();
    bit control = 0;
    int outcome;
    int outcomes[3] = '{default: 0};

    // CORE RESET DURING A READ
    // SNOOP_COUNT holds 11 before each reset and 0 after it. ID holds its value through a reset.
    reset_models_with_core = 0;
    set_core_reset(1);
    wait_cycles(20);
    set_core_reset(0);
    wait_cycles(40);
    for (int step = 0; step < 68; step++) begin
        bit count_read = step < 45;
        int offset = count_read ? step : 2 * (step - 45);
        if (count_read) begin
            for (int i = 0; i < 11; i++) plan_snoop(line_of(address_of(391, i, i % 4)), OP_SNP_SHARED);
            wait_quiet(200, "snoops before the read");
        end
        read_against_core_reset(count_read ? REG_SNOOP_COUNT : REG_ID, count_read ? 32'd11 : ID_VALUE,
                                count_read ? 32'd0 : ID_VALUE, offset, outcome);
        outcomes[outcome]++;
    end
    reset_models_with_core = 1;
    $display("reads against a core reset: %0d acknowledged before rst_n, %0d during, %0d after", outcomes[0],
             outcomes[1], outcomes[2]);

    // REGISTER-PORT RESET DURING A WRITE
    outcomes = '{default: 0};
    register_write(REG_CONTROL, 32'h0);
    set_error_bits();
    register_expect(REG_ERROR, 32'h7, 32'hFFFF_FFFF, "ERROR before the write sweep");
    for (int offset = 0; offset < 45; offset++) begin
        write_against_register_reset(offset, control, outcome);
        outcomes[outcome]++;
    end
    register_write(REG_CONTROL, 32'h0);
    register_write(REG_ERROR, 32'hFFFF_FFFF);
    $display("writes against a register-port reset: %0d not performed, %0d performed, %0d acknowledged", outcomes[0],
             outcomes[1], outcomes[2]);
endtask

// REPLAY AGAINST BACK-TO-BACK SNOOPS
// Read B of line X parks behind read A, which the home holds. Snoops to the bank of X then fill the snoop buffer, so
// one is waiting in every cycle in which that bank is free, and only then does the home answer A. B becomes the
// oldest woken entry and must replay while the stream goes on. Reads and writes of the other banks run beside it.
// The same park and retire without snoops gives the replay delay against which the stream's is measured.
localparam int REPLAY_WAIT_LIMIT = 64;           // the bench's own bound from the retire to the replayed request
localparam int REPLAY_AGE_LIMIT = 17;            // cycles from the first offer of a replay to its grant
localparam int REPLAY_SNOOPS = 700;

function automatic int request_edge_of(Burst burst);
    if (burst.write) return burst.write_lines[0].request_edge;
    return burst.read_lines[0].request_edge;
endfunction

// Cycles from the last CompData of A on the port to the request flit of B, or -1 when B never replays.
task automatic replay_after_retire(int bank, int tag, bit stream, output int delay);
    logic [51:0] address = address_of(tag, 17, bank);
    line_address_t line = line_of(address);
    Burst first = read_burst(8'd1, address, 0, 6, BURST_INCR);
    Burst parked = read_burst(8'd2, address, 0, 6, BURST_INCR);
    Burst others[$];
    MeshRequest holder;
    int first_snoop = snoop_log.size();
    int retire_edge;
    int snooped = 0;
    int waited = 0;
    int worst_other = 0;
    string where = stream ? $sformatf("replay against back-to-back bank %0d snoops", bank)
                          : $sformatf("replay in bank %0d without snoops", bank);

    // PARKED READ
    delay = -1;
    hold_line(line);
    issue(first);
    wait_busy(line, 100, where);
    holder = busy_lines[line];
    issue(parked);
    wait_cycles(20);
    register_expect(REG_STATUS, 32'h0000_0110, 32'h0000_3F10, {where, ": STATUS with the read parked"});

    // SNOOP STREAM
    // The home sends a snoop in every cycle in which it holds a snoop credit, so the four snoop buffers stay full.
    if (stream) begin
        for (int i = 0; i < REPLAY_SNOOPS; i++)
            plan_snoop(line_of(address_of(tag + 10 + i / 64, i % 64, bank)), i % 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED);
        wait_cycles(40);
    end

    // RETIRE
    release_line(line, now);
    while (!holder.completion_done) @(posedge clk);
    retire_edge = holder.completion_edge;

    // OTHER BANKS
    if (stream) begin
        for (int i = 0; i < 24; i++) begin
            int other = (bank + 1 + i % 3) % 4;
            Burst burst;
            if (i % 2) burst = line_write(8'(8 + i % 4), address_of(tag + 4, i, other), FULL_MASK);
            else burst = read_burst(8'(8 + i % 4), address_of(tag + 5, i, other), 0, 6, BURST_INCR);
            others.push_back(burst);
            issue(burst, 4 * i);
        end
    end

    // REPLAY
    while (request_edge_of(parked) <= 0 && waited < 2 * REPLAY_SNOOPS + 400) begin
        @(posedge clk);
        waited++;
    end
    if (request_edge_of(parked) > 0) delay = request_edge_of(parked) - retire_edge;
    $display("%s: request %0d cycles after the retire, with %0d of %0d snoops still to come", where, delay,
             snoop_plans.size(), stream ? REPLAY_SNOOPS : 0);
    if (delay < 0 || delay > REPLAY_WAIT_LIMIT)
        fail($sformatf("%s: parked read replayed %0d cycles after its line retired, the bench allows %0d", where,
                       delay, REPLAY_WAIT_LIMIT));
    wait_finished(parked, REPLAY_WAIT_LIMIT, where);
    if (stream && parked.finished && snoop_plans.size() < REPLAY_SNOOPS / 2)
        fail($sformatf("%s: the read completed with only %0d snoops of the stream left", where, snoop_plans.size()));
    wait_quiet(2 * REPLAY_SNOOPS + 1000, where);
    if (!stream) return;

    // STREAM AND OTHER BANKS
    // One snoop every second cycle in the 1,000 cycles after the retire is 500, less a lookup for each aged request.
    for (int i = first_snoop; i < snoop_log.size(); i++) begin
        if (snoop_log[i].sent_edge >= retire_edge && snoop_log[i].sent_edge < retire_edge + 1000) snooped++;
    end
    foreach (others[i]) begin
        int edge_number = request_edge_of(others[i]);
        int offered_to_request = edge_number > 0 ? edge_number - others[i].not_before : 32'h7FFF_FFFF;
        if (offered_to_request > worst_other) worst_other = offered_to_request;
    end
    $display("%s: %0d snoops in the 1000 cycles after the retire, other banks at most %0d cycles from offer to request",
             where, snooped, worst_other);
    if (snooped < 480) fail($sformatf("%s: only %0d snoops in the 1000 cycles after the retire", where, snooped));
    if (worst_other > LOOKUP_WAIT_LIMIT)
        fail($sformatf("%s: a request of another bank waited %0d cycles, the bench allows %0d", where, worst_other,
                       LOOKUP_WAIT_LIMIT));
endtask

// Without snoops the replay is granted in the first cycle that it is offered, so the stream may add the age limit.
task automatic replay_against_snoop_stream(int bank);
    int quiet_delay;
    int stream_delay;
    replay_after_retire(bank, 440, 0, quiet_delay);
    replay_after_retire(bank, 460, 1, stream_delay);
    if (quiet_delay >= 0 && stream_delay > quiet_delay + REPLAY_AGE_LIMIT)
        fail($sformatf("replay against back-to-back bank %0d snoops: %0d cycles later than without snoops, the specification allows %0d",
                       bank, stream_delay - quiet_delay, REPLAY_AGE_LIMIT));
endtask

// AGE-LIMIT BOUNDS AT THE PORTS
// A single-line read of bank 1 meets snoops to that bank in every cycle in which the bank is free. Each trial
// starts the stream from rest, so the offset of the AR handshake alone sets its phase against the stream. With a
// woken replay, read P of line X parks behind read A, which the home holds, and the home answers A so that P is
// first offered `lead` cycles before the read.
localparam int READ_BOUND = 22;                  // AR handshake to request flit, no woken replay
localparam int READ_REPLAY_BOUND = 24;           // the same with a woken replay in the read's bank
localparam int BOUND_BANK = 1;
localparam int BOUND_SNOOPS = 80;
localparam int BOUND_WARMUP = 24;                // cycles of stream ahead of the first AR offset
localparam int BOUND_OFFSETS = 4;

task automatic read_against_stream(int tag, int offset, bit replay, int lead, int quiet_delay, output int read_delay,
                                   output int replay_delay, output int snooped);
    logic [51:0] read_address = address_of(tag, 21, BOUND_BANK);
    logic [51:0] parked_address = address_of(tag, 22, BOUND_BANK);
    line_address_t parked_line = line_of(parked_address);
    Burst read = read_burst(8'd4, read_address, 0, 6, BURST_INCR);
    Burst parked = read_burst(8'd2, parked_address, 0, 6, BURST_INCR);
    MeshRequest holder;
    int first_snoop;
    int handshake;
    int release_edge;
    int waited = 0;
    string where = $sformatf("read against bank %0d snoops, offset %0d", BOUND_BANK, offset);
    if (replay) where = $sformatf("read beside a woken replay against bank %0d snoops, lead %0d, offset %0d", BOUND_BANK,
                                  lead, offset);

    // PARKED READ
    read_delay = -1;
    replay_delay = -1;
    snooped = 0;
    if (replay) begin
        hold_line(parked_line);
        issue(read_burst(8'd1, parked_address, 0, 6, BURST_INCR));
        wait_busy(parked_line, 100, where);
        holder = busy_lines[parked_line];
        issue(parked);
        wait_cycles(20);
    end

    // STREAM AND READ
    first_snoop = snoop_log.size();
    for (int i = 0; i < BOUND_SNOOPS; i++)
        plan_snoop(line_of(address_of(600, i % 64, BOUND_BANK)), i % 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED);
    handshake = now + BOUND_WARMUP + offset;
    issue(read, BOUND_WARMUP + offset);

    // RETIRE
    // The two CompData flits of A take the release edge and the next. P is then offered quiet_delay - 3 cycles after
    // the second, and the read 2 cycles after its handshake.
    if (replay) begin
        release_edge = handshake + 4 - quiet_delay - lead;
        release_line(parked_line, release_edge);
    end

    // READ REQUEST
    request_wait(read, 4 * BOUND_SNOOPS, read_delay);
    if (read.accept_edge != handshake) fail($sformatf("%s: AR taken on edge %0d, expected %0d", where, read.accept_edge,
                                                      handshake));
    if (read_delay < 0) fail($sformatf("%s: no request of the read within %0d cycles", where, 4 * BOUND_SNOOPS));
    else if (read_delay > (replay ? READ_REPLAY_BOUND : READ_BOUND))
        fail($sformatf("%s: request flit %0d cycles after the AR handshake, the specification allows %0d", where,
                       read_delay, replay ? READ_REPLAY_BOUND : READ_BOUND));

    // STREAM STRENGTH
    // The bank takes a snoop every second cycle, less one lookup for each aged request, so the floor allows for two
    // aged lookups and a snoop cut off at each end of the wait.
    for (int i = first_snoop; i < snoop_log.size(); i++) begin
        if (snoop_log[i].sent_edge > handshake && snoop_log[i].sent_edge <= handshake + read_delay) snooped++;
    end
    if (read_delay > 0 && snooped < read_delay / 2 - 3)
        fail($sformatf("%s: only %0d snoops in the %0d cycles of the read's wait", where, snooped, read_delay));

    // REPLAY
    if (replay) begin
        while (request_edge_of(parked) <= 0 && waited < 4 * BOUND_SNOOPS) begin
            @(posedge clk);
            waited++;
        end
        if (holder.completion_edge != release_edge + 1)
            fail($sformatf("%s: last CompData of the older read on edge %0d, expected %0d", where,
                           holder.completion_edge, release_edge + 1));
        if (request_edge_of(parked) > 0 && holder.completion_done)
            replay_delay = request_edge_of(parked) - holder.completion_edge - quiet_delay;
        if (replay_delay < 0)
            fail($sformatf("%s: parked read not replayed while the stream lasted", where));
        else if (replay_delay > REPLAY_AGE_LIMIT)
            fail($sformatf("%s: replay %0d cycles later than without snoops, the specification allows %0d", where,
                           replay_delay, REPLAY_AGE_LIMIT));
    end
    wait_quiet(4 * BOUND_SNOOPS + 400, where);
endtask

task automatic age_limit_bounds();
    int quiet_delay;
    int read_delay;
    int replay_delay;
    int worst_read = 0;
    int worst_with_replay = 0;
    int worst_replay = 0;
    int snooped;
    int fewest_snoops = BOUND_SNOOPS;
    int fewest_wait = 0;
    string delays;

    // WITHOUT A REPLAY
    delays = "";
    for (int offset = 0; offset < BOUND_OFFSETS; offset++) begin
        read_against_stream(520 + offset, offset, 0, 0, 0, read_delay, replay_delay, snooped);
        delays = {delays, $sformatf(" %0d", read_delay)};
        if (read_delay > worst_read) worst_read = read_delay;
        if (snooped < fewest_snoops) begin
            fewest_snoops = snooped;
            fewest_wait = read_delay;
        end
    end
    $display("read against bank %0d snoops: request after%s cycles at offsets 0 to %0d", BOUND_BANK, delays,
             BOUND_OFFSETS - 1);

    // WITH A WOKEN REPLAY
    replay_after_retire(BOUND_BANK, 530, 0, quiet_delay);
    for (int lead = -3; lead <= 3; lead++) begin
        string replays = "";
        delays = "";
        for (int offset = 0; offset < BOUND_OFFSETS; offset++) begin
            read_against_stream(540 + 4 * (lead + 3) + offset, offset, 1, lead, quiet_delay, read_delay, replay_delay,
                                snooped);
            delays = {delays, $sformatf(" %0d", read_delay)};
            replays = {replays, $sformatf(" %0d", replay_delay)};
            if (read_delay > worst_with_replay) worst_with_replay = read_delay;
            if (replay_delay > worst_replay) worst_replay = replay_delay;
            if (snooped < fewest_snoops) begin
                fewest_snoops = snooped;
                fewest_wait = read_delay;
            end
        end
        $display("read beside a replay %0d cycles ahead: read request after%s cycles, replay%s cycles later than quiet",
                 lead, delays, replays);
    end

    $display("age-limit bounds: fewest snoops sent during a read's wait, %0d in %0d cycles", fewest_snoops, fewest_wait);
    $display("BOUND read_vs_snoops %0d of %0d", worst_read, READ_BOUND);
    $display("BOUND read_vs_snoops_and_replay %0d of %0d", worst_with_replay, READ_REPLAY_BOUND);
    $display("BOUND replay_vs_snoops %0d of %0d", worst_replay, REPLAY_AGE_LIMIT);
endtask

// COMP AHEAD OF DATA IN A PARTIAL SLOT
// Partial writes take all 32 partial slots of the merger, and the home sends each Comp at once but holds every line's
// CompData. The other lines are then answered, merged and written back while the line in slot 125 still waits for its
// data, so a complete flag that another slot's data sets shows as a CompAck for slot 125 ahead of its CompData.
localparam int PARTIAL_SLOTS = 32;
localparam logic [7:0] WATCHED_TXNID = 8'hFD;    // merger slot 125, the partial slot that the case watches

task automatic comp_ahead_of_data();
    Burst writes[$];
    MeshRequest requests[$];
    line_address_t watched_line;
    int watched = -1;
    int waited = 0;
    int settled = 0;
    bit early_ack = 0;
    string where = "Comp ahead of CompData in merger slot 125";

    // PARTIAL WRITES IN EVERY PARTIAL SLOT
    for (int i = 0; i < PARTIAL_SLOTS; i++) begin
        logic [51:0] address = address_of(620, i, i % 4);
        hold_data(line_of(address));
        writes.push_back(line_write(8'(i % 8), address, partial_mask()));
        issue(writes[i]);
    end
    foreach (writes[i]) wait_busy(writes[i].write_lines[0].line, 300, where);
    foreach (writes[i]) begin
        requests.push_back(busy_lines[writes[i].write_lines[0].line]);
        if (requests[i].txnid == WATCHED_TXNID) watched = i;
    end
    if (watched < 0) begin
        fail($sformatf("%s: no ReadUnique carried ID %02h with all partial slots in use", where, WATCHED_TXNID));
        foreach (writes[i]) release_data(writes[i].write_lines[0].line, now);
        wait_quiet(2000, where);
        return;
    end
    watched_line = writes[watched].write_lines[0].line;
    foreach (requests[i]) while (!requests[i].completion_started) @(posedge clk);
    wait_cycles(10);

    // OTHER LINES COMPLETE
    // The RSP port is sampled at the falling edge, as the mesh model samples it.
    foreach (writes[i]) if (i != watched) release_data(writes[i].write_lines[0].line, now);
    while (settled < 20 && waited < 1500) begin
        int busy = 0;
        @(negedge clk);
        waited++;
        if (!early_ack && mesh_rsp_tx_valid && mesh_rsp_tx_opcode == OP_COMP_ACK && mesh_rsp_tx_txnid == WATCHED_TXNID) begin
            early_ack = 1;
            fail($sformatf("%s: CompAck with ID %02h sent while the home still held its CompData", where, WATCHED_TXNID));
        end
        foreach (writes[i]) if (i != watched && busy_lines.exists(writes[i].write_lines[0].line)) busy++;
        settled = busy == 0 ? settled + 1 : 0;
    end
    if (settled < 20) fail($sformatf("%s: the other partial writes did not retire within %0d cycles", where, waited));

    // DATA OF SLOT 125
    release_data(watched_line, now);
    wait_finished(writes[PARTIAL_SLOTS - 1], 400, where);
    wait_quiet(1000, where);
    if (home_line(watched_line) !== expected_memory[watched_line])
        fail($sformatf("%s: memory line %h does not hold the write merged into the home's line", where, watched_line));
endtask

// REVIEW RUN
task automatic test_review();
    string names[8] = '{"same-line overtaking", "core reset after a clean drain", "merger filled behind a parked read",
                        "lookup fairness in one bank", "register access against resets",
                        "replay against back-to-back snoops", "age-limit bounds at the ports",
                        "Comp ahead of CompData in a partial slot"};
    watchdog_limit = edges + 75000;
    foreach (names[i]) begin
        int errors = error_count;
        int started = edges;
        case (i)
            0: same_line_overtaking();
            1: core_reset_after_drain();
            2: merger_filled();
            3: lookup_fairness();
            4: register_against_resets();
            5: replay_against_snoop_stream(2);
            6: age_limit_bounds();
            default: comp_ahead_of_data();
        endcase
        finish_test(names[i]);
        report_case($sformatf("case %0d, %s", i + 1, names[i]), errors, edges - started);
    end
endtask
