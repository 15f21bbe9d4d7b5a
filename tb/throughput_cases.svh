// FULL-DUPLEX PROBES
// A read stream and a write stream of full lines run beside each other, and the AXI beats of each are counted in two
// windows. The first opens where the workload run's does, and the second once the read stream has filled its merger
// slots, which ends the catch-up of reads after the start. Each beat is one line. A stream of distinct lines must
// carry one line every two cycles in both windows. The DAT channel carries write data and snoop data two flits a
// line, one flit a cycle, so where snoops return data the write stream is allowed the cycles that the snoop data takes.
localparam int PROBE_LINES = 2048;
localparam int PROBE_WINDOW = 1280;
localparam int PROBE_EARLY = 512;
localparam int PROBE_LATE = 2560;

function automatic int beats_between(ref int beat_edges[$], input int from, input int to);
    int count = 0;
    foreach (beat_edges[i]) if (beat_edges[i] >= from && beat_edges[i] < to) count++;
    return count;
endfunction

task automatic judge_window(string name, int from, bit read_repeats, bit write_repeats);
    int read_lines = beats_between(read_beat_edges, from, from + PROBE_WINDOW);
    int write_lines = beats_between(write_beat_edges, from, from + PROBE_WINDOW);
    int snoop_lines = 0;
    real read_rate;
    real write_rate;

    foreach (data_log[i]) begin
        if (data_log[i].opcode == OP_SNP_RESP_DATA && data_log[i].dataid == 1'b0 &&
            data_log[i].sent_edge >= from && data_log[i].sent_edge < from + PROBE_WINDOW)
            snoop_lines++;
    end
    if (read_lines == 0 || write_lines == 0) begin
        fail($sformatf("throughput %s: no lines in the window (%0d read, %0d write)", name, read_lines, write_lines));
        return;
    end
    read_rate = real'(PROBE_WINDOW) / real'(read_lines);
    write_rate = real'(PROBE_WINDOW) / real'(write_lines);
    $display("THROUGHPUT %s write %0.3f read %0.3f", name, write_rate, read_rate);

    // The window can cut one line at either end, so one line short of the rate still passes.
    if (!write_repeats && 2 * (write_lines + snoop_lines) < PROBE_WINDOW - 2)
        fail($sformatf("throughput %s: write stream at %0.3f cycles per line with %0d snoop data lines in the window, the DAT channel allows %0.3f",
                       name, write_rate, snoop_lines, 2.0 * real'(write_lines + snoop_lines) / real'(write_lines)));
    if (!read_repeats && 2 * read_lines < PROBE_WINDOW - 2)
        fail($sformatf("throughput %s: read stream at %0.3f cycles per line, the specification allows 2.0", name, read_rate));
endtask

// Pattern lengths are in lines, and each burst is issued as many times in a row as its copies.
task automatic throughput_probe(string name, int read_pattern[6], int read_copies, int write_pattern[6],
                                int write_copies, int write_offset, int snoop_interval);
    logic [51:0] read_base = 52'h8_0000_0000;
    logic [51:0] write_base = 52'h9_0000_0000 + 52'(write_offset) * 64;
    logic [51:0] snoop_base = 52'hA_0000_0000;
    int read_lines = 0;
    int write_lines = 0;
    int read_next = 0;
    int write_next = 0;
    int bursts = 0;
    int start;
    int errors = error_count;

    watchdog_limit = edges + 24000;
    read_beat_edges.delete();
    write_beat_edges.delete();
    beats_logged = 1;

    // STREAMS
    while (read_lines < PROBE_LINES || write_lines < PROBE_LINES) begin
        int read_count = read_pattern[bursts % 6];
        int write_count = write_pattern[bursts % 6];
        for (int copy = 0; copy < read_copies && read_lines < PROBE_LINES; copy++) begin
            issue(read_burst(8'(bursts % 16), read_base + 52'(read_next) * 64, read_count - 1, 6, BURST_INCR));
            read_lines += read_count;
        end
        for (int copy = 0; copy < write_copies && write_lines < PROBE_LINES; copy++) begin
            issue(write_burst(8'(bursts % 16), write_base + 52'(write_next) * 64, write_count - 1, 6, BURST_INCR, 0));
            write_lines += write_count;
        end
        read_next += read_count;
        write_next += write_count;
        bursts++;
    end
    start = now;

    // SNOOPS
    // SnpShared to lines that the bridge never holds, so each is answered SnpResp without data.
    if (snoop_interval > 0) begin
        for (int i = 0; 40 + snoop_interval * i < 2 * PROBE_LINES + 200; i++)
            plan_snoop(line_of(snoop_base) + 46'(7 * i), OP_SNP_SHARED, 40 + snoop_interval * i);
    end
    finish_test($sformatf("throughput %s", name), 20000);
    beats_logged = 0;

    judge_window(name, start + PROBE_EARLY, read_copies > 1, write_copies > 1);
    judge_window({name, "_late"}, start + PROBE_LATE, read_copies > 1, write_copies > 1);
    if (read_copies > 1) $display("throughput %s: every read line repeats, which the specification leaves out of the rate", name);
    if (write_copies > 1) $display("throughput %s: every write line repeats, which the specification leaves out of the rate", name);
    $display("throughput %s: %s", name, error_count == errors ? "pass" : "FAIL");
endtask

// STREAMS AGAINST A SLOW HOME
// Four-line bursts run in both directions while the home answers reads after 40 cycles and writes after 16. Each
// stream is fed from a short queue until its window closes, so the agent always offers the next burst. A stream
// repeats its lines when it cycles over `period` bursts, and takes distinct lines when `period` is 0. A distinct
// stream must reach one line every two cycles. Beside partial writes, each of which brings two data flits in like a
// read, the DAT receive channel is full at one line every two cycles of both streams together, and a read stream paced
// to the partial writes leaves each stream one line every four cycles.
// A probe counted at the mesh takes the write rate from the second NonCopyBackWrData flit of each line, over a longer
// window, since the write buffer takes W beats ahead of the mesh and the AXI count can run ahead of the lines sent.
localparam int SLOW_HOME_WINDOW = 1200;
localparam int SLOW_HOME_WARMUP = 600;
localparam int MESH_COUNT_WINDOW = 2560;
localparam int MESH_COUNT_WARMUP = 800;
localparam logic [63:0] SPLIT_STROBE = 64'h00ff_ff00_ffff_00ff;

function automatic Burst stream_burst(bit write, bit partial, int serial, int period, int lines = 4);
    logic [51:0] base = write ? 52'hC_0000_0000 : 52'hB_0000_0000;
    int first_line = lines * (period > 0 ? serial % period : serial);
    Burst burst;
    if (!write) return read_burst(8'(serial % 16), base + 52'(first_line) * 64, lines - 1, 6, BURST_INCR);
    burst = write_burst(8'(serial % 16), base + 52'(first_line) * 64, lines - 1, 6, BURST_INCR, 0);
    if (partial) begin
        foreach (burst.beat_strobe[beat]) burst.beat_strobe[beat] = SPLIT_STROBE;
        split_burst(burst);
    end
    return burst;
endfunction

function automatic int write_lines_at_mesh(int from, int to);
    int count = 0;
    foreach (data_log[i]) begin
        if (data_log[i].opcode == OP_NON_COPY_BACK_WR_DATA && data_log[i].dataid == 1'b1 &&
            data_log[i].sent_edge >= from && data_log[i].sent_edge < to)
            count++;
    end
    return count;
endfunction

task automatic slow_home_probe(string name, bit partial, int read_period, int write_period, bit paced = 0,
                               int lines = 4, bit at_mesh = 0);
    int reads = 0;
    int writes = 0;
    int start;
    int warmup = at_mesh ? MESH_COUNT_WARMUP : SLOW_HOME_WARMUP;
    int window = at_mesh ? MESH_COUNT_WINDOW : SLOW_HOME_WINDOW;
    int read_lines;
    int write_lines;
    int allowed_cycles;
    int errors = error_count;
    real read_rate;
    real write_rate;
    string write_kind = "full-line";

    watchdog_limit = edges + 20000;
    read_latency = 40;
    write_latency = 16;
    read_beat_edges.delete();
    write_beat_edges.delete();
    beats_logged = 1;

    // STREAMS
    start = now;
    while (now < start + warmup + window) begin
        if (read_address_queue.size() < 4 && (!paced || reads <= writes))
            issue(stream_burst(0, 0, reads++, read_period, lines));
        if (write_data_queue.size() < 4) issue(stream_burst(1, partial, writes++, write_period, lines));
        @(posedge clk);
    end
    finish_test($sformatf("throughput %s", name), 6000);
    beats_logged = 0;
    read_latency = -1;
    write_latency = -1;

    // FIGURES
    read_lines = beats_between(read_beat_edges, start + warmup, start + warmup + window);
    if (at_mesh) write_lines = write_lines_at_mesh(start + warmup, start + warmup + window);
    else write_lines = beats_between(write_beat_edges, start + warmup, start + warmup + window);
    if (read_lines == 0 || write_lines == 0) begin
        fail($sformatf("throughput %s: no lines in the window (%0d read, %0d write)", name, read_lines, write_lines));
        return;
    end
    read_rate = real'(window) / real'(read_lines);
    write_rate = real'(window) / real'(write_lines);
    $display("THROUGHPUT %s write %0.3f read %0.3f", name, write_rate, read_rate);

    // The window can cut one line at either end, so one line short of the rate still passes.
    allowed_cycles = paced ? 4 : 2;
    if (partial) write_kind = "partial";
    if (partial && !paced) begin
        if (2 * (read_lines + write_lines) < window - 4)
            fail($sformatf("throughput %s: %0d lines in %0d cycles, the DAT receive channel carries %0d", name,
                           read_lines + write_lines, window, window / 2));
    end else begin
        if (read_period == 0 && allowed_cycles * read_lines < window - allowed_cycles)
            fail($sformatf("throughput %s: read stream at %0.3f cycles per line, the specification allows %0d.0", name,
                           read_rate, allowed_cycles));
        if (write_period == 0 && allowed_cycles * write_lines < window - allowed_cycles)
            fail($sformatf("throughput %s: %s write stream at %0.3f cycles per line, the specification allows %0d.0",
                           name, write_kind, write_rate, allowed_cycles));
    end
    if (read_period > 0) $display("throughput %s: the read stream repeats %0d bursts, which the specification leaves out of the rate", name, read_period);
    if (write_period > 0) $display("throughput %s: the write stream repeats %0d bursts, which the specification leaves out of the rate", name, write_period);
    $display("throughput %s: %s", name, error_count == errors ? "pass" : "FAIL");
endtask

// A quiet bridge and its models are reset together, so that a sequence of probes starts from the reset state.
task automatic restart_core();
    set_core_reset(1);
    wait_cycles(12);
    set_core_reset(0);
    wait_cycles(40);
endtask

task automatic test_throughput();
    int workload_pattern[6] = '{1, 3, 4, 2, 2, 4};
    int single[6] = '{1, 1, 1, 1, 1, 1};
    int pair[6] = '{2, 2, 2, 2, 2, 2};
    int quad[6] = '{4, 4, 4, 4, 4, 4};
    int offsets[2] = '{1, 3};
    int intervals[3] = '{8, 16, 24};
    int periods[4] = '{1, 2, 3, 8};

    // SNOOPS BESIDE STREAMS OFF THE BANK PHASE
    foreach (intervals[i])
        foreach (offsets[j])
            throughput_probe($sformatf("snoop%0d_offset%0d", intervals[i], offsets[j]), workload_pattern, 1,
                             workload_pattern, 1, offsets[j], intervals[i]);

    // READS ISSUED TWICE
    throughput_probe("reread1", single, 2, quad, 1, 0, 0);
    throughput_probe("reread2", pair, 2, quad, 1, 0, 0);

    // WRITES ISSUED TWICE
    for (int phase = 0; phase < 4; phase++)
        throughput_probe($sformatf("rewrite_phase%0d", phase), quad, 1, quad, 2, phase, 0);

    // PARTIAL WRITES BESIDE READS
    slow_home_probe("partial_beside_paced_reads", 1, 0, 0, 1);
    slow_home_probe("partial_beside_reads", 1, 0, 0);

    // DISTINCT LINES BESIDE REPEATED BURSTS
    foreach (periods[i]) slow_home_probe($sformatf("reads_beside_writes_repeat%0d", periods[i]), 0, 0, periods[i]);
    foreach (periods[i]) slow_home_probe($sformatf("writes_beside_reads_repeat%0d", periods[i]), 0, periods[i], 0);

    // DISTINCT WRITES BESIDE READS THAT REPEAT MANY BURSTS, COUNTED AT THE MESH
    // The replays of the repeating reads start from the bank phase that the streams before them in the same reset
    // left, and must not run one bank ahead of the writes. Each sequence starts from a reset of the core alone.
    restart_core();
    for (int period = 1; period <= 6; period++)
        slow_home_probe($sformatf("mesh_writes_beside_reads_repeat%0d", period), 0, period, 0, 0, 4, 1);
    restart_core();
    slow_home_probe("mesh_writes_beside_reads_repeat4_first", 0, 4, 0, 0, 4, 1);
    slow_home_probe("mesh_writes_beside_reads_repeat6_second", 0, 6, 0, 0, 4, 1);
    slow_home_probe("mesh_writes_beside_reads_repeat12_of_two_lines", 0, 12, 0, 0, 2, 1);
endtask
