// Registered copy of the synchronized core reset for one unit, asserted at once and released on the next edge.
module reset_buffer (
    input  logic clk,
    input  logic rst_n_in,      // synchronized core reset
    output logic rst_n_out
);

    // Kept, or synthesis merges the copies of all units back into one flop.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            rst_n_out <= 1'b0;
        end
        else begin
            rst_n_out <= 1'b1;
        end
    end

endmodule
