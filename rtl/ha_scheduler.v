// Issue scheduler and east request

module ha_scheduler #(
    parameter TRACKER_ENTRIES = 200
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       slot_phase,
    input  wire                       cfg_issue_en,

    // Pick
    input  wire [TRACKER_ENTRIES-1:0] issue_ready,
    output wire                       pick_valid,
    output wire [7:0]                 pick_entry,

    // Payload and write buffer reads
    output wire                       read_valid,
    output wire                       header_read_valid,
    output reg  [7:0]                 read_entry,

    // Beat in the check stage
    output reg                        check_valid,
    output reg  [7:0]                 check_entry,
    input  wire [151:0]               check_header,
    input  wire [255:0]               check_data,
    input  wire                       check_uncorrectable,

    // East request
    output wire                       e_req_valid,
    input  wire                       e_req_ready,
    output wire [95:0]                e_req_hdr,
    output wire [255:0]               e_req_data,
    output wire [31:0]                e_req_be,
    output wire                       e_req_last
);

    localparam LEAVES = 256;

    genvar i;
    genvar level;

    // Entries above the last pick
    reg  [TRACKER_ENTRIES-1:0] above_last;
    reg                        last_known;
    reg                        read_first;
    reg                        read_second;

    // Search all entries and those above the last pick, lowest index first
    wire [LEAVES-1:0] leaf_all = {{(LEAVES-TRACKER_ENTRIES){1'b0}}, issue_ready};
    wire [LEAVES-1:0] leaf_above = {{(LEAVES-TRACKER_ENTRIES){1'b0}}, issue_ready & above_last};

    // Heap order: node n has children 2n and 2n+1, and the leaves are nodes 256 to 511
    wire [2*LEAVES-1:1]   all_any;
    wire [2*LEAVES-1:1]   above_any;
    wire [16*LEAVES-1:8]  all_index;
    wire [16*LEAVES-1:8]  above_index;

    assign all_any[2*LEAVES-1:LEAVES] = leaf_all;
    assign above_any[2*LEAVES-1:LEAVES] = leaf_above;
    assign all_index[16*LEAVES-1:8*LEAVES] = {(8*LEAVES){1'b0}};
    assign above_index[16*LEAVES-1:8*LEAVES] = {(8*LEAVES){1'b0}};

    for (level = 1; level <= 8; level = level + 1) begin : tree
        for (i = 0; i < (LEAVES >> level); i = i + 1) begin : node
            localparam NODE = (LEAVES >> level) + i;
            localparam [7:0] RIGHT = 8'd1 << (level - 1);
            assign all_any[NODE] = all_any[2*NODE] | all_any[2*NODE+1];
            assign above_any[NODE] = above_any[2*NODE] | above_any[2*NODE+1];
            assign all_index[8*NODE +: 8] = all_any[2*NODE] ? all_index[16*NODE +: 8] : (all_index[16*NODE+8 +: 8] | RIGHT);
            assign above_index[8*NODE +: 8] = above_any[2*NODE] ? above_index[16*NODE +: 8] : (above_index[16*NODE+8 +: 8] | RIGHT);
        end
    end

    // Pick in phase 0, so that bank 0 reads in the next cycle
    reg east_room;

    assign pick_valid = all_any[1] & ~slot_phase & cfg_issue_en & east_room;
    assign pick_entry = (above_any[1] & last_known) ? above_index[15:8] : all_index[15:8];

    // Read bank 0 and the payload, then bank 1
    always @(posedge clk) begin
        if (!rst_n) begin
            read_first <= 1'b0;
            read_second <= 1'b0;
        end else begin
            read_first <= pick_valid;
            read_second <= read_first;
        end
    end

    always @(posedge clk) begin
        if (pick_valid)
            read_entry <= pick_entry;
    end

    assign read_valid = read_first | read_second;
    assign header_read_valid = read_first;

    // Move the round-robin start past the last pick
    wire above_clk;

    ha_clock_gate above_gate (
        .clk         (clk),
        .enable      (read_first),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
    );

    integer entry;

    always @(posedge above_clk) begin
        for (entry = 0; entry < TRACKER_ENTRIES; entry = entry + 1)
            above_last[entry] <= entry > read_entry;
    end

    always @(posedge clk) begin
        if (!rst_n)
            last_known <= 1'b0;
        else if (read_first)
            last_known <= 1'b1;
    end

    // Follow each beat to the check stage
    reg       sram_valid;
    reg       sram_second;
    reg [7:0] sram_entry;
    reg       check_second;

    always @(posedge clk) begin
        if (!rst_n) begin
            sram_valid <= 1'b0;
            check_valid <= 1'b0;
        end else begin
            sram_valid <= read_valid;
            check_valid <= sram_valid;
        end
    end

    always @(posedge clk) begin
        sram_second <= read_second;
        sram_entry <= read_entry;
        check_second <= sram_second;
        check_entry <= sram_entry;
    end

    // Build the east beat
    wire [45:0] header_addr = check_header[45:0];
    wire [63:0] header_mask = check_header[109:46];
    wire [4:0]  header_stream = check_header[114:110];
    wire [7:0]  header_check = check_header[122:115];
    wire [27:0] header_attr = check_header[150:123];
    wire        header_poison = check_header[151];

    wire [95:0] beat_hdr = {header_stream, header_poison | check_uncorrectable, header_attr, header_check, check_entry, header_addr};
    wire [31:0] beat_be = check_second ? header_mask[63:32] : header_mask[31:0];
    wire [384:0] beat = {check_second, beat_be, beat_hdr, check_data};

    // Count beats picked and not yet sent, at most six
    reg  [2:0] east_pending;
    reg        out_valid;

    wire       east_sent = out_valid & e_req_ready;
    wire [2:0] east_pending_next = east_pending + {1'b0, pick_valid, 1'b0} - {2'd0, east_sent};

    always @(posedge clk) begin
        if (!rst_n) begin
            east_pending <= 3'd0;
            east_room <= 1'b0;
        end else begin
            east_pending <= east_pending_next;
            east_room <= east_pending_next <= 3'd4;
        end
    end

    // Skid queue of five beats behind the port register
    reg  [2:0]    skid_write;
    reg  [2:0]    skid_read;
    reg  [2:0]    skid_count;
    wire [1924:0] skid_beats;

    wire skid_empty = (skid_count == 3'd0);
    wire out_open = ~out_valid | e_req_ready;
    wire skid_push = check_valid & ~(out_open & skid_empty);
    wire skid_pop = out_open & ~skid_empty;

    for (i = 0; i < 5; i = i + 1) begin : skid
        localparam [2:0] ID = i;
        reg  [384:0] beat_held;
        wire         slot_clk;

        ha_clock_gate gate (
            .clk         (clk),
            .enable      (skid_push & (skid_write == ID)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
            beat_held <= beat;

        assign skid_beats[385*i +: 385] = beat_held;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_write <= 3'd0;
            skid_read <= 3'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_push)
                skid_write <= (skid_write == 3'd4) ? 3'd0 : skid_write + 3'd1;
            if (skid_pop)
                skid_read <= (skid_read == 3'd4) ? 3'd0 : skid_read + 3'd1;
            skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
        end
    end

    // East port register, from the skid queue or straight from the check stage
    reg  [383:0] out_beat;
    reg          out_last;
    wire         out_load = out_open & (~skid_empty | check_valid);

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (out_open)
            out_valid <= ~skid_empty | check_valid;
    end

    wire out_clk;

    ha_clock_gate out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    reg [384:0] skid_head;

    always @(*) begin
        case (skid_read)
            3'd1:    skid_head = skid_beats[385 +: 385];
            3'd2:    skid_head = skid_beats[770 +: 385];
            3'd3:    skid_head = skid_beats[1155 +: 385];
            3'd4:    skid_head = skid_beats[1540 +: 385];
            default: skid_head = skid_beats[0 +: 385];
        endcase
    end

    always @(posedge out_clk)
        out_beat <= skid_empty ? beat[383:0] : skid_head[383:0];

    // The last-beat flag is reset, so that it is known while no beat is
    // valid after reset, like the valid it belongs to.
    always @(posedge clk) begin
        if (!rst_n)
            out_last <= 1'b0;
        else if (out_load)
            out_last <= skid_empty ? beat[384] : skid_head[384];
    end

    assign e_req_valid = out_valid;
    assign e_req_data = out_beat[255:0];
    assign e_req_hdr = out_beat[351:256];
    assign e_req_be = out_beat[383:352];
    assign e_req_last = out_last;

endmodule
