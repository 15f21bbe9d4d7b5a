// Behavioural model of the kit's buffer, for Icarus runs.
module BUFx2_ASAP7_75t_L (
    input  A,
    output Y
);

    assign Y = A;

endmodule
