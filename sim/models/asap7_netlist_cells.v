// ASAP7 stagger delay cells for netlist simulation

// The kit's model of the hold buffer has no delay once specify blocks are
// off, so every stagger group would clock at once. This model delays by
// +stagger_cell_ns with a transport delay and replaces the kit's in netlist
// simulation. Without the plusarg it is a plain buffer.

`timescale 1ns/1ps

/* verilator lint_off DECLFILENAME */

// Transport delay
module ha_sim_delay_cell (
    input  wire A,
    output wire Y
);

    real delay_ns;
    reg delayed;

    initial begin
        if (!$value$plusargs("stagger_cell_ns=%f", delay_ns))
            delay_ns = 0.0;
    end

    always @(A)
        delayed <= #(delay_ns) A;

    assign Y = delayed;

endmodule

// Hold buffer, one for each threshold
module HB4xp67_ASAP7_75t_R (output Y, input A);
    ha_sim_delay_cell u_delay (.A(A), .Y(Y));
endmodule

module HB4xp67_ASAP7_75t_L (output Y, input A);
    ha_sim_delay_cell u_delay (.A(A), .Y(Y));
endmodule

module HB4xp67_ASAP7_75t_SL (output Y, input A);
    ha_sim_delay_cell u_delay (.A(A), .Y(Y));
endmodule
