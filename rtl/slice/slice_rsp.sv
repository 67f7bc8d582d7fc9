// Response buffer of 16 slots in request order. A slot is counted as taken
// at acceptance, written one cycle later from the input register, and given
// back when its response is transferred. Hits are
// written at E5 and go straight to the output register when they are the
// oldest. Misses are handed one at a time, oldest first, to the walk slots
// and complete when their walk is filled.

module slice_rsp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        accept,
    input  logic        bubble_request,
    output logic        ready,
    output logic [3:0]  tail,
    output logic [4:0]  count,
    output logic        transfer,

    input  logic        request_valid,
    input  logic [3:0]  request_slot,
    input  logic [35:0] request_vpn,
    input  logic [15:0] request_ctx,
    input  logic [11:0] request_offset,

    input  logic        result_valid,
    input  logic [3:0]  result_slot,
    input  logic        result_hit,
    input  logic [27:0] result_pfn,
    input  logic [7:0]  result_attr,

    output logic        pick_valid,
    output logic [35:0] pick_vpn,
    output logic [15:0] pick_ctx,
    input  logic        outcome_wait,
    input  logic        outcome_done,
    input  logic [2:0]  outcome_tag,
    input  logic        outcome_fault,
    input  logic [27:0] outcome_pfn,
    input  logic [7:0]  outcome_attr,

    input  logic        complete_valid,
    input  logic [2:0]  complete_tag,
    input  logic        complete_fault,
    input  logic [27:0] complete_pfn,
    input  logic [7:0]  complete_attr,

    input  logic        rsp_ready,
    output logic        rsp_valid,
    output logic [39:0] rsp_pa,
    output logic [7:0]  rsp_attr,
    output logic        rsp_fault
);

    localparam logic [2:0] SLOT_FREE = 3'd0;
    localparam logic [2:0] SLOT_PEND = 3'd1;
    localparam logic [2:0] SLOT_MISS = 3'd2;
    localparam logic [2:0] SLOT_PICK = 3'd3;
    localparam logic [2:0] SLOT_WAIT = 3'd4;
    localparam logic [2:0] SLOT_DONE = 3'd5;

    logic [15:0][2:0]  slot_state;
    logic [15:0][2:0]  slot_tag;
    logic [15:0][35:0] slot_word;
    logic [15:0][15:0] slot_ctx;
    logic [15:0][11:0] slot_offset;
    logic [15:0]       slot_fault;
    logic [3:0]        head;
    logic [3:0]        pick_slot;

    // Occupancy and ready
    logic [4:0] count_next;

    assign transfer = rsp_valid & rsp_ready;
    assign count_next = count + {4'd0, accept} - {4'd0, transfer};

    // The buffer is full after this edge when it holds 16 and sends nothing,
    // or holds 15, accepts and sends nothing. No request is accepted at 16.
    logic count_15;
    logic count_16;
    logic full_next;

    assign count_15 = count == 5'd15;
    assign count_16 = count[4];
    assign full_next = ~transfer & (count_16 | (count_15 & accept));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 5'd0;
            tail <= 4'd0;
            ready <= 1'b0;
        end else begin
            count <= count_next;
            tail <= tail + {3'd0, accept};
            ready <= ~full_next & ~bubble_request;
        end
    end

    // Output register
    logic output_free;
    logic head_done;
    logic load_slot;
    logic load_bypass;

    assign output_free = ~rsp_valid | rsp_ready;
    assign head_done = slot_state[head] == SLOT_DONE;
    assign load_slot = output_free & head_done;
    assign load_bypass = output_free & result_valid & result_hit & (result_slot == head) & (slot_state[head] == SLOT_PEND);

    // rsp_valid takes the reset input itself, so that it is low from the
    // first edge of a reset rather than one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            rsp_valid <= 1'b0;
        end else if (load_slot || load_bypass) begin
            rsp_valid <= 1'b1;
        end else if (rsp_ready) begin
            rsp_valid <= 1'b0;
        end
    end

    // The next word is chosen without rsp_ready, which then only enables the
    // load, because the master's ready arrives late in the cycle
    logic        load_output;
    logic [39:0] next_pa;
    logic [7:0]  next_attr;
    logic        next_fault;

    assign load_output = load_slot | load_bypass;

    always_comb begin
        if (head_done) begin
            next_pa = slot_fault[head] ? 40'd0 : {slot_word[head][35:8], slot_offset[head]};
            next_attr = slot_fault[head] ? 8'd0 : slot_word[head][7:0];
            next_fault = slot_fault[head];
        end else begin
            next_pa = {result_pfn, slot_offset[head]};
            next_attr = result_attr;
            next_fault = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            rsp_fault <= 1'b0;
        end else if (load_output) begin
            head <= head + 4'd1;
            rsp_fault <= next_fault;
        end
    end

    logic output_clk;

    tbu_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load_output),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rsp_pa <= next_pa;
        rsp_attr <= next_attr;
    end

    // Oldest miss first
    logic [15:0] miss_candidate;
    logic [15:0] from_head;
    logic [15:0] older_first;
    logic        pick_found;
    logic [3:0]  pick_next;

    function automatic logic [3:0] lowest_index(input logic [15:0] bits);
        lowest_index = 4'd0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_index = 4'(i);
            end
        end
    endfunction

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            miss_candidate[i] = slot_state[i] == SLOT_MISS;
            from_head[i] = 4'(i) >= head;
        end
    end

    assign older_first = miss_candidate & from_head;
    assign pick_found = |miss_candidate;
    assign pick_next = (|older_first) ? lowest_index(older_first) : lowest_index(miss_candidate);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= pick_found;
        end
    end

    always_ff @(posedge clk) begin
        pick_slot <= pick_next;
        pick_vpn <= slot_word[pick_next];
        pick_ctx <= slot_ctx[pick_next];
    end

    // Slot states
    logic [15:0] write_request;
    logic [15:0] write_result;
    logic [15:0] write_outcome;
    logic [15:0] write_complete;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            write_request[i] = request_valid & (request_slot == 4'(i));
            write_result[i] = result_valid & (result_slot == 4'(i)) & result_hit;
            write_outcome[i] = pick_valid & (pick_slot == 4'(i)) & outcome_done;
            write_complete[i] = complete_valid & (slot_state[i] == SLOT_WAIT) & (slot_tag[i] == complete_tag);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_state <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                if (write_request[i]) begin
                    slot_state[i] <= SLOT_PEND;
                end else if (result_valid && result_slot == 4'(i)) begin
                    if (!result_hit) begin
                        slot_state[i] <= SLOT_MISS;
                    end else if (load_bypass) begin
                        slot_state[i] <= SLOT_FREE;
                    end else begin
                        slot_state[i] <= SLOT_DONE;
                    end
                end else if (pick_valid && pick_slot == 4'(i)) begin
                    if (outcome_wait) begin
                        slot_state[i] <= SLOT_WAIT;
                    end else if (outcome_done) begin
                        slot_state[i] <= SLOT_DONE;
                    end else begin
                        slot_state[i] <= SLOT_MISS;
                    end
                end else if (write_complete[i]) begin
                    slot_state[i] <= SLOT_DONE;
                end else if (load_slot && head == 4'(i)) begin
                    slot_state[i] <= SLOT_FREE;
                end else if (pick_found && pick_next == 4'(i)) begin
                    slot_state[i] <= SLOT_PICK;
                end
            end
        end
    end

    // Walk slot of a waiting response
    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (pick_valid && pick_slot == 4'(i)) begin
                slot_tag[i] <= outcome_tag;
            end
        end
    end

    // Slot data, clock-gated per slot
    for (genvar i = 0; i < 16; i++) begin : g_slot
        logic slot_write;
        logic slot_clk;

        assign slot_write = write_request[i] | write_result[i] | write_outcome[i] | write_complete[i];

        tbu_clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_write),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        logic [35:0] word;
        logic [15:0] ctx;
        logic [11:0] offset;
        logic        fault;

        always_ff @(posedge slot_clk) begin
            if (write_request[i]) begin
                word <= request_vpn;
                ctx <= request_ctx;
                offset <= request_offset;
                fault <= 1'b0;
            end else if (write_result[i]) begin
                word <= {result_pfn, result_attr};
            end else if (write_outcome[i]) begin
                word <= {outcome_pfn, outcome_attr};
                fault <= outcome_fault;
            end else if (write_complete[i]) begin
                word <= {complete_pfn, complete_attr};
                fault <= complete_fault;
            end
        end

        assign slot_word[i] = word;
        assign slot_ctx[i] = ctx;
        assign slot_offset[i] = offset;
        assign slot_fault[i] = fault;
    end

endmodule
