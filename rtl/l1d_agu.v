// ===========================================================================
// l1d_agu.v  issue registers and address generation, one port
// ===========================================================================

module l1d_agu (
    input  wire        clk,
    input  wire        rst_q,
    input  wire        scan_en,
    input  wire        port_enable,

    input  wire        issue_valid,
    input  wire [47:0] issue_base,
    input  wire [11:0] issue_offset,
    input  wire [1:0]  issue_size,
    input  wire        issue_signed,
    input  wire [7:0]  issue_age,

    output reg         i_valid,
    output reg  [7:0]  i_age,
    output wire        page_request,
    output wire [35:0] page_base,
    output wire [1:0]  page_step,

    output reg         a_valid,
    output reg         a_enabled,
    output reg  [7:0]  a_age,
    output reg  [1:0]  a_size,
    output reg         a_signed,
    output reg  [47:0] a_address,
    output reg         a_pair,
    output reg         a_line_cross,
    output reg         a_page_cross,
    output reg  [5:0]  a_next_line
);

    // ======================================================================
    // I stage
    // ======================================================================

    reg  [47:0] i_base;
    reg  [11:0] i_offset;
    reg  [1:0]  i_size;
    reg         i_signed;
    wire        issue_clk;

    l1d_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_valid | rst_q),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            i_valid <= 1'b0;
        else
            i_valid <= issue_valid;
    end

    always @(posedge issue_clk) begin
        i_base   <= issue_base;
        i_offset <= issue_offset;
        i_size   <= issue_size;
        i_signed <= issue_signed;
        i_age    <= issue_age;
    end

    // ======================================================================
    // Address add and split
    // ======================================================================

    wire [12:0] low_sum = {1'b0, i_base[11:0]} + {1'b0, i_offset};
    wire [35:0] page    = i_base[47:12] + {36{i_offset[11]}} + {35'd0, low_sum[12]};
    wire [47:0] address = {page, low_sum[11:0]};

    // The next page is the base page plus the low carry plus one less the
    // offset sign. Only the port picked for the fifth lookup needs the add.
    assign page_base = i_base[47:12];
    assign page_step = {1'b0, low_sum[12]} + {1'b0, ~i_offset[11]};

    wire [4:0]  size_bytes  = 5'd1 << i_size;
    wire [4:0]  chunk_end   = {1'b0, address[3:0]} + size_bytes;
    wire        chunk_cross = chunk_end > 5'd16;
    wire        line_cross  = chunk_cross & (address[5:4] == 2'b11);
    wire        page_cross  = line_cross & (address[11:6] == 6'b111111);

    assign page_request = i_valid & port_enable & page_cross;

    // ======================================================================
    // A stage
    // ======================================================================

    wire address_clk;

    l1d_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (i_valid | rst_q),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge clk) begin
        if (rst_q)
            a_valid <= 1'b0;
        else
            a_valid <= i_valid;
    end

    always @(posedge address_clk) begin
        a_enabled    <= port_enable;
        a_age        <= i_age;
        a_size       <= i_size;
        a_signed     <= i_signed;
        a_address    <= address;
        a_pair       <= chunk_cross & ~line_cross;
        a_line_cross <= line_cross;
        a_page_cross <= page_cross;
        a_next_line  <= address[11:6] + 6'd1;
    end

endmodule
