// Colfax-TBU slice: translation for one master port

module tbu_slice #(
    parameter int STREAM_TRACKERS = 4,
    // Each stream tracker also keeps the run ahead of its stream
    // (slice_stride), as the GPU derivative does
    parameter bit RUN_AHEAD = 1'b0
) (
    input  logic        clk_tbu,
    input  logic        rst_tbu_n,
    input  logic [1:0]  slice_id,

    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        m_req_valid,
    output logic        m_req_ready,
    input  logic [47:0] m_req_va,
    input  logic [15:0] m_req_ctx,
    output logic        m_rsp_valid,
    input  logic        m_rsp_ready,
    output logic [39:0] m_rsp_pa,
    output logic [7:0]  m_rsp_attr,
    output logic        m_rsp_fault,

    output logic        walk_req_valid,
    input  logic        walk_req_ready,
    output logic [35:0] walk_req_vpn,
    output logic [15:0] walk_req_ctx,
    output logic        walk_req_demand,
    output logic [2:0]  walk_req_tag,

    input  logic        fill_valid,
    input  logic [1:0]  fill_slice,
    input  logic [2:0]  fill_tag,
    input  logic [63:0] fill_desc,
    input  logic        fill_stale,

    input  logic        inv_valid,
    input  logic [1:0]  inv_op,
    input  logic [15:0] inv_ctx,
    input  logic [35:0] inv_vpn,
    output logic        inv_done,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [6:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error
);

    // Synchronous reset of every register
    logic rst_n;

    always_ff @(posedge clk_tbu) begin
        rst_n <= rst_tbu_n;
    end

    // Scan chains are stitched in the layout
    logic unused_scan;

    assign scan_out = 4'd0;
    assign unused_scan = ^{scan_in, fill_desc[63:40]};

    // Ready is gated with the reset input, so that no request is accepted at
    // the first edge of a reset. It is also low in the cycle of a range-table
    // write: the entry's offset is recomputed in the two cycles after it, and
    // a request accepted with the write would be compared against the new
    // fields and read a half-written offset.
    logic ready;
    logic accept;
    logic range_write;

    assign m_req_ready = ready & rst_tbu_n & ~range_write;
    assign accept = m_req_valid & m_req_ready;

    // Invalidation
    logic            inv_open;
    logic [1:0]      inv_open_op;
    logic [15:0]     inv_open_ctx;
    logic [35:0]     inv_open_vpn;
    logic            inv_start;
    logic            clear_all;
    logic [4:0]      response_count;
    logic            response_transfer;
    logic [3:0]      scan_request;
    logic [3:0][7:0] scan_set;
    logic [3:0]      scan_grant;

    slice_inv u_inv (
        .clk               (clk_tbu),
        .rst_n             (rst_n),
        .inv_valid         (inv_valid),
        .inv_op            (inv_op),
        .inv_ctx           (inv_ctx),
        .inv_vpn           (inv_vpn),
        .inv_done          (inv_done),
        .open              (inv_open),
        .op                (inv_open_op),
        .ctx               (inv_open_ctx),
        .vpn               (inv_open_vpn),
        .start             (inv_start),
        .response_count    (response_count),
        .response_transfer (response_transfer),
        .scan_request      (scan_request),
        .scan_set          (scan_set),
        .scan_grant        (scan_grant)
    );

    assign clear_all = inv_start & (inv_open_op == 2'd0);

    // Configuration
    logic [5:0]  range_word;
    logic [31:0] range_wdata;
    logic [31:0] range_rdata;
    logic        prefetch_enable;
    logic        range_enable;
    logic        walk_demand_sent;
    logic        prefetch_issued;
    logic        prefetch_used;

    slice_cfg u_cfg (
        .clk               (clk_tbu),
        .rst_n             (rst_n),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cfg_error         (cfg_error),
        .range_write       (range_write),
        .range_word        (range_word),
        .range_wdata       (range_wdata),
        .range_rdata       (range_rdata),
        .prefetch_enable   (prefetch_enable),
        .range_enable      (range_enable),
        .count_translation (response_transfer),
        .count_walk        (walk_demand_sent),
        .count_prefetch    (prefetch_issued),
        .count_used        (prefetch_used)
    );

    // Demand pipeline
    logic [3:0]       tail;
    logic             e0_valid;
    logic [35:0]      e0_vpn;
    logic [15:0]      e0_ctx;
    logic [11:0]      e0_offset;
    logic [3:0]       e0_slot;
    logic             utlb_hit;
    logic [27:0]      utlb_pfn;
    logic [7:0]       utlb_attr;
    logic             range_hit_e1;
    logic             demand_valid;
    logic [1:0]       demand_bank;
    logic [7:0]       demand_set;
    logic [1:0]       demand_run_bank;
    logic [7:0]       demand_run_set;
    logic             train_valid;
    logic [35:0]      train_vpn;
    logic [35:0]      train_vpn_next;
    logic [35:0]      train_vpn_prev;
    logic [15:0]      train_ctx;
    logic [27:0]      e2_vpn_low;
    logic             run_hit_e2;
    logic [27:0]      run_pfn_e2;
    logic [7:0]       run_attr_e2;
    logic [35:0]      e3_vpn;
    logic [15:0]      e3_ctx;
    logic             range_hit_e3;
    logic [27:0]      early_pfn_e3;
    logic [7:0]       early_attr_e3;
    logic [3:0]       bank_valid;
    logic [3:0][1:0]  bank_kind;
    logic [3:0]       bank_hit;
    logic [3:0][27:0] bank_pfn;
    logic [3:0][7:0]  bank_attr;
    logic [3:0][2:0]  bank_run;
    logic             result_valid;
    logic [3:0]       result_slot;
    logic             result_hit;
    logic [27:0]      result_pfn;
    logic [7:0]       result_attr;
    logic             refill_valid;
    logic             check_valid;
    logic             demand_learn;
    logic [35:0]      hit_vpn;
    logic [15:0]      hit_ctx;
    logic [27:0]      hit_pfn;
    logic [7:0]       hit_attr;
    logic [2:0]       hit_run;

    slice_req u_req (
        .clk             (clk_tbu),
        .rst_n           (rst_n),
        .accept          (accept),
        .request_va      (m_req_va),
        .request_ctx     (m_req_ctx),
        .request_slot    (tail),
        .inv_open        (inv_open),
        .inv_op          (inv_open_op),
        .inv_ctx         (inv_open_ctx),
        .inv_region      (inv_open_vpn[35:4]),
        .e0_valid        (e0_valid),
        .e0_vpn          (e0_vpn),
        .e0_ctx          (e0_ctx),
        .e0_offset       (e0_offset),
        .e0_slot         (e0_slot),
        .utlb_hit        (utlb_hit),
        .range_hit_e1    (range_hit_e1),
        .demand_valid    (demand_valid),
        .demand_bank     (demand_bank),
        .demand_set      (demand_set),
        .demand_run_bank (demand_run_bank),
        .demand_run_set  (demand_run_set),
        .train_valid     (train_valid),
        .train_vpn       (train_vpn),
        .train_vpn_next  (train_vpn_next),
        .train_vpn_prev  (train_vpn_prev),
        .train_ctx       (train_ctx),
        .e2_vpn_low      (e2_vpn_low),
        .run_hit_e2      (run_hit_e2),
        .e3_vpn          (e3_vpn),
        .e3_ctx          (e3_ctx),
        .range_hit_e3    (range_hit_e3),
        .early_pfn_e3    (early_pfn_e3),
        .early_attr_e3   (early_attr_e3),
        .bank_hit        (bank_hit),
        .bank_pfn        (bank_pfn),
        .bank_attr       (bank_attr),
        .bank_run        (bank_run),
        .result_valid    (result_valid),
        .result_slot     (result_slot),
        .result_hit      (result_hit),
        .result_pfn      (result_pfn),
        .result_attr     (result_attr),
        .refill_valid    (refill_valid),
        .check_valid     (check_valid),
        .learn_valid     (demand_learn),
        .hit_vpn         (hit_vpn),
        .hit_ctx         (hit_ctx),
        .hit_pfn         (hit_pfn),
        .hit_attr        (hit_attr),
        .hit_run         (hit_run)
    );

    slice_utlb u_utlb (
        .clk          (clk_tbu),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .lookup_valid (e0_valid),
        .lookup_vpn   (e0_vpn),
        .lookup_ctx   (e0_ctx),
        .hit          (utlb_hit),
        .hit_pfn      (utlb_pfn),
        .hit_attr     (utlb_attr),
        .refill_valid (refill_valid),
        .refill_vpn   (hit_vpn),
        .refill_ctx   (hit_ctx),
        .refill_pfn   (hit_pfn),
        .refill_attr  (hit_attr),
        .inv_start    (inv_start),
        .inv_op       (inv_open_op),
        .inv_ctx      (inv_open_ctx),
        .inv_region   (inv_open_vpn[35:4])
    );

    slice_range u_range (
        .clk          (clk_tbu),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .range_enable (range_enable),
        .lookup_vpn   (e0_vpn),
        .lookup_ctx   (e0_ctx),
        .hit_e1       (range_hit_e1),
        .utlb_pfn_e1  (utlb_pfn),
        .utlb_attr_e1 (utlb_attr),
        .vpn_e2       (e2_vpn_low),
        .run_hit_e2   (run_hit_e2),
        .run_pfn_e2   (run_pfn_e2),
        .run_attr_e2  (run_attr_e2),
        .hit_e3       (range_hit_e3),
        .pfn_e3       (early_pfn_e3),
        .attr_e3      (early_attr_e3),
        .write_valid  (range_write),
        .write_word   (range_word),
        .write_data   (range_wdata),
        .read_word    (range_word),
        .read_data    (range_rdata)
    );

    // Response buffer
    logic        bubble_request;
    logic        pick_valid;
    logic [35:0] pick_vpn;
    logic [15:0] pick_ctx;
    logic        outcome_wait;
    logic        outcome_done;
    logic [2:0]  outcome_tag;
    logic        outcome_fault;
    logic [27:0] outcome_pfn;
    logic [7:0]  outcome_attr;
    logic        complete_valid;
    logic [2:0]  complete_tag;
    logic        complete_fault;
    logic [27:0] complete_pfn;
    logic [7:0]  complete_attr;

    slice_rsp u_rsp (
        .clk            (clk_tbu),
        .rst_n          (rst_n),
        .port_rst_n     (rst_tbu_n),
        .scan_en        (scan_en),
        .accept         (accept),
        .bubble_request (bubble_request),
        .ready          (ready),
        .tail           (tail),
        .count          (response_count),
        .transfer       (response_transfer),
        .request_valid  (e0_valid),
        .request_slot   (e0_slot),
        .request_vpn    (e0_vpn),
        .request_ctx    (e0_ctx),
        .request_offset (e0_offset),
        .result_valid   (result_valid),
        .result_slot    (result_slot),
        .result_hit     (result_hit),
        .result_pfn     (result_pfn),
        .result_attr    (result_attr),
        .pick_valid     (pick_valid),
        .pick_vpn       (pick_vpn),
        .pick_ctx       (pick_ctx),
        .outcome_wait   (outcome_wait),
        .outcome_done   (outcome_done),
        .outcome_tag    (outcome_tag),
        .outcome_fault  (outcome_fault),
        .outcome_pfn    (outcome_pfn),
        .outcome_attr   (outcome_attr),
        .complete_valid (complete_valid),
        .complete_tag   (complete_tag),
        .complete_fault (complete_fault),
        .complete_pfn   (complete_pfn),
        .complete_attr  (complete_attr),
        .rsp_ready      (m_rsp_ready),
        .rsp_valid      (m_rsp_valid),
        .rsp_pa         (m_rsp_pa),
        .rsp_attr       (m_rsp_attr),
        .rsp_fault      (m_rsp_fault)
    );

    // Prefetch
    localparam int TRACKER_BITS = $clog2(STREAM_TRACKERS);

    logic [STREAM_TRACKERS-1:0][1:0] distance;
    logic                            alloc_valid;
    logic [TRACKER_BITS-1:0]         alloc_tracker;
    // A fill of a prefetch walk names its tracker, which may learn the run
    // ahead of its stream from it
    logic                            fill_learn;
    logic                            fill_record;
    logic [TRACKER_BITS-1:0]         fill_record_tracker;
    logic                            learn_valid;
    logic [35:0]                     learn_vpn;
    logic [15:0]                     learn_ctx;
    logic [2:0]                      learn_run;
    logic [27:0]                     learn_pfn;
    logic [7:0]                      learn_attr;
    logic                            prefetch_valid;
    logic                            prefetch_write;
    logic [1:0]                      prefetch_bank;
    logic [7:0]                      prefetch_set;
    logic [35:0]                     prefetch_vpn;
    logic [15:0]                     prefetch_ctx;
    logic [2:0]                      prefetch_run;
    logic [27:0]                     prefetch_pfn;
    logic [7:0]                      prefetch_attr;
    logic [TRACKER_BITS-1:0]         prefetch_tracker;
    logic                            prefetch_grant;
    logic [35:0]                     prefetch_vpn_e3;
    logic [15:0]                     prefetch_ctx_e3;
    logic                            prefetch_miss;
    logic [35:0]                     miss_vpn;
    logic [15:0]                     miss_ctx;
    logic [TRACKER_BITS-1:0]         miss_tracker;

    slice_stride #(
        .TRACKERS  (STREAM_TRACKERS),
        .RUN_AHEAD (RUN_AHEAD)
    ) u_stride (
        .clk             (clk_tbu),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .prefetch_enable (prefetch_enable),
        .train_valid     (train_valid),
        .train_vpn       (train_vpn),
        .train_vpn_next  (train_vpn_next),
        .train_vpn_prev  (train_vpn_prev),
        .train_ctx       (train_ctx),
        .distance        (distance),
        .alloc_valid     (alloc_valid),
        .alloc_tracker   (alloc_tracker),
        .learn_valid     (learn_valid),
        .learn_vpn       (learn_vpn),
        .learn_ctx       (learn_ctx),
        .learn_run       (learn_run),
        .learn_pfn       (learn_pfn),
        .learn_attr      (learn_attr),
        .learn_ahead     (fill_learn & fill_record),
        .learn_tracker   (fill_record_tracker),
        .request_valid   (prefetch_valid),
        .request_write   (prefetch_write),
        .request_bank    (prefetch_bank),
        .request_set     (prefetch_set),
        .request_vpn     (prefetch_vpn),
        .request_ctx     (prefetch_ctx),
        .request_run     (prefetch_run),
        .request_pfn     (prefetch_pfn),
        .request_attr    (prefetch_attr),
        .request_tracker (prefetch_tracker),
        .request_grant   (prefetch_grant),
        .issued          (prefetch_issued),
        .lookup_vpn_e3   (prefetch_vpn_e3),
        .lookup_ctx_e3   (prefetch_ctx_e3),
        .bank_hit        (bank_hit),
        .miss_valid      (prefetch_miss),
        .miss_vpn        (miss_vpn),
        .miss_ctx        (miss_ctx),
        .miss_tracker    (miss_tracker),
        .demand_vpn_e2   (e2_vpn_low[3:0]),
        .demand_hit_e2   (run_hit_e2),
        .demand_pfn_e2   (run_pfn_e2),
        .demand_attr_e2  (run_attr_e2),
        .inv_start       (inv_start),
        .inv_open        (inv_open),
        .inv_op          (inv_open_op),
        .inv_ctx         (inv_open_ctx),
        .inv_region      (inv_open_vpn[35:4])
    );

    // Walks and fills
    logic                    fill_write_valid;
    logic [1:0]              fill_write_bank;
    logic [7:0]              fill_write_set;
    logic                    fill_write_copy;
    logic [35:0]             fill_write_vpn;
    logic [15:0]             fill_write_ctx;
    logic [2:0]              fill_write_run;
    logic [27:0]             fill_write_pfn;
    logic [7:0]              fill_write_attr;
    logic                    fill_write_grant;

    slice_miss #(
        .TRACKERS (STREAM_TRACKERS)
    ) u_miss (
        .clk              (clk_tbu),
        .rst_n            (rst_n),
        .port_rst_n       (rst_tbu_n),
        .scan_en          (scan_en),
        .slice_id         (slice_id),
        .demand_valid     (pick_valid),
        .demand_vpn       (pick_vpn),
        .demand_ctx       (pick_ctx),
        .outcome_wait     (outcome_wait),
        .outcome_done     (outcome_done),
        .outcome_tag      (outcome_tag),
        .outcome_fault    (outcome_fault),
        .outcome_pfn      (outcome_pfn),
        .outcome_attr     (outcome_attr),
        .prefetch_valid   (prefetch_miss),
        .prefetch_vpn     (miss_vpn),
        .prefetch_ctx     (miss_ctx),
        .prefetch_tracker (miss_tracker),
        .fill_valid       (fill_valid),
        .fill_slice       (fill_slice),
        .fill_tag         (fill_tag),
        .fill_desc        (fill_desc[39:0]),
        .fill_stale       (fill_stale),
        .complete_valid   (complete_valid),
        .complete_tag     (complete_tag),
        .complete_fault   (complete_fault),
        .complete_pfn     (complete_pfn),
        .complete_attr    (complete_attr),
        .walk_valid       (walk_req_valid),
        .walk_ready       (walk_req_ready),
        .walk_vpn         (walk_req_vpn),
        .walk_ctx         (walk_req_ctx),
        .walk_demand      (walk_req_demand),
        .walk_tag         (walk_req_tag),
        .walk_demand_sent (walk_demand_sent),
        .write_valid      (fill_write_valid),
        .write_bank       (fill_write_bank),
        .write_set        (fill_write_set),
        .write_copy       (fill_write_copy),
        .write_vpn        (fill_write_vpn),
        .write_ctx        (fill_write_ctx),
        .write_run        (fill_write_run),
        .write_pfn        (fill_write_pfn),
        .write_attr       (fill_write_attr),
        .write_grant      (fill_write_grant),
        .learn_valid      (fill_learn),
        .record_valid     (fill_record),
        .record_tracker   (fill_record_tracker),
        .inv_op           (inv_open_op),
        .inv_ctx          (inv_open_ctx),
        .inv_region       (inv_open_vpn[35:4]),
        .inv_start        (inv_start),
        .inv_open         (inv_open)
    );

    // Runs are learned from fill writes first, then from demand bank hits
    assign learn_valid = fill_learn | demand_learn;
    assign learn_vpn = fill_learn ? fill_write_vpn : hit_vpn;
    assign learn_ctx = fill_learn ? fill_write_ctx : hit_ctx;
    assign learn_run = fill_learn ? fill_write_run : hit_run;
    assign learn_pfn = fill_learn ? fill_write_pfn : hit_pfn;
    assign learn_attr = fill_learn ? fill_write_attr : hit_attr;

    // Prefetch tracker; only one write, so one record, per cycle
    logic                    record_valid;
    logic [35:0]             record_vpn;
    logic [15:0]             record_ctx;
    logic [TRACKER_BITS-1:0] record_tracker;
    logic                    run_fill_granted;

    assign run_fill_granted = prefetch_grant & prefetch_write;
    assign record_valid = fill_record | run_fill_granted;
    assign record_vpn = fill_record ? fill_write_vpn : prefetch_vpn;
    assign record_ctx = fill_record ? fill_write_ctx : prefetch_ctx;
    assign record_tracker = fill_record ? fill_record_tracker : prefetch_tracker;

    slice_pftrack #(
        .TRACKERS (STREAM_TRACKERS)
    ) u_pftrack (
        .clk            (clk_tbu),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .check_valid    (check_valid),
        .check_vpn      (hit_vpn),
        .check_ctx      (hit_ctx),
        .record_valid   (record_valid),
        .record_vpn     (record_vpn),
        .record_ctx     (record_ctx),
        .record_tracker (record_tracker),
        .alloc_valid    (alloc_valid),
        .alloc_tracker  (alloc_tracker),
        .clear_all      (clear_all),
        .distance       (distance),
        .used           (prefetch_used)
    );

    // Bank arbiter and banks
    logic [3:0]       access_valid;
    logic [3:0][1:0]  access_kind;
    logic [3:0]       access_run;
    logic [3:0][7:0]  access_set;
    logic [33:0]      write_tag;
    logic [1:0]       write_low;
    logic             write_copy;
    logic [15:0]      write_ctx;
    logic [2:0]       write_run;
    logic [27:0]      write_pfn;
    logic [7:0]       write_attr;

    slice_arb u_arb (
        .clk             (clk_tbu),
        .rst_n           (rst_n),
        .demand_valid    (demand_valid),
        .demand_bank     (demand_bank),
        .demand_set      (demand_set),
        .demand_run_bank (demand_run_bank),
        .demand_run_set  (demand_run_set),
        .fill_valid      (fill_write_valid),
        .fill_bank       (fill_write_bank),
        .fill_set        (fill_write_set),
        .fill_tag        (fill_write_vpn[35:2]),
        .fill_low        (fill_write_vpn[1:0]),
        .fill_copy       (fill_write_copy),
        .fill_ctx        (fill_write_ctx),
        .fill_run        (fill_write_run),
        .fill_pfn        (fill_write_pfn),
        .fill_attr       (fill_write_attr),
        .fill_grant      (fill_write_grant),
        .scan_request    (scan_request),
        .scan_set        (scan_set),
        .scan_grant      (scan_grant),
        .prefetch_valid  (prefetch_valid),
        .prefetch_write  (prefetch_write),
        .prefetch_bank   (prefetch_bank),
        .prefetch_set    (prefetch_set),
        .prefetch_tag    (prefetch_vpn[35:2]),
        .prefetch_low    (prefetch_vpn[1:0]),
        .prefetch_ctx    (prefetch_ctx),
        .prefetch_run    (prefetch_run),
        .prefetch_pfn    (prefetch_pfn),
        .prefetch_attr   (prefetch_attr),
        .prefetch_grant  (prefetch_grant),
        .inv_start       (inv_start),
        .access_valid    (access_valid),
        .access_kind     (access_kind),
        .access_run      (access_run),
        .access_set      (access_set),
        .write_tag       (write_tag),
        .write_low       (write_low),
        .write_copy      (write_copy),
        .write_ctx       (write_ctx),
        .write_run       (write_run),
        .write_pfn       (write_pfn),
        .write_attr      (write_attr),
        .bubble_request  (bubble_request)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        slice_bank u_bank (
            .clk          (clk_tbu),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .access_valid (access_valid[b]),
            .access_kind  (access_kind[b]),
            .access_run   (access_run[b]),
            .access_set   (access_set[b]),
            .write_tag    (write_tag),
            .write_low    (write_low),
            .write_copy   (write_copy),
            .write_ctx    (write_ctx),
            .write_run    (write_run),
            .write_pfn    (write_pfn),
            .write_attr   (write_attr),
            .clear_all    (clear_all),
            .demand_vpn   (e3_vpn),
            .demand_ctx   (e3_ctx),
            .prefetch_vpn (prefetch_vpn_e3),
            .prefetch_ctx (prefetch_ctx_e3),
            .inv_op       (inv_open_op),
            .inv_vpn      (inv_open_vpn),
            .inv_ctx      (inv_open_ctx),
            .result_valid (bank_valid[b]),
            .result_kind  (bank_kind[b]),
            .result_hit   (bank_hit[b]),
            .result_pfn   (bank_pfn[b]),
            .result_attr  (bank_attr[b]),
            .result_run   (bank_run[b])
        );
    end

    // Demand and prefetch lookups at E4 read only their own result
    logic unused_bank_status;

    assign unused_bank_status = ^{bank_valid, bank_kind, e0_offset[0]};

endmodule
