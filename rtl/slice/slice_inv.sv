// Invalidation control. When the open invalidation is first seen, the start
// cycle clears what can be cleared at once (valid flops for "all", micro-TLB
// entries, trackers, walks) and loads the number of responses still owed.
// Context and page invalidations then scan the banks through the arbiter.
// inv_done rises when the scan is cleared and every response owed at the
// start has left the port, and it falls in the cycle after inv_valid does.

module slice_inv (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            inv_valid,
    input  logic [1:0]      inv_op,
    input  logic [15:0]     inv_ctx,
    input  logic [35:0]     inv_vpn,
    output logic            inv_done,

    output logic            open,
    output logic [1:0]      op,
    output logic [15:0]     ctx,
    output logic [35:0]     vpn,
    output logic            start,

    input  logic [4:0]      response_count,
    input  logic            response_transfer,

    output logic [3:0]      scan_request,
    output logic [3:0][7:0] scan_set,
    input  logic [3:0]      scan_grant
);

    // Input register; operation 3 is taken as 0
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            op <= 2'd0;
        end else begin
            open <= inv_valid;
            op <= (inv_op == 2'd3) ? 2'd0 : inv_op;
        end
    end

    always_ff @(posedge clk) begin
        ctx <= inv_ctx;
        vpn <= inv_vpn;
    end

    logic active;

    assign start = open & ~active;

    // Bank scan
    logic [3:0]      scan_busy;
    logic [3:0][7:0] scan_index;
    logic [7:0]      region_set;
    logic [1:0]      scan_drain;
    logic [3:0]      scan_last;

    logic [7:0]      run_set;
    logic            pair;

    slice_set_hash u_region_hash (
        .vpn ({vpn[35:4], 2'd0}),
        .ctx (ctx),
        .set (region_set)
    );

    slice_run_slot u_run_slot (
        .base       (region_set),
        .region_low (vpn[4]),
        .run_set    (run_set),
        .pair       (pair)
    );

    // A page invalidation reads the four sets of its 64 KB region in every
    // bank, which differ only in the two low bits of the hash, and then the
    // run slot in the two banks of the region's pair
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            scan_request[b] = active & scan_busy[b];
            if (op == 2'd1) begin
                scan_set[b] = scan_index[b];
                scan_last[b] = scan_index[b] == 8'd255;
            end else if (scan_index[b][2]) begin
                scan_set[b] = run_set;
                scan_last[b] = 1'b1;
            end else begin
                scan_set[b] = region_set ^ {6'd0, scan_index[b][1:0]};
                scan_last[b] = (scan_index[b][1:0] == 2'd3) & ((b >= 2) != pair);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !open) begin
            active <= 1'b0;
            scan_busy <= 4'd0;
            scan_index <= '0;
            scan_drain <= 2'd0;
        end else if (start) begin
            active <= 1'b1;
            scan_busy <= (op == 2'd0) ? 4'd0 : 4'hf;
            scan_index <= '0;
            scan_drain <= 2'd0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (scan_grant[b]) begin
                    scan_index[b] <= scan_index[b] + 8'd1;
                    if (scan_last[b]) begin
                        scan_busy[b] <= 1'b0;
                    end
                end
            end
            // The clear of a granted read lands three cycles later
            if (|scan_grant) begin
                scan_drain <= 2'd3;
            end else if (scan_drain != 2'd0) begin
                scan_drain <= scan_drain - 2'd1;
            end
        end
    end

    // Responses owed from before the start
    logic [4:0] owed;
    logic       cleared;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed <= 5'd0;
        end else if (start) begin
            owed <= response_count - {4'd0, response_transfer};
        end else if (response_transfer && owed != 5'd0) begin
            owed <= owed - 5'd1;
        end
    end

    assign cleared = active & (scan_busy == 4'd0) & (scan_drain == 2'd0) & (owed == 5'd0);

    // Done follows the input port so that it falls one cycle after inv_valid
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_done <= 1'b0;
        end else begin
            inv_done <= inv_valid & open & (inv_done | cleared);
        end
    end

endmodule
