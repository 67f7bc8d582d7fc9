// Configuration bus of the slice: SCTRL, the event counters and the range
// table's words. An access is registered, decoded in the next cycle and
// acknowledged two cycles after cfg_valid.

module slice_cfg (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [6:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,

    output logic        range_write,
    output logic [5:0]  range_word,
    output logic [31:0] range_wdata,
    input  logic [31:0] range_rdata,

    output logic        prefetch_enable,
    output logic        range_enable,

    input  logic        count_translation,
    input  logic        count_walk,
    input  logic        count_prefetch,
    input  logic        count_used
);

    localparam logic [6:0] WORD_SCTRL = 7'h40;
    localparam logic [6:0] WORD_CXLAT = 7'h44;
    localparam logic [6:0] WORD_CWALK = 7'h45;
    localparam logic [6:0] WORD_CPFI  = 7'h46;
    localparam logic [6:0] WORD_CPFU  = 7'h47;

    // Request register
    logic        request_valid;
    logic        request_write;
    logic [6:0]  request_addr;
    logic [31:0] request_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_write <= cfg_write;
        request_addr <= cfg_addr;
        request_wdata <= cfg_wdata;
    end

    // Decode
    logic in_range;
    logic is_sctrl;
    logic is_counter;

    assign in_range = ~request_addr[6];
    assign is_sctrl = request_addr == WORD_SCTRL;
    assign is_counter = request_addr[6:2] == WORD_CXLAT[6:2];

    assign range_write = request_valid & request_write & in_range;
    assign range_word = request_addr[5:0];
    assign range_wdata = request_wdata;

    // SCTRL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefetch_enable <= 1'b1;
            range_enable <= 1'b1;
        end else if (request_valid && request_write && is_sctrl) begin
            prefetch_enable <= request_wdata[0];
            range_enable <= request_wdata[1];
        end
    end

    // Counters, wrapping at 2**32. Events are registered first because two
    // of them come straight from port handshakes.
    logic [3:0]  event_q;
    logic [31:0] translations;
    logic [31:0] walks;
    logic [31:0] prefetches;
    logic [31:0] prefetches_used;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_q <= 4'd0;
            translations <= 32'd0;
            walks <= 32'd0;
            prefetches <= 32'd0;
            prefetches_used <= 32'd0;
        end else begin
            event_q <= {count_used, count_prefetch, count_walk, count_translation};
            translations <= translations + {31'd0, event_q[0]};
            walks <= walks + {31'd0, event_q[1]};
            prefetches <= prefetches + {31'd0, event_q[2]};
            prefetches_used <= prefetches_used + {31'd0, event_q[3]};
        end
    end

    // Read data and acknowledge
    logic [31:0] read_data;

    always_comb begin
        if (in_range) begin
            read_data = range_rdata;
        end else begin
            case (request_addr)
                WORD_SCTRL: read_data = {30'd0, range_enable, prefetch_enable};
                WORD_CXLAT: read_data = translations;
                WORD_CWALK: read_data = walks;
                WORD_CPFI:  read_data = prefetches;
                WORD_CPFU:  read_data = prefetches_used;
                default:    read_data = 32'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_error <= 1'b0;
        end else begin
            cfg_ack <= request_valid;
            cfg_error <= request_valid & ~(in_range | is_sctrl | is_counter);
        end
    end

    always_ff @(posedge clk) begin
        cfg_rdata <= request_write ? 32'd0 : read_data;
    end

endmodule
