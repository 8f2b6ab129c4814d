// ===========================================================================
// l1d_fifth.v  age order, fifth lookup pick and its frame
// ===========================================================================

module l1d_fifth (
    input  wire         clk,
    input  wire         rst_q,
    input  wire         scan_en,

    input  wire [3:0]   i_valid,
    input  wire [31:0]  i_age,
    input  wire [3:0]   page_request,
    input  wire [143:0] page_base,
    input  wire [7:0]   page_step,

    output wire [15:0]  a_older,
    output reg  [3:0]   a_fifth_lost,
    output reg  [35:0]  a_fifth_page,

    input  wire [27:0]  t_fifth_frame,
    output wire [27:0]  b3_fifth_frame
);

    // Bit 4p+q is set when port p is older than port q
    function [15:0] order_matrix;
        input [5:0] lower;
        begin
            order_matrix = {1'b0,      ~lower[5], ~lower[4], ~lower[2],
                            lower[5],  1'b0,      ~lower[3], ~lower[1],
                            lower[4],  lower[3],  1'b0,      ~lower[0],
                            lower[2],  lower[1],  lower[0],  1'b0};
        end
    endfunction

    // ======================================================================
    // Age order of the I stage
    // ======================================================================

    // Pairs 01, 02, 03, 12, 13, 23: set when the lower port is older, which
    // it also is on equal ages.
    wire [5:0] lower_older;

    genvar pair;
    generate
        for (pair = 0; pair < 6; pair = pair + 1) begin : order
            localparam LOW  = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
            localparam HIGH = (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;

            wire [7:0] difference = i_age[8*LOW +: 8] - i_age[8*HIGH +: 8];

            assign lower_older[pair] = difference[7] | (difference == 8'd0);
        end
    endgenerate

    wire [15:0] i_older = order_matrix(lower_older);

    // ======================================================================
    // Oldest page-crossing load
    // ======================================================================

    reg [3:0]  winner;
    reg [35:0] base;
    reg [1:0]  step;
    integer    port;
    integer    other;

    always @* begin
        winner = page_request;
        base   = 36'd0;
        step   = 2'd0;
        for (port = 0; port < 4; port = port + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                if (other != port && page_request[other] && !i_older[4*port + other])
                    winner[port] = 1'b0;
            end
            if (winner[port]) begin
                base = base | page_base[36*port +: 36];
                step = step | page_step[2*port +: 2];
            end
        end
    end

    wire [35:0] fifth_page = base + {34'd0, step};

    // ======================================================================
    // A stage
    // ======================================================================

    reg  [5:0] a_lower_older;
    reg        a_fifth_valid;
    wire       pick_clk;

    l1d_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      ((|i_valid) | rst_q),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            a_fifth_valid <= 1'b0;
        else
            a_fifth_valid <= |winner;
    end

    always @(posedge pick_clk) begin
        a_lower_older <= lower_older;
        a_fifth_lost  <= page_request & ~winner;
        a_fifth_page  <= fifth_page;
    end

    assign a_older = order_matrix(a_lower_older);

    // ======================================================================
    // Fifth frame from T to B3
    // ======================================================================

    // At most one load a cycle crosses a page with the fifth lookup. Its
    // high frame travels here instead of in every port's shadow.
    reg  [2:0]   used;
    wire [111:0] frames;

    always @(posedge clk) begin
        if (rst_q)
            used <= 3'd0;
        else
            used <= {used[1:0], a_fifth_valid};
    end

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : pipe
            reg  [27:0] frame;
            wire        enable;
            wire [27:0] previous;
            wire        stage_clk;

            if (stage == 0) begin : first
                assign enable   = a_fifth_valid;
                assign previous = t_fifth_frame;
            end else begin : later
                assign enable   = used[stage - 1];
                assign previous = frames[28*(stage - 1) +: 28];
            end

            l1d_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (enable | rst_q),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                frame <= previous;
            end

            assign frames[28*stage +: 28] = frame;
        end
    endgenerate

    assign b3_fifth_frame = frames[111:84];

endmodule
