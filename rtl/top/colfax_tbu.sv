// Colfax-TBU top: four translation slices sharing the walk queue, walk cache,
// fill and invalidation broadcast, and the register port

module colfax_tbu (
    input  logic        clk_tbu,
    input  logic        clk_fab,
    input  logic        rst_tbu_n,
    input  logic        rst_fab_n,

    input  logic        m0_req_valid,
    output logic        m0_req_ready,
    input  logic [47:0] m0_req_va,
    input  logic [15:0] m0_req_ctx,
    output logic        m0_rsp_valid,
    input  logic        m0_rsp_ready,
    output logic [39:0] m0_rsp_pa,
    output logic [7:0]  m0_rsp_attr,
    output logic        m0_rsp_fault,
    input  logic        m1_req_valid,
    output logic        m1_req_ready,
    input  logic [47:0] m1_req_va,
    input  logic [15:0] m1_req_ctx,
    output logic        m1_rsp_valid,
    input  logic        m1_rsp_ready,
    output logic [39:0] m1_rsp_pa,
    output logic [7:0]  m1_rsp_attr,
    output logic        m1_rsp_fault,
    input  logic        m2_req_valid,
    output logic        m2_req_ready,
    input  logic [47:0] m2_req_va,
    input  logic [15:0] m2_req_ctx,
    output logic        m2_rsp_valid,
    input  logic        m2_rsp_ready,
    output logic [39:0] m2_rsp_pa,
    output logic [7:0]  m2_rsp_attr,
    output logic        m2_rsp_fault,
    input  logic        m3_req_valid,
    output logic        m3_req_ready,
    input  logic [47:0] m3_req_va,
    input  logic [15:0] m3_req_ctx,
    output logic        m3_rsp_valid,
    input  logic        m3_rsp_ready,
    output logic [39:0] m3_rsp_pa,
    output logic [7:0]  m3_rsp_attr,
    output logic        m3_rsp_fault,

    output logic        walk_req_valid,
    input  logic        walk_req_ready,
    output logic [3:0]  walk_req_id,
    output logic [35:0] walk_req_vpn,
    output logic [15:0] walk_req_ctx,
    input  logic        walk_rsp_valid,
    output logic        walk_rsp_ready,
    input  logic [3:0]  walk_rsp_id,
    input  logic [63:0] walk_rsp_desc,

    input  logic        inv_req_valid,
    output logic        inv_req_ready,
    input  logic [1:0]  inv_req_op,
    input  logic [15:0] inv_req_ctx,
    input  logic [35:0] inv_req_vpn,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    input  logic        scan_en,
    input  logic [18:0] scan_in,
    output logic [18:0] scan_out
);

    logic       rst_tbu_sync_n;
    logic       rst_fab_sync_n;
    logic [3:0] rst_slice_n;

    top_rst u_rst (
        .clk_tbu        (clk_tbu),
        .clk_fab        (clk_fab),
        .rst_tbu_n      (rst_tbu_n),
        .rst_fab_n      (rst_fab_n),
        .rst_tbu_sync_n (rst_tbu_sync_n),
        .rst_fab_sync_n (rst_fab_sync_n),
        .rst_slice_n    (rst_slice_n)
    );

    // Slice side of the shared units
    logic [3:0]        slice_walk_valid;
    logic [3:0]        slice_walk_ready;
    logic [3:0][35:0]  slice_walk_vpn;
    logic [3:0][15:0]  slice_walk_ctx;
    logic [3:0]        slice_walk_demand;
    logic [3:0][2:0]   slice_walk_tag;
    logic              fill_valid;
    logic [1:0]        fill_slice;
    logic [2:0]        fill_tag;
    logic [63:0]       fill_desc;
    logic              fill_stale;
    logic              inv_valid;
    logic [1:0]        inv_op;
    logic [15:0]       inv_ctx;
    logic [35:0]       inv_vpn;
    logic [3:0]        inv_done;
    logic [3:0]        cfg_valid;
    logic              cfg_write;
    logic [6:0]        cfg_addr;
    logic [31:0]       cfg_wdata;
    logic [3:0]        cfg_ack;
    logic [3:0][31:0]  cfg_rdata;
    logic [3:0]        cfg_error;

    // Chains 16 to 18 are stitched in the layout
    logic [3:0][3:0] slice_scan_out;

    assign scan_out = {3'b0, slice_scan_out};

    tbu_slice u_slice0 (
        .clk_tbu         (clk_tbu),
        .rst_tbu_n       (rst_slice_n[0]),
        .slice_id        (2'd0),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (slice_scan_out[0]),
        .m_req_valid     (m0_req_valid),
        .m_req_ready     (m0_req_ready),
        .m_req_va        (m0_req_va),
        .m_req_ctx       (m0_req_ctx),
        .m_rsp_valid     (m0_rsp_valid),
        .m_rsp_ready     (m0_rsp_ready),
        .m_rsp_pa        (m0_rsp_pa),
        .m_rsp_attr      (m0_rsp_attr),
        .m_rsp_fault     (m0_rsp_fault),
        .walk_req_valid  (slice_walk_valid[0]),
        .walk_req_ready  (slice_walk_ready[0]),
        .walk_req_vpn    (slice_walk_vpn[0]),
        .walk_req_ctx    (slice_walk_ctx[0]),
        .walk_req_demand (slice_walk_demand[0]),
        .walk_req_tag    (slice_walk_tag[0]),
        .fill_valid      (fill_valid),
        .fill_slice      (fill_slice),
        .fill_tag        (fill_tag),
        .fill_desc       (fill_desc),
        .fill_stale      (fill_stale),
        .inv_valid       (inv_valid),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done[0]),
        .cfg_valid       (cfg_valid[0]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[0]),
        .cfg_rdata       (cfg_rdata[0]),
        .cfg_error       (cfg_error[0])
    );

    tbu_slice u_slice1 (
        .clk_tbu         (clk_tbu),
        .rst_tbu_n       (rst_slice_n[1]),
        .slice_id        (2'd1),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (slice_scan_out[1]),
        .m_req_valid     (m1_req_valid),
        .m_req_ready     (m1_req_ready),
        .m_req_va        (m1_req_va),
        .m_req_ctx       (m1_req_ctx),
        .m_rsp_valid     (m1_rsp_valid),
        .m_rsp_ready     (m1_rsp_ready),
        .m_rsp_pa        (m1_rsp_pa),
        .m_rsp_attr      (m1_rsp_attr),
        .m_rsp_fault     (m1_rsp_fault),
        .walk_req_valid  (slice_walk_valid[1]),
        .walk_req_ready  (slice_walk_ready[1]),
        .walk_req_vpn    (slice_walk_vpn[1]),
        .walk_req_ctx    (slice_walk_ctx[1]),
        .walk_req_demand (slice_walk_demand[1]),
        .walk_req_tag    (slice_walk_tag[1]),
        .fill_valid      (fill_valid),
        .fill_slice      (fill_slice),
        .fill_tag        (fill_tag),
        .fill_desc       (fill_desc),
        .fill_stale      (fill_stale),
        .inv_valid       (inv_valid),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done[1]),
        .cfg_valid       (cfg_valid[1]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[1]),
        .cfg_rdata       (cfg_rdata[1]),
        .cfg_error       (cfg_error[1])
    );

    tbu_slice u_slice2 (
        .clk_tbu         (clk_tbu),
        .rst_tbu_n       (rst_slice_n[2]),
        .slice_id        (2'd2),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (slice_scan_out[2]),
        .m_req_valid     (m2_req_valid),
        .m_req_ready     (m2_req_ready),
        .m_req_va        (m2_req_va),
        .m_req_ctx       (m2_req_ctx),
        .m_rsp_valid     (m2_rsp_valid),
        .m_rsp_ready     (m2_rsp_ready),
        .m_rsp_pa        (m2_rsp_pa),
        .m_rsp_attr      (m2_rsp_attr),
        .m_rsp_fault     (m2_rsp_fault),
        .walk_req_valid  (slice_walk_valid[2]),
        .walk_req_ready  (slice_walk_ready[2]),
        .walk_req_vpn    (slice_walk_vpn[2]),
        .walk_req_ctx    (slice_walk_ctx[2]),
        .walk_req_demand (slice_walk_demand[2]),
        .walk_req_tag    (slice_walk_tag[2]),
        .fill_valid      (fill_valid),
        .fill_slice      (fill_slice),
        .fill_tag        (fill_tag),
        .fill_desc       (fill_desc),
        .fill_stale      (fill_stale),
        .inv_valid       (inv_valid),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done[2]),
        .cfg_valid       (cfg_valid[2]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[2]),
        .cfg_rdata       (cfg_rdata[2]),
        .cfg_error       (cfg_error[2])
    );

    tbu_slice u_slice3 (
        .clk_tbu         (clk_tbu),
        .rst_tbu_n       (rst_slice_n[3]),
        .slice_id        (2'd3),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (slice_scan_out[3]),
        .m_req_valid     (m3_req_valid),
        .m_req_ready     (m3_req_ready),
        .m_req_va        (m3_req_va),
        .m_req_ctx       (m3_req_ctx),
        .m_rsp_valid     (m3_rsp_valid),
        .m_rsp_ready     (m3_rsp_ready),
        .m_rsp_pa        (m3_rsp_pa),
        .m_rsp_attr      (m3_rsp_attr),
        .m_rsp_fault     (m3_rsp_fault),
        .walk_req_valid  (slice_walk_valid[3]),
        .walk_req_ready  (slice_walk_ready[3]),
        .walk_req_vpn    (slice_walk_vpn[3]),
        .walk_req_ctx    (slice_walk_ctx[3]),
        .walk_req_demand (slice_walk_demand[3]),
        .walk_req_tag    (slice_walk_tag[3]),
        .fill_valid      (fill_valid),
        .fill_slice      (fill_slice),
        .fill_tag        (fill_tag),
        .fill_desc       (fill_desc),
        .fill_stale      (fill_stale),
        .inv_valid       (inv_valid),
        .inv_op          (inv_op),
        .inv_ctx         (inv_ctx),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done[3]),
        .cfg_valid       (cfg_valid[3]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[3]),
        .cfg_rdata       (cfg_rdata[3]),
        .cfg_error       (cfg_error[3])
    );

    // Walk queue, walk cache and fill register
    logic        access_valid;
    logic        access_write;
    logic        access_scan;
    logic [7:0]  access_index;
    logic [35:0] access_vpn;
    logic [15:0] access_ctx;
    logic [2:0]  access_run;
    logic [27:0] access_pfn;
    logic [7:0]  access_attr;
    logic        result_hit;
    logic [2:0]  result_run;
    logic [27:0] result_pfn;
    logic [7:0]  result_attr;
    logic        inv_open;
    logic        inv_mark;
    logic        clear_all;
    logic        scan_request;
    logic        scan_direct;
    logic [7:0]  scan_index;
    logic [35:0] scan_vpn;
    logic        scan_region;
    logic        scan_grant;
    logic        fill_load;
    logic        fill_capture;
    logic [1:0]  fill_load_slice;
    logic [2:0]  fill_load_tag;
    logic [63:0] fill_load_desc;
    logic        fill_load_stale;

    top_walkq u_walkq (
        .clk              (clk_tbu),
        .rst_n            (rst_tbu_sync_n),
        .scan_en          (scan_en),
        .slice_req_valid  (slice_walk_valid),
        .slice_req_ready  (slice_walk_ready),
        .slice_req_vpn    (slice_walk_vpn),
        .slice_req_ctx    (slice_walk_ctx),
        .slice_req_demand (slice_walk_demand),
        .slice_req_tag    (slice_walk_tag),
        .walk_req_valid   (walk_req_valid),
        .walk_req_ready   (walk_req_ready),
        .walk_req_id      (walk_req_id),
        .walk_req_vpn     (walk_req_vpn),
        .walk_req_ctx     (walk_req_ctx),
        .walk_rsp_valid   (walk_rsp_valid),
        .walk_rsp_ready   (walk_rsp_ready),
        .walk_rsp_id      (walk_rsp_id),
        .walk_rsp_desc    (walk_rsp_desc[39:0]),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_scan      (access_scan),
        .access_index     (access_index),
        .access_vpn       (access_vpn),
        .access_ctx       (access_ctx),
        .access_run       (access_run),
        .access_pfn       (access_pfn),
        .access_attr      (access_attr),
        .result_hit       (result_hit),
        .result_run       (result_run),
        .result_pfn       (result_pfn),
        .result_attr      (result_attr),
        .inv_open         (inv_open),
        .inv_mark         (inv_mark),
        .inv_op           (inv_op),
        .inv_ctx          (inv_ctx),
        .inv_region       (inv_vpn[35:4]),
        .scan_request     (scan_request),
        .scan_direct      (scan_direct),
        .scan_index       (scan_index),
        .scan_vpn         (scan_vpn),
        .scan_region      (scan_region),
        .scan_grant       (scan_grant),
        .fill_load        (fill_load),
        .fill_capture     (fill_capture),
        .fill_load_slice  (fill_load_slice),
        .fill_load_tag    (fill_load_tag),
        .fill_load_desc   (fill_load_desc),
        .fill_load_stale  (fill_load_stale)
    );

    top_wcache u_wcache (
        .clk           (clk_tbu),
        .rst_n         (rst_tbu_sync_n),
        .scan_en       (scan_en),
        .access_valid  (access_valid),
        .access_write  (access_write),
        .access_scan   (access_scan),
        .access_index  (access_index),
        .access_vpn    (access_vpn),
        .access_ctx    (access_ctx),
        .access_run    (access_run),
        .access_pfn    (access_pfn),
        .access_attr   (access_attr),
        .clear_all     (clear_all),
        .inv_page      (inv_op == 2'd2),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .result_hit    (result_hit),
        .result_run    (result_run),
        .result_pfn    (result_pfn),
        .result_attr   (result_attr)
    );

    top_fill u_fill (
        .clk        (clk_tbu),
        .rst_n      (rst_tbu_sync_n),
        .load       (fill_load),
        .capture    (fill_capture),
        .load_slice (fill_load_slice),
        .load_tag   (fill_load_tag),
        .load_desc  (fill_load_desc),
        .load_stale (fill_load_stale),
        .fill_valid (fill_valid),
        .fill_slice (fill_slice),
        .fill_tag   (fill_tag),
        .fill_desc  (fill_desc),
        .fill_stale (fill_stale)
    );

    top_inv u_inv (
        .clk           (clk_tbu),
        .rst_n         (rst_tbu_sync_n),
        .inv_req_valid (inv_req_valid),
        .inv_req_ready (inv_req_ready),
        .inv_req_op    (inv_req_op),
        .inv_req_ctx   (inv_req_ctx),
        .inv_req_vpn   (inv_req_vpn),
        .inv_valid     (inv_valid),
        .inv_op        (inv_op),
        .inv_ctx       (inv_ctx),
        .inv_vpn       (inv_vpn),
        .inv_done      (inv_done),
        .open          (inv_open),
        .mark          (inv_mark),
        .clear_all     (clear_all),
        .scan_request  (scan_request),
        .scan_direct   (scan_direct),
        .scan_index    (scan_index),
        .scan_vpn      (scan_vpn),
        .scan_region   (scan_region),
        .scan_grant    (scan_grant)
    );

    top_regs u_regs (
        .clk_fab       (clk_fab),
        .clk_tbu       (clk_tbu),
        .rst_fab_n     (rst_fab_sync_n),
        .rst_tbu_n     (rst_tbu_sync_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .cfg_error     (cfg_error)
    );

    // Reserved descriptor bits and the top's own scan inputs
    logic unused_inputs;

    assign unused_inputs = ^{walk_rsp_desc[63:40], scan_in[18:16]};

endmodule
