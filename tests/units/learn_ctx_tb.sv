// Unit testbench of run learning across contexts, on colfax_tbu

module learn_ctx_tb;

    // Expected behaviour is taken from *Colfax-TBU interface* (Translation,
    // Walk interface, Prefetch) and *Colfax-TBU plan* (Runs, Prefetch path).

    // The two contexts differ in bit 4 alone. One maps its pages in 16-page
    // runs and the other in single pages, so a run taught to the wrong
    // tracker gives frames of the other context.
    localparam logic [15:0] CTX_RUN = 16'h0A05;
    localparam logic [15:0] CTX_PAGE = 16'h0A15;
    localparam logic [27:0] FRAMES_RUN = 28'h0A0_0000;
    localparam logic [27:0] FRAMES_PAGE = 28'h0B0_0000;
    localparam logic [7:0]  ATTR_RUN = 8'hA1;
    localparam logic [7:0]  ATTR_PAGE = 8'hB2;
    localparam int WALK_LATENCY = 20;
    localparam int RESPONSE_LIMIT = 2000;
    localparam realtime RUN_LIMIT = 200_000.0;

    // Clocks
    real  tbu_period = 1.0;
    logic clk_tbu = 1'b0;
    logic clk_fab = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", tbu_period));
        forever begin
            #(tbu_period / 2.0);
            clk_tbu = ~clk_tbu;
        end
    end

    always #1.0 clk_fab = ~clk_fab;

    longint cycle = 0;

    always @(posedge clk_tbu) begin
        cycle <= cycle + 1;
    end

    // Ports
    logic        rst_tbu_n = 1'b0;
    logic        rst_fab_n = 1'b0;
    logic        m_req_valid [4];
    logic        m_req_ready [4];
    logic [47:0] m_req_va [4];
    logic [15:0] m_req_ctx [4];
    logic        m_rsp_valid [4];
    logic        m_rsp_ready [4];
    logic [39:0] m_rsp_pa [4];
    logic [7:0]  m_rsp_attr [4];
    logic        m_rsp_fault [4];
    logic        walk_req_valid;
    logic        walk_req_ready;
    logic [3:0]  walk_req_id;
    logic [35:0] walk_req_vpn;
    logic [15:0] walk_req_ctx;
    logic        walk_rsp_valid = 1'b0;
    logic        walk_rsp_ready;
    logic [3:0]  walk_rsp_id = '0;
    logic [63:0] walk_rsp_desc = '0;
    logic        inv_req_ready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic [18:0] scan_out;

    initial begin
        for (int p = 0; p < 4; p++) begin
            m_req_valid[p] = 1'b0;
            m_req_va[p] = '0;
            m_req_ctx[p] = '0;
            m_rsp_ready[p] = 1'b1;
        end
    end

    assign walk_req_ready = rst_tbu_n;

    colfax_tbu dut (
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
        .inv_req_valid  (1'b0),
        .inv_req_ready  (inv_req_ready),
        .inv_req_op     (2'd0),
        .inv_req_ctx    (16'h0),
        .inv_req_vpn    (36'h0),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (12'h0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hwdata     (32'h0),
        .ahb_hready     (ahb_hreadyout),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (1'b0),
        .scan_in        (19'h0),
        .scan_out       (scan_out)
    );

    // Page tables of the TCU. A run of 16 pages starts at a multiple of 16
    // and so do its frames, as the descriptor rules require.
    int error_count = 0;

    task automatic fail(string text);
        error_count++;
        $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    function automatic logic [27:0] frame(logic [15:0] ctx, logic [35:0] vpn);
        return ((ctx == CTX_RUN) ? FRAMES_RUN : FRAMES_PAGE) + 28'(vpn[23:0]);
    endfunction

    function automatic logic [63:0] descriptor(logic [15:0] ctx, logic [35:0] vpn);
        if (ctx == CTX_RUN) begin
            return {24'h0, frame(ctx, vpn), ATTR_RUN, 3'd4, 1'b1};
        end
        if (ctx == CTX_PAGE) begin
            return {24'h0, frame(ctx, vpn), ATTR_PAGE, 3'd0, 1'b1};
        end
        return 64'h0;
    endfunction

    // TCU model, answering in request order after a fixed latency
    typedef struct {
        logic [3:0]  id;
        logic [15:0] ctx;
        logic [35:0] vpn;
        longint      due;
    } walk_t;

    walk_t  walks [$];
    int     walk_count [logic [51:0]];
    longint last_walk_cycle = 0;

    always @(posedge clk_tbu) begin
        walk_t walk;
        if (walk_req_valid && walk_req_ready) begin
            walk.id = walk_req_id;
            walk.ctx = walk_req_ctx;
            walk.vpn = walk_req_vpn;
            walk.due = cycle + WALK_LATENCY;
            walks.push_back(walk);
            if (walk_count.exists({walk.ctx, walk.vpn})) begin
                walk_count[{walk.ctx, walk.vpn}]++;
            end else begin
                walk_count[{walk.ctx, walk.vpn}] = 1;
            end
            last_walk_cycle = cycle;
            $display("walk  cycle %0d: ctx %04h vpn %09h id %0d", cycle, walk.ctx, walk.vpn, walk.id);
        end
    end

    initial begin
        walk_t head;
        forever begin
            @(negedge clk_tbu);
            if (walks.size() == 0 || walks[0].due > cycle) begin
                continue;
            end
            head = walks.pop_front();
            walk_rsp_valid = 1'b1;
            walk_rsp_id = head.id;
            walk_rsp_desc = descriptor(head.ctx, head.vpn);
            do begin
                @(posedge clk_tbu);
            end while (!walk_rsp_ready);
            @(negedge clk_tbu);
            walk_rsp_valid = 1'b0;
        end
    end

    function automatic int walked(logic [15:0] ctx, logic [35:0] vpn);
        return walk_count.exists({ctx, vpn}) ? walk_count[{ctx, vpn}] : 0;
    endfunction

    // Waits until no walk is left and none was asked for in the last cycles
    task automatic wait_quiet(int cycles);
        do begin
            @(negedge clk_tbu);
        end while (walks.size() != 0 || walk_rsp_valid || cycle - last_walk_cycle < cycles);
    endtask

    // Master model, one request at a time
    task automatic translate(int p, logic [15:0] ctx, logic [35:0] vpn, string what);
        logic [47:0] va;
        logic [39:0] expected_pa;
        longint      accepted;

        va = {vpn, 12'h5A0};
        @(negedge clk_tbu);
        m_req_valid[p] = 1'b1;
        m_req_va[p] = va;
        m_req_ctx[p] = ctx;
        do begin
            @(posedge clk_tbu);
        end while (!m_req_ready[p]);
        accepted = cycle;
        @(negedge clk_tbu);
        m_req_valid[p] = 1'b0;

        do begin
            @(posedge clk_tbu);
            if (cycle - accepted > RESPONSE_LIMIT) begin
                fail($sformatf("m%0d %s: no response to ctx %04h vpn %09h in %0d cycles", p, what,
                               ctx, vpn, RESPONSE_LIMIT));
                return;
            end
        end while (!m_rsp_valid[p]);

        // Translation rule 2: the TCU's own translation of (ctx, vpn)
        expected_pa = {frame(ctx, vpn), va[11:0]};
        $display("rsp   cycle %0d: m%0d ctx %04h vpn %09h pa %010h attr %02h after %0d cycles (%s)",
                 cycle, p, ctx, vpn, m_rsp_pa[p], m_rsp_attr[p], cycle - accepted, what);
        if (m_rsp_fault[p] || m_rsp_pa[p] !== expected_pa
            || m_rsp_attr[p] !== ((ctx == CTX_RUN) ? ATTR_RUN : ATTR_PAGE)) begin
            fail($sformatf("m%0d %s: ctx %04h vpn %09h got pa %010h attr %02h fault %0b, expected pa %010h attr %02h",
                           p, what, ctx, vpn, m_rsp_pa[p], m_rsp_attr[p], m_rsp_fault[p], expected_pa,
                           (ctx == CTX_RUN) ? ATTR_RUN : ATTR_PAGE));
        end
    endtask

    // One slice: a single-page stream starts, then a fill of the other
    // context brings a 16-page run over the stream's last page. The stream
    // is confirmed and its prefetches must still translate in its own
    // context.
    task automatic slice_case(int p);
        logic [35:0] region;

        region = 36'h0_0004_2000 + (36'(p) << 8);
        translate(p, CTX_PAGE, region, "first page of the stream");
        wait_quiet(40);
        translate(p, CTX_RUN, region, "page of a run over the stream's page");
        wait_quiet(40);
        translate(p, CTX_PAGE, region + 36'd1, "page that confirms the stream");
        wait_quiet(60);

        // A lookahead of 2 from a starting score of 2. No cache holds these
        // pages in the stream's context, so each prefetch walks at the TCU.
        for (int k = 2; k < 4; k++) begin
            if (walked(CTX_PAGE, region + 36'(k)) == 0) begin
                fail($sformatf("m%0d: prefetch of ctx %04h vpn %09h was not walked", p, CTX_PAGE,
                               region + 36'(k)));
            end
        end

        for (int k = 2; k < 8; k++) begin
            translate(p, CTX_PAGE, region + 36'(k), "prefetched page of the stream");
            wait_quiet(40);
        end
        translate(p, CTX_RUN, region + 36'd5, "later page of the run");
    endtask

    initial begin
        fork
            begin
                #(40.0);
                rst_tbu_n = 1'b1;
                rst_fab_n = 1'b1;
                for (int p = 0; p < 4; p++) begin
                    slice_case(p);
                end
                wait_quiet(20);
            end
            begin
                #(RUN_LIMIT);
                fail($sformatf("run not finished in %0.0f ns", RUN_LIMIT));
            end
        join_any
        if (error_count == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", error_count);
        end
        $finish;
    end

endmodule
