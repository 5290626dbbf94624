// West ingress

module ha_ingress (
    input  wire         clk,
    input  wire         queue_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // West ports
    input  wire         w_hdr_valid,
    output wire         w_hdr_ready,
    input  wire [159:0] w_hdr,
    input  wire         w_beat_valid,
    output wire         w_beat_ready,
    input  wire [255:0] w_beat,

    // Settings
    input  wire         cfg_ingress_en,
    input  wire [255:0] cfg_stream_limit,
    input  wire         inject_single,
    input  wire         inject_double,

    // Allocation and freed entries
    input  wire         free_valid,
    input  wire [7:0]   free_entry,
    output wire         alloc_valid,
    output wire [45:0]  alloc_addr,
    output wire [4:0]   alloc_stream,
    output wire [15:0]  alloc_seq,
    output wire         alloc_poison,
    input  wire         cpl_free_valid,
    input  wire [4:0]   cpl_free_stream,
    input  wire [7:0]   cpl_free_count,

    // Write buffer and payload writes
    input  wire         slot_phase,
    output wire         beat_write_valid,
    output wire [7:0]   beat_write_entry,
    output wire [287:0] beat_write_word,
    output wire         header_write_valid,
    output wire [159:0] header_write_data,
    output wire         line_done_valid,
    output wire [7:0]   line_done_entry
);

    // Hsiao (72,64) check rows, one per check bit
    localparam [63:0] ROW0 = 64'hF1000000001FFFFF;
    localparam [63:0] ROW1 = 64'hE300000FFFE0003F;
    localparam [63:0] ROW2 = 64'hC7003FF003E007C1;
    localparam [63:0] ROW3 = 64'h8F0FC0F03C207842;
    localparam [63:0] ROW4 = 64'h1F71C711C4438884;
    localparam [63:0] ROW5 = 64'h3EB65926488C9108;
    localparam [63:0] ROW6 = 64'h7CDAAA4A91152210;
    localparam [63:0] ROW7 = 64'hF8ED348D221A4420;

    genvar i;

    // Header input buffer
    reg         header_ready;
    reg         header_head_valid;
    reg         header_skid_valid;
    reg [159:0] header_head;
    reg [159:0] header_skid;

    wire header_take = w_hdr_valid & header_ready;
    wire header_head_free = ~header_head_valid | alloc_valid;
    wire header_head_load = header_head_free & (header_skid_valid | header_take);
    wire header_skid_load = header_take & ~header_head_free;
    wire header_skid_valid_next = ~header_head_free & (header_skid_valid | header_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            header_ready <= 1'b0;
            header_head_valid <= 1'b0;
            header_skid_valid <= 1'b0;
        end else begin
            header_ready <= cfg_ingress_en & ~header_skid_valid_next;
            header_head_valid <= ~header_head_free | header_skid_valid | header_take;
            header_skid_valid <= header_skid_valid_next;
        end
    end

    wire header_head_clk;
    wire header_skid_clk;

    ha_clock_gate header_head_gate (
        .clk         (clk),
        .enable      (header_head_load),
        .test_enable (scan_en),
        .gated_clk   (header_head_clk)
    );

    ha_clock_gate header_skid_gate (
        .clk         (clk),
        .enable      (header_skid_load),
        .test_enable (scan_en),
        .gated_clk   (header_skid_clk)
    );

    always @(posedge header_head_clk)
        header_head <= header_skid_valid ? header_skid : w_hdr;

    always @(posedge header_skid_clk)
        header_skid <= w_hdr;

    assign w_hdr_ready = header_ready;

    // Pending error injection
    reg  [1:0] inject_pending;
    wire       beat_arrive;

    always @(posedge clk) begin
        if (!rst_n)
            inject_pending <= 2'b00;
        else if (inject_single | inject_double)
            inject_pending <= {inject_double, 1'b1};
        else if (beat_arrive)
            inject_pending <= 2'b00;
    end

    // Beat input buffer, with the injection taken at the port
    reg         beat_ready;
    reg         beat_head_valid;
    reg         beat_skid_valid;
    reg [257:0] beat_head;
    reg [257:0] beat_skid;
    wire        beat_take;

    assign beat_arrive = w_beat_valid & beat_ready;
    wire beat_head_free = ~beat_head_valid | beat_take;
    wire beat_head_load = beat_head_free & (beat_skid_valid | beat_arrive);
    wire beat_skid_load = beat_arrive & ~beat_head_free;
    wire beat_skid_valid_next = ~beat_head_free & (beat_skid_valid | beat_arrive);

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_ready <= 1'b0;
            beat_head_valid <= 1'b0;
            beat_skid_valid <= 1'b0;
        end else begin
            beat_ready <= ~beat_skid_valid_next;
            beat_head_valid <= ~beat_head_free | beat_skid_valid | beat_arrive;
            beat_skid_valid <= beat_skid_valid_next;
        end
    end

    wire beat_head_clk;
    wire beat_skid_clk;

    ha_clock_gate beat_head_gate (
        .clk         (clk),
        .enable      (beat_head_load),
        .test_enable (scan_en),
        .gated_clk   (beat_head_clk)
    );

    ha_clock_gate beat_skid_gate (
        .clk         (clk),
        .enable      (beat_skid_load),
        .test_enable (scan_en),
        .gated_clk   (beat_skid_clk)
    );

    always @(posedge beat_head_clk)
        beat_head <= beat_skid_valid ? beat_skid : {inject_pending, w_beat};

    always @(posedge beat_skid_clk)
        beat_skid <= {inject_pending, w_beat};

    assign w_beat_ready = beat_ready;

    // Live writes per stream, counting each allocation a cycle late to keep alloc_valid off the adders
    reg          taken_valid;
    reg  [4:0]   taken_stream;
    reg  [255:0] stream_live;
    reg  [31:0]  stream_ok;
    wire [255:0] stream_live_next;
    wire [31:0]  stream_ok_next;
    wire [4:0]   head_stream = header_head[114:110];

    for (i = 0; i < 32; i = i + 1) begin : stream
        localparam [4:0] ID = i;
        wire       freed = cpl_free_valid & (cpl_free_stream == ID);
        wire       pending = taken_valid & (taken_stream == ID);
        wire       taken = alloc_valid & (head_stream == ID);
        wire [7:0] limit = cfg_stream_limit[8*i +: 8];
        wire [7:0] live = stream_live[8*i +: 8];
        wire [7:0] kept = freed ? live - cpl_free_count : live;
        wire [7:0] count = live + {7'd0, pending};

        // Judge the limit before this cycle's free to keep the path short, so a free opens the stream a cycle later
        wire below = count < limit;
        wire below_after_take = below & (count != limit - 8'd1);

        assign stream_live_next[8*i +: 8] = kept + {7'd0, pending};
        assign stream_ok_next[i] = taken ? below_after_take : below;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_valid <= 1'b0;
            stream_live <= 256'd0;
            stream_ok <= 32'd0;
        end else begin
            taken_valid <= alloc_valid;
            stream_live <= stream_live_next;
            stream_ok <= stream_ok_next;
        end
    end

    always @(posedge clk)
        taken_stream <= head_stream;

    // Allocate the head header
    reg  [3:0] queue_count;
    wire       queue_full = queue_count[3];

    assign alloc_valid = header_head_valid & free_valid & ~queue_full & stream_ok[head_stream];
    assign alloc_addr = header_head[45:0];
    assign alloc_stream = head_stream;
    assign alloc_seq = header_head[130:115];
    assign alloc_poison = header_head[159];

    // Queue of allocated headers waiting for their beats
    reg  [2:0]    queue_write;
    reg  [2:0]    queue_read;
    wire [1279:0] queue_headers;
    wire [63:0]   queue_entries;
    wire          queue_pop;

    for (i = 0; i < 8; i = i + 1) begin : queue
        localparam [2:0] ID = i;
        reg  [159:0] header;
        reg  [7:0]   entry;
        wire         slot_clk;

        // Clock the queue from stagger group 1 to balance the groups' scan flop counts
        ha_clock_gate gate (
            .clk         (queue_clk),
            .enable      (alloc_valid & (queue_write == ID)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
            header <= header_head;
            entry <= free_entry;
        end

        assign queue_headers[160*i +: 160] = header;
        assign queue_entries[8*i +: 8] = entry;
    end

    wire queue_empty = (queue_count == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_write <= queue_write + {2'd0, alloc_valid};
            queue_read <= queue_read + {2'd0, queue_pop};
            queue_count <= queue_count + {3'd0, alloc_valid} - {3'd0, queue_pop};
        end
    end

    // Pair the head beat with its header and its bank slot
    reg beat_second;

    wire header_known = ~queue_empty | alloc_valid;
    wire slot_open = slot_phase ^ beat_second;
    wire [7:0] beat_entry = queue_empty ? free_entry : queue_entries[8*queue_read +: 8];

    assign beat_take = beat_head_valid & header_known & slot_open;
    assign queue_pop = beat_take & beat_second;

    always @(posedge clk) begin
        if (!rst_n)
            beat_second <= 1'b0;
        else if (beat_take)
            beat_second <= ~beat_second;
    end

    // Encode each 64-bit word
    wire [255:0] beat_data = beat_head[255:0];
    wire [1:0]   beat_inject = beat_head[257:256];
    wire [31:0]  beat_check;

    for (i = 0; i < 4; i = i + 1) begin : encode
        wire [63:0] data = beat_data[64*i +: 64];
        assign beat_check[8*i + 0] = ^(data & ROW0);
        assign beat_check[8*i + 1] = ^(data & ROW1);
        assign beat_check[8*i + 2] = ^(data & ROW2);
        assign beat_check[8*i + 3] = ^(data & ROW3);
        assign beat_check[8*i + 4] = ^(data & ROW4);
        assign beat_check[8*i + 5] = ^(data & ROW5);
        assign beat_check[8*i + 6] = ^(data & ROW6);
        assign beat_check[8*i + 7] = ^(data & ROW7);
    end

    // Flip stored data bits 0 and 1 after encoding to inject an error
    wire [255:0] stored_data = {beat_data[255:2], beat_data[1:0] ^ beat_inject};

    // Encoded beat, written in the next cycle
    reg         encode_valid;
    reg         encode_second;
    reg [287:0] encode_word;
    reg [7:0]   encode_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            encode_valid <= 1'b0;
            encode_second <= 1'b0;
        end else begin
            encode_valid <= beat_take;
            encode_second <= beat_second;
        end
    end

    wire encode_clk;

    ha_clock_gate encode_gate (
        .clk         (clk),
        .enable      (beat_take),
        .test_enable (scan_en),
        .gated_clk   (encode_clk)
    );

    always @(posedge encode_clk) begin
        encode_word <= {beat_check, stored_data};
        encode_entry <= beat_entry;
    end

    assign beat_write_valid = encode_valid;
    assign beat_write_entry = encode_entry;
    assign beat_write_word = encode_word;

    // The header goes to the payload with beat 0, from the queue head
    assign header_write_valid = encode_valid & ~encode_second;
    assign header_write_data = queue_headers[160*queue_read +: 160];

    assign line_done_valid = encode_valid & encode_second;
    assign line_done_entry = encode_entry;

endmodule
