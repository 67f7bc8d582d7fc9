// Stream trackers. Each tracker follows one context's demand pages and, once
// it has seen a step of +1 or -1 page, issues prefetches ahead of the stream
// up to the distance that the prefetch tracker allows. A tracker also keeps
// the last run learned near its stream; a prefetch that falls inside that run
// becomes a run fill written from the run's frame, with no walk. Prefetches
// pass a pick, a page and a request register before the arbiter.

module slice_stride #(
    parameter int TRACKERS = 8
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      prefetch_enable,

    input  logic                      train_valid,
    input  logic [35:0]               train_vpn,
    input  logic [35:0]               train_vpn_next,
    input  logic [35:0]               train_vpn_prev,
    input  logic [15:0]               train_ctx,

    input  logic [TRACKERS-1:0][1:0]  distance,
    output logic                      alloc_valid,
    output logic [3:0]                alloc_tracker,

    input  logic                      learn_valid,
    input  logic [35:0]               learn_vpn,
    input  logic [15:0]               learn_ctx,
    input  logic [2:0]                learn_run,
    input  logic [27:0]               learn_pfn,
    input  logic [7:0]                learn_attr,

    output logic                      request_valid,
    output logic                      request_write,
    output logic [1:0]                request_bank,
    output logic [7:0]                request_set,
    output logic [35:0]               request_vpn,
    output logic [15:0]               request_ctx,
    output logic [2:0]                request_run,
    output logic [27:0]               request_pfn,
    output logic [7:0]                request_attr,
    output logic [3:0]                request_tracker,
    input  logic                      request_grant,
    output logic                      issued,

    output logic [35:0]               lookup_vpn_e3,
    output logic [15:0]               lookup_ctx_e3,
    input  logic [3:0]                bank_hit,
    output logic                      miss_valid,
    output logic [35:0]               miss_vpn,
    output logic [15:0]               miss_ctx,
    output logic [3:0]                miss_tracker,

    input  logic                      inv_start,
    input  logic                      inv_open,
    input  logic [1:0]                inv_op,
    input  logic [15:0]               inv_ctx,
    input  logic [35:4]               inv_region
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
    logic [3:0]                 replace_pointer;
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
            victim = replace_pointer;
        end
    end

    assign alloc_valid = train_valid & ~train_found & ~inv_start;
    assign alloc_tracker = victim;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            touched[t] = train_valid & ((train_found & (train_tracker == 4'(t)) & ~same_page[t]) | (alloc_valid & (victim == 4'(t))));
        end
    end

    // Prefetch pick
    logic [TRACKERS-1:0] wanting;
    logic [TRACKERS-1:0] wanting_after;
    logic                pick_valid;
    logic [3:0]          pick_tracker;
    logic                page_valid;
    logic                request_ready;
    logic                page_ready;
    logic                pick_ready;
    logic                page_load;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            wanting[t] = prefetch_enable & valid[t] & confirmed[t] & (ahead[t] <= {1'b0, distance[t]}) & ~(pick_valid & (pick_tracker == 4'(t)));
            wanting_after[t] = wanting[t] & (4'(t) >= issue_pointer);
        end
    end

    assign request_ready = ~request_valid | request_grant;
    assign page_ready = ~page_valid | request_ready;
    assign pick_ready = ~pick_valid | page_ready;

    logic [INDEX_BITS-1:0] pick_index;

    assign pick_index = pick_tracker[INDEX_BITS-1:0];

    // The pick ignores training in its own cycle to keep the tracker compare
    // off the pick path. A tracker that training touches when its page is
    // loaded drops the pick instead.
    assign page_load = pick_valid & page_ready & ~touched[pick_index] & valid[pick_index] & confirmed[pick_index];

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            pick_valid <= 1'b0;
            pick_tracker <= 4'd0;
            issue_pointer <= 4'd0;
        end else if (pick_ready) begin
            pick_valid <= |wanting;
            if (|wanting_after) begin
                pick_tracker <= lowest_index(wanting_after);
                issue_pointer <= lowest_index(wanting_after) + 4'd1;
            end else begin
                pick_tracker <= lowest_index(wanting);
                issue_pointer <= lowest_index(wanting) + 4'd1;
            end
        end
    end

    // Page register
    logic [35:0] page_vpn;
    logic [15:0] page_ctx;
    logic [3:0]  page_tracker;

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            page_valid <= 1'b0;
            page_tracker <= 4'd0;
        end else if (page_ready) begin
            page_valid <= page_load;
            page_tracker <= pick_tracker;
        end
    end

    always_ff @(posedge clk) begin
        if (page_ready) begin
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

    assign page_index = page_tracker[INDEX_BITS-1:0];
    assign page_run = run_size[page_index];
    assign page_mask = run_mask(page_run);
    assign page_in_run = run_valid[page_index] & (run_vpn[page_index][35:4] == page_vpn[35:4]) & (((run_vpn[page_index][3:0] ^ page_vpn[3:0]) & ~page_mask) == 4'd0);
    assign page_pfn = {run_pfn[page_index][27:4], (run_pfn[page_index][3:0] & ~page_mask) | (page_vpn[3:0] & page_mask)};

    slice_set_hash u_hash (
        .vpn (page_vpn[35:2]),
        .ctx (page_ctx),
        .set (page_set)
    );

    always_ff @(posedge clk) begin
        if (!rst_n || inv_start) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_set <= 8'd0;
        end else if (request_ready) begin
            request_valid <= page_valid;
            request_write <= page_in_run;
            if (page_valid) begin
                request_set <= page_set;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (request_ready) begin
            request_bank <= page_vpn[1:0];
            request_vpn <= page_vpn;
            request_ctx <= page_ctx;
            request_run <= page_run;
            request_pfn <= page_pfn;
            request_attr <= run_attr[page_index];
            request_tracker <= page_tracker;
        end
    end

    assign issued = request_ready & page_valid & ~inv_start;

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
            replace_pointer <= 4'd0;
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
                end else if (page_load && pick_tracker == 4'(t)) begin
                    ahead[t] <= ahead[t] + 3'd1;
                end
                if (inv_start && inv_op == 2'd0) begin
                    valid[t] <= 1'b0;
                end
            end
            if (alloc_valid && !(|unused_trackers) && !(|unconfirmed_trackers)) begin
                replace_pointer <= (replace_pointer == 4'(TRACKERS - 1)) ? 4'd0 : replace_pointer + 4'd1;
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
            end else if (page_load && pick_tracker == 4'(t)) begin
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
    // an invalidation touches its context.
    logic [TRACKERS-1:0] learn_hit;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            learn_hit[t] = learn_late & valid[t] & (ctx[t] == learn_late_ctx) & (last[t][35:4] == learn_late_vpn[35:4]) & (((last[t][3:0] ^ learn_late_vpn[3:0]) & ~run_mask(learn_late_run)) == 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid <= '0;
        end else begin
            for (int t = 0; t < TRACKERS; t++) begin
                if (inv_start && (inv_op == 2'd0 || ctx[t] == inv_ctx)) begin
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

    // Prefetch lookup after the grant, aligned with the bank stages
    logic        lookup_valid_e2;
    logic [35:0] lookup_vpn_e2;
    logic [15:0] lookup_ctx_e2;
    logic [3:0]  lookup_tracker_e2;
    logic        lookup_valid_e3;
    logic [3:0]  lookup_tracker_e3;
    logic        lookup_valid_e4;
    logic [35:0] lookup_vpn_e4;
    logic [15:0] lookup_ctx_e4;
    logic [3:0]  lookup_tracker_e4;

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
