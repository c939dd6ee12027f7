// Asynchronous assert, release two clocks after the pin rises
module doc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic release_stage1;
    logic release_stage2;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    // Scan controls the reset pin directly
    assign rst_n_out = test_mode ? rst_n_in : release_stage2;

endmodule
