// Delay line of hold buffers

module ha_delay_line #(
    parameter STAGES = 1
) (
    input  wire in,
    output wire out
);

    wire [STAGES:0] tap;

    assign tap[0] = in;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            HB4xp67_ASAP7_75t_R u_cell (
                .A (tap[stage]),
                .Y (tap[stage+1])
            );
        end
    endgenerate

    assign out = tap[STAGES];

endmodule
