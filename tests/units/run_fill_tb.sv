// Unit testbench of pages prefetched from a learned run, on tbu_slice

module run_fill_tb;

    `include "slice_harness.svh"

    // Expected behaviour is taken from *Colfax-TBU interface* (Translation,
    // Prefetch) and the slots from *Colfax-TBU plan* (Main TLB, Runs).
    //
    // A context maps its pages in 16-page runs. A stream from the first page
    // of region R learns the run and prefetches later pages from it. A demand
    // to R ^ 1 << 18 ^ 1 << 26, whose region has the same set hash, then
    // takes R's run slot in both banks. Page P, prefetched two pages beyond
    // the stream's last page, is next to no tracker's last page, so only its
    // own entry can answer it, and it must hit in 6 cycles with no walk. An
    // untouched page of R asked for last must walk, which shows that the run
    // slot no longer held R.
    localparam logic [35:0] REGION_PAIR0 = 36'h0_0003_4560;
    localparam logic [35:0] REGION_PAIR1 = 36'h0_0003_4570;
    localparam logic [35:0] OTHER_REGION = 36'h0_0404_0000;
    localparam logic [15:0] FIRST_CTX = 16'h0031;
    localparam int PROBE_PAGE = 15;

    int trials = 0;
    int reached = 0;
    int deviations = 0;

    // Run slot of a page's region, in both banks of pair VPN[4]
    function automatic logic [7:0] run_set_of(input logic [35:0] vpn, input logic [15:0] ctx);
        return set_of({vpn[35:4], 4'd0}, ctx) ^ 8'h80;
    endfunction

    function automatic int walked_in(input logic [15:0] ctx, input logic [35:4] region);
        int count = 0;
        foreach (walk_log[i]) begin
            if (walk_log[i].ctx == ctx && walk_log[i].vpn[35:4] == region) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic trial(input logic [15:0] ctx, input logic [35:0] region, input int stream_pages);
        logic [35:0] page;
        logic [35:0] other;
        logic [35:0] probe;
        int          page_id;
        int          latency;
        int          page_walks;

        reset_slice();
        trials++;
        context_run[ctx] = 3'd4;
        page = region + 36'(stream_pages + 1);
        other = region ^ OTHER_REGION;
        probe = region + 36'(PROBE_PAGE);

        // Slots of the case
        if (run_set_of(other, ctx) != run_set_of(region, ctx) || other[4] != region[4]) begin
            error($sformatf("ctx %04h: region %09h does not share the run slot of region %09h", ctx, other, region));
        end
        if (set_of(other, ctx) == set_of(page, ctx) && other[1:0] == page[1:0]) begin
            error($sformatf("ctx %04h: page %09h shares the slot of page %09h", ctx, other, page));
        end

        // Stream over the run, one page after the other
        for (int k = 0; k < stream_pages; k++) begin
            void'(request(ctx, region + 36'(k)));
            wait_quiet(20);
        end
        if (walked_in(ctx, region[35:4]) != 1 || walked(ctx, region) != 1) begin
            error($sformatf("ctx %04h: the stream over %0d pages of run %09h walked %0d pages, expected its first only",
                            ctx, stream_pages, region, walked_in(ctx, region[35:4])));
        end

        // Run of the other region into the run slot
        void'(request(ctx, other));
        wait_quiet(20);
        if (walked(ctx, other) != 1) begin
            error($sformatf("ctx %04h: page %09h walked %0d times, expected once", ctx, other, walked(ctx, other)));
        end

        // The prefetched page
        page_id = request(ctx, page);
        wait_quiet(20);
        latency = response_latency.exists(page_id) ? int'(response_latency[page_id]) : -1;
        page_walks = walked(ctx, page);
        if (page_walks != 0 || latency != HIT_LATENCY) begin
            error($sformatf("ctx %04h: page %09h, prefetched from run %09h, walked %0d times and answered after %0d cycles, expected a hit in %0d cycles with no walk",
                            ctx, page, region, page_walks, latency, HIT_LATENCY));
        end

        // An untouched page of the run reads the run slot only
        void'(request(ctx, probe));
        wait_quiet(20);
        if (walked(ctx, probe) == 1) begin
            reached++;
        end

        $display("trial ctx %04h run %09h: %0d stream pages, page %09h walked %0d times, answered after %0d cycles, page %09h walked %0d times, %0d errors",
                 ctx, region, stream_pages, page, page_walks, latency, probe, walked(ctx, probe), trial_errors);
        if (trial_errors != 0) begin
            deviations++;
        end
    endtask

    initial begin
        fork
            begin
                for (int stream_pages = 3; stream_pages <= 6; stream_pages++) begin
                    trial(FIRST_CTX + 16'(2 * stream_pages), REGION_PAIR0, stream_pages);
                    trial(FIRST_CTX + 16'(2 * stream_pages + 1), REGION_PAIR1, stream_pages);
                end
            end
            begin
                #(200_000.0);
                $display("UNIT FAIL: the run did not finish");
                $finish;
            end
        join_any
        if (deviations != 0) begin
            $display("UNIT FAIL: %0d of %0d trials answered a page prefetched from its run late or walked it",
                     deviations, trials);
        end else if (reached != trials) begin
            $display("UNIT FAIL: case not reached, the run slot still held the run in %0d of %0d trials",
                     trials - reached, trials);
        end else begin
            $display("UNIT PASS");
        end
        $finish;
    end

endmodule
