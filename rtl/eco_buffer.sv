// Kit buffer that holds a net through synthesis as a point for a metal-only change.
module eco_buffer (
    input  logic in,
    output logic out
);

    (* keep *) BUFx2_ASAP7_75t_L u_buffer (
        .A (in),
        .Y (out)
    );

endmodule
