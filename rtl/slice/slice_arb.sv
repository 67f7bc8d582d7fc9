// Bank arbiter. Each bank takes one access per cycle, in the order demand
// lookup, walk fill, invalidation read, prefetch lookup or run fill. Writes
// share one data register, so at most one is granted per cycle. A fill,
// scan or prefetch that has waited 16 cycles asks the request port for a
// one-cycle bubble, which leaves its bank free of demand when it reaches E2.

module slice_arb (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             demand_valid,
    input  logic [1:0]       demand_bank,
    input  logic [7:0]       demand_set,

    input  logic             fill_valid,
    input  logic [1:0]       fill_bank,
    input  logic [7:0]       fill_set,
    input  logic [33:0]      fill_tag,
    input  logic [15:0]      fill_ctx,
    input  logic [2:0]       fill_run,
    input  logic [27:0]      fill_pfn,
    input  logic [7:0]       fill_attr,
    output logic             fill_grant,

    input  logic [3:0]       scan_request,
    input  logic [3:0][7:0]  scan_set,
    output logic [3:0]       scan_grant,

    input  logic             prefetch_valid,
    input  logic             prefetch_write,
    input  logic [1:0]       prefetch_bank,
    input  logic [7:0]       prefetch_set,
    input  logic [33:0]      prefetch_tag,
    input  logic [15:0]      prefetch_ctx,
    input  logic [2:0]       prefetch_run,
    input  logic [27:0]      prefetch_pfn,
    input  logic [7:0]       prefetch_attr,
    output logic             prefetch_grant,

    input  logic             inv_start,

    output logic [3:0]       access_valid,
    output logic [3:0][1:0]  access_kind,
    output logic [3:0][7:0]  access_set,

    output logic [33:0]      write_tag,
    output logic [15:0]      write_ctx,
    output logic [2:0]       write_run,
    output logic [27:0]      write_pfn,
    output logic [7:0]       write_attr,

    output logic             bubble_request
);

    localparam logic [1:0] KIND_DEMAND   = 2'd0;
    localparam logic [1:0] KIND_PREFETCH = 2'd1;
    localparam logic [1:0] KIND_INV      = 2'd2;
    localparam logic [1:0] KIND_WRITE    = 2'd3;

    // Requests per bank
    logic [3:0] demand_want;
    logic [3:0] fill_want;
    logic [3:0] prefetch_want;
    logic       prefetch_blocked;

    // The start cycle of an invalidation grants no write, because the clear
    // it applies at the end of that cycle must not be followed by an old fill
    assign fill_grant = fill_valid & ~inv_start & ~(demand_valid & (demand_bank == fill_bank));
    assign prefetch_blocked = prefetch_write & (fill_grant | inv_start);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            demand_want[b] = demand_valid & (demand_bank == 2'(b));
            fill_want[b] = fill_valid & ~inv_start & (fill_bank == 2'(b));
            prefetch_want[b] = prefetch_valid & ~prefetch_blocked & (prefetch_bank == 2'(b));
        end
    end

    // Grants
    always_comb begin
        prefetch_grant = 1'b0;
        for (int b = 0; b < 4; b++) begin
            scan_grant[b] = scan_request[b] & ~demand_want[b] & ~fill_want[b];
            access_valid[b] = demand_want[b] | fill_want[b] | scan_request[b] | prefetch_want[b];
            if (demand_want[b]) begin
                access_kind[b] = KIND_DEMAND;
                access_set[b] = demand_set;
            end else if (fill_want[b]) begin
                access_kind[b] = KIND_WRITE;
                access_set[b] = fill_set;
            end else if (scan_request[b]) begin
                access_kind[b] = KIND_INV;
                access_set[b] = scan_set[b];
            end else begin
                access_kind[b] = prefetch_write ? KIND_WRITE : KIND_PREFETCH;
                access_set[b] = prefetch_set;
                prefetch_grant = prefetch_grant | prefetch_want[b];
            end
        end
    end

    // Shared write data, registered at E2
    always_ff @(posedge clk) begin
        if (fill_grant) begin
            write_tag <= fill_tag;
            write_ctx <= fill_ctx;
            write_run <= fill_run;
            write_pfn <= fill_pfn;
            write_attr <= fill_attr;
        end else if (prefetch_grant & prefetch_write) begin
            write_tag <= prefetch_tag;
            write_ctx <= prefetch_ctx;
            write_run <= prefetch_run;
            write_pfn <= prefetch_pfn;
            write_attr <= prefetch_attr;
        end
    end

    // Waiting time of every access that can lose to demand
    logic [4:0]       fill_age;
    logic [4:0]       prefetch_age;
    logic [3:0][4:0]  scan_age;
    logic             aged;
    logic [2:0]       bubble_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_age <= 5'd0;
            prefetch_age <= 5'd0;
            scan_age <= '0;
        end else begin
            if (!fill_valid || fill_grant) begin
                fill_age <= 5'd0;
            end else if (fill_age != 5'd16) begin
                fill_age <= fill_age + 5'd1;
            end
            if (!prefetch_valid || prefetch_grant) begin
                prefetch_age <= 5'd0;
            end else if (prefetch_age != 5'd16) begin
                prefetch_age <= prefetch_age + 5'd1;
            end
            for (int b = 0; b < 4; b++) begin
                if (!scan_request[b] || scan_grant[b]) begin
                    scan_age[b] <= 5'd0;
                end else if (scan_age[b] != 5'd16) begin
                    scan_age[b] <= scan_age[b] + 5'd1;
                end
            end
        end
    end

    always_comb begin
        aged = (fill_age == 5'd16) | (prefetch_age == 5'd16);
        for (int b = 0; b < 4; b++) begin
            aged = aged | (scan_age[b] == 5'd16);
        end
    end

    // One bubble at a time: it takes four cycles from the request to E2
    assign bubble_request = aged & (bubble_hold == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bubble_hold <= 3'd0;
        end else if (bubble_request) begin
            bubble_hold <= 3'd4;
        end else if (bubble_hold != 3'd0) begin
            bubble_hold <= bubble_hold - 3'd1;
        end
    end

endmodule
