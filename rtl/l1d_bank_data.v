// ===========================================================================
// l1d_bank_data.v  line data SRAMs and funnel
// ===========================================================================

module l1d_bank_data (
    input  wire         clk,
    input  wire [2:0]   access_set,
    input  wire         request_valid,
    input  wire [7:0]   request_way,
    input  wire [1:0]   request_chunk,
    input  wire         request_pair,
    input  wire         fill_valid,
    input  wire [2:0]   fill_way,
    input  wire [1:0]   fill_beat,
    input  wire [127:0] fill_data,
    input  wire         funnel_enable,
    input  wire         funnel_pair,
    input  wire [3:0]   funnel_offset,
    output wire [63:0]  funnel_data
);

    // ======================================================================
    // B1 address
    // ======================================================================

    wire [2:0] predicted_way;

    assign predicted_way[2] = |request_way[7:4];
    assign predicted_way[1] = request_way[2] | request_way[3] | request_way[6] | request_way[7];
    assign predicted_way[0] = request_way[1] | request_way[3] | request_way[5] | request_way[7];

    // A request without a predicted way reads nothing
    wire       enable  = fill_valid | (request_valid & |request_way);
    wire [2:0] way     = fill_valid ? fill_way : predicted_way;
    wire [1:0] chunk_b = fill_valid ? fill_beat : request_chunk;
    wire [1:0] chunk_a = fill_valid ? fill_beat : request_chunk + {1'b0, request_pair};

    // ======================================================================
    // SRAMs
    // ======================================================================

    wire [63:0] read_a;
    wire [63:0] read_b;

    // bytes 0 to 7 of each chunk
    l1d_sram u_sram_a (
        .clk        (clk),
        .enable     (enable),
        .write      (fill_valid),
        .address    ({access_set, way, chunk_a}),
        .write_data (fill_data[63:0]),
        .read_data  (read_a)
    );

    // bytes 8 to 15 of each chunk
    l1d_sram u_sram_b (
        .clk        (clk),
        .enable     (enable),
        .write      (fill_valid),
        .address    ({access_set, way, chunk_b}),
        .write_data (fill_data[127:64]),
        .read_data  (read_b)
    );

    // ======================================================================
    // B2 funnel
    // ======================================================================

    // The low word of the window holds the first byte, so only offset[2:0]
    // shifts. A single request from byte 8 on reads zeros above SRAM B.
    wire low_from_b    = funnel_pair | funnel_offset[3];
    wire select_low_a  = funnel_enable & ~low_from_b;
    wire select_low_b  = funnel_enable & low_from_b;
    wire select_high_a = funnel_enable & funnel_pair;
    wire select_high_b = funnel_enable & ~funnel_pair & ~funnel_offset[3];

    // Window byte 15 never reaches the output
    wire [63:0]  low    = (read_a & {64{select_low_a}}) | (read_b & {64{select_low_b}});
    wire [55:0]  high   = (read_a[55:0] & {56{select_high_a}}) | (read_b[55:0] & {56{select_high_b}});
    wire [119:0] window = {high, low};

    // byte shift by offset[2:0]
    wire [87:0] shifted_4 = funnel_offset[2] ? window[119:32] : window[87:0];
    wire [71:0] shifted_2 = funnel_offset[1] ? shifted_4[87:16] : shifted_4[71:0];

    assign funnel_data = funnel_offset[0] ? shifted_2[71:8] : shifted_2[63:0];

endmodule
