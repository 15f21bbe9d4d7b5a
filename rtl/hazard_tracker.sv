// Hazard tracker: lookup arbiter, four tracker banks, issue queue, retire map and replay queue.
module hazard_tracker #(
    parameter int REPLAY_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,              // synchronized core reset, used synchronously
    input  logic        scan_en,

    // SNOOP CANDIDATE
    input  logic        snoop_valid,
    output logic        snoop_ready,
    input  logic [45:0] snoop_addr,
    input  logic [7:0]  snoop_txnid,        // the home's snoop ID
    input  logic [3:0]  snoop_opcode,

    // READ CANDIDATE
    input  logic        read_valid,
    output logic        read_ready,
    input  logic [45:0] read_addr,
    input  logic [7:0]  read_txnid,         // {1, merger slot}

    // WRITE CANDIDATE
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [45:0] write_addr,
    input  logic [7:0]  write_txnid,        // {0, write-buffer slot} full line, {1, merger slot} partial
    input  logic        write_partial,

    // REQUEST ISSUE, at L2
    output logic        issue_valid,
    output logic [3:0]  issue_opcode,       // ReadOnce 1, ReadUnique 2, WriteUniqueFull 3
    output logic [7:0]  issue_txnid,
    output logic [45:0] issue_addr,
    input  logic        issue_hold,         // consumer nearly full: no new lookup may enter L0

    // SNOOP OUTCOME, at L2
    output logic        snoop_done_valid,
    output logic [7:0]  snoop_done_txnid,   // the home's snoop ID
    output logic [3:0]  snoop_done_opcode,
    output logic        snoop_done_hit,     // the line has a valid entry that is a partial write
    output logic [7:0]  snoop_done_slot,    // that entry's transaction ID ({1, merger slot})

    // RETIRE, a cycle ahead of the event
    input  logic        retire_write_ahead_valid,   // from flit_packer: second write-data flit sent next cycle
    input  logic [7:0]  retire_write_ahead_txnid,   // {0, w} WriteUniqueFull or {1, m} WriteBackFull
    input  logic        retire_read_ahead_valid,    // from response_merger: both CompData flits of a ReadOnce in
    input  logic [7:0]  retire_read_ahead_txnid,    // {1, m}

    // STATUS
    output logic        idle,               // no valid entry, no replay entry, nothing in L0 to L2
    output logic        park_event,         // one pulse for each request entering the replay queue
    output logic        replay_busy,
    output logic [5:0]  replay_count,
    output logic        replay_full         // all REPLAY_DEPTH entries in use this cycle
);

    localparam int INDEX_WIDTH = $clog2(REPLAY_DEPTH);
    localparam int ISSUE_DEPTH = 6;

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_WRITE_FULL = 2'd1;
    localparam logic [1:0] KIND_WRITE_PARTIAL = 2'd2;

    typedef struct packed {
        logic [1:0]  way;
        logic [1:0]  kind;
        logic [7:0]  txnid;
        logic [45:0] line;
    } issue_entry_t;

    // REPLAY QUEUE SIGNALS
    logic                        candidate_valid;
    logic [INDEX_WIDTH-1:0]      candidate_index;
    logic [45:0]                 candidate_line;
    logic [7:0]                  candidate_txnid;
    logic [1:0]                  candidate_kind;
    logic [1:0]                  check_behind;
    logic [1:0][INDEX_WIDTH-1:0] check_ahead_index;
    logic [1:0]                  check_set_waiting;
    logic [5:0]                  queue_count;

    // BANK SIGNALS
    logic [3:0]       bank_busy;
    logic [3:0]       lookup_wanted;
    logic [3:0]       lookup_valid;
    logic [3:0]       lookup_request;
    logic [5:0]       lookup_set [4];
    logic [37:0]      lookup_tag [4];
    logic [7:0]       lookup_txnid [4];
    logic [1:0]       lookup_kind [4];
    logic [3:0]       lookup_retire_clear [4];
    logic [3:0]       bank_block;
    logic [3:0]       bank_hit;
    logic [1:0]       bank_hit_way [4];
    logic [7:0]       bank_hit_txnid [4];
    logic [1:0]       bank_hit_kind [4];
    logic [1:0]       bank_free_way [4];
    logic [3:0]       bank_allocate;

    // RETIRE MAP
    // Each transaction ID keeps the location of its entry, written when its request is issued.
    issue_entry_t     issue_entry [ISSUE_DEPTH];
    issue_entry_t     issue_head;
    logic [9:0]       issue_location;
    logic [9:0]       location_map [256];
    logic [1:0]       retire_valid;
    logic [1:0][9:0]  retire_location;      // set, bank and way

    assign issue_location = {issue_head.line[7:0], issue_head.way};

    for (genvar t = 0; t < 256; t++) begin : gen_map
        logic       map_clk;
        logic [9:0] location;

        clock_gate u_map_gate (
            .clk       (clk),
            .enable    (issue_valid && issue_txnid == 8'(t)),
            .scan_en   (scan_en),
            .gated_clk (map_clk)
        );

        always_ff @(posedge map_clk) begin
            location <= issue_location;
        end

        assign location_map[t] = location;
    end

    // The packer and the merger signal each retire a cycle ahead of its event, and the event
    // is registered beside the map in one copy for each quarter of the map that the transaction
    // ID falls in. Each quarter then decodes its own index and only the ORed result leaves it.
    // The map is read in the cycle of the event into retire_valid_next and retire_location_next,
    // and the retire is applied from retire_valid and retire_location a cycle later. A read
    // retire always names a merger slot, so it only reaches quarters 2 and 3.
    logic [1:0][3:0]      retire_quarter_valid;     // write, read
    logic [1:0][3:0][5:0] retire_quarter_index;
    logic [1:0]           retire_valid_next;
    logic [9:0]           retire_location_next [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_quarter_valid <= '0;
            retire_valid_next <= '0;
            retire_valid <= '0;
        end
        else begin
            for (int q = 0; q < 4; q++) begin
                retire_quarter_valid[0][q] <= retire_write_ahead_valid && retire_write_ahead_txnid[7:6] == 2'(q);
                retire_quarter_valid[1][q] <= retire_read_ahead_valid && retire_read_ahead_txnid[7]
                                              && {1'b1, retire_read_ahead_txnid[6]} == 2'(q);
            end
            retire_valid_next[0] <= |retire_quarter_valid[0];
            retire_valid_next[1] <= |retire_quarter_valid[1];
            retire_valid <= retire_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            if (retire_write_ahead_txnid[7:6] == 2'(q)) begin
                retire_quarter_index[0][q] <= retire_write_ahead_txnid[5:0];
            end
            if ({1'b1, retire_read_ahead_txnid[6]} == 2'(q)) begin
                retire_quarter_index[1][q] <= retire_read_ahead_txnid[5:0];
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_retire_read
        logic [3:0][9:0] quarter_location;
        logic [9:0]      location_next;

        for (genvar q = 0; q < 4; q++) begin : gen_quarter
            assign quarter_location[q] = retire_quarter_valid[k][q] ? location_map[{2'(q), retire_quarter_index[k][q]}] : '0;
        end

        always_ff @(posedge clk) begin
            location_next <= quarter_location[0] | quarter_location[1] | quarter_location[2] | quarter_location[3];
        end

        assign retire_location_next[k] = location_next;
    end

    always_ff @(posedge clk) begin
        retire_location <= {retire_location_next[1], retire_location_next[0]};
    end

    // L0 ARBITER
    // The arbiter starts from flops and small multiplexers of flops. Room in the issue queue
    // and in the replay queue is counted a cycle ahead into issue_space and queue_space (0, 1,
    // or 2 for two or more), and each stream's share of the replay queue into read_space and
    // write_space. A candidate loses its bank to a candidate of higher priority that
    // wants the same bank whether or not that one is granted, because both then fail for the
    // same reason.
    logic [1:0] snoop_bank;
    logic [1:0] replay_bank;
    logic [1:0] read_bank;
    logic [1:0] write_bank;
    logic [1:0] write_kind;
    logic [3:0] snoop_target;
    logic [3:0] replay_target;
    logic [3:0] read_target;
    logic [3:0] write_target;
    logic [3:0] snoop_claim;
    logic [3:0] replay_claim;
    logic [3:0] replay_free;
    logic [3:0] read_free;
    logic [3:0] write_free;
    logic       request_open;
    logic [1:0] issue_space;
    logic [1:0] queue_space;
    logic       read_space;         // the read stream is within its share of the replay queue
    logic       write_space;
    logic       read_offered;       // a new read within its stream's share
    logic       write_offered;
    logic       write_favoured;
    logic       replay_yields_read;  // the replay candidate leaves the new read's bank
    logic       replay_yields_write; // the replay candidate leaves the new write's bank
    logic       snoop_grant;
    logic       replay_grant;
    logic       read_open;
    logic       write_open;
    logic       read_grant;
    logic       write_grant;
    logic       room_for_new;
    logic       room_for_two;
    logic [3:0] read_park_recent;   // cycles left since a new read parked
    logic [3:0] write_park_recent;
    logic       read_parking;
    logic       write_parking;
    logic [1:0] park_valid;         // a new read, a new write parks in L2

    // AGE LIMIT
    // A new read or write, or the replay candidate, that has waited AGE_LIMIT cycles takes its
    // bank ahead of snoops for one lookup, so that a snoop in every free cycle of a bank cannot
    // hold back the requests of that bank. The flag is registered for timing and marks one
    // request at a time. The replay candidate takes it when it ages in the same cycle as a new
    // request, because a parked request is older than both inputs, and the replay queue keeps
    // that candidate until it is granted. While a new request is aged, replays and the other new
    // request wait. A flag is set only in a cycle in which its request had room, so a held issue
    // queue or a full replay queue clears it within a cycle and snoops keep draining.
    localparam int AGE_LIMIT = 16;

    logic [4:0] read_age;           // saturates at AGE_LIMIT
    logic [4:0] write_age;
    logic [4:0] replay_age;
    logic       read_aged_next;
    logic       write_aged_next;
    logic       replay_aged_next;
    logic       aged_open;
    logic       replay_aged_open;
    logic       read_flag_next;
    logic       write_flag_next;
    logic       replay_flag_next;
    logic       aged_read;          // the aged request is the read
    logic       aged_write;
    logic       aged_now;           // a new request is aged
    logic [3:0] aged_hold;          // the bank of the aged request, no snoop is granted to it

    assign read_aged_next = read_offered && !read_grant && read_age >= 5'(AGE_LIMIT - 1);
    assign write_aged_next = write_offered && !write_grant && write_age >= 5'(AGE_LIMIT - 1) && !read_aged_next;
    assign replay_aged_next = candidate_valid && !replay_grant && replay_age >= 5'(AGE_LIMIT - 1);
    assign aged_open = request_open && issue_space != 2'd0 && queue_space != 2'd0;
    assign replay_aged_open = request_open && issue_space != 2'd0;
    assign replay_flag_next = replay_aged_open && replay_aged_next;
    assign read_flag_next = aged_open && read_aged_next && !replay_aged_next;
    assign write_flag_next = aged_open && write_aged_next && !replay_aged_next;
    assign aged_now = aged_read || aged_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_age <= '0;
            write_age <= '0;
            replay_age <= '0;
            aged_read <= 1'b0;
            aged_write <= 1'b0;
            aged_hold <= '0;
        end
        else begin
            if (!read_valid || read_grant) begin
                read_age <= '0;
            end
            else if (read_age != 5'(AGE_LIMIT)) begin
                read_age <= read_age + 5'd1;
            end
            if (!write_valid || write_grant) begin
                write_age <= '0;
            end
            else if (write_age != 5'(AGE_LIMIT)) begin
                write_age <= write_age + 5'd1;
            end
            if (!candidate_valid || replay_grant) begin
                replay_age <= '0;
            end
            else if (replay_age != 5'(AGE_LIMIT)) begin
                replay_age <= replay_age + 5'd1;
            end
            aged_read <= read_flag_next;
            aged_write <= write_flag_next;
            aged_hold <= replay_flag_next ? replay_target : read_flag_next ? read_target : write_flag_next ? write_target : 4'b0000;
        end
    end

    // GRANTS
    assign snoop_bank = snoop_addr[1:0];
    assign replay_bank = candidate_line[1:0];
    assign read_bank = read_addr[1:0];
    assign write_bank = write_addr[1:0];
    assign write_kind = write_partial ? KIND_WRITE_PARTIAL : KIND_WRITE_FULL;
    assign request_open = !issue_hold;
    assign read_offered = read_valid && read_space;
    assign write_offered = write_valid && write_space;

    assign snoop_target = snoop_valid ? 4'b0001 << snoop_bank : 4'b0000;
    assign replay_target = candidate_valid ? 4'b0001 << replay_bank : 4'b0000;
    assign read_target = read_offered ? 4'b0001 << read_bank : 4'b0000;
    assign write_target = write_offered ? 4'b0001 << write_bank : 4'b0000;

    assign snoop_claim = snoop_target & ~aged_hold;
    assign replay_claim = aged_now ? 4'b0000 : replay_target & ~(replay_yields_read ? read_target : 4'b0000)
                                               & ~(replay_yields_write ? write_target : 4'b0000);

    assign replay_free = replay_claim & ~bank_busy & ~snoop_claim;
    assign read_free = aged_write ? 4'b0000 : read_target & ~bank_busy & ~snoop_claim & ~replay_claim;
    assign write_free = aged_read ? 4'b0000 : write_target & ~bank_busy & ~snoop_claim & ~replay_claim;

    assign snoop_grant = |(snoop_claim & ~bank_busy);
    assign replay_grant = request_open && issue_space != 2'd0 && |replay_free;

    assign room_for_new = !(snoop_grant && replay_grant) && (issue_space == 2'd2 || !replay_grant) && issue_space != 2'd0
                          && queue_space != 2'd0;
    assign room_for_two = !snoop_grant && !replay_grant && issue_space == 2'd2 && queue_space == 2'd2;

    assign read_open = request_open && room_for_new && |read_free;
    assign write_open = request_open && room_for_new && |write_free;

    // Reads go first unless a write lost to a read before and has not been granted since,
    // whether it lost the lookup itself or found its bank still busy with the read of the
    // cycle before. This shares REQ between a read stream and a write stream when REQ is full.
    // While the issue queue has room for two, the lookups rather than REQ bound the streams,
    // and a stream whose new requests parked in the last 16 cycles, while the other's did
    // not, gives way: its lookups repeat lines and carry less than one request each. An aged
    // request is always the favoured one, so that the other new request cannot take its room.
    always_comb begin
        if (write_favoured) begin
            write_grant = write_open;
            read_grant = read_open && (!write_grant || (room_for_two && read_bank != write_bank));
        end
        else begin
            read_grant = read_open;
            write_grant = write_open && (!read_grant || (room_for_two && read_bank != write_bank));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_favoured <= 1'b0;
        end
        else if (read_aged_next || write_aged_next) begin
            write_favoured <= write_aged_next;
        end
        else if (issue_space == 2'd2 && read_parking && !write_parking) begin
            write_favoured <= 1'b1;
        end
        else if (issue_space == 2'd2 && write_parking && !read_parking) begin
            write_favoured <= 1'b0;
        end
        else if (write_grant) begin
            write_favoured <= 1'b0;
        end
        else if (write_open || (write_offered && read_grant)) begin
            write_favoured <= 1'b1;
        end
    end

    // REPLAY YIELD
    // Once a replay has taken the bank that the new read wanted, the replay candidate leaves the
    // new read's bank to it until the read is granted while the replay candidate wants its bank.
    // The new write has a yield of its own. Otherwise the replays and parks of a stream that
    // repeats its lines can run one bank ahead of the other stream, take its bank every few
    // lookups and hold it below one line every two cycles. An aged replay never yields.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_yields_read <= 1'b0;
        end
        else if (replay_flag_next || (read_grant && |(read_target & replay_target))) begin
            replay_yields_read <= 1'b0;
        end
        else if (replay_grant && |(read_target & replay_target)) begin
            replay_yields_read <= 1'b1;
        end
    end

    // Above a depth of 8 the write's yield starts and ends as the read's does. At a depth of 8,
    // where each stream's share is six entries, a yield held that long took a read stream that
    // reads each line twice below one line every two cycles, so there the yield starts once the
    // replay candidate's claim has kept the new write from its bank and ends at the write's next
    // grant.
    logic write_yield_set;
    logic write_yield_clear;

    if (REPLAY_DEPTH > 8) begin : gen_write_yield_held
        assign write_yield_set = replay_grant && |(write_target & replay_target);
        assign write_yield_clear = write_grant && |(write_target & replay_target);
    end
    else begin : gen_write_yield_once
        assign write_yield_set = |(write_target & replay_claim);
        assign write_yield_clear = write_grant;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_yields_write <= 1'b0;
        end
        else if (replay_flag_next || write_yield_clear) begin
            replay_yields_write <= 1'b0;
        end
        else if (write_yield_set) begin
            replay_yields_write <= 1'b1;
        end
    end

    assign read_parking = read_park_recent != 4'd0;
    assign write_parking = write_park_recent != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_park_recent <= '0;
            write_park_recent <= '0;
        end
        else begin
            read_park_recent <= park_valid[0] ? 4'd15 : read_parking ? read_park_recent - 4'd1 : 4'd0;
            write_park_recent <= park_valid[1] ? 4'd15 : write_parking ? write_park_recent - 4'd1 : 4'd0;
        end
    end

    assign snoop_ready = snoop_grant;
    assign read_ready = read_grant;
    assign write_ready = write_grant;

    // BANK READS
    // Each bank takes its fields from the candidate that would win it, chosen from the
    // targets alone, so that the wide multiplexers wait for no grant. Only the enable waits.
    // The choice is one-hot and kept as nets, so that it stays a few gates from the flops and
    // the field multiplexers are a single AND-OR.
    (* keep *) logic [3:0] field_snoop;
    (* keep *) logic [3:0] field_replay;
    (* keep *) logic [3:0] field_read;
    (* keep *) logic [3:0] field_write;

    assign lookup_wanted = snoop_target | replay_target | read_target | write_target;
    assign lookup_valid = (snoop_grant ? snoop_target : 4'b0000)
                          | (replay_grant ? replay_target : 4'b0000)
                          | (read_grant ? read_target : 4'b0000)
                          | (write_grant ? write_target : 4'b0000);

    assign field_snoop = snoop_claim;
    assign field_replay = replay_claim & ~snoop_claim;
    assign field_read = read_target & ~snoop_claim & ~replay_claim & ~(write_favoured ? write_target : 4'b0000);
    assign field_write = ~snoop_claim & ~replay_claim & ~field_read;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            lookup_request[b] = !field_snoop[b];
            lookup_set[b] = ({6{field_snoop[b]}} & snoop_addr[7:2])
                            | ({6{field_replay[b]}} & candidate_line[7:2])
                            | ({6{field_read[b]}} & read_addr[7:2])
                            | ({6{field_write[b]}} & write_addr[7:2]);
            lookup_tag[b] = ({38{field_snoop[b]}} & snoop_addr[45:8])
                            | ({38{field_replay[b]}} & candidate_line[45:8])
                            | ({38{field_read[b]}} & read_addr[45:8])
                            | ({38{field_write[b]}} & write_addr[45:8]);
            lookup_txnid[b] = ({8{field_snoop[b]}} & snoop_txnid)
                              | ({8{field_replay[b]}} & candidate_txnid)
                              | ({8{field_read[b]}} & read_txnid)
                              | ({8{field_write[b]}} & write_txnid);
            lookup_kind[b] = ({2{field_replay[b]}} & candidate_kind)
                             | ({2{field_read[b]}} & KIND_READ)
                             | ({2{field_write[b]}} & write_kind);
        end
    end

    // L1 SOURCE REGISTERS
    logic                   snoop_l1_valid;
    logic [1:0]             snoop_l1_bank;
    logic [7:0]             snoop_l1_txnid;
    logic [3:0]             snoop_l1_opcode;
    logic                   replay_l1_valid;
    logic [INDEX_WIDTH-1:0] replay_l1_index;
    logic [45:0]            replay_l1_line;
    logic [7:0]             replay_l1_txnid;
    logic [1:0]             replay_l1_kind;
    logic                   read_l1_valid;
    logic [45:0]            read_l1_line;
    logic [7:0]             read_l1_txnid;
    logic                   write_l1_valid;
    logic [45:0]            write_l1_line;
    logic [7:0]             write_l1_txnid;
    logic [1:0]             write_l1_kind;
    logic                   replay_clk;
    logic                   read_clk;
    logic                   write_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_l1_valid <= 1'b0;
            replay_l1_valid <= 1'b0;
            read_l1_valid <= 1'b0;
            write_l1_valid <= 1'b0;
        end
        else begin
            snoop_l1_valid <= snoop_grant;
            replay_l1_valid <= replay_grant;
            read_l1_valid <= read_grant;
            write_l1_valid <= write_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (snoop_grant) begin
            snoop_l1_bank <= snoop_bank;
            snoop_l1_txnid <= snoop_txnid;
            snoop_l1_opcode <= snoop_opcode;
        end
    end

    clock_gate u_replay_gate (
        .clk       (clk),
        .enable    (replay_grant),
        .scan_en   (scan_en),
        .gated_clk (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
        replay_l1_index <= candidate_index;
        replay_l1_line <= candidate_line;
        replay_l1_txnid <= candidate_txnid;
        replay_l1_kind <= candidate_kind;
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_grant),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_l1_line <= read_addr;
        read_l1_txnid <= read_txnid;
    end

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_grant),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_l1_line <= write_addr;
        write_l1_txnid <= write_txnid;
        write_l1_kind <= write_kind;
    end

    // BANKS
    // A new read or write whose line has a queued entry, or whose set has an entry waiting
    // for a free way, is blocked from allocating. The second rule keeps new requests from
    // taking a freed way ahead of requests already parked on that full set.
    logic [1:0] replay_l1_bank;
    logic [1:0] read_l1_bank;
    logic [1:0] write_l1_bank;
    logic       read_blocked;
    logic       write_blocked;

    assign replay_l1_bank = replay_l1_line[1:0];
    assign read_l1_bank = read_l1_line[1:0];
    assign write_l1_bank = write_l1_line[1:0];
    assign read_blocked = check_behind[0] || check_set_waiting[0];
    assign write_blocked = check_behind[1] || check_set_waiting[1];

    // Retires that will be applied in the L1 cycle of this cycle's lookups are matched a cycle
    // early, so that the free-way pick in L1 starts from flops. Each candidate's set is compared
    // beside the arbiter, and a bank keeps the match of the candidate whose fields it takes.
    logic [1:0][3:0] retire_next_match;     // snoop, replay, read, write

    for (genvar k = 0; k < 2; k++) begin : gen_retire_match
        logic [5:0] retire_next_set;

        assign retire_next_set = retire_location_next[k][9:4];
        assign retire_next_match[k] = {retire_next_set == write_addr[7:2], retire_next_set == read_addr[7:2],
                                       retire_next_set == candidate_line[7:2], retire_next_set == snoop_addr[7:2]};
    end

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic [1:0]      retire_here;
        logic [1:0][7:0] retire_set_way;
        logic [1:0][3:0] retire_clear;

        assign bank_block[b] = (read_l1_valid && read_l1_bank == 2'(b) && read_blocked)
                               || (write_l1_valid && write_l1_bank == 2'(b) && write_blocked);

        for (genvar k = 0; k < 2; k++) begin : gen_retire
            logic next_here;

            assign retire_here[k] = retire_valid[k] && retire_location[k][3:2] == 2'(b);
            assign retire_set_way[k] = {retire_location[k][9:4], retire_location[k][1:0]};
            assign next_here = retire_valid_next[k] && retire_location_next[k][3:2] == 2'(b)
                               && |({field_write[b], field_read[b], field_replay[b], field_snoop[b]} & retire_next_match[k]);
            assign retire_clear[k] = next_here ? 4'b0001 << retire_location_next[k][1:0] : 4'b0000;
        end

        assign lookup_retire_clear[b] = retire_clear[0] | retire_clear[1];

        tracker_bank u_bank (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .lookup_wanted   (lookup_wanted[b]),
            .lookup_valid    (lookup_valid[b]),
            .lookup_request  (lookup_request[b]),
            .lookup_set      (lookup_set[b]),
            .lookup_tag      (lookup_tag[b]),
            .lookup_txnid    (lookup_txnid[b]),
            .lookup_kind     (lookup_kind[b]),
            .lookup_retire   (lookup_retire_clear[b]),
            .busy            (bank_busy[b]),
            .lookup_block    (bank_block[b]),
            .hit             (bank_hit[b]),
            .hit_way         (bank_hit_way[b]),
            .hit_txnid       (bank_hit_txnid[b]),
            .hit_kind        (bank_hit_kind[b]),
            .free_way        (bank_free_way[b]),
            .allocate        (bank_allocate[b]),
            .retire_valid    (retire_here),
            .retire_location (retire_set_way)
        );
    end

    // L1 OUTCOMES
    logic replay_allocate;
    logic read_allocate;
    logic write_allocate;

    assign replay_allocate = replay_l1_valid && bank_allocate[replay_l1_bank];
    assign read_allocate = read_l1_valid && bank_allocate[read_l1_bank];
    assign write_allocate = write_l1_valid && bank_allocate[write_l1_bank];

    // SNOOP OUTCOME
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_done_valid <= 1'b0;
        end
        else begin
            snoop_done_valid <= snoop_l1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (snoop_l1_valid) begin
            snoop_done_txnid <= snoop_l1_txnid;
            snoop_done_opcode <= snoop_l1_opcode;
            snoop_done_hit <= bank_hit[snoop_l1_bank] && bank_hit_kind[snoop_l1_bank] == KIND_WRITE_PARTIAL;
            snoop_done_slot <= bank_hit_txnid[snoop_l1_bank];
        end
    end

    // REPLAY OUTCOME
    logic                   replay_l2_valid;
    logic                   replay_l2_send;
    logic [INDEX_WIDTH-1:0] replay_l2_index;
    logic                   replay_l2_issued;
    logic                   replay_l2_on_set;
    logic [1:0]             replay_l2_way;
    logic [45:0]            replay_l2_line;
    logic [7:0]             replay_l2_txnid;
    logic [1:0]             replay_l2_kind;
    logic                   replay_l2_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_l2_valid <= 1'b0;
            replay_l2_send <= 1'b0;
        end
        else begin
            replay_l2_valid <= replay_l1_valid;
            replay_l2_send <= replay_allocate;
        end
    end

    clock_gate u_replay_l2_gate (
        .clk       (clk),
        .enable    (replay_l1_valid),
        .scan_en   (scan_en),
        .gated_clk (replay_l2_clk)
    );

    always_ff @(posedge replay_l2_clk) begin
        replay_l2_index <= replay_l1_index;
        replay_l2_issued <= replay_allocate;
        replay_l2_on_set <= !bank_hit[replay_l1_bank];
        replay_l2_way <= bank_hit[replay_l1_bank] ? bank_hit_way[replay_l1_bank] : bank_free_way[replay_l1_bank];
        replay_l2_line <= replay_l1_line;
        replay_l2_txnid <= replay_l1_txnid;
        replay_l2_kind <= replay_l1_kind;
    end

    // NEW REQUEST OUTCOMES
    logic                        read_l2_valid;
    logic                        write_l2_valid;
    logic                        read_l2_send;
    logic                        write_l2_send;
    logic                        read_park_clk;
    logic [45:0]                 read_park_line;
    logic [7:0]                  read_park_txnid;
    logic                        read_park_behind;
    logic [INDEX_WIDTH-1:0]      read_park_ahead_index;
    logic                        read_park_on_set;
    logic [1:0]                  read_park_way;
    logic [1:0]                  read_issue_way;
    logic                        write_park_clk;
    logic [45:0]                 write_park_line;
    logic [7:0]                  write_park_txnid;
    logic [1:0]                  write_park_kind;
    logic                        write_park_behind;
    logic [INDEX_WIDTH-1:0]      write_park_ahead_index;
    logic                        write_park_on_set;
    logic [1:0]                  write_park_way;
    logic [1:0]                  write_issue_way;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_l2_valid <= 1'b0;
            write_l2_valid <= 1'b0;
            read_l2_send <= 1'b0;
            write_l2_send <= 1'b0;
            park_valid <= '0;
        end
        else begin
            read_l2_valid <= read_l1_valid;
            write_l2_valid <= write_l1_valid;
            read_l2_send <= read_allocate;
            write_l2_send <= write_allocate;
            park_valid[0] <= read_l1_valid && !read_allocate;
            park_valid[1] <= write_l1_valid && !write_allocate;
        end
    end

    clock_gate u_read_park_gate (
        .clk       (clk),
        .enable    (read_l1_valid),
        .scan_en   (scan_en),
        .gated_clk (read_park_clk)
    );

    always_ff @(posedge read_park_clk) begin
        read_park_line <= read_l1_line;
        read_park_txnid <= read_l1_txnid;
        read_park_behind <= check_behind[0];
        read_park_ahead_index <= check_ahead_index[0];
        read_park_on_set <= !check_behind[0] && !bank_hit[read_l1_bank];
        read_park_way <= bank_hit_way[read_l1_bank];
        read_issue_way <= bank_free_way[read_l1_bank];
    end

    clock_gate u_write_park_gate (
        .clk       (clk),
        .enable    (write_l1_valid),
        .scan_en   (scan_en),
        .gated_clk (write_park_clk)
    );

    always_ff @(posedge write_park_clk) begin
        write_park_line <= write_l1_line;
        write_park_txnid <= write_l1_txnid;
        write_park_kind <= write_l1_kind;
        write_park_behind <= check_behind[1];
        write_park_ahead_index <= check_ahead_index[1];
        write_park_on_set <= !check_behind[1] && !bank_hit[write_l1_bank];
        write_park_way <= bank_hit_way[write_l1_bank];
        write_issue_way <= bank_free_way[write_l1_bank];
    end

    // ISSUE QUEUE
    // Lookups that allocate wait in their L2 registers, and one request leaves a cycle: the
    // queue first, then replay, read and write in L2. The others join the queue at the end of
    // L2, so the queue is written from flops only.
    logic [2:0]   issue_count;
    logic         issue_from_queue;
    logic         replay_push;
    logic         read_push;
    logic         write_push;
    logic [2:0]   issue_base;
    logic [2:0]   replay_position;
    logic [2:0]   read_position;
    logic [2:0]   write_position;
    logic [2:0]   issue_count_next;
    issue_entry_t replay_issue;
    issue_entry_t read_issue;
    issue_entry_t write_issue;

    assign replay_issue = {replay_l2_way, replay_l2_kind, replay_l2_txnid, replay_l2_line};
    assign read_issue = {read_issue_way, KIND_READ, read_park_txnid, read_park_line};
    assign write_issue = {write_issue_way, write_park_kind, write_park_txnid, write_park_line};

    assign issue_from_queue = issue_count != 3'd0;
    assign replay_push = replay_l2_send && issue_from_queue;
    assign read_push = read_l2_send && (issue_from_queue || replay_l2_send);
    assign write_push = write_l2_send && (issue_from_queue || replay_l2_send || read_l2_send);

    assign issue_base = issue_count - {2'b0, issue_from_queue};
    assign replay_position = issue_base;
    assign read_position = replay_position + {2'b0, replay_push};
    assign write_position = read_position + {2'b0, read_push};
    assign issue_count_next = write_position + {2'b0, write_push};

    always_comb begin
        if (issue_from_queue) begin
            issue_head = issue_entry[0];
        end
        else if (replay_l2_send) begin
            issue_head = replay_issue;
        end
        else if (read_l2_send) begin
            issue_head = read_issue;
        end
        else begin
            issue_head = write_issue;
        end
    end

    for (genvar s = 0; s < ISSUE_DEPTH; s++) begin : gen_issue_slot
        localparam int BEHIND = s + 1 < ISSUE_DEPTH ? s + 1 : s;

        issue_entry_t entry;
        logic         slot_clk;
        logic         replay_here;
        logic         read_here;
        logic         write_here;

        assign replay_here = replay_push && replay_position == 3'(s);
        assign read_here = read_push && read_position == 3'(s);
        assign write_here = write_push && write_position == 3'(s);

        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (issue_from_queue || replay_here || read_here || write_here),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (replay_here) begin
                entry <= replay_issue;
            end
            else if (read_here) begin
                entry <= read_issue;
            end
            else if (write_here) begin
                entry <= write_issue;
            end
            else begin
                entry <= issue_entry[BEHIND];
            end
        end

        assign issue_entry[s] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_count <= '0;
        end
        else begin
            issue_count <= issue_count_next;
        end
    end

    assign issue_valid = issue_from_queue || replay_l2_send || read_l2_send || write_l2_send;
    assign issue_txnid = issue_head.txnid;
    assign issue_addr = issue_head.line;

    always_comb begin
        case (issue_head.kind)
            KIND_WRITE_FULL:    issue_opcode = 4'd3;
            KIND_WRITE_PARTIAL: issue_opcode = 4'd2;
            default:            issue_opcode = 4'd1;
        endcase
    end

    // REPLAY QUEUE
    replay_queue #(
        .DEPTH (REPLAY_DEPTH)
    ) u_replay_queue (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .candidate_valid    (candidate_valid),
        .candidate_index    (candidate_index),
        .candidate_line     (candidate_line),
        .candidate_txnid    (candidate_txnid),
        .candidate_kind     (candidate_kind),
        .candidate_taken    (replay_grant),
        .candidate_hold     (replay_flag_next),
        .check_line         ({write_addr, read_addr}),
        .check_behind       (check_behind),
        .check_ahead_index  (check_ahead_index),
        .check_set_waiting  (check_set_waiting),
        .insert_valid       (park_valid),
        .insert_line        ({write_park_line, read_park_line}),
        .insert_txnid       ({write_park_txnid, read_park_txnid}),
        .insert_kind        ({write_park_kind, KIND_READ}),
        .insert_behind      ({write_park_behind, read_park_behind}),
        .insert_ahead_index ({write_park_ahead_index, read_park_ahead_index}),
        .insert_on_set      ({write_park_on_set, read_park_on_set}),
        .insert_way         ({write_park_way, read_park_way}),
        .outcome_valid      (replay_l2_valid),
        .outcome_index      (replay_l2_index),
        .outcome_issued     (replay_l2_issued),
        .outcome_on_set     (replay_l2_on_set),
        .outcome_way        (replay_l2_way),
        .retire_valid       (retire_valid),
        .retire_location    (retire_location),
        .count              (queue_count)
    );

    // ROOM FOR THE NEXT CYCLE
    // Everything from L1 to the issue queue counts against ISSUE_DEPTH, less the request that
    // leaves the queue next cycle. A new request holds a replay entry in reserve from L0 until
    // it issues or parks. Both sums are formed from flops, and this cycle's grants only pick
    // one of three results at the end. The issue count is a thermometer code (bit k set while
    // it exceeds k), in which adding the small counts of L2 and L1 is a shift. At most two
    // lookups are granted in a cycle, so the sum never exceeds ISSUE_DEPTH + 2 and the code
    // is wide enough not to saturate.
    localparam int FILL_WIDTH = ISSUE_DEPTH + 2;

    logic                   grants_one;
    logic                   grants_two;
    logic [ISSUE_DEPTH-1:0] queue_fill;
    logic [FILL_WIDTH-1:0]  waiting_fill;   // issue queue and L2 sends
    logic [FILL_WIDTH-1:0]  held_fill;      // less the two that leave by next cycle, plus L1
    logic                   sends_one;
    logic                   sends_two;
    logic                   lookups_one;
    logic                   lookups_two;
    (* keep *) logic [6:0]  queue_held;     // kept as a net, so that the compares below stay shallow
    logic [1:0]             issue_room [3];
    logic [1:0]             queue_room [5];         // queue_held plus 0 to 4, less 2
    logic [1:0]             queue_space_sent [3];   // queue_space if 0, 1 or 2 new lookups of L1 allocate

    function automatic logic [FILL_WIDTH-1:0] fill_add(input logic [FILL_WIDTH-1:0] fill, input logic one, input logic two);
        logic [FILL_WIDTH+1:0] extended;
        extended = {fill, 2'b11};
        for (int k = 0; k < FILL_WIDTH; k++) begin
            fill_add[k] = extended[k + 2] || (one && extended[k + 1]) || (two && extended[k]);
        end
    endfunction

    assign grants_two = (replay_grant && read_grant) || (replay_grant && write_grant) || (read_grant && write_grant);
    assign grants_one = replay_grant || read_grant || write_grant;

    for (genvar k = 0; k < ISSUE_DEPTH; k++) begin : gen_fill
        assign queue_fill[k] = issue_count > 3'(k);
    end

    assign sends_one = replay_l2_send || read_l2_send || write_l2_send;
    assign sends_two = (replay_l2_send && read_l2_send) || (replay_l2_send && write_l2_send) || (read_l2_send && write_l2_send);
    assign lookups_one = replay_l1_valid || read_l1_valid || write_l1_valid;
    assign lookups_two = (replay_l1_valid && read_l1_valid) || (replay_l1_valid && write_l1_valid) || (read_l1_valid && write_l1_valid);
    assign waiting_fill = fill_add(FILL_WIDTH'(queue_fill), sends_one, sends_two);
    assign held_fill = fill_add({2'b00, waiting_fill[FILL_WIDTH-1:2]}, lookups_one, lookups_two);
    assign queue_held = {1'b0, queue_count} + {6'b0, park_valid[0]} + {6'b0, park_valid[1]}
                        - {6'b0, replay_l2_valid && replay_l2_issued}
                        + {6'b0, read_l1_valid} + {6'b0, write_l1_valid};

    for (genvar g = 0; g < 3; g++) begin : gen_room
        assign issue_room[g] = held_fill[ISSUE_DEPTH - 1 - g] ? 2'd0 : held_fill[ISSUE_DEPTH - 2 - g] ? 2'd1 : 2'd2;
    end

    for (genvar d = 0; d < 5; d++) begin : gen_queue_room
        assign queue_room[d] = queue_held >= 7'(REPLAY_DEPTH + 2 - d) ? 2'd0 : queue_held >= 7'(REPLAY_DEPTH + 1 - d) ? 2'd1 : 2'd2;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_space <= 2'd2;
        end
        else begin
            issue_space <= grants_two ? issue_room[2] : grants_one ? issue_room[1] : issue_room[0];
        end
    end

    // queue_held counts every new lookup in L1 as a park of the next cycle. The room is
    // registered for each number of them that allocate instead, and the L2 send flops pick
    // one, so that a stream of distinct lines holds no entry for a lookup that has allocated.
    for (genvar n = 0; n < 3; n++) begin : gen_queue_space
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                queue_space_sent[n] <= 2'd2;
            end
            else begin
                queue_space_sent[n] <= read_grant && write_grant ? queue_room[4 - n]
                                       : read_grant || write_grant ? queue_room[3 - n] : queue_room[2 - n];
            end
        end
    end

    assign queue_space = read_l2_send && write_l2_send ? queue_space_sent[2]
                         : read_l2_send || write_l2_send ? queue_space_sent[1] : queue_space_sent[0];

    // STREAM SHARES
    // While the splitter has offered a request of the other stream in the last 16 cycles, a
    // stream may hold at most STREAM_LIMIT entries, counted like queue_held, so that the two
    // lookups that the other stream can have in L1 and L0 always find room. A stream that
    // repeats its lines fills the queue at any depth once it parks faster than its lines
    // retire, and without the shares it would hold back a stream of distinct lines as well.
    // A stream alone may fill the queue.
    localparam int STREAM_RESERVE = 2;
    localparam int STREAM_LIMIT = REPLAY_DEPTH - STREAM_RESERVE;

    logic [5:0] read_entries;       // replay entries of parked reads
    logic [5:0] write_entries;
    logic       read_replay_issued;
    logic       write_replay_issued;
    logic [6:0] read_held;
    logic [6:0] write_held;
    logic [3:0] read_recent;        // cycles left since the splitter offered a read
    logic [3:0] write_recent;
    logic       read_active;
    logic       write_active;

    assign read_replay_issued = replay_l2_valid && replay_l2_issued && replay_l2_kind == KIND_READ;
    assign write_replay_issued = replay_l2_valid && replay_l2_issued && replay_l2_kind != KIND_READ;
    assign read_held = {1'b0, read_entries} + {6'b0, park_valid[0]} - {6'b0, read_replay_issued} + {6'b0, read_l1_valid};
    assign write_held = {1'b0, write_entries} + {6'b0, park_valid[1]} - {6'b0, write_replay_issued} + {6'b0, write_l1_valid};
    assign read_active = read_valid || read_recent != 4'd0;
    assign write_active = write_valid || write_recent != 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_entries <= '0;
            write_entries <= '0;
            read_recent <= '0;
            write_recent <= '0;
            read_space <= 1'b1;
            write_space <= 1'b1;
        end
        else begin
            read_entries <= read_entries + 6'(park_valid[0]) - 6'(read_replay_issued);
            write_entries <= write_entries + 6'(park_valid[1]) - 6'(write_replay_issued);
            read_recent <= read_valid ? 4'd15 : read_active ? read_recent - 4'd1 : 4'd0;
            write_recent <= write_valid ? 4'd15 : write_active ? write_recent - 4'd1 : 4'd0;
            read_space <= !write_active || (read_grant ? read_held < 7'(STREAM_LIMIT - 1) : read_held < 7'(STREAM_LIMIT));
            write_space <= !read_active || (write_grant ? write_held < 7'(STREAM_LIMIT - 1) : write_held < 7'(STREAM_LIMIT));
        end
    end

    // STATUS
    // Allocations and retires are counted instead of reading 1,024 valid bits. An allocation
    // is counted at the end of L2, before its request can retire, so the count is exact. An
    // offered candidate counts as busy in place of its grant, which keeps the arbiter off this
    // path; the unit that offers it is not idle then either.
    logic [10:0]            entry_count;
    logic [10:0]            entry_count_next;
    logic [INDEX_WIDTH+1:0] park_pending;
    logic                   busy_next;

    assign entry_count_next = entry_count + 11'(replay_l2_send) + 11'(read_l2_send) + 11'(write_l2_send)
                              - 11'(retire_valid[0]) - 11'(retire_valid[1]);

    assign busy_next = entry_count_next != 11'd0 || queue_count != 6'd0 || (|bank_busy) || snoop_done_valid
                       || replay_l2_valid || read_l2_valid || write_l2_valid || issue_count != 3'd0
                       || snoop_valid || candidate_valid || read_valid || write_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_count <= '0;
            idle <= 1'b1;
            park_pending <= '0;
        end
        else begin
            entry_count <= entry_count_next;
            idle <= !busy_next;
            park_pending <= park_pending + (INDEX_WIDTH+2)'(park_valid[0]) + (INDEX_WIDTH+2)'(park_valid[1])
                            - (INDEX_WIDTH+2)'(park_event);
        end
    end

    assign park_event = park_pending != '0;
    assign replay_busy = queue_count != 6'd0;
    assign replay_count = queue_count;
    assign replay_full = queue_count == 6'(REPLAY_DEPTH);

endmodule
