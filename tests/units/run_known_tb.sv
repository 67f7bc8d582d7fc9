// Stream trackers: run hits of demand pages from the learned runs of every
// tracker, through learning again, larger runs, new streams and the starts
// of invalidations

module run_known_tb;

    localparam int TRACKERS = 12;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        train_valid;
    logic [35:0] train_vpn;
    logic [15:0] train_ctx;
    logic        learn_valid;
    logic [35:0] learn_vpn;
    logic [15:0] learn_ctx;
    logic [2:0]  learn_run;
    logic [27:0] learn_pfn;
    logic        demand_hit_e2;
    logic [27:0] demand_pfn_e2;
    logic [7:0]  demand_attr_e2;
    logic [3:0]  demand_vpn_e2;

    logic                        alloc_valid;
    logic [3:0]                  alloc_tracker;
    logic                        request_valid;
    logic                        request_write;
    logic [1:0]                  request_bank;
    logic [7:0]                  request_set;
    logic [35:0]                 request_vpn;
    logic [15:0]                 request_ctx;
    logic [2:0]                  request_run;
    logic [27:0]                 request_pfn;
    logic [7:0]                  request_attr;
    logic [3:0]                  request_tracker;
    logic                        issued;
    logic [35:0]                 lookup_vpn_e3;
    logic [15:0]                 lookup_ctx_e3;
    logic                        miss_valid;
    logic [35:0]                 miss_vpn;
    logic [15:0]                 miss_ctx;
    logic [3:0]                  miss_tracker;
    logic                        inv_start;
    logic [1:0]                  inv_op;
    logic [15:0]                 inv_ctx;

    int errors = 0;

    always #1 clk = ~clk;

    slice_stride #(
        .TRACKERS (TRACKERS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .prefetch_enable (1'b0),
        .train_valid     (train_valid),
        .train_vpn       (train_vpn),
        .train_vpn_next  (train_vpn + 36'd1),
        .train_vpn_prev  (train_vpn - 36'd1),
        .train_ctx       (train_ctx),
        .distance        ('0),
        .alloc_valid     (alloc_valid),
        .alloc_tracker   (alloc_tracker),
        .learn_valid     (learn_valid),
        .learn_vpn       (learn_vpn),
        .learn_ctx       (learn_ctx),
        .learn_run       (learn_run),
        .learn_pfn       (learn_pfn),
        .learn_attr      (8'h5A),
        .learn_ahead     (1'b0),
        .learn_tracker   (4'd0),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_bank    (request_bank),
        .request_set     (request_set),
        .request_vpn     (request_vpn),
        .request_ctx     (request_ctx),
        .request_run     (request_run),
        .request_pfn     (request_pfn),
        .request_attr    (request_attr),
        .request_tracker (request_tracker),
        .request_grant   (1'b0),
        .issued          (issued),
        .lookup_vpn_e3   (lookup_vpn_e3),
        .lookup_ctx_e3   (lookup_ctx_e3),
        .bank_hit        (4'd0),
        .miss_valid      (miss_valid),
        .miss_vpn        (miss_vpn),
        .miss_ctx        (miss_ctx),
        .miss_tracker    (miss_tracker),
        .demand_vpn_e2   (demand_vpn_e2),
        .demand_hit_e2   (demand_hit_e2),
        .demand_pfn_e2   (demand_pfn_e2),
        .demand_attr_e2  (demand_attr_e2),
        .inv_start       (inv_start),
        .inv_open        (inv_start),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_region      (32'd0)
    );

    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    task automatic train(logic [15:0] ctx, logic [35:0] vpn);
        train_valid = 1'b1;
        train_ctx = ctx;
        train_vpn = vpn;
        step();
        train_valid = 1'b0;
    endtask

    task automatic learn(logic [15:0] ctx, logic [35:0] vpn, logic [2:0] run, logic [27:0] pfn);
        learn_valid = 1'b1;
        learn_ctx = ctx;
        learn_vpn = vpn;
        learn_run = run;
        learn_pfn = pfn;
        step();
        learn_valid = 1'b0;
    endtask

    task automatic reset();
        rst_n = 1'b0;
        train_valid = 1'b0;
        learn_valid = 1'b0;
        inv_start = 1'b0;
        inv_op = 2'd0;
        inv_ctx = 16'h0;
        repeat (3) step();
        rst_n = 1'b1;
        repeat (2) step();
    endtask

    // A demand page, which must or must not hit from a run with the frame
    // given
    task automatic demand(string what, logic [15:0] ctx, logic [35:0] vpn, bit hit,
                          logic [27:0] pfn, logic [3:0] mask);
        demand_vpn_e2 = vpn[3:0];
        train(ctx, vpn);
        if (demand_hit_e2 != hit) begin
            $display("ERROR %s: page %h of context %h %s at E2", what, vpn, ctx,
                     hit ? "gave no run hit" : "gave a run hit");
            errors++;
        end else if (hit && demand_pfn_e2 != {pfn[27:4], (pfn[3:0] & ~mask) | (vpn[3:0] & mask)}) begin
            $display("ERROR %s: run hit frame %h for page %h", what, demand_pfn_e2, vpn);
            errors++;
        end
    endtask

    function automatic logic [35:0] stream_base(int s);
        return 36'h0_0100_0003 + 36'(s) * 36'h0_0013_0100;
    endfunction

    function automatic logic [27:0] stream_pfn(int s);
        return 28'h0A0_0000 + 28'(s) * 28'h0_1230;
    endfunction

    // A run learned again, the next page demanded gap cycles later
    task automatic relearn(int gap);
        logic [35:0] base;
        base = stream_base(gap);
        reset();
        train(16'h0C31, base);
        train(16'h0C31, base + 36'd1);
        learn(16'h0C31, base + 36'd1, 3'd4, stream_pfn(gap));
        repeat (4) step();
        learn(16'h0C31, base + 36'd1, 3'd4, stream_pfn(gap));
        repeat (gap) step();
        demand($sformatf("relearn, gap %0d", gap), 16'h0C31, base + 36'd2, 1'b1, stream_pfn(gap), 4'hF);
    endtask

    // One stream on every tracker, each learning its run as it starts; every
    // run must still serve its stream after the others have started, and
    // after the starts of invalidations of a context that no stream uses
    task automatic every_tracker();
        reset();
        for (int s = 0; s < TRACKERS; s++) begin
            train(16'h0D00 + 16'(s), stream_base(s));
            train(16'h0D00 + 16'(s), stream_base(s) + 36'd1);
            learn(16'h0D00 + 16'(s), stream_base(s) + 36'd1, 3'd4, stream_pfn(s));
            step();
        end
        repeat (3) step();
        for (int s = 0; s < TRACKERS; s++) begin
            demand($sformatf("tracker %0d", s), 16'h0D00 + 16'(s), stream_base(s) + 36'd2, 1'b1,
                   stream_pfn(s), 4'hF);
        end
        for (int s = 0; s < TRACKERS; s++) begin
            inv_op = 2'(1 + s % 2);
            inv_ctx = 16'h0FFE;
            inv_start = 1'b1;
            demand($sformatf("tracker %0d at another context's invalidation", s), 16'h0D00 + 16'(s),
                   stream_base(s) + 36'd3, 1'b1, stream_pfn(s), 4'hF);
            inv_start = 1'b0;
            step();
        end
        // An invalidation of a stream's own context clears its run
        for (int s = 0; s < TRACKERS; s++) begin
            inv_op = 2'(1 + s % 2);
            inv_ctx = 16'h0D00 + 16'(s);
            inv_start = 1'b1;
            step();
            inv_start = 1'b0;
            step();
            demand($sformatf("tracker %0d after its context's invalidation", s), 16'h0D00 + 16'(s),
                   stream_base(s) + 36'd4, 1'b0, stream_pfn(s), 4'hF);
        end
    endtask

    // A tracker that holds a run of 2 pages learns the run of 16 that holds
    // it, and the next page, in the larger run but not the smaller, then
    // hits
    task automatic larger_run();
        logic [35:0] base;
        base = stream_base(5) + 36'd1;
        reset();
        train(16'h0E07, base);
        train(16'h0E07, base + 36'd1);
        learn(16'h0E07, base + 36'd1, 3'd1, stream_pfn(5));
        repeat (3) step();
        demand("run of 2", 16'h0E07, base + 36'd1, 1'b1, stream_pfn(5), 4'h1);
        learn(16'h0E07, base + 36'd1, 3'd4, stream_pfn(5));
        repeat (3) step();
        demand("run of 16 over a run of 2", 16'h0E07, base + 36'd2, 1'b1, stream_pfn(5), 4'hF);
    endtask

    initial begin
        for (int gap = 0; gap < 6; gap++) begin
            relearn(gap);
        end
        every_tracker();
        larger_run();
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
