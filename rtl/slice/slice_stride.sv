// Stream trackers. Each tracker follows one context's demand pages and, once
// it has seen a step of +1 or -1 page, issues prefetches ahead of the stream
// up to the distance that the prefetch tracker allows. A tracker also keeps
// the last run learned near its stream; a prefetch that falls inside that run
// becomes a run fill written from the run's frame, with no walk, and a demand
// page inside it hits at E1 like a range hit. With RUN_AHEAD set, each tracker
// keeps a second run: the run ahead of its stream, taught by the fill of its
// own prefetch walk, so that the first page of the next run is answered by
// the tracker too, and an invalidation clears only the runs that it covers.
// Prefetches pass a pick, a page and a request register before the arbiter.

module slice_stride #(
    parameter int TRACKERS = 8,
    parameter bit RUN_AHEAD = 1'b0
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        prefetch_enable,

    input  logic                        train_valid,
    input  logic [35:0]                 train_vpn,
    input  logic [35:0]                 train_vpn_next,
    input  logic [35:0]                 train_vpn_prev,
    input  logic [15:0]                 train_ctx,

    input  logic [TRACKERS-1:0][1:0]    distance,
    output logic                        alloc_valid,
    output logic [$clog2(TRACKERS)-1:0] alloc_tracker,

    input  logic                        learn_valid,
    input  logic [35:0]                 learn_vpn,
    input  logic [15:0]                 learn_ctx,
    input  logic [2:0]                  learn_run,
    input  logic [27:0]                 learn_pfn,
    input  logic [7:0]                  learn_attr,
    input  logic                        learn_ahead,
    input  logic [$clog2(TRACKERS)-1:0] learn_tracker,

    output logic                        request_valid,
    output logic                        request_write,
    output logic [1:0]                  request_bank,
    output logic [7:0]                  request_set,
    output logic [35:0]                 request_vpn,
    output logic [15:0]                 request_ctx,
    output logic [2:0]                  request_run,
    output logic [27:0]                 request_pfn,
    output logic [7:0]                  request_attr,
    output logic [$clog2(TRACKERS)-1:0] request_tracker,
    input  logic                        request_grant,
    output logic                        issued,

    output logic [35:0]                 lookup_vpn_e3,
    output logic [15:0]                 lookup_ctx_e3,
    input  logic [3:0]                  bank_hit,
    output logic                        miss_valid,
    output logic [35:0]                 miss_vpn,
    output logic [15:0]                 miss_ctx,
    output logic [$clog2(TRACKERS)-1:0] miss_tracker,

    input  logic [3:0]                  demand_vpn_e2,
    output logic                        demand_hit_e2,
    output logic [27:0]                 demand_pfn_e2,
    output logic [7:0]                  demand_attr_e2,

    input  logic                        inv_start,
    input  logic                        inv_open,
    input  logic [1:0]                  inv_op,
    input  logic [15:0]                 inv_ctx,
    input  logic [35:4]                 inv_region
);

    localparam int INDEX_BITS = $clog2(TRACKERS);

    // Tracker state
    logic [TRACKERS-1:0]        valid;
    logic [TRACKERS-1:0]        confirmed;
    logic [TRACKERS-1:0]        backward;
    logic [TRACKERS-1:0][15:0]  ctx;
    logic [TRACKERS-1:0][35:0]  last;
    logic [TRACKERS-1:0][35:0]  next;
    logic [TRACKERS-1:0][2:0]   ahead;
    logic [TRACKERS-1:0]        run_valid;
    logic [TRACKERS-1:0][35:0]  run_vpn;
    logic [TRACKERS-1:0][2:0]   run_size;
    logic [TRACKERS-1:0][27:0]  run_pfn;
    logic [TRACKERS-1:0][7:0]   run_attr;
    logic [INDEX_BITS-1:0]      replace_pointer;
    logic [3:0]                 issue_pointer;

    function automatic logic [3:0] lowest_index(input logic [TRACKERS-1:0] bits);
        lowest_index = 4'd0;
        for (int i = TRACKERS - 1; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_index = 4'(i);
            end
        end
    endfunction

    function automatic logic [3:0] run_mask(input logic [2:0] size);
        case (size)
            3'd1:    run_mask = 4'b0001;
            3'd2:    run_mask = 4'b0011;
            3'd3:    run_mask = 4'b0111;
            3'd4:    run_mask = 4'b1111;
            default: run_mask = 4'b0000;
        endcase
    endfunction

    // Training
    logic [TRACKERS-1:0] same_page;
    logic [TRACKERS-1:0] step_up;
    logic [TRACKERS-1:0] step_down;
    logic [TRACKERS-1:0] train_match;
    logic                train_found;
    logic [3:0]          train_tracker;
    logic [TRACKERS-1:0] unused_trackers;
    logic [TRACKERS-1:0] unconfirmed_trackers;
    logic [3:0]          victim;
    logic [TRACKERS-1:0] touched;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            same_page[t] = valid[t] & (ctx[t] == train_ctx) & (last[t] == train_vpn);
            step_up[t] = valid[t] & (ctx[t] == train_ctx) & (last[t] == train_vpn_prev);
            step_down[t] = valid[t] & (ctx[t] == train_ctx) & (last[t] == train_vpn_next);
            train_match[t] = same_page[t] | step_up[t] | step_down[t];
            unused_trackers[t] = ~valid[t];
            unconfirmed_trackers[t] = valid[t] & ~confirmed[t];
        end
    end

    assign train_found = |train_match;
    assign train_tracker = lowest_index(train_match);

    always_comb begin
        if (|unused_trackers) begin
            victim = lowest_index(unused_trackers);
        end else if (|unconfirmed_trackers) begin
            victim = lowest_index(unconfirmed_trackers);
        end else begin
            victim = 4'(replace_pointer);
        end
    end

    // Only "invalidate all" frees the trackers, so only its start holds off a
    // new stream, which would otherwise move the replacement pointer
    assign alloc_valid = train_valid & ~train_found & ~(inv_start & (inv_op == 2'd0));
    assign alloc_tracker = victim[INDEX_BITS-1:0];

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            touched[t] = train_valid & ((train_found & (train_tracker == 4'(t)) & ~same_page[t]) | (alloc_valid & (victim == 4'(t))));
        end
    end

    // Prefetch pick
    logic [TRACKERS-1:0] wanting;
    logic [TRACKERS-1:0] wanting_after;
    logic                pick_valid;
    logic [INDEX_BITS-1:0] pick_tracker;
    logic                page_valid;
    logic                request_ready;
    logic                page_ready;
    logic                pick_ready;
    logic                page_load;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            wanting[t] = prefetch_enable & valid[t] & confirmed[t] & (ahead[t] <= {1'b0, distance[t]}) & ~(pick_valid & (pick_tracker == INDEX_BITS'(t)));
            wanting_after[t] = wanting[t] & (4'(t) >= issue_pointer);
        end
    end

    assign request_ready = ~request_valid | request_grant;
    assign page_ready = ~page_valid | request_ready;
    assign pick_ready = ~pick_valid | page_ready;

    logic [INDEX_BITS-1:0] pick_index;

    assign pick_index = pick_tracker;

    // The pick ignores training in its own cycle to keep the tracker compare
    // off the pick path. A tracker that training touches when its page is
    // loaded drops the pick instead.
    assign page_load = pick_valid & page_ready & ~touched[pick_index] & valid[pick_index] & confirmed[pick_index];

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            pick_valid <= 1'b0;
            issue_pointer <= 4'd0;
        end else if (pick_ready) begin
            pick_valid <= |wanting;
            if (|wanting_after) begin
                issue_pointer <= lowest_index(wanting_after) + 4'd1;
            end else begin
                issue_pointer <= lowest_index(wanting) + 4'd1;
            end
        end
    end

    // Tracker numbers are read only under their valid bits, so they need no
    // reset
    always_ff @(posedge clk) begin
        if (pick_ready) begin
            if (|wanting_after) begin
                pick_tracker <= INDEX_BITS'(lowest_index(wanting_after));
            end else begin
                pick_tracker <= INDEX_BITS'(lowest_index(wanting));
            end
        end
    end

    // Page register
    logic [35:0] page_vpn;
    logic [15:0] page_ctx;
    logic [INDEX_BITS-1:0] page_tracker;

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            page_valid <= 1'b0;
        end else if (page_ready) begin
            page_valid <= page_load;
        end
    end

    always_ff @(posedge clk) begin
        if (page_ready) begin
            page_tracker <= pick_tracker;
            page_vpn <= next[pick_index];
            page_ctx <= ctx[pick_index];
        end
    end

    // Request register, a run fill when the page lies in the tracker's run
    logic [INDEX_BITS-1:0] page_index;
    logic [2:0]  page_run;
    logic [3:0]  page_mask;
    logic        page_in_run;
    logic [7:0]  page_set;
    logic [27:0] page_pfn;

    assign page_index = page_tracker;
    assign page_run = run_size[page_index];
    assign page_mask = run_mask(page_run);
    assign page_in_run = run_valid[page_index] & (run_vpn[page_index][35:4] == page_vpn[35:4]) & (((run_vpn[page_index][3:0] ^ page_vpn[3:0]) & ~page_mask) == 4'd0);
    assign page_pfn = {run_pfn[page_index][27:4], (run_pfn[page_index][3:0] & ~page_mask) | (page_vpn[3:0] & page_mask)};

    slice_set_hash u_hash (
        .vpn (page_vpn[35:2]),
        .ctx (page_ctx),
        .set (page_set)
    );

    // The run fill's fields, from the tracker's two runs with RUN_AHEAD
    logic        fill_in_run;
    logic [2:0]  fill_run;
    logic [27:0] fill_pfn;
    logic [7:0]  fill_attr;
    logic        ahead_in_run;
    logic [2:0]  ahead_run;
    logic [27:0] ahead_pfn;
    logic [7:0]  ahead_attr;

    assign fill_in_run = RUN_AHEAD ? ahead_in_run : page_in_run;
    assign fill_run = RUN_AHEAD ? ahead_run : page_run;
    assign fill_pfn = RUN_AHEAD ? ahead_pfn : page_pfn;
    assign fill_attr = RUN_AHEAD ? ahead_attr : run_attr[page_index];

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
        end else if (request_ready) begin
            request_valid <= page_valid;
            request_write <= fill_in_run;
        end
    end

    // The set reaches a macro address, so it is loaded only with a page
    always_ff @(posedge clk) begin
        if (request_ready && page_valid) begin
            request_set <= page_set;
        end
    end

    always_ff @(posedge clk) begin
        if (request_ready) begin
            request_vpn <= page_vpn;
            request_ctx <= page_ctx;
            request_run <= fill_run;
            request_pfn <= fill_pfn;
            request_attr <= fill_attr;
            request_tracker <= page_tracker;
        end
    end

    assign request_bank = request_vpn[1:0];
    // Counted at the grant, because the start of an invalidation drops a
    // request that has not been granted yet
    assign issued = request_grant;

    // Tracker update
    logic [35:0] page_step;

    assign page_step = backward[pick_index] ? next[pick_index] - 36'd1 : next[pick_index] + 36'd1;

    logic [TRACKERS-1:0] train_update;
    logic [TRACKERS-1:0] step_continues;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            train_update[t] = train_valid & train_found & (train_tracker == 4'(t)) & ~same_page[t];
            step_continues[t] = confirmed[t] & (backward[t] == step_down[t]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            confirmed <= '0;
            backward <= '0;
            ahead <= '0;
            replace_pointer <= '0;
        end else begin
            for (int t = 0; t < TRACKERS; t++) begin
                if (train_update[t]) begin
                    if (step_continues[t]) begin
                        ahead[t] <= (ahead[t] == 3'd0) ? 3'd0 : ahead[t] - 3'd1;
                    end else begin
                        confirmed[t] <= 1'b1;
                        backward[t] <= step_down[t];
                        ahead[t] <= 3'd0;
                    end
                end else if (alloc_valid && victim == 4'(t)) begin
                    valid[t] <= 1'b1;
                    confirmed[t] <= 1'b0;
                    backward[t] <= 1'b0;
                    ahead[t] <= 3'd0;
                end else if (page_load && pick_tracker == INDEX_BITS'(t)) begin
                    ahead[t] <= ahead[t] + 3'd1;
                end
                if (inv_start && inv_op == 2'd0) begin
                    valid[t] <= 1'b0;
                end
            end
            if (alloc_valid && !(|unused_trackers) && !(|unconfirmed_trackers)) begin
                replace_pointer <= (replace_pointer == INDEX_BITS'(TRACKERS - 1)) ? '0 : replace_pointer + 1'b1;
            end
        end
    end

    // Tracker pages, read only while the tracker is valid
    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKERS; t++) begin
            if (train_update[t]) begin
                last[t] <= train_vpn;
                if (!step_continues[t] || ahead[t] == 3'd0) begin
                    next[t] <= step_down[t] ? train_vpn_prev : train_vpn_next;
                end
            end else if (alloc_valid && victim == 4'(t)) begin
                ctx[t] <= train_ctx;
                last[t] <= train_vpn;
                next[t] <= train_vpn;
            end else if (page_load && pick_tracker == INDEX_BITS'(t)) begin
                next[t] <= page_step;
            end
        end
    end

    // Learn requests are registered first, to keep the bank result and the
    // fill write off the tracker compare
    logic        learn_late;
    logic [35:0] learn_late_vpn;
    logic [15:0] learn_late_ctx;
    logic [2:0]  learn_late_run;
    logic [27:0] learn_late_pfn;
    logic [7:0]  learn_late_attr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            learn_late <= 1'b0;
        end else begin
            learn_late <= learn_valid;
        end
    end

    always_ff @(posedge clk) begin
        learn_late_vpn <= learn_vpn;
        learn_late_ctx <= learn_ctx;
        learn_late_run <= learn_run;
        learn_late_pfn <= learn_pfn;
        learn_late_attr <= learn_attr;
    end

    // Learned runs, clock-gated per tracker. A run is learned by the tracker
    // whose last page lies in it, and forgotten when the tracker is reused or
    // an invalidation touches its context. A tracker whose run already holds
    // its last page and has the same size holds that very run, since runs
    // are aligned, so it learns nothing: a learn blocks the tracker's run hit
    // in its cycle, and every bank hit on the run would learn it again.
    logic [TRACKERS-1:0] learn_hit;
    logic [TRACKERS-1:0] run_cleared;
    logic [TRACKERS-1:0] run_known;
    logic [TRACKERS-1:0] last_in_run;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            run_known[t] = run_valid[t] & last_in_run[t] & (run_size[t] == learn_late_run);
            learn_hit[t] = ~RUN_AHEAD & learn_late & valid[t] & ~run_known[t] & (ctx[t] == learn_late_ctx) & (last[t][35:4] == learn_late_vpn[35:4]) & (((last[t][3:0] ^ learn_late_vpn[3:0]) & ~run_mask(learn_late_run)) == 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid <= '0;
        end else begin
            for (int t = 0; t < TRACKERS; t++) begin
                if (run_cleared[t]) begin
                    run_valid[t] <= 1'b0;
                end else if (alloc_valid && victim == 4'(t)) begin
                    run_valid[t] <= 1'b0;
                end else if (learn_hit[t]) begin
                    run_valid[t] <= 1'b1;
                end
            end
        end
    end

    for (genvar t = 0; t < TRACKERS; t++) begin : g_run
        logic run_clk;

        tbu_clock_gate u_gate (
            .clk       (clk),
            .enable    (learn_hit[t]),
            .scan_en   (scan_en),
            .gated_clk (run_clk)
        );

        logic [35:0] vpn;
        logic [2:0]  size;
        logic [27:0] pfn;
        logic [7:0]  attr;

        always_ff @(posedge run_clk) begin
            vpn <= learn_late_vpn;
            size <= learn_late_run;
            pfn <= learn_late_pfn;
            attr <= learn_late_attr;
        end

        assign run_vpn[t] = vpn;
        assign run_size[t] = size;
        assign run_pfn[t] = pfn;
        assign run_attr[t] = attr;
    end

    // Whether each tracker's last page lies in its learned run, valid while
    // the run is. A step up leaves the run when the page's bits under the
    // run mask are all ones, a step down when they are all zeros.
    logic [TRACKERS-1:0] run_stays_up;
    logic [TRACKERS-1:0] run_stays_down;
    logic [TRACKERS-1:0] learn_stays_up;
    logic [TRACKERS-1:0] learn_stays_down;
    logic [TRACKERS-1:0] run_page_hit;
    logic [3:0]          learn_mask;

    assign learn_mask = run_mask(learn_late_run);

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            run_stays_up[t] = (last[t][3:0] & run_mask(run_size[t])) != run_mask(run_size[t]);
            run_stays_down[t] = (last[t][3:0] & run_mask(run_size[t])) != 4'd0;
            learn_stays_up[t] = (last[t][3:0] & learn_mask) != learn_mask;
            learn_stays_down[t] = (last[t][3:0] & learn_mask) != 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKERS; t++) begin
            if (learn_hit[t]) begin
                if (train_update[t]) begin
                    last_in_run[t] <= step_down[t] ? learn_stays_down[t] : learn_stays_up[t];
                end else begin
                    last_in_run[t] <= 1'b1;
                end
            end else if (train_update[t]) begin
                last_in_run[t] <= last_in_run[t] & (step_down[t] ? run_stays_down[t] : run_stays_up[t]);
            end
        end
    end

    // Demand run hit at E1, from the tracker that the page trains. Its run
    // fields are read at E2, so a tracker whose run is learned or cleared at
    // this edge gives no hit. The start of an invalidation clears only the
    // runs of its context, or all of them for "invalidate all".

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            run_cleared[t] = inv_start & ((inv_op == 2'd0) | (ctx[t] == inv_ctx));
            run_page_hit[t] = run_valid[t] & last_in_run[t] & ~learn_hit[t] & ~run_cleared[t] & (same_page[t] | (step_up[t] & run_stays_up[t]) | (step_down[t] & run_stays_down[t]));
        end
    end

    logic                  demand_hit_e1;
    logic [INDEX_BITS-1:0] demand_tracker_e2;
    logic [3:0]            demand_mask_e2;
    logic [27:0]           single_pfn_e2;
    logic [7:0]            single_attr_e2;
    logic                  ahead_hit_e1;
    logic [27:0]           ahead_pfn_e2;
    logic [7:0]            ahead_attr_e2;

    assign demand_hit_e1 = train_valid & run_page_hit[train_tracker[INDEX_BITS-1:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            demand_hit_e2 <= 1'b0;
        end else begin
            demand_hit_e2 <= RUN_AHEAD ? ahead_hit_e1 : demand_hit_e1;
        end
    end

    // Read only under demand_hit_e2
    always_ff @(posedge clk) begin
        demand_tracker_e2 <= train_tracker[INDEX_BITS-1:0];
    end

    assign demand_mask_e2 = run_mask(run_size[demand_tracker_e2]);
    assign single_pfn_e2 = {run_pfn[demand_tracker_e2][27:4], (run_pfn[demand_tracker_e2][3:0] & ~demand_mask_e2) | (demand_vpn_e2 & demand_mask_e2)};
    assign single_attr_e2 = run_attr[demand_tracker_e2];
    assign demand_pfn_e2 = RUN_AHEAD ? ahead_pfn_e2 : single_pfn_e2;
    assign demand_attr_e2 = RUN_AHEAD ? ahead_attr_e2 : single_attr_e2;

    // Two runs per tracker, with RUN_AHEAD. Without it the fields above
    // stand alone and these are tied off.
    if (RUN_AHEAD) begin : g_ahead
        // Learn requests, registered as the single run's are, with their
        // source: the fill of a prefetch walk names its tracker
        logic                  learn_late_ahead;
        logic [INDEX_BITS-1:0] learn_late_tracker;

        always_ff @(posedge clk) begin
            learn_late_ahead <= learn_ahead;
            learn_late_tracker <= learn_tracker;
        end

        // Whether a page lies in an aligned run of the given size
        function automatic logic in_run(input logic [35:0] page, input logic [35:0] run, input logic [2:0] size);
            in_run = (run[35:4] == page[35:4]) & (((run[3:0] ^ page[3:0]) & ~run_mask(size)) == 4'd0);
        endfunction

        logic [TRACKERS-1:0][1:0]       entry_valid;
        logic [TRACKERS-1:0][1:0]       entry_last;
        logic [TRACKERS-1:0][1:0][35:0] entry_vpn;
        logic [TRACKERS-1:0][1:0][2:0]  entry_size;
        logic [TRACKERS-1:0][1:0][27:0] entry_pfn;
        logic [TRACKERS-1:0][1:0][7:0]  entry_attr;
        logic [TRACKERS-1:0]            entry_older;

        // The start of an invalidation clears the entries that it covers:
        // all of them for "invalidate all", a context's for a context, and
        // for a page only the entries of its context that lie in its aligned
        // 16-page region, since no run leaves that region. A run learned in
        // the start cycle is checked the same way and, if covered, not
        // learned.
        logic                     learn_covered;
        logic [TRACKERS-1:0][1:0] entry_cleared;

        slice_inv_match u_learn_cover (
            .open    (inv_start),
            .op      (inv_op),
            .inv_ctx (inv_ctx),
            .inv_vpn (inv_region),
            .vpn     (learn_late_vpn[35:4]),
            .ctx     (learn_late_ctx),
            .covered (learn_covered)
        );

        for (genvar t = 0; t < TRACKERS; t++) begin : g_cover
            for (genvar e = 0; e < 2; e++) begin : g_entry
                slice_inv_match u_match (
                    .open    (inv_start),
                    .op      (inv_op),
                    .inv_ctx (inv_ctx),
                    .inv_vpn (inv_region),
                    .vpn     (entry_vpn[t][e][35:4]),
                    .ctx     (ctx[t]),
                    .covered (entry_cleared[t][e])
                );
            end
        end

        // A tracker learns a run that holds its last page into the entry
        // that holds that page, or else into a free or the older entry. A
        // tracker that already holds a run of that size over its last page
        // holds that very run, since runs are aligned, so it learns nothing:
        // a learn blocks the entry's run hit in its cycle. A run taught by
        // the fill of the tracker's own prefetch walk that does not hold the
        // last page is the run ahead, and goes into the entry that does not
        // hold the last page. Entries are forgotten when the tracker is
        // reused or an invalidation covers them.
        logic [TRACKERS-1:0][1:0] entry_learn;
        logic [TRACKERS-1:0][1:0] holds_last;
        logic [TRACKERS-1:0]      learn_here;
        logic [TRACKERS-1:0]      learn_holds_last;
        logic [TRACKERS-1:0]      entry_known;
        logic [TRACKERS-1:0]      learn_own;
        logic [TRACKERS-1:0]      learn_next;
        logic [TRACKERS-1:0]      own_entry;
        logic [TRACKERS-1:0]      next_entry;
        logic [TRACKERS-1:0]      free_entry;

        always_comb begin
            for (int t = 0; t < TRACKERS; t++) begin
                for (int e = 0; e < 2; e++) begin
                    holds_last[t][e] = entry_valid[t][e] & entry_last[t][e];
                end
                learn_here[t] = learn_late & ~learn_covered & valid[t] & (ctx[t] == learn_late_ctx);
                learn_holds_last[t] = in_run(last[t], learn_late_vpn, learn_late_run);
                entry_known[t] = (holds_last[t][0] & (entry_size[t][0] == learn_late_run)) | (holds_last[t][1] & (entry_size[t][1] == learn_late_run));
                learn_own[t] = learn_here[t] & learn_holds_last[t] & ~entry_known[t];
                learn_next[t] = learn_here[t] & ~learn_holds_last[t] & learn_late_ahead & (learn_late_tracker == INDEX_BITS'(t));
                free_entry[t] = entry_valid[t][0] ? ~entry_valid[t][1] | entry_older[t] : 1'b0;
                if (holds_last[t][0]) begin
                    own_entry[t] = 1'b0;
                    next_entry[t] = 1'b1;
                end else if (holds_last[t][1]) begin
                    own_entry[t] = 1'b1;
                    next_entry[t] = 1'b0;
                end else begin
                    own_entry[t] = free_entry[t];
                    next_entry[t] = free_entry[t];
                end
                entry_learn[t][0] = (learn_own[t] & ~own_entry[t]) | (learn_next[t] & ~next_entry[t]);
                entry_learn[t][1] = (learn_own[t] & own_entry[t]) | (learn_next[t] & next_entry[t]);
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid <= '0;
            end else begin
                for (int t = 0; t < TRACKERS; t++) begin
                    for (int e = 0; e < 2; e++) begin
                        if (entry_cleared[t][e]) begin
                            entry_valid[t][e] <= 1'b0;
                        end else if (alloc_valid && victim == 4'(t)) begin
                            entry_valid[t][e] <= 1'b0;
                        end else if (entry_learn[t][e]) begin
                            entry_valid[t][e] <= 1'b1;
                        end
                    end
                end
            end
        end

        // The older entry is the one learned first, read only while both
        // are valid
        always_ff @(posedge clk) begin
            for (int t = 0; t < TRACKERS; t++) begin
                if (entry_learn[t][0]) begin
                    entry_older[t] <= 1'b1;
                end else if (entry_learn[t][1]) begin
                    entry_older[t] <= 1'b0;
                end
            end
        end

        for (genvar t = 0; t < TRACKERS; t++) begin : g_run
            for (genvar e = 0; e < 2; e++) begin : g_entry
                logic entry_clk;

                tbu_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (entry_learn[t][e]),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                logic [35:0] vpn;
                logic [2:0]  size;
                logic [27:0] pfn;
                logic [7:0]  attr;

                always_ff @(posedge entry_clk) begin
                    vpn <= learn_late_vpn;
                    size <= learn_late_run;
                    pfn <= learn_late_pfn;
                    attr <= learn_late_attr;
                end

                assign entry_vpn[t][e] = vpn;
                assign entry_size[t][e] = size;
                assign entry_pfn[t][e] = pfn;
                assign entry_attr[t][e] = attr;
            end
        end

        // Whether each tracker's last page lies in each entry, valid while
        // the entry is. A learn in the cycle of a step takes the new page.
        logic                     learn_holds_train;
        logic [TRACKERS-1:0][1:0] train_in_entry;

        assign learn_holds_train = in_run(train_vpn, learn_late_vpn, learn_late_run);

        always_comb begin
            for (int t = 0; t < TRACKERS; t++) begin
                for (int e = 0; e < 2; e++) begin
                    train_in_entry[t][e] = in_run(train_vpn, entry_vpn[t][e], entry_size[t][e]);
                end
            end
        end

        always_ff @(posedge clk) begin
            for (int t = 0; t < TRACKERS; t++) begin
                for (int e = 0; e < 2; e++) begin
                    if (entry_learn[t][e]) begin
                        entry_last[t][e] <= train_update[t] ? learn_holds_train : learn_holds_last[t];
                    end else if (train_update[t]) begin
                        entry_last[t][e] <= train_in_entry[t][e];
                    end
                end
            end
        end

        // Run fill from either entry of the page's tracker
        logic [1:0] page_in_entry;
        logic       page_entry;
        logic [3:0] page_entry_mask;

        always_comb begin
            for (int e = 0; e < 2; e++) begin
                page_in_entry[e] = entry_valid[page_index][e] & in_run(page_vpn, entry_vpn[page_index][e], entry_size[page_index][e]);
            end
        end

        assign page_entry = ~page_in_entry[0];
        assign page_entry_mask = run_mask(entry_size[page_index][page_entry]);
        assign ahead_in_run = |page_in_entry;
        assign ahead_run = entry_size[page_index][page_entry];
        assign ahead_pfn = {entry_pfn[page_index][page_entry][27:4], (entry_pfn[page_index][page_entry][3:0] & ~page_entry_mask) | (page_vpn[3:0] & page_entry_mask)};
        assign ahead_attr = entry_attr[page_index][page_entry];

        // Demand run hit at E1, from either entry of the tracker that the
        // page trains. Run fields are read at E2, so an entry that is
        // learned or cleared at this edge gives no hit.
        logic [TRACKERS-1:0][1:0] entry_hit;
        logic [TRACKERS-1:0]      entry_page_hit;
        logic                     hit_entry_e2;
        logic [3:0]               hit_mask_e2;

        always_comb begin
            for (int t = 0; t < TRACKERS; t++) begin
                for (int e = 0; e < 2; e++) begin
                    entry_hit[t][e] = entry_valid[t][e] & ~entry_learn[t][e] & ~entry_cleared[t][e] & train_in_entry[t][e];
                end
                entry_page_hit[t] = train_match[t] & (|entry_hit[t]);
            end
        end

        assign ahead_hit_e1 = train_valid & entry_page_hit[train_tracker[INDEX_BITS-1:0]];

        // Read only under demand_hit_e2, with the tracker of the single run
        always_ff @(posedge clk) begin
            hit_entry_e2 <= ~entry_hit[train_tracker[INDEX_BITS-1:0]][0];
        end

        assign hit_mask_e2 = run_mask(entry_size[demand_tracker_e2][hit_entry_e2]);
        assign ahead_pfn_e2 = {entry_pfn[demand_tracker_e2][hit_entry_e2][27:4], (entry_pfn[demand_tracker_e2][hit_entry_e2][3:0] & ~hit_mask_e2) | (demand_vpn_e2 & hit_mask_e2)};
        assign ahead_attr_e2 = entry_attr[demand_tracker_e2][hit_entry_e2];
    end else begin : g_single
        assign ahead_in_run = 1'b0;
        assign ahead_run = 3'd0;
        assign ahead_pfn = 28'd0;
        assign ahead_attr = 8'd0;
        assign ahead_hit_e1 = 1'b0;
        assign ahead_pfn_e2 = 28'd0;
        assign ahead_attr_e2 = 8'd0;
    end

    // Prefetch lookup after the grant, aligned with the bank stages
    logic        lookup_valid_e2;
    logic [35:0] lookup_vpn_e2;
    logic [15:0] lookup_ctx_e2;
    logic [INDEX_BITS-1:0] lookup_tracker_e2;
    logic        lookup_valid_e3;
    logic [INDEX_BITS-1:0] lookup_tracker_e3;
    logic        lookup_valid_e4;
    logic [35:0] lookup_vpn_e4;
    logic [15:0] lookup_ctx_e4;
    logic [INDEX_BITS-1:0] lookup_tracker_e4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid_e2 <= 1'b0;
            lookup_valid_e3 <= 1'b0;
            lookup_valid_e4 <= 1'b0;
        end else begin
            lookup_valid_e2 <= request_grant & ~request_write;
            lookup_valid_e3 <= lookup_valid_e2;
            lookup_valid_e4 <= lookup_valid_e3;
        end
    end

    always_ff @(posedge clk) begin
        lookup_vpn_e2 <= request_vpn;
        lookup_ctx_e2 <= request_ctx;
        lookup_tracker_e2 <= request_tracker;
        lookup_vpn_e3 <= lookup_vpn_e2;
        lookup_ctx_e3 <= lookup_ctx_e2;
        lookup_tracker_e3 <= lookup_tracker_e2;
        lookup_vpn_e4 <= lookup_vpn_e3;
        lookup_ctx_e4 <= lookup_ctx_e3;
        lookup_tracker_e4 <= lookup_tracker_e3;
    end

    // A lookup that the open invalidation could cover is taken as a miss.
    // The match is registered at E3, so it is not used in the first cycle of
    // the invalidation, before it has seen the fields. A lookup there read its
    // bank before the invalidation was applied, as any earlier one did.
    logic lookup_match_e3;
    logic lookup_match_e4;
    logic lookup_covered;

    slice_inv_match u_cover (
        .open    (1'b1),
        .op      (inv_op),
        .inv_ctx (inv_ctx),
        .inv_vpn (inv_region),
        .vpn     (lookup_vpn_e3[35:4]),
        .ctx     (lookup_ctx_e3),
        .covered (lookup_match_e3)
    );

    always_ff @(posedge clk) begin
        lookup_match_e4 <= lookup_match_e3;
    end

    assign lookup_covered = inv_open & ~inv_start & lookup_match_e4;

    assign miss_valid = lookup_valid_e4 & (~bank_hit[lookup_vpn_e4[1:0]] | lookup_covered);
    assign miss_vpn = lookup_vpn_e4;
    assign miss_ctx = lookup_ctx_e4;
    assign miss_tracker = lookup_tracker_e4;

endmodule
