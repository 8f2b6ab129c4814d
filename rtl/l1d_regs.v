// ===========================================================================
// l1d_regs.v  register port, counters and clock crossing
// ===========================================================================

module l1d_regs (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        core_rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [4:0]  reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_q,
    input  wire        reg_rst_clk,
    input  wire        scan_en,
    input  wire [3:0]  conflict,
    input  wire [3:0]  mispredict,
    output reg  [4:0]  ctrl
);

    localparam CTRL        = 4'd0;
    localparam CONFLICTS   = 4'd1;
    localparam MISPREDICTS = 4'd2;

    // ======================================================================
    // Register side
    // ======================================================================

    reg         request_level;
    reg         hold_write;
    reg  [3:0]  hold_addr;
    reg  [4:0]  hold_wdata;
    reg         ack_level;
    reg  [31:0] snapshot;
    wire        ack_seen;

    l1d_sync u_ack_sync (
        .clk      (reg_clk),
        .data_in  (ack_level),
        .data_out (ack_seen)
    );

    // A transfer starts only after the previous acknowledge has fallen. An
    // old acknowledge is never taken for a new transfer. The acknowledge
    // counts only outside a core reset (core_rst, this side's view of it):
    // the reset undoes the access and clears the acknowledge level, so a
    // level that reached this side before it is not taken, the request
    // stays high, and the core side carries the access out again once the
    // reset ends. When core_rst falls, the synchronized level was sampled
    // after the core side's acknowledge had been cleared.
    wire capture = reg_req & ~reg_rst & ~request_level & ~reg_ack & ~ack_seen;
    wire taken   = ack_seen & ~core_rst;
    wire respond = request_level & taken;
    wire finish  = reg_ack & ~reg_req & ~ack_seen;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
        end else begin
            request_level <= capture | (request_level & ~taken);
            reg_ack       <= respond | (reg_ack & ~finish);
        end
    end

    wire hold_clk;
    wire read_clk;

    // The held words change only at a capture, never in a register reset:
    // the core side may still act on them for two edges after the request
    // level falls. They have no reset value.
    l1d_clock_gate u_hold_gate (
        .clk         (reg_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_write <= reg_write;
        hold_addr  <= reg_addr;
        hold_wdata <= reg_wdata;
    end

    l1d_clock_gate u_read_gate (
        .clk         (reg_clk),
        .enable      (respond | finish | reg_rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (respond & ~reg_rst)
            reg_rdata <= snapshot;
        else
            reg_rdata <= 32'd0;
    end

    // ======================================================================
    // Core side
    // ======================================================================

    // The held words are stable while the synchronized request is high
    wire request_seen;

    l1d_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // Nothing is taken from the register side while its reset lasts here.
    // Its first reg_clk edge clears request_level, and that has passed the
    // synchronizer long before this side's view of the reset ends, so a
    // request level or held words from power-up are never taken for a
    // transfer. The acknowledge level stays low over the same span.
    reg reg_rst_q;

    always @(posedge clk) begin
        reg_rst_q <= reg_rst_clk;
    end

    wire access = request_seen & ~ack_level & ~reg_rst_q;

    always @(posedge clk) begin
        if (rst_q | reg_rst_q)
            ack_level <= 1'b0;
        else
            ack_level <= request_seen;
    end

    reg [31:0] conflicts;
    reg [31:0] mispredicts;

    wire write_ctrl        = access & hold_write & (hold_addr == CTRL);
    wire clear_conflicts   = access & hold_write & (hold_addr == CONFLICTS);
    wire clear_mispredicts = access & hold_write & (hold_addr == MISPREDICTS);

    reg [31:0] selected;

    always @* begin
        case (hold_addr)
            CTRL:        selected = {27'd0, ctrl};
            CONFLICTS:   selected = conflicts;
            MISPREDICTS: selected = mispredicts;
            default:     selected = 32'd0;
        endcase
        if (hold_write)
            selected = 32'd0;
    end

    wire access_clk;

    l1d_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access | rst_q),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // The snapshot changes only at an access, so that it stands from the
    // access until the register side has loaded reg_rdata from it, also
    // across a core reset. It has no reset value.
    always @(posedge access_clk) begin
        if (rst_q)
            ctrl <= 5'h1f;
        else if (write_ctrl)
            ctrl <= hold_wdata;
        if (!rst_q)
            snapshot <= selected;
    end

    // ======================================================================
    // Counters
    // ======================================================================

    // The late event count meets only the low three bits. The upper bits
    // take a precomputed increment on their carry.
    wire [2:0]  conflict_count   = {2'd0, conflict[0]} + {2'd0, conflict[1]}
                                 + {2'd0, conflict[2]} + {2'd0, conflict[3]};
    wire [2:0]  mispredict_count = {2'd0, mispredict[0]} + {2'd0, mispredict[1]}
                                 + {2'd0, mispredict[2]} + {2'd0, mispredict[3]};
    wire [3:0]  conflicts_low    = {1'b0, conflicts[2:0]} + {1'b0, conflict_count};
    wire [3:0]  mispredicts_low  = {1'b0, mispredicts[2:0]} + {1'b0, mispredict_count};
    wire [28:0] conflicts_up     = conflicts[31:3] + 29'd1;
    wire [28:0] mispredicts_up   = mispredicts[31:3] + 29'd1;

    always @(posedge clk) begin
        if (rst_q | clear_conflicts)
            conflicts <= 32'd0;
        else
            conflicts <= {conflicts_low[3] ? conflicts_up : conflicts[31:3], conflicts_low[2:0]};
        if (rst_q | clear_mispredicts)
            mispredicts <= 32'd0;
        else
            mispredicts <= {mispredicts_low[3] ? mispredicts_up : mispredicts[31:3],
                            mispredicts_low[2:0]};
    end

endmodule
