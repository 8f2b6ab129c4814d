// ===========================================================================
// l1d_tlbmiss.v  DTLB miss slot and refused page record
// ===========================================================================

module l1d_tlbmiss (
    input  wire         clk,
    input  wire         rst_q,
    input  wire         scan_en,

    input  wire [3:0]   request,
    input  wire [3:0]   first_miss,
    input  wire [143:0] page,
    input  wire [35:0]  fifth_page,
    input  wire [31:0]  age,
    input  wire [15:0]  older,
    input  wire         refill_done,

    output reg          tlbreq_valid,
    input  wire         tlbreq_ready,
    output wire [35:0]  tlbreq_vpn
);

    reg        busy;
    reg [35:0] slot_page;
    reg        record_valid;
    reg [35:0] record_page;
    reg [7:0]  record_age;

    // ======================================================================
    // Oldest candidate
    // ======================================================================

    // While the slot is busy the candidates are the refused loads, those
    // whose missing page is not the slot's own.
    reg [3:0]  same_page;
    reg [3:0]  candidate;
    reg [3:0]  oldest;
    reg [3:0]  ahead_of_record;
    reg [35:0] candidate_page;
    reg [7:0]  candidate_age;
    reg [7:0]  difference;

    integer port;
    integer other;

    always @* begin
        candidate_page = 36'd0;
        candidate_age  = 8'd0;
        for (port = 0; port < 4; port = port + 1) begin
            same_page[port] = first_miss[port] ? (page[36*port +: 36] == slot_page)
                                               : (fifth_page == slot_page);
            difference            = age[8*port +: 8] - record_age;
            ahead_of_record[port] = difference[7];
        end
        candidate = request & ~(same_page & {4{busy}});

        oldest = candidate;
        for (port = 0; port < 4; port = port + 1) begin
            for (other = 0; other < 4; other = other + 1) begin
                if (other != port && candidate[other] && !older[4*port + other])
                    oldest[port] = 1'b0;
            end
            if (oldest[port] && first_miss[port])
                candidate_page = candidate_page | page[36*port +: 36];
            if (oldest[port])
                candidate_age = candidate_age | age[8*port +: 8];
        end
        if (|(oldest & ~first_miss))
            candidate_page = candidate_page | fifth_page;
    end

    wire replace   = busy & (|candidate) & (~record_valid | (|(oldest & ahead_of_record)));
    wire next_busy = busy ? ~refill_done | record_valid | replace : |candidate;
    wire take      = next_busy & (~busy | refill_done);

    // ======================================================================
    // Slot and record
    // ======================================================================

    always @(posedge clk) begin
        if (rst_q) begin
            busy         <= 1'b0;
            tlbreq_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            busy <= next_busy;
            if (take)
                tlbreq_valid <= 1'b1;
            else if (tlbreq_ready)
                tlbreq_valid <= 1'b0;
            if (busy & refill_done)
                record_valid <= 1'b0;
            else if (replace)
                record_valid <= 1'b1;
        end
    end

    wire slot_clk;
    wire record_clk;

    l1d_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (take | rst_q),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    l1d_clock_gate u_record_gate (
        .clk         (clk),
        .enable      ((replace & ~refill_done) | rst_q),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge slot_clk) begin
        slot_page <= (busy & ~replace) ? record_page : candidate_page;
    end

    always @(posedge record_clk) begin
        record_page <= candidate_page;
        record_age  <= candidate_age;
    end

    assign tlbreq_vpn = slot_page & {36{tlbreq_valid}};

endmodule
