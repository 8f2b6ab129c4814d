// ==================================================================
//  power_up_tb.sv : both resets over a power-up register request
// ==================================================================

`timescale 1ns/1ps

module power_up_tb;

    localparam real CORE_NS      = 1.25;
    localparam int  MIN_CORE     = 4;
    localparam int  MIN_REGISTER = 4;
    localparam int  SWEEPS       = 5;
    localparam int  POINTS       = 36;
    localparam real FIRST_PHASE  = 0.107;
    localparam real PHASE_STEP   = 0.28;
    localparam int  ACK_LIMIT    = 8;
    localparam real WATCHDOG_NS  = 200000.0;

    // reg_clk runs 7 ps a cycle slower than eight clk cycles, so that its
    // edges move across the core's over the transfers of a point.
    localparam real REGISTER_NS  = 10.007;

    localparam logic [3:0] CTRL        = 4'd0;
    localparam logic [3:0] CONFLICTS   = 4'd1;
    localparam logic [3:0] MISPREDICTS = 4'd2;

    // ---- stimulus ------------------------------------------------------

    logic        rst_n     = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [3:0]  reg_addr  = 4'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // ---- clocks --------------------------------------------------------

    logic    clk      = 1'b0;
    logic    reg_clk  = 1'b0;
    realtime reg_rise = 3.0;

    initial forever #(CORE_NS / 2.0) clk = ~clk;

    // reg_rise holds the next rising edge of reg_clk. Each point moves it
    // later while reg_clk is low, which stretches that low phase and sets
    // the phase of the edges that follow.
    initial forever begin
        while (reg_rise - $realtime > 0.0005) #(reg_rise - $realtime);
        reg_clk = 1'b1;
        #(REGISTER_NS / 2.0);
        reg_clk = 1'b0;
        reg_rise = reg_rise + REGISTER_NS;
    end

    // ---- design --------------------------------------------------------

    l1d dut (
        .iss0_valid (1'b0), .iss0_base (48'd0), .iss0_offset (12'd0),
        .iss0_size (2'd0), .iss0_signed (1'b0), .iss0_age (8'd0),
        .iss1_valid (1'b0), .iss1_base (48'd0), .iss1_offset (12'd0),
        .iss1_size (2'd0), .iss1_signed (1'b0), .iss1_age (8'd0),
        .iss2_valid (1'b0), .iss2_base (48'd0), .iss2_offset (12'd0),
        .iss2_size (2'd0), .iss2_signed (1'b0), .iss2_age (8'd0),
        .iss3_valid (1'b0), .iss3_base (48'd0), .iss3_offset (12'd0),
        .iss3_size (2'd0), .iss3_signed (1'b0), .iss3_age (8'd0),
        .wb0_valid (), .wb0_data (), .wb0_hit (), .wb0_miss (), .wb0_replay (), .wb0_age (),
        .wb1_valid (), .wb1_data (), .wb1_hit (), .wb1_miss (), .wb1_replay (), .wb1_age (),
        .wb2_valid (), .wb2_data (), .wb2_hit (), .wb2_miss (), .wb2_replay (), .wb2_age (),
        .wb3_valid (), .wb3_data (), .wb3_hit (), .wb3_miss (), .wb3_replay (), .wb3_age (),
        .fill_valid (1'b0), .fill_ready (), .fill_line (34'd0), .fill_vtag (14'd0),
        .fill_beat (2'd0), .fill_data (128'd0),
        .miss_valid (), .miss_ready (1'b1), .miss_line (), .miss_vtag (),
        .tlbreq_valid (), .tlbreq_ready (1'b1), .tlbreq_vpn (),
        .tlbfill_valid (1'b0), .tlbfill_ready (), .tlbfill_vpn (36'd0),
        .tlbfill_ppn (28'd0), .tlbfill_fault (1'b0),
        .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req),
        .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .clk (clk), .rst_n (rst_n),
        .scan_en (1'b0), .scan_mode (1'b0), .scan_in (40'd0), .scan_out ()
    );

    // ---- monitors ------------------------------------------------------

    realtime clk_rise       = 0.0;
    realtime first_reg_rise = 0.0;
    logic    awaiting_reg   = 1'b0;
    int      core_up        = 0;
    int      core_low       = 0;
    int      register_low   = 0;
    logic    watching       = 1'b0;
    int      stray          = 0;

    always @(posedge clk) begin
        clk_rise = $realtime;
        core_up  = rst_n ? core_up + 1 : 0;
        if (!rst_n) core_low++;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) register_low++;
        if (awaiting_reg) begin
            first_reg_rise = $realtime;
            awaiting_reg   = 1'b0;
        end
    end

    // The core leaves its reset at the third clk edge after rst_n rises.
    // The strobe is sampled at the falling edge, half a cycle before the
    // edge at which it acts, so counting starts at the fourth edge.
    always @(negedge clk)
        if (watching && core_up >= 3 && dut.u_regs.access) stray++;

    // ---- results -------------------------------------------------------

    int errors = 0;
    int points = 0;
    int sweeps = 0;

    task automatic error(input string where, input string what);
        errors++;
        if (errors <= 200) $display("ERROR %s: %s", where, what);
    endtask

    function automatic string register_name(input logic [3:0] number);
        case (number)
            CTRL:      return "CTRL";
            CONFLICTS: return "CONFLICTS";
            default:   return "MISPREDICTS";
        endcase
    endfunction

    // ---- register port -------------------------------------------------

    // Inputs change at the falling edge of reg_clk and reg_ack is sampled
    // there, half a cycle after it changes. The first request ends the
    // window in which core side accesses are counted.
    task automatic register_read(input string where, input logic [3:0] number,
                                 output logic [31:0] value);
        int cycles = 0;

        @(negedge reg_clk);
        if (reg_ack !== 1'b0)
            error(where, $sformatf("reg_ack high before the %s read", register_name(number)));
        watching  = 1'b0;
        reg_write = 1'b0;
        reg_addr  = number;
        reg_wdata = $urandom;
        reg_req   = 1'b1;

        do begin
            @(negedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
        value = reg_rdata;
        if (reg_ack !== 1'b1) begin
            error(where, $sformatf("no acknowledge of the %s read in %0d reg_clk cycles",
                                   register_name(number), ACK_LIMIT));
            value = 32'hffff_ffff;
        end
        reg_req = 1'b0;

        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
            @(negedge reg_clk);
            cycles++;
        end
        if (reg_ack !== 1'b0)
            error(where, $sformatf("reg_ack of the %s read still high after %0d reg_clk cycles",
                                   register_name(number), ACK_LIMIT));
    endtask

    // ---- random start --------------------------------------------------

    // Built with --x-initial unique and run with +verilator+rand+reset+2,
    // every flop without an initializer starts at a random value. Three
    // words of the register block that no reset reaches show whether it did.
    initial begin
        $display("note random start: snapshot %08h, conflicts %08h, mispredicts %08h, hold %b %h %h",
                 dut.u_regs.snapshot, dut.u_regs.conflicts, dut.u_regs.mispredicts,
                 dut.u_regs.hold_write, dut.u_regs.hold_addr, dut.u_regs.hold_wdata);
        if (dut.u_regs.snapshot == 0 && dut.u_regs.conflicts == 0 && dut.u_regs.mispredicts == 0)
            error("random start", "flops start at 0, run with +verilator+rand+reset+2");
    end

    // ---- one point -----------------------------------------------------

    // The request level and both stages of the core side's synchronizer
    // are 1 and the held words hold a transfer that the register side never
    // captured. CTRL, the counters and rst_q start at random values. Both
    // resets fall at t0, offset after a clk edge, and each rises after its
    // minimum length. The first reg_clk edge after t0 comes phase later.
    task automatic run_point(input string name, input logic write, input logic [3:0] number,
                             input logic [4:0] wdata, input bit scramble, input real offset,
                             input real phase);
        realtime     now;
        realtime     t0;
        realtime     t0_offset;
        realtime     planned_offset = offset < 0.0 ? offset + CORE_NS : offset;
        realtime     measured;
        string       where;
        logic [31:0] ctrl_read;
        logic [31:0] conflicts_read;
        logic [31:0] mispredicts_read;
        logic        held;

        logic [4:0]  power_ctrl        = 5'($urandom_range(0, 30));
        logic [31:0] power_conflicts   = $urandom | 32'd1;
        logic [31:0] power_mispredicts = $urandom | 32'd1;
        logic        power_rst_q       = 1'($urandom);
        logic        power_ack_level   = 1'($urandom);
        logic [1:0]  power_ack_sync    = 2'($urandom);
        logic        power_reg_ack     = 1'($urandom);
        logic [31:0] power_rdata       = $urandom;
        logic [31:0] power_snapshot    = $urandom;

        // t0 placement. The 1 ps wait lets the clock process move reg_rise
        // on before it is set here.
        @(negedge reg_clk);
        #0.001;
        now = $realtime;
        t0  = CORE_NS / 2.0 + offset
            + CORE_NS * $ceil((now + 2.0 * REGISTER_NS - CORE_NS / 2.0) / CORE_NS);
        reg_rise = t0 + phase - REGISTER_NS;

        // The power-up state is written into the flops 1 ps before t0, with
        // no clock edge in between. In Verilator 5.046 a force and release
        // does not hold on the synchronizer stages.
        #(t0 - 0.001 - $realtime);
        dut.u_regs.request_level         = 1'b1;
        dut.u_regs.u_request_sync.stage1 = 1'b1;
        dut.u_regs.u_request_sync.stage2 = 1'b1;
        dut.u_regs.hold_write            = write;
        dut.u_regs.hold_addr             = number;
        dut.u_regs.hold_wdata            = wdata;
        dut.u_regs.ctrl                  = power_ctrl;
        dut.u_regs.conflicts             = power_conflicts;
        dut.u_regs.mispredicts           = power_mispredicts;
        dut.rst_q                        = power_rst_q;
        if (scramble) begin
            dut.u_regs.ack_level         = power_ack_level;
            dut.u_regs.u_ack_sync.stage1 = power_ack_sync[0];
            dut.u_regs.u_ack_sync.stage2 = power_ack_sync[1];
            dut.u_regs.reg_ack           = power_reg_ack;
            dut.u_regs.reg_rdata         = power_rdata;
            dut.u_regs.snapshot          = power_snapshot;
        end

        #(t0 - $realtime);
        held = dut.u_regs.request_level === 1'b1
            && dut.u_regs.u_request_sync.stage1 === 1'b1
            && dut.u_regs.u_request_sync.stage2 === 1'b1
            && dut.u_regs.hold_write === write && dut.u_regs.hold_addr === number
            && dut.u_regs.hold_wdata === wdata && dut.u_regs.ctrl === power_ctrl
            && dut.u_regs.conflicts === power_conflicts
            && dut.u_regs.mispredicts === power_mispredicts && dut.rst_q === power_rst_q;
        if (scramble)
            held &= dut.u_regs.ack_level === power_ack_level
                 && dut.u_regs.u_ack_sync.stage1 === power_ack_sync[0]
                 && dut.u_regs.u_ack_sync.stage2 === power_ack_sync[1]
                 && dut.u_regs.reg_ack === power_reg_ack
                 && dut.u_regs.reg_rdata === power_rdata
                 && dut.u_regs.snapshot === power_snapshot;

        // both resets
        t0        = $realtime;
        t0_offset = t0 - clk_rise;
        rst_n        = 1'b0;
        reg_rst_n    = 1'b0;
        core_up      = 0;
        core_low     = 0;
        register_low = 0;
        stray        = 0;
        awaiting_reg = 1'b1;
        watching     = 1'b1;
        fork
            #(MIN_CORE * CORE_NS) rst_n = 1'b1;
            #(MIN_REGISTER * REGISTER_NS) reg_rst_n = 1'b1;
        join

        measured = first_reg_rise - t0;
        where    = $sformatf("sweep %s, first reg_clk edge %.3f ns after t0", name, measured);
        if (!held)
            error(where, "power-up state not held up to t0");
        if (measured < phase - 0.002 || measured > phase + 0.002)
            error(where, $sformatf("reg_clk edge planned at %.3f ns", phase));
        if (t0_offset < planned_offset - 0.002 || t0_offset > planned_offset + 0.002)
            error(where, $sformatf("t0 %.3f ns after a clk edge, planned %.3f ns", t0_offset, planned_offset));
        if (core_low != MIN_CORE || register_low != MIN_REGISTER)
            error(where, $sformatf("resets held over %0d clk and %0d reg_clk edges", core_low, register_low));

        // reads
        repeat (3) @(posedge reg_clk);
        register_read(where, CTRL, ctrl_read);
        register_read(where, CONFLICTS, conflicts_read);
        register_read(where, MISPREDICTS, mispredicts_read);

        if (ctrl_read !== 32'h1f || conflicts_read !== 32'd0 || mispredicts_read !== 32'd0)
            error(where, $sformatf("CTRL 0x%02h, CONFLICTS %0d, MISPREDICTS %0d after both resets",
                                   ctrl_read, conflicts_read, mispredicts_read));
        if (stray != 0)
            error(where, $sformatf("core side accessed %0d times with no transfer captured", stray));

        points++;
    endtask

    // ---- deposit check -------------------------------------------------

    // A written flop must be the one that the logic reads, not a copy kept
    // for the bench. With both resets released and the crossing idle, CTRL
    // and the counters read back as written, and a deposited request with
    // the held words of a CTRL write is carried out.
    task automatic check_deposit();
        logic [31:0] value [3];

        @(negedge reg_clk);
        dut.u_regs.ctrl        = 5'h15;
        dut.u_regs.conflicts   = 32'h1234_5678;
        dut.u_regs.mispredicts = 32'h0bad_cafe;
        register_read("deposit check", CTRL, value[0]);
        register_read("deposit check", CONFLICTS, value[1]);
        register_read("deposit check", MISPREDICTS, value[2]);
        if (value[0] !== 32'h15 || value[1] !== 32'h1234_5678 || value[2] !== 32'h0bad_cafe)
            error("deposit check", $sformatf({"CTRL 0x%02h, CONFLICTS 0x%08h, MISPREDICTS 0x%08h read, ",
                                              "0x15, 0x12345678 and 0x0badcafe written"},
                                             value[0], value[1], value[2]));

        @(negedge reg_clk);
        dut.u_regs.hold_write            = 1'b1;
        dut.u_regs.hold_addr             = CTRL;
        dut.u_regs.hold_wdata            = 5'h0b;
        dut.u_regs.request_level         = 1'b1;
        dut.u_regs.u_request_sync.stage1 = 1'b1;
        dut.u_regs.u_request_sync.stage2 = 1'b1;
        // the transfer ends in about six reg_clk cycles
        repeat (12) @(negedge reg_clk);
        register_read("deposit check", CTRL, value[0]);
        if (value[0] !== 32'h0b)
            error("deposit check", $sformatf("CTRL 0x%02h after a deposited write of 0x0b", value[0]));
    endtask

    // ---- sweeps --------------------------------------------------------

    task automatic run_sweep(input string name, input string what, input logic write,
                             input logic [3:0] number, input logic [4:0] wdata, input bit scramble,
                             input real offset);
        int failed = 0;

        for (int step = 0; step < POINTS; step++) begin
            int errors_before = errors;
            run_point(name, write, number, wdata, scramble, offset,
                      FIRST_PHASE + step * PHASE_STEP);
            if (errors != errors_before) failed++;
        end
        $display("note sweep %s, %s, t0 %.3f ns after a clk edge: %0d points, %0d failed",
                 name, what, offset, POINTS, failed);
        sweeps++;
    endtask

    initial begin
        #(2.0 * REGISTER_NS);
        run_sweep("a", "CTRL write of 0x01", 1'b1, CTRL, 5'h01, 1'b0, 0.4);
        run_sweep("b", "CONFLICTS clear", 1'b1, CONFLICTS, 5'($urandom), 1'b0, 0.4);
        run_sweep("c", "CTRL read, crossing at random", 1'b0, CTRL, 5'($urandom), 1'b1, 0.4);
        run_sweep("d1", "CTRL write of 0x01", 1'b1, CTRL, 5'h01, 1'b0, -0.010);
        run_sweep("d2", "CTRL write of 0x01", 1'b1, CTRL, 5'h01, 1'b0, 0.010);
        check_deposit();

        if (errors == 0 && points == SWEEPS * POINTS)
            $display("POWER-UP PASS: %0d points in %0d sweeps", points, sweeps);
        else
            $display("POWER-UP FAIL: %0d errors in %0d points", errors, points);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog: %0d points done at %.0f ns", points, $realtime);
        $display("POWER-UP FAIL: watchdog, %0d errors in %0d points", errors, points);
        $finish;
    end

endmodule
