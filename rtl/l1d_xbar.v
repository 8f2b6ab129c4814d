// ===========================================================================
// l1d_xbar.v  return crossbar, eight banks to four ports
// ===========================================================================

module l1d_xbar (
    input  wire [511:0] rsp_data,
    input  wire [7:0]   rsp_hit,
    input  wire [7:0]   rsp_miss,
    input  wire [7:0]   rsp_mispredict,

    input  wire [11:0]  bank,
    input  wire [3:0]   line_cross,
    input  wire [15:0]  offset,
    input  wire [7:0]   size,
    input  wire [3:0]   signed_load,

    output reg  [255:0] data,
    output reg  [3:0]   hit,
    output reg  [3:0]   miss_low,
    output reg  [3:0]   miss_high,
    output reg  [3:0]   mispredict
);

    // Selects, shift and masks are decoded from the B3 registers. Only the
    // data gates follow the bank outputs, which arrive late in the cycle.
    reg [2:0]  high_bank;
    reg [7:0]  select_low;
    reg [7:0]  select_high;
    reg [2:0]  shift;
    reg [7:0]  keep;
    reg [3:0]  sign_byte;
    reg [63:0] low_data;
    reg [63:0] high_data;
    reg [63:0] merged;
    reg        sign;
    reg        hit_low;
    reg        hit_high;

    integer port;
    integer source;
    integer position;

    always @* begin
        data       = 256'd0;
        hit        = 4'd0;
        miss_low   = 4'd0;
        miss_high  = 4'd0;
        mispredict = 4'd0;
        for (port = 0; port < 4; port = port + 1) begin

            // Controls
            high_bank = bank[3*port +: 3] + 3'd1;
            for (source = 0; source < 8; source = source + 1) begin
                select_low[source]  = (bank[3*port +: 3] == source[2:0]);
                select_high[source] = line_cross[port] & (high_bank == source[2:0]);
            end
            shift = ~offset[4*port +: 3];
            case (size[2*port +: 2])
                2'd0:    keep = 8'b0000_0001;
                2'd1:    keep = 8'b0000_0011;
                2'd2:    keep = 8'b0000_1111;
                default: keep = 8'b1111_1111;
            endcase
            sign_byte = 4'd1 << size[2*port +: 2];

            // Bank select and flags
            low_data  = 64'd0;
            high_data = 64'd0;
            hit_low   = 1'b0;
            hit_high  = 1'b0;
            for (source = 0; source < 8; source = source + 1) begin
                if (select_low[source]) begin
                    low_data       = low_data | rsp_data[64*source +: 64];
                    hit_low        = hit_low | rsp_hit[source];
                    miss_low[port] = miss_low[port] | rsp_miss[source];
                    mispredict[port] = mispredict[port] | rsp_mispredict[source];
                end
                if (select_high[source]) begin
                    high_data       = high_data | rsp_data[64*source +: 64];
                    hit_high        = hit_high | rsp_hit[source];
                    miss_high[port] = miss_high[port] | rsp_miss[source];
                    mispredict[port] = mispredict[port] | rsp_mispredict[source];
                end
            end
            hit[port] = hit_low & (hit_high | ~line_cross[port]);

            // The low half of a line-crossing load holds 16 - offset bytes
            // (1 to 7) with zeros above them. The halves merge with an OR,
            // and byte 7 of the high half is never used.
            merged = low_data | ({high_data[55:0], 8'd0} << {shift, 3'b000});

            // Size and extension
            sign = 1'b0;
            for (position = 0; position < 4; position = position + 1) begin
                if (sign_byte[position])
                    sign = merged[8*(1 << position) - 1];
            end
            sign = sign & signed_load[port];
            for (position = 0; position < 8; position = position + 1) begin
                data[64*port + 8*position +: 8] = keep[position] ? merged[8*position +: 8] : {8{sign}};
            end
        end
    end

endmodule
