// One previous-field pair from the gathered window
module doc_prev_interp (
    input  logic [419:0] window,
    input  logic [4:0]   tap_y0,
    input  logic [4:0]   tap_y1,
    input  logic [4:0]   tap_c0,
    input  logic [4:0]   tap_c1,
    input  logic         half_x,
    input  logic         half_c,
    output logic [19:0]  pair
);

    logic [9:0]  luma   [21];
    logic [9:0]  chroma [21];
    logic [9:0]  luma_a;
    logic [9:0]  luma_b;
    logic [9:0]  chroma_a;
    logic [9:0]  chroma_b;
    logic [10:0] luma_sum;
    logic [10:0] chroma_sum;

    always_comb begin
        for (int i = 0; i < 21; i++) begin
            luma[i]   = window[20 * i +: 10];
            chroma[i] = window[20 * i + 10 +: 10];
        end
    end

    // Taps never exceed 20
    assign luma_a   = luma[tap_y0];
    assign luma_b   = luma[tap_y1];
    assign chroma_a = chroma[tap_c0];
    assign chroma_b = chroma[tap_c1];

    assign luma_sum   = {1'b0, luma_a} + {1'b0, luma_b} + 11'd1;
    assign chroma_sum = {1'b0, chroma_a} + {1'b0, chroma_b} + 11'd1;

    assign pair[9:0]   = half_x ? luma_sum[10:1] : luma_a;
    assign pair[19:10] = half_c ? chroma_sum[10:1] : chroma_a;

endmodule
