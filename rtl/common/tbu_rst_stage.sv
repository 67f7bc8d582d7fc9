// Reset register stage: asserts with its input, without a clock, and releases
// on the first clock edge after its input releases

module tbu_rst_stage (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 1'b0;
        end else begin
            stage <= 1'b1;
        end
    end

    assign rst_out_n = stage;

endmodule
