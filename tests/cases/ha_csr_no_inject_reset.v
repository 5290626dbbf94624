// AHB-Lite registers with inject_double_q left out of reset

module ha_csr #(
    parameter TRACKER_ENTRIES = 200
) (
    input  wire         hclk,
    input  wire         hrst_n,
    input  wire         hresetn_port,
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    // htrans[0] only tells SEQ from NONSEQ, and no register is wider
    // than 8 bits, so those bits are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hready,
    output wire         hreadyout,
    output wire [31:0]  hrdata,
    output wire         hresp,

    output wire         cfg_ingress_en,
    output wire         cfg_issue_en,
    output wire [255:0] cfg_stream_limit,
    output wire         inject_single,
    output wire         inject_double,
    input  wire         ev_conflict,
    input  wire [2:0]   ev_ecc_corrected,
    input  wire [2:0]   ev_ecc_uncorrectable,
    input  wire         ev_ack_dropped,
    input  wire [8:0]   status_live
);

    localparam STREAMS = 32;
    localparam [7:0] ENTRIES_FIELD = TRACKER_ENTRIES[7:0];
    localparam [31:0] ID_VALUE = {16'h4B48, 8'd1, ENTRIES_FIELD};

    // hclk side state
    reg                  hreadyout_q;
    reg                  hresp_q;
    reg  [11:0]          address_q;
    reg  [2:0]           size_q;
    reg                  write_q;
    reg  [31:0]          rdata_q;
    reg                  ingress_en_q;
    reg                  issue_en_q;
    wire [STREAMS*8-1:0] stream_limit;
    reg  [1:0]           inject_pending;
    reg  [3:0]           clear_pending;
    reg  [2:0]           snapshot_select;
    reg                  dirty;
    reg                  transfer_req;
    reg                  transfer_busy;
    reg                  transfer_mine;
    reg                  result_valid;
    reg                  result_in_reset;
    wire                 ack_sync;
    wire                 clk_up;

    // clk side state
    wire                 req_sync;
    reg                  transfer_ack;
    reg                  cfg_ingress_en_q;
    reg                  cfg_issue_en_q;
    reg  [STREAMS*8-1:0] cfg_stream_limit_q;
    reg                  inject_single_q;
    reg                  inject_double_q;
    wire [63:0]          counter_value;
    reg                  snapshot_in_reset;
    reg  [15:0]          snapshot_value;

    // Capture the address phase whenever a new one may start
    wire address_clk;
    wire accept = hreadyout_q && hsel && htrans[1] && hready;

    ha_clock_gate u_address_gate (
        .clk         (hclk),
        .enable      (hreadyout_q),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        address_q <= haddr;
        size_q <= hsize;
        write_q <= hwrite;
    end

    // Decode the register
    wire size_ok = (size_q == 3'b010) && (address_q[1:0] == 2'b00);
    wire low_page = (address_q[11:6] == 6'd0);
    wire select_id = low_page && (address_q[5:2] == 4'd0);
    wire select_ctrl = low_page && (address_q[5:2] == 4'd1);
    wire select_status = low_page && (address_q[5:2] == 4'd2);
    wire select_inject = low_page && (address_q[5:2] == 4'd3);
    wire select_clear = low_page && (address_q[5:2] == 4'd4);
    wire select_counter = low_page && (address_q[5:4] == 2'b10);
    wire select_limit = (address_q[11:7] == 5'b00010);
    wire [4:0] limit_index = address_q[6:2];
    wire select_clk = select_status || select_counter;
    wire mapped = select_id || select_ctrl || select_inject || select_clear || select_limit || select_clk;
    wire bad = !size_ok || !mapped;

    // Classify the data phase
    wire data_phase = !hreadyout_q && !hresp_q;
    wire access_bad = data_phase && bad;
    wire clk_access = data_phase && !bad && select_clk;
    wire hclk_read = data_phase && !bad && !select_clk && !write_q;
    wire hclk_write = data_phase && !bad && !select_clk && write_q;

    // Transfer channel to the clk side. Each transfer toggles the request
    // and carries the whole configuration, the pending pulses and a
    // snapshot request. The hclk registers are its held data, so they only
    // change while no transfer is in flight.
    wire channel_match = (transfer_req == ack_sync);
    wire channel_free = channel_match && (!transfer_busy || result_valid);
    wire transfer_arrived = transfer_busy && !result_valid && channel_match;
    wire own_result = result_valid && transfer_mine;
    wire result_delivered = result_valid && !result_in_reset;
    wire transfer_start = channel_free && ((dirty && clk_up) || (clk_access && !transfer_mine));
    wire start_own = transfer_start && clk_access && !transfer_mine;
    wire write_now = hclk_write && channel_free;

    // End the data phase
    wire finish_ok = hclk_read || write_now || (own_result && !result_in_reset);
    wire finish_error = access_bad || (own_result && result_in_reset);

    always @(posedge hclk) begin
        if (!hrst_n) begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (hreadyout_q) begin
            hreadyout_q <= !accept;
            hresp_q <= 1'b0;
        end else if (hresp_q) begin
            hreadyout_q <= 1'b1;
        end else begin
            hreadyout_q <= finish_ok;
            hresp_q <= finish_error;
        end
    end

    // The reset port forces ready high at once, and ready then stays low
    // until the synchronized reset lets go. This is the one AHB output
    // that does not come straight from a register.
    assign hreadyout = !hresetn_port || (hrst_n && hreadyout_q);
    assign hresp = hresp_q;

    // Load read data
    wire rdata_clk;
    wire [7:0] limit_selected = stream_limit[8*limit_index +: 8];
    wire [31:0] read_value = ({32{select_id}} & ID_VALUE)
                           | ({32{select_ctrl}} & {30'd0, issue_en_q, ingress_en_q})
                           | ({32{select_limit}} & {24'd0, limit_selected});

    ha_clock_gate u_rdata_gate (
        .clk         (hclk),
        .enable      (hclk_read || (transfer_arrived && transfer_mine)),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (transfer_mine) begin
            rdata_q <= {16'd0, snapshot_value};
        end else begin
            rdata_q <= read_value;
        end
    end

    assign hrdata = rdata_q;

    // Write CTRL
    always @(posedge hclk) begin
        if (!hrst_n) begin
            ingress_en_q <= 1'b1;
            issue_en_q <= 1'b1;
        end else if (write_now && select_ctrl) begin
            ingress_en_q <= hwdata[0];
            issue_en_q <= hwdata[1];
        end
    end

    // Write STREAM_LIMIT, one gated register for each stream
    wire [7:0] limit_data = hrst_n ? hwdata[7:0] : 8'hFF;

    genvar stream;
    generate
        for (stream = 0; stream < STREAMS; stream = stream + 1) begin : g_limit
            reg  [7:0] limit;
            wire       limit_clk;
            wire       limit_load = !hrst_n || (write_now && select_limit && (limit_index == stream));

            ha_clock_gate u_limit_gate (
                .clk         (hclk),
                .enable      (limit_load),
                .test_enable (scan_en),
                .gated_clk   (limit_clk)
            );

            always @(posedge limit_clk) begin
                limit <= limit_data;
            end

            assign stream_limit[8*stream +: 8] = limit;
        end
    endgenerate

    // Hold requests until a transfer delivers them outside a clk reset
    always @(posedge hclk) begin
        if (!hrst_n) begin
            inject_pending <= 2'b00;
        end else if (write_now && select_inject) begin
            inject_pending <= hwdata[1:0];
        end else if (result_delivered) begin
            inject_pending <= 2'b00;
        end
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            clear_pending <= 4'd0;
        end else if (write_now && select_clear) begin
            clear_pending <= (result_delivered ? 4'd0 : clear_pending) | hwdata[3:0];
        end else if (result_delivered) begin
            clear_pending <= 4'd0;
        end
    end

    // Mark the clk copy stale after a write or a clk reset
    always @(posedge hclk) begin
        if (!hrst_n) begin
            dirty <= 1'b1;
        end else if (!clk_up || write_now || (result_valid && result_in_reset)) begin
            dirty <= 1'b1;
        end else if (transfer_start) begin
            dirty <= 1'b0;
        end
    end

    // Run the transfer
    always @(posedge hclk) begin
        if (!hrst_n) begin
            transfer_req <= 1'b0;
        end else if (transfer_start) begin
            transfer_req <= !transfer_req;
        end
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            transfer_busy <= 1'b0;
        end else if (transfer_start) begin
            transfer_busy <= 1'b1;
        end else if (result_valid) begin
            transfer_busy <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            transfer_mine <= 1'b0;
        end else if (own_result) begin
            transfer_mine <= 1'b0;
        end else if (start_own) begin
            transfer_mine <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (start_own) begin
            snapshot_select <= {address_q[5], address_q[3:2]};
        end
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= transfer_arrived;
        end
    end

    always @(posedge hclk) begin
        if (transfer_arrived) begin
            result_in_reset <= snapshot_in_reset;
        end
    end

    // Synchronize the acknowledge and the clk reset. Neither takes the
    // hclk reset, because both must track the clk side through it.
    ha_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (transfer_ack),
        .q     (ack_sync)
    );

    ha_sync #(.WIDTH(1)) u_clk_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_up)
    );

    // Take each request toggle on the clk side. The channel keeps running
    // through a clk reset, so that an access then ends with an error
    // instead of waiting for the reset to end.
    ha_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (transfer_req),
        .q     (req_sync)
    );

    always @(posedge clk) begin
        transfer_ack <= req_sync;
    end

    wire transfer_load = req_sync ^ transfer_ack;

    // Copy the configuration
    wire config_clk;

    ha_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (transfer_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            cfg_ingress_en_q <= 1'b1;
            cfg_issue_en_q <= 1'b1;
            cfg_stream_limit_q <= {STREAMS{8'hFF}};
        end else begin
            cfg_ingress_en_q <= ingress_en_q;
            cfg_issue_en_q <= issue_en_q;
            cfg_stream_limit_q <= stream_limit;
        end
    end

    assign cfg_ingress_en = cfg_ingress_en_q;
    assign cfg_issue_en = cfg_issue_en_q;
    assign cfg_stream_limit = cfg_stream_limit_q;

    // Pulse the injection request, double taking precedence
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_single_q <= 1'b0;
        end else begin
            inject_single_q <= transfer_load && inject_pending[0] && !inject_pending[1];
            inject_double_q <= transfer_load && inject_pending[1];
        end
    end

    assign inject_single = inject_single_q;
    assign inject_double = inject_double_q;

    // Event counters, saturating
    wire [3:0]  counter_clear = {4{transfer_load}} & clear_pending;
    wire [11:0] counter_increment = {2'b00, ev_ack_dropped, 2'b00, ev_conflict, ev_ecc_uncorrectable, ev_ecc_corrected};

    genvar counter;
    generate
        for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
            reg  [15:0] count;
            wire [16:0] sum = {1'b0, count} + {14'd0, counter_increment[3*counter +: 3]};

            always @(posedge clk) begin
                if (!rst_n || counter_clear[counter]) begin
                    count <= 16'd0;
                end else if (sum[16]) begin
                    count <= 16'hFFFF;
                end else begin
                    count <= sum[15:0];
                end
            end

            assign counter_value[16*counter +: 16] = count;
        end
    endgenerate

    // Snapshot the selected clk register with each transfer. A clear in
    // the same transfer reads as zero.
    wire        snapshot_clk;
    wire [1:0]  snapshot_counter = snapshot_select[1:0];
    wire [15:0] counter_selected = counter_value[16*snapshot_counter +: 16];
    wire        selected_cleared = counter_clear[snapshot_counter];
    wire [15:0] snapshot_next = snapshot_select[2] ? (selected_cleared ? 16'd0 : counter_selected) : {7'd0, status_live};

    ha_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (transfer_load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_in_reset <= !rst_n;
        snapshot_value <= snapshot_next;
    end

endmodule
