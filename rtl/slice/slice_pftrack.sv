// Prefetch tracker. Every prefetched page is recorded in one of 128 entries
// (page tag in the 128x64 macro, valid bit and stream number in flops). A
// demand hit in a bank reads its entry and, on a tag match, credits the
// stream and clears the entry; a record that replaces a valid entry debits
// the stream that left it unused. Each stream's score sets its lookahead
// between 1 and 4 pages. Demand checks read the macro, and a held record is
// written in the next cycle without a check.

module slice_pftrack #(
    parameter int TRACKERS = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        check_valid,
    input  logic [35:0]                 check_vpn,
    input  logic [15:0]                 check_ctx,

    input  logic                        record_valid,
    input  logic [35:0]                 record_vpn,
    input  logic [15:0]                 record_ctx,
    input  logic [$clog2(TRACKERS)-1:0] record_tracker,

    input  logic                        alloc_valid,
    input  logic [$clog2(TRACKERS)-1:0] alloc_tracker,

    input  logic                        clear_all,

    output logic [TRACKERS-1:0][1:0]    distance,
    output logic                        used
);

    localparam int INDEX_BITS = $clog2(TRACKERS);

    function automatic logic [6:0] entry_index(input logic [13:0] vpn, input logic [6:0] ctx);
        entry_index = vpn[6:0] ^ vpn[13:7] ^ ctx;
    endfunction

    logic [127:0]                 entry_valid;
    logic [127:0][INDEX_BITS-1:0] entry_tracker;

    // Check request register. The tag leaves out VPN[6:0], which the entry
    // index and the rest of the tag already fix.
    logic        check_pending;
    logic [6:0]  check_index;
    logic [44:0] check_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_pending <= 1'b0;
        end else begin
            check_pending <= check_valid;
        end
    end

    // Indexes are read only under their valid bits, so they need no reset
    always_ff @(posedge clk) begin
        if (check_valid) begin
            check_index <= entry_index(check_vpn[13:0], check_ctx[6:0]);
        end
    end

    always_ff @(posedge clk) begin
        check_tag <= {check_ctx, check_vpn[35:7]};
    end

    // Held record; a new record while one waits is dropped
    logic                  hold_valid;
    logic [6:0]            hold_index;
    logic [44:0]           hold_tag;
    logic [INDEX_BITS-1:0] hold_tracker;
    logic                  hold_write;

    assign hold_write = hold_valid & ~check_pending;

    logic hold_load;

    assign hold_load = record_valid & (~hold_valid | hold_write);

    always_ff @(posedge clk) begin
        if (!rst_n || clear_all) begin
            hold_valid <= 1'b0;
        end else if (hold_load) begin
            hold_valid <= 1'b1;
        end else if (hold_write) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_load) begin
            hold_index <= entry_index(record_vpn[13:0], record_ctx[6:0]);
            hold_tag <= {record_ctx, record_vpn[35:7]};
            hold_tracker <= record_tracker;
        end
    end

    // Macro: a check read, else the held write
    logic [63:0] read_data;

    tbu_sram_128x64 u_tags (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (check_pending | hold_valid),
        .we      (hold_write),
        .addr    (check_pending ? check_index : hold_index),
        .wdata   ({19'd0, hold_tag}),
        .rdata   (read_data)
    );

    // Compare stage
    logic                  compare_valid;
    logic [6:0]            compare_index;
    logic [44:0]           compare_tag;
    logic                  compare_entry_valid;
    logic [INDEX_BITS-1:0] compare_tracker;
    logic                  used_now;

    assign used_now = compare_valid & compare_entry_valid & (read_data[44:0] == compare_tag);

    // The entry read here may be cleared by the check ahead of it at the
    // same edge, so that clear is forwarded
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_entry_valid <= 1'b0;
        end else begin
            compare_valid <= check_pending;
            compare_entry_valid <= entry_valid[check_index] & ~(used_now & (compare_index == check_index));
        end
    end

    always_ff @(posedge clk) begin
        compare_index <= check_index;
        compare_tag <= check_tag;
        compare_tracker <= entry_tracker[check_index];
    end

    // A write is newer than a clear of the same entry at the same edge
    logic                  evicted;
    logic [INDEX_BITS-1:0] evicted_tracker;

    assign evicted = hold_write & entry_valid[hold_index] & ~(used_now & (compare_index == hold_index));
    assign used = used_now;

    // An eviction debits its stream one cycle later, which keeps the 128-way
    // read of the stream number off the score update
    logic evicted_late;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evicted_late <= 1'b0;
        end else begin
            evicted_late <= evicted;
        end
    end

    always_ff @(posedge clk) begin
        evicted_tracker <= entry_tracker[hold_index];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear_all) begin
            entry_valid <= '0;
        end else begin
            if (used_now) begin
                entry_valid[compare_index] <= 1'b0;
            end
            if (hold_write) begin
                entry_valid[hold_index] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (hold_write) begin
            entry_tracker[hold_index] <= hold_tracker;
        end
    end

    // Stream scores: +1 for a used prefetch, -2 for one evicted unused
    logic [TRACKERS-1:0][2:0] score;
    logic [TRACKERS-1:0][3:0] raised;
    logic [TRACKERS-1:0][3:0] lowered;

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            raised[t] = {1'b0, score[t]};
            if (used_now && compare_tracker == INDEX_BITS'(t) && score[t] != 3'd7) begin
                raised[t] = raised[t] + 4'd1;
            end
            lowered[t] = raised[t];
            if (evicted_late && evicted_tracker == INDEX_BITS'(t)) begin
                lowered[t] = (raised[t] < 4'd2) ? 4'd0 : raised[t] - 4'd2;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKERS; t++) begin
            if (!rst_n || (alloc_valid && alloc_tracker == INDEX_BITS'(t))) begin
                score[t] <= 3'd2;
            end else begin
                score[t] <= lowered[t][2:0];
            end
        end
    end

    always_comb begin
        for (int t = 0; t < TRACKERS; t++) begin
            distance[t] = score[t][2:1];
        end
    end

    logic unused_read;

    assign unused_read = ^read_data[63:45];

endmodule
