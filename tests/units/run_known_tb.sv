// Stream trackers: a run learned again while the tracker holds it must not
// take away the run hit of the next demand page

module run_known_tb;

    localparam int TRACKERS = 4;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        train_valid;
    logic [35:0] train_vpn;
    logic [15:0] train_ctx;
    logic        learn_valid;
    logic [35:0] learn_vpn;
    logic [2:0]  learn_run;
    logic [27:0] learn_pfn;
    logic        demand_hit_e2;
    logic [27:0] demand_pfn_e2;
    logic [7:0]  demand_attr_e2;
    logic [3:0]  demand_vpn_e2;

    logic                        alloc_valid;
    logic [1:0]                  alloc_tracker;
    logic                        request_valid;
    logic                        request_write;
    logic [1:0]                  request_bank;
    logic [7:0]                  request_set;
    logic [35:0]                 request_vpn;
    logic [15:0]                 request_ctx;
    logic [2:0]                  request_run;
    logic [27:0]                 request_pfn;
    logic [7:0]                  request_attr;
    logic [1:0]                  request_tracker;
    logic                        issued;
    logic [35:0]                 lookup_vpn_e3;
    logic [15:0]                 lookup_ctx_e3;
    logic                        miss_valid;
    logic [35:0]                 miss_vpn;
    logic [15:0]                 miss_ctx;
    logic [1:0]                  miss_tracker;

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
        .learn_ctx       (train_ctx),
        .learn_run       (learn_run),
        .learn_pfn       (learn_pfn),
        .learn_attr      (8'h5A),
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
        .inv_start       (1'b0),
        .inv_open        (1'b0),
        .inv_op          (2'd0),
        .inv_ctx         (16'd0),
        .inv_region      (32'd0)
    );

    task automatic step();
        @(posedge clk);
        #0.1;
    endtask

    task automatic train(logic [35:0] vpn);
        train_valid = 1'b1;
        train_vpn = vpn;
        step();
        train_valid = 1'b0;
    endtask

    task automatic learn(logic [35:0] vpn);
        learn_valid = 1'b1;
        learn_vpn = vpn;
        step();
        learn_valid = 1'b0;
    endtask

    // One trial: a stream at base and base + 1 learns the 16-page run that
    // holds them, the run is learned again, and base + 2 is demanded gap
    // cycles after that learn. The page must hit from the run at E2.
    task automatic trial(int gap, logic [35:0] base, logic [27:0] pfn);
        rst_n = 1'b0;
        train_valid = 1'b0;
        learn_valid = 1'b0;
        learn_run = 3'd4;
        learn_pfn = pfn;
        train_ctx = 16'h0C31;
        repeat (3) step();
        rst_n = 1'b1;
        repeat (2) step();
        train(base);
        train(base + 36'd1);
        learn(base + 36'd1);
        repeat (4) step();
        learn(base + 36'd1);
        repeat (gap) step();
        demand_vpn_e2 = 4'(base + 36'd2);
        train(base + 36'd2);
        if (!demand_hit_e2) begin
            $display("ERROR gap %0d: page %h of the learned run gave no run hit at E2", gap, base + 36'd2);
            errors++;
        end else if (demand_pfn_e2 != {pfn[27:4], 4'(base + 36'd2)}) begin
            $display("ERROR gap %0d: run hit frame %h, expected %h", gap, demand_pfn_e2,
                     {pfn[27:4], 4'(base + 36'd2)});
            errors++;
        end
        repeat (3) step();
    endtask

    initial begin
        for (int gap = 0; gap < 6; gap++) begin
            trial(gap, 36'h0_0123_4563, 28'h0ABC_DE0);
            trial(gap, 36'h9_8765_4325, 28'h0123_450);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
