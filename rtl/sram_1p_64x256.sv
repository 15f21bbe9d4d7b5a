// Single-port 64x256 SRAM wrapper around the kit macro.
module sram_1p_64x256 (
    input  logic         clk,
    input  logic         enable,       // read or write this cycle
    input  logic         write,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data     // valid the cycle after a read
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
