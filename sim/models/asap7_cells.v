// ASAP7 cell models for simulation

// All cells share this file, and the clock gate holds a latch
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */

// Clock gate with a latch that is open while CLK is low
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Inverter
module INVx2_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

// AND-OR, two pairs
module AO22x2_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Hold buffer, zero delay in simulation
module HB4xp67_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = A;

endmodule
