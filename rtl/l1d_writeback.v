// ===========================================================================
// l1d_writeback.v  load outcome and writeback registers, one port
// ===========================================================================

module l1d_writeback (
    input  wire        clk,
    input  wire        rst_q,
    input  wire        scan_en,

    input  wire        b3_valid,
    input  wire [1:0]  b3_outcome,
    input  wire [7:0]  b3_age,
    input  wire        b3_line_cross,
    input  wire [5:0]  b3_line,
    input  wire [13:0] b3_vtag,

    input  wire [63:0] load_data,
    input  wire        bank_hit,
    input  wire        bank_miss_low,
    input  wire        bank_miss_high,
    input  wire        bank_mispredict,

    output wire        missing_low,
    output wire        missing_high,
    output wire        page_cross,
    output wire [5:0]  index_low,
    output wire [5:0]  index_high,
    output wire [13:0] vtag_low,
    output wire [13:0] vtag_high,
    input  wire        line_ok_low,
    input  wire        line_ok_high,

    output wire        conflict,
    output wire        mispredict,
    output wire        finished,

    output reg         wb_valid,
    output reg  [63:0] wb_data,
    output reg         wb_hit,
    output reg         wb_miss,
    output reg         wb_replay,
    output reg  [7:0]  wb_age
);

    localparam LAUNCHED = 2'd0;
    localparam LOST     = 2'd3;

    // ======================================================================
    // Miss lines
    // ======================================================================

    assign page_cross = b3_line_cross & (b3_line == 6'b111111);
    assign index_low  = b3_line;
    assign index_high = b3_line + 6'd1;
    assign vtag_low   = b3_vtag;
    assign vtag_high  = b3_vtag + {13'd0, page_cross};

    // ======================================================================
    // Outcome
    // ======================================================================

    wire launched  = b3_valid & (b3_outcome == LAUNCHED);
    wire reached   = launched & ~bank_mispredict;
    wire hit       = launched & bank_hit;
    wire miss      = (missing_low | missing_high)
                   & (line_ok_low | ~missing_low)
                   & (line_ok_high | ~missing_high);

    assign missing_low  = reached & bank_miss_low;
    assign missing_high = reached & bank_miss_high;
    assign conflict     = b3_valid & (b3_outcome == LOST);
    assign mispredict   = launched & bank_mispredict;
    assign finished     = hit | miss;

    // ======================================================================
    // Writeback registers
    // ======================================================================

    // The fields are written once more after the last load, which clears
    // them while wb_valid is 0.
    wire writeback_clk;

    l1d_clock_gate u_writeback_gate (
        .clk         (clk),
        .enable      (b3_valid | wb_valid | rst_q),
        .test_enable (scan_en),
        .gated_clk   (writeback_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            wb_valid <= 1'b0;
        else
            wb_valid <= b3_valid;
    end

    always @(posedge writeback_clk) begin
        if (rst_q) begin
            wb_data   <= 64'd0;
            wb_hit    <= 1'b0;
            wb_miss   <= 1'b0;
            wb_replay <= 1'b0;
            wb_age    <= 8'd0;
        end else begin
            wb_data   <= hit ? load_data : 64'd0;
            wb_hit    <= hit;
            wb_miss   <= miss;
            wb_replay <= b3_valid & ~hit & ~miss;
            wb_age    <= b3_valid ? b3_age : 8'd0;
        end
    end

endmodule
