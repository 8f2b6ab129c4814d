// ===========================================================================
// l1d_arb.v  oldest-first bank arbiter, fills first
// ===========================================================================

module l1d_arb (
    input  wire [3:0]  request,
    input  wire [11:0] bank_low,
    input  wire [3:0]  line_cross,
    input  wire [11:0] bank_high,
    input  wire [15:0] older,

    input  wire        fill_request,
    input  wire [2:0]  fill_bank,

    output reg  [3:0]  grant,
    output reg  [31:0] select_low,
    output reg  [31:0] select_high,
    output reg  [7:0]  fill_launch
);

    reg [31:0] wants;
    reg [31:0] owns;
    reg [3:0]  blocked;

    integer bank;
    integer port;
    integer other;

    always @* begin

        // Requests a bank, bit 4b+p
        for (bank = 0; bank < 8; bank = bank + 1) begin
            fill_launch[bank] = fill_request & (fill_bank == bank[2:0]);
            for (port = 0; port < 4; port = port + 1) begin
                wants[4*bank + port] = request[port]
                    & ((bank_low[3*port +: 3] == bank[2:0])
                       | (line_cross[port] & (bank_high[3*port +: 3] == bank[2:0])));
            end
        end

        // Oldest requester owns the bank
        owns = wants;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (port = 0; port < 4; port = port + 1) begin
                for (other = 0; other < 4; other = other + 1) begin
                    if (other != port && wants[4*bank + other] && !older[4*port + other])
                        owns[4*bank + port] = 1'b0;
                end
            end
        end

        // Every bank owned and none taken by the fill
        blocked = 4'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (port = 0; port < 4; port = port + 1) begin
                if (wants[4*bank + port] && (!owns[4*bank + port] || fill_launch[bank]))
                    blocked[port] = 1'b1;
            end
        end
        grant = request & ~blocked;

        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (port = 0; port < 4; port = port + 1) begin
                select_low[4*bank + port]  = grant[port] & (bank_low[3*port +: 3] == bank[2:0]);
                select_high[4*bank + port] = grant[port] & line_cross[port]
                                           & (bank_high[3*port +: 3] == bank[2:0]);
            end
        end
    end

endmodule
