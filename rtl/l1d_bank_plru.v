// ===========================================================================
// l1d_bank_plru.v  pseudo-LRU trees and victim
// ===========================================================================

module l1d_bank_plru (
    input  wire       clk,
    input  wire       rst,
    input  wire [2:0] lookup_set,
    output wire [2:0] victim,
    input  wire       hit_update,
    input  wire [2:0] hit_set,
    input  wire [2:0] hit_way,
    input  wire       fill_update,
    input  wire [2:0] fill_set,
    input  wire [2:0] fill_way
);

    wire [6:0] tree [0:7];

    genvar set;

    // ======================================================================
    // Trees
    // ======================================================================

    generate
        for (set = 0; set < 8; set = set + 1) begin : g_set
            localparam [2:0] SET = set;

            wire       fill_here = fill_update & (fill_set == SET);
            wire       hit_here  = hit_update & (hit_set == SET);
            wire [2:0] way       = fill_here ? fill_way : hit_way;
            reg  [6:0] bits;

            // Point the three bits on the way's path away from it
            always @(posedge clk) begin
                if (rst) begin
                    bits <= 7'd0;
                end else if (fill_here | hit_here) begin
                    bits[0] <= ~way[2];
                    if (way[2]) begin
                        bits[2] <= ~way[1];
                    end else begin
                        bits[1] <= ~way[1];
                    end
                    bits[3 + way[2:1]] <= ~way[0];
                end
            end

            assign tree[set] = bits;
        end
    endgenerate

    // ======================================================================
    // Victim
    // ======================================================================

    wire [6:0] lookup_tree = tree[lookup_set];

    assign victim[2] = lookup_tree[0];
    assign victim[1] = victim[2] ? lookup_tree[2] : lookup_tree[1];
    assign victim[0] = lookup_tree[3 + victim[2:1]];

endmodule
