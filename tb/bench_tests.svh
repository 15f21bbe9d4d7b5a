// ADDRESSES
function automatic logic [51:0] address_of(int tag, int set, int bank);
    return (52'(tag) << 14) | (52'(set) << 8) | (52'(bank) << 6);
endfunction

function automatic line_address_t line_of(logic [51:0] address);
    return address[51:6];
endfunction

function automatic mask_t partial_mask();
    mask_t mask = random_mask();
    if (mask == FULL_MASK) mask[random_below(64)] = 1'b0;
    return mask;
endfunction

// WAITS
task automatic wait_finished(Burst burst, int limit, string what);
    int waited = 0;
    while (!burst.finished) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
            fail($sformatf("%s: burst %0d (ID %02h) not finished after %0d cycles", what, burst.serial, burst.id, limit));
            return;
        end
    end
endtask

task automatic wait_busy(line_address_t line, int limit, string what);
    int waited = 0;
    while (!busy_lines.exists(line)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
            fail($sformatf("%s: no request for line %h reached the mesh", what, line));
            return;
        end
    end
endtask

task automatic wait_owned(line_address_t line, int limit, string what);
    int waited = 0;
    while (!owned_lines.exists(line)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
            fail($sformatf("%s: line %h never became owned", what, line));
            return;
        end
    end
endtask

task automatic wait_snoop(Snoop snoop, int limit, string what);
    int waited = 0;
    while (!snoop.answered) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
            fail($sformatf("%s: snoop of line %h not answered after %0d cycles", what, snoop.line, limit));
            return;
        end
    end
endtask

task automatic wait_snoop_sent(int count);
    while (snoop_log.size() < count) @(posedge clk);
endtask

task automatic wait_register_cycles(int count);
    repeat (count) @(posedge reg_clk);
endtask

// WORKLOAD
// Burst lengths, IDs and snoops repeat every 256 cycles at full rate, and the window spans whole repeats, so a
// bridge at one line every two cycles measures exactly 2.0.
task automatic test_workload();
    logic [51:0] read_base = 52'h1_0000_0000;
    logic [51:0] write_base = 52'h2_0000_0000;
    logic [51:0] snoop_base = 52'h3_0000_0000;
    int pattern[6] = '{1, 3, 4, 2, 2, 4};
    int lines = 0;
    int bursts = 0;
    real read_rate;
    real write_rate;
    watchdog_limit = edges + 8000;

    // STREAMS
    while (lines < 1104) begin
        int count = pattern[bursts % 6];
        issue(read_burst(8'(bursts % 16), read_base + 52'(lines) * 64, count - 1, 6, BURST_INCR));
        issue(write_burst(8'(bursts % 16), write_base + 52'(lines) * 64, count - 1, 6, BURST_INCR, 0));
        lines += count;
        bursts++;
    end
    for (int i = 0; i < 64; i++) plan_snoop(line_of(snoop_base) + 46'(7 * i), i % 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED, 40 + 32 * i);
    measure_from = now + 512;
    measure_to = measure_from + 1280;

    finish_test("workload", 6000);

    // FIGURES
    if (read_measured < 100 || write_measured < 100) begin
        fail($sformatf("workload: too few lines in the window (%0d read, %0d write)", read_measured, write_measured));
        return;
    end
    read_rate = real'(measure_to - measure_from) / real'(read_measured);
    write_rate = real'(measure_to - measure_from) / real'(write_measured);
    $display("FIGURE read_cycles_per_line %0.3f", read_rate);
    $display("FIGURE write_cycles_per_line %0.3f", write_rate);
    if (read_rate > 2.0) fail($sformatf("read stream at %0.3f cycles per line, the specification allows 2.0", read_rate));
    if (write_rate > 2.0) fail($sformatf("write stream at %0.3f cycles per line, the specification allows 2.0", write_rate));
endtask

// LATENCY
task automatic test_latency();
    int worst = 0;
    watchdog_limit = edges + 3000;
    for (int i = 0; i < 8; i++) begin
        Burst read = read_burst(8'(i), address_of(9, i, i % 4), 0, 6, BURST_INCR);
        int latency;
        issue(read);
        wait_finished(read, 200, "latency");
        latency = read.read_lines[0].request_edge - read.accept_edge;
        if (latency > worst) worst = latency;
        wait_cycles(20);
    end
    $display("FIGURE read_request_latency_cycles %0d", worst);
    if (worst > 6) fail($sformatf("read request latency %0d cycles, the specification allows 6", worst));
    finish_test("latency");
endtask

// BURSTS FROM THE REFERENCE MODEL
localparam int CASE_WORDS = 512;
localparam int CASE_PRELOAD = 1;
localparam int CASE_WRITE = 2;
localparam int CASE_BEAT = 3;
localparam int CASE_READ = 4;
localparam int CASE_WRITE_LINE = 5;
localparam int CASE_READ_LINE = 6;
localparam int CASE_MEMORY = 7;
localparam int CASE_END = 15;

logic [639:0] case_words [CASE_WORDS];

function automatic int case_kind(int index);
    return index < CASE_WORDS ? int'(case_words[index][639:636]) : CASE_END;
endfunction

function automatic Burst case_burst(int index, bit write);
    logic [639:0] word = case_words[index];
    return new_burst(write, word[599:592], word[591:540], int'(word[539:532]), int'(word[531:529]), int'(word[528:527]));
endfunction

task automatic test_bursts();
    int index = 0;
    int count = 0;
    watchdog_limit = edges + 6000;
    $readmemh("tests/cases/bursts.hex", case_words);

    // PRELOAD
    while (case_kind(index) == CASE_PRELOAD) begin
        memory[case_words[index][621:576]] = case_words[index][511:0];
        index++;
    end

    // BURSTS
    while (case_kind(index) == CASE_WRITE || case_kind(index) == CASE_READ) begin
        bit write = case_kind(index) == CASE_WRITE;
        Burst burst = case_burst(index, write);
        int first_line;
        index++;
        while (case_kind(index) == CASE_BEAT) begin
            burst.beat_data.push_back(case_words[index][511:0]);
            burst.beat_strobe.push_back(case_words[index][575:512]);
            index++;
        end
        split_burst(burst);
        first_line = index;
        while (case_kind(index) == CASE_WRITE_LINE || case_kind(index) == CASE_READ_LINE) begin
            int line_index = index - first_line;
            logic [639:0] word = case_words[index];
            if (write) begin
                if (line_index >= burst.write_lines.size() || burst.write_lines[line_index].line != word[621:576] ||
                    burst.write_lines[line_index].mask !== word[575:512] || burst.write_lines[line_index].data !== word[511:0])
                    fail($sformatf("bursts: line %0d of write burst %0d differs between bench and reference model", line_index, count));
                else begin
                    burst.write_lines[line_index].mask = word[575:512];
                    burst.write_lines[line_index].data = word[511:0];
                end
            end
            else begin
                if (line_index >= burst.read_lines.size() || burst.read_lines[line_index].line != word[621:576] ||
                    burst.read_lines[line_index].beats != int'(word[575:568]))
                    fail($sformatf("bursts: line %0d of read burst %0d differs between bench and reference model", line_index, count));
                else begin
                    burst.read_lines[line_index].has_expected = 1;
                    burst.read_lines[line_index].expected = word[511:0];
                end
            end
            index++;
        end
        if ((write ? burst.write_lines.size() : burst.read_lines.size()) != index - first_line)
            fail($sformatf("bursts: burst %0d splits into a different number of lines than the reference model", count));

        // W ahead of AW
        issue(burst);
        if (write) burst.not_before = now + 4;
        wait_finished(burst, 600, "bursts");
        count++;
    end

    // FINAL MEMORY
    wait_quiet(400, "bursts");
    while (case_kind(index) == CASE_MEMORY) begin
        if (home_line(case_words[index][621:576]) !== case_words[index][511:0])
            fail($sformatf("bursts: memory line %h differs from the reference model", case_words[index][621:576]));
        index++;
    end
    if (case_kind(index) != CASE_END) fail($sformatf("bursts: case file record %0d of kind %0d out of place", index, case_kind(index)));
    if (count < 20) fail($sformatf("bursts: only %0d bursts read from the case file", count));
    finish_test("bursts");
endtask

// CONFLICTS
task automatic same_line_conflicts();
    logic [51:0] address = address_of(64, 3, 1);
    home_latency_min = 1;
    home_latency_max = 6;
    completion_shuffle = 1;
    for (int round = 0; round < 4; round++) begin
        issue(line_write(8'd1, address, FULL_MASK));
        issue(read_burst(8'd2, address, 0, 6, BURST_INCR));
        issue(line_write(8'd1, address, partial_mask()));
        issue(line_write(8'd5, address, FULL_MASK));
        issue(read_burst(8'd2, address, 0, 6, BURST_INCR));
        issue(line_write(8'd7, address, partial_mask()));
        issue(read_burst(8'd3, address - 64, 3, 6, BURST_INCR));
        issue(write_burst(8'd4, address - 128, 3, 6, BURST_INCR, 50));
        wait_cycles(random_range(0, 20));
    end
    finish_test("same-line conflicts", 3000);
    home_latency_min = 2;
    home_latency_max = 2;
    completion_shuffle = 0;
endtask

task automatic full_replay_queue();
    logic [51:0] address = address_of(80, 7, 2);
    line_address_t line = line_of(address);
    Burst bystander;
    int requests_before;
    logic [31:0] status;

    hold_line(line);
    issue(read_burst(8'd0, address, 0, 6, BURST_INCR));
    wait_busy(line, 100, "full replay queue");
    for (int i = 1; i <= 40; i++) begin
        if (i % 3 == 0) issue(line_write(8'(i), address, i % 2 ? FULL_MASK : partial_mask()));
        else issue(read_burst(8'(i), address, 0, 6, BURST_INCR));
    end
    wait_cycles(150);

    // QUEUE FULL
    register_read(REG_STATUS, status);
    if (!status[STATUS_REPLAY_BUSY] || status[13:8] < 8 || status[13:8] > 32)
        fail($sformatf("full replay queue: STATUS %h, expected REPLAY_BUSY and a count of 8 to 32", status));
    register_expect(REG_ERROR, 32'(REVISION_B0) << ERROR_REPLAY_FULL, 32'h1 << ERROR_REPLAY_FULL,
                    "REPLAY_FULL with the queue full");
    requests_before = flits_sent[REQ];
    bystander = read_burst(8'd99, address_of(81, 9, 0), 0, 6, BURST_INCR);
    issue(bystander);
    snoop_answer_limit = 40;
    plan_snoop(line, OP_SNP_UNIQUE);
    for (int i = 0; i < 4; i++) plan_snoop(line_of(address_of(82, i, i)), OP_SNP_SHARED, 3 * i);
    wait_cycles(80);
    if (snoop_by_txnid.size() > 0 || snoop_plans.size() > 0) fail("full replay queue: snoops waited behind the parked requests");
    if (flits_sent[REQ] != requests_before) fail("full replay queue: a request left while the queue was full and the line held");
    snoop_answer_limit = 0;

    release_line(line, now);
    finish_test("full replay queue", 3000);
endtask

// The first request's line retires at a swept offset from the second request's AR or AW handshake. Variants:
// read then read, write then read, a fifth line of a full set with two of its ways retiring, read then write.
task automatic retire_sweep(int variant);
    for (int offset = -3; offset <= 9; offset++) begin
        int set = variant * 14 + offset + 3;
        logic [51:0] address = address_of(96 + variant, set, 2);
        line_address_t line = line_of(address);
        line_address_t partner = line;
        Burst second;
        int handshake;
        if (variant == 2) begin
            for (int way = 0; way < 4; way++) begin
                hold_line(line_of(address_of(112 + way, set, 2)));
                issue(read_burst(8'(way), address_of(112 + way, set, 2), 0, 6, BURST_INCR));
                wait_busy(line_of(address_of(112 + way, set, 2)), 100, "full set");
            end
            second = offset % 2 ? line_write(8'd9, address_of(120, set, 2), FULL_MASK)
                                : read_burst(8'd9, address_of(120, set, 2), 0, 6, BURST_INCR);
            line = line_of(address_of(112 + (offset + 3) % 4, set, 2));
            partner = line_of(address_of(112 + (offset + 4) % 4, set, 2));
        end
        else begin
            hold_line(line);
            issue(variant == 1 ? line_write(8'd1, address, FULL_MASK) : read_burst(8'd1, address, 0, 6, BURST_INCR));
            wait_busy(line, 100, "retire sweep");
            second = variant == 3 ? line_write(8'd2, address, FULL_MASK) : read_burst(8'd2, address, 0, 6, BURST_INCR);
        end
        wait_cycles(6);
        handshake = now + 2;
        issue(second, 2);
        release_line(line, handshake + offset);
        release_line(partner, handshake + offset);

        // R order keeps the fifth line behind the reads still held, so only its request is awaited here.
        if (variant == 2) begin
            wait_busy(line_of(address_of(120, set, 2)), 400, $sformatf("full set at offset %0d", offset));
            for (int way = 0; way < 4; way++) release_line(line_of(address_of(112 + way, set, 2)), now);
        end
        wait_finished(second, 400, $sformatf("retire sweep %0d at offset %0d", variant, offset));
        if (second.accept_edge != handshake)
            fail($sformatf("retire sweep: address taken on edge %0d, expected %0d", second.accept_edge, handshake));
        wait_quiet(400, "retire sweep");
    end
endtask

task automatic same_id_writes_behind_parked();
    for (int offset = 0; offset <= 11; offset++) begin
        logic [51:0] address = address_of(72, 40 + offset, 3);
        line_address_t line = line_of(address);
        Burst last;
        hold_line(line);
        issue(line_write(8'd3, address, FULL_MASK));
        wait_busy(line, 100, "same-ID writes");
        issue(line_write(8'd3, address, offset % 2 ? partial_mask() : FULL_MASK));
        if (offset >= 6) begin
            issue(read_burst(8'd3, address, 0, 6, BURST_INCR));
            issue(line_write(8'd5, address, partial_mask()));
        end
        wait_cycles(8);
        release_line(line, now + 2);
        last = line_write(8'd3, address, offset % 3 == 0 ? partial_mask() : FULL_MASK);
        issue(last, 2 + offset % 6);
        if (offset >= 6) issue(read_burst(8'd3, address, 0, 6, BURST_INCR), 3 + offset % 6);
        wait_finished(last, 400, "same-ID writes");
        wait_quiet(400, "same-ID writes");
    end
endtask

// A line of one set retires while lines of another set of the same bank stay busy in the same ways.
task automatic retire_in_other_set();
    for (int bank = 0; bank < 4; bank++) begin
        for (int ways = 1; ways <= 4; ways += 3) begin
            Burst later;
            for (int way = 0; way < ways; way++) begin
                hold_line(line_of(address_of(224 + way, 20 + ways, bank)));
                hold_line(line_of(address_of(232 + way, 30 + ways, bank)));
                issue(read_burst(8'(way), address_of(224 + way, 20 + ways, bank), 0, 6, BURST_INCR));
                issue(line_write(8'(way), address_of(232 + way, 30 + ways, bank), FULL_MASK));
                wait_busy(line_of(address_of(224 + way, 20 + ways, bank)), 100, "other set");
                wait_busy(line_of(address_of(232 + way, 30 + ways, bank)), 100, "other set");
            end
            for (int way = 0; way < ways; way++) release_line(line_of(address_of(232 + way, 30 + ways, bank)), now);
            wait_cycles(20);
            later = read_burst(8'd7, address_of(224 + ways - 1, 20 + ways, bank), 0, 6, BURST_INCR);
            issue(later);
            issue(line_write(8'd7, address_of(224, 20 + ways, bank), FULL_MASK));
            wait_cycles(40);
            for (int way = 0; way < ways; way++) release_line(line_of(address_of(224 + way, 20 + ways, bank)), now);
            wait_finished(later, 400, "other set");
            wait_quiet(400, "other set");
        end
    end
endtask

// Partial writes own one line in way 0 of half the sets of a bank, a full-line write and a read retire in way 0 of
// the other half, and a snoop to each owned line must still be answered with its data.
task automatic retire_beside_owned_lines();
    for (int bank = 0; bank < 4; bank++) begin
        for (int half = 0; half < 2; half++) begin
            int other = 32 * (1 - half) + 8 * bank;
            string where = $sformatf("retire beside owned lines, bank %0d, sets %0d to %0d", bank, 32 * half, 32 * half + 31);
            Burst retiring[2];
            Snoop snoops[$];

            // Owned lines
            for (int set = 32 * half; set < 32 * half + 32; set++) begin
                hold_write_back(line_of(address_of(260, set, bank)));
                issue(line_write(8'(set % 8), address_of(260, set, bank), partial_mask()));
            end
            for (int set = 32 * half; set < 32 * half + 32; set++) wait_owned(line_of(address_of(260, set, bank)), 600, where);

            // Retires in the other half
            retiring[0] = line_write(8'd8, address_of(261, other, bank), FULL_MASK);
            retiring[1] = read_burst(8'd8, address_of(261, other + 1, bank), 0, 6, BURST_INCR);
            issue(retiring[0]);
            issue(retiring[1]);
            foreach (retiring[i]) wait_finished(retiring[i], 200, where);
            while (busy_lines.exists(line_of(address_of(261, other, bank)))) @(posedge clk);
            wait_cycles(8);

            // Snoops of the owned lines
            for (int set = 32 * half; set < 32 * half + 32; set++)
                plan_snoop(line_of(address_of(260, set, bank)), set % 2 ? OP_SNP_SHARED : OP_SNP_UNIQUE, set % 32);
            while (snoop_plans.size() > 0) @(posedge clk);
            for (int i = snoop_log.size() - 32; i < snoop_log.size(); i++) snoops.push_back(snoop_log[i]);
            foreach (snoops[i]) begin
                wait_snoop(snoops[i], 200, where);
                if (!snoops[i].answered_with_data) fail($sformatf("%s: snoop of owned line %h answered without data", where, snoops[i].line));
            end
            for (int set = 32 * half; set < 32 * half + 32; set++) release_write_back(line_of(address_of(260, set, bank)), now);
            wait_quiet(1000, where);
        end
    end
endtask

// Same-line writes W1, W2 and W3 behind an outstanding W0, with W0's retire swept across their lookups.
task automatic write_retire_sweep();
    for (int spacing = 1; spacing <= 3; spacing++) begin
        for (int offset = -2; offset <= 8; offset++) begin
            logic [51:0] address = address_of(240 + spacing, offset + 2, offset & 3);
            line_address_t line = line_of(address);
            Burst last;
            int handshake;
            hold_line(line);
            issue(line_write(8'd6, address, FULL_MASK));
            wait_busy(line, 100, "write retire sweep");
            wait_cycles(6);
            handshake = now + 2;
            issue(line_write(8'd6, address, offset % 2 ? partial_mask() : FULL_MASK), 2);
            issue(line_write(8'd6, address, FULL_MASK), 2 + spacing);
            last = line_write(8'd6, address, spacing == 2 ? partial_mask() : FULL_MASK);
            issue(last, 2 + (offset > spacing ? offset : spacing + 1));
            release_line(line, handshake + offset);
            wait_finished(last, 400, $sformatf("write retire sweep %0d at offset %0d", spacing, offset));
            wait_quiet(400, "write retire sweep");
        end
    end
endtask

// Three same-ID writes woken together, with the retire of the first to replay swept by the home's latency.
task automatic woken_writes_sweep();
    for (int latency = 0; latency <= 8; latency++) begin
        logic [51:0] address = address_of(248, latency, latency % 4);
        line_address_t line = line_of(address);
        Burst last;
        hold_line(line);
        issue(line_write(8'd4, address, FULL_MASK));
        wait_busy(line, 100, "woken writes");
        issue(line_write(8'd4, address, FULL_MASK));
        issue(line_write(8'd4, address, partial_mask()));
        last = line_write(8'd4, address, FULL_MASK);
        issue(last);
        wait_cycles(30);
        home_latency_min = latency;
        home_latency_max = latency;
        release_line(line, now);
        wait_finished(last, 400, $sformatf("woken writes at latency %0d", latency));
        wait_quiet(400, "woken writes");
        home_latency_min = 2;
        home_latency_max = 2;
    end
endtask

// The queue near its limit takes a park from L2 and parks of a new read and write of a line in the same cycle.
task automatic queue_limit_parks();
    logic [31:0] status;
    int plateau;
    logic [51:0] held_address = address_of(250, 1, 1);
    logic [51:0] other_address = address_of(251, 2, 1);

    // Plateau of the queue
    hold_line(line_of(held_address));
    issue(read_burst(8'd0, held_address, 0, 6, BURST_INCR));
    wait_busy(line_of(held_address), 100, "queue limit");
    for (int i = 1; i <= 40; i++) issue(read_burst(8'(i), held_address, 0, 6, BURST_INCR));
    wait_cycles(150);
    register_read(REG_STATUS, status);
    plateau = int'(status[13:8]);
    release_line(line_of(held_address), now);
    wait_quiet(2000, "queue limit plateau");

    for (int fill = plateau - 3; fill <= plateau; fill++) begin
        for (int lead = 0; lead <= 3; lead++) begin
            hold_line(line_of(held_address));
            hold_line(line_of(other_address));
            issue(read_burst(8'd0, held_address, 0, 6, BURST_INCR));
            issue(read_burst(8'd1, other_address, 0, 6, BURST_INCR));
            wait_busy(line_of(held_address), 100, "queue limit");
            wait_busy(line_of(other_address), 100, "queue limit");
            for (int i = 0; i < fill - 1; i++) issue(read_burst(8'(2 + i % 4), held_address, 0, 6, BURST_INCR));
            wait_cycles(80);
            issue(read_burst(8'd7, other_address, 0, 6, BURST_INCR), 2);
            issue(read_burst(8'd8, held_address, 0, 6, BURST_INCR), 2 + lead);
            issue(line_write(8'd9, held_address, FULL_MASK), 2 + lead);
            wait_cycles(40);
            register_read(REG_STATUS, status);
            if (status[13:8] > 32) fail($sformatf("queue limit: REPLAY_COUNT %0d", status[13:8]));
            release_line(line_of(held_address), now);
            release_line(line_of(other_address), now);
            wait_quiet(3000, $sformatf("queue limit at fill %0d lead %0d", fill, lead));
        end
    end
endtask

// Reads fill the 96 read slots from slot 32 on: slots 32 to 63 and the wrapped slots 0 to 31 complete, slots 64 to
// 95 held. R beats then stream past the held slots, partial writes complete in all 32 partial slots, and the held
// reads are answered two at a time in slot order. An R beat that leaves ahead of its CompData shows a complete flag
// taken from another slot.
task automatic merger_slot_flags();
    string where = "merger slot flags";
    logic [51:0] probe_address = address_of(280, 0, 0);
    Burst probe = read_burst(8'd0, probe_address, 0, 6, BURST_INCR);
    Burst reads[$];
    Burst last;
    int fillers;

    // Ring position
    issue(probe);
    wait_busy(line_of(probe_address), 100, where);
    fillers = (32 + 96 - 1 - int'(busy_lines[line_of(probe_address)].txnid[6:0])) % 96;
    wait_finished(probe, 200, where);
    for (int i = 0; i < fillers; i++) issue(read_burst(8'd1, address_of(281 + i / 64, i % 64, i % 4), 0, 6, BURST_INCR));
    wait_quiet(1000, where);

    // Held and complete reads
    response_ready_percent = 0;
    for (int i = 0; i < 96; i++) begin
        logic [51:0] address = address_of(283 + i / 64, i % 64, i % 4);
        reads.push_back(read_burst(8'(i % 8), address, 0, 6, BURST_INCR));
        if (i >= 32 && i < 64) hold_line(line_of(address));
        issue(reads[i]);
    end
    foreach (reads[i]) begin
        if (i < 32 || i >= 64) while (!reads[i].read_lines[0].complete) @(posedge clk);
    end
    wait_cycles(20);
    response_ready_percent = 100;
    wait_finished(reads[31], 200, where);

    // Partial writes in every partial slot
    for (int i = 0; i < 32; i++) begin
        last = line_write(8'(i % 8), address_of(285, i, i % 4), partial_mask());
        issue(last);
    end
    wait_finished(last, 1000, where);
    for (int i = 0; i < 32; i++) while (busy_lines.exists(line_of(address_of(285, i, i % 4)))) @(posedge clk);
    wait_cycles(20);

    // Answers two at a time
    for (int i = 32; i < 64; i += 2) begin
        release_line(reads[i].read_lines[0].line, now);
        release_line(reads[i + 1].read_lines[0].line, now);
        wait_finished(reads[i + 1], 200, where);
        wait_cycles(4);
    end
    wait_quiet(1000, where);
endtask

task automatic test_conflict();
    watchdog_limit = edges + 40000;
    same_line_conflicts();
    full_replay_queue();
    for (int variant = 0; variant < 4; variant++) retire_sweep(variant);
    same_id_writes_behind_parked();
    retire_in_other_set();
    write_retire_sweep();
    woken_writes_sweep();
    queue_limit_parks();
    retire_beside_owned_lines();
    merger_slot_flags();
    line_match_beside_parking();
    line_match_reused_entry();
    for (int phase = 0; phase < 4; phase++) duplex_with_rereads(phase);
    finish_test("conflict");
endtask

// SNOOP WINDOW
task automatic snoop_after_completion_sweep();
    home_latency_min = 3;
    home_latency_max = 3;
    completion_spread = 2;
    completion_shuffle = 1;
    other_agent_writes = 1;
    for (int delay = 0; delay < 18; delay++) begin
        logic [51:0] address = address_of(128, delay, delay % 4);
        Burst write = line_write(8'(delay), address, partial_mask());
        plan_snoop_after_completion(line_of(address), delay % 2 ? OP_SNP_SHARED : OP_SNP_UNIQUE, delay);
        issue(write);
        wait_finished(write, 300, "snoop window");
        wait_quiet(300, "snoop window");
    end
    home_latency_min = 2;
    home_latency_max = 2;
    completion_spread = 0;
    completion_shuffle = 0;
endtask

task automatic snoop_owned_lines();
    for (int i = 0; i < 2; i++) begin
        logic [51:0] address = address_of(130, i, 1);
        line_address_t line = line_of(address);
        MeshRequest owner;
        Snoop snoop;
        hold_write_back(line);
        issue(line_write(8'd4, address, partial_mask()));
        wait_owned(line, 200, "owned snoop");
        owner = owned_lines[line];
        wait_cycles(4);
        plan_snoop(line, i ? OP_SNP_SHARED : OP_SNP_UNIQUE);
        wait_snoop_sent(snoop_log.size() + 1);
        snoop = snoop_log[snoop_log.size() - 1];
        wait_snoop(snoop, 100, "owned snoop");
        if (!snoop.answered_with_data) fail("snoop of an owned line answered without data");
        release_write_back(line, now);
        wait_quiet(300, "owned snoop");
        if (!owner.copy_back_seen || owner.copy_back_state != STATE_I)
            fail("CopyBackWrData after SnpRespData does not carry state I");
    end
    other_agent_writes = 0;
endtask

// An owned line with its WriteBackFull held is snooped twice, and the other agent writes the line after each SnpUnique.
// The first snoop takes the merged line, so the second finds no valid copy in the bridge and must get SnpResp. The
// second snoop follows the first by 1, 3 or 6 cycles, or waits for its answer.
task automatic snoop_after_snoop_data();
    int gaps[4] = '{1, 3, 6, 0};
    other_agent_writes = 1;
    for (int i = 0; i < 16; i++) begin
        logic [51:0] address = address_of(132, i, i % 4);
        line_address_t line = line_of(address);
        logic [3:0] first_opcode = i % 2 ? OP_SNP_SHARED : OP_SNP_UNIQUE;
        logic [3:0] second_opcode = i % 4 < 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED;
        int gap = gaps[i / 4];
        string where = $sformatf("second snoop %0d cycles after the snoop that took line %h", gap, line);
        MeshRequest owner;
        Snoop first;
        Snoop second;
        int logged;

        if (gap == 0) where = $sformatf("second snoop after the answer to the snoop that took line %h", line);
        hold_write_back(line);
        issue(line_write(8'd4, address, partial_mask()));
        wait_owned(line, 200, where);
        owner = owned_lines[line];
        wait_cycles(4);

        // Two snoops
        logged = snoop_log.size();
        plan_snoop(line, first_opcode);
        if (gap > 0) plan_snoop(line, second_opcode, gap);
        wait_snoop_sent(logged + 1);
        first = snoop_log[logged];
        if (gap == 0) begin
            wait_snoop(first, 100, where);
            plan_snoop(line, second_opcode);
        end
        wait_snoop_sent(logged + 2);
        second = snoop_log[logged + 1];
        wait_snoop(first, 100, where);
        wait_snoop(second, 100, where);
        if (!first.answered_with_data) fail($sformatf("%s: first snoop answered without data", where));
        if (second.answered_with_data) fail($sformatf("%s: answered SnpRespData, expected SnpResp with state I", where));

        release_write_back(line, now);
        wait_quiet(300, where);
        if (!owner.copy_back_seen || owner.copy_back_state != STATE_I)
            fail($sformatf("%s: CopyBackWrData does not carry state I", where));
        if (home_line(line) !== expected_memory[line]) fail($sformatf("%s: memory does not hold the other agent's write", where));
    end
    other_agent_writes = 0;
endtask

task automatic snoop_unowned_requests();
    for (int kind = 0; kind < 3; kind++) begin
        logic [51:0] address = address_of(131, kind, 2);
        line_address_t line = line_of(address);
        Burst burst;
        Snoop snoop;
        case (kind)
            0: burst = read_burst(8'd5, address, 0, 6, BURST_INCR);
            1: burst = line_write(8'd6, address, partial_mask());
            default: burst = line_write(8'd7, address, FULL_MASK);
        endcase
        hold_line(line);
        issue(burst);
        wait_busy(line, 100, "unowned snoop");
        wait_cycles(3);
        plan_snoop(line, OP_SNP_UNIQUE);
        wait_snoop_sent(snoop_log.size() + 1);
        snoop = snoop_log[snoop_log.size() - 1];
        wait_snoop(snoop, 30, "unowned snoop");
        if (snoop.answered_with_data) fail("snoop of a line with a request not yet owned answered with data");
        release_line(line, now);
        wait_finished(burst, 300, "unowned snoop");
        wait_quiet(300, "unowned snoop");
    end
endtask

task automatic test_snoop_window();
    watchdog_limit = edges + 8000;
    snoop_after_completion_sweep();
    snoop_owned_lines();
    snoop_after_snoop_data();
    snoop_unowned_requests();
    finish_test("snoop window");
endtask

// CREDITS
task automatic expect_data_flit(int from, logic [3:0] opcode, logic dataid, string what);
    if (data_log.size() != from + 1) begin
        fail($sformatf("%s: %0d DAT flits sent, expected one", what, data_log.size() - from));
        return;
    end
    if (data_log[from].opcode != opcode || data_log[from].dataid != dataid)
        fail($sformatf("%s: DAT flit opcode %0d ID %02h data ID %0d, expected opcode %0d data ID %0d", what,
                       data_log[from].opcode, data_log[from].txnid, data_log[from].dataid, opcode, dataid));
endtask

// Grants a number of DAT credits, one per cycle, and expects one flit or none within 40 cycles.
task automatic expect_after_grant(int grants, logic [3:0] opcode, logic dataid, string what);
    int from = data_log.size();
    grant_allowance[DAT] = grants;
    wait_cycles(40);
    if (opcode != NO_FLIT) expect_data_flit(from, opcode, dataid, what);
    else if (data_log.size() != from)
        fail($sformatf("%s: %0d DAT flits sent, expected none (first opcode %0d data ID %0d)", what,
                       data_log.size() - from, data_log[from].opcode, data_log[from].dataid));
endtask

task automatic wait_full_credits(int channel);
    int waited = 0;
    while (bridge_credits[channel] != CREDIT_LIMIT && waited < 200) begin
        @(posedge clk);
        waited++;
    end
    if (bridge_credits[channel] != CREDIT_LIMIT)
        fail($sformatf("bridge holds %0d credits on channel %0d at rest", bridge_credits[channel], channel));
endtask

task automatic starve_channel(int channel);
    int flits_before;
    int expected = CREDIT_LIMIT;
    wait_full_credits(channel);
    flits_before = flits_sent[channel];
    grant_allowance[channel] = 0;
    case (channel)
        REQ: begin
            for (int i = 0; i < 48; i++) begin
                if (i % 3 == 2) issue(line_write(8'(i), address_of(140, i, i % 4), FULL_MASK));
                else issue(read_burst(8'(i), address_of(140, i, i % 4), 0, 6, BURST_INCR));
            end
        end
        RSP: begin
            for (int i = 0; i < 24; i++) plan_snoop(line_of(address_of(141, i, i % 4)), OP_SNP_SHARED);
            wait_cycles(60);
            for (int i = 0; i < 3; i++) issue(line_write(8'(i), address_of(146, i, i), partial_mask()));
        end
        default: begin
            for (int i = 0; i < 12; i++) issue(line_write(8'(i), address_of(142, i, i % 4), FULL_MASK));
            if (REVISION_B0) expected = CREDIT_LIMIT - 1;
        end
    endcase
    wait_cycles(120);
    if (flits_sent[channel] - flits_before != expected)
        fail($sformatf("credit starvation on channel %0d: %0d flits sent on %0d credits, expected %0d", channel,
                       flits_sent[channel] - flits_before, CREDIT_LIMIT, expected));
    grant_allowance[channel] = -1;
    grant_percent = 25;
    wait_quiet(3000, "credit starvation");
    grant_percent = 100;
endtask

task automatic slow_receive_credits();
    home_send_percent = 15;
    home_latency_max = 12;
    for (int i = 0; i < 24; i++) begin
        issue(read_burst(8'(i), address_of(143, i, i % 4), random_range(0, 3), 6, BURST_INCR));
        issue(line_write(8'(i), address_of(144, i, i % 4), i % 3 ? FULL_MASK : partial_mask()));
    end
    for (int i = 0; i < 8; i++) plan_snoop(line_of(address_of(145, i, 0)), OP_SNP_SHARED, 5 * i);
    wait_quiet(4000, "slow receive credits");
    home_send_percent = 100;
    home_latency_max = 2;
endtask

task automatic last_data_credit();
    logic [51:0] owned_address = address_of(150, 0, 0);
    line_address_t owned_line = line_of(owned_address);
    MeshRequest owner;
    int from;

    // Owned line, WriteBackFull held
    hold_write_back(owned_line);
    issue(line_write(8'd1, owned_address, partial_mask()));
    wait_owned(owned_line, 200, "last data credit");
    owner = owned_lines[owned_line];
    wait_cycles(10);

    // Credits used up
    wait_full_credits(DAT);
    grant_allowance[DAT] = 0;
    from = data_log.size();
    for (int i = 0; i < 10; i++) issue(line_write(8'(16 + i), address_of(151, i, i % 4), FULL_MASK));
    wait_cycles(120);
    if (data_log.size() - from != CREDIT_LIMIT - int'(REVISION_B0))
        fail($sformatf("last data credit: %0d DAT flits on 15 credits", data_log.size() - from));
    plan_snoop(owned_line, OP_SNP_UNIQUE);

    // One grant at a time
    // A0 stops mid-line with no credit. B0 stops at a line boundary with one credit, which the snoop data takes.
    if (REVISION_B0) begin
        expect_after_grant(0, OP_SNP_RESP_DATA, 1'b0, "snoop data on the credit that write data left");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b1, "snoop data second half");
        expect_after_grant(1, NO_FLIT, 1'b0, "write data held on one credit");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b0, "write data on two credits");
    end
    else begin
        expect_after_grant(0, NO_FLIT, 1'b0, "no credit left");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b1, "line in flight finishes first");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b0, "snoop data first at a line boundary");
        expect_after_grant(1, OP_SNP_RESP_DATA, 1'b1, "snoop data second half");
        expect_after_grant(1, OP_NON_COPY_BACK_WR_DATA, 1'b0, "write data on the last credit");
    end

    grant_allowance[DAT] = -1;
    release_write_back(owned_line, now);
    wait_quiet(2000, "last data credit");
    if (!owner.copy_back_seen || owner.copy_back_state != STATE_I)
        fail("last data credit: CopyBackWrData after SnpRespData does not carry state I");
endtask

// The stop lets the bridge hold one RSP credit at a time and grants it in about half the cycles, while snoops of lines
// that the bridge does not hold keep the snoop buffers full, so a SnpResp is always waiting for RSP. Four single-line
// partial writes issued into the stream need a CompAck each for their B.
localparam int ACK_STREAM_SNOOPS = 640;
localparam int ACK_STREAM_LEAD = 200;
localparam int ACK_WAIT_LIMIT = 300;             // the bench's own bound from the offer of the writes to the fourth B

task automatic compack_against_snoop_stream();
    Burst writes[4];
    int first_snoop;
    int waited = 0;
    int snooped = 0;
    string where = "CompAck against a SnpResp stream on one RSP credit";

    credit_hold_limit[RSP] = 1;
    channel_grant_percent[RSP] = 50;
    for (int i = 0; i < ACK_STREAM_SNOOPS; i++)
        plan_snoop(line_of(address_of(147 + i / 64, i % 64, i % 4)), i % 2 ? OP_SNP_UNIQUE : OP_SNP_SHARED);
    wait_cycles(ACK_STREAM_LEAD);

    // PARTIAL WRITES
    first_snoop = snoop_log.size();
    foreach (writes[i]) begin
        writes[i] = line_write(8'(i), address_of(149, i, i), partial_mask());
        issue(writes[i]);
    end
    while (!writes[3].finished && waited < ACK_WAIT_LIMIT + 1000) begin
        @(posedge clk);
        waited++;
    end
    snooped = snoop_log.size() - first_snoop;
    $display("%s: fourth B %0d cycles after the writes were offered, %0d snoops sent meanwhile, %0d still to come", where,
             waited, snooped, snoop_plans.size());
    if (!writes[3].finished)
        fail($sformatf("%s: no fourth B within %0d cycles, the bench allows %0d", where, waited, ACK_WAIT_LIMIT));
    else if (waited > ACK_WAIT_LIMIT)
        fail($sformatf("%s: the fourth B took %0d cycles, the bench allows %0d", where, waited, ACK_WAIT_LIMIT));
    if (snoop_plans.size() == 0) fail($sformatf("%s: the snoop stream ended before the fourth B", where));

    wait_quiet(3000, where);
    credit_hold_limit[RSP] = CREDIT_LIMIT;
    channel_grant_percent[RSP] = 100;
endtask

task automatic credit_overflow();
    int flits_before;
    register_write(REG_ERROR, 32'hFFFF_FFFF);
    for (int channel = 0; channel < 3; channel++) begin
        wait_full_credits(channel);
        extra_grants[channel] = 1;
        wait_cycles(20);
        register_expect(REG_ERROR, 32'h1 << ERROR_CREDIT_OVERFLOW, 32'hFFFF_FFFF, "credit overflow");
        register_write(REG_ERROR, 32'h1 << ERROR_CREDIT_OVERFLOW);
        register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "credit overflow cleared");
    end

    // Dropped grant unusable
    grant_allowance[REQ] = 0;
    flits_before = flits_sent[REQ];
    for (int i = 0; i < 16; i++) issue(read_burst(8'(i), address_of(152, i, i % 4), 0, 6, BURST_INCR));
    wait_cycles(100);
    if (flits_sent[REQ] - flits_before != CREDIT_LIMIT)
        fail($sformatf("credit overflow: %0d requests sent on 15 credits", flits_sent[REQ] - flits_before));
    grant_allowance[REQ] = -1;
    wait_quiet(1000, "credit overflow");
endtask

task automatic test_credits();
    watchdog_limit = edges + 12000;
    starve_channel(REQ);
    starve_channel(RSP);
    starve_channel(DAT);
    slow_receive_credits();
    last_data_credit();
    compack_against_snoop_stream();
    finish_test("credits before overflow");
    credit_overflow();
    finish_test("credits");
endtask

// CORE RESET
task automatic mixed_traffic(int bursts, int tag);
    for (int i = 0; i < bursts; i++) begin
        logic [51:0] address = address_of(tag, random_below(2), random_below(4));
        if (chance(45)) issue(read_burst(8'(random_below(8)), address, random_below(3), 6, BURST_INCR), random_below(40));
        else issue(write_burst(8'(random_below(8)), address, random_below(3), 6, BURST_INCR, 40), random_below(40));
        if (chance(30)) plan_snoop(line_of(address), chance(50) ? OP_SNP_UNIQUE : OP_SNP_SHARED, random_below(60));
    end
endtask

task automatic reset_after_drain();
    logic [51:0] address = address_of(160, 0, 0);
    Burst held;
    Burst first_read;
    Burst first_write;
    logic [31:0] status;
    int polls = 0;

    mixed_traffic(12, 161);
    issue(line_write(8'd1, address, FULL_MASK));
    held = write_burst(8'd2, address_of(160, 1, 1), 1, 6, BURST_INCR, 0);
    issue(held);
    held.data_not_before = 32'h7FFF_FFFF;
    while (write_address_queue.size() > 0 || read_address_queue.size() > 0) @(posedge clk);

    // DRAIN
    register_write(REG_CONTROL, 32'h1);
    drain_blocks_address = 1;
    held.data_not_before = now;
    do begin
        register_read(REG_STATUS, status);
        polls++;
    end while (!(status[STATUS_IDLE] && status[STATUS_DRAINED]) && polls < 60);
    if (polls >= 60) fail($sformatf("drain: STATUS %h never showed IDLE and DRAINED", status));
    if (response_queue.size() > 0 || read_data_queue.size() > 0 || request_by_txnid.size() > 0)
        fail("drain: STATUS.IDLE with bursts outstanding");
    wait_quiet(400, "drain");

    // RESET ALONE
    reset_models_with_core = 0;
    set_core_reset(1);
    drain_blocks_address = 0;
    wait_cycles(12);
    first_read = read_burst(8'd3, address, 0, 6, BURST_INCR);
    first_write = line_write(8'd4, address_of(160, 2, 2), FULL_MASK);
    issue(first_read);
    issue(first_write);
    set_core_reset(0);
    wait_finished(first_read, 300, "first read after reset");
    wait_finished(first_write, 300, "first write after reset");
    register_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after core reset");
    register_expect(REG_PARK_COUNT, 32'h0, 32'hFFFF_FFFF, "PARK_COUNT after core reset");
    register_expect(REG_SNOOP_COUNT, 32'h0, 32'hFFFF_FFFF, "SNOOP_COUNT after core reset");
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after core reset");
    finish_test("reset after drain");
    reset_models_with_core = 1;
endtask

task automatic reset_in_traffic(int iteration);
    Burst first_read;
    Burst first_write;
    home_latency_min = 1;
    home_latency_max = 8;
    completion_shuffle = 1;
    mixed_traffic(30, 170 + iteration);
    wait_cycles(40 + 35 * iteration);
    if (core_quiet()) fail("reset in traffic: traffic finished before the reset");

    set_core_reset(1);
    wait_cycles(12 + iteration);
    first_read = read_burst(8'd1, address_of(170 + iteration, 0, 0), 0, 6, BURST_INCR);
    first_write = write_burst(8'd2, address_of(170 + iteration, 1, 3), 1, 6, BURST_INCR, 50);
    issue(first_read);
    issue(first_write);
    set_core_reset(0);
    wait_finished(first_read, 300, "first read after reset in traffic");
    wait_finished(first_write, 300, "first write after reset in traffic");
    finish_test($sformatf("reset in traffic %0d", iteration));
    home_latency_min = 2;
    home_latency_max = 2;
    completion_shuffle = 0;
endtask

// The agent offers the W beats of a four-line write and holds its AW until CONTROL.DRAIN is set. The bridge may take
// that AW under DRAIN when it already holds some of its beats, or take no beat ahead of its AW, but it never shows
// DRAINED while it holds a beat. After rst_n of the bridge alone the agent goes on with that burst and a second one
// whose beats also lead its AW, and each line must reach the mesh with its own bytes.
task automatic drain_with_early_beats();
    Burst early = write_burst(8'd5, address_of(166, 0, 0), 3, 6, BURST_INCR, 0);
    Burst later = write_burst(8'd6, address_of(166, 1, 0), 3, 6, BURST_INCR, 0);
    logic [31:0] status;
    int beats_before_drain;
    int polls = 0;
    int held;
    string outcome = "refused under DRAIN";
    string where = "drain with W beats ahead of their AW";

    // BEATS AHEAD OF THE AW
    issue(early);
    early.not_before = 32'h7FFF_FFFF;
    wait_cycles(20);
    register_write(REG_CONTROL, 32'h1);
    beats_before_drain = early.beats_sent;
    early.not_before = now;

    // DRAIN
    do begin
        register_read(REG_STATUS, status);
        polls++;
        held = early.accepted ? 0 : early.beats_sent;
        if (status[STATUS_DRAINED] && held > 0)
            fail($sformatf("%s: STATUS.DRAINED with %0d W beats taken ahead of their AW", where, held));
        if (status[STATUS_DRAINED] && response_queue.size() > 0)
            fail($sformatf("%s: STATUS.DRAINED with a write burst waiting for its B", where));
    end while (!status[STATUS_DRAINED] && polls < 80);
    if (early.accepted) outcome = $sformatf("taken with %0d of its beats ahead", early.beats_at_accept);
    $display("%s: %0d beats taken before DRAIN, AW %s, DRAINED after %0d STATUS reads", where, beats_before_drain, outcome,
             polls);
    if (early.accepted && early.beats_at_accept == 0)
        fail($sformatf("%s: AW taken under CONTROL.DRAIN with none of its W beats in the bridge", where));
    if (!status[STATUS_DRAINED]) begin
        fail($sformatf("%s: STATUS %h never showed DRAINED", where, status));
        register_write(REG_CONTROL, 32'h0);
        finish_test(where);
        return;
    end

    // RESET OF THE BRIDGE ALONE
    // The release is left off the clk grid so that rst_n is low for exactly two reg_clk periods and 1 ns.
    reset_models_with_core = 0;
    set_core_reset(1);
    #(2.0 * reg_period_ns + 1.0);
    rst_n = 1;
    issue(later);
    later.not_before = now + 4;
    wait_finished(early, 400, where);
    wait_finished(later, 400, where);
    register_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {where, ": CONTROL after the reset"});
    reset_models_with_core = 1;
    finish_test(where);
endtask

task automatic test_core_reset();
    watchdog_limit = edges + 10000;
    reset_after_drain();
    for (int iteration = 0; iteration < 3; iteration++) reset_in_traffic(iteration);
    drain_with_early_beats();
endtask

// REGISTER-PORT RESET
bit background_access_done = 0;

task automatic background_access(logic [7:0] address);
    logic [31:0] result;
    bit error;
    bit abandoned;
    background_access_done = 0;
    register_access(0, address, '0, result, error, abandoned);
    if (!abandoned && !error && address == REG_ID && result !== ID_VALUE) fail($sformatf("ID read as %h", result));
    background_access_done = 1;
endtask

task automatic register_reset_in_traffic();
    plan_snoop(line_of(address_of(180, 5, 0)), 4'd7);
    wait_quiet(200, "unknown snoop");
    mixed_traffic(60, 181);
    for (int offset = 1; offset <= 14; offset++) begin
        fork
            background_access(REG_ID);
        join_none
        wait_register_cycles(offset);
        set_register_reset(1);
        wait_register_cycles(3);
        set_register_reset(0);
        register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after register-port reset");
        while (!background_access_done) @(posedge reg_clk);
    end
    finish_test("register-port reset in traffic", 6000);

    // CORE REGISTERS KEEP THEIR VALUES
    // The traffic can fill the replay queue, so REPLAY_FULL is left out of the B0 compare.
    register_expect(REG_ERROR, 32'h1 << ERROR_UNKNOWN_SNOOP, ~(32'(REVISION_B0) << ERROR_REPLAY_FULL),
                    "ERROR across register-port resets");
    register_expect(REG_SNOOP_COUNT, 32'(snoops_sent), 32'hFFFF_FFFF, "SNOOP_COUNT across register-port resets");
    register_write(REG_CONTROL, 32'h1);
    set_register_reset(1);
    wait_register_cycles(3);
    set_register_reset(0);
    register_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL across a register-port reset");
    register_write(REG_CONTROL, 32'h0);
    register_write(REG_ERROR, 32'hFFFF_FFFF);
endtask

task automatic register_access_in_core_reset(int offset, bit write);
    logic [31:0] result;
    logic [31:0] control;
    bit error;
    bit abandoned;
    bit before_reset;
    Burst first_read;

    register_write(REG_CONTROL, write ? 32'h0 : 32'h1);
    reset_models_with_core = 0;
    if (offset < 0) begin
        set_core_reset(1);
        wait_register_cycles(-offset);
    end
    fork
        begin
            if (offset >= 0) begin
                wait_register_cycles(offset);
                set_core_reset(1);
            end
        end
        register_access(write, REG_CONTROL, 32'h1, result, error, abandoned);
        begin
            wait (!rst_n);
            wait_register_cycles(10);
            first_read = read_burst(8'd1, address_of(190, offset + 4, 1), 0, 6, BURST_INCR);
            issue(first_read);
            set_core_reset(0);
        end
    join
    drain_blocks_address = 0;
    before_reset = !register_core_reset_seen || register_acked_in_core_reset;
    if (abandoned || error) fail($sformatf("register access at core reset offset %0d failed", offset));
    else if (!write && result !== (before_reset ? 32'h1 : 32'h0))
        fail($sformatf("CONTROL read %h at core reset offset %0d, acked %s the reset", result, offset,
                       before_reset ? "before" : "after"));
    register_read(REG_CONTROL, control);
    if (write && control !== (before_reset ? 32'h0 : 32'h1))
        fail($sformatf("CONTROL %h after a write at core reset offset %0d, acked %s the reset", control, offset,
                       before_reset ? "before" : "after"));

    // A write performed after the reset sets DRAIN again and can hold back the first read.
    register_write(REG_CONTROL, 32'h0);
    wait_finished(first_read, 300, "first read after core reset");
    reset_models_with_core = 1;
endtask

task automatic test_reg_reset();
    watchdog_limit = edges + 16000;
    register_reset_in_traffic();
    for (int offset = -2; offset <= 9; offset++) register_access_in_core_reset(offset, offset % 2 != 0);
    finish_test("reg_reset");
endtask

// BOTH RESETS
// The register-port cases start from a core reset of the bridge and its models and from the bench's first random
// state, as they would in a run of their own.
task automatic test_resets(logic [63:0] first_random_state);
    int errors = error_count;
    test_core_reset();
    $display("core reset cases: %s", error_count == errors ? "pass" : "FAIL");

    errors = error_count;
    random_state = first_random_state;
    set_core_reset(1);
    wait_cycles(12);
    set_core_reset(0);
    wait_cycles(40);
    test_reg_reset();
    $display("register-port reset cases: %s", error_count == errors ? "pass" : "FAIL");
endtask

// REGISTERS
task automatic expect_error_bit(int bit_number, string what);
    wait_cycles(30);
    register_expect(REG_ERROR, 32'h1 << bit_number, 32'hFFFF_FFFF, what);
    register_write(REG_ERROR, ~(32'h1 << bit_number));
    register_expect(REG_ERROR, 32'h1 << bit_number, 32'hFFFF_FFFF, {what, " after clearing other bits"});
    register_write(REG_ERROR, 32'h1 << bit_number);
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, " cleared"});
endtask

task automatic test_registers();
    logic [31:0] result;
    bit error;
    bit abandoned;
    logic [51:0] address = address_of(200, 1, 1);
    line_address_t line = line_of(address);
    Burst held;
    watchdog_limit = edges + 10000;

    // RESET VALUES
    register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    register_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS reset value");
    register_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR reset value");
    register_expect(REG_PARK_COUNT, 32'h0, 32'hFFFF_FFFF, "PARK_COUNT reset value");
    register_expect(REG_SNOOP_COUNT, 32'h0, 32'hFFFF_FFFF, "SNOOP_COUNT reset value");

    // READ-ONLY AND RESERVED BITS
    register_access(1, REG_ID, 32'h0, result, error, abandoned);
    register_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    register_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL reserved bits");
    register_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS drained");
    register_write(REG_CONTROL, 32'h0);
    register_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after drain");

    // UNMAPPED AND UNALIGNED
    register_expect_error(0, 8'h18);
    register_expect_error(1, 8'h18);
    register_expect_error(0, 8'h40);
    register_expect_error(0, 8'hFC);
    register_expect_error(0, 8'h05);
    register_expect_error(1, 8'h05);
    register_expect_error(1, 8'h06);
    register_expect_error(0, 8'h07);
    register_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writes to bad addresses");

    // ERROR EVENTS
    inject_flit(0, OP_COMP, 8'h85);
    expect_error_bit(ERROR_UNEXPECTED_RESPONSE, "Comp with no request");
    inject_flit(0, OP_COMP_DBID_RESP, 8'h07);
    expect_error_bit(ERROR_UNEXPECTED_RESPONSE, "CompDBIDResp with no request");
    inject_flit(0, 4'd9, 8'h00);
    expect_error_bit(ERROR_UNEXPECTED_RESPONSE, "unused RSP opcode");
    inject_flit(1, OP_COMP_DATA, 8'h85);
    expect_error_bit(ERROR_UNEXPECTED_DATA, "CompData with no request");
    inject_flit(1, 4'd6, 8'h81);
    expect_error_bit(ERROR_UNEXPECTED_DATA, "unused DAT opcode");
    plan_snoop(line_of(address_of(201, 0, 0)), 4'd7);
    expect_error_bit(ERROR_UNKNOWN_SNOOP, "unused snoop opcode");
    extra_grants[DAT] = 1;
    expect_error_bit(ERROR_CREDIT_OVERFLOW, "DAT credit overflow");
    inject_flit(0, OP_COMP, 8'hC4);
    inject_flit(1, OP_COMP_DATA, 8'hC4);
    wait_cycles(30);
    register_write(REG_ERROR, 32'h1 << ERROR_UNEXPECTED_RESPONSE);
    register_expect(REG_ERROR, 32'h1 << ERROR_UNEXPECTED_DATA, 32'hFFFF_FFFF, "ERROR clears one bit of two");
    register_write(REG_ERROR, 32'h0);
    register_expect(REG_ERROR, 32'h1 << ERROR_UNEXPECTED_DATA, 32'hFFFF_FFFF, "ERROR after writing zero");
    register_write(REG_ERROR, 32'hFFFF_FFFF);

    // A second CompDBIDResp for each write-buffer slot after its line is done
    for (int i = 0; i < 128; i++) issue(line_write(8'(i % 8), address_of(204 + i / 64, i % 64, i % 4), FULL_MASK));
    wait_quiet(1000, "full-line writes in every write-buffer slot");
    for (int i = 0; i < 128; i++) inject_flit(0, OP_COMP_DBID_RESP, 8'(i));
    while (response_flits.size() > 0) @(posedge clk);
    expect_error_bit(ERROR_UNEXPECTED_RESPONSE, "CompDBIDResp for a done write-buffer slot");
    check_settled("injected flits");

    // REPLAY STATUS AND PARK_COUNT
    hold_line(line);
    issue(read_burst(8'd0, address, 0, 6, BURST_INCR));
    wait_busy(line, 100, "parking");
    for (int i = 1; i <= 3; i++) issue(read_burst(8'(i), address, 0, 6, BURST_INCR));
    wait_cycles(40);
    register_expect(REG_STATUS, 32'h0000_0310, 32'hFFFF_FFFF, "STATUS with three parked reads");
    register_expect(REG_PARK_COUNT, 32'h3, 32'hFFFF_FFFF, "PARK_COUNT with three parked reads");
    release_line(line, now);
    wait_quiet(400, "parking");
    register_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after the parked reads");
    register_read(REG_PARK_COUNT, result);
    if (result < 3) fail($sformatf("PARK_COUNT %0d after three parked reads", result));

    // IDLE WITH WORK IN THE AXI PORT
    response_ready_percent = 0;
    issue(line_write(8'd9, address_of(203, 0, 0), FULL_MASK));
    wait_cycles(80);
    register_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_IDLE, "STATUS.IDLE with a B waiting");
    response_ready_percent = 100;
    wait_quiet(200, "B waiting");
    response_ready_percent = 0;
    issue(read_burst(8'd9, address_of(203, 1, 1), 0, 6, BURST_INCR));
    wait_cycles(80);
    register_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_IDLE, "STATUS.IDLE with an R beat waiting");
    response_ready_percent = 100;
    wait_quiet(200, "R waiting");
    held = write_burst(8'd10, address_of(203, 2, 2), 1, 6, BURST_INCR, 0);
    issue(held);
    held.data_not_before = 32'h7FFF_FFFF;
    wait_cycles(80);
    register_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_IDLE, "STATUS.IDLE with W beats outstanding");
    held.data_not_before = now;
    wait_quiet(200, "W beats outstanding");

    // SNOOP_COUNT
    for (int i = 0; i < 5; i++) plan_snoop(line_of(address_of(202, i, i % 4)), OP_SNP_SHARED, 2 * i);
    wait_quiet(200, "snoop count");
    register_expect(REG_SNOOP_COUNT, 32'(snoops_sent), 32'hFFFF_FFFF, "SNOOP_COUNT");
    finish_test("registers");
endtask

// RANDOM
task automatic random_burst();
    int tag = 256 + random_below(6);
    int set = 5 + random_below(2);
    int bank = random_below(4);
    logic [51:0] address = address_of(tag, set, bank);
    bit write = chance(60);
    int kind = random_below(100);
    int size = chance(50) ? 6 : random_below(6);
    int length;
    logic [7:0] id = 8'(random_below(8));
    Burst burst;

    if (kind < 60) begin
        kind = chance(10) ? 3 : BURST_INCR;
        address += 52'(random_below(64));
        length = size == 6 ? random_below(4) : random_below(256 >> size);
    end
    else if (kind < 80) begin
        int lengths[4] = '{1, 3, 7, 15};
        kind = BURST_WRAP;
        length = lengths[random_below(4)];
        address += 52'(random_below(64)) & ~((52'd1 << size) - 1);
    end
    else begin
        kind = BURST_FIXED;
        address += 52'(random_below(64));
        length = random_below(8);
    end
    if (write) burst = write_burst(id, address, length, size, kind, 40);
    else burst = read_burst(id, address, length, size, kind);
    issue(burst);
    if (chance(25)) plan_snoop(line_of(address_of(256 + random_below(6), 5 + random_below(2), random_below(4))),
                               chance(50) ? OP_SNP_UNIQUE : OP_SNP_SHARED, random_below(30));
endtask

task automatic test_random();
    watchdog_limit = edges + 16000;
    address_valid_percent = 70;
    data_valid_percent = 75;
    response_ready_percent = 70;
    home_latency_min = 0;
    home_latency_max = 10;
    completion_spread = 3;
    completion_shuffle = 1;
    delivery_delay_max = 3;
    grant_percent = 70;
    home_send_percent = 80;
    for (int i = 0; i < 240; i++) begin
        random_burst();
        wait_cycles(random_below(12));
        if (agent_queue_depth() > 24) wait_cycles(40);
    end
    wait_quiet(10000, "random");

    // DENSE SNOOPS
    for (int i = 0; i < 100; i++) begin
        random_burst();
        for (int j = 0; j < 2; j++)
            plan_snoop(line_of(address_of(256 + random_below(6), 5 + random_below(2), random_below(4))),
                       chance(50) ? OP_SNP_UNIQUE : OP_SNP_SHARED, random_below(4));
        wait_cycles(random_below(5));
        if (agent_queue_depth() > 24) wait_cycles(30);
    end
    wait_quiet(10000, "random with dense snoops");

    // DEEP OUTSTANDING
    address_valid_percent = 100;
    data_valid_percent = 100;
    home_latency_min = 80;
    home_latency_max = 160;
    for (int i = 0; i < 150; i++) begin
        logic [51:0] address = address_of(300 + i / 16, i % 16, i % 4);
        if (i % 5 == 0) issue(line_write(8'(i % 8), address, partial_mask()));
        else if (i % 5 == 1) issue(line_write(8'(i % 8), address, FULL_MASK));
        else issue(read_burst(8'(i % 8), address, 0, 6, BURST_INCR));
    end
    finish_test("random", 10000);
endtask

function automatic int agent_queue_depth();
    return write_address_queue.size() + read_address_queue.size() + response_queue.size() + read_data_queue.size();
endfunction
