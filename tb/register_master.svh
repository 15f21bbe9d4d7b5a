// REGISTER MASTER STATE
localparam int REGISTER_IDLE = 0;
localparam int REGISTER_WAIT_ACK = 1;
localparam int REGISTER_WAIT_RELEASE = 2;

int          register_state = 0;
bit          register_start = 0;
bit          register_start_write = 0;
logic [7:0]  register_start_address = '0;
logic [31:0] register_start_data = '0;
int          register_completed = 0;
int          register_abandoned = 0;
logic [31:0] register_result = '0;
bit          register_result_error = 0;
bit          register_acked_in_core_reset = 0;   // ack seen in the first edges of a core reset
bit          register_acked_after_core_reset = 0;
bit          register_ack_seen = 0;
int          register_wait = 0;
bit          register_core_reset_seen = 0;
bit          register_late_reported = 0;

int reg_reset_edges = 0;
int core_low_reg_edges = 0;           // reg_clk edges since rst_n fell
int core_high_reg_edges = 0;          // reg_clk edges since rst_n rose

always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
    core_low_reg_edges <= rst_n ? 0 : core_low_reg_edges + 1;
    core_high_reg_edges <= rst_n ? core_high_reg_edges + 1 : 0;
end

// STEP
function automatic void register_step();
    if (reg_reset_edges >= 1 && reg_ack !== 1'b0) fail("reg_ack high during the register-port reset");
    if (!reg_rst_n) begin
        if (register_state != REGISTER_IDLE || register_start) register_abandoned++;
        register_state = REGISTER_IDLE;
        register_start = 0;
        reg_req = 0;
        return;
    end

    case (register_state)
        REGISTER_IDLE: begin
            if (reg_ack) fail("reg_ack high with no request");
            if (register_start) begin
                register_start = 0;
                reg_req = 1;
                reg_write = register_start_write;
                reg_addr = register_start_address;
                reg_wdata = register_start_data;
                register_state = REGISTER_WAIT_ACK;
                register_wait = 0;
                register_core_reset_seen = !rst_n;
                register_late_reported = 0;
                register_acked_in_core_reset = 0;
                register_acked_after_core_reset = 0;
                register_ack_seen = 0;
            end
        end
        REGISTER_WAIT_ACK: begin
            register_wait++;
            if (!rst_n) register_core_reset_seen = 1;
            if (reg_ack) begin
                register_ack_seen = 1;
                register_result = reg_rdata;
                register_result_error = reg_error;
                reg_req = 0;
                register_state = REGISTER_WAIT_RELEASE;
                // An ack raised by the core just before its reset may still cross within three reg_clk edges.
                if (!rst_n) begin
                    if (core_low_reg_edges > 3) fail("reg_ack raised while the core is in reset");
                    register_acked_in_core_reset = 1;
                end
                else if (register_core_reset_seen) begin
                    register_acked_after_core_reset = 1;
                end
                else if (register_wait - 1 > 12) begin
                    fail($sformatf("register access took %0d reg_clk cycles", register_wait - 1));
                end
            end
            else if (register_core_reset_seen && rst_n && core_high_reg_edges > 16 && !register_late_reported) begin
                register_late_reported = 1;
                fail("register access held past 16 reg_clk cycles after the core reset ended");
            end
        end
        default: begin
            if (!reg_ack) begin
                register_state = REGISTER_IDLE;
                register_completed++;
            end
        end
    endcase
endfunction

always @(negedge reg_clk) register_step();

// ACCESS TASKS
task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] result, output bit error, output bit abandoned);
    int completed;
    int abandoned_before;
    int waited = 0;
    while (register_state != REGISTER_IDLE || register_start) @(posedge reg_clk);
    completed = register_completed;
    abandoned_before = register_abandoned;
    register_start_write = write;
    register_start_address = address;
    register_start_data = data;
    register_start = 1;
    while (register_completed == completed && register_abandoned == abandoned_before) begin
        @(posedge reg_clk);
        waited++;
        if (waited > 400) begin
            fail($sformatf("register access to %02h never completed", address));
            register_start = 0;
            result = '0;
            error = 1;
            abandoned = 1;
            return;
        end
    end
    abandoned = register_completed == completed;
    result = register_result;
    error = register_result_error;
endtask

task automatic register_read(input logic [7:0] address, output logic [31:0] result);
    bit error;
    bit abandoned;
    register_access(0, address, '0, result, error, abandoned);
    if (abandoned) fail($sformatf("read of %02h abandoned", address));
    if (error) fail($sformatf("read of %02h gave reg_error", address));
endtask

task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error;
    bit abandoned;
    register_access(1, address, data, result, error, abandoned);
    if (abandoned) fail($sformatf("write of %02h abandoned", address));
    if (error) fail($sformatf("write of %02h gave reg_error", address));
    if (result !== '0) fail($sformatf("write of %02h returned reg_rdata %h, expected 0", address, result));
endtask

task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
    logic [31:0] result;
    register_read(address, result);
    if ((result & mask) !== (expected & mask))
        fail($sformatf("%s: register %02h reads %h, expected %h under mask %h", what, address, result, expected, mask));
endtask

task automatic register_expect_error(input bit write, input logic [7:0] address);
    logic [31:0] result;
    bit error;
    bit abandoned;
    register_access(write, address, 32'hFFFF_FFFF, result, error, abandoned);
    if (!error) fail($sformatf("access to %02h gave no reg_error", address));
    if (result !== '0) fail($sformatf("access to %02h with reg_error returned %h, expected 0", address, result));
endtask
