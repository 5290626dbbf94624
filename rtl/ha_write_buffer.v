// Write buffer, two beat banks

module ha_write_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         slot_phase,

    // Beat write from ingress
    input  wire         write_valid,
    input  wire [7:0]   write_entry,
    input  wire [287:0] write_word,

    // Beat read for issue
    input  wire         read_valid,
    input  wire [7:0]   read_entry,
    output reg  [287:0] read_word
);

    // Bank 0 writes in phase 0 and reads in phase 1, bank 1 the other way round
    reg phase;

    always @(posedge clk) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign slot_phase = phase;

    // Bank access in this cycle
    wire       bank0_ce = phase ? read_valid : write_valid;
    wire       bank1_ce = phase ? write_valid : read_valid;
    wire [7:0] bank0_addr = phase ? read_entry : write_entry;
    wire [7:0] bank1_addr = phase ? write_entry : read_entry;

    wire [287:0] bank0_rdata;
    wire [287:0] bank1_rdata;

    // Slice k holds bits 32k to 32k+31 of the beat word
    ha_sram_256x32 bank0_slice_0 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[31:0]),
        .rdata (bank0_rdata[31:0])
    );

    ha_sram_256x32 bank1_slice_0 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[31:0]),
        .rdata (bank1_rdata[31:0])
    );

    ha_sram_256x32 bank0_slice_1 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[63:32]),
        .rdata (bank0_rdata[63:32])
    );

    ha_sram_256x32 bank1_slice_1 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[63:32]),
        .rdata (bank1_rdata[63:32])
    );

    ha_sram_256x32 bank0_slice_2 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[95:64]),
        .rdata (bank0_rdata[95:64])
    );

    ha_sram_256x32 bank1_slice_2 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[95:64]),
        .rdata (bank1_rdata[95:64])
    );

    ha_sram_256x32 bank0_slice_3 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[127:96]),
        .rdata (bank0_rdata[127:96])
    );

    ha_sram_256x32 bank1_slice_3 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[127:96]),
        .rdata (bank1_rdata[127:96])
    );

    ha_sram_256x32 bank0_slice_4 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[159:128]),
        .rdata (bank0_rdata[159:128])
    );

    ha_sram_256x32 bank1_slice_4 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[159:128]),
        .rdata (bank1_rdata[159:128])
    );

    ha_sram_256x32 bank0_slice_5 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[191:160]),
        .rdata (bank0_rdata[191:160])
    );

    ha_sram_256x32 bank1_slice_5 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[191:160]),
        .rdata (bank1_rdata[191:160])
    );

    ha_sram_256x32 bank0_slice_6 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[223:192]),
        .rdata (bank0_rdata[223:192])
    );

    ha_sram_256x32 bank1_slice_6 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[223:192]),
        .rdata (bank1_rdata[223:192])
    );

    ha_sram_256x32 bank0_slice_7 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[255:224]),
        .rdata (bank0_rdata[255:224])
    );

    ha_sram_256x32 bank1_slice_7 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[255:224]),
        .rdata (bank1_rdata[255:224])
    );

    ha_sram_256x32 bank0_slice_8 (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (~phase),
        .addr  (bank0_addr),
        .wdata (write_word[287:256]),
        .rdata (bank0_rdata[287:256])
    );

    ha_sram_256x32 bank1_slice_8 (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (phase),
        .addr  (bank1_addr),
        .wdata (write_word[287:256]),
        .rdata (bank1_rdata[287:256])
    );

    // Register the read beat at the macro outputs
    reg read_done;

    always @(posedge clk) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= read_valid;
    end

    wire read_clk;

    ha_clock_gate read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // The beat read in the last cycle came from the bank that writes in this one
    always @(posedge read_clk)
        read_word <= phase ? bank1_rdata : bank0_rdata;

endmodule
