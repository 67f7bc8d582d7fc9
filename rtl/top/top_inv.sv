// Invalidation control. The TCU holds an invalidation until inv_req_ready.
// We register it, let the walk queue mark the covered walks stale for one
// cycle, then raise inv_valid to the slices and apply it to the walk cache
// (clear every valid bit, or scan the slots that can hold a covered entry).
// The completion pulse goes out once the walk cache and all four slices are
// done, and the next invalidation waits until every inv_done is low again.

module top_inv (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        inv_req_valid,
    output logic        inv_req_ready,
    input  logic [1:0]  inv_req_op,
    input  logic [15:0] inv_req_ctx,
    input  logic [35:0] inv_req_vpn,

    output logic        inv_valid,
    output logic [1:0]  inv_op,
    output logic [15:0] inv_ctx,
    output logic [35:0] inv_vpn,
    input  logic [3:0]  inv_done,

    output logic        open,
    output logic        mark,
    output logic        clear_all,
    output logic        scan_request,
    output logic        scan_direct,
    output logic [7:0]  scan_index,
    output logic [35:0] scan_vpn,
    output logic        scan_region,
    input  logic        scan_grant
);

    typedef enum logic [1:0] {
        INV_IDLE,
        INV_MARK,
        INV_APPLY,
        INV_CLOSE
    } inv_state_t;

    typedef enum logic [1:0] {
        CACHE_IDLE,
        CACHE_SCAN,
        CACHE_DRAIN,
        CACHE_DONE
    } cache_state_t;

    inv_state_t   state;
    cache_state_t cache_state;
    logic [3:0]   done_seen;
    logic         ready_pulse;
    logic [7:0]   scan_count;
    logic [2:0]   drain_count;
    logic         all_done;
    logic         none_done;
    logic         last_scan;
    logic         accept;

    // Slice acknowledges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_seen <= '0;
        end else begin
            done_seen <= inv_done;
        end
    end

    assign all_done = &done_seen;
    assign none_done = ~|done_seen;
    assign accept = (state == INV_IDLE) & inv_req_valid & none_done;

    // Request capture. Operation 3 is stored as 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inv_op  <= '0;
            inv_ctx <= '0;
            inv_vpn <= '0;
        end else if (accept) begin
            inv_op  <= (inv_req_op == 2'd3) ? 2'd0 : inv_req_op;
            inv_ctx <= inv_req_ctx;
            inv_vpn <= inv_req_vpn;
        end
    end

    // Main sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= INV_IDLE;
            open        <= 1'b0;
            inv_valid   <= 1'b0;
            ready_pulse <= 1'b0;
        end else begin
            ready_pulse <= 1'b0;
            case (state)
                INV_IDLE: begin
                    if (accept) begin
                        open  <= 1'b1;
                        state <= INV_MARK;
                    end
                end
                INV_MARK: begin
                    inv_valid <= 1'b1;
                    state     <= INV_APPLY;
                end
                INV_APPLY: begin
                    if (all_done && cache_state == CACHE_DONE) begin
                        inv_valid   <= 1'b0;
                        open        <= 1'b0;
                        ready_pulse <= 1'b1;
                        state       <= INV_CLOSE;
                    end
                end
                default: begin
                    if (!ready_pulse && none_done) begin
                        state <= INV_IDLE;
                    end
                end
            endcase
        end
    end

    assign mark = state == INV_MARK;

    // Ready leaves the block gated by the reset, so that no completion is
    // taken on the first edge of a reset.
    assign inv_req_ready = ready_pulse & rst_n;

    // Walk cache application
    assign last_scan = scan_direct ? (scan_count == 8'd255) : (scan_count == 8'd16);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cache_state <= CACHE_IDLE;
            clear_all   <= 1'b0;
            scan_count  <= '0;
            drain_count <= '0;
        end else begin
            clear_all <= 1'b0;
            case (cache_state)
                CACHE_IDLE: begin
                    scan_count  <= '0;
                    drain_count <= '1;
                    if (state == INV_MARK) begin
                        if (inv_op == 2'd0) begin
                            clear_all   <= 1'b1;
                            cache_state <= CACHE_DRAIN;
                        end else begin
                            cache_state <= CACHE_SCAN;
                        end
                    end
                end
                CACHE_SCAN: begin
                    if (scan_grant) begin
                        scan_count <= scan_count + 8'd1;
                        if (last_scan) begin
                            cache_state <= CACHE_DRAIN;
                        end
                    end
                end
                // Lookups that read a slot before its last clear leave the
                // pipeline within this count, so none of them can hit after
                // the invalidation has closed.
                CACHE_DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        cache_state <= CACHE_DONE;
                    end
                end
                default: begin
                    if (state == INV_CLOSE) begin
                        cache_state <= CACHE_IDLE;
                    end
                end
            endcase
        end
    end

    assign scan_request = cache_state == CACHE_SCAN;
    assign scan_direct = inv_op == 2'd1;
    assign scan_index = scan_count;
    assign scan_vpn = {inv_vpn[35:4], scan_count[3:0]};
    assign scan_region = scan_count[4];

endmodule
