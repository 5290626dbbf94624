// Clocks and resets

module ha_clock_ctrl #(
    parameter STEP_CELLS = 33
) (
    input  wire       clk,
    input  wire       hclk,
    input  wire       rst_n,
    input  wire       hresetn,
    input  wire       test_mode,
    input  wire       stagger_on,
    input  wire       scan_en,
    output wire [3:0] group_clk,
    output wire       hclk_test,
    output wire       rst_sync_n,
    output wire       hrst_sync_n
);

    // Stagger select, only in shift
    wire shift_select = test_mode & stagger_on & scan_en;

    // Cascaded delay steps. 33 hold buffers make a step of about 1.1 ns at
    // FF and 2.7 ns at SS on the routed layout. The group trees spread by up
    // to 260 ps at FF, so 30 cells left the 1 ns separation between groups 0
    // and 1 only 9 ps (983 ps, a miss, on one layout); 33 add about 110 ps
    // there and cost the group 3 chain tails about 0.8 ns of their 1.5 ns
    // setup slack in shift at SS.
    wire clk_step_1;
    wire clk_step_2;
    wire clk_step_3;

    ha_delay_line #(.STAGES(STEP_CELLS)) u_step_1 (
        .in  (clk),
        .out (clk_step_1)
    );

    ha_delay_line #(.STAGES(STEP_CELLS)) u_step_2 (
        .in  (clk_step_1),
        .out (clk_step_2)
    );

    ha_delay_line #(.STAGES(STEP_CELLS)) u_step_3 (
        .in  (clk_step_2),
        .out (clk_step_3)
    );

    // Group clock muxes. Group 0 passes clk through the same arc as the
    // other groups in function and capture. Its select is tied low, so a
    // change of scan_en can never pulse the port registers' clock.
    ha_clock_mux u_group_mux_0 (
        .clk0    (clk),
        .clk1    (clk),
        .select  (1'b0),
        .clk_out (group_clk[0])
    );

    ha_clock_mux u_group_mux_1 (
        .clk0    (clk),
        .clk1    (clk_step_1),
        .select  (shift_select),
        .clk_out (group_clk[1])
    );

    ha_clock_mux u_group_mux_2 (
        .clk0    (clk),
        .clk1    (clk_step_2),
        .select  (shift_select),
        .clk_out (group_clk[2])
    );

    ha_clock_mux u_group_mux_3 (
        .clk0    (clk),
        .clk1    (clk_step_3),
        .select  (shift_select),
        .clk_out (group_clk[3])
    );

    // AHB clock, from group 0 in test mode
    ha_clock_mux u_hclk_mux (
        .clk0    (hclk),
        .clk1    (group_clk[0]),
        .select  (test_mode),
        .clk_out (hclk_test)
    );

    // Reset synchronizers
    ha_reset_sync u_rst_sync (
        .clk       (group_clk[0]),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_sync_n)
    );

    ha_reset_sync u_hrst_sync (
        .clk       (hclk_test),
        .rst_n_in  (hresetn),
        .rst_n_out (hrst_sync_n)
    );

endmodule
