// Self-checking top-level testbench of colfax_tbu

module tbu_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import tbu_ref_pkg::*;
    import tbu_bench_pkg::*;

    // Clocks and resets
    real  tbu_period = 1.176;
    real  fab_period = 2.0;
    real  fab_stretch = 0.0;
    logic clk_tbu = 1'b0;
    logic clk_fab = 1'b0;
    logic rst_tbu_n = 1'b1;
    logic rst_fab_n = 1'b1;

    // Master ports
    logic        m_req_valid [4];
    logic        m_req_ready [4];
    logic [47:0] m_req_va [4];
    logic [15:0] m_req_ctx [4];
    logic        m_rsp_valid [4];
    logic        m_rsp_ready [4];
    logic [39:0] m_rsp_pa [4];
    logic [7:0]  m_rsp_attr [4];
    logic        m_rsp_fault [4];
    logic        rsp_ready_q [4];

    // Walk and invalidation interfaces
    logic        walk_req_valid;
    logic        walk_req_ready;
    logic [3:0]  walk_req_id;
    logic [35:0] walk_req_vpn;
    logic [15:0] walk_req_ctx;
    logic        walk_rsp_valid;
    logic        walk_rsp_ready;
    logic [3:0]  walk_rsp_id;
    logic [63:0] walk_rsp_desc;
    logic        inv_req_valid;
    logic        inv_req_ready;
    logic [1:0]  inv_req_op;
    logic [15:0] inv_req_ctx;
    logic [35:0] inv_req_vpn;
    logic        walk_req_ready_q;
    logic        walk_rsp_valid_q;
    logic        inv_req_valid_q;

    // Register port
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    logic        scan_en;
    logic [18:0] scan_in;
    logic [18:0] scan_out;

    // The masters and the TCU are reset with the clk_tbu domain, so their side of
    // each handshake drops with the reset input.
    for (genvar p = 0; p < 4; p++) begin : g_master
        assign m_rsp_ready[p] = rsp_ready_q[p] & rst_tbu_n;
    end
    assign walk_req_ready = walk_req_ready_q & rst_tbu_n;
    assign walk_rsp_valid = walk_rsp_valid_q & rst_tbu_n;
    assign inv_req_valid = inv_req_valid_q & rst_tbu_n;

    // Single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    `TBU_TOP dut (
        .clk_tbu        (clk_tbu),
        .clk_fab        (clk_fab),
        .rst_tbu_n      (rst_tbu_n),
        .rst_fab_n      (rst_fab_n),
        .m0_req_valid   (m_req_valid[0]),
        .m0_req_ready   (m_req_ready[0]),
        .m0_req_va      (m_req_va[0]),
        .m0_req_ctx     (m_req_ctx[0]),
        .m0_rsp_valid   (m_rsp_valid[0]),
        .m0_rsp_ready   (m_rsp_ready[0]),
        .m0_rsp_pa      (m_rsp_pa[0]),
        .m0_rsp_attr    (m_rsp_attr[0]),
        .m0_rsp_fault   (m_rsp_fault[0]),
        .m1_req_valid   (m_req_valid[1]),
        .m1_req_ready   (m_req_ready[1]),
        .m1_req_va      (m_req_va[1]),
        .m1_req_ctx     (m_req_ctx[1]),
        .m1_rsp_valid   (m_rsp_valid[1]),
        .m1_rsp_ready   (m_rsp_ready[1]),
        .m1_rsp_pa      (m_rsp_pa[1]),
        .m1_rsp_attr    (m_rsp_attr[1]),
        .m1_rsp_fault   (m_rsp_fault[1]),
        .m2_req_valid   (m_req_valid[2]),
        .m2_req_ready   (m_req_ready[2]),
        .m2_req_va      (m_req_va[2]),
        .m2_req_ctx     (m_req_ctx[2]),
        .m2_rsp_valid   (m_rsp_valid[2]),
        .m2_rsp_ready   (m_rsp_ready[2]),
        .m2_rsp_pa      (m_rsp_pa[2]),
        .m2_rsp_attr    (m_rsp_attr[2]),
        .m2_rsp_fault   (m_rsp_fault[2]),
        .m3_req_valid   (m_req_valid[3]),
        .m3_req_ready   (m_req_ready[3]),
        .m3_req_va      (m_req_va[3]),
        .m3_req_ctx     (m_req_ctx[3]),
        .m3_rsp_valid   (m_rsp_valid[3]),
        .m3_rsp_ready   (m_rsp_ready[3]),
        .m3_rsp_pa      (m_rsp_pa[3]),
        .m3_rsp_attr    (m_rsp_attr[3]),
        .m3_rsp_fault   (m_rsp_fault[3]),
        .walk_req_valid (walk_req_valid),
        .walk_req_ready (walk_req_ready),
        .walk_req_id    (walk_req_id),
        .walk_req_vpn   (walk_req_vpn),
        .walk_req_ctx   (walk_req_ctx),
        .walk_rsp_valid (walk_rsp_valid),
        .walk_rsp_ready (walk_rsp_ready),
        .walk_rsp_id    (walk_rsp_id),
        .walk_rsp_desc  (walk_rsp_desc),
        .inv_req_valid  (inv_req_valid),
        .inv_req_ready  (inv_req_ready),
        .inv_req_op     (inv_req_op),
        .inv_req_ctx    (inv_req_ctx),
        .inv_req_vpn    (inv_req_vpn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run state
    string        test_name;
    int           seed;
    bit           running;
    longint       cycle;
    longint       fab_cycle;
    int           error_count;
    realtime      watchdog_limit;
    tbu_reference reference;
    tbu_random    rng;
    int           requests_per_page;
    int           workload_streams;
    int           paired_draws;
    logic [15:0]  range_sweep_ctx [4][8];
    logic [7:0]   range_sweep_attr [4][8];
    tbu_main_tlb  tlb_model [4];
    tbu_prefetch_model prefetch_model [4];

    // Master model
    typedef struct {
        logic [47:0] va;
        logic [15:0] ctx;
        int          ticket;
        int          delay;
        bit          measure;
        longint      accept_cycle;
        realtime     accept_time;
    } request_t;

    request_t      directed [4][$];
    request_t      pending [4][$];
    request_t      presented [4];
    bit            presenting [4];
    int            next_ticket [4];
    bit            ticket_done [int];
    int            ticket_latency [int];
    longint        ticket_accept [int];
    translation_t  ticket_response [int];
    tbu_stream_set streams [4];
    bit            stream_on [4];
    int            valid_percent [4];
    int            rsp_ready_percent [4];
    bit            rsp_hold [4];
    bit            valid_through_reset;
    longint        transfers [4];
    longint        window_transfers [4];
    bit            window_open;
    longint        head_valid_cycle [4];
    int            quiet_cycles [4];
    int            refused_cycles [4];
    int            stall_limit;
    bit            rsp_waiting [4];
    logic [48:0]   rsp_waiting_fields [4];
    int            latency_max;
    int            latency_min;
    int            latency_count;
    bit            bubble_before [4];
    int            bubbles [4];
    // AHB writes to each slice's range entries in flight, and the last one
    // that a reset of clk_fab cut, whose crossing may still land
    int            range_writes_open [4];
    realtime       range_write_cut [4];
    int            occupancy_before [4];
    longint        tbu_ready_cycle;

    // TCU model
    typedef struct {
        logic [3:0]  id;
        logic [15:0] ctx;
        logic [35:0] vpn;
        longint      due;
        logic [63:0] descriptor;
    } walk_t;

    typedef struct {
        int          op;
        logic [15:0] ctx;
        logic [35:0] vpn;
        int          id;
    } invalidation_t;

    walk_t         walks [$];
    walk_t         answer;
    bit            answering;
    bit            answer_bogus;
    walk_t         bogus [$];
    walk_t         recent [$];
    walk_t         lost_walks [$];
    int            walk_ready_percent;
    bit            tcu_hold_all;
    bit            tcu_hold [page_key_t];
    int            walks_seen [page_key_t];
    int            walks_answered [page_key_t];
    longint        walk_sent_cycle [page_key_t];
    longint        ctx_walk_cycle [logic [15:0]];
    longint        walk_requests;
    bit            walk_waiting;
    logic [55:0]   walk_waiting_fields;
    invalidation_t inv_queue [$];
    invalidation_t inv_current;
    bit            inv_open;
    longint        inv_raise_cycle;
    int            inv_limit;
    int            inv_gap;
    bit            inv_ready_before;
    longint        inv_completed [int];
    bit            stop_background;
    // Raised at each stop, so that a background thread still waiting when
    // the next one starts ends instead of running beside it
    int            background_generation;
    pfn_t          fresh_frame;

    // Reset tracking
    bit            tbu_in_reset;
    bit            tbu_first_edge;
    int            tbu_release_edges;
    int            tbu_reset_edges;
    bit            tbu_checks;
    realtime       tbu_reset_changed;
    bit            fab_in_reset;
    bit            fab_first_edge;
    int            fab_release_edges;
    int            fab_reset_edges;
    bit            fab_checks;

    // AHB-Lite master model
    typedef struct {
        logic [11:0] address;
        bit          write;
        logic [2:0]  size;
        logic [31:0] wdata;
        int          id;
        int          gap;
        bit          unchecked;
        realtime     start;
    } ahb_command_t;

    ahb_command_t    ahb_queue [$];
    ahb_command_t    ahb_address_phase;
    ahb_command_t    ahb_data_phase;
    bit              ahb_address_on;
    bit              ahb_data_on;
    bit              ahb_back_to_back;
    int              ahb_next_id;
    int              ahb_resp [int];
    logic [31:0]     ahb_rdata [int];
    tbu_slice_config ahb_pending_state [int];
    bit              ahb_drive_in_reset;
    bit              ahb_error_first;
    int              ahb_transfers;

    // TCU answer time in cycles, shortened by the tests that need quick walks
    int            walk_latency_low;
    int            walk_latency_high;

    localparam int AHB_OKAY = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_ABORTED = 2;
    localparam int AHB_IGNORED = 3;

    // Reporting
    function automatic void fail(string text);
        error_count++;
        $display("ERROR at %0.3f ns, clk_tbu cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function automatic void note(string text);
        $display("INFO  cycle %0d: %s", cycle, text);
    endfunction

    task automatic finish_run();
        running = 1'b0;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish(0);
    endtask

    // Clock generators
    task automatic run_tbu_clock();
        forever begin
            #(tbu_period / 2.0);
            clk_tbu = ~clk_tbu;
        end
    endtask

    task automatic run_fab_clock();
        #(0.37);
        forever begin
            #(fab_period / 2.0);
            clk_fab = 1'b1;
            #(fab_period / 2.0 + fab_stretch);
            fab_stretch = 0.0;
            clk_fab = 1'b0;
        end
    endtask

    task automatic run_watchdog();
        while ($realtime < watchdog_limit) begin
            #(1000.0);
            if (error_count >= 20) begin
                $display("stopping after 20 errors");
                finish_run();
            end
        end
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
    endtask

    // clk_tbu side
    always @(posedge clk_tbu) begin
        if (running) begin
            cycle = cycle + 1;
            track_tbu_reset();
            check_tbu_outputs();
            for (int p = 0; p < 4; p++) begin
                serve_port(p);
            end
            serve_walks();
            serve_invalidation();
        end
    end

    // A domain is in reset from the first edge that samples its reset input low
    // until two edges after the input rises.
    task automatic track_tbu_reset();
        tbu_first_edge = 1'b0;
        if (!rst_tbu_n) begin
            tbu_first_edge = !tbu_in_reset;
            tbu_in_reset = 1'b1;
            tbu_release_edges = 2;
        end else if (tbu_release_edges > 0) begin
            tbu_release_edges--;
        end else begin
            if (tbu_in_reset) begin
                tbu_ready_cycle = cycle;
            end
            tbu_in_reset = 1'b0;
        end
        if (tbu_in_reset) begin
            tbu_reset_edges = tbu_first_edge ? 1 : tbu_reset_edges + 1;
            if (tbu_reset_edges >= 3) begin
                tbu_checks = 1'b1;
            end
        end
        if (tbu_first_edge) begin
            reference.registers.reset($realtime);
        end
    endtask

    task automatic check_tbu_outputs();
        if (!tbu_checks) begin
            return;
        end
        for (int p = 0; p < 4; p++) begin
            if ($isunknown({m_req_ready[p], m_rsp_valid[p], m_rsp_fault[p]})) begin
                fail($sformatf("m%0d control output unknown", p));
            end
            if (m_rsp_valid[p] === 1'b1 && $isunknown({m_rsp_pa[p], m_rsp_attr[p]})) begin
                fail($sformatf("m%0d response fields unknown", p));
            end
        end
        if ($isunknown({walk_req_valid, walk_rsp_ready, inv_req_ready})) begin
            fail("walk or invalidation control output unknown");
        end
        if (walk_req_valid === 1'b1 && $isunknown({walk_req_id, walk_req_vpn, walk_req_ctx})) begin
            fail("walk request fields unknown");
        end
        if (tbu_in_reset) begin
            for (int p = 0; p < 4; p++) begin
                if (m_req_ready[p] !== 1'b0) begin
                    fail($sformatf("m%0d_req_ready high in clk_tbu reset (edge %0d of reset)",
                                   p, tbu_reset_edges));
                end
                if (!tbu_first_edge && m_rsp_valid[p] !== 1'b0) begin
                    fail($sformatf("m%0d_rsp_valid high in clk_tbu reset", p));
                end
            end
            if (walk_rsp_ready !== 1'b0) begin
                fail("walk_rsp_ready high in clk_tbu reset");
            end
            if (inv_req_ready !== 1'b0) begin
                fail("inv_req_ready high in clk_tbu reset");
            end
            if (!tbu_first_edge && walk_req_valid !== 1'b0) begin
                fail("walk_req_valid high in clk_tbu reset");
            end
        end else if (walk_rsp_ready !== 1'b1) begin
            fail("walk_rsp_ready low out of reset");
        end
    endtask

    // Master ports
    function automatic int ticket_key(int p, int ticket);
        return p * 16777216 + ticket;
    endfunction

    task automatic serve_port(int p);
        int occupancy;
        bit bubble_now;

        occupancy = pending[p].size();

        if (rsp_waiting[p] && !tbu_in_reset
            && (m_rsp_valid[p] !== 1'b1
                || {m_rsp_pa[p], m_rsp_attr[p], m_rsp_fault[p]} !== rsp_waiting_fields[p])) begin
            fail($sformatf("m%0d response withdrawn or changed before it was taken", p));
        end
        rsp_waiting[p] = m_rsp_valid[p] && !m_rsp_ready[p] && !tbu_in_reset;
        rsp_waiting_fields[p] = {m_rsp_pa[p], m_rsp_attr[p], m_rsp_fault[p]};

        if (tbu_in_reset) begin
            hold_port_in_reset(p);
            return;
        end

        // Response
        if (m_rsp_valid[p] && occupancy > 0 && head_valid_cycle[p] < 0) begin
            head_valid_cycle[p] = cycle;
        end
        if (m_rsp_valid[p] && m_rsp_ready[p]) begin
            if (occupancy == 0) begin
                fail($sformatf("m%0d response without a request", p));
            end else begin
                take_response(p);
            end
        end else if (pending[p].size() > 0 && m_rsp_ready[p]) begin
            quiet_cycles[p]++;
            if (quiet_cycles[p] > stall_limit) begin
                fail($sformatf("m%0d has waited %0d cycles for a response", p, quiet_cycles[p]));
                quiet_cycles[p] = 0;
            end
        end

        // Request. Ready low with room in the buffer is a bubble, which lasts
        // exactly one cycle. The count is taken from two edges back, because
        // ready follows the count with a register.
        if (m_req_ready[p] && occupancy >= 16) begin
            fail($sformatf("m%0d_req_ready high with 16 responses outstanding", p));
        end
        bubble_now = m_req_ready[p] === 1'b0 && occupancy_before[p] < 15 && occupancy < 15
                     && cycle - tbu_ready_cycle > 8;
        if (bubble_now) begin
            bubbles[p]++;
        end
        // A range write's cycle may meet an aged access's bubble, since
        // each is a cycle of its own
        if (bubble_now && bubble_before[p] && range_writes_open[p] == 0
            && $realtime - range_write_cut[p] > 40.0 * tbu_period) begin
            fail($sformatf("m%0d_req_ready low for two cycles with %0d responses outstanding", p,
                           occupancy));
        end
        bubble_before[p] = bubble_now;
        occupancy_before[p] = occupancy;
        if (m_req_valid[p] && !m_req_ready[p]) begin
            refused_cycles[p]++;
            if (refused_cycles[p] > stall_limit) begin
                fail($sformatf("m%0d request not taken for %0d cycles", p, refused_cycles[p]));
                refused_cycles[p] = 0;
            end
        end else begin
            refused_cycles[p] = 0;
        end
        if (m_req_valid[p] && m_req_ready[p]) begin
            presented[p].accept_cycle = cycle;
            presented[p].accept_time = $realtime;
            if (presented[p].ticket >= 0) begin
                ticket_accept[ticket_key(p, presented[p].ticket)] = cycle;
            end
            pending[p].push_back(presented[p]);
            presenting[p] = 1'b0;
        end
        next_request(p);
        drive_request(p);
        rsp_ready_q[p] <= !rsp_hold[p] && rng.chance(rsp_ready_percent[p]);
    endtask

    task automatic take_response(int p);
        request_t head;
        string    problem;
        int       latency;
        int       key;

        head = pending[p].pop_front();
        problem = reference.check(p, head.ctx, head.va, head.accept_time, m_rsp_pa[p],
                                  m_rsp_attr[p], m_rsp_fault[p]);
        if (problem != "") begin
            fail($sformatf("m%0d response to the request accepted in cycle %0d: %s", p,
                           head.accept_cycle, problem));
        end
        latency = int'(head_valid_cycle[p] - head.accept_cycle);
        if (head.measure) begin
            latency_count++;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency < latency_min) begin
                latency_min = latency;
            end
        end
        if (head.ticket >= 0) begin
            key = ticket_key(p, head.ticket);
            ticket_done[key] = 1'b1;
            ticket_latency[key] = latency;
            ticket_response[key] = '{fault: m_rsp_fault[p], attr: m_rsp_attr[p],
                                     pfn: m_rsp_pa[p][39:12]};
        end
        transfers[p]++;
        if (window_open) begin
            window_transfers[p]++;
        end
        head_valid_cycle[p] = -1;
        quiet_cycles[p] = 0;
    endtask

    task automatic next_request(int p);
        request_t    request;
        logic [15:0] ctx;
        logic [47:0] va;

        if (presenting[p]) begin
            return;
        end
        if (directed[p].size() > 0) begin
            request = directed[p][0];
            if (request.delay > 0) begin
                request.delay--;
                directed[p][0] = request;
            end else begin
                presented[p] = directed[p].pop_front();
                presenting[p] = 1'b1;
            end
        end else if (stream_on[p] && rng.chance(valid_percent[p])) begin
            streams[p].next(ctx, va);
            request.va = va;
            request.ctx = ctx;
            request.ticket = -1;
            request.delay = 0;
            request.measure = 1'b0;
            presented[p] = request;
            presenting[p] = 1'b1;
        end
    endtask

    // Fields are random while valid is low, so a design that looks at them then is caught
    task automatic drive_request(int p);
        logic [63:0] noise;
        noise = rng.next();
        m_req_valid[p] <= presenting[p];
        m_req_va[p] <= presenting[p] ? presented[p].va : noise[47:0];
        m_req_ctx[p] <= presenting[p] ? presented[p].ctx : noise[63:48];
    endtask

    // A master in reset loses its outstanding requests. It either keeps its next
    // request on the port or raises it so that the first edge after the reset
    // samples it.
    task automatic hold_port_in_reset(int p);
        bit last_edge;
        if (tbu_first_edge) begin
            for (int i = 0; i < pending[p].size(); i++) begin
                if (pending[p][i].ticket >= 0) begin
                    ticket_done[ticket_key(p, pending[p][i].ticket)] = 1'b1;
                    ticket_latency[ticket_key(p, pending[p][i].ticket)] = -1;
                end
            end
            pending[p].delete();
            head_valid_cycle[p] = -1;
            quiet_cycles[p] = 0;
            transfers[p] = 0;
        end
        last_edge = rst_tbu_n && tbu_release_edges == 0;
        if (last_edge) begin
            next_request(p);
            drive_request(p);
            rsp_ready_q[p] <= !rsp_hold[p] && rng.chance(rsp_ready_percent[p]);
        end else begin
            m_req_valid[p] <= valid_through_reset && presenting[p];
            rsp_ready_q[p] <= 1'b0;
        end
    endtask

    // TCU: walks
    function automatic bit walk_id_outstanding(logic [3:0] id);
        if (answering && !answer_bogus && answer.id == id) begin
            return 1'b1;
        end
        foreach (walks[i]) begin
            if (walks[i].id == id) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic serve_walks();
        walk_t     walk;
        page_key_t key;
        int        candidates [$];
        int        same_page;

        if (tbu_in_reset) begin
            if (tbu_first_edge) begin
                lost_walks = walks;
                if (answering && !answer_bogus) begin
                    lost_walks.push_back(answer);
                end
                recent.delete();
                walks.delete();
                answering = 1'b0;
                walk_waiting = 1'b0;
            end
            walk_rsp_valid_q <= 1'b0;
            walk_req_ready_q <= (rst_tbu_n && tbu_release_edges == 0)
                                && rng.chance(walk_ready_percent);
            return;
        end

        // Request from the top
        if (walk_waiting && (walk_req_valid !== 1'b1
                             || {walk_req_id, walk_req_vpn, walk_req_ctx} !== walk_waiting_fields)) begin
            fail("walk request withdrawn or changed before it was taken");
        end
        walk_waiting = walk_req_valid && !walk_req_ready;
        walk_waiting_fields = {walk_req_id, walk_req_vpn, walk_req_ctx};
        if (walk_req_valid && walk_req_ready) begin
            key = page_key(walk_req_ctx, walk_req_vpn);
            if (walk_id_outstanding(walk_req_id)) begin
                fail($sformatf("walk ID %0d sent again while outstanding", walk_req_id));
            end
            same_page = 0;
            foreach (walks[i]) begin
                if (page_key(walks[i].ctx, walks[i].vpn) == key) begin
                    same_page++;
                end
            end
            if (same_page >= 4) begin
                fail($sformatf("five walks outstanding for ctx %04h vpn %09h", walk_req_ctx,
                               walk_req_vpn));
            end
            walk.id = walk_req_id;
            walk.ctx = walk_req_ctx;
            walk.vpn = walk_req_vpn;
            walk.due = cycle + rng.range(walk_latency_low, walk_latency_high);
            walk.descriptor = 64'h0;
            walks.push_back(walk);
            walk_requests++;
            walks_seen[key] = walks_seen.exists(key) ? walks_seen[key] + 1 : 1;
            walk_sent_cycle[key] = cycle;
            ctx_walk_cycle[walk_req_ctx] = cycle;
        end

        // Response to the top
        if (answering && walk_rsp_valid && walk_rsp_ready) begin
            if (!answer_bogus) begin
                key = page_key(answer.ctx, answer.vpn);
                walks_answered[key] = walks_answered.exists(key) ? walks_answered[key] + 1 : 1;
                recent.push_back(answer);
                if (recent.size() > 16) begin
                    void'(recent.pop_front());
                end
            end
            answering = 1'b0;
        end
        if (!answering) begin
            while (bogus.size() > 0 && !answering) begin
                answer = bogus.pop_front();
                if (!walk_id_outstanding(answer.id)) begin
                    answering = 1'b1;
                    answer_bogus = 1'b1;
                end
            end
        end
        if (!answering && !tcu_hold_all) begin
            foreach (walks[i]) begin
                if (walks[i].due <= cycle && !tcu_hold.exists(page_key(walks[i].ctx, walks[i].vpn))) begin
                    candidates.push_back(i);
                end
            end
            if (candidates.size() > 0) begin
                walk = walks[candidates[rng.below(candidates.size())]];
                foreach (walks[i]) begin
                    if (walks[i].id == walk.id) begin
                        walks.delete(i);
                        break;
                    end
                end
                walk.descriptor = reference.tables.descriptor(walk.ctx, walk.vpn);
                answer = walk;
                answering = 1'b1;
                answer_bogus = 1'b0;
            end
        end
        // A response for an ID that is not outstanding must not meet a new walk with
        // that ID on the same edge, so no walk is taken while one is presented.
        walk_rsp_valid_q <= answering;
        walk_rsp_id <= answer.id;
        walk_rsp_desc <= answer.descriptor;
        walk_req_ready_q <= !(answering && answer_bogus) && rng.chance(walk_ready_percent);
    endtask

    // TCU: invalidations
    task automatic serve_invalidation();
        if (tbu_in_reset) begin
            if (tbu_first_edge && inv_open) begin
                inv_queue.push_front(inv_current);
                inv_open = 1'b0;
            end
            inv_req_valid_q <= 1'b0;
            inv_ready_before = 1'b0;
            return;
        end

        if (inv_req_ready) begin
            if (inv_ready_before) begin
                fail("inv_req_ready high in two cycles in a row");
            end
            if (!inv_open) begin
                fail("inv_req_ready high with no invalidation open");
            end else begin
                reference.tables.complete(inv_current.id);
                inv_completed[inv_current.id] = cycle;
                inv_open = 1'b0;
            end
        end
        inv_ready_before = inv_req_ready;

        if (inv_open && cycle - inv_raise_cycle > inv_limit) begin
            fail($sformatf("invalidation %0d (op %0d) open for %0d cycles", inv_current.id,
                           inv_current.op, cycle - inv_raise_cycle));
            inv_raise_cycle = cycle;
        end

        if (!inv_open && inv_queue.size() > 0) begin
            if (inv_gap > 0) begin
                inv_gap--;
            end else begin
                inv_current = inv_queue.pop_front();
                inv_open = 1'b1;
                inv_raise_cycle = cycle;
                inv_gap = rng.below(3);
            end
        end
        inv_req_valid_q <= inv_open;
        inv_req_op <= 2'(inv_current.op);
        inv_req_ctx <= inv_current.ctx;
        inv_req_vpn <= inv_current.vpn;
    endtask

    // clk_fab side
    always @(posedge clk_fab) begin
        if (running) begin
            fab_cycle = fab_cycle + 1;
            track_fab_reset();
            check_ahb_outputs();
            serve_ahb();
        end
    end

    task automatic track_fab_reset();
        fab_first_edge = 1'b0;
        if (!rst_fab_n) begin
            fab_first_edge = !fab_in_reset;
            fab_in_reset = 1'b1;
            fab_release_edges = 2;
        end else if (fab_release_edges > 0) begin
            fab_release_edges--;
        end else begin
            fab_in_reset = 1'b0;
        end
        if (fab_in_reset) begin
            fab_reset_edges = fab_first_edge ? 1 : fab_reset_edges + 1;
            if (fab_reset_edges >= 3) begin
                fab_checks = 1'b1;
            end
        end
    endtask

    task automatic check_ahb_outputs();
        if (!fab_checks) begin
            return;
        end
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
            fail("ahb_hreadyout or ahb_hresp unknown");
            return;
        end
        if (fab_in_reset) begin
            if (!ahb_hreadyout) begin
                fail("ahb_hreadyout low in clk_fab reset");
            end
            if (!fab_first_edge && ahb_hresp) begin
                fail("ahb_hresp ERROR in clk_fab reset");
            end
            ahb_error_first = 1'b0;
            return;
        end
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
            fail("ERROR response did not end in its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !ahb_error_first) begin
            fail("ERROR response without its first cycle");
        end
        if (!ahb_data_on && (!ahb_hreadyout || ahb_hresp)) begin
            fail("ahb_hreadyout low or ERROR with no transfer in its data phase");
        end
        if (ahb_data_on && ahb_hreadyout && !ahb_hresp && !ahb_data_phase.write
            && $isunknown(ahb_hrdata)) begin
            fail("ahb_hrdata unknown at the end of a read");
        end
        ahb_error_first = ahb_hresp && !ahb_hreadyout;
    endtask

    task automatic abort_ahb();
        if (ahb_data_on) begin
            finish_ahb(ahb_data_phase, AHB_ABORTED, 32'h0);
        end
        if (ahb_address_on) begin
            finish_ahb(ahb_address_phase, AHB_ABORTED, 32'h0);
        end
        ahb_data_on = 1'b0;
        ahb_address_on = 1'b0;
        ahb_back_to_back = 1'b0;
    endtask

    task automatic serve_ahb();
        bit          master_in_reset;
        logic [63:0] noise;

        master_in_reset = fab_in_reset && !(rst_fab_n && fab_release_edges == 0);
        if (master_in_reset && !(ahb_drive_in_reset && !rst_fab_n)) begin
            abort_ahb();
            noise = rng.next();
            ahb_hsel <= noise[0];
            ahb_htrans <= 2'b00;
            ahb_haddr <= noise[15:4];
            ahb_hwrite <= noise[1];
            ahb_hsize <= 3'd2;
            return;
        end

        // Data phase ends
        if (ahb_data_on && ahb_hreadyout) begin
            finish_ahb(ahb_data_phase, fab_in_reset ? AHB_IGNORED : int'(ahb_hresp), ahb_hrdata);
            ahb_data_on = 1'b0;
        end

        // Address phase taken
        if (ahb_address_on && ahb_hready) begin
            ahb_data_phase = ahb_address_phase;
            ahb_data_on = 1'b1;
            ahb_address_on = 1'b0;
            ahb_hwdata <= ahb_data_phase.wdata;
        end

        // Next address phase
        ahb_back_to_back = ahb_data_on;
        if (!ahb_address_on && ahb_queue.size() > 0) begin
            if (ahb_queue[0].gap > 0) begin
                ahb_command_t head;
                head = ahb_queue[0];
                head.gap--;
                ahb_queue[0] = head;
            end else begin
                ahb_address_phase = ahb_queue.pop_front();
                ahb_address_phase.start = $realtime;
                ahb_address_on = 1'b1;
                if (is_range_write(ahb_address_phase)) begin
                    range_writes_open[range_write_slice(ahb_address_phase)]++;
                end
                if (ahb_address_phase.write && ahb_address_phase.size == 3'd2) begin
                    ahb_pending_state[ahb_address_phase.id] = reference.registers.begin_write(
                        ahb_address_phase.address, ahb_address_phase.wdata, $realtime);
                end
            end
        end
        noise = rng.next();
        if (ahb_address_on) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= (ahb_back_to_back && noise[0]) ? 2'b11 : 2'b10;
            ahb_haddr <= ahb_address_phase.address;
            ahb_hwrite <= ahb_address_phase.write;
            ahb_hsize <= ahb_address_phase.size;
        end else begin
            ahb_hsel <= noise[1];
            ahb_htrans <= 2'b00;
            ahb_haddr <= noise[15:4];
            ahb_hwrite <= noise[2];
            ahb_hsize <= 3'd2;
        end
    endtask

    // Every OKAY or ERROR is checked against the register map. The state of the
    // clk_tbu domain is taken as known only when its reset input has been steady
    // for a while around the transfer.
    // Writes to words 0x00 to 0x1C of a slice's eight range entries
    function automatic bit is_range_write(ahb_command_t command);
        return command.write && command.address >= 12'h400 && command.address[8] == 1'b0;
    endfunction

    function automatic int range_write_slice(ahb_command_t command);
        return int'((command.address - 12'h400) >> 9);
    endfunction

    task automatic finish_ahb(ahb_command_t command, int resp, logic [31:0] rdata);
        register_kind_t kind;
        bit             settled;
        bit             tbu_up;
        logic [31:0]    expected;
        realtime        margin;

        ahb_resp[command.id] = resp;
        ahb_rdata[command.id] = rdata;
        ahb_transfers++;
        if (is_range_write(command)) begin
            range_writes_open[range_write_slice(command)]--;
            if (resp == AHB_ABORTED || resp == AHB_IGNORED) begin
                range_write_cut[range_write_slice(command)] = $realtime;
            end
        end
        if (ahb_pending_state.exists(command.id)) begin
            reference.registers.end_write(command.address, ahb_pending_state[command.id],
                                          resp == AHB_OKAY, $realtime);
            ahb_pending_state.delete(command.id);
        end
        if (resp == AHB_ABORTED || resp == AHB_IGNORED || command.unchecked) begin
            return;
        end

        kind = register_kind(command.address);
        margin = 12.0 * ((fab_period > tbu_period) ? fab_period : tbu_period) + 10.0;
        settled = tbu_reset_changed < command.start - margin;
        tbu_up = rst_tbu_n;
        if (kind == REG_OUTSIDE || command.size != 3'd2) begin
            if (resp != AHB_ERROR) begin
                fail($sformatf("AHB %s of %03h size %0d: OKAY where ERROR is due",
                               command.write ? "write" : "read", command.address, command.size));
            end
            return;
        end
        if (kind == REG_ID || kind == REG_STATUS) begin
            if (resp != AHB_OKAY) begin
                fail($sformatf("AHB access to %03h: ERROR", command.address));
            end else if (!command.write) begin
                expected = (kind == REG_ID) ? ID_VALUE : {31'h0, tbu_up};
                if (kind == REG_STATUS && !settled) begin
                    expected[0] = rdata[0];
                end
                if (rdata !== expected) begin
                    fail($sformatf("AHB read of %03h: %08h, expected %08h", command.address,
                                   rdata, expected));
                end
            end
            return;
        end
        if (!settled) begin
            return;
        end
        if (!tbu_up) begin
            if (resp != AHB_ERROR) begin
                fail($sformatf("AHB access to %03h in clk_tbu reset: OKAY", command.address));
            end
            return;
        end
        if (resp != AHB_OKAY) begin
            fail($sformatf("AHB %s of %03h: ERROR", command.write ? "write" : "read",
                           command.address));
            return;
        end
        if (!command.write && kind == REG_CONFIG) begin
            expected = reference.registers.expected_read(command.address);
            if (rdata !== expected) begin
                fail($sformatf("AHB read of %03h: %08h, expected %08h", command.address, rdata,
                               expected));
            end
        end
    endtask

    // Common test steps
    task automatic wait_tbu(int cycles);
        repeat (cycles) @(negedge clk_tbu);
    endtask

    task automatic wait_fab(int cycles);
        repeat (cycles) @(negedge clk_fab);
    endtask

    function automatic int request(int p, logic [15:0] ctx, logic [47:0] va, bit measure = 1'b0,
                                   int delay = 0);
        request_t entry;
        entry.va = va;
        entry.ctx = ctx;
        entry.ticket = next_ticket[p];
        entry.delay = delay;
        entry.measure = measure;
        entry.accept_cycle = 0;
        entry.accept_time = 0.0;
        next_ticket[p]++;
        directed[p].push_back(entry);
        return entry.ticket;
    endfunction

    function automatic bit ticket_finished(int p, int ticket);
        return ticket_done.exists(ticket_key(p, ticket));
    endfunction

    task automatic wait_ticket(int p, int ticket, int limit, output int latency);
        longint start;
        start = cycle;
        latency = -1;
        while (!ticket_finished(p, ticket)) begin
            @(negedge clk_tbu);
            if (cycle - start > limit) begin
                fail($sformatf("m%0d request %0d not answered within %0d cycles", p, ticket, limit));
                return;
            end
        end
        latency = ticket_latency[ticket_key(p, ticket)];
    endtask

    task automatic translate(int p, logic [15:0] ctx, logic [35:0] vpn, output int latency,
                             input int limit = 3000, input bit measure = 1'b0);
        int ticket;
        logic [11:0] offset;
        offset = 12'(rng.below(1024) * 4);
        ticket = request(p, ctx, {vpn, offset}, measure);
        wait_ticket(p, ticket, limit, latency);
    endtask

    // A quiet request to a page that must still be cached, so it hits with the
    // exact hit latency
    task automatic expect_hit(int p, logic [15:0] ctx, logic [35:0] vpn, string what);
        int latency;
        translate(p, ctx, vpn, latency, 400);
        if (latency != 6) begin
            fail($sformatf("m%0d %s: ctx %04h vpn %09h answered after %0d cycles, a hit takes 6",
                           p, what, ctx, vpn, latency));
        end
    endtask

    // A random page of the given main-TLB bank and set. The set hash is linear
    // in vpn[9:2], so those bits are corrected last.
    function automatic logic [35:0] page_in_set(logic [15:0] ctx, logic [1:0] bank,
                                                logic [7:0] set);
        logic [35:0] vpn;
        vpn = 36'(rng.next());
        vpn[1:0] = bank;
        vpn[9:2] = vpn[9:2] ^ tlb_set(vpn, ctx) ^ set;
        return vpn;
    endfunction

    task automatic set_prefetch(bit enable);
        for (int s = 0; s < 4; s++) begin
            ahb_write(slice_register(s, OFFSET_SCTRL), {30'h0, 1'b1, enable});
        end
    endtask

    function automatic bit port_idle(int p);
        return !presenting[p] && directed[p].size() == 0 && pending[p].size() == 0;
    endfunction

    task automatic quiesce(int limit = 20000);
        longint start;
        bit     idle;
        for (int p = 0; p < 4; p++) begin
            stream_on[p] = 1'b0;
        end
        start = cycle;
        do begin
            @(negedge clk_tbu);
            idle = !inv_open && inv_queue.size() == 0 && !tbu_in_reset;
            for (int p = 0; p < 4; p++) begin
                idle = idle && port_idle(p);
            end
            if (cycle - start > limit) begin
                fail("the block did not drain");
                return;
            end
        end while (!idle);
    endtask

    task automatic set_traffic(int valid_pct, int ready_pct);
        for (int p = 0; p < 4; p++) begin
            valid_percent[p] = valid_pct;
            rsp_ready_percent[p] = ready_pct;
        end
    endtask

    function automatic logic [35:0] stream_start(int p, int s);
        return (36'(p) << 24) | (36'(s) << 18) | (36'(rng.below(256)) << 4) | 36'(rng.below(16));
    endfunction

    // Invalidations and table changes
    function automatic int begin_invalidation();
        return reference.tables.open_invalidation();
    endfunction

    function automatic void raise_invalidation(int id, int op, logic [15:0] ctx, logic [35:0] vpn);
        invalidation_t entry;
        entry.op = op;
        entry.ctx = ctx;
        entry.vpn = vpn;
        entry.id = id;
        inv_queue.push_back(entry);
    endfunction

    function automatic int invalidate(int op, logic [15:0] ctx, logic [35:0] vpn);
        int id;
        id = begin_invalidation();
        raise_invalidation(id, op, ctx, vpn);
        return id;
    endfunction

    function automatic bit invalidation_done(int id);
        return reference.tables.completed.exists(id);
    endfunction

    task automatic wait_invalidation(int id, int limit);
        longint start;
        start = cycle;
        while (!invalidation_done(id)) begin
            @(negedge clk_tbu);
            if (cycle - start > limit) begin
                fail($sformatf("invalidation %0d not complete within %0d cycles", id, limit));
                return;
            end
        end
    endtask

    function automatic pfn_t fresh_frames();
        fresh_frame = fresh_frame + 28'h10;
        return fresh_frame;
    endfunction

    // New frames for the aligned 16-page run of vpn
    function automatic void remap_run(int id, logic [15:0] ctx, logic [35:0] vpn);
        logic [63:0] noise;
        noise = rng.next();
        reference.tables.remap_run(ctx, vpn, 4, fresh_frames(), noise[7:0], id);
    endfunction

    // One page gets its own descriptor. The rest of its 16-page block keeps its
    // frames but is described page by page, because the run is broken.
    function automatic void remap_page(int id, logic [15:0] ctx, logic [35:0] vpn,
                                       logic [63:0] descriptor);
        logic [35:0] first;
        logic [63:0] old;
        first = {vpn[35:4], 4'h0};
        for (int k = 0; k < 16; k++) begin
            old = reference.tables.descriptor(ctx, first + 36'(k));
            if (old[0]) begin
                old[3:1] = 3'd0;
                reference.tables.set_descriptor(ctx, first + 36'(k), old, id);
            end
        end
        reference.tables.set_descriptor(ctx, vpn, descriptor, id);
    endfunction

    // A page invalidation covers the whole run only when the page is described as
    // part of a 16-page run. Otherwise only the page itself gets new frames.
    function automatic void remap_under_page_invalidation(int id, logic [15:0] ctx,
                                                          logic [35:0] vpn);
        logic [63:0] current;
        current = reference.tables.descriptor(ctx, vpn);
        if (current[0] && current[3:1] == 3'd4) begin
            remap_run(id, ctx, vpn);
        end else begin
            remap_page(id, ctx, vpn, fresh_page_descriptor());
        end
    endfunction

    function automatic logic [63:0] fresh_page_descriptor();
        logic [63:0] noise;
        noise = rng.next();
        return make_descriptor(1'b1, 0, noise[7:0], fresh_frames() + 28'(noise[11:8]), 24'h0);
    endfunction

    function automatic logic [63:0] fault_descriptor();
        logic [63:0] noise;
        noise = rng.next();
        return {noise[63:1], 1'b0};
    endfunction

    // Resets
    // The integration notes ask for 16 cycles of reset with the clock running
    task automatic pulse_tbu_reset(int edges);
        if (edges < 16) begin
            edges = 16;
        end
        @(posedge clk_tbu);
        #(tbu_period * real'(rng.range(10, 90)) / 100.0);
        valid_through_reset = rng.chance(50);
        rst_tbu_n = 1'b0;
        tbu_reset_changed = $realtime;
        repeat (edges) @(posedge clk_tbu);
        #(tbu_period * real'(rng.range(10, 90)) / 100.0);
        rst_tbu_n = 1'b1;
        tbu_reset_changed = $realtime;
    endtask

    task automatic pulse_fab_reset(int edges);
        if (edges < 16) begin
            edges = 16;
        end
        @(posedge clk_fab);
        #(fab_period * real'(rng.range(10, 90)) / 100.0);
        rst_fab_n = 1'b0;
        repeat (edges) @(posedge clk_fab);
        #(fab_period * real'(rng.range(10, 90)) / 100.0);
        rst_fab_n = 1'b1;
    endtask

    // Register access
    function automatic int ahb_push(logic [11:0] address, bit write, logic [31:0] wdata,
                                    logic [2:0] size = 3'd2, int gap = 0, bit unchecked = 1'b0);
        ahb_command_t command;
        command.address = address;
        command.write = write;
        command.size = size;
        command.wdata = wdata;
        command.id = ahb_next_id;
        command.gap = gap;
        command.unchecked = unchecked;
        command.start = 0.0;
        ahb_next_id++;
        ahb_queue.push_back(command);
        return command.id;
    endfunction

    task automatic ahb_wait(int id, output logic [31:0] rdata, output int resp);
        longint start;
        start = fab_cycle;
        while (!ahb_resp.exists(id)) begin
            @(negedge clk_fab);
            if (fab_cycle - start > 2000) begin
                fail($sformatf("AHB transfer %0d not answered within 2000 clk_fab cycles", id));
                resp = AHB_ABORTED;
                rdata = 32'h0;
                return;
            end
        end
        resp = ahb_resp[id];
        rdata = ahb_rdata[id];
    endtask

    task automatic ahb_transfer(logic [11:0] address, bit write, logic [31:0] wdata,
                                output logic [31:0] rdata, output int resp,
                                input logic [2:0] size = 3'd2);
        ahb_wait(ahb_push(address, write, wdata, size, rng.below(3)), rdata, resp);
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        logic [31:0] rdata;
        int          resp;
        ahb_transfer(address, 1'b1, data, rdata, resp);
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
        int resp;
        ahb_transfer(address, 1'b0, 32'h0, data, resp);
    endtask

    task automatic wait_tbu_running(int limit = 400);
        logic [31:0] status;
        for (int i = 0; i < limit; i++) begin
            ahb_read(ADDR_STATUS, status);
            if (status[0]) begin
                return;
            end
        end
        fail("STATUS.TBU_RUN did not rise");
    endtask

    task automatic write_range_entry(int slice, int entry, logic [35:0] base, logic [35:0] limit,
                                     pfn_t pfn, logic [15:0] ctx, logic [7:0] attr, bit valid);
        ahb_write(entry_register(slice, entry, OFFSET_RCTRL), 32'h0);
        ahb_write(entry_register(slice, entry, OFFSET_RBASE), base[31:0]);
        ahb_write(entry_register(slice, entry, OFFSET_RBASEH), {28'h0, base[35:32]});
        ahb_write(entry_register(slice, entry, OFFSET_RLIM), limit[31:0]);
        ahb_write(entry_register(slice, entry, OFFSET_RLIMH), {28'h0, limit[35:32]});
        ahb_write(entry_register(slice, entry, OFFSET_RPFN), {4'h0, pfn});
        ahb_write(entry_register(slice, entry, OFFSET_RCTX), {8'h0, attr, ctx});
        ahb_write(entry_register(slice, entry, OFFSET_RCTRL), {31'h0, valid});
    endtask

    // CXLAT counts every response transferred since the clk_tbu reset
    task automatic check_counters();
        logic [31:0] value;
        for (int s = 0; s < 4; s++) begin
            ahb_read(slice_register(s, OFFSET_CXLAT), value);
            if (value !== 32'(transfers[s])) begin
                fail($sformatf("CXLAT of slice %0d reads %0d, %0d responses were transferred",
                               s, value, transfers[s]));
            end
        end
    endtask

    // Throughput window
    task automatic measure_window(int cycles, output real lowest, output real rates [4]);
        longint start;
        for (int p = 0; p < 4; p++) begin
            window_transfers[p] = 0;
        end
        window_open = 1'b1;
        start = cycle;
        wait_tbu(cycles);
        window_open = 1'b0;
        lowest = 1.0e9;
        for (int p = 0; p < 4; p++) begin
            rates[p] = real'(window_transfers[p]) / real'(cycle - start);
            if (rates[p] < lowest) begin
                lowest = rates[p];
            end
        end
        note($sformatf("window of %0d cycles: %0.3f %0.3f %0.3f %0.3f transfers per cycle",
                       cycle - start, rates[0], rates[1], rates[2], rates[3]));
    endtask

    // Workload invalidations, mostly single pages
    task automatic background_invalidations(int low, int high);
        int          kind;
        int          p;
        int          s;
        int          id;
        logic [15:0] ctx;
        logic [35:0] vpn;
        logic [63:0] noise;
        int          generation;
        generation = background_generation;
        while (!stop_background && generation == background_generation) begin
            wait_tbu(rng.range(low, high));
            if (stop_background || generation != background_generation) begin
                break;
            end
            kind = rng.below(100);
            p = rng.below(4);
            s = rng.below(streams[p].count());
            ctx = streams[p].ctx[s];
            vpn = streams[p].page_of(s);
            noise = rng.next();
            if (kind < 45) begin
                void'(invalidate(INV_PAGE, 16'h0FFF, noise[35:0]));
            end else if (kind < 70) begin
                void'(invalidate(INV_PAGE, ctx, vpn - 36'd40));
            end else if (kind < 75) begin
                void'(invalidate(INV_CONTEXT, 16'h0FFE, 36'h0));
            end else begin
                vpn = vpn + 36'(rng.below(48));
                id = begin_invalidation();
                remap_under_page_invalidation(id, ctx, vpn);
                raise_invalidation(id, INV_PAGE, ctx, vpn);
            end
        end
    endtask

    // Context invalidations of a context that no stream uses, at the
    // workload's rate. Each scans every set, so one is open for about a third
    // of the time.
    task automatic background_context_invalidations(int low, int high);
        int          generation;
        generation = background_generation;
        while (!stop_background && generation == background_generation) begin
            wait_tbu(rng.range(low, high));
            if (stop_background || generation != background_generation) begin
                break;
            end
            void'(invalidate(INV_CONTEXT, 16'h0FFE, 36'h0));
        end
    endtask

    task automatic start_streams(int p, logic [15:0] ctx_base, int count, int per_page);
        streams[p].clear();
        for (int s = 0; s < count; s++) begin
            streams[p].add(ctx_base + 16'(16 * p) + 16'(s % 2), stream_start(p, s), per_page);
        end
        stream_on[p] = 1'b1;
    endtask

    // Quiet hit latency, one request at a time to pages already translated
    task automatic hit_latency_port(int p, logic [15:0] ctx, logic [35:0] first);
        int latency;
        for (int k = 0; k < 12; k++) begin
            translate(p, ctx, first + 36'(k), latency);
        end
        wait_tbu(20);
        for (int pass = 0; pass < 3; pass++) begin
            for (int k = 0; k < 12; k++) begin
                translate(p, ctx, first + 36'(k), latency, 200, 1'b1);
                wait_tbu(rng.range(8, 14));
            end
        end
    endtask

    task automatic hit_latency_phase(logic [15:0] ctx_base);
        fork
            hit_latency_port(0, ctx_base, 36'h00_0800_0000);
            hit_latency_port(1, ctx_base + 16'd16, 36'h00_0900_0000);
            hit_latency_port(2, ctx_base + 16'd32, 36'h00_0A00_0000);
            hit_latency_port(3, ctx_base + 16'd48, 36'h00_0B00_0000);
        join
    endtask

    // Pairs of main-TLB sets one address bit apart in every bank, on pages with
    // random VPN and context bits. Each page is translated once and then
    // requested again, and must hit, because no two of them share a set.
    task automatic set_lines_port(int p, logic [15:0] ctx);
        logic [35:0] pages [$];
        logic [7:0]  set;
        int          latency;
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hC4);
        for (int bank = 0; bank < 4; bank++) begin
            for (int base = 0; base < 2; base++) begin
                for (int bit_index = -1; bit_index < 8; bit_index++) begin
                    set = (base == 0) ? 8'h00 : 8'hFF;
                    if (bit_index >= 0) begin
                        set[bit_index] = ~set[bit_index];
                    end
                    pages.push_back(page_in_set(ctx, 2'(bank), set));
                end
            end
        end
        foreach (pages[i]) begin
            translate(p, ctx, pages[i], latency);
        end
        wait_tbu(20);
        foreach (pages[i]) begin
            expect_hit(p, ctx, pages[i], "set line");
            wait_tbu(rng.range(1, 5));
        end
    endtask

    task automatic set_lines_phase();
        int id;
        set_prefetch(1'b0);
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        fork
            set_lines_port(0, 16'h3C5A);
            set_lines_port(1, 16'hC3A5);
            set_lines_port(2, 16'h5AC3);
            set_lines_port(3, 16'hA53C);
        join
        set_prefetch(1'b1);
    endtask

    // Runs

    // Sustained workload with throughput and quiet hit latency
    task automatic test_workload();
        realtime window_start;
        realtime window_end;
        real lowest;
        real rates [4];
        watchdog_limit = 45000.0 * tbu_period;
        for (int p = 0; p < 4; p++) begin
            start_streams(p, 16'h0100, workload_streams, requests_per_page);
        end
        set_traffic(100, 100);
        stop_background = 1'b0;
        fork
            background_invalidations(1000, 2000);
        join_none
        wait_tbu(3000);
        window_start = $realtime;
        measure_window(12000, lowest, rates);
        window_end = $realtime;
        stop_background = 1'b1;
        background_generation++;
        quiesce();
        hit_latency_phase(16'h0100);
        set_lines_phase();
        $display("FIGURE window_start_ns %0.1f", window_start);
        $display("FIGURE window_end_ns %0.1f", window_end);
        $display("FIGURE translations_per_cycle_min %0.3f", lowest);
        $display("FIGURE hit_latency_max_cycles %0d", latency_max);
        note($sformatf("%0d quiet hits, latency %0d to %0d cycles", latency_count, latency_min,
                       latency_max));
        if (lowest < 0.9) begin
            fail($sformatf("lowest port throughput %0.3f is below 0.9", lowest));
        end
        if (latency_count == 0 || latency_max != 6 || latency_min != 6) begin
            fail($sformatf("hit latency %0d to %0d cycles, a hit takes 6", latency_min, latency_max));
        end
    endtask

    // 4 KB mappings at 12 streams, then an invalidation burst to another context
    task automatic test_fragmented();
        real    lowest;
        real    burst;
        real    rates [4];
        longint done_before;
        watchdog_limit = 30000.0 * tbu_period;
        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0200 + 16'(16 * p), 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0,
                                        8'h21);
            reference.tables.add_region(16'h0201 + 16'(16 * p), 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0,
                                        8'h22);
            start_streams(p, 16'h0200, 12, requests_per_page);
        end
        set_traffic(100, 100);
        stop_background = 1'b0;
        fork
            background_invalidations(1000, 2000);
        join_none
        wait_tbu(2000);
        measure_window(6000, lowest, rates);
        stop_background = 1'b1;
        background_generation++;
        quiesce();

        for (int p = 0; p < 4; p++) begin
            start_streams(p, 16'h0280, 8, requests_per_page);
        end
        wait_tbu(1500);
        done_before = inv_completed.size();
        fork
            measure_window(6000, burst, rates);
            begin
                for (int i = 0; i < 300; i++) begin
                    logic [63:0] noise;
                    noise = rng.next();
                    if (inv_queue.size() == 0) begin
                        void'(invalidate(INV_PAGE, 16'h0FFF, noise[35:0]));
                    end
                    wait_tbu(20);
                end
            end
        join
        note($sformatf("%0d invalidations completed in the burst window",
                       inv_completed.size() - done_before));
        quiesce();
        $display("FIGURE translations_per_cycle_fragmented %0.3f", lowest);
        $display("FIGURE translations_per_cycle_inv_burst %0.3f", burst);
    endtask

    // Streams whose pages share main-TLB slots. Stream s + 2 of every four
    // starts at stream s's region with m XORed into VPN[25:18] and VPN[33:26],
    // where the set hash and the walk cache's slot hashes cancel it, so the
    // two take the same bank, set, run slot and walk-cache slots page for
    // page. The odd streams run in a second context from random regions, and
    // the workload's invalidations run beside them, or, with other_context
    // set, only context invalidations of a context that no stream uses, which
    // must not disturb the streams.
    task automatic test_shared_slots(bit other_context);
        real         lowest;
        real         rates [4];
        logic [15:0] ctx;
        logic [35:0] first [$];
        logic [35:0] vpn;
        logic [63:0] noise;
        int          m;
        int          id;
        quiesce();
        watchdog_limit = $realtime + 30000.0 * tbu_period;

        // Free trackers, as the workload has after reset
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        for (int p = 0; p < 4; p++) begin
            ctx = 16'h0D00 + 16'(p);
            reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'hD1);
            reference.tables.add_region(ctx ^ 16'h8000, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'hD2);
            streams[p].clear();
            first.delete();
            for (int s = 0; s < workload_streams; s++) begin
                if (s % 4 == 2) begin
                    m = rng.range(1, 255);
                    vpn = first[s - 2] ^ (36'(m) << 18) ^ (36'(m) << 26);
                end else begin
                    noise = rng.next();
                    vpn = {1'b0, noise[34:4], 4'h0};
                end
                first.push_back(vpn);
                streams[p].add_stream((s % 2 == 0) ? ctx : ctx ^ 16'h8000, {vpn, 12'h000},
                                      4096 / requests_per_page, 48'h0, 1'b0);
            end
            stream_on[p] = 1'b1;
        end
        set_traffic(100, 100);
        stop_background = 1'b0;
        fork
            if (other_context) begin
                background_context_invalidations(1000, 2000);
            end else begin
                background_invalidations(1000, 2000);
            end
        join_none
        wait_tbu(2000);
        measure_window(12000, lowest, rates);
        stop_background = 1'b1;
        background_generation++;
        quiesce();
        if (other_context) begin
            $display("FIGURE translations_per_cycle_shared_slots_other_context %0.3f", lowest);
        end else begin
            $display("FIGURE translations_per_cycle_shared_slots %0.3f", lowest);
        end
        if (lowest < 0.9) begin
            fail($sformatf("lowest port throughput %0.3f with streams on shared slots%s is below 0.9",
                           lowest, other_context ? " under another context's invalidations" : ""));
        end
    endtask

    // Every stream paired on shared main-TLB slots. Streams whose number has
    // bit 1 clear start at random 16 MB-aligned pages, and stream s with bit 1
    // set starts at stream s - 2's page with m XORed into VPN[25:18] and
    // VPN[33:26], so each pair takes the same bank, set, run slot and
    // walk-cache slots page for page. Even streams run in one context and odd
    // streams in a second, both mapped in aligned 16-page runs. The workload's
    // invalidations run beside them. Each draw takes new pages and new pairs,
    // warms up for 3,000 cycles and is measured over 15,000.
    task automatic test_paired_streams(int draws);
        real         lowest;
        real         draw_lowest;
        real         rates [4];
        logic [15:0] ctx;
        logic [35:0] first [$];
        logic [35:0] vpn;
        logic [63:0] noise;
        int          m;
        int          id;
        int          below_limit;
        lowest = 1.0e9;
        below_limit = 0;
        for (int p = 0; p < 4; p++) begin
            ctx = 16'h0E00 + 16'(p);
            reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'hE1);
            reference.tables.add_region(ctx ^ 16'h8000, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'hE2);
        end
        for (int d = 0; d < draws; d++) begin
            quiesce();
            watchdog_limit = $realtime + 30000.0 * tbu_period;
            // Free trackers, as the workload has after reset
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            for (int p = 0; p < 4; p++) begin
                ctx = 16'h0E00 + 16'(p);
                streams[p].clear();
                first.delete();
                for (int s = 0; s < workload_streams; s++) begin
                    if (s % 4 >= 2) begin
                        m = rng.range(1, 255);
                        vpn = first[s - 2] ^ (36'(m) << 18) ^ (36'(m) << 26);
                    end else begin
                        noise = rng.next();
                        vpn = {noise[35:12], 12'h000};
                    end
                    first.push_back(vpn);
                    streams[p].add_stream((s % 2 == 0) ? ctx : ctx ^ 16'h8000, {vpn, 12'h000},
                                          4096 / requests_per_page, 48'h0, 1'b0);
                end
                stream_on[p] = 1'b1;
            end
            set_traffic(100, 100);
            stop_background = 1'b0;
            fork
                background_invalidations(1000, 2000);
            join_none
            wait_tbu(3000);
            measure_window(15000, draw_lowest, rates);
            stop_background = 1'b1;
            background_generation++;
            note($sformatf("paired streams, draw %0d of %0d: lowest port %0.3f", d + 1, draws,
                           draw_lowest));
            if (draw_lowest < 0.9) begin
                below_limit++;
            end
            if (draw_lowest < lowest) begin
                lowest = draw_lowest;
            end
        end
        quiesce();
        $display("FIGURE translations_per_cycle_paired_streams %0.3f", lowest);
        if (below_limit > 0) begin
            fail($sformatf("lowest port throughput with every stream paired on shared slots is below 0.9 in %0d of %0d draws (lowest %0.3f)",
                           below_limit, draws, lowest));
        end
    endtask

    task automatic hammer_port(int p, logic [15:0] ctx, logic [35:0] base, int pages, int step);
        int latency;
        int tickets [$];
        for (int k = 0; k < pages; k++) begin
            tickets.push_back(request(p, ctx, {base + 36'(4 * k), 12'h0}));
        end
        foreach (tickets[i]) begin
            wait_ticket(p, tickets[i], 3000, latency);
        end
        streams[p].clear();
        streams[p].add_cycle(ctx, base, step, 4 * pages);
        stream_on[p] = 1'b1;
        valid_percent[p] = 100;
        rsp_ready_percent[p] = 100;
    endtask

    // Walk fills into bank 0 while the demands of the same port read bank 1 in
    // nearly every cycle. Port 1 walks the pages first, so the walk cache
    // answers port 0 while its hammer goes on behind the miss. Each fill must
    // be written, and prefetch is off and the pages take different sets, so
    // every page hits afterwards.
    task automatic fills_beside_demand();
        logic [15:0] ctx;
        logic [35:0] pages [$];
        int          latency;
        int          ticket;
        ctx = 16'h0350;
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'h35);
        set_prefetch(1'b0);
        for (int i = 0; i < 12; i++) begin
            pages.push_back(page_in_set(ctx, 2'd0, 8'(21 * i + 7)));
        end
        foreach (pages[i]) begin
            translate(1, ctx, pages[i], latency);
        end
        hammer_port(0, ctx, 36'h0_0007_0001, 16, 4 * 4096);
        valid_percent[0] = 60;
        wait_tbu(100);
        foreach (pages[i]) begin
            ticket = request(0, ctx, {pages[i], 12'h0});
            wait_ticket(0, ticket, 400, latency);
            wait_tbu(rng.range(20, 40));
        end
        wait_tbu(100);
        quiesce();
        foreach (pages[i]) begin
            expect_hit(0, ctx, pages[i], "page filled beside a demand");
            wait_tbu(rng.range(1, 5));
        end
        set_prefetch(1'b1);
    endtask

    // Quiet translations of a list of pages, issued together
    task automatic translate_all(int p, logic [15:0] ctx, logic [35:0] pages [$]);
        int tickets [$];
        int latency;
        foreach (pages[i]) begin
            tickets.push_back(request(p, ctx, {pages[i], 12'(i * 4)}));
        end
        foreach (tickets[i]) begin
            wait_ticket(p, tickets[i], 3000, latency);
        end
    endtask

    // Page invalidations of an unused context, one after another, while port 0
    // keeps its hammer going. Each must complete within 200 cycles.
    task automatic scans_under_hammer(string what, int count, output int worst);
        int     id;
        longint start;
        worst = 0;
        for (int i = 0; i < count; i++) begin
            logic [63:0] noise;
            noise = rng.next();
            id = invalidate(INV_PAGE, 16'h0FFD, noise[35:0]);
            start = cycle;
            wait_invalidation(id, 200);
            if (int'(cycle - start) > worst) begin
                worst = int'(cycle - start);
            end
            if (port_idle(0)) begin
                fail($sformatf("%s: the hammer ended before invalidation %0d completed", what, i));
            end
            wait_tbu(rng.range(10, 40));
        end
        note($sformatf("%s: page invalidations took at most %0d cycles", what, worst));
    endtask

    // Port 0 reads bank 0 in every cycle from 64 cached pages in sets 0 to 63,
    // first alone and then with a miss in every fourth request, whose quick
    // walks keep fills for bank 0 coming. The invalidation scan of bank 0 must
    // still get the bank. In the hits-only hammer every response takes exactly
    // 6 cycles, bubble or not, and afterwards every missed page must hit,
    // because its fill was written.
    task automatic aged_access_hammer();
        logic [15:0] ctx;
        logic [35:0] hot [$];
        logic [35:0] cold [$];
        int          tickets [$];
        int          latency;
        int          worst;
        int          next_cold;
        ctx = 16'h0360;
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'h36);
        set_prefetch(1'b0);
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int i = 0; i < 64; i++) begin
            hot.push_back(page_in_set(ctx, 2'd0, 8'(i)));
        end
        for (int i = 0; i < 160; i++) begin
            cold.push_back(page_in_set(ctx, 2'd0, 8'(64 + i)));
        end
        translate_all(0, ctx, hot);
        wait_tbu(20);

        // Hits only
        for (int k = 0; k < 1200; k++) begin
            tickets.push_back(request(0, ctx, {hot[k % 64], 12'(k * 4)}));
        end
        wait_tbu(100);
        scans_under_hammer("hit hammer", 3, worst);
        foreach (tickets[i]) begin
            wait_ticket(0, tickets[i], 3000, latency);
            if (latency != 6) begin
                fail($sformatf("m0 hit %0d of the hammer answered after %0d cycles, a hit takes 6",
                               i, latency));
            end
        end
        wait_tbu(20);

        // Hits with quick misses
        tickets.delete();
        next_cold = 0;
        for (int k = 0; k < 1200; k++) begin
            if (k % 4 == 3 && next_cold < 160) begin
                tickets.push_back(request(0, ctx, {cold[next_cold], 12'h0}));
                next_cold++;
            end else begin
                tickets.push_back(request(0, ctx, {hot[k % 64], 12'(k * 4)}));
            end
        end
        wait_tbu(100);
        scans_under_hammer("hammer with fills", 3, worst);
        foreach (tickets[i]) begin
            wait_ticket(0, tickets[i], 3000, latency);
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
        quiesce();
        foreach (cold[i]) begin
            expect_hit(0, ctx, cold[i], "page filled under the hammer");
            wait_tbu(rng.range(1, 3));
        end
        set_prefetch(1'b1);
    endtask

    // A page whose old entry stays in its bank's macros after an invalidation
    // cleared its valid bit is requested in every cycle while its new walk
    // comes back, so a lookup reads the slot in the cycle its fill is granted.
    // Every response after the completion must carry the new frame.
    task automatic fill_beside_lookup();
        logic [15:0] ctx;
        logic [35:0] page;
        int          tickets [$];
        int          latency;
        int          id;
        ctx = 16'h0370;
        set_prefetch(1'b0);
        for (int i = 0; i < 8; i++) begin
            page = 36'h0_0007_8000 + 36'(16 * i) + 36'(i % 4);
            translate(0, ctx, page, latency);
            translate(0, ctx, page, latency);
            id = begin_invalidation();
            remap_page(id, ctx, page, fresh_page_descriptor());
            raise_invalidation(id, INV_PAGE, ctx, page);
            wait_invalidation(id, 1500);
            if (i >= 4) begin
                walk_latency_low = 2;
                walk_latency_high = 6;
            end
            tickets.delete();
            for (int k = 0; k < 160; k++) begin
                tickets.push_back(request(0, ctx, {page, 12'(k * 8)}));
            end
            foreach (tickets[k]) begin
                wait_ticket(0, tickets[k], 3000, latency);
            end
            walk_latency_low = 20;
            walk_latency_high = 80;
            translate(0, ctx, page, latency);
        end
        set_prefetch(1'b1);
    endtask

    // Ports 1 to 3 keep the walk queue full of demand walks, answered quickly.
    // Port 0 requests three consecutive 4 KB pages, so its tracker prefetches
    // the fourth. That prefetch walk must reach the TCU within 336 cycles of the
    // third request being taken: up to seven walks of slice 0 go first (three
    // demands and up to four prefetches), each waiting at most 32 cycles to age
    // and then 16 for a turn of the four slices.
    task automatic prefetch_walk_aging();
        logic [35:0] page;
        page_key_t   key;
        int          tickets [$];
        int          latency;
        int          worst;
        longint      taken;
        longint      start;
        walk_latency_low = 2;
        walk_latency_high = 6;
        wait_tbu(100);
        worst = 0;
        for (int i = 0; i < 6; i++) begin
            page = 36'h0_0006_0000 + 36'(256 * i);
            key = page_key(16'h0320, page + 36'd3);
            tickets.delete();
            for (int k = 0; k < 3; k++) begin
                tickets.push_back(request(0, 16'h0320, {page + 36'(k), 12'h0}));
            end
            start = cycle;
            while (!ticket_accept.exists(ticket_key(0, tickets[2])) && cycle - start < 400) begin
                @(negedge clk_tbu);
            end
            taken = ticket_accept.exists(ticket_key(0, tickets[2]))
                    ? ticket_accept[ticket_key(0, tickets[2])] : cycle;
            while (!(walk_sent_cycle.exists(key) && walk_sent_cycle[key] >= taken)
                   && cycle - taken < 600) begin
                @(negedge clk_tbu);
            end
            if (!(walk_sent_cycle.exists(key) && walk_sent_cycle[key] >= taken)) begin
                fail($sformatf("prefetch walk for vpn %09h not sent within 600 cycles", page + 36'd3));
            end else begin
                latency = int'(walk_sent_cycle[key] - taken);
                if (latency > worst) begin
                    worst = latency;
                end
                if (latency > 336) begin
                    fail($sformatf("prefetch walk for vpn %09h sent %0d cycles after the request before it, beyond 336",
                                   page + 36'd3, latency));
                end
            end
            foreach (tickets[k]) begin
                wait_ticket(0, tickets[k], 2000, latency);
            end
            wait_tbu(50);
        end
        note($sformatf("prefetch walk beside demand walks of three slices: at most %0d cycles", worst));
        walk_latency_low = 20;
        walk_latency_high = 80;
    endtask

    // Requests that the micro-TLB answers read no bank, so invalidation scans
    // beside them never wait, and no bubble is needed. Each port cycles
    // through four pages of its own that it has hit before, while page and
    // context invalidations of other contexts are applied.
    task automatic scans_beside_micro_hits();
        int earlier [4];
        int id;
        int latency;
        set_prefetch(1'b0);
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 4; k++) begin
                translate(p, 16'h0390 + 16'(p), 36'h0_0003_9000 + 36'(7 * k), latency);
                translate(p, 16'h0390 + 16'(p), 36'h0_0003_9000 + 36'(7 * k), latency);
            end
        end
        for (int p = 0; p < 4; p++) begin
            streams[p].clear();
            streams[p].add_cycle(16'h0390 + 16'(p), 36'h0_0003_9000, 7 * 4096 + 64, 28);
            stream_on[p] = 1'b1;
            valid_percent[p] = 100;
            rsp_ready_percent[p] = 100;
        end
        wait_tbu(50);
        for (int p = 0; p < 4; p++) begin
            earlier[p] = bubbles[p];
        end
        for (int i = 0; i < 6; i++) begin
            logic [63:0] noise;
            noise = rng.next();
            if (i == 3) begin
                id = invalidate(INV_CONTEXT, 16'h0FFC, 36'h0);
            end else begin
                id = invalidate(INV_PAGE, (i % 2 == 0) ? 16'h0FFD : 16'h0390 + 16'(i), noise[35:0]);
            end
            wait_invalidation(id, (i == 3) ? 8000 : 1500);
            wait_tbu(rng.range(5, 30));
        end
        for (int p = 0; p < 4; p++) begin
            if (bubbles[p] != earlier[p]) begin
                fail($sformatf("m%0d_req_ready dropped %0d times beside micro-TLB hits, with no bank access waiting",
                               p, bubbles[p] - earlier[p]));
            end
            stream_on[p] = 1'b0;
        end
        quiesce();
        set_prefetch(1'b1);
    endtask

    // A prefetch into a bank that demand does not read is served at once. Each
    // port hammers one bank h with demand hits on 64 pages in turn, more than
    // the micro-TLB holds, whose run slots lie in one more bank, so that demand
    // reads those two banks in every cycle. A stream of 4 KB pages then asks
    // for a prefetch, and its fill, in a third bank, and no bubble may follow.
    task automatic prefetch_beside_hammer_port(int p, int h);
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] hot [$];
        logic [7:0]  used_sets [$];
        logic [7:0]  set;
        logic [1:0]  run_bank;
        logic [1:0]  bank;
        logic [1:0]  target;
        bit          pair;
        int          earlier;
        int          latency;
        int          tickets [$];
        ctx = 16'h03A0 + 16'(4 * p + h);
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'h3A);
        target = 2'(h + 3);
        bank = 2'(h);
        pair = 1'b0;
        run_bank = {pair, bank[0] ^ (bank[1] == pair)};
        if (run_bank == target) begin
            pair = 1'b1;
        end
        first = 36'h0_003A_0000 + (36'(p) << 10) + 36'(target);
        for (int k = 0; k < 8; k++) begin
            if (tlb_bank(first + 36'(k)) == 2'(h)) begin
                used_sets.push_back(tlb_set(first + 36'(k), ctx));
            end
        end
        set = 8'h00;
        while (hot.size() < 64) begin
            set[2] = pair;
            if (!(set inside {used_sets})) begin
                hot.push_back(page_in_set(ctx, 2'(h), set));
            end
            set = set + 8'h08;
            if (set[7:3] == 5'd0) begin
                set = set + 8'h01;
            end
        end
        ahb_write(slice_register(p, OFFSET_SCTRL), 32'h2);
        translate_all(p, ctx, hot);
        ahb_write(slice_register(p, OFFSET_SCTRL), 32'h3);
        translate(p, ctx, first, latency);
        translate(p, ctx, first + 36'd1, latency);
        settle_walks(ctx);
        earlier = bubbles[p];
        for (int k = 0; k < 200; k++) begin
            tickets.push_back(request(p, ctx, {hot[k % 64], 12'(k * 4)}));
            if (k == 40) begin
                tickets.push_back(request(p, ctx, {first + 36'd2, 12'h0}));
            end
        end
        foreach (tickets[i]) begin
            wait_ticket(p, tickets[i], 3000, latency);
        end
        if (bubbles[p] != earlier) begin
            fail($sformatf("m%0d_req_ready dropped %0d times while a prefetch for bank %0d waited beside demand in bank %0d",
                           p, bubbles[p] - earlier, target, h));
        end
        if (!walks_seen.exists(page_key(ctx, first + 36'd4))) begin
            fail($sformatf("m%0d: the prefetch of vpn %09h was not walked", p, first + 36'd4));
        end
    endtask

    task automatic prefetch_beside_hammer();
        int id;
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int h = 0; h < 4; h++) begin
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            fork
                prefetch_beside_hammer_port(0, h);
                prefetch_beside_hammer_port(1, h);
                prefetch_beside_hammer_port(2, h);
                prefetch_beside_hammer_port(3, h);
            join
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
        quiesce();
    endtask

    // One-bank hammer on every port: pages 4k apart share a bank. Port 0 plays
    // 16 of them and moves on to the next bank every 64 requests, as its
    // offset creeps up. The other ports stay on 256 pages of bank 0, one in
    // each set, so that the micro-TLB, which takes no refill while an
    // invalidation is open, gives them no hit for 248 requests and every
    // request reads the bank.
    task automatic test_bank();
        logic [15:0] ctx;
        logic [35:0] base;
        logic [35:0] page;
        int          latency;
        int          ticket;
        int          id;
        int          start;
        int          worst;
        real         lowest;
        real         rates [4];
        watchdog_limit = 60000.0 * tbu_period;
        ctx = 16'h0310;
        base = 36'h0_0001_0000;
        fork
            hammer_port(0, ctx, base, 16, 4 * 4096 + 64);
            hammer_port(1, 16'h0341, base, 256, 4 * 4096);
            hammer_port(2, 16'h0342, base, 256, 4 * 4096);
            hammer_port(3, 16'h0343, base, 256, 4 * 4096);
        join
        wait_tbu(200);

        // Demand misses in the hammered bank
        for (int i = 0; i < 4; i++) begin
            page = base + 36'h400 + 36'(64 * i);
            ticket = request(0, ctx, {page, 12'h010});
            wait_ticket(0, ticket, 400, latency);
            note($sformatf("miss in the hammered bank answered after %0d cycles", latency));
            wait_tbu(50);
        end

        // Page invalidations with new frames for hammered pages, then "all" and context
        for (int i = 0; i < 3; i++) begin
            id = begin_invalidation();
            remap_run(id, ctx, base + 36'(4 * (3 + i)));
            raise_invalidation(id, INV_PAGE, ctx, base + 36'(4 * (3 + i)));
            start = int'(cycle);
            wait_invalidation(id, 200);
            note($sformatf("page invalidation under the hammer took %0d cycles", cycle - start));
            wait_tbu(100);
        end
        for (int p = 1; p < 4; p++) begin
            stream_on[p] = 1'b0;
        end
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        start = int'(cycle);
        wait_invalidation(id, 800);
        note($sformatf("invalidate all under the hammer took %0d cycles", cycle - start));
        wait_tbu(200);
        id = invalidate(INV_CONTEXT, ctx, 36'h0);
        start = int'(cycle);
        wait_invalidation(id, 8000);
        note($sformatf("context invalidation under the hammer took %0d cycles", cycle - start));
        wait_tbu(200);
        measure_window(1500, lowest, rates);
        $display("FIGURE translations_per_cycle_bank_hammer %0.3f", rates[0]);

        // Fill in flight to the hammered bank when an invalidation arrives
        for (int op = 0; op < 3; op++) begin
            for (int delay = 0; delay < 6; delay++) begin
                logic [15:0] fill_ctx;
                page_key_t   key;
                int          answered;
                fill_ctx = (op == INV_CONTEXT) ? 16'h0311 : ctx;
                page = base + 36'h1000 + 36'(64 * (op * 8 + delay));
                key = page_key(fill_ctx, page);
                answered = walks_answered.exists(key) ? walks_answered[key] : 0;
                ticket = request(0, fill_ctx, {page, 12'h020});
                start = int'(cycle);
                while ((walks_answered.exists(key) ? walks_answered[key] : 0) == answered
                       && cycle - start < 600) begin
                    @(negedge clk_tbu);
                end
                wait_tbu(delay);
                id = begin_invalidation();
                remap_page(id, fill_ctx, page, fresh_page_descriptor());
                raise_invalidation(id, op, fill_ctx, page);
                wait_invalidation(id, (op == INV_CONTEXT) ? 8000 : 1500);
                wait_ticket(0, ticket, 2000, latency);
                translate(0, fill_ctx, page, latency, 2000);
            end
        end
        quiesce();

        // Demand joins a prefetch walk in slice 0 while slices 1 to 3 keep their
        // walk slots full of demand misses
        for (int p = 1; p < 4; p++) begin
            reference.tables.add_region(16'h0330 + 16'(p), 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0, 8'h33);
            streams[p].clear();
            for (int s = 0; s < 4; s++) begin
                streams[p].add_scatter(16'h0330 + 16'(p), 36'(p) << 24, 1 << 20);
            end
            stream_on[p] = 1'b1;
            valid_percent[p] = 100;
            rsp_ready_percent[p] = 100;
        end
        reference.tables.add_region(16'h0320, 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0, 8'h32);
        wait_tbu(300);
        worst = 0;
        for (int i = 0; i < 6; i++) begin
            page = 36'h0_0005_0000 + 36'(256 * i);
            for (int k = 0; k < 3; k++) begin
                void'(request(0, 16'h0320, {page + 36'(k), 12'h0}));
            end
            ticket = request(0, 16'h0320, {page + 36'd3, 12'h0}, 1'b0, 4 * i);
            wait_ticket(0, ticket, 2000, latency);
            if (latency > worst) begin
                worst = latency;
            end
        end
        note($sformatf("demand joining a prefetch walk: at most %0d cycles", worst));
        prefetch_walk_aging();
        quiesce();
        fills_beside_demand();
        aged_access_hammer();
        fill_beside_lookup();
        scans_beside_micro_hits();
        prefetch_beside_hammer();
    endtask

    task automatic sweep_pages(int p, logic [15:0] ctx, logic [35:0] first, int count);
        int tickets [$];
        int latency;
        for (int k = 0; k < count; k++) begin
            tickets.push_back(request(p, ctx, {first + 36'(k), 12'(k * 16)}));
        end
        foreach (tickets[i]) begin
            wait_ticket(p, tickets[i], 3000, latency);
        end
    endtask

    // 256 consecutive 4 KB pages, one for each walk-cache slot, translated,
    // given new frames under a context invalidation and translated again. Then
    // one page of each 16-page block is remapped under a page invalidation.
    task automatic walk_cache_sweep();
        logic [15:0] ctx;
        logic [35:0] first;
        int          id;
        ctx = 16'h04A0;
        first = 36'h0_00B0_0000;
        reference.tables.add_region(ctx, first, first + 36'hFF, 1'b1, 1'b1, 0, 8'h4A);
        for (int round = 0; round < 3; round++) begin
            sweep_pages(0, ctx, first, 256);
            if (round == 0) begin
                id = begin_invalidation();
                for (int k = 0; k < 256; k++) begin
                    remap_page(id, ctx, first + 36'(k), fresh_page_descriptor());
                end
                raise_invalidation(id, INV_CONTEXT, ctx, 36'h0);
                wait_invalidation(id, 8000);
            end else if (round == 1) begin
                for (int block = 0; block < 16; block++) begin
                    logic [35:0] page;
                    page = first + 36'(block * 16 + rng.below(16));
                    id = begin_invalidation();
                    remap_page(id, ctx, page, fresh_page_descriptor());
                    raise_invalidation(id, INV_PAGE, ctx, page);
                    wait_invalidation(id, 1500);
                end
            end
        end
    endtask

    // 256 consecutive 4 KB pages fill the walk cache, one in each slot. Page
    // invalidations of their context in other regions, and invalidations of
    // other contexts, cover none of them, so port 0, which never held them,
    // must get every one from the walk cache without a walk.
    task automatic walk_cache_keeps_uncovered();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [63:0] noise;
        page_key_t   key;
        int          id;
        ctx = 16'h04A8;
        first = 36'h0_00B4_0000;
        reference.tables.add_region(ctx, first, first + 36'hFF, 1'b1, 1'b1, 0, 8'h4A);
        set_prefetch(1'b0);
        sweep_pages(1, ctx, first, 256);
        for (int i = 0; i < 4; i++) begin
            noise = rng.next();
            id = invalidate(INV_PAGE, ctx, first + 36'h1000 + 36'(noise[11:0]));
            wait_invalidation(id, 1500);
        end
        id = invalidate(INV_PAGE, 16'h04A9, first + 36'h21);
        wait_invalidation(id, 1500);
        id = invalidate(INV_CONTEXT, 16'h04A9, 36'h0);
        wait_invalidation(id, 8000);
        sweep_pages(0, ctx, first, 256);
        for (int k = 0; k < 256; k++) begin
            key = page_key(ctx, first + 36'(k));
            if (walks_seen[key] != 1) begin
                fail($sformatf("vpn %09h walked %0d times, the walk cache held it and no invalidation covered it",
                               first + 36'(k), walks_seen[key]));
            end
        end
        set_prefetch(1'b1);
    endtask

    // Runs of 2, 4 and 8 pages. Every page of a run is translated, then the
    // run gets new frames under a page invalidation of one of its pages, which
    // covers every page of the run. The offset of that page moves from trial to
    // trial, so an entry is often covered through its run and not its page.
    task automatic short_runs_phase();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [63:0] noise;
        int          id;
        ctx = 16'h04C0;
        for (int run = 1; run <= 3; run++) begin
            first = 36'h0_00C0_0000 + (36'(run) << 12);
            reference.tables.add_region(ctx, first, first + 36'hFFF, 1'b1, 1'b0, run, 8'(8'h4C + run));
            for (int trial = 0; trial < 8; trial++) begin
                page = first + (36'(trial) << 5);
                sweep_pages(0, ctx, page, 1 << run);
                id = begin_invalidation();
                noise = rng.next();
                reference.tables.remap_run(ctx, page, run, fresh_frames(), noise[7:0], id);
                raise_invalidation(id, INV_PAGE, ctx, page + 36'(trial % (1 << run)));
                wait_invalidation(id, 1500);
                sweep_pages(0, ctx, page, 1 << run);
            end
        end
    endtask

    // The response of a finished request against the current page tables
    function automatic void expect_current(int p, int ticket, logic [15:0] ctx, logic [35:0] vpn,
                                           string what);
        translation_t expected;
        int           key;
        key = ticket_key(p, ticket);
        expected = reference.tables.translation(ctx, vpn);
        if (!ticket_response.exists(key)) begin
            fail($sformatf("m%0d %s: no response recorded", p, what));
        end else if (ticket_response[key] != expected) begin
            fail($sformatf("m%0d %s: vpn %09h got %s, the current translation is %s", p, what, vpn,
                           translation_text(ticket_response[key]), translation_text(expected)));
        end
    endfunction

    task automatic wait_raised(int id);
        while (!(inv_open && inv_current.id == id) && !invalidation_done(id)) begin
            @(negedge clk_tbu);
        end
    endtask

    // Port 2 reads twelve pages of one run in every cycle, more than the
    // micro-TLB holds, so that bank hits stand in E1 to E4 when the run is
    // remapped and cleared. rsp_ready is dropped for a few cycles around the
    // clear, so those responses are still waiting when the block could
    // complete. Nothing after the completion may carry an old frame.
    task automatic clear_beside_held_responses();
        logic [15:0] ctx;
        logic [35:0] first;
        int          tickets [$];
        int          latency;
        int          id;
        ctx = 16'h04E0;
        for (int op = 0; op < 3; op += 2) begin
            for (int offset = 0; offset < 4; offset++) begin
                first = 36'h0_000E_0100 + 36'(32 * (op * 4 + offset));
                for (int k = 0; k < 12; k++) begin
                    translate(2, ctx, first + 36'(k), latency);
                end
                tickets.delete();
                for (int k = 0; k < 240; k++) begin
                    tickets.push_back(request(2, ctx, {first + 36'(k % 12), 12'(k * 4)}));
                end
                wait_tbu(60);
                id = begin_invalidation();
                remap_run(id, ctx, first);
                raise_invalidation(id, op, ctx, first + 36'(offset));
                wait_raised(id);
                wait_tbu(offset);
                rsp_hold[2] = 1'b1;
                wait_tbu(3 + offset);
                rsp_hold[2] = 1'b0;
                wait_invalidation(id, 1500);
                foreach (tickets[k]) begin
                    wait_ticket(2, tickets[k], 3000, latency);
                end
                for (int k = 0; k < 12; k++) begin
                    translate(2, ctx, first + 36'(k), latency);
                end
            end
        end
    endtask

    // Runs of two pages. Port 1 walks P+1, which leaves the run in the walk
    // cache, then port 0 asks for P and the run is remapped under a page
    // invalidation of P+1 while that walk is on its way, sometimes with the
    // TCU refusing walks so that it waits in the walk queue. Afterwards both
    // pages show the new frames on both ports.
    task automatic run_pair_behind_queue();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [63:0] noise;
        int          ticket;
        int          blocker;
        int          latency;
        int          id;
        ctx = 16'h04F0;
        first = 36'h0_00F0_0000;
        reference.tables.add_region(ctx, first, first + 36'hFFF, 1'b1, 1'b0, 1, 8'h4F);
        for (int trial = 0; trial < 12; trial++) begin
            page = first + 36'(64 * trial);
            translate(1, ctx, page + 36'd1, latency);
            blocker = -1;
            if (trial % 2 == 1) begin
                walk_ready_percent = 0;
                blocker = request(3, 16'h04F1, {first + 36'(64 * trial + 8), 12'h0});
                wait_tbu(8);
            end
            ticket = request(0, ctx, {page, 12'h0});
            while (!ticket_accept.exists(ticket_key(0, ticket))) begin
                @(negedge clk_tbu);
            end
            wait_tbu(trial % 6);
            id = begin_invalidation();
            noise = rng.next();
            reference.tables.remap_run(ctx, page, 1, fresh_frames(), noise[7:0], id);
            raise_invalidation(id, INV_PAGE, ctx, page + 36'd1);
            if (trial % 2 == 1) begin
                wait_tbu(12);
                walk_ready_percent = 100;
            end
            wait_invalidation(id, 1500);
            wait_ticket(0, ticket, 2000, latency);
            if (blocker >= 0) begin
                wait_ticket(3, blocker, 2000, latency);
            end
            for (int p = 0; p < 2; p++) begin
                translate(p, ctx, page, latency);
                translate(p, ctx, page + 36'd1, latency);
            end
        end
    endtask

    // P is walked on port 1, so the walk cache holds its run. P+1 is remapped
    // with the run under a page invalidation, and port 0, which never held the
    // run, misses on P+1 a few cycles after inv_req_valid rises, so that its
    // walk-cache lookup meets the scan. After the completion P+1 must show the
    // new frame.
    task automatic walk_beside_scan();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [63:0] noise;
        int          ticket;
        int          latency;
        int          id;
        ctx = 16'h04B0;
        first = 36'h0_00B8_0000;
        reference.tables.add_region(ctx, first, first + 36'hFFF, 1'b1, 1'b0, 1, 8'h4B);
        for (int trial = 0; trial < 12; trial++) begin
            int run;
            run = (trial < 6) ? 1 : 4;
            page = first + 36'(64 * trial);
            translate(1, ctx, page, latency);
            id = begin_invalidation();
            noise = rng.next();
            reference.tables.remap_run(ctx, page, run, fresh_frames(), noise[7:0], id);
            raise_invalidation(id, INV_PAGE, ctx, page + 36'd1);
            wait_raised(id);
            wait_tbu(trial % 6);
            ticket = request(0, ctx, {page + 36'd1, 12'h0});
            wait_invalidation(id, 1500);
            wait_ticket(0, ticket, 2000, latency);
            translate(0, ctx, page + 36'd1, latency);
            translate(0, ctx, page, latency);
            translate(1, ctx, page + 36'd1, latency);
        end
    endtask

    // A context invalidation's scan against a fill of another context into
    // the set that the scan has just read. In every slice page P of context
    // B and page Q of context A share set SCAN_FILL_SET of bank 1. P is
    // cached, Q's walk is held at the TCU, and B is invalidated. Q's walk is
    // answered at 48 consecutive offsets from the invalidation over the
    // slices and rounds, which bracket the one at which Q is written in the
    // cycle after the scan reads its set (61 edges). The invalidation does
    // not cover Q, so once it completes Q must hit in 6 cycles without a
    // second walk.
    localparam logic [7:0] SCAN_FILL_SET = 8'h40;
    localparam int SCAN_FILL_FIRST = 37;
    localparam int SCAN_FILL_ROUNDS = 12;

    function automatic int scan_fill_release(int p, int round);
        return SCAN_FILL_FIRST + SCAN_FILL_ROUNDS * p + round;
    endfunction

    task automatic scan_fill_phase();
        logic [15:0] cleared_ctx;
        logic [15:0] kept_ctx;
        logic [35:0] cleared [4];
        logic [35:0] kept [4];
        page_key_t   keys [4];
        int          tickets [4];
        int          latency;
        int          id;
        cleared_ctx = 16'h0D40;
        kept_ctx = 16'h0D48;
        quiesce();
        set_prefetch(1'b0);
        walk_latency_low = 2;
        walk_latency_high = 6;
        reference.tables.add_region(cleared_ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hD4);
        reference.tables.add_region(kept_ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hD5);
        for (int round = 0; round < SCAN_FILL_ROUNDS; round++) begin
            for (int p = 0; p < 4; p++) begin
                cleared[p] = page_in_set(cleared_ctx, 2'd1, SCAN_FILL_SET);
                kept[p] = page_in_set(kept_ctx, 2'd1, SCAN_FILL_SET);
                keys[p] = page_key(kept_ctx, kept[p]);
            end
            fork
                translate(0, cleared_ctx, cleared[0], latency);
                translate(1, cleared_ctx, cleared[1], latency);
                translate(2, cleared_ctx, cleared[2], latency);
                translate(3, cleared_ctx, cleared[3], latency);
            join
            for (int p = 0; p < 4; p++) begin
                tcu_hold[keys[p]] = 1'b1;
                tickets[p] = request(p, kept_ctx, {kept[p], 12'h0});
            end
            while (!(walks_seen.exists(keys[0]) && walks_seen.exists(keys[1]) && walks_seen.exists(keys[2])
                     && walks_seen.exists(keys[3]))) begin
                @(negedge clk_tbu);
            end
            wait_tbu(10);

            // The invalidation is raised at the next edge, and slice p's walk
            // is answered scan_fill_release(p, round) edges after it
            inv_gap = 0;
            id = invalidate(INV_CONTEXT, cleared_ctx, 36'h0);
            fork
                begin
                    wait_tbu(scan_fill_release(0, round));
                    tcu_hold.delete(keys[0]);
                end
                begin
                    wait_tbu(scan_fill_release(1, round));
                    tcu_hold.delete(keys[1]);
                end
                begin
                    wait_tbu(scan_fill_release(2, round));
                    tcu_hold.delete(keys[2]);
                end
                begin
                    wait_tbu(scan_fill_release(3, round));
                    tcu_hold.delete(keys[3]);
                end
            join
            wait_invalidation(id, 3000);
            for (int p = 0; p < 4; p++) begin
                wait_ticket(p, tickets[p], 2000, latency);
            end
            wait_tbu(20);
            for (int p = 0; p < 4; p++) begin
                expect_hit(p, kept_ctx, kept[p],
                           $sformatf("page filled %0d cycles into the scan of another context",
                                     scan_fill_release(p, round)));
                if (walks_seen[keys[p]] != 1) begin
                    fail($sformatf("m%0d: vpn %09h of ctx %04h, filled %0d cycles into the scan of another context, walked %0d times",
                                   p, kept[p], kept_ctx, scan_fill_release(p, round),
                                   walks_seen[keys[p]]));
                end
            end
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
        set_prefetch(1'b1);
    endtask

    // Invalidation ordering against waiting responses and walks
    task automatic test_invalidate();
        logic [15:0] ctx;
        logic [35:0] page;
        logic [35:0] other;
        int          latency;
        int          ticket;
        int          tickets [$];
        int          id;
        page_key_t   key;

        watchdog_limit = 50000.0 * tbu_period;

        // 16 hits wait with rsp_ready low across a page invalidation
        ctx = 16'h0410;
        page = 36'h0_0002_0005;
        translate(1, ctx, page, latency);
        rsp_hold[1] = 1'b1;
        wait_tbu(4);
        for (int i = 0; i < 18; i++) begin
            void'(request(1, ctx, {page, 12'(i * 64)}));
        end
        wait_tbu(60);
        if (pending[1].size() != 16) begin
            fail($sformatf("m1 holds %0d requests with rsp_ready low, 16 expected",
                           pending[1].size()));
        end
        id = begin_invalidation();
        remap_run(id, ctx, page);
        raise_invalidation(id, INV_PAGE, ctx, page);
        inv_limit = 100000;
        wait_tbu(400);
        if (invalidation_done(id)) begin
            fail("invalidation completed while 16 responses looked up before it were waiting");
        end
        rsp_hold[1] = 1'b0;
        wait_invalidation(id, 1000);
        inv_limit = 4000;
        translate(1, ctx, page, latency);

        // Requests in E1 to E4 at the clear: a stream over ten pages, so that most
        // lookups read a bank
        ctx = 16'h0420;
        page = 36'h0_0003_0000;
        streams[2].clear();
        streams[2].add_cycle(ctx, page, 5 * 4096 + 128, 50);
        stream_on[2] = 1'b1;
        valid_percent[2] = 100;
        rsp_ready_percent[2] = 100;
        wait_tbu(300);
        for (int i = 0; i < 8; i++) begin
            wait_tbu(40 + i);
            id = begin_invalidation();
            remap_run(id, ctx, page);
            raise_invalidation(id, INV_PAGE, ctx, page + 36'(i % 3));
            wait_invalidation(id, 1500);
        end
        stream_on[2] = 1'b0;
        quiesce();

        // Miss at the head with the buffer filling behind it
        ctx = 16'h0430;
        other = 36'h0_0004_0002;
        page = 36'h0_0004_0100;
        translate(3, ctx, other, latency);
        for (int round = 0; round < 2; round++) begin
            key = page_key(ctx, page + 36'(round));
            tcu_hold[key] = 1'b1;
            rsp_hold[3] = (round == 1);
            stall_limit = 100000;
            void'(request(3, ctx, {page + 36'(round), 12'h0}));
            for (int i = 0; i < 20; i++) begin
                void'(request(3, ctx, {other, 12'(i * 8)}));
            end
            wait_tbu(100);
            if (pending[3].size() != 16) begin
                fail($sformatf("m3 took %0d requests behind a miss, 16 expected",
                               pending[3].size()));
            end
            tcu_hold.delete(key);
            wait_tbu(150);
            rsp_hold[3] = 1'b0;
            stall_limit = 3000;
            quiesce();
        end

        // A 16-page run, two of its pages cached, one remapped and invalidated
        ctx = 16'h0440;
        translate(0, ctx, 36'h104, latency);
        translate(0, ctx, 36'h105, latency);
        id = begin_invalidation();
        remap_page(id, ctx, 36'h105, fresh_page_descriptor());
        raise_invalidation(id, INV_PAGE, ctx, 36'h105);
        wait_invalidation(id, 1500);
        translate(0, ctx, 36'h104, latency);
        translate(0, ctx, 36'h104, latency);
        translate(0, ctx, 36'h106, latency);
        translate(0, ctx, 36'h105, latency);
        for (int k = 0; k < 16; k++) begin
            translate(0, ctx, 36'h100 + 36'(k), latency);
        end

        // A page inside a 16-page run is invalidated while a stream prefetches
        // through the run towards it
        ctx = 16'h0470;
        for (int i = 0; i < 4; i++) begin
            page = 36'h0_0009_0000 + 36'(i * 64);
            streams[3].clear();
            streams[3].add(ctx, page, 4);
            stream_on[3] = 1'b1;
            valid_percent[3] = 100;
            rsp_ready_percent[3] = 100;
            while (streams[3].page_of(0) < page + 36'd4 + 36'(i)) begin
                @(negedge clk_tbu);
            end
            id = begin_invalidation();
            remap_page(id, ctx, page + 36'd8, fresh_page_descriptor());
            raise_invalidation(id, INV_PAGE, ctx, page + 36'd8);
            wait_invalidation(id, 1500);
            while (streams[3].page_of(0) < page + 36'd20) begin
                @(negedge clk_tbu);
            end
            stream_on[3] = 1'b0;
            quiesce();
            translate(3, ctx, page + 36'd8, latency);
        end

        // Demands to the invalidated page from every port throughout the scan
        ctx = 16'h0480;
        page = 36'h0_000A_0007;
        for (int p = 0; p < 4; p++) begin
            streams[p].clear();
            streams[p].add_cycle(ctx, page, 64, 1);
            streams[p].add_cycle(ctx, page + 36'd1, 64, 1);
            stream_on[p] = 1'b1;
            valid_percent[p] = 100;
            rsp_ready_percent[p] = 90;
        end
        for (int i = 0; i < 6; i++) begin
            wait_tbu(150);
            id = begin_invalidation();
            if (i % 2 == 0) begin
                remap_under_page_invalidation(id, ctx, page);
                raise_invalidation(id, INV_PAGE, ctx, page);
            end else begin
                remap_page(id, ctx, page, fresh_page_descriptor());
                raise_invalidation(id, (i == 3) ? INV_CONTEXT : INV_PAGE, ctx, page);
            end
            wait_invalidation(id, 2000);
        end
        wait_tbu(150);
        quiesce();

        // Context invalidation around the walk of a new demand
        for (int offset = -2; offset <= 4; offset++) begin
            int answered;
            ctx = 16'h0458 + 16'(offset);
            page = 36'h0_0006_0000 + 36'(offset + 2);
            key = page_key(ctx, page);
            tcu_hold[key] = 1'b1;
            ticket = request(1, ctx, {page, 12'h0});
            while (!walks_seen.exists(key)) begin
                @(negedge clk_tbu);
            end
            if (offset < 0) begin
                id = begin_invalidation();
                remap_run(id, ctx, page);
                raise_invalidation(id, INV_CONTEXT, ctx, 36'h0);
                wait_tbu(-offset * 10);
                tcu_hold.delete(key);
            end else begin
                answered = walks_answered.exists(key) ? walks_answered[key] : 0;
                tcu_hold.delete(key);
                while ((walks_answered.exists(key) ? walks_answered[key] : 0) == answered) begin
                    @(negedge clk_tbu);
                end
                wait_tbu(offset);
                id = begin_invalidation();
                remap_run(id, ctx, page);
                raise_invalidation(id, INV_CONTEXT, ctx, 36'h0);
            end
            wait_invalidation(id, 2000);
            wait_ticket(1, ticket, 2000, latency);
            translate(1, ctx, page, latency);
            translate(1, ctx, page + 36'd1, latency);
        end

        // Invalidation covering the walk of the head request, with a hit behind
        // it, by page, by context and "all"
        for (int variant = 0; variant < 3; variant++) begin
            ctx = 16'h0460 + 16'(variant);
            other = 36'h0_0007_0003;
            page = 36'h0_0007_0040;
            translate(2, ctx, other, latency);
            key = page_key(ctx, page);
            tcu_hold[key] = 1'b1;
            tickets.delete();
            tickets.push_back(request(2, ctx, {page, 12'h0}));
            tickets.push_back(request(2, ctx, {other, 12'h0}));
            while (!walks_seen.exists(key)) begin
                @(negedge clk_tbu);
            end
            id = begin_invalidation();
            remap_run(id, ctx, page);
            raise_invalidation(id, (variant == 0) ? INV_PAGE : ((variant == 1) ? INV_CONTEXT : INV_ALL),
                               ctx, page);
            wait_tbu(30);
            tcu_hold.delete(key);
            wait_invalidation(id, 2000);
            foreach (tickets[i]) begin
                wait_ticket(2, tickets[i], 2000, latency);
            end
            expect_current(2, tickets[0], ctx, page, "miss whose walk was held across the invalidation");
            translate(2, ctx, page, latency);
        end
        quiesce();
        walk_cache_sweep();
        walk_cache_keeps_uncovered();
        short_runs_phase();
        clear_beside_held_responses();
        run_pair_behind_queue();
        walk_beside_scan();
        scan_fill_phase();
    endtask

    // Micro-TLB entries of one context against lookups of the same pages in the
    // sixteen contexts one bit away. The eight pages lie in different runs, so
    // that only the repeated requests refill the micro-TLB.
    task automatic context_bits_port(int p, logic [15:0] ctx, logic [35:0] first);
        int latency;
        for (int k = 0; k < 8; k++) begin
            translate(p, ctx, first + 36'(32 * k + 3), latency);
            translate(p, ctx, first + 36'(32 * k + 3), latency);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            for (int k = 0; k < 8; k++) begin
                translate(p, ctx ^ (16'h1 << bit_index), first + 36'(32 * k + 3), latency);
            end
        end
    endtask

    // Two streams over the same pages in contexts one bit apart, for each bit
    task automatic context_streams_port(int p, logic [15:0] ctx, logic [35:0] first);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            streams[p].clear();
            streams[p].add(ctx, first + 36'(bit_index * 512), 4);
            streams[p].add(ctx ^ (16'h1 << bit_index), first + 36'(bit_index * 512), 4);
            stream_on[p] = 1'b1;
            wait_tbu(300);
            stream_on[p] = 1'b0;
            while (!port_idle(p)) begin
                @(negedge clk_tbu);
            end
        end
    endtask

    task automatic context_phase();
        int id;
        quiesce();
        set_traffic(100, 100);
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        fork
            context_bits_port(0, 16'h4D2B, 36'h0_0010_0000);
            context_bits_port(1, 16'hB2D4, 36'h0_0011_0000);
            context_bits_port(2, 16'h2B4D, 36'h0_0012_0000);
            context_bits_port(3, 16'hD4B2, 36'h0_0013_0000);
        join
        fork
            context_streams_port(0, 16'h6E19, 36'h0_0014_0000);
            context_streams_port(1, 16'h916E, 36'h0_0015_0000);
            context_streams_port(2, 16'h196E, 36'h0_0016_0000);
            context_streams_port(3, 16'hE691, 36'h0_0017_0000);
        join
        quiesce();
    endtask

    // Quiet demands that the main-TLB model of the port follows
    task automatic model_translate(int p, logic [15:0] ctx, logic [35:0] vpn, output int latency);
        translate(p, ctx, vpn, latency);
        tlb_model[p].demand(ctx, vpn, reference.tables.descriptor(ctx, vpn));
    endtask

    task automatic expect_cached(int p, logic [15:0] ctx, logic [35:0] vpn, string what,
                                 output int latency);
        if (!tlb_model[p].cached(ctx, vpn)) begin
            fail($sformatf("m%0d %s: ctx %04h vpn %09h is not held by the main-TLB model", p, what,
                           ctx, vpn));
        end
        translate(p, ctx, vpn, latency, 400);
        if (latency != 6) begin
            fail($sformatf("m%0d %s: ctx %04h vpn %09h answered after %0d cycles, a hit takes 6",
                           p, what, ctx, vpn, latency));
        end
    endtask

    // Runs of 2, 4, 8 and 16 pages, four of each, in 64 KB regions of their
    // own. One page of the run is walked, and every other page of the run must
    // then hit, although it was never walked.
    task automatic run_jump_port(int p, output int worst);
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] walked;
        logic [35:0] page;
        int          latency;
        ctx = 16'h0512 + 16'(p);
        worst = 0;
        for (int run = 1; run <= 4; run++) begin
            for (int trial = 0; trial < 4; trial++) begin
                first = 36'h0_0051_0000 + (36'(p) << 12) + 36'((run * 4 + trial) * 16);
                reference.tables.add_region(ctx, first, first + 36'hF, 1'b1, 1'b0, run,
                                            8'(8'h60 + run));
                walked = first + 36'((trial * 5 + run) % 16);
                model_translate(p, ctx, walked, latency);
                wait_tbu(20);
                for (int k = 0; k < (1 << run); k++) begin
                    page = ((walked >> run) << run) + 36'(k);
                    if (page != walked) begin
                        expect_cached(p, ctx, page, "page of a cached run", latency);
                        if (latency > worst) begin
                            worst = latency;
                        end
                        wait_tbu(rng.range(8, 14));
                    end
                end
            end
        end
    endtask

    task automatic run_jump_phase();
        int worst [4];
        int highest;
        set_prefetch(1'b0);
        fork
            run_jump_port(0, worst[0]);
            run_jump_port(1, worst[1]);
            run_jump_port(2, worst[2]);
            run_jump_port(3, worst[3]);
        join
        highest = 0;
        for (int p = 0; p < 4; p++) begin
            if (worst[p] > highest) begin
                highest = worst[p];
            end
        end
        $display("FIGURE run_jump_latency_cycles %0d", highest);
        set_prefetch(1'b1);
    endtask

    // A run against a page entry, another run of its region and a page
    // invalidation, on every port. A page entry and a run that disagree need a
    // table change without an invalidation, which the TCU model makes here on
    // purpose and covers with an invalidation afterwards.
    task automatic run_cases_port(int p);
        logic [15:0]  ctx;
        logic [35:0]  region;
        logic [35:0]  page;
        logic [63:0]  noise;
        translation_t kept;
        int           latency;
        int           ticket;
        int           id;
        ctx = 16'h0580 + 16'(p);
        region = 36'h0_0058_0000 + (36'(p) << 12);
        reference.tables.add_region(ctx, region, region + 36'hFFF, 1'b1, 1'b1, 0, 8'h58);

        // Page entry and run over one address: the page entry wins
        model_translate(p, ctx, region + 36'd3, latency);
        kept = reference.tables.translation(ctx, region + 36'd3);
        id = begin_invalidation();
        noise = rng.next();
        reference.tables.remap_run(ctx, region, 4, fresh_frames(), noise[7:0], id);
        model_translate_run(p, ctx, region + 36'd9, latency);
        if (!tlb_model[p].page_held(ctx, region + 36'd3) || !tlb_model[p].run_held(ctx, region + 36'd3)) begin
            fail($sformatf("m%0d: the main-TLB model does not hold page and run of vpn %09h", p,
                           region + 36'd3));
        end
        ticket = request(p, ctx, {region + 36'd3, 12'h0});
        wait_ticket(p, ticket, 400, latency);
        if (ticket_response[ticket_key(p, ticket)] != kept || latency != 6) begin
            fail($sformatf("m%0d page entry under a run: vpn %09h got %s after %0d cycles, its page entry holds %s",
                           p, region + 36'd3, translation_text(ticket_response[ticket_key(p, ticket)]),
                           latency, translation_text(kept)));
        end
        ticket = request(p, ctx, {region + 36'd12, 12'h0});
        wait_ticket(p, ticket, 400, latency);
        expect_current(p, ticket, ctx, region + 36'd12, "page of the run over a page entry");
        if (latency != 6) begin
            fail($sformatf("m%0d page of the run over a page entry answered after %0d cycles", p,
                           latency));
        end
        tlb_model[p].demand(ctx, region + 36'd12, reference.tables.descriptor(ctx, region + 36'd12));
        raise_invalidation(id, INV_PAGE, ctx, region + 36'd3);
        wait_invalidation(id, 1500);
        tlb_model[p].invalidate(INV_PAGE, ctx, region + 36'd3);
        for (int k = 0; k < 16; k++) begin
            model_translate(p, ctx, region + 36'(k), latency);
        end

        // Two runs of 4 pages in one region: the later replaces the earlier,
        // and the walked page of the earlier stays
        page = region + 36'h20;
        reference.tables.add_region(ctx, page, page + 36'd3, 1'b1, 1'b0, 2, 8'h59);
        reference.tables.add_region(ctx, page + 36'd4, page + 36'd7, 1'b1, 1'b0, 2, 8'h5A);
        model_translate_run(p, ctx, page + 36'd1, latency);
        expect_cached(p, ctx, page + 36'd2, "page of the first run", latency);
        model_translate_run(p, ctx, page + 36'd6, latency);
        expect_cached(p, ctx, page + 36'd1, "walked page of a replaced run", latency);
        for (int k = 4; k < 8; k++) begin
            if (k != 6) begin
                expect_cached(p, ctx, page + 36'(k), "page of the second run", latency);
            end
        end
        if (tlb_model[p].cached(ctx, page + 36'd3)) begin
            fail($sformatf("m%0d: the main-TLB model keeps both runs of one region", p));
        end
        translate(p, ctx, page + 36'd3, latency);
        note($sformatf("m%0d: page of a replaced run answered after %0d cycles", p, latency));
        tlb_model[p].demand(ctx, page + 36'd3, reference.tables.descriptor(ctx, page + 36'd3));

        // Page invalidation inside a cached 16-page run with new frames, beside
        // a run of the next region that stays
        page = region + 36'h40;
        reference.tables.add_region(ctx, page, page + 36'h1F, 1'b1, 1'b0, 4, 8'h5B);
        model_translate_run(p, ctx, page + 36'd2, latency);
        expect_cached(p, ctx, page + 36'd9, "page of a 16-page run", latency);
        model_translate_run(p, ctx, page + 36'h15, latency);
        expect_cached(p, ctx, page + 36'h1B, "page of the next run", latency);
        id = begin_invalidation();
        noise = rng.next();
        reference.tables.remap_run(ctx, page, 4, fresh_frames(), noise[7:0], id);
        raise_invalidation(id, INV_PAGE, ctx, page + 36'd13);
        wait_invalidation(id, 1500);
        tlb_model[p].invalidate(INV_PAGE, ctx, page + 36'd13);
        for (int k = 0; k < 16; k++) begin
            model_translate(p, ctx, page + 36'(k), latency);
        end
        expect_cached(p, ctx, page + 36'h15, "walked page of the next run", latency);
        expect_cached(p, ctx, page + 36'h1E, "page of the next run", latency);

        // Page invalidation inside a run of 4 pages among 4 KB pages: the
        // pages of the region outside the run stay cached
        page = region + 36'h60;
        reference.tables.add_region(ctx, page + 36'd4, page + 36'd7, 1'b1, 1'b0, 2, 8'h5C);
        model_translate(p, ctx, page + 36'd1, latency);
        model_translate(p, ctx, page + 36'd9, latency);
        model_translate_run(p, ctx, page + 36'd5, latency);
        expect_cached(p, ctx, page + 36'd6, "page of a run of 4", latency);
        id = begin_invalidation();
        noise = rng.next();
        reference.tables.remap_run(ctx, page + 36'd4, 2, fresh_frames(), noise[7:0], id);
        raise_invalidation(id, INV_PAGE, ctx, page + 36'd7);
        wait_invalidation(id, 1500);
        tlb_model[p].invalidate(INV_PAGE, ctx, page + 36'd7);
        for (int k = 4; k < 8; k++) begin
            model_translate(p, ctx, page + 36'(k), latency);
        end
        expect_cached(p, ctx, page + 36'd1, "page beside an invalidated run", latency);
        expect_cached(p, ctx, page + 36'd9, "page beside an invalidated run", latency);
    endtask

    task automatic run_cases_phase();
        set_prefetch(1'b0);
        fork
            run_cases_port(0);
            run_cases_port(1);
            run_cases_port(2);
            run_cases_port(3);
        join
        set_prefetch(1'b1);
    endtask

    // Prefetch

    // Quiet walk port: no walk of the context outstanding, and none sent for
    // 40 cycles
    task automatic settle_walks(logic [15:0] ctx);
        longint start;
        bit     busy;
        start = cycle;
        forever begin
            busy = answering && !answer_bogus && answer.ctx == ctx;
            foreach (walks[i]) begin
                busy = busy || walks[i].ctx == ctx;
            end
            if (!busy && cycle - start > 40
                && (!ctx_walk_cycle.exists(ctx) || cycle - ctx_walk_cycle[ctx] > 40)) begin
                break;
            end
            if (cycle - start > 1000) begin
                fail($sformatf("walks of ctx %04h still coming after 1000 cycles", ctx));
                break;
            end
            @(negedge clk_tbu);
        end
        wait_tbu(20);
    endtask

    function automatic void check_walks(int p, logic [15:0] ctx, string what);
        int        expected [page_key_t];
        page_key_t key;
        int        misses;
        foreach (prefetch_model[p].walks[i]) begin
            key = prefetch_model[p].walks[i];
            expected[key] = expected.exists(key) ? expected[key] + 1 : 1;
        end
        misses = 0;
        foreach (walks_seen[k]) begin
            if (k[51:36] == ctx && (!expected.exists(k) || expected[k] != walks_seen[k])) begin
                if (misses < 4) begin
                    fail($sformatf("m%0d %s: vpn %09h walked %0d times, the prefetch model expects %0d",
                                   p, what, k[35:0], walks_seen[k],
                                   expected.exists(k) ? expected[k] : 0));
                end
                misses++;
            end
        end
        foreach (expected[k]) begin
            if (!walks_seen.exists(k)) begin
                if (misses < 4) begin
                    fail($sformatf("m%0d %s: vpn %09h not walked, the prefetch model expects %0d",
                                   p, what, k[35:0], expected[k]));
                end
                misses++;
            end
        end
    endfunction

    // One demand of a stream, then the walk port against the prefetch model.
    // Every stream runs in a context of its own port, which nothing else walks.
    task automatic stream_step(int p, logic [15:0] ctx, logic [35:0] vpn, string what);
        int latency;
        bit held;
        held = prefetch_model[p].held.exists(page_key(ctx, vpn));
        translate(p, ctx, vpn, latency);
        if (held && latency != 6) begin
            fail($sformatf("m%0d %s: vpn %09h, which the slice holds, answered after %0d cycles", p,
                           what, vpn, latency));
        end
        prefetch_model[p].demand(ctx, vpn);
        settle_walks(ctx);
        check_walks(p, ctx, $sformatf("%s, after vpn %09h", what, vpn));
    endtask

    // Streams of two pages on a fresh slice, of which the later ones replace
    // the earlier in the trackers, and then one more page of each
    task automatic tracker_turns_port(int p, logic [15:0] ctx, logic [35:0] first);
        int count = turn_streams(STREAM_TRACKERS);
        for (int s = 0; s < count; s++) begin
            stream_step(p, ctx, first + 36'(16 * s + 4), "tracker turns");
            stream_step(p, ctx, first + 36'(16 * s + 5), "tracker turns");
        end
        for (int s = count - 2; s >= 0; s -= 2) begin
            stream_step(p, ctx, first + 36'(16 * s + 6), "tracker turns");
            stream_step(p, ctx, first + 36'(16 * (s + 1) + 6), "tracker turns");
        end
    endtask

    // Lookahead growth up and down, and a stream that turns
    task automatic lookahead_port(int p, logic [15:0] ctx, logic [35:0] first);
        for (int k = 0; k < 10; k++) begin
            stream_step(p, ctx, first + 36'(2 + k), "stream up");
        end
        for (int k = 0; k < 8; k++) begin
            stream_step(p, ctx, first + 36'(60 - k), "stream down");
        end
        for (int k = 0; k < 4; k++) begin
            stream_step(p, ctx, first + 36'(90 + k), "stream that turns");
        end
        for (int k = 0; k < 6; k++) begin
            stream_step(p, ctx, first + 36'(92 - k), "stream that turns");
        end

        // A second stream over the same pages, in a context that shares the
        // prefetch tracker's entries, takes the records of the first, whose
        // lookahead falls to one page
        for (int k = 0; k < 6; k++) begin
            stream_step(p, ctx, first + 36'(272 + k), "stream losing its records");
        end
        for (int k = 4; k < 9; k++) begin
            stream_step(p, ctx ^ 16'h0080, first + 36'(272 + k), "stream taking records");
        end
        for (int k = 6; k < 12; k++) begin
            stream_step(p, ctx, first + 36'(272 + k), "stream losing its records");
        end
    endtask

    // A stream through a run of 8 pages that its tracker has learned gets its
    // pages written from the run. A demand to the next run of the region then
    // takes the run slot, so the later pages of the first run hit only
    // through the entries that the prefetches wrote.
    task automatic prefetch_from_run_port(int p);
        logic [15:0] ctx;
        logic [35:0] first;
        int          latency;
        ctx = 16'h0E10 + 16'(p);
        first = 36'h0_0022_0000 + (36'(p) << 12);
        reference.tables.add_region(ctx, first, first + 36'hFF, 1'b1, 1'b0, 3, 8'hE2);
        for (int trial = 0; trial < 4; trial++) begin
            translate(p, ctx, first, latency);
            translate(p, ctx, first + 36'd1, latency);
            settle_walks(ctx);
            translate(p, ctx, first + 36'd12, latency);
            settle_walks(ctx);
            for (int k = 2; k < 8; k++) begin
                translate(p, ctx, first + 36'(k), latency);
                if (latency != 6 || walks_seen.exists(page_key(ctx, first + 36'(k)))) begin
                    fail($sformatf("m%0d: vpn %09h, prefetched from its run, answered after %0d cycles or walked",
                                   p, first + 36'(k), latency));
                end
                settle_walks(ctx);
            end
            first = first + 36'h40;
        end
    endtask

    task automatic prefetch_phase();
        logic [15:0] ctx [4];
        logic [35:0] first [4];
        logic [31:0] value;
        int          id;
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int p = 0; p < 4; p++) begin
            ctx[p] = 16'h0E00 + 16'(p);
            first[p] = 36'h0_0020_0000 + (36'(p) << 12);
            reference.tables.add_region(ctx[p], first[p], first[p] + 36'hFFF, 1'b1, 1'b1, 0, 8'hE0);
            reference.tables.add_region(ctx[p] ^ 16'h0080, first[p], first[p] + 36'hFFF, 1'b1, 1'b1, 0,
                                        8'hE1);
            prefetch_model[p].reset();
        end
        fork
            tracker_turns_port(0, ctx[0], first[0]);
            tracker_turns_port(1, ctx[1], first[1]);
            tracker_turns_port(2, ctx[2], first[2]);
            tracker_turns_port(3, ctx[3], first[3]);
        join
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        for (int p = 0; p < 4; p++) begin
            prefetch_model[p].invalidate_all();
        end
        fork
            lookahead_port(0, ctx[0], first[0] + 36'(16 * turn_streams(STREAM_TRACKERS) + 32));
            lookahead_port(1, ctx[1], first[1] + 36'(16 * turn_streams(STREAM_TRACKERS) + 32));
            lookahead_port(2, ctx[2], first[2] + 36'(16 * turn_streams(STREAM_TRACKERS) + 32));
            lookahead_port(3, ctx[3], first[3] + 36'(16 * turn_streams(STREAM_TRACKERS) + 32));
        join
        for (int p = 0; p < 4; p++) begin
            ahb_read(slice_register(p, OFFSET_CPFI), value);
            if (value != 32'(prefetch_model[p].lookups)) begin
                fail($sformatf("CPFI of slice %0d reads %0d, the prefetch model counts %0d lookups", p,
                               value, prefetch_model[p].lookups));
            end
            ahb_read(slice_register(p, OFFSET_CPFU), value);
            if (value != 32'(prefetch_model[p].used)) begin
                fail($sformatf("CPFU of slice %0d reads %0d, the prefetch model counts %0d used", p,
                               value, prefetch_model[p].used));
            end
        end
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        fork
            prefetch_from_run_port(0);
            prefetch_from_run_port(1);
            prefetch_from_run_port(2);
            prefetch_from_run_port(3);
        join
        walk_latency_low = 20;
        walk_latency_high = 80;
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
    endtask

    // Message model counterexamples at the run slot

    // A walk slot whose result has been written answers later misses on its
    // page until the slot is taken for another walk. P is walked, then Q, in
    // P's bank and set, takes P's page slot, so the next request for P misses
    // in the bank and is answered from P's walk slot, and CWALK does not rise.
    // P is then remapped under "all", a context or a page invalidation, and
    // the next request for P must walk and carry the new frame.
    task automatic written_slot_phase();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [35:0] rival;
        logic [31:0] before_walks;
        logic [31:0] value;
        int          latency;
        int          id;
        set_prefetch(1'b0);
        for (int p = 0; p < 4; p++) begin
            ctx = 16'h05D0 + 16'(p);
            first = 36'h0_05D0_0000 + (36'(p) << 16);
            reference.tables.add_region(ctx, first, first + 36'hFFFF, 1'b1, 1'b1, 0, 8'h5D);
            for (int op = 0; op < 3; op++) begin
                page = first + 36'(op * 16 + p + 1);
                rival = page ^ 36'h404;
                if (tlb_bank(rival) != tlb_bank(page) || tlb_set(rival, ctx) != tlb_set(page, ctx)) begin
                    fail($sformatf("vpn %09h and %09h do not share a main-TLB slot", page, rival));
                end

                // "all" first, so that both walks take free slots
                id = invalidate(INV_ALL, 16'h0, 36'h0);
                wait_invalidation(id, 800);
                translate(p, ctx, page, latency);
                translate(p, ctx, rival, latency);
                wait_tbu(20);
                ahb_read(slice_register(p, OFFSET_CWALK), before_walks);
                translate(p, ctx, page, latency);
                ahb_read(slice_register(p, OFFSET_CWALK), value);
                if (value != before_walks) begin
                    fail($sformatf("m%0d: vpn %09h walked again while its written walk slot holds it",
                                   p, page));
                end
                note($sformatf("m%0d: vpn %09h answered from its walk slot after %0d cycles", p, page,
                               latency));

                id = begin_invalidation();
                remap_page(id, ctx, page, fresh_page_descriptor());
                raise_invalidation(id, op, ctx, page);
                wait_invalidation(id, 1500);
                translate(p, ctx, page, latency);
                ahb_read(slice_register(p, OFFSET_CWALK), value);
                if (value != before_walks + 32'd1) begin
                    fail($sformatf("m%0d: vpn %09h not walked after invalidation op %0d (CWALK rose by %0d)",
                                   p, page, op, value - before_walks));
                end
            end
        end
        set_prefetch(1'b1);
    endtask

    // Runs of two pages. P+1 is walked, which writes the run slot, and P hits
    // there. The run is remapped under "all", a context or a page
    // invalidation of P+1, and P, which was never walked, must carry the new
    // frame afterwards.
    task automatic run_slot_cleared_phase();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [63:0] noise;
        int          latency;
        int          id;
        set_prefetch(1'b0);
        ctx = 16'h05E0;
        first = 36'h0_005E_0000;
        reference.tables.add_region(ctx, first, first + 36'hFFF, 1'b1, 1'b0, 1, 8'h5E);
        for (int trial = 0; trial < 12; trial++) begin
            int p;
            int op;
            p = trial % 4;
            op = trial % 3;
            page = first + 36'(32 * trial);
            translate(p, ctx, page + 36'd1, latency);
            wait_tbu(20);
            expect_hit(p, ctx, page, "page of a run of 2 in the run slot");
            id = begin_invalidation();
            noise = rng.next();
            reference.tables.remap_run(ctx, page, 1, fresh_frames(), noise[7:0], id);
            raise_invalidation(id, op, ctx, page + 36'd1);
            wait_invalidation(id, 1500);
            translate(p, ctx, page, latency);
            translate(p, ctx, page + 36'd1, latency);
        end
        set_prefetch(1'b1);
    endtask

    // Runs of two pages. P+1 is walked, and the run is remapped under a page
    // invalidation of P+1. P is requested 4 to 9 cycles after inv_req_valid
    // rises, while the scan runs, with rsp_ready held low until the
    // completion, so that its response is still in the buffer then. A
    // response that leaves after the completion must carry the new frame. If
    // the completion waits for P, rsp_ready is raised after 300 cycles.
    task automatic held_run_lookup_phase();
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [63:0] noise;
        longint      start;
        int          ticket;
        int          latency;
        int          held;
        int          id;
        set_prefetch(1'b0);
        ctx = 16'h05F0;
        first = 36'h0_005F_0000;
        reference.tables.add_region(ctx, first, first + 36'hFFF, 1'b1, 1'b0, 1, 8'h5F);
        held = 0;
        for (int trial = 0; trial < 12; trial++) begin
            page = first + 36'(32 * trial);
            translate(1, ctx, page + 36'd1, latency);
            wait_tbu(20);
            rsp_hold[1] = 1'b1;
            id = begin_invalidation();
            noise = rng.next();
            reference.tables.remap_run(ctx, page, 1, fresh_frames(), noise[7:0], id);
            raise_invalidation(id, INV_PAGE, ctx, page + 36'd1);
            wait_raised(id);
            wait_tbu(4 + trial % 6);
            ticket = request(1, ctx, {page, 12'h0});
            start = cycle;
            while (!invalidation_done(id) && cycle - start < 300) begin
                @(negedge clk_tbu);
            end
            if (invalidation_done(id)) begin
                held++;
            end
            rsp_hold[1] = 1'b0;
            wait_invalidation(id, 1500);
            wait_ticket(1, ticket, 2000, latency);
            translate(1, ctx, page, latency);
        end
        if (held == 0) begin
            fail("no response of the held run lookups was still waiting at its completion");
        end
        note($sformatf("m1: %0d of 12 run lookups held past the completion", held));
        set_prefetch(1'b1);
    endtask

    // Two misses wait for walks that the TCU holds when an invalidation that
    // covers them is raised. Both were looked up before it, so the completion
    // must wait until both responses have left the port, and both must carry
    // the current translation. The TCU answers them while the invalidation is
    // open.
    task automatic owed_misses_phase();
        logic [15:0] ctx;
        logic [35:0] page;
        page_key_t   keys [2];
        longint      start;
        bit          released;
        int          tickets [2];
        int          latency;
        int          id;
        for (int op = 0; op < 3; op++) begin
            ctx = 16'h05C0 + 16'(op);
            page = 36'h0_005C_0040 + 36'(op * 64);
            for (int k = 0; k < 2; k++) begin
                keys[k] = page_key(ctx, page + 36'(k));
                tcu_hold[keys[k]] = 1'b1;
                tickets[k] = request(2, ctx, {page + 36'(k), 12'h0});
            end
            while (!walks_seen.exists(keys[0]) || !walks_seen.exists(keys[1])) begin
                @(negedge clk_tbu);
            end
            wait_tbu(10);
            id = begin_invalidation();
            remap_run(id, ctx, page);
            raise_invalidation(id, op, ctx, page + 36'd1);
            start = cycle;
            released = 1'b0;
            while (!invalidation_done(id)) begin
                @(negedge clk_tbu);
                if (!released && inv_open && inv_current.id == id && cycle - inv_raise_cycle >= 30) begin
                    tcu_hold.delete(keys[0]);
                    tcu_hold.delete(keys[1]);
                    released = 1'b1;
                end
                if (cycle - start > 2000) begin
                    fail($sformatf("invalidation op %0d not complete within 2000 cycles", op));
                    break;
                end
            end
            if (!(ticket_finished(2, tickets[0]) && ticket_finished(2, tickets[1]))) begin
                fail($sformatf("invalidation op %0d completed before the misses looked up ahead of it had left m2",
                               op));
            end
            tcu_hold.delete(keys[0]);
            tcu_hold.delete(keys[1]);
            for (int k = 0; k < 2; k++) begin
                wait_ticket(2, tickets[k], 2000, latency);
                expect_current(2, tickets[k], ctx, page + 36'(k), "miss owed to an invalidation");
            end
        end
    endtask

    // Prefetch, runs, shared misses, faults, odd descriptors and unknown IDs
    // With prefetch off, a stream's tracker learns its run from the fill of
    // its first page. After "invalidate all", single pages take trackers 0 to
    // t-1, so that the stream takes tracker t. A second stream in the same
    // context, on pages that share every slot with the first stream's, then
    // takes the run's slot and the next page's slot in the main TLB, and the
    // first stream's next page must still hit, from its tracker's run.
    task automatic own_run_theft_port(int p, int t);
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] other;
        int          m;
        int          latency;
        ctx = 16'h0C90 + 16'(p);
        m = rng.range(1, 255);
        first = 36'h0_00B9_0000 + (36'(p) << 12) + (36'(t) << 8);
        other = first ^ (36'(m) << 18) ^ (36'(m) << 26);
        for (int k = 0; k < t; k++) begin
            translate(p, ctx, first + 36'(4 * k + 64), latency);
        end
        translate(p, ctx, first + 36'd4, latency);
        wait_tbu(20);
        translate(p, ctx, other + 36'd5, latency);
        wait_tbu(20);
        expect_hit(p, ctx, first + 36'd5, $sformatf("tracker %0d: next page of a run learned from its fill, its slots taken", t));
    endtask

    // A stream through memory mapped in runs of 2 pages, whose frames are
    // unrelated from run to run: every page must be translated by its own
    // run, and never by the run before it, which its tracker may still hold.
    // Single pages first take trackers 0 to t-1, so that the stream takes
    // tracker t, and it starts at the first or the second run of a 4-page
    // block, so that each of the tracker's two entries holds a run at a
    // block's start as the stream steps past it.
    task automatic short_runs_port(int p, int t, int phase, int pass);
        logic [15:0] ctx;
        logic [35:0] first;
        int          latency;
        ctx = 16'h0C80 + 16'(p);
        first = 36'h0_00B8_0000 + (36'(p) << 12) + (36'(pass) << 11) + (36'(t) << 6) + (36'(phase) << 5);
        for (int k = 0; k < 16; k += 2) begin
            reference.tables.add_region(ctx, first + 36'(k), first + 36'(k + 1), 1'b1, 1'b0, 1,
                                        8'(8'hB0 + k));
        end
        for (int k = 0; k < t; k++) begin
            translate(p, ctx, 36'h0_00BF_0000 + (36'(p) << 12) + 36'(4 * k), latency);
        end
        for (int k = 2 * phase; k < 2 * phase + 8; k++) begin
            translate(p, ctx, first + 36'(k), latency);
            wait_tbu(rng.range(2, 30));
        end
    endtask

    // One stream per tracker, each in its own 16-page run, reaches the last
    // page of its run with prefetch on, so that its tracker holds its run and
    // the run ahead. Each pair of runs then gets new frames under an
    // invalidation: the port's context in round 0, a page of each run in
    // round 1. Every later page must take the new frames.
    function automatic logic [35:0] tracker_run_base(int p, int round, int s);
        return 36'h0_00B0_0000 + (36'(round) << 16) + (36'(p) << 12) + (36'(s) << 6);
    endfunction

    task automatic tracker_runs_port(int p, int round);
        logic [15:0] ctx;
        logic [35:0] base;
        int          latency;
        ctx = 16'h0C40 + 16'(16 * round) + 16'(p);
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'(8'hA0 + round));
        for (int s = 0; s < STREAM_TRACKERS; s++) begin
            base = tracker_run_base(p, round, s);
            for (int k = 13; k < 16; k++) begin
                translate(p, ctx, base + 36'(k), latency);
            end
            wait_tbu(150);
        end
    endtask

    task automatic tracker_runs_check_port(int p, int round);
        logic [15:0] ctx;
        logic [35:0] base;
        int          latency;
        ctx = 16'h0C40 + 16'(16 * round) + 16'(p);
        for (int s = 0; s < STREAM_TRACKERS; s++) begin
            base = tracker_run_base(p, round, s);
            for (int k = 15; k < 18; k++) begin
                translate(p, ctx, base + 36'(k), latency);
            end
        end
    endtask

    task automatic tracker_runs_phase();
        int          id;
        logic [15:0] ctx;
        logic [35:0] base;
        quiesce();
        set_traffic(100, 100);
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        set_prefetch(1'b0);
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0C90 + 16'(p), 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b0, 4, 8'hB9);
        end
        for (int t = 0; t < STREAM_TRACKERS; t++) begin
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            fork
                own_run_theft_port(0, t);
                own_run_theft_port(1, t);
                own_run_theft_port(2, t);
                own_run_theft_port(3, t);
            join
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0C80 + 16'(p), 36'h0_00BF_0000 + (36'(p) << 12),
                                        36'h0_00BF_00FF + (36'(p) << 12), 1'b1, 1'b1, 0, 8'hBF);
        end
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int t = 0; t < STREAM_TRACKERS; t++) begin
            for (int phase = 0; phase < 2; phase++) begin
                id = invalidate(INV_ALL, 16'h0, 36'h0);
                wait_invalidation(id, 800);
                fork
                    short_runs_port(0, t, phase, 0);
                    short_runs_port(1, t, phase, 0);
                    short_runs_port(2, t, phase, 0);
                    short_runs_port(3, t, phase, 0);
                join
            end
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
        set_prefetch(1'b1);
        fork
            short_runs_port(0, 0, 0, 1);
            short_runs_port(1, 0, 0, 1);
            short_runs_port(2, 0, 0, 1);
            short_runs_port(3, 0, 0, 1);
        join
        for (int round = 0; round < 2; round++) begin
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            fork
                tracker_runs_port(0, round);
                tracker_runs_port(1, round);
                tracker_runs_port(2, round);
                tracker_runs_port(3, round);
            join
            wait_tbu(200);
            for (int p = 0; p < 4; p++) begin
                ctx = 16'h0C40 + 16'(16 * round) + 16'(p);
                if (round == 0) begin
                    id = begin_invalidation();
                    for (int s = 0; s < STREAM_TRACKERS; s++) begin
                        remap_run(id, ctx, tracker_run_base(p, round, s));
                        remap_run(id, ctx, tracker_run_base(p, round, s) + 36'd16);
                    end
                    raise_invalidation(id, INV_CONTEXT, ctx, 36'h0);
                    wait_invalidation(id, 8000);
                end else begin
                    for (int s = 0; s < STREAM_TRACKERS; s++) begin
                        for (int r = 0; r < 2; r++) begin
                            base = tracker_run_base(p, round, s) + 36'(16 * r);
                            id = begin_invalidation();
                            remap_run(id, ctx, base);
                            raise_invalidation(id, INV_PAGE, ctx, base + 36'((3 + s) % 16));
                            wait_invalidation(id, 1500);
                        end
                    end
                end
            end
            fork
                tracker_runs_check_port(0, round);
                tracker_runs_check_port(1, round);
                tracker_runs_check_port(2, round);
                tracker_runs_check_port(3, round);
            join
        end
    endtask

    task automatic test_cases();
        logic [15:0] ctx;
        logic [35:0] page;
        int          latency;
        int          walks_before;
        int          tickets [4];
        page_key_t   key;
        watchdog_limit = 100000.0 * tbu_period;

        // Prefetch of a fresh slice first, while the trackers still take their
        // turns from the reset
        prefetch_phase();
        run_jump_phase();
        run_cases_phase();

        // Four slices miss on one page in the same cycle
        reference.tables.add_region(16'h0521, 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0, 8'h52);
        for (int i = 0; i < 8; i++) begin
            ctx = (i % 2 == 0) ? 16'h0520 : 16'h0521;
            page = 36'h0_0008_0000 + 36'(37 * i);
            for (int p = 0; p < 4; p++) begin
                tickets[p] = request(p, ctx, {page, 12'(p * 16)});
            end
            for (int p = 0; p < 4; p++) begin
                wait_ticket(p, tickets[p], 2000, latency);
            end
        end

        // Faults are answered with zero fields and walked every time
        ctx = 16'h0530;
        reference.tables.add_region(16'h0531, 36'h1000, 36'h100F, 1'b0, 1'b0, 0, 8'h53);
        for (int i = 0; i < 4; i++) begin
            ctx = (i < 2) ? 16'h0530 : 16'h0531;
            page = (i < 2) ? 36'h4_0000_0000 + 36'(i * 3) : 36'h1000 + 36'(i * 5);
            key = page_key(ctx, page);
            translate(1, ctx, page, latency);
            walks_before = walks_seen.exists(key) ? walks_seen[key] : 0;
            wait_tbu(20);
            translate(1, ctx, page, latency);
            if ((walks_seen.exists(key) ? walks_seen[key] : 0) <= walks_before) begin
                fail($sformatf("second request to faulting page %09h was not walked", page));
            end
        end
        translate(1, 16'h0531, 36'h0FFF, latency);
        translate(1, 16'h0531, 36'h1010, latency);

        // RUN values 5 to 7 mean a single page, and reserved bits are ignored
        reference.tables.add_region(16'h0540, 36'h2000, 36'h201F, 1'b1, 1'b1, 5, 8'h54);
        reference.tables.add_region(16'h0540, 36'h2020, 36'h203F, 1'b1, 1'b1, 6, 8'h55);
        reference.tables.add_region(16'h0540, 36'h2040, 36'h205F, 1'b1, 1'b1, 7, 8'h56);
        reference.tables.add_region(16'h0550, 36'h0, DEFAULT_LAST, 1'b1, 1'b0, 4, 8'h57, 1'b1);
        streams[2].clear();
        streams[2].add_cycle(16'h0540, 36'h2000, 1024, 96);
        streams[3].clear();
        streams[3].add(16'h0550, 36'h0_0009_0000, 4);
        for (int p = 2; p < 4; p++) begin
            stream_on[p] = 1'b1;
            valid_percent[p] = 80;
            rsp_ready_percent[p] = 80;
        end

        // Responses for IDs that are not outstanding are dropped. Each reuses the ID
        // of a walk answered a short time ago, and that page is then translated on
        // every port, so a response taken for the old walk would show.
        for (int i = 0; i < 40; i++) begin
            walk_t fake;
            wait_tbu(rng.range(5, 40));
            if (recent.size() == 0) begin
                continue;
            end
            fake = recent[rng.below(recent.size())];
            fake.descriptor = make_descriptor(1'b1, 4, 8'hEE, 28'hDEAD000, 24'h0);
            bogus.push_back(fake);
            wait_tbu(4);
            for (int p = 0; p < 2; p++) begin
                void'(request(p, fake.ctx, {fake.vpn, 12'h0}));
            end
        end
        wait_tbu(500);
        prefetch_rules_phase();
        context_phase();
        written_slot_phase();
        run_slot_cleared_phase();
        held_run_lookup_phase();
        owed_misses_phase();
        stream_start_phase();
        tracker_runs_phase();
    endtask

    // Every entry of every slice, each with its own context and attributes. The
    // second pass gives every entry the complement of its first attributes.
    task automatic range_entries_port(int p, int pass);
        logic [35:0] base;
        logic [15:0] ctx;
        int          latency;
        for (int e = 0; e < 8; e++) begin
            base = range_sweep_base(p, e, pass);
            ctx = range_sweep_ctx[p][e];
            expect_hit(p, ctx, base, "range entry base");
            expect_hit(p, ctx, base + 36'd21, "range entry");
            expect_hit(p, ctx, base + 36'd31, "range entry limit");
            translate(p, ctx, base + 36'd32, latency);
            translate(p, ctx ^ 16'h0100, base + 36'd5, latency);
        end
    endtask

    task automatic range_entries_phase();
        logic [63:0] noise;
        for (int pass = 0; pass < 2; pass++) begin
            for (int s = 0; s < 4; s++) begin
                for (int e = 0; e < 8; e++) begin
                    noise = rng.next();
                    if (pass == 0) begin
                        range_sweep_ctx[s][e] = noise[15:0];
                        range_sweep_attr[s][e] = noise[23:16];
                    end else begin
                        range_sweep_attr[s][e] = ~range_sweep_attr[s][e];
                    end
                    write_range_entry(s, e, range_sweep_base(s, e, pass),
                                      range_sweep_base(s, e, pass) + 36'd31,
                                      28'(noise[63:36]), range_sweep_ctx[s][e],
                                      range_sweep_attr[s][e], 1'b1);
                end
            end
            fork
                range_entries_port(0, pass);
                range_entries_port(1, pass);
                range_entries_port(2, pass);
                range_entries_port(3, pass);
            join
        end

        // Each entry switched off and on three times while its own port
        // requests pages of it every cycle
        set_traffic(100, 100);
        for (int e = 0; e < 8; e++) begin
            for (int p = 0; p < 4; p++) begin
                streams[p].clear();
                streams[p].add_scatter(range_sweep_ctx[p][e], range_sweep_base(p, e, 1), 40);
                stream_on[p] = 1'b1;
            end
            for (int k = 0; k < 3; k++) begin
                for (int s = 0; s < 4; s++) begin
                    ahb_write(entry_register(s, e, OFFSET_RCTRL), 32'h0);
                    ahb_write(entry_register(s, e, OFFSET_RCTRL), 32'h1);
                end
            end
            for (int p = 0; p < 4; p++) begin
                stream_on[p] = 1'b0;
            end
        end
        quiesce();

        // Each entry rewritten field by field with the values it holds, while
        // its port hits it in every cycle, so every response must carry the
        // entry's own translation
        for (int e = 0; e < 8; e++) begin
            for (int p = 0; p < 4; p++) begin
                streams[p].clear();
                streams[p].add_scatter(range_sweep_ctx[p][e], range_sweep_base(p, e, 1), 32);
                stream_on[p] = 1'b1;
            end
            wait_tbu(20);
            for (int s = 0; s < 4; s++) begin
                for (int offset = 0; offset <= OFFSET_RCTRL; offset += 4) begin
                    ahb_write(entry_register(s, e, offset),
                              reference.registers.current[s].read(e * ENTRY_STRIDE + offset));
                end
            end
            for (int p = 0; p < 4; p++) begin
                stream_on[p] = 1'b0;
            end
        end
        quiesce();
    endtask

    function automatic logic [35:0] range_sweep_base(int s, int e, int pass);
        return 36'h8_0000_0000 + 36'(((s * 8 + e) * 2 + pass) * 64);
    endfunction

    // Range table rules, RANGE_EN and rewrites under traffic
    task automatic test_range();
        logic [15:0] ctx;
        logic [31:0] value;
        int          latency;
        watchdog_limit = 60000.0 * tbu_period;
        ctx = 16'h0600;
        write_range_entry(2, 0, 36'h0_0004_0000, 36'h0_0004_00FF, 28'h0ABCD00, ctx, 8'h5A, 1'b1);
        write_range_entry(2, 1, 36'h0_0004_0080, 36'h0_0004_01FF, 28'h0123400, ctx, 8'hA5, 1'b1);
        write_range_entry(2, 2, 36'h0_0004_0000, 36'h0_0004_01FF, 28'h0777000, 16'h0601, 8'h11,
                          1'b1);
        write_range_entry(2, 3, 36'hA_0000_0000, 36'hA_0000_0010, 28'hFFFFFF8, ctx, 8'h33, 1'b1);
        write_range_entry(2, 4, 36'h0_0004_0300, 36'h0_0004_02FF, 28'h0100000, ctx, 8'h44, 1'b1);
        write_range_entry(2, 7, 36'h0_0004_0400, 36'h0_0004_0400, 28'h0200000, ctx, 8'h77, 1'b1);
        write_range_entry(0, 5, 36'h0_0004_0000, 36'h0_0004_00FF, 28'h0300000, 16'h0602, 8'h66,
                          1'b1);

        // Quiet range hits take the hit path
        for (int i = 0; i < 4; i++) begin
            translate(2, ctx, 36'h0_0004_0010 + 36'(i), latency, 200);
            if (latency > 6) begin
                fail($sformatf("range hit latency %0d cycles", latency));
            end
            wait_tbu(10);
        end

        for (int p = 0; p < 4; p += 2) begin
            streams[p].clear();
            streams[p].add_scatter(ctx, 36'h0_0003_FF00, 1536);
            streams[p].add_scatter(16'h0601, 36'h0_0003_FF00, 1536);
            streams[p].add_scatter(16'h0602, 36'h0_0003_FF00, 1536);
            streams[p].add_scatter(ctx, 36'hA_0000_0000, 24);
            stream_on[p] = 1'b1;
            valid_percent[p] = 70;
            rsp_ready_percent[p] = 80;
        end
        wait_tbu(1500);

        // RANGE_EN off and on under traffic
        ahb_write(slice_register(2, OFFSET_SCTRL), 32'h1);
        wait_tbu(800);
        ahb_write(slice_register(2, OFFSET_SCTRL), 32'h3);
        wait_tbu(500);

        // Rewrites under traffic with the valid bit cleared first
        for (int i = 0; i < 6; i++) begin
            logic [63:0] noise;
            noise = rng.next();
            write_range_entry(2, i % 2, 36'h0_0003_FF80 + 36'(noise[7:0]),
                              36'h0_0004_0100 + 36'(noise[15:8]), 28'(noise[63:36]),
                              (i == 3) ? 16'h0601 : ctx, noise[23:16], 1'b1);
            wait_tbu(300);
        end

        // An entry switched off sends its pages back to the page tables
        ahb_write(entry_register(2, 0, OFFSET_RCTRL), 32'h0);
        ahb_write(entry_register(2, 1, OFFSET_RCTRL), 32'h0);
        wait_tbu(600);
        quiesce();
        for (int e = 0; e < 8; e++) begin
            ahb_read(entry_register(2, e, OFFSET_RBASE), value);
            ahb_read(entry_register(2, e, OFFSET_RCTX), value);
        end
        range_entries_phase();
    endtask

    // Range entry fields written under traffic
    typedef struct {
        int              offset;
        logic [31:0]     value;
        longint          issue_cycle;
        longint          done_cycle;
        longint          last_old;
        longint          first_new;
        tbu_slice_config old_state;
        tbu_slice_config new_state;
    } live_write_t;

    typedef struct {
        int          ticket;
        logic [15:0] ctx;
        logic [47:0] va;
    } live_request_t;

    localparam logic [15:0] LIVE_CTX = 16'h0005;
    localparam logic [15:0] LIVE_OTHER_CTX = 16'h0006;

    live_write_t   live_writes [4][$];
    live_request_t live_sent [4][$];
    logic [15:0]   live_pattern_ctx [4][$];
    logic [35:0]   live_pattern_vpn [4][$];
    int            live_pattern_next [4];
    int            live_anchor [4];
    bit            live_accepted [4][longint];
    bit            live_feeding;
    int            live_window;
    logic [35:0]   live_base [4];
    pfn_t          live_frame [4];
    logic [7:0]    live_attr [4];

    function automatic string field_name(int offset);
        case (offset)
            OFFSET_RBASE: return "RBASE";
            OFFSET_RBASEH: return "RBASEH";
            OFFSET_RLIM: return "RLIM";
            OFFSET_RLIMH: return "RLIMH";
            OFFSET_RPFN: return "RPFN";
            OFFSET_RCTX: return "RCTX";
            default: return "no field";
        endcase
    endfunction

    // The entry's own translation, or the page tables' where it misses
    function automatic translation_t live_answer(tbu_slice_config state, logic [15:0] ctx,
                                                 logic [35:0] vpn);
        translation_t hit;
        if (state.lookup(ctx, vpn, hit)) begin
            return hit;
        end
        return reference.tables.translation(ctx, vpn);
    endfunction

    // Pages from the entry's base, all in the entry's context
    function automatic void live_pattern(int p, logic [35:0] pages [$]);
        live_pattern_ctx[p].delete();
        live_pattern_vpn[p].delete();
        foreach (pages[i]) begin
            live_pattern_ctx[p].push_back(LIVE_CTX);
            live_pattern_vpn[p].push_back(live_base[p] + pages[i]);
        end
    endfunction

    // A request in every cycle that the port allows, through the pattern's
    // pages in turn. The first page of each turn is the anchor of the sweep.
    task automatic live_feed(int p);
        live_request_t sent;
        int            k;
        while (live_feeding) begin
            while (directed[p].size() < 2) begin
                k = live_pattern_next[p] % live_pattern_vpn[p].size();
                live_pattern_next[p] = k + 1;
                sent.ctx = live_pattern_ctx[p][k];
                sent.va = {live_pattern_vpn[p][k], 12'(rng.below(1024) * 4)};
                sent.ticket = request(p, sent.ctx, sent.va);
                live_sent[p].push_back(sent);
                if (k == 0) begin
                    live_anchor[p] = sent.ticket;
                end
            end
            @(negedge clk_tbu);
        end
    endtask

    // A request accepted up to four cycles before a write was issued may
    // already be looked up after it, so it is held to that write.
    function automatic int live_write_index(int s, longint accept_cycle);
        for (int t = live_writes[s].size() - 1; t > 0; t--) begin
            if (live_writes[s][t].issue_cycle <= accept_cycle + live_window) begin
                return t;
            end
        end
        return 0;
    endfunction

    function automatic void live_check(int p, live_request_t sent, int t);
        live_write_t  write;
        translation_t response;
        translation_t old_answer;
        translation_t new_answer;
        translation_t walk_answer;
        longint       accepted;
        int           key;
        string        text;

        key = ticket_key(p, sent.ticket);
        write = live_writes[p][t];
        accepted = ticket_accept[key];
        response = ticket_response[key];
        old_answer = live_answer(write.old_state, sent.ctx, sent.va[47:12]);
        new_answer = live_answer(write.new_state, sent.ctx, sent.va[47:12]);
        walk_answer = reference.tables.translation(sent.ctx, sent.va[47:12]);
        live_accepted[p][accepted] = 1'b1;
        if (response !== old_answer && response !== new_answer && response !== walk_answer) begin
            text = $sformatf("m%0d request ctx %04h va %012h accepted in cycle %0d: response %s;", p,
                             sent.ctx, sent.va, accepted, translation_text(response));
            text = {text, $sformatf(" allowed %s before write %0d", translation_text(old_answer), t)};
            text = {text, $sformatf(" (%s of slice %0d entry 0 to %08h, issued in cycle %0d),",
                                    field_name(write.offset), p, write.value, write.issue_cycle)};
            text = {text, $sformatf(" %s after it or %s from the page tables",
                                    translation_text(new_answer), translation_text(walk_answer))};
            fail(text);
            return;
        end
        if (old_answer == new_answer) begin
            return;
        end
        if (response === old_answer && accepted > write.last_old) begin
            live_writes[p][t].last_old = accepted;
        end
        if (response === new_answer && (write.first_new < 0 || accepted < write.first_new)) begin
            live_writes[p][t].first_new = accepted;
        end
    endfunction

    // Responses in request order, each once its write has ended
    task automatic live_check_port(int p);
        live_request_t sent;
        int            t;
        while (live_sent[p].size() > 0 && ticket_finished(p, live_sent[p][0].ticket)) begin
            sent = live_sent[p][0];
            t = live_write_index(p, ticket_accept[ticket_key(p, sent.ticket)]);
            if (live_writes[p][t].new_state == null) begin
                return;
            end
            live_check(p, sent, t);
            void'(live_sent[p].pop_front());
        end
    endtask

    task automatic live_check_all();
        while (running) begin
            for (int p = 0; p < 4; p++) begin
                live_check_port(p);
            end
            @(negedge clk_tbu);
        end
    endtask

    task automatic live_write(int s, int offset, logic [31:0] value);
        live_write_t write;
        logic [31:0] rdata;
        int          resp;
        int          t;

        write.offset = offset;
        write.value = value;
        write.issue_cycle = cycle;
        write.done_cycle = -1;
        write.last_old = -1;
        write.first_new = -1;
        write.old_state = reference.registers.current[s].copy();
        write.new_state = null;
        t = live_writes[s].size();
        live_writes[s].push_back(write);
        ahb_wait(ahb_push(entry_register(s, 0, offset), 1'b1, value), rdata, resp);
        live_writes[s][t].new_state = reference.registers.current[s].copy();
        live_writes[s][t].done_cycle = cycle;
    endtask

    // In round k each value is written k cycles after the port's next anchor
    // is accepted, so over the rounds the write meets every page of the
    // pattern at every stage of the lookups in flight.
    task automatic live_sweep(int s, int offset, logic [31:0] values [$]);
        int anchor;
        for (int k = 0; k < 8; k++) begin
            foreach (values[v]) begin
                wait_tbu(8);
                anchor = live_anchor[s];
                while (live_anchor[s] == anchor) begin
                    @(negedge clk_tbu);
                end
                anchor = live_anchor[s];
                while (!ticket_accept.exists(ticket_key(s, anchor))) begin
                    @(negedge clk_tbu);
                end
                wait_tbu(k);
                live_write(s, offset, values[v]);
            end
        end
    endtask

    task automatic live_slice(int s);
        logic [35:0] base;
        logic [35:0] limit;
        logic [7:0]  attr;
        base = live_base[s];
        limit = base + 36'h3F;
        attr = live_attr[s];

        // Frame one up and back, both halves of the offset changing
        if (s == 0) begin
            live_pattern(s, '{36'h10});
        end else begin
            live_pattern(s, '{36'h10, 36'h0, 36'h3F, 36'h2A});
        end
        live_sweep(s, OFFSET_RPFN, '{{4'h0, live_frame[s] + 28'd1}, {4'h0, live_frame[s]}});

        // Frame five up, then the base twelve pages up and back with a borrow
        // between the offset halves
        live_pattern(s, '{36'h0B, 36'h0C, 36'h0, 36'h10, 36'h0D, 36'h3F});
        wait_tbu(8);
        live_write(s, OFFSET_RPFN, {4'h0, live_frame[s] + 28'd5});
        live_sweep(s, OFFSET_RBASE, '{base[31:0] + 32'hC, base[31:0]});

        // Base above every page in use
        live_pattern(s, '{36'h0, 36'h10, 36'h3F});
        live_sweep(s, OFFSET_RBASEH, '{{28'h0, base[35:32] + 4'd1}, {28'h0, base[35:32]}});

        // Limit across the pages above it
        live_pattern(s, '{36'h3F, 36'h40, 36'h47, 36'h48, 36'h10});
        live_sweep(s, OFFSET_RLIM, '{limit[31:0] + 32'h8, limit[31:0]});
        live_pattern(s, '{36'h3F, 36'h40, 36'h4F, 36'h10});
        live_sweep(s, OFFSET_RLIMH, '{{28'h0, limit[35:32] + 4'd1}, {28'h0, limit[35:32]}});

        // Attributes alone, then the context
        live_pattern(s, '{36'h10, 36'h10, 36'h3F, 36'h0});
        live_pattern_ctx[s] = '{LIVE_CTX, LIVE_OTHER_CTX, LIVE_CTX, LIVE_OTHER_CTX};
        live_sweep(s, OFFSET_RCTX, '{{8'h0, ~attr, LIVE_CTX}, {8'h0, ~attr, LIVE_OTHER_CTX},
                                     {8'h0, attr, LIVE_CTX}});
    endtask

    // Each field of a valid entry written while its port requests pages of it
    // in every cycle. Slice 0 starts from base 0 and frame 0x3FFF in context
    // 5, so its first write, frame 0x4000, changes both halves of the offset.
    // The other slices start from a random frame with the same low bits.
    task automatic test_range_live();
        logic [63:0] noise;
        live_write_t start;
        real         lowest;
        real         rate;
        longint      start_cycle;
        int          writes;
        int          every_cycle;
        int          switched;
        int          old_after_new;
        int          gaps [string];
        int          per_field [string];
        watchdog_limit = $realtime + 40000.0 * tbu_period;
        walk_latency_low = 2;
        walk_latency_high = 6;
        live_window = int'(reference.lookup_window / tbu_period);
        for (int s = 0; s < 4; s++) begin
            noise = rng.next();
            live_base[s] = 36'(s) << 12;
            live_frame[s] = (s == 0) ? 28'h0003FFF : {noise[27:14], 14'h3FFF} + 28'(live_base[s]);
            live_attr[s] = noise[39:32];
            write_range_entry(s, 0, live_base[s], live_base[s] + 36'h3F, live_frame[s], LIVE_CTX,
                              live_attr[s], 1'b1);
        end

        // Before the first write every response comes from the entry as set
        for (int s = 0; s < 4; s++) begin
            live_writes[s].delete();
            live_sent[s].delete();
            live_accepted[s].delete();
            live_pattern_next[s] = 0;
            live_anchor[s] = -1;
            start.offset = -1;
            start.value = 32'h0;
            start.issue_cycle = -1;
            start.done_cycle = -1;
            start.last_old = -1;
            start.first_new = -1;
            start.old_state = reference.registers.current[s].copy();
            start.new_state = start.old_state;
            live_writes[s].push_back(start);
            live_pattern(s, '{36'h10, 36'h0, 36'h3F, 36'h2A});
        end
        live_feeding = 1'b1;
        fork
            live_feed(0);
            live_feed(1);
            live_feed(2);
            live_feed(3);
            live_check_all();
        join_none
        wait_tbu(40);

        for (int p = 0; p < 4; p++) begin
            window_transfers[p] = 0;
        end
        window_open = 1'b1;
        start_cycle = cycle;
        for (int s = 0; s < 4; s++) begin
            live_slice(s);
        end
        window_open = 1'b0;
        lowest = 1.0e9;
        for (int p = 0; p < 4; p++) begin
            rate = real'(window_transfers[p]) / real'(cycle - start_cycle);
            if (rate < lowest) begin
                lowest = rate;
            end
        end
        live_feeding = 1'b0;
        quiesce();
        wait_tbu(2);
        for (int p = 0; p < 4; p++) begin
            if (live_sent[p].size() > 0) begin
                fail($sformatf("m%0d: %0d responses left unchecked", p, live_sent[p].size()));
            end
        end

        // A write fills every stage when requests were accepted from six cycles
        // before its issue to its end, but for one cycle that ready may skip
        writes = 0;
        every_cycle = 0;
        switched = 0;
        old_after_new = 0;
        for (int s = 0; s < 4; s++) begin
            for (int t = 1; t < live_writes[s].size(); t++) begin
                live_write_t write;
                string       field;
                int          missing;
                write = live_writes[s][t];
                field = $sformatf("slice %0d %s", s, field_name(write.offset));
                missing = 0;
                for (longint c = write.issue_cycle - 6; c <= write.done_cycle; c++) begin
                    missing += int'(!live_accepted[s].exists(c));
                end
                writes++;
                every_cycle += int'(missing <= 1);
                per_field[field] = per_field.exists(field) ? per_field[field] + 1 : 1;
                gaps[field] = (gaps.exists(field) ? gaps[field] : 0) + int'(missing > 1);
                if (write.last_old >= 0 && write.first_new >= 0) begin
                    switched++;
                    old_after_new += int'(write.first_new < write.last_old);
                end
            end
        end
        foreach (per_field[field]) begin
            if (gaps[field] * 2 > per_field[field]) begin
                fail($sformatf("%s: %0d of %0d writes met two cycles with no request", field,
                               gaps[field], per_field[field]));
            end
        end
        note($sformatf("%0d field writes, %0d with requests accepted around them",
                       writes, every_cycle));
        note($sformatf("%0d answered with both entries, %0d of them with the old entry after the new",
                       switched, old_after_new));
        $display("FIGURE translations_per_cycle_range_live %0.3f", lowest);
    endtask

    // Pages translated before a clk_tbu reset get new frames just before it,
    // with no invalidation, because the reset empties every cache. After it
    // they must show the new frames. The first round has one page for each
    // walk-cache slot, the next two use every port.
    task automatic reset_empties_caches();
        int          id;
        int          latency;
        logic [35:0] page;
        quiesce();
        reference.tables.add_region(16'h0738, 36'h0_000D_8000, 36'h0_000D_80FF, 1'b1, 1'b1, 0, 8'h73);
        sweep_pages(0, 16'h0738, 36'h0_000D_8000, 256);
        id = begin_invalidation();
        for (int k = 0; k < 256; k++) begin
            remap_page(id, 16'h0738, 36'h0_000D_8000 + 36'(k), fresh_page_descriptor());
        end
        pulse_tbu_reset(16);
        reference.tables.complete(id);
        wait_tbu_running();
        sweep_pages(0, 16'h0738, 36'h0_000D_8000, 256);
        for (int round = 0; round < 2; round++) begin
            for (int p = 0; p < 4; p++) begin
                for (int k = 0; k < 8; k++) begin
                    page = 36'h0_000C_8000 + 36'((p * 8 + k) * 16 + round * 3);
                    translate(p, 16'h0730 + 16'(p), page, latency);
                    translate(p, 16'h0730 + 16'(p), page, latency);
                end
            end
            id = begin_invalidation();
            for (int p = 0; p < 4; p++) begin
                for (int k = 0; k < 8; k++) begin
                    remap_run(id, 16'h0730 + 16'(p), 36'h0_000C_8000 + 36'((p * 8 + k) * 16));
                end
            end
            pulse_tbu_reset(16);
            reference.tables.complete(id);
            wait_tbu_running();
            for (int p = 0; p < 4; p++) begin
                for (int k = 0; k < 8; k++) begin
                    page = 36'h0_000C_8000 + 36'((p * 8 + k) * 16 + round * 3);
                    translate(p, 16'h0730 + 16'(p), page, latency);
                    translate(p, 16'h0730 + 16'(p), page + 36'd1, latency);
                end
            end
        end
    endtask

    // clk_tbu resets with walks outstanding, with an invalidation open and in traffic
    task automatic test_tbu_reset();
        logic [31:0] value;
        int          resp;
        int          id;
        int          latency;
        logic [35:0] page;
        longint      start;
        watchdog_limit = 50000.0 * tbu_period;

        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0700 + 16'(p), 36'h0, DEFAULT_LAST, 1'b1, 1'b1, 0, 8'h70);
            streams[p].clear();
            for (int s = 0; s < 3; s++) begin
                streams[p].add_scatter(16'h0700 + 16'(p), 36'(p) << 24, 1 << 16);
            end
            stream_on[p] = 1'b1;
        end
        set_traffic(100, 100);
        ahb_write(entry_register(1, 6, OFFSET_RBASE), 32'h1234_5678);
        ahb_write(slice_register(3, OFFSET_SCTRL), 32'h2);

        // 16 walks outstanding at the reset
        for (int round = 0; round < 3; round++) begin
            tcu_hold_all = 1'b1;
            stall_limit = 100000;
            start = cycle;
            while (walks.size() < 16 && cycle - start < 3000) begin
                @(negedge clk_tbu);
            end
            if (walks.size() != 16) begin
                fail($sformatf("%0d walks outstanding, 16 expected", walks.size()));
            end
            wait_tbu(50);
            pulse_tbu_reset(16 + round);
            tcu_hold_all = 1'b0;
            stall_limit = 3000;
            @(negedge clk_tbu);
            foreach (lost_walks[i]) begin
                walk_t fake;
                fake = lost_walks[i];
                fake.descriptor = make_descriptor(1'b1, 0, 8'hEE, 28'hDEAD000 + 28'(i), 24'h0);
                bogus.push_back(fake);
            end
            wait_tbu(20);
            foreach (lost_walks[i]) begin
                for (int p = 0; p < 4; p++) begin
                    void'(request(p, lost_walks[i].ctx, {lost_walks[i].vpn, 12'h0}));
                end
            end
            wait_tbu(600);
        end

        // Register port while clk_tbu is held in reset
        @(posedge clk_tbu);
        #(tbu_period * 0.4);
        rst_tbu_n = 1'b0;
        tbu_reset_changed = $realtime;
        wait_fab(40);
        ahb_transfer(entry_register(1, 6, OFFSET_RBASE), 1'b0, 32'h0, value, resp);
        ahb_transfer(entry_register(1, 6, OFFSET_RBASE), 1'b1, 32'hFFFF_0000, value, resp);
        ahb_transfer(slice_register(0, OFFSET_CXLAT), 1'b0, 32'h0, value, resp);
        ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, value, resp);
        ahb_transfer(ADDR_ID, 1'b0, 32'h0, value, resp);
        #(tbu_period * 0.3);
        rst_tbu_n = 1'b1;
        tbu_reset_changed = $realtime;
        wait_tbu_running();
        wait_fab(20);
        ahb_read(entry_register(1, 6, OFFSET_RBASE), value);
        ahb_read(slice_register(3, OFFSET_SCTRL), value);
        wait_tbu(300);

        // Reset while an invalidation is open
        set_traffic(100, 70);
        for (int k = 0; k < 6; k++) begin
            page = 36'h0_000A_0000 + 36'(k * 32);
            for (int p = 0; p < 4; p++) begin
                start_streams(p, 16'h0710, 4, 4);
            end
            wait_tbu(400);
            id = begin_invalidation();
            remap_run(id, 16'h0711, streams[0].page_of(1));
            raise_invalidation(id, (k % 2 == 0) ? INV_PAGE : INV_CONTEXT, 16'h0711,
                               streams[0].page_of(1));
            while (!inv_open) begin
                @(negedge clk_tbu);
            end
            wait_tbu(k);
            pulse_tbu_reset(16);
            if (invalidation_done(id)) begin
                note($sformatf("invalidation %0d completed before the reset", id));
            end
            wait_invalidation(id, 3000);
            wait_tbu(200);
        end

        // Resets at random points of mixed traffic
        for (int k = 0; k < 4; k++) begin
            for (int p = 0; p < 4; p++) begin
                start_streams(p, 16'h0720, 6, 1 + rng.below(8));
            end
            set_traffic(60 + rng.below(41), 50 + rng.below(51));
            fork
                background_invalidations(100, 300);
            join_none
            stop_background = 1'b0;
            wait_tbu(rng.range(300, 900));
            pulse_tbu_reset(rng.range(16, 30));
            stop_background = 1'b1;
            background_generation++;
            wait_tbu(300);
        end
        quiesce();
        translate(0, 16'h0720, 36'h0_000B_0000, latency);
        reset_empties_caches();
    endtask

    // clk_fab reset at each phase of a register write, and in mid-traffic
    task automatic test_fab_reset();
        logic [11:0] target;
        logic [11:0] bystander;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        int          id;
        int          resp;
        int          landed;
        watchdog_limit = 50000.0 * tbu_period;
        for (int p = 0; p < 4; p++) begin
            start_streams(p, 16'h0800, 4, 4);
        end
        set_traffic(90, 80);
        stop_background = 1'b0;
        fork
            background_invalidations(300, 900);
        join_none

        target = entry_register(3, 7, OFFSET_RBASE);
        bystander = entry_register(3, 7, OFFSET_RLIM);
        ahb_write(bystander, 32'h0BAD_CAFE);
        landed = 0;
        for (int step = 0; step < 40; step++) begin
            old_value = 32'hA5C3_0F00 ^ 32'(step * 32'h0101_0101);
            new_value = ~old_value;
            ahb_write(target, old_value);
            wait_fab(rng.range(1, 4));
            id = ahb_push(target, 1'b1, new_value);
            while (!(ahb_address_on && ahb_address_phase.id == id)
                   && !(ahb_data_on && ahb_data_phase.id == id) && !ahb_resp.exists(id)) begin
                @(negedge clk_fab);
            end
            #(fab_period * real'(step) / 4.0 + 0.05);
            ahb_drive_in_reset = step % 2;
            if (ahb_drive_in_reset) begin
                void'(ahb_push(bystander, 1'b1, 32'hFFFF_FFFF));
            end
            rst_fab_n = 1'b0;
            repeat (16) @(posedge clk_fab);
            #(fab_period * 0.4);
            ahb_drive_in_reset = 1'b0;
            ahb_queue.delete();
            id = ahb_push(target, 1'b0, 32'h0, 3'd2, 0, 1'b1);
            rst_fab_n = 1'b1;
            ahb_wait(id, value, resp);
            if (value !== old_value && value !== new_value) begin
                fail($sformatf("register write cut by the clk_fab reset left %08h (old %08h, new %08h)",
                               value, old_value, new_value));
            end
            if (value === new_value) begin
                landed++;
            end
            reference.registers.force_value(target, value, $realtime);
            ahb_read(bystander, value);
        end
        note($sformatf("%0d of 40 writes cut by the reset landed", landed));

        // Resets at random points, with the configuration kept
        ahb_write(slice_register(1, OFFSET_SCTRL), 32'h1);
        for (int k = 0; k < 6; k++) begin
            fork
                pulse_fab_reset(rng.range(16, 24));
                begin
                    for (int i = 0; i < 6; i++) begin
                        ahb_read(rng.chance(50) ? ADDR_ID : slice_register(rng.below(4), OFFSET_SCTRL),
                                 value);
                    end
                end
            join
            ahb_read(ADDR_ID, value);
            ahb_read(slice_register(1, OFFSET_SCTRL), value);
            ahb_read(bystander, value);
        end
        stop_background = 1'b1;
        background_generation++;
        quiesce();
    endtask

    // Register map, reset values, access errors and counters
    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] before_walks;
        logic [31:0] before_prefetches;
        logic [31:0] prefetches_before [4];
        logic [31:0] used_before [4];
        logic [35:0] held [$];
        int          id;
        logic [11:0] address;
        logic [11:0] bad [$];
        int          ids [$];
        int          resp;
        int          latency;
        watchdog_limit = 80000.0 * tbu_period;

        // Reset values
        ahb_read(ADDR_ID, value);
        ahb_read(ADDR_STATUS, value);
        for (int s = 0; s < 4; s++) begin
            for (int offset = 0; offset < 'h100; offset += 4) begin
                ahb_read(slice_register(s, offset), value);
            end
            ahb_read(slice_register(s, OFFSET_SCTRL), value);
            for (int offset = OFFSET_CXLAT; offset <= OFFSET_CPFU; offset += 4) begin
                ahb_read(slice_register(s, offset), value);
                if (value !== 32'h0) begin
                    fail($sformatf("counter %03h reads %08h after reset", slice_register(s, offset),
                                   value));
                end
            end
        end

        // Read and write every configuration word
        for (int s = 0; s < 4; s++) begin
            for (int offset = 0; offset < 'h100; offset += 4) begin
                if (offset % ENTRY_STRIDE == OFFSET_RCTRL) begin
                    continue;
                end
                ahb_write(slice_register(s, offset), 32'hFFFF_FFFF);
                ahb_read(slice_register(s, offset), value);
                ahb_write(slice_register(s, offset), rng.next());
                ahb_read(slice_register(s, offset), value);
            end
            ahb_write(slice_register(s, OFFSET_SCTRL), 32'hFFFF_FFFC);
            ahb_read(slice_register(s, OFFSET_SCTRL), value);
            ahb_write(slice_register(s, OFFSET_SCTRL), 32'h3);
        end

        // Read-only words ignore writes
        ahb_write(ADDR_ID, 32'h0);
        ahb_write(ADDR_STATUS, 32'h0);
        ahb_read(ADDR_ID, value);
        ahb_write(slice_register(2, OFFSET_CWALK), 32'hFFFF_FFFF);
        ahb_read(slice_register(2, OFFSET_CWALK), value);
        if (value !== 32'h0) begin
            fail("a write changed CWALK");
        end

        // ERROR cases, back to back
        bad = '{12'h008, 12'h00C, 12'h100, 12'h3FC, 12'h504, 12'h508, 12'h50C, 12'h520, 12'h5FC,
                12'h904, 12'hB20, 12'hC00, 12'hFFC, 12'h001, 12'h402, 12'h403, 12'h611, 12'h006};
        foreach (bad[i]) begin
            ids.push_back(ahb_push(bad[i], i % 2, 32'hFFFF_FFFF));
            ids.push_back(ahb_push(ADDR_ID, 1'b0, 32'h0));
        end
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ids.push_back(ahb_push(ADDR_ID, 1'b0, 32'h0, 3'(size)));
                ids.push_back(ahb_push(entry_register(1, 2, OFFSET_RPFN), 1'b1, 32'h0, 3'(size)));
                ids.push_back(ahb_push(slice_register(3, OFFSET_SCTRL), 1'b0, 32'h0, 3'(size)));
            end
        end
        foreach (ids[i]) begin
            ahb_wait(ids[i], value, resp);
        end
        ahb_read(entry_register(1, 2, OFFSET_RPFN), value);

        // Pipelined configuration traffic
        ids.delete();
        for (int i = 0; i < 24; i++) begin
            address = entry_register(i % 4, 5 + i % 3, 4 * rng.below(7));
            ids.push_back(ahb_push(address, rng.chance(50), rng.next()));
        end
        foreach (ids[i]) begin
            ahb_wait(ids[i], value, resp);
        end
        for (int s = 0; s < 4; s++) begin
            for (int e = 5; e < 8; e++) begin
                for (int offset = 0; offset < ENTRY_STRIDE; offset += 4) begin
                    ahb_read(entry_register(s, e, offset), value);
                end
            end
        end

        // CXLAT counts responses, not requests, so it is read with 16 requests held
        rsp_hold[0] = 1'b1;
        for (int i = 0; i < 20; i++) begin
            void'(request(0, 16'h0902, {36'h0_000C_8000 + 36'(i % 3), 12'h0}));
        end
        wait_tbu(400);
        ahb_read(slice_register(0, OFFSET_CXLAT), value);
        if (value !== 32'(transfers[0])) begin
            fail($sformatf("CXLAT reads %0d with %0d responses transferred and %0d waiting", value,
                           transfers[0], pending[0].size()));
        end
        rsp_hold[0] = 1'b0;
        quiesce();

        // CWALK counts demand walks exactly with prefetch off. The first ten
        // misses are walked one by one. The next ten are held at the TCU while
        // a page invalidation of another 16-page block and a context
        // invalidation of another context are applied, and neither covers
        // them, so each of their pages is walked exactly once.
        ahb_write(slice_register(1, OFFSET_SCTRL), 32'h0);
        ahb_read(slice_register(1, OFFSET_CWALK), before_walks);
        ahb_read(slice_register(1, OFFSET_CPFI), before_prefetches);
        for (int i = 0; i < 10; i++) begin
            translate(1, 16'h0900, 36'h0_000C_0000 + 36'(i * 21), latency);
        end
        ahb_read(slice_register(1, OFFSET_CWALK), value);
        if (value - before_walks != 32'd10) begin
            fail($sformatf("CWALK rose by %0d for 10 misses", value - before_walks));
        end
        for (int round = 0; round < 2; round++) begin
            held.delete();
            for (int i = 0; i < 10; i++) begin
                held.push_back(36'h0_000C_4000 + 36'(round * 4096 + i * 37));
                tcu_hold[page_key(16'h0900, held[i])] = 1'b1;
            end
            ahb_read(slice_register(1, OFFSET_CWALK), before_walks);
            ids.delete();
            foreach (held[i]) begin
                ids.push_back(request(1, 16'h0900, {held[i], 12'h0}));
            end
            wait_tbu(150);
            id = invalidate(INV_PAGE, 16'h0900, 36'h0_000C_2005);
            void'(invalidate(INV_CONTEXT, 16'h0901, 36'h0));
            while (!inv_open) begin
                @(negedge clk_tbu);
            end
            wait_tbu(5 + 20 * round);
            foreach (held[i]) begin
                tcu_hold.delete(page_key(16'h0900, held[i]));
            end
            foreach (ids[i]) begin
                wait_ticket(1, ids[i], 2000, latency);
            end
            quiesce();
            ahb_read(slice_register(1, OFFSET_CWALK), value);
            if (value - before_walks != 32'd10) begin
                fail($sformatf("CWALK rose by %0d for 10 misses across invalidations that do not cover them",
                               value - before_walks));
            end
            foreach (held[i]) begin
                if (walks_seen[page_key(16'h0900, held[i])] != 1) begin
                    fail($sformatf("page %09h walked %0d times, no invalidation covered it", held[i],
                                   walks_seen[page_key(16'h0900, held[i])]));
                end
                expect_hit(1, 16'h0900, held[i], "uncovered walk");
            end
        end
        ahb_read(slice_register(1, OFFSET_CPFI), value);
        if (value != before_prefetches) begin
            fail("CPFI rose with PREFETCH_EN clear");
        end

        // A stride stream with prefetch on issues prefetches that demands then
        // use, in every slice
        ahb_write(slice_register(1, OFFSET_SCTRL), 32'h3);
        for (int s = 0; s < 4; s++) begin
            ahb_read(slice_register(s, OFFSET_CPFI), prefetches_before[s]);
            ahb_read(slice_register(s, OFFSET_CPFU), used_before[s]);
            streams[s].clear();
            streams[s].add(16'h0901 + 16'(s), 36'h0_000D_0000 + 36'(s * 4096), 4);
            stream_on[s] = 1'b1;
            valid_percent[s] = 100;
            rsp_ready_percent[s] = 100;
        end
        wait_tbu(600);
        quiesce();

        // Every entry that CPFU counts was brought in by a prefetch lookup
        // that CPFI counted, and both start at the reset. CPFU is read first,
        // because both only rise.
        for (int s = 0; s < 4; s++) begin
            logic [31:0] used;
            ahb_read(slice_register(s, OFFSET_CPFU), used);
            if (used == used_before[s]) begin
                fail($sformatf("CPFU of slice %0d did not rise on a stride stream", s));
            end
            ahb_read(slice_register(s, OFFSET_CPFI), value);
            if (value == prefetches_before[s]) begin
                fail($sformatf("CPFI of slice %0d did not rise on a stride stream", s));
            end
            note($sformatf("slice %0d: CPFI %0d, CPFU %0d", s, value, used));
            if (used > value) begin
                fail($sformatf("CPFU of slice %0d reads %0d, more than the %0d prefetch lookups in CPFI",
                               s, used, value));
            end
        end
    endtask

    // Register traffic at several clk_fab periods and phases
    task automatic test_crossing();
        real         periods [4];
        real         phases [4];
        logic [31:0] value;
        logic [11:0] address;
        longint      low;
        watchdog_limit = 120000.0 * tbu_period;
        periods = '{1.3, 2.0, 3.7, 9.1};
        phases = '{0.41, 1.07, 0.19, 3.3};
        for (int p = 0; p < 4; p++) begin
            start_streams(p, 16'h0A00, 4, 8);
        end
        set_traffic(80, 80);
        for (int r = 0; r < 4; r++) begin
            fab_period = periods[r];
            fab_stretch = phases[r];
            wait_fab(10);
            note($sformatf("clk_fab period %0.2f ns", fab_period));
            for (int i = 0; i < 30; i++) begin
                case (rng.below(6))
                    0: ahb_read(ADDR_ID, value);
                    1: ahb_read(ADDR_STATUS, value);
                    2: ahb_write(slice_register(rng.below(4), OFFSET_SCTRL), {30'h0, 1'b1, rng.chance(50)});
                    3: begin
                        address = entry_register(rng.below(4), 4 + rng.below(4), 4 * rng.below(7));
                        ahb_write(address, rng.next());
                        ahb_read(address, value);
                    end
                    4: begin
                        int s;
                        s = rng.below(4);
                        low = transfers[s];
                        ahb_read(slice_register(s, OFFSET_CXLAT), value);
                        if (longint'(value) < low || longint'(value) > transfers[s]) begin
                            fail($sformatf("CXLAT of slice %0d read %0d outside %0d to %0d", s, value,
                                           low, transfers[s]));
                        end
                    end
                    default: ahb_read(12'h100 + 12'(4 * rng.below(64)), value);
                endcase
            end
        end
        fab_period = 2.0;
        wait_fab(10);
        quiesce();
    endtask

    // Random mix of everything with table changes under every kind of invalidation
    task automatic random_table_change();
        int          p;
        int          s;
        int          id;
        int          op;
        logic [15:0] ctx;
        logic [35:0] vpn;
        p = rng.below(4);
        if (streams[p].count() == 0) begin
            return;
        end
        s = rng.below(streams[p].count());
        ctx = streams[p].ctx[s];
        vpn = streams[p].page_of(s) + 36'(rng.range(-2, 6));
        id = begin_invalidation();
        op = rng.below(4);
        case (rng.below(4))
            0: begin
                if (op == INV_PAGE) begin
                    remap_under_page_invalidation(id, ctx, vpn);
                end else begin
                    remap_run(id, ctx, vpn);
                end
            end
            1: remap_page(id, ctx, vpn, fresh_page_descriptor());
            2: remap_page(id, ctx, vpn, fault_descriptor());
            default: ;
        endcase
        if (op == 0 || op == 3) begin
            raise_invalidation(id, op, 16'h0, 36'h0);
        end else begin
            raise_invalidation(id, op, ctx, (op == INV_PAGE) ? vpn : 36'(rng.next()));
        end
    endtask

    task automatic test_random();
        longint finish_cycle;
        int     per_page;
        watchdog_limit = 40000.0 * tbu_period;
        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0B10 + 16'(16 * p), 36'h0, DEFAULT_LAST, 1'b1, 1'b1,
                                        rng.chance(20) ? 6 : 0, 8'hB0);
        end
        walk_ready_percent = 70;
        finish_cycle = cycle + 16000;
        while (cycle < finish_cycle) begin
            for (int p = 0; p < 4; p++) begin
                if (rng.chance(40)) begin
                    per_page = 1 << rng.below(5);
                    streams[p].clear();
                    for (int s = 0; s < rng.range(2, 12); s++) begin
                        if (rng.chance(15)) begin
                            streams[p].add_scatter(16'h0B00 + 16'(16 * p) + 16'(s % 2),
                                                   stream_start(p, s), 4096);
                        end else begin
                            streams[p].add(16'h0B00 + 16'(16 * p) + 16'(s % 2 + 16 * rng.below(2)),
                                           stream_start(p, s), per_page);
                        end
                    end
                    stream_on[p] = 1'b1;
                    valid_percent[p] = rng.range(30, 100);
                    rsp_ready_percent[p] = rng.range(30, 100);
                end
            end
            for (int i = 0; i < 8; i++) begin
                wait_tbu(rng.range(50, 250));
                if (inv_queue.size() < 2) begin
                    random_table_change();
                end
                if (rng.chance(15)) begin
                    int p;
                    p = rng.below(4);
                    rsp_hold[p] = 1'b1;
                    wait_tbu(rng.range(10, 120));
                    rsp_hold[p] = 1'b0;
                end
                if (rng.chance(10)) begin
                    fork
                        ahb_write(slice_register(rng.below(4), OFFSET_SCTRL),
                                  {30'h0, 1'b1, rng.chance(60)});
                    join_none
                end
            end
        end
        quiesce();
    endtask

    // Short run for the four-state simulator
    task automatic test_xcheck();
        int latency;
        logic [31:0] value;
        watchdog_limit = 20000.0 * tbu_period;
        for (int p = 0; p < 4; p++) begin
            translate(p, 16'h0C00, 36'h0_000E_0000 + 36'(p * 64), latency);
            translate(p, 16'h0C00, 36'h0_000E_0000 + 36'(p * 64), latency);
        end
        for (int p = 0; p < 4; p++) begin
            start_streams(p, 16'h0C10, 4, 8);
        end
        set_traffic(80, 80);
        wait_tbu(500);
        void'(invalidate(INV_PAGE, 16'h0C11, streams[1].page_of(1)));
        wait_tbu(300);
        ahb_read(ADDR_ID, value);
        ahb_read(slice_register(0, OFFSET_SCTRL), value);
        quiesce();
    endtask

    // Defaults and the first reset. Every variable is set here, because netlist
    // runs start the bench's variables at random values.
    task automatic initialise();
        running = 1'b1;
        cycle = 0;
        fab_cycle = 0;
        error_count = 0;
        watchdog_limit = 100000.0;
        fresh_frame = 28'hE000000;
        stall_limit = 3000;
        inv_limit = 4000;
        walk_ready_percent = 100;
        walk_latency_low = 20;
        walk_latency_high = 80;
        latency_max = 0;
        latency_min = 1000;
        latency_count = 0;
        valid_through_reset = 1'b0;
        window_open = 1'b0;
        reference = new(tbu_period);
        for (int p = 0; p < 4; p++) begin
            streams[p] = new(seed * 16 + p);
            stream_on[p] = 1'b0;
            range_writes_open[p] = 0;
            range_write_cut[p] = -1.0e9;
            valid_percent[p] = 100;
            rsp_ready_percent[p] = 100;
            rsp_hold[p] = 1'b0;
            presenting[p] = 1'b0;
            presented[p].va = '0;
            presented[p].ctx = '0;
            presented[p].ticket = -1;
            presented[p].delay = 0;
            presented[p].measure = 1'b0;
            presented[p].accept_cycle = 0;
            presented[p].accept_time = 0.0;
            next_ticket[p] = 0;
            transfers[p] = 0;
            window_transfers[p] = 0;
            head_valid_cycle[p] = -1;
            quiet_cycles[p] = 0;
            refused_cycles[p] = 0;
            rsp_waiting[p] = 1'b0;
            rsp_waiting_fields[p] = '0;
            bubble_before[p] = 1'b0;
            bubbles[p] = 0;
            occupancy_before[p] = 0;
            tlb_model[p] = new();
            prefetch_model[p] = new();
            m_req_valid[p] = 1'b0;
            m_req_va[p] = '0;
            m_req_ctx[p] = '0;
            rsp_ready_q[p] = 1'b0;
        end
        answering = 1'b0;
        answer_bogus = 1'b0;
        answer.id = '0;
        answer.ctx = '0;
        answer.vpn = '0;
        answer.due = 0;
        answer.descriptor = '0;
        tcu_hold_all = 1'b0;
        walk_requests = 0;
        walk_waiting = 1'b0;
        walk_waiting_fields = '0;
        inv_open = 1'b0;
        inv_raise_cycle = 0;
        inv_gap = 0;
        inv_ready_before = 1'b0;
        stop_background = 1'b0;
        tbu_in_reset = 1'b0;
        tbu_first_edge = 1'b0;
        tbu_release_edges = 0;
        tbu_reset_edges = 0;
        tbu_checks = 1'b0;
        fab_in_reset = 1'b0;
        fab_first_edge = 1'b0;
        fab_release_edges = 0;
        fab_reset_edges = 0;
        fab_checks = 1'b0;
        ahb_address_on = 1'b0;
        ahb_data_on = 1'b0;
        ahb_back_to_back = 1'b0;
        ahb_next_id = 0;
        ahb_drive_in_reset = 1'b0;
        ahb_error_first = 1'b0;
        ahb_transfers = 0;
        fab_stretch = 0.0;
        fab_period = 2.0;
        walk_req_ready_q = 1'b0;
        walk_rsp_valid_q = 1'b0;
        walk_rsp_id = '0;
        walk_rsp_desc = '0;
        inv_req_valid_q = 1'b0;
        inv_req_op = '0;
        inv_req_ctx = '0;
        inv_req_vpn = '0;
        inv_current.op = 0;
        inv_current.ctx = '0;
        inv_current.vpn = '0;
        inv_current.id = 0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        tbu_reset_changed = 0.0;
        tbu_ready_cycle = 0;
    endtask

    task automatic first_reset();
        #(0.3);
        rst_tbu_n = 1'b0;
        rst_fab_n = 1'b0;
        tbu_reset_changed = $realtime;
        repeat (20) @(posedge clk_fab);
        #(0.4);
        rst_fab_n = 1'b1;
        @(posedge clk_tbu);
        #(tbu_period * 0.45);
        rst_tbu_n = 1'b1;
        tbu_reset_changed = $realtime;
        wait_tbu(10);
        wait_tbu_running();
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", tbu_period)) begin
            tbu_period = 1.176;
        end
        if (!$value$plusargs("per_page=%d", requests_per_page)) begin
            requests_per_page = 16;
        end
        // One stream for each stream tracker of a slice, as the plan sets them
        // Draws of the paired-stream window, each with new pages and pairs:
        // two in the workload run, which every gate-level and mutant run
        // repeats, and 16 in its own run, which catches a miss that one draw
        // in three shows with odds of about 600 to 1
        if (!$value$plusargs("paired_draws=%d", paired_draws)) begin
            paired_draws = (test_name == "paired") ? 16 : 2;
        end
        if (!$value$plusargs("streams=%d", workload_streams)) begin
            workload_streams = STREAM_TRACKERS;
        end
        rng = new(seed);
        initialise();
        $display("test %s, seed %0d, clk_tbu period %0.3f ns", test_name, seed, tbu_period);
        fork
            run_tbu_clock();
            run_fab_clock();
            run_watchdog();
        join_none
        first_reset();
        case (test_name)
            "workload": begin
                test_workload();
                test_shared_slots(1'b0);
                test_shared_slots(1'b1);
                test_paired_streams(paired_draws);
            end
            "paired": test_paired_streams(paired_draws);
            "fragmented": test_fragmented();
            "bank": test_bank();
            "invalidate": test_invalidate();
            "cases": test_cases();
            "range": begin
                test_range();
                test_range_live();
            end
            "range_live": test_range_live();
            "tbu_reset": test_tbu_reset();
            "fab_reset": test_fab_reset();
            "registers": test_registers();
            "crossing": test_crossing();
            "random": test_random();
            "xcheck": test_xcheck();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        quiesce();
        check_counters();
        note($sformatf("%0d cycles, %0d %0d %0d %0d responses, %0d walks, %0d invalidations, %0d AHB transfers",
                       cycle, transfers[0], transfers[1], transfers[2], transfers[3], walk_requests,
                       inv_completed.size(), ahb_transfers));
        note($sformatf("%0d stream trackers per slice, %0d workload streams per port", STREAM_TRACKERS,
                       workload_streams));
        $display("FIGURE cycles %0d", cycle);
        finish_run();
    end

    // A page of a run, then the wait until the run is written. The run slot's
    // two writes follow the page slot's, which answers the demand, and an
    // invalidation start from any port drops them and starts the fill over,
    // so another page of the run is sure to hit only once no invalidation has
    // been open for 20 cycles.
    task automatic model_translate_run(int p, logic [15:0] ctx, logic [35:0] vpn,
                                       output int latency);
        longint start;
        int     quiet;
        model_translate(p, ctx, vpn, latency);
        start = cycle;
        quiet = 0;
        while (quiet < 20) begin
            @(negedge clk_tbu);
            quiet = (inv_open || inv_queue.size() > 0) ? 0 : quiet + 1;
            if (cycle - start > 5000) begin
                fail($sformatf("m%0d: invalidations still open 5000 cycles after the walk of vpn %09h",
                               p, vpn));
                return;
            end
        end
        if (cycle - start > 20) begin
            note($sformatf("m%0d: run of vpn %09h taken as written %0d cycles after its response, behind invalidations",
                           p, vpn, cycle - start));
        end
    endtask

    // Port p hammers bank h with demand hits while its stream over pages S to
    // S+5 asks for S+4 in bank h, which the main TLB holds, so that the
    // prefetch lookup ages. The TCU holds the walk of a second stream's
    // prefetch into bank h and answers it delay cycles after the demand that
    // asks for S+4, so its fill waits in bank h too and has not aged when the
    // prefetch takes its bubble. The prefetch must still find its entry, so
    // S+4 is neither walked nor written, and a later demand hit on it leaves
    // CPFU as it was.
    task automatic aged_prefetch_beside_fill_port(int p, int trial, int delay);
        logic [15:0] ctx;
        logic [35:0] first;
        logic [35:0] other;
        logic [35:0] hot [$];
        logic [7:0]  used_sets [$];
        logic [7:0]  set;
        logic [1:0]  bank;
        logic [31:0] before_used;
        logic [31:0] value;
        page_key_t   key;
        page_key_t   held;
        int          walked;
        int          latency;
        int          trigger;
        longint      start;
        int          tickets [$];
        int          unordered [6] = '{5, 3, 1, 4, 2, 0};
        ctx = 16'h0F40 + 16'(4 * trial + p);
        bank = 2'(p + trial);
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hF4);
        first = 36'h0_00F4_0000 + (36'(p) << 12) + (36'(trial) << 10) + 36'(bank);
        other = first + 36'h1FE;
        key = page_key(ctx, first + 36'd4);
        held = page_key(ctx, other + 36'd2);
        used_sets.push_back(tlb_set(first, ctx));
        used_sets.push_back(tlb_set(first + 36'd4, ctx));
        used_sets.push_back(tlb_set(other + 36'd2, ctx));
        if (tlb_set(other + 36'd2, ctx) == tlb_set(first + 36'd4, ctx)) begin
            fail($sformatf("vpn %09h and %09h share a main-TLB slot", other + 36'd2, first + 36'd4));
        end
        set = 8'h00;
        while (hot.size() < 64) begin
            if (!(set inside {used_sets})) begin
                hot.push_back(page_in_set(ctx, bank, set));
            end
            set = set + 8'h01;
        end

        // Hammer and stream pages cached with prefetch off, the stream pages
        // out of order so that no stream is confirmed
        ahb_write(slice_register(p, OFFSET_SCTRL), 32'h2);
        translate_all(p, ctx, hot);
        foreach (unordered[i]) begin
            translate(p, ctx, first + 36'(unordered[i]), latency);
        end
        ahb_write(slice_register(p, OFFSET_SCTRL), 32'h3);
        walked = walks_seen.exists(key) ? walks_seen[key] : 0;

        // The second stream, whose prefetch walk the TCU holds
        tcu_hold[held] = 1'b1;
        translate(p, ctx, other, latency);
        translate(p, ctx, other + 36'd1, latency);
        start = cycle;
        while (!walks_seen.exists(held) && cycle - start < 1000) begin
            @(negedge clk_tbu);
        end
        if (!walks_seen.exists(held)) begin
            fail($sformatf("m%0d: the prefetch of vpn %09h was not walked", p, other + 36'd2));
        end
        translate(p, ctx, first, latency);
        translate(p, ctx, first + 36'd1, latency);
        wait_tbu(40);

        for (int k = 0; k < 200; k++) begin
            tickets.push_back(request(p, ctx, {hot[k % 64], 12'(k * 4)}));
            if (k == 40) begin
                trigger = request(p, ctx, {first + 36'd2, 12'h0});
                tickets.push_back(trigger);
            end
        end
        fork
            begin
                while (!ticket_accept.exists(ticket_key(p, trigger))) begin
                    @(negedge clk_tbu);
                end
                wait_tbu(delay);
                tcu_hold.delete(held);
            end
            foreach (tickets[i]) begin
                wait_ticket(p, tickets[i], 3000, latency);
            end
        join
        settle_walks(ctx);
        if ((walks_seen.exists(key) ? walks_seen[key] : 0) != walked) begin
            fail($sformatf("m%0d: prefetch of vpn %09h, which the main TLB holds, was walked", p,
                           first + 36'd4));
        end
        ahb_read(slice_register(p, OFFSET_CPFU), before_used);
        expect_hit(p, ctx, first + 36'd4, "page whose aged prefetch met a fill");
        ahb_read(slice_register(p, OFFSET_CPFU), value);
        if (value != before_used) begin
            fail($sformatf("m%0d: CPFU rose from %0d to %0d on a hit of vpn %09h, whose prefetch found its entry in the main TLB",
                           p, before_used, value, first + 36'd4));
        end
    endtask

    task automatic aged_prefetch_phase();
        int id;
        quiesce();
        set_traffic(100, 100);
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int trial = 0; trial < 2; trial++) begin
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            fork
                aged_prefetch_beside_fill_port(0, trial, 2 + trial);
                aged_prefetch_beside_fill_port(1, trial, 5 + trial);
                aged_prefetch_beside_fill_port(2, trial, 8 + trial);
                aged_prefetch_beside_fill_port(3, trial, 11 + trial);
            join
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
    endtask

    // A run's fill teaches its tracker the run when it writes the page, while
    // the run slot's writes still wait for a hammered bank. The tracker of
    // port p follows L-1 and turns at L, which the micro-TLB answers, so it
    // knows no run and walks L+1 and L+2, and the TCU holds both walks. Port
    // q walks the region's other runs, so the walk cache's region slot never
    // holds L's run when a prefetch looks there. Port p hammers bank 0, where
    // the run slot's first write goes, the TCU answers L+1, and the demand
    // for L+1 hits its page entry offset cycles later. The prefetch of L+3
    // that follows must come from the run, with no walk.
    task automatic run_learned_port(int p, int q, int offset);
        logic [15:0] ctx;
        logic [15:0] hot_ctx;
        logic [35:0] first;
        logic [35:0] page;
        logic [35:0] hot [$];
        logic [7:0]  used_sets [$];
        logic [7:0]  set;
        page_key_t   held [2];
        page_key_t   later;
        page_key_t   key;
        longint      start;
        int          latency;
        int          trigger;
        int          ticket;
        int          tickets [$];
        ctx = 16'h0F50 + 16'(p);
        hot_ctx = 16'h0F58 + 16'(p);

        // VPN[4] of L is clear, so the run slot lies in banks 0 and 1, and the
        // demand for L+1 reads its copy in bank 0 and leaves the hammered
        // bank no free cycle
        first = 36'h0_00F5_0000 + (36'(p) << 12);
        reference.tables.add_region(ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hF5);
        reference.tables.add_region(ctx, first, first + 36'd3, 1'b1, 1'b0, 2, 8'hF6);
        reference.tables.add_region(ctx, first + 36'd8, first + 36'hF, 1'b1, 1'b0, 2, 8'hF7);
        reference.tables.add_region(hot_ctx, 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hF8);
        held[0] = page_key(ctx, first + 36'd1);
        held[1] = page_key(ctx, first + 36'd2);
        later = page_key(ctx, first + 36'd12);
        key = page_key(ctx, first + 36'd3);

        // Hammer pages in bank 0 with VPN[4] set, whose run slots lie in bank
        // 2, clear of every slot of the test pages
        used_sets.push_back(run_slot_set(first, ctx));
        for (int k = -3; k < 16; k++) begin
            used_sets.push_back(tlb_set(first + 36'(k), ctx));
        end
        set = 8'h00;
        while (hot.size() < 64) begin
            if (!(set inside {used_sets})) begin
                do begin
                    page = page_in_set(hot_ctx, 2'd0, set);
                end while (!page[4]);
                hot.push_back(page);
            end
            set = set + 8'h01;
        end
        translate_all(p, hot_ctx, hot);

        // L is walked and read again, so the micro-TLB holds it. The run of
        // L+8 takes the region slot in the walk cache. The hot pages left
        // every tracker of port p unconfirmed, so L took the lowest one, and
        // a new stream on a page in a set of its own takes that tracker
        // again, which forgets the run of L; the stream at L-1 then starts on
        // a tracker with no run and turns at L.
        translate(p, ctx, first, latency);
        translate(p, ctx, first, latency);
        translate(q, ctx, first + 36'd8, latency);
        while (set inside {used_sets}) begin
            set = set + 8'h01;
        end
        do begin
            page = page_in_set(hot_ctx, 2'd0, set);
        end while (!page[4]);
        translate(p, hot_ctx, page, latency);
        tcu_hold[held[0]] = 1'b1;
        tcu_hold[held[1]] = 1'b1;
        tcu_hold[later] = 1'b1;
        translate(p, ctx, first - 36'd1, latency);
        translate(p, ctx, first, latency);
        ticket = request(q, ctx, {first + 36'd12, 12'h0});
        start = cycle;
        while (!(walks_seen.exists(held[0]) && walks_seen.exists(held[1]) && walks_seen.exists(later))
               && cycle - start < 1000) begin
            @(negedge clk_tbu);
        end
        if (!(walks_seen.exists(held[0]) && walks_seen.exists(held[1]) && walks_seen.exists(later))) begin
            fail($sformatf("m%0d: vpn %09h, %09h and %09h, which the TCU holds, were not all walked", p,
                           first + 36'd1, first + 36'd2, first + 36'd12));
        end
        wait_tbu(40);

        for (int k = 0; k < 200; k++) begin
            tickets.push_back(request(p, hot_ctx, {hot[k % 64], 12'(k * 4)}));
            if (k == 40 + offset) begin
                trigger = request(p, ctx, {first + 36'd1, 12'h0});
                tickets.push_back(trigger);
            end
        end
        fork
            begin
                while (!ticket_accept.exists(ticket_key(p, tickets[40]))) begin
                    @(negedge clk_tbu);
                end
                tcu_hold.delete(held[0]);
                wait_tbu(3);
                tcu_hold.delete(later);
            end
            foreach (tickets[i]) begin
                wait_ticket(p, tickets[i], 3000, latency);
            end
        join
        tcu_hold.delete(held[1]);
        wait_ticket(q, ticket, 2000, latency);
        settle_walks(ctx);
        if (ticket_latency[ticket_key(p, trigger)] != 6) begin
            fail($sformatf("m%0d: vpn %09h, written by its walk, answered after %0d cycles, a hit takes 6",
                           p, first + 36'd1, ticket_latency[ticket_key(p, trigger)]));
        end
        if (walks_seen.exists(key)) begin
            fail($sformatf("m%0d: vpn %09h, prefetched after a hit on vpn %09h, whose fill wrote its run, was walked",
                           p, first + 36'd3, first + 36'd1));
        end
    endtask

    task automatic run_learned_phase();
        int id;
        quiesce();
        set_traffic(100, 100);
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int p = 0; p < 4; p++) begin
            run_learned_port(p, (p + 1) % 4, 10 + 3 * p);
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
    endtask

    // Lookahead growth on every tracker. After "invalidate all", single
    // pages take trackers 0 to t-1, so that a stream of 4 KB pages takes
    // tracker t. Its used prefetches raise that tracker's score, and its
    // walks must match the prefetch model's.
    task automatic tracker_scores_port(int p, int t);
        logic [15:0] ctx;
        logic [35:0] first;
        int          latency;
        ctx = 16'h0F60 + 16'(p);
        first = 36'h0_00F6_0000 + (36'(p) << 12) + (36'(t) << 8);
        for (int k = 0; k < t; k++) begin
            translate(p, ctx, first + 36'(4 * k + 64), latency);
            prefetch_model[p].demand(ctx, first + 36'(4 * k + 64));
        end
        for (int k = 0; k < 6; k++) begin
            stream_step(p, ctx, first + 36'(k), $sformatf("stream on tracker %0d", t));
        end
    endtask

    task automatic tracker_scores_phase();
        int id;
        quiesce();
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int p = 0; p < 4; p++) begin
            reference.tables.add_region(16'h0F60 + 16'(p), 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hF9);
        end
        for (int t = 0; t < STREAM_TRACKERS; t++) begin
            id = invalidate(INV_ALL, 16'h0, 36'h0);
            wait_invalidation(id, 800);
            for (int p = 0; p < 4; p++) begin
                prefetch_model[p].invalidate_all();
            end
            fork
                tracker_scores_port(0, t);
                tracker_scores_port(1, t);
                tracker_scores_port(2, t);
                tracker_scores_port(3, t);
            join
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
    endtask

    // Prefetch rules that need a hammered bank or a stream on every tracker
    task automatic prefetch_rules_phase();
        aged_prefetch_phase();
        run_learned_phase();
        tracker_scores_phase();
    endtask

    // A new stream whose first page A is accepted from 6 edges before to 9
    // edges after the edge at which inv_req_valid is first sampled high, on
    // each port at its own offset, over pages that no cache holds. A context
    // or page invalidation of another context leaves the trackers as they
    // are, so A+1 confirms the stream and prefetches A+2 and A+3, as in the
    // example of the interface (Prefetch). "Invalidate all" frees the tracker
    // that A takes up to STREAM_START_FREED edges after that edge, and A+1
    // then starts a new stream with no prefetch.
    localparam int STREAM_START_FREED = 1;

    task automatic stream_start_phase();
        logic [15:0] ctx [4];
        logic [35:0] first [4];
        int          offsets [4];
        int          tickets [4];
        longint      accepted;
        longint      raised;
        int          latency;
        int          id;
        quiesce();
        set_traffic(100, 100);
        walk_latency_low = 2;
        walk_latency_high = 6;
        for (int op = 0; op < 3; op++) begin
            for (int round = 0; round < 4; round++) begin
                id = invalidate(INV_ALL, 16'h0, 36'h0);
                wait_invalidation(id, 800);
                for (int p = 0; p < 4; p++) begin
                    ctx[p] = 16'h0D80 + 16'(16 * op + 4 * round + p);
                    first[p] = 36'h0_00D8_0000 + (36'(ctx[p][5:0]) << 8);
                    offsets[p] = -6 + 4 * round + p;
                    reference.tables.add_region(ctx[p], 36'h0, 36'hF_FFFF_FFFF, 1'b1, 1'b1, 0, 8'hD8);
                end

                // Requests at their offsets, and the invalidation raised at
                // the seventh edge from now, so first sampled at the eighth
                inv_gap = 0;
                for (int p = 0; p < 4; p++) begin
                    tickets[p] = request(p, ctx[p], {first[p], 12'h0}, 1'b0, offsets[p] + 6);
                end
                wait_tbu(6);
                id = invalidate(op, 16'h0DFF, 36'h0_00DF_0000);
                wait_raised(id);
                raised = inv_raise_cycle;
                wait_invalidation(id, 3000);
                for (int p = 0; p < 4; p++) begin
                    wait_ticket(p, tickets[p], 2000, latency);
                    accepted = ticket_accept[ticket_key(p, tickets[p])];
                    if (accepted - raised - 1 != longint'(offsets[p])) begin
                        fail($sformatf("m%0d: vpn %09h accepted %0d edges from the invalidation's, %0d intended",
                                       p, first[p], accepted - raised - 1, offsets[p]));
                    end
                end
                fork
                    stream_start_port(0, op, offsets[0], ctx[0], first[0]);
                    stream_start_port(1, op, offsets[1], ctx[1], first[1]);
                    stream_start_port(2, op, offsets[2], ctx[2], first[2]);
                    stream_start_port(3, op, offsets[3], ctx[3], first[3]);
                join
            end
        end
        id = invalidate(INV_ALL, 16'h0, 36'h0);
        wait_invalidation(id, 800);
        for (int p = 0; p < 4; p++) begin
            prefetch_model[p].invalidate_all();
        end
        walk_latency_low = 20;
        walk_latency_high = 80;
    endtask

    // A+1, then every walk of the stream's context against the expected
    // pages. The walk of A may be sent again after "invalidate all", so A is
    // counted only for the other operations.
    task automatic stream_start_port(int p, int op, int offset, logic [15:0] ctx, logic [35:0] first);
        int expected [page_key_t];
        bit kept;
        int latency;
        int walked;
        kept = op != INV_ALL || offset > STREAM_START_FREED;
        translate(p, ctx, first + 36'd1, latency);
        settle_walks(ctx);
        if (op != INV_ALL) begin
            expected[page_key(ctx, first)] = 1;
        end
        expected[page_key(ctx, first + 36'd1)] = 1;
        if (kept) begin
            expected[page_key(ctx, first + 36'd2)] = 1;
            expected[page_key(ctx, first + 36'd3)] = 1;
        end
        foreach (walks_seen[k]) begin
            if (k[51:36] == ctx && !expected.exists(k) && !(op == INV_ALL && k == page_key(ctx, first))) begin
                expected[k] = 0;
            end
        end
        foreach (expected[k]) begin
            walked = walks_seen.exists(k) ? walks_seen[k] : 0;
            if (walked != expected[k]) begin
                fail($sformatf("m%0d stream starting %0d edges from invalidation op %0d: vpn %09h walked %0d times, %0d expected",
                               p, offset, op, k[35:0], walked, expected[k]));
            end
        end
    endtask

endmodule
