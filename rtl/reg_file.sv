// Configuration and status registers of the bridge in the clk domain.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,              // synchronized core reset
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] access_wdata,       // bits 31:5 are reserved everywhere
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] access_rdata,
    output logic        access_error,

    // CONTROL
    output logic        drain,

    // STATUS AND EVENTS
    input  logic        idle,
    input  logic        replay_busy,
    input  logic [5:0]  replay_count,
    input  logic        replay_full,
    input  logic        park_event,
    input  logic        snoop_event,
    input  logic        unexpected_response_event,
    input  logic        unexpected_data_event,
    input  logic        unknown_snoop_event,
    input  logic        credit_overflow_event
);

    // REGISTER MAP
    localparam logic [7:0]  ID_ADDRESS          = 8'h00;
    localparam logic [7:0]  CONTROL_ADDRESS     = 8'h04;
    localparam logic [7:0]  STATUS_ADDRESS      = 8'h08;
    localparam logic [7:0]  ERROR_ADDRESS       = 8'h0C;
    localparam logic [7:0]  PARK_COUNT_ADDRESS  = 8'h10;
    localparam logic [7:0]  SNOOP_COUNT_ADDRESS = 8'h14;
    localparam logic [31:0] BLOCK_ID            = 32'h4D42_0001;

    // ERROR BITS
    localparam int                    ERROR_BITS    = 5;
    localparam logic [ERROR_BITS-1:0] ERROR_PRESENT = 5'b0_1111;   // REPLAY_FULL joins in B0

    logic                  control_write;
    logic                  error_write;
    logic [ERROR_BITS-1:0] error_flags;
    logic                  status_idle;
    logic                  status_replay_busy;
    logic [5:0]            status_replay_count;
    logic [31:0]           status_word;
    logic                  park_clk;
    logic                  snoop_clk;
    logic [31:0]           park_count;
    logic                  park_low_full;       // park_count[15:0] is all ones
    logic [31:0]           snoop_count;
    logic                  snoop_low_full;
    logic [31:0]           read_data;
    logic                  mapped;

    // ERROR_PRESENT holds REPLAY_FULL at 0 in A0, so synthesis leaves out its flop. The clear
    // term is kept so that write-data bit 4 keeps its flops in both clock domains, which B0
    // needs and a metal-only change cannot add.
    logic [ERROR_BITS-1:0]            error_event;
    (* keep *) logic [ERROR_BITS-1:0] error_clear;
    logic                             replay_full_tap;     // set term of the B0 flag

    // The queue-full compare has no other load, so a kit buffer holds it for B0.
    eco_buffer u_replay_full_eco (
        .in  (replay_full),
        .out (replay_full_tap)
    );

    // WRITE DECODE
    assign control_write = access_valid && access_write && access_addr == CONTROL_ADDRESS;
    assign error_write   = access_valid && access_write && access_addr == ERROR_ADDRESS;

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain <= 1'b0;
        end
        else if (control_write) begin
            drain <= access_wdata[0];
        end
    end

    // STATUS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_idle         <= 1'b1;
            status_replay_busy  <= 1'b0;
            status_replay_count <= '0;
        end
        else begin
            status_idle         <= idle;
            status_replay_busy  <= replay_busy;
            status_replay_count <= replay_count;
        end
    end

    assign status_word = {18'b0, status_replay_count, 3'b0, status_replay_busy, 2'b0, drain && status_idle, status_idle};

    // ERROR
    assign error_event = {replay_full_tap, credit_overflow_event, unknown_snoop_event, unexpected_data_event, unexpected_response_event};
    assign error_clear = {ERROR_BITS{error_write}} & access_wdata[ERROR_BITS-1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= '0;
        end
        else begin
            error_flags <= ERROR_PRESENT & (error_event | (error_flags & ~error_clear));
        end
    end

    // EVENT COUNTERS
    clock_gate u_park_gate (
        .clk       (clk),
        .enable    (park_event || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (park_clk)
    );

    // Each counter counts in two halves. The upper half steps when the lower half wraps, seen
    // from a flag registered with the lower half, so that no carry runs through 32 bits.
    always_ff @(posedge park_clk) begin
        if (!rst_n) begin
            park_count    <= '0;
            park_low_full <= 1'b0;
        end
        else begin
            park_count[15:0] <= park_count[15:0] + 16'd1;
            park_low_full    <= park_count[15:0] == 16'hFFFE;
            if (park_low_full) begin
                park_count[31:16] <= park_count[31:16] + 16'd1;
            end
        end
    end

    clock_gate u_snoop_gate (
        .clk       (clk),
        .enable    (snoop_event || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (snoop_clk)
    );

    always_ff @(posedge snoop_clk) begin
        if (!rst_n) begin
            snoop_count    <= '0;
            snoop_low_full <= 1'b0;
        end
        else begin
            snoop_count[15:0] <= snoop_count[15:0] + 16'd1;
            snoop_low_full    <= snoop_count[15:0] == 16'hFFFE;
            if (snoop_low_full) begin
                snoop_count[31:16] <= snoop_count[31:16] + 16'd1;
            end
        end
    end

    // READ MUX
    always_comb begin
        read_data = '0;
        mapped    = 1'b1;
        case (access_addr)
            ID_ADDRESS:          read_data = BLOCK_ID;
            CONTROL_ADDRESS:     read_data = {31'b0, drain};
            STATUS_ADDRESS:      read_data = status_word;
            ERROR_ADDRESS:       read_data = {{(32 - ERROR_BITS){1'b0}}, error_flags};
            PARK_COUNT_ADDRESS:  read_data = park_count;
            SNOOP_COUNT_ADDRESS: read_data = snoop_count;
            default:             mapped = 1'b0;
        endcase
    end

    assign access_rdata = access_write ? '0 : read_data;
    assign access_error = !mapped;

endmodule
