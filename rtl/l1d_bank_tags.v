// ===========================================================================
// l1d_bank_tags.v  physical tag and valid array
// ===========================================================================

module l1d_bank_tags (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [2:0]  lookup_set,
    input  wire [27:0] lookup_ptag,
    output wire [7:0]  lookup_match,
    output wire [7:0]  lookup_valid,
    input  wire        write_enable,
    input  wire        write_last,
    input  wire [2:0]  write_set,
    input  wire [2:0]  write_way,
    input  wire [27:0] write_ptag
);

    wire [27:0] line_tag   [0:7][0:7];
    wire        line_valid [0:7][0:7];

    genvar way;
    genvar set;

    // ======================================================================
    // Lines
    // ======================================================================

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_way
            for (set = 0; set < 8; set = set + 1) begin : g_set
                localparam [2:0] WAY = way;
                localparam [2:0] SET = set;

                wire       line_write = write_enable & (write_set == SET) & (write_way == WAY);
                wire       line_clk;
                reg [27:0] tag;
                reg        valid;

                l1d_clock_gate u_line_gate (
                    .clk         (clk),
                    .enable      (line_write | rst),
                    .test_enable (scan_en),
                    .gated_clk   (line_clk)
                );

                // Beat 0 also loads the tag, which is harmless because it clears valid
                always @(posedge line_clk) begin
                    tag   <= write_ptag;
                    valid <= write_last & ~rst;
                end

                assign line_tag[way][set]   = tag;
                assign line_valid[way][set] = valid;
            end
        end
    endgenerate

    // ======================================================================
    // Compare of all ways of a set
    // ======================================================================

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_lookup
            assign lookup_valid[way] = line_valid[way][lookup_set];
            assign lookup_match[way] = line_valid[way][lookup_set] & (line_tag[way][lookup_set] == lookup_ptag);
        end
    endgenerate

endmodule
