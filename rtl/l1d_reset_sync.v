// ===========================================================================
// l1d_reset_sync.v  reset synchronizer, asynchronous assertion
// ===========================================================================

module l1d_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the reset to the pin, so that a tester controls it
    assign rst = scan_mode ? ~rst_n : ~stage2;

endmodule
