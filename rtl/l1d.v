// ===========================================================================
// l1d.v  L1 data cache top, four load ports and eight banks
// ===========================================================================

module l1d #(
    parameter TLB_ENTRIES = 12
) (
    input  wire         iss0_valid,
    input  wire [47:0]  iss0_base,
    input  wire [11:0]  iss0_offset,
    input  wire [1:0]   iss0_size,
    input  wire         iss0_signed,
    input  wire [7:0]   iss0_age,

    input  wire         iss1_valid,
    input  wire [47:0]  iss1_base,
    input  wire [11:0]  iss1_offset,
    input  wire [1:0]   iss1_size,
    input  wire         iss1_signed,
    input  wire [7:0]   iss1_age,

    input  wire         iss2_valid,
    input  wire [47:0]  iss2_base,
    input  wire [11:0]  iss2_offset,
    input  wire [1:0]   iss2_size,
    input  wire         iss2_signed,
    input  wire [7:0]   iss2_age,

    input  wire         iss3_valid,
    input  wire [47:0]  iss3_base,
    input  wire [11:0]  iss3_offset,
    input  wire [1:0]   iss3_size,
    input  wire         iss3_signed,
    input  wire [7:0]   iss3_age,

    output wire         wb0_valid,
    output wire [63:0]  wb0_data,
    output wire         wb0_hit,
    output wire         wb0_miss,
    output wire         wb0_replay,
    output wire [7:0]   wb0_age,

    output wire         wb1_valid,
    output wire [63:0]  wb1_data,
    output wire         wb1_hit,
    output wire         wb1_miss,
    output wire         wb1_replay,
    output wire [7:0]   wb1_age,

    output wire         wb2_valid,
    output wire [63:0]  wb2_data,
    output wire         wb2_hit,
    output wire         wb2_miss,
    output wire         wb2_replay,
    output wire [7:0]   wb2_age,

    output wire         wb3_valid,
    output wire [63:0]  wb3_data,
    output wire         wb3_hit,
    output wire         wb3_miss,
    output wire         wb3_replay,
    output wire [7:0]   wb3_age,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [33:0]  fill_line,
    input  wire [13:0]  fill_vtag,
    input  wire [1:0]   fill_beat,
    input  wire [127:0] fill_data,

    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [33:0]  miss_line,
    output wire [13:0]  miss_vtag,

    output wire         tlbreq_valid,
    input  wire         tlbreq_ready,
    output wire [35:0]  tlbreq_vpn,

    input  wire         tlbfill_valid,
    output wire         tlbfill_ready,
    input  wire [35:0]  tlbfill_vpn,
    input  wire [27:0]  tlbfill_ppn,
    input  wire         tlbfill_fault,

    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [3:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    localparam LAUNCHED = 2'd0;
    localparam DISABLED = 2'd1;
    localparam TLB_MISS = 2'd2;
    localparam LOST     = 2'd3;

    // ======================================================================
    // Resets
    // ======================================================================

    wire core_rst;
    wire reg_rst;
    reg  rst_q;

    l1d_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    always @(posedge clk) begin
        rst_q <= core_rst;
    end

    l1d_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .scan_mode (scan_mode),
        .rst       (reg_rst)
    );

    // The core reset as the register side sees it: asserted at once,
    // released two reg_clk edges after rst_n rises
    wire reg_core_rst;

    l1d_reset_sync u_core_reset_reg_sync (
        .clk       (reg_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (reg_core_rst)
    );

    // The register reset as the core side sees it: asserted at once,
    // released two clk edges after reg_rst_n rises
    wire core_reg_rst;

    l1d_reset_sync u_reg_reset_core_sync (
        .clk       (clk),
        .rst_n     (reg_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_reg_rst)
    );

    assign fill_ready    = ~rst_q;
    assign tlbfill_ready = ~rst_q;

    // ======================================================================
    // Register port
    // ======================================================================

    wire [4:0] ctrl;
    wire [3:0] conflict;
    wire [3:0] mispredict;
    wire [3:0] finished;

    l1d_regs u_regs (
        .reg_clk    (reg_clk),
        .reg_rst    (reg_rst),
        .core_rst   (reg_core_rst),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata[4:0]),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .clk        (clk),
        .rst_q      (rst_q),
        .reg_rst_clk (core_reg_rst),
        .scan_en    (scan_en),
        .conflict   (conflict),
        .mispredict (mispredict),
        .ctrl       (ctrl)
    );

    // ======================================================================
    // I and A stages
    // ======================================================================

    wire [3:0]   i_valid;
    wire [31:0]  i_age;
    wire [3:0]   page_request;
    wire [143:0] page_base;
    wire [7:0]   page_step;
    wire [3:0]   a_valid;
    wire [3:0]   a_enabled;
    wire [31:0]  a_age;
    wire [7:0]   a_size;
    wire [3:0]   a_signed;
    wire [191:0] a_address;
    wire [3:0]   a_pair;
    wire [3:0]   a_line_cross;
    wire [3:0]   a_page_cross;
    wire [23:0]  a_next_line;

    l1d_agu u_agu0 (
        .clk                (clk),
        .rst_q              (rst_q),
        .scan_en            (scan_en),
        .port_enable        (ctrl[0]),
        .issue_valid        (iss0_valid),
        .issue_base         (iss0_base),
        .issue_offset       (iss0_offset),
        .issue_size         (iss0_size),
        .issue_signed       (iss0_signed),
        .issue_age          (iss0_age),
        .i_valid            (i_valid[0]),
        .i_age              (i_age[7:0]),
        .page_request       (page_request[0]),
        .page_base          (page_base[35:0]),
        .page_step          (page_step[1:0]),
        .a_valid            (a_valid[0]),
        .a_enabled          (a_enabled[0]),
        .a_age              (a_age[7:0]),
        .a_size             (a_size[1:0]),
        .a_signed           (a_signed[0]),
        .a_address          (a_address[47:0]),
        .a_pair             (a_pair[0]),
        .a_line_cross       (a_line_cross[0]),
        .a_page_cross       (a_page_cross[0]),
        .a_next_line        (a_next_line[5:0])
    );

    l1d_agu u_agu1 (
        .clk                (clk),
        .rst_q              (rst_q),
        .scan_en            (scan_en),
        .port_enable        (ctrl[1]),
        .issue_valid        (iss1_valid),
        .issue_base         (iss1_base),
        .issue_offset       (iss1_offset),
        .issue_size         (iss1_size),
        .issue_signed       (iss1_signed),
        .issue_age          (iss1_age),
        .i_valid            (i_valid[1]),
        .i_age              (i_age[15:8]),
        .page_request       (page_request[1]),
        .page_base          (page_base[71:36]),
        .page_step          (page_step[3:2]),
        .a_valid            (a_valid[1]),
        .a_enabled          (a_enabled[1]),
        .a_age              (a_age[15:8]),
        .a_size             (a_size[3:2]),
        .a_signed           (a_signed[1]),
        .a_address          (a_address[95:48]),
        .a_pair             (a_pair[1]),
        .a_line_cross       (a_line_cross[1]),
        .a_page_cross       (a_page_cross[1]),
        .a_next_line        (a_next_line[11:6])
    );

    l1d_agu u_agu2 (
        .clk                (clk),
        .rst_q              (rst_q),
        .scan_en            (scan_en),
        .port_enable        (ctrl[2]),
        .issue_valid        (iss2_valid),
        .issue_base         (iss2_base),
        .issue_offset       (iss2_offset),
        .issue_size         (iss2_size),
        .issue_signed       (iss2_signed),
        .issue_age          (iss2_age),
        .i_valid            (i_valid[2]),
        .i_age              (i_age[23:16]),
        .page_request       (page_request[2]),
        .page_base          (page_base[107:72]),
        .page_step          (page_step[5:4]),
        .a_valid            (a_valid[2]),
        .a_enabled          (a_enabled[2]),
        .a_age              (a_age[23:16]),
        .a_size             (a_size[5:4]),
        .a_signed           (a_signed[2]),
        .a_address          (a_address[143:96]),
        .a_pair             (a_pair[2]),
        .a_line_cross       (a_line_cross[2]),
        .a_page_cross       (a_page_cross[2]),
        .a_next_line        (a_next_line[17:12])
    );

    l1d_agu u_agu3 (
        .clk                (clk),
        .rst_q              (rst_q),
        .scan_en            (scan_en),
        .port_enable        (ctrl[3]),
        .issue_valid        (iss3_valid),
        .issue_base         (iss3_base),
        .issue_offset       (iss3_offset),
        .issue_size         (iss3_size),
        .issue_signed       (iss3_signed),
        .issue_age          (iss3_age),
        .i_valid            (i_valid[3]),
        .i_age              (i_age[31:24]),
        .page_request       (page_request[3]),
        .page_base          (page_base[143:108]),
        .page_step          (page_step[7:6]),
        .a_valid            (a_valid[3]),
        .a_enabled          (a_enabled[3]),
        .a_age              (a_age[31:24]),
        .a_size             (a_size[7:6]),
        .a_signed           (a_signed[3]),
        .a_address          (a_address[191:144]),
        .a_pair             (a_pair[3]),
        .a_line_cross       (a_line_cross[3]),
        .a_page_cross       (a_page_cross[3]),
        .a_next_line        (a_next_line[23:18])
    );
    wire [15:0]  a_older;
    wire [3:0]   a_fifth_lost;
    wire [35:0]  a_fifth_page;
    wire [139:0] lookup_frame;
    wire [27:0]  b3_fifth_frame;

    l1d_fifth u_fifth (
        .clk            (clk),
        .rst_q          (rst_q),
        .scan_en        (scan_en),
        .i_valid        (i_valid),
        .i_age          (i_age),
        .page_request   (page_request),
        .page_base      (page_base),
        .page_step      (page_step),
        .a_older        (a_older),
        .a_fifth_lost   (a_fifth_lost),
        .a_fifth_page   (a_fifth_page),
        .t_fifth_frame  (lookup_frame[139:112]),
        .b3_fifth_frame (b3_fifth_frame)
    );

    // ======================================================================
    // T stage
    // ======================================================================

    wire [143:0] lookup_page;
    wire [4:0]   lookup_hit;
    wire         refill_done;

    l1d_dtlb #(
        .TLB_ENTRIES (TLB_ENTRIES)
    ) u_dtlb (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .lookup_page   (lookup_page),
        .fifth_page    (a_fifth_page),
        .lookup_hit    (lookup_hit),
        .lookup_frame  (lookup_frame),
        .refill_accept (tlbfill_valid & tlbfill_ready),
        .refill_page   (tlbfill_vpn),
        .refill_frame  (tlbfill_ppn),
        .refill_fault  (tlbfill_fault),
        .refill_done   (refill_done)
    );

    // Per-port requests and outcome so far
    wire [3:0]   request;
    wire [3:0]   grant;
    wire [3:0]   first_miss;
    wire [3:0]   tlb_miss;
    wire [3:0]   tlb_request;
    wire [11:0]  bank_low;
    wire [11:0]  bank_high;
    wire [111:0] frame;
    wire [11:0]  low_set;
    wire [7:0]   low_chunk;
    wire [15:0]  low_offset;
    wire [11:0]  high_set;
    wire [55:0]  vtag;
    wire [7:0]   t_outcome;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : lane
            wire [47:0] address = a_address[48*port +: 48];
            wire        crosses = a_page_cross[port] & ~a_fifth_lost[port];

            assign lookup_page[36*port +: 36] = address[47:12];

            assign request[port]     = a_valid[port] & a_enabled[port] & ~a_fifth_lost[port];
            assign first_miss[port]  = ~lookup_hit[port];
            assign tlb_miss[port]    = first_miss[port] | (crosses & ~lookup_hit[4]);
            assign tlb_request[port] = a_valid[port] & a_enabled[port] & tlb_miss[port];

            assign bank_low[3*port +: 3]    = address[8:6];
            assign bank_high[3*port +: 3]   = a_next_line[6*port +: 3];
            assign low_set[3*port +: 3]     = address[11:9];
            assign low_chunk[2*port +: 2]   = address[5:4];
            assign low_offset[4*port +: 4]  = address[3:0];
            assign high_set[3*port +: 3]    = a_next_line[6*port + 3 +: 3];
            assign vtag[14*port +: 14]      = address[25:12];
            assign frame[28*port +: 28]     = lookup_frame[28*port +: 28];

            assign t_outcome[2*port +: 2] = ~a_enabled[port] ? DISABLED
                                          : tlb_miss[port]   ? TLB_MISS
                                          : ~grant[port]     ? LOST
                                          :                    LAUNCHED;
        end
    endgenerate

    // Arbitration
    wire        pending_valid;
    wire [1:0]  pending_beat;
    wire [33:0] pending_line;
    wire [31:0] select_low;
    wire [31:0] select_high;
    wire [7:0]  fill_launch;

    l1d_arb u_arb (
        .request      (request),
        .bank_low     (bank_low),
        .line_cross   (a_line_cross),
        .bank_high    (bank_high),
        .older        (a_older),
        .fill_request (pending_valid),
        .fill_bank    (pending_line[2:0]),
        .grant        (grant),
        .select_low   (select_low),
        .select_high  (select_high),
        .fill_launch  (fill_launch)
    );

    // Launch registers
    wire [3:0]   permit;
    wire         owned;
    wire [7:0]   bank_clk_en;
    wire [7:0]   bank_rst;
    wire [7:0]   req_valid;
    wire [7:0]   req_pair;
    wire [7:0]   req_force;
    wire [7:0]   req_owned;
    wire [23:0]  req_set;
    wire [15:0]  req_chunk;
    wire [31:0]  req_offset;
    wire [223:0] req_ptag;
    wire [111:0] req_vtag;
    wire [7:0]   bank_fill_valid;
    wire [1:0]   launch_fill_beat;
    wire [2:0]   launch_fill_set;
    wire [27:0]  launch_fill_ptag;
    wire [13:0]  launch_fill_vtag;
    wire [127:0] launch_fill_data;

    l1d_bank_req u_bank_req (
        .clk              (clk),
        .rst_q            (rst_q),
        .scan_en          (scan_en),
        .bank_gating      (ctrl[4]),
        .fill_accept      (fill_valid & fill_ready),
        .fill_beat        (fill_beat),
        .fill_line        (fill_line),
        .fill_vtag        (fill_vtag),
        .fill_data        (fill_data),
        .pending_valid    (pending_valid),
        .pending_beat     (pending_beat),
        .pending_line     (pending_line),
        .select_low       (select_low),
        .select_high      (select_high),
        .fill_launch      (fill_launch),
        .launch_ok        (~tlb_miss),
        .permit           (permit),
        .owned            (owned),
        .low_set          (low_set),
        .low_chunk        (low_chunk),
        .low_offset       (low_offset),
        .low_pair         (a_pair),
        .high_set         (high_set),
        .page_cross       (a_page_cross),
        .vtag             (vtag),
        .frame            (frame),
        .fifth_vtag       (a_fifth_page[13:0]),
        .fifth_frame      (lookup_frame[139:112]),
        .bank_clk_en      (bank_clk_en),
        .bank_rst         (bank_rst),
        .req_valid        (req_valid),
        .req_pair         (req_pair),
        .req_force        (req_force),
        .req_owned        (req_owned),
        .req_set          (req_set),
        .req_chunk        (req_chunk),
        .req_offset       (req_offset),
        .req_ptag         (req_ptag),
        .req_vtag         (req_vtag),
        .bank_fill_valid  (bank_fill_valid),
        .launch_fill_beat (launch_fill_beat),
        .launch_fill_set  (launch_fill_set),
        .launch_fill_ptag (launch_fill_ptag),
        .launch_fill_vtag (launch_fill_vtag),
        .launch_fill_data (launch_fill_data)
    );

    // DTLB miss slot
    l1d_tlbmiss u_tlbmiss (
        .clk          (clk),
        .rst_q        (rst_q),
        .scan_en      (scan_en),
        .request      (tlb_request),
        .first_miss   (first_miss),
        .page         (lookup_page),
        .fifth_page   (a_fifth_page),
        .age          (a_age),
        .older        (a_older),
        .refill_done  (refill_done),
        .tlbreq_valid (tlbreq_valid),
        .tlbreq_ready (tlbreq_ready),
        .tlbreq_vpn   (tlbreq_vpn)
    );

    // ======================================================================
    // Banks
    // ======================================================================

    wire [7:0]   rsp_hit;
    wire [7:0]   rsp_miss;
    wire [7:0]   rsp_mispredict;
    wire [511:0] rsp_data;

    l1d_bank u_bank0 (
        .clk            (clk),
        .clk_en         (bank_clk_en[0]),
        .rst            (bank_rst[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .req_valid      (req_valid[0]),
        .req_pair       (req_pair[0]),
        .req_force      (req_force[0]),
        .req_owned      (req_owned[0]),
        .req_set        (req_set[2:0]),
        .req_chunk      (req_chunk[1:0]),
        .req_offset     (req_offset[3:0]),
        .req_ptag       (req_ptag[27:0]),
        .req_vtag       (req_vtag[13:0]),
        .fill_valid     (bank_fill_valid[0]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[0]),
        .rsp_miss       (rsp_miss[0]),
        .rsp_mispredict (rsp_mispredict[0]),
        .rsp_data       (rsp_data[63:0])
    );

    l1d_bank u_bank1 (
        .clk            (clk),
        .clk_en         (bank_clk_en[1]),
        .rst            (bank_rst[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .req_valid      (req_valid[1]),
        .req_pair       (req_pair[1]),
        .req_force      (req_force[1]),
        .req_owned      (req_owned[1]),
        .req_set        (req_set[5:3]),
        .req_chunk      (req_chunk[3:2]),
        .req_offset     (req_offset[7:4]),
        .req_ptag       (req_ptag[55:28]),
        .req_vtag       (req_vtag[27:14]),
        .fill_valid     (bank_fill_valid[1]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[1]),
        .rsp_miss       (rsp_miss[1]),
        .rsp_mispredict (rsp_mispredict[1]),
        .rsp_data       (rsp_data[127:64])
    );

    l1d_bank u_bank2 (
        .clk            (clk),
        .clk_en         (bank_clk_en[2]),
        .rst            (bank_rst[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .req_valid      (req_valid[2]),
        .req_pair       (req_pair[2]),
        .req_force      (req_force[2]),
        .req_owned      (req_owned[2]),
        .req_set        (req_set[8:6]),
        .req_chunk      (req_chunk[5:4]),
        .req_offset     (req_offset[11:8]),
        .req_ptag       (req_ptag[83:56]),
        .req_vtag       (req_vtag[41:28]),
        .fill_valid     (bank_fill_valid[2]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[2]),
        .rsp_miss       (rsp_miss[2]),
        .rsp_mispredict (rsp_mispredict[2]),
        .rsp_data       (rsp_data[191:128])
    );

    l1d_bank u_bank3 (
        .clk            (clk),
        .clk_en         (bank_clk_en[3]),
        .rst            (bank_rst[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .req_valid      (req_valid[3]),
        .req_pair       (req_pair[3]),
        .req_force      (req_force[3]),
        .req_owned      (req_owned[3]),
        .req_set        (req_set[11:9]),
        .req_chunk      (req_chunk[7:6]),
        .req_offset     (req_offset[15:12]),
        .req_ptag       (req_ptag[111:84]),
        .req_vtag       (req_vtag[55:42]),
        .fill_valid     (bank_fill_valid[3]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[3]),
        .rsp_miss       (rsp_miss[3]),
        .rsp_mispredict (rsp_mispredict[3]),
        .rsp_data       (rsp_data[255:192])
    );

    l1d_bank u_bank4 (
        .clk            (clk),
        .clk_en         (bank_clk_en[4]),
        .rst            (bank_rst[4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16]),
        .req_valid      (req_valid[4]),
        .req_pair       (req_pair[4]),
        .req_force      (req_force[4]),
        .req_owned      (req_owned[4]),
        .req_set        (req_set[14:12]),
        .req_chunk      (req_chunk[9:8]),
        .req_offset     (req_offset[19:16]),
        .req_ptag       (req_ptag[139:112]),
        .req_vtag       (req_vtag[69:56]),
        .fill_valid     (bank_fill_valid[4]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[4]),
        .rsp_miss       (rsp_miss[4]),
        .rsp_mispredict (rsp_mispredict[4]),
        .rsp_data       (rsp_data[319:256])
    );

    l1d_bank u_bank5 (
        .clk            (clk),
        .clk_en         (bank_clk_en[5]),
        .rst            (bank_rst[5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20]),
        .req_valid      (req_valid[5]),
        .req_pair       (req_pair[5]),
        .req_force      (req_force[5]),
        .req_owned      (req_owned[5]),
        .req_set        (req_set[17:15]),
        .req_chunk      (req_chunk[11:10]),
        .req_offset     (req_offset[23:20]),
        .req_ptag       (req_ptag[167:140]),
        .req_vtag       (req_vtag[83:70]),
        .fill_valid     (bank_fill_valid[5]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[5]),
        .rsp_miss       (rsp_miss[5]),
        .rsp_mispredict (rsp_mispredict[5]),
        .rsp_data       (rsp_data[383:320])
    );

    l1d_bank u_bank6 (
        .clk            (clk),
        .clk_en         (bank_clk_en[6]),
        .rst            (bank_rst[6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24]),
        .req_valid      (req_valid[6]),
        .req_pair       (req_pair[6]),
        .req_force      (req_force[6]),
        .req_owned      (req_owned[6]),
        .req_set        (req_set[20:18]),
        .req_chunk      (req_chunk[13:12]),
        .req_offset     (req_offset[27:24]),
        .req_ptag       (req_ptag[195:168]),
        .req_vtag       (req_vtag[97:84]),
        .fill_valid     (bank_fill_valid[6]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[6]),
        .rsp_miss       (rsp_miss[6]),
        .rsp_mispredict (rsp_mispredict[6]),
        .rsp_data       (rsp_data[447:384])
    );

    l1d_bank u_bank7 (
        .clk            (clk),
        .clk_en         (bank_clk_en[7]),
        .rst            (bank_rst[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28]),
        .req_valid      (req_valid[7]),
        .req_pair       (req_pair[7]),
        .req_force      (req_force[7]),
        .req_owned      (req_owned[7]),
        .req_set        (req_set[23:21]),
        .req_chunk      (req_chunk[15:14]),
        .req_offset     (req_offset[31:28]),
        .req_ptag       (req_ptag[223:196]),
        .req_vtag       (req_vtag[111:98]),
        .fill_valid     (bank_fill_valid[7]),
        .fill_beat      (launch_fill_beat),
        .fill_set       (launch_fill_set),
        .fill_ptag      (launch_fill_ptag),
        .fill_vtag      (launch_fill_vtag),
        .fill_data      (launch_fill_data),
        .rsp_hit        (rsp_hit[7]),
        .rsp_miss       (rsp_miss[7]),
        .rsp_mispredict (rsp_mispredict[7]),
        .rsp_data       (rsp_data[511:448])
    );
    // ======================================================================
    // T to B3 shadow
    // ======================================================================

    wire [3:0]   b3_valid;
    wire [7:0]   b3_outcome;
    wire [31:0]  b3_age;
    wire [7:0]   b3_size;
    wire [3:0]   b3_signed;
    wire [15:0]  b3_offset;
    wire [3:0]   b3_line_cross;
    wire [23:0]  b3_line;
    wire [55:0]  b3_vtag;
    wire [111:0] b3_frame;

    l1d_shadow u_shadow0 (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .t_valid       (a_valid[0]),
        .t_outcome     (t_outcome[1:0]),
        .t_age         (a_age[7:0]),
        .t_size        (a_size[1:0]),
        .t_signed      (a_signed[0]),
        .t_offset      (a_address[3:0]),
        .t_line_cross  (a_line_cross[0]),
        .t_line        (a_address[11:6]),
        .t_vtag        (a_address[25:12]),
        .t_frame       (frame[27:0]),
        .b3_valid      (b3_valid[0]),
        .b3_outcome    (b3_outcome[1:0]),
        .b3_age        (b3_age[7:0]),
        .b3_size       (b3_size[1:0]),
        .b3_signed     (b3_signed[0]),
        .b3_offset     (b3_offset[3:0]),
        .b3_line_cross (b3_line_cross[0]),
        .b3_line       (b3_line[5:0]),
        .b3_vtag       (b3_vtag[13:0]),
        .b3_frame      (b3_frame[27:0])
    );

    l1d_shadow u_shadow1 (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .t_valid       (a_valid[1]),
        .t_outcome     (t_outcome[3:2]),
        .t_age         (a_age[15:8]),
        .t_size        (a_size[3:2]),
        .t_signed      (a_signed[1]),
        .t_offset      (a_address[51:48]),
        .t_line_cross  (a_line_cross[1]),
        .t_line        (a_address[59:54]),
        .t_vtag        (a_address[73:60]),
        .t_frame       (frame[55:28]),
        .b3_valid      (b3_valid[1]),
        .b3_outcome    (b3_outcome[3:2]),
        .b3_age        (b3_age[15:8]),
        .b3_size       (b3_size[3:2]),
        .b3_signed     (b3_signed[1]),
        .b3_offset     (b3_offset[7:4]),
        .b3_line_cross (b3_line_cross[1]),
        .b3_line       (b3_line[11:6]),
        .b3_vtag       (b3_vtag[27:14]),
        .b3_frame      (b3_frame[55:28])
    );

    l1d_shadow u_shadow2 (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .t_valid       (a_valid[2]),
        .t_outcome     (t_outcome[5:4]),
        .t_age         (a_age[23:16]),
        .t_size        (a_size[5:4]),
        .t_signed      (a_signed[2]),
        .t_offset      (a_address[99:96]),
        .t_line_cross  (a_line_cross[2]),
        .t_line        (a_address[107:102]),
        .t_vtag        (a_address[121:108]),
        .t_frame       (frame[83:56]),
        .b3_valid      (b3_valid[2]),
        .b3_outcome    (b3_outcome[5:4]),
        .b3_age        (b3_age[23:16]),
        .b3_size       (b3_size[5:4]),
        .b3_signed     (b3_signed[2]),
        .b3_offset     (b3_offset[11:8]),
        .b3_line_cross (b3_line_cross[2]),
        .b3_line       (b3_line[17:12]),
        .b3_vtag       (b3_vtag[41:28]),
        .b3_frame      (b3_frame[83:56])
    );

    l1d_shadow u_shadow3 (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .t_valid       (a_valid[3]),
        .t_outcome     (t_outcome[7:6]),
        .t_age         (a_age[31:24]),
        .t_size        (a_size[7:6]),
        .t_signed      (a_signed[3]),
        .t_offset      (a_address[147:144]),
        .t_line_cross  (a_line_cross[3]),
        .t_line        (a_address[155:150]),
        .t_vtag        (a_address[169:156]),
        .t_frame       (frame[111:84]),
        .b3_valid      (b3_valid[3]),
        .b3_outcome    (b3_outcome[7:6]),
        .b3_age        (b3_age[31:24]),
        .b3_size       (b3_size[7:6]),
        .b3_signed     (b3_signed[3]),
        .b3_offset     (b3_offset[15:12]),
        .b3_line_cross (b3_line_cross[3]),
        .b3_line       (b3_line[23:18]),
        .b3_vtag       (b3_vtag[55:42]),
        .b3_frame      (b3_frame[111:84])
    );
    // ======================================================================
    // W stage
    // ======================================================================

    wire [255:0] load_data;
    wire [3:0]   bank_hit;
    wire [3:0]   bank_miss_low;
    wire [3:0]   bank_miss_high;
    wire [3:0]   bank_mispredict;

    l1d_xbar u_xbar (
        .rsp_data       (rsp_data),
        .rsp_hit        (rsp_hit),
        .rsp_miss       (rsp_miss),
        .rsp_mispredict (rsp_mispredict),
        .bank           ({b3_line[20:18], b3_line[14:12], b3_line[8:6], b3_line[2:0]}),
        .line_cross     (b3_line_cross),
        .offset         (b3_offset),
        .size           (b3_size),
        .signed_load    (b3_signed),
        .data           (load_data),
        .hit            (bank_hit),
        .miss_low       (bank_miss_low),
        .miss_high      (bank_miss_high),
        .mispredict     (bank_mispredict)
    );

    wire [7:0]   missing;
    wire [3:0]   w_page_cross;
    wire [47:0]  miss_index;
    wire [111:0] miss_vtags;
    wire [7:0]   line_ok;

    l1d_writeback u_writeback0 (
        .clk             (clk),
        .rst_q           (rst_q),
        .scan_en         (scan_en),
        .b3_valid        (b3_valid[0]),
        .b3_outcome      (b3_outcome[1:0]),
        .b3_age          (b3_age[7:0]),
        .b3_line_cross   (b3_line_cross[0]),
        .b3_line         (b3_line[5:0]),
        .b3_vtag         (b3_vtag[13:0]),
        .load_data       (load_data[63:0]),
        .bank_hit        (bank_hit[0]),
        .bank_miss_low   (bank_miss_low[0]),
        .bank_miss_high  (bank_miss_high[0]),
        .bank_mispredict (bank_mispredict[0]),
        .missing_low     (missing[0]),
        .missing_high    (missing[1]),
        .page_cross      (w_page_cross[0]),
        .index_low       (miss_index[5:0]),
        .index_high      (miss_index[11:6]),
        .vtag_low        (miss_vtags[13:0]),
        .vtag_high       (miss_vtags[27:14]),
        .line_ok_low     (line_ok[0]),
        .line_ok_high    (line_ok[1]),
        .conflict        (conflict[0]),
        .mispredict      (mispredict[0]),
        .finished        (finished[0]),
        .wb_valid        (wb0_valid),
        .wb_data         (wb0_data),
        .wb_hit          (wb0_hit),
        .wb_miss         (wb0_miss),
        .wb_replay       (wb0_replay),
        .wb_age          (wb0_age)
    );

    l1d_writeback u_writeback1 (
        .clk             (clk),
        .rst_q           (rst_q),
        .scan_en         (scan_en),
        .b3_valid        (b3_valid[1]),
        .b3_outcome      (b3_outcome[3:2]),
        .b3_age          (b3_age[15:8]),
        .b3_line_cross   (b3_line_cross[1]),
        .b3_line         (b3_line[11:6]),
        .b3_vtag         (b3_vtag[27:14]),
        .load_data       (load_data[127:64]),
        .bank_hit        (bank_hit[1]),
        .bank_miss_low   (bank_miss_low[1]),
        .bank_miss_high  (bank_miss_high[1]),
        .bank_mispredict (bank_mispredict[1]),
        .missing_low     (missing[2]),
        .missing_high    (missing[3]),
        .page_cross      (w_page_cross[1]),
        .index_low       (miss_index[17:12]),
        .index_high      (miss_index[23:18]),
        .vtag_low        (miss_vtags[41:28]),
        .vtag_high       (miss_vtags[55:42]),
        .line_ok_low     (line_ok[2]),
        .line_ok_high    (line_ok[3]),
        .conflict        (conflict[1]),
        .mispredict      (mispredict[1]),
        .finished        (finished[1]),
        .wb_valid        (wb1_valid),
        .wb_data         (wb1_data),
        .wb_hit          (wb1_hit),
        .wb_miss         (wb1_miss),
        .wb_replay       (wb1_replay),
        .wb_age          (wb1_age)
    );

    l1d_writeback u_writeback2 (
        .clk             (clk),
        .rst_q           (rst_q),
        .scan_en         (scan_en),
        .b3_valid        (b3_valid[2]),
        .b3_outcome      (b3_outcome[5:4]),
        .b3_age          (b3_age[23:16]),
        .b3_line_cross   (b3_line_cross[2]),
        .b3_line         (b3_line[17:12]),
        .b3_vtag         (b3_vtag[41:28]),
        .load_data       (load_data[191:128]),
        .bank_hit        (bank_hit[2]),
        .bank_miss_low   (bank_miss_low[2]),
        .bank_miss_high  (bank_miss_high[2]),
        .bank_mispredict (bank_mispredict[2]),
        .missing_low     (missing[4]),
        .missing_high    (missing[5]),
        .page_cross      (w_page_cross[2]),
        .index_low       (miss_index[29:24]),
        .index_high      (miss_index[35:30]),
        .vtag_low        (miss_vtags[69:56]),
        .vtag_high       (miss_vtags[83:70]),
        .line_ok_low     (line_ok[4]),
        .line_ok_high    (line_ok[5]),
        .conflict        (conflict[2]),
        .mispredict      (mispredict[2]),
        .finished        (finished[2]),
        .wb_valid        (wb2_valid),
        .wb_data         (wb2_data),
        .wb_hit          (wb2_hit),
        .wb_miss         (wb2_miss),
        .wb_replay       (wb2_replay),
        .wb_age          (wb2_age)
    );

    l1d_writeback u_writeback3 (
        .clk             (clk),
        .rst_q           (rst_q),
        .scan_en         (scan_en),
        .b3_valid        (b3_valid[3]),
        .b3_outcome      (b3_outcome[7:6]),
        .b3_age          (b3_age[31:24]),
        .b3_line_cross   (b3_line_cross[3]),
        .b3_line         (b3_line[23:18]),
        .b3_vtag         (b3_vtag[55:42]),
        .load_data       (load_data[255:192]),
        .bank_hit        (bank_hit[3]),
        .bank_miss_low   (bank_miss_low[3]),
        .bank_miss_high  (bank_miss_high[3]),
        .bank_mispredict (bank_mispredict[3]),
        .missing_low     (missing[6]),
        .missing_high    (missing[7]),
        .page_cross      (w_page_cross[3]),
        .index_low       (miss_index[41:36]),
        .index_high      (miss_index[47:42]),
        .vtag_low        (miss_vtags[97:84]),
        .vtag_high       (miss_vtags[111:98]),
        .line_ok_low     (line_ok[6]),
        .line_ok_high    (line_ok[7]),
        .conflict        (conflict[3]),
        .mispredict      (mispredict[3]),
        .finished        (finished[3]),
        .wb_valid        (wb3_valid),
        .wb_data         (wb3_data),
        .wb_hit          (wb3_hit),
        .wb_miss         (wb3_miss),
        .wb_replay       (wb3_replay),
        .wb_age          (wb3_age)
    );
    // Miss queue
    l1d_missq u_missq (
        .clk         (clk),
        .rst_q       (rst_q),
        .scan_en     (scan_en),
        .missing     (missing),
        .frame       (b3_frame),
        .page_cross  (w_page_cross),
        .fifth_frame (b3_fifth_frame),
        .line_index  (miss_index),
        .vtag        (miss_vtags),
        .line_ok     (line_ok),
        .fill_mark   (pending_valid & (pending_beat == 2'd3)),
        .fill_line   (pending_line),
        .miss_valid  (miss_valid),
        .miss_ready  (miss_ready),
        .miss_line   (miss_line),
        .miss_vtag   (miss_vtag)
    );

    // Retrain owner
    l1d_retrain u_retrain (
        .clk          (clk),
        .rst_q        (rst_q),
        .t_age        (a_age),
        .permit       (permit),
        .owned        (owned),
        .w_valid      (b3_valid),
        .w_age        (b3_age),
        .w_mispredict (mispredict),
        .w_finished   (finished)
    );

    // ======================================================================
    // Scan
    // ======================================================================

    // The top's own chains are stitched after synthesis
    assign scan_out[39:32] = 8'd0;

endmodule
