// Commit tracking and ordered completion

module ha_completion #(
    parameter TRACKER_ENTRIES = 200,
    parameter GROUP1_FIRST    = 18,
    parameter GROUP2_FIRST    = 81,
    parameter GROUP3_FIRST    = 144
) (
    input  wire [3:0]                 group_clk,
    input  wire                       rst_sync_n,

    input  wire                       e_ack_valid,
    input  wire [15:0]                e_ack,
    output reg                        w_cpl_valid,
    input  wire                       w_cpl_ready,
    output wire [31:0]                w_cpl,
    output wire [7:0]                 w_credit,

    input  wire                       alloc_valid,
    input  wire [4:0]                 alloc_stream,
    input  wire [15:0]                alloc_seq,
    input  wire                       alloc_poison,
    input  wire [TRACKER_ENTRIES-1:0] alloc_onehot,
    input  wire [TRACKER_ENTRIES-1:0] alloc_clk,
    input  wire [TRACKER_ENTRIES-1:0] entry_live,
    input  wire [TRACKER_ENTRIES-1:0] entry_picked,
    output reg  [TRACKER_ENTRIES-1:0] entry_release,

    input  wire                       err_valid,
    input  wire [7:0]                 err_entry,
    input  wire                       err_corrected,
    input  wire                       err_uncorrected,

    output reg                        cpl_free_valid,
    output wire [4:0]                 cpl_free_stream,
    output wire [7:0]                 cpl_free_count,
    output reg                        ev_ack_dropped
);

    localparam ENTRIES = TRACKER_ENTRIES;
    localparam STREAMS = 32;
    localparam SLOTS = 32;

    wire clk = group_clk[0];

    genvar i;
    genvar b;
    genvar s;
    genvar k;

    // Register the ack at the port
    reg        ack_valid;
    reg [15:0] ack_tag;

    always @(posedge clk) begin
        if (!rst_sync_n)
            ack_valid <= 1'b0;
        else
            ack_valid <= e_ack_valid;
        ack_tag <= e_ack;
    end

    // Decode entry indices in halves
    wire [7:0]  ack_entry = ack_tag[7:0];
    wire [7:0]  ack_check = ack_tag[15:8];
    wire [15:0] ack_low = 16'd1 << ack_entry[3:0];
    wire [15:0] ack_high = {16{ack_valid}} & (16'd1 << ack_entry[7:4]);

    // Commit stage
    //
    // An ack is checked in the cycle after the port register and applied in
    // the cycle after that. The commit flag, the decrement of the younger
    // counts and the queue push then all start from registers.
    reg       commit_valid;
    reg [7:0] commit_entry;
    reg [4:0] commit_stream;
    reg [8:0] commit_ord;

    wire [8:0]  commit_prev_ord = commit_ord - 9'd1;
    wire [15:0] commit_low = 16'd1 << commit_entry[3:0];
    wire [15:0] commit_high = {16{commit_valid}} & (16'd1 << commit_entry[7:4]);
    wire [15:0] err_low = 16'd1 << err_entry[3:0];
    wire [15:0] err_high = {16{err_valid}} & (16'd1 << err_entry[7:4]);

    // Ready stream queue head
    wire [SLOTS-1:0]   slot_valid;
    wire [5*SLOTS-1:0] slot_stream;

    wire [4:0] pop_stream = slot_stream[4:0];
    wire       pop = slot_valid[0] & (!w_cpl_valid | w_cpl_ready);

    // Per-stream state, indexed by stream
    wire [9*STREAMS-1:0] stream_tail_ord;
    wire [8*STREAMS-1:0] stream_last_ord;
    wire [8*STREAMS-1:0] stream_remaining;
    wire [STREAMS-1:0]   stream_queued;

    wire [8:0] alloc_ord = stream_tail_ord[9*alloc_stream +: 9] + 9'd1;
    wire [7:0] alloc_older = stream_remaining[8*alloc_stream +: 8];

    // Entry fields as bit planes (bit b of entry i at b*ENTRIES+i)
    wire [5*ENTRIES-1:0]  stream_plane;
    wire [9*ENTRIES-1:0]  ord_plane;
    wire [16*ENTRIES-1:0] seq_plane;
    wire [ENTRIES-1:0]    poisoned_flags;
    wire [ENTRIES-1:0]    corrected_flags;
    wire [ENTRIES-1:0]    uncorrected_flags;

    wire [ENTRIES-1:0] ack_hit;
    wire [ENTRIES-1:0] member;
    wire [ENTRIES-1:0] newest;

    // Commit state of each entry
    //
    // Stream order is kept as a 9-bit ordinal per write, counted per stream,
    // instead of pointer links. At most 224 writes of a stream are live, so
    // E is younger than A exactly when (ord E - ord A) mod 512 lies in
    // 1..255. The committed writes with no older uncommitted write form a
    // run at the head of their stream, and the run ends at the write whose
    // successor (ordinal + 1) has not committed.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : entry
            localparam [7:0] INDEX = i;
            localparam GROUP = (i >= GROUP3_FIRST) ? 3 : (i >= GROUP2_FIRST) ? 2 : (i >= GROUP1_FIRST) ? 1 : 0;

            wire entry_clk = group_clk[GROUP];

            reg [4:0]  stream;
            reg [8:0]  ord;
            reg [15:0] seq;
            reg        poisoned;
            reg [7:0]  older;
            reg        committed;
            reg        next_committed;
            reg        corrected;
            reg        uncorrected;

            wire acked = ack_low[INDEX[3:0]] & ack_high[INDEX[7:4]];
            wire commit = commit_low[INDEX[3:0]] & commit_high[INDEX[7:4]];
            wire same_stream = commit_valid & entry_live[i] & (stream == commit_stream);
            wire [8:0] distance = ord - commit_ord;
            wire younger = same_stream & !commit & (distance < 9'd256);
            wire next_commit = same_stream & (ord == commit_prev_ord);
            wire err_hit = err_low[INDEX[3:0]] & err_high[INDEX[7:4]];

            // Check the ack against the entry
            assign ack_hit[i] = acked & entry_live[i] & entry_picked[i] & !committed & !commit & (seq[7:0] == ack_check);

            // Completion candidates
            wire completable = entry_live[i] & !entry_release[i] & committed & (older == 8'd0);

            assign member[i] = completable & (stream == pop_stream);
            assign newest[i] = member[i] & !next_committed;

            // Load the fields that change only at allocation
            always @(posedge alloc_clk[i]) begin
                stream <= alloc_stream;
                ord <= alloc_ord;
                seq <= alloc_seq;
                poisoned <= alloc_poison;
            end

            always @(posedge entry_clk) begin
                if (alloc_onehot[i]) begin
                    older <= alloc_older;
                    committed <= 1'b0;
                    next_committed <= 1'b0;
                    corrected <= 1'b0;
                    uncorrected <= 1'b0;
                end else begin
                    if (younger)
                        older <= older - 8'd1;
                    if (commit)
                        committed <= 1'b1;
                    if (next_commit)
                        next_committed <= 1'b1;
                    if (err_hit & err_corrected)
                        corrected <= 1'b1;
                    if (err_hit & err_uncorrected)
                        uncorrected <= 1'b1;
                end
            end

            for (b = 0; b < 5; b = b + 1) begin : stream_bit
                assign stream_plane[b*ENTRIES+i] = stream[b];
            end
            for (b = 0; b < 9; b = b + 1) begin : ord_bit
                assign ord_plane[b*ENTRIES+i] = ord[b];
            end
            for (b = 0; b < 16; b = b + 1) begin : seq_bit
                assign seq_plane[b*ENTRIES+i] = seq[b];
            end
            assign poisoned_flags[i] = poisoned;
            assign corrected_flags[i] = corrected;
            assign uncorrected_flags[i] = uncorrected;
        end
    endgenerate

    // Select the fields of the acked entry and of the newest completed one
    wire [4:0]  ack_stream;
    wire [8:0]  ack_ord;
    wire [7:0]  cpl_ord;
    wire [15:0] cpl_seq;

    generate
        for (b = 0; b < 5; b = b + 1) begin : ack_stream_bit
            assign ack_stream[b] = |(ack_hit & stream_plane[b*ENTRIES +: ENTRIES]);
        end
        for (b = 0; b < 9; b = b + 1) begin : ack_ord_bit
            assign ack_ord[b] = |(ack_hit & ord_plane[b*ENTRIES +: ENTRIES]);
        end
        for (b = 0; b < 8; b = b + 1) begin : cpl_ord_bit
            assign cpl_ord[b] = |(newest & ord_plane[b*ENTRIES +: ENTRIES]);
        end
        for (b = 0; b < 16; b = b + 1) begin : seq_bit
            assign cpl_seq[b] = |(newest & seq_plane[b*ENTRIES +: ENTRIES]);
        end
    endgenerate

    wire ack_applied = |ack_hit;

    // Hold the applied ack for the commit stage
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            commit_valid <= 1'b0;
            ev_ack_dropped <= 1'b0;
        end else begin
            commit_valid <= ack_applied;
            ev_ack_dropped <= ack_valid & !ack_applied;
        end
        commit_entry <= ack_entry;
        commit_stream <= ack_stream;
        commit_ord <= ack_ord;
    end

    // Completion pick
    //
    // The run of the stream at the queue head is taken whole. A stream
    // queued by the commit in ack cycle 2 is picked in cycle 3 at the
    // earliest, and its completion is presented in cycle 4.
    wire       cpl_found = |newest;
    wire       cpl_fire = pop & cpl_found;
    wire       cpl_poisoned = |(member & poisoned_flags);
    wire       cpl_corrected = |(member & corrected_flags);
    wire       cpl_uncorrected = |(member & uncorrected_flags);
    wire [7:0] pop_last_ord = stream_last_ord[8*pop_stream +: 8];

    // A stream is queued once. It may be pushed again in the cycle in which
    // it is popped, because that pick does not see this cycle's commit.
    wire push = commit_valid & (!stream_queued[commit_stream] | (pop & (pop_stream == commit_stream)));

    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : stream_state
            localparam [4:0] INDEX = s;

            reg [8:0] tail_ord;
            reg [7:0] last_ord;
            reg [7:0] uncommitted;
            reg       queued;

            wire allocating = alloc_valid & (alloc_stream == INDEX);
            wire committing = commit_valid & (commit_stream == INDEX);
            wire completing = cpl_fire & (pop_stream == INDEX);
            wire popping = pop & (pop_stream == INDEX);
            wire pushing = push & (commit_stream == INDEX);

            // A write allocated in this cycle must not count the write whose
            // commit is applied in this cycle, because that commit does not
            // reach the new entry.
            wire [7:0] remaining = uncommitted - {7'd0, committing};

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    tail_ord <= 9'd0;
                    last_ord <= 8'd0;
                    uncommitted <= 8'd0;
                    queued <= 1'b0;
                end else begin
                    if (allocating)
                        tail_ord <= tail_ord + 9'd1;
                    if (completing)
                        last_ord <= cpl_ord;
                    uncommitted <= remaining + {7'd0, allocating};
                    queued <= pushing | (queued & !popping);
                end
            end

            assign stream_tail_ord[9*s +: 9] = tail_ord;
            assign stream_last_ord[8*s +: 8] = last_ord;
            assign stream_remaining[8*s +: 8] = remaining;
            assign stream_queued[s] = queued;
        end
    endgenerate

    // Queue the streams with a commit, oldest in slot 0
    wire [SLOTS-1:0] kept_valid;

    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : slot
            reg       valid;
            reg [4:0] stream;

            wire       above_valid;
            wire [4:0] above_stream;
            wire       below_kept;

            if (k == SLOTS - 1) begin : top
                assign above_valid = 1'b0;
                assign above_stream = 5'd0;
            end else begin : inner
                assign above_valid = slot_valid[k+1];
                assign above_stream = slot_stream[5*(k+1) +: 5];
            end

            if (k == 0) begin : bottom
                assign below_kept = 1'b1;
            end else begin : upper
                assign below_kept = kept_valid[k-1];
            end

            wire [4:0] kept_stream = pop ? above_stream : stream;
            wire       load = push & !kept_valid[k] & below_kept;

            assign kept_valid[k] = pop ? above_valid : valid;

            always @(posedge clk) begin
                if (!rst_sync_n)
                    valid <= 1'b0;
                else
                    valid <= kept_valid[k] | load;
                stream <= load ? commit_stream : kept_stream;
            end

            assign slot_valid[k] = valid;
            assign slot_stream[5*k +: 5] = stream;
        end
    endgenerate

    // Completion output
    //
    // The taken entries stay live for one more cycle, held in entry_release,
    // so that w_cpl_ready reaches no register outside group 0. They leave the
    // tracker, the conflict table and the next pick in that cycle, which is
    // also the cycle of their credits.
    reg [15:0] out_seq;
    reg [7:0]  out_newest_ord;
    reg [7:0]  out_last_ord;
    reg [2:0]  out_flags;
    reg [4:0]  out_stream;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            w_cpl_valid <= 1'b0;
            cpl_free_valid <= 1'b0;
            entry_release <= {ENTRIES{1'b0}};
        end else begin
            if (cpl_fire)
                w_cpl_valid <= 1'b1;
            else if (w_cpl_ready)
                w_cpl_valid <= 1'b0;
            cpl_free_valid <= cpl_fire;
            entry_release <= {ENTRIES{pop}} & member;
        end
        if (cpl_fire) begin
            out_seq <= cpl_seq;
            out_newest_ord <= cpl_ord;
            out_last_ord <= pop_last_ord;
            out_flags <= {cpl_corrected, cpl_uncorrected, cpl_poisoned};
            out_stream <= pop_stream;
        end
    end

    // The run length is the ordinal distance from the last write completed
    // before it. It is taken after the register, which keeps the subtraction
    // off the pick path.
    wire [7:0] out_count = out_newest_ord - out_last_ord;

    assign w_cpl = {out_seq, out_count, out_flags, out_stream};
    assign w_credit = {8{cpl_free_valid}} & out_count;
    assign cpl_free_stream = out_stream;
    assign cpl_free_count = w_credit;

endmodule
