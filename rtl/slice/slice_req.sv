// Demand pipeline from the request port to the response buffer. A request is
// registered at E0, looked up in the micro-TLB, the range table and its
// stream tracker's run at E1, and reads its page slot and its region's run
// slot from E2 to E4 unless the micro-TLB or the range table hit. The frames
// of the first three reach E4 through the range table's E3 registers. The
// result is merged at E5, where a run slot's frame is turned into the page's
// own. Every request takes exactly these stages, so responses stay in order.
// Lookups that the open invalidation could cover are forced to miss.

module slice_req (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            accept,
    input  logic [47:0]     request_va,
    input  logic [15:0]     request_ctx,
    input  logic [3:0]      request_slot,

    input  logic            inv_open,
    input  logic [1:0]      inv_op,
    input  logic [15:0]     inv_ctx,
    input  logic [35:4]     inv_region,

    output logic            e0_valid,
    output logic [35:0]     e0_vpn,
    output logic [15:0]     e0_ctx,
    output logic [11:0]     e0_offset,
    output logic [3:0]      e0_slot,

    input  logic            utlb_hit,
    input  logic            range_hit_e1,

    output logic            demand_valid,
    output logic [1:0]      demand_bank,
    output logic [7:0]      demand_set,
    output logic [1:0]      demand_run_bank,
    output logic [7:0]      demand_run_set,

    output logic            train_valid,
    output logic [35:0]     train_vpn,
    output logic [35:0]     train_vpn_next,
    output logic [35:0]     train_vpn_prev,
    output logic [15:0]     train_ctx,

    output logic [27:0]     e2_vpn_low,
    input  logic            run_hit_e2,

    output logic [35:0]     e3_vpn,
    output logic [15:0]     e3_ctx,
    input  logic            range_hit_e3,
    input  logic [27:0]     early_pfn_e3,
    input  logic [7:0]      early_attr_e3,

    input  logic [3:0]      bank_hit,
    input  logic [3:0][27:0] bank_pfn,
    input  logic [3:0][7:0] bank_attr,
    input  logic [3:0][2:0] bank_run,

    output logic            result_valid,
    output logic [3:0]      result_slot,
    output logic            result_hit,
    output logic [27:0]     result_pfn,
    output logic [7:0]      result_attr,

    output logic            refill_valid,
    output logic            check_valid,
    output logic            learn_valid,
    output logic [35:0]     hit_vpn,
    output logic [15:0]     hit_ctx,
    output logic [27:0]     hit_pfn,
    output logic [7:0]      hit_attr,
    output logic [2:0]      hit_run
);

    // E0 input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e0_valid <= 1'b0;
        end else begin
            e0_valid <= accept;
        end
    end

    // The payload is sampled in every cycle, so the late accept reaches only
    // e0_valid
    always_ff @(posedge clk) begin
        e0_vpn <= request_va[47:12];
        e0_ctx <= request_ctx;
        e0_offset <= request_va[11:0];
        e0_slot <= request_slot;
    end

    // E1
    logic        e0_covered;
    logic [7:0]  e0_set;
    logic        d1_valid;
    logic [35:0] d1_vpn;
    logic [15:0] d1_ctx;
    logic [3:0]  d1_slot;
    logic [7:0]  d1_set;
    logic [7:0]  d1_run_set;
    logic [1:0]  d1_run_bank;
    logic [35:0] d1_vpn_next;
    logic [35:0] d1_vpn_prev;
    logic        d1_block;

    slice_inv_match u_block (
        .open    (inv_open),
        .op      (inv_op),
        .inv_ctx (inv_ctx),
        .inv_vpn (inv_region),
        .vpn     (e0_vpn[35:4]),
        .ctx     (e0_ctx),
        .covered (e0_covered)
    );

    slice_set_hash u_hash (
        .vpn (e0_vpn[35:2]),
        .ctx (e0_ctx),
        .set (e0_set)
    );

    // Run slot: the copy in the pair's bank that is not the page's own
    logic [7:0] e0_run_set;
    logic       e0_pair;
    logic [1:0] e0_run_bank;

    slice_run_slot u_run_slot (
        .base       (e0_set ^ {6'd0, e0_vpn[3:2]}),
        .region_low (e0_vpn[4]),
        .run_set    (e0_run_set),
        .pair       (e0_pair)
    );

    assign e0_run_bank = {e0_pair, e0_vpn[0] ^ (e0_vpn[1] == e0_pair)};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
            d1_block <= 1'b0;
        end else begin
            d1_valid <= e0_valid;
            d1_block <= e0_covered;
        end
    end

    // The set reaches a macro address, so it is loaded only with a request
    always_ff @(posedge clk) begin
        if (e0_valid) begin
            d1_set <= e0_set;
            d1_run_set <= e0_run_set;
        end
    end

    always_ff @(posedge clk) begin
        d1_vpn <= e0_vpn;
        d1_ctx <= e0_ctx;
        d1_slot <= e0_slot;
        d1_run_bank <= e0_run_bank;
        d1_vpn_next <= e0_vpn + 36'd1;
        d1_vpn_prev <= e0_vpn - 36'd1;
    end

    logic d1_utlb_hit;

    // A lookup that the open invalidation could cover misses anyway, so it
    // reads no bank and leaves the cycle to the scan
    assign d1_utlb_hit = utlb_hit & ~d1_block;
    assign demand_valid = d1_valid & ~d1_utlb_hit & ~range_hit_e1 & ~d1_block;
    assign demand_bank = d1_vpn[1:0];
    assign demand_set = d1_set;
    assign demand_run_bank = d1_run_bank;
    assign demand_run_set = d1_run_set;

    assign train_valid = d1_valid & ~range_hit_e1;
    assign train_vpn = d1_vpn;
    assign train_vpn_next = d1_vpn_next;
    assign train_vpn_prev = d1_vpn_prev;
    assign train_ctx = d1_ctx;

    // E2 and E3
    logic        d2_valid;
    logic [35:0] d2_vpn;
    logic [15:0] d2_ctx;
    logic [3:0]  d2_slot;
    logic [1:0]  d2_run_bank;
    logic        d2_bank_used;
    logic        d2_block;
    logic        d2_utlb_hit;
    logic        d3_valid;
    logic [3:0]  d3_slot;
    logic [1:0]  d3_run_bank;
    logic        d3_bank_used;
    logic        d3_block;
    logic        d3_early_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d2_valid <= 1'b0;
            d2_bank_used <= 1'b0;
            d2_block <= 1'b0;
            d2_utlb_hit <= 1'b0;
            d3_valid <= 1'b0;
            d3_bank_used <= 1'b0;
            d3_block <= 1'b0;
            d3_early_hit <= 1'b0;
        end else begin
            d2_valid <= d1_valid;
            d2_bank_used <= demand_valid;
            d2_block <= d1_block;
            d2_utlb_hit <= d1_utlb_hit;
            d3_valid <= d2_valid;
            d3_bank_used <= d2_bank_used;
            d3_block <= d2_block;
            d3_early_hit <= d2_utlb_hit | run_hit_e2;
        end
    end

    always_ff @(posedge clk) begin
        d2_vpn <= d1_vpn;
        d2_ctx <= d1_ctx;
        d2_slot <= d1_slot;
        d2_run_bank <= d1_run_bank;
        e3_vpn <= d2_vpn;
        e3_ctx <= d2_ctx;
        d3_slot <= d2_slot;
        d3_run_bank <= d2_run_bank;
    end

    assign e2_vpn_low = d2_vpn[27:0];

    // E4
    logic        d4_valid;
    logic [35:0] d4_vpn;
    logic [15:0] d4_ctx;
    logic [3:0]  d4_slot;
    logic [1:0]  d4_run_bank;
    logic        d4_bank_used;
    logic        d4_block;
    logic        d4_early_hit;
    logic [27:0] d4_early_pfn;
    logic [7:0]  d4_early_attr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d4_valid <= 1'b0;
            d4_bank_used <= 1'b0;
            d4_block <= 1'b0;
            d4_early_hit <= 1'b0;
        end else begin
            d4_valid <= d3_valid;
            d4_bank_used <= d3_bank_used;
            d4_block <= d3_block;
            d4_early_hit <= range_hit_e3 | d3_early_hit;
        end
    end

    always_ff @(posedge clk) begin
        d4_vpn <= e3_vpn;
        d4_ctx <= e3_ctx;
        d4_slot <= d3_slot;
        d4_run_bank <= d3_run_bank;
        d4_early_pfn <= early_pfn_e3;
        d4_early_attr <= early_attr_e3;
    end

    // Merge, registered at E5 by the response buffer. The page slot wins over
    // the run slot.
    logic [1:0]  d4_bank;
    logic        page_hit;
    logic        run_hit;
    logic        bank_selected_hit;
    logic [27:0] run_pfn;
    logic [2:0]  run_value;
    logic [3:0]  run_mask;

    assign d4_bank = d4_vpn[1:0];
    assign page_hit = bank_hit[d4_bank];
    assign run_hit = bank_hit[d4_run_bank];
    assign bank_selected_hit = (page_hit | run_hit) & d4_bank_used & ~d4_block;

    assign run_value = bank_run[d4_run_bank];

    always_comb begin
        case (run_value)
            3'd1:    run_mask = 4'b0001;
            3'd2:    run_mask = 4'b0011;
            3'd3:    run_mask = 4'b0111;
            3'd4:    run_mask = 4'b1111;
            default: run_mask = 4'b0000;
        endcase
    end

    assign run_pfn = {bank_pfn[d4_run_bank][27:4], (bank_pfn[d4_run_bank][3:0] & ~run_mask) | (d4_vpn[3:0] & run_mask)};

    assign hit_pfn = page_hit ? bank_pfn[d4_bank] : run_pfn;
    assign hit_attr = page_hit ? bank_attr[d4_bank] : bank_attr[d4_run_bank];
    assign hit_run = page_hit ? bank_run[d4_bank] : run_value;

    assign result_valid = d4_valid;
    assign result_slot = d4_slot;
    assign result_hit = d4_early_hit | bank_selected_hit;
    assign result_pfn = d4_early_hit ? d4_early_pfn : hit_pfn;
    assign result_attr = d4_early_hit ? d4_early_attr : hit_attr;

    // Bank hits read before an invalidation must not refill anything. A run
    // is learned unless the open invalidation could cover the page, so
    // invalidations of other contexts and regions leave learning on.
    logic d4_covered;

    slice_inv_match u_learn_block (
        .open    (inv_open),
        .op      (inv_op),
        .inv_ctx (inv_ctx),
        .inv_vpn (inv_region),
        .vpn     (d4_vpn[35:4]),
        .ctx     (d4_ctx),
        .covered (d4_covered)
    );

    assign check_valid = d4_valid & bank_selected_hit;
    assign refill_valid = check_valid & ~inv_open;
    assign learn_valid = check_valid & ~d4_covered & (hit_run != 3'd0);
    assign hit_vpn = d4_vpn;
    assign hit_ctx = d4_ctx;

endmodule
