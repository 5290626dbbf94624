// Entry payload, the west header of every entry

module ha_payload (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Header write with beat 0
    input  wire         write_valid,
    input  wire [7:0]   write_entry,
    input  wire [159:0] write_header,

    // Header read for issue, without seq[15:8]
    input  wire         read_valid,
    input  wire [7:0]   read_entry,
    output reg  [151:0] read_header
);

    // Writes come in phase 0 and reads in phase 1, so they never meet
    wire       ram_ce = write_valid | read_valid;
    wire [7:0] ram_addr = read_valid ? read_entry : write_entry;

    wire [159:0] ram_rdata;

    ha_sram_256x64 payload_ram_0 (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_valid),
        .addr  (ram_addr),
        .wdata (write_header[63:0]),
        .rdata (ram_rdata[63:0])
    );

    ha_sram_256x64 payload_ram_1 (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_valid),
        .addr  (ram_addr),
        .wdata (write_header[127:64]),
        .rdata (ram_rdata[127:64])
    );

    ha_sram_256x32 payload_ram_2 (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (write_valid),
        .addr  (ram_addr),
        .wdata (write_header[159:128]),
        .rdata (ram_rdata[159:128])
    );

    // Register the header at the macro outputs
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

    // Only seq[7:0] goes east, so seq[15:8] is stored and never read
    wire [7:0] seq_high_unused = ram_rdata[130:123];

    always @(posedge read_clk)
        read_header <= {ram_rdata[159:131], ram_rdata[122:0]};

endmodule
