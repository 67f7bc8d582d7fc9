// Reference model of Colfax-TBU: page tables, range tables, registers and the
// rules that decide which translations a response may carry.

// Stream trackers per slice of the level under test
`ifndef TBU_STREAM_TRACKERS
`define TBU_STREAM_TRACKERS 4
`endif

package tbu_ref_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    typedef logic [35:0] vpn_t;
    typedef logic [15:0] ctx_t;
    typedef logic [27:0] pfn_t;
    typedef logic [51:0] page_key_t;

    // Register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [31:0] ID_VALUE = 32'h5442_0100;

    localparam int SLICE_WINDOW = 'h400;
    localparam int SLICE_STRIDE = 'h200;
    localparam int ENTRY_STRIDE = 'h20;

    localparam int OFFSET_RBASE = 'h00;
    localparam int OFFSET_RBASEH = 'h04;
    localparam int OFFSET_RLIM = 'h08;
    localparam int OFFSET_RLIMH = 'h0C;
    localparam int OFFSET_RPFN = 'h10;
    localparam int OFFSET_RCTX = 'h14;
    localparam int OFFSET_RCTRL = 'h18;
    localparam int OFFSET_RESERVED = 'h1C;
    localparam int OFFSET_SCTRL = 'h100;
    localparam int OFFSET_CXLAT = 'h110;
    localparam int OFFSET_CWALK = 'h114;
    localparam int OFFSET_CPFI = 'h118;
    localparam int OFFSET_CPFU = 'h11C;

    localparam logic [31:0] SCTRL_RESET = 32'h3;

    localparam int INV_ALL = 0;
    localparam int INV_CONTEXT = 1;
    localparam int INV_PAGE = 2;

    function automatic logic [11:0] slice_register(int slice, int offset);
        return 12'(SLICE_WINDOW + SLICE_STRIDE * slice + offset);
    endfunction

    function automatic logic [11:0] entry_register(int slice, int entry, int offset);
        return 12'(SLICE_WINDOW + SLICE_STRIDE * slice + ENTRY_STRIDE * entry + offset);
    endfunction

    // Main-TLB placement
    function automatic logic [1:0] tlb_bank(vpn_t vpn);
        return vpn[1:0];
    endfunction

    function automatic logic [7:0] tlb_set(vpn_t vpn, ctx_t ctx);
        return vpn[9:2] ^ vpn[17:10] ^ vpn[25:18] ^ vpn[33:26] ^ {6'b0, vpn[35:34]}
            ^ ctx[7:0] ^ ctx[15:8];
    endfunction

    // The run slot of a 64 KB region lies at one set in the two banks of its
    // pair, and a demand reads the copy in the bank that its page slot does not
    // use. The pair is VPN[4], not a bit of the set.
    function automatic logic [7:0] region_set(vpn_t vpn, ctx_t ctx);
        return tlb_set({vpn[35:4], 4'h0}, ctx);
    endfunction

    function automatic logic [7:0] run_slot_set(vpn_t vpn, ctx_t ctx);
        return region_set(vpn, ctx) ^ 8'h80;
    endfunction

    function automatic logic [1:0] run_slot_bank(vpn_t vpn, ctx_t ctx);
        logic [1:0] bank;
        bank = tlb_bank(vpn);
        return {vpn[4], bank[0] ^ (bank[1] == vpn[4])};
    endfunction

    function automatic page_key_t page_key(ctx_t ctx, vpn_t vpn);
        return {ctx, vpn};
    endfunction

    function automatic logic [63:0] mix64(logic [63:0] value);
        logic [63:0] x;
        x = value ^ 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    // Descriptor of the walk interface
    function automatic logic [63:0] make_descriptor(bit valid, int run_field, logic [7:0] attr,
                                                    pfn_t pfn, logic [23:0] reserved);
        return {reserved, pfn, attr, 3'(run_field), valid};
    endfunction

    function automatic int effective_run(logic [63:0] descriptor);
        return (descriptor[3:1] > 3'd4) ? 0 : int'(descriptor[3:1]);
    endfunction

    typedef struct packed {
        logic       fault;
        logic [7:0] attr;
        pfn_t       pfn;
    } translation_t;

    localparam translation_t FAULT_TRANSLATION = '{fault: 1'b1, attr: 8'h00, pfn: '0};

    // A descriptor carries the frame of the page that was walked
    function automatic translation_t descriptor_translation(logic [63:0] descriptor);
        translation_t result;
        if (!descriptor[0]) begin
            return FAULT_TRANSLATION;
        end
        result.fault = 1'b0;
        result.attr = descriptor[11:4];
        result.pfn = descriptor[39:12];
        return result;
    endfunction

    function automatic string translation_text(translation_t t);
        if (t.fault) begin
            return "fault";
        end
        return $sformatf("pfn %07h attr %02h", t.pfn, t.attr);
    endfunction

    // Page tables of the TCU
    typedef struct {
        ctx_t       ctx;
        vpn_t       first;
        vpn_t       last;
        bit         mapped;
        bit         scattered;
        int         run_field;
        logic [7:0] seed;
        bit         reserved_noise;
    } region_t;

    typedef struct {
        page_key_t    key;
        translation_t translation;
        int           invalidation;
    } replaced_t;

    // Every context maps the low 2**30 pages contiguously in 16-page runs
    // unless a region says otherwise. Higher pages are unmapped.
    localparam vpn_t DEFAULT_LAST = 36'h0_3FFF_FFFF;

    class tbu_page_tables;
        region_t regions[$];
        logic [63:0] overrides[page_key_t];
        replaced_t replaced[$];
        bit completed[int];
        int next_invalidation = 1;

        function void add_region(ctx_t ctx, vpn_t first, vpn_t last, bit mapped, bit scattered,
                                 int run_field, logic [7:0] seed, bit reserved_noise = 1'b0);
            region_t region;
            region.ctx = ctx;
            region.first = first;
            region.last = last;
            region.mapped = mapped;
            region.scattered = scattered;
            region.run_field = run_field;
            region.seed = seed;
            region.reserved_noise = reserved_noise;
            regions.push_front(region);
        endfunction

        function pfn_t contiguous_base(ctx_t ctx, logic [7:0] seed);
            logic [63:0] hash;
            hash = mix64({40'h0, seed, ctx});
            return {hash[27:4], 4'h0};
        endfunction

        function logic [63:0] descriptor(ctx_t ctx, vpn_t vpn);
            page_key_t key;
            logic [63:0] hash;
            logic [23:0] reserved;
            key = page_key(ctx, vpn);
            if (overrides.exists(key)) begin
                return overrides[key];
            end
            foreach (regions[i]) begin
                if (regions[i].ctx == ctx && vpn >= regions[i].first && vpn <= regions[i].last) begin
                    hash = mix64({4'h0, regions[i].seed, key});
                    reserved = regions[i].reserved_noise ? hash[63:40] : 24'h0;
                    if (!regions[i].mapped) begin
                        return {hash[63:1], 1'b0};
                    end
                    if (regions[i].scattered) begin
                        return make_descriptor(1'b1, regions[i].run_field, hash[47:40],
                                               hash[27:0], reserved);
                    end
                    return contiguous_descriptor(ctx, vpn, regions[i].run_field, regions[i].seed,
                                                 reserved);
                end
            end
            if (vpn <= DEFAULT_LAST) begin
                return contiguous_descriptor(ctx, vpn, 4, 8'h00, 24'h0);
            end
            hash = mix64({12'h0, key});
            return {hash[63:1], 1'b0};
        endfunction

        function logic [63:0] contiguous_descriptor(ctx_t ctx, vpn_t vpn, int run_field,
                                                    logic [7:0] seed, logic [23:0] reserved);
            logic [63:0] hash;
            int run;
            vpn_t run_base;
            run = (run_field > 4) ? 0 : run_field;
            run_base = (vpn >> run) << run;
            hash = mix64({4'h0, seed, ctx, run_base});
            return make_descriptor(1'b1, run_field, hash[7:0],
                                   contiguous_base(ctx, seed) + pfn_t'(vpn), reserved);
        endfunction

        function translation_t translation(ctx_t ctx, vpn_t vpn);
            return descriptor_translation(descriptor(ctx, vpn));
        endfunction

        function int open_invalidation();
            next_invalidation++;
            return next_invalidation - 1;
        endfunction

        // The TCU changes a page only under an invalidation that covers it. The old
        // translation stays allowed until that invalidation completes.
        function void set_descriptor(ctx_t ctx, vpn_t vpn, logic [63:0] value, int invalidation);
            translation_t previous;
            translation_t updated;
            replaced_t entry;
            previous = translation(ctx, vpn);
            overrides[page_key(ctx, vpn)] = value;
            updated = translation(ctx, vpn);
            if (previous != updated) begin
                entry.key = page_key(ctx, vpn);
                entry.translation = previous;
                entry.invalidation = invalidation;
                replaced.push_back(entry);
            end
        endfunction

        function void remap_run(ctx_t ctx, vpn_t vpn, int run, pfn_t pfn_base,
                                logic [7:0] attr, int invalidation);
            vpn_t first;
            first = (vpn >> run) << run;
            for (int k = 0; k < (1 << run); k++) begin
                set_descriptor(ctx, first + vpn_t'(k),
                               make_descriptor(1'b1, run, attr, pfn_base + pfn_t'(k), 24'h0),
                               invalidation);
            end
        endfunction

        function void complete(int invalidation);
            completed[invalidation] = 1'b1;
            for (int i = replaced.size() - 1; i >= 0; i--) begin
                if (replaced[i].invalidation == invalidation) begin
                    replaced.delete(i);
                end
            end
        endfunction

        function void allowed(ctx_t ctx, vpn_t vpn, ref translation_t result[$]);
            page_key_t key;
            key = page_key(ctx, vpn);
            result.push_back(translation(ctx, vpn));
            foreach (replaced[i]) begin
                if (replaced[i].key == key && !completed.exists(replaced[i].invalidation)) begin
                    result.push_back(replaced[i].translation);
                end
            end
        endfunction
    endclass

    // Main TLB of one slice, as far as quiet phases can know it: every demand
    // that misses fills its page slot, and a descriptor with a run also fills
    // the run slot of its region. Page slots and run copies share the entries
    // of the four banks, so either can displace the other.
    typedef struct {
        bit   valid;
        bit   run_copy;
        ctx_t ctx;
        vpn_t vpn;
        int   run;
    } tlb_entry_t;

    class tbu_main_tlb;
        tlb_entry_t entry [1024];

        function new();
            clear();
        endfunction

        function void clear();
            foreach (entry[i]) begin
                entry[i].valid = 1'b0;
            end
        endfunction

        function int page_index(ctx_t ctx, vpn_t vpn);
            return int'(tlb_bank(vpn)) * 256 + int'(tlb_set(vpn, ctx));
        endfunction

        function bit covers(tlb_entry_t e, ctx_t ctx, vpn_t vpn);
            return e.valid && e.ctx == ctx && (e.vpn >> e.run) == (vpn >> e.run);
        endfunction

        function bit page_held(ctx_t ctx, vpn_t vpn);
            tlb_entry_t e;
            e = entry[page_index(ctx, vpn)];
            return e.valid && !e.run_copy && e.ctx == ctx && e.vpn == vpn;
        endfunction

        function bit run_held(ctx_t ctx, vpn_t vpn);
            tlb_entry_t e;
            e = entry[int'(run_slot_bank(vpn, ctx)) * 256 + int'(run_slot_set(vpn, ctx))];
            return e.run_copy && e.run > 0 && covers(e, ctx, vpn);
        endfunction

        function bit cached(ctx_t ctx, vpn_t vpn);
            return page_held(ctx, vpn) || run_held(ctx, vpn);
        endfunction

        function void fill(ctx_t ctx, vpn_t vpn, logic [63:0] descriptor);
            tlb_entry_t e;
            if (!descriptor[0]) begin
                return;
            end
            e.valid = 1'b1;
            e.run_copy = 1'b0;
            e.ctx = ctx;
            e.vpn = vpn;
            e.run = effective_run(descriptor);
            entry[page_index(ctx, vpn)] = e;
            if (e.run > 0) begin
                e.run_copy = 1'b1;
                entry[(2 * int'(vpn[4])) * 256 + int'(run_slot_set(vpn, ctx))] = e;
                entry[(2 * int'(vpn[4]) + 1) * 256 + int'(run_slot_set(vpn, ctx))] = e;
            end
        endfunction

        // A demand in a quiet phase: a miss is walked and filled
        function void demand(ctx_t ctx, vpn_t vpn, logic [63:0] descriptor);
            if (!cached(ctx, vpn)) begin
                fill(ctx, vpn, descriptor);
            end
        endfunction

        function void invalidate(int op, ctx_t ctx, vpn_t vpn);
            foreach (entry[i]) begin
                if (op == INV_CONTEXT) begin
                    if (entry[i].ctx == ctx) begin
                        entry[i].valid = 1'b0;
                    end
                end else if (op == INV_PAGE) begin
                    if (covers(entry[i], ctx, vpn)) begin
                        entry[i].valid = 1'b0;
                    end
                end else begin
                    entry[i].valid = 1'b0;
                end
            end
        endfunction
    endclass

    // Stream trackers and prefetch tracker of one slice. Pages that the main
    // TLB holds are kept as a set, which is right in quiet phases whose pages
    // share no slot. The model lists the pages that it expects at the walk
    // port and counts the prefetch lookups and used prefetches that CPFI and
    // CPFU count.
    localparam int STREAM_TRACKERS = `TBU_STREAM_TRACKERS;

    class tbu_prefetch_model;
        bit          valid [STREAM_TRACKERS];
        bit          confirmed [STREAM_TRACKERS];
        int          direction [STREAM_TRACKERS];
        ctx_t        ctx [STREAM_TRACKERS];
        vpn_t        last [STREAM_TRACKERS];
        vpn_t        front [STREAM_TRACKERS];
        int          score [STREAM_TRACKERS];
        int          pointer;
        bit          enabled;
        bit          held [page_key_t];
        bit          record_valid [128];
        page_key_t   record_key [128];
        int          record_tracker [128];
        page_key_t   walks [$];
        int          lookups;
        int          used;

        function new();
            reset();
        endfunction

        function void reset();
            for (int t = 0; t < STREAM_TRACKERS; t++) begin
                valid[t] = 1'b0;
                confirmed[t] = 1'b0;
                score[t] = 2;
            end
            pointer = 0;
            enabled = 1'b1;
            forget();
        endfunction

        // "Invalidate all" ends every stream and empties both trackers
        function void invalidate_all();
            for (int t = 0; t < STREAM_TRACKERS; t++) begin
                valid[t] = 1'b0;
            end
            forget();
        endfunction

        function void forget();
            held.delete();
            for (int i = 0; i < 128; i++) begin
                record_valid[i] = 1'b0;
            end
        endfunction

        function int record_index(ctx_t request_ctx, vpn_t vpn);
            logic [6:0] index;
            index = vpn[6:0] ^ vpn[13:7] ^ request_ctx[6:0];
            return int'(index);
        endfunction

        function int lookahead(int t);
            return 1 + score[t] / 2;
        endfunction

        // A prefetch that misses is recorded when its walk fills the page, so
        // every prefetch of one demand is sent before any of them is recorded
        page_key_t filled_key [$];
        int        filled_tracker [$];

        function void prefetch(int t, vpn_t vpn);
            page_key_t key;
            key = page_key(ctx[t], vpn);
            lookups++;
            if (held.exists(key)) begin
                return;
            end
            held[key] = 1'b1;
            walks.push_back(key);
            filled_key.push_back(key);
            filled_tracker.push_back(t);
        endfunction

        function void record(page_key_t key, int t);
            int index;
            index = record_index(key[51:36], key[35:0]);
            if (record_valid[index] && record_key[index] != key) begin
                score[record_tracker[index]] = (score[record_tracker[index]] < 2)
                                               ? 0 : score[record_tracker[index]] - 2;
            end
            record_valid[index] = 1'b1;
            record_key[index] = key;
            record_tracker[index] = t;
        endfunction

        function void demand(ctx_t request_ctx, vpn_t vpn);
            page_key_t key;
            int        found;
            int        index;
            int        step;
            key = page_key(request_ctx, vpn);

            // Training picks the lowest tracker that holds the page or a neighbour
            found = -1;
            for (int t = STREAM_TRACKERS - 1; t >= 0; t--) begin
                if (valid[t] && ctx[t] == request_ctx
                    && (last[t] == vpn || last[t] == vpn + 36'd1 || last[t] + 36'd1 == vpn)) begin
                    found = t;
                end
            end
            if (found >= 0 && last[found] != vpn) begin
                step = (last[found] + 36'd1 == vpn) ? 1 : -1;
                if (confirmed[found] && direction[found] == step) begin
                    if (ahead(found, vpn) < 0) begin
                        front[found] = vpn;
                    end
                end else begin
                    confirmed[found] = 1'b1;
                    direction[found] = step;
                    front[found] = vpn;
                end
                last[found] = vpn;
            end else if (found < 0) begin
                allocate(request_ctx, vpn);
            end

            // A demand that finds a prefetched entry credits the stream that recorded it
            index = record_index(request_ctx, vpn);
            if (held.exists(key)) begin
                if (record_valid[index] && record_key[index] == key) begin
                    used++;
                    if (score[record_tracker[index]] < 7) begin
                        score[record_tracker[index]]++;
                    end
                    record_valid[index] = 1'b0;
                end
            end else begin
                held[key] = 1'b1;
                walks.push_back(key);
            end

            if (!enabled) begin
                return;
            end
            for (int t = 0; t < STREAM_TRACKERS; t++) begin
                if (valid[t] && confirmed[t]) begin
                    while (ahead(t, last[t]) < lookahead(t)) begin
                        front[t] = front[t] + vpn_t'(direction[t]);
                        prefetch(t, front[t]);
                    end
                end
            end
            foreach (filled_key[i]) begin
                record(filled_key[i], filled_tracker[i]);
            end
            filled_key.delete();
            filled_tracker.delete();
        endfunction

        // Pages prefetched beyond vpn in the stream's direction
        function int ahead(int t, vpn_t vpn);
            longint distance;
            distance = longint'(front[t]) - longint'(vpn);
            return int'(distance) * direction[t];
        endfunction

        function void allocate(ctx_t request_ctx, vpn_t vpn);
            int victim;
            victim = -1;
            for (int t = STREAM_TRACKERS - 1; t >= 0; t--) begin
                if (!valid[t]) begin
                    victim = t;
                end
            end
            if (victim < 0) begin
                for (int t = STREAM_TRACKERS - 1; t >= 0; t--) begin
                    if (!confirmed[t]) begin
                        victim = t;
                    end
                end
            end
            if (victim < 0) begin
                victim = pointer;
                pointer = (pointer + 1) % STREAM_TRACKERS;
            end
            valid[victim] = 1'b1;
            confirmed[victim] = 1'b0;
            direction[victim] = 1;
            ctx[victim] = request_ctx;
            last[victim] = vpn;
            front[victim] = vpn;
            score[victim] = 2;
        endfunction
    endclass

    // Range table and SCTRL of one slice
    class tbu_slice_config;
        vpn_t       base[8];
        vpn_t       limit[8];
        pfn_t       pfn[8];
        ctx_t       ctx[8];
        logic [7:0] attr[8];
        bit         valid[8];
        bit         prefetch_enable;
        bit         range_enable;
        realtime    from_time;
        realtime    until_time;

        function new();
            clear();
        endfunction

        function void clear();
            for (int e = 0; e < 8; e++) begin
                base[e] = '0;
                limit[e] = '0;
                pfn[e] = '0;
                ctx[e] = '0;
                attr[e] = '0;
                valid[e] = 1'b0;
            end
            prefetch_enable = 1'b1;
            range_enable = 1'b1;
        endfunction

        function tbu_slice_config copy();
            tbu_slice_config result;
            result = new();
            for (int e = 0; e < 8; e++) begin
                result.base[e] = base[e];
                result.limit[e] = limit[e];
                result.pfn[e] = pfn[e];
                result.ctx[e] = ctx[e];
                result.attr[e] = attr[e];
                result.valid[e] = valid[e];
            end
            result.prefetch_enable = prefetch_enable;
            result.range_enable = range_enable;
            return result;
        endfunction

        function bit lookup(ctx_t request_ctx, vpn_t vpn, output translation_t result);
            result = FAULT_TRANSLATION;
            if (!range_enable) begin
                return 1'b0;
            end
            for (int e = 0; e < 8; e++) begin
                if (valid[e] && ctx[e] == request_ctx && base[e] <= vpn && vpn <= limit[e]) begin
                    result.fault = 1'b0;
                    result.attr = attr[e];
                    result.pfn = pfn[e] + pfn_t'(vpn - base[e]);
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function logic [31:0] read(int offset);
            int entry;
            if (offset == OFFSET_SCTRL) begin
                return {30'h0, range_enable, prefetch_enable};
            end
            if (offset >= 'h100) begin
                return 32'h0;
            end
            entry = offset / ENTRY_STRIDE;
            case (offset % ENTRY_STRIDE)
                OFFSET_RBASE: return base[entry][31:0];
                OFFSET_RBASEH: return {28'h0, base[entry][35:32]};
                OFFSET_RLIM: return limit[entry][31:0];
                OFFSET_RLIMH: return {28'h0, limit[entry][35:32]};
                OFFSET_RPFN: return {4'h0, pfn[entry]};
                OFFSET_RCTX: return {8'h0, attr[entry], ctx[entry]};
                OFFSET_RCTRL: return {31'h0, valid[entry]};
                default: return 32'h0;
            endcase
        endfunction

        function void write(int offset, logic [31:0] data);
            int entry;
            if (offset == OFFSET_SCTRL) begin
                prefetch_enable = data[0];
                range_enable = data[1];
                return;
            end
            if (offset >= 'h100) begin
                return;
            end
            entry = offset / ENTRY_STRIDE;
            case (offset % ENTRY_STRIDE)
                OFFSET_RBASE: base[entry][31:0] = data;
                OFFSET_RBASEH: base[entry][35:32] = data[3:0];
                OFFSET_RLIM: limit[entry][31:0] = data;
                OFFSET_RLIMH: limit[entry][35:32] = data[3:0];
                OFFSET_RPFN: pfn[entry] = data[27:0];
                OFFSET_RCTX: begin
                    ctx[entry] = data[15:0];
                    attr[entry] = data[23:16];
                end
                OFFSET_RCTRL: valid[entry] = data[0];
                default: ;
            endcase
        endfunction
    endclass

    typedef enum int {
        REG_OUTSIDE,
        REG_ID,
        REG_STATUS,
        REG_CONFIG,
        REG_COUNTER
    } register_kind_t;

    // Register map decode
    function automatic register_kind_t register_kind(logic [11:0] address);
        int offset;
        if (address[1:0] != 2'b00) begin
            return REG_OUTSIDE;
        end
        if (address == ADDR_ID) begin
            return REG_ID;
        end
        if (address == ADDR_STATUS) begin
            return REG_STATUS;
        end
        if (address < SLICE_WINDOW || address >= SLICE_WINDOW + 4 * SLICE_STRIDE) begin
            return REG_OUTSIDE;
        end
        offset = (address - SLICE_WINDOW) % SLICE_STRIDE;
        if (offset < 'h100 || offset == OFFSET_SCTRL) begin
            return REG_CONFIG;
        end
        if (offset >= OFFSET_CXLAT && offset <= OFFSET_CPFU) begin
            return REG_COUNTER;
        end
        return REG_OUTSIDE;
    endfunction

    function automatic int register_slice(logic [11:0] address);
        return (address - SLICE_WINDOW) / SLICE_STRIDE;
    endfunction

    function automatic int register_offset(logic [11:0] address);
        return (address - SLICE_WINDOW) % SLICE_STRIDE;
    endfunction

    // Configuration as seen by lookups. A write may take effect at any time between
    // the start of its AHB transfer and its end, so each slice keeps the states it
    // went through with the window in which each could be seen.
    class tbu_registers;
        tbu_slice_config current[4];
        tbu_slice_config history[4][$];

        function new();
            for (int s = 0; s < 4; s++) begin
                current[s] = new();
                history[s].push_back(current[s].copy());
                history[s][0].from_time = 0.0;
                history[s][0].until_time = -1.0;
            end
        endfunction

        function logic [31:0] expected_read(logic [11:0] address);
            case (register_kind(address))
                REG_ID: return ID_VALUE;
                REG_CONFIG: return current[register_slice(address)].read(register_offset(address));
                default: return 32'h0;
            endcase
        endfunction

        function void prune(int slice, realtime now);
            while (history[slice].size() > 1 && history[slice][0].until_time >= 0.0
                   && history[slice][0].until_time < now - 2000.0) begin
                void'(history[slice].pop_front());
            end
        endfunction

        // The state that a write would give, seen from the start of the transfer on
        function tbu_slice_config begin_write(logic [11:0] address, logic [31:0] data,
                                              realtime start_time);
            tbu_slice_config state;
            int slice;
            if (register_kind(address) != REG_CONFIG) begin
                return null;
            end
            slice = register_slice(address);
            state = history[slice][history[slice].size() - 1].copy();
            state.write(register_offset(address), data);
            state.from_time = start_time;
            state.until_time = -1.0;
            history[slice].push_back(state);
            return state;
        endfunction

        function void end_write(logic [11:0] address, tbu_slice_config state, bit landed,
                                realtime end_time);
            int slice;
            if (state == null) begin
                return;
            end
            slice = register_slice(address);
            for (int i = 0; i < history[slice].size(); i++) begin
                if (history[slice][i] == state) begin
                    if (!landed) begin
                        history[slice].delete(i);
                    end else begin
                        if (i > 0 && history[slice][i - 1].until_time < 0.0) begin
                            history[slice][i - 1].until_time = end_time;
                        end
                        current[slice] = state.copy();
                    end
                    break;
                end
            end
            prune(slice, end_time);
        endfunction

        // A value learnt by reading back a write of unknown outcome
        function void force_value(logic [11:0] address, logic [31:0] data, realtime now);
            tbu_slice_config state;
            state = begin_write(address, data, now);
            end_write(address, state, 1'b1, now);
        endfunction

        function void reset(realtime now);
            tbu_slice_config state;
            for (int s = 0; s < 4; s++) begin
                state = new();
                state.from_time = now;
                state.until_time = -1.0;
                for (int i = 0; i < history[s].size(); i++) begin
                    if (history[s][i].until_time < 0.0) begin
                        history[s][i].until_time = now;
                    end
                end
                history[s].push_back(state);
                current[s] = state.copy();
                prune(s, now);
            end
        endfunction

        // Range results a lookup may see for a request accepted at accept_time. A
        // miss in some possible state adds the page tables to the choices.
        function bit possible(int slice, ctx_t ctx, vpn_t vpn, realtime accept_time,
                              realtime lookup_window, ref translation_t result[$]);
            translation_t hit;
            bit page_tables;
            page_tables = 1'b0;
            for (int i = 0; i < history[slice].size(); i++) begin
                if (history[slice][i].from_time <= accept_time + lookup_window
                    && (history[slice][i].until_time < 0.0
                        || history[slice][i].until_time >= accept_time)) begin
                    if (history[slice][i].lookup(ctx, vpn, hit)) begin
                        result.push_back(hit);
                    end else begin
                        page_tables = 1'b1;
                    end
                end
            end
            return page_tables;
        endfunction
    endclass

    // Decides whether a response is one that the specification allows
    class tbu_reference;
        tbu_page_tables tables;
        tbu_registers registers;
        realtime lookup_window;

        function new(realtime tbu_period);
            tables = new();
            registers = new();
            lookup_window = 4.0 * tbu_period;
        endfunction

        function string check(int slice, ctx_t ctx, logic [47:0] va, realtime accept_time,
                              logic [39:0] pa, logic [7:0] attr, logic fault);
            translation_t choices[$];
            vpn_t vpn;
            string text;
            vpn = va[47:12];
            if (registers.possible(slice, ctx, vpn, accept_time, lookup_window, choices)) begin
                tables.allowed(ctx, vpn, choices);
            end
            foreach (choices[i]) begin
                if (choices[i].fault) begin
                    if (fault && pa == 40'h0 && attr == 8'h00) begin
                        return "";
                    end
                end else if (!fault && pa == {choices[i].pfn, va[11:0]}
                             && attr == choices[i].attr) begin
                    return "";
                end
            end
            text = "";
            foreach (choices[i]) begin
                text = {text, (i == 0) ? "" : " or ", translation_text(choices[i])};
            end
            return $sformatf("ctx %04h va %012h: got %s pa %010h attr %02h, allowed %s",
                             ctx, va, fault ? "fault" : "", pa, attr, text);
        endfunction
    endclass

endpackage
