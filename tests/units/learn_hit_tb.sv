// Unit testbench of a tracker learning a run from a demand bank hit, on tbu_slice

module learn_hit_tb;

    `include "slice_harness.svh"

    // Every descriptor of the stream's context states a 16-page run. The run
    // of region R is filled while no tracker's last page lies in it: page E
    // at the run's edge is walked, its walk is held, and the stream steps on
    // to page O outside the run before the fill is written. A new stream
    // then starts at page S inside R. Its first demand hits the run in the
    // main TLB, which is the only way left for its tracker to learn the run
    // (*Colfax-TBU interface*, Prefetch). The tracker's prefetches inside R
    // must then be written from the run, so no page of R but E is walked.
    localparam int RUN_PAGES = 16;
    localparam int DEMANDS = 6;
    localparam int HOLD_CYCLES = 30;

    function automatic logic [35:0] step_page(input logic [35:0] vpn, input bit up, input int count);
        return up ? vpn + 36'(count) : vpn - 36'(count);
    endfunction

    // Run slot of a page's region, as the plan gives it (Runs)
    function automatic logic [7:0] run_set_of(input logic [35:0] vpn, input logic [15:0] ctx);
        return set_of({vpn[35:4], 4'd0}, ctx) ^ 8'h80;
    endfunction

    // A page written in the run slot's set in one of the run's banks
    // would displace the run
    function automatic bit takes_run_slot(input logic [35:0] page, input logic [35:0] region,
                                          input logic [15:0] ctx);
        return page[35:4] != region[35:4] && set_of(page, ctx) == run_set_of(region, ctx)
               && page[1] == region[4];
    endfunction

    int deviations = 0;
    int trials = 0;

    task automatic trial(input logic [15:0] ctx, input logic [35:0] region, input bit up);
        logic [35:0] edge_page;
        logic [35:0] outside_page;
        logic [35:0] start_page;
        int          edge_id;
        int          outside_id;

        reset_slice();
        trials++;
        context_run[ctx] = 3'd4;
        edge_page = up ? region + 36'(RUN_PAGES - 1) : region;
        outside_page = step_page(edge_page, up, 1);
        start_page = up ? region + 36'd5 : region + 36'd10;

        // The old stream's demand and its two prefetches must leave the run
        // slot alone
        for (int k = 0; k < 3; k++) begin
            if (takes_run_slot(step_page(outside_page, up, k), region, ctx)) begin
                error($sformatf("page %09h takes the run slot of region %09h", step_page(outside_page, up, k),
                                region));
            end
        end

        // Run filled with the old stream's last page outside it
        hold_walk(ctx, edge_page);
        edge_id = request(ctx, edge_page);
        outside_id = request(ctx, outside_page);
        while (!accepted_cycle.exists(outside_id)) begin
            @(negedge clk_tbu);
        end
        release_walk(ctx, edge_page, cycle + HOLD_CYCLES);
        wait_quiet(40);
        if (walked(ctx, edge_page) != 1) begin
            error($sformatf("page E %09h walked %0d times, expected once", edge_page, walked(ctx, edge_page)));
        end

        // New stream inside the run, one demand at a time
        for (int k = 0; k < DEMANDS; k++) begin
            void'(request(ctx, step_page(start_page, up, k)));
            wait_quiet(40);
            if (k == 0 && walked(ctx, start_page) != 0) begin
                error($sformatf("page S %09h was walked, but the main TLB holds its run", start_page));
            end
        end

        // Only page E of the run may have been walked
        for (int k = 0; k < RUN_PAGES; k++) begin
            if (region + 36'(k) != edge_page && walked(ctx, region + 36'(k)) != 0) begin
                error($sformatf("page %09h of the stream's learned run was walked %0d times, expected a write from the run",
                                region + 36'(k), walked(ctx, region + 36'(k))));
            end
        end

        $display("trial ctx %04h region %09h going %0s: %0d prefetch walks, %0d errors", ctx, region,
                 up ? "up" : "down", prefetch_walks(ctx), trial_errors);
        if (trial_errors != 0) begin
            deviations++;
        end
    endtask

    initial begin
        fork
            begin
                trial(16'h0009, 36'h0_0000_6200, 1'b1);
                trial(16'h0031, 36'h0_0001_4A40, 1'b0);
            end
            begin
                #(100_000.0);
                error("run not finished in 100000 ns");
            end
        join_any
        if (deviations != 0) begin
            $display("UNIT FAIL: %0d of %0d trials walk pages of a run that a demand hit taught the tracker",
                     deviations, trials);
        end else if (trial_errors != 0) begin
            $display("UNIT FAIL: the run did not finish");
        end else begin
            $display("UNIT PASS");
        end
        $finish;
    end

endmodule
