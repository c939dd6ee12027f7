// One previous-field pair from the gathered window, a clock after its tap selects
module doc_prev_interp (
    input  logic         clk,
    input  logic [419:0] window,
    input  logic [20:0]  select_y0,
    input  logic [20:0]  select_y1,
    input  logic [20:0]  select_c0,
    input  logic [20:0]  select_c1,
    input  logic         half_x,
    input  logic         half_c,
    output logic [19:0]  pair
);

    logic [9:0]  luma   [21];
    logic [9:0]  chroma [21];
    logic [9:0]  luma_a_tap;
    logic [9:0]  luma_b_tap;
    logic [9:0]  chroma_a_tap;
    logic [9:0]  chroma_b_tap;
    logic [9:0]  luma_a;
    logic [9:0]  luma_b;
    logic [9:0]  chroma_a;
    logic [9:0]  chroma_b;
    logic        sum_half_x;
    logic        sum_half_c;
    logic [10:0] luma_sum;
    logic [10:0] chroma_sum;

    always_comb begin
        for (int i = 0; i < 21; i++) begin
            luma[i]   = window[20 * i +: 10];
            chroma[i] = window[20 * i + 10 +: 10];
        end
    end

    // Tap select
    always_comb begin
        luma_a_tap   = '0;
        luma_b_tap   = '0;
        chroma_a_tap = '0;
        chroma_b_tap = '0;
        for (int i = 0; i < 21; i++) begin
            luma_a_tap   = luma_a_tap | (luma[i] & {10{select_y0[i]}});
            luma_b_tap   = luma_b_tap | (luma[i] & {10{select_y1[i]}});
            chroma_a_tap = chroma_a_tap | (chroma[i] & {10{select_c0[i]}});
            chroma_b_tap = chroma_b_tap | (chroma[i] & {10{select_c1[i]}});
        end
    end

    always_ff @(posedge clk) begin
        luma_a     <= luma_a_tap;
        luma_b     <= luma_b_tap;
        chroma_a   <= chroma_a_tap;
        chroma_b   <= chroma_b_tap;
        sum_half_x <= half_x;
        sum_half_c <= half_c;
    end

    // Half-pel sums
    assign luma_sum   = {1'b0, luma_a} + {1'b0, luma_b} + 11'd1;
    assign chroma_sum = {1'b0, chroma_a} + {1'b0, chroma_b} + 11'd1;

    assign pair[9:0]   = sum_half_x ? luma_sum[10:1] : luma_a;
    assign pair[19:10] = sum_half_c ? chroma_sum[10:1] : chroma_a;

endmodule
