// One tracker bank: its set SRAM, the valid bits of its 256 entries and the L1 compare beside the SRAM pins.
module tracker_bank (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // LOOKUP, L0
    input  logic            lookup_wanted,      // a candidate targets this bank, granted or not
    input  logic            lookup_valid,
    input  logic            lookup_request,     // replay, read or write; a snoop only compares
    input  logic [5:0]      lookup_set,
    input  logic [37:0]     lookup_tag,
    input  logic [7:0]      lookup_txnid,
    input  logic [1:0]      lookup_kind,
    input  logic [3:0]      lookup_retire,      // ways of lookup_set that retire in its L1 cycle
    output logic            busy,               // lookup in L1, the bank may write this cycle

    // OUTCOME, L1
    input  logic            lookup_block,       // park whatever the compare finds
    output logic            hit,
    output logic [1:0]      hit_way,
    output logic [7:0]      hit_txnid,
    output logic [1:0]      hit_kind,
    output logic [1:0]      free_way,
    output logic            allocate,

    // RETIRE
    input  logic [1:0]      retire_valid,       // already decoded for this bank
    input  logic [1:0][7:0] retire_location     // set and way
);

    localparam int SETS = 64;
    localparam int WAYS = 4;
    localparam int GROUP = 8;

    // RETIRE FIELDS
    logic [5:0] retire_set [2];
    logic [1:0] retire_way [2];

    for (genvar k = 0; k < 2; k++) begin : gen_retire
        assign retire_set[k] = retire_location[k][7:2];
        assign retire_way[k] = retire_location[k][1:0];
    end

    // L1 REGISTER
    logic            lookup_clk;
    logic            l1_request;
    logic [5:0]      l1_set;
    logic [37:0]     l1_tag;
    logic [7:0]      l1_txnid;
    logic [1:0]      l1_kind;
    logic [GROUP-1:0][WAYS-1:0] l1_valid;       // the sets of lookup_set[5:3]
    logic [WAYS-1:0]            l1_retire;
    logic [GROUP-1:0][WAYS-1:0] lookup_valid_bits;

    clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (lookup_valid),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end
        else begin
            busy <= lookup_valid;
        end
    end

    always_ff @(posedge lookup_clk) begin
        l1_request <= lookup_request;
        l1_set <= lookup_set;
        l1_tag <= lookup_tag;
        l1_txnid <= lookup_txnid;
        l1_kind <= lookup_kind;
        l1_valid <= lookup_valid_bits;
        l1_retire <= lookup_retire;
    end

    // SET SRAM
    // The address follows busy, not the lookup outcome, so that it leaves a flop. A lookup is
    // never issued to a busy bank, so the L0 read and the L1 write never meet. The bank is read
    // whenever a candidate wants it, so that the enable waits for no grant. A read that was
    // not granted is never looked at, because busy stays low after it.
    logic         sram_enable;
    logic         sram_write;
    logic [5:0]   sram_address;
    logic [255:0] read_data;
    logic [255:0] write_data;

    assign sram_enable = (lookup_wanted && !busy) | sram_write;
    assign sram_address = busy ? l1_set : lookup_set;

    sram_1p_64x256 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // VALID BITS OF THE SET
    // The valid bits are read from the next state of the valid flops, which has that cycle's
    // retires and the pending allocation of the bank's last L1 applied. The read is split over
    // L0 and L1 to keep the late lookup_set short: L0 registers the eight sets that
    // lookup_set[5:3] names, and L1 picks one of them with l1_set[2:0]. The ways that retire in
    // the L1 cycle are registered beside them and cleared, which gives the bits as they stand in
    // L1. No other allocation in this bank falls between, because the bank is never issued to in
    // the cycle after a lookup.
    logic [WAYS-1:0] entry_valid [SETS];
    logic [WAYS-1:0] valid_next [SETS];
    logic [WAYS-1:0] set_valid;
    logic            allocation_pending;
    logic [5:0]      allocation_set;
    logic [1:0]      allocation_way;

    for (genvar g = 0; g < GROUP; g++) begin : gen_group_read
        assign lookup_valid_bits[g] = valid_next[{lookup_set[5:3], 3'(g)}];
    end

    assign set_valid = l1_valid[l1_set[2:0]] & ~l1_retire;

    // TAG COMPARE AND HIT SELECT
    // Each way's tag is compared in groups of up to eight bits whose results are kept as nets,
    // so that synthesis builds the compare as a two-level tree instead of a chain of gates.
    (* keep *) logic [WAYS-1:0][4:0] tag_group_match;
    logic [WAYS-1:0]                 way_match;

    for (genvar w = 0; w < WAYS; w++) begin : gen_way
        for (genvar g = 0; g < 4; g++) begin : gen_group
            assign tag_group_match[w][g] = read_data[64*w + 8*g +: 8] == l1_tag[8*g +: 8];
        end

        assign tag_group_match[w][4] = read_data[64*w + 32 +: 6] == l1_tag[37:32];
        assign way_match[w] = set_valid[w] && &tag_group_match[w];
    end

    // A line has at most one valid way, so the hit fields are an AND-OR of the way matches.
    always_comb begin
        hit_txnid = '0;
        hit_kind = '0;
        for (int w = 0; w < WAYS; w++) begin
            hit_txnid = hit_txnid | ({8{way_match[w]}} & read_data[64*w + 38 +: 8]);
            hit_kind = hit_kind | ({2{way_match[w]}} & read_data[64*w + 46 +: 2]);
        end
    end

    assign hit = |way_match;
    assign hit_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

    // FREE-WAY PICK
    logic full;

    always_comb begin
        free_way = 2'd0;
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (!set_valid[w]) begin
                free_way = 2'(w);
            end
        end
    end

    assign full = &set_valid;
    assign allocate = busy && l1_request && !lookup_block && !hit && !full;

    // WRITE-BACK
    // Every request lookup in a set with a free way writes its entry into each free way, so
    // that the write enable and the write data select come from the valid bits and not from the
    // tag compare or the free-way pick. Only the way picked for an allocation becomes valid,
    // and the others stay invalid and are never read. Bits 63:48 of an entry are spare, written
    // as zero and never read.
    logic [63:0] new_entry;

    assign sram_write = busy && l1_request && !full;
    assign new_entry = {16'd0, l1_kind, l1_txnid, l1_tag};

    for (genvar w = 0; w < WAYS; w++) begin : gen_write
        assign write_data[64*w +: 64] = set_valid[w] ? read_data[64*w +: 64] : new_entry;
    end

    // VALID FLOPS
    // An allocation sets its valid bit a cycle later, from allocation_pending. A retire and a
    // pending allocation never name the same way, because the free-way pick in L1 already saw
    // every retire up to that cycle.
    logic [WAYS-1:0] valid_clear [SETS];
    logic [WAYS-1:0] valid_set [SETS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocation_pending <= 1'b0;
        end
        else begin
            allocation_pending <= allocate;
        end
    end

    always_ff @(posedge clk) begin
        allocation_set <= l1_set;
        allocation_way <= free_way;
    end

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            valid_clear[s] = '0;
            for (int k = 0; k < 2; k++) begin
                if (retire_valid[k] && retire_set[k] == 6'(s)) begin
                    valid_clear[s] = valid_clear[s] | (WAYS'(1) << retire_way[k]);
                end
            end
            valid_set[s] = (allocation_pending && allocation_set == 6'(s)) ? WAYS'(1) << allocation_way : '0;
            valid_next[s] = (entry_valid[s] & ~valid_clear[s]) | valid_set[s];
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
            if (!rst_n) begin
                entry_valid[s] <= '0;
            end
            else begin
                entry_valid[s] <= valid_next[s];
            end
        end
    end

endmodule
