// ===========================================================================
// l1d_dtlb.v  fully associative DTLB, five lookups a cycle
// ===========================================================================

module l1d_dtlb #(
    parameter TLB_ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_q,
    input  wire         scan_en,

    input  wire [143:0] lookup_page,
    input  wire [35:0]  fifth_page,
    output reg  [4:0]   lookup_hit,
    output reg  [139:0] lookup_frame,

    input  wire         refill_accept,
    input  wire [35:0]  refill_page,
    input  wire [27:0]  refill_frame,
    input  wire         refill_fault,
    output reg          refill_done
);

    // Pointer width for 12 to 24 entries
    localparam POINTER_BITS = (TLB_ENTRIES > 16) ? 5 : 4;
    localparam integer LAST  = TLB_ENTRIES - 1;

    // ======================================================================
    // Refill register
    // ======================================================================

    reg  [35:0] held_page;
    reg  [27:0] held_frame;
    reg         held_fault;
    wire        refill_clk;

    l1d_clock_gate u_refill_gate (
        .clk         (clk),
        .enable      (refill_accept | rst_q),
        .test_enable (scan_en),
        .gated_clk   (refill_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            refill_done <= 1'b0;
        else
            refill_done <= refill_accept;
    end

    always @(posedge refill_clk) begin
        held_page  <= refill_page;
        held_frame <= refill_frame;
        held_fault <= refill_fault;
    end

    // ======================================================================
    // Entries
    // ======================================================================

    wire [5*TLB_ENTRIES-1:0]  lookup_match;
    wire [28*TLB_ENTRIES-1:0] entry_frames;
    wire [TLB_ENTRIES-1:0]    refill_match;
    wire [TLB_ENTRIES-1:0]    victim;
    wire                      install;
    wire                      rewrite = |refill_match;

    reg  [POINTER_BITS-1:0]   pointer;

    genvar entry;
    generate
        for (entry = 0; entry < TLB_ENTRIES; entry = entry + 1) begin : slot
            reg        valid;
            reg [35:0] page;
            reg [27:0] frame;
            wire       write = install & (rewrite ? refill_match[entry] : victim[entry]);
            wire       entry_clk;

            l1d_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (write | rst_q),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst_q) begin
                    valid <= 1'b0;
                end else begin
                    valid <= 1'b1;
                    page  <= held_page;
                    frame <= held_frame;
                end
            end

            assign lookup_match[5*entry + 0] = valid & (page == lookup_page[35:0]);
            assign lookup_match[5*entry + 1] = valid & (page == lookup_page[71:36]);
            assign lookup_match[5*entry + 2] = valid & (page == lookup_page[107:72]);
            assign lookup_match[5*entry + 3] = valid & (page == lookup_page[143:108]);
            assign lookup_match[5*entry + 4] = valid & (page == fifth_page);
            assign refill_match[entry]       = valid & (page == held_page);
            assign victim[entry]             = (pointer == entry);
            assign entry_frames[28*entry +: 28] = frame;
        end
    endgenerate

    // ======================================================================
    // Lookups
    // ======================================================================

    // At most one entry matches a page, which lets the frame select be a
    // plain AND-OR.
    integer lookup;
    integer index;

    always @* begin
        lookup_hit   = 5'd0;
        lookup_frame = 140'd0;
        for (lookup = 0; lookup < 5; lookup = lookup + 1) begin
            for (index = 0; index < TLB_ENTRIES; index = index + 1) begin
                lookup_hit[lookup] = lookup_hit[lookup] | lookup_match[5*index + lookup];
                lookup_frame[28*lookup +: 28] = lookup_frame[28*lookup +: 28]
                    | ({28{lookup_match[5*index + lookup]}} & entry_frames[28*index +: 28]);
            end
        end
    end

    // ======================================================================
    // Round-robin victim
    // ======================================================================

    assign install = refill_done & ~held_fault;

    always @(posedge clk) begin
        if (rst_q)
            pointer <= {POINTER_BITS{1'b0}};
        else if (install & ~rewrite)
            pointer <= (pointer == LAST[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
    end

endmodule
