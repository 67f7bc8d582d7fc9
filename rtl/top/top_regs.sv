// Register port. An AHB-Lite slave on clk_fab answers ID and STATUS itself and
// carries every other access over a four-phase request and acknowledge
// crossing to the clk_tbu configuration bus of the slices. Address, write data
// and write flag are held by clk_fab registers while the request is high, and
// read data and error by clk_tbu registers while the acknowledge is high.
//
// Reset rule of the crossing. Each half is reset only while both domains are
// in reset (power-on), so that one domain's reset never cuts a handshake:
//  - The clk_fab half (request, held address and data) is reset when rst_fab
//    is asserted and the synchronized TBU_RUN is low. During a reset of
//    clk_fab alone it finishes any open handshake and drops the answer, so a
//    write that was cut by that reset lands whole.
//  - The clk_tbu half has no plain reset. Its acknowledge follows the
//    request, and during a reset of clk_tbu it answers every request at once
//    with ERROR and touches nothing. A slice access that was under way when
//    that reset came is answered with ERROR too.
//  - The request and TBU_RUN synchronizers have no reset, because they must
//    keep following their sources while their own domain is in reset. They
//    settle two edges after their sources are reset.
// The synchronized resets fall at any point of a cycle, so the launch and the
// answer are decided from registers alone. Were a reset a term of them, a
// flop that sees its fall before the edge and one that sees it after could
// take a request with part of the held fields, or an acknowledge without its
// error and read data.
// The bus side is reset by rst_fab alone. While it is in reset, hreadyout is
// high and every transfer is ignored. The first transfer after it waits with
// hreadyout low until the crossing is idle.

module top_regs (
    input  logic             clk_fab,
    input  logic             clk_tbu,
    input  logic             rst_fab_n,
    input  logic             rst_tbu_n,

    input  logic             ahb_hsel,
    input  logic [11:0]      ahb_haddr,
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [31:0]      ahb_hwdata,
    input  logic             ahb_hready,
    output logic             ahb_hreadyout,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hresp,

    output logic [3:0]       cfg_valid,
    output logic             cfg_write,
    output logic [6:0]       cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata,
    input  logic [3:0]       cfg_error
);

    localparam logic [31:0] ID_VALUE = 32'h5442_0100;

    // Cross-domain signals
    logic        cross_request;
    logic [9:0]  cross_word;
    logic        cross_write;
    logic [31:0] cross_wdata;
    logic        tbu_request;
    logic        tbu_ack;
    logic        fab_ack;
    logic [31:0] tbu_rdata;
    logic        tbu_error;
    logic        tbu_run;
    logic        fab_tbu_run;

    // ---------------------------------------------------------------
    // clk_fab: bus side

    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_HOLD,
        BUS_CROSS,
        BUS_ERROR
    } bus_state_t;

    typedef enum logic [1:0] {
        KIND_FAB,
        KIND_TBU,
        KIND_ERROR
    } kind_t;

    function automatic logic [31:0] fab_register(input logic [9:0] word, input logic run);
        fab_register = (word == 10'd0) ? ID_VALUE : {31'b0, run};
    endfunction

    bus_state_t  bus_state;
    logic        bus_ready;
    logic        bus_resp;
    logic [31:0] bus_rdata;
    logic        first_transfer;
    kind_t       held_kind;
    logic [9:0]  held_word;
    logic        held_write;
    logic        address_phase;
    kind_t       kind;
    logic        cross_idle;
    logic        cross_launch;
    logic        cross_answer;

    assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready & (bus_state == BUS_IDLE);
    assign cross_idle = ~cross_request & ~fab_ack;
    assign cross_answer = cross_request & fab_ack;

    // Address decode: ID and STATUS, then one 512-byte window per slice
    always_comb begin
        if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b0) begin
            kind = KIND_ERROR;
        end else if (ahb_haddr[11:3] == 9'd0) begin
            kind = KIND_FAB;
        end else if (ahb_haddr[11:10] == 2'b01 || ahb_haddr[11:10] == 2'b10) begin
            kind = KIND_TBU;
        end else begin
            kind = KIND_ERROR;
        end
    end

    assign cross_launch = (bus_state == BUS_HOLD) & (held_kind == KIND_TBU) & cross_idle & fab_tbu_run;

    // No reset, since they are read only in BUS_HOLD. A reset here could clear
    // some of them at an edge at which bus_state stays in BUS_HOLD, and the
    // launch in the next cycle would cross the rest.
    always_ff @(posedge clk_fab) begin
        if (address_phase) begin
            held_kind  <= kind;
            held_word  <= ahb_haddr[11:2];
            held_write <= ahb_hwrite;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (!rst_fab_n) begin
            bus_state      <= BUS_IDLE;
            bus_ready      <= 1'b1;
            bus_resp       <= 1'b0;
            bus_rdata      <= '0;
            first_transfer <= 1'b1;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    bus_ready <= 1'b1;
                    bus_resp  <= 1'b0;
                    if (address_phase) begin
                        first_transfer <= 1'b0;
                        if (kind == KIND_TBU || (first_transfer && !cross_idle)) begin
                            bus_ready <= 1'b0;
                            bus_state <= BUS_HOLD;
                        end else if (kind == KIND_FAB) begin
                            bus_rdata <= ahb_hwrite ? 32'b0 : fab_register(ahb_haddr[11:2], fab_tbu_run);
                        end else begin
                            bus_ready <= 1'b0;
                            bus_resp  <= 1'b1;
                            bus_state <= BUS_ERROR;
                        end
                    end
                end
                BUS_HOLD: begin
                    if (cross_idle) begin
                        if (held_kind == KIND_FAB) begin
                            bus_ready <= 1'b1;
                            bus_rdata <= held_write ? 32'b0 : fab_register(held_word, fab_tbu_run);
                            bus_state <= BUS_IDLE;
                        end else if (cross_launch) begin
                            bus_state <= BUS_CROSS;
                        end else begin
                            bus_resp  <= 1'b1;
                            bus_state <= BUS_ERROR;
                        end
                    end
                end
                BUS_CROSS: begin
                    if (cross_answer) begin
                        if (tbu_error) begin
                            bus_resp  <= 1'b1;
                            bus_state <= BUS_ERROR;
                        end else begin
                            bus_ready <= 1'b1;
                            bus_rdata <= held_write ? 32'b0 : tbu_rdata;
                            bus_state <= BUS_IDLE;
                        end
                    end
                end
                default: begin
                    bus_ready <= 1'b1;
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // The outputs are forced from the first edge of a reset
    assign ahb_hreadyout = bus_ready | ~rst_fab_n;
    assign ahb_hresp = bus_resp & rst_fab_n;
    assign ahb_hrdata = bus_rdata;

    // ---------------------------------------------------------------
    // clk_fab: crossing half

    logic cross_reset_n;

    assign cross_reset_n = rst_fab_n | fab_tbu_run;

    always_ff @(posedge clk_fab) begin
        if (!cross_reset_n) begin
            cross_request <= 1'b0;
        end else if (cross_launch) begin
            cross_request <= 1'b1;
        end else if (fab_ack) begin
            cross_request <= 1'b0;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (!cross_reset_n) begin
            cross_word  <= '0;
            cross_write <= 1'b0;
            cross_wdata <= '0;
        end else if (cross_launch) begin
            cross_word  <= held_word;
            cross_write <= held_write;
            cross_wdata <= ahb_hwdata;
        end
    end

    tbu_sync2 u_ack_sync (
        .clk      (clk_fab),
        .rst_n    (cross_reset_n),
        .async_in (tbu_ack),
        .sync_out (fab_ack)
    );

    tbu_sync2 u_tbu_run_sync (
        .clk      (clk_fab),
        .rst_n    (1'b1),
        .async_in (tbu_run),
        .sync_out (fab_tbu_run)
    );

    // ---------------------------------------------------------------
    // clk_tbu: crossing half and configuration bus

    logic       tbu_busy;
    logic       tbu_start;
    logic [1:0] tbu_slice;
    logic       slice_ack;
    logic       answer_reset;
    logic       answer_slice;

    tbu_sync2 u_req_sync (
        .clk      (clk_tbu),
        .rst_n    (1'b1),
        .async_in (cross_request),
        .sync_out (tbu_request)
    );

    always_ff @(posedge clk_tbu) begin
        if (!rst_tbu_n) begin
            tbu_run <= 1'b0;
        end else begin
            tbu_run <= 1'b1;
        end
    end

    // The slices leave reset a cycle after these registers, so no access
    // starts before tbu_run is set, or a reset shorter than the interface's
    // minimum could lose a slice's cfg_valid and hold the bus
    assign tbu_start = tbu_request & ~tbu_ack & ~tbu_busy & rst_tbu_n & tbu_run;
    assign slice_ack = cfg_ack[tbu_slice];
    assign answer_reset = ~tbu_run & tbu_request & ~tbu_ack;
    assign answer_slice = tbu_run & tbu_busy & slice_ack;

    // Window 2 to 5 of the 4 KB map is slice 0 to 3
    always_ff @(posedge clk_tbu) begin
        if (!rst_tbu_n) begin
            tbu_busy  <= 1'b0;
            tbu_slice <= '0;
            cfg_valid <= '0;
            cfg_write <= 1'b0;
            cfg_addr  <= '0;
            cfg_wdata <= '0;
        end else begin
            cfg_valid <= '0;
            if (tbu_start) begin
                tbu_busy  <= 1'b1;
                tbu_slice <= {cross_word[9], cross_word[7]};
                cfg_valid <= 4'b0001 << {cross_word[9], cross_word[7]};
                cfg_write <= cross_write;
                cfg_addr  <= cross_word[6:0];
                cfg_wdata <= cross_wdata;
            end else if (slice_ack) begin
                tbu_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_tbu) begin
        if (answer_reset || answer_slice) begin
            tbu_ack <= 1'b1;
        end else if (!tbu_request) begin
            tbu_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk_tbu) begin
        if (answer_reset) begin
            tbu_rdata <= '0;
            tbu_error <= 1'b1;
        end else if (answer_slice) begin
            tbu_rdata <= cfg_rdata[tbu_slice];
            tbu_error <= cfg_error[tbu_slice];
        end else if (!tbu_run && !tbu_ack) begin
            tbu_rdata <= '0;
            tbu_error <= 1'b0;
        end
    end

    // haddr[10] only tells the slice windows from the unmapped ones
    logic unused_bits;

    assign unused_bits = ^{ahb_htrans[0], cross_word[8]};

endmodule
