// Eight outstanding-walk slots, merged by page and context. A demand miss
// joins the slot of its page or takes a free one, and a prefetch miss takes
// one only while three are left; both can be served in one cycle. A slot is
// offered to the walk queue once, and a new offer can follow every accepted
// one. Its fill completes every waiting response at once and is then held
// until the arbiter writes it into its bank, and a run also into both banks
// of its region's run slot. Written slots keep their
// translation for later joins until they are reused. A stale fill, or a walk
// that an invalidation covered, is never written, and is sent again if a
// demand waits.

module slice_miss #(
    parameter int TRACKERS = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        port_rst_n,
    input  logic                        scan_en,
    input  logic [1:0]                  slice_id,

    input  logic                        demand_valid,
    input  logic [35:0]                 demand_vpn,
    input  logic [15:0]                 demand_ctx,
    output logic                        outcome_wait,
    output logic                        outcome_done,
    output logic [2:0]                  outcome_tag,
    output logic                        outcome_fault,
    output logic [27:0]                 outcome_pfn,
    output logic [7:0]                  outcome_attr,

    input  logic                        prefetch_valid,
    input  logic [35:0]                 prefetch_vpn,
    input  logic [15:0]                 prefetch_ctx,
    input  logic [$clog2(TRACKERS)-1:0] prefetch_tracker,

    input  logic                        fill_valid,
    input  logic [1:0]                  fill_slice,
    input  logic [2:0]                  fill_tag,
    input  logic [39:0]                 fill_desc,
    input  logic                        fill_stale,
    output logic                        complete_valid,
    output logic [2:0]                  complete_tag,
    output logic                        complete_fault,
    output logic [27:0]                 complete_pfn,
    output logic [7:0]                  complete_attr,

    output logic                        walk_valid,
    input  logic                        walk_ready,
    output logic [35:0]                 walk_vpn,
    output logic [15:0]                 walk_ctx,
    output logic                        walk_demand,
    output logic [2:0]                  walk_tag,
    output logic                        walk_demand_sent,

    output logic                        write_valid,
    output logic [1:0]                  write_bank,
    output logic [7:0]                  write_set,
    output logic                        write_copy,
    output logic [35:0]                 write_vpn,
    output logic [15:0]                 write_ctx,
    output logic [2:0]                  write_run,
    output logic [27:0]                 write_pfn,
    output logic [7:0]                  write_attr,
    input  logic                        write_grant,
    output logic                        learn_valid,
    output logic                        record_valid,
    output logic [$clog2(TRACKERS)-1:0] record_tracker,

    input  logic [1:0]                  inv_op,
    input  logic [15:0]                 inv_ctx,
    input  logic [35:4]                 inv_region,
    input  logic                        inv_start,
    input  logic                        inv_open
);

    localparam logic [2:0] WALK_FREE = 3'd0;
    localparam logic [2:0] WALK_PEND = 3'd1;
    localparam logic [2:0] WALK_SENT = 3'd2;
    localparam logic [2:0] WALK_HOLD = 3'd3;
    localparam logic [2:0] WALK_DONE = 3'd4;

    localparam int INDEX_BITS = $clog2(TRACKERS);

    logic [7:0][2:0]            state;
    logic [7:0]                 demand;
    logic [7:0]                 stale;
    logic [7:0]                 offered;
    logic [7:0][35:0]           vpn;
    logic [7:0][15:0]           ctx;
    logic [7:0][INDEX_BITS-1:0] tracker;
    logic [7:0][27:0]           held_pfn;
    logic [7:0][7:0]            held_attr;
    logic [7:0][2:0]            held_run;

    function automatic logic [2:0] lowest_index(input logic [7:0] bits);
        lowest_index = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_index = 3'(i);
            end
        end
    endfunction

    // Fill input, two stages. The top may send a fill one cycle ahead of the
    // invalidation that covers it, so the second stage lines the fill up with
    // the start cycle of that invalidation, where it is taken as stale.
    logic [1:0]  slice_number;
    logic        fill_port_valid;
    logic [1:0]  fill_port_slice;
    logic [2:0]  fill_port_tag;
    logic [39:0] fill_port_desc;
    logic        fill_port_stale;
    logic        fill_in_valid;
    logic [2:0]  fill_in_tag;
    logic [39:0] fill_in_desc;
    logic        fill_in_stale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_number <= 2'd0;
            fill_port_valid <= 1'b0;
            fill_in_valid <= 1'b0;
        end else begin
            slice_number <= slice_id;
            fill_port_valid <= fill_valid;
            fill_in_valid <= fill_port_valid & (fill_port_slice == slice_number);
        end
    end

    always_ff @(posedge clk) begin
        fill_port_slice <= fill_slice;
        fill_port_tag <= fill_tag;
        fill_port_desc <= fill_desc[39:0];
        fill_port_stale <= fill_stale;
        fill_in_tag <= fill_port_tag;
        fill_in_desc <= fill_port_desc;
        fill_in_stale <= fill_port_stale;
    end

    // Fill decode; run values 5 to 7 are taken as 0
    logic        fill_hit;
    logic        fill_is_stale;
    logic        fill_fault;
    logic [27:0] fill_pfn;
    logic [7:0]  fill_attr;
    logic [2:0]  fill_run;

    logic [7:0] covered;

    assign fill_hit = fill_in_valid & (state[fill_in_tag] == WALK_SENT);
    assign fill_is_stale = fill_in_stale | stale[fill_in_tag] | (inv_start & covered[fill_in_tag]);
    assign fill_fault = ~fill_in_desc[0];
    assign fill_pfn = fill_fault ? 28'd0 : fill_in_desc[39:12];
    assign fill_attr = fill_fault ? 8'd0 : fill_in_desc[11:4];
    assign fill_run = (fill_in_desc[3:1] > 3'd4) ? 3'd0 : fill_in_desc[3:1];

    assign complete_valid = fill_hit & ~fill_is_stale;
    assign complete_tag = fill_in_tag;
    assign complete_fault = fill_fault;
    assign complete_pfn = fill_pfn;
    assign complete_attr = fill_attr;

    // Page match per port
    logic [7:0]  match;
    logic [7:0]  prefetch_match;
    logic [7:0]  reusable;
    logic [7:0]  free_slots;
    logic        match_found;
    logic [2:0]  match_slot;
    logic        reusable_found;
    logic [2:0]  reusable_slot;
    logic [2:0]  prefetch_slot;
    logic [3:0]  reusable_count;
    logic        same_page;

    function automatic logic [2:0] highest_index(input logic [7:0] bits);
        highest_index = 3'd0;
        for (int i = 0; i < 8; i++) begin
            if (bits[i]) begin
                highest_index = 3'(i);
            end
        end
    endfunction

    always_comb begin
        reusable_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            match[i] = (state[i] != WALK_FREE) & (vpn[i] == demand_vpn) & (ctx[i] == demand_ctx);
            prefetch_match[i] = (state[i] != WALK_FREE) & (vpn[i] == prefetch_vpn) & (ctx[i] == prefetch_ctx);
            free_slots[i] = state[i] == WALK_FREE;
            reusable[i] = free_slots[i] | (state[i] == WALK_DONE);
            reusable_count = reusable_count + {3'd0, reusable[i]};
        end
    end

    // A demand takes the lowest free slot, or else the lowest written one. A
    // prefetch takes the highest, and only while three are left.
    assign match_found = |match;
    assign match_slot = lowest_index(match);
    assign reusable_found = |reusable;
    assign reusable_slot = (|free_slots) ? lowest_index(free_slots) : lowest_index(reusable);
    assign prefetch_slot = highest_index(reusable);
    assign same_page = demand_valid & (demand_vpn == prefetch_vpn) & (demand_ctx == prefetch_ctx);

    // Demand outcome
    logic fill_now;
    logic demand_join;
    logic allocate_demand;
    logic allocate_prefetch;

    assign fill_now = fill_hit & (fill_in_tag == match_slot);

    always_comb begin
        outcome_wait = 1'b0;
        outcome_done = 1'b0;
        outcome_tag = match_slot;
        outcome_fault = 1'b0;
        outcome_pfn = held_pfn[match_slot];
        outcome_attr = held_attr[match_slot];
        demand_join = 1'b0;
        allocate_demand = 1'b0;
        if (demand_valid) begin
            if (match_found) begin
                if (fill_now && !fill_is_stale) begin
                    outcome_done = 1'b1;
                    outcome_fault = fill_fault;
                    outcome_pfn = fill_pfn;
                    outcome_attr = fill_attr;
                end else if (state[match_slot] == WALK_HOLD || state[match_slot] == WALK_DONE) begin
                    outcome_done = 1'b1;
                end else begin
                    outcome_wait = 1'b1;
                    demand_join = 1'b1;
                end
            end else if (reusable_found) begin
                outcome_wait = 1'b1;
                outcome_tag = reusable_slot;
                allocate_demand = 1'b1;
            end
        end
    end

    assign allocate_prefetch = prefetch_valid & ~(|prefetch_match) & ~same_page & (reusable_count >= 4'd3);

    // Walk request register, demand slots first. Its fields stay stable
    // while it is offered, so a demand that joins an offered prefetch slot
    // does not change walk_demand.
    logic [7:0] sendable;
    logic [7:0] sendable_demand;
    logic       walk_accept;
    logic       walk_load;
    logic [2:0] walk_select;
    logic       walk_busy;
    logic [2:0] walk_slot;
    logic       accepted;
    logic [2:0] accepted_slot;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            sendable[i] = (state[i] == WALK_PEND) & ~offered[i];
            sendable_demand[i] = sendable[i] & demand[i];
        end
    end

    // walk_ready reaches only the load enable and the accept, because the
    // port arrives late in the cycle. An accepted slot turns to WALK_SENT
    // one cycle later and stays offered until then.
    assign walk_accept = walk_busy & walk_ready;
    assign walk_load = (~walk_busy | walk_ready) & (|sendable);
    assign walk_select = (|sendable_demand) ? lowest_index(sendable_demand) : lowest_index(sendable);
    assign walk_demand_sent = walk_accept & walk_demand;

    // walk_valid takes the reset input itself, as rsp_valid does. walk_busy
    // and walk_slot are copies of walk_valid and walk_tag for the slice's own
    // use, which keeps the output ports on lightly loaded flops.
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            walk_valid <= 1'b0;
            walk_busy <= 1'b0;
        end else if (walk_load) begin
            walk_valid <= 1'b1;
            walk_busy <= 1'b1;
        end else if (walk_ready) begin
            walk_valid <= 1'b0;
            walk_busy <= 1'b0;
        end
    end

    // The fields are clock-gated, so the late walk_ready drives one gate
    // enable rather than a multiplexer in every bit
    logic walk_clk;

    tbu_clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (walk_load),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        walk_vpn <= vpn[walk_select];
        walk_ctx <= ctx[walk_select];
        walk_demand <= demand[walk_select];
        walk_tag <= walk_select;
        walk_slot <= walk_select;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted <= 1'b0;
        end else begin
            accepted <= walk_accept;
        end
    end

    always_ff @(posedge clk) begin
        accepted_slot <= walk_slot;
    end

    // Bank write request for a held fill. A run is written three times: its
    // page slot, then the run slot in bank {pair, 0} and in bank {pair, 1}.
    logic [7:0] holding;
    logic       write_load;
    logic       write_more;
    logic       write_done;
    logic [1:0] write_phase;
    logic [2:0] write_select;
    logic [2:0] write_slot;
    logic [7:0] select_set;
    logic [7:0] select_run_set;
    logic       select_pair;
    logic [7:0] write_run_set;
    logic       write_pair;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            holding[i] = (state[i] == WALK_HOLD) & ~(write_valid & (write_slot == 3'(i)));
        end
    end

    assign write_more = (write_run != 3'd0) & (write_phase != 2'd2);
    assign write_done = write_grant & ~write_more;
    assign write_load = (~write_valid | write_done) & ~inv_start & (|holding);
    assign write_select = lowest_index(holding);
    assign write_copy = write_phase != 2'd0;

    slice_set_hash u_hash (
        .vpn (vpn[write_select][35:2]),
        .ctx (ctx[write_select]),
        .set (select_set)
    );

    slice_run_slot u_run_slot (
        .base       (select_set ^ {6'd0, vpn[write_select][3:2]}),
        .region_low (vpn[write_select][4]),
        .run_set    (select_run_set),
        .pair       (select_pair)
    );

    // An invalidation start drops the write in progress, and the slot, if
    // not covered, starts again from its page slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_phase <= 2'd0;
        end else if (inv_start) begin
            write_valid <= 1'b0;
            write_phase <= 2'd0;
        end else if (write_load) begin
            write_valid <= 1'b1;
            write_phase <= 2'd0;
        end else if (write_grant) begin
            if (write_more) begin
                write_phase <= write_phase + 2'd1;
            end else begin
                write_valid <= 1'b0;
            end
        end
    end

    // The slot and set are read only under write_valid, so they need no
    // reset. The arbiter grants no write in the start cycle of an
    // invalidation, so write_load and write_grant exclude it.
    always_ff @(posedge clk) begin
        if (write_load) begin
            write_slot <= write_select;
            write_set <= select_set;
        end else if (write_grant && write_more) begin
            write_set <= write_run_set;
        end
    end

    always_ff @(posedge clk) begin
        if (write_load) begin
            write_bank <= vpn[write_select][1:0];
            write_vpn <= vpn[write_select];
            write_ctx <= ctx[write_select];
            write_run <= held_run[write_select];
            write_pfn <= held_pfn[write_select];
            write_attr <= held_attr[write_select];
            write_run_set <= select_run_set;
            write_pair <= select_pair;
        end else if (write_grant && write_more) begin
            write_bank <= {write_pair, write_phase[0]};
        end
    end

    // Runs are learned and prefetches recorded once, at the page write. A
    // write that the open invalidation could cover teaches no run.
    assign learn_valid = write_grant & (write_phase == 2'd0) & (write_run != 3'd0) & ~(inv_open & covered[write_slot]);
    assign record_valid = write_grant & (write_phase == 2'd0) & ~demand[write_slot];
    assign record_tracker = tracker[write_slot];

    // Invalidation cover per slot, from the invalidation register
    for (genvar i = 0; i < 8; i++) begin : g_cover
        slice_inv_match u_match (
            .open    (1'b1),
            .op      (inv_op),
            .inv_ctx (inv_ctx),
            .inv_vpn (inv_region),
            .vpn     (vpn[i][35:4]),
            .ctx     (ctx[i]),
            .covered (covered[i])
        );
    end

    // Slot state. Later assignments win: fill and write first, then the
    // invalidation, then a new allocation.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= '0;
            demand <= 8'd0;
            stale <= 8'd0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (accepted && accepted_slot == 3'(i)) begin
                    state[i] <= WALK_SENT;
                end
                if (demand_join && match_slot == 3'(i)) begin
                    demand[i] <= 1'b1;
                end
                if (fill_hit && fill_in_tag == 3'(i)) begin
                    if (fill_is_stale) begin
                        stale[i] <= 1'b0;
                        if (demand[i] || (demand_join && match_slot == 3'(i))) begin
                            state[i] <= WALK_PEND;
                        end else begin
                            state[i] <= WALK_FREE;
                        end
                    end else if (fill_fault) begin
                        state[i] <= WALK_FREE;
                    end else begin
                        state[i] <= WALK_HOLD;
                    end
                end
                if (write_done && write_slot == 3'(i)) begin
                    state[i] <= WALK_DONE;
                end
                if (inv_start && covered[i]) begin
                    if ((state[i] == WALK_SENT && !(fill_hit && fill_in_tag == 3'(i))) || (accepted && accepted_slot == 3'(i))) begin
                        stale[i] <= 1'b1;
                    end
                    if (state[i] == WALK_HOLD || state[i] == WALK_DONE) begin
                        state[i] <= WALK_FREE;
                    end
                end
                if (allocate_demand && reusable_slot == 3'(i)) begin
                    state[i] <= WALK_PEND;
                    demand[i] <= 1'b1;
                    stale[i] <= 1'b0;
                end else if (allocate_prefetch && prefetch_slot == 3'(i)) begin
                    state[i] <= WALK_PEND;
                    demand[i] <= 1'b0;
                    stale[i] <= 1'b0;
                end
            end
        end
    end

    // Offered flags. Setting a flag never meets a clear of the same slot,
    // because only a pending slot that is not offered can be loaded, and the
    // port's ready is kept to the last gate.
    logic [7:0] offer_now;
    logic [7:0] offer_clear;
    logic       walk_free;

    assign walk_free = ~walk_busy | walk_ready;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            offer_now[i] = (|sendable) & (walk_select == 3'(i));
            offer_clear[i] = (accepted & (accepted_slot == 3'(i))) | (fill_hit & (fill_in_tag == 3'(i)) & fill_is_stale) | (allocate_demand & (reusable_slot == 3'(i))) | (allocate_prefetch & (prefetch_slot == 3'(i)));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offered <= 8'd0;
        end else begin
            offered <= (offer_now & {8{walk_free}}) | (offered & ~offer_clear);
        end
    end

    // Slot payload, valid only while the state says so
    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (fill_hit && fill_in_tag == 3'(i) && !fill_is_stale && !fill_fault) begin
                held_pfn[i] <= fill_pfn;
                held_attr[i] <= fill_attr;
                held_run[i] <= fill_run;
            end
            if (allocate_demand && reusable_slot == 3'(i)) begin
                vpn[i] <= demand_vpn;
                ctx[i] <= demand_ctx;
            end else if (allocate_prefetch && prefetch_slot == 3'(i)) begin
                vpn[i] <= prefetch_vpn;
                ctx[i] <= prefetch_ctx;
                tracker[i] <= prefetch_tracker;
            end
        end
    end

endmodule
