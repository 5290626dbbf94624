// Beat check and correct

module ha_egress (
    input  wire         clk,
    input  wire         rst_n,

    // Beat read from the write buffer
    input  wire         check_valid,
    input  wire [7:0]   check_entry,
    input  wire [287:0] check_word,

    // Corrected beat
    output wire [255:0] beat_data,
    output wire         beat_uncorrectable,

    // Error status a cycle after the check, counts a cycle later
    output reg          err_valid,
    output reg  [7:0]   err_entry,
    output wire         err_corrected,
    output wire         err_uncorrected,
    output reg  [2:0]   ev_ecc_corrected,
    output reg  [2:0]   ev_ecc_uncorrectable
);

    // Hsiao (72,64) check rows, the same as in ingress
    localparam [63:0] ROW0 = 64'hF1000000001FFFFF;
    localparam [63:0] ROW1 = 64'hE300000FFFE0003F;
    localparam [63:0] ROW2 = 64'hC7003FF003E007C1;
    localparam [63:0] ROW3 = 64'h8F0FC0F03C207842;
    localparam [63:0] ROW4 = 64'h1F71C711C4438884;
    localparam [63:0] ROW5 = 64'h3EB65926488C9108;
    localparam [63:0] ROW6 = 64'h7CDAAA4A91152210;
    localparam [63:0] ROW7 = 64'hF8ED348D221A4420;

    genvar i;
    genvar j;

    wire [3:0] word_corrected;
    wire [3:0] word_uncorrectable;

    for (i = 0; i < 4; i = i + 1) begin : word
        wire [63:0] data = check_word[64*i +: 64];
        wire [7:0]  stored = check_word[256 + 8*i +: 8];
        wire [7:0]  syndrome;
        wire [63:0] flip;
        wire [7:0]  check_flip;

        // Compute the syndrome
        assign syndrome[0] = stored[0] ^ (^(data & ROW0));
        assign syndrome[1] = stored[1] ^ (^(data & ROW1));
        assign syndrome[2] = stored[2] ^ (^(data & ROW2));
        assign syndrome[3] = stored[3] ^ (^(data & ROW3));
        assign syndrome[4] = stored[4] ^ (^(data & ROW4));
        assign syndrome[5] = stored[5] ^ (^(data & ROW5));
        assign syndrome[6] = stored[6] ^ (^(data & ROW6));
        assign syndrome[7] = stored[7] ^ (^(data & ROW7));

        // Match it against every data column
        for (j = 0; j < 64; j = j + 1) begin : column
            assign flip[j] = (syndrome == {ROW7[j], ROW6[j], ROW5[j], ROW4[j], ROW3[j], ROW2[j], ROW1[j], ROW0[j]});
        end

        // Match it against every check column
        for (j = 0; j < 8; j = j + 1) begin : check
            assign check_flip[j] = (syndrome == (8'd1 << j));
        end

        assign beat_data[64*i +: 64] = data ^ flip;

        // Any other nonzero syndrome is more than one bit in error
        assign word_corrected[i] = |{flip, check_flip};
        assign word_uncorrectable[i] = (syndrome != 8'd0) & ~word_corrected[i];
    end

    assign beat_uncorrectable = |word_uncorrectable;

    // Register the status, because the tracker's decode of err_entry would not fit behind the check
    reg [3:0] corrected_words;
    reg [3:0] uncorrectable_words;

    always @(posedge clk) begin
        if (!rst_n)
            err_valid <= 1'b0;
        else
            err_valid <= check_valid;
    end

    always @(posedge clk) begin
        err_entry <= check_entry;
        corrected_words <= word_corrected;
        uncorrectable_words <= word_uncorrectable;
    end

    assign err_corrected = |corrected_words;
    assign err_uncorrected = |uncorrectable_words;

    // Count words for the registers
    wire [2:0] corrected_count = {2'd0, corrected_words[0]} + {2'd0, corrected_words[1]} + {2'd0, corrected_words[2]} + {2'd0, corrected_words[3]};
    wire [2:0] uncorrectable_count = {2'd0, uncorrectable_words[0]} + {2'd0, uncorrectable_words[1]} + {2'd0, uncorrectable_words[2]} + {2'd0, uncorrectable_words[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_ecc_corrected <= 3'd0;
            ev_ecc_uncorrectable <= 3'd0;
        end else if (err_valid) begin
            ev_ecc_corrected <= corrected_count;
            ev_ecc_uncorrectable <= uncorrectable_count;
        end else begin
            ev_ecc_corrected <= 3'd0;
            ev_ecc_uncorrectable <= 3'd0;
        end
    end

endmodule
