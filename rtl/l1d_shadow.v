// ===========================================================================
// l1d_shadow.v  per-port load state from T to B3
// ===========================================================================

module l1d_shadow (
    input  wire        clk,
    input  wire        rst_q,
    input  wire        scan_en,

    input  wire        t_valid,
    input  wire [1:0]  t_outcome,
    input  wire [7:0]  t_age,
    input  wire [1:0]  t_size,
    input  wire        t_signed,
    input  wire [3:0]  t_offset,
    input  wire        t_line_cross,
    input  wire [5:0]  t_line,
    input  wire [13:0] t_vtag,
    input  wire [27:0] t_frame,

    output wire        b3_valid,
    output wire [1:0]  b3_outcome,
    output wire [7:0]  b3_age,
    output wire [1:0]  b3_size,
    output wire        b3_signed,
    output wire [3:0]  b3_offset,
    output wire        b3_line_cross,
    output wire [5:0]  b3_line,
    output wire [13:0] b3_vtag,
    output wire [27:0] b3_frame
);

    localparam WIDTH = 66;

    // Stage 0 is T, stages 1 to 3 are B1 to B3
    reg  [3:0]         valid;
    wire [4*WIDTH-1:0] state;
    wire [WIDTH-1:0]   t_state = {t_outcome, t_age, t_size, t_signed, t_offset, t_line_cross,
                                  t_line, t_vtag, t_frame};

    always @(posedge clk) begin
        if (rst_q)
            valid <= 4'd0;
        else
            valid <= {valid[2:0], t_valid};
    end

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : pipe
            reg  [WIDTH-1:0] held;
            wire             enable;
            wire [WIDTH-1:0] previous;
            wire             stage_clk;

            if (stage == 0) begin : first
                assign enable   = t_valid;
                assign previous = t_state;
            end else begin : later
                assign enable   = valid[stage - 1];
                assign previous = state[WIDTH*(stage - 1) +: WIDTH];
            end

            l1d_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (enable | rst_q),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                held <= previous;
            end

            assign state[WIDTH*stage +: WIDTH] = held;
        end
    endgenerate

    assign b3_valid = valid[3];
    assign {b3_outcome, b3_age, b3_size, b3_signed, b3_offset, b3_line_cross,
            b3_line, b3_vtag, b3_frame} = state[3*WIDTH +: WIDTH];

endmodule
