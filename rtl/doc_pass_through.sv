// Two register stages of the host DMA write bus, bit order kept
module doc_pass_through (
    input  logic         clk,
    input  logic [136:0] pt_in,
    output logic [136:0] pt_out
);

    // West and east stages
    logic [136:0] stage_west;
    logic [136:0] stage_east;

    always_ff @(posedge clk) begin
        stage_west <= pt_in;
        stage_east <= stage_west;
    end

    assign pt_out = stage_east;

endmodule
