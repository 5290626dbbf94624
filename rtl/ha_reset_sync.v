// Reset synchronizer

module ha_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg reset_stage1;
    reg reset_stage2;

    // Assert at once, release on the second edge after rst_n_in rises
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            reset_stage1 <= 1'b0;
            reset_stage2 <= 1'b0;
        end else begin
            reset_stage1 <= 1'b1;
            reset_stage2 <= reset_stage1;
        end
    end

    assign rst_n_out = reset_stage2;

endmodule
