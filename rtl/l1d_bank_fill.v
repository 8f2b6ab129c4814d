// ===========================================================================
// l1d_bank_fill.v  fill way choice and held way
// ===========================================================================

module l1d_bank_fill (
    input  wire       clk,
    input  wire       rst,
    input  wire       fill_valid,
    input  wire [1:0] fill_beat,
    input  wire [7:0] lookup_match,
    input  wire [7:0] lookup_valid,
    input  wire [2:0] victim,
    output wire [2:0] fill_way
);

    reg [2:0] held_way;

    // ======================================================================
    // Way choice for beat 0
    // ======================================================================

    wire       own = |lookup_match;
    wire [2:0] own_way;

    assign own_way[2] = |lookup_match[7:4];
    assign own_way[1] = lookup_match[2] | lookup_match[3] | lookup_match[6] | lookup_match[7];
    assign own_way[0] = lookup_match[1] | lookup_match[3] | lookup_match[5] | lookup_match[7];

    // lowest invalid way
    wire [7:0] invalid     = ~lookup_valid;
    wire       any_invalid = |invalid;
    wire [2:0] invalid_way = invalid[0] ? 3'd0 :
                             invalid[1] ? 3'd1 :
                             invalid[2] ? 3'd2 :
                             invalid[3] ? 3'd3 :
                             invalid[4] ? 3'd4 :
                             invalid[5] ? 3'd5 :
                             invalid[6] ? 3'd6 : 3'd7;

    wire [2:0] free_way   = any_invalid ? invalid_way : victim;
    wire [2:0] chosen_way = own ? own_way : free_way;
    wire       first      = fill_beat == 2'd0;

    assign fill_way = first ? chosen_way : held_way;

    // ======================================================================
    // Held way for beats 1 to 3
    // ======================================================================

    always @(posedge clk) begin
        if (rst) begin
            held_way <= 3'd0;
        end else if (fill_valid & first) begin
            held_way <= chosen_way;
        end
    end

endmodule
