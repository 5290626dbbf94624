// Tracker entries

module ha_tracker #(
    parameter TRACKER_ENTRIES = 200,
    parameter GROUP1_FIRST    = 18,
    parameter GROUP2_FIRST    = 81,
    parameter GROUP3_FIRST    = 144
) (
    input  wire [3:0]                 group_clk,
    input  wire                       scan_en,
    input  wire                       rst_sync_n,

    output reg                        free_valid,
    output reg  [7:0]                 free_entry,
    input  wire                       alloc_valid,
    output wire [TRACKER_ENTRIES-1:0] alloc_onehot,
    output wire [TRACKER_ENTRIES-1:0] alloc_clk,
    input  wire                       pred_wait,
    input  wire [7:0]                 pred_entry,

    input  wire                       line_done_valid,
    input  wire [7:0]                 line_done_entry,
    output wire [TRACKER_ENTRIES-1:0] issue_ready,
    input  wire                       pick_valid,
    input  wire [7:0]                 pick_entry,

    output wire [TRACKER_ENTRIES-1:0] entry_live,
    output wire [TRACKER_ENTRIES-1:0] entry_picked,
    input  wire [TRACKER_ENTRIES-1:0] entry_release,
    input  wire [7:0]                 cpl_free_count,
    output reg  [8:0]                 status_live
);

    localparam TREE_LEAVES = 256;

    genvar i;

    // Register the pick
    //
    // The pick comes late in the cycle from the scheduler's search, so it is
    // applied to the entries one cycle later. The picked entry therefore
    // stays in issue_ready for one more cycle, and its line successor
    // becomes ready a cycle later than the pick would allow. Neither shows,
    // because the scheduler picks at most every second cycle.
    reg       pick_last_valid;
    reg [7:0] pick_last_entry;

    always @(posedge group_clk[0]) begin
        if (!rst_sync_n)
            pick_last_valid <= 1'b0;
        else
            pick_last_valid <= pick_valid;
        pick_last_entry <= pick_entry;
    end

    // Decode entry indices in halves
    wire [15:0] alloc_low = 16'd1 << free_entry[3:0];
    wire [15:0] alloc_high = {16{alloc_valid}} & (16'd1 << free_entry[7:4]);
    wire [15:0] pick_low = 16'd1 << pick_last_entry[3:0];
    wire [15:0] pick_high = {16{pick_last_valid}} & (16'd1 << pick_last_entry[7:4]);
    wire [15:0] done_low = 16'd1 << line_done_entry[3:0];
    wire [15:0] done_high = {16{line_done_valid}} & (16'd1 << line_done_entry[7:4]);

    // Entry state
    generate
        for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin : entry
            localparam [7:0] INDEX = i;
            localparam GROUP = (i >= GROUP3_FIRST) ? 3 : (i >= GROUP2_FIRST) ? 2 : (i >= GROUP1_FIRST) ? 1 : 0;

            wire entry_clk = group_clk[GROUP];

            reg       live;
            reg       line_done;
            reg       waiting;
            reg       picked;
            reg [7:0] pred;

            wire allocate = alloc_low[INDEX[3:0]] & alloc_high[INDEX[7:4]];
            wire just_picked = pick_low[INDEX[3:0]] & pick_high[INDEX[7:4]];
            wire line_done_set = done_low[INDEX[3:0]] & done_high[INDEX[7:4]];
            wire pred_picked = pick_last_valid & (pred == pick_last_entry);

            // Load the line predecessor at allocation only
            ha_clock_gate u_alloc_gate (
                .clk         (entry_clk),
                .enable      (allocate),
                .test_enable (scan_en),
                .gated_clk   (alloc_clk[i])
            );

            always @(posedge alloc_clk[i])
                pred <= pred_entry;

            // The link goes stale once the predecessor is picked, but it is
            // only looked at while the wait flag is set. A write allocated in
            // the pick cycle of its predecessor still gets the flag, and the
            // registered pick clears it in the next cycle.
            always @(posedge entry_clk) begin
                if (!rst_sync_n)
                    live <= 1'b0;
                else
                    live <= allocate | (live & !entry_release[i]);
                line_done <= line_done_set | (line_done & !allocate);
                waiting <= allocate ? pred_wait : (waiting & !pred_picked);
                picked <= just_picked | (picked & !allocate);
            end

            assign alloc_onehot[i] = allocate;
            assign issue_ready[i] = live & line_done & !waiting & !picked;
            assign entry_live[i] = live;
            assign entry_picked[i] = picked | just_picked;
        end
    endgenerate

    // Choose the lowest free entry for the next cycle
    //
    // The tree is in heap order, node n has children 2n and 2n+1 and leaf j
    // is node 256+j. An entry allocated in this cycle counts as busy, so the
    // next header never gets the same entry.
    wire [2*TREE_LEAVES-1:1]   node_free;
    wire [16*TREE_LEAVES-1:8]  node_index;

    generate
        for (i = 0; i < TREE_LEAVES; i = i + 1) begin : leaf
            localparam [7:0] INDEX = i;

            if (i < TRACKER_ENTRIES) begin : used
                assign node_free[TREE_LEAVES+i] = !entry_live[i] & !alloc_onehot[i];
            end else begin : unused
                assign node_free[TREE_LEAVES+i] = 1'b0;
            end
            assign node_index[8*(TREE_LEAVES+i) +: 8] = INDEX;
        end

        for (i = 1; i < TREE_LEAVES; i = i + 1) begin : node
            assign node_free[i] = node_free[2*i] | node_free[2*i+1];
            assign node_index[8*i +: 8] = node_free[2*i] ? node_index[16*i +: 8] : node_index[16*i+8 +: 8];
        end
    endgenerate

    always @(posedge group_clk[0]) begin
        if (!rst_sync_n)
            free_valid <= 1'b0;
        else
            free_valid <= node_free[1];
        free_entry <= node_index[15:8];
    end

    // Count the live entries
    always @(posedge group_clk[0]) begin
        if (!rst_sync_n)
            status_live <= 9'd0;
        else
            status_live <= status_live + {8'd0, alloc_valid} - {1'b0, cpl_free_count};
    end

endmodule
