// Walk queue. Each slice has one request slot. Slots are looked up in the walk
// cache one at a time, demand first with the slices taking turns, and a
// prefetch that has waited 32 cycles counts as demand. A hit goes straight to
// the fill bus. A miss keeps its walk ID and is sent to the TCU, and the
// response is written into the walk cache and put on the fill bus. The walk
// cache port is shared with the invalidation scans, one access per cycle.

module top_walkq (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [3:0]        slice_req_valid,
    output logic [3:0]        slice_req_ready,
    input  logic [3:0][35:0]  slice_req_vpn,
    input  logic [3:0][15:0]  slice_req_ctx,
    input  logic [3:0]        slice_req_demand,
    input  logic [3:0][2:0]   slice_req_tag,

    output logic              walk_req_valid,
    input  logic              walk_req_ready,
    output logic [3:0]        walk_req_id,
    output logic [35:0]       walk_req_vpn,
    output logic [15:0]       walk_req_ctx,
    input  logic              walk_rsp_valid,
    output logic              walk_rsp_ready,
    input  logic [3:0]        walk_rsp_id,
    input  logic [39:0]       walk_rsp_desc,

    output logic              access_valid,
    output logic              access_write,
    output logic              access_scan,
    output logic [7:0]        access_index,
    output logic [35:0]       access_vpn,
    output logic [15:0]       access_ctx,
    output logic [2:0]        access_run,
    output logic [27:0]       access_pfn,
    output logic [7:0]        access_attr,
    input  logic              result_hit,
    input  logic [2:0]        result_run,
    input  logic [27:0]       result_pfn,
    input  logic [7:0]        result_attr,

    input  logic              inv_open,
    input  logic              inv_mark,
    input  logic [1:0]        inv_op,
    input  logic [15:0]       inv_ctx,
    input  logic [31:0]       inv_region,
    input  logic              scan_request,
    input  logic              scan_direct,
    input  logic [7:0]        scan_index,
    input  logic [35:0]       scan_vpn,
    input  logic              scan_region,
    output logic              scan_grant,

    output logic              fill_load,
    output logic              fill_capture,
    output logic [1:0]        fill_load_slice,
    output logic [2:0]        fill_load_tag,
    output logic [63:0]       fill_load_desc,
    output logic              fill_load_stale
);

    // A walk in flight is covered by a page invalidation when it lies in the
    // same 64 KB region, because its run is not known before the response.
    function automatic logic covers(input logic [1:0] op, input logic [15:0] op_ctx, input logic [31:0] op_region,
                                    input logic [15:0] ctx, input logic [31:0] region);
        case (op)
            2'd1:    covers = ctx == op_ctx;
            2'd2:    covers = (ctx == op_ctx) && (region == op_region);
            default: covers = 1'b1;
        endcase
    endfunction

    function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] first);
        logic [1:0] slice;
        round_robin = '0;
        for (int step = 0; step < 4; step++) begin
            slice = first + 2'(step);
            if (request[slice] && round_robin == 4'b0) begin
                round_robin[slice] = 1'b1;
            end
        end
    endfunction

    function automatic logic [1:0] encode4(input logic [3:0] onehot);
        encode4 = '0;
        for (int slice = 0; slice < 4; slice++) begin
            if (onehot[slice]) begin
                encode4 = 2'(slice);
            end
        end
    endfunction

    function automatic logic [3:0] lowest16(input logic [15:0] request);
        lowest16 = '0;
        for (int id = 15; id >= 0; id--) begin
            if (request[id]) begin
                lowest16 = 4'(id);
            end
        end
    endfunction

    // Walk cache slots. The region slot uses the page hash on the region's
    // first page with bit 7 inverted, so that a region never shares a slot with
    // its own first page: region_slot(v, c) = page_slot({v[35:4], 4'b0}, c) ^ 8'h80.
    function automatic logic [7:0] page_slot(input logic [35:0] vpn, input logic [15:0] ctx);
        page_slot = vpn[7:0] ^ vpn[15:8] ^ vpn[23:16] ^ vpn[31:24] ^ {4'b0, vpn[35:32]} ^ ctx[7:0] ^ ctx[15:8];
    endfunction

    function automatic logic [7:0] region_slot(input logic [31:0] region, input logic [15:0] ctx);
        region_slot = page_slot({region, 4'b0}, ctx) ^ 8'h80;
    endfunction

    function automatic logic [2:0] normal_run(input logic [2:0] run);
        normal_run = (run > 3'd4) ? 3'd0 : run;
    endfunction

    // Request slots
    logic [3:0]       slot_valid;
    logic [3:0][5:0]  slot_age;
    logic [3:0]       slot_demand;
    logic [3:0][2:0]  slot_tag;
    logic [3:0][35:0] slot_vpn;
    logic [3:0][15:0] slot_ctx;
    logic [3:0]       slot_take;
    logic [3:0]       slot_clk;
    logic [3:0]       slot_urgent;
    logic [3:0][7:0]  slot_page_slot;
    logic [3:0][7:0]  slot_region_slot;
    logic [3:0]       slot_pick;
    logic [1:0]       pick_slice;
    logic             any_urgent;
    logic [1:0]       demand_turn;
    logic [1:0]       prefetch_turn;
    logic             look_load;

    // The slices share our reset, and a slot taken on the first edge of a reset
    // is cleared by it, so ready needs no gating here
    assign slice_req_ready = ~slot_valid;
    assign slot_take = slice_req_valid & slice_req_ready;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slot
        tbu_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (slot_take[slice] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (slot_clk[slice])
        );

        logic        demand;
        logic [2:0]  tag;
        logic [35:0] vpn;
        logic [15:0] ctx;

        always_ff @(posedge slot_clk[slice]) begin
            if (!rst_n) begin
                demand <= 1'b0;
                tag    <= '0;
                vpn    <= '0;
                ctx    <= '0;
            end else begin
                demand <= slice_req_demand[slice];
                tag    <= slice_req_tag[slice];
                vpn    <= slice_req_vpn[slice];
                ctx    <= slice_req_ctx[slice];
            end
        end

        assign slot_demand[slice] = demand;
        assign slot_tag[slice] = tag;
        assign slot_vpn[slice] = vpn;
        assign slot_ctx[slice] = ctx;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_valid[slice] <= 1'b0;
                slot_age[slice]   <= '0;
            end else if (slot_take[slice]) begin
                slot_valid[slice] <= 1'b1;
                slot_age[slice]   <= '0;
            end else begin
                if (look_load && slot_pick[slice]) begin
                    slot_valid[slice] <= 1'b0;
                end
                if (slot_valid[slice] && !slot_age[slice][5]) begin
                    slot_age[slice] <= slot_age[slice] + 6'd1;
                end
            end
        end

        assign slot_urgent[slice] = slot_valid[slice] & (slot_demand[slice] | slot_age[slice][5]);
        assign slot_page_slot[slice] = page_slot(vpn, ctx);
        assign slot_region_slot[slice] = region_slot(vpn[35:4], ctx);
    end

    // Slot arbitration
    assign any_urgent = |slot_urgent;
    assign slot_pick = any_urgent ? round_robin(slot_urgent, demand_turn) : round_robin(slot_valid, prefetch_turn);
    assign pick_slice = encode4(slot_pick);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            demand_turn   <= '0;
            prefetch_turn <= '0;
        end else if (look_load) begin
            if (any_urgent) begin
                demand_turn <= pick_slice + 2'd1;
            end else begin
                prefetch_turn <= pick_slice + 2'd1;
            end
        end
    end

    // Walk ID table
    typedef enum logic [2:0] {
        ID_FREE,
        ID_LOOK,
        ID_SEND,
        ID_OUT,
        ID_SENT,
        ID_RESP
    } id_state_t;

    id_state_t         id_state [16];
    logic [15:0]       id_stale;
    logic [15:0]       id_stale_next;
    logic [15:0][1:0]  id_slice;
    logic [15:0][2:0]  id_tag;
    logic [15:0][35:0] id_vpn;
    logic [15:0][15:0] id_ctx;
    logic [15:0][39:0] id_desc;
    logic [15:0]       id_request_write;
    logic [15:0]       id_response_write;
    logic [15:0]       id_request_clk;
    logic [15:0]       id_response_clk;
    logic [15:0]       id_free;
    logic [15:0]       id_send;
    logic [15:0]       id_resp;
    logic [3:0]        free_id;
    logic [3:0]        send_id;
    logic [3:0]        resp_id;

    // Lookup and completion signals used by the table
    logic              look_valid;
    logic              look_started;
    logic [3:0]        look_id;
    logic [1:0]        look_slice;
    logic [2:0]        look_tag;
    logic [35:0]       look_vpn;
    logic [15:0]       look_ctx;
    logic [7:0]        look_page_slot;
    logic [7:0]        look_region_slot;
    logic              stage2;
    logic              stage3;
    logic [3:0]        lookup_id;
    logic [1:0]        lookup_slice;
    logic [2:0]        lookup_tag;
    logic [35:0]       lookup_vpn;
    logic [15:0]       lookup_ctx;
    logic              lookup_hit;
    logic              send_load;
    logic              walk_accept;
    logic              response_valid;
    logic [3:0]        response_id;
    logic [39:0]       response_desc;
    logic              comp_load;

    for (genvar id = 0; id < 16; id++) begin : g_id
        assign id_free[id] = id_state[id] == ID_FREE;
        assign id_send[id] = id_state[id] == ID_SEND;
        assign id_resp[id] = id_state[id] == ID_RESP;

        // Only walks that may have been answered from the old tables are marked
        assign id_stale_next[id] = id_stale[id]
                                 | (inv_mark
                                    & ((id_state[id] == ID_SENT) | (id_state[id] == ID_RESP))
                                    & covers(inv_op, inv_ctx, inv_region, id_ctx[id], id_vpn[id][35:4]));

        assign id_request_write[id] = stage3 & ~lookup_hit & (lookup_id == 4'(id));
        assign id_response_write[id] = response_valid & (response_id == 4'(id)) & (id_state[id] == ID_SENT);

        tbu_clock_gate u_request_gate (
            .clk       (clk),
            .enable    (id_request_write[id] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (id_request_clk[id])
        );

        tbu_clock_gate u_response_gate (
            .clk       (clk),
            .enable    (id_response_write[id] | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (id_response_clk[id])
        );

        logic [1:0]  slice;
        logic [2:0]  tag;
        logic [35:0] vpn;
        logic [15:0] ctx;
        logic [39:0] desc;

        always_ff @(posedge id_request_clk[id]) begin
            if (!rst_n) begin
                slice <= '0;
                tag   <= '0;
                vpn   <= '0;
                ctx   <= '0;
            end else begin
                slice <= lookup_slice;
                tag   <= lookup_tag;
                vpn   <= lookup_vpn;
                ctx   <= lookup_ctx;
            end
        end

        always_ff @(posedge id_response_clk[id]) begin
            if (!rst_n) begin
                desc <= '0;
            end else begin
                desc <= response_desc;
            end
        end

        assign id_slice[id] = slice;
        assign id_tag[id] = tag;
        assign id_vpn[id] = vpn;
        assign id_ctx[id] = ctx;
        assign id_desc[id] = desc;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                id_state[id] <= ID_FREE;
                id_stale[id] <= 1'b0;
            end else begin
                id_stale[id] <= id_stale_next[id];
                case (id_state[id])
                    ID_FREE: begin
                        if (look_load && free_id == 4'(id)) begin
                            id_state[id] <= ID_LOOK;
                            id_stale[id] <= 1'b0;
                        end
                    end
                    ID_LOOK: begin
                        if (stage3 && lookup_id == 4'(id)) begin
                            id_state[id] <= lookup_hit ? ID_FREE : ID_SEND;
                        end
                    end
                    ID_SEND: begin
                        if (send_load && send_id == 4'(id)) begin
                            id_state[id] <= ID_OUT;
                        end
                    end
                    ID_OUT: begin
                        if (walk_accept && walk_req_id == 4'(id)) begin
                            id_state[id] <= ID_SENT;
                        end
                    end
                    ID_SENT: begin
                        if (id_response_write[id]) begin
                            id_state[id] <= ID_RESP;
                        end
                    end
                    ID_RESP: begin
                        if (comp_load && resp_id == 4'(id)) begin
                            id_state[id] <= ID_FREE;
                        end
                    end
                    default: begin
                        id_state[id] <= ID_FREE;
                    end
                endcase
            end
        end
    end

    assign free_id = lowest16(id_free);
    assign send_id = lowest16(id_send);
    assign resp_id = lowest16(id_resp);

    // Lookup candidate, held until its second read has been issued
    logic grant_l0;
    logic grant_l1;
    logic grant_c0;
    logic grant_c1;
    logic grant_scan;

    assign look_load = (|slot_valid) & (|id_free) & (~look_valid | look_started);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            look_valid   <= 1'b0;
            look_started <= 1'b0;
        end else begin
            if (look_load) begin
                look_valid <= 1'b1;
            end else if (look_started) begin
                look_valid <= 1'b0;
            end
            look_started <= grant_l0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            look_id    <= '0;
            look_slice <= '0;
            look_tag   <= '0;
            look_vpn   <= '0;
            look_ctx   <= '0;
            look_page_slot   <= '0;
            look_region_slot <= '0;
        end else if (look_load) begin
            look_id    <= free_id;
            look_slice <= pick_slice;
            look_tag   <= slot_tag[pick_slice];
            look_vpn   <= slot_vpn[pick_slice];
            look_ctx   <= slot_ctx[pick_slice];
            look_page_slot   <= slot_page_slot[pick_slice];
            look_region_slot <= slot_region_slot[pick_slice];
        end
    end

    // Lookup pipeline: the page slot is read in L0, the region slot in L1,
    // the page result is kept at the end of L2 and the decision made in L3.
    logic        page_hit;
    logic [2:0]  page_run;
    logic [27:0] page_pfn;
    logic [7:0]  page_attr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2 <= 1'b0;
            stage3 <= 1'b0;
        end else begin
            stage2 <= grant_l1;
            stage3 <= stage2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_id    <= '0;
            lookup_slice <= '0;
            lookup_tag   <= '0;
            lookup_vpn   <= '0;
            lookup_ctx   <= '0;
        end else if (grant_l1) begin
            lookup_id    <= look_id;
            lookup_slice <= look_slice;
            lookup_tag   <= look_tag;
            lookup_vpn   <= look_vpn;
            lookup_ctx   <= look_ctx;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            page_hit  <= 1'b0;
            page_run  <= '0;
            page_pfn  <= '0;
            page_attr <= '0;
        end else if (stage2) begin
            page_hit  <= result_hit;
            page_run  <= result_run;
            page_pfn  <= result_pfn;
            page_attr <= result_attr;
        end
    end

    // Lookup decision. While an invalidation is open, every lookup that it
    // could cover misses and is walked at the TCU.
    logic        lookup_covered;
    logic [2:0]  hit_run;
    logic [27:0] hit_pfn;
    logic [7:0]  hit_attr;
    logic [3:0]  hit_mask;
    logic [27:0] hit_page_pfn;

    assign lookup_covered = inv_open & covers(inv_op, inv_ctx, inv_region, lookup_ctx, lookup_vpn[35:4]);
    assign lookup_hit = (page_hit | result_hit) & ~lookup_covered;
    assign hit_run = page_hit ? page_run : result_run;
    assign hit_pfn = page_hit ? page_pfn : result_pfn;
    assign hit_attr = page_hit ? page_attr : result_attr;
    assign hit_mask = {hit_run[2], hit_run[2] | (hit_run[1] & hit_run[0]), hit_run[2] | hit_run[1], hit_run != 3'd0};
    assign hit_page_pfn = {hit_pfn[27:4], (hit_pfn[3:0] & ~hit_mask) | (lookup_vpn[3:0] & hit_mask)};

    // TCU request register. A request leaves it one cycle after acceptance.
    logic walk_valid;

    assign send_load = ~walk_valid & (|id_send);
    assign walk_accept = walk_valid & walk_req_ready;
    assign walk_req_valid = walk_valid & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= 1'b0;
        end else if (walk_accept) begin
            walk_valid <= 1'b0;
        end else if (send_load) begin
            walk_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_req_id  <= '0;
            walk_req_vpn <= '0;
            walk_req_ctx <= '0;
        end else if (send_load) begin
            walk_req_id  <= send_id;
            walk_req_vpn <= id_vpn[send_id];
            walk_req_ctx <= id_ctx[send_id];
        end
    end

    // TCU responses. Ready is the reset alone, and a response whose ID is
    // not outstanding is dropped by the table.
    assign walk_rsp_ready = rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_id    <= '0;
            response_desc  <= '0;
        end else begin
            response_valid <= walk_rsp_valid;
            if (walk_rsp_valid) begin
                response_id   <= walk_rsp_id;
                response_desc <= walk_rsp_desc;
            end
        end
    end

    // Completion candidate, held until its writes have been issued
    logic        comp_valid;
    logic        comp_started;
    logic [1:0]  comp_slice;
    logic [2:0]  comp_tag;
    logic [35:0] comp_vpn;
    logic [15:0] comp_ctx;
    logic [39:0] comp_desc;
    logic        comp_stale;
    logic        comp_stale_now;
    logic [2:0]  comp_run;
    logic        comp_cacheable;
    logic        comp_finish;

    // A write that lands before the invalidation reaches the walk cache is
    // cleared by it, so the write itself needs only the registered stale bit.
    // The fill loaded in the marking cycle also takes the coverage found then.
    assign comp_stale_now = comp_stale | (inv_mark & covers(inv_op, inv_ctx, inv_region, comp_ctx, comp_vpn[35:4]));
    assign comp_run = normal_run(comp_desc[3:1]);
    assign comp_cacheable = comp_desc[0] & ~comp_stale;
    assign comp_finish = (grant_c0 & ~(comp_desc[0] & (comp_run != 3'd0))) | grant_c1;
    assign comp_load = (|id_resp) & (~comp_valid | comp_finish);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            comp_valid   <= 1'b0;
            comp_started <= 1'b0;
            comp_stale   <= 1'b0;
        end else begin
            if (comp_load) begin
                comp_valid <= 1'b1;
                comp_stale <= id_stale_next[resp_id];
            end else begin
                if (comp_finish) begin
                    comp_valid <= 1'b0;
                end
                comp_stale <= comp_stale_now;
            end
            comp_started <= grant_c0 & ~comp_finish;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            comp_slice <= '0;
            comp_tag   <= '0;
            comp_vpn   <= '0;
            comp_ctx   <= '0;
            comp_desc  <= '0;
        end else if (comp_load) begin
            comp_slice <= id_slice[resp_id];
            comp_tag   <= id_tag[resp_id];
            comp_vpn   <= id_vpn[resp_id];
            comp_ctx   <= id_ctx[resp_id];
            comp_desc  <= id_desc[resp_id];
        end
    end

    // Walk cache port. The second access of a lookup or a completion always
    // follows its first. A completion does not start while a lookup is in
    // L3, because both would load the fill register at the same edge.
    // Invalidation scans and new lookups take turns.
    logic port_free;
    logic want_l0;
    logic want_c0;
    logic scan_turn;

    assign port_free = ~(look_valid & look_started) & ~comp_started;
    assign want_l0 = look_valid & ~look_started;
    assign want_c0 = comp_valid & ~comp_started & ~stage3;
    assign grant_l1 = look_valid & look_started;
    assign grant_c1 = comp_started;
    assign grant_c0 = port_free & want_c0;
    assign grant_scan = port_free & ~want_c0 & scan_request & (scan_turn | ~want_l0);
    assign grant_l0 = port_free & ~want_c0 & want_l0 & ~grant_scan;
    assign scan_grant = grant_scan;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_turn <= 1'b0;
        end else if (port_free && !want_c0 && scan_request && want_l0) begin
            scan_turn <= ~scan_turn;
        end
    end

    logic [7:0] scan_slot;

    assign scan_slot = scan_direct ? scan_index : (scan_region ? region_slot(scan_vpn[35:4], inv_ctx) : page_slot(scan_vpn, inv_ctx));

    assign access_valid = grant_l0 | grant_l1 | grant_scan | ((grant_c0 | grant_c1) & comp_cacheable);
    assign access_write = grant_c0 | grant_c1;
    assign access_scan = grant_scan;
    assign access_vpn = (grant_c0 | grant_c1) ? comp_vpn : look_vpn;
    assign access_ctx = (grant_c0 | grant_c1) ? comp_ctx : look_ctx;

    always_comb begin
        if (grant_l0) begin
            access_index = look_page_slot;
        end else if (grant_l1) begin
            access_index = look_region_slot;
        end else if (grant_c0) begin
            access_index = page_slot(comp_vpn, comp_ctx);
        end else if (grant_c1) begin
            access_index = region_slot(comp_vpn[35:4], comp_ctx);
        end else begin
            access_index = scan_slot;
        end
    end

    assign access_run = comp_run;
    assign access_pfn = comp_desc[39:12];
    assign access_attr = comp_desc[11:4];

    // Fill bus
    assign fill_load = (stage3 & lookup_hit) | grant_c0;
    assign fill_capture = stage3 | grant_c0;
    assign fill_load_slice = stage3 ? lookup_slice : comp_slice;
    assign fill_load_tag = stage3 ? lookup_tag : comp_tag;
    assign fill_load_desc = stage3 ? {24'b0, hit_page_pfn, hit_attr, hit_run, 1'b1}
                                   : {24'b0, comp_desc[39:4], comp_run, comp_desc[0]};
    assign fill_load_stale = ~stage3 & comp_stale_now;

endmodule
