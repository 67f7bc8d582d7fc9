// Slice ports driven as the top, the TCU and one master would drive them

    // Expected behaviour is taken from *Colfax-TBU interface* (Master ports,
    // Translation, Prefetch, Invalidation, Register map) and, for the ports
    // of the slice, from *Colfax-TBU plan* (Slice boundary).

    localparam int WALK_LATENCY = 12;
    localparam int RESPONSE_LIMIT = 600;
    localparam int INVALIDATION_LIMIT = 2000;
    localparam int HIT_LATENCY = 6;

    // Configuration words of the slice window
    localparam logic [6:0] WORD_CPFI = 7'h46;

    // Clock
    logic   clk_tbu = 1'b0;
    longint cycle = 0;

    always #0.5 clk_tbu = ~clk_tbu;

    always @(posedge clk_tbu) begin
        cycle <= cycle + 1;
    end

    // Ports
    logic        rst_tbu_n = 1'b0;
    logic        m_req_valid = 1'b0;
    logic        m_req_ready;
    logic [47:0] m_req_va = '0;
    logic [15:0] m_req_ctx = '0;
    logic        m_rsp_valid;
    logic        m_rsp_ready = 1'b1;
    logic [39:0] m_rsp_pa;
    logic [7:0]  m_rsp_attr;
    logic        m_rsp_fault;
    logic        walk_req_valid;
    logic        walk_req_ready = 1'b1;
    logic [35:0] walk_req_vpn;
    logic [15:0] walk_req_ctx;
    logic        walk_req_demand;
    logic [2:0]  walk_req_tag;
    logic        fill_valid = 1'b0;
    logic [2:0]  fill_tag = '0;
    logic [63:0] fill_desc = '0;
    logic        inv_valid = 1'b0;
    logic [1:0]  inv_op = '0;
    logic [15:0] inv_ctx = '0;
    logic [35:0] inv_vpn = '0;
    logic        inv_done;
    logic        cfg_valid = 1'b0;
    logic        cfg_write = 1'b0;
    logic [6:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        cfg_error;
    logic [3:0]  scan_out;

    tbu_slice dut (
        .clk_tbu         (clk_tbu),
        .rst_tbu_n       (rst_tbu_n),
        .slice_id        (2'd0),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out),
        .m_req_valid     (m_req_valid),
        .m_req_ready     (m_req_ready),
        .m_req_va        (m_req_va),
        .m_req_ctx       (m_req_ctx),
        .m_rsp_valid     (m_rsp_valid),
        .m_rsp_ready     (m_rsp_ready),
        .m_rsp_pa        (m_rsp_pa),
        .m_rsp_attr      (m_rsp_attr),
        .m_rsp_fault     (m_rsp_fault),
        .walk_req_valid  (walk_req_valid),
        .walk_req_ready  (walk_req_ready),
        .walk_req_vpn    (walk_req_vpn),
        .walk_req_ctx    (walk_req_ctx),
        .walk_req_demand (walk_req_demand),
        .walk_req_tag    (walk_req_tag),
        .fill_valid      (fill_valid),
        .fill_slice      (2'd0),
        .fill_tag        (fill_tag),
        .fill_desc       (fill_desc),
        .fill_stale      (1'b0),
        .inv_valid       (inv_valid),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_error       (cfg_error)
    );

    // Errors of the current trial
    int trial_errors = 0;

    task automatic error(input string text);
        trial_errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Page tables of the TCU, one 4 KB page per descriptor unless
    // context_run gives the context aligned runs. Frames keep the low VPN
    // bits, as the descriptor rules for runs require.
    logic [2:0] context_run [logic [15:0]];

    function automatic logic [27:0] frame(input logic [15:0] ctx, input logic [35:0] vpn);
        return {ctx[7:0], vpn[19:0]};
    endfunction

    function automatic logic [7:0] attributes(input logic [15:0] ctx);
        return ctx[7:0] ^ 8'h5A;
    endfunction

    function automatic logic [63:0] descriptor(input logic [15:0] ctx, input logic [35:0] vpn);
        logic [2:0] run;
        run = context_run.exists(ctx) ? context_run[ctx] : 3'd0;
        return {24'h0, frame(ctx, vpn), attributes(ctx), run, 1'b1};
    endfunction

    // Main-TLB set of a page, as the plan gives it (Main TLB)
    function automatic logic [7:0] set_of(input logic [35:0] vpn, input logic [15:0] ctx);
        return vpn[9:2] ^ vpn[17:10] ^ vpn[25:18] ^ vpn[33:26] ^ {6'd0, vpn[35:34]} ^ ctx[7:0] ^ ctx[15:8];
    endfunction

    // Walk requests, answered on the fill bus after WALK_LATENCY cycles
    // unless held
    typedef struct {
        logic [15:0] ctx;
        logic [35:0] vpn;
        logic [2:0]  tag;
        logic        demand;
        longint      sent;
    } walk_t;

    walk_t  walk_log [$];
    walk_t  walk_pending [$];
    bit     walk_held [logic [51:0]];
    longint walk_release [logic [51:0]];
    longint last_walk_cycle = 0;

    always @(posedge clk_tbu) begin
        walk_t walk;
        if (rst_tbu_n && walk_req_valid && walk_req_ready) begin
            walk.ctx = walk_req_ctx;
            walk.vpn = walk_req_vpn;
            walk.tag = walk_req_tag;
            walk.demand = walk_req_demand;
            walk.sent = cycle;
            walk_log.push_back(walk);
            walk_pending.push_back(walk);
            last_walk_cycle = cycle;
            $display("walk cycle %0d: ctx %04h vpn %09h tag %0d %s", cycle, walk.ctx, walk.vpn, walk.tag,
                     walk.demand ? "demand" : "prefetch");
        end
    end

    function automatic int walked(input logic [15:0] ctx, input logic [35:0] vpn);
        int count = 0;
        foreach (walk_log[i]) begin
            if (walk_log[i].ctx == ctx && walk_log[i].vpn == vpn) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int prefetch_walks(input logic [15:0] ctx);
        int count = 0;
        foreach (walk_log[i]) begin
            if (walk_log[i].ctx == ctx && !walk_log[i].demand) begin
                count++;
            end
        end
        return count;
    endfunction

    // A held walk is answered only in the cycle that release_walk names
    function automatic void hold_walk(input logic [15:0] ctx, input logic [35:0] vpn);
        walk_held[{ctx, vpn}] = 1'b1;
    endfunction

    function automatic void release_walk(input logic [15:0] ctx, input logic [35:0] vpn, input longint at);
        walk_release[{ctx, vpn}] = at;
    endfunction

    // One fill per cycle, driven just after the falling edge
    always @(negedge clk_tbu) begin
        int pick;
        #0.1;
        pick = -1;
        foreach (walk_pending[i]) begin
            if (pick < 0) begin
                if (walk_held.exists({walk_pending[i].ctx, walk_pending[i].vpn})) begin
                    if (walk_release.exists({walk_pending[i].ctx, walk_pending[i].vpn})
                        && walk_release[{walk_pending[i].ctx, walk_pending[i].vpn}] <= cycle) begin
                        pick = i;
                    end
                end else if (walk_pending[i].sent + WALK_LATENCY <= cycle) begin
                    pick = i;
                end
            end
        end
        if (pick >= 0 && rst_tbu_n) begin
            fill_valid = 1'b1;
            fill_tag = walk_pending[pick].tag;
            fill_desc = descriptor(walk_pending[pick].ctx, walk_pending[pick].vpn);
            walk_held.delete({walk_pending[pick].ctx, walk_pending[pick].vpn});
            walk_release.delete({walk_pending[pick].ctx, walk_pending[pick].vpn});
            walk_pending.delete(pick);
        end else begin
            fill_valid = 1'b0;
        end
    end

    // Master: requests in order, responses checked in order against the
    // page tables
    typedef struct {
        int          id;
        logic [15:0] ctx;
        logic [35:0] vpn;
        longint      accepted;
    } request_t;

    request_t request_queue [$];
    request_t request_flight [$];
    longint   accepted_cycle [int];
    longint   response_latency [int];
    int       request_count = 0;
    longint   last_response_cycle = 0;

    function automatic int request(input logic [15:0] ctx, input logic [35:0] vpn);
        request_t entry;
        entry.id = request_count;
        entry.ctx = ctx;
        entry.vpn = vpn;
        entry.accepted = 0;
        request_queue.push_back(entry);
        request_count++;
        return entry.id;
    endfunction

    always @(negedge clk_tbu) begin
        #0.1;
        if (request_queue.size() != 0 && rst_tbu_n) begin
            m_req_valid = 1'b1;
            m_req_va = {request_queue[0].vpn, 12'h3C8};
            m_req_ctx = request_queue[0].ctx;
        end else begin
            m_req_valid = 1'b0;
        end
    end

    always @(posedge clk_tbu) begin
        request_t entry;
        if (rst_tbu_n && m_req_valid && m_req_ready) begin
            entry = request_queue.pop_front();
            entry.accepted = cycle;
            accepted_cycle[entry.id] = cycle;
            request_flight.push_back(entry);
        end
    end

    always @(posedge clk_tbu) begin
        request_t    entry;
        logic [39:0] expected_pa;
        if (rst_tbu_n && m_rsp_valid && m_rsp_ready) begin
            if (request_flight.size() == 0) begin
                error("response without a request");
            end else begin
                entry = request_flight.pop_front();
                expected_pa = {frame(entry.ctx, entry.vpn), 12'h3C8};
                response_latency[entry.id] = cycle - entry.accepted;
                last_response_cycle = cycle;
                $display("response cycle %0d: ctx %04h vpn %09h after %0d cycles", cycle, entry.ctx, entry.vpn,
                         cycle - entry.accepted);
                if (m_rsp_fault || m_rsp_pa !== expected_pa || m_rsp_attr !== attributes(entry.ctx)) begin
                    error($sformatf("ctx %04h vpn %09h: pa %010h attr %02h fault %0b, expected pa %010h attr %02h",
                                    entry.ctx, entry.vpn, m_rsp_pa, m_rsp_attr, m_rsp_fault, expected_pa,
                                    attributes(entry.ctx)));
                end
            end
        end
    end

    // Invalidation, as the top drives it: held until inv_done, dropped one
    // cycle after it
    bit     inv_seen_done = 1'b0;
    int     invalidations_done = 0;
    longint invalidation_raised = 0;

    task automatic invalidate(input logic [1:0] op, input logic [15:0] ctx, input logic [35:0] vpn);
        inv_valid = 1'b1;
        inv_op = op;
        inv_ctx = ctx;
        inv_vpn = vpn;
        invalidation_raised = cycle;
    endtask

    always @(posedge clk_tbu) begin
        if (rst_tbu_n && inv_valid && inv_done) begin
            inv_seen_done <= 1'b1;
        end
    end

    always @(negedge clk_tbu) begin
        if (inv_seen_done) begin
            inv_valid = 1'b0;
            inv_seen_done = 1'b0;
            invalidations_done++;
        end
    end

    task automatic wait_invalidation();
        while (inv_valid) begin
            @(negedge clk_tbu);
            if (cycle - invalidation_raised > INVALIDATION_LIMIT) begin
                error($sformatf("invalidation not completed in %0d cycles", INVALIDATION_LIMIT));
                inv_valid = 1'b0;
            end
        end
    endtask

    // Configuration read; the slice answers 2 to 4 cycles after cfg_valid
    task automatic read_register(input logic [6:0] word, output logic [31:0] data);
        int waited = 0;
        @(negedge clk_tbu);
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = word;
        @(posedge clk_tbu);
        @(negedge clk_tbu);
        cfg_valid = 1'b0;
        data = 'x;
        do begin
            @(posedge clk_tbu);
            waited++;
        end while (!cfg_ack && waited < 8);
        if (!cfg_ack || cfg_error) begin
            error($sformatf("configuration read of word %02h: ack %0b error %0b", word, cfg_ack, cfg_error));
        end
        data = cfg_rdata;
    endtask

    // Waits until every request is answered and the walk port has been quiet
    task automatic wait_quiet(input int cycles);
        longint start = cycle;
        do begin
            @(negedge clk_tbu);
            if (cycle - start > RESPONSE_LIMIT) begin
                error($sformatf("slice not quiet after %0d cycles: %0d requests, %0d walks open",
                                RESPONSE_LIMIT, request_queue.size() + request_flight.size(),
                                walk_pending.size()));
                return;
            end
        end while (request_queue.size() != 0 || request_flight.size() != 0 || walk_pending.size() != 0
                   || cycle - last_walk_cycle < cycles || cycle - last_response_cycle < cycles);
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) begin
            @(negedge clk_tbu);
        end
    endtask

    // Reset of the slice alone; the bench forgets everything in flight
    task automatic reset_slice();
        @(negedge clk_tbu);
        rst_tbu_n = 1'b0;
        inv_valid = 1'b0;
        inv_seen_done = 1'b0;
        cfg_valid = 1'b0;
        walk_log.delete();
        walk_pending.delete();
        walk_held.delete();
        walk_release.delete();
        request_queue.delete();
        request_flight.delete();
        accepted_cycle.delete();
        response_latency.delete();
        trial_errors = 0;
        wait_cycles(6);
        rst_tbu_n = 1'b1;
        do begin
            @(negedge clk_tbu);
        end while (!m_req_ready);
        last_walk_cycle = cycle;
        last_response_cycle = cycle;
    endtask
