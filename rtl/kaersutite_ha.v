// Kaersutite-HA slice top

module kaersutite_ha #(
    parameter TRACKER_ENTRIES = 200
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         tck,
    input  wire         trst_n,

    input  wire         w_hdr_valid,
    output wire         w_hdr_ready,
    input  wire [159:0] w_hdr,
    input  wire         w_beat_valid,
    output wire         w_beat_ready,
    input  wire [255:0] w_beat,
    output wire [7:0]   w_credit,
    output wire         w_cpl_valid,
    input  wire         w_cpl_ready,
    output wire [31:0]  w_cpl,

    output wire         e_req_valid,
    input  wire         e_req_ready,
    output wire [95:0]  e_req_hdr,
    output wire [255:0] e_req_data,
    output wire [31:0]  e_req_be,
    output wire         e_req_last,
    input  wire         e_ack_valid,
    input  wire [15:0]  e_ack,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    input  wire         tap_tms,
    input  wire         tap_tdi,
    output wire         tap_tdo,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam INDEX_BITS = 8;
    localparam STREAMS = 32;

    // Clocks, resets and test settings
    wire [3:0] group_clk;
    wire       hclk_test;
    wire       rst_sync_n;
    wire       hrst_sync_n;
    wire       test_mode;
    wire       stagger_on;

    // Configuration and events to and from the registers
    wire                 cfg_ingress_en;
    wire                 cfg_issue_en;
    wire [STREAMS*8-1:0] cfg_stream_limit;
    wire                 inject_single;
    wire                 inject_double;
    wire                 ev_conflict;
    wire [2:0]           ev_ecc_corrected;
    wire [2:0]           ev_ecc_uncorrectable;
    wire                 ev_ack_dropped;
    wire [8:0]           status_live;

    // Free entry, allocation and line state
    wire                  free_valid;
    wire [INDEX_BITS-1:0] free_entry;
    wire                  alloc_valid;
    wire [45:0]           alloc_addr;
    wire [4:0]            alloc_stream;
    wire [15:0]           alloc_seq;
    wire                  alloc_poison;
    wire                  line_done_valid;
    wire [INDEX_BITS-1:0] line_done_entry;

    // Issue pick
    wire [TRACKER_ENTRIES-1:0] issue_ready;
    wire                       pick_valid;
    wire [INDEX_BITS-1:0]      pick_entry;

    // Error status of issued beats
    wire                  err_valid;
    wire [INDEX_BITS-1:0] err_entry;
    wire                  err_corrected;
    wire                  err_uncorrected;

    // Entries freed by a completion
    wire                  cpl_free_valid;
    wire [4:0]            cpl_free_stream;
    wire [7:0]            cpl_free_count;

    // Port handshakes held low in reset
    wire       hdr_ready_reg;
    wire       beat_ready_reg;
    wire       req_valid_reg;
    wire       req_last_reg;
    wire       cpl_valid_reg;
    wire [7:0] credit_reg;

    // Mask the handshakes while the clk domain is in reset, because the reset is asserted
    // asynchronously and the registers behind them clear only at the next clock edge.
    assign w_hdr_ready = hdr_ready_reg & rst_sync_n;
    assign w_beat_ready = beat_ready_reg & rst_sync_n;
    assign e_req_valid = req_valid_reg & rst_sync_n;
    assign e_req_last = req_last_reg & rst_sync_n;
    assign w_cpl_valid = cpl_valid_reg & rst_sync_n;
    assign w_credit = credit_reg & {8{rst_sync_n}};

    // Scan data enters at stitching
    assign scan_out = 16'd0;

    // ---- control units begin ----

    // Clocks and resets
    ha_clock_ctrl u_clock_ctrl (
        .clk         (clk),
        .hclk        (hclk),
        .rst_n       (rst_n),
        .hresetn     (hresetn),
        .test_mode   (test_mode),
        .stagger_on  (stagger_on),
        .scan_en     (scan_en),
        .group_clk   (group_clk),
        .hclk_test   (hclk_test),
        .rst_sync_n  (rst_sync_n),
        .hrst_sync_n (hrst_sync_n)
    );

    // Test access port
    ha_tap u_tap (
        .tck        (tck),
        .trst_n     (trst_n),
        .tap_tms    (tap_tms),
        .tap_tdi    (tap_tdi),
        .tap_tdo    (tap_tdo),
        .test_mode  (test_mode),
        .stagger_on (stagger_on)
    );

    // AHB registers. ahb_hburst and ahb_hprot are not used.
    ha_csr #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_csr (
        .hclk                 (hclk_test),
        .hrst_n               (hrst_sync_n),
        .hresetn_port         (hresetn),
        .clk                  (group_clk[0]),
        .rst_n                (rst_sync_n),
        .scan_en              (scan_en),
        .hsel                 (ahb_hsel),
        .haddr                (ahb_haddr),
        .htrans               (ahb_htrans),
        .hwrite               (ahb_hwrite),
        .hsize                (ahb_hsize),
        .hwdata               (ahb_hwdata),
        .hready               (ahb_hready),
        .hreadyout            (ahb_hreadyout),
        .hrdata               (ahb_hrdata),
        .hresp                (ahb_hresp),
        .cfg_ingress_en       (cfg_ingress_en),
        .cfg_issue_en         (cfg_issue_en),
        .cfg_stream_limit     (cfg_stream_limit),
        .inject_single        (inject_single),
        .inject_double        (inject_double),
        .ev_conflict          (ev_conflict),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_ack_dropped       (ev_ack_dropped),
        .status_live          (status_live)
    );

    // ---- control units end ----

    // ---- ordering core begin ----

    // Entry stagger groups, set at 8, 63 and 131 of 200 entries to balance the scan flop counts
    localparam ENTRY_GROUP1_FIRST = TRACKER_ENTRIES * 8 / 200;
    localparam ENTRY_GROUP2_FIRST = TRACKER_ENTRIES * 63 / 200;
    localparam ENTRY_GROUP3_FIRST = TRACKER_ENTRIES * 131 / 200;

    wire [TRACKER_ENTRIES-1:0] alloc_onehot;
    wire [TRACKER_ENTRIES-1:0] alloc_clk;
    wire [TRACKER_ENTRIES-1:0] entry_live;
    wire [TRACKER_ENTRIES-1:0] entry_picked;
    wire [TRACKER_ENTRIES-1:0] entry_release;
    wire                       pred_wait;
    wire [INDEX_BITS-1:0]      pred_entry;

    ha_conflict_table #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES),
        .GROUP1_FIRST    (ENTRY_GROUP1_FIRST),
        .GROUP2_FIRST    (ENTRY_GROUP2_FIRST),
        .GROUP3_FIRST    (ENTRY_GROUP3_FIRST)
    ) u_conflict_table (
        .group_clk      (group_clk),
        .rst_sync_n     (rst_sync_n),
        .alloc_valid    (alloc_valid),
        .alloc_addr     (alloc_addr),
        .alloc_onehot   (alloc_onehot),
        .alloc_clk      (alloc_clk),
        .entry_picked   (entry_picked),
        .entry_release  (entry_release),
        .pred_wait      (pred_wait),
        .pred_entry     (pred_entry),
        .ev_conflict    (ev_conflict)
    );

    ha_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES),
        .GROUP1_FIRST    (ENTRY_GROUP1_FIRST),
        .GROUP2_FIRST    (ENTRY_GROUP2_FIRST),
        .GROUP3_FIRST    (ENTRY_GROUP3_FIRST)
    ) u_tracker (
        .group_clk       (group_clk),
        .scan_en         (scan_en),
        .rst_sync_n      (rst_sync_n),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .alloc_valid     (alloc_valid),
        .alloc_onehot    (alloc_onehot),
        .alloc_clk       (alloc_clk),
        .pred_wait       (pred_wait),
        .pred_entry      (pred_entry),
        .line_done_valid (line_done_valid),
        .line_done_entry (line_done_entry),
        .issue_ready     (issue_ready),
        .pick_valid      (pick_valid),
        .pick_entry      (pick_entry),
        .entry_live      (entry_live),
        .entry_picked    (entry_picked),
        .entry_release   (entry_release),
        .cpl_free_count  (cpl_free_count),
        .status_live     (status_live)
    );

    ha_completion #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES),
        .GROUP1_FIRST    (ENTRY_GROUP1_FIRST),
        .GROUP2_FIRST    (ENTRY_GROUP2_FIRST),
        .GROUP3_FIRST    (ENTRY_GROUP3_FIRST)
    ) u_completion (
        .group_clk       (group_clk),
        .rst_sync_n      (rst_sync_n),
        .e_ack_valid     (e_ack_valid),
        .e_ack           (e_ack),
        .w_cpl_valid     (cpl_valid_reg),
        .w_cpl_ready     (w_cpl_ready),
        .w_cpl           (w_cpl),
        .w_credit        (credit_reg),
        .alloc_valid     (alloc_valid),
        .alloc_stream    (alloc_stream),
        .alloc_seq       (alloc_seq),
        .alloc_poison    (alloc_poison),
        .alloc_onehot    (alloc_onehot),
        .alloc_clk       (alloc_clk),
        .entry_live      (entry_live),
        .entry_picked    (entry_picked),
        .entry_release   (entry_release),
        .err_valid       (err_valid),
        .err_entry       (err_entry),
        .err_corrected   (err_corrected),
        .err_uncorrected (err_uncorrected),
        .cpl_free_valid  (cpl_free_valid),
        .cpl_free_stream (cpl_free_stream),
        .cpl_free_count  (cpl_free_count),
        .ev_ack_dropped  (ev_ack_dropped)
    );

    // ---- ordering core end ----

    // ---- datapath begin ----
    wire         slot_phase;
    wire         beat_write_valid;
    wire [7:0]   beat_write_entry;
    wire [287:0] beat_write_word;
    wire         header_write_valid;
    wire [159:0] header_write_data;
    wire         read_valid;
    wire         header_read_valid;
    wire [7:0]   read_entry;
    wire [287:0] read_word;
    wire [151:0] read_header;
    wire         check_valid;
    wire [7:0]   check_entry;
    wire [255:0] check_data;
    wire         check_uncorrectable;

    ha_ingress u_ingress (
        .clk                (group_clk[0]),
        .queue_clk          (group_clk[1]),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .w_hdr_valid        (w_hdr_valid),
        .w_hdr_ready        (hdr_ready_reg),
        .w_hdr              (w_hdr),
        .w_beat_valid       (w_beat_valid),
        .w_beat_ready       (beat_ready_reg),
        .w_beat             (w_beat),
        .cfg_ingress_en     (cfg_ingress_en),
        .cfg_stream_limit   (cfg_stream_limit),
        .inject_single      (inject_single),
        .inject_double      (inject_double),
        .free_valid         (free_valid),
        .free_entry         (free_entry),
        .alloc_valid        (alloc_valid),
        .alloc_addr         (alloc_addr),
        .alloc_stream       (alloc_stream),
        .alloc_seq          (alloc_seq),
        .alloc_poison       (alloc_poison),
        .cpl_free_valid     (cpl_free_valid),
        .cpl_free_stream    (cpl_free_stream),
        .cpl_free_count     (cpl_free_count),
        .slot_phase         (slot_phase),
        .beat_write_valid   (beat_write_valid),
        .beat_write_entry   (beat_write_entry),
        .beat_write_word    (beat_write_word),
        .header_write_valid (header_write_valid),
        .header_write_data  (header_write_data),
        .line_done_valid    (line_done_valid),
        .line_done_entry    (line_done_entry)
    );

    ha_write_buffer u_write_buffer (
        .clk         (group_clk[0]),
        .rst_n       (rst_sync_n),
        .scan_en     (scan_en),
        .slot_phase  (slot_phase),
        .write_valid (beat_write_valid),
        .write_entry (beat_write_entry),
        .write_word  (beat_write_word),
        .read_valid  (read_valid),
        .read_entry  (read_entry),
        .read_word   (read_word)
    );

    ha_payload u_payload (
        .clk          (group_clk[0]),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .write_valid  (header_write_valid),
        .write_entry  (beat_write_entry),
        .write_header (header_write_data),
        .read_valid   (header_read_valid),
        .read_entry   (read_entry),
        .read_header  (read_header)
    );

    ha_scheduler #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_scheduler (
        .clk                 (group_clk[0]),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .slot_phase          (slot_phase),
        .cfg_issue_en        (cfg_issue_en),
        .issue_ready         (issue_ready),
        .pick_valid          (pick_valid),
        .pick_entry          (pick_entry),
        .read_valid          (read_valid),
        .header_read_valid   (header_read_valid),
        .read_entry          (read_entry),
        .check_valid         (check_valid),
        .check_entry         (check_entry),
        .check_header        (read_header),
        .check_data          (check_data),
        .check_uncorrectable (check_uncorrectable),
        .e_req_valid         (req_valid_reg),
        .e_req_ready         (e_req_ready),
        .e_req_hdr           (e_req_hdr),
        .e_req_data          (e_req_data),
        .e_req_be            (e_req_be),
        .e_req_last          (req_last_reg)
    );

    ha_egress u_egress (
        .clk                  (group_clk[0]),
        .rst_n                (rst_sync_n),
        .check_valid          (check_valid),
        .check_entry          (check_entry),
        .check_word           (read_word),
        .beat_data            (check_data),
        .beat_uncorrectable   (check_uncorrectable),
        .err_valid            (err_valid),
        .err_entry            (err_entry),
        .err_corrected        (err_corrected),
        .err_uncorrected      (err_uncorrected),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable)
    );
    // ---- datapath end ----

endmodule
