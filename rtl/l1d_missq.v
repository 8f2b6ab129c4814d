// ===========================================================================
// l1d_missq.v  miss queue, eight lines
// ===========================================================================

module l1d_missq (
    input  wire         clk,
    input  wire         rst_q,
    input  wire         scan_en,

    input  wire [7:0]   missing,
    input  wire [111:0] frame,
    input  wire [3:0]   page_cross,
    input  wire [27:0]  fifth_frame,
    input  wire [47:0]  line_index,
    input  wire [111:0] vtag,
    output reg  [7:0]   line_ok,

    input  wire         fill_mark,
    input  wire [33:0]  fill_line,

    output reg          miss_valid,
    input  wire         miss_ready,
    output reg  [33:0]  miss_line,
    output reg  [13:0]  miss_vtag
);

    // Lines are numbered 2p + h for port p and half h, low half first
    localparam LINES   = 8;
    localparam ENTRIES = 8;

    reg  [ENTRIES-1:0]    valid;
    reg  [ENTRIES-1:0]    sent;
    reg  [ENTRIES-1:0]    filled;
    reg  [2*ENTRIES-1:0]  countdown;
    wire [34*ENTRIES-1:0] entry_line;
    wire [14*ENTRIES-1:0] entry_vtag;

    integer position;
    integer other;
    integer between;
    integer entry;
    integer number;

    // ======================================================================
    // Match
    // ======================================================================

    // A line is a frame and a line index. Each of the five frames (the four
    // ports' own and the fifth lookup's, used only by the high half of a
    // page-crossing load) is compared once.
    reg [LINES-1:0]         fifth;
    reg [LINES*34-1:0]      line;
    reg [5*ENTRIES-1:0]     frame_hit;
    reg [LINES*ENTRIES-1:0] match;
    reg [LINES-1:0]         found;
    reg [LINES-1:0]         found_filled;
    reg [27:0]              frame_one;
    reg                     frame_match;

    always @* begin
        for (position = 0; position < LINES; position = position + 1) begin
            fifth[position] = (position % 2 == 1) && page_cross[position / 2];
            line[34*position +: 34] = {fifth[position] ? fifth_frame : frame[28*(position / 2) +: 28],
                                      line_index[6*position +: 6]};
        end

        for (position = 0; position < 5; position = position + 1) begin
            frame_one = (position == 4) ? fifth_frame : frame[28*position +: 28];
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                frame_hit[ENTRIES*position + entry] = (entry_line[34*entry + 6 +: 28] == frame_one);
            end
        end

        found        = {LINES{1'b0}};
        found_filled = {LINES{1'b0}};
        for (position = 0; position < LINES; position = position + 1) begin
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                frame_match = fifth[position] ? frame_hit[ENTRIES*4 + entry]
                                             : frame_hit[ENTRIES*(position / 2) + entry];
                match[ENTRIES*position + entry] = valid[entry] & frame_match
                    & (entry_line[34*entry +: 6] == line_index[6*position +: 6]);
                found[position]        = found[position] | match[ENTRIES*position + entry];
                found_filled[position] = found_filled[position]
                                      | (match[ENTRIES*position + entry] & filled[entry]);
            end
        end
    end

    // ======================================================================
    // Allocation
    // ======================================================================

    // A line is new when it matches no entry. Two missing lines of one
    // edge are never equal, because a line lies in one bank and each bank
    // grants one request a cycle. The first two new lines take the two
    // lowest free entries. The counts of earlier new lines are sums of
    // products rather than a chain, because the misses arrive late.
    reg [LINES-1:0]   new_line;
    reg [LINES-1:0]   one_before;
    reg [LINES-1:0]   two_before;
    reg [LINES-1:0]   first_new;
    reg [LINES-1:0]   second_new;
    reg [LINES-1:0]   entered;
    reg [ENTRIES-1:0] first_free;
    reg [ENTRIES-1:0] second_free;
    reg               one_free;
    reg               two_free;
    reg [33:0]        first_line;
    reg [13:0]        first_vtag;
    reg [33:0]        second_line;
    reg [13:0]        second_vtag;
    reg               first_entered;
    reg               second_entered;

    always @* begin
        first_free  = {ENTRIES{1'b0}};
        second_free = {ENTRIES{1'b0}};
        one_free    = 1'b0;
        two_free    = 1'b0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (!valid[entry]) begin
                second_free[entry] = one_free & ~two_free;
                first_free[entry]  = ~one_free;
                two_free           = one_free;
                one_free           = 1'b1;
            end
        end

        for (position = 0; position < LINES; position = position + 1) begin
            new_line[position] = missing[position] & ~found[position];
        end

        first_line  = 34'd0;
        first_vtag  = 14'd0;
        second_line = 34'd0;
        second_vtag = 14'd0;
        for (position = 0; position < LINES; position = position + 1) begin
            one_before[position] = 1'b0;
            two_before[position] = 1'b0;
            for (other = 0; other < position; other = other + 1) begin
                one_before[position] = one_before[position] | new_line[other];
                for (between = other + 1; between < position; between = between + 1)
                    two_before[position] = two_before[position] | (new_line[other] & new_line[between]);
            end
            first_new[position]  = new_line[position] & ~one_before[position];
            second_new[position] = new_line[position] & one_before[position] & ~two_before[position];
            entered[position]    = (first_new[position] & one_free) | (second_new[position] & two_free);
            if (first_new[position]) begin
                first_line = first_line | line[34*position +: 34];
                first_vtag = first_vtag | vtag[14*position +: 14];
            end
            if (second_new[position]) begin
                second_line = second_line | line[34*position +: 34];
                second_vtag = second_vtag | vtag[14*position +: 14];
            end
        end
        first_entered  = (|first_new) & one_free;
        second_entered = (|second_new) & two_free;

        // Found in a waiting entry, or entered
        for (position = 0; position < LINES; position = position + 1) begin
            line_ok[position] = (found[position] & ~found_filled[position]) | entered[position];
        end
    end

    // ======================================================================
    // Entries
    // ======================================================================

    wire [ENTRIES-1:0] allocate = ({ENTRIES{first_entered}} & first_free)
                                | ({ENTRIES{second_entered}} & second_free);
    reg  [ENTRIES-1:0] mark;
    reg  [ENTRIES-1:0] send;
    reg  [ENTRIES-1:0] unsent;
    reg                any_unsent;

    wire output_free = ~miss_valid | miss_ready;

    always @* begin
        unsent     = valid & ~sent;
        any_unsent = |unsent;
        send       = {ENTRIES{1'b0}};
        for (entry = ENTRIES - 1; entry >= 0; entry = entry - 1) begin
            mark[entry] = fill_mark & valid[entry] & (entry_line[34*entry +: 34] == fill_line);
            if (unsent[entry] && output_free) begin
                send        = {ENTRIES{1'b0}};
                send[entry] = 1'b1;
            end
        end
    end

    // An entry stays four edges after its fill is marked. Loads that read
    // the old tags meanwhile find it and replay instead of asking again.
    // An entry is sent at every edge at which its request is offered,
    // whatever else it does at that edge, so that it asks once. A free
    // entry is never offered, so allocation and sending never meet.
    always @(posedge clk) begin
        for (number = 0; number < ENTRIES; number = number + 1) begin
            if (rst_q) begin
                valid[number]              <= 1'b0;
                sent[number]               <= 1'b0;
                filled[number]             <= 1'b0;
            end else if (allocate[number]) begin
                valid[number]              <= 1'b1;
                sent[number]               <= 1'b0;
                filled[number]             <= 1'b0;
            end else begin
                if (send[number])
                    sent[number]           <= 1'b1;
                if (mark[number]) begin
                    filled[number]         <= 1'b1;
                    countdown[2*number +: 2] <= 2'd3;
                end else if (filled[number]) begin
                    countdown[2*number +: 2] <= countdown[2*number +: 2] - 2'd1;
                    if (countdown[2*number +: 2] == 2'd0) begin
                        valid[number]      <= 1'b0;
                        filled[number]     <= 1'b0;
                    end
                end
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : store
            reg  [33:0] held_line;
            reg  [13:0] held_vtag;
            wire        entry_clk;

            l1d_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (allocate[slot] | rst_q),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                held_line <= first_free[slot] ? first_line : second_line;
                held_vtag <= first_free[slot] ? first_vtag : second_vtag;
            end

            assign entry_line[34*slot +: 34] = held_line;
            assign entry_vtag[14*slot +: 14] = held_vtag;
        end
    endgenerate

    // ======================================================================
    // Miss output
    // ======================================================================

    reg  [33:0] send_line;
    reg  [13:0] send_vtag;
    wire        output_clk;

    always @* begin
        send_line = 34'd0;
        send_vtag = 14'd0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (send[entry]) begin
                send_line = send_line | entry_line[34*entry +: 34];
                send_vtag = send_vtag | entry_vtag[14*entry +: 14];
            end
        end
    end

    l1d_clock_gate u_output_gate (
        .clk         (clk),
        .enable      ((output_free & (miss_valid | any_unsent)) | rst_q),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            miss_valid <= 1'b0;
        else if (output_free)
            miss_valid <= any_unsent;
    end

    always @(posedge output_clk) begin
        if (rst_q) begin
            miss_line <= 34'd0;
            miss_vtag <= 14'd0;
        end else begin
            miss_line <= send_line;
            miss_vtag <= send_vtag;
        end
    end

endmodule
