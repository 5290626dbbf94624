// Line conflict table

module ha_conflict_table #(
    parameter TRACKER_ENTRIES = 200,
    parameter GROUP1_FIRST    = 18,
    parameter GROUP2_FIRST    = 81,
    parameter GROUP3_FIRST    = 144
) (
    input  wire [3:0]                 group_clk,
    input  wire                       rst_sync_n,

    input  wire                       alloc_valid,
    input  wire [45:0]                alloc_addr,
    input  wire [TRACKER_ENTRIES-1:0] alloc_onehot,
    input  wire [TRACKER_ENTRIES-1:0] alloc_clk,
    input  wire [TRACKER_ENTRIES-1:0] entry_picked,
    input  wire [TRACKER_ENTRIES-1:0] entry_release,

    output wire                       pred_wait,
    output wire [7:0]                 pred_entry,
    output reg                        ev_conflict
);

    wire [TRACKER_ENTRIES-1:0] match;

    genvar i;
    genvar b;

    // Keep the address and line tail flag of each entry
    //
    // Entries in entry_release are presented as completed in this cycle.
    // They are masked out of the search and lose their tail flag at the end
    // of the cycle. In the completion pick cycle before, such an entry can
    // still match. This is harmless because a committed entry has been
    // picked, so the new write does not wait for it.
    generate
        for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin : entry
            localparam GROUP = (i >= GROUP3_FIRST) ? 3 : (i >= GROUP2_FIRST) ? 2 : (i >= GROUP1_FIRST) ? 1 : 0;

            wire entry_clk = group_clk[GROUP];

            reg [45:0] addr;
            reg        tail;

            always @(posedge alloc_clk[i])
                addr <= alloc_addr;

            always @(posedge entry_clk) begin
                if (!rst_sync_n)
                    tail <= 1'b0;
                else
                    tail <= alloc_onehot[i] | (tail & !(alloc_valid & match[i]) & !entry_release[i]);
            end

            assign match[i] = tail & !entry_release[i] & (addr == alloc_addr);
        end
    endgenerate

    // Encode the predecessor index
    //
    // At most one tail holds a line, so the match is one-hot and each index
    // bit is a plain OR.
    generate
        for (b = 0; b < 8; b = b + 1) begin : encode
            wire [TRACKER_ENTRIES-1:0] with_bit;

            for (i = 0; i < TRACKER_ENTRIES; i = i + 1) begin : entry
                localparam [7:0] INDEX = i;

                assign with_bit[i] = match[i] & INDEX[b];
            end

            assign pred_entry[b] = |with_bit;
        end
    endgenerate

    // Make the new write wait while its predecessor is not picked
    assign pred_wait = |(match & ~entry_picked);

    // Flag an allocation that found a predecessor
    always @(posedge group_clk[0]) begin
        if (!rst_sync_n)
            ev_conflict <= 1'b0;
        else
            ev_conflict <= alloc_valid & (|match);
    end

endmodule
