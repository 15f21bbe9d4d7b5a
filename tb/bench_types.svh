// TYPES
typedef logic [511:0] line_t;
typedef logic [63:0]  mask_t;
typedef logic [45:0]  line_address_t;

localparam mask_t FULL_MASK = '1;

localparam int BURST_FIXED = 0;
localparam int BURST_INCR = 1;
localparam int BURST_WRAP = 2;

// MESH OPCODES AND STATES
localparam logic [3:0] OP_READ_ONCE = 4'd1;
localparam logic [3:0] OP_READ_UNIQUE = 4'd2;
localparam logic [3:0] OP_WRITE_UNIQUE_FULL = 4'd3;
localparam logic [3:0] OP_WRITE_BACK_FULL = 4'd4;
localparam logic [3:0] OP_SNP_SHARED = 4'd1;
localparam logic [3:0] OP_SNP_UNIQUE = 4'd2;
localparam logic [3:0] OP_SNP_RESP = 4'd1;
localparam logic [3:0] OP_COMP_ACK = 4'd2;
localparam logic [3:0] OP_COMP = 4'd1;
localparam logic [3:0] OP_COMP_DBID_RESP = 4'd2;
localparam logic [3:0] OP_SNP_RESP_DATA = 4'd1;
localparam logic [3:0] OP_NON_COPY_BACK_WR_DATA = 4'd2;
localparam logic [3:0] OP_COPY_BACK_WR_DATA = 4'd3;
localparam logic [3:0] OP_COMP_DATA = 4'd1;
localparam logic [3:0] NO_FLIT = 4'd0;                 // unused opcode, for an expected silence

localparam logic [1:0] STATE_I = 2'd0;
localparam logic [1:0] STATE_UC = 2'd2;
localparam logic [1:0] STATE_UD = 2'd3;

// CHANNELS
localparam int REQ = 0;
localparam int RSP = 1;
localparam int DAT = 2;
localparam int SNP = 0;
localparam int CREDIT_LIMIT = 15;

// REGISTERS
localparam logic [7:0] REG_ID = 8'h00;
localparam logic [7:0] REG_CONTROL = 8'h04;
localparam logic [7:0] REG_STATUS = 8'h08;
localparam logic [7:0] REG_ERROR = 8'h0C;
localparam logic [7:0] REG_PARK_COUNT = 8'h10;
localparam logic [7:0] REG_SNOOP_COUNT = 8'h14;
localparam logic [31:0] ID_VALUE = 32'h4D42_0001;

localparam int ERROR_UNEXPECTED_RESPONSE = 0;
localparam int ERROR_UNEXPECTED_DATA = 1;
localparam int ERROR_UNKNOWN_SNOOP = 2;
localparam int ERROR_CREDIT_OVERFLOW = 3;
localparam int ERROR_REPLAY_FULL = 4;

localparam int STATUS_IDLE = 0;
localparam int STATUS_DRAINED = 1;
localparam int STATUS_REPLAY_BUSY = 4;

// TRANSACTIONS
class WriteLine;
    line_address_t line = '0;
    mask_t         mask = '0;
    line_t         data = '0;
    bit            done = 0;           // CompDBIDResp or CompAck has reached the bridge
    int            request_edge = 0;
endclass

class ReadLine;
    line_address_t line = '0;
    int            beats = 0;
    bit            complete = 0;       // both CompData flits sent
    line_t         data = '0;
    int            required_writes = 0;
    int            applied_writes = 0;
    int            request_edge = 0;
    bit            has_expected = 0;
    line_t         expected = '0;
endclass

class Burst;
    int          serial = 0;
    bit          write = 0;
    logic [7:0]  id = '0;
    logic [51:0] address = '0;
    int          length = 0;
    int          size = 0;
    int          kind = 0;
    line_t       beat_data[$];
    mask_t       beat_strobe[$];
    int          beat_line[$];
    WriteLine    write_lines[$];
    ReadLine     read_lines[$];
    int          not_before = 0;
    int          data_not_before = 0;
    bit          accepted = 0;
    int          accept_edge = 0;
    int          beats_sent = 0;
    int          beats_at_accept = 0;   // W beats taken ahead of the AW
    int          beats_received = 0;
    bit          finished = 0;
endclass

class MeshRequest;
    logic [3:0]    opcode = '0;
    logic [7:0]    txnid = '0;
    line_address_t line = '0;
    WriteLine      write_line;
    ReadLine       read_line;
    int            ready_at = 0;
    int            completion_left = 0;
    bit            completion_started = 0;
    bit            completion_done = 0;
    int            completion_edge = 0;
    bit            acked = 0;
    bit            write_back = 0;
    logic [7:0]    dbid = '0;
    bit            dbid_sent = 0;
    line_t         snapshot = '0;
    line_t         merged = '0;
    logic [1:0]    copy_back_state = '0;
    bit            copy_back_seen = 0;
    bit            snoop_data = 0;
    int            data_snoop_edge = -1;   // send edge of the snoop that took the line with SnpRespData
    bit            applied = 0;
endclass

class Snoop;
    logic [7:0]    txnid = '0;
    logic [3:0]    opcode = '0;
    line_address_t line = '0;
    int            sent_edge = 0;
    bit            answered = 0;
    bit            answered_with_data = 0;
    bit            owned_at_send = 0;
    MeshRequest    owner;
endclass

class SnoopPlan;
    line_address_t line = '0;
    logic [3:0]    opcode = '0;
    int            not_before = 0;
    bit            after_completion = 0;   // armed by the completion of a ReadUnique of the line
    int            delay = 0;
endclass

class Flit;
    bit            data_channel = 0;
    logic [3:0]    opcode = '0;
    logic [7:0]    txnid = '0;
    logic [7:0]    dbid = '0;
    logic [1:0]    state = '0;
    logic          dataid = '0;
    logic [255:0]  data = '0;
    int            ready_at = 0;
    MeshRequest    request;
endclass

class Delivery;
    int            due = 0;
    line_address_t line = '0;
    line_t         data = '0;
    bit            apply = 0;
    bit            ends_write = 0;
    MeshRequest    request;
endclass

class DataRecord;
    logic [3:0]    opcode = '0;
    logic [7:0]    txnid = '0;
    logic          dataid = '0;
    int            sent_edge = 0;
endclass

// RANDOM NUMBERS
logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
endfunction

function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
endfunction

function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
endfunction

function automatic bit chance(int percent);
    return random_below(100) < percent;
endfunction

function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random_word();
    return value;
endfunction

function automatic mask_t random_mask();
    return {random_word(), random_word()};
endfunction

// LINE ARITHMETIC
function automatic line_t byte_bits(mask_t mask);
    line_t bits;
    for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
endfunction

function automatic line_t merge_line(line_t old, line_t data, mask_t mask);
    line_t bits = byte_bits(mask);
    return (old & ~bits) | (data & bits);
endfunction

function automatic line_t initial_line(line_address_t line);
    line_t value;
    for (int i = 0; i < 8; i++) value[64*i +: 64] = ({15'd0, line, 3'(i)} + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    return value;
endfunction

// BEAT ADDRESSES
function automatic int burst_type(int kind);
    return kind == 3 ? BURST_INCR : kind;
endfunction

function automatic logic [51:0] beat_address(Burst burst, int beat);
    longint unsigned number_bytes = 64'd1 << burst.size;
    longint unsigned start = 64'(burst.address);
    longint unsigned aligned = start - start % number_bytes;
    longint unsigned window = number_bytes * longint'(burst.length + 1);
    longint unsigned boundary = aligned - aligned % window;
    if (burst_type(burst.kind) == BURST_FIXED || beat == 0) return burst.address;
    if (burst_type(burst.kind) == BURST_INCR) return 52'(aligned + longint'(beat) * number_bytes);
    return 52'(boundary + (aligned - boundary + longint'(beat) * number_bytes) % window);
endfunction

function automatic mask_t lane_mask(logic [51:0] address, int size);
    int number_bytes = 1 << size;
    int low = int'(address[5:0]);
    int high = int'(address[5:0]) - int'(address[5:0]) % number_bytes + number_bytes - 1;
    mask_t mask = '0;
    for (int lane = low; lane <= high; lane++) mask[lane] = 1'b1;
    return mask;
endfunction

// LINE SPLIT
function automatic void split_burst(Burst burst);
    burst.beat_line.delete();
    burst.write_lines.delete();
    burst.read_lines.delete();
    for (int beat = 0; beat <= burst.length; beat++) begin
        line_address_t line = beat_address(burst, beat) >> 6;
        if (burst.write) begin
            int last = burst.write_lines.size() - 1;
            if (last < 0 || burst.write_lines[last].line != line) begin
                WriteLine write_line = new;
                write_line.line = line;
                write_line.mask = '0;
                write_line.data = '0;
                burst.write_lines.push_back(write_line);
                last++;
            end
            burst.write_lines[last].data = merge_line(burst.write_lines[last].data,
                                                      burst.beat_data[beat], burst.beat_strobe[beat]);
            burst.write_lines[last].mask |= burst.beat_strobe[beat];
            burst.beat_line.push_back(last);
        end
        else begin
            int last = burst.read_lines.size() - 1;
            if (last < 0 || burst.read_lines[last].line != line) begin
                ReadLine read_line = new;
                read_line.line = line;
                burst.read_lines.push_back(read_line);
                last++;
            end
            burst.read_lines[last].beats++;
            burst.beat_line.push_back(last);
        end
    end
endfunction
