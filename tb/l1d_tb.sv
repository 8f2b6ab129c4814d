// ===========================================================================
// l1d_tb.sv  top-level testbench of l1d
// ===========================================================================

`include "l1d_ref.sv"

module l1d_tb;

    // ======================================================================
    // Run control
    // ======================================================================

    real    period_ns;
    real    reg_half_ns;
    string  test_name;
    int     seed;
    longint cycle;
    int     bench_errors;
    logic   clk;
    logic   reg_clk;
    logic   rst_n;
    logic   reg_rst_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
        if (!$value$plusargs("test=%s", test_name)) test_name = "ports";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        // The register clock runs 0.2% slow, so its phase sweeps the core clock
        reg_half_ns = 4.0 * period_ns * 0.998;
    end

    initial begin
        clk = 1'b0;
        #(0.01);
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        reg_clk = 1'b0;
        #(0.37);
        forever #(reg_half_ns) reg_clk = ~reg_clk;
    end

    initial begin
        cycle        = 0;
        bench_errors = 0;
    end

    always @(posedge clk) cycle <= cycle + 1;

    task automatic error(input string text);
        bench_errors++;
        if (bench_errors <= 30) $display("CHECK cycle %0d: %s", cycle, text);
    endtask

    // ======================================================================
    // Design
    // ======================================================================

    logic [3:0]   iss_valid;
    logic [47:0]  iss_base [4];
    logic [11:0]  iss_offset [4];
    logic [1:0]   iss_size [4];
    logic [3:0]   iss_signed;
    logic [7:0]   iss_age [4];
    logic [3:0]   iss_either;
    logic         fill_valid;
    logic [33:0]  fill_line;
    logic [13:0]  fill_vtag;
    logic [1:0]   fill_beat;
    logic [127:0] fill_data;
    logic         miss_ready;
    logic         tlbreq_ready;
    logic         tlbfill_valid;
    logic [35:0]  tlbfill_vpn;
    logic [27:0]  tlbfill_ppn;
    logic         tlbfill_fault;
    logic         reg_req;
    logic         reg_write;
    logic [3:0]   reg_addr;
    logic [31:0]  reg_wdata;

    wire  [3:0]   wb_valid;
    wire  [63:0]  wb_data [4];
    wire  [3:0]   wb_hit;
    wire  [3:0]   wb_miss;
    wire  [3:0]   wb_replay;
    wire  [7:0]   wb_age [4];
    wire          fill_ready;
    wire          miss_valid;
    wire  [33:0]  miss_line;
    wire  [13:0]  miss_vtag;
    wire          tlbreq_valid;
    wire  [35:0]  tlbreq_vpn;
    wire          tlbfill_ready;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [39:0]  scan_out;

    l1d dut (
        .iss0_valid    (iss_valid[0]),
        .iss0_base     (iss_base[0]),
        .iss0_offset   (iss_offset[0]),
        .iss0_size     (iss_size[0]),
        .iss0_signed   (iss_signed[0]),
        .iss0_age      (iss_age[0]),
        .iss1_valid    (iss_valid[1]),
        .iss1_base     (iss_base[1]),
        .iss1_offset   (iss_offset[1]),
        .iss1_size     (iss_size[1]),
        .iss1_signed   (iss_signed[1]),
        .iss1_age      (iss_age[1]),
        .iss2_valid    (iss_valid[2]),
        .iss2_base     (iss_base[2]),
        .iss2_offset   (iss_offset[2]),
        .iss2_size     (iss_size[2]),
        .iss2_signed   (iss_signed[2]),
        .iss2_age      (iss_age[2]),
        .iss3_valid    (iss_valid[3]),
        .iss3_base     (iss_base[3]),
        .iss3_offset   (iss_offset[3]),
        .iss3_size     (iss_size[3]),
        .iss3_signed   (iss_signed[3]),
        .iss3_age      (iss_age[3]),
        .wb0_valid     (wb_valid[0]),
        .wb0_data      (wb_data[0]),
        .wb0_hit       (wb_hit[0]),
        .wb0_miss      (wb_miss[0]),
        .wb0_replay    (wb_replay[0]),
        .wb0_age       (wb_age[0]),
        .wb1_valid     (wb_valid[1]),
        .wb1_data      (wb_data[1]),
        .wb1_hit       (wb_hit[1]),
        .wb1_miss      (wb_miss[1]),
        .wb1_replay    (wb_replay[1]),
        .wb1_age       (wb_age[1]),
        .wb2_valid     (wb_valid[2]),
        .wb2_data      (wb_data[2]),
        .wb2_hit       (wb_hit[2]),
        .wb2_miss      (wb_miss[2]),
        .wb2_replay    (wb_replay[2]),
        .wb2_age       (wb_age[2]),
        .wb3_valid     (wb_valid[3]),
        .wb3_data      (wb_data[3]),
        .wb3_hit       (wb_hit[3]),
        .wb3_miss      (wb_miss[3]),
        .wb3_replay    (wb_replay[3]),
        .wb3_age       (wb_age[3]),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_line     (fill_line),
        .fill_vtag     (fill_vtag),
        .fill_beat     (fill_beat),
        .fill_data     (fill_data),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_line     (miss_line),
        .miss_vtag     (miss_vtag),
        .tlbreq_valid  (tlbreq_valid),
        .tlbreq_ready  (tlbreq_ready),
        .tlbreq_vpn    (tlbreq_vpn),
        .tlbfill_valid (tlbfill_valid),
        .tlbfill_ready (tlbfill_ready),
        .tlbfill_vpn   (tlbfill_vpn),
        .tlbfill_ppn   (tlbfill_ppn),
        .tlbfill_fault (tlbfill_fault),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (40'd0),
        .scan_out      (scan_out)
    );

    // ======================================================================
    // Outputs sampled between edges
    // ======================================================================

    logic [3:0]   seen_wb_valid;
    logic [63:0]  seen_wb_data [4];
    logic [3:0]   seen_wb_hit;
    logic [3:0]   seen_wb_miss;
    logic [3:0]   seen_wb_replay;
    logic [7:0]   seen_wb_age [4];
    logic         seen_fill_ready;
    logic         seen_miss_valid;
    logic [33:0]  seen_miss_line;
    logic [13:0]  seen_miss_vtag;
    logic         seen_tlbreq_valid;
    logic [35:0]  seen_tlbreq_vpn;
    logic         seen_tlbfill_ready;

    task automatic sample_outputs();
        seen_wb_valid      = wb_valid;
        seen_wb_hit        = wb_hit;
        seen_wb_miss       = wb_miss;
        seen_wb_replay     = wb_replay;
        for (int p = 0; p < 4; p++) begin
            seen_wb_data[p] = wb_data[p];
            seen_wb_age[p]  = wb_age[p];
        end
        seen_fill_ready    = fill_ready;
        seen_miss_valid    = miss_valid;
        seen_miss_line     = miss_line;
        seen_miss_vtag     = miss_vtag;
        seen_tlbreq_valid  = tlbreq_valid;
        seen_tlbreq_vpn    = tlbreq_vpn;
        seen_tlbfill_ready = tlbfill_ready;
    endtask

    // ======================================================================
    // Reference model
    // ======================================================================

    logic [3:0]  model_enable;
    logic [3:0]  exp_wb_valid;
    logic [63:0] exp_wb_data [4];
    logic [3:0]  exp_wb_hit;
    logic [3:0]  exp_wb_miss;
    logic [3:0]  exp_wb_replay;
    logic [7:0]  exp_wb_age [4];
    logic        exp_fill_ready;
    logic        exp_tlbreq_valid;
    logic [35:0] exp_tlbreq_vpn;
    int          model_errors;
    longint      model_conflicts;
    longint      model_mispredicts;

    l1d_ref u_ref (
        .clk               (clk),
        .rst_n             (rst_n),
        .enable            (model_enable),
        .iss_valid         (iss_valid),
        .iss_base          (iss_base),
        .iss_offset        (iss_offset),
        .iss_size          (iss_size),
        .iss_signed        (iss_signed),
        .iss_age           (iss_age),
        .iss_either        (iss_either),
        .fill_valid        (fill_valid),
        .fill_line         (fill_line),
        .fill_vtag         (fill_vtag),
        .fill_beat         (fill_beat),
        .fill_data         (fill_data),
        .miss_ready        (miss_ready),
        .tlbreq_ready      (tlbreq_ready),
        .tlbfill_valid     (tlbfill_valid),
        .tlbfill_vpn       (tlbfill_vpn),
        .tlbfill_ppn       (tlbfill_ppn),
        .tlbfill_fault     (tlbfill_fault),
        .dut_wb_valid      (seen_wb_valid),
        .dut_wb_data       (seen_wb_data),
        .dut_wb_hit        (seen_wb_hit),
        .dut_wb_miss       (seen_wb_miss),
        .dut_wb_replay     (seen_wb_replay),
        .dut_wb_age        (seen_wb_age),
        .dut_fill_ready    (seen_fill_ready),
        .dut_miss_valid    (seen_miss_valid),
        .dut_miss_line     (seen_miss_line),
        .dut_miss_vtag     (seen_miss_vtag),
        .dut_tlbreq_valid  (seen_tlbreq_valid),
        .dut_tlbreq_vpn    (seen_tlbreq_vpn),
        .dut_tlbfill_ready (seen_tlbfill_ready),
        .exp_wb_valid      (exp_wb_valid),
        .exp_wb_data       (exp_wb_data),
        .exp_wb_hit        (exp_wb_hit),
        .exp_wb_miss       (exp_wb_miss),
        .exp_wb_replay     (exp_wb_replay),
        .exp_wb_age        (exp_wb_age),
        .exp_fill_ready    (exp_fill_ready),
        .exp_tlbreq_valid  (exp_tlbreq_valid),
        .exp_tlbreq_vpn    (exp_tlbreq_vpn),
        .errors            (model_errors),
        .conflicts         (model_conflicts),
        .mispredicts       (model_mispredicts)
    );

    // ======================================================================
    // Memory and page table
    // ======================================================================

    logic [1:0]  page_kind [logic [35:0]];
    logic [27:0] page_frame [logic [35:0]];
    int          line_version [logic [33:0]];
    logic        page_faulted [logic [35:0]];

    function automatic logic [63:0] mix(input logic [63:0] value);
        logic [63:0] x;
        x = value ^ (value >> 31);
        x = x * 64'h9E37_79B9_7F4A_7C15;
        x = x ^ (x >> 29);
        x = x * 64'hBF58_476D_1CE4_E5B9;
        return x ^ (x >> 32);
    endfunction

    // Pages with VPN[35:32] = 0xE have no translation unless mapped explicitly
    function automatic logic page_faults(input logic [35:0] vpn);
        if (page_kind.exists(vpn)) return page_kind[vpn] == 2'd2;
        return vpn[35:32] == 4'hE;
    endfunction

    function automatic logic [27:0] page_ppn(input logic [35:0] vpn);
        if (page_kind.exists(vpn) && page_kind[vpn] == 2'd1) return page_frame[vpn];
        return (vpn[27:0] * 28'h9E3_779B) ^ {vpn[35:28], 20'h5_A5A5};
    endfunction

    task automatic map_page(input logic [35:0] vpn, input logic [27:0] ppn);
        page_kind[vpn]  = 2'd1;
        page_frame[vpn] = ppn;
    endtask

    task automatic unmap_page(input logic [35:0] vpn);
        page_kind[vpn] = 2'd2;
    endtask

    function automatic logic [127:0] line_chunk(input logic [33:0] line, input logic [1:0] chunk);
        int version;
        version = line_version.exists(line) ? line_version[line] : 0;
        return {mix({line, chunk, 4'd1, version[23:0]}), mix({line, chunk, 4'd2, version[23:0]})};
    endfunction

    function automatic logic [47:0] va_of(input logic [35:0] vpn, input int line, input int offset);
        return {vpn, 12'd0} + 48'(line * 64 + offset);
    endfunction

    function automatic logic [33:0] line_of(input logic [47:0] va);
        return {page_ppn(va[47:12]), va[11:6]};
    endfunction

    // ======================================================================
    // Core: issue, replay, miss wait
    // ======================================================================

    typedef struct packed {
        logic [1:0]  port;
        logic [47:0] base;
        logic [11:0] offset;
        logic [1:0]  size;
        logic        sgn;
        logic        either;
        logic        age_set;
        logic [7:0]  age;
    } load_req_t;

    localparam int FREE   = 0;
    localparam int FLIGHT = 1;
    localparam int REPLAY = 2;
    localparam int MISSED = 3;

    load_req_t   new_loads [4][$];
    int          load_state [256];
    load_req_t   load_fields [256];
    longint      load_due [256];
    longint      load_wb_at [256];
    longint      load_born [256];
    longint      load_freed [256];
    logic        flight_valid [4][8];
    logic [7:0]  flight_age [4][8];
    longint      flight_edge [4][8];
    logic [7:0]  next_age;
    int          up_count;

    // knobs
    int          replay_min;
    int          replay_max;
    int          miss_wait_min;
    int          miss_wait_max;
    logic        remove_faulting;
    logic [3:0]  pause_mask;
    logic        workload_on;
    logic [35:0] workload_vpn;

    // loads the core drops at their next replay, as after a flush
    logic        flush_age [256];

    // ghost issue: presented once, never tracked
    longint      ghost_edge;
    load_req_t   ghost;

    // statistics
    longint      loads_done;
    longint      hits_seen;
    longint      misses_seen;
    longint      replays_seen;
    longint      window_start;
    longint      window_end;
    longint      window_hits;
    int          use_cycles;

    // lines kept free of new loads while an unsolicited fill runs
    logic [33:0] blocked_line;
    longint      blocked_until;

    // register side to core: ports that must not issue while CTRL changes
    logic [3:0]  ctrl_avoid;

    initial begin
        for (int a = 0; a < 256; a++) begin
            load_state[a] = FREE;
            load_freed[a] = -1000;
            flush_age[a]  = 1'b0;
        end
        for (int p = 0; p < 4; p++)
            for (int s = 0; s < 8; s++) flight_valid[p][s] = 1'b0;
        next_age        = 8'd0;
        up_count        = 0;
        replay_min      = 1;
        replay_max      = 6;
        miss_wait_min   = 12;
        miss_wait_max   = 40;
        remove_faulting = 1'b1;
        pause_mask      = '0;
        workload_on     = 1'b0;
        ghost_edge      = -1;
        loads_done      = 0;
        hits_seen       = 0;
        misses_seen     = 0;
        replays_seen    = 0;
        window_start    = -1;
        window_end      = -1;
        window_hits     = 0;
        use_cycles      = 0;
        blocked_line    = '0;
        blocked_until   = -1;
        iss_valid       = '0;
        iss_signed      = '0;
        iss_either      = '0;
        for (int p = 0; p < 4; p++) begin
            iss_base[p]   = '0;
            iss_offset[p] = '0;
            iss_size[p]   = '0;
            iss_age[p]    = '0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) up_count <= 0;
        else if (up_count < 8) up_count <= up_count + 1;
    end

    function automatic load_req_t make_load(input int port, input logic [47:0] va,
                                            input int size, input logic sgn);
        load_req_t request;
        logic [11:0] offset;
        offset = 12'($urandom_range(0, 4095));
        request         = '0;
        request.port    = port[1:0];
        request.offset  = offset;
        request.base    = va - {{36{offset[11]}}, offset};
        request.size    = size[1:0];
        request.sgn     = sgn;
        return request;
    endfunction

    task automatic push(input int port, input logic [47:0] va, input int size, input logic sgn);
        new_loads[port].push_back(make_load(port, va, size, sgn));
    endtask

    task automatic push_aged(input int port, input logic [47:0] va, input int size,
                             input logic [7:0] age);
        load_req_t request;
        request = make_load(port, va, size, 1'b0);
        request.age_set = 1'b1;
        request.age     = age;
        new_loads[port].push_back(request);
    endtask

    function automatic logic [47:0] va_of_request(input load_req_t request);
        return request.base + {{36{request.offset[11]}}, request.offset};
    endfunction

    function automatic logic touches_line(input load_req_t request, input logic [33:0] line);
        logic [47:0] va;
        logic [47:0] high;
        va   = va_of_request(request);
        high = va + 48'((1 << request.size) - 1);
        return line_of(va) == line || line_of(high) == line;
    endfunction

    function automatic int outstanding();
        int count;
        count = 0;
        for (int a = 0; a < 256; a++) if (load_state[a] != FREE) count++;
        return count;
    endfunction

    function automatic logic age_usable(input logic [7:0] age);
        logic [7:0] distance;
        if (load_state[age] != FREE || cycle - load_freed[age] < 40) return 1'b0;
        for (int a = 0; a < 256; a++)
            if (load_state[a] != FREE) begin
                distance = age - 8'(a);
                if (distance >= 8'd100 && distance <= 8'd156) return 1'b0;
            end
        return 1'b1;
    endfunction

    task automatic finish_load(input logic [7:0] age);
        load_state[age] = FREE;
        load_freed[age] = cycle;
        loads_done++;
    endtask

    task automatic generate_workload(input int port);
        logic [47:0] va;
        va = va_of(workload_vpn + 36'($urandom_range(0, 7)), $urandom_range(0, 63),
                   8 * $urandom_range(0, 7));
        push(port, va, 3, 1'b0);
    endtask

    task automatic core_step();
        longint next_edge;
        next_edge = cycle + 1;

        iss_valid  = '0;
        iss_either = '0;

        if (!rst_n) begin
            for (int a = 0; a < 256; a++)
                if (load_state[a] != FREE) begin
                    load_state[a] = FREE;
                    load_freed[a] = cycle;
                end
            for (int p = 0; p < 4; p++)
                for (int s = 0; s < 8; s++) flight_valid[p][s] = 1'b0;
        end

        // writebacks of the loads issued six edges ago
        for (int p = 0; p < 4; p++) begin
            int slot;
            logic [7:0] age;
            slot = int'((cycle + 2) % 8);
            if (cycle < 6 || !flight_valid[p][slot] || flight_edge[p][slot] != cycle - 6) continue;
            flight_valid[p][slot] = 1'b0;
            age = flight_age[p][slot];
            if (seen_wb_valid[p] && seen_wb_age[p] == age && seen_wb_hit[p]) begin
                hits_seen++;
                if (cycle > window_start && cycle <= window_end) window_hits++;
                if (cycle - flight_edge[p][slot] > use_cycles) use_cycles = int'(cycle - flight_edge[p][slot]);
                finish_load(age);
            end else if (seen_wb_valid[p] && seen_wb_age[p] == age && seen_wb_miss[p]) begin
                misses_seen++;
                load_state[age] = MISSED;
                load_wb_at[age] = cycle;
                load_due[age]   = cycle + $urandom_range(miss_wait_min, miss_wait_max);
            end else begin
                logic [47:0] va;
                replays_seen++;
                va = va_of_request(load_fields[age]);
                if (flush_age[age]) begin
                    flush_age[age] = 1'b0;
                    finish_load(age);
                end else if (remove_faulting &&
                    (page_faulted.exists(va[47:12]) ||
                     page_faulted.exists(36'((va + 48'((1 << load_fields[age].size) - 1)) >> 12)))) begin
                    finish_load(age);
                end else begin
                    load_state[age] = REPLAY;
                    load_wb_at[age] = cycle;
                    load_due[age]   = cycle + $urandom_range(replay_min, replay_max);
                end
            end
        end

        if (!rst_n || up_count < 3) begin
            if (next_edge == ghost_edge) present_ghost();
            return;
        end

        // replays first, then missed loads, then new loads
        for (int p = 0; p < 4; p++) begin
            int chosen;
            logic avoid;
            avoid  = pause_mask[p] || ctrl_avoid[p];
            chosen = -1;
            if (avoid && !(new_loads[p].size() > 0 && new_loads[p][0].either)) continue;
            if (!avoid) begin
                for (int a = 0; a < 256; a++)
                    if (load_state[a] == REPLAY && load_due[a] <= next_edge &&
                        (load_fields[a].port == p || next_edge - load_wb_at[a] >= 9 ||
                         pause_mask[load_fields[a].port] || ctrl_avoid[load_fields[a].port]) &&
                        (chosen < 0 || load_wb_at[a] < load_wb_at[chosen]))
                        chosen = a;
                if (chosen < 0)
                    for (int a = 0; a < 256; a++)
                        if (load_state[a] == MISSED && load_due[a] <= next_edge &&
                            load_fields[a].port == p &&
                            (chosen < 0 || load_wb_at[a] < load_wb_at[chosen]))
                            chosen = a;
            end
            if (chosen < 0) begin
                load_req_t request;
                logic [7:0] age;
                if (new_loads[p].size() == 0 && workload_on && !avoid) generate_workload(p);
                if (new_loads[p].size() == 0) continue;
                request = new_loads[p][0];
                if (cycle < blocked_until && touches_line(request, blocked_line)) continue;
                age = request.age_set ? request.age : next_age;
                if (!age_usable(age)) continue;
                void'(new_loads[p].pop_front());
                if (!request.age_set) next_age = next_age + 8'd1;
                request.port       = p[1:0];
                load_fields[age]   = request;
                load_born[age]     = next_edge;
                chosen             = age;
            end else begin
                if (load_state[chosen] == REPLAY && next_edge - load_wb_at[chosen] > 12)
                    error($sformatf("bench reissued age %0d late", chosen));
                load_fields[chosen].port   = p[1:0];
                load_fields[chosen].either = 1'b0;
            end
            load_state[chosen]   = FLIGHT;
            flight_valid[p][next_edge % 8] = 1'b1;
            flight_age[p][next_edge % 8]   = chosen[7:0];
            flight_edge[p][next_edge % 8]  = next_edge;
            iss_valid[p]  = 1'b1;
            iss_base[p]   = load_fields[chosen].base;
            iss_offset[p] = load_fields[chosen].offset;
            iss_size[p]   = load_fields[chosen].size;
            iss_signed[p] = load_fields[chosen].sgn;
            iss_age[p]    = chosen[7:0];
            iss_either[p] = load_fields[chosen].either;
        end

        for (int a = 0; a < 256; a++)
            if (load_state[a] != FREE && cycle - load_born[a] > 4000) begin
                error($sformatf("load age %0d va %h never completed", a,
                      va_of_request(load_fields[a])));
                finish_load(a[7:0]);
            end

        if (next_edge == ghost_edge) present_ghost();
    endtask

    task automatic present_ghost();
        int p;
        p = ghost.port;
        iss_valid[p]  = 1'b1;
        iss_base[p]   = ghost.base;
        iss_offset[p] = ghost.offset;
        iss_size[p]   = ghost.size;
        iss_signed[p] = ghost.sgn;
        iss_age[p]    = ghost.age;
        iss_either[p] = 1'b0;
    endtask

    // ======================================================================
    // L2: miss requests and fills
    // ======================================================================

    typedef struct packed {
        logic [33:0] line;
        logic [13:0] vtag;
        longint      ready_at;
        logic        solicited;
    } l2_job_t;

    l2_job_t l2_queue [$];
    int      miss_requests [logic [33:0]];
    logic    fill_active;
    l2_job_t fill_job;
    int      fill_next_beat;
    int      fill_gap;
    int      miss_ready_pct;
    int      fill_gap_pct;
    int      last_beat_gap;
    int      first_beat_gap;
    int      l2_latency_min;
    int      l2_latency_max;
    longint  fills_done;
    longint  miss_total;
    logic    keep_cut_line;
    logic    cut_pending;
    l2_job_t cut_job;
    int      cut_beat;
    int      beats_done;
    longint  prefetch_end;

    initial begin
        fill_active    = 1'b0;
        miss_ready_pct = 70;
        fill_gap_pct   = 20;
        last_beat_gap  = 0;
        first_beat_gap = 0;
        l2_latency_min = 4;
        l2_latency_max = 30;
        fills_done     = 0;
        miss_total     = 0;
        keep_cut_line  = 1'b0;
        cut_pending    = 1'b0;
        beats_done     = 0;
        prefetch_end   = -1;
        fill_valid     = 1'b0;
        fill_line      = '0;
        fill_vtag      = '0;
        fill_beat      = '0;
        fill_data      = '0;
        miss_ready     = 1'b0;
    end

    task automatic prefetch(input logic [47:0] va);
        l2_job_t job;
        job.line      = line_of(va);
        job.vtag      = va[25:12];
        job.ready_at  = cycle;
        job.solicited = 1'b0;
        line_version[job.line] = (line_version.exists(job.line) ? line_version[job.line] : 0) + 1;
        blocked_line  = job.line;
        blocked_until = cycle + 1000000;
        l2_queue.push_back(job);
    endtask

    task automatic l2_step();
        longint next_edge;
        next_edge = cycle + 1;

        if (!rst_n) begin
            if (fill_active && keep_cut_line) begin
                cut_pending = 1'b1;
                cut_job     = fill_job;
                cut_beat    = fill_next_beat;
            end
            l2_queue.delete();
            fill_active = 1'b0;
            fill_valid  = 1'b0;
            miss_ready  = 1'b0;
            return;
        end

        miss_ready = $urandom_range(0, 99) < miss_ready_pct;
        if (seen_miss_valid && miss_ready && up_count >= 3) begin
            l2_job_t job;
            job.line      = seen_miss_line;
            job.vtag      = seen_miss_vtag;
            job.ready_at  = next_edge + $urandom_range(l2_latency_min, l2_latency_max);
            job.solicited = 1'b1;
            l2_queue.push_back(job);
            miss_requests[seen_miss_line] = (miss_requests.exists(seen_miss_line) ?
                                          miss_requests[seen_miss_line] : 0) + 1;
            miss_total++;
        end

        fill_valid = 1'b0;
        fill_line  = '0;
        fill_vtag  = '0;
        fill_beat  = '0;
        fill_data  = '0;

        // A line cut by a core reset may be finished afterwards, to show
        // that its later beats are dropped.
        if (!fill_active && cut_pending && up_count >= 3) begin
            cut_pending    = 1'b0;
            fill_active    = 1'b1;
            fill_job       = cut_job;
            fill_next_beat = cut_beat;
            fill_gap       = 0;
        end
        if (!fill_active && l2_queue.size() > 0 && l2_queue[0].ready_at <= next_edge) begin
            fill_job       = l2_queue.pop_front();
            fill_active    = 1'b1;
            fill_next_beat = 0;
            fill_gap       = 0;
        end
        if (fill_active) begin
            if (fill_gap > 0) begin
                fill_gap--;
            end else begin
                fill_valid = 1'b1;
                fill_line  = fill_job.line;
                fill_vtag  = fill_job.vtag;
                fill_beat  = fill_next_beat[1:0];
                fill_data  = line_chunk(fill_job.line, fill_next_beat[1:0]);
                if (seen_fill_ready) begin
                    beats_done++;
                    fill_next_beat++;
                    if (fill_next_beat == 4) begin
                        fill_active = 1'b0;
                        fills_done++;
                        if (!fill_job.solicited) prefetch_end = next_edge;
                        if (!fill_job.solicited && blocked_line == fill_job.line)
                            blocked_until = next_edge + 12;
                    end
                    if ($urandom_range(0, 99) < fill_gap_pct) fill_gap = $urandom_range(1, 4);
                    if (fill_next_beat == 3 && last_beat_gap > 0) fill_gap = last_beat_gap;
                    if (fill_next_beat == 1 && first_beat_gap > 0) fill_gap = first_beat_gap;
                end
            end
        end
    endtask

    // ======================================================================
    // L2 TLB: requests and refills
    // ======================================================================

    typedef struct packed {
        logic [35:0] vpn;
        longint      ready_at;
    } tlb_job_t;

    tlb_job_t tlb_queue [$];
    logic     refill_active;
    tlb_job_t refill_job;
    int       tlb_ready_pct;
    int       tlb_latency_min;
    int       tlb_latency_max;
    longint   tlb_requests;
    longint   tlb_faults;

    // earliest refill, in edges after the accepting edge
    localparam int TLB_ANSWER_MIN = 20;

    initial begin
        if (!$value$plusargs("tlb_latency_min=%d", tlb_latency_min)) tlb_latency_min = TLB_ANSWER_MIN;
        if (!$value$plusargs("tlb_latency_max=%d", tlb_latency_max)) tlb_latency_max = 40;
        refill_active   = 1'b0;
        tlb_ready_pct   = 70;
        tlb_requests    = 0;
        tlb_faults      = 0;
        tlbreq_ready    = 1'b0;
        tlbfill_valid   = 1'b0;
        tlbfill_vpn     = '0;
        tlbfill_ppn     = '0;
        tlbfill_fault   = 1'b0;
    end

    task automatic tlb_step();
        longint next_edge;
        next_edge = cycle + 1;

        if (!rst_n) begin
            tlb_queue.delete();
            refill_active = 1'b0;
            tlbreq_ready  = 1'b0;
            tlbfill_valid = 1'b0;
            return;
        end

        tlbreq_ready = $urandom_range(0, 99) < tlb_ready_pct;
        if (seen_tlbreq_valid && tlbreq_ready && up_count >= 3) begin
            tlb_job_t job;
            job.vpn      = seen_tlbreq_vpn;
            job.ready_at = next_edge + $urandom_range(tlb_latency_min, tlb_latency_max);
            tlb_queue.push_back(job);
            tlb_requests++;
        end

        tlbfill_valid = 1'b0;
        tlbfill_vpn   = '0;
        tlbfill_ppn   = '0;
        tlbfill_fault = 1'b0;
        if (!refill_active && tlb_queue.size() > 0 && tlb_queue[0].ready_at <= next_edge) begin
            refill_job    = tlb_queue.pop_front();
            refill_active = 1'b1;
        end
        if (refill_active) begin
            tlbfill_valid = 1'b1;
            tlbfill_vpn   = refill_job.vpn;
            tlbfill_fault = page_faults(refill_job.vpn);
            tlbfill_ppn   = tlbfill_fault ? 28'd0 : page_ppn(refill_job.vpn);
            if (seen_tlbfill_ready) begin
                refill_active = 1'b0;
                if (tlbfill_fault) begin
                    page_faulted[refill_job.vpn] = 1'b1;
                    tlb_faults++;
                end
            end
        end
    endtask

    // ======================================================================
    // L2 TLB: answer time
    // ======================================================================

    // Taken from the ports alone, so that an early refill fails the run
    // whatever latency the model was given
    longint      tlb_accept_edge [$];
    logic [35:0] tlb_accept_vpn [$];
    logic        refill_standing;

    initial refill_standing = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            tlb_accept_edge.delete();
            tlb_accept_vpn.delete();
            refill_standing = 1'b0;
        end else begin
            if (tlbfill_valid && !refill_standing) begin
                int found;
                found = -1;
                foreach (tlb_accept_vpn[k])
                    if (found < 0 && tlb_accept_vpn[k] == tlbfill_vpn) found = k;
                if (found < 0) begin
                    error($sformatf("refill of page %h with no accepted request", tlbfill_vpn));
                end else begin
                    if (cycle - tlb_accept_edge[found] < TLB_ANSWER_MIN)
                        error($sformatf("refill of page %h offered %0d cycles after its request was accepted, under %0d",
                                        tlbfill_vpn, cycle - tlb_accept_edge[found], TLB_ANSWER_MIN));
                    tlb_accept_edge.delete(found);
                    tlb_accept_vpn.delete(found);
                end
            end
            refill_standing = tlbfill_valid && !tlbfill_ready;
            if (tlbreq_valid && tlbreq_ready) begin
                tlb_accept_edge.push_back(cycle);
                tlb_accept_vpn.push_back(tlbreq_vpn);
            end
        end
    end

    // ======================================================================
    // Register values the design may hold
    // ======================================================================

    // CTRL is one known value, or one of two while a write is unresolved
    logic [4:0]  ctrl_value;
    logic [4:0]  ctrl_other;
    logic        ctrl_unsure;
    logic        ctrl_window;
    longint      ctrl_settle_at;
    longint      ctrl_late_end;

    // counters as bounds, since transfers land at an unknown core edge
    longint      count_low [2];
    longint      count_high [2];
    longint      count_since [2];
    longint      count_seen [2];
    logic        clear_window [2];
    logic        read_window;
    int          read_addr;
    longint      read_low;
    longint      read_high;
    logic [31:0] read_ctrl_set;

    initial begin
        ctrl_value     = 5'h1F;
        ctrl_other     = 5'h1F;
        ctrl_unsure    = 1'b0;
        ctrl_window    = 1'b0;
        ctrl_settle_at = 0;
        ctrl_late_end  = 0;
        read_window    = 1'b0;
        for (int k = 0; k < 2; k++) begin
            count_low[k]    = 0;
            count_high[k]   = 0;
            count_since[k]  = 0;
            count_seen[k]   = 0;
            clear_window[k] = 1'b0;
        end
    end

    always_comb model_enable = ctrl_value[3:0];

    task automatic register_track();
        longint total [2];
        total[0] = model_conflicts;
        total[1] = model_mispredicts;

        // An abandoned CTRL write can still land for a few core cycles after
        // the register reset, also once a core reset has ended
        if (!rst_n) begin
            if (!ctrl_window && cycle >= ctrl_late_end) begin
                ctrl_value  = 5'h1F;
                ctrl_unsure = 1'b0;
            end else begin
                ctrl_value  = 5'h1F;
            end
        end
        for (int k = 0; k < 2; k++) begin
            longint delta;
            if (!rst_n) begin
                count_low[k]   = 0;
                count_high[k]  = 0;
                count_since[k] = 0;
                count_seen[k]  = 0;
                continue;
            end
            delta = total[k] - count_seen[k];
            count_seen[k] = total[k];
            count_high[k] += delta;
            count_since[k] += delta;
            if (clear_window[k]) count_low[k] = 0;
            else count_low[k] += delta;
        end
        if (read_window) begin
            if (read_addr == 0) begin
                read_ctrl_set[ctrl_value] = 1'b1;
                if (ctrl_unsure) read_ctrl_set[ctrl_other] = 1'b1;
            end else if (read_addr <= 2) begin
                if (count_low[read_addr - 1] < read_low)   read_low  = count_low[read_addr - 1];
                if (count_high[read_addr - 1] > read_high) read_high = count_high[read_addr - 1];
            end
        end
        ctrl_avoid = ctrl_unsure ? (ctrl_value[3:0] ^ ctrl_other[3:0]) :
                     (cycle < ctrl_settle_at ? ctrl_avoid : 4'h0);
    endtask

    // ======================================================================
    // Core clock step
    // ======================================================================

    always @(negedge clk) begin
        sample_outputs();
        register_track();
        core_step();
        l2_step();
        tlb_step();
    end

    // ======================================================================
    // Register requester, four-phase on reg_clk
    // ======================================================================

    localparam int R_IDLE    = 0;
    localparam int R_REQUEST = 1;
    localparam int R_RELEASE = 2;

    int          reg_state;
    logic        reg_cmd_valid;
    logic        reg_cmd_write;
    logic [3:0]  reg_cmd_addr;
    logic [31:0] reg_cmd_data;
    logic        reg_cmd_done;
    logic [31:0] reg_cmd_result;
    logic        reg_cmd_abandoned;
    int          reg_wait;
    int          reg_reset_edges;
    int          reg_out_edges;
    int          core_out_reg_edges;
    int          reg_phase;
    logic        seen_reg_ack;
    logic [31:0] seen_reg_rdata;
    logic        last_reg_ack;
    longint      reg_transfers;

    // write flag that the requester drives in its own reset
    logic        reg_reset_write;

    initial begin
        reg_state          = R_IDLE;
        reg_cmd_valid      = 1'b0;
        reg_cmd_done       = 1'b0;
        reg_cmd_abandoned  = 1'b0;
        reg_req            = 1'b0;
        reg_write          = 1'b0;
        reg_addr           = '0;
        reg_wdata          = '0;
        reg_reset_edges    = 0;
        reg_out_edges      = 0;
        core_out_reg_edges = 0;
        reg_phase          = 0;
        last_reg_ack       = 1'b0;
        reg_transfers      = 0;
        reg_reset_write    = 1'b0;
    end

    task automatic open_windows();
        if (u_ref.trace)
            $display("trace %0d register %s %0d data %h opens", cycle, reg_cmd_write ? "write" : "read",
                     reg_cmd_addr, reg_cmd_data);
        if (reg_cmd_write) begin
            if (reg_cmd_addr == 4'd0) begin
                ctrl_other  = reg_cmd_data[4:0];
                ctrl_unsure = 1'b1;
                ctrl_window = 1'b1;
            end else if (reg_cmd_addr == 4'd1 || reg_cmd_addr == 4'd2) begin
                clear_window[reg_cmd_addr - 1] = 1'b1;
                count_since[reg_cmd_addr - 1]  = 0;
                count_low[reg_cmd_addr - 1]    = 0;
            end
        end else begin
            read_window   = 1'b1;
            read_addr     = reg_cmd_addr;
            read_ctrl_set = '0;
            read_ctrl_set[ctrl_value] = 1'b1;
            if (ctrl_unsure) read_ctrl_set[ctrl_other] = 1'b1;
            if (reg_cmd_addr == 4'd1 || reg_cmd_addr == 4'd2) begin
                read_low  = count_low[reg_cmd_addr - 1];
                read_high = count_high[reg_cmd_addr - 1];
            end
        end
    endtask

    task automatic close_windows(input logic abandoned);
        if (u_ref.trace)
            $display("trace %0d register %s %0d data %h read %h%s", cycle, reg_cmd_write ? "write" : "read",
                     reg_cmd_addr, reg_cmd_data, seen_reg_rdata, abandoned ? " abandoned" : "");
        if (reg_cmd_write) begin
            if (reg_cmd_addr == 4'd0) begin
                ctrl_window = 1'b0;
                if (!abandoned) begin
                    ctrl_value     = ctrl_other;
                    ctrl_unsure    = 1'b0;
                    ctrl_settle_at = cycle + 3;
                end else begin
                    ctrl_late_end = cycle + 8;
                end
            end else if (reg_cmd_addr == 4'd1 || reg_cmd_addr == 4'd2) begin
                clear_window[reg_cmd_addr - 1] = 1'b0;
                if (!abandoned) count_high[reg_cmd_addr - 1] = count_since[reg_cmd_addr - 1];
            end
        end else if (!abandoned) begin
            logic [31:0] value;
            value = seen_reg_rdata;
            if (reg_cmd_addr == 4'd0) begin
                if (value[31:5] != '0 || !read_ctrl_set[value[4:0]])
                    error($sformatf("CTRL read %h, not a value CTRL held", value));
                else if (ctrl_unsure && !ctrl_window) begin
                    ctrl_value     = value[4:0];
                    ctrl_unsure    = 1'b0;
                    ctrl_settle_at = cycle + 3;
                end
            end else if (reg_cmd_addr <= 4'd2) begin
                if (longint'(value) < read_low || longint'(value) > read_high)
                    error($sformatf("register %0d read %0d, expected %0d to %0d", reg_cmd_addr,
                          value, read_low, read_high));
            end else if (value != '0) begin
                error($sformatf("unused register %0d read %h", reg_cmd_addr, value));
            end
            reg_cmd_result = value;
        end
        read_window = 1'b0;
    endtask

    always @(negedge reg_clk) begin
        seen_reg_ack   = reg_ack;
        seen_reg_rdata = reg_rdata;
        core_out_reg_edges = (rst_n && up_count >= 3) ? core_out_reg_edges + 1 : 0;

        if (!reg_rst_n) begin
            reg_reset_edges++;
            reg_out_edges = 0;
            if (reg_reset_edges >= 2 && seen_reg_ack) error("reg_ack high in register reset");
            if (reg_state == R_REQUEST) begin
                close_windows(1'b1);
                reg_cmd_abandoned = 1'b1;
                reg_cmd_done      = 1'b1;
            end else if (reg_state == R_RELEASE) begin
                reg_cmd_done = 1'b1;
            end
            reg_state = R_IDLE;
            reg_req   = 1'b0;
            reg_write = reg_reset_write;
            reg_addr  = '0;
            reg_wdata = '0;
        end else begin
            reg_reset_edges = 0;
            reg_out_edges++;

            if (!seen_reg_ack && seen_reg_rdata != '0) error("reg_rdata not 0 while reg_ack is low");
            if (seen_reg_ack && !last_reg_ack && !reg_req) error("reg_ack rose without a request");

            case (reg_state)
                R_IDLE: begin
                    if (seen_reg_ack && reg_out_edges > 1) error("reg_ack high with no transfer");
                    if (reg_cmd_valid && !reg_cmd_done) begin
                        reg_req   = 1'b1;
                        reg_write = reg_cmd_write;
                        reg_addr  = reg_cmd_addr;
                        reg_wdata = reg_cmd_data;
                        reg_wait  = 0;
                        reg_phase = 0;
                        reg_cmd_abandoned = 1'b0;
                        open_windows();
                        reg_state = R_REQUEST;
                    end
                end
                R_REQUEST: begin
                    reg_phase++;
                    if (seen_reg_ack) begin
                        close_windows(1'b0);
                        reg_transfers++;
                        reg_req   = 1'b0;
                        reg_write = 1'b0;
                        reg_addr  = '0;
                        reg_wdata = '0;
                        reg_wait  = 0;
                        reg_state = R_RELEASE;
                    end else begin
                        if (core_out_reg_edges >= 1 && reg_out_edges > 2) reg_wait++;
                        if (reg_wait == 10) error("no reg_ack within 8 reg_clk cycles");
                    end
                end
                default: begin
                    reg_phase++;
                    if (!seen_reg_ack) begin
                        reg_state    = R_IDLE;
                        reg_cmd_done = 1'b1;
                    end else begin
                        if (core_out_reg_edges >= 1) reg_wait++;
                        if (reg_wait == 10) error("reg_ack not released within 8 reg_clk cycles");
                    end
                end
            endcase
        end
        last_reg_ack = seen_reg_ack;
    end

    // ======================================================================
    // Test tasks
    // ======================================================================

    task automatic tick(input int count);
        repeat (count) @(posedge clk);
        #(period_ns * 0.25);
    endtask

    task automatic reg_start(input logic write, input int addr, input logic [31:0] data);
        wait (!reg_cmd_valid);
        reg_cmd_write = write;
        reg_cmd_addr  = addr[3:0];
        reg_cmd_data  = data;
        reg_cmd_done  = 1'b0;
        reg_cmd_valid = 1'b1;
    endtask

    task automatic reg_finish();
        int guard;
        guard = 0;
        while (!reg_cmd_done && guard < 4000) begin
            tick(1);
            guard++;
        end
        if (!reg_cmd_done) error("register transfer did not finish");
        reg_cmd_valid = 1'b0;
    endtask

    task automatic reg_write_wait(input int addr, input logic [31:0] data);
        reg_start(1'b1, addr, data);
        reg_finish();
    endtask

    task automatic reg_read_wait(input int addr, output logic [31:0] data);
        reg_start(1'b0, addr, '0);
        reg_finish();
        data = reg_cmd_result;
    endtask

    function automatic logic core_idle();
        if (outstanding() != 0) return 1'b0;
        for (int p = 0; p < 4; p++) if (new_loads[p].size() != 0) return 1'b0;
        if (l2_queue.size() != 0 || fill_active || tlb_queue.size() != 0 || refill_active)
            return 1'b0;
        if (u_ref.queue_used() != 0 || exp_tlbreq_valid) return 1'b0;
        return 1'b1;
    endfunction

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while (!core_idle() && waited < limit) begin
            tick(1);
            waited++;
        end
        if (!core_idle()) error($sformatf("traffic did not drain in %0d cycles, %0d loads left",
                                          limit, outstanding()));
        tick(8);
    endtask

    // wait for the issued loads alone, with the miss queue left as it is
    task automatic drain_loads(input int limit);
        int waited;
        waited = 0;
        while (waited < limit) begin
            logic busy;
            busy = 1'b0;
            for (int p = 0; p < 4; p++) if (new_loads[p].size() != 0) busy = 1'b1;
            for (int a = 0; a < 256; a++)
                if (load_state[a] == FLIGHT || load_state[a] == REPLAY) busy = 1'b1;
            if (!busy) break;
            tick(1);
            waited++;
        end
    endtask

    task automatic core_reset(input int length);
        rst_n = 1'b0;
        tick(length);
        rst_n = 1'b1;
    endtask

    task automatic reg_reset(input int length);
        @(posedge reg_clk);
        #(reg_half_ns * 0.5);
        reg_rst_n = 1'b0;
        repeat (length) @(posedge reg_clk);
        #(reg_half_ns * 0.5);
        reg_rst_n = 1'b1;
    endtask

    // Warm lines with one load each, spread over the ports
    task automatic warm(input logic [35:0] vpn, input int first, input int count);
        for (int i = 0; i < count; i++) push(i % 4, va_of(vpn, first + i, 0), 3, 1'b0);
        drain(20000);
    endtask

    task automatic random_load(input int port, input logic [35:0] vpns [$]);
        logic [47:0] va;
        int size;
        va   = va_of(vpns[$urandom_range(0, vpns.size() - 1)],
                     $urandom_range(0, 9) == 0 ? 63 : $urandom_range(0, 63), $urandom_range(0, 63));
        size = $urandom_range(0, 3);
        if ($urandom_range(0, 3) != 0) va = va & ~48'((1 << size) - 1);
        push(port, va, size, $urandom_range(0, 1));
    endtask

    // ======================================================================
    // Pages used by the tests
    // ======================================================================

    // Colliding pages share the way prediction hash (VA[17:12] ^ VA[23:18])
    localparam logic [35:0] PAGE_A     = 36'h0_0000_3000;
    localparam logic [35:0] PAGE_B     = 36'h0_0000_3041;
    localparam logic [35:0] PAGE_SYN   = 36'h0_0000_5123;
    localparam logic [35:0] PAGE_PLAIN = 36'h0_0001_0100;
    localparam logic [35:0] PAGE_FAULT = 36'hE_0000_0010;
    localparam logic [35:0] PAGE_WORK  = 36'h0_0002_0008;

    // ======================================================================
    // Test: ports
    // ======================================================================

    task automatic test_ports();
        warm(PAGE_PLAIN, 0, 32);

        // each port alone
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 24; i++)
                push(p, va_of(PAGE_PLAIN, $urandom_range(0, 31), $urandom_range(0, 63)),
                     $urandom_range(0, 3), $urandom_range(0, 1));
            drain(2000);
        end

        // all four at once, on four banks
        for (int i = 0; i < 16; i++) begin
            for (int p = 0; p < 4; p++)
                push(p, va_of(PAGE_PLAIN, (i + p * 3) % 32, 8 * p), 3, 1'b0);
            tick(1);
        end
        drain(2000);

        // all four on one bank, ages across the wrap
        for (int round = 0; round < 8; round++) begin
            logic [7:0] base_age;
            base_age = 8'(250 + round * 3);
            for (int p = 0; p < 4; p++)
                push_aged(p, va_of(PAGE_PLAIN, p * 8 + round, 0), 3,
                          base_age + 8'((3 - p + round) % 4));
            drain(2000);
        end

        // a line-crossing load that owns one of its banks still blocks younger loads
        push_aged(0, va_of(PAGE_PLAIN, 1, 8), 3, 8'd20);
        push_aged(1, va_of(PAGE_PLAIN, 0, 60), 3, 8'd21);
        push_aged(2, va_of(PAGE_PLAIN, 8, 0), 3, 8'd22);
        push_aged(3, va_of(PAGE_PLAIN, 2, 0), 3, 8'd23);
        drain(2000);

        // dense traffic, ages wrapping
        for (int i = 0; i < 400; i++) begin
            for (int p = 0; p < 4; p++)
                if ($urandom_range(0, 3) != 0)
                    push(p, va_of(PAGE_PLAIN, $urandom_range(0, 31), 8 * $urandom_range(0, 7)),
                         3, 1'b0);
            tick(1);
        end
        drain(4000);
    endtask

    // ======================================================================
    // Test: splits
    // ======================================================================

    task automatic test_splits();
        logic [35:0] low_page;
        logic [35:0] top_page;
        low_page = PAGE_PLAIN;
        top_page = 36'hF_FFFF_FFFF;
        warm(low_page, 0, 64);
        warm(low_page + 1, 0, 8);
        warm(top_page, 56, 8);
        warm(36'h0, 0, 2);

        // every size and offset in a line, on chunks 0 to 3 and lines 0, 7 and 63
        for (int line = 0; line < 64; line += 7)
            for (int size = 0; size < 4; size++)
                for (int offset = 0; offset < 64; offset += (size == 3 ? 1 : 3)) begin
                    push(offset % 4, va_of(low_page, line, offset), size, offset[1]);
                    if (offset % 4 == 3) tick(1);
                end
        drain(8000);

        // page crossings, two at one edge
        for (int i = 0; i < 12; i++) begin
            push(0, va_of(low_page, 63, 57 + i % 7), 3, 1'b1);
            push(1, va_of(low_page, 63, 62), 2, 1'b0);
            push(2, va_of(low_page, 63, 63), 1, 1'b1);
            push(3, va_of(low_page, 62, 60), 3, 1'b0);
            tick(2);
        end
        drain(4000);

        // address wrap at 2^48, and offsets of both signs
        for (int i = 0; i < 16; i++) begin
            load_req_t request;
            request        = '0;
            request.port   = 2'(i % 4);
            request.base   = 48'h0000_0000_0010 + 48'(i);
            request.offset = 12'hFC0;
            request.size   = 2'(i % 4);
            request.sgn    = i[0];
            new_loads[i % 4].push_back(request);
            request.base   = va_of(top_page, 63, 60);
            request.offset = 12'(i - 8);
            new_loads[i % 4].push_back(request);
        end
        drain(4000);

        // next page not yet translated
        push(0, va_of(low_page + 2, 63, 60), 3, 1'b0);
        drain(4000);

        // random sizes and offsets across two pages
        for (int i = 0; i < 300; i++) begin
            int port;
            port = $urandom_range(0, 3);
            push(port, va_of(low_page + $urandom_range(0, 1), $urandom_range(0, 63),
                 $urandom_range(0, 63)), $urandom_range(0, 3), $urandom_range(0, 1));
            if (i % 3 == 0) tick(1);
        end
        drain(8000);
    endtask

    // ======================================================================
    // Test: predict
    // ======================================================================

    task automatic alternate(input logic [47:0] first, input logic [47:0] second, input int gap,
                             input int port);
        push(0, first, 3, 1'b0);
        if (gap > 0) tick(gap);
        push(port, second, 3, 1'b0);
        drain(3000);
    endtask

    task automatic test_predict();
        map_page(PAGE_SYN, page_ppn(PAGE_A));

        // mispredict, retrain, and hold, through a synonym
        warm(PAGE_A, 0, 16);
        replay_min = 2;
        replay_max = 2;
        for (int i = 0; i < 6; i++) begin
            push(i % 4, va_of(PAGE_SYN, 5, 8), 3, 1'b0);
            drain(2000);
            push(i % 4, va_of(PAGE_A, 5, 0), 2, 1'b1);
            tick(3 + i);
            push((i + 1) % 4, va_of(PAGE_SYN, 5, 16), 1, 1'b0);
            drain(2000);
        end

        // two ports alternating on two colliding lines of one set
        warm(PAGE_B, 0, 16);
        for (int gap = 0; gap < 12; gap++)
            alternate(va_of(PAGE_A, 9, 0), va_of(PAGE_B, 9, 8), gap, 1 + gap % 3);

        // two ports alternating on two virtual synonyms of one line
        for (int gap = 0; gap < 12; gap++)
            alternate(va_of(PAGE_A, 3, 0), va_of(PAGE_SYN, 3, 8), gap, 1 + gap % 3);

        // a fill of a line whose hash collides with a held line, then both
        warm(PAGE_A, 20, 1);
        push(0, va_of(PAGE_B, 20, 0), 3, 1'b0);
        drain(2000);
        for (int i = 0; i < 4; i++) begin
            push(1, va_of(PAGE_A, 20, 8), 3, 1'b0);
            push(2, va_of(PAGE_B, 20, 16), 3, 1'b0);
            tick(1);
        end
        drain(2000);

        // Two banks, each predicting the other page, with loads that cross
        // between them. Lines 0 and 1 of both pages are cached, bank 0 is
        // left predicting B and bank 1 predicting A.
        for (int round = 0; round < 6; round++) begin
            push(0, va_of(PAGE_A, 1, 0), 3, 1'b0);
            drain(2000);
            push(0, va_of(PAGE_B, 0, 0), 3, 1'b0);
            drain(2000);
            tick(20);
            push(round % 2, va_of(PAGE_A, 0, 60), 3, 1'b0);
            if (round % 3 != 0) tick(round % 3);
            push(1 - round % 2, va_of(PAGE_B, 0, 60), 3, 1'b0);
            drain(3000);
        end

        // Two loads mispredict at one edge in sets that another load has
        // just retrained. Only the older one owns the retrain permission, so
        // only its replay retrains inside the hold.
        replay_min = 2;
        replay_max = 2;
        for (int first = 0; first < 4; first++)
            for (int second = 0; second < 4; second++) begin
                logic [7:0] base;
                if (first == second) continue;
                push(0, va_of(PAGE_A, 1, 0), 3, 1'b0);
                push(1, va_of(PAGE_A, 3, 0), 3, 1'b0);
                drain(2000);
                tick(20);
                base = next_age + 8'd40;
                push_aged(0, va_of(PAGE_SYN, 1, 8), 3, base + 8'd10);
                push_aged(1, va_of(PAGE_SYN, 3, 8), 3, base + 8'd11);
                tick(2);
                push_aged(first, va_of(PAGE_A, 1, 16), 3, base);
                push_aged(second, va_of(PAGE_A, 3, 16), 3, base + 8'd1);
                drain(3000);
                tick(20);
            end

        // A retrain, then a hit, written at the edge of a fill's last beat
        // to the same set; the sweep places the load's B3 edge on it.
        fill_gap_pct  = 0;
        last_beat_gap = 2;
        for (int kind = 0; kind < 2; kind++)
            for (int delay = 0; delay < 9; delay++) begin
                push(0, va_of(PAGE_A, 12, 0), 3, 1'b0);
                drain(2000);
                push(0, va_of(PAGE_A, 12, 8), 3, 1'b0);
                drain(2000);
                tick(20);
                prefetch(va_of(PAGE_PLAIN, 12, 0));
                tick(delay);
                push(1, va_of(kind == 0 ? PAGE_SYN : PAGE_A, 12, 16), 3, 1'b0);
                drain(2000);
            end

        // The same meeting with the retrain in set 1 or 6 and the last beat
        // in that set or in one that differs in one bit. A load through the
        // old hash three cycles later shows whether the retrain was written.
        for (int pick = 0; pick < 2; pick++)
            for (int other = 0; other < 4; other++)
                for (int delay = 0; delay < 9; delay++) begin
                    int set;
                    int fill_set;
                    int bank;
                    set      = pick == 0 ? 1 : 6;
                    fill_set = other == 0 ? set : set ^ (1 << (other - 1));
                    bank     = (2 + 3 * pick + other) % 8;
                    push(0, va_of(PAGE_A, set * 8 + bank, 0), 3, 1'b0);
                    drain(2000);
                    push(0, va_of(PAGE_A, set * 8 + bank, 8), 3, 1'b0);
                    drain(2000);
                    tick(20);
                    prefetch(va_of(PAGE_PLAIN + 36'(16 + 4 * pick + other), fill_set * 8 + bank, 0));
                    tick(delay);
                    push(1, va_of(PAGE_SYN, set * 8 + bank, 16), 3, 1'b0);
                    tick(3);
                    push(2, va_of(PAGE_A, set * 8 + bank, 24), 3, 1'b0);
                    drain(2000);
                end
        last_beat_gap = 0;
        fill_gap_pct  = 20;

        // an owner that the core drops times out, then a younger load retrains
        for (int round = 0; round < 3; round++) begin
            logic [7:0] dropped;
            push(0, va_of(PAGE_A, 14, 0), 3, 1'b0);
            drain(2000);
            tick(20);
            dropped = next_age + 8'd30;
            flush_age[dropped] = 1'b1;
            push_aged(0, va_of(PAGE_SYN, 14, 0), 3, dropped);
            tick(10 + round * 12);
            push(2, va_of(PAGE_A, 14, 8), 3, 1'b0);
            tick(4);
            push(3, va_of(PAGE_SYN, 14, 16), 3, 1'b0);
            drain(3000);
            tick(40);
        end

        // random colliding mix
        replay_min = 1;
        replay_max = 8;
        for (int i = 0; i < 400; i++) begin
            logic [35:0] pages [3];
            pages = '{PAGE_A, PAGE_B, PAGE_SYN};
            if ($urandom_range(0, 1))
                push($urandom_range(0, 3), va_of(pages[$urandom_range(0, 2)], $urandom_range(0, 15),
                     8 * $urandom_range(0, 7)), 3, 1'b0);
            tick(1);
        end
        drain(8000);
    endtask

    // ======================================================================
    // Test: misses
    // ======================================================================

    task automatic test_misses();
        logic [35:0] page;
        logic [47:0] hot;
        page = PAGE_PLAIN;
        warm(page, 63, 1);

        // merging in one cycle and across cycles
        for (int p = 0; p < 4; p++) push(p, va_of(page, 1, 8 * p), 3, 1'b0);
        tick(1);
        push(0, va_of(page, 1, 32), 3, 1'b0);
        push(1, va_of(page, 2, 0), 3, 1'b0);
        push(2, va_of(page, 2, 8), 3, 1'b0);
        tick(2);
        push(3, va_of(page, 2, 16), 3, 1'b0);
        drain(4000);

        // more than two new lines at one edge, and a load missing both halves
        for (int round = 0; round < 4; round++) begin
            for (int p = 0; p < 4; p++) push(p, va_of(page, 8 + round * 5 + p, 0), 3, 1'b0);
            tick(1);
            push(0, va_of(page, 30 + round * 2, 60), 3, 1'b0);
            drain(4000);
        end

        // Three new lines at one edge at every choice of positions (port,
        // then half), so the third always meets exactly two before it. Port p
        // crosses from bank 2p to 2p + 1, so no two ports share a bank, and a
        // new high half alone has its low line cached first.
        begin
            int index;
            index = 0;
            for (int a = 0; a < 8; a++)
                for (int b = a + 1; b < 8; b++)
                    for (int c = b + 1; c < 8; c++) begin
                        logic [35:0] fresh;
                        logic [7:0]  wanted;
                        int set;
                        fresh  = page + 36'(40 + index / 7);
                        set    = 1 + index % 7;
                        wanted = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                        if (index % 7 == 0) warm(fresh, 0, 1);
                        for (int p = 0; p < 4; p++)
                            if (!wanted[2 * p] && wanted[2 * p + 1])
                                push(p, va_of(fresh, set * 8 + 2 * p, 0), 3, 1'b0);
                        drain(4000);
                        for (int p = 0; p < 4; p++)
                            if (wanted[2 * p + 1])
                                push(p, va_of(fresh, set * 8 + 2 * p, 60), 3, 1'b0);
                            else if (wanted[2 * p])
                                push(p, va_of(fresh, set * 8 + 2 * p, 0), 3, 1'b0);
                        drain(4000);
                        index++;
                    end
        end

        // a hot line loaded every cycle across its own fill
        l2_latency_min = 20;
        l2_latency_max = 20;
        miss_ready_pct = 100;
        hot = va_of(page, 40, 0);
        for (int i = 0; i < 80; i++) begin
            push(i % 4, hot + 48'(8 * (i % 8)), 3, 1'b0);
            tick(1);
        end
        drain(4000);
        if (!miss_requests.exists(line_of(hot)) || miss_requests[line_of(hot)] != 1)
            error($sformatf("hot line requested %0d times",
                  miss_requests.exists(line_of(hot)) ? miss_requests[line_of(hot)] : 0));

        // full miss queue while the L2 holds off
        miss_ready_pct = 0;
        for (int i = 0; i < 12; i++) begin
            push(i % 4, va_of(page + 1, i * 3, 0), 3, 1'b0);
            if (i % 2 == 1) tick(1);
        end
        tick(60);
        miss_ready_pct = 50;
        drain(6000);

        // unsolicited fills, of a line already valid and of a new line
        l2_latency_min = 2;
        l2_latency_max = 30;
        miss_ready_pct = 70;
        for (int i = 0; i < 4; i++) begin
            prefetch(va_of(page, 1 + i, 0));
            drain(2000);
            for (int p = 0; p < 4; p++) push(p, va_of(page, 1 + i, 16 * p), 3, 1'b0);
            drain(2000);
            prefetch(va_of(page + 2, i, 0));
            drain(2000);
            push(i, va_of(page + 2, i, 4), 2, 1'b1);
            drain(2000);
        end

        // many lines through the queue with gaps and random latency
        fill_gap_pct = 50;
        for (int i = 0; i < 300; i++) begin
            push($urandom_range(0, 3), va_of(page + 3 + $urandom_range(0, 3), $urandom_range(0, 63),
                 8 * $urandom_range(0, 7)), 3, 1'b0);
            if ($urandom_range(0, 1)) tick(1);
        end
        drain(20000);

        steer_victims();
        fill_over_held();
        entry_at_last_beat();
        mark_at_freeing_edge();
        entry_at_marking_edge();
    endtask

    // Victim pages 0 to 11, and 12 to 23 as their hash twins
    localparam logic [35:0] PAGE_VICTIM = 36'h0_0007_0000;

    function automatic logic [47:0] victim_va(input int page, input int set, input int bank);
        logic [35:0] vpn;
        vpn = PAGE_VICTIM + 36'(page % 12);
        if (page >= 12) vpn = vpn ^ 36'h41;
        return va_of(vpn, set * 8 + bank, 0);
    endfunction

    function automatic int page_in_way(input int set, input int bank, input int way);
        for (int page = 0; page < 24; page++)
            if (u_ref.line_way(line_of(victim_va(page, set, bank))) == way) return page;
        return -1;
    endfunction

    // Starting from an empty cache, every set of every bank holds victim
    // pages 0 to 7. For each set and way v, hits to the ways v ^ 1, v ^ 2
    // and v ^ 4 in that order point the tree at v, a missing line then
    // replaces v, and every line the set should still hold is loaded.
    task automatic steer_victims();
        core_reset(4);
        for (int p = 0; p < 4; p++) new_loads[p].delete();
        tick(8);
        miss_ready_pct = 100;
        fill_gap_pct   = 0;
        l2_latency_min = 2;
        l2_latency_max = 6;
        for (int page = 0; page < 8; page++)
            for (int line = 0; line < 64; line++)
                push(line % 4, victim_va(page, line / 8, line % 8), 3, 1'b0);
        drain(20000);

        for (int set = 0; set < 8; set++)
            for (int victim = 0; victim < 8; victim++) begin
                for (int step = 0; step < 3; step++) begin
                    for (int bank = 0; bank < 8; bank++) begin
                        int page;
                        page = page_in_way(set, bank, victim ^ (1 << step));
                        if (page < 0) error($sformatf("bank %0d set %0d way %0d holds no victim page", bank,
                                                      set, victim ^ (1 << step)));
                        else push(bank % 4, victim_va(page, set, bank) + 48'(8 * step), 3, 1'b0);
                    end
                    drain(2000);
                end

                for (int bank = 0; bank < 8; bank++) begin
                    int page;
                    page = 0;
                    while (page < 12 && u_ref.line_way(line_of(victim_va(page, set, bank))) >= 0) page++;
                    push(bank % 4, victim_va(page, set, bank) + 48'd32, 3, 1'b0);
                end
                drain(4000);

                for (int way = 0; way < 8; way++) begin
                    for (int bank = 0; bank < 8; bank++) begin
                        int page;
                        page = page_in_way(set, bank, way);
                        if (page >= 0) push(bank % 4, victim_va(page, set, bank) + 48'd40, 3, 1'b0);
                    end
                    tick(2);
                end
                drain(4000);
            end
    endtask

    // A fill whose hash equals that of a held, predicted line X, with a
    // gap after beat 0. In the gap X must still hit, and the way that beat
    // 0 cleared must miss. X takes every way of every set.
    task automatic fill_over_held();
        fill_gap_pct   = 0;
        first_beat_gap = 12;
        for (int set = 0; set < 8; set++)
            for (int way = 0; way < 8; way++) begin
                int bank;
                int page;
                int twin;
                int held [$];
                bank = (set + 3 * way) % 8;
                page = page_in_way(set, bank, way);
                if (page < 0) begin
                    error($sformatf("bank %0d set %0d way %0d holds no victim page", bank, set, way));
                    continue;
                end
                twin = (page + 12) % 24;
                push(0, victim_va(page, set, bank) + 48'd8, 3, 1'b0);
                drain(2000);
                for (int other = 0; other < 24; other++)
                    if (other != page && other != twin &&
                        u_ref.line_way(line_of(victim_va(other, set, bank))) >= 0) held.push_back(other);
                prefetch(victim_va(twin, set, bank));
                tick(3);
                push(0, victim_va(page, set, bank) + 48'd16, 3, 1'b0);
                tick(1);
                foreach (held[i]) begin
                    push(0, victim_va(held[i], set, bank) + 48'd24, 3, 1'b0);
                    tick(1);
                end
                drain(3000);
            end
        first_beat_gap = 0;
        fill_gap_pct   = 20;
        miss_ready_pct = 70;
        l2_latency_min = 4;
        l2_latency_max = 30;
    endtask

    // An unsolicited fill of line X, whose beat 3 is accepted at edge F3,
    // and one load of X that misses and writes back at W, from F3 - 6 to
    // F3 + 2, so that a new entry for X is entered at W. X is absent, or
    // held until beat 0 clears it. Every entry must ask for X once. Beats 0
    // to 2 come at F3 - 17, F3 - 14 and F3 - 13, so no beat takes the bank
    // in the load's T cycle.
    task automatic entry_at_last_beat();
        miss_ready_pct = 100;
        fill_gap_pct   = 0;
        first_beat_gap = 2;
        last_beat_gap  = 12;
        l2_latency_min = 4;
        l2_latency_max = 4;
        // The load issues again once the fill of its own request is over
        miss_wait_min  = 80;
        miss_wait_max  = 80;
        for (int held = 0; held < 2; held++)
            for (int offset = -6; offset <= 2; offset++) begin
                string       kind;
                logic [35:0] page;
                logic [47:0] va;
                logic [33:0] line;
                logic [7:0]  age;
                int          entries;
                int          asked;

                kind = held ? "X held" : "X absent";
                page = PAGE_PLAIN + 36'(8 + held);
                va   = va_of(page, 6 + offset, 0);
                line = line_of(va);
                warm(page, held ? 6 + offset : 38 + offset, 1);
                entries = u_ref.entries_made(line);
                asked   = miss_requests.exists(line) ? miss_requests[line] : 0;

                // beat 0 at the next edge and F3 17 edges later
                prefetch(va);
                blocked_until = -1;
                tick(11 + offset);
                age = next_age;
                push(0, va, 3, 1'b0);
                tick(14);
                if (load_state[age] != MISSED || load_wb_at[age] != load_born[age] + 6 ||
                    load_wb_at[age] - prefetch_end != offset)
                    error($sformatf("misses, last beat, %s, W - F3 = %0d: the load did not miss at W",
                                    kind, offset));
                drain(4000);

                entries = u_ref.entries_made(line) - entries;
                asked   = (miss_requests.exists(line) ? miss_requests[line] : 0) - asked;
                if (u_ref.most_asks(line) > 1 || asked != entries)
                    error($sformatf("misses, last beat, %s, W - F3 = %0d: line %h asked %0d times by %0d entries, up to %0d times by one",
                                    kind, offset, line, asked, entries, u_ref.most_asks(line)));
            end
        first_beat_gap = 0;
        last_beat_gap  = 0;
        fill_gap_pct   = 20;
        miss_ready_pct = 70;
        l2_latency_min = 4;
        l2_latency_max = 30;
        miss_wait_min  = 12;
        miss_wait_max  = 40;
    endtask

    // Eight lines fill the miss queue while miss_ready is low, so one entry
    // holds the miss port and line X waits unsent behind it. Two
    // unsolicited fills of X follow back to back. Beat 3 of the first is
    // accepted at F3, so X is marked at F3 + 1 and due to be freed at
    // F3 + 5, where beat 3 of the second marks it again, so X is freed at
    // F3 + 9. A load of a new line Y written back at F3 + w replays on the
    // full queue through w = 9 and misses from w = 10. X never asks while
    // miss_ready stays low through F3 + 9. A last pass raises miss_ready
    // after Y's write-back, so X may be offered up to its freeing edge.
    task automatic mark_at_freeing_edge();
        miss_wait_min  = 60;
        miss_wait_max  = 60;
        fill_gap_pct   = 0;
        l2_latency_min = 2;
        l2_latency_max = 6;
        for (int pass = 0; pass < 12; pass++) begin
            int          w;
            logic        early;
            logic [35:0] page;
            logic [33:0] line_x;
            logic [47:0] va_x;
            logic [47:0] va_y;
            logic [7:0]  age;
            longint      f3;
            int          bank_x;
            int          asked;
            logic        expect_miss;
            string       outcome;
            string       expected;

            early = pass == 11;
            w     = early ? 4 : pass + 2;
            page  = PAGE_PLAIN + 36'(18 + pass);
            miss_ready_pct = 100;
            warm(page, 0, 1);

            // lines of set 1 in every bank, the line of bank 0 first
            miss_ready_pct = 0;
            push(0, va_of(page, 8, 0), 3, 1'b0);
            tick(1);
            for (int bank = 1; bank < 8; bank += 2) begin
                push(0, va_of(page, 8 + bank, 0), 3, 1'b0);
                if (bank < 7) push(1, va_of(page, 9 + bank, 0), 3, 1'b0);
                tick(1);
            end
            tick(10);
            if (u_ref.queue_used() != 8 || !miss_valid)
                error($sformatf("misses, full queue%s, W - F3 = %0d: %0d entries and miss_valid %0b before the fills",
                                early ? ", miss_ready at W" : "", w, u_ref.queue_used(), miss_valid));

            // X waits behind the offered line, and Y lies in another bank
            bank_x = miss_line == line_of(va_of(page, 13, 0)) ? 6 : 5;
            va_x   = va_of(page, 8 + bank_x, 0);
            line_x = line_of(va_x);
            va_y   = va_of(page, 16 + (bank_x + 4) % 8, 0);
            asked  = miss_requests.exists(line_x) ? miss_requests[line_x] : 0;

            // beat 0 of the first fill at the next edge, so F3 is 4 edges on
            age = next_age;
            if (w < 3) begin
                push(3, va_y, 3, 1'b0);
                tick(3 - w);
            end
            f3 = cycle + 4;
            prefetch(va_x);
            prefetch(va_x);
            if (w > 3) tick(w - 3);
            if (w >= 3) push(3, va_y, 3, 1'b0);
            tick(int'(f3 + w - cycle));

            expect_miss = w >= 10;
            expected    = expect_miss ? "a miss" : "a replay";
            if (!wb_valid[3] || wb_age[3] != age) outcome = "nothing";
            else if (wb_miss[3])                  outcome = "a miss";
            else if (wb_replay[3])                outcome = "a replay";
            else                                  outcome = "a hit";
            if (u_ref.trace)
                $display("trace %0d misses, full queue: F3 %0d, line X %h, line Y %h, W - F3 = %0d, Y %s",
                         cycle, f3, line_x, line_of(va_y), w, outcome);
            if (load_born[age] != f3 + w - 6 || outcome != expected)
                error($sformatf("misses, full queue%s, W - F3 = %0d: load of line %h issued at F3 + %0d wrote back %s, expected %s",
                                early ? ", miss_ready at W" : "", w, line_of(va_y), load_born[age] - f3, outcome,
                                expected));

            // X must not be offered before it is freed, or it may ask
            if (!early && cycle < f3 + 9) tick(int'(f3 + 9 - cycle));
            miss_ready_pct = 100;
            drain(4000);
            asked = (miss_requests.exists(line_x) ? miss_requests[line_x] : 0) - asked;
            if (prefetch_end != f3 + 4 || asked > (early ? 1 : 0))
                error($sformatf("misses, full queue%s, W - F3 = %0d: second fill ended at F3 + %0d, line X %h asked %0d times",
                                early ? ", miss_ready at W" : "", w, prefetch_end - f3, line_x, asked));
        end
        fill_gap_pct   = 20;
        miss_ready_pct = 70;
        l2_latency_min = 4;
        l2_latency_max = 30;
        miss_wait_min  = 12;
        miss_wait_max  = 40;
    endtask

    // Seven lines hold the miss queue while miss_ready is low, and an
    // unsolicited fill of line X has its beat 3 accepted at F3. A load of X
    // that read the old tags writes back at F3 + 1, the marking edge, and
    // enters X as the eighth entry, which the fill does not mark (Miss
    // queue, section 6.7). The queue stays full, so a load of a new line Y
    // written back at F3 + w replays for every w from 3 to 10. X asks for
    // its line once miss_ready rises.
    task automatic entry_at_marking_edge();
        miss_wait_min  = 60;
        miss_wait_max  = 60;
        fill_gap_pct   = 0;
        l2_latency_min = 2;
        l2_latency_max = 6;
        for (int w = 3; w <= 10; w++) begin
            logic [35:0] page;
            logic [47:0] va_x;
            logic [47:0] va_y;
            logic [33:0] line_x;
            logic [7:0]  age_x;
            logic [7:0]  age_y;
            longint      f3;
            int          asked;
            string       outcome;

            page = PAGE_PLAIN + 36'(27 + w);
            miss_ready_pct = 100;
            warm(page, 0, 1);

            // set 1 of banks 0 to 6, two new lines an edge at most
            miss_ready_pct = 0;
            for (int bank = 0; bank < 7; bank += 2) begin
                push(0, va_of(page, 8 + bank, 0), 3, 1'b0);
                if (bank < 6) push(1, va_of(page, 9 + bank, 0), 3, 1'b0);
                tick(1);
            end
            tick(10);
            if (u_ref.queue_used() != 7 || !miss_valid)
                error($sformatf("misses, entry at marking edge, W - F3 = %0d: %0d entries and miss_valid %0b before the fill",
                                w, u_ref.queue_used(), miss_valid));

            // X in bank 7 of set 1, Y in bank 3 of set 2, which no beat takes
            va_x   = va_of(page, 15, 0);
            va_y   = va_of(page, 19, 0);
            line_x = line_of(va_x);
            asked  = miss_requests.exists(line_x) ? miss_requests[line_x] : 0;

            // The load of X issues at F3 - 5, and beat 0 follows at F3 - 3
            age_x = next_age;
            push(2, va_x, 3, 1'b0);
            tick(2);
            f3 = cycle + 4;
            prefetch(va_x);
            blocked_until = -1;
            age_y = next_age;
            if (w > 3) tick(w - 3);
            push(3, va_y, 3, 1'b0);
            tick(int'(f3 + w - cycle));

            if (!wb_valid[3] || wb_age[3] != age_y) outcome = "nothing";
            else if (wb_miss[3])                    outcome = "a miss";
            else if (wb_replay[3])                  outcome = "a replay";
            else                                    outcome = "a hit";
            if (u_ref.trace)
                $display("trace %0d misses, entry at marking edge: F3 %0d, line X %h written back at F3 + %0d, W - F3 = %0d, Y %s",
                         cycle, f3, line_x, load_wb_at[age_x] - f3, w, outcome);
            if (load_state[age_x] != MISSED || load_wb_at[age_x] != f3 + 1)
                error($sformatf("misses, entry at marking edge, W - F3 = %0d: load of line %h did not miss at F3 + 1",
                                w, line_x));
            if (load_born[age_y] != f3 + w - 6 || outcome != "a replay")
                error($sformatf("misses, entry at marking edge, W - F3 = %0d: load of line %h issued at F3 + %0d wrote back %s, expected a replay",
                                w, line_of(va_y), load_born[age_y] - f3, outcome));

            miss_ready_pct = 100;
            drain(4000);
            asked = (miss_requests.exists(line_x) ? miss_requests[line_x] : 0) - asked;
            if (prefetch_end != f3 || asked != 1)
                error($sformatf("misses, entry at marking edge, W - F3 = %0d: fill ended at F3 + %0d, line X %h asked %0d times",
                                w, prefetch_end - f3, line_x, asked));
        end
        fill_gap_pct   = 20;
        miss_ready_pct = 70;
        l2_latency_min = 4;
        l2_latency_max = 30;
        miss_wait_min  = 12;
        miss_wait_max  = 40;
    endtask

    // ======================================================================
    // Test: dtlb
    // ======================================================================

    task automatic test_dtlb();
        logic [35:0] mapped;
        int          latency_min;
        int          latency_max;
        // miss and refill
        for (int i = 0; i < 4; i++) begin
            push(i, va_of(PAGE_PLAIN + i, 3, 0), 3, 1'b0);
            drain(3000);
        end

        // two DTLB misses at one edge, and a page-crossing load missing its next page
        for (int p = 0; p < 4; p++) push(p, va_of(PAGE_PLAIN + 10 + p, 0, 0), 3, 1'b0);
        tick(1);
        push(0, va_of(PAGE_PLAIN + 20, 63, 62), 2, 1'b0);
        drain(4000);

        // the same crossing load on the other ports, one at a time
        for (int p = 1; p < 4; p++) begin
            push(p, va_of(PAGE_PLAIN + 20 + 2 * p, 63, 62), 2, 1'b0);
            drain(4000);
        end

        // a stream on one page across its refill
        for (int i = 0; i < 60; i++) begin
            push(i % 4, va_of(PAGE_PLAIN + 30, 5, 8 * (i % 8)), 3, 1'b0);
            tick(1);
        end
        drain(4000);

        // faulting refill, then a normal miss and refill
        remove_faulting = 1'b1;
        push(0, va_of(PAGE_FAULT, 0, 0), 3, 1'b0);
        drain(3000);
        push(1, va_of(PAGE_PLAIN + 40, 0, 0), 3, 1'b0);
        drain(3000);

        // A younger load on an unmapped page and an older one missing on a
        // mapped page both replay every 8 cycles; the older must complete.
        // The L2 TLB takes each request at once and answers at the earliest
        // allowed edge, so that without the record the younger load would
        // retake the slot on every loop.
        remove_faulting = 1'b0;
        replay_min = 2;
        replay_max = 2;
        latency_min = tlb_latency_min;
        latency_max = tlb_latency_max;
        tlb_latency_min = TLB_ANSWER_MIN;
        tlb_latency_max = TLB_ANSWER_MIN;
        tlb_ready_pct = 100;
        mapped = PAGE_PLAIN + 50;
        for (int round = 0; round < 3; round++) begin
            logic [7:0] young;
            logic [7:0] older;
            int         waited;
            // Fresh ages each round, because an age is held back for 40
            // cycles after its load ends and would shift the older load.
            young = next_age + 8'd60 + 8'(4 * round);
            older = young - 8'd20;
            push_aged(2, va_of(PAGE_FAULT + 1 + round, 0, 0), 3, young);
            tick(1 + round);
            push_aged(0, va_of(mapped + round, 0, 0), 3, older);

            // the older load counts as done once issued and ended
            waited = 0;
            while ((new_loads[0].size() != 0 || load_state[older] != FREE) && waited < 3000) begin
                tick(1);
                waited++;
            end
            if (new_loads[0].size() != 0 || load_state[older] != FREE)
                error("older load starved behind a faulting page");
            remove_faulting = 1'b1;
            drain(3000);
            remove_faulting = 1'b0;
        end
        remove_faulting = 1'b1;
        replay_min = 1;
        replay_max = 6;
        tlb_latency_min = latency_min;
        tlb_latency_max = latency_max;
        tlb_ready_pct = 70;

        // more pages than entries, then back to the first ones
        for (int i = 0; i < 40; i++) begin
            push(i % 4, va_of(PAGE_PLAIN + 100 + i % 20, 0, 0), 3, 1'b0);
            if (i % 2) tick(3);
        end
        drain(8000);

        // random pages, some without a translation
        for (int i = 0; i < 300; i++) begin
            logic [35:0] vpn;
            vpn = $urandom_range(0, 9) == 0 ? PAGE_FAULT + 8 + $urandom_range(0, 2)
                                            : PAGE_PLAIN + 200 + $urandom_range(0, 23);
            push($urandom_range(0, 3), va_of(vpn, $urandom_range(0, 63), $urandom_range(0, 63)),
                 $urandom_range(0, 3), 1'b0);
            if ($urandom_range(0, 1)) tick(1);
        end
        drain(20000);
    endtask

    // ======================================================================
    // Test: regs
    // ======================================================================

    task automatic conflict_burst(input int rounds);
        for (int i = 0; i < rounds; i++) begin
            for (int p = 0; p < 4; p++) push(p, va_of(PAGE_PLAIN, (i % 8) + 8 * p, 0), 3, 1'b0);
            tick(1);
        end
    endtask

    task automatic test_regs();
        logic [31:0] value;
        map_page(PAGE_SYN, page_ppn(PAGE_A));

        // reset values and unused numbers
        for (int addr = 0; addr < 16; addr++) reg_read_wait(addr, value);
        for (int addr = 3; addr < 16; addr++) reg_write_wait(addr, 32'hFFFF_FFFF);
        for (int addr = 0; addr < 16; addr++) reg_read_wait(addr, value);

        warm(PAGE_PLAIN, 0, 32);
        warm(PAGE_A, 0, 8);

        // conflicts and mispredicts counted, read, cleared
        conflict_burst(20);
        drain(4000);
        reg_read_wait(1, value);
        if (value == 0) error("no conflicts counted");
        for (int i = 0; i < 6; i++) begin
            push(i % 4, va_of(i % 2 ? PAGE_SYN : PAGE_A, 2, 0), 3, 1'b0);
            drain(2000);
            tick(20);
        end
        reg_read_wait(2, value);
        if (value == 0) error("no mispredicts counted");
        reg_write_wait(1, 32'h1234_5678);
        reg_write_wait(2, 32'h0);
        reg_read_wait(1, value);
        reg_read_wait(2, value);

        // counters read and cleared while they count
        for (int i = 0; i < 6; i++) begin
            reg_start(i % 3 == 2, 1 + i % 2, '0);
            conflict_burst(40);
            reg_finish();
        end
        drain(4000);
        reg_read_wait(1, value);
        reg_read_wait(2, value);

        // a disabled port replays and takes no bank
        reg_write_wait(0, 32'hFFFF_FFFB);
        reg_read_wait(0, value);
        for (int i = 0; i < 8; i++) begin
            push_aged(2, va_of(PAGE_PLAIN, 3, 0), 3, next_age + 8'd40 + 8'(2 * i));
            push_aged(1, va_of(PAGE_PLAIN, 11, 0), 3, next_age + 8'd41 + 8'(2 * i));
            tick(14);
        end
        pause_mask = 4'b0100;
        reg_write_wait(0, 32'h0000_000F);
        pause_mask = 4'b0000;
        conflict_burst(30);
        drain(4000);
        reg_write_wait(0, 32'h0000_001F);

        // loads issued while an enable changes, on a line already most recent
        push(3, va_of(PAGE_PLAIN, 6, 0), 3, 1'b0);
        drain(1000);
        push(3, va_of(PAGE_PLAIN, 6, 8), 3, 1'b0);
        drain(1000);
        for (int round = 0; round < 2; round++) begin
            reg_start(1'b1, 0, round == 0 ? 32'h17 : 32'h1F);
            for (int i = 0; i < 30; i++) begin
                load_req_t request;
                request = make_load(3, va_of(PAGE_PLAIN, 6, 8 * (i % 2)), 3, 1'b0);
                request.either = 1'b1;
                if (i % 3 == 0 && new_loads[3].size() == 0) new_loads[3].push_back(request);
                tick(1);
            end
            reg_finish();
            new_loads[3].delete();
            pause_mask = 4'b1000;
            drain(2000);
            pause_mask = 4'b0000;
            push(3, va_of(PAGE_PLAIN, 6, 0), 3, 1'b0);
            tick(30);
        end
        drain(2000);

        // bank clock gating off and on under traffic
        reg_write_wait(0, 32'h0F);
        conflict_burst(40);
        drain(4000);
        reg_write_wait(0, 32'h1F);
        for (int addr = 0; addr < 4; addr++) reg_read_wait(addr, value);

        // back-to-back transfers
        for (int i = 0; i < 24; i++) begin
            reg_start(i % 4 == 3, $urandom_range(0, 5), i % 8 == 3 ? 32'h1F : 32'h0);
            reg_finish();
        end
    endtask

    // ======================================================================
    // Test: reset_core
    // ======================================================================

    task automatic release_with_ghosts();
        // Released at this quarter edge: the next three edges ignore loads
        // and the fourth accepts them.
        ghost          = make_load(1, va_of(PAGE_PLAIN, 0, 0), 3, 1'b0);
        ghost.age      = 8'hEE;
        ghost_edge     = cycle + 3;
        rst_n = 1'b1;
        push(0, va_of(PAGE_PLAIN, 0, 0), 3, 1'b0);
    endtask

    // Clock edges fall on multiples of 5 ps. A reset pin moved off that grid
    // never changes at a clock edge, where the reference model and the reset
    // synchronizer could take it at different edges.
    function automatic longint off_edges(input longint ps);
        return ps % 5 == 0 ? ps + 1 : ps;
    endfunction

    // A CTRL write of 0x00, or a read of CTRL set to 0x15, with a core reset
    // of 12 reg_clk cycles falling at one of 48 offsets from 0 to 29 ns after
    // reg_req rises. A transfer that the reset finds unacknowledged must
    // wait for the reset to end and then be carried out.
    task automatic reset_over_transfer(input logic write);
        string kind;
        string verb;
        kind = write ? "CTRL write" : "CTRL read";
        verb = write ? "reads" : "read returned";
        for (int step = 0; step < 48; step++) begin
            longint      offset_ps;
            logic        acked;
            logic        rose;
            logic [31:0] value;
            logic [31:0] expected;

            if (!write) reg_write_wait(0, 32'h15);
            reg_start(write, 0, 32'h0);
            @(posedge reg_req);
            offset_ps = off_edges(longint'(step) * 29000 / 47);
            #(offset_ps / 1000.0);
            rst_n = 1'b0;
            acked = reg_ack;
            rose  = 1'b0;
            repeat (96) begin
                tick(1);
                rose = rose | (reg_ack & ~acked);
            end
            rst_n = 1'b1;
            reg_finish();
            if (rose)
                error($sformatf("reset_core, %s, reset %0.3f ns after reg_req: reg_ack rose in the core reset",
                                kind, offset_ps / 1000.0));

            // the reset value unless the transfer was acknowledged first
            if (write) begin
                reg_read_wait(0, value);
                expected = acked ? 32'h1F : 32'h00;
            end else begin
                value    = reg_cmd_result;
                expected = acked ? 32'h15 : 32'h1F;
            end
            if (value != expected)
                error($sformatf("reset_core, %s, reset %0.3f ns after reg_req: CTRL %s 0x%02h, expected 0x%02h",
                                kind, offset_ps / 1000.0, verb, value, expected));
            if (write && value != 32'h1F) reg_write_wait(0, 32'h1F);
        end
    endtask

    task automatic test_reset_core();
        logic [31:0] value;

        // mid-traffic, at the minimum length
        for (int round = 0; round < 4; round++) begin
            for (int i = 0; i < 60 + round * 37; i++) begin
                for (int p = 0; p < 4; p++)
                    if ($urandom_range(0, 2) == 0)
                        push(p, va_of(PAGE_PLAIN + $urandom_range(0, 2), $urandom_range(0, 63),
                             $urandom_range(0, 63)), $urandom_range(0, 3), 1'b1);
                tick(1);
            end
            core_reset(4 + round % 2 * 5);
            for (int p = 0; p < 4; p++) new_loads[p].delete();
            warm(PAGE_PLAIN, 0, 4);
        end

        // in each beat of a fill, then that line and its set
        for (int cut = 0; cut < 8; cut++) begin
            logic [47:0] target;
            int line;
            line   = (9 + 8 * cut) % 64;
            target = va_of(PAGE_PLAIN + 4, line, 0);
            warm(PAGE_PLAIN + 4, 62, 1);
            warm(PAGE_PLAIN + 5, line, 1);
            keep_cut_line = cut >= 4;
            fill_gap_pct  = 0;
            push(0, target, 3, 1'b0);
            begin
                int start;
                int guard;
                start = beats_done;
                guard = 0;
                while ((!fill_active || fill_job.line != line_of(target) ||
                        fill_next_beat < cut % 4) && guard < 2000) begin
                    tick(1);
                    guard++;
                end
                if (guard == 2000) error("the fill to cut by a reset never started");
            end
            core_reset(4);
            for (int p = 0; p < 4; p++) new_loads[p].delete();
            tick(12);
            keep_cut_line = 1'b0;
            fill_gap_pct  = 20;
            push(1, target + 48'd8, 3, 1'b0);
            push(2, va_of(PAGE_PLAIN + 5, line, 16), 3, 1'b0);
            push(3, va_of(PAGE_PLAIN + 4, 62, 0), 3, 1'b0);
            drain(4000);
        end

        // a load at the edge before the first accepted one, and at that edge
        for (int round = 0; round < 3; round++) begin
            rst_n = 1'b0;
            tick(4 + round);
            release_with_ghosts();
            drain(2000);
        end

        // a load presented during the reset is ignored
        rst_n = 1'b0;
        tick(1);
        ghost      = make_load(2, va_of(PAGE_PLAIN, 0, 0), 3, 1'b0);
        ghost.age  = 8'hDD;
        ghost_edge = cycle + 2;
        tick(4);
        rst_n = 1'b1;
        tick(8);
        drain(2000);

        // a CTRL write and a counter read spanning a core reset
        for (int delay = 0; delay < 12; delay += 3) begin
            reg_write_wait(0, 32'h1E);
            reg_start(1'b1, 0, 32'h15);
            tick(delay);
            pause_mask = 4'hF;
            core_reset(4);
            reg_finish();
            pause_mask = 4'h0;
            reg_read_wait(0, value);
            if (value != 32'h15) error($sformatf("CTRL %h after a write across a core reset", value));
            conflict_burst(10);
            reg_start(1'b0, 1, '0);
            tick(delay + 1);
            core_reset(4);
            reg_finish();
            drain(2000);
        end
        reg_write_wait(0, 32'h1F);

        // transfers in flight across a longer reset
        reset_over_transfer(1'b1);
        reset_over_transfer(1'b0);

        // CTRL returns to its reset value
        reg_write_wait(0, 32'h12);
        core_reset(4);
        reg_read_wait(0, value);
        if (value != 32'h1F) error($sformatf("CTRL %h after core reset", value));
        reg_read_wait(1, value);
        reg_read_wait(2, value);

        // a DTLB miss cut by a reset
        push(0, va_of(PAGE_PLAIN + 60, 0, 0), 3, 1'b0);
        tick(6);
        core_reset(4);
        push(1, va_of(PAGE_PLAIN + 61, 0, 0), 3, 1'b0);
        drain(3000);
    endtask

    // ======================================================================
    // Test: reset_reg
    // ======================================================================

    // A write that the register side takes while the core is in reset:
    // CTRL = 0x15, or a clear of CONFLICTS. The register reset falls 5.2 ns
    // before the next reg_clk edge r1, and in its own reset the requester
    // drives a write of 0 to CTRL. The core's first edge out of reset, the
    // fourth after rst_n rises, moves in quarter core cycles from about
    // three cycles before r1 to three after it.
    task automatic both_resets_over_write(input logic clear);
        string kind;
        kind = clear ? "CONFLICTS clear" : "CTRL write";
        for (int step = 0; step <= 20; step++) begin
            longint      now_ps;
            longint      edge_ps;
            longint      rise_ps;
            logic [31:0] value;

            rst_n = 1'b0;
            tick(4);
            reg_start(1'b1, clear ? 1 : 0, clear ? 32'h0 : 32'h15);
            @(posedge reg_req);
            @(posedge reg_clk);

            now_ps  = longint'($realtime * 1000.0);
            edge_ps = now_ps + longint'(2000.0 * reg_half_ns);
            rise_ps = off_edges(edge_ps - longint'(6000.0 * period_ns) + longint'(step * 250.0 * period_ns));
            reg_reset_write = 1'b1;
            fork
                begin
                    #((edge_ps - 5200 - now_ps) / 1000.0);
                    reg_rst_n = 1'b0;
                end
                begin
                    #((rise_ps - now_ps) / 1000.0);
                    rst_n = 1'b1;
                end
            join
            repeat (5) @(posedge reg_clk);
            #(reg_half_ns * 0.5);
            reg_rst_n       = 1'b1;
            reg_reset_write = 1'b0;
            reg_cmd_valid   = 1'b0;

            // the reset value, or the abandoned write's
            reg_read_wait(0, value);
            if (value != 32'h1F && (clear || value != 32'h15))
                error($sformatf("reset_reg, %s, rst_n rising %0.3f ns from r1: CTRL 0x%02h after both resets",
                                kind, (rise_ps - edge_ps) / 1000.0, value));
            if (value != 32'h1F) reg_write_wait(0, 32'h1F);
        end
    endtask

    task automatic test_reset_reg();
        logic [31:0] value;
        warm(PAGE_PLAIN, 0, 16);

        // alone, with core traffic running
        reg_write_wait(0, 32'h0F);
        for (int round = 0; round < 3; round++) begin
            fork
                conflict_burst(80);
                reg_reset(4 + round);
            join
            drain(4000);
            reg_read_wait(0, value);
            if (value != 32'h0F) error($sformatf("CTRL %h after register reset", value));
            reg_read_wait(1, value);
        end

        // in each cycle of a transfer, and a transfer in the first cycle after it
        for (int cut = 0; cut < 10; cut++) begin
            reg_start(1'b1, cut % 3 == 0 ? 0 : 1 + cut % 2, cut % 2 ? 32'h1F : 32'h0F);
            repeat (cut) @(posedge reg_clk);
            reg_reset(4);
            reg_cmd_valid = 1'b0;
            reg_read_wait(0, value);
            reg_read_wait(1 + cut % 2, value);
            reg_start(1'b0, 0, '0);
            repeat (cut) @(posedge reg_clk);
            reg_reset(4);
            reg_cmd_valid = 1'b0;
            reg_read_wait(0, value);
            conflict_burst(6);
            drain(2000);
        end

        // both resets together
        reg_write_wait(0, 32'h0F);
        conflict_burst(20);
        drain(2000);
        fork
            core_reset(8);
            reg_reset(4);
        join
        for (int p = 0; p < 4; p++) new_loads[p].delete();
        reg_read_wait(0, value);
        if (value != 32'h1F) error($sformatf("CTRL %h after both resets", value));
        reg_read_wait(1, value);
        if (value != 0) error("CONFLICTS not cleared by both resets");

        // a transfer in the first cycle after the core reset alone
        reg_write_wait(0, 32'h0F);
        core_reset(4);
        reg_read_wait(0, value);
        if (value != 32'h1F) error($sformatf("CTRL %h read right after core reset", value));
        reg_write_wait(0, 32'h1F);

        // both resets over a write taken in the core reset
        both_resets_over_write(1'b0);
        both_resets_over_write(1'b1);
    endtask

    // ======================================================================
    // Test: ways
    // ======================================================================

    localparam logic [35:0] PAGE_ALIAS = 36'h0_0004_0030;

    task automatic warm_full_sets(input logic [35:0] homes [8]);
        miss_ready_pct = 100;
        fill_gap_pct   = 0;
        l2_latency_min = 2;
        l2_latency_max = 6;
        for (int page = 0; page < 8; page++)
            for (int line = 0; line < 64; line++)
                push(line % 4, va_of(homes[page], line, 0), 3, 1'b0);
        drain(20000);
        miss_ready_pct = 70;
        fill_gap_pct   = 20;
        l2_latency_min = 4;
        l2_latency_max = 30;
    endtask

    // A load to every line that the set holds, to show which one was evicted
    task automatic load_set(input logic [47:0] va);
        int count;
        count = 0;
        for (int page = 0; page < 15; page++) begin
            logic [47:0] line_va;
            line_va = va_of(PAGE_WORK + 36'(page), va[11:6], 32);
            if (u_ref.line_way(line_of(line_va)) < 0) continue;
            push(count % 4, line_va, 3, 1'b0);
            count++;
            if (count % 4 == 0) tick(1);
        end
    endtask

    task automatic test_ways();
        logic [35:0] homes [8];
        logic [35:0] aliases [8];
        logic [35:0] spare;
        for (int k = 0; k < 8; k++) begin
            homes[k]   = PAGE_WORK + 36'(k);
            aliases[k] = PAGE_ALIAS + 36'(k);
            map_page(aliases[k], page_ppn(homes[k]));
        end

        // Page k lands in way k of every set
        warm_full_sets(homes);

        // retrain every way of every set, through the alias and back
        for (int k = 0; k < 8; k++)
            for (int pass = 0; pass < 2; pass++) begin
                for (int line = 0; line < 64; line++) begin
                    push(line % 4, va_of(pass == 0 ? aliases[k] : homes[k], line, 8), 3, 1'b0);
                    if (line % 4 == 3) tick(1);
                end
                drain(4000);
                tick(20);
            end

        // A retrain at r, then a mispredict of another load at r + 16
        // (held) or r + 17 (written), in every set of every bank. The first
        // loads replay after 2 cycles and hit, so the owner they set is
        // cleared before the second loads reach T and the hold alone decides.
        replay_min = 2;
        replay_max = 2;
        for (int set = 0; set < 8; set++)
            for (int group = 0; group < 2; group++)
                for (int late = 4; late < 6; late++) begin
                    for (int p = 0; p < 4; p++)
                        push(p, va_of(aliases[0], set * 8 + group * 4 + p, 0), 3, 1'b0);
                    tick(12 + late);
                    for (int p = 0; p < 4; p++)
                        push(p, va_of(homes[0], set * 8 + group * 4 + p, 16), 3, 1'b0);
                    drain(2000);
                    tick(20);
                end
        replay_min = 1;
        replay_max = 6;

        // victims: shape the trees with hits, then a new page through every set
        for (int i = 0; i < 300; i++) begin
            push(i % 4, va_of(homes[$urandom_range(0, 7)], $urandom_range(0, 63), 0), 3, 1'b0);
            if (i % 4 == 3) tick(1);
        end
        drain(4000);
        for (int line = 0; line < 64; line++) begin
            push(line % 4, va_of(PAGE_WORK + 36'd8, line, 0), 3, 1'b0);
            if (line % 4 == 3) tick(1);
        end
        drain(20000);
        for (int line = 0; line < 64; line++) begin
            load_set(va_of(PAGE_WORK, line, 0));
            if (line % 8 == 7) drain(4000);
        end

        // refill of a line already valid, in every way of every bank
        for (int way = 0; way < 8; way++) begin
            logic [47:0] refilled [8];
            for (int bank = 0; bank < 8; bank++) begin
                logic found;
                found = 1'b0;
                refilled[bank] = '0;
                for (int page = 0; page < 10 && !found; page++)
                    for (int set = 0; set < 8 && !found; set++) begin
                        refilled[bank] = va_of(PAGE_WORK + 36'(page), set * 8 + bank, 0);
                        if (u_ref.line_way(line_of(refilled[bank])) == way) found = 1'b1;
                    end
                if (found) prefetch(refilled[bank]);
                else refilled[bank] = '0;
            end
            drain(2000);
            for (int bank = 0; bank < 8; bank++)
                if (refilled[bank] != '0) load_set(refilled[bank]);
            drain(4000);
        end

        // Hits between two fills of a set steer its victim, so a tree that
        // the first fill keeps writing shows in which line the second evicts.
        for (int set = 0; set < 8; set++) begin
            for (int bank = 0; bank < 8; bank++) prefetch(va_of(PAGE_WORK + 36'd13, set * 8 + bank, 0));
            drain(2000);
            for (int bank = 0; bank < 8; bank++) begin
                int first_way;
                logic found;
                first_way = u_ref.line_way(line_of(va_of(PAGE_WORK + 36'd13, set * 8 + bank, 0)));
                found = 1'b0;
                for (int page = 0; page < 10 && !found; page++) begin
                    logic [47:0] va;
                    int way;
                    va  = va_of(PAGE_WORK + 36'(page), set * 8 + bank, 0);
                    way = u_ref.line_way(line_of(va));
                    if (way >= 0 && (way < 4) != (first_way < 4)) begin
                        push(bank % 4, va, 3, 1'b0);
                        found = 1'b1;
                    end
                end
            end
            drain(2000);
            for (int bank = 0; bank < 8; bank++) prefetch(va_of(PAGE_WORK + 36'd14, set * 8 + bank, 0));
            drain(2000);
            for (int bank = 0; bank < 8; bank++) load_set(va_of(PAGE_WORK, set * 8 + bank, 0));
            drain(4000);
        end

        // Loads to every line of a set while its victim is refilled, between
        // the clear at beat 0 and the write of beat 1
        first_beat_gap = 12;
        for (int bank = 0; bank < 8; bank++)
            for (int round = 0; round < 2; round++) begin
                int set;
                set = (bank + 3 * round) % 8;
                prefetch(va_of(PAGE_WORK + 36'(10 + round), set * 8 + bank, 0));
                tick(3);
                for (int page = 0; page < 16; page++) begin
                    logic [47:0] va;
                    va = va_of(PAGE_WORK + 36'(page), set * 8 + bank, 16);
                    if (page == 10 + round || u_ref.line_way(line_of(va)) < 0) continue;
                    push(0, va, 3, 1'b0);
                    tick(1);
                end
                drain(3000);
            end
        first_beat_gap = 0;

        // A request that reaches B1 at the edge of a retrain sees it, and one
        // an edge earlier does not.
        for (int set = 0; set < 8; set++)
            for (int early = 0; early < 2; early++)
                for (int direction = 0; direction < 2; direction++) begin
                    logic [35:0] page;
                    page = direction == 0 ? aliases[set] : homes[set];
                    for (int group = 0; group < 2; group++) begin
                        for (int p = 0; p < 4; p++)
                            push(p, va_of(page, set * 8 + group * 4 + p, 0), 3, 1'b0);
                        tick(early ? 1 : 2);
                        for (int p = 0; p < 4; p++)
                            push(p, va_of(page, set * 8 + group * 4 + p, 8), 3, 1'b0);
                        tick(early ? 1 : 0);
                    end
                    drain(2000);
                    tick(20);
                end

        // A retrain that takes over another way's hash clears that way, in
        // every way of every set. Page crossed[k] reaches the frame of home
        // k + 1 through the hash of home k.
        for (int k = 0; k < 8; k++) begin
            logic [35:0] crossed;
            crossed = 36'h0_0005_0040 | 36'((8 + k) ^ 1);
            map_page(crossed, page_ppn(homes[(k + 1) % 8]));
            for (int pass = 0; pass < 3; pass++) begin
                logic [35:0] page;
                page = pass == 0 ? crossed : pass == 1 ? homes[k] : homes[(k + 1) % 8];
                for (int line = 0; line < 64; line++) begin
                    push(line % 4, va_of(page, line, 40), 3, 1'b0);
                    if (line % 4 == 3) tick(1);
                end
                drain(4000);
                tick(20);
            end
        end

        // A retrain and the last beat of a fill that carries the same hash,
        // one set, at edges around each other: the retrained way must end up
        // cleared or dropped exactly as the later write says.
        last_beat_gap = 3;
        fill_gap_pct  = 0;
        for (int bank = 0; bank < 8; bank++)
            for (int delay = 0; delay < 6; delay++) begin
                logic [35:0] twin;
                int line;
                line = 8 * ((bank + delay) % 8) + bank;
                twin = 36'h0_0006_0000 | 36'(8'h30 + bank) | 36'(delay << 12);
                push(0, va_of(homes[bank], line, 0), 3, 1'b0);
                drain(2000);
                tick(20);
                prefetch(va_of(twin, line, 0));
                tick(2 + delay);
                push(1, va_of(aliases[bank], line, 8), 3, 1'b0);
                drain(3000);
                push(2, va_of(aliases[bank], line, 16), 3, 1'b0);
                push(3, va_of(twin, line, 24), 3, 1'b0);
                drain(3000);
                tick(20);
            end
        last_beat_gap = 0;
        fill_gap_pct  = 20;

        // A full queue of lines from eight pages, then loads on every port and
        // half that miss other lines of those pages: each must replay. Each
        // probe has its own bank at its edge, and the core drops it after its
        // first replay so that older probes do not starve younger ones.
        for (int t = 0; t < 8; t++)
            for (int p = 0; p < 4; p++) push(p, va_of(PAGE_WORK + 36'(16 + t), 24 + 2 * p, 0), 3, 1'b0);
        drain(4000);
        miss_wait_min  = 400;
        miss_wait_max  = 400;
        miss_ready_pct = 0;
        for (int t = 0; t < 8; t++) begin
            push(0, va_of(PAGE_WORK + 36'(16 + t), 9, 0), 3, 1'b0);
            tick(1);
        end
        tick(20);
        for (int t = 0; t < 8; t++)
            for (int half = 0; half < 2; half++) begin
                for (int p = 0; p < 4; p++) begin
                    load_req_t request;
                    request = make_load(p, half ? va_of(PAGE_WORK + 36'(16 + t), 24 + 2 * p, 60)
                                                : va_of(PAGE_WORK + 36'(16 + t), 16 + 2 * p, 0),
                                        3, 1'b0);
                    request.age_set = 1'b1;
                    request.age     = next_age + 8'(p);
                    flush_age[request.age] = 1'b1;
                    new_loads[p].push_back(request);
                end
                next_age = next_age + 8'd4;
                tick(1);
                drain_loads(200);
            end
        miss_wait_min  = 12;
        miss_wait_max  = 40;
        miss_ready_pct = 70;
        drain(8000);

        // Eight lines wait in the miss queue while every port and half
        // misses on each of them, so every entry meets every position.
        spare = PAGE_WORK + 36'd12;
        for (int t = 0; t < 8; t++) push(t % 4, va_of(spare, 8 + 2 * t, 0), 3, 1'b0);
        drain(4000);
        miss_ready_pct = 0;
        for (int t = 0; t < 8; t++) begin
            push(0, va_of(spare, 9 + 2 * t, 0), 3, 1'b0);
            tick(2);
        end
        tick(30);
        for (int round = 0; round < 3; round++)
            for (int t = 0; t < 8; t++) begin
                for (int p = 0; p < 4; p++) begin
                    push(p, va_of(spare, 9 + 2 * t, 8 * p), 3, 1'b1);
                    push(p, va_of(spare, 8 + 2 * t, 60), 3, 1'b0);
                end
                tick(4);
            end
        tick(100);
        miss_ready_pct = 70;
        drain(8000);

        // A load issued at the edge that accepts a fill's last beat is the
        // first that can take the bank after it. It reaches B1 as the beat
        // writes the tags, and must hit. Every line is refilled in its own
        // way, from an empty cache, so that page k covers way k of every set.
        core_reset(4);
        for (int p = 0; p < 4; p++) new_loads[p].delete();
        tick(8);
        warm_full_sets(homes);
        fill_gap_pct = 0;
        for (int way = 0; way < 8; way++)
            for (int line = 0; line < 64; line++) begin
                logic [47:0] va;
                logic [7:0]  age;
                longint      hits_before;
                longint      misses_before;
                longint      replays_before;
                va             = va_of(homes[way], line, 8 * (line % 8));
                hits_before    = hits_seen;
                misses_before  = misses_seen;
                replays_before = replays_seen;

                // beat 0 at the next edge, beat 3 three edges later
                prefetch(va);
                blocked_until = -1;
                tick(3);
                age = next_age;
                push(line % 4, va, 3, 1'b0);
                drain(2000);

                if (load_born[age] != prefetch_end || hits_seen - hits_before != 1 ||
                    misses_seen != misses_before || replays_seen != replays_before)
                    error($sformatf("ways, last beat: bank %0d set %0d way %0d, load issued %0d edges after beat 3: %0d hits, %0d misses, %0d replays",
                                    line % 8, line / 8, u_ref.line_way(line_of(va)), load_born[age] - prefetch_end,
                                    hits_seen - hits_before, misses_seen - misses_before,
                                    replays_seen - replays_before));
            end
        fill_gap_pct = 20;
    endtask

    // ======================================================================
    // Test: workload
    // ======================================================================

    task automatic test_workload();
        longint start_outcomes [8];
        int window;
        real rate;

        // warm the working set, one load per line
        if (!$value$plusargs("workload_vpn=%h", workload_vpn)) workload_vpn = PAGE_WORK;
        miss_ready_pct = 100;
        fill_gap_pct   = 0;
        l2_latency_min = 2;
        l2_latency_max = 6;
        for (int page = 0; page < 8; page++)
            for (int line = 0; line < 64; line++)
                push(line % 4, va_of(workload_vpn + 36'(page), line, 0), 3, 1'b0);
        drain(20000);

        // sustained aligned loads on every port every cycle
        replay_min  = 1;
        replay_max  = 1;
        workload_on = 1'b1;
        tick(200);
        window = 3000;
        for (int k = 0; k < 8; k++) start_outcomes[k] = u_ref.outcomes(k);
        window_start = cycle;
        window_end   = cycle + window;
        tick(window);
        workload_on = 1'b0;
        rate = real'(window_hits) / real'(window);
        $display("FIGURE loads_per_cycle %0.3f", rate);
        $display("FIGURE load_to_use_cycles %0d", use_cycles);
        $display("replays in window: conflict %0d mispredict %0d dtlb %0d miss %0d disabled %0d",
                 u_ref.outcomes(4) - start_outcomes[4], u_ref.outcomes(5) - start_outcomes[5],
                 u_ref.outcomes(3) - start_outcomes[3],
                 u_ref.outcomes(6) + u_ref.outcomes(7) - start_outcomes[6] - start_outcomes[7],
                 u_ref.outcomes(2) - start_outcomes[2]);
        $display("misses in window: %0d", u_ref.outcomes(1) - start_outcomes[1]);
        if (rate < 3.0) error($sformatf("sustained rate %0.3f under 3.0", rate));
        drain(4000);
    endtask

    // ======================================================================
    // Test: random
    // ======================================================================

    task automatic test_random();
        logic [35:0] pages [$];
        logic [31:0] value;
        map_page(PAGE_SYN, page_ppn(PAGE_A));
        pages = '{PAGE_A, PAGE_B, PAGE_SYN, PAGE_PLAIN, PAGE_PLAIN + 1, PAGE_PLAIN + 2,
                  PAGE_PLAIN + 3, PAGE_FAULT + 2};
        for (int i = 0; i < 20; i++) pages.push_back(PAGE_PLAIN + 8 + $urandom_range(0, 30));

        for (int phase = 0; phase < 24; phase++) begin
            int density;
            logic disabled;
            disabled       = 1'b0;
            density        = $urandom_range(1, 4);
            miss_ready_pct = $urandom_range(20, 100);
            fill_gap_pct   = $urandom_range(0, 60);
            tlb_ready_pct  = $urandom_range(20, 100);
            replay_max     = $urandom_range(1, 8);
            replay_min     = $urandom_range(1, replay_max);
            for (int i = 0; i < 150; i++) begin
                for (int p = 0; p < 4; p++)
                    if ($urandom_range(0, 4) < density && new_loads[p].size() < 2)
                        random_load(p, pages);
                if (i == 40 && !reg_cmd_valid) begin
                    case ($urandom_range(0, 5))
                        0: reg_start(1'b1, 0, {27'h0, 1'($urandom_range(0, 1)), 4'hF});
                        1: reg_start(1'b1, $urandom_range(1, 2), 32'($urandom));
                        2: begin
                            reg_start(1'b1, 0, {27'h0, 1'b1, 4'hF ^ (4'd1 << $urandom_range(0, 3))});
                            disabled = 1'b1;
                        end
                        default: reg_start(1'b0, $urandom_range(0, 4), '0);
                    endcase
                end
                if (i == 120 && reg_cmd_valid) reg_finish();
                if (i == 60 && $urandom_range(0, 7) == 0) begin
                    logic [47:0] va;
                    va = va_of(pages[$urandom_range(3, 6)], $urandom_range(0, 63), 0);
                    if (!u_ref.line_in_queue(line_of(va)) && outstanding() == 0) prefetch(va);
                end
                tick(1);
            end
            if (reg_cmd_valid) reg_finish();
            if (disabled) reg_write_wait(0, 32'h1F);
            if (phase == 17) begin
                core_reset(4 + $urandom_range(0, 4));
                for (int p = 0; p < 4; p++) new_loads[p].delete();
            end
            if (phase % 6 == 5) begin
                drain(20000);
                reg_write_wait(0, 32'h1F);
            end
        end
        drain(20000);
        reg_read_wait(1, value);
        reg_read_wait(2, value);
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    initial begin
        logic [31:0] value;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        void'($urandom(seed));
        #1;
        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

        // both resets from the start, at their minimum lengths
        tick(4);
        rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        #(reg_half_ns * 0.5);
        reg_rst_n = 1'b1;
        tick(8);
        reg_read_wait(0, value);
        if (value != 32'h1F) error($sformatf("CTRL %h after reset", value));

        case (test_name)
            "ports":      test_ports();
            "splits":     test_splits();
            "predict":    test_predict();
            "misses":     test_misses();
            "dtlb":       test_dtlb();
            "regs":       test_regs();
            "reset_core": test_reset_core();
            "reset_reg":  test_reset_reg();
            "ways":       test_ways();
            "workload":   test_workload();
            "random":     test_random();
            default:      error($sformatf("unknown test %s", test_name));
        endcase
        drain(20000);

        $display("loads %0d: hits %0d misses %0d replays %0d, miss requests %0d, fills %0d, dtlb requests %0d (%0d faults), register transfers %0d",
                 loads_done, hits_seen, misses_seen, replays_seen, miss_total, fills_done,
                 tlb_requests, tlb_faults, reg_transfers);
        $display("replays by cause: conflict %0d mispredict %0d dtlb %0d queue %0d filled %0d disabled %0d",
                 u_ref.outcomes(4), u_ref.outcomes(5), u_ref.outcomes(3), u_ref.outcomes(6),
                 u_ref.outcomes(7), u_ref.outcomes(2));
        u_ref.print_events();
        finish_run();
    end

    task automatic finish_run();
        if (bench_errors == 0 && model_errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d bench errors, %0d model mismatches", bench_errors, model_errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ======================================================================
    // Watchdog
    // ======================================================================

    initial begin
        #(period_ns * 400000.0);
        error("watchdog: run did not end");
        finish_run();
    end

    always @(posedge clk)
        if (model_errors > 200 || bench_errors > 200) finish_run();

endmodule
