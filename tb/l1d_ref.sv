// ===========================================================================
// l1d_ref.sv  cycle model of the core domain at the l1d ports
// ===========================================================================

module l1d_ref #(
    parameter int TLB_ENTRIES = 12,
    parameter bit CHECK       = 1'b1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   enable,

    input  logic [3:0]   iss_valid,
    input  logic [47:0]  iss_base [4],
    input  logic [11:0]  iss_offset [4],
    input  logic [1:0]   iss_size [4],
    input  logic [3:0]   iss_signed,
    input  logic [7:0]   iss_age [4],
    input  logic [3:0]   iss_either,

    input  logic         fill_valid,
    input  logic [33:0]  fill_line,
    input  logic [13:0]  fill_vtag,
    input  logic [1:0]   fill_beat,
    input  logic [127:0] fill_data,
    input  logic         miss_ready,
    input  logic         tlbreq_ready,
    input  logic         tlbfill_valid,
    input  logic [35:0]  tlbfill_vpn,
    input  logic [27:0]  tlbfill_ppn,
    input  logic         tlbfill_fault,

    input  logic [3:0]   dut_wb_valid,
    input  logic [63:0]  dut_wb_data [4],
    input  logic [3:0]   dut_wb_hit,
    input  logic [3:0]   dut_wb_miss,
    input  logic [3:0]   dut_wb_replay,
    input  logic [7:0]   dut_wb_age [4],
    input  logic         dut_fill_ready,
    input  logic         dut_miss_valid,
    input  logic [33:0]  dut_miss_line,
    input  logic [13:0]  dut_miss_vtag,
    input  logic         dut_tlbreq_valid,
    input  logic [35:0]  dut_tlbreq_vpn,
    input  logic         dut_tlbfill_ready,

    output logic [3:0]   exp_wb_valid,
    output logic [63:0]  exp_wb_data [4],
    output logic [3:0]   exp_wb_hit,
    output logic [3:0]   exp_wb_miss,
    output logic [3:0]   exp_wb_replay,
    output logic [7:0]   exp_wb_age [4],
    output logic         exp_fill_ready,
    output logic         exp_tlbreq_valid,
    output logic [35:0]  exp_tlbreq_vpn,
    output int           errors,
    output longint       conflicts,
    output longint       mispredicts
);

    // ======================================================================
    // Types and codes
    // ======================================================================

    localparam logic [1:0] B_HIT     = 2'd1;
    localparam logic [1:0] B_MISS    = 2'd2;
    localparam logic [1:0] B_MISPRED = 2'd3;

    localparam int O_HIT      = 0;
    localparam int O_MISS     = 1;
    localparam int O_DISABLED = 2;
    localparam int O_TLB      = 3;
    localparam int O_CONFLICT = 4;
    localparam int O_MISPRED  = 5;
    localparam int O_FULL     = 6;
    localparam int O_FILLED   = 7;

    localparam int E_RETRAIN       = 0;
    localparam int E_HELD          = 1;
    localparam int E_FORCED        = 2;
    localparam int E_RETRAIN_DROP  = 3;
    localparam int E_PLRU_DROP     = 4;
    localparam int E_WAY_OWN       = 5;
    localparam int E_WAY_INVALID   = 6;
    localparam int E_WAY_VICTIM    = 7;
    localparam int E_MERGE_EDGE    = 8;
    localparam int E_MERGE_ENTRY   = 9;
    localparam int E_TWO_LIMIT     = 10;
    localparam int E_FULL          = 11;
    localparam int E_TLB_EVICT     = 12;
    localparam int E_TLB_REWRITE   = 13;
    localparam int E_RECORD_SET    = 14;
    localparam int E_RECORD_SENT   = 15;
    localparam int E_OWNER_SET     = 16;
    localparam int E_OWNER_DONE    = 17;
    localparam int E_OWNER_TIMEOUT = 18;
    localparam int E_FORCE_SENT    = 19;
    localparam int E_FIFTH_LOST    = 20;
    localparam int E_BEAT_DROPPED  = 21;
    localparam int E_PAGE_CROSS    = 22;
    localparam int E_FILL_BLOCKS   = 23;
    localparam int E_OWNED_HELD    = 24;

    typedef struct packed {
        logic        valid;
        logic        either;
        logic [1:0]  size;
        logic        sgn;
        logic [7:0]  age;
        logic [47:0] va;
        logic        enabled;
        logic        pair;
        logic        cross_line;
        logic        cross_page;
        logic        lost5;
        logic        tlbmiss;
        logic        lost;
        logic [27:0] ppn0;
        logic [27:0] ppn1;
        logic [1:0]  res0;
        logic [1:0]  res1;
        logic [63:0] rsp0;
        logic [63:0] rsp1;
    } load_t;

    typedef struct packed {
        logic        valid;
        logic [2:0]  slot;
        logic [1:0]  port;
        logic        half;
        logic        pair;
        logic        force_;
        logic        owned;
        logic [2:0]  set;
        logic [1:0]  chunk;
        logic [3:0]  offset;
        logic [27:0] ptag;
        logic [13:0] vtag;
    } request_t;

    typedef struct packed {
        logic        valid;
        logic [2:0]  bank;
        logic [2:0]  set;
        logic [1:0]  beat;
        logic [27:0] ptag;
        logic [13:0] vtag;
        logic [127:0] data;
    } fill_t;

    typedef struct packed {
        logic        valid;
        logic        retrain;
        logic        force_;
        logic        owned;
        logic [2:0]  set;
        logic [2:0]  way;
        logic [5:0]  hash;
    } update_t;

    typedef struct packed {
        logic        valid;
        logic [2:0]  bank;
        logic [2:0]  set;
        logic [2:0]  way;
        logic [1:0]  beat;
        logic [27:0] ptag;
        logic [5:0]  hash;
        logic [127:0] data;
    } fill_write_t;

    // ======================================================================
    // State
    // ======================================================================

    // pipeline, indexed by issue edge modulo 8
    load_t       loads [8][4];
    request_t    launched [8];
    fill_t       fill_accepted;
    fill_t       fill_launched;
    update_t     update_b2 [8];
    update_t     update_b3 [8];
    fill_write_t fill_write;
    logic        fill_drop;

    // banks, indexed by {bank, set, way}
    logic         tag_valid [512];
    logic [27:0]  tag [512];
    logic         pred_valid [512];
    logic [5:0]   pred_hash [512];
    logic [127:0] sram [2048];
    logic [6:0]   plru [64];
    longint       last_retrain [64];
    logic [2:0]   fill_way [8];

    // DTLB and miss slot
    logic         tlb_valid [TLB_ENTRIES];
    logic [35:0]  tlb_vpn [TLB_ENTRIES];
    logic [27:0]  tlb_ppn [TLB_ENTRIES];
    int           tlb_pointer;
    logic         refill_valid;
    logic [35:0]  refill_vpn;
    logic [27:0]  refill_ppn;
    logic         refill_fault;
    logic         slot_busy;
    logic [35:0]  slot_vpn;
    logic         record_valid;
    logic [35:0]  record_vpn;
    logic [7:0]   record_age;

    // miss queue
    logic         entry_valid [8];
    logic [33:0]  entry_line [8];
    logic [13:0]  entry_vtag [8];
    logic         entry_sent [8];
    logic         entry_filled [8];
    longint       entry_free_at [8];
    longint       entry_freed_at [8];
    longint       entry_made_at [8];
    int           entry_asks [8];
    logic         mark_valid;
    logic [33:0]  mark_line;
    int           miss_starve;
    logic         offer_valid;
    logic [33:0]  offer_line;
    logic [13:0]  offer_vtag;

    // entries entered and most requests by one entry, by line, over the run
    int           line_entries [logic [33:0]];
    int           line_most_asks [logic [33:0]];

    // retrain owner
    logic         owner_valid;
    logic [7:0]   owner_age;
    int           owner_idle;

    // reset and checking
    longint       edge_count;
    int           down_edges;
    int           up_edges;
    logic         reset_seen;
    logic         checking;
    logic         readies_checked;
    logic [3:0]   wb_either;
    longint       outcome_count [8];
    longint       event_count [25];
    logic         trace;

    initial begin
        edge_count  = 0;
        down_edges  = 0;
        up_edges    = 0;
        checking    = 1'b0;
        readies_checked = 1'b0;
        reset_seen  = 1'b0;
        errors      = 0;
        conflicts   = 0;
        mispredicts = 0;
        for (int i = 0; i < 2048; i++) sram[i] = '0;
        for (int i = 0; i < 8; i++) outcome_count[i] = 0;
        for (int i = 0; i < 25; i++) event_count[i] = 0;
        trace = $test$plusargs("trace");
        clear_state();
    end

    // ======================================================================
    // Helpers
    // ======================================================================

    function automatic logic older(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] difference;
        difference = a - b;
        return difference[7];
    endfunction

    function automatic logic [47:0] next_line(input logic [47:0] va);
        return {va[47:6] + 42'd1, 6'd0};
    endfunction

    function automatic logic [5:0] hash_of(input logic [13:0] vtag);
        return vtag[5:0] ^ vtag[11:6];
    endfunction

    function automatic int way_index(input int bank, input int set, input int way);
        return (bank * 8 + set) * 8 + way;
    endfunction

    function automatic logic [6:0] plru_touch(input logic [6:0] tree, input int way);
        logic [6:0] next;
        next = tree;
        next[0] = way < 4;
        if (way < 4) next[1] = way < 2;
        else         next[2] = way < 6;
        next[3 + way / 2] = ~way[0];
        return next;
    endfunction

    function automatic int plru_victim(input logic [6:0] tree);
        int way;
        if (!tree[0]) way = tree[1] ? 2 : 0;
        else          way = tree[2] ? 6 : 4;
        way = way + (tree[3 + way / 2] ? 1 : 0);
        return way;
    endfunction

    function automatic logic [63:0] extend(input logic [63:0] raw, input logic [1:0] size,
                                           input logic sgn);
        logic [63:0] value;
        case (size)
            2'd0: value = {{56{sgn & raw[7]}},  raw[7:0]};
            2'd1: value = {{48{sgn & raw[15]}}, raw[15:0]};
            2'd2: value = {{32{sgn & raw[31]}}, raw[31:0]};
            default: value = raw;
        endcase
        return value;
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) $display("MISMATCH edge %0d: %s", edge_count, text);
    endtask

    task automatic clear_state();
        for (int s = 0; s < 8; s++)
            for (int p = 0; p < 4; p++) loads[s][p] = '0;
        for (int b = 0; b < 8; b++) begin
            launched[b]  = '0;
            update_b2[b] = '0;
            update_b3[b] = '0;
            fill_way[b]  = '0;
        end
        for (int i = 0; i < 512; i++) begin
            tag_valid[i]  = 1'b0;
            pred_valid[i] = 1'b0;
            tag[i]        = '0;
            pred_hash[i]  = '0;
        end
        for (int i = 0; i < 64; i++) begin
            plru[i]         = '0;
            last_retrain[i] = -1000;
        end
        fill_accepted = '0;
        fill_launched = '0;
        fill_write    = '0;
        fill_drop     = 1'b1;
        for (int i = 0; i < TLB_ENTRIES; i++) begin
            tlb_valid[i] = 1'b0;
            tlb_vpn[i]   = '0;
            tlb_ppn[i]   = '0;
        end
        tlb_pointer   = 0;
        refill_valid  = 1'b0;
        slot_busy     = 1'b0;
        slot_vpn      = '0;
        record_valid  = 1'b0;
        record_vpn    = '0;
        record_age    = '0;
        for (int i = 0; i < 8; i++) begin
            entry_valid[i]  = 1'b0;
            entry_sent[i]   = 1'b0;
            entry_filled[i] = 1'b0;
            entry_freed_at[i] = -1;
        end
        mark_valid    = 1'b0;
        miss_starve   = 0;
        offer_valid   = 1'b0;
        owner_valid   = 1'b0;
        owner_age     = '0;
        owner_idle    = 0;
        conflicts     = 0;
        mispredicts   = 0;
        exp_wb_valid     = '0;
        exp_wb_hit       = '0;
        exp_wb_miss      = '0;
        exp_wb_replay    = '0;
        exp_tlbreq_valid = 1'b0;
        exp_tlbreq_vpn   = '0;
        for (int p = 0; p < 4; p++) begin
            exp_wb_data[p] = '0;
            exp_wb_age[p]  = '0;
        end
        wb_either = '0;
    endtask

    function automatic logic tlb_lookup(input logic [35:0] vpn, output logic [27:0] ppn);
        ppn = '0;
        for (int i = 0; i < TLB_ENTRIES; i++)
            if (tlb_valid[i] && tlb_vpn[i] == vpn) begin
                ppn = tlb_ppn[i];
                return 1'b1;
            end
        return 1'b0;
    endfunction

    // ======================================================================
    // Output comparison, for the values registered at the previous edge
    // ======================================================================

    task automatic compare_outputs();
        for (int p = 0; p < 4; p++) begin
            logic match;
            match = dut_wb_valid[p] == exp_wb_valid[p] && dut_wb_hit[p] == exp_wb_hit[p] &&
                    dut_wb_miss[p] == exp_wb_miss[p] && dut_wb_replay[p] == exp_wb_replay[p] &&
                    dut_wb_data[p] == exp_wb_data[p] && dut_wb_age[p] == exp_wb_age[p];
            // A load issued while its port enable was changing may also be a replay
            if (!match && wb_either[p])
                match = dut_wb_valid[p] && dut_wb_replay[p] && !dut_wb_hit[p] && !dut_wb_miss[p] &&
                        dut_wb_data[p] == '0 && dut_wb_age[p] == exp_wb_age[p];
            if (!match)
                fail($sformatf("wb%0d expected v%0b h%0b m%0b r%0b age %0d data %h, seen v%0b h%0b m%0b r%0b age %0d data %h",
                     p, exp_wb_valid[p], exp_wb_hit[p], exp_wb_miss[p], exp_wb_replay[p],
                     exp_wb_age[p], exp_wb_data[p], dut_wb_valid[p], dut_wb_hit[p],
                     dut_wb_miss[p], dut_wb_replay[p], dut_wb_age[p], dut_wb_data[p]));
        end

        if (trace && dut_tlbreq_valid != exp_tlbreq_valid)
            $display("trace %0d tlbreq dut %0b %h model %0b %h", edge_count - 1, dut_tlbreq_valid,
                     dut_tlbreq_vpn, exp_tlbreq_valid, exp_tlbreq_vpn);
        if (dut_tlbreq_valid != exp_tlbreq_valid || dut_tlbreq_vpn != exp_tlbreq_vpn)
            fail($sformatf("tlbreq expected v%0b vpn %h, seen v%0b vpn %h", exp_tlbreq_valid,
                 exp_tlbreq_vpn, dut_tlbreq_valid, dut_tlbreq_vpn));


        // Miss requests may leave in any order, so every new offer is matched
        // against the entries that have not been sent yet. An entry may be
        // offered at the edge that frees it, and a held offer outlives it.
        if (dut_miss_valid && !offer_valid) begin
            int found;
            found = -1;
            for (int i = 0; i < 8; i++)
                if ((entry_valid[i] || entry_freed_at[i] == edge_count - 1) && !entry_sent[i] &&
                    entry_line[i] == dut_miss_line) found = i;
            if (trace && found >= 0 && !entry_valid[found])
                $display("trace %0d miss request for line %h from the entry freed at its offer",
                         edge_count - 1, dut_miss_line);
            if (found < 0)
                fail($sformatf("miss request for line %h with no waiting entry", dut_miss_line));
            else if (entry_vtag[found] != dut_miss_vtag)
                fail($sformatf("miss request for line %h with vtag %h, entry holds %h",
                     dut_miss_line, dut_miss_vtag, entry_vtag[found]));
        end else if (dut_miss_valid) begin
            if (offer_line != dut_miss_line || offer_vtag != dut_miss_vtag)
                fail("miss request changed before miss_ready");
        end else begin
            if (offer_valid) fail("miss_valid dropped before miss_ready");
            if (dut_miss_line != '0 || dut_miss_vtag != '0) fail("miss fields not 0 while idle");
        end

        begin
            logic waiting;
            waiting = 1'b0;
            for (int i = 0; i < 8; i++)
                if (entry_valid[i] && !entry_sent[i] && edge_count - entry_made_at[i] >= 2) waiting = 1'b1;
            miss_starve = (waiting && !dut_miss_valid) ? miss_starve + 1 : 0;
            if (miss_starve == 4) fail("a miss queue entry waits and miss_valid stays low");
        end
    endtask

    // ======================================================================
    // Stage A: splits and the fifth lookup pick
    // ======================================================================

    task automatic stage_a(input int slot);
        int picked;
        picked = -1;
        for (int p = 0; p < 4; p++) begin
            load_t load;
            logic [4:0] end_byte;
            load = loads[slot][p];
            if (!load.valid) continue;
            end_byte        = {1'b0, load.va[3:0]} + (5'd1 << load.size);
            load.pair       = end_byte > 5'd16;
            load.cross_line = load.pair && load.va[5:4] == 2'd3;
            load.cross_page = load.cross_line && load.va[11:6] == 6'd63;
            if (load.cross_line) load.pair = 1'b0;
            if (load.enabled && load.cross_page) begin
                if (picked < 0 || older(load.age, loads[slot][picked].age)) begin
                    if (picked >= 0) loads[slot][picked].lost5 = 1'b1;
                    if (picked >= 0) event_count[E_FIFTH_LOST]++;
                    picked = p;
                end else begin
                    load.lost5 = 1'b1;
                    event_count[E_FIFTH_LOST]++;
                end
            end
            loads[slot][p] = load;
        end
    endtask

    // ======================================================================
    // Stage T: DTLB lookups, arbitration, launch, DTLB miss slot
    // ======================================================================

    task automatic stage_t(input int slot, input logic refill_now);
        logic [7:0] bank_mask [4];
        int         owner [8];
        logic       candidate;
        logic [35:0] candidate_vpn;
        logic [7:0]  candidate_age;
        logic       refused;
        logic       was_free;
        logic [35:0] refused_vpn;
        logic [7:0]  refused_age;
        request_t   next_launch [8];

        candidate = 1'b0;
        refused   = 1'b0;
        candidate_vpn = '0;
        candidate_age = '0;
        refused_vpn   = '0;
        refused_age   = '0;
        for (int b = 0; b < 8; b++) begin
            owner[b] = -1;
            next_launch[b] = '0;
        end

        // lookups and bank requests
        for (int p = 0; p < 4; p++) begin
            load_t load;
            logic hit0, hit1;
            logic [35:0] vpn0, vpn1, missing;
            logic [2:0] bank0;
            bank_mask[p] = '0;
            load = loads[slot][p];
            if (!load.valid || !load.enabled) continue;
            vpn0 = load.va[47:12];
            vpn1 = next_line(load.va) >> 12;
            hit0 = tlb_lookup(vpn0, load.ppn0);
            hit1 = 1'b1;
            load.ppn1 = load.ppn0;
            if (load.cross_page && !load.lost5) hit1 = tlb_lookup(vpn1, load.ppn1);
            load.tlbmiss = !hit0 || !hit1;
            missing = hit0 ? vpn1 : vpn0;
            if (load.tlbmiss) begin
                if (!candidate || older(load.age, candidate_age)) begin
                    candidate     = 1'b1;
                    candidate_vpn = missing;
                    candidate_age = load.age;
                end
                if (slot_busy && missing != slot_vpn && (!refused || older(load.age, refused_age))) begin
                    refused     = 1'b1;
                    refused_vpn = missing;
                    refused_age = load.age;
                end
            end
            if (!load.lost5) begin
                bank0 = load.va[8:6];
                bank_mask[p][bank0] = 1'b1;
                if (load.cross_line) bank_mask[p][bank0 + 3'd1] = 1'b1;
            end
            loads[slot][p] = load;
        end

        // oldest requester owns each bank
        for (int b = 0; b < 8; b++)
            for (int p = 0; p < 4; p++)
                if (bank_mask[p][b] && (owner[b] < 0 || older(loads[slot][p].age, loads[slot][owner[b]].age)))
                    owner[b] = p;

        for (int p = 0; p < 4; p++) begin
            load_t load;
            logic granted;
            load = loads[slot][p];
            if (!load.valid || !load.enabled) continue;
            granted = bank_mask[p] != '0;
            for (int b = 0; b < 8; b++)
                if (bank_mask[p][b] && (owner[b] != p || (fill_accepted.valid && fill_accepted.bank == b))) begin
                    if (owner[b] == p) event_count[E_FILL_BLOCKS]++;
                    granted = 1'b0;
                end
            load.lost = !granted;
            if (granted && !load.tlbmiss) begin
                logic [47:0] high;
                request_t request;
                request        = '0;
                request.valid  = 1'b1;
                request.slot   = slot[2:0];
                request.port   = p[1:0];
                request.pair   = load.pair;
                request.force_ = owner_valid && owner_age == load.age;
                request.owned  = owner_valid;
                if (request.force_) event_count[E_FORCE_SENT]++;
                if (load.cross_page) event_count[E_PAGE_CROSS]++;
                request.set    = load.va[11:9];
                request.chunk  = load.va[5:4];
                request.offset = load.va[3:0];
                request.ptag   = load.ppn0;
                request.vtag   = load.va[25:12];
                next_launch[load.va[8:6]] = request;
                if (load.cross_line) begin
                    high           = next_line(load.va);
                    request.half   = 1'b1;
                    request.pair   = 1'b0;
                    request.set    = high[11:9];
                    request.chunk  = 2'd0;
                    request.offset = 4'd0;
                    request.ptag   = load.ppn1;
                    request.vtag   = high[25:12];
                    next_launch[high[8:6]] = request;
                end
            end
            loads[slot][p] = load;
        end

        // the fill beat accepted at the previous edge is launched now
        fill_launched = fill_accepted;
        for (int b = 0; b < 8; b++) launched[b] = next_launch[b];

        // miss slot, state after the previous edge
        was_free = !slot_busy;
        if (slot_busy) begin
            if (refused && (!record_valid || older(refused_age, record_age))) begin
                event_count[E_RECORD_SET]++;
                record_valid = 1'b1;
                record_vpn   = refused_vpn;
                record_age   = refused_age;
            end
            if (refill_now) slot_busy = 1'b0;
        end
        // The recorded page takes the slot at the edge that frees it
        if (!slot_busy && record_valid) begin
            event_count[E_RECORD_SENT]++;
            slot_busy        = 1'b1;
            slot_vpn         = record_vpn;
            record_valid     = 1'b0;
            exp_tlbreq_valid = 1'b1;
            exp_tlbreq_vpn   = record_vpn;
        end else if (candidate && was_free) begin
            slot_busy        = 1'b1;
            slot_vpn         = candidate_vpn;
            exp_tlbreq_valid = 1'b1;
            exp_tlbreq_vpn   = candidate_vpn;
        end
    endtask

    // ======================================================================
    // Bank writes at this edge, then B1 of what was launched before it
    // ======================================================================

    task automatic apply_bank_writes();
        for (int b = 0; b < 8; b++) begin
            update_t update;
            logic fill_last_here;
            update = update_b3[b];
            fill_last_here = fill_write.valid && fill_write.bank == b && fill_write.beat == 2'd3 &&
                             fill_write.set == update.set;
            if (update.valid && fill_last_here) event_count[update.retrain ? E_RETRAIN_DROP : E_PLRU_DROP]++;
            if (trace && update.valid && fill_last_here)
                $display("trace %0d bank %0d set %0d %s dropped for the fill", edge_count, b, update.set,
                         update.retrain ? "retrain" : "plru");
            if (update.valid && !fill_last_here) begin
                int set_index;
                logic held;
                set_index = b * 8 + update.set;
                held      = edge_count - last_retrain[set_index] <= 16;
                if (!update.retrain) begin
                    plru[set_index] = plru_touch(plru[set_index], update.way);
                end else if (!update.force_ && (held || update.owned)) begin
                    // While an owner is valid only its own requests retrain
                    event_count[held ? E_HELD : E_OWNED_HELD]++;
                    if (trace)
                        $display("trace %0d bank %0d set %0d retrain %s", edge_count, b, update.set,
                                 held ? "held" : "left to the owner");
                end else begin
                    if (trace)
                        $display("trace %0d bank %0d set %0d retrain way %0d hash %h force %0b", edge_count,
                                 b, update.set, update.way, update.hash, update.force_);
                    event_count[update.force_ && (held || update.owned) ? E_FORCED : E_RETRAIN]++;
                    for (int w = 0; w < 8; w++)
                        if (w != update.way && pred_valid[way_index(b, update.set, w)] &&
                            pred_hash[way_index(b, update.set, w)] == update.hash)
                            pred_valid[way_index(b, update.set, w)] = 1'b0;
                    pred_valid[way_index(b, update.set, update.way)] = 1'b1;
                    pred_hash[way_index(b, update.set, update.way)]  = update.hash;
                    last_retrain[set_index] = edge_count;
                end
            end
        end

        if (fill_write.valid) begin
            int index;
            if (trace)
                $display("trace %0d fill bank %0d set %0d way %0d beat %0d ptag %h", edge_count,
                         fill_write.bank, fill_write.set, fill_write.way, fill_write.beat,
                         fill_write.ptag);
            index = way_index(fill_write.bank, fill_write.set, fill_write.way);
            sram[index * 4 + fill_write.beat] = fill_write.data;
            if (fill_write.beat == 2'd0) begin
                tag_valid[index]  = 1'b0;
                pred_valid[index] = 1'b0;
            end
            if (fill_write.beat == 2'd3) begin
                for (int w = 0; w < 8; w++)
                    if (pred_valid[way_index(fill_write.bank, fill_write.set, w)] &&
                        pred_hash[way_index(fill_write.bank, fill_write.set, w)] == fill_write.hash)
                        pred_valid[way_index(fill_write.bank, fill_write.set, w)] = 1'b0;
                tag[index]        = fill_write.ptag;
                tag_valid[index]  = 1'b1;
                pred_hash[index]  = fill_write.hash;
                pred_valid[index] = 1'b1;
                plru[fill_write.bank * 8 + fill_write.set] =
                    plru_touch(plru[fill_write.bank * 8 + fill_write.set], fill_write.way);
            end
        end
        fill_write = '0;
        for (int b = 0; b < 8; b++) begin
            update_b3[b] = update_b2[b];
            update_b2[b] = '0;
        end
    endtask

    task automatic stage_b1(input request_t launch_in [8], input fill_t fill_in);
        for (int b = 0; b < 8; b++) begin
            request_t request;
            int predicted;
            int holder;
            logic [5:0] hash;
            logic [1:0] result;
            logic [127:0] window;
            logic [63:0] response;
            int first;
            request = launch_in[b];
            if (!request.valid) continue;
            hash = hash_of(request.vtag);
            predicted = -1;
            holder    = -1;
            for (int w = 0; w < 8; w++) begin
                int index;
                index = way_index(b, request.set, w);
                if (pred_valid[index] && pred_hash[index] == hash) begin
                    if (predicted >= 0) fail($sformatf("bank %0d set %0d predicts two ways", b, request.set));
                    predicted = w;
                end
                if (tag_valid[index] && tag[index] == request.ptag) begin
                    if (holder >= 0) fail($sformatf("bank %0d set %0d holds a line twice", b, request.set));
                    holder = w;
                end
            end
            response = '0;
            if (holder < 0) begin
                result = B_MISS;
            end else if (predicted == holder) begin
                int index;
                result = B_HIT;
                index  = way_index(b, request.set, holder);
                if (request.pair) begin
                    window = {sram[index * 4 + request.chunk + 1][63:0], sram[index * 4 + request.chunk][127:64]};
                    first  = request.offset - 8;
                end else begin
                    window = sram[index * 4 + request.chunk];
                    first  = request.offset;
                end
                for (int i = 0; i < 8; i++)
                    if (first + i < 16) response[i * 8 +: 8] = window[(first + i) * 8 +: 8];
                update_b2[b] = '{valid: 1'b1, retrain: 1'b0, force_: 1'b0, owned: 1'b0,
                                 set: request.set, way: holder[2:0], hash: hash};
            end else begin
                result = B_MISPRED;
                update_b2[b] = '{valid: 1'b1, retrain: 1'b1, force_: request.force_,
                                 owned: request.owned, set: request.set, way: holder[2:0],
                                 hash: hash};
            end
            if (!request.half) begin
                loads[request.slot][request.port].res0 = result;
                loads[request.slot][request.port].rsp0 = response;
            end else begin
                loads[request.slot][request.port].res1 = result;
                loads[request.slot][request.port].rsp1 = response;
            end
        end

        if (fill_in.valid) begin
            int way;
            if (fill_in.beat == 2'd0) begin
                way = -1;
                for (int w = 0; w < 8; w++)
                    if (tag_valid[way_index(fill_in.bank, fill_in.set, w)] &&
                        tag[way_index(fill_in.bank, fill_in.set, w)] == fill_in.ptag)
                        way = w;
                if (way >= 0) event_count[E_WAY_OWN]++;
                for (int w = 0; w < 8; w++)
                    if (way < 0 && !tag_valid[way_index(fill_in.bank, fill_in.set, w)]) begin
                        way = w;
                        event_count[E_WAY_INVALID]++;
                    end
                if (way < 0) begin
                    way = plru_victim(plru[fill_in.bank * 8 + fill_in.set]);
                    event_count[E_WAY_VICTIM]++;
                end
                fill_way[fill_in.bank] = way[2:0];
            end
            fill_write = '{valid: 1'b1, bank: fill_in.bank, set: fill_in.set,
                           way: fill_way[fill_in.bank], beat: fill_in.beat, ptag: fill_in.ptag,
                           hash: hash_of(fill_in.vtag), data: fill_in.data};
        end
    endtask

    // ======================================================================
    // Stage W: outcome, miss queue, owner, counters, writeback
    // ======================================================================

    task automatic stage_w(input int slot);
        int new_lines;
        logic owner_seen, owner_done;
        int  best;

        new_lines  = 0;
        owner_seen = 1'b0;
        owner_done = 1'b0;
        best       = -1;
        exp_wb_valid  = '0;
        exp_wb_hit    = '0;
        exp_wb_miss   = '0;
        exp_wb_replay = '0;
        wb_either     = '0;
        for (int p = 0; p < 4; p++) begin
            exp_wb_data[p] = '0;
            exp_wb_age[p]  = '0;
        end

        for (int p = 0; p < 4; p++) begin
            load_t load;
            int outcome;
            load = loads[slot][p];
            if (!load.valid) continue;

            if (!load.enabled)                                         outcome = O_DISABLED;
            else if (load.tlbmiss)                                     outcome = O_TLB;
            else if (load.lost || load.lost5)                          outcome = O_CONFLICT;
            else if (load.res0 == B_MISPRED || load.res1 == B_MISPRED) outcome = O_MISPRED;
            else if (load.res0 == B_MISS || load.res1 == B_MISS) begin
                logic [33:0] lines [2];
                logic [47:0] high_va;
                logic        wanted [2];
                logic        on_filled;
                logic        placed;
                lines[0]  = {load.ppn0, load.va[11:6]};
                high_va   = next_line(load.va);
                lines[1]  = {load.ppn1, high_va[11:6]};
                wanted[0] = load.res0 == B_MISS;
                wanted[1] = load.cross_line && load.res1 == B_MISS;
                on_filled = 1'b0;
                for (int h = 0; h < 2; h++)
                    for (int i = 0; i < 8; i++)
                        if (wanted[h] && entry_valid[i] && entry_filled[i] && entry_line[i] == lines[h])
                            on_filled = 1'b1;
                placed = 1'b1;
                if (!on_filled) begin
                    for (int h = 0; h < 2; h++) begin
                        logic found;
                        logic [47:0] half_va;
                        if (!wanted[h]) continue;
                        found = 1'b0;
                        for (int i = 0; i < 8; i++)
                            if (entry_valid[i] && entry_line[i] == lines[h]) begin
                                found = 1'b1;
                                event_count[entry_made_at[i] == edge_count ? E_MERGE_EDGE : E_MERGE_ENTRY]++;
                            end
                        if (!found && new_lines == 2) event_count[E_TWO_LIMIT]++;
                        if (!found && new_lines < 2) begin
                            half_va = h == 0 ? load.va : next_line(load.va);
                            for (int i = 0; i < 8; i++)
                                if (!found && !entry_valid[i]) begin
                                    found            = 1'b1;
                                    entry_valid[i]   = 1'b1;
                                    entry_line[i]    = lines[h];
                                    entry_vtag[i]    = half_va[25:12];
                                    entry_sent[i]    = 1'b0;
                                    entry_filled[i]  = 1'b0;
                                    entry_made_at[i] = edge_count;
                                    entry_asks[i]    = 0;
                                    line_entries[lines[h]] = line_entries.exists(lines[h]) ?
                                                             line_entries[lines[h]] + 1 : 1;
                                    new_lines++;
                                end
                        end
                        if (!found && new_lines < 2) event_count[E_FULL]++;
                        if (!found) placed = 1'b0;
                    end
                end
                outcome = on_filled ? O_FILLED : placed ? O_MISS : O_FULL;
            end else begin
                outcome = O_HIT;
            end

            outcome_count[outcome]++;
            if (trace)
                $display("trace %0d wb%0d age %0d va %h size %0d outcome %0d halves %0d %0d",
                         edge_count, p, load.age, load.va, load.size, outcome, load.res0, load.res1);
            exp_wb_valid[p] = 1'b1;
            exp_wb_age[p]   = load.age;
            wb_either[p]    = load.either;
            case (outcome)
                O_HIT: begin
                    logic [63:0] raw;
                    int low_bytes;
                    exp_wb_hit[p] = 1'b1;
                    if (load.cross_line) begin
                        low_bytes = 16 - load.va[3:0];
                        raw = '0;
                        for (int i = 0; i < 8; i++)
                            raw[i * 8 +: 8] = i < low_bytes ? load.rsp0[i * 8 +: 8]
                                                            : load.rsp1[(i - low_bytes) * 8 +: 8];
                    end else begin
                        raw = load.rsp0;
                    end
                    exp_wb_data[p] = extend(raw, load.size, load.sgn);
                end
                O_MISS:  exp_wb_miss[p] = 1'b1;
                default: exp_wb_replay[p] = 1'b1;
            endcase
            if (outcome == O_CONFLICT) conflicts++;
            if (outcome == O_MISPRED) begin
                mispredicts++;
                if (best < 0 || older(load.age, exp_wb_age[best])) best = p;
            end
            if (owner_valid && load.age == owner_age) begin
                owner_seen = 1'b1;
                if (outcome == O_HIT || outcome == O_MISS) owner_done = 1'b1;
            end
            loads[slot][p] = '0;
        end

        // retrain owner
        if (best >= 0 && (!owner_valid || older(exp_wb_age[best], owner_age))) begin
            event_count[E_OWNER_SET]++;
            if (trace) $display("trace %0d owner age %0d", edge_count, exp_wb_age[best]);
            owner_valid = 1'b1;
            owner_age   = exp_wb_age[best];
            owner_idle  = 0;
        end else if (owner_valid) begin
            if (owner_done) begin
                event_count[E_OWNER_DONE]++;
                if (trace) $display("trace %0d owner done", edge_count);
                owner_valid = 1'b0;
            end else if (owner_seen) begin
                owner_idle = 0;
            end else begin
                owner_idle++;
                if (owner_idle >= 32) begin
                    event_count[E_OWNER_TIMEOUT]++;
                    if (trace) $display("trace %0d owner timeout", edge_count);
                    owner_valid = 1'b0;
                end
            end
        end
    endtask

    // ======================================================================
    // Edge
    // ======================================================================

    always @(posedge clk) begin
        logic   refill_now;
        request_t launch_in [8];
        fill_t    fill_in;
        fill_t    beat;

        edge_count++;
        if (CHECK && checking) compare_outputs();

        // Both readies are the inverse of the registered core reset
        if (CHECK && readies_checked && (dut_fill_ready != exp_fill_ready ||
                                         dut_tlbfill_ready != exp_fill_ready))
            fail($sformatf("fill_ready %0b and tlbfill_ready %0b, expected %0b", dut_fill_ready,
                 dut_tlbfill_ready, exp_fill_ready));

        if (!rst_n) begin
            down_edges++;
            up_edges   = 0;
            reset_seen = 1'b1;
            clear_state();
            checking        = down_edges >= 2;
            // The first reset edge may still show the synchronizer's start value
            readies_checked = readies_checked || down_edges >= 2;
            exp_fill_ready  = 1'b0;
        end else if (!reset_seen) begin
            checking = 1'b0;
        end else begin
            if (up_edges < 8) up_edges++;
            down_edges = 0;

            // ---------------------------------------------------------------
            // Transfers at this edge
            // ---------------------------------------------------------------

            if (up_edges >= 4)
                for (int p = 0; p < 4; p++) begin
                    load_t load;
                    load = '0;
                    if (!iss_valid[p]) begin
                        loads[edge_count % 8][p] = load;
                        continue;
                    end
                    load.valid  = 1'b1;
                    load.either = iss_either[p];
                    load.enabled = enable[p] | iss_either[p];
                    load.size   = iss_size[p];
                    load.sgn    = iss_signed[p];
                    load.age    = iss_age[p];
                    load.va     = iss_base[p] + {{36{iss_offset[p][11]}}, iss_offset[p]};
                    loads[edge_count % 8][p] = load;
                    if (trace)
                        $display("trace %0d issue%0d age %0d va %h", edge_count, p, load.age, load.va);
                end
            else
                for (int p = 0; p < 4; p++) loads[edge_count % 8][p] = '0;

            beat = '0;
            if (fill_valid && dut_fill_ready && up_edges >= 4) begin
                if (fill_beat == 2'd0) fill_drop = 1'b0;
                if (fill_drop) event_count[E_BEAT_DROPPED]++;
                if (!fill_drop) begin
                    beat = '{valid: 1'b1, bank: fill_line[2:0], set: fill_line[5:3],
                             beat: fill_beat, ptag: fill_line[33:6], vtag: fill_vtag,
                             data: fill_data};
                end
            end

            // Each entry asks for its line at most once
            if (dut_miss_valid && miss_ready) begin
                for (int i = 0; i < 8; i++)
                    if (entry_valid[i] && entry_line[i] == dut_miss_line) begin
                        entry_asks[i]++;
                        if (!line_most_asks.exists(dut_miss_line) ||
                            line_most_asks[dut_miss_line] < entry_asks[i])
                            line_most_asks[dut_miss_line] = entry_asks[i];
                        if (CHECK && entry_asks[i] == 2)
                            fail($sformatf("miss queue entry of line %h, entered at edge %0d, asked for it twice",
                                 dut_miss_line, entry_made_at[i]));
                    end
                for (int i = 0; i < 8; i++)
                    if (entry_valid[i] && !entry_sent[i] && entry_line[i] == dut_miss_line) entry_sent[i] = 1'b1;
                offer_valid = 1'b0;
            end else begin
                offer_valid = dut_miss_valid;
                offer_line  = dut_miss_line;
                offer_vtag  = dut_miss_vtag;
            end

            if (dut_tlbreq_valid && tlbreq_ready && exp_tlbreq_valid) begin
                exp_tlbreq_valid = 1'b0;
                exp_tlbreq_vpn   = '0;
            end

            // ---------------------------------------------------------------
            // Pipeline, oldest work first where state is shared
            // ---------------------------------------------------------------

            refill_now = refill_valid;
            stage_a((edge_count + 7) % 8);
            for (int b = 0; b < 8; b++) launch_in[b] = launched[b];
            fill_in = fill_launched;
            stage_t((edge_count + 6) % 8, refill_now);
            apply_bank_writes();
            stage_b1(launch_in, fill_in);
            stage_w((edge_count + 2) % 8);
            fill_accepted = beat;

            // miss queue: filled marking, then freeing. An entry that stage_w entered at this
            // edge is left unmarked and still asks for its line. A filled entry is marked again
            // and its four edges start over, also at the edge at which it would be freed.
            if (mark_valid)
                for (int i = 0; i < 8; i++)
                    if (entry_valid[i] && entry_made_at[i] != edge_count && entry_line[i] == mark_line) begin
                        entry_filled[i]  = 1'b1;
                        entry_free_at[i] = edge_count + 4;
                    end

            for (int i = 0; i < 8; i++)
                if (entry_valid[i] && entry_filled[i] && entry_free_at[i] == edge_count) begin
                    entry_valid[i]    = 1'b0;
                    entry_freed_at[i] = edge_count;
                end

            mark_valid = beat.valid && beat.beat == 2'd3;
            mark_line  = fill_line;

            // DTLB refill write
            if (refill_valid && !refill_fault) begin
                int held;
                held = -1;
                for (int i = 0; i < TLB_ENTRIES; i++)
                    if (tlb_valid[i] && tlb_vpn[i] == refill_vpn) held = i;
                if (held >= 0) event_count[E_TLB_REWRITE]++;
                if (held < 0) begin
                    if (tlb_valid[tlb_pointer]) event_count[E_TLB_EVICT]++;
                    held = tlb_pointer;
                    tlb_pointer = (tlb_pointer + 1) % TLB_ENTRIES;
                end
                tlb_valid[held] = 1'b1;
                tlb_vpn[held]   = refill_vpn;
                tlb_ppn[held]   = refill_ppn;
            end
            refill_valid = tlbfill_valid && dut_tlbfill_ready && up_edges >= 4;
            refill_vpn   = tlbfill_vpn;
            refill_ppn   = tlbfill_ppn;
            refill_fault = tlbfill_fault;

            // expected readiness after this edge
            checking       = 1'b1;
            exp_fill_ready = up_edges >= 3;
        end
    end

    // ======================================================================
    // Queries from the testbench
    // ======================================================================

    function automatic logic line_in_queue(input logic [33:0] line);
        for (int i = 0; i < 8; i++)
            if (entry_valid[i] && entry_line[i] == line) return 1'b1;
        return 1'b0;
    endfunction

    function automatic int entries_made(input logic [33:0] line);
        return line_entries.exists(line) ? line_entries[line] : 0;
    endfunction

    function automatic int most_asks(input logic [33:0] line);
        return line_most_asks.exists(line) ? line_most_asks[line] : 0;
    endfunction

    function automatic int queue_used();
        int used;
        used = 0;
        for (int i = 0; i < 8; i++) if (entry_valid[i]) used++;
        return used;
    endfunction

    function automatic logic line_valid(input logic [33:0] line);
        for (int w = 0; w < 8; w++)
            if (tag_valid[way_index(line[2:0], line[5:3], w)] &&
                tag[way_index(line[2:0], line[5:3], w)] == line[33:6]) return 1'b1;
        return 1'b0;
    endfunction

    function automatic int line_way(input logic [33:0] line);
        for (int w = 0; w < 8; w++)
            if (tag_valid[way_index(line[2:0], line[5:3], w)] &&
                tag[way_index(line[2:0], line[5:3], w)] == line[33:6]) return w;
        return -1;
    endfunction

    function automatic logic page_held(input logic [35:0] vpn);
        logic [27:0] ppn;
        return tlb_lookup(vpn, ppn);
    endfunction

    function automatic longint outcomes(input int kind);
        return outcome_count[kind];
    endfunction

    task automatic print_events();
        $display("events: retrain %0d held %0d left to owner %0d forced %0d dropped-by-fill %0d, plru-dropped-by-fill %0d",
                 event_count[E_RETRAIN], event_count[E_HELD], event_count[E_OWNED_HELD],
                 event_count[E_FORCED], event_count[E_RETRAIN_DROP], event_count[E_PLRU_DROP]);
        $display("events: fill way own %0d invalid %0d victim %0d, beats dropped %0d, fill took a granted bank %0d",
                 event_count[E_WAY_OWN], event_count[E_WAY_INVALID], event_count[E_WAY_VICTIM],
                 event_count[E_BEAT_DROPPED], event_count[E_FILL_BLOCKS]);
        $display("events: merge same edge %0d earlier entry %0d, over two new %0d, queue full %0d",
                 event_count[E_MERGE_EDGE], event_count[E_MERGE_ENTRY], event_count[E_TWO_LIMIT],
                 event_count[E_FULL]);
        $display("events: dtlb evict %0d rewrite %0d, record set %0d sent %0d, fifth lost %0d, page cross %0d",
                 event_count[E_TLB_EVICT], event_count[E_TLB_REWRITE], event_count[E_RECORD_SET],
                 event_count[E_RECORD_SENT], event_count[E_FIFTH_LOST], event_count[E_PAGE_CROSS]);
        $display("events: owner set %0d done %0d timeout %0d, forced requests %0d",
                 event_count[E_OWNER_SET], event_count[E_OWNER_DONE], event_count[E_OWNER_TIMEOUT],
                 event_count[E_FORCE_SENT]);
    endtask

endmodule
